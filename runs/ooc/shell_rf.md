# Shell RF side and whole shell, in a pin harness

Run: a pin harness around `shell` synthesized with `synth_ecp5 -nowidelut -abc9`, placed with
nextpnr-ecp5 `--85k --package CABGA554 --speed 8 --placer static` on seeds 1 and 2, each clock
constrained a third above its frequency (117, 117, 166.5, 133 and 33.3 MHz).

| Run                              | clk_core        | clk_rxb   | clk_ctrl | clk_sdram | clk_host  |
|----------------------------------|-----------------|-----------|----------|-----------|-----------|
| RF side alone (register-only host stub) | 163 / 157 MHz | 309 / 320 | 118 / 124 | -        | -         |
| Whole shell                      | 115.35 / 120.06 | 349 / 337 | 91 / 95  | 157 / 151 | 180 / 179 |

```
ERROR: Max frequency for clock '$glbnet$u_shell.clk_sdram': 157.43 MHz (FAIL at 166.50 MHz)
ERROR: Max frequency for clock                  'clk_core': 115.35 MHz (FAIL at 117.00 MHz)
Info: Max frequency for clock  '$glbnet$u_shell.clk_host': 179.99 MHz (PASS at 133.01 MHz)
Info: 	        TRELLIS_COMB:    8222/  83640     9%
```

The RF side meets every margin on its own. In the whole shell the clk_core miss on seed 1 lies in
the record builder, and clk_sdram reaches 151 to 157 MHz against the 166.5 MHz margin target (125 MHz
nominal). Both are carried to the host side's next iteration. The whole shell takes 8,222 LUT4 and
3 EBR; capture and deskew take about 675 LUT4 per receiver.

## Whole shell with the reworked host side

Run: `python3 flow/shell_alone.py` on commit 92d376f with uncommitted changes in rtl/shell
(gap_control.sv only, sha256 3a5acd4b0c714a95d7b34e62019a914f7d2551598d46f957e7ad29c65e9800e1).
The sha256 sums of the 32 rtl/shell files, one a line in file-name order, hash to
812fc6e8ec3157bb. The harness is hb_top unchanged, with the register stub of
flow/shell_alone_core.sv as hb_core. The shell netlist comes from flow/synth_shell.tcl and is
linked by flow/link.tcl as in the build. Every port is at its pin with its I/O standard from
constraints/hb_top.lpf, and the four input clocks are raised a third (117, 117, 33.3 and 133 MHz,
which gives 166.5 MHz on clk_sdram). nextpnr-ecp5 ran on seeds 1 to 4 side by side with the shell
placed freely. The run exits 1.

The achieved frequencies in MHz are listed in the following table, beside the earlier whole-shell
run of this record.

| Clock (target MHz) | Earlier, seeds 1 / 2 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds met |
|--------------------|----------------------|--------|--------|--------|--------|-----------|
| clk_core (117)     | 115.35 / 120.06      | 125.57 | 119.60 | 119.56 | 119.86 | 4 of 4    |
| clk_rxb (117)      | 349 / 337            | 242.66 | 304.97 | 244.08 | 274.20 | 4 of 4    |
| clk_sdram (166.5)  | 157 / 151            | 160.10 | 164.58 | 157.48 | 157.60 | 0 of 4    |
| clk_host (133)     | 180 / 179            | 100.50 | 105.98 | 112.92 | 109.89 | 0 of 4    |
| clk_ctrl (33.3)    | 91 / 95              | 107.23 | 106.59 | 114.27 | 114.25 | 4 of 4    |

```
ERROR: Max frequency for clock       '$glbnet$u_shell.clk_sdram': 160.10 MHz (FAIL at 166.50 MHz)
ERROR: Max frequency for clock        '$glbnet$u_shell.clk_host': 100.50 MHz (FAIL at 133.01 MHz)
Info: Max frequency for clock                        'clk_core': 125.57 MHz (PASS at 117.00 MHz)
seed 1 clk_host: u_shell.u_shell_host.bridge.state_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q -> u_shell.u_shell_host.ft_be_pins.g_bit[1].u_buffer$IOL, 7 logic cells, logic 1.76 ns, routing 8.2 ns
```

The limiting path of each missed clock is given in the following table. Logic includes the
clock-to-output and setup times.

| Seed | Clock     | Source                   | Sink                                 | Logic ns | Routing ns |
|------|-----------|--------------------------|--------------------------------------|----------|------------|
| 1    | clk_host  | bridge state             | ft_be[1] output register (IOLOGIC)   | 1.76     | 8.20       |
| 2    | clk_host  | bridge state             | ft_be[1] output register (IOLOGIC)   | 1.76     | 7.68       |
| 3    | clk_host  | bridge state             | ft_data[2] output register (IOLOGIC) | 1.76     | 7.10       |
| 4    | clk_host  | bridge state             | ft_be[0] output register (IOLOGIC)   | 1.76     | 7.34       |
| 1    | clk_sdram | ring controller state    | ring controller ready (carry chain)  | 1.91     | 4.34       |
| 2    | clk_sdram | rst_sdram                | host_buffer free count               | 2.20     | 3.88       |
| 3    | clk_sdram | rst_sdram                | host_buffer free count               | 2.25     | 4.10       |
| 4    | clk_sdram | core_buffer output_valid | ctrl_buffer read pointer             | 1.48     | 4.87       |

clk_core now meets its margin on every seed, so the record builder miss of the earlier run is
gone. The host side misses instead. On clk_host the bridge decides its next state from its own
state, the TXE# and RXF# flag registers, the response or ring select and wr_n_next, and the
result goes straight to the data and byte-enable output registers, which sit in the I/O cells.
Seven LUTs and the hop to the pads of banks 0 and 7 take 8.9 to 10.0 ns, so clk_host keeps only
0.5% over its 100 MHz on seed 1. On clk_sdram the paths are a carry-chain compare in the ring
controller, the rst_sdram fan-out into the host buffer's free count and, on seed 4, the control
buffer's read pointer. They reach 157 to 165 MHz, clear of 125 MHz but short of the margin.

The same sources with the nominal clocks in a scratch copy of the script (88, 88, 25 and 100 MHz)
gave the same figures on every seed and exited 0. The script was also seen to fail with clk_host
raised to 250 MHz, on an LPF without the pin of ft_gpio[1], and on a copy of the reports with the
fmax section of one seed and clk_ctrl of another removed. Not checked in this run: hold, the
routed clock crossings, the committed shell placement and the interface budgets. The stub drives
build_code from flip-flops, where the core drives a constant, and adds 105 LUT4 and 669
flip-flops. The run placed 8,786 TRELLIS_COMB, 7,112 TRELLIS_FF and 3 DP16KD.
