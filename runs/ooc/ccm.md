# ccm, out of context

The unit ccm (48 slots) was synthesized alone with `synth_ecp5 -nowidelut -abc9` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 117 --placer
static` by `python3 flow/ooc.py --out-dir build/ccm/ooc_<run> --seeds 1 2 --jobs 2 ccm`, on
2026-12-21 on the working tree before commit. Each run fixed the limiting path of the run before
it. The target of 117 MHz is not met: the best run reaches 106.96 and 114.64 MHz.

| Run | Change                                                                    | LUT4   | EBR | Seed 1     | Seed 2     |
|-----|---------------------------------------------------------------------------|--------|-----|------------|------------|
| a   | first complete unit, S-boxes in logic, a round a clock                    | 16,814 | 13  | stopped    | stopped    |
| b   | S-boxes in block RAM, a round a clock                                     | 10,582 | 27  | stopped    | stopped    |
| c   | held entries scanned one a clock, key cache by owner, byte masks in regs  | 10,038 | 27  | 83.72 MHz  | 86.17 MHz  |
| d   | held-buffer state and direction counters registered before use           | 10,065 | 27  | 85.02 MHz  | 92.23 MHz  |
| e   | held entry fields registered, search set-up a clock later                 | 9,618  | 33  | 86.53 MHz  | 81.07 MHz  |
| f   | direction counters kept in distributed RAM                                | 10,122 | 27  | 100.90 MHz | 102.09 MHz |
| g   | S-boxes in logic again, a round a clock                                   | 16,070 | 17  | 96.53 MHz  | 84.98 MHz  |
| h   | S-boxes in block RAM with output registers, a round every other clock    | 10,023 | 27  | 110.14 MHz | 99.83 MHz  |
| i   | AES done registered once more on its way to the two sequencers            | 9,943  | 27  | 110.73 MHz | 113.51 MHz |
| j   | key store and bank reads registered twice, LTK tag compare registered     | 10,051 | 27  | 106.96 MHz | 114.64 MHz |

LUT4 is the synthesis count. Runs a and b were stopped during placement, because the placer's
estimate (35 MHz in run b) already showed a 36-step chain in the held-buffer scan. Run e put the
direction counters into block RAM, whose 4.26 ns clock-to-output then led the path. Run f showed
the same delay in the S-box loop:

    clk-to-q  4.26  4.26 Source u_aes.g_key_sbox[1].u_sbox.table_rom.0.0.DOB3
    5.36 ns logic, 4.55 ns routing

S-boxes in logic (run g) removed that delay but added 6,000 LUTs, and the round then spread so
far that routing took 8.35 ns of a 10.37 ns path. Run h therefore keeps the block RAMs, takes
their output registers and spends two clocks a round. A block takes 21 clocks instead of 11, and a
251-byte PDU 809 clocks instead of about 400 (15% of the clock at the design's peak load).

## Final netlist (run j)

| Cells      | Count  | Estimate |
|------------|--------|----------|
| LUT4       | 10,051 | 6,500    |
| CCU2C      | 808    | \-       |
| DPR16X4    | 313    | \-       |
| FF         | 8,672  | \-       |
| DP16KD     | 27     | 10       |
| MULT18X18D | 0      | 0        |

nextpnr counts 14,175 TRELLIS_COMB, which includes the carry chains and the distributed RAM. The
27 block RAMs are the input FIFO (4), the packet banks (3), the S-boxes (10), the key store (2),
the slot context (3) and the search's held buffer and plaintext (5). The estimate of 10 RAMs did
not foresee the S-boxes in block RAM or the 2,048-word input FIFO that the review added (R-7).

The limiting paths of run j:

    seed 1: desc -> ltk_match -> flags       1.94 ns logic, 7.41 ns routing (9.35 ns)
    seed 2: fifo_mem DOB5 -> unload_pay      4.98 ns logic, 3.74 ns routing (8.72 ns)

Both are foreground and input paths that end in registers with many enables. What remains is to
register the FIFO's last-word flag once more after the RAM and to split the foreground's decision
logic, whose routing now dominates. Neither was run.
