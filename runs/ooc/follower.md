# Follower, out of context


The follower was synthesized alone with ``synth_ecp5 -nowidelut -abc9`` and
placed and routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 117 --placer static`` (scripts under build/follower/, not committed). Each run fixed the limiting path of the run before it. The table
gives nextpnr's routed Fmax for seed 1.

======  ==============================================================  ========  ========
Run     Limiting path, fixed in the next run                            48 slots  96 slots
======  ==============================================================  ========  ========
first   CSA #1 reciprocal synthesized as a divider, made a ROM                    34.0
a       96-bit free-slot priority encoder, stage 6 packet decisions     78.4      55.2
b       list base multiply on the issue path, control decode chain      88.0      81.6
c       free-slot search (now one slot a clock), RESUME issue chain     96.0      95.3
d       resume_running OR into in_desc_ready, queue fill into issue     97.0      91.2
e       issue decision into the list builder enable                     93.0      104.5
f       pend RAM output straight into the apply adder                   107.8     103.8
g       instant window compare in stage 5, control instant check        116.2     114.3
h       descriptor accept condition (96 slots)                          123.0     116.4
i       control decode in P_DECIDE (48 slots)                           115.0     117.8
j       header bit of the advertiser's random address (logic fix)       124.0     123.2
k       CONTROL map build start on the stage 9 path (96 slots, seed 2)  122.5     126.3
m       final                                                           127.1     117.6
======  ==============================================================  ========  ========

Run k seed 2 gave 120.8 MHz at 48 slots and 112.5 MHz at 96 slots, which led
to run m. Run m seed 2 gave 121.3 MHz at 48 slots and 124.4 MHz at 96 slots.

Run j was also placed with seeds 2 and 3: 133.1 and 129.1 MHz at 48 slots,
121.8 and 117.8 MHz at 96 slots.

## Causes

Routing is 75 to 85 percent of every limiting path, so the fixes removed logic
levels rather than balancing them. Each fix registers a decision one clock
earlier: the interlock of every issue candidate is computed a clock ahead
(``resume_staged``, ``request_staged``, ``hit_staged``), the list builder and
the record timestamp widening start a clock late, RAM outputs are registered
before arithmetic, the free slot is searched one slot a clock, and the packet
path decides the kind of a control PDU a clock ahead of P_DECIDE.

Limiting paths of the final run m, seed 1::

  96 slots: between lane registers of stages 9 and 10 (s[4] in the netlist)
            total 8.50 logic 1.44 routing 7.06 steps 19
  48 slots: from resume_slot to resume_staged (interlock one clock ahead)
            total 7.87 logic 2.12 routing 5.74 steps 25

The final netlist (run m) on two seeds:

| Slots | LUT4  | CCU2C | DPR16X4 | FF    | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|-------|-------|---------|-------|-----|--------|-------------|-------------|
| 48    | 5,164 | 929   | 90      | 8,824 | 24  | 4      | 127.1 MHz   | 121.3 MHz   |
| 96    | 5,593 | 933   | 72      | 8,995 | 26  | 4      | 117.6 MHz   | 124.4 MHz   |

Both sizes meet 117 MHz on both seeds. Seed 3 was run on the netlist of run j, not on the final
one. The EBR count is 24 to 26 against the estimate of 6, because each table entry is stored in one
wide row of a RAM that is only 48 or 96 deep; holding an entry in 2 to 4 rows and issuing one
operation every 2 to 4 clocks would roughly halve or quarter it.

## Follower fixes, runs n to q

The follower gained the decrypted control path (ctrl_in), the release of a
slot whose address a new request reuses, the window cap, the count of stray
events and the doubt rule of the SN. Each run below was synthesized and placed
with ``python3 flow/ooc.py --seeds 1 2 follower48 follower96`` on the working
tree of 21 December 2026 (build/follower/ooc*, not committed).

Run n compared the address copy of every slot straight from its block RAM,
whose output has no register, in the clock in which the packet path chose its
next state::

  48 slots, seed 2: aa_copy.0.0.DOA4 (clk-to-q 4.10 ns) through 9 LUTs to
                    ctrl_kind, total 11.01 ns
  96 slots, seed 1: aa_copy.0.0.DOA15 to req_slot, total 10.60 ns

Run o registers the RAM output and the comparison, so a slot's result arrives
three clocks after its address. The limits went back to the loop's own paths,
build_busy into the issue decision, resume_slot to resume_staged, and the
lanes of stages 9 and 10. Run p decodes the operation request of the packet
path from two state bits (a 7-bit encoding) and sets the doubt bits at CLOSE
in stage 8 instead of 9. It met 117 MHz at 48 slots, and at 96 slots the
limit moved into the packet path's state decode. Run q loads the shift-and-add
multiplier in every parsing state and starts it only for a request, which took
the descriptor out of its enables, but the wider state register then limited
every size. Run r returns to a 5-bit encoding in which the four request states
share two bits. It missed only at 48 slots, seed 2, on the header words'
enables, which the descriptor handshake reached through in_desc_valid::

  48 slots, seed 2: path -> in_desc_ready -> in_desc_valid -> head[8] CE,
                    total 8.59 ns, logic 1.48, routing 7.12

Run s clears the header words when a packet is emitted instead of when the
next descriptor is taken. It met 117 MHz except at 96 slots, seed 2, on the
lanes of stages 9 and 10 (the limit of run m). Run t moves the count of
unanchored CLOSEs and its comparison to stage 8, which leaves stage 9 one
gate for the release decision.

The runs are compared in the following table (routed Fmax in MHz).

======  ==========================================  ======  ======  ======  ======
Run     Change                                      48 s1   48 s2   96 s1   96 s2
======  ==========================================  ======  ======  ======  ======
m       previous final netlist                      127.1   121.3   117.6   124.4
n       follower fixes                              86.9    90.8    94.4    stopped
o       address comparison registered               111.5   111.9   108.7   stopped
p       request decode, doubt in stage 8            124.9   118.2   112.2   stopped
q       multiplier loads, 7-bit state               113.6   111.2   115.5   116.1
r       5-bit state with request bits               124.0   116.4   123.6   127.3
s       header words cleared at emit                126.8   117.8   118.5   113.4
t       unanchored count in stage 8                 125.7   117.0   118.0   113.7
======  ==========================================  ======  ======  ======  ======

Runs n to p were stopped on 96 slots, seed 2, once the other seeds showed the
limiting path, to keep within three placement jobs.

Limiting paths of run t, which is the netlist left in the tree::

  48 slots, seed 2: between lane registers (s[4] in the netlist),
                    total 8.55 logic 2.02 routing 6.54, 116.95 MHz
  96 slots, seed 2: between lane registers (s[4] in the netlist),
                    total 8.80 logic 1.65 routing 7.14, 113.69 MHz
  96 slots, seed 1: path -> head[0] enable, total 8.47, 118.01 MHz

The netlist of run t has the following size (Yosys stat).

| Slots | LUT4  | CCU2C | DPR16X4 | FF    | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|-------|-------|---------|-------|-----|--------|-------------|-------------|
| 48    | 5,712 | 1,032 | 90      | 9,560 | 26  | 4      | 125.7 MHz   | 117.0 MHz   |
| 96    | 6,114 | 1,033 | 72      | 9,731 | 28  | 4      | 118.0 MHz   | 113.7 MHz   |

The fixes cost about 550 LUT4, 740 flip-flops and two EBR (the address copy
and the chain word) at either size. 117 MHz is not met on seed 2 at either
size. Runs r to t differ in small changes and move the
worst seed between 113 and 117 MHz, so the remaining paths are placement
dependent and a further fix has to remove a stage of logic from the stage 9
to 10 lanes rather than from the packet path. Seed 3 was not run.

## Follower timing, runs u to x

Runs u to x were synthesized and placed with ``python3 flow/ooc.py --out-dir
<folder> follower48 follower96 --seeds 1 2`` on the working tree of
21 December 2026 (not committed). The netlist names the lanes in pairs, so
``s[4]`` holds stages 8 and 9. Mapped back to the lane fields, the limit of
run t was not between stages 9 and 10 but inside stage 9, from the
registered ``expired`` bit through the release decision and ``moved`` to the
``open`` bit of the state word::

  48 slots, seed 2: s[8].expired -> release_slot -> moved -> s[9].st.open,
                    10 LUTs, total 8.55 logic 2.02 routing 6.54

Run u takes the supervision compare and the unanchored count to stage 7 and
the release, move and reopen decisions to stage 8, so stage 9 only applies
them to the state word. It moved each limit elsewhere. The CSA #1 remap
subtracted a 6 x 6 product in stage 6 of follower_channel, and the header
words took their enables through the packet path's state decode::

  48 slots, seed 1: r5_quotient1 -> r6_remap1, 10 levels, total 8.58, 116.60 MHz
  96 slots, seed 2: path -> in_pay_ready -> head[0] CE, total 8.91, 112.26 MHz

Run v splits the product at bit 3 and takes the upper part, which reaches
only bits 5:3, off in stage 7. It also clears the header words a clock after
the packet has used them. The written product was mapped to a fifth
MULT18X18D, and the descriptor's synchronous reset then limited 48 slots on
seed 1 (107.43 MHz, path -> ctrl_take -> desc LSR, 2.70 ns on the last net).
Run w writes the upper product as shifts and adds, and keeps a copy of
path == P_IDLE in its own flip-flop for the descriptor take. The header
words then limited 48 slots on seed 2 (113.65 MHz, path -> head[4] LSR).
Run x keeps a copy of path == P_LOAD and a one-hot of the load index, and
takes the descriptor and payload words outside the state case, so that no
state decode reaches the header, descriptor or label enables. A testbench
copy compared the three copies with the state register on every clock of the
unit testbench and found no difference.

The runs are compared in the following table (routed Fmax in MHz).

======  ==========================================  ======  ======  ======  ======
Run     Change                                      48 s1   48 s2   96 s1   96 s2
======  ==========================================  ======  ======  ======  ======
t       previous netlist                            125.7   117.0   118.0   113.7
u       release decisions in stage 8                116.6   118.3   122.9   112.3
v       remap product split, header clear delayed   107.4   118.4   122.8   128.3
w       idle copy, product without a multiplier     120.4   113.7   124.3   119.6
x       load copies, take outside the state case    130.4   126.6   124.2   131.2
======  ==========================================  ======  ======  ======  ======

Limiting paths of run x, which is the netlist left in the tree::

  48 slots, seed 1: resume_slot -> resume_staged, total 7.67 logic 2.21 routing 5.45
  48 slots, seed 2: search_slot -> path, total 7.90 logic 1.84 routing 6.07
  96 slots, seed 1: slot_status RAM output -> reg_rsp, total 8.05 logic 4.98 routing 3.07
  96 slots, seed 2: slot_status RAM output -> reg_rsp, total 7.62 logic 4.98 routing 2.64

The 96-slot limit starts at the unregistered output of the slot status
block RAM (4.26 ns clock to output), so it is set by the read rather than by
placement. The netlist of run x has the following size (Yosys stat).

| Slots | LUT4  | CCU2C | DPR16X4 | FF    | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|-------|-------|---------|-------|-----|--------|-------------|-------------|
| 48    | 5,816 | 1,029 | 90      | 9,519 | 26  | 4      | 130.4 MHz   | 126.6 MHz   |
| 96    | 6,206 | 1,033 | 72      | 9,690 | 28  | 4      | 124.2 MHz   | 131.2 MHz   |

Both sizes meet 117 MHz on seeds 1 and 2. Against run t the fixes add about
100 LUT4 and remove 41 flip-flops at either size. The unit testbench (53 checks) and the model tests
passed on the netlist's source. Seeds 3 and 4 were not run.

## Re-acquisition engine, runs y1 to y11

The loop gained the event start records, the FETCH and RECOVER operations
and the apply of a recovered schedule, and the new unit follower_recover
searches interval and counter beside it. Each run was synthesized and placed
with ``python3 flow/ooc.py --out-dir build/k7rtl/ooc<n> --jobs <j>
follower48 follower96 --seeds 1 2`` on the working tree of 22 December 2026
(not committed). The unit names must come before ``--seeds``, which takes
every number after it. A run marked stopped was ended once the other seeds
had shown its limit.

In runs y1 to y4 every limit lay in the engine's sequencer, where a
condition decided from a computed value reached a wide enable or a
distributed RAM write in the same clock::

  y1, 48 slots, seed 1: power_index -> power[] -> add -> saturation -> power[] write, 81.99 MHz
  y2, 48 slots, seed 1: first -> start_counter[] -> three adders -> div_low, 113.49 MHz
  y2, 96 slots, seed 1: count -> end of the ring read -> state -> unit_min reset, 106.79 MHz
  y3, 48 slots, seed 1: div_rem -> divider load -> wait state -> offset37[] write, 113.56 MHz
  y4, 96 slots, seed 2: power_bit -> used[] -> add -> saturation -> power[] write, 105.12 MHz

The fixes take the operand or the condition from a register set a clock
earlier. The powers N^s shift their multiplier bits out of a register and
store each power in a clock of its own, the operands of the CSA #1 counter
settle in free-running registers, the ring read ends on a flag, the smallest
unit is found in a pass of its own after every drop, and the divider and
multiplier are loaded in their states whatever the data.

From run y5 on, the limits moved between the engine and paths of the packet
path that had met 117 MHz before, because the added logic spreads the
follower further. Each was cut the same way::

  y3, 48 slots, seed 2: load_index == 127 -> path, 116.46 MHz (now a flag set at word 126)
  y5, 48 slots, seed 1: s[2].op (four bits) -> 5 LUTs -> s[3] LSR, 116.14 MHz
  y6, 96 slots, seed 2: desc chan and length compares -> chsel_cache WRE, 112.15 MHz
  y7, 48 slots, seed 2: s[1] -> 2.61 ns route -> fetch capture -> index LSR, 115.25 MHz
  y8, 96 slots, seed 2: path -> state decode -> convert_index LSR, 115.05 MHz
  y9, 96 slots, seed 1: search_slot -> two 2.2 ns routes -> path, 108.14 MHz
  y10, 48 slots, seed 1: candidates_left -> cap test -> evaluations LSR, 113.24 MHz

Run y6 returned the operation to three bits, FETCH and RECOVER sharing
OP_ENGINE and told apart by a lane bit. The ChSel cache compares the
descriptor's channel and length when the descriptor is taken (y7). The
engine registers every input from the loop, and the loop holds the engine's
request next to its issue logic (y8). The multiplier of the packet path is
loaded from copies of P_PARSE and P_DECIDE (y9), and the slot search takes
its first-clock and last-slot tests from flip-flops (y10). Run y11 keeps the
count of candidates left as a flag and encodes the engine's states one-hot.

The runs are compared in the following table (routed Fmax in MHz).

======  ===============================================  =======  =======  =======  =======
Run     Change                                           48 s1    48 s2    96 s1    96 s2
======  ===============================================  =======  =======  =======  =======
x       previous netlist, no re-acquisition engine       130.4    126.6    124.2    131.2
y1      engine and loop records                          82.0     80.2     84.5     stopped
y2      powers from a register                           113.5    110.9    106.8    stopped
y3      counter operands and read end registered         113.6    116.5    113.0    stopped
y4      loads without data conditions, minimum pass      115.4    122.0    113.7    105.1
y5      power bits shifted, one store a clock            116.1    120.9    118.8    117.5
y6      OP_ENGINE, operation back to three bits          118.6    117.5    118.0    112.2
y7      ChSel cache test at descriptor take              122.6    115.3    117.0    120.2
y8      engine inputs registered, request in the loop    124.9    122.0    122.8    115.1
y9      multiplier loads from state copies               none     none     108.1    117.8
y10     slot search tests from flip-flops                113.2    stopped  116.6    stopped
y11     candidate flag, one-hot engine states            120.5    122.3    124.0    118.9
======  ===============================================  =======  =======  =======  =======

Run y9 placed 96 slots only and run y10 was stopped after seed 1 of both
sizes, to keep within three placement jobs while the top-level cases ran.

The netlist of run y11, which is the one left in the tree, has the
following size (Yosys stat).

| Slots | LUT4  | CCU2C | DPR16X4 | FF     | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-------|-------|-------|---------|--------|-----|--------|-------------|-------------|
| 48    | 8,204 | 1,640 | 173     | 12,450 | 37  | 6      | 120.5 MHz   | 122.3 MHz   |
| 96    | 8,930 | 1,644 | 155     | 12,671 | 41  | 6      | 124.0 MHz   | 118.9 MHz   |

Both sizes meet 117 MHz on seeds 1 and 2. Against run x the follower gains
about 2,400 (48 slots) and 2,700 (96 slots) LUT4, 610 CCU2C, 2,930 flip-flops,
11 and 13 EBR and 2 MULT18. The engine alone, synthesized at 48 slots from
the source of run y4, takes 1,856 LUT4, 567 CCU2C, 2,074 flip-flops, 5 EBR
and 2 MULT18. The margin is smallest at 96 slots, seed 2 (1.9 MHz), and the
limits of the last runs moved between unrelated paths, so a further change
of the follower is likely to need another round. Seeds 3 and 4 were not run.

## Release runs, 22 December 2026

`python3 flow/ooc.py --seeds 1 2 follower48 follower96` on the committed RTL of 92d376f and on
the fixed RTL of commit 73f45e1.

| RTL     | follower48 seed 1 | seed 2     | follower96 seed 1 | seed 2     | LUT4 (48 / 96)  |
|---------|-------------------|------------|-------------------|------------|-----------------|
| 92d376f | 112.71 MHz        | 110.57 MHz | 112.63 MHz        | 111.86 MHz | 13,198 / 13,835 |
| 73f45e1 | 120.95 MHz        | 118.13 MHz | 124.56 MHz        | 124.08 MHz | 13,218 / 13,855 |

The misses of 92d376f were the recovery engine's evaluation compare into the evaluation
counter's reset (48 slots), follower_channel's build_busy through request_taken into the
request path (96 slots, seed 1), and the descriptor checks into the request fields' wide enable
(96 slots, seed 2). The compare is registered (pipe_more, pipe_complete), which adds a clock to
each evaluation round trip; the longest attempt is 4,494 clocks against the bound of 4,608.
build_busy has its own register loaded from the next-state values, and the request fields load
on every parse under the path_parse flip-flop. Seeds 3 and 4, run for information, gave
120.28 / 121.34 MHz (48 slots) and 120.25 / 122.84 MHz (96 slots). follower48 seed 2 keeps
1.1 MHz of margin; its path runs from stage 2 of the lane through the OP_CREATE override and a
carry chain into stage 3 (2.3 ns logic, 6.0 to 6.2 ns routing).

## Size fix F1 and three paths on the way, 23 December 2026

Yosys already removes every lane flip-flop that no later stage reads, and a flip-flop that
only passes a field on takes no LUT, so the lane's real saving was far below the 1,000 LUT4eq of
the size-fix table. Only the part that keeps every table read and write at its stage was made:
the recovered timeout is not carried past stage 6, the sync word is formed at its s[9] write,
the lane carries the 18-bit chain delay in place of the 36-bit chain end, and a CREATE no longer
loads fields at stage 3 that it never reads. The design was reviewed before its RTL was written,
with no fault shown, and the loop's schedule and the Murphi model are unchanged.

Each netlist change moved the limiting path into logic that had not changed. The following
table gives `python3 flow/ooc.py follower48 follower96 --seeds 1 2` for each step.

| Run | RTL                                                         | 48 seed 1  | 48 seed 2  | 96 seed 1  | 96 seed 2  | LUT4 (48 / 96)  |
|-----|-------------------------------------------------------------|------------|------------|------------|------------|-----------------|
| 0   | commit 0116499                                              | 120.95 MHz | 118.13 MHz | 124.56 MHz | 124.08 MHz | 13,218 / 13,855 |
| 1   | lane fields dropped                                         | 122.96 MHz | 120.48 MHz | 112.27 MHz | 123.98 MHz | 13,036 / 13,687 |
| 2   | 1, slot counters from registered pulses                     | 124.60 MHz | 115.79 MHz | 126.21 MHz | 126.06 MHz | 13,035 / 13,682 |
| 3   | 2, widening multiply started by itself                      | 120.76 MHz | 115.14 MHz | 120.19 MHz | 122.35 MHz | 13,053 / 13,690 |
| 4   | 3, drain end from a flip-flop (commit 45b5a7b)              | 122.67 MHz | 129.85 MHz | 120.58 MHz | 129.15 MHz | 13,044 / 13,665 |

Run 1 missed on the packet path's next-state logic, one LUT of which also drove the 32 enables of
count_insert_failed 20 columns away. count_created, count_insert_failed and count_no_slot now
step from registered pulses, a clock later than before. Run 2 missed on wait_count through the
E_WIDEN load into the multiplier's enables in follower_recover; the widening multiply now
starts itself in the clock in which E_WIDEN loaded it, so every attempt takes the same clocks as
before. Run 3 missed on the drain's end compare through out_pay_ready into path (2.94 ns of
routing); the drain's end is now decided in a flip-flop (drain_end) as each word leaves the
buffer. The flip-flops fell from 12,475 to 12,206 (48 slots) and 12,696 to 12,427 (96 slots), and
the EBR stayed at 37 and 41.

The unit testbench passed 66 of 66 checks before and after. Every table write, release job and
label of the old and new RTL was logged outside the repository under tb_follower,
tb_follower_recover and tb_follower_recover_all (48 slots), and the logs are identical; the
96-slot bench was compared before the drain_end change only. The packet path's state logic is
still 8 to 10 LUT levels deep, and the figures move by about 5 MHz with each placement.
