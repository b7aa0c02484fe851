# Place and Route, 24 December 2026

## Hold bound from the timing database

flow/hold.py now takes the register inputs from the setup-hold entries of the Trellis speed-8
database for each packed cell type of the routed netlist, and fails on a clocked endpoint that
matches no entry. Its first run on a real netlist, the shell alone in its pin harness (seed 2
of commit 7204ad5, nextpnr with `--write` beside `flow/shell_alone.py`), failed:

```
hold: clocked endpoints with no setup-hold entry in the timing database: IOLOGIC.DIRECTION (24), IOLOGIC.LOADN (24), IOLOGIC.MOVE (24)
```

These are the DELAYF controls, which enter through the I/O cell. nextpnr gives every IOLOGIC
input other than its clocks a 0.1 ns setup and zero hold against the cell's clock, but the
delay line has no clock and the database has no entry for them. The script now counts them and
leaves them unbounded (commit faa68bf); every other unmatched input still fails. The same
netlist then gave:

```
hold: 17451 endpoints, worst bound +0.358 ns at adc_b_data[9]$tr_io$IOL.DI (net adc_b_data[9]$TRELLIS_IO_IN); clock-to-Q 0.281 ns, hold 0.323 ns, skew 0.20 ns assumed
Cell type      Input    Endpoints  Own hold  Worst bound
DP16KD         CEB              3   0.071 ns    +1.651 ns
IOLOGIC        DI              24   0.258 ns    +0.358 ns
IOLOGIC        TXDATA           8   0.000 ns    +3.084 ns
SIOLOGIC       TSDATA          42   0.000 ns    +1.067 ns
TRELLIS_COMB   WAD            648   0.278 ns    +0.709 ns
TRELLIS_COMB   WRE            168   0.000 ns    +1.135 ns
TRELLIS_FF     M             3595   0.232 ns    +0.397 ns
DELAYF controls not bounded (no clock in the delay line): DIRECTION 24, LOADN 24, MOVE 24
```

The listing's twelve other rows are left out above. The clock-to-output term is the smallest of the register cell types in the design, 0.281 ns
(IDDRX1F) once I/O-cell registers are present, against 0.328 ns (SLOGICB) before.

## Run 22, free placement of commit 873c1c2, stopped

The shell changes of 873c1c2 (crossings that keep records over a clk_sdram reset, resets
asserted on their own clocks, ADC serial sampling, registered status bits, TRIM restart) need
a new shell placement. `make shell-place JOBS=4` ran on a `git archive` copy from 15:50 UTC.

| Seed | clk_core  | clk_sdram  | clk_host   | Time    | Result                                  |
|------|-----------|------------|------------|---------|-----------------------------------------|
| 1    | \-        | \-         | \-         | stopped | still routing at 17:25 UTC              |
| 2    | 84.28 MHz | 168.66 MHz | 118.06 MHz | 3,208 s | clk_core missed (ccm hold_alloc)        |
| 3    | 91.81 MHz | 117.38 MHz | 132.98 MHz | 4,908 s | clk_sdram missed                        |
| 4    | 87.50 MHz | 107.65 MHz | 149.86 MHz | 4,281 s | clk_core and clk_sdram missed           |

The hold bound, now from the database, held on every routed seed (114,751 endpoints, worst
+0.171 ns at a DP16KD address input). Seed 4's clk_sdram path was new:

```
clk-to-q  0.40  u_shell.rst_sdram
          ...   merge.state -> ctrl_buffer / core_buffer take logic (4 LUTs)
setup     9.29  core_buffer.output_valid CE
```

The crossings' new taken count was fed by the merge's combinational ready, which put the merge
back on the crossing buffer's output enable that the register slices had taken off it (K15).
Commit a2bdd7f registers the take in shell_host, and the run was stopped.

## Run 23, shell placement of commit a2bdd7f

`make shell-place JOBS=4` ran on a `git archive` copy of a2bdd7f from 17:23 UTC, at a machine
load of 9 to 16 (gate-level compile, coverage, out-of-context runs and CI beside it).

| Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result                          |
|------|------------|------------|------------|------------|---------|---------------------------------|
| 1    | \-         | \-         | \-         | \-         | stopped | 31,303 wires overused at 18:57  |
| 2    | 105.66 MHz | 120.42 MHz | 139.39 MHz | 105.01 MHz | 3,859 s | clk_sdram missed                |
| 3    | 96.51 MHz  | 151.70 MHz | 141.70 MHz | 96.19 MHz  | 4,566 s | every clock met, hold +0.358 ns |
| 4    | \-         | \-         | \-         | \-         | stopped | 52,110 wires overused at 18:57  |

flow/shell_place.py takes the lowest seed that meets every clock. Seeds 1 and 4 were still far
from a legal routing when seed 3 had met every clock, so they were stopped to leave time for
`make pnr`, and the extract step was run on seeds 2 and 3:

    python3 flow/shell_place.py extract --run-dir build/shell_place/full --seeds 2 3 \
      --shell-netlist build/synth/shell.json --out constraints/shell_place.tsv

It took seed 3 and wrote 16,019 shell cells with 34 left free (commit 49c5533). Had seed 1 met
every clock, the make target would have taken it instead. Seed 2's clk_sdram path is the ring's
stage_waiting_next carry chain, 1.63 ns of logic and 6.06 ns of routing through stage_fetch.

## Shell alone, commit a2bdd7f

`python3 flow/shell_alone.py --seeds 1 2 --jobs 2` ran from 17:44 to 17:48 UTC after synthesis.

| Seed | clk_core (117)  | clk_sdram (166.5) | clk_host (133) | clk_ctrl (33.3) |
|------|-----------------|-------------------|----------------|-----------------|
| 1    | 125.19 MHz      | 164.61 MHz, missed | 149.08 MHz    | 112.44 MHz      |
| 2    | 116.14 MHz, missed | 159.85 MHz, missed | 142.27 MHz | 122.68 MHz      |

Commit 0fe7ef2 met every target on four seeds (170.44 to 176.18 MHz for clk_sdram). The
limiting paths now start at the domain reset registers:

```
seed 1 clk_sdram: rst_sdram -> ring.in_data carry, 5 logic cells, logic 1.3 ns, routing 4.78 ns
seed 2 clk_sdram: rst_sdram -> ring.in_data, 5 logic cells, logic 1.3 ns, routing 4.96 ns
seed 2 clk_core:  rst_core -> core_buffer.wr_data commit carry, 16 logic cells, logic 2.35 ns, routing 6.26 ns
```

Each domain reset is now one register of its own clock that drives both the asynchronous
clears and the crossings' synchronous pointer logic, and its net reaches across the shell. A
copy of the reset for the synchronous users would shorten it; it was not made, because it needs
another shell placement. The miss is listed as K26.

## Run 24, commit 49c5533, export closed, full not closed

Both builds of commit 49c5533 (the RTL of a2bdd7f with the shell placement of run 23) were
placed and routed on seeds 1 to 4 from a `git archive` copy, with the synthesis of the
gate-level run reused because its inputs were unchanged:

    make pnr JOBS=10

P&R ran from 19:01 to 20:13 UTC beside the coverage and gate-level runs and CI, at a load of 10
to 16. `make pnr` exited 2. Utilization on seed 3: full 62,663 LUT4 (75%), 54,328 FF, 197 EBR
(95%), 78 MULT18; export 52,764 LUT4 (63%), 47,586 FF, 188 EBR (90%), 78 MULT18.

| Build  | Seed | clk_core  | Margin | clk_sdram  | clk_host   | clk_ctrl  | Time    | Result          |
|--------|------|-----------|--------|------------|------------|-----------|---------|-----------------|
| full   | 1    | 85.77 MHz | -2.5%  | 150.72 MHz | 144.57 MHz | 94.93 MHz | 3,714 s | clk_core missed |
| full   | 2    | 79.92 MHz | -9.2%  | 149.88 MHz | 147.36 MHz | 96.19 MHz | 4,115 s | clk_core missed |
| full   | 3    | 93.76 MHz | +6.5%  | 155.96 MHz | 147.89 MHz | 93.70 MHz | 3,285 s | every clock met |
| full   | 4    | 91.87 MHz | +4.4%  | 151.98 MHz | 144.74 MHz | 96.21 MHz | 3,788 s | every clock met |
| export | 1    | 95.96 MHz | +9.0%  | 151.77 MHz | 148.41 MHz | 95.17 MHz | 1,628 s | every clock met |
| export | 2    | 96.55 MHz | +9.7%  | 151.93 MHz | 146.84 MHz | 94.68 MHz | 1,949 s | every clock met |
| export | 3    | 96.18 MHz | +9.3%  | 152.39 MHz | 147.82 MHz | 96.26 MHz | 1,696 s | every clock met |
| export | 4    | 98.67 MHz | +12.1% | 152.04 MHz | 146.84 MHz | 95.29 MHz | 2,766 s | every clock met |

clk_rxb reached 164.72 to 165.62 MHz against 88 MHz. In every routed job the hold bound from
the database was met (full 115,023 endpoints, export 96,776, worst +0.171 ns at DP16KD address
inputs), and so were the SDRAM and bridge budgets and every routed crossing. io_check found 77
of 80 SDRAM and bridge port bits in IOLOGIC in both builds. The shell sites of seed 1 agree
between the builds (15,983 cells on the same bel, 36 left free). The export build's second
routing of seed 1 reproduced its bitstream; the full build's failed clk_core as seed 1 did.

```
== full seed 1: exit 1, 3714 s, timing not met, bitstream False
clk_core                                                        88.00 MHz    85.77 MHz FAILED
== full seed 3: exit 0, 3285 s, timing met, bitstream True
clk_core                                                        88.00 MHz    93.76 MHz met
== export seed 1 again: exit 0, 1621 s, bitstream the same
== full seed 1 again: exit 1, 3734 s, bitstream missing
```

Full seeds 1, 2 and 4 end on the same path, seed 1 shown:

```
clk-to-q  0.40  u_core.g_ccm.u_ccm.fifo_read_ptr
          ...   ccm fifo_pending carry (87,63)
          ...   follower drain_end CE logic, carry (88,62) -> (72,60) -> (57,49) -> (38,49)
          ...   follower drain_index (38,49) -> (33,49) -> (40,48)
setup     11.65 u_core.u_follower.buffer DOA0 output register DI
          3.24 ns logic, 8.41 ns routing
```

ccm's input FIFO fill, compared from its read pointer, decides whether the follower may drain
its payload buffer, and the follower's drain index then selects the buffer word, so one clock
spans ccm's FIFO and the follower's buffer 55 columns apart. The combiner's larger EBR count (14
against 4) and the follower's two new EBR filled the block RAM columns to 95%, which may spread
these units further (not measured). Registering ccm's ready toward the follower is the fix; it changes the
core only and needs no shell placement, and it was not made in this session.

The hand-off (doc/handoff.rst) is written from seed 3, on which both builds meet every clock,
with `flow/handoff.py --seed 3` and without a second routing; the committed seed has no full
bitstream. The placement pictures of seed 3 are full_run24_seed3.png and
export_run24_seed3.png.

| Run | Commit  | Full: seeds met | Full clk_core        | Export: seeds met | Export clk_core      | Full LUT4 / EBR | Export LUT4 / EBR |
|-----|---------|-----------------|----------------------|-------------------|----------------------|-----------------|-------------------|
| 21  | b7dcf7d | 1, 2, 4         | 87.02 to 98.88 MHz   | 1, 2, 3           | 87.51 to 100.78 MHz  | 62,395 / 185    | 52,556 / 175      |
| 24  | 49c5533 | 3, 4            | 79.92 to 93.76 MHz   | 1, 2, 3, 4        | 95.96 to 98.67 MHz   | 62,663 / 197    | 52,764 / 188      |

## Run 25, commit f95a7ff, both builds closed

Commit f95a7ff makes ccm's descriptor ready toward the follower a flip-flop (K20). It changes
the core only, so `make pnr JOBS=10` ran with the shell placement of 49c5533 on a `git archive`
copy, synthesis from 21:58 and place-and-route from 22:13 to 23:55 UTC, beside the coverage
run, the rate runs, the gate-level compile and, from 23:25, a free shell placement. The export
netlist came out the same as in run 24, and so did its results. `make pnr` exited 0: every
clock, the hold bound, both budgets, the routed crossings and the I/O cell check were met on
all four seeds of both builds, and the second routing of seed 1 reproduced both bitstreams.

| Seed | Full clk_core | Full clk_sdram | Export clk_core | Export clk_sdram | Full time |
|------|---------------|----------------|-----------------|------------------|-----------|
| 1    | 94.35 MHz     | 151.77 MHz     | 95.96 MHz       | 151.77 MHz       | 5,953 s   |
| 2    | 93.74 MHz     | 152.39 MHz     | 96.55 MHz       | 151.93 MHz       | 5,291 s   |
| 3    | 95.00 MHz     | 151.68 MHz     | 96.18 MHz       | 152.39 MHz       | 5,427 s   |
| 4    | 97.60 MHz     | 151.65 MHz     | 98.67 MHz       | 152.04 MHz       | 5,156 s   |

```
== full seed 1: exit 0, 5953 s, timing met, bitstream True
clk_core                                                        88.00 MHz    94.35 MHz met
hold: 115025 endpoints, worst bound +0.171 ns at u_core.g_ccm.u_ccm.context_mem.0.2.ADA6
io_check: 80 SDRAM and bridge port bits, 77 in IOLOGIC, 3 constant or never read, 0 errors
== full seed 1 again: exit 0, 6056 s, bitstream the same
== export seed 1 again: exit 0, 2254 s, bitstream the same
```

The path of K20 is gone. Every full seed and export seed 1 are now limited by the same path,
from the domain reset rst_core into core_buffer's write commit carry in the shell:

```
clk-to-q  0.40  u_shell.rst_core
          ...   core_buffer.write, wr_commit logic and carry
setup     10.60 core_buffer.wr_data ... TRELLIS_FF.DI
          2.35 ns logic, 8.25 ns routing (full seed 1); 2.38 / 8.04 ns (export seed 1)
```

This is the path of K26 in the pin harness. The full build has 6.5 to 10.9% of margin over
88 MHz (94.35 MHz on the committed seed), the export build 9.0 to 12.1%. Clock rates of the
other domains: clk_sdram 151.65 to 152.39 MHz, clk_host 144.74 to 148.41, clk_ctrl 94.68 to
96.26, clk_rxb 164.72 to 165.62. The full build takes 62,659 LUT4, 54,329 flip-flops and
197 EBR, the export build 52,764, 47,586 and 188. The placement pictures of seed 1 are
full_run25_seed1.png and export_run25_seed1.png, and doc/handoff.rst is written from seed 1
by `make handoff`'s command with `--seed 1 --commit f95a7ff`.

| Run | Commit  | Full: seeds met | Full clk_core      | Export: seeds met | Export clk_core     | Full LUT4 / EBR | Export LUT4 / EBR |
|-----|---------|-----------------|--------------------|-------------------|---------------------|-----------------|-------------------|
| 24  | 49c5533 | 3, 4            | 79.92 to 93.76 MHz | 1, 2, 3, 4        | 95.96 to 98.67 MHz  | 62,663 / 197    | 52,764 / 188      |
| 25  | f95a7ff | 1, 2, 3, 4      | 93.74 to 97.60 MHz | 1, 2, 3, 4        | 95.96 to 98.67 MHz  | 62,659 / 197    | 52,764 / 188      |
