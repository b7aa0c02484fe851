# Place and Route, 26 December 2026

## Shell alone with the bridge clock gate

`python3 flow/shell_alone.py --seeds 1 2 3 4 --jobs 4` ran on the shell of abcb8af (bridge clock
gate, strobe preset and the held clk_host reset request) at about 21:00 UTC. It exited 0: every seed
met every target, including clk_sdram's on seed 1, which the shell of 23ac0f1 had missed
(K26).

```
seed           clk_core            clk_rxb          clk_sdram           clk_host           clk_ctrl
   1   127.31/117.00 ok   233.43/117.00 ok   171.82/166.50 ok   145.90/133.01 ok   108.81/ 33.30 ok
   2   124.78/117.00 ok   291.72/117.00 ok   171.73/166.50 ok   146.91/133.01 ok   117.95/ 33.30 ok
   3   124.89/117.00 ok   234.74/117.00 ok   173.46/166.50 ok   152.70/133.01 ok   118.58/ 33.30 ok
   4   132.78/117.00 ok   311.62/117.00 ok   174.79/166.50 ok   146.82/133.01 ok   109.13/ 33.30 ok
```

## Run 32, shell placement with the bridge clock gate

`make shell-place JOBS=4` ran from 21:07 UTC on the shell of abcb8af with the core of f18b567
(before the demodulator mend, which changes no shell cell). Seed 3 routed first, in 3,218 s,
with every clock met. Seeds 1, 2 and 4 were stopped in routing at about 2,100 to 2,200 s with
37,000 to 54,000 arcs overused, and extract took seed 3 (commit f7acbb7, 16,054 shell cells,
34 left free).

```
== full seed 3: exit 0, 3218 s, timing met, bitstream True
$glbnet$u_shell.clk_sdram                                      125.00 MHz   125.60 MHz met
clk_core                                                        88.00 MHz   104.13 MHz met
u_shell.clk_host                                               100.00 MHz   132.00 MHz met
```

clk_sdram was met by 0.5% only, and clk_host by 32% against 51 to 57% in run 31.

## Run 33, both builds with the shell placement of run 32, not closed

`make pnr JOBS=10` ran from 22:17 UTC on f7acbb7 (RTL of bc91237, with the demodulator mend).
The export build missed clk_sdram on seeds 3 and 4 and met it on seed 2 by 0.8%. The full
seeds still had 33,000 to 103,000 arcs overused at 1,900 to 2,200 s, and the run was stopped
at 23:13 UTC, because the shell, which every seed takes as it is, limited clk_sdram in all of
them.

| Export seed | clk_core   | clk_sdram         | clk_host   | clk_rxb    |
|-------------|------------|-------------------|------------|------------|
| 2           | 98.53 MHz  | 126.06 MHz        | 132.36 MHz | 165.02 MHz |
| 3           | 105.21 MHz | 124.72 MHz, FAIL  | 132.28 MHz | 165.02 MHz |
| 4           | 100.33 MHz | 124.70 MHz, FAIL  | 132.36 MHz | 165.02 MHz |

The limiting clk_sdram path is the ring's stage control. The placement of run 32 put
stage_fetch's LUT at X56/Y14, between its inputs and 47 loads at X96 to X113 and a second
LUT of the same logic at X23, so the path has 6.39 ns of routing against 1.63 ns of logic:

```
Source u_shell.u_shell_host.ring.stage_waiting_next_..._TRELLIS_FF_DI.Q
Net ...stage_waiting_next_..._Q[0] (107,12) -> (56,14)     2.67 ns
Net u_shell.u_shell_host.ring.stage_fetch (56,14) -> (111,5) 2.99 ns
1.63 ns logic, 6.39 ns routing
```

The limiting clk_host path runs from host_buffer's output register at (87,60) to the bridge's
data multiplexer at (34,2), 5.09 ns of routing, so the new gate logic is not on it. The fault
lies in the shell placement that the free seed chose, and make shell-place was run again.

## Run 34, shell placement from a fresh free run

`make shell-place JOBS=4` ran again from 23:14 UTC on the RTL of bc91237 (the shell netlist is
that of abcb8af, unchanged; the core has the demodulator mend). Seed 3 routed first, in
2,998 s, with every clock met and clk_sdram 8% over its target. Seeds 1, 2 and 4 were stopped
in routing at about 2,400 to 2,670 s with 17,700 to 45,700 arcs overused, and extract took
seed 3 (commit 0667872, 16,054 shell cells, 34 left free).

| Free full build, seed 3 | clk_core   | clk_sdram  | clk_host   | clk_rxb    |
|-------------------------|------------|------------|------------|------------|
| run 32                  | 104.13 MHz | 125.60 MHz | 132.00 MHz | 165.02 MHz |
| run 34                  | 95.91 MHz  | 135.17 MHz | 149.77 MHz | 310.17 MHz |

## Run 35, both builds with the shell placement of run 34

`make pnr JOBS=10` ran from 00:14 UTC on 0667872 (RTL of bc91237) with the shell placement of
run 34, beside CI, the long top-level reruns and the end of the full list at a load of 19 to
24. Six of the eight jobs and both second routings had finished at 02:00 UTC, every one with
every clock, the hold bound, both budgets and the routed crossings met; full seeds 2 and 4 were
still routing (38,600 and 228 arcs overused). Full seed 4 finished at 02:25 UTC in 7,927 s,
with every clock, the hold bound (+0.354 ns), both budgets and the crossings met; full seed 2
still had 19,300 arcs overused at 02:27 UTC. The second routing of seed 1 gave both
bitstreams again.

| Seed | Full clk_core | Full clk_sdram | Full clk_host | Export clk_core | Export clk_sdram | Export clk_host |
|------|---------------|----------------|---------------|-----------------|------------------|-----------------|
| 1    | 91.66 MHz     | 135.17 MHz     | 151.98 MHz    | 95.17 MHz       | 138.10 MHz       | 148.54 MHz      |
| 2    | routing       | routing        | routing       | 96.08 MHz       | 137.95 MHz       | 152.91 MHz      |
| 3    | 93.72 MHz     | 136.22 MHz     | 155.23 MHz    | 96.68 MHz       | 136.56 MHz       | 152.32 MHz      |
| 4    | 96.16 MHz     | 136.22 MHz     | 155.59 MHz    | 92.93 MHz       | 137.68 MHz       | 152.51 MHz      |

clk_ctrl lies between 102.28 and 105.54 MHz and clk_rxb between 298.95 and 312.50 MHz. The hold
bound is +0.171 ns in every finished job but export seed 1 (+0.354 ns). The full build takes
63,889 LUT4 and 201 of 208 EBR, the export build 54,099 and 192. Full seed 1 took 5,964 s,
three times run 31's 1,957 s, at twice its load.

The committed seed's clk_core margin fell from 9.1% (run 31) to 4.2%. Its limiting path, on
full seed 1 and on export seed 4 alike, runs from the core register bridge's far_req to the
deskew's block_hit, both shell cells, with 2.02 ns of logic and 8.90 ns of routing: the shell
placement of run 34 spreads that path further than run 30's did. clk_sdram keeps 8 to 10%,
because the shell placement fixes its paths.

```
== full seed 1: exit 0, 5964 s, timing met, hold met, budgets met, crossings met
== export seed 1: exit 0, 2309 s, timing met, hold met, budgets met, crossings met
bitstreams of the second routing of seed 1: the same (full da89dc1e…628c284, export ebde9261…9b483a5)
```

flow/io_check.py and `flow/shell_place.py compare`, which make pnr runs after the last job,
were run by hand on seed 1: 77 of 80 SDRAM and bridge port bits in IOLOGIC on both builds (3
constant or never read, 0 errors), and 16,020 shell cells on the same bel in both builds, none
moved, 34 left free.

doc/handoff.rst is written from seed 1 of this run with its second routing. The placement
pictures are full_run35_seed1.png and export_run35_seed1.png.
