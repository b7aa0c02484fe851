# Line coverage of the top-level testbench

## 1 Method

`make -C tb/coverage` builds the top-level testbench twice with Verilator 5.046 and
`--coverage-line`, once for each BUILD value. Sources and flags are taken from the
testbench's own Makefile (tb/top/Makefile, variables SOURCES and VERILATOR_FLAGS), and the
cases are its COVERAGE_CASES list (`CASES=SHORT_CASES` or a list such as
`CASES="full:adv_primary export:adv_primary"` selects others). The cases run through
tb/top/run_cases.py with `--binaries build/coverage`, each writes its own coverage.dat, and
`verilator_coverage --write-info` merges them. A line counts as covered when any of its
points has a count above zero in either build. Files under sim/ and tb/ are left out, and
the target is 90 % of the RTL's lines.

## 2 Result

The RTL of this run is commit d131483 with the working-tree changes to rtl/ccm and
rtl/follower of 22:17 UTC on 21 December 2026, an earlier form of the timing work that
was later committed. The tree was copied to build/coverage2/snap before the builds, and the
22 cases of COVERAGE_CASES were run from there with

    cd build/coverage2/snap
    python3 tb/coverage/run_coverage.py --out ../cov --jobs 3 --cases "full:counter_search \
      full:link_short full:stale_key full:key_paths full:conn_encrypted export:conn_encrypted \
      export:l2cap_longest full:l2cap_longest full:addr_collide full:adv_primary \
      full:adv_secondary full:conn_exchange full:gap full:gap_fast full:resets \
      export:conn_exchange full:host_stall full:aperture full:b_loss export:adv_primary \
      full:crc_errors full:ts_delays"

which are the cases of COVERAGE_CASES, with counter_search and the longest ones started first. Every case passed its own checks
(3,040 checks), and the run took 42 minutes on three cores.

    Cases run 22, of which 0 failed their own checks
    Total line coverage 92.10% (5573 of 6051), target 90%
    PASS  line coverage 92.10% against 90%

The target is met. The following table compares the runs. The middle rows are
`--report-only` merges of subsets of the same coverage files.

| Run                                          | Cases | Lines | Covered | Share   |
|----------------------------------------------|-------|-------|---------|---------|
| Earlier run, 207dbdf and working tree        | 20    | 5,934 | 5,268   | 88.78 % |
| This RTL, the same 20 cases                  | 20    | 6,051 | 5,378   | 88.88 % |
| This RTL, with counter_search                | 21    | 6,051 | 5,551   | 91.74 % |
| This RTL, with counter_search and key_paths  | 22    | 6,051 | 5,573   | 92.10 % |

The two new cases act on ccm alone. Its files are listed in the following table, before
and after them on the same RTL.

| File                  | Lines | 20 cases | 22 cases |
|-----------------------|-------|----------|----------|
| rtl/ccm/ccm_search.sv | 289   | 28.7 %   | 71.6 %   |
| rtl/ccm/ccm.sv        | 562   | 84.9 %   | 95.6 %   |
| rtl/ccm/ccm_crypt.sv  | 160   | 91.9 %   | 98.1 %   |

The least covered files of the 22-case run are these.

    rtl/shell/record_merge.sv                66.7%  34 of 102 lines missed
    rtl/ccm/ccm_search.sv                    71.6%  82 of 289 lines missed
    rtl/shell/record_builder.sv              80.3%  34 of 173 lines missed
    rtl/shell/deskew.sv                      84.4%  28 of 180 lines missed
    rtl/shell/record_intake.sv               86.7%  4 of 30 lines missed

## 3 Cases added

counter_search has one connection with legacy encryption at event 0 and a 7.5 ms
interval. The scenario's per-channel fading (channel_fading_db 10, seed 3304) puts
channel 34, the channel of event 1, at -29.9 dB, so both devices arrive there at about
-5 dB and the event is lost. The CONNECT_IND (channel 38) and the events on channels 31,
28 and 4 gain 10 to 17 dB over the devices' 24 and 25 dB, so the request, LL_ENC_REQ and
LL_ENC_RSP are received. Event 1 carries four encrypted PDUs in each direction, and both
packet counters fall four behind. In event 2 the central's first PDU is an encrypted
LL_CHANNEL_MAP_IND, which the search screens as a control PDU and hands back to the
follower, and the peripheral's first is a continuation fragment, which gets the full MIC
check for each candidate. Both searches find next + 4. The case requires no PACKET record
of event 1, at least 6 of event 2, at least 10 DECRYPTED and no MIC_FAIL.

key_paths has two connections. The first uses LE Secure Connections between two
resolvable private addresses whose IRKs are loaded, so CREATE resolves both through the
IRK entries and LL_ENC_RSP finds the LTK by the identity pair. The second uses legacy
encryption without its LTK and a private peripheral address whose IRK is not loaded, so
resolution walks all 32 IRK entries, both LTK lookups fail and every encrypted PDU of the
slot leaves with MIC_FAIL (NO_KEY). The case requires at least 6 DECRYPTED and no
MIC_FAIL in slot 0, and at least 6 MIC_FAIL in slot 1.

The run times of the new cases with coverage are listed in the following table. Both are
far above the minute that the short list allows, so they are in FULL_CASES and
COVERAGE_CASES only, and `make test` is unchanged.

| Case           | Air time | Simulation | Case total |
|----------------|----------|------------|------------|
| counter_search | 26.5 ms  | 345 s      | 465 s      |
| key_paths      | 20 ms    | 280 s      | 398 s      |

## 4 Bad input

The new checks were seen to fail on altered image streams, compared again with
`run_cases.py --recompare`. In counter_search the six PACKET records of event 2 were
changed from DECRYPTED to MIC_FAIL, as an image without the search would give them, and
14 checks failed, among them

    MISMATCH check expect_PACKET_image: 4 records with word 3 & 30000000 = 10000000, at least 10 wanted
    MISMATCH check expect_PACKET_image: 6 records with word 3 & 20000000 = 20000000, 0 to 0 wanted

In key_paths the same change to the eight decrypted records of slot 0 failed 18 checks.

In the earlier run, coverage data cut off after 300 kB was refused, although
`verilator_coverage` itself merges such a file without complaint.

    FAIL  coverage file build/coverage/bad/truncated.dat read, unparsed line 2157
    1 passed, 2 failed

## 5 Not covered and not checked

The lines left in ccm_search are those of PDUs held behind a running search, of a search
without a match and of the exhausted count, of a search cancelled by a release, and most
of the opcode length table. They need a PDU of a direction to arrive while that
direction's search runs, or a session key that matches no counter. A search at the top
level ends within microseconds, and the scenario generator has no wrong-key setting, so
these paths are left to the ccm unit testbench, whose cases hold PDUs behind a search
and fill the held buffer. The scenario generator also encrypts empty PDUs (a MIC alone,
4 bytes), so the rule that an empty PDU never advances a counter is not reached at the
top level. The lines left in record_merge and
record_builder are those of a full ring and a full crossing buffer, covered by
tb/unit/shell_host.

The RTL changed again after this run (two AES lanes in ccm, follower timing), and the
figure has not been taken on the RTL as committed. Only the two new cases were run on
commit 6b851aa, from a copy in build/coverage2/snap2 with a full-build coverage binary in
build/coverage2/cov2. Both passed (132 and 160 checks), and ccm_search reached the same
71.6 % with them alone. The other 20 cases were not run on that commit.

An RTL file without any coverage point is listed with no lines, which is right for
packages and files of instances only, but a module that is never instantiated
(cdc_pulse.sv) is not counted against the total either.

## 6 Rerun on the landing's RTL

The 25 cases of COVERAGE_CASES, now with export:enc_update, the only case that reaches the
recovery engine, were run on commit 6d305e1 from a `git archive` copy, 04:58 to 06:08 UTC on
22 December 2026, three at a time beside other runs (4,355 s):

    python3 tb/coverage/run_coverage.py --out <copy>/build/coverage --cases COVERAGE_CASES --jobs 3

Every case passed its own checks and the run passed its 54 checks. Line coverage is 92.68 %
(6,220 of 6,711 lines) against 90 %. The new engine, rtl/follower/follower_recover.sv, has
444 of 479 lines covered (92.7 %), and rtl/follower/follower.sv 1,117 of 1,196 (93.4 %). The
files with the lowest figures are record_merge (66.7 %), ccm_search (71.6 %) and
record_builder (80.3 %), for the reasons of section 5.

## 7 Run on the release candidate of 0116499

The 29 cases of COVERAGE_CASES were run on the RTL of commit 0116499 from a `git archive` copy
of commit e3dd231, 01:08 to 02:40 UTC on 23 December 2026, three at a time beside the gate-level
run (5,481 s):

    make -C tb/coverage JOBS=3

Line coverage is 93.18 % (6,335 of 6,799 lines) against 90 %, and the run passed its 62 checks.
The cases resets and reset_sdram each failed their check sdram_clock_low_in_reset, the known
miss K24, which the coverage run counts as a case failure without a known-miss list. The files
below 80 % are record_merge (66.7 %) and ccm_search (71.6 %), for the reasons of section 5; the
next are record_builder (82.7 %) and deskew (84.7 %). The RTL changed after this run, so the run
on the release RTL follows.

## 8 Run on the release RTL

The 29 cases of COVERAGE_CASES were run on commit 45b5a7b from a `git archive` copy, 03:05 to
05:01 UTC on 23 December 2026, three at a time beside P&R and the full-length runs (6,939 s).
Line coverage is 93.22 % (6,377 of 6,841 lines) against 90 %, and the run passed its 62 checks.
The cases resets and reset_sdram failed their check sdram_clock_low_in_reset (K24) as in
section 7. The following table gives the line coverage of each unit.

| Unit                              | Lines | Covered | Coverage |
|-----------------------------------|-------|---------|----------|
| capture and deskew                | 424   | 392     | 92.5 %   |
| channelizer                       | 360   | 358     | 99.4 %   |
| demodulator and address table     | 543   | 523     | 96.3 %   |
| combiner                          | 301   | 286     | 95.0 %   |
| follower and recovery engine      | 1,818 | 1,701   | 93.6 %   |
| ccm and key store                 | 1,240 | 1,113   | 89.8 %   |
| l2cap                             | 466   | 443     | 95.1 %   |
| trigger engine                    | 489   | 455     | 93.0 %   |
| record builder and merge          | 324   | 256     | 79.0 %   |
| SDRAM ring                        | 228   | 226     | 99.1 %   |
| bridge and register bus           | 227   | 214     | 94.3 %   |
| clocks, resets, timestamps, gaps  | 262   | 253     | 96.6 %   |
| crossings and glue                | 159   | 157     | 98.7 %   |

The units group the files as follows: capture and deskew (capture, adc_serial, deskew, align,
align_fifo, io_input), record builder and merge (record_builder, record_intake, record_merge,
core_records), bridge and register bus (host_bridge, regbus_bridge, regbus_master, io_bidir,
io_output), clocks to gaps (clock_*, reset_*, timestamp, gap_*), crossings and glue (cdc_*,
register_slice, shell, shell_host, hb_core, hb_top). The record builder and merge unit is under
80 %. Its 68 lines not reached are the paths of a full SDRAM ring and a full crossing buffer in
record_merge (34 of 102 lines) and record_builder (30 of 173), and four in record_intake, for
the reasons of section 5. The top-level cases never fill the 32 MB ring, and
tb/unit/shell_host drives those paths instead. ccm_search keeps
71.9 % for the held-buffer paths of section 5.

## 9 Run on commit a2bdd7f

The cases of COVERAGE_CASES, which now include the seven new CI cases (sdram_hold,
trim_traffic, combine_six, burst_a, burst_ab, first_window, csa1_remap), were run on commit
a2bdd7f from a `git archive` copy, 17:44 to 19:15 UTC on 24 December 2026, three at a time
beside P&R, the gate-level run and the out-of-context runs (5,480 s). Line coverage is 93.69 %
(6,622 of 7,068 lines) against 90 %, every case passed, and the run passed its 76 checks (K24
is closed, so no known miss is left). The files under 90 % are the following.

```
  rtl/shell/record_merge.sv                68.8%  30 of 96 lines missed
  rtl/ccm/ccm_search.sv                    71.9%  82 of 292 lines missed
  rtl/shell/deskew.sv                      84.7%  28 of 183 lines missed
  rtl/shell/record_intake.sv               86.7%  4 of 30 lines missed
  rtl/shell/regbus_bridge.sv               87.7%  7 of 57 lines missed
  rtl/ccm/aes128.sv                        89.8%  10 of 98 lines missed
Total line coverage 93.69% (6622 of 7068), target 90%
```

cdc_fifo, with its record-keeping read side, and reset_sync and reset_control are at 100 %. The
record builder rises to 96.6 % (82.7 % in section 7), because sdram_hold fills the crossing
buffer and drops records whole. record_merge keeps its full-ring paths unreached for the reasons
of section 5.

## 10 Run on commit f95a7ff

The same cases were run on commit f95a7ff (ccm's registered descriptor ready) from a
`git archive` copy, 22:03 to 23:41 UTC on 24 December 2026, three at a time beside P&R, the
rate runs and the gate-level compile (5,893 s). Line coverage is 93.69 % (6,626 of 7,072 lines),
every case passed, and the run passed its 76 checks. ccm.sv is at 95.7 % (580 of 606 lines),
and the files under 90 % are those of section 9 with the same counts.

## 11 Run on commit 0ee1a7c

`make coverage` ran on commit 0ee1a7c (the combiner's pending copy per bin and side, the
clk_host reset that keeps the record in progress) from a `git archive` copy, 05:50 to 07:40 UTC
on 25 December 2026, three at a time beside the shell placement, P&R, the full-length and the
out-of-context runs at a load of 13 to 22. The list holds combine_skew and host_clock_stop. Every
case passed but export:enc_update, whose simulation was stopped by the runner's limit of 3,000
s, so the run failed with 87.69 % and the case's data missing. The case was run again alone with
the same coverage binary (`run_cases.py --binaries build/coverage --timeout 9000
export:enc_update`, 146 checks passed in 2,576 s, 08:19 to 09:02 UTC), and the 38 data files
were merged with `run_coverage.py --report-only`, which passed its 40 checks.

```
PASS  coverage data complete
PASS  line coverage 93.72% against 90%
40 passed, 0 failed
Total line coverage 93.72% (6653 of 7099), target 90%
```

combiner.sv is at 95.7 % (289 of 302 lines) and host_bridge.sv at 98.8 % (82 of 83). The files
under 90 % are those of section 9 with the same counts.

## 12 Run on commit 754dcb0

`make coverage` ran on a `git archive` copy of commit 754dcb0 (RTL of 23ac0f1, the parser's
write command kept through a clk_host reset, with the new case host_split_write in the list)
from 22:56 to 23:51 UTC on 25 December 2026, three at a time beside run 31, the gate-level run
and CI at a load of 13 to 22. All 39 cases passed their own checks in one go, export:enc_update
within the runner's limit this time, and the run passed its 82 checks.

```
PASS  coverage data complete
PASS  line coverage 93.72% against 90%
82 passed, 0 failed
Total line coverage 93.72% (6656 of 7102), target 90%
```

host_bridge.sv is at 98.8 % (85 of 86 lines). The files under 90 % are those of section 9 with
the same counts.

## 13 Run on commit d279963

`make coverage` ran on the working tree of commit d279963 (RTL of bc91237: bridge clock gate
and demodulator mend; host_stop_phases and address_phases added to the list) from 22:20 to
23:48 UTC on 26 December 2026, three at a time beside place and route, the gate-level run and
the full top-level list. The run passed its 86 checks. Of the 41 cases, 34 passed and seven
failed exactly the checks that tb/top/known_misses.txt lists for them on the reference's
channelizer sign or, in reset_rxb, for the testbench's reading of B's stream (link_short 2,
stale_key 4, resets 2, reset_rxb 1, host_clock_stop 6, sdram_hold 4, burst_a 2); the coverage
runner does not read that file and counts them failed, 7,731 checks passed and 21 failed.

```
PASS  coverage data complete
PASS  line coverage 93.66% against 90%
86 passed, 0 failed
Total line coverage 93.66% (6666 of 7117), target 90%
```

host_bridge.sv is at 98.9 % (91 of 92 lines), demod.sv at 96.7 % and reset_control.sv at
100 %. The files under 90 % are those of section 12 with the same counts.
