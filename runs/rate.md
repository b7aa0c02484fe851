# Record path rate and host stall

Run: `make rate-runs` (tb/rate/run.sh), Verilator 5.046 with `--timing -O3` and the C++
compiled at -O2, no tracing. The two runs are built once and run side by side, one core each.
The figures of section 3 come from the run started at 20:43 UTC on 2026-12-21 on commit
207dbdf with the shell changes then in the working tree (SDRAM and bridge registers in the I/O
cells). Both runs passed and `make rate-runs` exited with status 0.

## 1. Testbench

The run instantiates shell_host whole, with the ring at its full size of 8,388,608 words
(`RING_LOG2` 23) and the default value of every controller parameter. The SDRAM and the bridge
chip are the unit testbench's models (tb/unit/shell_host/sdram_model.sv and bridge_model.sv),
used unchanged. The SDRAM model holds the whole 32 MB and checks every command against the
device timing and the refresh debt. The bridge model takes an upstream word whenever TXE_N is
low and lets the host empty its 64-word buffer at one word per 100 MHz cycle, or not at all
while it is stalled. The clocks are fixed at 88 MHz (clk_core, 11.364 ns), 125 MHz, 100 MHz
and 25 MHz.

A generator in clk_core offers records on the record builder's own ports at 98.935 Mb/s in
two streams. The first carries 98.5 Mb/s of packet traffic. Seven PACKET records, each given
through `pkt_desc` and `pay_word`, are followed by one L2CAP_SDU of 262 words on `core_rec`,
the longest record of the full design. The PACKET lengths are drawn from 0 to 255 bytes, so
the records run from 8 to 71 words. The second stream is 800 CONN_STATS records a second on
`core_rec`, 17 words each (0.435 Mb/s), which is the follower's output at the shortest
STATS_PERIOD of 16 with 96 connections at a 7.5 ms interval. Every record carries the header
layout of the Interface Description and a body that is a hash of index and word position.
The packet stream has a timestamp of 2,048 samples times its index. CONN_STATS are numbered
apart, with their index in the same place and 0x0B in the low eleven timestamp bits, so a
CONN_STATS record whose type is corrupted is never taken for a packet. Each stream starts a
record once its own credit is not negative, and a CONN_STATS record goes first when both are
due. The packet credit earns 98.5 Mb/s times the clk_core period each cycle and starts one
longest record short. The split keeps the total within 0.1 Mb/s of the 99 Mb/s of the earlier
runs, so their peak fill and catch-up figures stay comparable, and leaves the same margin
under the 100 Mb/s budget. The CONN_STATS rate is set with `+stats_per_s` (800 by default,
0 for none).

The host side recomputes every record from the index in its timestamp, so nothing offered is
stored. A jump in either index counts the records between as lost, and every word is compared
with the recomputed one. The run passes when the total offered rate lies between 95 and
100 Mb/s, every offered record of both streams arrives whole and in order, no RING_DROP
arrives and neither drop counter moves, the ring keeps room for a 262-word record, and neither
model reports an error. The stall run also needs a stall of at least 2.5 s. `run.sh` fails
when a log lacks its summary line or any of its figures, among them the CONN_STATS count and
rate and the packet rate beside them.

## 2. Runs

The following table lists the two runs.

| Run   | Load                                         | Host                                             |
|-------|----------------------------------------------|--------------------------------------------------|
| short | 99 Mb/s for 1,000 ms                         | reads throughout                                 |
| stall | 99 Mb/s from 0 ms until 2 ms after catch-up  | stalled from 1 ms for 2,600 ms, then reads again |

Catch-up is taken as the first time the ring holds no more than 1,024 words after the stall.

## 3. Results

The following table gives the figures of both runs.

| Figure                                   | short              | stall              |
|------------------------------------------|--------------------|--------------------|
| simulated time                           | 1,000.204 ms       | 2,869.152 ms       |
| records offered and received             | 45,964             | 132,023            |
| L2CAP_SDU records among them             | 5,745              | 16,502             |
| offered rate                             | 98.989 Mb/s        | 98.994 Mb/s        |
| written to the ring                      | 98.989 Mb/s        | 98.994 Mb/s        |
| read by the host                         | 98.988 Mb/s        | 98.994 Mb/s        |
| ring peak fill                           | 262 words          | 8,043,030 words    |
| host stall                               |                    | 2,600.000 ms       |
| catch-up time                            |                    | 265.950 ms         |
| host read rate in catch-up               |                    | 1,066.667 Mb/s     |
| records lost, words differing, RING_DROP | 0, 0, 0            | 0, 0, 0            |
| SDRAM model checks, errors               | 298,283,611, 0     | 854,593,009, 0     |
| bridge model checks, errors              | 112,394,025, 0     | 322,416,397, 0     |
| checks                                   | 8 passed, 0 failed | 9 passed, 0 failed |
| wall time                                | 1,014 s            | 2,662 s            |

The rates are taken over the whole load, so the stall run's host figure includes the stall and
the catch-up. The stall run ends as follows.

    [2601202319000] host reading again, ring fill 8043030 words
    [2867152319000] caught up after 265.9 ms
    FIGURE peak fill in stall          8043030 words, 95.9 % of the ring
    FIGURE catch-up time               265.950 ms
    FIGURE catch-up read rate         1066.667 Mb/s
    9 passed, 0 failed

The figures agree with the budget of the Design Specification. At the offered rate a stall of
2,600 ms writes 2.6 s x 98.99 Mb/s / 32 = 8.04 million words, which is 96% of the ring, and
the ring covers 8,388,608 x 32 / 98.99 Mb/s = 2.71 s at this load. After the stall the host
reads at the bridge's limit of one word every three cycles (1.067 Gb/s), so the backlog drains
at 1.067 - 0.099 = 0.968 Gb/s and takes 8.04 million x 32 / 0.968 Gb/s = 266 ms. In the short
run the ring never holds more than one record, because the host reads ten times faster than
the load.

## 4. Earlier runs

The same runs were made three times before. The first was on the shell whose SDRAM and bridge
registers were still fabric flip-flops. The second was on the new shell with an earlier
testbench, whose pacing rounded the credit up and so offered 99.08 Mb/s for a set 99 Mb/s.
The third had the final testbench, and io_input was then rewritten without changing its
function (its flags are never reset), so the run was repeated. The following table compares
them with the final run.

| Figure              | fabric, 19:17        | I/O cells, 19:19   | I/O cells, 20:07   | I/O cells, 20:43   |
|---------------------|----------------------|--------------------|--------------------|--------------------|
| short run           | stopped              | 8 passed, 0 failed | 8 passed, 0 failed | 8 passed, 0 failed |
| offered rate, short | 99.085 Mb/s (200 ms) | 99.077 Mb/s        | 98.989 Mb/s        | 98.989 Mb/s        |
| stall run           | 9 passed, 0 failed   | 9 passed, 0 failed | 9 passed, 0 failed | 9 passed, 0 failed |
| peak fill in stall  | 8,050,164 words      | 8,050,164 words    | 8,043,030 words    | 8,043,030 words    |
| catch-up time       | 266.210 ms           | 266.210 ms         | 265.950 ms         | 265.950 ms         |
| stall run wall time | 2,820 s              | 3,831 s            | 3,319 s            | 2,662 s            |

The short run on the old shell was stopped when the shell changed, and `make rate-runs`
failed on it with "short: no summary". An earlier 200 ms run on that shell passed. The
I/O-cell registers change no figure, because the record path only gains a cycle of latency at
the pins.

## 5. Why a shell-level run

A host stall acts only behind the record builder. The builder back-pressures its inputs only
while it writes a record at one word per cycle, and the merge empties the crossing buffer into
the ring whatever the host does, so the core upstream sees the same path with or without a
stall. Everything that absorbs the stall (builder, crossing buffer, merge, ring, SDRAM
controller, host crossing and bridge) is inside shell_host, which is simulated whole. The core
as built writes at most 44.5 Mb/s, below this load. A top-level run would add both front
ends at 88 MS/s for 2.9 s of simulated time without loading the record path any harder.

## 6. Bad inputs

Each check was seen to fail on a bad input, with the final testbench. The following table
gives the plants, each run through `make rate-runs` with the variables shown and its own
`BUILD_DIR` under build/rate/plants.

| Plant                                 | Variables                                                                  | Outcome                                                                |
|---------------------------------------|----------------------------------------------------------------------------|------------------------------------------------------------------------|
| record 100 counted but never sent     | `RATE_ONLY_SHORT=1 RATE_SHORT="+load_ms=10 +plant_drop=100"`               | "records 100 to 100 lost", 6 passed, 2 failed                          |
| bit 0 of received word 5,010 inverted | `RATE_ONLY_SHORT=1 RATE_SHORT="+load_ms=10 +plant_flip=5010"`              | "277b401e, expected 277b401f (record 77, word 11)", 7 passed, 1 failed |
| stall run given no stall              | `RATE_SHORT=+load_ms=2 RATE_STALL=+load_ms=5`                              | "missing figures: host stall,peak fill in stall,catch-up time"         |
| ring cut to 16,384 words, 10 ms stall | `RATE_VFLAGS=-GRING_LOG2=14 RATE_SHORT=+load_ms=2 RATE_STALL=+stall_ms=10` | RING_DROP received, 216 records lost, 4 passed, 5 failed               |

`make rate-runs` exited with status 2 in every case.

## 7. Run time

A first 10 ms run took 9 s (1.13 ms of simulated time a second), which set the plan of one
second of load for the short run and a 2.6 s stall. On the shared machine the rate fell to
between 0.75 and 1.11 ms a second, so the stall run took 44 to 64 minutes. The stall run needs
774 MB, most of it in the SDRAM model's sparse memory.

## 8. Not checked

- Gap records from clk_ctrl and register responses are not offered, so the merge's clk_ctrl
  priority and the bridge's response interleaving are not exercised under load.
- No record is dropped at full size, so the builder's and the merge's drop paths are seen only
  in the 16,384-word plant.
- The clocks do not drift, no domain is reset during the runs, and the bridge model never
  pulses TXE_N.
- Record bodies are hashes, not demodulated PDUs or reassembled SDUs, and the real producers
  (core_records, follower, l2cap) are replaced by the generator.
- The load is 99 Mb/s and the stall 2.6 s. The 2.68 s that the Design Specification gives at
  100 Mb/s is not probed to its limit.
- Verilator is two-state, and the I/O-cell primitives are zero-delay models, so the pin timing
  rests on the SDRAM model's fixed data window.

## 9. Run on the release RTL

`make rate-runs` was run again from a `git archive` copy of commit 45b5a7b, whose shell RTL is
that of the release, 03:06 to 04:14 UTC on 23 December 2026, beside the place-and-route run and
the full-length simulations (load 20 to 40 on 15 cores). Both runs passed with every figure of
section 3 unchanged: the short run offered 98.989 Mb/s, 45,964 records, all received in order
and word for word, peak fill 262 words; the stall run offered 98.994 Mb/s with a 2,600 ms stall,
peak fill 8,043,030 words (95.9% of the ring), catch-up 265.950 ms, no record lost and no
RING_DROP. The SDRAM model found 0 errors in 298,283,611 and 854,593,009 checks, the bridge model
0 in 112,394,025 and 322,416,397. The wall times were 1,831 s and 4,072 s.

    FIGURE peak fill in stall          8043030 words, 95.9 % of the ring
    FIGURE catch-up time               265.950 ms
    PASS no record lost (0 lost, next index 132023)
    rate runs passed

## 10. Run with CONN_STATS, commit 7fcb3cc

`RATE_BUILD=... sh tb/rate/run.sh` was run from a `git archive` copy of commit 7fcb3cc (the
reworked shell and the CONN_STATS stream of section 1) from 12:56 to 13:41 UTC on 23 December
2026, beside place-and-route and simulations. Both runs passed. 800 CONN_STATS records a
second, the rate of the shortest STATS_PERIOD with 96 connections, crossed whole and in order
beside 98.467 Mb/s of packet traffic, and the offered total of 98.902 Mb/s stayed under the
record budget of 100 Mb/s. The wall times were 916 s and 2,681 s.

    FIGURE CONN_STATS records             2295 offered, 2295 received
    FIGURE offered rate                 98.902 Mb/s
    FIGURE peak fill in stall          8035487 words, 95.8 % of the ring
    FIGURE catch-up time               265.670 ms
    PASS CONN_STATS whole and in order (2295 offered, 2295 received, 0 lost, 0 words differ)
    PASS no record lost (0 lost, next index 131312)
    rate runs passed

The shell of commit 0fe7ef2 (register slices ahead of the merge) was not run here.

## 11. Run on commit f95a7ff

`make rate-runs` was run from a `git archive` copy of commit f95a7ff, whose shell is that of
a2bdd7f (crossings that keep whole records over a clk_sdram reset, the take registered before
the crossings), from 22:11 to 23:06 UTC on 24 December 2026, beside place-and-route, the
coverage run and the gate-level compile. Both runs passed with the figures of section 10. The
wall times were 1,134 s and 3,262 s.

    FIGURE records offered              133607
    FIGURE records received             133607
    FIGURE offered rate                 98.902 Mb/s
    FIGURE peak fill in stall          8035487 words, 95.8 % of the ring
    FIGURE catch-up time               265.670 ms
    PASS no record lost (0 lost, next index 131312)
    PASS SDRAM model: 0 errors in 854394137 checks
    PASS bridge model: 0 errors in 322351869 checks
    rate runs passed

## 12. Run on commit 0ee1a7c

`make rate-runs` was run from a `git archive` copy of commit 0ee1a7c, whose bridge resets
through its own link reset and whose crossings into clk_host keep the words the chip has not
taken, from 08:33 to 09:20 UTC on 25 December 2026, beside the coverage run's last case and
CI. Both runs passed with the figures of section 10. The wall times were 846 s and 2,459 s.

    FIGURE records offered              133607
    FIGURE records received             133607
    FIGURE offered rate                 98.902 Mb/s
    FIGURE peak fill in stall          8035487 words, 95.8 % of the ring
    FIGURE catch-up time               265.670 ms
    PASS no record lost (0 lost, next index 131312)
    PASS SDRAM model: 0 errors in 854394137 checks
    PASS bridge model: 0 errors in 322351869 checks
    rate runs passed

## 13. Run on commit 6f14575

`make rate-runs` was run from a `git archive` copy of commit 6f14575 (RTL of 23ac0f1, the
parser's write command kept through a clk_host reset), from 23:57 UTC on 25 December to 00:17
UTC on 26 December 2026, beside the full top-level list and the full-length runs. Both runs
passed with the figures of section 10. The wall times were 402 s and 1,185 s.

    FIGURE records offered              133607
    FIGURE records received             133607
    FIGURE offered rate                 98.902 Mb/s
    FIGURE peak fill in stall          8035487 words, 95.8 % of the ring
    FIGURE catch-up time               265.670 ms
    PASS no record lost (0 lost, next index 131312)
    PASS SDRAM model: 0 errors in 854394137 checks
    PASS bridge model: 0 errors in 322351869 checks
    rate runs passed
