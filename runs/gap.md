# Gap Timestamp Bound at the Top Level

A gain recalibration stops both receivers' sample clocks, and the timestamp counts the gap in
ticks of the 25 MHz oscillator. GAP_END word 5 gives the uncertainty of the timestamp after the
gap: the path's base plus 4.58 samples per ms of gap for an oscillator error of up to 50 ppm
(specification, K22). The top-level cases gap_1ms, gap_10ms and gap_50ms run the testbench's
oscillator 50 ppm slow (minus50) and 50 ppm fast (plus50) against the sample clock. Each case
checks that the recorded uncertainty equals the bound computed from the ticks counted
(gap_uncertainty), that the timestamp after the gap lies within word 5 of the true sample count
(gap_timestamps_continuous), and that the connection is followed again after the gap, with
every record compared with the reference.

## 1. Export build on the RTL of 0116499

The six export cases were run with the Verilator binaries of the release-candidate simulations
(RTL of commit 0116499), 01:08 to 01:27 UTC on 23 December 2026, three at a time:

    python3 tb/top/run_cases.py --root <copy> --binaries <copy>/build/toptb --jobs 3 \
      export:gap_1ms_minus50 ... export:gap_50ms_plus50

| Case             | Checks        | True error   | Word 5      | Wall time |
|------------------|---------------|--------------|-------------|-----------|
| gap_1ms_minus50  | 134, 0 failed | 0 samples    | 35 samples  | 327 s     |
| gap_1ms_plus50   | 134, 0 failed | 10 samples   | 35 samples  | 334 s     |
| gap_10ms_minus50 | 134, 0 failed | -40 samples  | 76 samples  | 371 s     |
| gap_10ms_plus50  | 134, 0 failed | 50 samples   | 76 samples  | 362 s     |
| gap_50ms_minus50 | 125, 0 failed | -221 samples | 233 samples | 780 s     |
| gap_50ms_plus50  | 125, 0 failed | 219 samples  | 233 samples | 717 s     |

```
CHECK PASS gap_uncertainty ticks 1250147 uncertainty 233, expected 233
CHECK PASS gap_timestamps_continuous timestamp error 219 samples, uncertainty 233
```

Every record of each case matched the reference, none in the optional window. The RTL changed
after this run, so the run of both builds on the release RTL follows.

## 2. Both builds on the release RTL

`make -C tb/top gap JOBS=3` ran the twelve cases on commit 45b5a7b from a `git archive` copy,
05:04 to 05:43 UTC on 23 December 2026, after the coverage and four-state runs in the same copy.
Every case passed, 1,572 checks in all, and each build gave the same errors and bounds as the
export build on 0116499.

| Case              | Full checks   | Export checks | True error   | Word 5      |
|-------------------|---------------|---------------|--------------|-------------|
| gap_1ms_minus50   | 134, 0 failed | 134, 0 failed | 0 samples    | 35 samples  |
| gap_1ms_plus50    | 134, 0 failed | 134, 0 failed | 10 samples   | 35 samples  |
| gap_10ms_minus50  | 134, 0 failed | 134, 0 failed | -40 samples  | 76 samples  |
| gap_10ms_plus50   | 134, 0 failed | 134, 0 failed | 50 samples   | 76 samples  |
| gap_50ms_minus50  | 125, 0 failed | 125, 0 failed | -221 samples | 233 samples |
| gap_50ms_plus50   | 125, 0 failed | 125, 0 failed | 219 samples  | 233 samples |

The connection was followed after every gap, with every record matched and none in the optional
window. The largest true error, 221 samples at 50 ms, uses 95% of word 5.

## 3. Both builds on commit f95a7ff

`make gap` ran the twelve cases on commit f95a7ff from a `git archive` copy, 23:53 UTC on 24
December 2026 to 00:24 UTC on 25 December, beside P&R, the coverage run and the full-length
runs. Every case passed, 1,596 checks in all. Each case holds two checks more than in
section 2 (136 and 127), and both builds gave the errors and bounds of section 2.

| Case              | Full checks   | Export checks | True error   | Word 5      |
|-------------------|---------------|---------------|--------------|-------------|
| gap_1ms_minus50   | 136, 0 failed | 136, 0 failed | 0 samples    | 35 samples  |
| gap_1ms_plus50    | 136, 0 failed | 136, 0 failed | 10 samples   | 35 samples  |
| gap_10ms_minus50  | 136, 0 failed | 136, 0 failed | -40 samples  | 76 samples  |
| gap_10ms_plus50   | 136, 0 failed | 136, 0 failed | 50 samples   | 76 samples  |
| gap_50ms_minus50  | 127, 0 failed | 127, 0 failed | -221 samples | 233 samples |
| gap_50ms_plus50   | 127, 0 failed | 127, 0 failed | 219 samples  | 233 samples |

The connection was followed after every gap, every record matched and none was in the optional
window.

## 4. Both builds on commit 0ee1a7c

`make gap` ran the twelve cases on commit 0ee1a7c from a `git archive` copy, 09:22 to 09:45 UTC
on 25 December 2026, beside CI. Every case passed, 1,620 checks in all. Each case holds two
checks more than in section 3 (whole_records_framing and host_link_reset_bounds), and both
builds gave the errors and bounds of section 2.

| Case              | Full checks   | Export checks | True error   | Word 5      |
|-------------------|---------------|---------------|--------------|-------------|
| gap_1ms_minus50   | 138, 0 failed | 138, 0 failed | 0 samples    | 35 samples  |
| gap_1ms_plus50    | 138, 0 failed | 138, 0 failed | 10 samples   | 35 samples  |
| gap_10ms_minus50  | 138, 0 failed | 138, 0 failed | -40 samples  | 76 samples  |
| gap_10ms_plus50   | 138, 0 failed | 138, 0 failed | 50 samples   | 76 samples  |
| gap_50ms_minus50  | 129, 0 failed | 129, 0 failed | -221 samples | 233 samples |
| gap_50ms_plus50   | 129, 0 failed | 129, 0 failed | 219 samples  | 233 samples |

The connection was followed after every gap, every record matched and none was in the optional
window.
