# Empty PDUs of four connection addresses at every sample phase

Runs: `python3 tb/unit/demod/run_demod.py` on commit 42e1aa5, and
`python3 tb/top/run_cases.py --root . --jobs 1 full:address_phases` on commit 61776f4, on
2026-12-26. Both run the RTL and the model of c7c73e4. The rule under test is that every
empty PDU (LLID 01, length 0) of a connection with a valid access address (Bluetooth Core
Specification, Vol 6, Part B, Section 2.1.2) at 40 dB or more per-channel SNR gives a record with
a good CRC from each receiver that hears it, whatever its address and its phase against the
sample grid. The addresses 0xB5F9CF4B, 0xB5F9BDE5, 0xB5F95BC8 and 0xB5F9CB91 meet those rules,
and in each of them bits 24 to 28 alternate after a stretch of mostly equal bits.

## Demodulator unit, scene address_phases

The scene sends each address 264 times at 40 dB, three times at each of 88 start phases over a
symbol (44 ADC-sample steps within a bin-sample, on either frame parity), spread over the 37
data channels, with the four addresses in the table. The RTL equals the model on every
descriptor, and each burst must also give exactly one RTL descriptor with a good CRC and its own
bytes. The whole unit gives 3151 passed, 38 failed in about 24 s (70 checks before the scene).
The losses of the scene are given in the following table, each counted against the address of
the burst lost.

| Address    | Sent | Bad CRC | No descriptor | Start phases lost (of 88)                    |
|------------|-----:|--------:|--------------:|----------------------------------------------|
| 0xB5F9CF4B |  264 |       2 |             2 | 18, 22, 55, 67                               |
| 0xB5F9BDE5 |  264 |       5 |             7 | 4, 16, 22, 22, 23, 41, 53, 59, 60, 67, 68, 78 |
| 0xB5F95BC8 |  264 |       3 |             9 | 2, 8, 9, 17, 23, 45, 46, 54, 66, 67, 82, 83  |
| 0xB5F9CB91 |  264 |       2 |             8 | 3, 15, 16, 23, 31, 32, 53, 66, 68, 69        |

The 12 bad copies are synchronized at the right time and decoded with a wrong header, all at
start phases 22 to 23 and 66 to 68, half a symbol apart. For example:

```
FAIL address_phases: burst 111 received aa b5f9bde5 channel 0 phase 23: crc_ok 0 length 130 ts +3696 418262dc2f87...
FAIL address_phases: burst 199 received aa b5f95bc8 channel 14 phase 23: crc_ok 0 length 0 ts +3696 0100edc138
```

A bad copy with a long wrong length keeps its bin receiving over the next bursts of the same
channel. The 26 bursts without a descriptor follow six such copies (lengths 16 to 130) on
channels 0, 2, 8, 22 and 30, and the scene runs long enough after its last burst for the
longest packet to end. The same scene with four random valid addresses instead, in the model
alone, lost none of 1,056 in three draws.

## Top-level case address_phases (full build)

Four CONNECT_IND requests create connections with the four addresses. Each first event is 12
empty PDUs, central and peripheral in turn, each starting 150.031 us after the end of the one
before, so that successive packets move 2.73 samples against the bin-sample grid. Receivers A
and B get 120 and 108 LSB of amplitude over 4.243 LSB rms of noise (45.5 and 44.6 dB per
channel), with no frequency offset. Simulation and reference took 220 s. The result is 301 passed
and 21 failed:

```
FAIL full   address_phases   301 passed   21 failed    220 s  [optional 0 of 66] PACKET ts 472032 missing, ...
```

The 144 checks of pdus_whole (48 records and 96 receiver copies) fail 13, as the following table
shows. The grid phase is the packet's start against receiver A's bin-sample grid (ts0 34,791).

| Link | Address    | Direction  | Channel | Grid phase | Record                        | Bad copy                     |
|-----:|------------|------------|--------:|-----------:|-------------------------------|------------------------------|
| 0    | 0xB5F9CF4B | central    |       6 |         21 | two records, A's with bad CRC | A: length 128, bad CRC       |
| 0    | 0xB5F9CF4B | peripheral |       6 |         24 | seen by B only                | A: none (bin still busy)     |
| 2    | 0xB5F95BC8 | peripheral |      28 |         16 | whole                         | B: length 0, bad CRC         |
| 3    | 0xB5F9CB91 | central    |       6 |         18 | two records, B's with bad CRC | B: length 128, bad CRC       |
| 3    | 0xB5F9CB91 | peripheral |       6 |         21 | seen by A only                | B: none (bin still busy)     |
| 3    | 0xB5F9CB91 | central    |       6 |         24 | seen by A only                | B: none (bin still busy)     |
| 3    | 0xB5F9CB91 | peripheral |       6 |         27 | seen by A only                | B: none (bin still busy)     |

So 6 of the 48 PDUs are not recorded whole, and 7 of the 96 receiver copies are bad or missing.
The copy of link 2 has the right length, so the combiner merges it under A's good copy and only
the descriptor file shows it. The other 8 failures are record mismatches against the reference
at four of these packets (the two long bad copies, a kept copy one frame later, and a
RETRANSMIT flag). They come from the reference's channelizer sign (Top Level, Testbench, in the
verification plan). The reference run again from a scratch wrapper outside the repository, with
receiver A's first sign flipped and nothing else changed, compares every record: 173 passed, 0
failed. The reference otherwise reproduces each bad copy, because its demodulator is the RTL's.

## Cause

A run of 4 alternations loads the offset estimate from the running mean m on every sample, also
when the run lies inside the access address (Design Specification, Alternation and offset). In
these addresses m still carries the mean of the mostly equal bits before bits 24 to 28, so the
estimate loaded there is biased, and the sync keeps it for the packet. The mend of the model and
the RTL is made on its own branch.

## On the mended demodulator

Both cases were run again in a scratch tree of commit ad5d695 with rtl/front/demod.sv and
model/front.py of commit 98cfe27, whose offset mean restarts within each alternation run. The
top-level simulation was built anew for it. The results on both demodulators are given in the
following table.

| Case                           | c7c73e4                | 98cfe27               |
|--------------------------------|------------------------|-----------------------|
| tb/unit/demod (whole unit)     | 3151 passed, 38 failed | 3241 passed, 0 failed |
| address_phases bursts lost     | 38 of 1,056            | 0 of 1,056            |
| tb/top full:address_phases     | 301 passed, 21 failed  | 316 passed, 0 failed  |
| PDUs not recorded whole        | 6 of 48                | 0 of 48               |
| Receiver copies bad or missing | 7 of 96                | 0 of 96               |
| Record mismatches (reference)  | 8                      | 0                     |

The unit passes 90 more checks: the 38 that failed, and two compare checks for each of the 26
bursts that had no descriptor. The top-level case took 188 s on the mended RTL.

## Not checked

- The phases of the top-level case follow ts0, which the testbench start-up sets. With aligned
  lanes (ts0 30,468) the same scenario recorded all 48 PDUs whole and failed only two receiver
  copies on link 2 (B's of a peripheral PDU and A's of the next central one, both length 0 with
  a bad CRC), so the case uses the trained start-up. The 48 PDUs reach 30 of the 44 grid
  phases. The unit case covers all 88 phases of a symbol.
- The channelizer-sign mismatches did not appear on the mended RTL, but a later change can
  bring a decision close to its threshold again and fail the case for a reason of the
  reference alone.
- The unit scene renders the bursts straight into the bins, without the channelizer.
- The case runs on the full build only and is in neither the short nor the full list.
