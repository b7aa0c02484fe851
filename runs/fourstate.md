# Four-state power-up run

Run: `make -C tb/fourstate` (tb/fourstate/run_fourstate.py), Icarus Verilog 13
(`iverilog -g2012`) on both builds, 40 us of simulated time from power-up. The figures of
section 4 come from the run of 22 December 2026, 02:22 to 02:28 UTC
(`run_fourstate.py --jobs 1`), on the RTL of commit 5dc6d8f (ccm, l2cap, the trigger engine and
the shell's I/O-cell registers included) with the testbench files of this record. Both builds
passed 129 checks and the script exited with status 0. The same files passed again on the RTL of
commit b45a0f3 (shell register slices, deskew and combiner changes) from 03:29 to 03:32 UTC
(run 11). On the release RTL (commit 0116499, unchanged since) `make -C tb/fourstate` passed
129 checks on each build (258 in all, exit 0) on 22 December 2026 between 22:47 and 23:00 UTC;
the RTL of commit 774183b passed the same 258 checks earlier that evening. On 24 December 2026
the RTL of commit a2bdd7f (crossings that keep records over a clk_sdram reset, resets asserted
on their own clocks, combiner, follower and trigger mends) passed the same 258 checks, 129 on
each build, from 17:23 to 17:29 UTC (full 341 s, export 287 s, exit 0). The RTL of 2dd7fe9,
without the registered take signals of shell_host, passed them from 16:32 to 16:36 UTC. The RTL of
commit f95a7ff (ccm's registered descriptor ready) passed the same 258 checks from 22:03 to
22:07 UTC on 24 December 2026 (exit 0).

On 26 December 2026 the RTL of commit bc91237, whose bridge clock passes a gate that opens only
once clk_host is good, failed one check on each build: led[3] was X from 0.740 us and known
from 3.660 us. led[3] shows a clk_host flag (the bridge's streaming flip-flop) through a
clk_ctrl synchronizer, and that flip-flop is held by the bridge's reset from power-up, which
Icarus applies only at the first clk_host edge, about 3.5 us after power-up with the gate. The
testbench of commit 69595df watches led[3] from four clk_ctrl ticks after the clk_host release
and led[2:0] from the clk_ctrl release. With it both builds passed 258 checks (129 each, exit 0)
from 22:31 to 22:38 UTC, and a run with led[3] tied to X (`--plant 'led[3]'`, full build)
failed that check, x at 3.745 us, still at the end (128 passed, 1 failed, exit 1).

## 1. Testbench

The receivers' DCOs run at 88 MHz (B 3.1 ns behind A) with all lanes at zero, the oscillator at
25 MHz and the bridge clock at 100 MHz. TXE_N and RXF_N stay high and the SDRAM and ADC pins see
only pull resistors (pull-down on the data buses, pull-up on SDIO, WAKEUP_N and GPIO). Each
watched bit is checked from the release of its own domain's reset, and a bit that is X or Z
1 ps after any change fails.

The core has no pins, and with idle receivers nothing it sends reaches them. The valid and ready
lines between the core's units (`desc_a_valid` to `rec_ready` in hb_core, 33 lines) and the
`ack` and `err` bits of the core's register response are therefore watched as well, from the
release of the clk_core reset. Lines of a unit that one build leaves out are constants there and
are still counted.

## 2. Conversion

Icarus rejects much of the RTL (unpacked array parameters, automatic variables in `always_ff`,
several SystemVerilog expressions), so the RTL is elaborated by Yosys and written as plain
Verilog under the output folder (tb/fourstate/convert.tcl). The RTL itself is not changed. The
steps are `read_slang --no-proc`, `proc -norom`, `opt_clean`, `bwmuxmap` and `write_verilog`,
with the ECP5 primitives kept as instances of the models in sim/ecp5/. The core sources are
read from the same folders as in the Makefile (front, follower, ccm, l2cap, trigger and the two
files of rtl/top).

One further step is needed to keep the RTL's X behaviour. A written `?:` merges both inputs
when its select is X, while the source's `if` takes the else branch and its `case` the
default. The multiplexers that `proc` builds from `if` and `case` (`$procmux$*`) are therefore
written as cells with those rules (tb/fourstate/fourstate_cells.v). Every other operator keeps
its Verilog meaning.

## 3. Runs

The following table lists every run of the check. Runs 1 to 4 used the RTL before integration
(follower and front end only), runs 5 to 10 the RTL of commit 5dc6d8f and run 11 that of
commit b45a0f3.

| Run | Change before the run | Full build | Export build |
|---|---|---|---|
| 1 | first version, 60 us | 12 passed, 82 failed | not looked at |
| 2 | reset watch fixed, 40 us | 58 passed, 36 failed | 58 passed, 36 failed |
| 3 | `if` and `case` semantics kept in the conversion | 94 passed, 0 failed | 94 passed, 0 failed |
| 4 | `ft_wr_n` tied to X in a copy (planted) | 93 passed, 1 failed | not run |
| 5 | integrated RTL, conversion unchanged | conversion failed | not run |
| 6 | core folders read by the conversion | 94 passed, 0 failed | 94 passed, 0 failed |
| 7 | core handshakes watched | 129 passed, 0 failed | 129 passed, 0 failed |
| 8 | reset of the SDRAM controller's `state` removed (planted) | 129 passed, 0 failed | not run |
| 9 | reset of the SDRAM controller's `command_address` removed (planted) | 116 passed, 13 failed | not run |
| 10 | `u_core.rec_valid` tied to X (planted) | 127 passed, 2 failed | not run |
| 11 | RTL of commit b45a0f3 | 129 passed, 0 failed | 129 passed, 0 failed |

Run 1 counted a domain as released only after seeing its reset rise. The reset synchronizers
start at 1 from their initial value, so only clk_ctrl was armed. A reset that is already high at
time zero now counts, and a reset that is low at time zero is taken as released then.

Run 2 showed every SDRAM command, address and DQ pin and `led[2]` going X within 100 ns of their
resets' release.

    FAIL sdram_ras_n      sdram  x at 5.436 us, known from 39.996 us
    FAIL sdram_a[0]       sdram  x at 5.452 us, still at the end
    FAIL led[2]           ctrl   x at 4.380 us, still at the end

The source was the `powered` flag of sdram_ctrl, which samples `state == INIT_PRECHARGE` on
every clk_sdram edge. Before the first edge under reset `state` is X. In the RTL the `if` then
keeps `powered` at its initial 0, but the written `?:` made it X, and the X reached the command
register through `power_count`. `led[2]` took its X from the SDRAM status the same way. The RTL
is correct, so the conversion was fixed (run 3) and no RTL change was needed.

Run 5 stopped in elaboration, because the conversion still read only the front end and the
follower. The check reported the failure and exited with status 1.

    rtl/top/hb_core.sv:246:5: error: unknown module 'ccm'
    rtl/top/hb_core.sv:296:3: error: unknown module 'l2cap'
    rtl/top/hb_core.sv:319:3: error: unknown module 'core_records'

## 4. Result

Every domain's reset is released at the same time in both builds, as before integration. The
following table lists the watched bits by domain.

| Domain | Reset released | Watched | Bits |
|---|---|---|---|
| clk_ctrl  | 0.620 us | `ft_reset_n`, ADC `sclk`, `csb`, `sdio`, `reset` of A and B, `led[3:0]` | 13 |
| clk_host  | 3.485 us | `ft_wr_n`, `ft_rd_n`, `ft_oe_n`, `ft_data`, `ft_be`, `ft_wakeup_n`, `ft_gpio` | 42 |
| clk_core  | 3.529 us | 33 unit handshakes, register response `ack` and `err` | 35 |
| clk_rxb   | 3.486 us | none | 0 |
| clk_sdram | 5.364 us | `sdram_clk`, `cke`, `cs_n`, `ras_n`, `cas_n`, `we_n`, `ba`, `a`, `dqm`, `dq` | 39 |

No watched bit of either build is X or Z after its domain's reset, so no RTL change is needed.
The two builds ran one after the other on one core while other jobs loaded the machine. The
following table gives the time of each build, conversion and compilation included.

| Run | Full build | Export build | Whole check |
|---|---|---|---|
| 6 | 270 s | 233 s | 8 min 23 s |
| 7 | 262 s | 225 s | 8 min 7 s |
| final, files of this record | 186 s | 161 s | 5 min 47 s |
| 11, two builds side by side | 194 s | 186 s | 3 min 15 s |

## 5. Bad input

Two kinds of fault can be planted in the converted copy of the RTL. `PLANT=<net>` ties a net of
hb_top to X, and `PLANT_RESET=<wire>` ties off the asynchronous reset of the register that
drives the wire, so that register powers up as X. Runs 8 to 10 used the full build
(`run_fourstate.py --builds full` with `--plant-reset` or `--plant`).

Run 9 removed the reset of the SDRAM controller's address register. Every address pin went X
at the first clk_sdram edge after the reset's release and stayed X, because the controller does
not load the register until its 200 us power-up wait ends. The check returned 1.

    FAIL sdram_a[12]          sdram  x at 5.372 us, still at the end
    116 passed, 13 failed

Run 10 disconnected the core's record valid line (`u_core.rec_valid`), which Yosys then writes
as an undriven net. Both names of that net failed, and the check returned 1.

    FAIL gate_rec_valid       core   z at 3.529 us, still at the end
    FAIL rec_valid            core   z at 3.529 us, still at the end

Run 8 shows what the check cannot see. Without its reset the controller's `state` powers up as
X, but every read of it is a `case` or an `if`, which take the default or else branch on X.
The default branch loads IDLE at the first clock, no pin goes X, and the run passed. A
register without a reset is found only where its X reaches a watched bit through data, not
through a branch. In the device every flip-flop is set or cleared at configuration, so such a
register still starts from a defined value there.

## 6. Not checked

The run covers power-up with idle inputs only. Domain resets requested by the host, clock loss
and the bridge or SDRAM in traffic are not exercised, and no record passes through the core.
Registers inside the core units are seen only through the handshakes. An X on a unit's internal
state that an `if` or `case` masks (section 2) does not reach them. Case tables that Yosys would
turn into ROMs stay multiplexers (`proc -norom`). `read_slang` warns that the asynchronous load
value of two variables declared inside an `always_ff` of deskew.sv (`wrong`, `second`) is
missing. Their outputs stayed known in these runs.

## 7. Run on the release RTL

`make fourstate` was run on commit 45b5a7b from a `git archive` copy, 05:01 to 05:04 UTC on 23
December 2026, after the coverage run in the same copy. Both builds passed every check, 258 in
all, with every domain's reset released as in the earlier runs (ctrl 0.620 us, host 3.485 us,
rxb 3.486 us, core 3.529 us, sdram 5.364 us). The full build took 216 s and the export build
200 s.

    full: 129 passed, 0 failed
    export: 129 passed, 0 failed
    258 passed, 0 failed

## 8. Run on commit 7fcb3cc

`make -C tb/fourstate` was run on commit 7fcb3cc from a `git archive` copy, 11:58 to 12:10 UTC
on 23 December 2026, beside place-and-route and the full-length runs. Both builds passed every
check, 258 in all, with the core reset released at 3.529 us as before.

    full: 129 passed, 0 failed
    export: 129 passed, 0 failed
    258 passed, 0 failed

`make fourstate` was run on commit 0ee1a7c from a `git archive` copy, 05:50 to 06:01 UTC on 25
December 2026, beside the shell placement and the coverage run. Both builds passed every check,
258 in all, with the core reset released at 3.551 us and the host reset at 3.505 us.

    full: 129 passed, 0 failed
    export: 129 passed, 0 failed
    258 passed, 0 failed

`make fourstate` was run on commit 23ac0f1 from a `git archive` copy, 22:00 to 22:04 UTC on 25
December 2026, beside the synthesis of the shell placement. Both builds passed every check, 258
in all, with the core reset released at 3.551 us and the host reset at 3.505 us, as on 0ee1a7c.

    full: 129 passed, 0 failed
    export: 129 passed, 0 failed
    258 passed, 0 failed
