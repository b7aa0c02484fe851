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
doc/verification.rst.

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
| `make full-runs` | busy48 (320 ms, 52 connections) through the real top level of both builds, with the followed-event share and every miss |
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

The figures below come from commit 6b851aa (the RTL of this landing) unless a row names another
run; every run is recorded under runs/. `.ci/run` passed on a clean clone of commit 1bc0900
(same RTL, tests and flow for CI) with an empty HOME in 12 min 55 s.

The following table lists what is met.

| Item | Result | Run |
|------|--------|-----|
| Specification, interface, review table and verification plan | every unit of both builds described as built; review rows DR-01 to DR-42 with fixes and covering tests | doc/ |
| Pin plan | 124 ports on 150 pins, every pin, bank, pair side and I/O standard checked against the Trellis database | `make pinplan` |
| Bit-exact model | CSA #1/#2, AES-CCM, ah, L2CAP, trigger, RESUME, rendering at 88 MS/s, reference records of both builds; Core Specification sample data in pytest (139 tests) | tests/ |
| Packet-error rate of the front end | 0 of 400 packets lost at 15 dB per-channel SNR, 0.203 at 12 dB | runs/model_per.md |
| Murphi models | both pass; counterexamples P1, P2, P4, M1, M2 are follower unit cases | runs/murphi-*.md |
| Unit testbenches | 617 checks, 0 failed: channelizer 56, demod 70, addr_table 5, ccm 15, combiner 22, follower 53, l2cap 114, shell_host 79, shell_rf 106, trigger 97 | `make units` in the CI run of 6b851aa |
| Top-level testbench, CI list | 14 cases, 1,851 checks, 0 failed, on both builds; conn_encrypted follows a connection with hops, decrypts in the full build, reassembles an SDU and records ciphertext in the export build | `make top-tb` in the CI run of 6b851aa |
| Top-level connection and review cases | conn_exchange and l2cap_longest on both builds, stale_key (DR-18), enc_update (full build), counter_search, key_paths, l2cap_pool (DR-12), gap_fast (clock loss within 10 cycles), a clk_ctrl reset in mid-traffic | runs/coverage.md |
| Line coverage | 92.10% of 6,051 RTL lines over 22 cases (RTL of 22:17 UTC, before the last ccm and follower timing changes) | runs/coverage.md |
| Planted faults | 3 of 3 caught (one in the LPF) | `make mutants` |
| Out-of-context timing | every clk_core unit at 117 MHz or better on seeds 1 and 2: ccm 120.1 / 121.9, l2cap 132.1 to 158.1, trigger 128.6 / 135.7, follower 124.2 to 131.2 MHz | specification, Design; runs/ooc/ |
| AES-CCM engine and key store (full build) | 64 LTKs and 32 IRKs, IRK resolution, session key derivation, two AES lanes (a round a clock), MIC check, background counter search with its own held buffer | tb/unit/ccm, runs/ooc/ccm.md |
| L2CAP reassembly (both builds) | 384 pages of 256 bytes, cap of 4 pages, every rule of the specification; 262-word records through the crossings | tb/unit/l2cap, runs/ooc/l2cap.md |
| Match-and-trigger engine (export build) | four rules, chains that fire on their last rule, counts, 3,072-word pre-trigger buffer, PRE_TIME, POST_TIME, re-arm | tb/unit/trigger, runs/trigger_tb.md |
| Follower fixes | window cap (K5), three stray events (K6), replaced slot (K8), SN trust along a T_IFS chain (K9, M1), decrypted control PDUs (K10), no stale CSA #2 prediction (K17) | tb/unit/follower |
| Record rate and host stall | 99 Mb/s through the full 8,388,608-word ring and the bridge with no loss; a 2.6 s host stall ridden out at 95.9% peak fill with no loss (shell-level run) | runs/rate.md, `make rate-runs` |
| Full-length busy48 on the RTL of this landing | 725 of 726 (99.86%, full) and 660 of 666 (99.10%, export) of the connection events at or above 15 dB followed, every miss listed; 5,175 and 4,298 records matched | runs/full_runs.md, third run (commit b4c8334, RTL equal to 6b851aa but for comments) |
| SDRAM and bridge registers in I/O cells | IFS1P3DX, OFS1P3DX and OFS1P3BX packed into IOLOGIC; 77 of 80 port bits (the rest constant or the forwarded clock) | flow/io_check.py |
| Shell placed once | run 5 (before integration): all 14,089 shell cells on the same bel in both builds, pad delays within 0.23 / 1.05 / 0.74 ns (ADC, SDRAM, bridge) | runs/pnr/2026-12-21.md |
| Deskew over a whole bit | receiver phase step plus per-lane taps and word slip; lanes skewed 0 to 5.6 ns trained and captured without error | tb/unit/shell_rf |
| Resets and clock loss | clk_ctrl reset alone in mid-traffic with an access in the first cycle after it; the core held within 10 cycles of receiver A's last clock edge | tb/unit/shell_rf, tb/top resets and gap_fast |
| Place and route before integration | run 5: both builds met every clock, the hold bound and the SDRAM budget on all four seeds (clk_core 99.2 to 103.5 MHz), with the shell placed once | runs/pnr/2026-12-21.md |

The following table lists what is open. The specification's "Known Faults and Gaps" section
gives each fault with its consequence.

| Item | State |
|------|-------|
| Both builds placed and routed with every unit | not met. Run 7 (6b851aa, shell bound from its placement file): all eight jobs failed routing on the same three shell nets, and the placer's clk_core estimate was 52.6 to 64.5 MHz (full) and 71.4 to 77.3 MHz (export) against 88 MHz (K20). Run 8 without the shell binding (seed 1, by hand): the export build routed and met every clock but clk_core, 86.67 MHz against 88 MHz, limited by the combiner's pending-list read into admit_kept; the full build's placer estimate was 71.69 MHz and its routing had not finished. So the routing failure comes from the binding and the shortfall from the core (runs/pnr/2026-12-21.md) |
| Re-acquisition with interval and counter recovery (K7, DR-03, DR-17) | in the model only; the RTL fails its unit case tb_follower_recover (a listed miss) and enc_update on the export build (a listed miss). Two attempts: the model rule landed, the RTL did not, because the search can hold the packet path for up to 745 us |
| Full-length busy48 records | two PACKET records per build that the reference does not expect, cause not analysed (runs/full_runs.md, third run) |
| Unit sizes against the estimates | full build 57,692 LUT4 and 175 EBR against 44,900 and 128; export build 46,693 LUT4 and 161 EBR against 43,000 and 130; ccm 14,901 LUT4 and 27 EBR against 6,500 and 10 (doc/unit_sizes.rst) |
| Bridge budget | with the registers in the I/O cells it was met in one full-build run of the shell change (seed 1, not in `make pnr`); not yet shown by `make pnr` on every seed |
| Four-state run and gate-level smoke test | not rerun on the integrated RTL (last: full build on the netlist of run 5) |
| link_features (400 ms) | not run; listed miss |
| Top-level reference and RESUME | the model has RESUME and the scan latency, the top-level reference does not use them (K12) |
| Scenario generator | encrypts empty PDUs and advances the counter on them (K21) |
| Per-connection statistics | for the following release, not started |


## Known issues

- Only LE 1M is received. A PHY update to LE 2M or LE Coded is recorded (PHY_LEFT) and the slot
  released at its instant, because a critically sampled 2 MHz bin cannot carry 2 Msym/s.
- Neither build is yet placed and routed with every unit (specification K20). With the shell
  bound from constraints/shell_place.tsv every run failed routing on three shell nets; without
  it the export build reaches 86.67 MHz in clk_core against 88 MHz. The combiner's pending-list
  read must be registered, and the shell placement taken again from a routed run of the present
  netlists, with the slice sharing of the bound cells checked.
- Re-acquisition does not recover the interval and the event counter in the RTL (K7); its unit
  case and the export build's enc_update case are listed misses.
- The design is larger than the estimates of the requirements (doc/unit_sizes.rst). Nothing
  was padded or cut to meet them.
- Regions were removed from the flow; the registered multipliers made the paths they served
  independent of placement (specification, Floorplan and Placement Reuse).
- The hold check is a bound: nextpnr-ecp5 reports setup only, and the global clock skew of
  0.20 ns in flow/hold.py is assumed.
- The SDRAM, bridge and ADC timing figures marked (a) in the specification are assumed from
  typical parts, and the PLL phase-step behaviour is taken from the port list (K4).
- The top-level testbench is two-state (Verilator); bus contention is not visible in it. The
  long cases run with aligned ADC lanes for speed; the deskew checks stay on the advertising
  cases.
- The scenario generator encrypts empty PDUs (K21).
