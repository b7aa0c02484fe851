# Gate-level smoke test

Run: `make -C tb/gate` (tb/gate/run_gate.py) on the linked netlists of both builds. The figures
of section 4 come from the run of 22 December 2026, 02:07 to 03:22 UTC
(`run_gate.py --synth-dir build/gate2/synth --out build/gate2/gate_m`), on netlists synthesized
from commit 5dc6d8f between 00:52 and 01:03 UTC. The netlists were made by flow/synth_shell.tcl,
flow/synth_core.tcl and flow/link.tcl with the Makefile's environment (OUT_DIR, BUILD, PACKAGES,
CORE_SOURCES) and contain ccm, l2cap, the trigger engine and the shell's I/O-cell registers.

| Netlist | Cells | LUT4 | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| hb_top_full.json   | 94,057 | 36,862 | 49,654 | 175 | 76 |
| hb_top_export.json | 77,861 | 28,341 | 42,440 | 161 | 76 |

Both builds passed their 7 checks and the RAM model its 6, and the script exited with status 0.

On 26 December 2026 `make gate` ran from 22:20 to 23:38 UTC on the netlists synthesized from
bc91237 (bridge clock gate and demodulator mend), beside place and route, coverage and the full
top-level list. Both builds passed their 7 checks and the RAM model its 6 (20 passed, 0 failed,
exit 0; full 4,301 s, export 3,664 s). The bridge model of this run also checks the read-strobe
framing (ft_oe_n low at the edges before and after every read strobe, strobes five cycles
apart) and reported no violation.

## 1. Testbench

The testbench (tb/gate/tb_gate.sv) runs the clocks of the four-state run with idle receivers
and uses the bridge chip model of the top-level testbench (tb/top/tb_bridge.sv) unchanged.
After the chip's own 100 us power-on it sends a read of SYS_ID (tag 0x5A) and a read of
SYS_BUILD (tag 0xA5), and walks the upstream words record by record until the REG_RESPONSE
carrying each tag arrives. At the end it checks that the 36 control pins are 0 or 1 (SDRAM
`cke`, `cs_n`, `ras_n`, `cas_n`, `we_n`, `ba`, `a`, `dqm`, bridge `wr_n`, `rd_n`, `oe_n`,
`reset_n`, the ADC serial and reset pins and `led`).

## 2. Netlist and models

Each netlist is read by Yosys and written as flat Verilog with Yosys's own ECP5 models
(`yosys-config --datdir`/ecp5/cells_sim.v) flattened in (tb/gate/convert.tcl). Internal names
are hidden before writing, which keeps the file near 30 MB. The cells those models leave out
stay instances and are simulated with the models in sim/ecp5/ (DCCA, DELAYF, DP16KD, EHXPLLL,
IDDRX1F, ODDRX1F, MULT18X18D). `$_TBUF_` comes from Yosys's simcells.v.

Yosys declares DP16KD without a body, so the block RAMs need the project's own model
(sim/ecp5/DP16KD.v). Before the builds, the check synthesizes six memories of the shapes the
builds use (tb/gate/ram_cases.v: 36-bit and 9-bit ROMs, and RAMs of 18 bits with byte lanes,
4 bits, 36 bits with byte lanes and 9 bits) with `synth_ecp5 -abc9`, and runs the flattened
netlist against the RTL for 10,000 cycles of random writes and reads (tb/gate/tb_ram_cases.sv).

## 3. Runs

The following table lists the runs on the integrated design. The earlier runs of 21 December,
on netlists from before integration, passed their 6 checks on both builds.

| Run | Change before the run | Full build | Export build |
|---|---|---|---|
| 1 | netlists of commit 5dc6d8f, `control_known` added | 6 passed, 1 failed | 6 passed, 1 failed |
| 2 | `ft_rd_n` tied to X in the export copy (planted) | not run | 4 passed, 2 failed |
| 3 | DP16KD model and its check | 7 passed, 0 failed | 7 passed, 0 failed |

Run 1 read both registers in both builds, but `led[2]` was X at the end.

    FAIL  control_known     111110000000000000000011110100101x10

The cause was the block RAMs. The Yosys library that the check compiled declares DP16KD with
its ports only, so all 175 (full) and 161 (export) RAM outputs floated. `led[2]` is the OR of
the SDRAM and core drop flags, which are computed beside the record FIFOs. Which RAM output
reached it was not traced. The earlier runs did not check the pins, and the register path uses
no RAM, so they passed with the same gap. The fix is the model in sim/ecp5/DP16KD.v, compiled in place of Yosys's
cells_sim.v, and the RAM check in front of the builds (run 3). With it `led[2]` is 0 in both
builds and nothing else changed.

    PASS control_known    111110000000000000000011110100101010

## 4. Result

Both builds return the ID and their own build code, and every control pin is known. The
following table lists the checks of run 3.

| Check | Full build | Export build |
|---|---|---|
| REG_RESPONSE for SYS_ID | after 0.735 us | after 0.735 us |
| header, flags | `f0000005`, 00 | `f0000005`, 00 |
| w3 address and tag | `005a0000` | `005a0000` |
| w4 data | `48424c45` | `48424c45` |
| REG_RESPONSE for SYS_BUILD | after 0.720 us | after 0.720 us |
| SYS_BUILD `[7:0]` | 0 | 1 |
| control pins | all known | all known |
| bridge model violations | 0 | 0 |
| total | 7 passed, 0 failed | 7 passed, 0 failed |

The RAM check compared 10,000 words of each ROM and 4,849 to 5,345 known words of each RAM with
none wrong. The two builds ran side by side, one core each, while other jobs loaded the
machine. The following table gives the time of each step.

| Step | Full build | Export build |
|---|---|---|
| Yosys conversion | 95 s | 77 s |
| `iverilog` | 2,820 s | 2,213 s |
| `vvp`, 101.5 us simulated | 1,551 s | 1,212 s |
| whole check | 74 min 25 s | 58 min 23 s |

The RAM check took 36 s before the builds. The DP16KD model makes the simulation about twice as
slow as in run 1 (600 s and 619 s).

## 5. Bad input

Run 2 tied `ft_rd_n` of the export build to X (`run_gate.py --builds export --plant
"ft_rd_n=1'bx"`, before the DP16KD model, so `led[2]` is X as well). The bridge model answered
the first read even with an unknown RD_N, but not the second, and the control pins showed the
X. The check returned 1.

    FAIL build_response   none within 50 us
    FAIL control_known    11111000000000000000001x110100101x10

The RAM check was shown to fail by hand (6,000 cycles) with a copy of the model that swaps the
halves of a 36-bit word. Only the 36-bit ROM differed, and it differed on every read.

    NOTE  rom_wide at 10000 ps: ff802b44d, expected ad137fe00
    FAIL  rom_wide          6000 words compared, 6000 wrong

A copy of the netlist cut off after 20 MB fails in conversion (run of 21 December).

## 6. Not checked

The netlists are those of commit 5dc6d8f. The RTL changes up to commit b45a0f3 (shell register
slices, deskew, combiner) were not run at gate level, because one run takes over an hour.
Only power-up, the bridge and the register bus are exercised, so the SDRAM path, the capture and
the core run idle. The advertising case of the top-level testbench was not run on the netlist.
At about 4 us of simulated time a minute it would take about 17 hours for its 4 ms, and the
testbench reads internal signals whose names the flat netlist does not keep. A flip-flop whose
reset is removed cannot be seen here, because the cell models start every flip-flop at its reset
value, as the device does after configuration. The bridge model does not report X on RD_N, WR_N
or OE_N as a violation (run 2). The DP16KD model covers the widths, write modes and byte lanes
that Yosys uses, without output registers, and stops the run on any other configuration. Its
layout of the 1, 2 and 4-bit widths is not compared with Yosys's INITVAL packing, so an
INITVAL at those widths also stops the run.

## 7. Runs on the release candidates

Run 3 took the netlists of run 18 (RTL of commit 0116499) from a `git archive` copy of commit
e3dd231, 01:08 to 02:37 UTC on 23 December 2026, beside the coverage run:

    make -C tb/gate SYNTH_DIR=<run 18>/build/synth OUT_DIR=<copy>/build/gate

| Step | Full build | Export build |
|---|---|---|
| checks | 7 passed, 0 failed | 7 passed, 0 failed |
| Yosys conversion | 82 s | 67 s |
| `iverilog` | 3,605 s | 2,588 s |
| `vvp`, 101.5 us simulated | 1,622 s | 1,432 s |

The DP16KD model check passed 6 of 6, and the run ended with 20 passed, 0 failed. The RTL
changed after this run (size fixes and the export payload stage), so the run on the release RTL
follows.

Run 4 took the netlists of run 19 (RTL of commit 45b5a7b, the release) from a `git archive`
copy of that commit, 03:25 to 05:01 UTC on 23 December 2026, while the full-length runs, the
coverage run and P&R loaded the machine:

    make -C tb/gate SYNTH_DIR=<run 19>/build/synth OUT_DIR=<copy>/build/gate

| Step | Full build | Export build |
|---|---|---|
| checks | 7 passed, 0 failed | 7 passed, 0 failed |
| Yosys conversion | 230 s | 201 s |
| `iverilog` | 3,795 s | 3,315 s |
| `vvp`, 101.5 us simulated | 1,655 s | 1,348 s |

The DP16KD model check passed 6 of 6, and the run ended with 20 passed, 0 failed. `make gate`
runs the same check on the netlists of `make synth`.

## 8. Run on commit a2bdd7f

`make gate` ran on the netlists of commit a2bdd7f, synthesized from a `git archive` copy by
`make synth` (17:23 to 17:48 UTC on 24 December 2026), from 17:48 to 19:07 UTC with both builds
side by side, beside P&R and the coverage run. The full build took 4,707 s (convert 91 s,
compile 3,220 s, simulate 1,396 s) and the export build 3,747 s. Both builds passed their 7
checks and the DP16KD model its 6 (20 passed, 0 failed), and every control pin was known at the
end:

```
   PASS control_known    111110000000000000000011110100101010
   full: 7 passed, 0 failed
   export: 7 passed, 0 failed
20 passed, 0 failed
```

A run on the netlists of 2dd7fe9 was stopped during compilation when the take path of
shell_host was registered (a2bdd7f).

## 9. Run on commit f95a7ff

`make gate` ran on the netlists of commit f95a7ff (the full build's core synthesized again for
ccm's registered descriptor ready, the shell and export netlists kept unchanged), from 22:18
to 23:43 UTC on 24 December 2026 beside P&R, the coverage run and the rate runs. Both builds
passed their 7 checks and the DP16KD model its 6, with the same control pins known at the end.

```
   PASS control_known    111110000000000000000011110100101010
   full: 7 passed, 0 failed
   export: 7 passed, 0 failed
20 passed, 0 failed
```

`make gate` ran on the netlists of commit 0ee1a7c (both builds synthesized again for the
combiner and the bridge) from a `git archive` copy, 06:02 to 07:37 UTC on 25 December 2026,
beside the shell placement, the coverage and the full-length runs. Both builds passed their 7
checks and the DP16KD model its 6, with the same control pins known at the end.

```
   PASS control_known    111110000000000000000011110100101010
   full: 7 passed, 0 failed
   export: 7 passed, 0 failed
20 passed, 0 failed
```

`make gate` ran on the netlists of commit 23ac0f1 (the parser's write command kept through a
clk_host reset) from a `git archive` copy, 22:12 to 23:05 UTC on 25 December 2026, beside the
shell placement and run 31. Both builds passed their 7 checks and the DP16KD model its 6, with
the same control pins known at the end.

```
   PASS control_known    111110000000000000000011110100101010
   full: 7 passed, 0 failed
   export: 7 passed, 0 failed
20 passed, 0 failed
```
