# Demodulator, address table and combiner, out of context

Run: `build/front/synth_unit.sh <top> 1 2 <sources>` (Yosys `synth_ecp5 -nowidelut -abc9`, then
nextpnr-ecp5 `--85k --package CABGA554 --speed 8 --out-of-context --freq 117 --placer static`),
seeds 1 and 2 side by side. LUT4 is nextpnr's TRELLIS_COMB count.

| Unit                 | LUT4  | FF    | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 | Estimate          |
|----------------------|-------|-------|-----|--------|-------------|-------------|-------------------|
| demod (with table)   | 5,962 | 5,988 | 16  | 6      | 133.90 MHz  | 142.31 MHz  | 5,000 LUT, 12 EBR |
| addr_table alone     | 1,083 | 806   | 4   | 0      | 166.7 MHz   | 161.4 MHz   |                   |
| combiner             | 4,259 | 2,699 | 4   | 0      | 121.91 MHz  | 126.69 MHz  | 1,500 LUT, 4 EBR  |

```
Max frequency for clock 'clk': 133.90 MHz (PASS at 117.00 MHz)
Max frequency for clock 'clk': 142.31 MHz (PASS at 117.00 MHz)
Max frequency for clock 'clk': 121.91 MHz (PASS at 117.00 MHz)
Max frequency for clock 'clk': 126.69 MHz (PASS at 117.00 MHz)
```

All three reach the 117 MHz out-of-context target. The combiner is nearly three times its
estimate: its input and pending lists are distributed-RAM FIFOs (209 TRELLIS_DPR16X4) with wide
descriptor multiplexers behind them. The combiner's 121.9 MHz on seed 1 is the thinnest margin
of the front end. Hold was not analysed out of context.

## Combiner with one pending store (size fix B2)

The two 4-entry pending stores of the 160-bit reception record became one 8-entry distributed
RAM addressed by {side, index}. Each emit needs the record of one side only, and that side is
known in the clock of the read, so the store has one write port and one read port. The kept
copy became a 2:1 select between the pending read and the arriving record, which removed most of
the three-way choice as well. The design was reviewed before its RTL was written, with no fault
shown. The following table compares `python3 flow/ooc.py combiner --seeds 1 2` on the RTL of
commit 0116499 (before) and commit f69a67f (after), run on 23 December 2026.

| Figure          | Before     | After      |
|-----------------|------------|------------|
| LUT4            | 4,255      | 3,393      |
| FF              | 3,017      | 2,857      |
| EBR             | 4          | 4          |
| TRELLIS_DPR16X4 | 209        | 169        |
| Fmax seed 1     | 124.56 MHz | 133.85 MHz |
| Fmax seed 2     | 126.73 MHz | 125.96 MHz |

```
Info: Max frequency for clock 'clk': 133.85 MHz (PASS at 117.00 MHz)
Info: Max frequency for clock 'clk': 125.96 MHz (PASS at 117.00 MHz)
```

Seed 1 is limited by the copy compare into act_index, as before. Seed 2 is limited by emit_side
through the RSSI compare and the 160-bit select into admit_kept (7.94 ns, 2.33 ns of logic). The
unit testbench passed 22 of 22 checks before and 26 of 26 after, with a new scene of short
windows in which expiries of one side meet arrivals of the other. The old and new RTL were also
run side by side outside the repository on 6 x 1,000,000 clocks of random traffic with resets,
absences of receiver B and stalls, with no output mismatch, and three faults planted in the read
address and the select were caught by the unit testbench. B1 (the kept record read by side and
index) was not made: after B2 it could save at most about 200 LUT4, and it would move the keep
decision into the compare clock, which holds seed 1's limiting path.

## Combiner that waits instead of dropping or doubling

Two causes were mended in the combiner. The matcher drained input A before it
took any B copy, so with more than four packets ending together the fifth A
copy found its pending list full and was passed on alone, and its B copy
became a second record. And an aligned burst of 37 PDUs of 251 bytes
overflowed the 16-entry input FIFOs, while a packet that found the output
queue or the payload space full was dropped at once, although its payload
stays in the demodulator for 6,336 clocks. The matcher now takes A and B in
turn, a head that finds its list full waits in its FIFO for up to WINDOW
clocks, and the matcher decides only while the queue has room for every
decision not yet admitted. A packet is dropped only when it reaches admission
5,120 clocks after its arrival. The rules and the sizing are in the Design
Specification, Diversity Combiner.

The input FIFOs were first made 48 entries deep in distributed RAM. That
took 5,466 LUT4 and reached 110.82 MHz on seed 1, limited by the arrival
clock read through the FIFO's output multiplexer into the age compare. They
were then built on combiner_fifo, 64 entries in block RAM with a registered
head, and the FIFO's empty flag was registered, which took the expiry choice
off the limiting path. The following table compares `python3 flow/ooc.py
--seeds 1 2 --jobs 2 combiner` on the RTL of 618d26d (before) and on the
final RTL (after), run on 24 December 2026.

| Figure          | Before     | 48 in DPR  | After      |
|-----------------|------------|------------|------------|
| LUT4            | 3,407      | 5,466      | 3,566      |
| FF              | 2,859      | 2,939      | 3,589      |
| EBR             | 4          | 4          | 14         |
| TRELLIS_DPR16X4 | 172        | 360        | 96         |
| Fmax seed 1     | 129.55 MHz | 110.82 MHz | 133.99 MHz |
| Fmax seed 2     | 127.67 MHz | 117.12 MHz | 134.75 MHz |

```
Info: Max frequency for clock 'clk': 133.99 MHz (PASS at 117.00 MHz)
Info: Max frequency for clock 'clk': 134.75 MHz (PASS at 117.00 MHz)
```

The combiner keeps the 117 MHz target with more margin than before, at the
cost of 10 EBR. Against the model of 618d26d the unit testbench passes 20 of
26 checks. Its burst and short scenes fail because that model still takes A
first and passes a copy on at a full list (in the burst scene it expects 55
records for 36 packets, the RTL gives 36). With a model that follows the new
rules it passes 26 of 26. The full build was not placed with the new
combiner, and hold was not analysed out of context.

## Combiner with one pending copy per bin

Ten PDUs on neighbouring bins, five reaching B a frame after A and five a frame before,
filled both 4-entry pending lists with copies whose partners waited behind the other input's
head, and both heads passed alone at WINDOW (two packets of 40 recorded twice). Each side
now keeps one pending copy per bin, with an expiry scan of one bin a clock. The following
table gives `python3 flow/ooc.py --seeds 1 2 --jobs 2 combiner` on 25 December 2026 for the
combiner of fb7ffea and for three forms of the new one, the last being that of e38eab8.

| Figure          | fb7ffea    | 128 deep, one RAM | 44 deep per side | e38eab8    |
|-----------------|------------|-------------------|------------------|------------|
| LUT4            | 3,566      | 6,977             | 4,739            | 4,811      |
| FF              | 3,589      | 4,953             | 2,927            | 2,939      |
| EBR             | 14         | 18                | 18               | 18         |
| TRELLIS_DPR16X4 | 96         | 233               | 229              | 229        |
| Fmax seed 1     | 133.99 MHz | 94.07 MHz         | 116.50 MHz       | 129.79 MHz |
| Fmax seed 2     | 134.75 MHz | 88.24 MHz         | 122.19 MHz       | 132.15 MHz |

In the first form the two-dimensional insert-clock array was built in flip-flops with 64-way
read multiplexers, and the limiting path ran from the expiry choice through the rank read
into the copy choice (found, input_empty, pending_read_addr, aside RAM, RSSI compare). The
second form gave each side its own RAMs, 44 deep, and read the rank at the taken head's bin.
Its seed 1 missed on the take's side choice feeding the 44-way pending-flag select (8.58 ns).
The last form reads each side's key and flags at the other side's head before the side is
chosen, and stores each copy's deadline, so a copy keeps the WINDOW of its insertion. Its
limiting paths run from the input FIFO's empty flag through the expiry choice into the
registered read of the aside RAM (7.70 and 7.57 ns).

```
Info: Max frequency for clock 'clk': 129.79 MHz (PASS at 117.00 MHz)
Info: Max frequency for clock 'clk': 132.15 MHz (PASS at 117.00 MHz)
```

The combiner costs 1,245 LUT4 and 4 EBR more than before and 650 fewer flip-flops. Hold was
not analysed out of context.
