# Place and Route, 22 December 2026

## Run 9: both builds with the shell free, RTL of commit 3a975b3

Run 8 left two faults open: the bound shell placement of run 7 did not route, and the export
build missed clk_core on the combiner's pending-list read. Commit 3a975b3 registers that read
and adds `--free` to flow/pnr.py, which places the shell with the core instead of binding it.
Run 9 placed and routed the netlists of that commit this way, to find the core's limits before a
new shell placement is taken: the full build on seeds 1 to 4 and the export build on seeds 1 and
2, all side by side with other jobs on the machine.

    python3 flow/pnr.py --synth-dir build/synth --out-dir build/pnr_run9 --lpf constraints/hb_top.lpf \
      --free --builds full --seeds 1 2 3 4 --jobs 4 --time-limit 5400

The results are given in the following table. The placer's estimate of clk_core is shown beside
the routed figure, because it was 25% to 42% below it in every run that routed.

| Build  | Seed | Placer estimate | clk_core routed | clk_sdram  | clk_host   | Hold, budgets, crossings | Result                 |
|--------|------|-----------------|-----------------|------------|------------|--------------------------|------------------------|
| full   | 1    | 55.27 MHz       | \-              | \-         | \-         | \-                       | stopped while routing  |
| full   | 2    | 62.86 MHz       | 81.75 MHz       | 120.24 MHz | 127.73 MHz | met                      | clk_core, clk_sdram    |
| full   | 3    | 67.62 MHz       | 96.05 MHz       | 152.53 MHz | 115.41 MHz | met                      | every clock met        |
| full   | 4    | 67.73 MHz       | 89.70 MHz       | 127.42 MHz | 113.07 MHz | met                      | every clock met        |
| export | 1    | 55.69 MHz       | 78.18 MHz       | 144.49 MHz | 109.24 MHz | met                      | clk_core               |
| export | 2    | 63.55 MHz       | 90.98 MHz       | 156.62 MHz | 106.96 MHz | met                      | every clock met        |

The combiner's path is gone from every report. The full build with every unit routed for the
first time, in 52 to 67 minutes, and met every clock on seeds 3 and 4 (57,715 LUT4, 175 EBR).
Seed 1 was stopped after 40 minutes of routing with 130,418 arcs left, to free a core.

Every remaining limit lies in the shell's clk_core logic or at the core's boundary with it.
Export seed 1 and full seed 2 failed on one chain from the fast clock-loss register through the
hold gate, slip, start_any and slip_event into the enables of align's SLIP fields:

```
Info:   clk-to-q  0.40  0.40 Source u_shell.u_gap_core.fast_loss_..._TRELLIS_FF_Q.Q
Info:    routing  2.83  4.51 Net u_shell.b_present_..._TRELLIS_FF_DI_Q[1] (55,20) -> (57,74)
Info:    routing  2.41  7.31 Net u_shell.b_present_LUT4_Z_C_LUT4_A_Z[1] (57,74) -> (60,32)
Info:    routing  1.71 12.79 Net u_shell.pay_ready_LUT4_Z_D_LUT4_D_Z[3] (105,26) -> (71,26)
Info: 1.84 ns logic, 10.96 ns routing
```

(the endpoint is align.sv's slip_cause register; yosys named the nets after unrelated
signals). Full seed 3 was limited by the core register request decoded straight into the deskew
phase targets, from (64,16) to (72,89), and full seed 4 by the round trip from the follower's
record valid through the record builder's ready and back into the follower's record state.

The fixes, each at its cause:

- The core hold is a register built from the next state of its three terms, so its latency is
  unchanged, and slip_event drives only flush; the SLIP fields are taken every clock and kept
  at flush (commit 9d0e3d1).
- The deskew block decodes a registered copy of the register bus (commit 355c851).
- The packet descriptors, payload words and core records enter the shell through register
  slices registered both ways, so no ready of the record builder waits on a valid from across
  the core in the same clock.

The shell placement is then taken again from a routed free run of the new netlists (make
shell-place now runs every seed and takes the first that meets every clock), and both builds
are placed with it.

## Run 10: full build with the shell free, commit 87f9b43, for the shell placement

Commit 87f9b43 holds the three fixes. `make shell-place` now places and routes the full build
with the shell free on every seed and takes the shell from the lowest seed that meets every
clock. The runs were made with the same commands by hand, on the netlists of that commit:

    python3 flow/pnr.py --synth-dir <synth of 87f9b43> --out-dir build/r10_free --lpf constraints/hb_top.lpf \
      --free --builds full --seeds 1 2 3 4 --jobs 4
    python3 flow/shell_place.py extract --run-dir build/r10_free/full --seeds 1 2 3 4 \
      --shell-netlist <synth of 87f9b43>/shell.json --out constraints/shell_place.tsv

| Seed | Placer estimate | clk_core routed | clk_sdram  | clk_host   | Hold, budgets, crossings | Time    | Result            |
|------|-----------------|-----------------|------------|------------|--------------------------|---------|-------------------|
| 1    | 70.89 MHz       | 95.53 MHz       | 158.81 MHz | 130.91 MHz | met                      | 35 min  | every clock met   |
| 2    | 66.13 MHz       | 92.43 MHz       | 138.77 MHz | 133.65 MHz | met                      | 32 min  | every clock met   |
| 3    | 54.88 MHz       | 80.70 MHz       | 140.00 MHz | 137.85 MHz | met                      | 34 min  | clk_core          |
| 4    | 58.07 MHz       | \-              | \-         | \-         | \-                       | \-      | stopped in routing once seed 1 had met |

None of the three shell paths of run 9 appears in these reports, and routing took about half
as long as in run 9. Seed 1 was limited by the core's own register bus, from the core's
request register through the follower's slot status read into its answer (10.47 ns), and seed 3
by ccm's slot request logic, spread from (100,71) to (52,90) and back:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_ccm.u_ccm.step_TRELLIS_FF_Q_4.Q
Info:    routing  2.98 10.25 Net u_core.g_ccm.u_ccm.slot_request_..._Z[3] (72,87) -> (100,55)
Info:    routing  1.96 12.39 Net u_core.g_ccm.u_ccm.slot_request_..._D_1_Z (100,55) -> (71,59)
Info: 1.29 ns logic, 11.10 ns routing
```

The shell placement file was taken from seed 1: 15,224 shell cells, 34 of them left free
because they share a cluster with a core cell (the register slices' boundary cells among them).

## Run 11: both builds with every unit and the shell bound, commit 87f9b43

Both builds of commit 87f9b43 were placed and routed on seeds 1 to 4 with the shell bound from
the committed constraints/shell_place.tsv, with the steps of `make pnr` (flow/pnr.py, no
allow-fail option), the netlists synthesized from a clean copy of the commit.

Every export job failed first, in routing, on the net that stopped run 7:

```
shell_bind: 15185 shell cells bound, 5 already on their bels, 34 left free
Warning: Failed to find a route for arc 0 of net u_shell.u_shell_host.core_bridge.request_word[52].
ERROR: Routing design failed.
```

A placement of export seed 3 without routing showed the cause. The LUT that drives
request_word[52] feeds two shell flip-flops. The packer pairs a LUT with one flip-flop it drives,
which then takes its data straight from the LUT's output (SD 1). In the full build it paired the
LUT with one flip-flop and in the export build with the other, so the bound flip-flop at
X37/Y15/SLICEA.FF0 expected its data from the LUT output of its own slot while the LUT sat at
X38/Y14/SLICEA.K0. No route can reach such a pin. flow/shell_bind.py now feeds a bound
flip-flop through its M input when its paired LUT is elsewhere (commit ece89d0; 4 flip-flops
in the export build, found in no other way than by routing). The export jobs were then run
again with the same placement file; the full build's jobs are those of the first pass, whose
pairs all match the file.

The results are given in the following table. Hold, the SDRAM and bridge budgets and the
routed clock crossings were met in every job; the I/O figures are the same in every job
because the registers sit in the I/O cells and the shell is bound.

| Build  | Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   | Hold bound | Time   | Result           |
|--------|------|------------|------------|------------|------------|------------|--------|------------------|
| full   | 1    | 96.52 MHz  | 158.15 MHz | 130.43 MHz | 120.51 MHz | +0.401 ns  | 32 min | every clock met  |
| full   | 2    | 93.92 MHz  | 158.15 MHz | 130.89 MHz | 118.06 MHz | +0.218 ns  | 38 min | every clock met  |
| full   | 3    | 86.45 MHz  | 159.13 MHz | 130.14 MHz | 119.19 MHz | +0.218 ns  | 54 min | clk_core 1.8% short |
| full   | 4    | 96.67 MHz  | 158.88 MHz | 130.80 MHz | 120.11 MHz | +0.218 ns  | 34 min | every clock met  |
| export | 1    | 91.34 MHz  | 159.01 MHz | 132.28 MHz | 120.05 MHz | +0.218 ns  | 23 min | every clock met  |
| export | 2    | 95.42 MHz  | 160.69 MHz | 127.96 MHz | 120.89 MHz | +0.218 ns  | 20 min | every clock met  |
| export | 3    | 92.93 MHz  | 160.85 MHz | 130.89 MHz | 120.18 MHz | +0.218 ns  | 21 min | every clock met  |
| export | 4    | 101.88 MHz | 160.18 MHz | 130.43 MHz | 118.55 MHz | +0.218 ns  | 21 min | every clock met  |

The interface figures of every job are given in the following table.

| Check                                   | Result                                   |
|-----------------------------------------|------------------------------------------|
| SDRAM d_clk - d_cmd                     | -0.65 to +0.10 ns, limits -2.2 to +3.2 ns |
| SDRAM read delay D                      | 3.48 to 3.91 ns, limits 1.5 to 5.8 ns     |
| Bridge input setup and hold margin      | 2.53 ns and 0.52 ns                       |
| Bridge output setup and hold margin     | 4.59 ns and 4.04 ns                       |
| SDRAM and bridge registers in IOLOGIC   | 77 of 80 port bits, 3 constant or never read, both builds |

Utilization: full 57,986 LUT4 (69%), 175 EBR (84%), 76 MULT18, 124 I/O; export 46,977 LUT4
(56%), 161 EBR (77%), 76 MULT18, 124 I/O.

The shell compare of seed 1 (flow/shell_place.py compare, run by hand because the two builds
came from two passes) found 15,190 shell cells on the same bel in both builds and none moved;
34 cells share a cluster with a core cell and are placed by each run. The routed pad delays
differ by at most 0.35 ns (ADC lanes), 0.43 ns (SDRAM) and 0.50 ns (bridge), from the
routing of the pad nets, which is done per build.

Both builds therefore meet every clock and the hold bound on the committed seed 1 and on at
least one other seed. Full seed 3 misses clk_core by 1.8% on channelizer A's frame control,
from its sample valid through frame_start, frame_take and frame_done into the history
registers, spread from (5,66) over (34,45) to (4,3):

```
Info:    routing  2.41  6.97 Net u_core.u_chan_a.frame_take (4,25) -> (34,45)
Info:    routing  3.47 10.63 Net u_core.u_chan_a.frame_done (34,45) -> (4,3)
Info: 1.48 ns logic, 10.09 ns routing
```

The other limits are the combiner's emit-side select into admit_kept (export seed 1, 10.95
ns), the follower's search slot into its path register (export seed 2) and the core register
response into the bridge's reply (full seed 1). Registering frame_take in the channelizer is
the next fix; it was not made in this run.

| Run | Build  | Shell        | Seeds met | clk_core range          |
|-----|--------|--------------|-----------|-------------------------|
| 7   | both   | bound        | 0 of 8    | routing failed          |
| 9   | full   | free         | 2 of 3    | 81.75 to 96.05 MHz      |
| 9   | export | free         | 1 of 2    | 78.18 to 90.98 MHz      |
| 11  | full   | bound        | 3 of 4    | 86.45 to 96.67 MHz      |
| 11  | export | bound        | 4 of 4    | 91.34 to 101.88 MHz     |

The placement pictures of seed 1 are full_run11_seed1.png and export_run11_seed1.png. The
other core (ccm, l2cap and the trigger engine, grey) fills the lower half of the die; the shell
(gold and brown) is the same in both.

Not run here: `make pnr` as one command over both builds with the final shell_bind.py. The
full build's jobs used the script before the M-input change; the final script, run on the
same netlist, binds the same cells and feeds 0 flip-flops through M. Gate-level and four-state runs on these netlists, and the
RTL of the follower's re-acquisition, which was not in commit 87f9b43.

## Run 12: both builds of the landing's RTL, commit 6d305e1

Commit 6d305e1 adds the follower's recovery engine (K7) to the RTL of run 11. The shell netlist
is unchanged, so the committed placement file applies as it is. Both builds were placed and
routed on seeds 1 to 4 in one flow/pnr.py run with the steps of `make pnr`, from netlists of a
clean copy of the commit, with a coverage run and a busy48 run sharing the machine.

The engine grew both builds: the full build to 62,335 LUT4 (75%) and 186 EBR (89%), the export
build to 51,721 LUT4 (62%) and 174 EBR (84%), both with 78 MULT18, against 57,986 / 46,977 LUT4
and 175 / 161 EBR in run 11. The results are given in the following table; hold, the SDRAM
and bridge budgets and the crossings were met in every job that finished.

| Build  | Seed | clk_core   | Result | Limiting path |
|--------|------|------------|--------|---------------|
| full   | 1    | 73.39 MHz  | clk_core | ccm key match into misc_block enables |
| full   | 2    | 76.48 MHz  | clk_core | ccm key match into misc_block enables |
| full   | 3    | \-         | not finished when this record was written (placer estimate 52.39 MHz) | \- |
| full   | 4    | 76.44 MHz  | clk_core | ccm key match into misc_block enables |
| export | 1    | 83.28 MHz  | clk_core | channelizer A DFT constant lookup |
| export | 2    | 73.06 MHz  | clk_core | channelizer A DFT constant lookup |
| export | 3    | 91.11 MHz  | every clock met | \- |
| export | 4    | 97.75 MHz  | every clock met | follower path register |

The export build's limits on seeds 1 and 2 lie in channelizer A's DFT constant lookup, from
engine_step through the table index adders, the ROM and the negation into constant_b, spread
from (2,62) to (57,56) and back to (3,57) (2.83 ns logic, 9.18 ns routing). The full build's
limit on seed 4 lies in ccm's key-match control, from step through ltk_match into the enables
of misc_block, spread from (46,63) over (96,85) to (52,92) (1.29 ns logic, 11.79 ns routing).
Both units met 117 MHz alone; with the engine's 4,400 to 4,700 more LUT4 and 11 to 13 more EBR
the placer spreads them further, and the full build's block RAMs are nearly all used.

The fixes to make are to compute the DFT constant's table index a step ahead, so that the ROM
and the negation start from a register, and to register ltk_match and the key-match decision
in ccm before they fan out to the context and block enables. Neither was made in this run.
Run 11 stands as the closure of every unit without the recovery engine; the landing's RTL is
not yet closed on its committed seed.

## Run 13: channelizer constants and ccm loads a clock ahead, commit 7f3db9c

Commit 7f3db9c makes both fixes named in run 12: the channelizer's DFT constants are functions
of engine_step alone, and ccm decides its misc_key and misc_block loads a clock ahead. Both
builds were placed and routed on seeds 1 to 4 with `make -j2 synth pinplan && make pnr JOBS=8`
from a clean copy of the commit with the committed shell placement (53 min 44 s in all).
Utilization: full 62,251 LUT4 (74%), 186 EBR, 78 MULT18, 124 I/O; export 51,554 LUT4, 174 EBR,
78 MULT18, 124 I/O. The machine was later replaced and this run's build folder lost; the
figures were read from its reports while it was on the machine.

| Build  | Seed | clk_core  | Result          | Limiting path |
|--------|------|-----------|-----------------|---------------|
| full   | 1    | 95.07 MHz | every clock met (52 min) | core register response through deskew into the bridge's reply enable, 10.52 ns |
| full   | 2    | 87.39 MHz | clk_core        | core RESUME into the follower's staged hit, 3.75 ns in one route |
| full   | 3    | 92.67 MHz | every clock met (46 min) | ccm step through a LUT shared with hold_alloc's logic into fg |
| full   | 4    | 97.14 MHz | every clock met (51 min) | demodulator A |
| export | 1    | 99.02 MHz | every clock met (32 min) | combiner queue read pointer |
| export | 2    | 97.06 MHz | every clock met | l2cap release count |
| export | 3    | 98.15 MHz | every clock met | combiner record peek |
| export | 4    | 86.60 MHz | clk_core        | channelizer B frame_take through frame_done into a slot reset, 1.58 ns logic, 9.97 ns routing |

clk_sdram 156.6 to 160.7 MHz, clk_host 129.7 to 131.3 MHz and clk_ctrl 119.6 to 122.6 MHz in
every job. Hold was met in every job (+0.218 ns the worst), and so were the SDRAM and bridge
budgets and the routed crossings; io_check found 77 of 80 port bits in IOLOGIC in both builds.
The shell compare of seed 1 found 15,187 shell cells on the same bel in both builds, none moved,
37 placed by each run; the routed pad-net delays differ between the builds by at most 0.420 ns
(ADC inputs), 1.035 ns (ADC delay controls, fabric outputs into the input delay cells), 0.385 /
0.175 ns (SDRAM in / out) and 0.553 / 0.292 ns (bridge in / out).

Fixes: commit 4074c33 registers the channelizer's framing decisions and its sample once, and the
core's register response (acknowledge within REG_ACK_CYCLES + 2 = 10 clk_core cycles, inside the
bridge's 16); commit 30905c3 registers RESUME in the core before the follower.

## Run 14: commit 4074c33, not finished

The same command on commit 4074c33 was cut off by the machine's replacement. From the jobs that
had finished: full seeds 1 and 2 met every clock (92.61, 93.58 MHz), export seeds 2, 3 and 4 met
every clock (100.10, 104.12, 95.52 MHz); full seeds 3 and 4 and export seed 1 were still routing.

## Run 15: the landing's RTL, commit 30905c3

Both builds of commit 30905c3 were placed and routed on seeds 1 to 4 with
`make -j2 synth pinplan && make pnr JOBS=8` from a clean copy of the commit, with the committed
shell placement (the shell netlist is unchanged). Synthesis took 16 min and P&R 54 min.
Utilization: full 62,296 LUT4 (74%), 53,363 FF, 186 EBR (89%), 78 MULT18, 124 I/O; export 51,584
LUT4 (62%), 46,149 FF, 174 EBR (84%), 78 MULT18, 124 I/O.

| Build  | Seed | clk_core  | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result |
|--------|------|-----------|------------|------------|------------|---------|--------|
| full   | 1    | 98.12 MHz | 160.41 MHz | 129.85 MHz | 120.98 MHz | 60 min  | routed, then stopped by the 3,600 s job limit before its results were written: not a pass |
| full   | 2    | 81.99 MHz | 160.93 MHz | 130.79 MHz | 120.32 MHz | 55 min  | clk_core |
| full   | 3    | 97.60 MHz | 158.53 MHz | 128.35 MHz | 122.16 MHz | 56 min  | every clock met |
| full   | 4    | 98.26 MHz | 159.24 MHz | 131.27 MHz | 120.13 MHz | 60 min  | routed, then stopped by the job limit: not a pass |
| export | 1    | 96.62 MHz | 155.47 MHz | 129.99 MHz | 122.06 MHz | 40 min  | every clock met |
| export | 2    | 83.82 MHz | 157.58 MHz | 130.79 MHz | 120.58 MHz | 38 min  | clk_core |
| export | 3    | 98.53 MHz | 161.68 MHz | 130.55 MHz | 121.48 MHz | 26 min  | every clock met |
| export | 4    | 92.91 MHz | 159.36 MHz | 130.91 MHz | 119.82 MHz | 34 min  | every clock met |

The figures of full seeds 1 and 4 are nextpnr's own routed report; the flow's hold, budget,
crossing and I/O cell checks did not run on them. In the six finished jobs hold was met (+0.218 ns
the worst), the SDRAM budget (d_clk - d_cmd -0.65 to +0.10 ns), the bridge budget and the
crossings were met. The export build meets every clock and the hold bound on the committed seed
and on seeds 3 and 4; the full build on seed 3 only, so `make pnr` failed.

The two misses:

```
full seed 2, ccm: step decode through the session lookup into fg_aes_misc
Info:   clk-to-q  0.40  0.40 Source u_core.g_ccm.u_ccm.step_TRELLIS_FF_Q_4.Q
Info:    routing  3.96  6.59 Net u_core.g_ccm.u_ccm.resolve_peripheral_LUT4_C_1_Z[3] (27,68) -> (99,89)
Info:    routing  4.64 11.41 Net u_core.g_ccm.u_ccm.fg_..._LUT4_C_1_Z[2] (99,89) -> (16,68)
Info: 1.29 ns logic, 10.90 ns routing
export seed 2, follower: the unit's reset register far from the issue stall
Info:   clk-to-q  0.40  0.40 Source u_core.rst_unit_follower_TRELLIS_FF_Q.Q
Info:    routing  5.59  5.98 Net u_core.rst_unit_follower (31,9) -> (113,50)
Info: 2.02 ns logic, 9.92 ns routing
```

The fixes, not in this landing and not yet placed and routed: fg_aes_misc and the exits of
F_RESOLVE_READ and F_LTK_KEY taken from the registered misc_load decisions, the follower's issue
stall from a second reset register with few loads, and a job limit of 5,400 s, since full-build
jobs take 55 to 60 minutes with eight side by side.

The placement picture of export seed 1 is export_run15_seed1.png; full seed 1 wrote no placement.

| Run | Commit  | Full: seeds met | Full clk_core      | Export: seeds met | Export clk_core     |
|-----|---------|-----------------|--------------------|-------------------|---------------------|
| 11  | 87f9b43 | 1, 2, 4         | 86.45 to 96.67 MHz | 1, 2, 3, 4        | 91.34 to 101.88 MHz |
| 12  | 6d305e1 | none of 3 finished | 73.39 to 76.48 MHz | 3, 4           | 73.06 to 97.75 MHz  |
| 13  | 7f3db9c | 1, 3, 4         | 87.39 to 97.14 MHz | 1, 2, 3           | 86.60 to 99.02 MHz  |
| 15  | 30905c3 | 3 (1 and 4 routed at 98.12 / 98.26 MHz, stopped by the job limit) | 81.99 to 98.26 MHz | 1, 3, 4 | 83.82 to 98.53 MHz |

## Run 16: the landing's RTL, commit f19c05b

The fixes named in run 15 are in the RTL and flow of commit f19c05b (tb_ccm now checks every
clock that misc_load_resolve and misc_load_key are high exactly in the last step of their state;
with the resolve decision moved a step early the check failed on irk_central, cycle 511). Both
builds of that content were placed and routed on seeds 1 to 4 with
`make -j2 synth pinplan && make pnr JOBS=8` from a clean copy, with the committed shell
placement; `make pnr` exited 0. Synthesis took 17 min and P&R 58 min (18:16:50 end).
Utilization: full 62,244 LUT4 (74%), 53,364 FF, 186 EBR (89%), 78 MULT18, 124 I/O; export 51,473
LUT4 (62%), 46,150 FF, 174 EBR (84%), 78 MULT18, 124 I/O.

| Build  | Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   | Hold bound | Time   | Result |
|--------|------|------------|------------|------------|------------|------------|--------|--------|
| full   | 1    | 90.06 MHz  | 156.67 MHz | 127.73 MHz | 120.18 MHz | +0.218 ns  | 49 min | every clock met |
| full   | 2    | 84.12 MHz  | 158.30 MHz | 130.84 MHz | 120.34 MHz | +0.218 ns  | 52 min | clk_core |
| full   | 3    | 91.17 MHz  | 155.47 MHz | 130.89 MHz | 118.89 MHz | +0.218 ns  | 47 min | every clock met |
| full   | 4    | 88.84 MHz  | 157.16 MHz | 130.46 MHz | 117.72 MHz | +0.218 ns  | 58 min | every clock met |
| export | 1    | 100.30 MHz | 158.76 MHz | 130.70 MHz | 120.42 MHz | +0.218 ns  | 40 min | every clock met |
| export | 2    | 101.85 MHz | 159.31 MHz | 130.92 MHz | 120.12 MHz | +0.218 ns  | 33 min | every clock met |
| export | 3    | 102.80 MHz | 157.18 MHz | 130.43 MHz | 120.76 MHz | +0.218 ns  | 50 min | every clock met |
| export | 4    | 92.38 MHz  | 160.88 MHz | 132.64 MHz | 121.05 MHz | +0.218 ns  | 42 min | every clock met |

The SDRAM budget (d_clk - d_cmd -0.65 to +0.10 ns against -2.2 to +3.2 ns; read delay D 3.48 to
3.91 ns against 1.5 to 5.8 ns), the bridge budget (input setup and hold margins 2.53 and 0.52 ns,
output 4.59 and 4.04 ns) and the routed crossings were met in every job, and io_check found
77 of 80 SDRAM and bridge port bits in IOLOGIC in both builds (sdram_cke, sdram_dqm[0] and
sdram_dqm[1] constant). Neither path of run 15 appears in any report. The shell compare of
seed 1, from the same command:

```
Shell cells compared: 15188, on different bels: 0, in one build only: 0, left free in a build or the file: 36
Interface   dir  nets         full ns       export ns             largest difference
ADC lanes    in    24   1.24 ..  5.55   1.06 ..  5.54   +0.459 ns (adc_b_data[10] in)
ADC lanes   out    24   1.75 ..  6.09   1.62 ..  6.02   -0.512 ns (adc_a_data[3] out)
SDRAM        in    16   2.41 ..  2.97   2.49 ..  3.01   -0.349 ns (sdram_dq[2] in)
SDRAM       out    36   1.23 ..  3.33   1.12 ..  3.26   +0.362 ns (sdram_dq[7] out)
bridge       in    24   1.29 ..  2.37   1.47 ..  2.40   +0.486 ns (ft_data[14] in)
bridge      out    40   1.55 ..  7.73   1.45 ..  7.55   -0.207 ns (ft_data[5] out)
```

Both builds of the landing's RTL therefore meet every clock and the hold bound on the committed
seed 1 and on at least one other (full: seeds 3 and 4; export: all four). The full build's
margin is smaller than in run 15 (90.06 MHz on seed 1 against 98.12 MHz routed there). Full
seed 2 misses clk_core by 4.4% on ccm's step decode into the write enables of request_valid,
spread from (44,65) over (18,66) to (106,86) and back (1.65 ns logic, 10.23 ns routing; yosys
named two shared LUTs after follower nets):

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_ccm.u_ccm.step_TRELLIS_FF_Q_6.Q
Info:    routing  4.79  8.42 Net u_core.g_ccm.u_ccm.hold_last_..._LUT4_D_Z[2] (18,66) -> (106,86)
Info: 1.65 ns logic, 10.23 ns routing
```

The next fix is the one already made for the AES loads: decide F_REQUEST_WRITE's and
F_CREATE_WRITE's session and request writes a clock ahead from the step before, so the
per-slot enables come from a register. It was not made in this run.

The placement pictures of seed 1 are full_run16_seed1.png and export_run16_seed1.png.

| Run | Commit  | Full: seeds met | Full clk_core      | Export: seeds met | Export clk_core      |
|-----|---------|-----------------|--------------------|-------------------|----------------------|
| 15  | 30905c3 | 3               | 81.99 to 98.26 MHz | 1, 3, 4           | 83.82 to 98.53 MHz   |
| 16  | f19c05b | 1, 3, 4         | 84.12 to 91.17 MHz | 1, 2, 3, 4        | 92.38 to 102.80 MHz  |

## Run 17: shell placed again for the GAP_END growth, commit 774183b

The GAP_END uncertainty now grows with the gap (gap_control in clk_ctrl), so the shell netlist
changed and `make shell-place` placed the full build with the shell free on seeds 1 to 4, from a
clean copy of the RTL of commit 774183b (ccm's registered session, request and context writes,
the follower's three out-of-context fixes and the gap change). Synthesis took about 20 min.
Simulations and other runs kept the machine's load at 15 to 24 on its 15 cores, and the jobs
took far longer than in run 16.

| Seed | clk_core  | clk_sdram  | clk_host   | clk_ctrl   | Time     | Result |
|------|-----------|------------|------------|------------|----------|--------|
| 1    | -         | -          | -          | -          | 5,400 s  | still routing at the job limit: not a pass |
| 2    | 74.65 MHz | 150.17 MHz | 117.14 MHz | 109.13 MHz | 4,371 s  | clk_core |
| 3    | 98.94 MHz | 148.48 MHz | 111.87 MHz | 105.25 MHz | 5,185 s  | every clock met, hold bound +0.218 ns, budgets and crossings met |
| 4    | -         | -          | -          | -          | 5,400 s  | still routing at the job limit: not a pass |

flow/shell_place.py took seed 3 (15,407 shell cells, 34 left free) and wrote
constraints/shell_place.tsv (commit 0208ac1).

Seed 2 misses on the core's register request through the key store's address decode and
commit logic, which yosys merged with the follower's register response:

```
Info:   clk-to-q  0.40  0.40 Source u_core.reg_req_local_TRELLIS_FF_Q_10.Q
Info:    routing  3.59 10.06 Net u_core.g_ccm.u_ccm.u_key_store.hit_LUT4_D_Z_LUT4_D_1_Z[1] (59,64) -> (16,33)
Info:      setup  0.00 13.40 Source u_core.g_ccm.u_ccm.u_key_store.commit_count_TRELLIS_FF_Q_1.DI
Info: 2.38 ns logic, 11.02 ns routing
```

Seed 3 met every clock; its limiting path runs from the combiner's queue, a distributed RAM read
without a register, through the follower's descriptor compares (carry chains) into desc_advert
(3.22 ns logic, 6.89 ns routing). Both are fixed in commit 0116499: key_store registers its
request, and hb_core passes the descriptor through a valid-ready stage with a spare entry. The
same commit gates the core's stream valids to the shell with the core reset, which the new
top-level reset_core case found.

The job limit of 5,400 s stopped seeds 1 and 4 while they routed, so it is raised to 9,000 s
(commit 0208ac1). It stops a hung job and is not a target.

## Floorplan trial: regions for ccm and the follower

With the same netlist as run 17 and the shell free, seed 1 was placed and routed twice more with
a pre-place script that constrains every cell of a unit to a rectangle
(ctx.createRectangularRegion and ctx.constrainCellToRegion), to test whether keeping each unit
together shortens its paths now that its block RAMs no longer pull it across the die.

| Trial | Regions (x0, y0 to x1, y1)                                   | Result |
|-------|--------------------------------------------------------------|--------|
| A     | ccm (30, 50 to 100, 93)                                      | stopped while routing after 53 min, to free the machine for run 18 |
| B     | ccm (20, 50 to 85, 93), follower (85, 4 to 124, 93)          | every clock met: clk_core 93.65 MHz, clk_sdram 132.29, clk_host 114.89, clk_ctrl 107.96 MHz; routed in 3,215 s |

Both placements legalised with the static placer; the earlier failures of the legaliser came
with regions over the channelizers' clusters. Trial B's limiting path is no longer in ccm or the
follower but in channelizer B's framing (slot into slot_phase, 1.83 ns logic, 8.85 ns routing).
Run 17's seed 1 without regions was still routing after 90 minutes. One seed with the shell free
is not enough to adopt the regions in the release flow, which binds the shell, so the release
run 18 has no regions; see the specification's floorplan section.

## Run 18: the release candidate, RTL of commit 0116499

Both builds of the RTL of commit 0116499 (with the shell placement of run 17 and flow of commit
0208ac1) were placed and routed on seeds 1 to 4 with `make -j2 synth pinplan && make pnr JOBS=10`
from a clean copy; the shell synthesis of run 17 was reused because its inputs were unchanged.
`make pnr` now also routes the committed seed of each build a second time into build/pnr_again.
P&R started at 22:45 UTC; simulations, CI and the floorplan trial kept the load at 20 to 33 on
the 15 cores. Utilization: full 62,325 LUT4 (75%), 54,136 FF, 186 EBR (89%), 78 MULT18, 124 I/O;
export 51,848 LUT4 (62%), 46,539 FF, 174 EBR (84%), 78 MULT18, 124 I/O.

| Build  | Seed | clk_core   | Margin  | clk_sdram  | clk_host   | clk_ctrl   | Time     | Result |
|--------|------|------------|---------|------------|------------|------------|----------|--------|
| full   | 1    | 100.43 MHz | +14.1%  | 147.34 MHz | 112.57 MHz | 105.41 MHz | 5,795 s  | every clock met |
| full   | 2    | 96.89 MHz  | +10.1%  | 151.13 MHz | 111.28 MHz | 102.11 MHz | 6,344 s  | every clock met |
| full   | 3    | 100.28 MHz | +14.0%  | 146.33 MHz | 111.21 MHz | 106.38 MHz | 4,823 s  | every clock met |
| full   | 4    | 98.17 MHz  | +11.6%  | 148.28 MHz | 112.28 MHz | 104.13 MHz | 4,522 s  | every clock met |
| export | 1    | 94.85 MHz  | +7.8%   | 147.34 MHz | 112.89 MHz | 106.07 MHz | 4,099 s  | every clock met |
| export | 2    | 85.40 MHz  | -3.0%   | 147.04 MHz | 111.50 MHz | 107.10 MHz | 3,273 s  | clk_core |
| export | 3    | 98.50 MHz  | +11.9%  | 149.93 MHz | 111.48 MHz | 104.44 MHz | 3,015 s  | every clock met |
| export | 4    | 98.36 MHz  | +11.8%  | 147.71 MHz | 113.42 MHz | 103.99 MHz | 3,395 s  | every clock met |

In every finished job the hold bound was met (+0.218 ns), and so were the SDRAM budget (d_clk -
d_cmd -0.65 to +0.10 ns against -2.2 to +3.2 ns; D 3.48 to 3.91 ns against 1.5 to 5.8 ns), the
bridge budget (input setup and hold margins 2.53 and 0.52 ns, output 4.59 and 4.04 ns) and the
routed crossings. clk_host reaches 111 to 113 MHz against 100, lower than run 16's 128 to 133
because the shell was placed again in run 17.

`make pnr` exited 0 at 00:35 UTC. flow/io_check.py found 77 of 80 SDRAM and bridge port bits in
IOLOGIC in both builds (sdram_cke, sdram_dqm[0] and sdram_dqm[1] constant). The shell compare of
seed 1 found 15,371 shell cells on the same bel in both builds, none on different bels, 36 placed
by each run; the pad-net delays of both builds are in the hand-off document.

```
== full seed 2: exit 0, 6344 s, timing met, bitstream True
== export seed 2: exit 1, 3273 s, timing not met, bitstream False
Shell cells compared: 15371, on different bels: 0, in one build only: 0, left free in a build or the file: 36
== full seed 1 again: exit 0, 5857 s, bitstream the same
== export seed 1 again: exit 0, 4104 s, bitstream the same
```

The second routing of seed 1 gave the same bitstream in both builds: full
1df0fee588a6aaab613b670cc87179cf5fc0a687778422a11632379b6c3cb3ef, export
503bd47a1866a3d95eb1603551116b16df5003202cc39aa6d8bfd00b3423b669.

Limiting paths of clk_core:

```
export seed 1 (94.85 MHz): l2cap fifo_count -> rec_valid, pay_main_valid -> follower out_pay_valid
  -> the payload buffer's read address (carry chain) -> buffer output register, 2.19 ns logic, 8.35 ns routing
export seed 2 (85.40 MHz, miss): l2cap release_count -> pay_main_valid -> follower out_pay_valid
  -> buffer read address -> buffer output register, 2.19 ns logic, 9.51 ns routing
full seeds 1 to 4 (100.43, 96.89, 100.28, 98.17 MHz): from ccm's fifo_read_ptr, 2.83 to 3.07 ns logic, 7.1 to 7.3 ns routing
```

The export build's limiting path is the ready of l2cap's payload input, decided from its own
counters, going straight into the follower's payload buffer read. The next fix is a register
stage between the follower's payload output and l2cap in the export build, as the descriptor
stage added in this release between the combiner and the follower. It is not made here.

The placement pictures of seed 1 are export_run18_seed1.png and full_run18_seed1.png.

| Run | Commit  | Full: seeds met | Full clk_core        | Export: seeds met | Export clk_core      |
|-----|---------|-----------------|----------------------|-------------------|----------------------|
| 16  | f19c05b | 1, 3, 4         | 84.12 to 91.17 MHz   | 1, 2, 3, 4        | 92.38 to 102.80 MHz  |
| 18  | 0116499 | 1, 2, 3, 4      | 96.89 to 100.43 MHz  | 1, 3, 4           | 85.40 to 98.50 MHz   |

Both builds therefore meet every clock, the hold bound, both budgets, the crossings and the I/O
cell check on the committed seed 1 and on at least three of the four seeds (full: all four;
export: 1, 3 and 4, seed 2 missed), with one committed shell placement. Against run
16 the full build's committed-seed margin rose from 2.3% to 14.1%, and the K20 path (ccm's
request_valid enables) no longer appears in any report; the export build's committed-seed margin
fell from 14.0% to 7.8% on the new l2cap-to-follower payload path.
