# Bridge clock stops before the PLL locks

## Cause

clk_host was CLKOP of the bridge PLL and reached the bridge without a gate. When ft_clk stopped
and returned, the PLL model gave one extra cycle per reference period until LOCK (64 reference
edges), and the bridge sequencer ran on those edges with its strobes as they were at the stop.
It read a waiting data word a second time and passed it to the parser as a command. rst_host and
the bridge's own reset came only after some of those edges. With the extra pre-lock cycle taken
out of the PLL model the same input passed, so the parser's split write was not at fault.

## Fix

clk_host passes a DCCA (u_gate_host) whose CE falls with LOCK and rises through a three-stage
chain in clk_ctrl once the clock monitor reports clk_host good. ft_wr_n and ft_rd_n are preset
high while the gate is closed, and the preset ends one clk_ctrl tick before the gate opens.
ft_oe_n keeps its level. A check cycle whose strobe was set at the last edge before the stop
counts as a refusal in the first cycle after the gate opens. The clock-loss request of clk_host
is held until rst_host is seen in clk_ctrl, because the gate opens only after the clock is good
and the request would otherwise end before the first edge.

## Runs

host_stop_phases stops ft_clk 0, 1, 2 and 3 rising edges after the edge at which the chip gave
the command word 0x805A0008 (SCRATCH write, tag 0x5A), with SCRATCH at 0x30303031 before each
stop and the data word 0x40770000 reaching the chip 5 us into the 10 us stop.

| Case, build                  | c7c73e4 RTL (testbench of abcb8af) | abcb8af       |
|------------------------------|------------------------------------|---------------|
| host_stop_phases, full       | 181 passed, 4 failed               | 185 passed, 0 failed |
| host_stop_phases, export     | not run                            | 185 passed, 0 failed |
| host_prelock_write, full     | 168 passed, 5 failed               | 173 passed, 0 failed |
| host_prelock_record, full    | 168 passed, 8 failed               | 174 passed, 0 failed with the reference of e7944e2 |
| host_split_write, both       | full build passed in the CI list   | 149 passed, 0 failed |
| host_clock_stop, both        | full build passed in the CI list   | 372 passed, 0 failed |

```
MISMATCH check bridge_protocol: 2 violations, first 620637216 ps: ft_rd_n low after an edge with ft_oe_n high
MISMATCH check response_stray: 3 REG_RESPONSE records that no command of the host waits for, first tag 77 address 0000
MISMATCH check prelock_downstream_words: the bridge read 233 downstream words, the chip gave 230
```

On the gated clock, host_split_write first failed split_stop_between: the data word, sent 3 us
after ft_clk returned, was read 20 ns after the clk_host reset began, because the gate now opens
about 3.4 us after the return. The testbench sends the data word after that reset ends, which is
what the case means to test, and the case passes.

Of host_prelock_record's 8 listed checks, one was not the bridge's: an advertising packet on
channel 35 ends 88 samples before the file end, and its last bits reach the demodulator only
after it, on the zero samples that the testbench feeds. The reference stopped at the file end.
It now runs the same zero tail (commit e7944e2).

The shell alone in its pin harness (flow/shell_alone.py, abcb8af's RTL) met every clock:

```
seed           clk_core            clk_rxb          clk_sdram           clk_host           clk_ctrl
   1   127.31/117.00 ok   233.43/117.00 ok   171.82/166.50 ok   145.90/133.01 ok   108.81/ 33.30 ok
   2   124.78/117.00 ok   291.72/117.00 ok   171.73/166.50 ok   146.91/133.01 ok   117.95/ 33.30 ok
   3   124.89/117.00 ok   234.74/117.00 ok   173.46/166.50 ok   152.70/133.01 ok   118.58/ 33.30 ok
   4   132.78/117.00 ok   311.62/117.00 ok   174.79/166.50 ok   146.82/133.01 ok   109.13/ 33.30 ok
```

## Not covered

The sequencer cannot tell the edges of a VCO that runs on after ft_clk stops from those of
ft_clk. The rule holds for a PLL that stops its output with its reference, or drops LOCK before
its next edge, as the simulation model does. The behaviour of the device's PLL without a
reference was not measured.
