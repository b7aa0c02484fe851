# Trigger, out of context

Run: `python3 flow/ooc.py --out-dir build/trigger/ooc --seeds 1 2 trigger` on 2026-12-21, on the
working tree above commit 207dbdf. The unit is synthesized alone with `synth_ecp5 -nowidelut
-abc9` and placed and routed with nextpnr-ecp5 `--85k --package CABGA554 --speed 8
--out-of-context --freq 117 --placer static`, seeds 1 and 2. The target is 117 MHz.

The runs are listed in the following table, each with its change from the run before and its
limiting path. Fmax is nextpnr's routed figure.

| Run | Change from the run before                         | Limiting path                                                   | Seed 1     | Seed 2     |
|-----|----------------------------------------------------|-----------------------------------------------------------------|------------|------------|
| 1   | first version                                      | held-item queue EBR output into the 40-bit age compare          | 91.76 MHz  | 95.55 MHz  |
| 2   | head and age registered                            | buffer pointer difference into `in_rec_ready` (seed 1)          | 107.91 MHz | 112.50 MHz |
| 3   | room flag registered, held count kept as a counter | `held_items != 0` through the engine into the counters (seed 2) | 127.37 MHz | 116.41 MHz |
| 4   | `held_any`, `held_limit`, room checks registered   | met                                                             | 134.90 MHz | 126.49 MHz |
| 5   | idle priority written without empty branches       | settle count through the engine to the segment enables (seed 2) | 131.42 MHz | 127.78 MHz |
| 6   | enum casts and if-else for Icarus, same logic      | buffer EBR output into the output queue                         | 134.52 MHz | 132.73 MHz |
| 7   | gate clear kept as a pending release               | held-word limit compare through the head discard (seed 1)       | 111.89 MHz | 130.41 MHz |
| 8   | held-word limit compare registered                 | engine decision into the segment list enables                   | 122.01 MHz | 125.66 MHz |

## Causes and fixes

In run 1 the head of the held-item queue came straight from the EBR, whose clock-to-output is
4.26 ns without the output register, and went through a 40-bit subtraction and compare in the
same cycle. The head now passes two registers and the age a third before the compare, and the
settle count that marks the head valid went from 3 to 5 cycles.

In run 2 two pointer differences sat at the start of long paths. The buffer's free space fed
the input ready signals and the write enable, and the held-item count (tail minus head) fed
every engine decision. The free space is now a registered flag that asks for two free words,
and the held-item count is a counter.

In run 3 the zero test of that counter still led the engine decision, and the decision chose
between the release and skip room checks before it enabled the counters (8 LUT levels, seed 2).
The flags `held_any` and `held_limit` are now registered with the counter, and the room checks
for a release and for a skip are both formed from registers before the decision uses them.

Run 6 was limited on both seeds by the buffer's EBR output, with its 4.26 ns clock-to-output,
into the output queue (7.43 and 7.53 ns). Run 7 carries a logic fix from the unit testbench
(runs/trigger_tb.md), and the extra release condition put the 13-bit compare of the held words
with 3,072 at the head of a path of 9 LUT levels to the segment list enables. The compare is
now registered, which is safe because the trim step waits five cycles after every change of the
held words. The limiting paths of the final run 8 are:

    seed 1: mode through the engine decision to segment_end[2] enable, 8.20 ns (2.38 logic)
    seed 2: post_active through the engine decision to segment_end[2] enable, 7.96 ns (2.38 logic)

## Resources

The final netlist (run 8) is given in the following table. LUT4 is nextpnr's TRELLIS_COMB count,
which includes the carry chains' halves. Yosys reports 2,249 LUT4 and 595 CCU2C.

| LUT4  | FF    | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|-------|-----|--------|-------------|-------------|
| 3,721 | 2,642 | 11  | 0      | 122.01 MHz  | 125.66 MHz  |

The 11 EBR are the 4,096 x 36 buffer (8) and the 1,024 x 50 held-item queue (3). The unit was
not placed in the full export build in these runs.
