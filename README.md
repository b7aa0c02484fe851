# hampsteader-ble

FPGA image of a wideband Bluetooth LE protocol analyzer on one Lattice LFE5U-85F (speed 8,
CABGA554). Two RF receivers deliver the 2.4 GHz band as 12-bit complex samples at 88 MS/s. The
image channelizes each receiver into 44 channels of 2 MHz, demodulates every LE 1M channel,
keeps one copy of each packet heard by both receivers, follows connections through CSA #1 and
CSA #2 and their event counters, and streams time-stamped records through an SDRAM ring buffer
to a 32-bit USB FIFO bridge. One SystemVerilog source makes two builds: the full build (48
connection slots, AES-CCM and key store) and the export build (96 slots, ciphertext recorded, a
match-and-trigger engine), selected by the top-level parameter `BUILD`.

The design is described in doc/specification.rst, its ports, registers and records in
doc/interface.rst, the review findings in doc/design_review.rst and the test plan in
doc/verification.rst. The hand-off to the board and firmware teams is doc/handoff.rst.

## Build and test

The flow uses the tools installed on the build machine: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11 and ecppack (Project Trellis database), Verilator 5.046, Icarus Verilog 13,
and Python 3 with numpy and pytest. `.ci/run` installs the Debian packages it needs
(python3-numpy, python3-pytest) and then runs the test command.

| Command        | What it does                                                               |
|----------------|-----------------------------------------------------------------------------|
| `make test`    | The CI test command: pin plan check, Verilator lint of both builds, pytest, unit testbenches, the short top-level testbench on both builds, synthesis of both builds with the shell synthesized alone and linked unchanged, nextpnr packing for the device, and the planted-fault run |
| `make shell-place` | The shell placed once (full build, committed seed) and its placement written to constraints/shell_place.tsv |
| `make pnr`     | Both builds placed and routed with that shell placement on the committed seed (1) and three others (2, 3, 4): timing, hold bound, SDRAM and bridge budgets, routed clock crossings, I/O-cell registers, shell sites compared between builds, placement picture, bitstream packing, and a second routing of the committed seed to show that the bitstream reproduces |
| `make handoff` | The generated tables of doc/handoff.rst from the release run and its second routing |
| `python3 flow/shell_alone.py` | The shell alone in its pin harness with a register stub for the core, each clock a third above its frequency |
| `make ooc`     | Each clk_core unit timed alone out of context against 117 MHz               |
| `make sizes`   | doc/unit_sizes.rst, each unit's LUT4, EBR and MULT18 beside the estimates   |
| `make full-runs` | busy48 (320 ms, 52 connections) and busy96 (320 ms, 101 connection requests, 96 at once in the export build) through the real top level of both builds, with the followed-event share, the slots and TABLE_FULL refusals, and every miss |
| `make gap`     | Gaps of 1, 10 and 50 ms with the oscillator 50 ppm slow and fast, both builds |
| `make rate-runs` | Records at 99 Mb/s through the shell's host side with the full SDRAM ring, and a 2.6 s host stall |
| `make fourstate` | The four-state (Icarus) power-up run of both builds                      |
| `make coverage` | Line coverage of the RTL over the top-level cases                          |
| `make gate`    | The gate-level smoke test of both builds' linked netlists                   |
| `make model`   | The Murphi models of the link messages and of the follower loop (needs Debian's rumur) |
| `make per`     | The packet-error table of the bit-exact front end (doc/per_table.rst)       |
| `make results` | Every result above from committed files                                     |

Generated files go to build/, which is never committed; a checkout can point build/ anywhere.

## Layout

| Path                  | Contents                                                             |
|-----------------------|----------------------------------------------------------------------|
| rtl/pkg               | shared types, build parameter and register bases                     |
| rtl/shell             | capture, deskew, alignment, clocks, resets, timestamps, gap handling, record builder, SDRAM ring, bridge, register bus |
| rtl/front             | channelizer, demodulator with its address table, combiner            |
| rtl/follower          | connection follower                                                  |
| rtl/ccm               | AES-CCM engine and key store (full build)                            |
| rtl/l2cap             | L2CAP reassembly                                                     |
| rtl/trigger           | match-and-trigger engine (export build)                              |
| rtl/top               | hb_top (shell and core), hb_core and the core record merge           |
| sim/ecp5              | behavioural models of the ECP5 primitives the RTL instantiates       |
| model                 | bit-exact Python model and reference; model/murphi the Murphi models |
| tb/top, tb/unit       | top-level and unit testbenches                                       |
| tb/rate               | rate and host-stall runs of the record path                          |
| tb/fourstate, tb/gate, tb/coverage | four-state run, gate-level smoke test, line coverage    |
| tests                 | pytest; tests/cases holds the project's scenario definitions          |
| flow, constraints     | synthesis, place-and-route and check scripts; the generated LPF and shell placement |
| runs                  | records of the runs that decided something                           |

## Release 1.0

Release 1.0 is marked by the commit whose message says "Release 1.0". Its RTL, constraints and
flow scripts are those of commit 45b5a7b, on which every run below was made. The commits in
between add run records, documents and the Makefile targets gap, fourstate, coverage and gate,
which call the existing testbenches. Every figure below names the run that made it, and every
run is recorded under runs/. CI (`.ci/run`) passed with an empty HOME on a clean clone of
commit 45b5a7b in 1,833 s, while P&R and the full-length runs loaded the machine to 20 to 40 on
its 15 cores, and on a clean clone of commit 0570c70 (the release checks' Makefile targets
added) in 1,111 s at a load of 7 to 22. Its time on an idle machine was not measured.

The following table gives each target of the product with its result.

| Target | Result | Run |
|--------|--------|-----|
| Both builds closed | `make pnr` exit 0: both builds meet every clock, the hold bound (+0.218 ns or more), the SDRAM and bridge budgets, the routed crossings and the I/O cell check on all four seeds, with one committed shell placement; the second routing of seed 1 reproduced both bitstreams | run 19, runs/pnr/2026-12-23.md |
| clk_core, 88 MHz | full 99.67 MHz (+13.3%) on the committed seed, 98.29 to 103.06 MHz on the four; export 103.34 MHz (+17.4%), 90.98 to 103.34 MHz | run 19 |
| clk_sdram 125, clk_host 100, clk_ctrl 25, clk_rxb 88 MHz | full 147.71, 113.37, 106.16, 185.19 MHz; export 148.54, 112.32, 107.62, 183.79 MHz (committed seed); every seed met | run 19 |
| Units alone out of context | every clk_core unit at 117 MHz or better on seeds 1 and 2: channelizer 160.69 / 168.35, demodulator 142.94 / 140.98, combiner 133.85 / 125.96, follower 122.67 / 129.85 (48 slots) and 120.58 / 129.15 (96), ccm 124.21 / 129.47, l2cap 132.12 to 158.08, trigger 128.55 / 135.65 MHz | `make ooc` on 45b5a7b, runs/ooc/summary.md |
| busy48, events at or above 15 dB followed | full 731 of 731 (100.00%), export 670 of 674 (99.41%) against 99%; every record matched and every miss printed with its label, the same as the model's | `make full-runs` on 45b5a7b, runs/full_runs.md |
| busy96 | export 1,222 of 1,243 (98.31%), under the 99% bar (K25, see below); full 715 of 718 (99.58%) of the connections that held a slot, 49 requests refused with TABLE_FULL as in the model, all 273 advertising records present; every record matched | `make full-runs` on 45b5a7b |
| Record rate and host stall | 98.99 Mb/s through the full 32 MB ring and the bridge with no record lost; a 2.6 s host stall at 95.9% peak fill with no loss, caught up in 266 ms | `make rate-runs` on 45b5a7b, runs/rate.md |
| Timestamps of A and B within one sample | B delayed by 4.2, 29.65 and 57.4 ns: B - A is 0 samples after the trim and after each realignment (ts_delays, 151 checks) | CI top-level cases on 45b5a7b |
| busy48 and busy96, events at or above 15 dB followed | busy48 full 731 of 731 (100.00%), export 671 of 674 (99.55%); busy96 full 717 of 718 (99.86%) with 49 requests refused by TABLE_FULL as in the model, export 1,232 of 1,243 (99.12%), all against 99%; every record matched and every miss printed with its label, the same as the model's | `make full-runs` on f95a7ff, runs/full_runs.md |
| Gap handling | gaps of 1, 10 and 50 ms with the oscillator 50 ppm slow and fast on both builds: the true timestamp error (at most 221 samples at 50 ms) lies inside GAP_END word 5 (35, 76 and 233 samples), and the connection is followed after each gap; 1,572 checks, 0 failed | `make gap` on 45b5a7b, runs/gap.md |
| Every domain's reset alone | reset_core, reset_rxb, reset_sdram, reset_host and resets in CI on both builds, with an access in the first cycle after each reset and no port taking a transfer in reset; one check of two cases is the known miss K24 | CI on 45b5a7b |
| Shell placement reused | 15,372 shell cells on the same bel in both builds, none moved, 35 placed by each run | run 19 |
| Sizes against the estimates | full 60,860 LUT4 and 184 EBR against 44,900 and 128; export 51,060 and 174 against 43,000 and 130; causes and the fixes made in the specification, Causes of the Unit Sizes (K23) | run 19, doc/unit_sizes.rst |
| Unit testbenches | 646 checks, 0 failed | CI on 45b5a7b |
| Top-level testbench, CI list | 20 cases, 2,913 checks, 0 failed, two counted known misses (K24) | CI on 45b5a7b |
| Top-level testbench, full list | 48 of the 53 cases passed on 45b5a7b (three known misses K24); link_features and l2cap_pool on both builds and export link_short had not finished when the release landed | `make -C tb/top full`, `make gap` and the coverage run on 45b5a7b, runs/full_runs.md |
| Planted faults | 16 rows, one or more in every unit: 12 caught, 2 equivalent, 2 listed misses | CI on 45b5a7b, runs/checks.md |
| Four-state run | 258 checks, 0 failed, both builds from power-up | `make fourstate` on 45b5a7b, runs/fourstate.md |
| Gate-level smoke test | 20 checks, 0 failed: the bridge, register bus and build code through both netlists, and the DP16KD model | `make gate` on the netlists of run 19, runs/gate.md |
| Line coverage | 93.22% of 6,841 lines against 90%; every unit at 89.8% or more except the record builder and merge (79.0%, full-ring paths driven by tb/unit/shell_host) | `make coverage` on 45b5a7b, runs/coverage.md |
| Compare's slack | every compare prints the records in its optional window (1 record in each busy48 run, 0 in every other case of these runs); the window measured in hb_top lies inside the estimate | runs/release_race.md |
| Hand-off | doc/handoff.rst from run 19: pins, clocks, resets, crossings, budgets, floorplan and the bitstreams' SHA-256 (full f59907db…3ec8f60, export 77eada62…62af8b95, both reproduced by a second routing) | `make handoff` |

Every result is rebuilt from a clean checkout by `make results`, or by the target named in the
table. The time of `make results` as a whole was not measured.

## After release 1.0

Main has moved on from release 1.0 with the changes below. Release 1.1 has not been made,
because the per-connection statistics block, whose record and registers are already given in
doc/interface.rst (CONN_STATS, FOLLOWER block), is not in the RTL yet. The RTL of main is that
of commit bc91237, and its shell placement that of commit 0667872 (run 34). Every figure of the
first table comes from run 35 (`make pnr` on 0667872, whose RTL is that of bc91237), unless its
row names another run or commit. Run 35 had not finished when this was written: the committed
seed 1 of both builds, its second routing and five more jobs closed every clock, the hold
bound, both budgets and the routed crossings, while full seed 2 was still routing. So
the RTL of main is laid out on its committed seed but not yet by a whole `make pnr` run, and
the last layout that finished as a whole is run 31 (RTL of 23ac0f1).

The RTL of main mends the following faults of the earlier main (618d26d, fb7ffea, 89c22e2 and
c7c73e4):

- Records made while clk_sdram is in reset wait in the crossing buffers, and those that do not
  fit are dropped whole, counted and announced by RING_DROP flag 1. They were released at once
  and counted as kept. A record that the merge had begun is delivered again from its first word.
- Every domain reset is asserted and released on its own clock, so no crossing pointer takes a
  reset edge inside its setup window.
- The first event's anchor includes the 3,520 samples from a packet's start to its sync
  timestamp, so a first packet late in the transmit window is anchored.
- An undecided slot computes the remapped CSA #1 channel when the unmapped channel is unused,
  and a packet on a channel that both algorithms give decides nothing.
- The peripheral's encrypted LL_PAUSE_ENC_RSP is decrypted.
- The combiner takes A and B in turn and keeps one pending copy per bin and side, so packets
  that end a frame apart at the two receivers, any number of them each way, are combined once,
  and an aligned burst of 37 PDUs of 251 bytes is kept whole. Its 4-entry lists recorded two of
  40 packets twice when both filled.
- A POST_TIME write during the post time moves its end.
- The ADC register read works at CONTROL[15:8] = 0, COMMAND keeps only its listed bits, and the
  status synchronizers are fed by flip-flops.
- An ALIGN TRIM write restarts receiver B's stream with SLIP cause 2 (K1 closed).
- The hold bound covers every register input that has a setup-hold entry in the timing
  database, block RAM enables, I/O-cell registers and distributed RAM writes among them.
- ccm's descriptor ready toward the follower is a flip-flop, which took the full build's
  limiting path of run 24 off the committed seed (K20 closed).
- A clk_host reset neither cuts nor repeats a record. The bridge ends the access on its pins
  before its own reset, keeps the record in progress, and the crossings into clk_host keep
  every word that the chip has not taken. The rest of a cut record was dropped, and the host
  misread every later record.
- A write command whose data word had not been read when a clk_host reset came is kept, and the
  first word read after the reset completes it. The parser dropped the command word, so the data
  word was executed as a command.
- clk_host reaches the bridge through a clock gate that closes as soon as the bridge PLL drops
  LOCK and opens once clk_host is good again, and ft_wr_n and ft_rd_n are held high while it is
  closed (K29 closed). The bridge ran on the VCO's early edges after ft_clk returned, and read a
  waiting data word a second time as a command.
- The demodulator's offset estimate comes from its alternation run alone: the running mean
  restarts on the run's second alternation and the estimate takes the mean before the current
  step. A run of alternations inside an access address (0xB5F9CF4B, for example) loaded the
  estimate from a mean that still held the equal bits before it, and up to 7 of 48 empty PDUs
  were lost at 45 dB.

| Target | Result | Run |
|--------|--------|-----|
| Both builds closed | seven of the eight jobs of `make pnr` finished by 02:27 UTC, each with every clock, the hold bound, both budgets and the routed crossings met with the committed shell placement, and the second routing of seed 1 reproduced both bitstreams; on seed 1 the I/O cell check passed on both builds (77 of 80 SDRAM and bridge port bits in IOLOGIC, 3 constant or never read) and 16,020 shell cells lie on the same bel in both builds (34 left free). Full seed 2 was still routing, so the run's exit status is not known | run 35 on 0667872; io_check.py and shell_place.py compare run by hand on its seed 1, runs/pnr/2026-12-26.md |
| clk_core, 88 MHz | full 91.66 MHz (+4.2%) on the committed seed, 93.72 and 96.16 MHz on seeds 3 and 4; export 95.17 MHz (+8.1%), 92.93 to 96.68 MHz on the four. The limiting path of full seed 1 and export seed 4 runs from the core register bridge's far_req to the deskew's block_hit, both in the shell, with 8.90 ns of routing | run 35 |
| clk_sdram 125, clk_host 100, clk_ctrl 25, clk_rxb 88 MHz | met in every finished job: clk_sdram 135.17 to 138.10 MHz, clk_host 148.54 to 155.59, clk_ctrl 102.28 to 105.54, clk_rxb 298.95 to 312.50 | run 35 |
| Hold bound from the timing database | met in every finished job: full 117,496 endpoints, export 99,571, worst +0.171 ns (block RAM address inputs); block RAM enables, I/O-cell TXDATA/TSDATA and distributed RAM writes included; the DELAYF controls counted and not bounded | run 35, flow/hold.py |
| Sizes against the estimates (K23) | full 63,889 LUT4 and 201 EBR against 44,900 and 128; export 54,099 and 192 against 43,000 and 130 | run 35; doc/unit_sizes.rst from run 31 |
| Units alone out of context | every clk_core unit at 117 MHz or better on seeds 1 and 2; the demodulator with the mended offset estimate 135.63 / 135.59 MHz (142.94 / 140.98 before), 6,402 LUT4; least margin follower 48 slots seed 2 at 117.91 MHz; combiner 129.79 / 132.15 MHz, follower 128.35 / 117.91 MHz (48 slots) and 122.71 / 120.42 MHz (96), ccm 133.90 / 130.63 MHz | demodulator on 98cfe27, the other units `make ooc` on 23ac0f1 (their RTL unchanged since), runs/ooc/summary.md, runs/model_per.md |
| Shell placed again | seed 3 of the free full build taken (every clock met, clk_core 95.91, clk_sdram 135.17, clk_host 149.77 MHz); seeds 1, 2 and 4 stopped in routing with 17,700 to 45,700 arcs overused. The placement of run 32 before it, also seed 3, left clk_sdram 0.5% over its target and limited it on every seed of run 33 (export seeds 3 and 4 missed it at 124.72 and 124.70 MHz) | `make shell-place` on bc91237 (shell of abcb8af), runs 32 to 34, runs/pnr/2026-12-26.md |
| Shell alone (K26) | every target met on all four seeds: clk_core 124.78 to 132.78 MHz against 117, clk_sdram 171.73 to 174.79 against 166.5, clk_host 145.90 to 152.70 against 133 | `python3 flow/shell_alone.py --seeds 1 2 3 4` on the shell of abcb8af, runs/pnr/2026-12-26.md |
| Unit testbenches | 3,997 checks, 0 failed; the demodulator's address_phases scene sends empty PDUs of the four addresses whose bits 24 to 28 alternate at 88 phases over a symbol on every data channel, each checked for a good CRC (38 of its checks fail on the demodulator of c7c73e4) | CI on 9845db7 |
| Top-level testbench, CI list | 38 cases, 6,264 checks, 0 failed outside the listed misses, the SDRAM check 6; resets (2 checks) and reset_rxb (1) are listed known misses (see below); address_phases (48 empty PDUs of those four addresses at 12 grid phases, 316 checks) and host_stop_phases (ft_clk stopped 0 to 3 edges after a write's command word, 185 checks) pass, and fail 21 and 4 checks on c7c73e4 | CI on 9845db7 (RTL of bc91237) |
| Record rate and host stall | 98.90 Mb/s through the full ring with no record lost; a 2.6 s host stall at 95.8% peak fill, caught up in 266 ms; not run again on the RTL of bc91237 | `make rate-runs` on 6f14575 (RTL of 23ac0f1), runs/rate.md |
| busy48 and busy96, events at or above 15 dB followed | busy48 full 731 of 731 (100.00%), export 671 of 674 (99.55%); busy96 full 717 of 718 (99.86%) with 49 requests refused by TABLE_FULL as in the model, export 1,232 of 1,243 (99.12%), all against 99%; every record matched (23,021 checks) and every miss printed with its label, the same as the model's; not run again on the RTL of bc91237 | `make full-runs` on 6f14575 (RTL of 23ac0f1), runs/full_runs.md |
| Gap handling | gaps of 1, 10 and 50 ms with the oscillator 50 ppm slow and fast on both builds: the true timestamp error (at most 221 samples) inside GAP_END word 5 (35, 76 and 233 samples), the connection followed after each gap; 1,620 checks, 0 failed on 0ee1a7c, and the same 12 cases passed in the full list on 6f14575 (1,632 checks, one more per case) | `make gap` on 0ee1a7c, runs/gap.md; full list on 6f14575 |
| Top-level testbench, full list | 90 cases on both builds: 17,374 checks passed, 10 failed; 71 passed, 13 failed exactly their listed checks, and host_prelock_record, l2cap_pool and enc_update (both builds) failed on the reference's channelizer sign. With the reference's sign taken from the image's channelizer starts (9845db7) those six and host_clock_stop, sdram_hold, burst_a, link_short, stale_key and link_features pass on rerun, and resets and reset_rxb fail only their listed checks | `make -C tb/top full` on d279963 (RTL of bc91237), reruns on 9845db7, runs/full_runs.md |
| Four-state run | 258 checks, 0 failed; led[3], a clk_host flag, is watched from the clk_host release, because the bridge clock's first edge now comes once clk_host is good | `make fourstate` on bc91237 with the testbench of 69595df, runs/fourstate.md |
| Gate-level smoke test | 20 checks, 0 failed on both builds' netlists and the DP16KD model; the bridge model checks the read-strobe framing too | `make gate` on bc91237, runs/gate.md |
| Line coverage | 93.66% of 7,117 lines against 90%; 34 of 41 cases passed, the other seven failed exactly their listed checks; record_merge 68.8% and ccm_search 71.9% the lowest files, host_bridge 98.9%, demod 96.7% | `make coverage` on d279963 (RTL of bc91237), runs/coverage.md |
| Planted faults | 19 of 21 caught, 2 equivalent, no listed miss, on the RTL with the bridge clock gate and the demodulator mend; unit shell_host's own planted faults 18 of 18 | CI on 9845db7 and `make mutants` on 7492d8c (RTL of bc91237); `run.sh --faults` on 6f14575, runs/checks.md |
| CI | passed with an empty HOME on a clean clone of 9845db7 in 1,236 s (20 min 36 s), beside place and route and nine long top-level cases at a load of about 23; the commits after it change documents and the known-miss lines of cases outside the CI list | `.ci/run` |
| Hand-off | doc/handoff.rst from the committed seed 1 of run 35: pins, clocks (clk_host now through the DCCA u_gate_host), resets, crossings, budgets, floorplan and the bitstreams' SHA-256 (full da89dc1e…628c284, export ebde9261…9b483a5, both reproduced by a second routing) | `python3 flow/handoff.py` on run 35 |

The following table lists what is open. The specification's "Known Faults and Gaps" section
gives each fault with its consequence.

| Item | State |
|------|-------|
| Per-connection statistics | interface fixed (CONN_STATS, five FOLLOWER registers); the block is designed but not in the repository's RTL. Its second version was 1,713 LUT4 over the follower at 48 slots against a bound of 1,300 and 1,898 at 96 against 1,360, the second of three attempts, and lost packets at 96 slots on two seeds when a connection's first packets followed its CREATE behind a backlog |
| Reset copies (K26) | the pin harness met every target on all four seeds with the shell of abcb8af (clk_sdram 171.73 to 174.79 MHz against 166.5), where the shell of 23ac0f1 missed clk_sdram on seed 1; in the jobs of run 35 that finished no limiting path starts at a reset. The reset copies for the record path (runs/patches/reset_copies.patch, applies to 644cc3c) are not in the RTL, because with the shell placed again for them (run 26) the full build missed clk_core on the committed seed (run 27) |
| Reference channelizer sign | the reference begins each channelizer with the sign of the image's, from the starts that the testbench notes, but does not follow a restart in the middle of the file: resets (2 checks, full build), whose clk_core reset restarts both channelizers, is a listed known miss for it. reset_rxb (1 check, both builds) fails rxb_reset_mid_traffic, which reads B's stream at the edge of rst_rxb, after the stream has stopped for this clock phase |
| Packet-error rate at 15 dB | doc/per_table.rst reads 0.0025 at 15 dB (1 of 400 advertising PDUs, seed 1) after the offset-estimate mend, against the verification plan's PER of 0 at 15 dB; over seeds 1 to 12 at 15 dB the model loses 29 of 4,800 (0.6%), and 30 before the mend, so the earlier 0.0000 came from seed 1 alone. The connection-event target (99% above 15 dB) is a different measure and was met by busy48 and busy96 on the RTL of 23ac0f1 |
| Export pause of encryption (K27) | the export build cannot read the central's encrypted LL_PAUSE_ENC_REQ, so the link stays labelled encrypted after a pause |
| Recovery engine and CSA (K28) | the recovery engine takes CSA #2 for a slot whose algorithm is not yet decided |
| Unit sizes (K23) | full 63,889 LUT4 and 201 EBR, export 54,099 and 192 (run 35), above the estimates; doc/unit_sizes.rst is from run 31 and the out-of-context runs of 23ac0f1 and was not made again |
| Re-acquisition limits (K7) | a second update during a search (DR-51) is not recovered; a two-channel map (DR-45) and a late start (DR-50) only after an unread update |
| Top-level reference and RESUME (K12) | the reference runs RESUME at each gap, but not the scan latency |

The scripts and patches below are outside the build and CI. They ran at the commit given.

| Script | What it does | Commit |
|--------|--------------|--------|
| flow/shell_alone.py | the shell in its pin harness, each clock a third above its frequency | abcb8af (seeds 1 to 4), 23ac0f1 (seeds 1 and 2), 0ee1a7c (seeds 1 and 2), a2bdd7f (seeds 1 and 2), 0fe7ef2 (seeds 1 to 4) |
| flow/size_causes.py | per-submodule sizes for the specification's Causes of the Unit Sizes | 45b5a7b |
| runs/patches/reset_copies.patch | reset copies for the record path (K26), with its test; applied by `git apply`, then `make shell-place` and `make pnr` | f95a7ff (runs 26 and 27); applies to 644cc3c |

## Known issues

- Only LE 1M is received. A PHY update to LE 2M or LE Coded is recorded (PHY_LEFT) and the slot
  released at its instant, because a critically sampled 2 MHz bin cannot carry 2 Msym/s.
- The shell of abcb8af met every target of its pin harness on all four seeds, but the shell of
  23ac0f1 had missed clk_sdram's on seed 1 on the clk_sdram reset net (specification K26), so
  the margin depends on placement. The patch with reset copies is not applied (runs 26 and 27).
- The committed seed's clk_core margin is 4.2% in run 35 (9.1% in run 31). Its limiting path,
  the core register bridge into the deskew, lies in the shell, whose placement run 34 fixed.
- Re-acquisition does not recover a link that is updated twice during a search, and recovers a
  two-channel map or a ring with a late start only after an unread update (specification K7,
  DR-45, DR-50, DR-51). An update whose instant event lies outside the old window costs that
  event in the export build (K25).
- The design is larger than the estimates of the requirements (specification, Causes of the
  Unit Sizes, and K23). Nothing was padded or cut to meet them.
- Which shell flip-flop the packer pairs with a LUT depends on the whole netlist; the bind
  script feeds a bound flip-flop through M when the pairs differ from the placement file, and
  35 boundary cells are placed per build in run 19 (specification, Floorplan and Placement
  Reuse).
- The hold check is a bound: nextpnr-ecp5 reports setup only, and the global clock skew of
  0.20 ns in flow/hold.py is assumed. The DELAYF controls, which the database gives no hold
  time, are counted and not bounded.
- A domain reset requested while its clock is stopped takes effect when the clock returns, so
  the SDRAM controller runs for about two cycles before its reset. The bridge, whose clock
  returns only once clk_host is good, runs for about three cycles before rst_host and up to
  five more while it ends the access on its pins.
- The parser keeps a write command waiting for its data word through every reset but
  reconfiguration. A host that loses its place in its own stream after a command word (a host
  program restart, for example) has its next word taken as that write's data, and no word is
  harmless there. The Interface Description gives the host no way to learn that a write is
  waiting other than its tagged response.
- The bridge cannot tell the edges of a VCO that runs on after ft_clk stops from those of
  ft_clk. Its clock gate closes on LOCK, so the bridge moves no word twice only with a PLL that
  stops its output with its reference or drops LOCK before its next edge, as the simulation
  model does. The device's PLL without a reference was not measured.
- The top-level reference begins each channelizer with the image's frame sign, taken from the
  channelizer starts that the testbench notes, but does not follow a restart in the middle of
  the file. After a clk_core reset (resets) every bin-sample of the reference can differ from
  the image's by its sign and by rounding, and a sync then moves by one frame. resets is a
  listed known miss for it. reset_rxb's check
  rxb_reset_mid_traffic also reads B's stream at the edge of rst_rxb, after the stream has
  stopped for this clock phase.
- The packet-error table reads 0.0025 at 15 dB (one advertising PDU of 400), above the
  verification plan's PER of 0 there. Over twelve seeds the model loses about 0.6% at 15 dB
  with the mended offset estimate and before it alike.
- More than about five gaps during one long clk_sdram reset fill the 32-word gap-record
  crossing, and the gap control then waits to send, which delays the gap's end.
- The combiner keeps an aligned burst of 37 long PDUs only while the follower takes a packet
  at least every 192 to 229 clocks; its time per packet (about 134 clocks) was counted from its
  states, not measured. The combiner's 16-bit arrival clocks wrap after 65,536 clocks, so a
  descriptor held longer behind a stopped follower can be taken for a young one, and a pending
  copy held more than 32,768 clocks past its window is found due again only after the wrap.
- The combiner counts a pending copy that it passes on alone in SINGLES even when the admission
  then drops it as stale (QUEUE_DROPS), so the two counters overlap for such copies.
- The ADC serial read at CONTROL[15:8] = 0 leaves the ADC 40 ns from SCLK falling to data,
  assumed, not checked against a data sheet.
- The SDRAM, bridge and ADC timing figures marked (a) in the specification are assumed from
  typical parts, and the PLL phase-step behaviour is taken from the port list (K4). The 25 MHz
  oscillator's tolerance of 50 ppm against the sample clock is assumed (K22).
- The top-level testbench is two-state (Verilator); bus contention is not visible in it. The
  long cases run with aligned ADC lanes for speed. Packets that race a slot's release near the
  scan are optional in the compare, within a window that the hb_top measurement shows is wider
  than needed after the decision time (runs/release_race.md).
- The recovery engine judges an interval change against the interval it read at FETCH, so the
  RTL and the model can differ when a readable update applies between FETCH and the apply. No
  case covers it.
- The follower grew by about 1,160 LUT4 with the new re-acquisition rule, twice its estimate.
- CI took 31 min on the release RTL with P&R and simulations sharing the machine, 16 to 26 min
  on later RTL at loads of 10 to 19, 15.6 min on c8b99e1 with little else running, and 18.5 and
  16.2 min on 90b4dba and 6f6d9c4 at loads of 8 to 16, and 12.0, 10.2 and 11.5 min on c3f0cbc,
  ce88660 and b209d80 at loads of 4 to 22. host_split_write added about 10 s of simulation to the CI list.
- The read-during-write exceptions of ccm's cipher bank and held buffer (no_rw_check) are
  covered by testbench assertions on the unit's cases, not by a proof.
- The size fixes were compared with the RTL before them by traces of every output or table
  write on random and unit traffic, run outside the repository; in the repository they are
  covered by the unit testbenches and the top-level runs only. The follower's out-of-context
  figures move by about 5 MHz with each netlist change.
