# Flow checks seen to fail

Each check that the flow adds was run once on a bad input and failed as it should. The inputs
were made in scratch copies outside the repository.

| Check                          | Bad input                                              | Result                                   |
|--------------------------------|--------------------------------------------------------|------------------------------------------|
| flow/pinplan.py                | lane 0 on W1 (PIO B), lane 4 on A2 (bank 0)             | 4 errors: pair side, bank, two double uses |
| pack (nextpnr --pack-only)     | LPF without the LOCATE of led[2]                        | nextpnr exit 125, report.py exit 1        |
| flow/report.py --routed        | report with an 80 MHz result against 88 MHz             | clock listed FAILED, exit 1               |
| flow/hold.py                   | register-to-register net of 0.05 ns                     | bound -0.145 ns, exit 1                   |
| flow/lint.py                   | `assign build_code = 9'd1;` in hb_core                  | WIDTHTRUNC, both builds FAILED, exit 1    |
| flow/run_units.py              | follower run script with a shell syntax error           | unit counted failed (no summary), exit 1  |
| flow/mutate.py, unmodified copy | row 13's check mapped to an unknown unit               | row undecided and failed, exit 1          |
| flow/mutate.py, listed miss    | row 11 marked missed                                    | caught but listed as missed, exit 1       |
| tb/top/run_cases.py            | compare.py without its optional window line             | tests/test_tb_compare.py 2 failed         |
| tb/top/release_race.py         | reference window starting 150 samples before the release | 2 copies refused at -184, exit 1         |
| tb/unit/ccm read-during-write checks | bank_full gate dropped from the FIFO unload; held buffer port A read while a copy writes | 15 and 2 of 17 cases failed, each on its RAM word taken by a reader |
| tb/unit/combiner short scene   | `--bad` mode of run_combiner.py                         | 0 of 26 checks passed                    |
| flow/hold.py, database ports   | endpoint pin with no setup-hold entry, cell missing from the netlist, report without net timings, path below the bound | tests/test_hold.py: each case exits 1; all 8 first cases fail against the script of 618d26d |
| flow/hold.py on a real netlist | shell alone in its pin harness, seed 2 of commit 7204ad5 | 72 IOLOGIC DIRECTION, LOADN and MOVE endpoints unmatched, exit 1 |
| tests/test_sync_inputs.py      | shell of 618d26d                                        | sync_core_status and sync_host_status fed by a LUT4, 2 failed |
| tb/unit/shell_host tb_reset_edges | reset_sync and cdc_fifo of 618d26d                   | 7 of 12 failed, reset edges outside the side's clock edge |
| tb/top combine_skew (combined_once, combiner_matched, combiner_singles) | combiner of fb7ffea | 4 of 184 failed on both builds: two packets recorded twice, MATCHED 38, SINGLES 4 |
| tb/unit/combiner scenes from the specification | combiner of fb7ffea through run_combiner.py --rtl | 39 of 120 failed; skew_5 gave MATCHED 24, SINGLES 12 for 30 pairs |
| tb/top host_clock_stop and whole_records_framing | host bridge and shell_host of fb7ffea (link_rst tied to rst_host so the testbench builds) | host_clock_stop 18 of 367 failed, reset_host 37 of 194 failed (a 17-word record cut after 8 words) |
| tb/top host_split_write (split_*, response_stray) | host bridge of 89c22e2 | export 7 of 144 failed, full 12 of 145 (five from the lost word of K29): SYS ID read with tag 0x77, SCRATCH not written, both split writes unanswered |
| tb/unit/shell_host read-phase resets and split-write scene | host bridge of 89c22e2 | 7 of 145 failed: 6 of 18 cases broken at each reset length, tag 0x77 answered, SCRATCH not written |
| tb/unit/shell_rf startup.deskew_idle, reset_core.deskew_idle; tb/top deskew_idle_*, core_reset_deskew_idle_* | deskew.sv with the measurement flag reset to 1 (line 309), in a worktree of cf83079 | shell_rf 2 of 122 failed (STATUS A 00000005, ERRORS saturated in every lane); tb/top full adv_primary and gap 5 failed each, reset_core and resets 10 each, export adv_primary 5 and reset_core 10. The same fault passes shell_rf of 2eb2c17 (120/0) |
| tb/top host_stop_phases and the bridge model's read-strobe rules | clock_gen, shell and host_bridge of c7c73e4, testbench of abcb8af, in a worktree | full build 4 of 185 failed: bridge_protocol (2 violations, first ft_rd_n low after an edge with ft_oe_n high), response_stray and prelock_data_not_command (3 responses with tag 0x77), prelock_downstream_words (233 words read, 230 given) |

```
pinplan: adc_a_data[0]: W1 is PIO B, not the true side of a pair
pinplan: adc_a_data[4]: A2 is in bank 0, plan says 6
hold: 1 endpoints, worst bound -0.145 ns at b.DI (net n); clock-to-Q 0.328 ns, hold 0.323 ns, skew 0.20 ns assumed
%Warning-WIDTHTRUNC: rtl/top/hb_core.sv:35:21: Operator ASSIGNW expects 8 bits on the Assign RHS, but Assign RHS's CONST '9'h1' generates 9 bits.
```

The hold check is a bound, not a path analysis: nextpnr-ecp5 reports setup only, so flow/hold.py
takes the smallest clock-to-output among the register cell types of the routed design (0.281 ns
with I/O-cell registers, 0.328 ns without) plus the smallest routed delay into each same-clock
endpoint, against the largest hold time in the speed-8 database (0.323 ns, DP16KD WEB) and an
assumed global clock skew of 0.20 ns. The inputs bounded are those with a setup-hold entry in
the database for the endpoint's packed cell type (Verification Plan, Hold bound). The skew
figure is assumed, not measured.

## Planted faults

CI (`.ci/run`, empty HOME) passed on a clean clone of commit b9620f9 (the RTL of 7fcb3cc) from
11:56 to 12:36 UTC at a load of about 22: 672 unit checks, 2,915 top-level checks in the CI
list, and 16 of 18 planted faults caught, 2 equivalent, no listed miss. Rows 12 and 14 are
caught since tb/unit/shell_host gained short and long records and register stubs that return
nonzero data with write acknowledges and errors. Rows 17 and 18 were drawn (seeds 25 and 26)
from the lines of the combiner's registered choice and the recovery engine's new search rule.
The rows below 17 keep the results of the earlier run described next. Rows 19 and 20 were
drawn with seed 20261223 from the key store and shell_host, which the shell and key store
changes after 7fcb3cc touched. Each mutant was made by hand in a `git archive` copy and run
with its unit testbench. Row 20 was missed by shell_host's check that ctrl_ticks moved by more
than 100, which a counter running backwards also passes, so the testbench now counts 1,000
clk_ctrl cycles and expects exactly that step. CI on a clean clone of commit 8615b9a (19:23 to
19:40 UTC, empty HOME) then caught 18 of the 20 rows, with 2 equivalent and no listed miss. Row 17's
line was rewritten with the combiner's expiry rule, and the row follows the new line. CI on a
clean clone of commit 0c5f0a1 (17:23 to 17:43 UTC on 24 December 2026, empty HOME, 1,226 s at
a load of 12 to 17) caught the same 18 rows, with 2 equivalent and no listed miss.

flow/mutate.py draws each row's line at random from the files it is given and applies one
operator of its fixed list in a copy of the tracked files. Every check named by a row is first
run on an unmodified copy, and a row counts as caught only when that run passed and the
mutant's run failed. Rows 4 and up were drawn with `mutate.py draw --seed 23 --count 1 --lpf 0
--files <unit files>`, one unit at a time, and the two equivalent rows were replaced with seed
24. The following table gives the run of `python3 flow/mutate.py run --work-dir <scratch>` on
a working tree of commit 92d376f that also held uncommitted RTL changes of other work, with the
table of this record.

| Row | Unit                      | Fault                                                    | Result                                      |
|-----|---------------------------|----------------------------------------------------------|---------------------------------------------|
| 1   | constraints               | LVCMOS25 for LVDS on adc_a_data[1]                       | caught, pinplan                             |
| 2   | SDRAM ring                | staging write pointer stepped backwards                  | caught, shell_host 9 failed                 |
| 3   | follower                  | central retransmit test inverted                         | caught, follower 29 failed                  |
| 4   | capture and deskew        | phase move test inverted (deskew.sv)                     | caught, shell_rf watchdog, simulation hangs |
| 5   | channelizer               | DFT fetch valid during reset                             | equivalent, not run                         |
| 6   | demodulator               | search amplitude step subtracted                         | caught, demod 3 failed                      |
| 7   | combiner                  | B read address moved during A copies                     | equivalent, not run                         |
| 8   | follower recovery engine  | engine index starts at 2 instead of 1                    | caught, follower 4 failed                   |
| 9   | ccm (aes128.sv)           | key cache hit on a repeated launch alone                 | caught, ccm 13 failed                       |
| 10  | l2cap                     | bit 12 set in the offset after a pool refusal            | caught, l2cap 1 failed (export pool)        |
| 11  | trigger engine            | match count stepped by 2                                 | caught, trigger 1 failed (chain)            |
| 12  | record builder            | padding words of an ended source set to 1                | caught, shell_host 4 failed (CI of b9620f9) |
| 13  | host bridge               | command read without data or buffer room                 | caught, shell_host 38 failed                |
| 14  | register bus master       | read data returned for a write or an error               | caught, shell_host 4 failed (CI of b9620f9) |
| 15  | channelizer               | DFT partial sum subtracted                               | caught, channelizer 33 failed               |
| 16  | combiner                  | copy queue count decremented on admit                    | caught, combiner 17 failed                  |
| 17  | combiner                  | kept-copy choice registered with an OR for an AND        | caught, combiner 5 failed (CI of b9620f9)   |
| 18  | follower recovery engine  | search decision with an OR for an AND                    | caught, follower 15 failed (CI of b9620f9)  |
| 19  | key store                 | LTK pair flag taken for IRK commands                     | caught, ccm 4 failed (CI of 8615b9a)        |
| 20  | shell host side           | ctrl_ticks counted down                                  | caught, shell_host 1 failed (CI of 8615b9a) |

```
mutate 4: caught by flow/run_units.py shell_rf (ne-to-eq at rtl/shell/deskew.sv:250)
    unit shell_rf: 10 passed, 1 failed, 195 s
mutate 12: listed miss, not caught by flow/run_units.py shell_host (const-plus-one at rtl/shell/record_builder.sv:183)
mutants: 12 passed, 0 failed, 2 listed misses
```

The run took 9 min 12 s of wall time (32 min 55 s of CPU) with four checks side by side, on a
15-core machine that other jobs kept at a load of 19 to 25. The three rows before took 3 min
20 s (5 min 10 s of CPU), one at a time, at a load of 2 to 7. The follower testbench is the
longest check (216 to 264 s in each of its three runs).

Rows 5 and 7 are equivalent. In row 5 the extra fetches come only in reset and the clock
after it, with stage_ready held low, and every row load rewrites columns 0 to 10 before the
next stage_ready. In row 7 B's read address also moves while A is copied, but B's data is taken
only when the tag selects B, and a read has no side effect.

Rows 12 and 14 are real faults that the unit testbench misses, and they stay listed with the
status missed. A listed miss is run every time and fails the run once it is caught. Row 12
needs a source that ends its record before the length in its header, which the record builder
pads with zero words. Row 14 needs a register stub that returns nonzero data with a write
acknowledge or an error, because the Interface Description makes the response data zero for
both. tb/unit/shell_host does neither. Whether the short top-level list catches them was not
run. Row 4 is caught only by the testbench's watchdog, so the first failing check names no
deskew figure.

The rows were run again by CI on a clean clone of the release commit 45b5a7b (`make test`,
03:05 to 03:36 UTC on 23 December 2026). The size fixes left every row's line in place, and the
result is the same: 12 caught, 2 equivalent, 2 listed misses. Rows 3 and 8 (follower), 9 (ccm)
and 16 (combiner) were each caught by their unit testbench as before.

```
mutate 3: caught by flow/run_units.py follower (eq-to-ne at rtl/follower/follower.sv:1152)
mutate 16: caught by flow/run_units.py combiner (plus-to-minus at rtl/front/combiner.sv:505)
mutants: 12 passed, 0 failed, 2 listed misses
```

Row 21 was chosen, not drawn: the reset value of the measurement flag in deskew.sv, which no
check read before the deskew idle checks of commit cf83079. flow/mutate.py gained the operator
zero-to-one for it. `python3 flow/mutate.py run --work-dir <scratch>` on a working tree of
cf83079 with the new row (15:04 to 15:10 UTC on 26 December 2026, four checks side by side)
caught 19 rows, with 2 equivalent and no listed miss. The verification plan's table of planted
faults gives the rows as this run found them.

```
mutate 21: caught by flow/run_units.py shell_rf (zero-to-one at rtl/shell/deskew.sv:309)
    unit shell_rf: 120 passed, 2 failed, 57 s
mutants: 19 passed, 0 failed, 0 listed misses
```
