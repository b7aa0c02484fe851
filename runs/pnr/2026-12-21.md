# Place and route of both builds, first runs

All runs: nextpnr-ecp5 0.11 `--85k --package CABGA554 --speed 8 --placer static` with
constraints/hb_top.lpf (no allow-fail or allow-unconstrained option), on the netlists of
`make synth` (shell synthesized alone and linked unchanged into each build). Timing is nextpnr's
routed Fmax; hold is the bound of flow/hold.py; the SDRAM columns are flow/io_budget.py against
the specification's budget (d_clk - d_cmd within -2.2 to +3.2 ns, read delay D within 1.5 to
5.8 ns). Several runs shared the 15-core machine, so run times are long.

## Run T: flow trial, full build

The netlist had a pass-through stand-in for the follower, whose RTL did not compile at that
moment. Every clock met: clk_core 96.36 MHz, clk_sdram 153.89, clk_rxb 236.24, clk_host 186.67,
clk_ctrl 91.92 MHz; 29,258 LUT4, 67 EBR, 72 MULT18; 11 min 24 s. The hold bound was +0.218 ns.
The worst clk_core path already ran from the shell's core reset register into channelizer B's
frame logic.

## Run 1: both builds, seed 1, no floorplan

Netlists with every unit, before the reset fix.

| Build  | clk_core         | clk_sdram | clk_host | clk_rxb | clk_ctrl | LUT4   | EBR | MULT18 |
|--------|------------------|-----------|----------|---------|----------|--------|-----|--------|
| full   | 84.72 MHz FAILED | 154.08    | 161.13   | 249.38  | 107.27   | 39,020 | 91  | 76     |
| export | 82.01 MHz FAILED | 160.75    | 173.73   | 204.50  | 118.65   | 39,396 | 93  | 76     |

```
Info:   clk-to-q  0.40  0.40 Source u_shell.rst_core_TRELLIS_FF_Q.Q
Info:    routing  3.06  3.45 Net core_rec_ready_LUT4_D_Z[1] (78,24) -> (48,59)
Info:    routing  1.89  8.29 Net u_core.u_chan_b.frame_take (42,63) -> (70,59)
Info:    routing  2.42  10.89 Net u_core.u_chan_b.frame_done (70,59) -> (34,71)
Info: 1.58 ns logic, 10.22 ns routing
```

Cause: the core reset crossed the die inside a four-LUT path, and channelizer B was spread over 36
columns. Fix: a registered reset copy per unit, kept apart in synthesis (flow/synth_core.tcl),
and the floorplan of the architecture (flow/floorplan.py): receiver A's channelizer and
demodulator on the left, B's on the right, combiner and follower between them.

## Floorplan trial, seed 1

With the core regions only, the full build reached clk_core 101.19 MHz, but the shell's host
side spread to the middle of the die: clk_sdram missed at 122.50 MHz on a path from rst_sdram
through the merge into the clk_ctrl record buffer, and the SDRAM budget failed (d_clk - d_cmd
down to -2.57 ns, D up to 6.61 ns). The export build with the same regions stayed in
"Strict legalising" in every static-placer run, for 18 minutes or more until it was stopped, and
the HeAP placer stayed 16 minutes in its analytical phase before it was stopped. The host side then got a region in the top rows.

## Run 2: `make pnr`, full build floorplanned, commit bf549b8

| Seed | clk_core         | clk_sdram | clk_host | clk_rxb | clk_ctrl | Hold    | d_clk - d_cmd  | D             | Time    |
|------|------------------|-----------|----------|---------|----------|---------|----------------|---------------|---------|
| 1    | 81.48 MHz FAILED | 149.72    | 177.53   | 275.33  | 114.34   | +0.218  | -1.88 to -0.34 | 4.52 to 5.45  | 21 min  |
| 2    | 94.96 MHz        | 143.93    | 177.27   | 251.00  | 111.92   | +0.218  | -1.88 to -0.30 | 4.47 to 5.66  | 20 min  |
| 3    | 93.79 MHz        | 139.80    | 163.56   | 240.67  | 117.45   | +0.218  | -2.10 to -0.52 | 4.75 to 6.11 FAILED | 23 min |
| 4    | 91.86 MHz        | 138.60    | 163.24   | 271.15  | 109.63   | +0.218  | -2.07 to -0.61 | 4.58 to 6.14 FAILED | 23 min |

Utilization (every seed): 39,029 LUT4 (47%), 37,884 FF, 91 EBR, 76 MULT18, 124 I/O, 4 PLLs.
The export runs of this batch were stopped in legalisation (see above).

```
Info:   clk-to-q  0.40  0.40 Source u_shell.u_deskew.sample_b_valid_TRELLIS_FF_Q.Q
Info:    routing  3.81  4.20 Net samples_b[94] (62,33) -> (103,71)
Info:    routing  2.02  8.50 Net u_core.u_chan_b.frame_take (102,68) -> (88,47)
Info:    routing  2.68  11.36 Net u_core.u_chan_b.frame_done (88,47) -> (118,71)
Info: 1.76 ns logic, 10.51 ns routing
```

Cause on seed 1: receiver B's sample stream leaves the shell's alignment in the middle of the die
and enters channelizer B's frame control directly. Fix: one register stage per sample stream at
its channelizer (hb_core). The read-capture window missed by up to 0.34 ns on seeds 3 and 4
because the capture registers sat up to 13 rows below bank 1; the SDRAM command and capture
registers now get a region of the five rows under bank 1.

Not checked in these runs: placement reuse of the shell between the builds (the shell is placed
separately in each build), and the routed delays of the clock crossings against the bounds of
the specification.

## Floorplan with the new netlist

Commit fe0f549 added a register stage to each sample stream at its channelizer and a region of
five rows under bank 1 for the SDRAM command and capture registers. With these regions every
full-build run stayed in "Strict legalising" until it was stopped after 8 to 11 minutes. Cells
take the names of the nets they drive, so a carry chain or distributed RAM cluster could be split
between regions; flow/floorplan.py now leaves clustered cells out. With that change the export
build legalised on seeds 1 and 2, but the full build again stayed in legalisation for 8 minutes,
and those runs were stopped as well. The release flow therefore places both builds without
regions (FLOORPLANNED in the Makefile is empty).

## Run 3: export build, no regions, commit fe0f549

| Seed | clk_core         | clk_sdram | clk_host | clk_rxb | clk_ctrl | Hold    | d_clk - d_cmd         | D                    | Time   |
|------|------------------|-----------|----------|---------|----------|---------|-----------------------|----------------------|--------|
| 1    | 82.10 MHz FAILED | 162.10    | 158.03   | 233.59  | 111.21   | +0.218  | -2.19 to -0.49        | 4.23 to 5.19         | 31 min |
| 2    | 93.00 MHz        | 157.93    | 179.34   | 238.10  | 116.32   | +0.218  | -2.10 to -0.50        | 4.38 to 5.62         | 21 min |
| 3    | 90.41 MHz        | 160.64    | 163.00   | 279.72  | 114.74   | +0.218  | -2.15 to -0.56        | 4.47 to 5.45         | 24 min |
| 4    | 95.57 MHz        | 151.24    | 177.62   | 194.10  | 117.19   | +0.218  | -2.28 to -0.87 FAILED | 4.81 to 6.14 FAILED  | 22 min |

Utilization (every seed): 39,374 LUT4 (47%), 38,277 FF, 93 EBR, 76 MULT18, 124 I/O, 4 PLLs. The
bitstream packs on seeds 2 to 4; seed 1 exits on its missed clock, so ecppack was not run.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_chan_b.tap_q[1]_TRELLIS_FF_Q_9.Q
Info:    routing  4.98  5.38 Net u_core.u_chan_b.tap_q[1][42] (13,57) -> (97,58)
Info:      logic  3.07  8.44 Source u_core.u_chan_b.product_q[1]_TRELLIS_FF_Q_3_DI_MULT18X18D_P9.P18
Info:    routing  3.74  12.18 Net u_core.u_chan_b.product_q[1]_TRELLIS_FF_Q_3_DI[18] (97,58) -> (46,57)
Info: 3.46 ns logic, 8.72 ns routing
```

Cause on seed 1: without regions, channelizer B was placed on the left of the die while some of
its multipliers went to the right, so a tap register reaches its multiplier across the die and
the product comes back. The picture (export_run3_seed1.png; channelizer B orange, demodulator A
blue, follower green) shows the units mixed. Keeping each channelizer's registers beside its
multipliers needs the regions, which first need the legalisation problem above solved.

## Run 4: full build, no regions, commit fe0f549

| Seed | clk_core         | clk_sdram        | clk_host | clk_rxb | clk_ctrl | Hold    | d_clk - d_cmd         | D                   | Time   |
|------|------------------|------------------|----------|---------|----------|---------|-----------------------|---------------------|--------|
| 1    | 95.62 MHz        | 139.78           | 170.30   | 248.82  | 111.99   | +0.218  | -2.08 to -0.50        | 4.34 to 5.43        | 26 min |
| 2    | 85.62 MHz FAILED | 160.72           | 147.10   | 249.13  | 112.13   | +0.405  | -2.09 to -0.60        | 4.87 to 6.32 FAILED | 27 min |
| 3    | 83.34 MHz FAILED | 113.28 FAILED    | 165.62   | 273.60  | 96.38    | +0.218  | -2.16 to -0.49        | 4.37 to 5.41        | 27 min |
| 4    | 97.52 MHz        | 154.77           | 171.32   | 246.55  | 116.81   | +0.218  | -2.49 to -0.79 FAILED | 4.23 to 5.41        | 18 min |

Utilization: 39,055 LUT4 (47%), 38,106 FF, 91 EBR, 76 MULT18, 124 I/O, 4 PLLs. The bitstream
packs on seeds 1 and 4. On the committed seed 1 every clock, the hold bound and the SDRAM budget
are met, and seed 4 meets every clock and the hold bound, so `flow/pnr.py` reports the full build
closed. The picture is full_run4_seed1.png.

## State after these runs

| Build  | Committed seed 1                         | Other seeds                                      |
|--------|------------------------------------------|--------------------------------------------------|
| full   | every clock met, clk_core 95.62 MHz (fe0f549) | seed 4 met (97.52 MHz); seeds 2 and 3 missed    |
| export | clk_core 82.10 MHz (fe0f549)             | seeds 2 to 4 met (90.4 to 95.6 MHz)              |

The export build does not yet meet clk_core on the committed seed. The remaining misses are
placement spread: a unit's registers and its multipliers or its neighbour unit are placed far
apart when nothing keeps them together. The SDRAM command skew reached -2.28 to -2.49 ns on two
seeds against -2.2 ns, and the read window up to 6.32 ns against 5.8 ns on two, because the
command and capture registers are fabric flip-flops placed by timing alone; I/O-cell registers
would fix both independently of placement. Not checked: the routed delays of the clock crossings
against their bounds, and the shell's placement reused between the builds.

## Run 5: registered multipliers and the shell placed once

Netlists of `make synth` on the tree of commit 207dbdf with this change's channelizer
(rtl/front/channelizer*.sv); the other units' uncommitted work was not in them. `make
shell-place` placed the full build on seed 1 without constraints and wrote
constraints/shell_place.tsv (14,091 shell cells, 2 left free). `make pnr JOBS=4` then placed
both builds on seeds 1 to 4 with that file. Every run printed

```
shell_bind: 14084 shell cells bound, 5 already on their bels, 2 left free
```

The export miss of run 3 came from channelizer B's tap registers and multipliers being placed
far apart. Every channelizer multiplier now uses the input and output registers of its own
MULT18X18D (channelizer_mult), which the packed netlist shows as REG_INPUTA_CLK,
REG_INPUTB_CLK and REG_OUTPUT_CLK = CLK0 on all 60 of them, so a path into or out of a
multiplier is one route. The latency grows by three clocks (bin 0 at 130 clocks) and
tb/unit/channelizer and the top-level short cases pass bit-exact (56 and 1,482 checks). Out of
context the channelizer now reaches 161.47 and 152.65 MHz on seeds 1 and 2 with 3,250 LUT4 and
3,580 FF (`flow/ooc.py --seeds 1 2 channelizer`), against 152.04 and 151.98 MHz and 4,388 FF
before. Its limiting paths are the transpose EBR output and the slot phase table, no longer a
multiplier.

The full build now meets every clock on all four seeds. The worst clk_core path is inside the
combiner:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_combiner.peek_rec_TRELLIS_FF_Q_52.Q
Info:    routing  1.26  1.65 Net u_core.u_combiner.peek_rec[49] (105,38) -> (113,36)
Info:      setup  0.00  9.72 Source u_core.u_combiner.act_index_TRELLIS_FF_Q.DI
Info: 2.48 ns logic, 7.24 ns routing
```

| Seed | clk_core  | clk_sdram | clk_host | clk_rxb | clk_ctrl | Hold   | d_clk - d_cmd  | D            | Bridge input setup | Time   |
|------|-----------|-----------|----------|---------|----------|--------|----------------|--------------|--------------------|--------|
| 1    | 102.86    | 164.64    | 150.47   | 250.25  | 113.92   | +0.218 | -2.08 to -0.51 | 4.23 to 5.07 | -1.85 ns FAILED    | 43 min |
| 2    | 99.47     | 165.21    | 156.69   | 250.31  | 111.83   | +0.405 | -2.08 to -0.51 | 4.23 to 5.07 | -1.67 ns FAILED    | 42 min |
| 3    | 100.95    | 165.54    | 158.60   | 250.31  | 113.79   | +0.218 | -2.08 to -0.51 | 4.23 to 5.07 | -1.32 ns FAILED    | 44 min |
| 4    | 99.19     | 165.21    | 150.76   | 250.31  | 112.13   | +0.218 | -2.08 to -0.51 | 4.23 to 5.21 | -1.83 ns FAILED    | 42 min |

Utilization: 39,064 LUT4 (47%), 36,490 FF, 91 EBR, 76 MULT18, 124 I/O, 4 PLLs. The bitstream
packs on all four seeds. The SDRAM command skew is the same on every seed because the shell no
longer moves; the read window still differs by 0.14 ns on seed 4 because the router takes other
wires for the same placement.

The bridge budget is checked on routed delays for the first time (flow/io_budget.py). With the
capture registers in the fabric, the data pins take up to 5.35 ns from pad to register against
the 1.5 ns assumed (a), and input setup misses by 1.3 to 1.9 ns on every seed. The same check on
runs 3 and 4 of fe0f549 gives -1.55 and -0.63 ns. Moving these registers into the I/O cells,
which the shell change does, removes that route. Every clock crossing that nextpnr reports is within the
tightest bound of the specification's table (clk_core to clk_rxb 4.38 ns against 11.36 ns is the
closest). flow/io_check.py finds 72 of the 80 SDRAM and bridge port bits without an IOLOGIC
register on this netlist (sdram_clk is in its ODDRX1F, the mask, clock enable and byte enables
are constant or unread), so `make pnr` fails here as intended until the shell change lands.

The export build meets every clock on all four seeds as well, the committed seed included. Its
worst clk_core path is also in the combiner (peek_rec to act_action, 9.84 ns, 7.65 ns of it
routing).

| Seed | clk_core  | clk_sdram | clk_host | clk_rxb | clk_ctrl | Hold   | d_clk - d_cmd  | D            | Bridge input setup | Time   |
|------|-----------|-----------|----------|---------|----------|--------|----------------|--------------|--------------------|--------|
| 1    | 101.61    | 163.53    | 150.49   | 250.31  | 111.83   | +0.218 | -2.08 to -0.51 | 4.23 to 5.10 | -2.26 ns FAILED    | 25 min |
| 2    | 100.34    | 165.21    | 158.91   | 250.31  | 113.92   | +0.405 | -2.08 to -0.51 | 4.23 to 5.07 | -1.13 ns FAILED    | 27 min |
| 3    | 103.54    | 165.21    | 157.98   | 250.31  | 113.79   | +0.405 | -2.08 to -0.51 | 4.23 to 5.08 | -1.71 ns FAILED    | 24 min |
| 4    | 102.83    | 163.53    | 158.50   | 250.31  | 113.79   | +0.218 | -2.08 to -0.51 | 4.23 to 5.10 | -1.80 ns FAILED    | 22 min |

Utilization: 39,354 LUT4 (47%), 36,661 FF, 93 EBR, 76 MULT18, 124 I/O, 4 PLLs. The bitstream
packs on all four seeds. The comparison of the committed seed of both builds printed

```
Shell cells compared: 14089, on different bels: 0, in one build only: 0
Cells off their bel in constraints/shell_place.tsv: 0
Interface   nets         full ns       export ns             largest difference
ADC lanes     48   1.35 ..  4.28   1.35 ..  4.28   -0.233 ns (adc_a_data[2] out)
SDRAM         52   1.36 ..  3.13   1.36 ..  3.89   +1.051 ns (sdram_dq[0] in)
bridge        74   0.93 ..  5.22   0.93 ..  5.19   +0.735 ns (ft_data[24] out)
```

Every shell cell now sits on the same bel in both builds, but the router still takes other wires
for the same pads when the core around them differs, so the routed delay from sdram_dq[0] to its
capture register differs by 1.05 ns. The registers in the I/O cells will leave only dedicated
wires on these paths. The same comparison of runs 3 and 4 (fe0f549, shell placed separately)
gives the before column of the following table.

| Measure                                                  | Runs 3 and 4 (fe0f549)            | Run 5                          |
|----------------------------------------------------------|-----------------------------------|--------------------------------|
| Export clk_core, seeds 1 to 4 (MHz)                      | 82.10 FAILED, 93.00, 90.41, 95.57 | 101.61, 100.34, 103.54, 102.83 |
| Full clk_core, seeds 1 to 4 (MHz)                        | 95.62, 85.62 FAILED, 83.34 FAILED, 97.52 | 102.86, 99.47, 100.95, 99.19 |
| Shell cells on the same bel in both builds, seed 1       | 175 of 14,089                     | 14,089 of 14,089               |
| Largest I/O delay difference, ADC, SDRAM, bridge, seed 1 | 1.97, 1.45, 1.24 ns               | 0.23, 1.05, 0.74 ns            |
| SDRAM d_clk - d_cmd over all eight runs                  | -2.49 to -0.49 ns, two FAILED     | -2.08 to -0.51 ns              |
| SDRAM read delay D over all eight runs                   | 4.23 to 6.32 ns, two FAILED       | 4.23 to 5.21 ns                |
| Bridge input setup margin, seed 1, full and export       | -0.63, -1.55 ns                   | -1.85, -2.26 ns                |

`make pnr` exits with an error on this netlist, as it must: the bridge budget and the I/O-cell
check fail on every run. Everything else it checks is met on every seed of both builds.

Partly bound clusters stop nextpnr. In trials on a small design, a LUT or carry cell bound to its
bel while the flip-flop it feeds was free gave `Assertion failure: bel != BelId()` with the
static placer and `dict::at()` with HeAP, and binding the whole chain with nextpnr's own carry
cells worked with both. The flow therefore binds the carry cells that nextpnr adds to shell
chains, by their place in the chain, and leaves free the two shell cells that share a cluster
with a core cell (the b_present LUT and one flip-flop of the core crossing buffer).

The placement pictures of the committed seed are full_run5_seed1.png and export_run5_seed1.png.
The shell (host side gold, RF side brown) is the same in both, and each core unit now forms one
block. On the same tree the four-state run of the full build passes its 94 checks, the short
top-level testbench its 1,482 checks and the gate-level smoke test of the full build its 6
checks, all with the new multiplier model (sim/ecp5/MULT18X18D.v). The export build was not run
at gate level.

Not run or not checked here: the integrated RTL (follower, ccm, l2cap, trigger and the shell
changes were in progress and are not in these netlists), the regions of the earlier flow (removed,
see the specification's Floorplan and Placement Reuse), the skew between the bits of a Gray
pointer (the crossing check takes the worst delay only) and the routing of the pad nets (placed
once, routed per build). Other runs shared the machine, so run times are long.

## Runs 6 and 7: both builds with every unit, commit 6b851aa

`make synth` on the integrated RTL (ccm, l2cap, the trigger engine, the completed follower and
the shell with its I/O-cell registers), then `make shell-place` (full build, seed 1, placed
without routing to save time) and `make pnr JOBS=8`. The packed utilization is given in the
following table.

| Build  | LUT4 (TRELLIS_COMB) | EBR        | MULT18 |
|--------|---------------------|------------|--------|
| full   | 57,692 (68%)        | 175 (84%)  | 76     |
| export | 46,693 (55%)        | 161 (77%)  | 76     |

Run 6 stopped in every job before placement:

```
shell_bind: u_shell.u_gap_core.fast_loss_..._TRELLIS_FF_Q: left free in one of the file and the netlist only
shell_bind: 1 errors against /work/main/constraints/shell_place.tsv
```

The ccm and follower sources had changed after `make shell-place`, and the new core netlist
split one more shell cluster at the boundary. Which clusters cross the boundary depends on the
core netlist as well as the shell's, so flow/shell_bind.py now leaves such a cell free when either
the file or the netlist splits it, and prints it.

Run 7 placed every job with 14,423 shell cells bound, 5 already on their bels and 2 left free,
and every one of the eight jobs then failed in routing on the same shell nets:

```
Warning: Failed to find a route for arc 0 of net u_shell.u_shell_host.core_bridge.request_word[52].
ERROR: Routing design failed.
```

(request_word[52] in three jobs, request_word[50] in one, merge.source_data[26] arc 4 in four).
The placer's estimate of clk_core after placement was far below the clock:

| Build  | Seed 1    | Seed 2    | Seed 3    | Seed 4    |
|--------|-----------|-----------|-----------|-----------|
| full   | 52.57 MHz | 62.73 MHz | 64.48 MHz | 61.53 MHz |
| export | 77.28 MHz | 71.40 MHz | 72.75 MHz | 72.40 MHz |

The same three nets fail on every seed of both builds, so the cause lies in the bound shell
placement rather than in congestion. The file was extracted from a run that was placed but not
routed, on the core netlist before the last ccm and follower changes, and nothing checks that
the bound cells of one slice share their clock, clock enable and set/reset, which a slice
requires. Run 5's file came from a routed run and every job routed. The fixes to make are to
place the shell again from a routed run of the present netlists, to check slice sharing when the
file is written and bound, and then to find the full build's clk_core paths, which the
placer's estimate puts 25% below the clock.

## Run 8: both builds without the shell binding, seed 1

To separate the binding from the core, the netlists of run 7 were placed and routed by hand on
seed 1 with the same options but without the pre-place script (`nextpnr-ecp5 ... --placer static
--seed 1`, no `--pre-place`), outside `make pnr`. The export build routed, and every clock but
clk_core met:

```
Info: Max frequency for clock       '$glbnet$u_shell.clk_sdram': 154.92 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock        '$glbnet$u_shell.clk_host': 109.75 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock                        'clk_core': 86.67 MHz (FAIL at 88.00 MHz)
```

So the routing failure of run 7 comes from the bound shell placement, and the clk_core shortfall
from the core. The export build's limiting path runs from the combiner's busy flag through a
read of its pending list (distributed RAM) and a carry-chain compare into admit_kept, across the
die:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_combiner.busy_..._TRELLIS_FF_Q.Q
Info:    routing  2.33  2.72 Net u_core.u_combiner.busy_...[1] (46,41) -> (86,41)
Info:    routing  2.14  8.13 Net u_core.u_combiner.pending_store[0].memory.0.2_DO_LUT4_B_Z[3] (94,41) -> (61,33)
Info:    routing  2.42 10.74 Net u_core.u_combiner.pending_store[0].memory.0.10_DO_1[3] (61,33) -> (95,43)
Info: 1.84 ns logic, 9.70 ns routing
```

The fix is to register the pending list's read data before the compare, so that the memory, the
compare and admit_kept no longer form one path, and then to place the shell again from a routed
run of the present netlists. The full build's placer estimate without the binding was 71.69 MHz
on seed 1; its routed result was not in when this record was written.

| Run | Build  | Shell bound | clk_core            | Other clocks | Result            |
|-----|--------|-------------|---------------------|--------------|-------------------|
| 5   | full   | yes         | 102.86 MHz          | met          | met (before the units of this landing) |
| 5   | export | yes         | 101.61 MHz          | met          | met (before the units of this landing) |
| 7   | full   | yes         | 52.57 MHz estimate  | \-           | routing failed    |
| 7   | export | yes         | 77.28 MHz estimate  | \-           | routing failed    |
| 8   | full   | no          | 71.69 MHz estimate  | \-           | not finished      |
| 8   | export | no          | 86.67 MHz           | met          | clk_core 1.5% short |

The placement picture of run 8's export build is export_run8_seed1.png: the combiner (purple)
is spread between the two demodulators and the follower, which matches its limiting path. No
picture of the full build with every unit exists yet, because none of its runs finished.
