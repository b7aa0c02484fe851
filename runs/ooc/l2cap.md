# L2CAP, out of context

Run: `python3 flow/ooc.py --out-dir build/l2cap/ooc --seeds 1 2 --jobs 3 l2cap48 l2cap96`, on
2026-12-21. Each size is synthesized alone with `synth_ecp5 -nowidelut -abc9` and placed and
routed with nextpnr-ecp5 `--85k --package CABGA554 --speed 8 --out-of-context --freq 117
--placer static`. The unit l2cap48 has the full build's parameters (BUILD_FULL, 48 slots) and
l2cap96 the export build's (BUILD_EXPORT, 96 slots). Each run below fixed the limiting path of
the run before it.

| Run   | Limiting path, fixed in the next run                                    | 48, s1 | 48, s2 | 96, s1 | 96, s2 |
|-------|-------------------------------------------------------------------------|--------|--------|--------|--------|
| a     | elaboration: `-G BUILD=0` is refused for the enum parameter             | -      | -      | -      | -      |
| b     | decision: payload count through the context adders into the record size | 83.60  | 90.82  | 92.03  | 93.00  |
| c     | pool RAM output through the bank select and mask into the record word   | 110.10 | 104.41 | 105.66 | 109.23 |
| d     | record index through the page lookup into the pool read address         | 118.30 | 141.78 | 127.86 | 140.85 |
| e     | met, unused register bits removed afterwards                            | 152.98 | 152.04 | 153.00 | 155.57 |
| f     | final                                                                   | 152.02 | 148.32 | 158.08 | 132.12 |

Figures are nextpnr's routed Fmax in MHz. After run d the context RAM output also gained a
holding register before the decision, because its 96-slot seed 1 path ran from
`contexts.0.4.DOB16` into `current` (7.82 ns).

## Causes and fixes

Run a failed in read_slang with `no implicit conversion from 'int' to 'build_e'`, so the build
parameter is now passed as `hb_pkg::BUILD_FULL` or `hb_pkg::BUILD_EXPORT`.

In run b the decision summed the stored byte count and the payload count, rounded the sum to
pages and chose the record, whose word count was then summed again, all in one clock. The sums
and compares now take their own state (PREPARE) ahead of the decision, and the word counts of a
record and a store are formed when the step starts.

In run c every path started at a pool block RAM, whose output without the output register takes
4.26 ns (`clk-to-q 4.26 4.26 Source pool_lane0.0.0.DOB0`). The pool is now written as six banks
of 64 pages, each bank's output is registered in the fabric, and only then selected and masked.
The staging buffer output got the same register so that both sources arrive together.

In run d the 48-slot seed 1 path ran from `emit_index` through the subtraction and the page
lookup into the pool address, which fans out to all 48 pool RAMs (1.69 ns logic, 6.76 ns
routing). The pool and staging read addresses are now registered, and the record pipeline is one
stage longer.

Limiting paths of run f:

    48 slots, seed 2: free_count to emit_record   total 6.74  logic 1.48  routing 5.27
    96 slots, seed 2: free_list RAM to work_pages  total 7.57  logic 4.62  routing 2.95

## Final netlist

| Slots | LUT4  | CCU2C | DPR16X4 | FF    | EBR | MULT18 | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|-------|-------|-------|---------|-------|-----|--------|--------------|-------------|-------------|
| 48    | 1,968 | 187   | 17      | 2,374 | 55  | 0      | 2,606        | 152.02 MHz  | 148.32 MHz  |
| 96    | 1,991 | 190   | 25      | 2,379 | 55  | 0      | 2,683        | 158.08 MHz  | 132.12 MHz  |

LUT4, CCU2C, DPR16X4, FF and EBR are yosys's counts, TRELLIS_COMB is nextpnr's. Both sizes meet
117 MHz on both seeds. The estimate of the requirements is 3,000 LUTs and 48 RAMs. The pool alone
takes 48 EBR, and the context table (5), the staging buffer (1) and the free list (1) bring the
unit to 55. Seeds 3 and 4 were not run, and the unit has not been placed inside the full design.
