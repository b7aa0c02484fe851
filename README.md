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

## Status

Release 1.0 is not declared: the gate-level run and line coverage on the release candidate
had not finished, and the export build follows 98.31% of busy96's events, under the 99% bar. The RTL of commit 0116499
(unchanged in later commits) is the release candidate. Run 18 placed and routed both builds of
it (`make pnr` exit 0): the full build meets every clock on all four seeds and the export
build on the committed seed and two others. The
figures below name that run or the run or commit given in the row, and every run is recorded
under runs/. `.ci/run` passed on a clean clone of commit f2d6311 with an empty HOME (exit 0,
1,949 s, with run 18 and simulations loading the machine to 20 to 30 on its 15 cores); later
commits change only documents, run records and the Makefile's results target.

The following table lists what is met.

| Item | Result | Run |
|------|--------|-----|
| Specification, interface, review table, verification plan and hand-off | every unit of both builds described as built; review rows DR-01 to DR-52; a review of the five timing changes of this release worked concrete cases through each and found no fault; doc/handoff.rst for the board and firmware teams | doc/ |
| Pin plan | 124 ports on 150 pins, every pin, bank, pair side and I/O standard checked against the Trellis database | `make pinplan` |
| Bit-exact model | CSA #1/#2, AES-CCM, ah, L2CAP, trigger (ties at POST_TIME broken by a packet's place in its frame), RESUME, re-acquisition, GAP_END growth, reference records of both builds; Core Specification sample data in pytest (153 tests) | tests/ |
| Packet-error rate of the front end | 0 of 400 packets lost at 15 dB per-channel SNR, 0.203 at 12 dB | runs/model_per.md |
| Murphi models | both pass; counterexamples P1, P2, P4, M1, M2 are follower unit cases | runs/murphi-*.md |
| Unit testbenches | 640 checks, 0 failed: channelizer 56, demod 70, addr_table 5, ccm 15, combiner 22, follower 66, l2cap 114, shell_host 79, shell_rf 116, trigger 97 | `make units`, CI run of f2d6311 |
| Top-level testbench, CI list | 20 cases, 2,913 checks, 0 failed, on both builds; every domain's reset alone (reset_core, reset_rxb, reset_sdram, reset_host, resets) with an access in the first cycle after it and no port taking a transfer in reset; two reset cases list one check each as known miss K24 | `make top-tb`, CI run of f2d6311 |
| Gap timestamp bound (K22) | GAP_END word 5 grows by 4.58 samples per ms of gap; gaps of 1, 10 and 50 ms with the oscillator at -50 and +50 ppm keep the true error (at most 221 samples at 50 ms) inside word 5 (233) and follow the connection after the gap (full build) | tb/top gap_*ms_*50, working tree of commit 774183b's RTL |
| Compare's slack | every compare prints how many records fell in the optional window (0 in every CI case); the window measured in hb_top (-189 to -148 samples full, -184 to -101 export) lies inside the estimate of -256 to +128 | runs/release_race.md |
| Planted faults | 16 rows, one or more in every unit: 12 caught, 2 equivalent, 2 listed misses | `make mutants`, CI run of f2d6311 (12 caught, 2 listed misses) |
| Out-of-context timing | every clk_core unit at 117 MHz or better on seeds 1 and 2: ccm 127.13 / 126.20, follower 120.95 / 118.13 (48 slots) and 124.56 / 124.08 (96 slots), combiner 124.56 / 126.73, trigger 128.55 / 135.65, l2cap 132.12 to 158.08 MHz | specification, Design; runs/ooc/ |
| Shell alone in its pin harness (K15) | clk_core 119.56 to 125.57 MHz against 117 on four seeds; clk_sdram and clk_host miss their margins (K15 stays open) | runs/ooc/shell_rf.md |
| Both builds placed and routed, shell placed once | run 18 (RTL of 0116499, `make pnr`): export met every clock, the hold bound, both budgets and the crossings on seeds 1, 3 and 4 (clk_core 94.85, 98.50, 98.36 MHz), seed 2 missed (85.40 MHz); the full build on all four seeds (100.43, 96.89, 100.28, 98.17 MHz); I/O cell check 77 of 80 port bits in both builds; 15,371 shell cells on the same bel in both builds, none moved; the second routing of seed 1 reproduced both bitstreams | runs/pnr/2026-12-22.md, run 18 |
| Floorplan trial | regions for ccm and the follower legalise and route; with both, seed 1 met every clock (93.65 MHz) with the shell free; not in the release flow | runs/pnr/2026-12-22.md, Floorplan trial |
| Causes of the unit sizes | every unit above 1.5 times its estimate traced in its synthesized netlist (flow/size_causes.py) | specification, Causes of the Unit Sizes |
| Full-length busy48 and busy96 on the release candidate | every record matched on both builds; busy48 731 of 731 (100.00%, full) and 670 of 674 (99.41%, export); busy96 715 of 718 (99.58%, full, of the connections that held a slot, 49 refused with TABLE_FULL as in the model); every miss printed and labelled as in the model | runs/full_runs.md, RTL of 0116499 |
| Four-state run | 258 checks, 0 failed, on the release candidate's RTL | runs/fourstate.md |
| Record rate and host stall | 99 Mb/s through the full ring and the bridge with no loss; a 2.6 s host stall at 95.9% peak fill with no loss | runs/rate.md |
| AES-CCM, L2CAP, trigger, follower fixes, deskew, clock loss | as in the specification; unit testbenches above | tb/unit |

The following table lists what is open. The specification's "Known Faults and Gaps" section
gives each fault with its consequence.

| Item | State |
|------|-------|
| Margins of run 18 | export seed 2 misses clk_core (85.40 MHz) and export seed 1 keeps 7.8% on l2cap's payload ready into the follower's payload buffer read; the fix (a register stage between them) is not made |
| Unit sizes (K23) | full build 62,325 LUT4 and 186 EBR against 44,900 and 128, export 51,848 and 174 against 43,000 and 130 (run 18); the causes are traced and nine fixes listed, none made |
| busy96 on the export build (K7) | 1,222 of 1,243 events (98.31%, RTL of 0116499), under the 99% bar: seven connections with an encrypted update lose 21 events in the image and the model alike; no fix tried |
| Release records | gate-level smoke test and line coverage on the release candidate were started late in the session and had not finished at this landing; the last gate-level run is of commit 5dc6d8f and the last coverage of 6d305e1 (92.68%) |
| Shell alone (K15) | clk_sdram 157.48 to 164.58 MHz against a margin target of 166.5, clk_host 100.50 to 112.92 against 133 (bridge next-state decode into the I/O-cell output registers) |
| sdram_clk edge after a clk_sdram reset (K24) | one edge follows the reset's assertion, with COMMAND INHIBIT on the pins; the fix changes the shell |
| Re-acquisition limits (K7) | a map of two used channels (DR-45), one late start that wipes the ring (DR-50) and a second update during a search (DR-51) are not recovered |
| Top-level reference and RESUME (K12) | the reference runs RESUME at each gap, but not the scan latency |
| Per-connection statistics | for the following release, not started |

## Known issues

- Only LE 1M is received. A PHY update to LE 2M or LE Coded is recorded (PHY_LEFT) and the slot
  released at its instant, because a critically sampled 2 MHz bin cannot carry 2 Msym/s.
- The export build's clk_core margin on its committed seed is 7.8% (94.85 MHz, run 18), limited by
  l2cap's payload ready into the follower's payload buffer read, and seed 2 misses (85.40 MHz).
- Re-acquisition does not recover a link whose map has two used channels, whose ring of starts
  holds one late start, or that is updated twice during a search (specification K7, DR-45,
  DR-50, DR-51). The export build cannot read encrypted connection updates, so busy96 with
  seven such links stays under the 99% bar (98.31%).
- The design is larger than the estimates of the requirements (specification, Causes of the
  Unit Sizes, and K23). Nothing was padded or cut to meet them.
- Which shell flip-flop the packer pairs with a LUT depends on the whole netlist; the bind
  script feeds a bound flip-flop through M when the pairs differ from the placement file, and
  34 boundary cells are placed per build (specification, Floorplan and Placement Reuse).
- The hold check is a bound: nextpnr-ecp5 reports setup only, and the global clock skew of
  0.20 ns in flow/hold.py is assumed.
- The SDRAM, bridge and ADC timing figures marked (a) in the specification are assumed from
  typical parts, and the PLL phase-step behaviour is taken from the port list (K4). The 25 MHz
  oscillator's tolerance of 50 ppm against the sample clock is assumed (K22).
- One sdram_clk edge follows the assertion of a clk_sdram reset (K24).
- The top-level testbench is two-state (Verilator); bus contention is not visible in it. The
  long cases run with aligned ADC lanes for speed. Packets that race a slot's release near the
  scan are optional in the compare, within a window that the hb_top measurement shows is wider
  than needed after the decision time (runs/release_race.md).
- Two planted faults are missed by tb/unit/shell_host and listed as such: zero padding of a
  record whose source ends early (record builder) and zero response data for a write or an
  error (register bus master) (runs/checks.md, Planted faults).
- CI took 32 min with P&R and simulations sharing the machine; its time alone with the four new
  reset cases and sixteen planted faults was not measured.
