# Out-of-context timing of the clk_core units

Run: `make ooc` (flow/ooc.py) on commit 45b5a7b, the release RTL, 04:15 to 04:44 UTC on 23
December 2026, two jobs at a time: each unit synthesized alone with `synth_ecp5 -nowidelut
-abc9` and placed and routed with nextpnr-ecp5 `--85k --package CABGA554 --speed 8
--out-of-context --freq 117 --placer static`, seeds 1 and 2. The target is 117 MHz, a third
above the 88 MHz core clock, because the full device takes that margin back.

| Unit        | Seed | Fmax       | LUT4   | FF     | EBR | MULT18 |
|-------------|------|------------|--------|--------|-----|--------|
| channelizer | 1    | 160.69 MHz |  3,187 |  3,618 | 14  | 30     |
| channelizer | 2    | 168.35 MHz |  3,187 |  3,618 | 14  | 30     |
| demod       | 1    | 142.94 MHz |  6,399 |  6,071 | 16  | 6      |
| demod       | 2    | 140.98 MHz |  6,399 |  6,071 | 16  | 6      |
| combiner    | 1    | 133.85 MHz |  3,393 |  2,857 | 4   | 0      |
| combiner    | 2    | 125.96 MHz |  3,393 |  2,857 | 4   | 0      |
| follower48  | 1    | 122.67 MHz | 13,044 | 12,206 | 37  | 6      |
| follower48  | 2    | 129.85 MHz | 13,044 | 12,206 | 37  | 6      |
| follower96  | 1    | 120.58 MHz | 13,665 | 12,427 | 41  | 6      |
| follower96  | 2    | 129.15 MHz | 13,665 | 12,427 | 41  | 6      |
| l2cap48     | 1    | 152.02 MHz |  2,606 |  2,374 | 55  | 0      |
| l2cap48     | 2    | 148.32 MHz |  2,606 |  2,374 | 55  | 0      |
| l2cap96     | 1    | 158.08 MHz |  2,683 |  2,379 | 55  | 0      |
| l2cap96     | 2    | 132.12 MHz |  2,683 |  2,379 | 55  | 0      |
| trigger     | 1    | 128.55 MHz |  3,769 |  2,646 | 11  | 0      |
| trigger     | 2    | 135.65 MHz |  3,769 |  2,646 | 11  | 0      |
| ccm         | 1    | 124.21 MHz | 14,192 |  9,320 | 25  | 0      |
| ccm         | 2    | 129.47 MHz | 14,192 |  9,320 | 25  | 0      |

```
trigger         1    128.55   3769  2646   11     0  met
trigger         2    135.65   3769  2646   11     0  met
ccm             1    124.21  14192  9320   25     0  met
ccm             2    129.47  14192  9320   25     0  met
```

Every unit meets 117 MHz on both seeds. The follower at 96 slots on seed 1 has the least margin
(120.58 MHz), then follower48 seed 1 (122.67 MHz) and ccm seed 1 (124.21 MHz). The combiner,
ccm and the follower changed in this release with the size fixes, and their steps are in the
unit records (front.md, ccm.md, follower.md). The channelizer, demodulator, l2cap and trigger
RTL is that of the earlier runs, and their figures repeat them exactly. LUT4 is nextpnr's
TRELLIS_COMB count, which includes the carry chains' halves and distributed RAM. Hold was not
analysed out of context, and the shell's host side is timed in shell_host.md.

## Commit a2bdd7f

`make ooc JOBS=3` on commit a2bdd7f from a `git archive` copy, 18:11 to 18:32 UTC on 24
December 2026, beside the shell placement, the gate-level compile and the coverage run. Every
unit meets 117 MHz on both seeds. The following table lists the units whose RTL changed
against the release, with the release figures for comparison.

| Unit       | Seed 1 (release) | Seed 2 (release) | LUT4 (release)  | FF (release)    | EBR (release) |
|------------|------------------|------------------|-----------------|-----------------|---------------|
| combiner   | 133.99 (133.85)  | 134.75 (125.96)  | 3,566 (3,393)   | 3,589 (2,857)   | 14 (4)        |
| follower48 | 128.35 (122.67)  | 117.91 (129.85)  | 14,267 (13,044) | 12,588 (12,206) | 40 (37)       |
| follower96 | 122.71 (120.58)  | 120.42 (129.15)  | 14,884 (13,665) | 12,810 (12,427) | 45 (41)       |
| trigger    | 135.83 (128.55)  | 133.14 (135.65)  | 3,744 (3,769)   | 2,686 (2,646)   | 11 (11)       |
| ccm        | 121.37 (124.21)  | 123.62 (129.47)  | 14,101 (14,192) | 9,357 (9,320)   | 25 (25)       |

The channelizer, demodulator and l2cap repeat the release figures exactly. The follower at 48
slots on seed 2 has the least margin (117.91 MHz, 0.8% above the target). The combiner's input
FIFOs moved to block RAM (front.md). The follower's EBR grew by one with the re-acquisition
rule of 7fcb3cc and by 2 (48 slots) and 3 (96 slots) with the second read port of its
used-channel lists. ccm's RTL changed after the release only in the key store's write decode (746b1a7).

## Commit f95a7ff

`python3 flow/ooc.py ccm --out-dir build/ooc_k20 --seeds 1 2 --jobs 2` ran on the working tree
of f95a7ff before its commit, at 21:48 UTC on 24 December 2026, beside the unit and top-level
testbenches. Only ccm changed against a2bdd7f, where its descriptor ready toward the follower
became a flip-flop (K20).

| Unit | Seed 1 (a2bdd7f) | Seed 2 (a2bdd7f) | LUT4 (a2bdd7f)  | FF (a2bdd7f)    | EBR (a2bdd7f) |
|------|------------------|------------------|-----------------|-----------------|---------------|
| ccm  | 133.90 (121.37)  | 130.63 (123.62)  | 14,095 (14,101) | 9,358 (9,357)   | 25 (25)       |

The other units were not run again, because their RTL is that of a2bdd7f.

## Commit 61d9f83

`nice make ooc JOBS=2` on a `git archive` copy of 61d9f83, 06:53 to 07:47 UTC on 25 December
2026, beside run 29, the coverage and the full-length runs at a load of about 20. Every unit
meets 117 MHz on both seeds. Only the combiner's RTL changed against f95a7ff (one pending copy
per bin and side), and every other unit repeats the figures of a2bdd7f (ccm those of f95a7ff)
exactly.

| Unit     | Seed 1 (f95a7ff) | Seed 2 (f95a7ff) | LUT4 (f95a7ff) | FF (f95a7ff)  | EBR (f95a7ff) |
|----------|------------------|------------------|----------------|---------------|---------------|
| combiner | 129.79 (133.99)  | 132.15 (134.75)  | 4,811 (3,566)  | 2,939 (3,589) | 18 (14)       |

The least margin is still follower48 on seed 2 (117.91 MHz). The combiner's steps are in
front.md, Combiner with one pending copy per bin.

`make ooc` ran again on a `git archive` copy of 23ac0f1 (the parser's write command kept
through a clk_host reset, a shell change only) at 23:33 UTC on 25 December 2026, beside the
coverage run. Every unit gave the Fmax, LUT4, FF, EBR and MULT18 counts of 61d9f83 to the last
digit, since the core RTL is the same, and every unit met 117 MHz on both seeds.
doc/unit_sizes.rst is written from this run and the device totals of run 31.
