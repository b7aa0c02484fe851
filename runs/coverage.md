# Line coverage of the top-level testbench

`make -C tb/coverage` builds the top-level testbench twice with Verilator 5.046 and
`--coverage-line`, once for each BUILD value. Sources and flags are taken from the
testbench's own Makefile (tb/top/Makefile, variables SOURCES and VERILATOR_FLAGS), and the
cases are its COVERAGE_CASES list (`CASES=SHORT_CASES` or a list such as
`CASES="full:adv_primary export:adv_primary"` selects others). The cases run through
tb/top/run_cases.py with `--binaries build/coverage`, each writes its own coverage.dat, and
`verilator_coverage --write-info` merges them. A line counts as covered when any of its
points has a count above zero in either build. Files under sim/ and tb/ are left out, and
the target is 90 % of the RTL's lines.

## Result

The RTL of this run is commit 207dbdf with the working-tree changes of 20:05 UTC on
21 December 2026, copied to build/toptb/snap3 before the run. It is the first state with
ccm, l2cap and the trigger engine in the RTL, the clk_ctrl reset and the fast clock-loss
detector, so it has 5,934 lines against the 3,754 of the earlier run. The commands were

    cd build/toptb/snap3
    python3 tb/coverage/run_coverage.py --out build/toptb/coverage3 --jobs 3 \
      --cases "<the 17 cases below>"
    python3 tb/top/run_cases.py --root . --binaries build/toptb/coverage3 --jobs 3 \
      full:stale_key export:conn_exchange export:l2cap_longest
    python3 tb/coverage/run_coverage.py --out build/toptb/coverage3 --report-only <the 20 coverage.dat>

and the 20 cases are those of COVERAGE_CASES. Every case passed its own checks. The
following table compares the runs.

| Run                                   | Cases | Lines | Covered | Share    |
|---------------------------------------|-------|-------|---------|----------|
| Before, seven short cases             | 7     | 3,754 | 3,246   | 86.47 %  |
| Short list, link_short, conn_exchange, l2cap_longest | 17 | 5,934 | 5,099 | 85.93 % |
| COVERAGE_CASES (those and stale_key, export conn_exchange and l2cap_longest) | 20 | 5,934 | 5,268 | 88.78 % |

    Total line coverage 88.78% (5268 of 5934), target 90%
    FAIL  line coverage 88.78% against 90%

The target is not met.

The cases added for what the earlier run left uncovered are link_short (channel map and
connection updates, CSA #1 with a PHY update that leaves LE 1M, an undecided algorithm, a
missed event, termination and a supervision timeout), conn_encrypted (encryption start,
decryption and reassembly), l2cap_longest (page cap and the longest record), stale_key
(a connection without its key while two others decrypt), export conn_exchange (the
capture trigger), gap_fast (the fast clock-loss detector) and the clk_ctrl reset in
resets. They raised the follower from 76.0 % to 89.4 %, gap_control from 42.4 % to
93.8 % and record_intake from 36.7 % to 86.7 %.

The export conn_exchange case raised the trigger engine from 65.8 % to 92.6 %. The least
covered files of the 20-case run are listed below.

    rtl/ccm/ccm_search.sv                    22.9%  202 of 262 lines missed
    rtl/shell/record_merge.sv                66.7%  34 of 102 lines missed
    rtl/shell/record_builder.sv              80.3%  34 of 173 lines missed
    rtl/ccm/ccm.sv                           83.8%  84 of 520 lines missed
    rtl/shell/deskew.sv                      84.4%  28 of 180 lines missed

ccm's counter search is the largest gap, and covering it alone would pass the target.
stale_key was meant to reach it with a connection whose PDUs the analyzer partly misses,
but in both versions tried the lost packets included the ones the session key needs. At
10 to 11 dB on both devices the analyzer missed the CONNECT_IND, and at 10 dB on the
peripheral alone it missed LL_ENC_RSP, so every encrypted PDU of that connection went out
with MIC_FAIL without a search. The image agreed with the model in both. A case that loses
only data PDUs after the encryption start is still needed. The lines left in record_merge
and record_builder are those of a full ring and a full crossing buffer. The ring holds
8,388,608 words, about 2.5 s of records at full load, so no top-level case fills it, and
both paths are covered by tb/unit/shell_host. The 17 cases took 35 minutes on three cores,
and the other three 16 minutes.

## Bad input

Coverage data cut off after 300 kB is refused, although `verilator_coverage` itself merges
such a file without complaint.

    FAIL  coverage file build/coverage/bad/truncated.dat read, unparsed line 2157
    1 passed, 2 failed

Before that line check was added, the same cut file passed the completeness check, because
a file missing from the data was taken as a file without statements.

## Not checked

An RTL file that the testbench compiles but that has no coverage point at all is listed
with no lines (hb_pkg.sv, hb_regs_pkg.sv, clock_gen.sv, cdc_pulse.sv, io_bidir.sv,
io_input.sv, io_output.sv, channelizer_mult.sv, hb_top.sv). This is right for packages and
for files holding only instances, but a module that is never instantiated (cdc_pulse.sv)
is not counted against the total either. The RTL changed after this run, and the figure
has not been taken on the RTL as committed.
