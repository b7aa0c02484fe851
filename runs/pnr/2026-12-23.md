# Place and Route, 23 December 2026

## Run 19, the release RTL

Both builds of commit 45b5a7b were placed and routed on seeds 1 to 4 with the committed shell
placement of run 17, from a `git archive` copy:

    make -j2 synth pinplan && make pnr JOBS=10

The shell synthesis of run 18 was reused because its inputs were unchanged, and the cores were
synthesized again. The RTL differs from run 18 in the size fixes C3, C4, B2 and F1 (in part),
three follower paths registered on the way, and the export build's payload stage between the
follower and l2cap. Synthesis ran from 03:05 to 03:24 UTC and P&R from 03:24 to 04:28 UTC, with
the full-length simulations, coverage, gate-level conversion, the rate runs and CI loading the
machine to 20 to 42 on its 15 cores. `make pnr` exited 0. Utilization: full 60,860 LUT4 (73%),
52,908 FF, 184 EBR (88%), 78 MULT18, 124 I/O; export 51,060 LUT4 (61%), 46,202 FF, 174 EBR
(84%), 78 MULT18, 124 I/O.

| Build  | Seed | clk_core   | Margin  | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result          |
|--------|------|------------|---------|------------|------------|------------|---------|-----------------|
| full   | 1    | 99.67 MHz  | +13.3%  | 147.71 MHz | 113.37 MHz | 106.16 MHz | 3,666 s | every clock met |
| full   | 2    | 98.29 MHz  | +11.7%  | 144.07 MHz | 113.12 MHz | 106.96 MHz | 3,623 s | every clock met |
| full   | 3    | 103.06 MHz | +17.1%  | 144.30 MHz | 113.13 MHz | 105.19 MHz | 3,465 s | every clock met |
| full   | 4    | 99.73 MHz  | +13.3%  | 147.71 MHz | 110.72 MHz | 107.32 MHz | 3,094 s | every clock met |
| export | 1    | 103.34 MHz | +17.4%  | 148.54 MHz | 112.32 MHz | 107.62 MHz | 2,631 s | every clock met |
| export | 2    | 95.20 MHz  | +8.2%   | 147.19 MHz | 111.46 MHz | 105.26 MHz | 2,881 s | every clock met |
| export | 3    | 97.45 MHz  | +10.7%  | 146.01 MHz | 110.19 MHz | 104.50 MHz | 3,814 s | every clock met |
| export | 4    | 90.98 MHz  | +3.4%   | 148.92 MHz | 115.17 MHz | 106.72 MHz | 3,430 s | every clock met |

clk_rxb reached 183.8 to 185.8 MHz against 88 MHz in every job. In every job the hold bound was
met (+0.218 to +0.405 ns), and so were the SDRAM budget (d_clk - d_cmd -0.65 to +0.10 ns against
-2.2 to +3.2 ns; D 3.48 to 3.91 ns against 1.5 to 5.8 ns), the bridge budget (input setup and
hold margins 2.53 and 0.52 ns, output 4.59 and 4.04 ns) and every routed crossing.
flow/io_check.py found 77 of 80 SDRAM and bridge port bits in IOLOGIC in both builds
(sdram_cke, sdram_dqm[0] and sdram_dqm[1] constant).

```
== full seed 1: exit 0, 3666 s, timing met, bitstream True
clk_core                                                        88.00 MHz    99.67 MHz met
== export seed 1: exit 0, 2631 s, timing met, bitstream True
clk_core                                                        88.00 MHz   103.34 MHz met
Shell cells compared: 15372, on different bels: 0, in one build only: 0, left free in a build or the file: 35
== full seed 1 again: exit 0, 3590 s, bitstream the same
== export seed 1 again: exit 0, 2611 s, bitstream the same
```

The second routing of seed 1 gave the same bitstream in both builds: full
f59907db73b0aa8dd44d9c96c85f630bde46b1ba4b7d69ec4e82cc1e93ec8f60, export
77eada624d0b8e7bdb9355dea5013d5b16f226b46de71a3aecf3385362af8b95.

The limiting paths of clk_core are listed below.

```
full seed 1 (99.67 MHz):   combiner emit_side -> kept-copy select -> admit_kept, 2.45 ns logic, 7.58 ns routing
full seeds 2 to 4:         follower control_frozen -> resume_candidate -> path, hit_staged, request_staged,
                           1.84 to 2.02 ns logic, 7.69 to 8.34 ns routing
export seed 1 (103.34 MHz): trigger post_active -> settle (reset term), 2.48 ns logic, 7.20 ns routing
export seeds 2 and 4:      combiner emit_side -> kept-copy select -> admit_kept, 2.33 to 2.45 ns logic,
                           8.05 to 8.67 ns routing
export seed 3:             combiner peek_rec -> other_ok -> act_action, 2.19 ns logic, 8.07 ns routing
```

The l2cap payload path of run 18 no longer appears in any report. The combiner's 2:1 choice of
the kept copy (size fix B2), which limited its seed 2 out of context at 125.96 MHz, now limits
the full build's committed seed and three export seeds. Export seed 4 keeps 3.4%, its route
from emit_side crossing 8.67 ns of the die. Registering emit_side's decode of the kept side is
the next fix if a later change takes this margin. The placement pictures of seed 1 are
full_run19_seed1.png and export_run19_seed1.png.

The following table compares the release run with runs 16 and 18.

| Run | Commit  | Full: seeds met | Full clk_core        | Export: seeds met | Export clk_core      | Full LUT4 / EBR | Export LUT4 / EBR |
|-----|---------|-----------------|----------------------|-------------------|----------------------|-----------------|-------------------|
| 16  | f19c05b | 1, 3, 4         | 84.12 to 91.17 MHz   | 1, 2, 3, 4        | 92.38 to 102.80 MHz  | 62,244 / 186    | 51,473 / 174      |
| 18  | 0116499 | 1, 2, 3, 4      | 96.89 to 100.43 MHz  | 1, 3, 4           | 85.40 to 98.50 MHz   | 62,325 / 186    | 51,848 / 174      |
| 19  | 45b5a7b | 1, 2, 3, 4      | 98.29 to 103.06 MHz  | 1, 2, 3, 4        | 90.98 to 103.34 MHz  | 60,860 / 184    | 51,060 / 174      |

Both builds therefore meet every clock, the hold bound, both budgets, the crossings and the I/O
cell check on all four seeds, with one committed shell placement and no allow-fail option. The
committed seed's margin is 13.3% in the full build (14.1% in run 18, 2.3% in run 16) and 17.4%
in the export build (7.8% in run 18). The size fixes took 1,465 LUT4 and 2 EBR from the full
build and 788 LUT4 from the export build.

## Shell placed again for the reworked shell

The shell of commit fc24b26 (sdram_clk reset, registered bridge pin decode, FIFO fill and
in-flight sums from registers) changes the shell netlist, so the committed placement no longer
applies (K16). `make shell-place JOBS=4` ran on a `git archive` copy of fc24b26 from 09:01 to
10:20 UTC, the full build placed freely on seeds 1 to 4 at a machine load of 5 to 12.

| Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result                                   |
|------|------------|------------|------------|------------|---------|------------------------------------------|
| 1    | 94.94 MHz  | 128.58 MHz | 139.12 MHz | 102.74 MHz | 4,297 s | every clock met, hold +0.218 ns          |
| 2    | \-         | \-         | \-         | \-         | stopped | 53,734 wires overused after 3,804 s      |
| 3    | \-         | \-         | \-         | \-         | stopped | 127,083 wires overused after 3,662 s     |
| 4    | \-         | \-         | \-         | \-         | stopped | 44,925 wires overused after 3,670 s      |

flow/shell_place.py takes the lowest seed that meets every clock, so seed 1 was taken whatever
the others gave, and seeds 2 to 4 were stopped once it had finished. It wrote 15,792 shell cells
to constraints/shell_place.tsv with 35 left free (commit 7fcb3cc). Seed 1 used 61,146 LUT4, 53,009
FF and 184 EBR. The three stopped seeds were still far from a legal routing. The cause was not looked into.

clk_sdram met 125 MHz with 2.9%, against 144 to 149 MHz in run 19. Its limiting path in the
full device is no longer the one the shell alone shows:

```
clk-to-q  0.40  u_shell.rst_sdram
routing   1.22  u_shell.rst_sdram (92,4) -> (114,4)
logic     0.18  merge.state ... fits
routing   1.07  -> core_buffer.output_valid (114,17)
routing   1.47  -> core_buffer.move (82,17)
routing   3.37  core_buffer.move (82,17) -> (9,19)  output_data CE
          0.94 ns logic, 7.13 ns routing
```

(export seed 4 of run 20, the same path at 123.98 MHz). The crossing buffer's output registers
were placed at the left edge of the die, 73 columns from their enable. A registered move, or the
output registers kept beside the merge, is the fix, and it needs another shell placement.

## Run 20, commit 7fcb3cc, not closed

Both builds of 7fcb3cc (new re-acquisition rule, reworked shell, the new shell placement) were
placed and routed on seeds 1 to 4 with `make pnr JOBS=9` from 10:43 to 14:02 UTC, while the
full-length runs, the full top-level list, coverage and CI loaded the machine to about 22.
`make pnr` exited 2.

| Build  | Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result                    |
|--------|------|------------|------------|------------|------------|---------|---------------------------|
| full   | 1    | 84.85 MHz  | 125.88 MHz | 140.79 MHz | 104.24 MHz | 7,468 s | clk_core missed           |
| full   | 2    | 88.51 MHz  | 128.92 MHz | 140.73 MHz | 104.96 MHz | 7,358 s | every clock met, +0.6%    |
| full   | 3    | \-         | \-         | \-         | \-         | 9,000 s | routing time-out          |
| full   | 4    | \-         | \-         | \-         | \-         | 9,000 s | routing time-out          |
| export | 1    | \-         | \-         | \-         | \-         | 9,000 s | routing time-out          |
| export | 2    | 100.54 MHz | 126.39 MHz | 139.86 MHz | 105.74 MHz | 2,880 s | every clock met           |
| export | 3    | 102.83 MHz | 124.41 MHz | 140.39 MHz | 101.96 MHz | 6,622 s | clk_sdram missed          |
| export | 4    | 97.86 MHz  | 123.98 MHz | 140.79 MHz | 102.11 MHz | 3,038 s | clk_sdram missed          |

Hold, the SDRAM and bridge budgets and the routed crossings were met in every job that routed.
Against run 19 (every job met, routing 2,600 to 3,800 s) three things went wrong. The routing
took twice as long or timed out, as seeds 2 to 4 of the shell placement run did. clk_sdram lost
15% in every job, on the crossing buffer's output enable routed across the die (see the section
above). The full build's clk_core fell from 98 to 103 MHz to 85 to 89 MHz. The limiting paths of
the full build were not read before landing, and the follower's new logic (1,160 LUT4 over run
19) and the denser routing are the suspects. The fix that follows is a shell placement with the
crossing buffer's output registers kept beside the merge, a look at the congestion of the free
placement, and then the full build's clk_core paths. No bitstream of this run is a release.

## Shell of 0fe7ef2 in its pin harness (K15)

Three changes in commit 0fe7ef2 follow the limiting paths of the shell alone and of run 20. Each
clk_sdram crossing reaches the merge through a register slice, so the merge's ready drives only
the slice and never the crossing buffer's output enable, which run 20 routed across the die
(7.13 ns). The bridge decodes its write start once for each of the three pin groups (data 0 to
14 at the left of bank 0, data 15 to 23 and BE 0 and 1 beside the flags, data 24 to 31 and BE 2
and 3 in bank 7), each from its own idle copy, where one shared decode had sat between the
groups. request_ready in sdram_ctrl loses its reset term, which the RESTART state already gives.

`python3 flow/shell_alone.py` ran on a `git archive` copy of 0fe7ef2 from 15:44 to 15:47 UTC and
met every target on every seed.

| Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   |
|------|------------|------------|------------|------------|
| 1    | 122.62 MHz | 170.44 MHz | 148.61 MHz | 111.01 MHz |
| 2    | 125.72 MHz | 172.89 MHz | 141.52 MHz | 113.60 MHz |
| 3    | 120.34 MHz | 176.18 MHz | 145.62 MHz | 115.47 MHz |
| 4    | 120.76 MHz | 170.88 MHz | 147.58 MHz | 108.38 MHz |
| Target | 117    | 166.5      | 133        | 33.3       |

Against fc24b26, clk_host rose from 129.43 to 132.50 MHz on seeds 1 and 4 to 141.52 MHz or more,
and clk_sdram from 163.67 MHz on seed 2 to 170.44 MHz or more. The clk_host paths now end at the
far group (a flag into data 25, 1.14 ns logic and 5.64 to 5.73 ns routing) or start at the
crossing buffer's output (seeds 1 and 2). shell_host passed 97 checks and shell_rf 116, and the
20 cases of the CI list passed on both builds of 746b1a7 (2,915 checks).

## Shell placed again for 0fe7ef2

The new shell netlist needs a new placement (K16). `make shell-place JOBS=4` ran on a `git
archive` copy of 0fe7ef2 from 15:44 to 17:38 UTC, at a load of 8 to 15.

| Seed | clk_core  | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result                                   |
|------|-----------|------------|------------|------------|---------|------------------------------------------|
| 1    | 89.23 MHz | 153.14 MHz | 124.66 MHz | 99.54 MHz  | 5,700 s | every clock met, hold +0.218 ns          |
| 2    | 98.65 MHz | 159.74 MHz | 155.88 MHz | 102.91 MHz | 2,652 s | every clock met                          |
| 3    | \-        | \-         | \-         | \-         | stopped | 29,031 arcs left to route after 5,107 s  |
| 4    | 92.56 MHz | 156.54 MHz | 150.56 MHz | 109.53 MHz | 4,337 s | every clock met                          |

flow/shell_place.py takes the lowest seed that meets every clock, so seed 1 was taken, and seed
3 was stopped once seed 1 had finished. It wrote 15,981 shell cells with 34 left free (commit
b7dcf7d). clk_sdram is back to 153 to 160 MHz from 128.58 MHz, because the crossing's output
enable is no longer on the merge's path. Seed 1's clk_core path lies in demodulator B (s1_pq to
s2_iq, 3.46 ns logic, 7.75 ns routing) and seed 2's in the key store, which commit 746b1a7
registers (see run 20's full build below).

With the same netlist, seed 1 was also routed with nextpnr's router2 in place of router1, to
see whether the other router ends the long routings of run 20. Its overuse fell from 95,269
wires to 19,024 in the first seven iterations and then rose at every iteration to 41,379 at
the twentieth, so the trial was stopped after about 80 minutes. The flow keeps router1.

## Run 20's full build: the key store

Both routed full jobs of run 20 ended in the key store. Its hit compare, beside the register
request, fed the staging and commit registers beside the key RAM, 35 to 49 columns away:

```
routing  3.24  6.71 Net u_core.g_ccm.u_ccm.u_key_store.hit_LUT4_D_Z[1] (60,71) -> (25,35)
routing  1.10  7.99 Net ...hit_LUT4_D_Z_LUT4_D_Z[1] (25,35) -> (25,20)
setup    0.00 11.78 Source u_core.g_ccm.u_ccm.u_key_store.commit_count_TRELLIS_FF_Q.DI
2.02 ns logic, 9.77 ns routing
```

Commit 746b1a7 decodes each key write into a register a clock before it acts, so the compare
ends at a flip-flop of its own. Every write moves by the same clock, so the order of writes
stays, and the acknowledge keeps its time. The ccm unit passed 17 checks, and full key_paths
(171), stale_key (229) and counter_search (141) passed at the top level.

## Run 21, commit b7dcf7d, closed

Both builds of commit b7dcf7d (run 20's RTL with the shell of 0fe7ef2, the key store of 746b1a7
and the new shell placement) were placed and routed on seeds 1 to 4 with `make pnr JOBS=10`
from 17:42 to 19:08 UTC, with the second routing of seed 1 beside them, at a load of 8 to 16.
`make pnr` exited 0.

| Build  | Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   | clk_rxb    | Time    | Result                  |
|--------|------|------------|------------|------------|------------|------------|---------|-------------------------|
| full   | 1    | 97.57 MHz  | 158.35 MHz | 127.31 MHz | 98.71 MHz  | 192.05 MHz | 4,413 s | every check met, +10.9% |
| full   | 2    | 98.88 MHz  | 158.23 MHz | 126.94 MHz | 98.19 MHz  | 191.42 MHz | 4,398 s | every clock met         |
| full   | 3    | 87.02 MHz  | 158.48 MHz | 127.58 MHz | 98.71 MHz  | 191.42 MHz | 5,129 s | clk_core missed, 1.1%   |
| full   | 4    | 94.83 MHz  | 158.30 MHz | 128.06 MHz | 98.55 MHz  | 191.42 MHz | 4,570 s | every clock met         |
| export | 1    | 93.89 MHz  | 153.33 MHz | 126.52 MHz | 98.93 MHz  | 191.42 MHz | 2,655 s | every check met, +6.7%  |
| export | 2    | 97.39 MHz  | 153.16 MHz | 124.95 MHz | 96.79 MHz  | 191.42 MHz | 2,143 s | every clock met         |
| export | 3    | 100.78 MHz | 155.21 MHz | 127.53 MHz | 98.74 MHz  | 191.42 MHz | 2,391 s | every clock met         |
| export | 4    | 87.51 MHz  | 158.53 MHz | 127.31 MHz | 99.28 MHz  | 191.42 MHz | 2,596 s | clk_core missed, 0.6%   |

On the committed seed both builds meet every clock, the hold bound (full +0.218 ns, export
+0.405 ns), the SDRAM and bridge budgets, the routed crossings and the I/O cell check (80 port
bits, 77 in IOLOGIC, 3 constant or never read). Each build meets every clock on three of the
four seeds. The shell compare found 15,947 shell cells on the same bel in both builds, none
moved, and 34 placed by each build. The second routing of seed 1 reproduced both bitstreams
(full 004d9c4b7af8…65baef07cb, export 11510ac6a6ae…94ad684ca).
Full used 62,395 LUT4, 53,544 FF and 185 EBR, export 52,556 LUT4, 46,801 FF and 175 EBR.

The committed seed's limiting paths are the combiner's peek record into its action (full, 2.02
ns logic and 8.23 ns routing) and the follower's descriptor into request_staged (export, 1.84 ns
logic, 8.82 ns routing, desc routed from (23,24) to (111,11)). The two missed seeds end on paths
that no other job shows:

```
full seed 3    routing 4.73  5.12 Net u_core.u_demod_a.s1_pq[7] (14,61) -> (114,58)
               routing 3.30 11.49 Net u_core.u_demod_a.s1_pq_MULT18X18D_B9_1_P9[15] (114,58) -> (50,57)
               3.46 ns logic, 8.03 ns routing
export seed 4  routing 3.50  5.25 Net u_core.u_l2cap.pay_main_valid_LUT4_B_Z[3] (124,17) -> (59,30)
               routing 3.02  8.45 Net u_core.u_l2cap.pay_main_valid_LUT4_B_Z_LUT4_D_Z (59,30) -> (82,69)
               1.84 ns logic, 9.59 ns routing
```

Demodulator A's multiplier was placed 100 columns from its operands, which pass into it
unregistered, and l2cap's payload valid reaches the follower's drain index through logic on
both sides. Registering the demodulator's multiplier operands inside the MULT18X18D, as in the
channelizer, and a register slice on the payload handshake are the next fixes. Neither was
made in this run.

The following table compares run 21 with runs 19 and 20.

| Run | Commit  | Full: seeds met | Full clk_core      | Export: seeds met | Export clk_core      | Full clk_sdram       | Routing time-outs |
|-----|---------|-----------------|--------------------|-------------------|----------------------|----------------------|-------------------|
| 19  | 45b5a7b | 1, 2, 3, 4      | 98.29 to 103.06 MHz| 1, 2, 3, 4        | 90.98 to 103.34 MHz  | 144 to 149 MHz       | 0                 |
| 20  | 7fcb3cc | 2               | 84.85 to 88.51 MHz | 2                 | 97.86 to 102.83 MHz  | 125.88 to 128.92 MHz | 3                 |
| 21  | b7dcf7d | 1, 2, 4         | 87.02 to 98.88 MHz | 1, 2, 3           | 87.51 to 100.78 MHz  | 158.23 to 158.48 MHz | 0                 |

flow/pnr.py's closure rule asked only for the committed seed and one other. From this run on it
asks for the committed seed and all but one of the others (three of four), which run 21 meets
and which tests/test_pnr_closure.py checks on passing and failing records. The placement
pictures of seed 1 are full_run21_seed1.png and export_run21_seed1.png, and doc/handoff.rst is
written from this run.
