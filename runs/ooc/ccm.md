# ccm, out of context

The unit ccm (48 slots) was synthesized alone with `synth_ecp5 -nowidelut -abc9` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 117 --placer
static` by `python3 flow/ooc.py --out-dir build/ccm/ooc_<run> --seeds 1 2 --jobs 2 ccm` (runs a
to j) and `python3 flow/ooc.py --out-dir build/ccm2/ooc_<run> --seeds 1 2 --jobs 2 ccm` (runs k
to r, run r into build/ccm2/ooc), on 2026-12-21 on the working tree before commit. Runs o and p
placed one seed each. Each run fixed the limiting path of the run before it. Runs n and r meet
the target of 117 MHz on both seeds, run r with the AES core at a round a clock.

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
| k   | slot lookups a clock ahead, FIFO word registered after the RAM            | 10,077 | 27  | 109.43 MHz | 110.49 MHz |
| l   | screen sizes and search bound registered, scans keep the best stamp       | 10,054 | 27  | 108.57 MHz | 109.37 MHz |
| m   | direction counter tests registered, restarts clear of F_TRY, hold count   | 10,121 | 27  | 111.92 MHz | 110.46 MHz |
| n   | output word registered after the RAMs, CCM block count tests registered   | 10,105 | 27  | 121.71 MHz | 119.89 MHz |
| o   | two AES lanes, CBC-MAC chain and keystream streams (on run m)             | 11,004 | 27  | 119.60 MHz | \-         |
| p   | as o on run n, next keystream block requested at the done                 | 11,048 | 27  | \-         | 91.47 MHz  |
| q   | keystream count and next counter kept in registers                        | 11,101 | 27  | 120.08 MHz | 121.85 MHz |
| r   | run q with comments edited, from the tree                                 | 11,101 | 27  | 120.08 MHz | 121.85 MHz |

LUT4 is the synthesis count. Runs a and b were stopped during placement, because the placer's
estimate (35 MHz in run b) already showed a 36-step chain in the held-buffer scan. Run e put the
direction counters into block RAM, whose 4.26 ns clock-to-output then led the path. Run f showed
the same delay in the S-box loop:

    clk-to-q  4.26  4.26 Source u_aes.g_key_sbox[1].u_sbox.table_rom.0.0.DOB3
    5.36 ns logic, 4.55 ns routing

S-boxes in logic (run g) removed that delay but added 6,000 LUTs, and the round then spread so
far that routing took 8.35 ns of a 10.37 ns path. Run h therefore keeps the block RAMs, takes
their output registers and spends two clocks a round.

## Runs k to n

Run j was limited by two paths:

    seed 1: desc -> ltk_match -> flags       1.94 ns logic, 7.41 ns routing (9.35 ns)
    seed 2: fifo_mem DOB5 -> unload_pay      4.98 ns logic, 3.74 ns routing (8.72 ns)

The first is session_valid[slot], a 48-to-1 selection, feeding the MIC_FAIL flag in F_DECIDE. Run
k added the state F_LOOKUP, which registers the slot's session and request bits a clock before
F_DECIDE and F_PLAIN_ACT use them. A slot release in the lookup clock clears the registered bits,
so they agree with the arrays. The IRK and LTK walks take two clocks an entry for the same
reason. The second path is the FIFO's last-word flag straight from the RAM. The word now passes a
fabric register before it steers the unload, and the FIFO gives a word every third clock. A
251-byte PDU is loaded into its bank in 240 clocks, well inside its decryption time.

Each later run found the next path of the same kind, a wide test on a register that decides a
state machine's next step, with routing most of the delay:

    k: u_search.work_length -> screen_pass -> job            3.41 ns logic, 5.73 ns routing
    l: fg_dir_state.next == 0 -> retried, crypt_start        1.65 ns logic, 7.56 ns routing
    m: u_crypt.index -> blocks - index -> index enable       2.18 ns logic, 6.76 ns routing

Run l registers the screen's size limits with the held entry's fields and the screen verdict a
clock before the new state B_SCREEN reads it, and registers the search bound in B_BOUND. The scans
keep the best entry's stamp instead of selecting it again. Run m registers the counter tests
(next == 0, next - 1, next + 1) in F_DIR_WAIT, the end of a held copy a clock ahead, the IRK match
a clock after the AES block, and the foreground's entry count in the search. A new packet now
waits for the counter restarts of LL_START_ENC_REQ and a new session, so the restarts no longer
test the foreground state. Run n registers the tests of the last and of no CCM block in
ccm_crypt, and the output word between the four RAM sources and the port, so a word leaves every
third clock. Its limiting path is the screen's SDU length test:

    seed 1: u_search.work_sdu_least -> u_crypt.aes_block   2.38 ns logic, 5.84 ns routing (8.22 ns)
    seed 2: u_search.work_sdu_least -> u_crypt.aes_block   2.38 ns logic, 5.96 ns routing (8.34 ns)

The limiting paths before and after are compared in the following table.

| Path                                  | Run j, seed 1 | Run j, seed 2 | Run n, seed 1 | Run n, seed 2 |
|---------------------------------------|---------------|---------------|---------------|---------------|
| worst path                            | 9.35 ns       | 8.72 ns       | 8.22 ns       | 8.34 ns       |
| Fmax                                  | 106.96 MHz    | 114.64 MHz    | 121.71 MHz    | 119.89 MHz    |

In the aligned_burst case of the unit testbench the decrypted 251-byte PDUs leave 823 clocks
apart, against 822 before run k, because the added states fall outside the AES blocks.

## Two lanes (runs o to r)

With a round every other clock the S-box RAMs and the round logic each idled half the time, and a
251-byte PDU took 35 blocks of 21 clocks in sequence. The core now carries two independent blocks
(lanes) whose contexts swap every clock, so each lane keeps its two-clock round and the core does
a round a clock while both are busy. The round logic itself is unchanged. Each client sends two
streams, the CBC-MAC chain and the keystream, and a launch register and a registered grant sit
between the four streams and the core. The core holds the first round key of the last new key with its
owner, and only the lane of the latest new key may write it. Run o placed this design on the
RTL of run m and was limited by the output path that run n then registered:

    o: u_search.plain_mem DOA8 -> out_word_data -> out_pay      4.64 ns logic, 3.72 ns routing

Run p let a keystream block be requested in the clock of the done before it, which saves the
chain two clocks a block. It put the done, an increment and a count compare in front of the
enables of the 128-bit block register:

    p: u_aes.done -> stream_next -> stream_next <= stream_last   2.19 ns logic, 8.74 ns routing

Run q keeps the blocks left and the next counter in registers and loads only the 5-bit counter of
the keystream block. Its limiting paths are the done on its way to the CBC-MAC block and the LTK
walk's zero test:

    q, seed 1: u_aes.done -> fg_aes_done -> u_crypt.aes_mac_block   1.58 ns logic, 6.75 ns routing (8.33 ns)
    q, seed 2: request_rand -> F_LTK_PICK -> step                   1.48 ns logic, 6.73 ns routing (8.21 ns)

The unit testbench gave the following figures before and after the lanes. Times in ccm_crypt run
from its start to its done, and clocks a PDU is the spacing of decrypted 251-byte PDUs at the
output in the aligned_burst case.

| Figure                                  | Run n      | Run r      |
|-----------------------------------------|------------|------------|
| block, launch to result                 | 21 clocks  | 21 clocks  |
| dependent block, launch to launch       | 23 to 24   | 24 clocks  |
| 251-byte PDU in ccm_crypt               | 809 clocks | 437 clocks |
| screened candidate in ccm_crypt         | 26 clocks  | 29 clocks  |
| clocks a PDU                            | 823        | 452        |
| share of the clock at the peak load     | 15.4%      | 8.4%       |
| LUT4                                    | 10,105     | 11,101     |
| FF                                      | 8,887      | 10,002     |

The peak load is 37 data channels with a 251-byte encrypted PDU every 2.25 ms each, 16,400 PDUs
a second. The CBC-MAC chain of 18 blocks bounds a PDU, because its keystream blocks run in the
other lane. A screened search candidate uses one lane and takes 3 clocks more than before, for
the launch register and the grant.

## Final netlist (run r)

The cells of run r are given in the following table.

| Cells      | Count  | Estimate |
|------------|--------|----------|
| LUT4       | 11,101 | 6,500    |
| CCU2C      | 715    | \-       |
| DPR16X4    | 305    | \-       |
| FF         | 10,002 | \-       |
| DP16KD     | 27     | 10       |
| MULT18X18D | 0      | 0        |

nextpnr counts 14,901 TRELLIS_COMB, which includes the carry chains and the distributed RAM.
The 27 block RAMs are the input FIFO (4), the packet banks (3, the ciphertext bank twice for its
two read ports), the S-boxes (10), the key store (2), the slot context (3) and the search's held
buffer (4) and plaintext (1). The estimate of 10 RAMs did not foresee the S-boxes in block RAM or
the 2,048-word input FIFO that the review added (R-7). The second lane costs about 1,000 LUT4 and
1,100 FF, most of them the second lane's context, the launch register and the keystream and
plaintext buffers of ccm_crypt.

Only seeds 1 and 2 were run, and hold time is not checked out of context. The command
`python3 flow/ooc.py --out-dir build/ccm2/ooc --seeds 1 2 ccm` stops in argparse, because
`--seeds` also takes `ccm`. The unit name must come before the options or after another option.

## Release runs, 22 December 2026

`python3 flow/ooc.py --seeds ... ccm` on the committed RTL of 92d376f (run s, part of a whole
`make ooc`) and on the working tree of each fix before its commit (runs t to w).

| Run | RTL                                                                     | LUT4   | EBR | Seed 1     | Seed 2     | Seed 3     |
|-----|-------------------------------------------------------------------------|--------|-----|------------|------------|------------|
| s   | commit 92d376f                                                          | 14,824 | 27  | 113.60 MHz | 108.52 MHz | -          |
| t   | session and request bits written a clock after the decision             | 14,669 | 27  | 126.28 MHz | 100.47 MHz | -          |
| u   | t, context words from a shift register, next MAC block on every result  | 14,834 | 27  | 104.64 MHz | 130.89 MHz | 115.92 MHz |
| v   | u, hold decision from its own first-clock flag, fetch enables early     | 14,653 | 27  | 118.06 MHz | 130.91 MHz | 126.81 MHz |
| w   | v, key store request registered (commit 0116499)                        | 14,701 | 27  | 127.13 MHz | 126.20 MHz | -          |

Run s missed on the CBC-MAC block's load enable from the AES done (seed 1) and on the context
write data multiplexer (seed 2). Run t's seed 2 and run u's seed 1 missed on the step decode
through hold_alloc's reset term into the step enable, 1.48 ns of logic and 8.1 to 8.5 ns of
routing, which yosys shared between the hold decision and the sequence; run u's seed 3 on the
held buffer's block RAM output (4.26 ns clock-to-output) through the fetch slot decode. Run v
fixes both, and run w adds the key store's registered request found in the full device (run 17,
seed 2).

```
run s seed 1: u_aes.done -> fg_aes_done -> u_crypt ... -> aes_mac_block LSR, 1.76 ns logic, 7.04 ns routing
run u seed 1: step -> ... -> hold_alloc LSR -> ... -> step CE, 1.48 ns logic, 8.08 ns routing
```

## Size fixes C3 and C4, 23 December 2026

The descriptor of each packet bank moved from flip-flops into rows 120 to 127 of the bank's own
cipher RAM. The FIFO unload writes the eight descriptor words there, and the foreground
(F_DESC, F_DESC_SET) and the output (O_DESC_READ, O_DESC_SET) read them back by word enables,
without a multiplexer in front of desc and out_desc. The released descriptor is read from the
search's entry RAM instead of a 226-bit register. The held buffer's release read shares the
write port, so it fits 2 EBR, and O_FETCH waits while a copy holds the port. The cipher bank was
left with its two read ports, because a DP16KD port is 18 bits wide when both ports are used and
a 32-bit bank with a shared port takes two blocks as now. The design was reviewed before its RTL
was written. The review showed one fault, the empty-PDU rate of the design note (DR-53).

The following table compares `python3 flow/ooc.py ccm --seeds 1 2` on commit 0116499
(before) and commit de23857 (after).

| Figure      | Before     | After      |
|-------------|------------|------------|
| LUT4        | 14,701     | 14,192     |
| FF          | 10,323     | 9,320      |
| EBR         | 27         | 25         |
| Fmax seed 1 | 127.13 MHz | 124.21 MHz |
| Fmax seed 2 | 126.20 MHz | 129.47 MHz |

The first RTL of the fix reached 121.45 and 121.08 MHz with the new descriptor load as the
limiting path on both seeds. Word enables in place of the load multiplexer, and the
no_rw_check attribute on the cipher bank (which removed a 32-LUT read-during-write bypass),
moved the limit back into logic the fixes do not touch: entry_valid through free_entry into
entry_committed on seed 1 and request_rand into the step enable on seed 2, both mostly routing.
The unit testbench passed 15 of 15 checks before and 17 of 17 after. Every descriptor field that
the reference does not compare is now driven from a hash of the timestamp and checked at the
output, and the new held_copy case makes the output wait on the held buffer (254 clocks, 221
with stalls). Hold was not checked out of context.
