.. ============================================================================
.. specification.rst
.. Design specification of the analyzer image
.. ============================================================================

=========================================
hampsteader-ble Design Specification
=========================================

.. sectnum::
   :suffix: .

.. contents::
   :depth: 2

Design
======

The image is a wideband Bluetooth LE analyzer on one LFE5U-85F-8BG554
(83,640 LUT4, 208 EBR, 156 MULT18X18D, 4 PLLs). Two RF receivers each deliver
the whole 2.4 GHz band as 12-bit complex samples at 88 MS/s. A polyphase
channelizer per receiver splits the band into 44 bins of 2 MHz, and a
time-multiplexed demodulator per receiver decodes LE 1M packets in every bin
that carries a BLE channel. A combiner keeps one copy of each packet that
both receivers heard. The connection follower labels every data packet with
its connection slot, event counter and direction, and time-stamped records
go through an SDRAM ring to the host over a 32-bit USB FIFO bridge. The host
reads and writes registers over the same bridge. Ports, registers and
records are given in the hampsteader-ble Interface Description.

Both builds come from one SystemVerilog source and differ in the top-level
parameter ``BUILD`` only. The differences are listed in the following table.

.. table:: Builds

   ===============================  ===================  ==========================
   Item                             Full                 Export
   ===============================  ===================  ==========================
   Connection slots                 48                   96
   AES-CCM engine and key store     present              absent
   Encrypted payload in records     plaintext (ccm)      ciphertext as received
   L2CAP reassembly                 96 contexts          192 contexts
   Match-and-trigger engine         absent               present
   build_code, SYS BUILD[7:0]       0                    1
   ===============================  ===================  ==========================

In the full build ccm sits between the follower and l2cap, and in the export
build the trigger engine sits after l2cap. The CCM range of the register map is
unmapped in the export build and the TRIG range in the full build.

Every clk_core unit is timed alone out of context against 117 MHz, a third
above its clock. The figures of make ooc (flow/ooc.py, seeds 1 and 2) on
commit 61d9f83, which the run on 23ac0f1 gave again to the last digit, are
given in the following table (run record Out-of-context timing of the clk_core
units).

.. table:: Out-of-context Fmax

   ===================================  =============  ==================
   Unit                                 Seed 1 (MHz)   Seed 2 (MHz)
   ===================================  =============  ==================
   Channelizer                          160.69         168.35
   Demodulator with table copy          142.94         140.98
   Diversity combiner                   129.79         132.15
   Follower, 48 slots                   128.35         117.91
   Follower, 96 slots                   122.71         120.42
   AES-CCM engine and key store         133.90         130.63
   L2CAP reassembly, 96 contexts        152.02         148.32
   L2CAP reassembly, 192 contexts       158.08         132.12
   Match-and-trigger engine             135.83         133.14
   ===================================  =============  ==================

The shell's host side reaches 173.8 to 178.6 MHz in clk_sdram, 154.3 to
194.6 MHz in clk_host, 131.6 to 139.8 MHz in clk_core and 135.0 to 141.0 MHz
in clk_ctrl on seeds 1 to 4, in the version before its registers moved into
the I/O cells (run record Shell host side, out of context).

The units' sizes are given against the estimates of the requirements below.
LUT4 is nextpnr's TRELLIS_COMB count after packing, which includes carry
halves and distributed RAM. Neither build meets the LUT4 estimates. The
causes, read from each unit's synthesized netlist, are given in the section
Causes of the Unit Sizes that follows the table.

.. include:: unit_sizes.rst

Causes of the Unit Sizes
------------------------

The figures in this section come from flow/size_causes.py on the RTL of commit
45b5a7b. The script synthesizes each unit alone with the hierarchy kept
(read_slang --best-effort-hierarchy, synth_ecp5 -nowidelut -abc9 -noflatten)
and counts every cell per instance. LUT4eq is LUT4 plus two per CCU2C and four
per TRELLIS_DPR16X4. At commit 92d376f the hierarchical totals lay within 4%
of the flat synthesis of flow/ooc.py, and nextpnr's TRELLIS_COMB count after packing is a
further 8 to 16% higher, a residual that the netlist does not attribute.

Four units exceed 1.5 times an estimate of the requirements, as the following
table shows. The shell, the demodulator, the channelizer and l2cap stay below
1.5 times in LUT4eq and EBR.

.. table:: Units above 1.5 times their estimate

   ===================  ======  ===  ======  =============  ============  ==========
   Unit                 LUT4eq  EBR  MULT18  Estimate LUT4  Estimate EBR  Ratio
   ===================  ======  ===  ======  =============  ============  ==========
   ccm                  13,307  25   0       6,500          10            2.0 / 2.5
   Follower, 48 slots   12,056  37   6       5,000          6             2.4 / 6.2
   Follower, 96 slots   12,747  41   6       5,000          6             2.5 / 6.8
   Combiner             2,888   4    0       1,500          4             1.9 / 1.0
   ===================  ======  ===  ======  =============  ============  ==========

AES-CCM engine
~~~~~~~~~~~~~~

The engine's size is spread over its parts as the following table shows.

.. table:: ccm by instance

   ====================  ======  ======  ===  ==============================================
   Instance              LUT4eq  FF      EBR  Main structures
   ====================  ======  ======  ===  ==============================================
   ccm, own logic        6,118   3,520   10   key and IRK matching, banks, slot context
   u_aes                 1,508   1,219   10   20 S-box lookups a clock, two lanes
   u_crypt               1,655   1,476   0    foreground CCM datapath
   u_search              1,801   861     3    held buffer, candidate stepping
   u_search/u_crypt      1,657   1,482   0    second CCM datapath for the search
   u_key_store           568     809     2    64 LTKs and 32 IRKs
   ====================  ======  ======  ===  ==============================================

The ten S-box blocks hold one 256 x 8 table each, 11% of their bits, because a
round a clock needs 20 read ports. The search carries its own ccm_crypt, a
second copy of the foreground datapath (1,657 LUT4eq). The 226-bit descriptor
is registered at the input, in the foreground and at the output, and kept in
rows 120 to 127 of its packet bank (size fix C3). The direction table (96 x
78, two read ports) takes 192 distributed RAMs (768 LUT4eq). The held buffer
takes 2 EBR at 89% of their bits since its release read shares the write port
(C4). The cipher bank keeps 2 EBR at 22% of their bits for its second read
port, because a DP16KD port that both reads and writes is at most 18 bits
wide, so a 32-bit bank with a shared port takes two blocks as well.

The budget of the section Order and timing needs 8.6% of the clock for 37
channels of 251-byte PDUs, so a round a clock is more throughput than the
foreground needs. It serves the background search, whose worst case (DR-18,
continuation fragment) takes 9.9 ms.

Connection follower
~~~~~~~~~~~~~~~~~~~

The follower's size is spread over its parts as the following table shows.

.. table:: Follower by instance, 48 slots

   ======================  ======  ======  ===  ======  ==========================================
   Instance                LUT4eq  FF      EBR  MULT18  Main structures
   ======================  ======  ======  ===  ======  ==========================================
   follower, own logic     8,045   9,335   30   2       13-stage lane with the slot row
   u_channel               675     690     2    2       CSA #2 channel pipeline
   u_recover               2,698   1,792   4    0       start ring, spacing and counter search
   u_recover/u_evaluator   638     645     1    2       copy of the channel pipeline
   ======================  ======  ======  ===  ======  ==========================================

The slot table is split over 14 RAMs of 48 or 96 words and 967 bits a slot.
A 512 x 36 block is bound by its width, so they take 29 EBR at 5 to 9% of
their bits with 48 slots and 11 to 19% with 96. The pipeline lane (s[1] to
s[13]) carries each field of the row from its table read to its last use or
write back. Yosys removes every lane flip-flop that no later stage reads, and
a flip-flop that only passes a field on takes no LUT, so the lane's LUT4eq are
the loop's arithmetic and updates, not the carrying.
The recovery engine's evaluator repeats follower_channel and takes the two
MULT18 that exceed the estimate. 1,653 CCU2C (3,306 LUT4eq) do the 36-bit
wrapping time arithmetic. With 96 slots the tables, the used-channel lists
(7,104 x 6, 3 EBR) and the start ring (1,536 x 58, 6 EBR) grow, and the logic
stays within 5%.

The loop issues one operation a clock, while packets and events of 48
connections need fewer than 0.5 million operations a second, below 1% of the
issue slots.

Diversity combiner
~~~~~~~~~~~~~~~~~~

The combiner takes 18 EBR, 4.5 times the estimate. Four hold the payload
FIFO (2,048 x 33, 92% of the bits), five each hold an input FIFO of 64
records of 176 bits (the 160-bit reception record and its 16-bit arrival
clock), and four hold the pending copies, one per bin and side (88 of 143
bits). The input FIFOs' registered heads and spares take 704 flip-flops.
The fields that the take, the copy choice and the admission read at once
(key, rank, arrival and insert clocks) sit in distributed RAM, 48 deep per
side, about 230 RAM blocks of 16 x 4 with their read multiplexers. The
16-entry output queue takes 180 LUT4eq and the input registers across the
die 640 flip-flops. Out of context the combiner takes 4,826 LUT4, 2,939
flip-flops and 18 EBR and reaches 131.10 and 137.82 MHz on seeds 1 and 2
(run record Combiner with one pending copy per bin).

Fixes that keep every function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixes in the following table keep every function of the units. The
estimates come from the netlist groups above, and the measured figures are
nextpnr's counts out of context (flow/ooc.py) before and after the fix.

.. table:: Size fixes

   ====  ========================================  =================  ============  ==================================
   Fix   Change                                    Estimate           State         Measured out of context
   ====  ========================================  =================  ============  ==================================
   C1    one ccm_crypt for foreground and search   1,700 LUT4eq       not made      schedule change
   C2    AES half round a clock                    5 EBR, 300 LUT4eq  not made      schedule change
   C3    descriptor kept in the packet bank RAM    300 LUT4eq         made          with C4: 14,701 to 14,192 LUT4,
                                                                                    10,323 to 9,320 FF
   C4    held buffer read through the write port   2 EBR              made          27 to 25 EBR
   F1    lane carries only the fields in use       1,000 LUT4eq       made in part  13,218 to 13,044 LUT4 (48 slots),
                                                                                    12,475 to 12,206 FF
   F2    four words a slot, issue every 4th clock  21 EBR             not made      schedule change
   F3    recovery evaluations in the loop          640 LUT4eq, 1 EBR  not made      issue slots change
   B1    kept record read by side and index        600 LUT4eq         not made      at most 200 LUT4 after B2
   B2    one pending store for both sides          160 LUT4eq         made          4,255 to 3,393 LUT4,
                                                                                    3,017 to 2,857 FF
   ====  ========================================  =================  ============  ==================================

Each fix made was reviewed before its RTL was written, with concrete cases
worked through the old and new design (DR-53 is the one fault shown). C3 reads
the descriptor back in 9 clocks in the foreground and 9 at the output, which
raises the aligned-burst load of the section Order and timing from 8.4% to
8.6% of the clock. B2 saved far more than estimated, because the single
pending read also removed most of the three-way choice of the kept copy. F1
saved far less, because Yosys already removes lane flip-flops that no later
stage reads, and a flip-flop that only passes a field on takes no LUT. Only
the part of F1 that keeps every table read and write at its stage was made,
so the loop's schedule and its Murphi model are unchanged. The follower's
timing moved with each netlist change, and three paths that the change
exposed were registered (run record Follower, out of context).

C2 would double the block time, so the load of 37 channels would rise to
about 16% of the clock and the DR-18 search to about 19 ms. F2 changes the
stages at which the tables are read and written and F3 the attempt bound of
4,608 clocks. C1, C2, F2 and F3 change a schedule and are left for a later
release, each with a review of its changed design before its RTL. B1 after B2
would move the keep decision into the compare clock, which holds the
combiner's limiting path on seed 1, for at most 200 LUT4. The rest of the
overshoot is function that the estimates do not cover, above all ccm's
background search and the follower's recovery engine.

A packet passes the units in this order: capture, channelizer, demodulator,
combiner, follower, ccm (full build), l2cap, trigger engine (export build),
record builder, crossing buffer, merge, SDRAM ring, bridge. Two register
stages with a spare entry sit between units in hb_core: the descriptor
between the combiner and the follower, and in the export build the payload
words between the follower and l2cap, where ccm's own registers are missing
and l2cap's ready would otherwise reach the follower's payload buffer read
in one clock. The follower's
records and l2cap's records are merged at record boundaries, the follower's
first, and a PHY_LEFT keeps the follower for its CONN_RELEASE
(rtl/top/core_records.sv).

Clocks and Resets
=================

Clock domains
-------------

The image has five clock domains, listed in the following table. Both ADCs
are clocked from one reference on the RF board, so clk_rxb has the frequency
of clk_core but an unknown phase, and every crossing between them is
treated as asynchronous.

.. table:: Clock domains

   =========  =======  ======================  ============  ===========================  ==========================================
   Clock      Freq     Source                  PLL           Divisions (CLKI/FB/OP), VCO  Contents
   =========  =======  ======================  ============  ===========================  ==========================================
   clk_core   88 MHz   receiver A DCO, W2      LLC_GPLL0     1 / 1 / 6, 528 MHz, CLKOS    capture A, alignment, timestamp, deskew,
                                                                                          channelizers, demodulators, combiner,
                                                                                          follower, record builder
   clk_rxb    88 MHz   receiver B DCO, W25     LRC_GPLL0     1 / 1 / 6, 528 MHz, CLKOS    capture B, B FIFO write side
   clk_sdram  125 MHz  oscillator, A24         URC_GPLL1     1 / 5 / 5, 625 MHz           merge, ring, SDRAM controller
   clk_host   100 MHz  bridge clock, A2        ULC_GPLL1     1 / 1 / 6, 600 MHz           bridge, upstream multiplexer, parser
   clk_ctrl   25 MHz   oscillator, A24         none (DCCA)   \-                           register bus master, SYS, CLOCKS, ADC
                                                                                          serial ports, clock monitors, gap control,
                                                                                          reset control
   =========  =======  ======================  ============  ===========================  ==========================================

Every PLL uses FEEDBK_PATH CLKOP and CLKOP_CPHASE 2. The two receiver PLLs
drive their clock from CLKOS (CLKOS_DIV 6, CLKOS_CPHASE 2), whose phase the
deskew logic moves in steps of an eighth of the VCO period (237 ps, 48 steps
to the clock period). CLKOP only closes the loop, because a step on the
feedback output would be undone by the loop. clk_core reaches the core
through a DCCA whose CE is the gate of the gap control. It opens after
receiver A's clock has been good for 64 clk_ctrl ticks, so the core never
sees the VCO before lock. clk_host reaches the bridge through a DCCA too.
Its CE is cleared as soon as the bridge PLL drops LOCK and set again through
a three-stage chain in clk_ctrl once clk_host has been good for 64 ticks, so
the bridge never runs on the VCO before lock either. The clk_host monitor
watches the PLL output ahead of this gate. The control domain runs from the oscillator, which
keeps the register bus and the host link up while the RF board has no
clocks.

Resets
------

clk_ctrl is reset as a whole for 15 of its cycles after configuration, and
that reset requests the reset of every other domain. Every other domain has
its own reset, which reset_sync asserts and releases on that domain's clock.
The request passes a two-stage synchronizer and then a three-stage release
chain, so every register of the domain sees the reset change just after its
own clock edge. The crossing pointers take the reset as a synchronous input,
and every other register uses it as an asynchronous clear. A reset requested
while the domain's clock is stopped takes effect when the clock returns, and
each request is held until then. A clock-loss request is held while the
clock is not good, and a returning clock is reported good only after 64
clk_ctrl ticks. A clock-loss request of clk_host is further held until
rst_host is seen in clk_ctrl, because the bridge clock's gate opens only
after clk_host is good and the request would otherwise end before the first
edge. A SYS RESET[0] request is held until the core's reset is
seen in clk_ctrl, because the core clock is gated during a gap. The host can
also reset the register logic of clk_ctrl alone. The resets are requested as
the following table shows.

.. table:: Reset requests

   ==========  ============================================================================
   Domain      Requested while
   ==========  ============================================================================
   clk_core    SYS RESET[0] is set and until the core has taken that reset, or receiver A's
               clock has not yet been good once
   clk_rxb     SYS RESET[3] is set, or receiver B's clock is not good
   clk_sdram   SYS RESET[1] is set, or clk_sdram is not good
   clk_host    SYS RESET[2] is set, or clk_host is not good and until rst_host is seen
   clk_ctrl    SYS RESET[4] was written, from the end of the 32-cycle request of that write
               for 32 clk_ctrl cycles
   ==========  ============================================================================

A loss of receiver A's clock after its first lock is a gap, never a reset.
What a reset of each domain alone clears and keeps is given in the following
table.

.. table:: Reset of one domain alone

   ==========  ======================================================  ==================================================
   Domain      Cleared                                                 Kept
   ==========  ======================================================  ==================================================
   clk_core    core timestamp (restarts at 0), alignment state and     ALIGN TRIM, the tap targets, DELAYF taps, phases
               counts, B FIFO read side, DESKEW measurement, SAMPLES,  and slips of both receivers, everything outside
               PATTERN0/1 and alternate bit, channelizers,             clk_core, the records already committed to the
               demodulators and their registers, both address table    crossing buffer
               copies (512-cycle sweep), combiner, follower (48 or 96
               cycle sweep, every slot freed without CONN_RELEASE),
               ChSel cache, record builder with a record in flight
   clk_rxb     capture B pipeline and the B FIFO write pointer         receiver A and the whole core. b_present drops,
                                                                       RX_PRESENCE is written, and on return the FIFO
                                                                       restarts with SLIP cause 1 and core_flush
   clk_sdram   merge, ring pointers (every unread record is lost),     every other domain, and every record in both
               SDRAM controller (initialization without the 200 us     crossings into clk_sdram that the merge has not
               pause), RING registers, read sides of both crossings    taken whole. A record that the merge had begun is
               into clk_sdram, uncommitted words of the host crossing  delivered again from its first word. The core side
                                                                       keeps filling the crossing buffer and drops
                                                                       records when it is full
   clk_host    bridge sequencer and pins once the access in progress   the ring and its read pointer, every word of the
               has ended, the parser's command output, read sides of   ring and response crossings that the chip has not
               the ring and response crossings                         taken, the record in progress, a write command
                                                                       waiting for its data word, commands already in the
                                                                       command buffer
   clk_ctrl    register bus master with SCRATCH and RESET, the CLOCKS  TICKS, clock monitors, gap control and its
               block but GAPS and LAST_GAP, ADC_A and ADC_B (a serial  records with CLOCKS GAPS and LAST_GAP, the
               transfer is cut and CONTROL returns to its reset        register bridges with their sequence numbers,
               value, so adc_x_reset goes low), write side of the      the command buffer and every other domain
               response crossing
   ==========  ======================================================  ==================================================

A clk_ctrl reset after configuration clears everything in clk_ctrl and
requests every other domain's reset. It keeps the DELAYF taps, the receiver
phases and word slips, ALIGN TRIM and the command buffer's contents.

No port accepts a transfer while the logic behind it is in reset. The rules
that give this are:

- A crossing FIFO's write side is not ready while its writer is in reset,
  and its read side is not valid while its reader is in reset. A write-side
  reset drops the words after the last commit. In the two crossings into
  clk_sdram the words of a record are released to the writer only when the
  merge has taken the record's last word, and a read-side reset returns to
  the first record not taken whole. In the two crossings into clk_host a
  word is released when the bridge chip has taken it, and a read-side reset
  returns to the first word not taken. The command crossing's read side is
  never reset. Pointers are never reset, only realigned, so a reset of one
  side alone leaves the crossing consistent.
- The bridge's own reset waits for the access on its pins to end, because
  a word that the chip took at the edge of the reset would otherwise be sent
  again. It starts at most five clk_host cycles after rst_host, when a read
  of four cycles has just begun, and ends one cycle after rst_host. A
  request that ends no later than the access is held, and the bridge's
  reset then lasts two cycles. The bridge keeps the record in progress
  through the reset and goes on from the first word the chip refused, so the
  host receives whole records only. The parser keeps a write command whose
  data word has not been read, and the first word read after the reset
  completes it.
- The register bus master forwards a request to clk_core or clk_sdram only
  while that domain is alive in clk_ctrl, which means that its clock is good,
  no reset is requested, its reset release has been seen through a
  synchronizer and, for clk_core, no gap is in progress. A request that
  crosses while the far domain is entering reset is delivered in the first
  cycle after the reset ends, and its answer is discarded by its sequence
  number.
- The core outputs no valid samples, bin-samples or descriptors in reset,
  the record builder takes nothing, and the follower takes no descriptor
  until its slot sweep has ended. Inside hb_core every unit takes its own
  registered copy of rst_core, and register requests are delayed by the same
  clock, so an access in the first cycle after the reset ends meets the units
  out of reset.
- The address table copies take commands into a four-entry queue during
  their 512-cycle sweep and run them after it. Probes during the sweep miss.
- The register bus master starts no command from the SYS RESET[4] write
  until the end of the clk_ctrl reset. It answers that write first, and the
  reset starts only when the other requested resets have ended, so neither
  the answer nor another domain's reset is cut. Commands wait in the command
  buffer, and the first starts in the first clk_ctrl cycle after the reset
  ends.

A port on a divided clock gets that clock or its phase at the boundary. The
image has no divided clocks in the fabric. The clock monitors divide each
clock by 16 only into a toggle bit that crosses as data.

Clock crossings
---------------

Every signal that crosses a domain boundary goes through one of the
crossings in the following table. The bounds apply to the routed delay from
the launching flip-flop to the first destination flip-flop. nextpnr does not
time paths between unrelated clocks, so the flow's crossing report checks
them in the routed design of both builds. No routed figure is recorded yet,
so the last column is empty.

.. table:: Clock crossings

   ===  =====================  ==========================  ========================================  ============  ========
   No.  From                   To                          Cell and rule                             Bound         Routed
   ===  =====================  ==========================  ========================================  ============  ========
   1    clk_rxb (B samples)    clk_core                    align_fifo RAM, each entry written at     57 ns         \-     
                                                           least 5 core cycles before it is read
   2    clk_rxb (B FIFO        clk_core                    5-bit Gray pointer through cdc_sync       11.36 ns      \-
        write pointer)                                                                               skew + delay
   3    clk_core records       clk_sdram                   cdc_fifo 512 x 33, COMMIT, pointer        8 ns          \-
                                                           by handshake, read pointer Gray
   4    clk_ctrl records       clk_sdram                   cdc_fifo 32 x 33, COMMIT                  8 ns          \-
   5    clk_sdram ring         clk_host                    cdc_fifo 512 x 33, COMMIT                 10 ns         \-
   6    clk_ctrl responses     clk_host                    cdc_fifo 16 x 33, COMMIT                  10 ns         \-
   7    clk_host commands      clk_ctrl                    cdc_fifo 4 x 57, Gray pointers, read      40 ns         \-
                                                           side never reset
   8    clk_ctrl and clk_core  clk_core and clk_ctrl       regbus_bridge: two cdc_handshake with     11.36 ns      \-
                                                           held data and a 4-bit sequence number,
                                                           timeout 64 clk_ctrl cycles
   9    clk_ctrl and           clk_sdram and clk_ctrl      regbus_bridge as No. 8                    8 ns          \-
        clk_sdram
   10   clk_ctrl               clk_core                    b_ready, gap_hold, gap_apply, cdc_sync    \-            \-
   11   clk_ctrl (advance)     clk_core                    held one tick before gap_apply rises      40 ns         \-     
   12   clk_core               clk_ctrl                    hold and apply acknowledges, cdc_sync     \-            \-
   13   clk_core (ts_now)      clk_ctrl                    read only while the core is held or       120 ns        \-     
                                                           stopped for 3 ticks
   14   every clock, for A     clk_ctrl                    divide-by-16 toggle and PLL LOCK,         \-            \-
        adc_a_dco                                          cdc_sync
   15   clk_ctrl               each domain                 reset request into reset_sync, 2 stages,  \-            \-
                                                           then the 3-stage release chain
   16   each domain            clk_ctrl                    reset state back through cdc_sync         \-            \-
   17   clk_ctrl               clk_core                    DCCA CE of the core clock gate            \-            \-
   18   clk_core               B I/O cells                 DELAYF MOVE, LOADN and DIRECTION;         34 ns         \-     
                                                           DIRECTION settles 4 cycles before MOVE
   19   B I/O cells            clk_core                    DELAYF CFLAG, cdc_sync                    \-            \-
   20   ADC SDIO pin           clk_ctrl                    sampled where adc_x_sclk rises, a half    \-            \-
                                                           period after the ADC drives it
   21   clk_core, clk_sdram,   clk_ctrl                    status flip-flops and build_code,         \-            \-
        clk_host                                           cdc_sync
   22   adc_a_dco              clk_core                    divide-by-4 toggle of the fast loss       \-            \-
                                                           detector, cdc_sync
   23   clk_core               PLL A and B phase inputs    PHASEDIR settles 4 cycles before          \-            \-
                                                           PHASESTEP falls, PHASESTEP low 4 cycles
   24   clk_core               clk_rxb                     SLIP bits of receiver B, held stable      \-            \-
                                                           while B is trained
   25   clk_core (fast loss)   clk_ctrl                    with the acknowledges of No. 12           \-            \-
   26   clk_ctrl, LOCK of the  clk_host                    DCCA CE of the bridge clock gate, preset  \-            \-
        clk_host PLL                                       of ft_wr_n, ft_rd_n and the bridge's
                                                           held flag; the preset ends one clk_ctrl
                                                           tick before the gate opens
   ===  =====================  ==========================  ========================================  ============  ========

A dash in the bound column marks a single bit, or a bus held stable far
longer than its sampling, whose only requirement is the two-flip-flop
synchronizer. A cdc_sync input is a flip-flop of the source domain, a
hard-cell output (LOCK, CFLAG) or a constant, because logic ahead of the
synchronizer can pass a transient value that it catches. A cdc_handshake
holds its data from the request until the acknowledge returns, and the
destination samples it two cycles after the request, so its bound is one
destination period. A COMMIT crossing moves its write pointer only at record
ends, and that pointer crosses in a handshake, so the reader sees whole
records only, even when the write clock stops in the middle of one. A Gray
pointer needs its delay below one destination period, which gives the bounds
of crossings 2 to 7.

A Gray pointer keeps its one-bit change at the synchronizer only while its
bits arrive in the order in which they changed. The spread of the routed
delays of its bits to their first synchronizer flip-flops (latest less
earliest) must stay below the shorter of the source and destination periods,
because a cdc_fifo's read pointer can step on successive source edges, and
every bit must run from its pointer flip-flop straight to the synchronizer.
The flow's crossing report (flow/crossings.py) measures every pointer bit
from nextpnr's detailed net timings, and fails a pointer that breaks either
rule, lacks a bit or reaches its synchronizer through logic. The routed
figures are given in the hampsteader-ble Hand-off Datasheet, Section Clock
Crossings.

Clock loss and gaps
-------------------

When the RF board recalibrates its gain it stops both ADC clocks. The image
marks the gap, keeps the host link up and resumes when the clocks return.

A's PLL can run on for a while after its reference stops, so the loss is
watched on the DCO itself, in two places. A fast detector in clk_core divides
the DCO by 4 and samples the top bit through a synchronizer. While A runs the
sampled bit stays level for one to three cycles. After four cycles without a
change the detector holds the core by itself, which stops the timestamp and
the sample streams. The hold comes at most 10 clk_core cycles (114 ns) after
the last rising edge of the DCO: two edges for the divider, one cycle of
aperture, two of synchronizer, four of silence and one register. The samples
captured after the last edge and before the hold, at most 10, are cleared
with the partial packets that hold them by core_flush at the end of the gap.
The clock monitor in clk_ctrl watches a divide-by-16 toggle of the DCO and
A's PLL lock. When A's PLL output stops with its reference, the core stops
with it and the monitor's report starts the gap instead.

The gap control in clk_ctrl runs the following sequence.

1. The gap starts when the detector's hold is seen through its synchronizer,
   or when A's toggle has not changed for 8 ticks or its PLL reports no lock,
   whichever comes first. The gap control raises gap_hold, records the tick
   count, whether receiver B is lost too and which of the two started the
   gap, and starts counting ticks.
2. The core acknowledges the hold through its synchronizer. After the
   acknowledge, or after 8 ticks when the clock has already died, the gate
   of clk_core closes.
3. Three ticks later the frozen timestamp is read and GAP_START is sent.
4. When the monitor has reported the loss and receiver A's clock has then
   been good for 64 ticks, the gate opens with the hold still on. A fast loss
   that the monitor never reports, such as a few missing edges, ends this
   wait 32 ticks after the gap started. After 4 more ticks the advance is
   offered, and gap_apply rises one tick later. A clock lost again in this
   interval returns the sequence to step 4's wait.
5. The core adds the advance to the timestamp, restarts the B FIFO and
   acknowledges. The gap control reads the timestamp, releases the hold and
   sends GAP_END. In the core the hold's release gives core_flush, which
   clears the demodulators' partial packets, and one cycle later
   core_resume, which starts RESUME in the follower.
6. An apply not acknowledged within 64 ticks closes the gate again and the
   sequence continues from step 4.

The advance is a correction plus 3.52 samples per tick counted, with a
fractional accumulator carried between gaps. The correction covers the time
that the tick count misses, about 22 samples of the apply-to-release
handshake and the time from the hold to the start of the count. The
correction and the base uncertainty depend on what started the gap, as the
following table shows. GAP_START word 4 marks the path.

.. table:: Gap advance correction

   ==============  ==========  ===========  ======================================================
   Started by      Correction  Base         Basis
   ==============  ==========  ===========  ======================================================
   Fast detector   36          4            Timestamp error of -1 to +2 samples over 12 stop
                                            phases spread over one tick, plus one sample for the
                                            fraction and one for the synchronizers
   Clock monitor   44          30           The count starts 23 to 39 samples after the clock
                                            stops (the last toggle change 0 to 4.5 ticks before
                                            it, then 8 ticks of silence, 2 of synchronizer and 1
                                            register), 45 to 61 samples missed in all
   ==============  ==========  ===========  ======================================================

The monitor path keeps the correction and uncertainty that it had before the
fast detector, which cover its range with room to spare. The fast detector's
figures come from the shell RF unit testbench with A's PLL running on for
500 ns after its reference stops. How long the real PLL runs on, and its
LOCK fall time, are assumed, not measured.

The tick count carries the frequency error of the 25 MHz oscillator, which
is within +/-50 ppm of the sample clock (a). The count can therefore be off
by 3.52 x 50e-6 = 1.76e-4 samples per tick, 4.4 samples per ms. GAP_END word 5
gives the uncertainty of the advance as the path's base figure plus a growth
term. A growth accumulator adds 12/65536 = 1.83e-4 samples per tick counted,
which rounds the error rate up, and the growth term is its whole part plus 1
whenever it holds a fraction. The growth is 4.58 samples per ms of gap, so a
gap of 10 ms (250,000 ticks) gives 46 samples and a word 5 of 76 on the
monitor path. The accumulator starts at zero with each gap, unlike the
advance fraction. It steps with the tick count and stops with it at
2^32 - 1 ticks (786,432 samples), so it never wraps. CLOCKS UNCERTAINTY
reads the larger base figure, 30, without the growth.

Loss of receiver B alone does not stop the core. b_present drops, an
RX_PRESENCE record is written, the combiner passes receiver A's packets at
once and drops B's, and the B FIFO stops. When B returns the FIFO restarts
with SLIP cause 1, both demodulators are flushed and RX_PRESENCE is written
again.

Capture and Deskew
==================

Each receiver has 12 LVDS data lanes at 176 Mb/s DDR, a bit time of 5.68 ns.
Every lane passes a DELAYF and an IDDRX1F, whose rising-edge bit is I[k] and
falling-edge bit Q[k], and one fabric register. Receiver A is captured in
clk_core and receiver B in clk_rxb.

A lane's sampling point is set in three ways. The receiver's clock phase
moves all 12 lanes together over the whole clock period, two bits, in 48
steps of 237 ps. The DELAYF of each lane delays its data by up to 127 taps of
about 25 ps (assumed), 3.2 ns, which moves the sampling point earlier in the
data. A word slip takes a lane that is one bit early by its I bit from the
previous falling edge and its Q bit from the rising edge, with no added
latency. A lane one bit late cannot be slipped, and the training avoids it
by its choice of phase.

All lanes of a receiver can be centred when their eye centres, taken modulo
one bit, lie within 2.7 ns of each other. That is the 3.2 ns tap range less
twice the 237 ps phase step, the error of a centre found by the sweep. This
is the board's limit on lane skew. The skews of the board are not known, so
the limit is stated for the board's design rather than checked.

Deskew is trained by the host with the ADC sending an alternating test
pattern, which it writes to PATTERN0 and PATTERN1. The training rule is as
follows.

1. With every tap at 0 and no slip, the receiver phase is swept over its 48
   steps (every second step is enough). Each lane is error-free over about
   one bit of the sweep, and the middle of its longest error-free run, taken
   as a skew between minus and plus one bit, is its eye centre.
2. The receiver phase is chosen so that the rising edge falls on the centre
   of every lane's I bit, or with a slip on the centre of its Q bit one bit
   later, after a tap delay of 0 to 127 taps, and so that the smallest
   distance of any lane's delay from the ends of the tap range is largest.
   Each lane's slip and tap follow.
3. At that phase every lane's taps are swept on their own axis. An
   error-free run that touches neither end of the tap range replaces the tap
   of step 2 by its centre. A run that touches an end is truncated, and the
   tap of step 2, which comes from the phase sweep, is kept.
4. ALIGN TRIM is set after both receivers are trained, because the phase
   moves a receiver's capture by up to one sample.

Taps, phases and slips are kept over gaps and over resets of clk_core and
clk_rxb, because the DELAYFs and the PLLs have no reset and the board skew
does not change with them. A phase step of receiver A moves clk_core itself,
so one core cycle is 237 ps longer or shorter. The PLL's phase-step pins and
step size are assumed from the EHXPLLL port list and are not checked against
a data sheet.

Receiver Alignment
==================

Timestamps
----------

The core timestamp ts_now is a 64-bit counter in clk_core that advances by
one per cycle (11.36 ns) and by the gap advance at the end of a gap. It
restarts at zero after a clk_core reset and wraps after 6,600 years. Its
phase, ts_now modulo 44, is counted alongside it.

Receiver A's sample carries ts_now - 3. Receiver B's sample carries
ts_now - 15 - TRIM, where 15 is the latency of capture, the B FIFO at its
start level and the synchronizers. Each sample also carries its phase, its
timestamp modulo 44, and the channelizers start their frames on phase 0, so
both receivers' frames start on timestamps that are multiples of 44. TRIM
absorbs the delay difference of the two receivers' paths in whole samples,
round(delay / 11.36 ns). With it the two receivers' timestamps agree within
one sample for B delays of 0 to 30 ns, as the top-level case ts_delays shows.

B FIFO and the slip rule
------------------------

Receiver B's samples cross into clk_core through a 16-entry FIFO. At every
start the read pointer is set so that the fill seen in clk_core is 8, and
the latency is fixed from then on. The write pointer passes a two-flip-flop
synchronizer, so the start is ambiguous by one cycle, which is the one-sample
tolerance above. The FIFO starts after every clk_core reset once receiver B
is ready, after a return of receiver B, after an ALIGN CONTROL or TRIM write
and at the end of a gap. The start that follows a TRIM write waits until the
new offset reaches the B samples, so that no B frame mixes two timings.

After the start the fill may flip between two neighbouring values when B's
clock edge falls in the synchronizer's aperture, and that is ignored. A slip
is a fill that differs from 8 by two or more for 64 consecutive cycles, and
restarts the FIFO with SLIP cause 0. Every SLIP pulses core_flush, which
clears the partial packets of both demodulators.

Channelizer
===========

Filter bank
-----------

Each receiver has one channelizer, an odd-stacked, critically sampled
polyphase filter bank with 44 branches of 8 taps (352 taps). A frame is 44
input samples and starts on the sample of phase 0. Bin k of the frame that
starts at sample t is

   X_k(t) = s x sum_{l=0}^{351} h[l] x[t + 43 - l] exp(j pi (2k - 43) l / 44) / 4096

apart from rounding, where h is the prototype and s is +1 on the first frame
after a start and alternates after it. Bin k is centred at 2441 + (2k - 43)
MHz, so BLE RF channel 2402 + 2m MHz is bin m + 2, and bins 0, 1, 42 and 43
carry no BLE channel. The output is one bin-sample per clock, bins in
ascending order, each carrying the frame_ts of its frame. The prototype and
the constant tables are generated by model/gen_channelizer_coeffs.py into
rtl/front/channelizer_coeffs.svh, which model/channelizer.py reads, and the
RTL and the model agree bit for bit.

Arithmetic
----------

Every rounding is round half up, which adds half an output unit and then
shifts right arithmetically. The word widths are listed in the following table.

.. table:: Channelizer arithmetic

   ==========================  ===========================================================  ======================
   Stage                       Operation                                                    Result
   ==========================  ===========================================================  ======================
   Input                       12-bit I and Q                                               12 bits
   Branch filter               8 products of 12-bit samples and 12-bit coefficients (peak   u, 17 bits
                               1299, sum 60,828, (-1)^tap folded in), 27-bit sum,
                               + 2^6 >> 7
   Half-bin twiddle            18-bit exp(j pi p / 44) at 2^16 scale, sign flipped on odd   v, 17 bits
                               frames, 4 products, + 2^15 >> 16
   Four-point DFTs             exact 19-bit sums, + 2 >> 2                                  y, 17 bits
   Eleven-point DFTs           18-bit pre-adds, 18-bit constants at 2^16, 38-bit sums,      16 bits
                               (x0 x 2^16) + sum, + 2^18 >> 19, saturate
   ==========================  ===========================================================  ======================

The 44-point DFT is a Good-Thomas prime-factor DFT of 4 x 11 points, input
slot s taking branch (11 (s mod 4) + 4 floor(s / 4)) mod 44, with no
twiddles between the stages. The gain is sum(h) / 4096 = 14.85, so a
full-scale tone (amplitude 2047) gives about 30,400 LSB, and the worst
switch-on overshoot, 32,540, still fits 16 bits. The arithmetic adds 0.108
LSB^2 per component to the 0.355 LSB^2 of the input's own quantization floor
at the output (1.16 dB, 0.92 dB of it from the 16-bit output rounding). The
figures are computed by tests/test_channelizer.py.

Frequency response
------------------

The passband reaches 0.7 MHz from a bin centre with 0.30 dB of ripple. Every
frequency 1.3 MHz or more from a bin centre is attenuated by at least
54.54 dB, as tests/test_channelizer.py::test_stopband_rejection computes from
the coefficients. The RTL testbench tb/unit/channelizer measures 57.0 to
57.2 dB in the other bins for centre tones.

Framing and latency
-------------------

A cycle with in.valid low, or a sample whose phase breaks the sequence, ends
the run and drops the partial frame. The run restarts at the next phase-0
sample with zero history, so the first seven frames after a restart are the
filter's start-up transient. In reset the channelizer takes no samples,
drops its frames in flight and holds out.valid low. Bin 0 of a frame appears
130 clocks after the frame's phase-43 sample and bin 43 at 173 clocks. The
channelizer takes 30 MULT18 (16 branch, 4 twiddle, 10 DFT) and 14 EBR
(8 delay line banks, 3 coefficient rows of 96 bits, 1 twiddle, 1 transpose,
1 reorder). Every multiplier registers its operands and its product inside
its own MULT18X18D (channelizer_mult), so the paths into and out of a
multiplier are single routes wherever the placer puts it. These registers
add three clocks to the latency, and frame_ts travels with the data, so no
later unit depends on the figure.

Demodulator and Packet Decoder
==============================

One demodulator per receiver serves all 44 bins by time multiplexing, with a
pipeline of 24 stages and per-bin contexts in block and distributed RAM.
Each bin holds a shared context and one context per sample phase, because
the LE 1M PHY gives two bin-samples per symbol and the two phases are
demodulated separately. A bin is revisited every 44 cycles, longer than the
read-to-write-back distance, so no bypass is needed. The rules below are
those of the RTL and of model/front.py, which agree bit for bit
(tb/unit/demod compares them).

Discriminator
-------------

The frequency sample of bin-sample x[n] is the angle of x[n] conj(x[n-1]),
with x[n-1] the previous bin-sample of the same bin. The product is
normalized so that its larger component has 15 magnitude bits and passed
through a 10-step vectoring CORDIC, giving the angle in units of 2 pi / 4096
(488.3 Hz of frequency per unit over one 0.5 us sample). A flushed bin uses
zero as its previous sample.

Symbol decision
---------------

A bit is decided from the phase step over a whole symbol, g[n] = f[n] +
f[n-1], the sum of the current and the previous frequency sample of the bin.
The previous step is held in a 64-entry distributed RAM. With est the
phase's offset estimate, the error is e = 2 g[n] - est and the bit is 1 when
e is not negative.

Alternation and offset
----------------------

While a phase searches, its difference d = g[n] - g_prev, where g_prev is
the same phase's previous symbol step, counts as an alternation when ``|d|`` is
at least 2 x ALT_THRESHOLD and its sign differs from the last one. The offset
estimate comes from a running mean m of g[n] + g_prev that covers one
alternation run. The second alternation of a run sets m to g[n] + g_prev,
and every other sample updates it as m += (g[n] + g_prev - m) / 4. Every
sample of a run of 4 or more alternations (the preamble) loads the estimate
with m as it stood before that sample and restarts the count of bits since
the preamble. The first and the last step of a run straddle its edges, where
a bit next to an equal bit has a wider step than an alternating one, so
both are left out of the estimate. A run inside the access address reloads
the estimate in the same way. Outside a run the estimate tracks the decided
bits, est += (e - 1800 sign(e)) / 16, until a sync word is matched, and the
estimate is then held for the packet. The access address is matched only
within 32 bits after the end of an alternation run.

Phase choice
------------

Each phase keeps a running eye opening, the mean of ``min(|e|, 4095)`` with a
shift of 4. A phase that matches a sync word goes to a candidate state for
one sample. On the next sample, which belongs to the other phase, the other
phase takes the packet if it matches the same access address with a wider
eye. Otherwise the candidate phase takes it. The first phase to match is
often the worse one, which is why the choice waits. SYNCS counts at this
decision.

Sync words
----------

The advertising access address 0x8E89BED6 is accepted with at most one bit
error and reported as 0x8E89BED6. Any other address needs an exact match in
the address table, which is probed with the last 32 bits of every searching
phase in bins that carry a BLE channel. The advertising test comes first, so
a table address within one bit of 0x8E89BED6 is taken as advertising. The
CRC of an advertising packet starts from 0x555555 and that of a table address
from the CRCinit of its entry.

Sync timestamp
--------------

A packet's timestamp is the frame_ts of the bin-sample on which the last
access address bit was decided on the phase that takes the packet. It lies a
fixed delay after the start of the packet on air, 40 us of preamble and
address plus the channelizer and discriminator delay, the same for every
packet of both receivers.

Packet decoding
---------------

After sync the PDU bits are dewhitened with x^7 + x^4 + 1 seeded with the
channel index and bit 6 set, and the CRC x^24 + x^10 + x^9 + x^6 + x^4 + x^3 +
x + 1 is run over header and payload. The length is the second header byte,
and the packet ends after 16 + 8 length + 24 bits. The PDU (header, payload,
CRC) is written into the bin's payload buffer, 65 words per bin in 3,072
words of EBR. The descriptor is issued 24 clocks after the bin-sample of the
last CRC bit. It has no queue and no ready signal, so the combiner must take
it.

RSSI
----

RSSI is clamp(L(sum(P >> 9)) - L(N) + 72, 0, 255), where P = I^2 + Q^2 of the
packet phase's N = 8 (length + 5) bin-samples from sync to the last CRC bit,
and L(x) is 8 floor(log2 x) plus the next three bits of x. It is thus the
level of the mean power in units of 3/8 dB (0.376 dB).

Alias rule
----------

The bin rate equals the channel spacing, so a strong signal leaks into other
bins through the stopband and aliases onto their centres, where its access
address is decoded too (hampsteader-ble Design Review, DR-15). Each bin keeps
a level filter lp += (8 L(P) - lp) / 4, and its strength at sync is lp / 8.
A four-entry list per demodulator holds (address, highest strength, age in
frames), and an entry is live for 4 frames after its last update. On the
bin's third sample after sync, the sync is dropped when a live entry with the
same address is stronger by at least ALIAS_THRESHOLD (80 units, 30.1 dB, by
default, 0 disables), and ALIAS_REJECTS counts it. A dropped sync was already
counted in SYNCS. A weaker sync decided before the stronger one of the same
address is not dropped and gives a PACKET record, usually with a bad CRC.
The channelizer's 54.5 dB rejection leaves every alias more than 24 dB below
its source. Two advertisers on different channels with the same address and
a level difference above 30 dB lose the weaker packet.

Flush and payload buffer service
--------------------------------

core_flush clears the contexts of the next 88 bin-samples (two frames) and
the alias list, so no partial packet is passed on. There is no overrun check
on the payload buffer. A bin's buffer is next written 72 symbols after its
previous packet ends at the earliest (preamble 8, address 32, header 16 and
16 payload bits), which is 6,336 clocks. The combiner reads the first word
of the kept copy at most 6,141 clocks after the packet ends, or drops the
packet, so the read always precedes the next write.

Packet-error rate
-----------------

The packet-error rate against the per-channel signal-to-noise ratio comes
from the model's run over rendered receiver samples, not from RTL runs (run
record Packet-error rate of the bit-exact front end). The table is generated
by model/per.py and included here.

.. include:: per_table.rst

Address Table
=============

Each demodulator has its own copy of the address table. Both copies get the
same commands from the follower in the same order and reach the same state,
and the follower reads copy A's response. A copy is a two-way cuckoo table
of 512 sets per way, each entry {valid, address, slot, CRCinit}, in 4 EBR
read through the probe port and written through the other. The indexes of
address a are given in the following table, with rotl13 a left rotation of
the 32-bit address by 13 and rev9 the bit reversal of a 9-bit piece.

.. table:: Address table indexes

   =====  =====================================================================
   Way    Index
   =====  =====================================================================
   0      a[8:0] ^ a[17:9] ^ a[26:18] ^ a[31:27]
   1      rev9(r[8:0]) ^ r[17:9] ^ r[26:18] ^ r[31:27] ^ a[12:4], r = rotl13(a)
   =====  =====================================================================

A probe reads both ways and hits when a valid entry holds the probed address,
so a hit is always exact. The commands are:

- Insert: an address already present has its slot and CRCinit replaced in
  place. Otherwise a chain of up to 8 entries is walked, starting in way 0,
  each step following the occupant to its other way, until a free place is
  found. Failing that, a second chain is walked starting in way 1. The
  entries are then moved back to front, each written to its new place before
  its old place is overwritten, so no address is ever missing during a move.
  With no free place in either chain the insert fails.
- Remove: the entry with the address is cleared, and the response is not ok
  when it is absent.

The walker reads through the probe port in cycles without a probe, and takes
the port anyway after waiting 8 cycles, in which case that cycle's probe can
only miss. Each copy queues four commands. A simulation of 400,000 random
fills of 96 distinct addresses with the model's insertion procedure
(model/front.py, AddressTable, two runs of 200,000 fills with seeds 1 and 2)
found no failed insertion, which bounds the failure probability of a fill
below 7.5e-6 at 95% confidence. A failed insertion refuses the connection
with a TABLE_FULL record (cause 1).

Diversity Combiner
==================

The combiner sits at the centre of the die. Descriptors from both
demodulators reach it through two register stages each and enter an input
FIFO per side, which notes the clock of each write. Each FIFO holds 64
descriptors in 5 EBR and two more in its output registers, and shows a
descriptor at its head 3 clocks after the write. The matcher acts on
one item at a time in this order: expiry of a pending A copy, expiry of a
pending B copy, the head of an input. When both inputs hold descriptors, the
heads are taken from A and B in turn. Taking an input costs three clocks. Two
descriptors are copies when they have the same bin, access address and length
and their sync timestamps differ by at most 88 samples.

Each side keeps one pending copy per bin. An arriving descriptor that
matches the other side's pending copy in its bin is combined at once.
Otherwise it becomes its side's pending copy of the bin. A demodulator
issues the next descriptor of a bin at least 6,336 clocks after the last
(Flush and payload buffer service), so a burst on every bin fits and no
head waits for room. A head whose bin still holds an older copy of its own
side first passes that copy on alone and is taken again. That copy is older
than LIFETIME, so the admission drops it and counts it in QUEUE_DROPS.

Each side's expiry scan looks at one bin a clock and holds the first copy
that has been pending for WINDOW clocks or more until the matcher passes it
on alone. A copy therefore leaves between WINDOW and WINDOW + 44 clocks
after it entered, later while the matcher is busy. A held copy is not
expired while the other input holds descriptors, because its partner can be
among them. A head that matches nothing and was taken WINDOW clocks or more
after its FIFO write is passed on alone at once while the other input is
empty.

A packet is recorded twice only when a partner arrives after its copy has
been passed on alone, which needs the other input to have been empty for
WINDOW clocks. A copy keeps the WINDOW in force when it entered, and a
WINDOW of 0 gives 1024 clocks. The deadlines are 16 bits wide, so a copy
held more than 32,768 clocks past its window behind a busy other input is
taken for a young one until it is found again.

Of two copies, the one with a good CRC is kept, of two good or two bad the
one with the higher RSSI, and of equal RSSI receiver A's. The combiner fills
rx_seen, rssi_a, rssi_b and rx. While b_present is low at the take, B's
descriptors are dropped (ABSENT_DROPS) and A's pass at once.

The kept descriptor enters a 16-entry output queue, and its payload is
copied from its demodulator's buffer (read latency 2 cycles plus two pipeline
stages each way) into a 2,048-word payload FIFO, whose space is reserved at
admission. Up to four of the matcher's decisions can be on their way to
admission, so the matcher expires and takes only while the queue has 4 free
entries and the payload FIFO 4 x 65 = 260 free words. Otherwise packets wait
in the input FIFOs and pending lists. A packet admitted 5,120 clocks
(LIFETIME) or more after its FIFO write is dropped whole and counted
(QUEUE_DROPS), because its payload may have been rewritten. An immediate
single leaves the combiner 10 clocks after the demodulator's descriptor.

The payload is read in time because a descriptor is written into the input
FIFO 26 clocks after the bin-sample of its last CRC bit. A packet admitted
younger than LIFETIME waits for at most 15 copies of 66 clocks, and its first
word is read 6 clocks after its copy starts. The first word is therefore read
at most 26 + 5,119 + 990 + 6 = 6,141 clocks after the packet ends, within the
6,336 clocks for which the demodulator keeps it.

The sizes follow from an aligned burst of 37 PDUs of 251 bytes that end
together on the 37 data channels. The figures for one receiver and for both
are given in the following table.

.. table:: Aligned burst of 37 PDUs of 251 bytes

   ==============================  =============================================  ==================================
   Item                            Derivation                                     Result
   ==============================  =============================================  ==================================
   Descriptors per side            one per bin, in bin order, within one frame    37 in 44 clocks, at most 44
   Matcher rate                    one take per 3 clocks, A and B in turn         a side every 3 or 6 clocks
   Input FIFO, A alone             one take per 3 clocks                          about 23 wait, 30 for all 44 bins
   Input FIFO, both receivers      37 less about 7 takes in the first 44 clocks   about 30 wait on each side
   Payload words                   37 x 64                                        2,368, of which 2,048 are held
   Packets admitted before         13 in the queue, then one for each             16 without a follower take
   the follower takes one          follower take, 3 more in the follower's path
   Follower time per packet        1 + 64 load + 4 parse and emit + 65 drain      about 134 clocks
   Last admission, both            (37 - 16) x 134                                about 2,814 clocks
   Last admission, A alone         WINDOW + 44 + (37 - 16) x 134                  at most 3,882 clocks
   ==============================  =============================================  ==================================

With A alone the copies are passed on only after WINDOW and the scan, and
the follower waits meanwhile. The last packet of the burst is therefore
admitted at most 3,882 clocks after its descriptor, inside LIFETIME. The
whole burst is kept while the follower takes a packet at least every
(LIFETIME - WINDOW - 44) / 21 clocks, 229 at the reset WINDOW of 256 and 192
at the largest. Beyond that
the last packets of the burst are dropped and counted in QUEUE_DROPS, and an
input FIFO that overflows counts INPUT_DROPS.

The arrival clocks wrap after 65,536 clocks. A descriptor held longer than
that behind a stopped follower can therefore be taken for a young one.

Connection Follower
===================

Structure
---------

The follower has a packet path and an event loop. The packet path takes one
descriptor and its payload at a time from the combiner, parses connection
requests, advertising PDUs and control PDUs, hands operations to the loop,
writes the labels and passes the packet on to the record builder. The loop
is a 13-stage pipeline in clk_core over the slot table, with a scan that
issues OPEN and CLOSE operations when their times come and a RESUME
sequencer for the end of a gap. Its operations are listed in the following
table.

.. table:: Follower operations

   ========  ======================================  ==============================================================
   Op        Source                                  Effect
   ========  ======================================  ==============================================================
   CREATE    packet path, connection request         writes the slot with its first window, starts the channel list
   OPEN      scan, window start reached              computes the event's channel and the alternative CSA #1 channel
   PACKET    packet path, data packet with a table   assigns event and direction, checks the channel, sets the
             hit                                     anchor, judges SN and encryption, labels the packet
   CONTROL   packet path, control PDU after its      stores a pending update, terminate, encryption start or pause,
             PACKET, or a control PDU that ccm       turns the channel check off, or releases a slot whose access
             decrypted                               address a new request reuses
   CLOSE     scan, decision time reached             counts a miss, advances counter and prediction, applies an
                                                     instant, supervises and releases
   RESUME    RESUME sequencer after a gap            advances counter and prediction across the gap
   ========  ======================================  ==============================================================

Pipeline and interlock
----------------------

The table is split over RAMs. The state, anchor, times, configuration, map,
window, channel and next-event words are read in stage 1 and the pending
update in stage 5. Stages 3 to 12 compute the channel (follower_channel, 9
stages) alongside the time arithmetic. The state, anchor, times,
configuration, map and pending update are written back at stage 9, and the
window, channel and next-event words at stage 13. The rules are:

- At issue, an operation whose slot is in stages 1 to 12, is being issued,
  or has a used-channel list build running, waits. There are no bypasses.
- Issue priority is RESUME, then a scan hit, then the packet path. A scan hit
  that is blocked is dropped and found again on a later sweep.
- The scan reads one next-event word per clock, so a sweep takes 48 or 96
  clocks. A word whose time is not after the present is a hit, OPEN when the
  event is not open and CLOSE when it is. The scan is held in reset, during
  the slot sweep, while CONTROL[0] is clear and from core_resume until every
  RESUME has finished.
- While the packet path holds a packet of a slot, from its PACKET operation
  to its CONTROL operation, the CLOSE of that slot waits, so an update heard
  in the last packet of an event is stored before that event closes.
- Issue stalls while two or more released slots wait for their records or
  their table removals, so the 16-entry release queues never overflow with
  the 13 operations in flight.

Each slot has two used-channel lists. A CREATE or a channel map CONTROL
builds the inactive list, 37 clocks, one entry per clock, and the operation
that reaches the instant switches the lists.

Event timing
------------

All times are sync timestamps in samples (88 per microsecond), stored as 36
bits and compared by wrapping subtraction. An interval unit is 1.25 ms =
110,000 samples, and I is the interval in samples. With P the predicted
anchor of an event, the event's window starts at

   window_start = P - W,  W = 2,816 + ((P - last_anchor) x F) >> 20

where F is (ppm + 50) x 2^20 / 10^6 rounded up, ppm is the central's SCA
bound (500, 250, 150, 100, 75, 50, 30, 20 ppm for SCA 0 to 7), and the
elapsed time saturates at 2^32 samples. Rounding F up keeps the widening at
no less than ppm + 50 parts per million; the plain factor ppm + 50 fell
4.6% short (hampsteader-ble Design Review, DR-44). The window is
[P - W, P + W + E], where E is the transmit window width of the first event
after a request or an update and 0 otherwise. OPEN is due at window_start,
and CLOSE at P + W + E + 204,600, which adds the longest PDU (187,000
samples) and 17,600 samples (200 us) of decode and combine latency. At CLOSE
the prediction advances by I from the event's anchor when one was heard, and
from P otherwise, which then counts as a missed event.

W is capped at I/2 - 1,100 samples, that is, the widening at I/2 - 3,916.
Two neighbouring windows of a slot, [P - W, P + W] and [P + I - W, P + I + W],
then stay at least 2,200 samples (25 us) apart and never overlap
(hampsteader-ble Design Review, DR-19). A 7.5 ms link with SCA 0 reaches the
cap of 328,900 samples after about 7 s without an anchor.

The first event after a connection request uses the transmit window. With
ts the request's sync timestamp and ts_end = ts + 27,456 (39 bytes of header,
payload and CRC), P = ts_end + D + WinOffset x 110,000 + 3,520 with D =
110,000 for CONNECT_IND and 220,000 for AUX_CONNECT_REQ, E = WinSize x
110,000, and W is computed from ts_end. The transmit window bounds the start
of the central's first packet, and the 3,520 samples (preamble and access
address) move P to that packet's sync timestamp. Every first packet that
starts inside the transmit window therefore lies inside [P - W, P + W + E].

Packet assignment
-----------------

A packet of a followed address is assigned by its sync timestamp t:

1. t at or after the current window_start: the packet belongs to the
   current event. The first such packet is the event's first packet and is
   labelled central. When it lies inside the window it sets the anchor and
   the slot becomes established. When it lies after the window it is
   labelled OUTSIDE. Later packets alternate in direction and keep the
   event's counter, also after the window has ended.
2. t in the span of the previous event (before window_start, after the
   previous event's window start): the packet belongs to the previous event,
   labelled with counter - 1, its channel checked against the previous
   event's channel, its direction alternating from that event's. This is the
   reply that arrives after CLOSE has moved the counter (DR-14).
3. t before both: labelled OUTSIDE with counter - 1 and direction unknown.

In rule 2 a packet is labelled OUTSIDE when the previous event had no first
packet, and it then counts as that event's first packet. An event of an
established slot is stray when its first packet is labelled OUTSIDE or
DESYNC. Three stray events in a row start re-acquisition (see below). An
event whose first packet lies inside its window without DESYNC resets the
count, and an event without packets leaves it as it is, so a lost central
packet whose reply is heard no longer restarts the slot (DR-24).

Labels
------

The follower writes the slot, the event counter, the direction and the
flags RETRANSMIT, DESYNC, OUTSIDE, ENCRYPTED, CONTROL and CREATE. A packet
without a table hit, or of a slot that is not active, stays unlabelled
(slot 127, counter 0, direction unknown). The flag rules are:

- RETRANSMIT: good CRC, known direction, and SN equal to the last SN heard
  in that direction since CREATE. An encrypted PDU of a direction in doubt
  (see below) is not labelled RETRANSMIT, and ccm decides it by its counter,
  trying the last matched counter as well (Murphi rule M1). A plaintext PDU
  keeps the SN label.
- DESYNC: a predicted channel (the current event open, or the previous
  event's channel for rule 2), the channel check on, the algorithm known,
  and a channel other than predicted. Any packet of the event can carry it,
  and only first packets count as stray events.
- ENCRYPTED: good CRC, known direction, length above zero, and that
  direction encrypted. LL_START_ENC_REQ from the peripheral arms encryption,
  and each direction becomes encrypted at its next new non-empty PDU. A
  retransmission repeats the label of the PDU it repeats. LL_PAUSE_ENC_REQ
  returns the central's direction to plaintext. The peripheral answers with
  an encrypted LL_PAUSE_ENC_RSP, and its direction returns to plaintext at the
  first LL_PAUSE_ENC_RSP that the follower reads, either the central's
  plaintext one or the peripheral's once ccm has decrypted it.
- CONTROL: good CRC, known direction and LLID 11.

A direction is in doubt when one of its transmissions can have been missed
since its last heard packet. A packet with a good CRC clears the doubt of its
direction, and one with a bad CRC sets it. Both directions are put in doubt:

- by a packet after the first of its event that is not chained, that is,
  whose sync timestamp is not within 264 samples (3 us) of t + (length +
  10) x 704 + 13,200, with t and length those of the slot's previous packet,
- at CLOSE, unless the event ended on a chained peripheral packet with MD 0
  after a central packet with MD 0,
- when re-acquisition re-anchors, and at RESUME.

Channel selection
-----------------

CSA #2 (Bluetooth Core Specification v5.4, Vol 6, Part B, Section 4.5.8.3)
is used when the advertising PDU and the request both set ChSel, and always
for an AUX_CONNECT_REQ, recognized as a request on a secondary channel. A
direct-mapped ChSel cache of 32 entries keeps the ChSel and TxAdd bits of
ADV_IND and ADV_DIRECT_IND PDUs with a good CRC on the primary channels,
indexed by the XOR of the six 5-bit pieces at the bottom of each address
byte. At CREATE a request with ChSel 0 gives CSA #1, and a request with
ChSel 1 gives the cached bit when the cache holds the same address and type.
Otherwise the algorithm is undecided. OPEN then computes both channels, the
channel check is off, and the first packet with a good CRC, inside its window,
whose channel matches exactly one of them decides. A packet on a channel that
both algorithms give decides nothing, and the decision waits for a later
event. A decision for CSA #1 replaces the open event's CSA #2 prediction, so
the rest of that event is checked against the CSA #1 channel. CSA #1 (Section
4.5.8.2) keeps the last unmapped channel, and an advance by k events adds k x
hop modulo 37. When the unmapped channel is unused, the CSA #1 channel is
usedChannels[unmapped mod numUsed]. The used-channel list has a second read
port for this entry, because an undecided slot reads its CSA #2 entry in the
same clock.

Control procedures and instants
-------------------------------

The control PDUs that the follower acts on are listed in the following
table. A control PDU is acted on only when it has a good CRC, a known
direction, is not a retransmission and has at least the listed length. An
update whose instant is not 1 to 32,767 events after the packet's counter is
ignored.

.. table:: Control PDUs used by the follower

   ==========================  ======  ======  ==================================================================
   PDU                         Opcode  Length  Effect
   ==========================  ======  ======  ==================================================================
   LL_CONNECTION_UPDATE_IND    0x00    12      pending connection update with its instant
   LL_CHANNEL_MAP_IND          0x01    8       pending channel map, channel check back on, list build started
   LL_TERMINATE_IND            0x02    2       release at the next CLOSE
   LL_START_ENC_REQ            0x05    \-      encryption armed (peripheral's PDU only)
   LL_PAUSE_ENC_REQ            0x0A    \-      central's direction plaintext
   LL_PAUSE_ENC_RSP            0x0B    \-      peripheral's direction plaintext
   LL_PHY_UPDATE_IND           0x18    5       pending PHY update, stored only when it leaves LE 1M
   encrypted PDU of length 12  any     12      channel check off (an unreadable channel map update), unless
                                               ccm has read a control PDU of the slot (see below)
   ==========================  ======  ======  ==================================================================

A pending update takes effect in the CLOSE or RESUME that brings the counter
to its instant, judged by (counter - instant) mod 65,536 < 32,768, so a
missed instant event or an instant inside a gap still applies it. A CONTROL
whose instant is already reached applies at once and reopens the open event
(Murphi rule M3). At the instant:

- a connection update sets the new interval and timeout, moves the
  prediction by WinOffset x 110,000 and sets E to WinSize x 110,000,
- a channel map switches to the new used-channel list,
- a PHY update that leaves LE 1M in either direction (a field above 1)
  writes PHY_LEFT and releases the slot (CONN_RELEASE reason 2).

The peripheral latency is stored and reported but not used.

In the full build ccm returns every control PDU it decrypts on ctrl_in, with
the slot, the event counter and direction of its packet, the length and the
plaintext from the opcode on. A one-entry register takes it at once, and the
packet path handles it when idle, ahead of the next descriptor, with the
checks and the CONTROL operation of a plaintext control PDU, so its instant
is judged against its own event counter. Once a decrypted control PDU of a
slot has arrived after its last LL_START_ENC_REQ, ccm holds the session key,
and an encrypted control PDU of length 12 no longer turns the channel check
off. A retransmitted or later encrypted PDU of that length then cannot undo a
map that ccm has read. A decrypted control PDU held in the register when a
clock gap ends is applied before RESUME, as one in the packet path is. One
still inside ccm at that time arrives after RESUME. ccm must not hold its
input while ctrl_in waits, because the packet path can then be waiting for
ccm to take a packet.

Re-acquisition
--------------

A slot enters re-acquisition after three stray events in a row, or at its
first stray event while an unread update is pending (see below). It keeps
its interval and steps its counter at every CLOSE as before, so supervision
still runs, and labels its packets by the rules above until it recovers.
Re-acquisition ends at a full recovery, at release, or at a first packet
anchored inside its window without DESYNC while no provisional counter is
held. An anchor with DESYNC does not end it, because a new interval that is
a whole multiple of the old one puts every event of the new schedule into a
window of the old one.

From its first stray event on, the slot records event starts. A packet is an
event start when its channel differs from that of the slot's previous packet,
or when it follows that packet by more than the previous packet's airtime
((length + 10) x 704 samples) and 212,960 samples (150 + 2,120 + 150 us).
The last 16 starts are kept. The sync point (counter c_sync, time t_sync and
unmapped channel) is that of the last event anchored inside its window
without DESYNC, taken only when the event before it was anchored in the same
way with no miss in between. An event of the new schedule that meets the old
channel by chance (1 in 37) would otherwise move c_sync ahead of the true
counter and out of every later search. Until two events in a row have been
anchored so, the sync point is counter 0 at time 0, written by CREATE.

Each start recorded in re-acquisition asks the recovery engine for an
attempt. The engine works beside the loop on one slot at a time and never
holds the packet path. An attempt has three steps:

1. Each spacing D between consecutive starts is rounded to u units of
   110,000 samples and accepted when u is 6 to 3,200 and D lies within
   2 W(D) + 88 samples of u x 110,000. Starts before a spacing that fails
   are dropped. The interval U is the smallest u, and every u must be a
   whole multiple m of it, or the oldest start is dropped. At least three
   starts are needed, one with an unread update. The drops hold for the
   attempt only.
2. With start k at m_k intervals after the first, a counter c of the first
   start matches when channel(c + m_k) is the channel of start k for every
   start. CSA #2 tests c_sync to c_sync + K, with K = 2 + (t_first - t_sync)
   / 659,600 (7.5 ms at 550 ppm fast) and at most 4,096. CSA #1 repeats
   every 37 events, so its 37 residues are tested, and the candidate nearest
   to the stepped counter of the first start is taken. Its counter is then
   known modulo 37 only, and labels can be off by a multiple of 37 until a
   readable PDU or an instant confirms it.
3. The search is made only when the expected number of false matches K /
   N^s, with N used channels and s starts, is below 10^-3, tested as 1,000 x
   K < N^s (K = 37 for CSA #1). A unique match gives a result. Otherwise the
   slot waits for further starts.

Each candidate is tested from the oldest start on until its first mismatch.
An attempt is capped at 4,096 channel evaluations and then gives no result.
A slot whose attempts are capped stays in re-acquisition with its stepped
counter. With 37 used channels this happens only when more than about 29 s
lie between the sync point and the first start.

The result is the schedule of the event after the latest start (t_last):
counter c + m_last + 1, interval I = U x 110,000, and a window of half-width
2,816 + (I x F) >> 20 samples around t_last + I with the channel of
that counter. It applies at the slot's next event start when that start lies
in the window on that channel. The start is then labelled central with the
new counter and no flags, it becomes the anchor with E = 0, and the slot is
established and leaves re-acquisition. A start that does not fit discards
the result and is recorded, and RESUME discards it too. The packet that
completed the match and the rest of its event keep the labels of the old
schedule, and labels given before the apply stay as they are. When the
channel check is off or the algorithm is unknown, the map cannot be tested,
and only the interval and anchor are recovered, with the stepped counter.

Unread connection update
~~~~~~~~~~~~~~~~~~~~~~~~

An encrypted control PDU of length 16 from the central can only be an
LL_CONNECTION_UPDATE_IND (12 bytes and the MIC), because no other control PDU
has a 12-byte payload. When the slot is not readable (as for the length-12
rule), its CONTROL sets the state bit UPDATE, or UPDATE_NEXT while the slot is
recording starts. UPDATE_NEXT becomes UPDATE when the recording ends. A
readable LL_CONNECTION_UPDATE_IND, plaintext or returned by ccm, clears both.
While UPDATE is set, the attempt rules change as follows.

The old schedule holds up to the instant, which comes after c_sync, and each
later anchor lies at least 7.5 ms after the one before. The counter of the
first start is therefore one of c_sync + 1 to c_sync + K with

   K = 1 + max(0, t_first - t_sync - L) / 659,600,  L = I - I / 1,024 - 2,904

where I is the slot's interval (I / 1,024 + 2,904 exceeds the widening of I
at any SCA). An attempt with K up to 36 is ranged. It tests these K
counters for either algorithm, and a CSA #1 counter found so is exact. An
attempt that is not ranged follows the rules above. A ranged attempt is
made on fewer starts, with the limits given in the following table, in which
D is the number of interval divisors d = 1 to 4 with U mod d = 0 and U >= 6d.

.. table:: Attempts after an unread update

   ======  ==========================  ==================================================
   Starts  Search when                 Result
   ======  ==========================  ==================================================
   1       256 x 4 x K < N^2           provisional: counters c + 1 to c + 4
   2       256 x K x D < N^2, else     full, each divisor tried as U / d, one match over
           256 x K < N^2 with D = 1    all of them
   3, 4    1,000 x K x D < N^s, else   full, as for two starts
           1,000 x K < N^s
   5-16    1,000 x K < N^s             full
   ======  ==========================  ==================================================

A provisional result holds the counters and channels of the four events
after the start c. A channel that occurs twice among them is dropped from
both entries. It applies at the slot's next start that comes 653,400 samples
(7.5 ms less its widening) or more after the start c, at any later time, on
the channel of an entry. That start is labelled central with the entry's
counter and no flags and becomes the anchor, but the slot keeps its interval
and timeout, stays in re-acquisition and recording, writes no sync point, and
sets the state bit PROVISIONAL, which keeps an anchor inside the old window
from ending re-acquisition. The start is recorded, and its attempt (two
starts) gives the full result, with the interval divisor that the
provisional counter implied. A start on no entry discards the result and is
recorded.

A full result clears PROVISIONAL. It sets UPDATE from UPDATE_NEXT when its
interval differs from the slot's or its start lies outside the slot's window,
and otherwise keeps UPDATE as well.

When the channel check is off or the algorithm is unknown, three starts are
needed as before. The counter of the first start is then its label, when that
label is c_sync + 1 and the recovered interval is not shorter than the slot's,
because only the instant event itself can carry that label. The result
carries no channel and applies on any channel. Otherwise the stepped counter
is kept.

Every wrong result needs a start that is not of the schedule that the slot
knows (a lost map update, a wrong algorithm or a wrong sync point), and is
then bounded by the search limit of its row: one in 256 for one and two
starts, one in 1,000 for more. The model's random links
(tests/test_model_reacquire.py) applied 2,241 recovered schedules after
2,000 updates with no wrong counter, and 278 after 1,000 updates with a lost
map update with 2 wrong counters in 13,907 attempts.

The engine has its own channel evaluator, a copy of the datapath of
follower_channel with its own used-channel list, so the search takes no
issue slot of the loop. It reads the slot through FETCH, a loop operation
that writes nothing, and writes the result through RECOVER, both under the
slot interlock and issued after RESUME and before the scan hit. RECOVER
writes only when no start was recorded since FETCH. The engine grants the
first requesting slot after the one it served last, and an attempt takes at
most 4,096 + 512 clocks (52.4 us). With every slot asking at once, and one
attempt already running for a slot that has asked again, the last result is
written within 49 x 4,608 = 225,792 clocks in the full build and 97 x 4,608
= 446,976 clocks in the export build. A start that can apply a full result
comes at least 459,278 clocks after the packet that completed the match is
in the follower: one 7.5 ms interval less its half-width of 3,162 samples,
plus the airtime of an empty PDU (7,040), less the longest PDU (187,000) and
the decode latency (17,600). For a provisional result it is 653,400 + 7,040
- 187,000 - 17,600 = 455,840 clocks. A result is therefore in the slot
before the start that can apply it, whatever the load of the engine.

An encrypted change from 30 ms to 60 ms with WinOffset 1, with every central
packet heard, is followed again from the second event of the new schedule.
The instant event is stray and gives the provisional counter, the second
event takes it, and its attempt gives the interval for the third. When the
central skips up to three events after the instant, the first event heard
takes the entry of its counter. With WinOffset 0 the instant event lies in
its old window and the new schedule is taken from the first event after it
that is stray.

The reference model (model/follower.py, Follower with recover set) has these
rules, with the engine's rotation and the cap, and counts a result that
comes after the start that could apply it. The RTL's engine
(follower_recover) follows the same rules, with the limits listed under K7
(Known Faults).

RESUME
------

At core_resume every slot is marked for RESUME, and the sequencer issues
RESUME operations in ascending slot order until every slot is done. One pass
steps 2^j events, starting with j = 15 and halving, as long as the
prediction after the step stays at or before the present and the step does
not pass a pending instant. A pass that reaches the instant applies it and
restarts at j = 15 with the new parameters. The first pass of a slot sets its
last packet time to the present, so supervision restarts. Events skipped by
RESUME are not counted as misses. While RESUME runs the follower takes no
descriptor (the register stage between the combiner and the follower in
hb_core holds at most two), and RESUME waits for a control PDU that the gap caught in
the packet path or in the ctrl_in register (Murphi rules M2, P1 and P2). The
reference model has RESUME too (Follower.resume), and with a scan phase it
takes OPEN and CLOSE when the scan reaches the slot, 16 clocks later.

Creation and release
--------------------

The packet path takes a connection request with a good CRC on the
advertising address, PDU type 0101 and length 34. It converts interval,
WinOffset, WinSize and timeout to samples with a shift-and-add multiplier,
looks the advertiser up in the ChSel cache, and walks every slot against a
copy of its access address, one slot per clock. A slot that already follows
the request's address is released first with CONN_RELEASE reason 3, which
carries the request's sync timestamp, so the removal of its table entry is
queued ahead of the insertion (DR-25). The packet path then searches the
lowest free slot one slot per clock. With no free slot it writes TABLE_FULL
(cause 0). It then inserts the address into both table copies and waits for
copy A's response. On failure it frees the slot and writes TABLE_FULL
(cause 1). Otherwise it issues CREATE and writes CONN_CREATE, and the
request's PACKET record gets the new slot and the CREATE flag. A full table
never enters the loop (Murphi rule P4).

A slot is released at CLOSE when its supervision timeout has passed since its
last packet (time of the decision less last packet time above the timeout),
at the CLOSE after an LL_TERMINATE_IND, after six CLOSEs without any anchor
when it was never established, at a PHY instant that leaves LE 1M, and when a
request reuses its access address. The release writes CONN_RELEASE, queues
the removal of the address from both table copies, and pulses slot_release
with the slot for one clock, so that ccm and l2cap drop the slot's state.

Murphi findings as built
------------------------

The message and pipeline models of model/murphi (Follower Protocol Model
Findings) fixed the rules in the following table. The last column gives the
state of the RTL.

.. table:: Follower rules from the models

   ====  ==============================================================  ====================================
   ID    Rule                                                            RTL
   ====  ==============================================================  ====================================
   M1    Trust the SN only when the previous transmission in that        followed for encrypted PDUs (Labels)
         direction was heard, otherwise ccm decides by its counter
   M2    A CONTROL frozen by a gap is applied before RESUME              followed
   M3    A CONTROL after OPEN whose instant is reached recomputes the    followed
         event's OPEN
   P1    Operations arriving after a gap wait until RESUME ends          followed
   P2    The scan hit register is cleared at the gap end                 followed
   P3    A used-channel list build holds its slot like a stage           followed
   P4    A CREATE on a full table leaves at issue with TABLE_FULL        followed (decided in the packet path)
   ====  ==============================================================  ====================================

The models also fixed the decisions that an instant is reached when (counter
- instant) mod 65,536 < 32,768, that CONTROL handlers are idempotent, that
OPEN latches channel and window, that CREATE takes the lowest free slot, and
that the interlock covers every stage including the write back. The message
model's counter search rules (from the last matched counter to the next one
plus the missed encrypted PDUs, both counters restarting when a key is
derived, empty PDUs never advancing the counter) belong to ccm. The models
leave out timestamps and windows, the direction rule, re-acquisition, slot
release and reuse, and use 2 channel stages and a 2-clock list build instead
of the RTL's 9 and 37.

Decryption (full build)
=======================

The unit ccm sits between the follower and l2cap in the full build. It
derives session keys from keys that the host loads, decrypts AES-CCM
(Bluetooth Core Specification v5.4, Vol 6, Part E, Section 1), checks the
MIC and replaces the payload before the MIC by plaintext. Its rules are those
of model/ccm.py, with the decryption glue of model/follower.py. The parts of
ccm are listed in the following table.

.. table:: Parts of ccm

   ===================  ===============================================================  ===========
   Part                 Function                                                         EBR
   ===================  ===============================================================  ===========
   Input FIFO           2,048 words, a descriptor in 8 words then the payload            4
   Packet banks         two packets, ciphertext and plaintext                            3
   Foreground           one packet at a time: keys, parsing, CCM at the counter          \-
   AES-128 core         two blocks interleaved, a round a clock, S-boxes in block RAM    10
   Key store            64 LTKs and 32 IRKs, 8 words an entry                            2
   Slot context         keys, identities and LL_ENC_REQ fields of 48 slots               3
   Search               8 held PDUs of up to 65 words, one counter search at a time      5
   ===================  ===============================================================  ===========

Keys and sessions
-----------------

The key store is written through the CCM registers and can never be read. At
CREATE, InitA and AdvA of the request are resolved when they are resolvable
private addresses (random, two most significant bits 01). ah(IRK, prand)
(Bluetooth Core Specification v5.4, Vol 3, Part H, Section 2.2.2) is computed
for each stored IRK in entry order, and the first match gives the identity
address of that entry. An address that is not resolved is kept as it is.

ccm reads LL_ENC_REQ (central, length at least 23), LL_ENC_RSP (peripheral,
length at least 13) and LL_START_ENC_REQ (peripheral) from the plaintext
stream, with a good CRC and not labelled RETRANSMIT. These PDUs are sent
unencrypted, and ccm does not look for them in decrypted payload. LL_ENC_REQ
stores Rand, EDIV, SKDm and IVm and replaces an earlier request. At
LL_ENC_RSP the LTK is looked up among the EDIV and Rand entries when EDIV or
Rand is not zero, and otherwise, or when none matches, among the
address-pair entries, whose two identity addresses match the slot's in
either order. The lowest entry wins. The session key is derived with one AES
block (Bluetooth Core Specification v5.4, Vol 6, Part B, Section 5.1.3.1),
the stored request is consumed, and both direction counters restart at zero.
Without a matching LTK the slot has no session, and every encrypted PDU of
it is passed on with MIC_FAIL. LL_START_ENC_REQ restarts both counters
again. Each restart sets the direction's time of last match to the timestamp
of the PDU that caused it, so a search before the first match is bounded by
the time since the encryption start (review finding R-8).

A CREATE, a derivation, a restart and a slot release end every search of the
slot, and the PDUs held for it leave with MIC_FAIL. A release also removes
the session at once, so a PDU of the slot still queued in ccm is passed on
with MIC_FAIL. The follower releases a slot at a CLOSE, at least 204,600
samples after the window of the slot's last event, while a packet stays in
ccm for at most the burst time given below.

Packet counters
---------------

Each direction keeps its next counter, the time of its last match and a
count of exhausted searches. Empty PDUs carry no MIC, are never encrypted
and never advance a counter (Bluetooth Core Specification v5.4, Vol 6, Part
E, Section 1). An empty PDU therefore passes ccm as plaintext, with neither
DECRYPTED nor MIC_FAIL. An encrypted PDU with a good CRC and a known
direction is handled as follows:

1. A PDU labelled RETRANSMIT is tried at the counter before next and advances
   nothing. It fails with MIC_FAIL when that does not match.
2. Another PDU is tried at next. A match advances next, sets the time of last
   match and clears the count of exhausted searches.
3. When that fails, it is tried at the counter before next, because the
   follower labels a retransmission only when it can trust the SN (Murphi
   rule M1). A match decrypts it and advances nothing.
4. When that fails too and the direction has fewer than 3 exhausted searches,
   the PDU is handed to the search. Otherwise it fails with MIC_FAIL.

A decrypted PDU's payload before the MIC is replaced by plaintext and flagged
DECRYPTED. A decrypted control PDU (LLID 11) that is not labelled RETRANSMIT
goes back to the follower on the ctrl port with its first 14 plaintext bytes
and its plaintext length, so encrypted updates, channel maps, LL_TERMINATE_IND,
LL_PAUSE_ENC_REQ and the peripheral's LL_PAUSE_ENC_RSP are applied.

Counter search
--------------

A direction can send at most one new PDU per 500 us (120 us PDU, 150 us
space, 80 us empty reply, 150 us space). The search tries the counters
next + 1 to next + B, nearest first, with

   B = max(1, min(4096, ceil((ts - ts_last_match) / 44,000)))

and B = 1 when the direction has no time of last match. A start fragment
(LLID 10) or a control PDU (LLID 11) is screened on its first keystream block
before the full MIC check. The screen passes an LLID 10 PDU whose L2CAP
length L is at least its payload length less 8 and whose CID is 0x0004,
0x0005, 0x0006 or 0x0040 to 0x007F, or which carries less than 4 plaintext
bytes, and an LLID 11 PDU whose opcode is at most 0x29 and whose plaintext
length is that opcode's (Bluetooth Core Specification v5.4, Vol 6, Part B,
Section 2.4.2). Every other PDU, a continuation fragment (LLID 01) above all,
gets the full MIC check for each candidate (review finding R-5). The first
match sets next, the time of last match and clears the count. A search
without a match adds one to the count.

The search holds its PDU, and every later PDU of the same direction, in the
held buffer of 8 entries, at most 4 of them for one direction. When the
search ends with a match, the later PDUs are taken in arrival order and each
is handled as a new arrival by rules 1 to 4, which can start another search.
When it ends without a match, or the direction has 3 exhausted searches,
they all leave with MIC_FAIL. A PDU that finds no free entry, or its
direction's 4 entries used, leaves at once with MIC_FAIL and is not counted
as an exhausted search. One search runs at a time, and the oldest waiting
search goes next.

The RTL differs from the model in two cases, both of which need a PDU of a
direction to arrive while that direction's search runs: a PDU that finds the
held buffer full fails without a search, and a search without a match fails
the PDUs held behind it. The model has no held buffer and finishes every
search before the next PDU.

Order and timing
----------------

Packets leave in arrival order, except that held PDUs leave when their
search and the PDUs ahead of them in their direction are done, between
foreground packets. Each direction, and every packet that is not
encrypted, keeps its order. PACKET records of held PDUs are therefore not in
sync timestamp order.

The AES core keeps its S-boxes in block RAM. The RAMs' output registers
hide their 4.3 ns clock-to-output, without which a round in one clock
reached at most 102 MHz out of context (run record ccm, out of context), so
a lookup takes two clocks. The core therefore works on two independent
blocks (lanes) in alternate clocks, and does a round a clock while both
lanes are busy. A block takes 21 clocks from its launch to its result, 2
more when its key is not the one whose first round key the core holds for
its client. The foreground and the search each send two streams of blocks,
the CBC-MAC chain and the keystream, and the keystream runs ahead of the
chain in the other lane. A PDU of n payload bytes needs
2 ceil((n - 4) / 16) + 3 blocks, 35 for n = 251, and its chain of
ceil((n - 4) / 16) + 2 blocks launches a block every 24 clocks. The unit
testbench decrypts a 251-byte PDU in 437 clocks after the 9 clocks in which
the foreground reads the descriptor from its bank, and in its aligned_burst
case such PDUs leave 461 clocks (5.2 us) apart. Empty PDUs back to back leave
every 31.5 clocks (DR-53). The foreground holds the
core for a whole PDU, and the search uses it in between, so a foreground
block waits at most for one search block in flight (23 clocks). A screened
candidate takes 29 clocks and a fully checked 251-byte candidate 437, so the
search of 2,000 candidates after a 1 s gap (DR-18) takes 58,000 clocks
(0.66 ms) for a start fragment and 874,000 clocks (9.9 ms) for a
continuation fragment, all of it in the background. 37 data channels each
with a 251-byte encrypted PDU every 2.25 ms need 16,400 PDUs/s x 461 clocks,
8.6% of the clock.

The input FIFO absorbs a burst of aligned packets (review finding R-7).
37 PDUs of 251 bytes that end together are 37 x 72 = 2,664 words. The
combiner holds the burst first and passes it to the follower one packet at a
time (Diversity Combiner). The follower passes a packet on in about 134
clocks, so the burst reaches ccm over about 4,960 clocks, in which ccm
decrypts 10 of them at 461 clocks each. At most 27 x 72 = 1,944 words then
wait in the FIFO's 2,048. The unit testbench's aligned_burst case, in which
each packet arrives a word a clock, has at most 5 packets waiting upstream
of ccm, and the FIFO reaches 2,023 words.

A descriptor is admitted while the FIFO holds at most 1,975 words, which
leaves room for its eight descriptor words and a 251-byte PDU. The ready
toward the follower is a flip-flop, because it meets the follower's drain
index and payload buffer address in the same clock. It is decided from the
clock before and is low in the clock after a descriptor is taken or a word
written. Without a write the fill can only fall, so the late compare never
admits a descriptor without room, and each packet costs one more clock.

The register block CCM (hampsteader-ble Interface Description) counts
decrypted and failed PDUs, searches and matches, and PDUs refused by a full
held buffer.

Out of context ccm takes 14,095 LUT4, 25 EBR and no MULT18 against the
estimate of 6,500 LUTs, 10 RAMs and no multipliers, and reaches 133.90 and
130.63 MHz on seeds 1 and 2 against the target of 117 MHz (run record
out-of-context timing of the clk_core units, commit f95a7ff). The S-boxes and the input FIFO take 14
of the 25 EBR, and the packet banks, key store, slot context and held buffer
the other 11.

L2CAP Reassembly
================

The unit l2cap sits after ccm in the full build and after the follower in the
export build. It reassembles L2CAP SDUs (Bluetooth Core Specification v5.4,
Vol 3, Part A, Section 3) per slot and direction, with the rules of
model/l2cap.py. Every packet passes through it unchanged. Its L2CAP_SDU and
L2CAP_FRAG records leave on its own record port, and core_records merges them
with the follower's records at record boundaries.

Screening
---------

Each packet is screened on its descriptor. The conditions are listed in the
following table in the order in which they are tested, and the first that
holds decides. A direction is known when the label gives central or
peripheral and the slot is below SLOTS.

.. table:: Screening of a packet

   ============================================================  ====================================
   Condition                                                     Action
   ============================================================  ====================================
   CRC failure, direction known                                  lost PDU, breaks the open SDU
   CRC failure or direction unknown, or a control PDU (LLID 11)  none
   MIC_FAIL                                                      lost PDU, breaks the open SDU
   ENCRYPTED without DECRYPTED                                   none
   RETRANSMIT, OUTSIDE, or no payload bytes                      none
   LLID 10                                                       start fragment
   LLID 01, or the reserved LLID 00                              continuation fragment
   ============================================================  ====================================

The payload of a decrypted PDU is its length less the 4-byte MIC. In the
export build every ENCRYPTED PDU counts as not decrypted, so no encrypted
payload is read. Such a PDU gives no record and leaves its context as it
was. An SDU opened in plaintext before encryption therefore stays open until
a CRC failure, a start fragment or the release of its slot, and a CRC failure
of an encrypted PDU still breaks it.

Rules
-----

SDU bytes are stored in a pool of 384 pages of 256 bytes, and a context holds
at most 4 pages. Page counts use the information payload bytes after the
4-byte basic header, and a context with n stored bytes holds ceil(n / 256)
pages. A PDU carries at most 251 payload bytes, so one fragment takes at most
one new page. The rules are:

1. A start fragment (LLID 10) breaks an open SDU of its context first. One
   shorter than 4 bytes gives an L2CAP_FRAG with reason 2 and offset 0xFFFF.
   An SDU that fits in the start fragment is recorded at once as L2CAP_SDU,
   and one with more bytes than its length gives an L2CAP_FRAG with reason 2.
2. An SDU longer than the cap (L above 4 x 256 bytes) is passed on from the
   start as L2CAP_FRAG records with reason 0, and takes no pages.
3. Otherwise continuation fragments (LLID 01) are stored. When L bytes have
   arrived the SDU is written as L2CAP_SDU and the pages are freed.
4. A start fragment that finds too few free pages is passed on with reason 1.
   A continuation that finds too few gives two L2CAP_FRAG records with
   reason 1, the bytes stored so far at offset 0 and the new bytes at their
   offset, and the rest of that SDU follows as L2CAP_FRAG records.
5. A continuation without an open SDU gives an L2CAP_FRAG with reason 2 and
   offset 0xFFFF. A fragment that overruns L, or a lost PDU, breaks the SDU:
   its stored bytes go out as L2CAP_FRAG with reason 2, also when none are
   stored, as a record with no bytes. The bytes of a fragment that overruns
   L get no L2CAP record and stay in the fragment's own PACKET record.

The pages of a start fragment's broken SDU count as free for the start
fragment itself. With the cap of 4 pages the longest L2CAP record is
6 + 1,024 / 4 = 262 words. The full build's 96 contexts need at most 384
pages and never meet an empty pool. The export build's 192 contexts can ask
for 768 and rely on not all being busy at once.

Sequence
--------

A packet is handled whole before the next descriptor is taken. The
descriptor is passed on first. The payload words then pass through a
two-entry skid buffer and are copied at the same time into a staging buffer,
shifted by two bytes so that the information payload of a start fragment
begins on a word. The context is read, its sums and compares are registered,
and the decision selects the steps below, which run in this order:

1. a store that completes an SDU,
2. the record of stored bytes,
3. the record of the PDU's own bytes,
4. the return of the context's pages to the free list,
5. any other store, taking a new page from the free list first,
6. the context write.

A store that completes an SDU goes first because its record is read back from
the pool. Every other store goes last, so that a start fragment can reuse the
pages of the SDU that it broke after their bytes have been recorded. A store
writes byte lanes, so a fragment lands at any byte offset.

A record is offered only after the descriptor of its packet has been accepted
downstream, so its PACKET record comes first. The next descriptor is taken
only when every word of the records has left the unit. The L2CAP records of a
PDU therefore reach the next unit before the following packet, and follower
records can come between them and their own PACKET record.

In the unit testbench (longest scene) the worst spacing of two descriptors
is 413 clk_core cycles (4.7 us at 88 MHz). It is met by a 251-byte continuation that completes
a 1,024-byte SDU and is followed at once by the next packet. Packets of
connections arrive at most once per 61 us in the worst case of the record
budget (37 data channels, one 2,254 us event each), so the unit is busy for
less than a tenth of the time.

Releases and reset
------------------

A slot release is queued (64 entries in the full build, 128 in the export
build) and taken between packets, ahead of the next descriptor. It clears
both contexts of the slot and returns their pages without a record, as the
model's release_slot does. A packet labelled before the release that is
still between the follower and l2cap when the release is taken is handled
after it, in a cleared context, where the model handles it before the
release. A continuation of such a packet gives an L2CAP_FRAG with reason 2.

After a clk_core reset the unit fills the free list and clears every context
in 384 cycles, and takes no descriptor until then. Releases that arrive
meanwhile are queued.

Storage
-------

The RAMs are derived in the following table. The pool is split into 4 byte
lanes and 6 banks of 64 pages. Each bank's output is registered before the
bank select, because the block RAM output alone takes 4.26 ns of the clock.

.. table:: l2cap storage

   ================  ==============================================  ====
   RAM               Derivation                                      EBR
   ================  ==============================================  ====
   Pool              384 pages x 256 bytes, 24 blocks of 4,096 x 8   48
   Context table     179 bits x 96 or 192 contexts, 512 x 36 each    5
   Staging buffer    128 words x 32 bits                             1
   Free list         512 entries x 9 bits                            1
   Total                                                             55
   ================  ==============================================  ====

The figures of the out-of-context runs (run record L2CAP, out of context)
are listed in the following table, with the synthesis counts of yosys. The
unit takes 55 EBR against the estimate of 48 because the pool alone fills
the estimate.

.. table:: l2cap resources and timing

   =======  =====  =====  =====  ===  ======  ====================
   Slots    LUT4   CCU2C  FF     EBR  MULT18  Fmax, seeds 1 and 2
   =======  =====  =====  =====  ===  ======  ====================
   48       1,968  187    2,374  55   0       152.02, 148.32 MHz
   96       1,991  190    2,379  55   0       158.08, 132.12 MHz
   =======  =====  =====  =====  ===  ======  ====================

Match-and-Trigger Engine (export build)
=======================================

The unit trigger sits at the end of hb_core in the export build and gates
capture. It takes the labelled packets and the core records of the follower
and l2cap, and passes them on to the record builder. Shell records
(GAP_START, GAP_END, SLIP, RX_PRESENCE, RING_DROP, REG_RESPONSE) go to the
builder directly and never pass through it. The decisions are those of
model/trigger.py, against which the unit testbench checks the record stream
word for word.

Items and order
---------------

An item is one packet (descriptor and payload words) or one core record. At
an item boundary the unit takes a core record before a packet, as the record
builder does. Every item is written whole into the buffer and decided before
any of it leaves. Its completion time is ts_now in the cycle in which its last
word is taken. Items leave in the order in which they completed, and the unit
presents at most one item at a time to the record builder, so the builder's
own priority cannot reorder them.

A packet is stored as six descriptor words followed by its payload words,
which is exactly the length of its PACKET record, 6 + pdu_words(length). The
buffer's word count is therefore the model's record word count. The
descriptor fields crc, table_slot and rssi are not stored and are zero when
the packet leaves, because the record builder does not use them. A core
record is stored word for word up to its last word. An item longer than 512
words is cut to 512 words with the last flag forced on the final one.

States
------

The engine has three states. An item is decided in the state that holds when
it completes:

- Idle: the item is discarded and counted.
- Armed: the item is held. Held items whose completion time is more than
  PRE_TIME before the new item's are discarded from the head. While more than
  3,072 words are held, the oldest item is discarded and the overflow bit is
  set. A packet is then matched against the rules. When a rule fires, a
  TRIGGER record is written, every held item is released behind it in order,
  the discard count and the overflow bit are cleared, and the engine enters
  post.
- Post: an item passes when it completes no later than POST_TIME after the
  firing packet completed, with the POST_TIME in force when the item is
  decided. A POST_TIME write during the post time therefore moves its end,
  earlier or later. The first item after that puts the engine in armed,
  with the match counts cleared, when re-arm is set, and in idle otherwise,
  and is decided in that state.

PRE_TIME and POST_TIME are given in microseconds of 88 samples. While the
gate enable is clear every item passes and the state does not change.

The model applies the host's register writes once, before the first item.
The RTL applies them when they arrive, by the following rules, which the unit
testbench applies to the model at the time of each write:

- The gate enable, PRE_TIME and POST_TIME apply to the items decided after
  the write.
- Writing 1 to the arm bit enters armed from any state, clears the match
  counts and the overflow bit, and ends a post time. Held items stay held.
- Clearing the gate enable releases every held item in order, without a
  TRIGGER record.
- An arm, and the release of held items after a gate clear, take effect
  when the engine is next between items. STATUS shows them from then.
- The discard count is cleared only when a TRIGGER record is written.

A write applies to every item whose last word is taken after the write. An
item whose last word was taken before it may be decided under either
setting. The byte offset of a rule is the exception. Because the PDU window
is caught as the payload enters, an offset write applies to the packets
whose descriptor is taken after it.

Rules
-----

Each of the four rules counts a packet, while the engine is armed, when every
condition of its registers holds: the access address under its mask, the
four PDU bytes at the byte offset under their mask, the channel in the
channel set, the direction, and a good CRC if that is asked for. PDU bytes at
or beyond 2 + length compare as zero, so the window never reaches the CRC. A
rule fires once per arming, at the first counted match at which its count
since arming is at or above its match count, and a match count of 0 is taken
as 1. A chained rule counts only after the rule before it has fired, on an
earlier packet or on the same one. The chain bit of rule 0 is ignored. A
rule whose enabled successor is chained to it does not fire the gate but
only arms that successor, so a chain (rule 0 then rule 1, for example a
connection request and then a given ATT opcode on the new link) fires the
gate on its last rule. Whether a rule fires the gate or arms its successor
follows the successor's registers at the match on which it fires.
A rule that is not enabled never fires, so a rule chained to it never counts.
On one packet the rules are taken in index order, and the TRIGGER record
names the lowest rule that fired the gate.

Pre-trigger buffer
------------------

The buffer is one memory of 4,096 words of 36 bits (8 EBR). It holds, in
order, the items waiting to leave, the held items and the item entering.
After each decision the held items take at most 3,072 words and the entering
item at most 512, which leaves at least 512 words for items waiting to leave.
The input therefore never waits on held items, only on the output. The
memory's free space is taken from a register and the input stops with one
word still free.

The held items are listed oldest first in a queue of 1,024 entries (3 EBR),
each holding bits 39:0 of the completion time and the word count. Every core
unit writes records of 5 words or more and packets take 8 or more, so 3,072
held words are at most 615 items. An item that would be the 1,025th is
decided after the oldest is discarded with the overflow bit set.

Ages are taken on 40 bits. PRE_TIME is below 2^32 microseconds, or
3.78 x 10^11 samples, which is less than 2^39. After each decision every held
item is within PRE_TIME of the newest, and a time 2^39 samples or more after
the newest expires every held item at once. The 40-bit difference therefore
never wraps, also not after a long timestamp advance at a clock gap. The
time since the firing packet is taken on all 64 bits of the timestamp, so a
post time ends correctly after any quiet period.

The engine also discards expired items from the head while no item
completes, as ts_now passes. An item that has expired under the PRE_TIME in
force is discarded, and a larger PRE_TIME written later does not bring it
back. While PRE_TIME and the gate are not written between completions, the
held items are the same as when the model discards only at each completion,
so the released items and the TRIGGER counts do not change. The STATUS and
DISCARDED registers can show a discard earlier than the model makes it.

The read side follows a list of segments, each of which is released words,
skipped words (items discarded from the head while earlier items still wait
to leave) or the TRIGGER record. Four closed segments can wait besides the
open one at the end. A full list, or a second firing before the previous
TRIGGER record has left, holds the engine until the read side catches up.

Reset
-----

The unit is reset with clk_core, through its own registered copy of the core
reset. A reset discards every item in the buffer, including held items and
items waiting to leave, and returns the registers to their reset values, so
the gate is disabled and the engine is idle. The inputs take nothing while
the reset is asserted, and a register access in the first cycle after it is
answered.

Rates and latency
-----------------

Within an item the words enter and leave at one per clk_core cycle, and the
input takes the next item only once the previous one is decided. An item
that passes or is discarded is decided 5 cycles after its last word, and a
held item about 12 cycles after it. Each discard from the head adds 6
cycles, because the head passes four registers after the queue memory. A
packet needs 6 more cycles to leave as a descriptor. At the record rate of
under 100 Mb/s (about 3.1 million words/s, or 150,000 items/s of 20 words)
the unit is busy for under a tenth of the time.

The unit's figures from its out-of-context run (run record Trigger, out of
context) are given in the following table. No separate estimate is given
for it in the requirements.

.. table:: Trigger resources

   ======  =====  ===  ======  ================
   LUT4    FF     EBR  MULT18  Fmax (seeds)
   ======  =====  ===  ======  ================
   3,721   2,642  11   0       122.0, 125.7
   ======  =====  ===  ======  ================

Shell Host Side
===============

Record builder
--------------

The record builder in clk_core turns each labelled packet into a PACKET
record and forwards the pre-built records of the follower and of the
alignment logic. At a record boundary it takes, in this order, its own
pending RING_DROP, a shell record, a follower record and a packet. It writes
one word per cycle into the 512-word crossing buffer to clk_sdram. A record
is kept only when its whole length fits in the free space, and the buffer
commits it at its last word, so the merge only sees whole records
(hampsteader-ble Design Review, DR-16). A record that does not fit is
consumed and dropped whole. From the first drop until the RING_DROP with flag
1 has been written, every record is dropped and counted with it. The
RING_DROP is written as soon as 8 words are free. The builder never
back-pressures the packet path except while it writes a record.

The packet descriptors, payload words and core records reach the builder
through one register slice each, registered in both directions, so that no
ready of the builder depends in the same clock on a valid from across the
core. A slice passes one item a clock and adds one clock of latency.

Merge and ring
--------------

The merge in clk_sdram takes whole records from the core crossing and from
the 32-word clk_ctrl crossing of the gap records, giving the clk_ctrl side
priority at a record boundary. A record is admitted to the ring when its
length plus 5 words fits in the free space. A record that does not fit starts
an overflow, in which it and every later record are dropped whole and counted until
256 words are free, and the merge then writes its RING_DROP with flag 0
first. A core RING_DROP that meets a full ring is folded into the merge's
counts. The ring occupies the whole SDRAM, 8,388,608 words.

SDRAM controller
----------------

A 32-bit word is stored as two 16-bit halves in consecutive columns, low half
first. Word address w maps to column 2 w[7:0], bank w[9:8] and row w[22:10],
so a 16-word block never crosses a row. Admitted words pass a 512-word
staging RAM. The controller serves 16-word blocks with close-page timing
(ACTIVE, 32 column commands, PRECHARGE), a block of writes when 16 words are
staged, then reads when the ring holds data and the host crossing has room
for the words in flight plus 36, then a partial write block that has waited
63 cycles. A refresh is due every 875 cycles and is served between blocks.
Read data is captured at the command edge plus CL + 1 cycles because the
SDRAM clock is inverted. The ring reframes the words read toward the host
from the header lengths, and the host crossing commits each record at its
last word.

Host bridge and register bus
----------------------------

The bridge side in clk_host moves one upstream word every three cycles and
one downstream word every five, as the Interface Description gives, with
downstream reads first. The upstream multiplexer holds its source for a
whole record and takes a waiting register response at a record boundary. The
command parser forms {write, tag, address, data} and pushes it into the
4-entry command crossing to clk_ctrl.

The register bus master in clk_ctrl executes one command at a time. The SYS
registers are decoded in the master itself. Other domain 0 addresses go to
the clk_ctrl bus as a one-cycle strobe with a 16-cycle timeout. Domains 1 and
2 are reached through a regbus_bridge each. A unit sees a request as a
one-cycle strobe with write, address and data, and answers with a one-cycle
acknowledge that carries the error flag and the read data. A unit that does
not decode the address drives zero, and the answers of all units are ORed.
The master forwards only while the domain is alive, cancels after 64 cycles
or when the domain stops being alive, and the far side ends an access that
no unit acknowledges within 16 of its own cycles with an error. Every
request carries a 4-bit sequence number, and a reply with a stale number is
discarded. The REG_RESPONSE record goes into the 16-word response crossing
to clk_host, and a command starts only when its 5 words fit.

ADC serial control
------------------

Each ADC has a serial port master in clk_ctrl that sends the 24-bit frame of
the Interface Description at 25 MHz / (2 x (CONTROL[15:8] + 1)), 6.25 MHz
after reset, and drives the ADC's reset pin from CONTROL[0]. The port runs
while the RF clocks are absent.

Budgets
=======

The main rates, sizes and margins are derived in the following table.

.. table:: Rates, sizes and margins

   ===========================  ==============================================  =========================
   Item                         Derivation                                      Result
   ===========================  ==============================================  =========================
   ADC lane rate                24 bits x 88 MS/s / 12 lanes                    176 Mb/s, 5.68 ns bit
   Bin-sample rate              44 bins x 2 MS/s                                one per clk_core cycle
   Channelizer multipliers      704 / 44 + 176 / 44 + 400 / 44, rounded up      30 MULT18
   Longest PDU                  (1 + 4 + 2 + 255 + 3) bytes x 8 us              2.12 ms, 187,000 samples
   Payload buffer reuse         72 symbols x 88 clocks                          6,336 clocks
   Combiner payload read        26 + (LIFETIME - 1) + 15 x 66 + 6               at most 6,141 clocks
   Record rate as built         40 channels x 8 words per 230 us                44.5 Mb/s
   Record rate, full design     37 x 1.973 + 3 x 1.113 Mb/s                     76.4 Mb/s
   SDRAM block                  32 columns in 39 cycles of 8 ns                 1.64 Gb/s, 82% of 2 Gb/s
   SDRAM load                   (100 + 100) Mb/s / 1.64 Gb/s                    12%
   Host stall covered           8,388,608 words x 32 bits / 100 Mb/s            2.68 s
   Host link                    32 bits x 100 MHz / 3 cycles                    1.07 Gb/s upstream
   Longest record as built      6 + 260 / 4 words                               71 words
   Gap conversion               88 MHz / 25 MHz                                 3.52 samples per tick
   Follower stored times        2^36 samples, compared within 2^35              390 s
   Timestamp wrap               2^64 / 88 MHz                                   6,600 years
   ===========================  ==============================================  =========================

The record rate as built assumes every channel busy with empty PDUs, the
shortest packets (80 us of air and 150 us of space), each giving an 8-word
PACKET record. The full design adds L2CAP records. Its worst case is every
data channel carrying 253-byte encrypted PDUs with a whole 245-byte SDU each,
a 71-word PACKET and a 68-word L2CAP_SDU record every 2,254 us (1.973 Mb/s),
and the advertising channels with empty PDUs. Both stay under the 100 Mb/s of
the requirements, and the ring then covers 6.0 s and 3.5 s of host stall.
The SDRAM block figure counts tRCD, 32 column cycles, CAS latency or tWR and
tRP, and refresh takes another 1% (9 of 875 cycles).

Interface Timing
================

Every figure marked (a) below is assumed from typical parts, because no data
sheet of the board's parts is at hand, and must be confirmed against the part
and the routed I/O delays that both builds report. The ADC lanes are
captured by IDDRX1F, and the SDRAM and bridge pins are launched and captured
by registers in their I/O cells (IFS1P3DX, OFS1P3DX and OFS1P3BX, the last
also as the tristate register), so their pad delays are fixed by the device
and do not depend on placement.

ADC lanes
---------

The lanes run at 176 Mb/s DDR, a 5.68 ns bit. The budget is given in the
following table.

.. table:: ADC lane budget

   ============================================  ==========  ===========
   Item                                          Value       Remaining
   ============================================  ==========  ===========
   Bit time                                      5.68 ns     5.68 ns
   ADC output transition uncertainty (a)         2 x 0.30    5.08 ns
   IDDRX1F setup plus hold window (a)            0.60        4.48 ns
   DCO and PLL jitter, peak (a)                  2 x 0.25    3.98 ns
   DELAYF drift over temperature, 5% of 3.2 (a)  2 x 0.16    3.66 ns
   Tap quantization, half of 25 ps (a)           2 x 0.013   3.63 ns
   ============================================  ==========  ===========

The remaining 3.63 ns leaves 1.8 ns on each side of the sampling point once a
lane is centred. The receiver phase, the taps and the word slip centre every
lane whose skew lies within the limit given in Capture and Deskew.

SDRAM
-----

The SDRAM runs at 125 MHz (8 ns). With t = 0 at the clk_sdram edge that
launches a command from its I/O cell, the SDRAM clock rises at its pin at
4 ns + d_clk, with d_clk the delay of the forwarded clock through its
ODDRX1F to the pin, and the command reaches the pin at d_cmd. The budget is
given in the following table.

.. table:: SDRAM budget

   ==========================================================  ================================
   Path                                                        Condition
   ==========================================================  ================================
   Command setup: 4 + d_clk - d_cmd - 0.3 board (a) >= tIS     d_clk - d_cmd >= -2.2 ns
   1.5 (a)
   Command hold: 8 + d_cmd - 4 - d_clk >= tIH 0.8 (a)          d_clk - d_cmd <= 3.2 ns
   Read setup: data valid at the flip-flop from 25.7 + D,      D <= 5.8 ns
   capture at 32.0 with setup 0.5 (a)
   Read hold: data valid until 31.0 + D, capture at 32.0 with  D >= 1.5 ns
   hold 0.5 (a)
   ==========================================================  ================================

For a READ registered at the SDRAM edge T0 = 4 + d_clk, CAS latency 3 gives
data valid from T0 + 16 + tAC to T0 + 24 + tOH, with tAC 5.4 ns (a) and tOH
2.7 ns (a). Adding 0.3 ns of board (a) and the input delay d_in to the
capture flip-flop gives the window above, with D = d_clk + d_in. The capture
edge at 32 ns (CL + 1 cycles) lies in it when D is between 1.5 ns and
5.8 ns, and the command timing holds when the forwarded clock's pin delay is
within -2.2 ns to +3.2 ns of the commands'. The capture flip-flop is the I/O
cell's input register, so d_in is a fixed delay. The controller registers
every command once in the fabric before the I/O cell, so it takes the read
data CL + 2 cycles after it registers the READ. Both conditions are checked
against the routed I/O delays.

Bridge
------

ft_clk runs at 100 MHz (10 ns) and enters the clk_host PLL, whose internal
feedback aligns the global clock to the PLL input, so the pad delay of ft_clk,
1.0 ns (a), is not compensated. The budget is given in the following table.

.. table:: Bridge budget

   =============================================================  ===========  ==========
   Path                                                           Available    Margin
   =============================================================  ===========  ==========
   Input setup: data valid at the flip-flop at 7.0 (a) + 0.2      2.3 ns       2.0 ns
   board (a) + 1.5 pad and route (a) = 8.7 ns, capture at 10 +
   1.0 clock pad (a) = 11.0 ns, setup 0.3 (a)
   Input hold: data held to 11.0 + 0.2 + 1.5 = 12.7 ns at the      1.7 ns       1.1 ns
   flip-flop with 1.0 ns bridge hold (a), capture at 11.0 ns,
   hold 0.6 (a)
   Output setup: launch at 1.0 ns, clock to pad 5.5 (a), board    3.3 ns       2.3 ns
   0.2, so 6.7 ns at the bridge, capture at 10 ns, setup 1.0 (a)
   Output hold: launch at 1.0 ns, clock to pad at least 3.0 (a),  4.2 ns       4.2 ns
   board 0.2, bridge hold 0 (a)
   =============================================================  ===========  ==========

Because every transfer is followed by a check cycle and repeated when
refused, the bridge needs no combinational path from ft_txe_n or ft_rxf_n to
the strobes.

While the bridge clock is gated, ft_wr_n and ft_rd_n are preset high, so the
chip moves no word at the ft_clk edges before the PLL locks again. ft_oe_n
keeps its level. A strobe that the sequencer set at the last edge before a
stop therefore never reached the chip. Its check comes in the first cycle
after the gate opens and counts as a refusal, so the access is made again.
A check that was already under way at the stop belongs to an edge that the
chip saw, and it completes at the first edge. The clk_host reset follows a
few cycles after the gate opens. The bridge cannot tell the edges of a VCO
that runs on after ft_clk stops from those of ft_clk, so the rule holds only
for a PLL that stops its output with its reference or drops LOCK before its
next edge, as the simulation model does. The bridge's input, output and tristate registers are in the
I/O cells. The sequencer computes the value that each takes at the next
edge, so the pin timing and cycle counts are those of the fabric registers
that they replace.

Limits
======

The design's limits and what happens at each are listed in the following
table.

.. table:: Limits

   =============================================  =================================================================
   Limit                                          Behaviour at the limit
   =============================================  =================================================================
   LE 1M only                                     A PHY update that leaves LE 1M writes PHY_LEFT and releases the
                                                  slot at its instant. LE 2M and LE Coded packets are not received.
   48 or 96 slots                                 A further request is refused with TABLE_FULL cause 0.
   Address table insertion failure                The request is refused with TABLE_FULL cause 1.
   ChSel cache of 32 entries, direct mapped       An advertiser whose entry was overwritten gives an undecided
                                                  algorithm, decided by the first packets.
   Payload buffer of one packet per bin           Not reachable: the combiner reads the first word 195 clocks or
                                                  more before the next write, or drops the packet.
   Combiner input FIFO of 66 per side             Further descriptors are dropped and counted (INPUT_DROPS).
   Combiner queue of 16 and 2,048 payload words   The matcher waits. A packet not admitted within LIFETIME of its
                                                  arrival is dropped whole (QUEUE_DROPS).
   Combiner pending copy of one per bin and side  Not reachable: a demodulator issues the next descriptor of a bin
                                                  6,336 clocks or more after the last. An older copy of the bin
                                                  is passed on first and dropped as older than LIFETIME.
   Crossing buffer of 512 words                   Records are dropped whole, then RING_DROP with flag 1.
   Ring of 8,388,608 words                        Records are dropped whole, then RING_DROP with flag 0.
   Records longer than 512 words                  Can never be kept: the crossing buffer and the host crossing hold
                                                  512 words. As built the longest record is 71 words.
   Data PDU payload above 251 bytes               Received and recorded as its header says, up to 255 bytes.
   Window half-width                              Grows without a cap with the time since the last anchor.
   Gap longer than 390 s                          The follower's 36-bit times wrap, so slots compare the wrong way
                                                  after RESUME.
   ALIGN TRIM of -128 to +127 samples             B delays beyond it cannot be trimmed.
   DELAYF range of 3.2 ns (a)                     A lane whose eye centre lies outside it cannot be centred.
   =============================================  =================================================================

LE 2M cannot be supported by this architecture. A critically sampled 2 MHz
bin runs at 2 MS/s and cannot carry 2 Msym/s. It would need a twice
oversampled channelizer and a demodulator at double rate, beyond the unit
sizes of the requirements.

Known Faults and Gaps
=====================

The faults and gaps found in the RTL and the model, against the review's
fixes and the rules above, are listed in the following table. Each stays
listed until its fix lands and a test covers it.

.. table:: Known faults and gaps

   ====  =================================================================  ==============================================
   No.   Fault or gap                                                       Consequence
   ====  =================================================================  ==============================================
   K1    A TRIM write changed the B timestamps without a FIFO restart or     Closed. A TRIM write restarts the B FIFO as an
         SLIP record, so a B frame straddled the change.                     ALIGN CONTROL write does, with the flush and a
                                                                             SLIP record of cause 2.
   K3    A gap started by the clock monitor keeps the correction of 44 and   Wider than the 45 to 61 samples that this path
         the uncertainty of 30 that it had before the fast detector          misses. The PLL run-on and LOCK fall times are
         (DR-20).                                                            assumed.
   K4    The PLL phase-step pins and step size are taken from the port       Deskew training is checked against the
         list, not from a data sheet (DR-21).                                behavioural PLL model only.
   K7    Re-acquisition recovers the interval, anchor and counter in the    A connection updated in one of these ways
         RTL (follower_recover), with three limits: a map of two used       stays in re-acquisition with its stepped
         channels needs more starts than the ring of 16 holds, unless an    counter until a readable update or its
         unread update gives a range with K x D up to 65 (DR-45), one late  supervision timeout. An update that keeps
         start wipes the ring, after which an unread update needs one or    interval and phase leaves UPDATE set, and
         two new starts and other slots three (DR-50), and a second update  later stray events of the slot arm at once
         during a search leaves no match for 16 starts (DR-51). With the    under the limits of one in 256 and one in
         channel check off after an unread update, the counter is known     1,000.
         only when the instant event is heard first.
   K11   The address table queue loses a fifth command that arrives while    Not reachable from the follower, which keeps
         four wait.                                                          one command outstanding.
   K12   The top-level reference runs RESUME at the GAP_END timestamp, but   Labels after a gap are checked (tb/top
         without the scan latency, because the records do not show the       conn_gap, gap_supervision). Records whose
         scan's phase against the timestamp. A packet that ends before a     order depends on the scan latency, and packets
         hold and reaches the follower after it is taken before RESUME.      caught by a hold between demodulator and
                                                                             follower, are checked in unit and model tests
                                                                             only.
   K13   The crossings and the ring cannot carry records above 512 words,    The page cap stays at 4 pages (262 words),
         while the review sized the path for 518-word L2CAP records.         and longer SDUs pass as L2CAP_FRAG records.
   K15   In the pin harness (flow/shell_alone.py, seeds 1 to 4) the shell   Closed. The write start is decoded once per
         of commit fc24b26 missed clk_host on seeds 1 and 4 (129.43,        pin group and request_ready has no reset term
         132.50 MHz) and clk_sdram on seed 2 (163.67 MHz). The limits were  (commit 0fe7ef2). The harness then meets
         the flag's route to one write start shared by 36 tristate          clk_sdram at 170.44 to 176.18 MHz against
         registers in three pin groups, and rst_sdram into request_ready.   166.5 and clk_host at 141.52 to 148.61 MHz
                                                                            against 133 on every seed.
   K16   The shell placement is reused, but the routing from the pads is     Routed pad delays differ by up to 0.50 ns
         not, and 34 shell cells that nextpnr packs with a core cell (the    between the builds (run 11). Every shell
         register slices' spare registers among them) are placed in each     change needs make shell-place before make
         build.                                                              pnr.
   K20   In run 24 (commit 49c5533, RTL of a2bdd7f) the full build missed   Closed. ccm's descriptor ready is a flip-flop
         clk_core on seeds 1 (the committed seed) and 2 at 85.77 and 79.92  (commit f95a7ff), and run 25 meets every clock
         MHz on one path: ccm's input FIFO fill compare into the            of both builds on all four seeds, the full
         follower's drain_end and drain_index and its payload buffer        build's clk_core at 93.74 to 97.60 MHz (94.35
         register, 3.24 ns of logic and 8.41 ns of routing on seed 1.       MHz on the committed seed).
   K22   GAP_END word 5 adds to the base uncertainty a growth of 4.58       Met on both builds (commit 45b5a7b): the
         samples per ms for the oscillator's error of up to 50 ppm (a).     top-level cases gap_1ms, gap_10ms and
         The oscillator's tolerance is assumed. The follower's first        gap_50ms at -50 and +50 ppm keep the true
         window after a gap is widened by the elapsed time at the           error (up to 221 samples at 50 ms) inside
         links' sleep clock accuracy plus 50 ppm, which covers the gap's    word 5 (233) and follow the connection
         error only while the sample clock's own error leaves room in       after the gap.
         those 50 ppm.
   K23   Of the size fixes of the section Causes of the Unit Sizes, C3,     ccm, the follower and the combiner stay
         C4 and B2 are made and F1 in part. C1, C2, F2 and F3 change a      above 1.5 times their estimates.
         schedule and are not made, and B1 would save at most 200 LUT4
         after B2.
   K24   The ODDRX1F that forwarded sdram_clk had its reset tied low, so    Closed. RST comes from rst_sdram, and the
         one rising edge followed the assertion of a clk_sdram reset.       reset cases pass every check on both builds
                                                                            (commit fc24b26).
   K25   The export build cannot read an encrypted connection update. On    Closed. The slot is armed by the encrypted
         release 1.0 it re-acquired the link after three stray events of    control PDU and the new schedule is found from
         the new schedule, so busy96, with seven such updates, followed     two starts (Re-acquisition). On commit 7fcb3cc
         1,222 of 1,243 events (98.31%) in the export build against the     export busy96 follows 1,232 of 1,243 events
         bar of 99%.                                                        (99.12%), with 11 misses printed, and busy48
                                                                            keeps 99.55% (export) and 100% (full).
   K26   In the pin harness (flow/shell_alone.py, seeds 1 and 2) the shell  Open. The shell of abcb8af meets every target
         of commit a2bdd7f missed clk_sdram (164.61 and 159.85 MHz against  of the harness on all four seeds, that of
         166.5) and, on seed 2, clk_core (116.14 MHz against 117). Each     23ac0f1 missed clk_sdram on seed 1 (165.13 MHz),
         limiting path started at rst_sdram or rst_core, a register of the  so the margin depends on placement. In the
         domain's clock that also drives the crossings' pointer logic,      jobs of run 35 that finished, no limiting
         with 4.8 to 6.3 ns of routing on the reset net, and in run 25 the  path starts at a reset. Copies of the two
         same net limited every full seed.                                  resets for the record path
                                                                            (runs/patches/reset_copies.patch) are not
                                                                            applied, because with the shell placed again
                                                                            for them (run 26) the full build missed
                                                                            clk_core on the committed seed (run 27).
   K27   The export build cannot read the central's encrypted               Open. The full build reads the request after
         LL_PAUSE_ENC_REQ, so its direction stays labelled ENCRYPTED after  decryption.
         the pause and the link never returns to plaintext.
   K28   The recovery engine takes CSA #2 for a slot whose algorithm is     Open. A slot is undecided only until its first
         not yet decided.                                                   packet on a channel that one algorithm alone
                                                                            gives.
   ====  =================================================================  ==============================================

Pins and Banks
==============

The pin plan places the ports in the banks listed in the following table.
LVDS inputs use the on-chip 100 ohm termination of the left and right banks.

.. table:: Banks

   =======  ======  =====  ====================================================================
   Bank     Side    VCCIO  Use
   =======  ======  =====  ====================================================================
   6        left    2.5 V  receiver A: 12 data pairs, DCO pair W2/W3, serial port and reset
   3        right   2.5 V  receiver B: 12 data pairs, DCO pair W25/W24, serial port and reset
   1        top     3.3 V  SDRAM: 13 address, 2 bank, 16 data, 2 mask, 5 control, clock;
                           oscillator on A24
   0, 7     upper   3.3 V  bridge: 32 data, 4 byte enables, clock on A2, control and status
            left
   2        right   3.3 V  status LEDs
   =======  ======  =====  ====================================================================

The four clock inputs are fixed to pins that reach their PLLs through
dedicated routing: W2 for LLC_GPLL0, W25 for LRC_GPLL0, A24 for URC_GPLL1 and
the clk_ctrl DCCA, and A2 for ULC_GPLL1. Every other pin is assigned by
flow/pinplan.py from the Trellis database of the LFE5U-85F, which places each
LVDS port on the true pin of a pair, keeps the receiver's lanes nearest its
DCO pair, keeps SDRAM ports in bank 1 and bridge ports in banks 0 and 7, and
avoids configuration pins. The script writes the table below and the LPF
constraint file, and the flow fails if a port has no pin or I/O standard.

.. include:: pinplan.rst

Floorplan and Placement Reuse
=============================

The pins, the shell and the core are placed in three steps. The pins are
fixed by the LPF of the pin plan. The shell is placed once, in runs of the
full build on the four release seeds without constraints (make shell-place).
Each is placed and routed, and flow/shell_place.py takes the lowest seed that
met every clock (else the routed seed with the fastest clk_core) and writes
the bel of every shell cell into constraints/shell_place.tsv, whose header
records the SHA-256 of shell.json. An unrouted placement is never used,
because its bound cells need not route.
Every run of make pnr then binds each listed cell to its bel at user strength
through the pre-place script flow/shell_bind.py, and the placer places the
core around it. Yosys numbers mapped cells from one counter per run, so the
shell keeps its cell names only when it is synthesized alone (DR-10). The
shell is therefore synthesized in its own Yosys run with every field at the
export width (a 7-bit slot, for example) and linked unchanged into both
builds. The placement file holds the cells listed in the following table
(the file taken from run 10, commit 87f9b43).

.. table:: Shell placement file

   ========================================  ==========================================  ======
   Cells                                     Named in the file by                        Count
   ========================================  ==========================================  ======
   Cells of u_shell (LUT, FF, RAM, EBR,      their packed name                           14,458
   PLL, DCCA, IOLOGIC)
   Pads and pad inverters of every port,     their packed name                           126
   promoted clock buffers
   nextpnr's own carry cells of shell        first shell cell of the chain and the       606
   chains                                    offset from it
   Shell cells packed with a core cell       left to the placer (bel -)                  34
   ========================================  ==========================================  ======

nextpnr numbers the carry cells that it adds at the ends of a chain across
the whole netlist, so their names differ between the builds and they are
found through the chain. nextpnr packs a LUT or carry cell together with
the flip-flop on its output, and a cluster bound in part stops both the
static and the HeAP placer with an assertion. A shell cell that shares such a
cluster with a core cell is therefore left free. Today these are the LUT of
b_present, which feeds a combiner flip-flop, and the input registers of
the register slices through which the core's streams enter (34 cells in
run 11). The constant drivers $PACKER_GND and $PACKER_VCC serve both shell
and core and are not listed.

The packer also pairs a LUT with one of the flip-flops it drives, which then
takes its data straight from the LUT's output. Which flip-flop it picks
depends on the whole netlist, so the other build can pair a LUT differently
from the file. A bound flip-flop whose paired LUT lies elsewhere cannot be
routed, so flow/shell_bind.py feeds it through its M input instead (4
flip-flops in the export build of run 11, none in the full build).

A run fails when the file was written for another shell.json, when a listed
cell is missing from the netlist or a shell cell from the file, when a bel
does not exist or is taken, when a shell carry chain holds a core cell, when
the LPF puts a pad on another site than the file, and when a cell that the
packer has already bound (a promoted clock buffer) stands on another bel
than the file gives. After the runs, make pnr compares the
committed seed of both builds cell by cell and reports the routed delays
between the pads and the fabric for the ADC lanes, the SDRAM and the bridge.
If the fixed shell keeps a build's core from closing, the shell is placed
again with make shell-place and the reason is recorded in the run record.
Reuse itself is never dropped. The current file was taken from seed 1 of
the shell of commit 0fe7ef2 (15,981 cells). The shell was placed again
because that commit changed its netlist, which invalidates any placement
(K16). The change puts a register slice between each clk_sdram crossing and
the merge, because the placement of the previous shell (commit fc24b26) put
the core crossing's output registers 73 columns from their enable and cost
clk_sdram 15% in every build. It also decodes the bridge's write start once
per pin group (K15). In run 11 of the place-and-route record
15,190 shell cells sat on the same bel in both builds, and the routed delays
from the pads differed by up to 0.35 ns (ADC lanes), 0.43 ns (SDRAM) and
0.50 ns (bridge), because the router takes other wires for the same
placement when the core around it differs. The SDRAM and bridge registers
sit in the I/O cells, so their budgets do not depend on these delays.

The core units have no regions in the release flow. The regions of an
earlier flow were meant to keep each channelizer's registers beside its
multipliers, and the legaliser did not finish with them (commits bf549b8 and
fe0f549). Every channelizer multiplier now registers its operands and its
product inside the MULT18X18D, so those paths no longer depend on placement.
Regions were tried again for ccm and the follower, whose block RAMs spread
their logic while nearly every block RAM is taken. Each cell of a unit was
constrained to a rectangle by a pre-place script, and both trials legalised
with the static placer. With ccm in (20, 50) to (85, 93) and the follower in
(85, 4) to (124, 93), seed 1 with the shell free met every clock (clk_core
93.65 MHz), and its limiting path moved to channelizer B's framing (run
record, Floorplan trial). The trial covered one seed with the shell free,
while the release flow binds the shell, so the regions are not used in the
release. They are the next step if a seed misses on a path spread by its
RAMs. In the release run (run 19) both builds met every clock on all four
seeds without regions, and no limiting path was spread by a unit's RAMs or
multipliers. The placement pictures of its committed seed are in the
place-and-route record of that run. Run 25 (commit f95a7ff) again met every
clock of both builds on all four seeds, limited by the clk_core reset net
into the record crossing (K26). Every unit in clk_core is also placed and
routed alone, out of context, and must reach 117 MHz there, a third above
its 88 MHz clock, because the full device takes that margin back.

Verification
============

The test plan, with the cases that the requirements and the review need and
the test that covers each, is given in the hampsteader-ble Verification Plan.
