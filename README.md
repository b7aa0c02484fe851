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
| `make pnr`     | Both builds placed and routed with that shell placement on the committed seed (1) and three others (2, 3, 4): timing, hold bound, SDRAM and bridge budgets, routed clock crossings, I/O-cell registers, shell sites compared between builds, placement picture and bitstream packing |
| `make ooc`     | Each clk_core unit timed alone out of context against 117 MHz               |
| `make sizes`   | doc/unit_sizes.rst, each unit's LUT4, EBR and MULT18 beside the estimates   |
| `make full-runs` | busy48 (320 ms, 52 connections) and busy96 (320 ms, 101 connection requests, 96 at once in the export build) through the real top level of both builds, with the followed-event share, the slots and TABLE_FULL refusals, and every miss |
| `make rate-runs` | Records at 99 Mb/s through the shell's host side with the full SDRAM ring, and a 2.6 s host stall |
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

The figures below come from commit f19c05b (the RTL of this landing) where a row names it or
run 16, and otherwise from the run or commit the row names; every run is recorded under runs/.
`.ci/run` passed on a clean clone with the content of f19c05b with an empty HOME in 22 min (with
a P&R run sharing the machine); later commits change only documents and run records.

The following table lists what is met.

| Item | Result | Run |
|------|--------|-----|
| Specification, interface, review table and verification plan | every unit of both builds described as built; review rows DR-01 to DR-52 with fixes and covering tests | doc/ |
| Pin plan | 124 ports on 150 pins, every pin, bank, pair side and I/O standard checked against the Trellis database | `make pinplan` |
| Bit-exact model | CSA #1/#2, AES-CCM, ah, L2CAP, trigger, RESUME, re-acquisition with interval and counter recovery, rendering at 88 MS/s, reference records of both builds; Core Specification sample data in pytest (152 tests) | tests/ |
| Packet-error rate of the front end | 0 of 400 packets lost at 15 dB per-channel SNR, 0.203 at 12 dB | runs/model_per.md |
| Murphi models | both pass; counterexamples P1, P2, P4, M1, M2 are follower unit cases | runs/murphi-*.md |
| Unit testbenches | 630 checks, 0 failed: channelizer 56, demod 70, addr_table 5, ccm 15, combiner 22, follower 66, l2cap 114, shell_host 79, shell_rf 106, trigger 97 | `make units` in the CI run of f19c05b |
| Top-level testbench, CI list | 16 cases, 2,089 checks, 0 failed, on both builds; conn_encrypted follows a connection with hops, decrypts in the full build, reassembles an SDU and records ciphertext in the export build; conn_gap checks the labels after a clock gap against the reference with RESUME | `make top-tb` in the CI run of f19c05b |
| Top-level connection and review cases | conn_exchange and l2cap_longest on both builds, stale_key (DR-18), enc_update on both builds (DR-17, recovery after an encrypted interval change), counter_search, key_paths, l2cap_pool (DR-12), gap_fast (clock loss within 10 cycles), gap_supervision, a clk_ctrl reset in mid-traffic | runs/coverage.md, runs/full_runs.md |
| Re-acquisition with interval and counter recovery (K7) | in the RTL: a shared engine beside the loop, capped at 4,608 clocks an attempt, result applied at the next event start; tb_follower_recover passes on a CSA #2 and a CSA #1 link; with every slot asking at once and one stale attempt the worst wait is 218,140 clocks (48 slots) and 433,852 (96), inside the stated (SLOTS + 1) x 4,608 | tb/unit/follower, runs/ooc/follower.md |
| Planted faults | 16 rows, one or more in every unit: 12 caught (one in the LPF), 2 equivalent, 2 listed misses; 9 min 12 s with four checks side by side | runs/checks.md, Planted faults |
| Out-of-context timing | every clk_core unit at 117 MHz or better on seeds 1 and 2: ccm 120.1 / 121.9, l2cap 132.1 to 158.1, trigger 128.6 / 135.7, combiner 124.6 / 126.7, follower 120.5 / 122.3 (48 slots) and 124.0 / 118.9 MHz (96 slots) | specification, Design; runs/ooc/ |
| AES-CCM engine and key store (full build) | 64 LTKs and 32 IRKs, IRK resolution, session key derivation, two AES lanes (a round a clock), MIC check, background counter search with its own held buffer | tb/unit/ccm, runs/ooc/ccm.md |
| L2CAP reassembly (both builds) | 384 pages of 256 bytes, cap of 4 pages, every rule of the specification; 262-word records through the crossings | tb/unit/l2cap, runs/ooc/l2cap.md |
| Match-and-trigger engine (export build) | four rules, chains that fire on their last rule, counts, 3,072-word pre-trigger buffer, PRE_TIME, POST_TIME, re-arm | tb/unit/trigger, runs/trigger_tb.md |
| Follower fixes | window cap (K5), three stray events (K6), replaced slot (K8), SN trust along a T_IFS chain (K9, M1), decrypted control PDUs (K10), no stale CSA #2 prediction (K17), widening rounded up (DR-44) | tb/unit/follower |
| Record rate and host stall | 99 Mb/s through the full 8,388,608-word ring and the bridge with no loss; a 2.6 s host stall ridden out at 95.9% peak fill with no loss (shell-level run) | runs/rate.md, `make rate-runs` |
| Full-length busy48 | on the landing's RTL: 731 of 731 (100.00%, full) and 670 of 674 (99.41%, export) of the connection events at or above 15 dB followed, every miss listed (the export misses are the events at an encrypted update's instant, which the model misses too); every record matched (5,150 and 4,309 checks) | runs/full_runs.md, fifth run (commit 6d305e1) |
| link_features (400 ms) | every record matched on both builds (641 full, 239 export), on commits 5dc6d8f and b45a0f3 | runs/full_runs.md |
| SDRAM and bridge registers in I/O cells | IFS1P3DX, OFS1P3DX and OFS1P3BX packed into IOLOGIC; 77 of 80 port bits (the rest constant or never read), both builds | flow/io_check.py in runs 11 and 12 |
| Both builds placed and routed with every unit, shell placed once | run 16 (commit f19c05b, the landing's RTL, `make pnr` exit 0): the full build met every clock, the hold bound (+0.218 ns), both budgets, the crossings and the I/O cell check on seeds 1, 3 and 4 (clk_core 90.06, 91.17, 88.84 MHz), the export build on all four (92.38 to 102.80 MHz); 15,188 shell cells on the same bel in both builds, none moved; routed pad-net delays within 0.459 / 0.512 ns (ADC in / delay controls), 0.349 / 0.362 ns (SDRAM in / out), 0.486 / 0.207 ns (bridge in / out) | runs/pnr/2026-12-22.md, run 16 |
| Deskew over a whole bit | receiver phase step plus per-lane taps and word slip; lanes skewed 0 to 5.6 ns trained and captured without error | tb/unit/shell_rf |
| Resets and clock loss | clk_ctrl reset alone in mid-traffic with an access in the first cycle after it; the core held within 10 cycles of receiver A's last clock edge | tb/unit/shell_rf, tb/top resets and gap_fast |
| Four-state run and gate-level smoke test | four-state: 129 checks on both builds (RTL of 5dc6d8f and b45a0f3); gate level: 7 checks on both builds from netlists of 5dc6d8f, with a block RAM model checked against the RTL memories | runs/fourstate.md, runs/gate.md |
| Line coverage | 92.68% of 6,711 RTL lines over 25 cases, the recovery engine at 92.7% | runs/coverage.md, section 6 (commit 6d305e1) |

The following table lists what is open. The specification's "Known Faults and Gaps" section
gives each fault with its consequence.

| Item | State |
|------|-------|
| Full build on seed 2 (run 16) | clk_core 84.12 MHz, 4.4% short, on ccm's step decode into the per-slot write enables of request_valid; the fix (decide the writes a clock ahead, as for the AES loads) is not made. Full seed 1 met with 2.3% margin (90.06 MHz) (K20) |
| Re-acquisition limits (K7) | a map of two used channels (DR-45), one late start that wipes the ring (DR-50) and a second update during a search (DR-51) are not recovered |
| Unit sizes against the estimates | full build 62,244 LUT4 and 186 EBR against 44,900 and 128; export build 51,473 LUT4 and 174 EBR against 43,000 and 130; the follower with its recovery engine is 13,196 LUT4 (48 slots) against an estimate of 5,000, and its engine came out near three times its design estimate of 1,560 (run 16; doc/unit_sizes.rst gives the units of run 12) |
| Top-level reference and RESUME (K12) | the reference runs RESUME at each gap, but not the scan latency, and a packet caught by the hold may be handled on the other side of RESUME |
| GAP_END uncertainty (K22) | word 5 now grows by 4.58 samples per ms of gap for the oscillator's error (50 ppm, assumed), checked in tb/unit/shell_rf up to 65,085 ticks. The top-level cases of long gaps with a drifting oscillator have not passed yet |
| Gate level on the present RTL | the gate-level smoke test ran on netlists of 5dc6d8f; one run takes over an hour with the block RAM model |
| Per-connection statistics | for the following release, not started |
| Full-length busy96 (RTL of 92d376f) | full build: 715 of 718 events (99.58%) followed, 49 requests refused with TABLE_FULL as in the model, 5,732 checks passed. Export build: 96 slots held at once and four reused, but 1,222 of 1,243 events (98.31%) followed, under the 99% bar, because seven connections with an encrypted update lose 21 events in the image and the model alike (K7). One TRIGGER count differs from the model by one record (runs/full_runs.md, busy96) |


## Known issues

- Only LE 1M is received. A PHY update to LE 2M or LE Coded is recorded (PHY_LEFT) and the slot
  released at its instant, because a critically sampled 2 MHz bin cannot carry 2 Msym/s.
- The full build of the landing's RTL misses clk_core on seed 2 (84.12 MHz, run 16, ccm's
  request_valid enables) and meets it on seed 1 with 2.3% margin (specification K20).
- Re-acquisition does not recover a link whose map has two used channels, whose ring of starts
  holds one late start, or that is updated twice during a search (specification K7, DR-45,
  DR-50, DR-51).
- The design is larger than the estimates of the requirements (doc/unit_sizes.rst). Nothing
  was padded or cut to meet them.
- Which shell flip-flop the packer pairs with a LUT depends on the whole netlist; the bind
  script feeds a bound flip-flop through M when the pairs differ from the placement file, and
  34 boundary cells are placed per build (specification, Floorplan and Placement Reuse).
- The hold check is a bound: nextpnr-ecp5 reports setup only, and the global clock skew of
  0.20 ns in flow/hold.py is assumed.
- The SDRAM, bridge and ADC timing figures marked (a) in the specification are assumed from
  typical parts, and the PLL phase-step behaviour is taken from the port list (K4).
- The export build follows 98.31% of busy96's events, under the 99% bar, because it cannot
  read encrypted connection updates and re-acquisition takes at least three events (K7).
- The GAP_END uncertainty assumes the 25 MHz oscillator within 50 ppm of the sample clock, and
  its long-gap top-level cases have not passed yet (K22).
- The top-level testbench is two-state (Verilator); bus contention is not visible in it. The
  long cases run with aligned ADC lanes for speed; the deskew checks stay on the advertising
  cases. Packets that race a slot's release near the scan are optional in the compare, within
  a window estimated from the RTL's latencies (interface, Concurrent Requests). Measured in
  hb_top, the outcome changes between 189 and 148 samples before the decision time in the full
  build and between 184 and 101 in the export build, inside the estimate of -256 to +128
  (runs/release_race.md). Every compare prints how many records fell in that window.
- Two planted faults are missed by tb/unit/shell_host and listed as such: zero padding of a
  record whose source ends early (record builder) and zero response data for a write or an
  error (register bus master) (runs/checks.md, Planted faults).
