# Packet-error rate of the bit-exact front end

The packet-error table in doc/per_table.rst was produced by

    python3 -m model.per --out doc/per_table.rst

with the default settings: LE 1M ADV_IND PDUs with a 37-byte payload, 400
packets per point from 0 dB to 30 dB in 3 dB steps, seed 1, receiver noise of
40 LSB rms over 88 MHz, and eight packets at a time on data channels 8 MHz
apart with random frequency offsets of up to 50 kHz. The samples were
rendered by model/render.py and passed through model/channelizer.py and
model/front.py. A packet counts as received when a descriptor with a good CRC
and the sent PDU bytes appears on its channel within 4 us of its sync time.
The committed table comes from the run on 98cfe27 described in the last
section, which took 5 min 46 s on one core.

    SNR   9.0 dB  PER 0.7700  (400 packets, 123 s)
    SNR  12.0 dB  PER 0.1825  (400 packets, 152 s)
    SNR  15.0 dB  PER 0.0025  (400 packets, 181 s)

The table must be regenerated whenever model/front.py or model/channelizer.py
changes.

## Sensitivity of the first demodulator

The first table gave a PER of 0.198 at 15 dB, about 6 dB worse than a
discriminator receiver at 2 samples per symbol. A check with one packet at a
time instead of eight gave 0.217 at 15 dB (60 packets), so the loss did not
come from neighbouring channels. The lost packets were sorted by a scratch
script that ran the same rendering and channelizer and watched the
demodulator's contexts.

    before, 15 dB  ok 321  CRC error after sync 69  no sync 10  alias rejects 0
    before, 12 dB  ok 114  CRC error after sync 203  no sync 83  alias rejects 0

Most losses were bit errors after a correct sync, and four causes were found.

1. Every bit was decided on one frequency sample, which spans half a symbol,
   so half of the signal energy was thrown away. With the true offset and the
   best sample phase, one-sample decisions still lost 2.0% of packets at 15 dB
   and 58.5% at 12 dB, against 0% and 12.5% for a sum over both samples of
   the symbol.
2. The sync was taken on the first sample phase whose bits matched the access
   address. That phase is often the one whose samples straddle the symbol
   boundaries. Summed over such a pair, 73% of packets fail at 15 dB.
3. The frequency offset was taken from the preamble only (an average over
   about 7 symbols), with an error of 134 rms against an eye of about
   +/-1800 in the same units. With summed decisions, the true offset in its
   place cut the CRC errors at 15 dB from 22 to 12.
4. A run of 7 alternations was needed to accept the preamble. With the
   other three causes fixed, 6 of the 9 packets left without sync at 15 dB
   never reached that run, 5 of them with an error-free access address.

The discriminator and CORDIC were not a cause. The ideal figures in item 1
were taken with the model's own 12-bit CORDIC angles.

## Fix

Each bit is now decided on the phase step over a full symbol, the sum of the
current and the previous frequency sample of the bin (a new 64-entry
distributed RAM holds the previous one). The alternation threshold keeps its
register units per sample and is doubled for the sum. The offset estimate is
loaded after 4 alternations instead of 7 and then follows the bits
decision-directed (est moves by (error - 1800 sign(error)) / 16 per symbol)
until the access address matches, which averages it over the whole address.
Each sample phase keeps a running mean of |error| as its eye opening. A phase
that matches the sync word waits one sample in a new CAND state, and the
other phase takes the packet if it matches the same word with a wider eye.
The syncs counter, the alias list and the timestamp follow the phase that
takes the packet. The advertising access address is accepted with one bit
error and reported as 0x8E89BED6, while addresses from the table must still
match exactly.

The same scratch count on the new model:

    after, 15 dB   ok 400
    after, 12 dB   ok 319  CRC error after sync 78  no sync 3

The packet-error rate against per-channel SNR before and after the fix is
given in the following table (400 packets a point).

| SNR (dB) | Before | After  |
|---------:|-------:|-------:|
| 6        | 1.000  | 0.998  |
| 9        | 1.000  | 0.748  |
| 12       | 0.715  | 0.203  |
| 15       | 0.198  | 0.000  |
| 18       | 0.043  | 0.000  |
| 21       | 0.015  | 0.000  |
| 24       | 0.000  | 0.000  |

The demodulator was synthesized out of context (synth_ecp5 -nowidelut
-abc9, nextpnr-ecp5 --85k --package CABGA554 --speed 8 --freq 117 --placer
static) before and after the fix. Its figures are given in the following
table.

| Figure                 | Before | After  |
|------------------------|-------:|-------:|
| LUT4 (Yosys)           | 3,704  | 3,941  |
| LUT4 total (nextpnr)   | 5,518  | 5,933  |
| TRELLIS_FF             | 5,988  | 6,071  |
| DP16KD                 | 16     | 16     |
| MULT18X18D             | 6      | 6      |
| Fmax, seed 1 (MHz)     | 133.90 | 142.94 |
| Fmax, seed 2 (MHz)     | 142.31 | 140.98 |

The critical path of seed 1 after the fix is the bit length of the sample
power at stage 4, which did not change. The unit testbench
(tb/unit/demod/run_demod.py) has a new scene with access address bit errors
and passes 70 of 70 checks against the model. With --bad all 70 fail.

## Open points

The sync now lands about half a bin-sample later on average, so the
packet-level path in model/packet_path.py predicts some sync timestamps one
frame early, and the three bit-exact against packet-level cases of
tests/test_model_reference.py fail. With SYNC_PHASE = 24 and SYNC_LATENCY =
3 * FRAME in model/packet_path.py, all 11 tests of that file pass. In the old
form (SYNC_LATENCY = 2 * FRAME) SYNC_PHASE passed from 58 to 78 and failed at
54 and 82, and 24 with one more frame of latency is the middle of that range.

A PER of 0 in 400 packets bounds the 15 dB figure only to below about 0.75%
(95% confidence). The margin against the 99% event-following requirement was
not run at the connection level. At 12 dB the model still loses more than
the ideal summed detector with the true offset and the better sample phase
(0.203 against about 0.13), through the phase choice and the offset estimate.

## Offset estimate inside the access address

Empty PDUs at 40 dB with access addresses whose bits 24 to 28 alternate after
a stretch of mostly equal bits (0xB5F9CF4B, 0xB5F9BDE5, 0xB5F95BC8 and
0xB5F9CB91) were lost at a few adjacent start phases. The count comes from
tests/test_demod_offset.py, which sends one empty PDU per start phase on
eight data channels with no frequency offset (88 phases for these four
addresses and the advertising address, every fourth phase for 32 random
valid addresses).

In a trace of 0xB5F9CF4B alone on channel 20 (start phase 44), the mean
stood at about 1,500 after the six equal bits of the address, and the run of
4 at bits 24 to 28 loaded 551 on one phase and 615, then 811, on the other.
Restarting the mean at the run is not enough, because both edges of a run
pollute it. On the phase that samples across the symbol boundaries,
alternating bits give steps of about +/-370 and a bit next to an equal bit
about 1,000, and the steps at the edges still count as alternations. In the
same trace a run began with 1,024 then 426 (sum 1,450). With the mean
restarted on the second alternation alone, channel 10 at start phase 85
still lost its packet. The run ended with -374 then 1,014 (sum 640) and
1,014 then 386 (sum 1,400), so that phase loaded 154 and then 465 against a
true offset of 0. It matched the address with a slightly wider eye (1,549
against 1,506) than the other phase (estimate 28) and took the packet with
bit errors.

The mean now restarts on the second alternation of a run, and the estimate
is loaded from the mean as it stood before the current step, so the first
and the last step of every run are left out. The losses of each candidate
rule (empty PDUs, of 704 per address) are given in the following table.

| Rule                                         | B5F9CF4B | B5F9BDE5 | B5F95BC8 | B5F9CB91 |
|----------------------------------------------|---------:|---------:|---------:|---------:|
| Before                                       | 25       | 35       | 42       | 36       |
| Restart on the first alternation             | 2        | 3        | 0        | 4        |
| Restart on the second alternation            | 1        | 1        | 0        | 1        |
| Restart on the first, estimate before step   | 0        | 0        | 0        | 0        |
| Restart on the second, estimate before step  | 0        | 0        | 0        | 0        |

Both rules that leave out the last step lose nothing. The last one was taken
because it also leaves out a noise step just before the preamble, which the
first alternation can pair with the first preamble bit. With it the 32
random addresses lose none of 176 each, where four of them lost 2, 9, 1 and
2 before (0xE5AFCDBC, 0x940AF962, 0x48FA2734 and 0x9521888D), and the
advertising address loses none of 704 as before.

The packet-error table was regenerated by `make per` on 98cfe27. Its changed
rows are given in the following table.

| SNR (dB) | Before | After  |
|---------:|-------:|-------:|
| 9        | 0.7475 | 0.7700 |
| 12       | 0.2025 | 0.1825 |
| 15       | 0.0000 | 0.0025 |

The one packet lost at 15 dB (number 296, channel 3, offset +27.9 kHz, a
true estimate of about 229) had estimates of 283 and 336 at the sync (254
and 402 before). The eye choice went the other way (1,433 against 1,427), and
the phase that took it decoded it with a CRC error. To tell a change of rate
from such chance, the same points were run with other seeds of model/per.py,
400 packets each. The losses are given in the following table.

| Points                  | Before         | After          |
|-------------------------|---------------:|---------------:|
| 15 dB, seeds 1 to 12    | 30 of 4,800    | 29 of 4,800    |
| 12 dB, seeds 1 to 5     | 344 of 2,000   | 320 of 2,000   |

The rule therefore keeps the rate at 15 dB, about 0.6%, and the table's
0.0000 at 15 dB before the change came from seed 1 alone. A PER of 0 from
15 dB up, as the table is read against the requirements, is not met by
either rule. Only the loss of seed 1 at 15 dB was traced.

The demodulator out of context (same settings as above) gave the figures in
the following table.

| Figure                 | Before | After  |
|------------------------|-------:|-------:|
| LUT4 total (nextpnr)   | 6,399  | 6,402  |
| TRELLIS_FF             | 6,071  | 6,085  |
| Fmax, seed 1 (MHz)     | 142.94 | 135.63 |
| Fmax, seed 2 (MHz)     | 140.98 | 135.59 |

The critical paths after the change are the bit length of psum at stage 20
(seed 1) and the payload buffer read (seed 2), neither of which changed. The
estimate now loads from the registered mean, and the mean's new restart
multiplexer follows its adder as the load multiplexer did before. The demod
unit passes 70 of 70 checks against the model and all units 826 of 826.
