# Place and Route, 25 December 2026

## Shell alone with copies of the domain resets

Run 25 left the clk_core reset's net into the record crossing as the limiting path of every
full seed, the path that also misses the shell's targets in its pin harness (K26). The change
is kept as runs/patches/reset_copies.patch, which applies to commit 644cc3c with `git apply`
and is not in the RTL of main (run 27 below). The last stage of the clk_core and clk_sdram
release chains in reset_sync is built once per user group, each copy a kept flip-flop with the domain reset's own next state, so that every copy
asserts and releases in the same clock. The record builder, the core crossing, the read sides
of both record crossings, their register slices and the merge take the copies
(rst_core_records, rst_sdram_records), and every other register keeps the domain reset. A
`(* keep *)` on one two-bit register was not enough, because synthesis merged the bits, so each
copy is a one-bit register in its own generate block. tests/test_reset_copies.py synthesizes
the shell (in the patch) and fails when a copy is missing, is merged into the domain reset or has other
inputs. It failed on the shell of f95a7ff (no copies) and on the form with one two-bit
register, and passes on the new one.

`python3 flow/shell_alone.py --seeds 1 2 --jobs 2` gave the following figures (MHz against
the targets a third above each clock).

| Run                     | Seed | clk_core (117) | clk_sdram (166.5) | clk_host (133) | clk_ctrl (33.3) |
|-------------------------|------|----------------|-------------------|----------------|-----------------|
| f95a7ff                 | 1    | 125.19         | 164.61, missed    | 149.08         | 112.44          |
| f95a7ff                 | 2    | 116.14, missed | 159.85, missed    | 142.27         | 122.68          |
| copies only             | 1    | 123.93         | 177.24            | 141.88         | 106.32          |
| copies only             | 2    | 123.08         | 165.15, missed    | 142.80         | 122.85          |
| copies, ring in_ready   | 1    | 120.96         | 177.21            | 143.10         | 108.21          |
| copies, ring in_ready   | 2    | 132.77         | 173.64            | 146.61         | 112.63          |

The run of f95a7ff repeated the figures and paths of a2bdd7f exactly. With the copies alone,
seed 2 still missed clk_sdram on rst_sdram through the ring's in_ready into the merge (5 cells,
1.3 ns of logic, 4.76 ns of routing). in_ready had a reset term that the ring's stage_room
already carries, because the reset clears stage_room at once and holds it low until the edge
after its release, so the term was removed. No limiting path then starts at a reset register:
clk_sdram ends in the merge's saturating drop counters (2.18 to 2.29 ns of logic, 3.47 ns of
routing), clk_core in the core register bridge into the deskew write decode, and clk_host in
the bridge's data and byte-enable pins. Units (shell_host 118, shell_rf 120), lint (136 and
129 style warnings as before) and the top-level short list (27 cases, 4,733 checks, the SDRAM
check 6) passed on the change, and four-state 258 of 258.

## Run 26, shell placement with the reset copies

`make shell-place JOBS=4` ran on a `git archive` copy of f95a7ff with the reset copies, from
23:25 UTC on 24 December (synthesis) to 00:54 UTC on 25 December, beside run 25, the coverage,
gap and full-length runs and CI, at a load of 12 to 20. flow/shell_place.py took seed 1, the
lowest that met every clock, and wrote 16,004 shell cells with 34 left free. The hold bound
(+0.171 ns) held on every seed.

| Seed | clk_core   | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result              |
|------|------------|------------|------------|------------|---------|---------------------|
| 1    | 98.29 MHz  | 141.38 MHz | 141.16 MHz | 97.01 MHz  | 4,134 s | every clock met     |
| 2    | 99.81 MHz  | 115.15 MHz | 153.02 MHz | 106.91 MHz | 4,084 s | clk_sdram missed    |
| 3    | 94.22 MHz  | 156.57 MHz | 147.34 MHz | 106.55 MHz | 3,728 s | every clock met     |
| 4    | 105.35 MHz | 162.71 MHz | 155.33 MHz | 105.98 MHz | 4,910 s | every clock met     |

Seed 2 missed clk_sdram on the ring's stage_waiting_next carry (1.63 ns of logic, 7.06 ns of
routing), the path of seed 2 in run 23. On seed 1 clk_core ends at core_buffer's memory input
from its write enable register (1.83 ns of logic, 8.34 ns of routing), and clk_sdram in the
merge's drop counter carry (2.14 and 4.93 ns). No limiting path starts at a reset register.

## Run 27, both builds with the shell placement of run 26, full not closed

`make pnr JOBS=10` ran on the same copy with the shell placement of run 26, from 01:01 to
02:42 UTC, beside the gate-level compile of the same netlists and the coverage run. The export
build met every clock on all four seeds. The full build missed clk_core on the committed seed
1 and met it on seeds 3 and 4 with less margin than in run 25. Seed 2 was still routing (23,668
wires overused at 4,584 s) when the result of seed 1 had decided the run, and the run was
stopped with the gate-level compile, so the hold, budget, crossing and I/O cell checks and the
second routing were not made.

| Seed | Full clk_core      | Full clk_sdram | Export clk_core | Export clk_sdram |
|------|--------------------|----------------|-----------------|------------------|
| 1    | 83.26 MHz, missed  | 144.01 MHz     | 98.74 MHz       | 143.31 MHz       |
| 2    | stopped            | \-             | 97.73 MHz       | 146.95 MHz       |
| 3    | 89.81 MHz          | 142.11 MHz     | 92.56 MHz       | 147.51 MHz       |
| 4    | 90.78 MHz          | 147.30 MHz     | 95.71 MHz       | 144.22 MHz       |

```
clk-to-q  0.40  u_core.u_follower.control_frozen
          ...   resume_candidate, issue_full, hit_valid, request_taken (5 LUTs)
setup     12.01 u_core.u_follower.s[0] LSR
          1.58 ns logic, 10.43 ns routing (full seed 1)
```

The reset copies did what they were for. No limiting path of a full seed starts at a domain
reset, and export seed 1 gains 2.8 MHz (98.74 against 95.96 in run 25), limited by the
clk_core copy into core_buffer's write data (2.46 ns of logic, 7.67 ns of routing). The full
build's committed seed is now limited in the core. The follower's packet path takes its
frozen-control decision to the pipeline register's reset input across 10.43 ns of routing, and
seeds 3 and 4 end in the combiner's peek register and ccm's search state, 8.0 to 9.2 ns of
routing each. The new shell placement moves the core's logic, and with 197 of 208 EBR taken
the follower and ccm spread over the block RAM columns. The RTL and constraints of main stay
those of run 25 (f95a7ff and the shell placement of 49c5533). The four-state run (258 checks)
and the coverage run (93.70 % of 7,076 lines, every case passed) passed on the patched RTL, and
CI passed on a clone of af22099 with the patch, the new test and the shell placement of run 26
applied (1,710 s).

The placement picture of full seed 1 is full_run27_seed1.png.

## Shell alone on the RTL with both mends

`python3 flow/shell_alone.py --seeds 1 2 --jobs 2` ran at 05:22 UTC on the shell RTL that
997a756 commits (the bridge's own reset, and crossings into clk_host that keep the words the
chip has not taken). The core is the harness stub, so the combiner does not enter it.

| Seed | clk_core (117) | clk_sdram (166.5) | clk_host (133) | clk_ctrl (33.3) |
|------|----------------|-------------------|----------------|-----------------|
| 1    | 124.83         | 167.39            | 141.78         | 115.54          |
| 2    | 132.50         | 173.31            | 139.61         | 122.70          |

Every target is met on both seeds. clk_sdram ends in a carry chain of the SDRAM controller
(2.23 ns of logic, 3.74 ns of routing, seed 1) and clk_host in the bridge's accepted word
into a data pin's tristate register (1.14 and 5.91 ns). No limiting path starts at a domain
reset. The reset copies of K26 are not in this RTL, and the earlier misses (164.61 and 159.85
MHz) came from placements of the same reset nets, so the margin of 0.9 MHz on seed 1 is a
placement result, not a fix.

## Run 28, shell placement on the RTL with both mends

`make shell-place JOBS=4` ran on a copy of the working tree equal in RTL to 0ee1a7c, from 05:31
UTC (synthesis) to 06:50 UTC, beside coverage, four-state, gate-level and full-length runs at a
load of 10 to 15. Seed 3 met every clock after 3,430 s. Seeds 1, 2 and 4 were still routing at
about 2,800 s of routing with 33,700 to 59,800 wires overused and were stopped, so
flow/shell_place.py took seed 3, the one routed seed, and wrote 16,032 shell cells with 34
left free (commit 61d9f83). Run 23 was extracted the same way.

| Seed | clk_core  | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result                         |
|------|-----------|------------|------------|------------|---------|--------------------------------|
| 1    | \-        | \-         | \-         | \-         | stopped | 59,782 overused at 2,781 s     |
| 2    | \-        | \-         | \-         | \-         | stopped | 33,744 overused at 2,930 s     |
| 3    | 98.26 MHz | 146.07 MHz | 144.49 MHz | 109.51 MHz | 3,430 s | every clock met                |
| 4    | \-        | \-         | \-         | \-         | stopped | 41,641 overused at 2,722 s     |

The free full build takes 63,915 LUT4 and 201 of 208 EBR, 1,256 LUT4 and 4 EBR more than run 25,
the combiner's pending copies per bin.

## Run 29, both builds with the shell placement of run 28

`make pnr JOBS=10` ran on a `git archive` copy of 61d9f83 (RTL of 0ee1a7c, shell placement of
run 28), with the synthesis of the same RTL reused by content, from 06:52 to 08:42 UTC on 25
December 2026, beside the out-of-context, coverage, gate-level, full-length and rate runs at a
load of 13 to 22. It exited 0: every clock, the hold bound, the SDRAM and bridge budgets, the
routed crossings and the I/O cell check were met on all four seeds of both builds, and the
second routing of seed 1 gave both bitstreams again.

| Seed | Full clk_core | Full clk_sdram | Full clk_host | Export clk_core | Export clk_sdram | Export clk_host |
|------|---------------|----------------|---------------|-----------------|------------------|-----------------|
| 1    | 101.83 MHz    | 147.49 MHz     | 146.24 MHz    | 93.51 MHz       | 148.32 MHz       | 145.45 MHz      |
| 2    | 96.36 MHz     | 144.55 MHz     | 144.91 MHz    | 95.86 MHz       | 144.43 MHz       | 145.45 MHz      |
| 3    | 101.54 MHz    | 146.74 MHz     | 145.45 MHz    | 90.33 MHz       | 144.65 MHz       | 145.31 MHz      |
| 4    | 94.00 MHz     | 144.20 MHz     | 145.79 MHz    | 97.43 MHz       | 147.71 MHz       | 142.03 MHz      |

clk_ctrl lies between 109.43 and 111.40 MHz and clk_rxb between 178.35 and 178.57 MHz. The
hold bound is +0.171 ns in every job but export seed 2 (+0.354 ns), at block RAM address
inputs. Full seed 4 took 6,683 s, its routing oscillating between 2,000 and 7,600 overused
wires for about 40 minutes before it converged.

| Seed | Limiting clk_core path (source)               | Logic   | Routing |
|------|-----------------------------------------------|---------|---------|
| F1   | combiner peek_rec into act_action             | 2.59 ns | 7.23 ns |
| F2   | combiner peek_rec into act_action             | 3.12 ns | 7.25 ns |
| F3   | follower path into its buffer RAM input       | 2.19 ns | 7.65 ns |
| E1   | demodulator B tag into its phase memory       | 2.36 ns | 8.34 ns |
| E2   | l2cap release_count                           | 2.02 ns | 8.42 ns |
| E3   | trigger rule control                          | 2.28 ns | 8.79 ns |
| E4   | follower resume_candidate                     | 2.19 ns | 8.07 ns |

No limiting path starts at a domain reset, so the reset net of K26 no longer sets the full
build's clk_core, which rose from 94.35 MHz (run 25) to 101.83 MHz on the committed seed. The
export build's committed seed fell from 95.96 to 93.51 MHz, on a demodulator path with 8.34 ns
of routing. The combiner's compare, which met 129.79 MHz alone, limits full seeds 1 and 2 across
7.2 ns of routing. The full build takes 63,915 LUT4 and 201 of 208 EBR, the export build
54,039 and 192. doc/handoff.rst and doc/unit_sizes.rst are written from seed 1 with the second
routing. The placement pictures are full_run29_seed1.png and export_run29_seed1.png.

```
== full seed 1: exit 0, 4936 s, timing met, bitstream True
== export seed 1: exit 0, 2561 s, timing met, bitstream True
== full seed 1 again: exit 0, 4968 s, bitstream the same
== export seed 1 again: exit 0, 2585 s, bitstream the same
Shell cells compared: 15997, on different bels: 0, in one build only: 0, left free in a build or the file: 35
```

## Run 30, shell placement with the kept write command

The parser's write command now has power-up values and no reset (commit 23ac0f1), which
changes the shell netlist, so the committed placement no longer matched it. `make shell-place
JOBS=4` ran on a `git archive` copy of 23ac0f1 from 22:00 UTC (synthesis) to 22:49 UTC,
beside the four-state and gate-level runs at a load of 8 to 10. Seed 2 met every clock after
2,545 s. Seeds 1, 3 and 4 were still routing at about 1,550 to 1,630 s with 108,758, 48,438
and 82,700 arcs left and were stopped, because the extraction takes the lowest seed that
meets every clock and seed 1 was the only lower one. flow/shell_place.py took seed 2 and wrote
15,999 shell cells with 34 left free (commit d0b1de0).

| Seed | clk_core  | clk_sdram  | clk_host   | clk_ctrl   | Time    | Result                          |
|------|-----------|------------|------------|------------|---------|---------------------------------|
| 1    | \-        | \-         | \-         | \-         | stopped | 108,758 arcs left at 1,545 s    |
| 2    | 98.02 MHz | 163.43 MHz | 154.49 MHz | 104.50 MHz | 2,545 s | every clock met                 |
| 3    | \-        | \-         | \-         | \-         | stopped | 48,438 arcs left at 1,629 s     |
| 4    | \-        | \-         | \-         | \-         | stopped | 82,700 arcs left at 1,553 s     |

On seed 2 clk_core ends at rst_core into the shell's payload valid decode (2.46 ns of logic,
7.74 ns of routing), the net of K26, with the shell free. The hold bound was +0.171 ns, and
the SDRAM and bridge budgets and the routed crossings were met. The free full build takes
63,882 LUT4 and 201 of 208 EBR.

## Run 31, both builds with the shell placement of run 30

`make pnr JOBS=10` ran on the same copy of 23ac0f1 with the shell placement of run 30 (the
file of d0b1de0), from 22:49 to 23:30 UTC, beside the gate-level, coverage and CI runs at a
load of 13 to 22. It exited 0: every clock, the hold bound, the SDRAM and bridge budgets, the
routed crossings and the I/O cell check were met on all four seeds of both builds, and the
second routing of seed 1 gave both bitstreams again. The 15,964 shell cells compared lie on
the same bel in both builds.

| Seed | Full clk_core | Full clk_sdram | Full clk_host | Export clk_core | Export clk_sdram | Export clk_host |
|------|---------------|----------------|---------------|-----------------|------------------|-----------------|
| 1    | 95.97 MHz     | 163.45 MHz     | 154.68 MHz    | 98.15 MHz       | 163.45 MHz       | 151.10 MHz      |
| 2    | 99.88 MHz     | 164.72 MHz     | 153.26 MHz    | 97.58 MHz       | 165.21 MHz       | 153.37 MHz      |
| 3    | 99.75 MHz     | 161.42 MHz     | 157.21 MHz    | 98.09 MHz       | 165.23 MHz       | 156.86 MHz      |
| 4    | 97.89 MHz     | 165.21 MHz     | 153.96 MHz    | 101.34 MHz      | 161.42 MHz       | 155.67 MHz      |

clk_ctrl lies between 101.45 and 104.74 MHz and clk_rxb between 192.27 and 193.05 MHz. The
hold bound is +0.171 ns in every job but export seed 4 (+0.354 ns). The full seeds took 1,957
to 2,417 s, against 4,936 to 6,683 s in run 29.

| Seed | Limiting clk_core path (source)                      | Logic   | Routing |
|------|------------------------------------------------------|---------|---------|
| F1   | combiner peek_rec into act_action                    | 2.93 ns | 7.49 ns |
| F2   | rst_core into core_buffer's write data               | 2.46 ns | 7.55 ns |
| F3   | rst_core into core_buffer's write data               | 2.46 ns | 7.57 ns |
| F4   | ccm search words_ready into work_short               | 2.19 ns | 8.02 ns |
| E1-4 | rst_core into core_buffer's write data               | 2.46 ns | 7.41 to 7.79 ns |

The new shell placement raised clk_sdram by about 16 MHz on every job (ring request carry,
seed 1) and clk_host by about 8 MHz. The full build's committed seed fell from 101.83 to 95.97
MHz, still on the combiner's compare, and the export build's rose from 93.51 to 98.15 MHz. The
clk_core reset's net into the record crossing (K26) is again the limiting path of six of the
eight jobs, with 7.4 to 7.8 ns of routing and 11 to 15% of margin. In run 27 the reset
copies of runs/patches/reset_copies.patch took this net off every limiting path. The full build takes 63,882 LUT4 and 201 of
208 EBR, the export build 54,006 and 192. doc/handoff.rst is written from seed 1 with the
second routing. The placement pictures are full_run31_seed1.png and export_run31_seed1.png.

```
== full seed 1: exit 0, 1957 s, timing met, bitstream True
== export seed 1: exit 0, 1239 s, timing met, bitstream True
== full seed 1 again: exit 0, 1971 s, bitstream the same
== export seed 1 again: exit 0, 1230 s, bitstream the same
Shell cells compared: 15964, on different bels: 0, in one build only: 0, left free in a build or the file: 35
```

## Shell alone on the RTL with the kept write command

`python3 flow/shell_alone.py --seeds 1 2 --jobs 2` ran at 23:40 UTC on the shell of 23ac0f1,
beside the coverage run. It exited 1, because seed 1 missed clk_sdram's target.

| Seed | clk_core (117) | clk_sdram (166.5)  | clk_host (133) | clk_ctrl (33.3) |
|------|----------------|--------------------|----------------|-----------------|
| 1    | 118.64         | 165.13, missed     | 148.65         | 109.76          |
| 2    | 124.61         | 170.04             | 148.10         | 119.43          |

```
seed 1 clk_sdram: u_shell.rst_sdram_TRELLIS_FF_Q -> u_shell.u_shell_host.core_slice.spare_data_TRELLIS_FF_Q_30, 5 logic cells, logic 1.3 ns, routing 4.76 ns
```

The miss is a path of K26, rst_sdram into the core slice of the record path (5 cells, 1.3 ns
of logic, 4.76 ns of routing). The parser lies in clk_host and adds no logic to it, so the 0.9 MHz of margin that 0ee1a7c had on seed 1 came from placement, as that
record says. The reset copies stay out of the RTL (K26), and the harness result is listed in
the README.
