.. ============================================================================
.. interface.rst
.. Ports, registers and records of the image
.. ============================================================================

=====================================
hampsteader-ble Interface Description
=====================================

.. sectnum::
   :suffix: .

.. contents::
   :depth: 2

The image connects two 12-bit ADCs, a 16-bit SDR SDRAM, a 32-bit synchronous
FIFO bridge to the host, a 25 MHz oscillator and four status LEDs. The host
receives a stream of 32-bit records and reaches a 32-bit register space with
command words sent down the same bridge. Both builds have the same ports,
the same shell registers and the same record format. The full build follows
48 connections and the export build 96. The design behind the interface is
given in the hampsteader-ble Design Specification.

The AES-CCM engine and its key store are in the full build only, and the
match-and-trigger engine in the export build only. An access to the register
block of a unit that the build does not contain ends with an error response.

Ports
=====

Top-level ports
---------------

The top-level ports of hb_top are listed in the following table. An LVDS pair
appears as one port, its true pin, and the pin and bank of every port are
given by the generated pin table of the hampsteader-ble Design Specification,
Section Pins and Banks.

.. table:: Top-level ports

   ======================  ======  =====  ========  ===================  ==================================================
   Port                    Dir     Bank   Standard  Attributes           Function
   ======================  ======  =====  ========  ===================  ==================================================
   adc_a_dco               in      6      LVDS      DIFFRESISTOR=100     Receiver A DCO, 88 MHz, pin W2 (pair W2/W3)
   adc_a_data[11:0]        in      6      LVDS      DIFFRESISTOR=100     176 Mb/s DDR, lane k: I[k] on DCO rise, Q[k] on fall
   adc_a_sclk              out     6      LVCMOS25  default              ADC A serial clock
   adc_a_csb               out     6      LVCMOS25  default              ADC A serial chip select, active low
   adc_a_sdio              inout   6      LVCMOS25  default              ADC A 3-wire serial data
   adc_a_reset             out     6      LVCMOS25  default              ADC A reset, level of ADC_A_CONTROL[0]
   adc_b_dco               in      3      LVDS      DIFFRESISTOR=100     Receiver B DCO, 88 MHz, pin W25 (pair W25/W24)
   adc_b_data[11:0]        in      3      LVDS      DIFFRESISTOR=100     As adc_a_data, receiver B
   adc_b_sclk              out     3      LVCMOS25  default              ADC B serial clock
   adc_b_csb               out     3      LVCMOS25  default              ADC B serial chip select, active low
   adc_b_sdio              inout   3      LVCMOS25  default              ADC B 3-wire serial data
   adc_b_reset             out     3      LVCMOS25  default              ADC B reset, level of ADC_B_CONTROL[0]
   osc_25m                 in      1      LVCMOS33  default              25 MHz oscillator, pin A24
   sdram_clk               out     1      LVCMOS33  DRIVE=8, FAST        SDRAM clock, 125 MHz, inverted, from an ODDRX1F
   sdram_cke               out     1      LVCMOS33  DRIVE=8, FAST        SDRAM clock enable, always high
   sdram_cs_n              out     1      LVCMOS33  DRIVE=8, FAST        SDRAM chip select, I/O-cell register
   sdram_ras_n             out     1      LVCMOS33  DRIVE=8, FAST        SDRAM row strobe, I/O-cell register
   sdram_cas_n             out     1      LVCMOS33  DRIVE=8, FAST        SDRAM column strobe, I/O-cell register
   sdram_we_n              out     1      LVCMOS33  DRIVE=8, FAST        SDRAM write enable, I/O-cell register
   sdram_ba[1:0]           out     1      LVCMOS33  DRIVE=8, FAST        SDRAM bank address, I/O-cell register
   sdram_a[12:0]           out     1      LVCMOS33  DRIVE=8, FAST        SDRAM address, I/O-cell register
   sdram_dqm[1:0]          out     1      LVCMOS33  DRIVE=8, FAST        SDRAM byte masks
   sdram_dq[15:0]          inout   1      LVCMOS33  DRIVE=8, FAST        SDRAM data, I/O-cell output, tristate and input
   ft_clk                  in      0      LVCMOS33  default              Bridge clock, 100 MHz, pin A2
   ft_data[31:0]           inout   0, 7   LVCMOS33  DRIVE=8, FAST        Bridge data, I/O-cell output, tristate and input
   ft_be[3:0]              inout   0, 7   LVCMOS33  DRIVE=8, FAST        Bridge byte enables, 1111 with the data, I/O cell
   ft_txe_n                in      0      LVCMOS33  default              Bridge can accept data, active low, I/O cell
   ft_rxf_n                in      0      LVCMOS33  default              Bridge holds data, active low, I/O cell
   ft_wr_n                 out     0      LVCMOS33  DRIVE=8, FAST        Bridge write strobe, I/O-cell register
   ft_rd_n                 out     0      LVCMOS33  DRIVE=8, FAST        Bridge read strobe, I/O-cell register
   ft_oe_n                 out     0      LVCMOS33  DRIVE=8, FAST        Bridge data output enable, I/O-cell register
   ft_reset_n              out     7      LVCMOS33  default              Bridge reset, low only during the configuration
                                                                         reset of clk_ctrl
   ft_wakeup_n             inout   7      LVCMOS33  default              Never driven by the image
   ft_gpio[1:0]            inout   7      LVCMOS33  default              Never driven by the image
   led[3:0]                out     2      LVCMOS33  default              Status LEDs, active high
   ======================  ======  =====  ========  ===================  ==================================================

Banks 3 and 6 run at 2.5 V and banks 0, 1, 2 and 7 at 3.3 V. The ports that
the table lists with default attributes carry only their IO_TYPE in the
constraint file.

ADC lanes and serial port
-------------------------

Every ADC lane passes a DELAYF and an IDDRX1F in its I/O cell. The bit on the
rising DCO edge is bit k of I and the bit on the falling edge bit k of Q,
both two's complement. The lane delay is set through the DESKEW registers.

A serial transfer is 24 bits long, most significant bit first, while
adc_x_csb is low: a read bit (COMMAND[15]), two zero bits, the 13-bit
address (COMMAND[12:0]) and eight data bits (COMMAND[23:16], zero for a
read). The image changes adc_x_sdio while adc_x_sclk is low and the ADC
samples it on the rising edge. adc_x_sclk idles low with a half period of
(CONTROL[15:8] + 1) clk_ctrl cycles, 6.25 MHz after reset. For a read, the
image releases adc_x_sdio after the sixteenth bit, and the ADC drives each
data bit from a falling edge. The image samples the pin at the clk_ctrl edge
that raises adc_x_sclk, one half period after that falling edge, so the ADC
must drive the bit within one half period less the pin delays (40 ns at
CONTROL[15:8] = 0). The frame format is the one assumed for the ADC and is
not checked against a data sheet.

SDRAM
-----

The SDRAM is a 32 MB device of 4 banks x 8192 rows x 512 columns x 16 bits.
Commands, addresses and write data change on the rising edge of clk_sdram,
and sdram_clk is the inverted clock, so the SDRAM samples them half a period
later. sdram_clk stays low while clk_sdram is in reset. Read data is captured
by the I/O cell's input register on the clk_sdram edge CAS latency plus one
cycles after the READ command at the pin. The timing figures used by the controller are listed in
the following table, in clk_sdram cycles of 8 ns.

.. table:: SDRAM timing used by the controller

   ===========================  ===============================================
   Parameter                    Value
   ===========================  ===============================================
   CAS latency, burst length    3, 1 (mode register 0x030)
   tRCD, tRP, tRAS              3, 3, 6
   tWR, tRFC, tMRD              2, 9, 2
   Refresh                      one AUTO REFRESH every 875 cycles (7.0 us)
   Initialization               200 us of COMMAND INHIBIT, PRECHARGE ALL, two AUTO REFRESH, LOAD MODE
   Access                       ACTIVE, column commands, PRECHARGE of the bank (close page)
   ===========================  ===============================================

The 200 us pause is made only after configuration. A later clk_sdram reset
repeats the rest of the initialization.

Bridge
------

The bridge is an FT601-class 245 synchronous FIFO on ft_clk. An upstream
word moves at a clock edge where ft_wr_n and ft_txe_n are both low. The
image drives ft_wr_n low for one cycle, samples ft_txe_n of that edge one
cycle later and sends the same word again when it was refused, except that a
response ready by then goes before a refused first word of a ring record.
One upstream word takes three cycles. A downstream word moves at an edge
where ft_oe_n, ft_rd_n and ft_rxf_n are low. The image drives ft_oe_n low
one cycle before ft_rd_n and high again one cycle after it, with a
turnaround cycle before the next access, so one downstream word takes five
cycles. The image drives ft_data and ft_be only while it writes, never while
ft_oe_n is low. The image reads a downstream word only while the command
buffer has two or more free entries, and a read then takes priority over a
write whenever ft_rxf_n is low. ft_be is ignored on downstream words.

When ft_clk stops, the image holds ft_wr_n and ft_rd_n high from the moment
its bridge PLL loses lock until clk_host has been good again for 64 clk_ctrl
ticks (about 2.6 us after the PLL locks), so no word moves at the edges in
between. The access that the stop interrupted is then completed or made
again, so no word is lost or moved twice.

LEDs
----

The status LEDs are listed in the following table.

.. table:: Status LEDs

   ======  ==============================================================
   LED     Lit when
   ======  ==============================================================
   led[0]  Bit 24 of the clk_ctrl tick counter (toggles every 0.67 s)
   led[1]  clk_core is alive (clock present, out of reset, not in a gap)
   led[2]  The ring is dropping or the record builder has ever dropped
   led[3]  An upstream word was accepted in the last 2^20 clk_host cycles
   ======  ==============================================================

Host Link
=========

Commands
--------

The host sends command words downstream. A read is one word and a write is
a command word followed by one data word. The command word has the fields
listed in the following table.

.. table:: Host command word

   =======  ==========  ==============================================================
   Bits     Field       Description
   =======  ==========  ==============================================================
   31:30    op          01 read, 10 write, 00 and 11 discarded without a response
   29:24    \           Ignored
   23:16    tag         Returned in the response
   15:12    domain      0 clk_ctrl, 1 clk_core, 2 clk_sdram, 3 to 15 not mapped
   11:0     offset      Byte offset inside the domain
   =======  ==========  ==============================================================

The word after a write command is taken as its data whatever it holds, also
when a clk_host reset comes between them, and the parser waits for it
without a time limit. Only reconfiguration clears a waiting write command,
so a host that restarts between the two words must expect its first word to
complete that write. Every read and write command gets exactly one
REG_RESPONSE. Commands are executed one at a time in the order received, and
responses leave in the same order. A command starts only when its whole
response fits in the response buffer (16 words). A host that reads no
responses therefore has three commands executed, and six taken, before the
bridge stops reading.

A command ends with an error response and no effect in these cases:

- its domain is 3 to 15,
- its domain is 1 or 2 and that domain is not alive when the command starts
  (clock absent, in reset, reset requested, or for clk_core in a clock gap),
- its domain is 1 or 2 and no answer arrives within 64 clk_ctrl cycles, or
  the domain stops being alive before the answer (the write may still take
  effect, see `Concurrent Requests`_),
- no unit decodes the address: after 16 clk_ctrl cycles in domain 0 and after
  16 cycles of the domain's own clock in domains 1 and 2,
- the register block rejects it, as its table gives.

The response to a command is complete in the response buffer within 70
clk_ctrl cycles (2.8 us) of the command's start, the bridge timeout included.

Responses and upstream stream
-----------------------------

The upstream stream is a sequence of whole records. Register responses do not
pass through the SDRAM ring, so a full ring never delays or drops them. A
response waiting at a record boundary is sent before the next ring record.
The longest record is 262 words (an L2CAP record), so a response
waits at most that many upstream words behind a ring record once the host
reads. A record's first word gives
its length, which lets the host find the next record without knowing its
type. A reset of clk_host neither cuts nor repeats a record. The bridge
finishes the access on its pins before the reset and goes on with the record
in progress after it.

Register Bus
============

Address space
-------------

The register space holds 32-bit registers at byte addresses, split by
address[15:12] into clock domains. The register blocks are listed in the
following table. An address range is the block's decode range, and an
address inside it that the block's table does not list is unmapped.

.. table:: Register blocks

   ===============  ==========  ==========  =====================================================
   Range            Block       Domain      Contents
   ===============  ==========  ==========  =====================================================
   0x0000-0x003F    SYS         clk_ctrl    identity, build, scratch, domain resets, status
   0x0040-0x007F    CLOCKS      clk_ctrl    clock and lock status, gap figures
   0x0080-0x00BF    ADC_A       clk_ctrl    ADC A serial port and reset pin
   0x00C0-0x00FF    ADC_B       clk_ctrl    ADC B serial port and reset pin
   0x1000-0x103F    ALIGN       clk_core    receiver B alignment
   0x1040-0x107F    DESKEW_A    clk_core    receiver A lane taps, shared pattern checker
   0x1080-0x10BF    DESKEW_B    clk_core    receiver B lane taps, shared pattern checker
   0x1100-0x113F    DEMOD_A     clk_core    demodulator A
   0x1140-0x117F    DEMOD_B     clk_core    demodulator B
   0x1200-0x123F    COMBINER    clk_core    diversity combiner
   0x1300-0x13FF    FOLLOWER    clk_core    connection follower
   0x1400-0x14FF    CCM         clk_core    key store and decryption, full build
   0x1500-0x15FF    L2CAP       clk_core    reassembly, no registers
   0x1600-0x16FF    TRIG        clk_core    match and trigger, export build
   0x1700-0x173F    RECORDS     clk_core    record builder
   0x2000-0x203F    RING        clk_sdram   SDRAM ring
   ===============  ==========  ==========  =====================================================

Every other address in domains 0 to 2 is decoded by no unit and ends with an
error response after the timeout of its domain.

Conventions
-----------

The access types used in the register tables are:

- R: read only.
- RW: read and write.
- W: write only. A read returns zero without error.
- RC: read only, and a write of any value clears it to zero.

Blocks differ in how they treat the two low address bits and writes to
read-only registers. Each block's description says which it does. Counters
are 32 bits wide, count up and wrap unless said otherwise, and clear on a
reset of their domain. Register bits not listed read as zero and writes to
them are ignored. Times are in samples (one count per clk_core cycle,
11.36 ns) unless a unit is named.

SYS block
---------

The system block is decoded by the register bus master in clk_ctrl and is
reset only with clk_ctrl. An address with bits 1:0 not zero ends with an
error and changes nothing. A write to any SYS address other than SCRATCH and
RESET ends with an error, and so does a read of an unlisted SYS address. The registers are listed in the following table.

.. table:: SYS registers

   ======  ===========  =====  ======  ==========  ==========================================================
   Addr    Register     Bits   Access  Reset       Description
   ======  ===========  =====  ======  ==========  ==========================================================
   0x0000  ID           31:0   R       0x48424C45  Image identifier ("HBLE")
   0x0004  BUILD        7:0    R       build       Build code, 0 full, 1 export
   0x0008  SCRATCH      31:0   RW      0           Scratch
   0x000C  RESET        0      RW      0           Request a clk_core reset
   \       \            1      RW      0           Request a clk_sdram reset
   \       \            2      RW      0           Request a clk_host reset
   \       \            3      RW      0           Request a clk_rxb reset
   \       \            4      RW      0           Request a reset of the clk_ctrl register logic
   0x0010  STATUS       0      R       0           clk_core alive
   \       \            1      R       0           clk_sdram alive
   \       \            2      R       0           SDRAM initialized
   \       \            3      R       0           Ring dropping records
   \       \            4      R       0           Record builder has dropped a record since its reset
   \       \            5      R       0           Upstream word accepted in the last 2^20 clk_host cycles
   0x0014  TICKS        31:0   R       0           Free-running clk_ctrl tick counter
   ======  ===========  =====  ======  ==========  ==========================================================

A write of RESET sets the written one bits, which request the resets of
their domains, and restarts a timer of 32 clk_ctrl cycles. The bits clear
together when the timer runs out. Writing zero bits does not clear a request.
The response to the write is formed before the reset reaches its domain. A
reset of clk_host keeps the response buffer's unsent records, so the
response to a write that requests a clk_host reset is sent after it. STATUS
bits 2 to 5 are synchronized from their domains with two flip-flops.

A write with bit 4 set is answered normally, and no further command starts
until the clk_ctrl reset has ended. The reset starts when the 32-cycle timer
runs out, together with the end of any other requested reset, and lasts 32
clk_ctrl cycles. It clears the register bus master, SCRATCH and RESET, the
CLOCKS block and both ADC blocks, whose CONTROL returns to its reset value
and a running serial transfer is cut. TICKS keeps counting, and CLOCKS GAPS
and LAST_GAP keep their values, as do the gap records. ft_reset_n stays high
and no other domain is reset. Commands sent meanwhile wait in the command
buffer, and the first starts in the first clk_ctrl cycle after the reset
ends.

CLOCKS block
------------

The clock status block is in clk_ctrl. It decodes the full address, so an
address that is not word aligned is unmapped. A write to a listed register is
acknowledged without error and has no effect. The registers are listed in the
following table.

.. table:: CLOCKS registers

   ======  ===========  =====  ======  =====  ==========================================================
   Addr    Register     Bits   Access  Reset  Description
   ======  ===========  =====  ======  =====  ==========================================================
   0x0040  STATUS       0      R       0      Receiver A clock good
   \       \            1      R       0      Receiver B clock good
   \       \            2      R       0      clk_sdram good
   \       \            3      R       0      clk_host good
   \       \            4      R       0      In a receiver A clock gap
   \       \            5      R       0      clk_core alive
   \       \            6      R       0      clk_sdram alive
   \       \            7      R       0      Receiver B ready (clk_rxb good and out of reset)
   \       \            11:8   R       0      PLL LOCK of A, B, SDRAM and host, synchronized
   0x0044  GAPS         15:0   R       0      Gaps started
   0x0048  LAST_GAP     31:0   R       0      Length of the last gap in clk_ctrl ticks (GAP_END word 3)
   0x004C  UNCERTAINTY  31:0   R       30     Base uncertainty of a gap advance in samples (no growth)
   ======  ===========  =====  ======  =====  ==========================================================

A clock is good when its PLL reports lock and its divide-by-16 toggle has
changed within the last 8 clk_ctrl ticks, and has been so for 64 ticks. A
clock is lost at once when either condition fails.

ADC_A and ADC_B blocks
----------------------

Each ADC has a serial control block in clk_ctrl, ADC_B at ADC_A plus 0x40. The
blocks decode the full address. A write to STATUS is acknowledged without
error and has no effect. The registers of ADC_A are listed in the following
table.

.. table:: ADC_A registers

   ======  ===========  =====  ======  =====  ==========================================================
   Addr    Register     Bits   Access  Reset  Description
   ======  ===========  =====  ======  =====  ==========================================================
   0x0080  CONTROL      0      RW      0      Level driven on adc_a_reset
   \       \            15:8   RW      1      SCLK half period in clk_ctrl cycles, minus one
   0x0084  COMMAND      12:0   RW      0      ADC register address
   \       \            15     RW      0      1 read, 0 write
   \       \            23:16  RW      0      Data to write
   0x0088  STATUS       0      R       0      Transfer running
   \       \            15:8   R       0      Data of the last read
   ======  ===========  =====  ======  =====  ==========================================================

A write of COMMAND starts one transfer. A write of COMMAND while a transfer
runs ends with an error and changes nothing. A write of CONTROL is always
accepted and takes effect at once, also during a transfer. STATUS[0] reads as
one from the cycle after the COMMAND write.

ALIGN block
-----------

The receiver alignment block is in clk_core. It decodes the full address. A
write to STATUS, COUNTS or LATENCY is acknowledged without error and has no
effect. The registers are listed in the following table.

.. table:: ALIGN registers

   ======  ===========  =====  ======  =====  ==========================================================
   Addr    Register     Bits   Access  Reset  Description
   ======  ===========  =====  ======  =====  ==========================================================
   0x1000  TRIM         7:0    RW      0      B trim in whole samples, two's complement, kept over a core
                                              reset. A write restarts the B FIFO (SLIP cause 2)
   \       \            31:8   R       \-     Sign extension of bit 7
   0x1004  CONTROL      0      W       0      Write 1: restart the B FIFO (SLIP cause 2)
   0x1008  STATUS       0      R       0      b_present
   \       \            1      R       0      B FIFO running
   \       \            2      R       0      Receiver B ready, synchronized into clk_core
   \       \            12:8   R       0      B FIFO fill seen in clk_core
   \       \            20:16  R       8      B FIFO start level
   0x100C  COUNTS       15:0   R       0      B FIFO restarts that wrote a SLIP record
   \       \            31:16  R       0      Losses of receiver B
   0x1010  LATENCY      7:0    R       3      Receiver A latency in samples
   \       \            15:8   R       15     Receiver B latency in samples, trim excluded
   ======  ===========  =====  ======  =====  ==========================================================

Receiver A's sample carries the timestamp ts_now - 3 and receiver B's sample
ts_now - 15 - TRIM, where ts_now is the core timestamp of the cycle in which
the sample leaves the alignment logic. A TRIM write restarts the B FIFO as a
CONTROL write does, with a SLIP record of cause 2 and the flush of the
partial packets in both demodulators. The restart is made two clk_core
cycles later than that of a CONTROL write, so that every B sample before it
carries the old timestamp and phase and every B sample after it the new
ones. TRIM is held in a register without reset, so it is zero only after
configuration.

DESKEW_A and DESKEW_B blocks
----------------------------

The deskew logic is one unit in clk_core with two address windows, DESKEW_A
at 0x1040 and DESKEW_B at 0x1080. The window selects the receiver whose taps
a TAPS access reaches, whose STATUS is read and which a measurement started
by a CONTROL write checks. SAMPLES, PATTERN0, PATTERN1, ERRORS and the
alternate bit are one set shared by both windows. The block decodes offsets
exactly. A write to STATUS or ERRORS is acknowledged without error and has
no effect, and every write reads back zero. The registers are listed in the
following table with their DESKEW_A addresses.

.. table:: DESKEW registers

   ======  ===========  =====  ======  ========  ==========================================================
   Addr    Register     Bits   Access  Reset     Description
   ======  ===========  =====  ======  ========  ==========================================================
   0x1040  CONTROL      0      W       0         Write 1: start a measurement on this window's receiver
   \       \            1      RW      1         Alternate mode, expected word toggles each sample (shared)
   \       \            2      W       0         Write 1: load tap 0 into every DELAYF of this receiver
   0x1044  STATUS       0      R       0         Measurement running
   \       \            1      R       0         A tap of this receiver is moving
   \       \            2      R       \-        The last measurement started was on this receiver
   \       \            3      R       0         This receiver's clock phase is moving
   \       \            27:16  R       \-        DELAYF CFLAG of lanes 0 to 11 of this receiver
   0x1048  SAMPLES      15:0   RW      4096      Samples counted by one measurement (shared)
   0x104C  PATTERN0     23:0   RW      0x555555  Expected word 0: bits 11:0 Q, bits 23:12 I (shared)
   0x1050  PATTERN1     23:0   RW      0xAAAAAA  Expected word 1, same layout (shared)
   0x1054  TAPS0        6:0    RW      0         Tap target of lane 0, 0 to 127, kept over a core reset
   \       \            14:8   RW      0         Lane 1
   \       \            22:16  RW      0         Lane 2
   \       \            30:24  RW      0         Lane 3
   0x1058  TAPS1        \      RW      0         Lanes 4 to 7, same layout
   0x105C  TAPS2        \      RW      0         Lanes 8 to 11, same layout
   0x1060  ERRORS0      7:0    R       0         Error count of lane 0, saturating at 255 (shared)
   \       \            15:8   R       0         Lane 1
   \       \            23:16  R       0         Lane 2
   \       \            31:24  R       0         Lane 3
   0x1064  ERRORS1      \      R       0         Lanes 4 to 7, same layout
   0x1068  ERRORS2      \      R       0         Lanes 8 to 11, same layout
   0x106C  PHASE        5:0    RW      0         Clock phase target, 0 to 47 steps of 237 ps, kept over a core reset
   0x1070  SLIP         11:0   RW      0         Word slip of lanes 0 to 11, kept over a core reset
   ======  ===========  =====  ======  ========  ==========================================================

A CONTROL write always writes the alternate bit, so bit 1 must be given with
every start. A measurement clears the error counters and then checks SAMPLES
valid samples of the selected receiver after the alignment logic. In
alternate mode each lane takes the order of the two words from its own first
sample, and then expects the other word on every following sample. A lane's
count goes up by one for every sample in which its I or Q bit differs.

The tap engine moves one DELAYF tap at a time toward its target, one step
every 8 clk_core cycles, visiting the 24 lanes in turn, so a write of new
targets completes after at most 128 x 24 steps. A load (CONTROL[2]) holds
LOADN low for 8 cycles, which sets the receiver's DELAYFs to tap 0, and the
engine then moves them back to their targets. TAPS reads return the targets.

The phase engine steps the receiver's PLL output (CLKOS) one step of 237 ps
at a time toward the PHASE target, every 16 clk_core cycles, receiver A
before B. A write of a value above 47 is ignored. Each step of A moves
clk_core itself, so one core cycle is 237 ps longer or shorter. PHASE reads
return the target. A SLIP bit set takes that lane's I bit from the previous
falling edge and its Q bit from the rising edge, for a lane one bit early.
The training rule is given in the Design Specification, Section Capture and
Deskew.

DEMOD_A and DEMOD_B blocks
--------------------------

Each demodulator has one block in clk_core, DEMOD_B at DEMOD_A plus 0x40.
The blocks ignore address bits 1:0. The registers of DEMOD_A are listed in the
following table.

.. table:: DEMOD_A registers

   ======  ===============  =====  ======  =====  ==========================================================
   Addr    Register         Bits   Access  Reset  Description
   ======  ===============  =====  ======  =====  ==========================================================
   0x1100  ALT_THRESHOLD    11:0   RW      256    Smallest phase step, per sample, that counts as an alternation
   0x1104  ALIAS_THRESHOLD  7:0    RW      80     Alias rejection margin in level units, 0 disables
   0x1108  SYNCS            31:0   RC      0      Syncs, counted when a candidate is confirmed
   0x110C  PACKETS          31:0   RC      0      Descriptors issued
   0x1110  CRC_ERRORS       31:0   RC      0      Descriptors issued with a bad CRC
   0x1114  ALIAS_REJECTS    31:0   RC      0      Syncs dropped by the alias rule
   ======  ===============  =====  ======  =====  ==========================================================

ALT_THRESHOLD is in phase units of 2 pi / 4096 (488.3 Hz of frequency per
unit over one sample), and a level unit is 3/8 dB (8 units per octave of
power). Changes take effect on the next bin-sample.

COMBINER block
--------------

The diversity combiner block is in clk_core. It ignores address bits 1:0. The
registers are listed in the following table.

.. table:: COMBINER registers

   ======  ============  =====  ======  =====  ==========================================================
   Addr    Register      Bits   Access  Reset  Description
   ======  ============  =====  ======  =====  ==========================================================
   0x1200  WINDOW        9:0    RW      256    clk_core cycles a copy waits for its partner (0 gives 1024)
   0x1204  MATCHED       31:0   RC      0      Packets combined from two copies
   0x1208  SINGLES       31:0   RC      0      Packets passed with one copy
   0x120C  QUEUE_DROPS   31:0   RC      0      Packets not admitted within 5,120 clocks of their arrival
   0x1210  INPUT_DROPS   31:0   RC      0      Descriptors dropped at a full input FIFO, both sides
   0x1214  ABSENT_DROPS  31:0   RC      0      B descriptors dropped while b_present was low
   ======  ============  =====  ======  =====  ==========================================================

A WINDOW write applies to copies that enter the pending list afterwards.

FOLLOWER block
--------------

The connection follower block is in clk_core. It decodes address bits 7:0
exactly. A write to any address other than CONTROL, SLOT_SELECT, STATS_PERIOD
and STATS_REQUEST ends with an error. The registers are listed in the following table.

.. table:: FOLLOWER registers

   ======  =============  =====  ======  =====  ==========================================================
   Addr    Register       Bits   Access  Reset  Description
   ======  =============  =====  ======  =====  ==========================================================
   0x1300  CONTROL        0      RW      1      Enable. When clear, packets pass unlabelled and the scan stops
   0x1304  STATUS         7:0    R       0      Slots in use
   \       \              8      R       0      RESUME running
   \       \              9      R       0      Used-channel list build running
   \       \              23:16  R       slots  Slot count of the build, 48 or 96
   0x1308  SLOT_SELECT    6:0    RW      0      Slot shown in SLOT_STATUS
   0x130C  SLOT_STATUS    0      R       0      Slot active
   \       \              1      R       0      Update pending
   \       \              2      R       0      CSA #2
   \       \              3      R       0      Channel selection decided
   \       \              4      R       0      Encryption start seen (LL_START_ENC_REQ)
   \       \              5      R       0      Re-acquiring
   \       \              6      R       0      Current event open
   \       \              31:16  R       0      Event counter
   0x1310  CREATED        31:0   R       0      Slots created
   0x1314  RELEASED       31:0   R       0      Slots released
   0x1318  INSERT_FAILED  31:0   R       0      Requests refused by a failed address table insertion
   0x131C  NO_SLOT        31:0   R       0      Requests refused for want of a free slot
   0x1320  MISSED         31:0   R       0      Events closed without an anchor
   0x1324  DESYNC         31:0   R       0      Packets labelled DESYNC
   0x1328  OUTSIDE        31:0   R       0      Packets labelled OUTSIDE
   0x132C  REACQUIRE      31:0   R       0      Re-acquisitions started
   0x1330  PHY_LEFT       31:0   R       0      Slots released at a PHY instant that leaves LE 1M
   0x1334  LABELLED       31:0   R       0      Packets labelled with an active slot
   0x1338  STATS_PERIOD   15:0   RW      256    Closed events per periodic CONN_STATS, 0 for none
   0x133C  STATS_REQUEST  6:0    W       0      Slot whose CONN_STATS is requested
   0x1340  STATS_LATE     31:0   R       0      Statistics updates of a released connection
   0x1344  STATS_LOST     31:0   R       0      Statistics updates lost to a full queue
   0x1348  STATS_REPORTS  31:0   R       0      CONN_STATS records written
   ======  =============  =====  ======  =====  ==========================================================

SLOT_STATUS shows the state that the last operation on the selected slot
wrote back. A slot number at or above the slot count reads as zero.

A write to STATS_PERIOD of 1 to 15 stores 16. A write to STATS_REQUEST is
acknowledged at once and its report is issued when the block is free, also
during the row sweep after a clk_core reset. A write naming a slot at or
above the slot count, or made while an earlier request still waits, ends with
an error and has no effect. STATS_LOST counts updates that found their queue
full, which the queue depths of the Design Specification rule out.

RECORDS block
-------------

The record builder block is in clk_core. It ignores address bits 1:0, and
every write ends with an error. The registers are listed in the following
table.

.. table:: RECORDS registers

   ======  ===========  =====  ======  =====  ==========================================================
   Addr    Register     Bits   Access  Reset  Description
   ======  ===========  =====  ======  =====  ==========================================================
   0x1700  KEPT         31:0   R       0      Records written into the crossing buffer
   0x1704  DROPPED      31:0   R       0      Records dropped whole, saturating at 2^32 - 1
   0x1708  FILL         9:0    R       0      Crossing buffer fill in words, committed or not
   ======  ===========  =====  ======  =====  ==========================================================

RING block
----------

The SDRAM ring block is in clk_sdram. It ignores address bits 1:0, and every
write ends with an error. The registers are listed in the following table.

.. table:: RING registers

   ======  ===========  =====  ======  =========  ==========================================================
   Addr    Register     Bits   Access  Reset      Description
   ======  ===========  =====  ======  =========  ==========================================================
   0x2000  FILL         23:0   R       0          Words admitted and not yet read toward the host
   0x2004  DROPPED      31:0   R       0          Records dropped at a full ring, saturating
   0x2008  WRITE        22:0   R       0          Write pointer in words
   0x200C  READ         22:0   R       0          Read pointer in words
   0x2010  STATUS       0      R       0          SDRAM initialized
   \       \            1      R       0          Dropping records
   0x2014  SIZE         31:0   R       0x800000   Ring size in words
   ======  ===========  =====  ======  =========  ==========================================================

DROPPED counts the records that a core RING_DROP reports when that RING_DROP
is itself dropped. The ring has no flush register.

CCM block (full build)
----------------------

The key store holds 64 long-term keys (LTKs) and 32 identity resolving keys
(IRKs). A key is staged in KEY0 to KEY3 and its tag in TAG0 to TAG3, and a
write of KEY_CMD commits both to an entry and clears KEY0 to KEY3. The tag
registers keep their values. The LTK entries 0 to 63 are shared by kinds 0
and 1, so a store of either kind replaces the entry. Keys can never be read
back. The block is in clk_core and ignores address bits 1:0. A write to a
read-only register, and any access to an address that the table does not
list, ends with an error. The registers are listed in the following table.

.. table:: CCM registers

   ======  ===========  =====  ======  =====  ==========================================================
   Addr    Register     Bits   Access  Reset  Description
   ======  ===========  =====  ======  =====  ==========================================================
   0x1400  KEY0         31:0   W       0      Key bits 31:0
   0x1404  KEY1         31:0   W       0      Key bits 63:32
   0x1408  KEY2         31:0   W       0      Key bits 95:64
   0x140C  KEY3         31:0   W       0      Key bits 127:96
   0x1410  TAG0         31:0   W       0      Tag word 0
   0x1414  TAG1         31:0   W       0      Tag word 1
   0x1418  TAG2         31:0   W       0      Tag word 2
   0x141C  TAG3         31:0   W       0      Tag word 3
   0x1420  KEY_CMD      5:0    W       \-     Entry index, 0 to 63 for an LTK, 0 to 31 for an IRK
   \       \            9:8    W       \-     Kind, 0 LTK by EDIV and Rand, 1 LTK by address pair, 2 IRK
   \       \            12     W       \-     0 store, 1 delete
   0x1430  STATUS       3:0    R       0      Held PDUs
   \       \            8      R       0      Search running
   0x1434  DECRYPTED    31:0   R       0      PDUs passed on with DECRYPTED
   0x1438  MIC_FAIL     31:0   R       0      PDUs passed on with MIC_FAIL
   0x143C  NO_KEY       31:0   R       0      LL_ENC_RSPs for which no LTK matched
   0x1440  SEARCHES     31:0   R       0      Counter searches run
   0x1444  FOUND        31:0   R       0      Counter searches that found the counter
   0x1448  HELD_FULL    31:0   R       0      PDUs refused by a full held buffer
   ======  ===========  =====  ======  =====  ==========================================================

A KEY_CMD write of kind 3, or of an IRK index above 31, is ignored, and KEY0
to KEY3 are cleared all the same. The key is written into the store over the
8 clocks after the command and is in use from the end of them. The register
master issues one access at a time and waits for its answer across the clock
crossing, so two commands are always more than 8 clocks apart. The tag words depend on the kind, as the following table shows. An
address type bit is 1 for a random address.

.. table:: CCM tag words

   ===================  ========  ======  ==========================================
   Kind                 Register  Bits    Content
   ===================  ========  ======  ==========================================
   0, LTK by EDIV/Rand  TAG0      31:0    Rand bits 31:0
   \                    TAG1      31:0    Rand bits 63:32
   \                    TAG2      15:0    EDIV
   1, LTK by addresses  TAG0      31:0    Central identity address bits 31:0
   \                    TAG1      15:0    Central identity address bits 47:32
   \                    \         16      Central address type
   \                    TAG2      31:0    Peripheral identity address bits 31:0
   \                    TAG3      15:0    Peripheral identity address bits 47:32
   \                    \         16      Peripheral address type
   2, IRK               TAG0      31:0    Identity address bits 31:0
   \                    TAG1      15:0    Identity address bits 47:32
   \                    \         16      Identity address type
   ===================  ========  ======  ==========================================

A key takes effect at the next CREATE (IRKs) or LL_ENC_RSP (LTKs). In the
export build the CCM range is unmapped.

L2CAP block
-----------

The reassembly unit has no registers, and every address of its range is
unmapped. The page cap is fixed at 4 pages of 256 bytes per context and the
pool at 384 pages.

TRIG block (export build)
-------------------------

The match-and-trigger engine has four rules. Its block is in clk_core and
ignores address bits 1:0. A write to STATUS or DISCARDED ends with an error
and changes nothing, and so does any access to an unlisted address in the
range. The registers are listed in the following table.

.. table:: TRIG registers

   ======  ==============  =====  ======  ==========  ==========================================================
   Addr    Register        Bits   Access  Reset       Description
   ======  ==============  =====  ======  ==========  ==========================================================
   0x1600  CONTROL         0      W       0           Gate enable (0 passes every record)
   \       \               1      W       0           Write 1: arm
   \       \               2      W       0           Re-arm when the post-trigger time ends
   0x1604  STATUS          1:0    R       0           State, 0 idle, 1 armed, 2 post
   \       \               8      R       0           Pre-trigger buffer overflowed since arming
   \       \               27:16  R       0           Words held in the pre-trigger buffer
   0x1608  PRE_TIME        31:0   W       10000       Pre-trigger time in microseconds
   0x160C  POST_TIME       31:0   W       1000000     Post-trigger time in microseconds
   0x1610  DISCARDED       31:0   R       0           Records discarded by the gate since the previous trigger
   0x1640  R0_CONTROL      0      W       0           Rule enable
   \       \               1      W       0           Require a good CRC
   \       \               2      W       0           Count only after the previous rule has fired since arming
   \       \               5:4    W       0           Direction, 0 any, 1 central, 2 peripheral
   \       \               15:8   W       0           Byte offset into the PDU, 0 is the first header byte
   \       \               31:16  W       0           Matches needed to fire, 0 taken as 1
   0x1644  R0_AA           31:0   W       0           Access address
   0x1648  R0_AA_MASK      31:0   W       0           Access address bits compared
   0x164C  R0_DATA         31:0   W       0           PDU bytes offset to offset + 3, first byte in bits 7:0
   0x1650  R0_DATA_MASK    31:0   W       0           PDU bits compared
   0x1654  R0_CHANNELS_LO  31:0   W       0xFFFFFFFF  Channels 0 to 31 accepted
   0x1658  R0_CHANNELS_HI  7:0    W       0xFF        Channels 32 to 39 accepted
   0x1660  R1_CONTROL      \      \       \           Rule 1, as rule 0 plus 0x20
   0x1680  R2_CONTROL      \      \       \           Rule 2, as rule 0 plus 0x40
   0x16A0  R3_CONTROL      \      \       \           Rule 3, as rule 0 plus 0x60
   ======  ==============  =====  ======  ==========  ==========================================================

Writing 1 to the arm bit enters the armed state from any state and clears
the match counts and the overflow bit. Clearing the gate enable releases the
held records in order without a TRIGGER record. The states and the rules are
given in the hampsteader-ble Design Specification, Section Match-and-Trigger
Engine. In the full build the TRIG range is unmapped.

Records
=======

Record header
-------------

Every record is a sequence of 32-bit words that starts with a three-word
header, as the following table shows.

.. table:: Record header

   ====  ======  ===============================================================
   Word  Bits    Content
   ====  ======  ===============================================================
   0     31:24   Record type
   \     23:16   Flags, by type
   \     15:0    Words in the record, header included
   1     31:0    Timestamp bits 31:0
   2     31:0    Timestamp bits 63:32
   ====  ======  ===============================================================

The timestamp is the 64-bit core timestamp, one count per sample (11.36 ns).
It restarts at zero after a clk_core reset. Flags and body bits not named in
a type's table are zero. The record types are listed in the following table.

.. table:: Record types

   ====  ============  ==================  ======  ==================================================
   Type  Name          Source              Words   Timestamp
   ====  ============  ==================  ======  ==================================================
   0x01  PACKET        record builder      8-71    Sync timestamp of the packet
   0x02  GAP_START     gap control         5       Core timestamp at which the core stopped
   0x03  GAP_END       gap control         6       Core timestamp after the advance
   0x04  SLIP          alignment           4       Core timestamp of the B FIFO restart
   0x05  RING_DROP     builder or merge    7       Timestamp of the first record dropped
   0x06  CONN_CREATE   follower            10      Sync timestamp of the connection request
   0x07  CONN_RELEASE  follower            5       Decision time of the releasing CLOSE, or the replacing
                                                   request's sync timestamp (reason 3)
   0x08  TABLE_FULL    follower            5       Sync timestamp of the connection request
   0x09  PHY_LEFT      follower            6       Predicted anchor of the instant event
   0x0A  RX_PRESENCE   alignment           4       Core timestamp of the change
   0x0B  CONN_STATS    follower            17      Core timestamp of the report's row read
   0x10  L2CAP_SDU     l2cap               6-262   Sync timestamp of the first fragment
   0x11  L2CAP_FRAG    l2cap               6-262   Sync timestamp of the first fragment in the record
   0x20  TRIGGER       trigger             6       Sync timestamp of the packet that fired
   0xF0  REG_RESPONSE  register master     5       Zero
   ====  ============  ==================  ======  ==================================================

The record builder and the ring force a record's body to the length in its
header. Missing words are sent as zeros, extra words are discarded, and a
record whose header gives fewer than three words is dropped and counted.

PACKET
------

A PACKET record carries one received PDU with its labels. Flag bit 0 is set
when the CRC is good and flag bit 1 when the access address was accepted as
the advertising address. The body is given in the following table.

.. table:: PACKET body

   ====  ======  ===============================================================
   Word  Bits    Content
   ====  ======  ===============================================================
   3     5:0     BLE channel index
   \     6       Seen by receiver A
   \     7       Seen by receiver B
   \     14:8    Slot, 127 when unlabelled
   \     15      Kept copy, 0 receiver A, 1 receiver B
   \     17:16   Direction, 0 unknown, 1 central, 2 peripheral
   \     31:24   Packet flags
   4     15:0    Event counter, 0 when unlabelled
   \     23:16   RSSI of receiver A's copy, 0 when not seen
   \     31:24   RSSI of receiver B's copy, 0 when not seen
   5     31:0    Access address, 0x8E89BED6 for the advertising address
   6..   31:0    PDU bytes (header, payload, CRC) little endian, zero padded
   ====  ======  ===============================================================

The record has 6 + ceil((length + 5) / 4) words, length being the payload
length in the second header byte. The CRC bytes are the received ones, in
air order. The packet flags are listed in the following table.

.. table:: Packet flags

   ===  ==========  ======================================================================
   Bit  Name        Set when
   ===  ==========  ======================================================================
   0    RETRANSMIT  Good CRC, known direction, SN equal to the last SN heard in that direction
   1    DESYNC      First packet of its event on another channel than predicted
   2    OUTSIDE     Assigned by time only: first packet outside its window, or before it
   3    ENCRYPTED   Non-empty PDU sent after that direction's encryption start
   4    DECRYPTED   Encrypted, MIC matched, payload before the MIC replaced by plaintext (full build)
   5    MIC_FAIL    Encrypted and no counter or key gave a matching MIC (full build)
   6    CONTROL     Good CRC, known direction, LLID 11
   7    CREATE      CONNECT_IND or AUX_CONNECT_REQ that created a slot
   ===  ==========  ======================================================================

RSSI is in level units of 3/8 dB, as the Design Specification defines it. An
ENCRYPTED PDU carries the ciphertext as received unless DECRYPTED is set.

GAP_START and GAP_END
---------------------

The gap records are written from clk_ctrl when receiver A's clock is lost and
when the core is released after it returns. Their flags are zero. The bodies
are given in the following table.

.. table:: Gap bodies

   =========  ====  ======  ===============================================================
   Type       Word  Bits    Content
   =========  ====  ======  ===============================================================
   GAP_START  3     31:0    clk_ctrl tick count (SYS TICKS) when the loss was seen
   \          4     0       Receiver A lost, always 1
   \          \     1       Receiver B clock not good (CLOCKS STATUS[1]) as the gap starts
   \          \     2       Loss seen first by the fast detector in clk_core
   GAP_END    3     31:0    Ticks from the loss being seen to the advance being applied
   \          4     31:0    Timestamp advance in samples
   \          5     31:0    Uncertainty of the advance in samples, base plus growth
   =========  ====  ======  ===============================================================

GAP_START word 4 bit 1 is taken at the clk_ctrl tick at which the gap
starts, so a B clock that stops together with A's can be reported either
way. The absence of receiver B is reported by RX_PRESENCE.

GAP_END's timestamp already includes the advance. The advance is 36 samples
after a fast loss and 44 otherwise, plus 3.52 samples per tick of word 3,
with the fraction carried from one gap to the next.

Word 5 is the base, 4 after a fast loss and 30 otherwise, plus the growth
ceil(12 x word 3 / 65536) for the oscillator's frequency error, as the
Design Specification derives it under Clock loss and gaps. CLOCKS
UNCERTAINTY reads the base of the monitor path, 30, without the growth.

SLIP and RX_PRESENCE
--------------------

The alignment logic writes a SLIP record whenever it restarts the B FIFO
after a fill change, a receiver B return or an ALIGN CONTROL or TRIM write,
and an RX_PRESENCE record whenever its synchronized view of receiver B
readiness changes. A core reset with receiver B present therefore gives an
RX_PRESENCE record with flag 0 set. The bodies are given in the following
table.

.. table:: SLIP and RX_PRESENCE bodies

   ===========  =====  ======  ===============================================================
   Type         Word   Bits    Content
   ===========  =====  ======  ===============================================================
   SLIP         flags  1:0     Cause, 0 fill off by 2 or more for 64 cycles, 1 receiver B back
                               after a loss, 2 ALIGN CONTROL or TRIM write
   \            3      4:0     B FIFO fill before the restart (cause 0), else 0
   \            \      12:8    Start level, 8
   \            \      31:16   Restarts counted so far, this one included (ALIGN COUNTS[15:0])
   RX_PRESENCE  flags  0       Receiver B present
   \            \      1       Receiver is B, always 1
   \            3      15:0    Losses of receiver B so far (ALIGN COUNTS[31:16])
   ===========  =====  ======  ===============================================================

RING_DROP
---------

A RING_DROP record reports records that were dropped whole. Flag bit 0 is 1
when the record builder wrote it for records dropped at a full crossing
buffer in clk_core, and 0 when the merge wrote it for records dropped at a
full ring. The body is given in the following table.

.. table:: RING_DROP body

   ====  ======  ===============================================================
   Word  Bits    Content
   ====  ======  ===============================================================
   1-2   63:0    Timestamp of the first record dropped (header words)
   3     31:0    Records dropped, saturating
   4     31:0    Words dropped, saturating
   5     31:0    Timestamp bits 31:0 of the last record dropped
   6     31:0    Timestamp bits 63:32 of the last record dropped
   ====  ======  ===============================================================

The record builder writes its RING_DROP as soon as 8 words are free, and
every record offered before that is dropped and counted with it. The merge
writes its RING_DROP when 256 words of the ring are free. A builder RING_DROP
that the ring drops is folded into the merge's counts, its timestamps
included.

Connection records
------------------

The follower writes CONN_CREATE when it creates a slot, TABLE_FULL when it
refuses a connection request, CONN_RELEASE when it frees a slot, and
PHY_LEFT at the instant of a PHY update that leaves LE 1M. Their flags are
zero. The bodies are given in the following table.

.. table:: Connection record bodies

   ============  ====  ======  ===============================================================
   Type          Word  Bits    Content
   ============  ====  ======  ===============================================================
   CONN_CREATE   3     6:0     Slot
   \             \     9:8     Channel selection, 0 CSA #1, 1 CSA #2, 2 decided by the first packets
   \             \     10      AUX_CONNECT_REQ (received on a secondary channel)
   \             \     20:16   Hop increment
   \             \     23:21   SCA
   \             4     31:0    Access address
   \             5     23:0    CRCinit
   \             6     15:0    Interval, 1.25 ms units
   \             \     31:16   Peripheral latency
   \             7     15:0    Supervision timeout, 10 ms units
   \             \     31:16   WinOffset, 1.25 ms units
   \             8     31:0    Channel map, channels 0 to 31
   \             9     4:0     Channel map, channels 32 to 36
   \             \     15:8    WinSize, 1.25 ms units
   CONN_RELEASE  3     6:0     Slot
   \             \     15:8    Reason, 0 supervision timeout, 1 LL_TERMINATE_IND, 2 PHY left LE 1M,
                               3 replaced by a request with the same access address
   \             \     31:16   Event counter of the event that the releasing CLOSE closes
                               (reasons 0 and 1), the instant of PHY_LEFT word 4 (reason 2),
                               or the slot's counter when the request arrives (reason 3)
   \             4     31:0    Access address
   TABLE_FULL    3     6:0     127
   \             \     8       Cause, 0 no free slot, 1 address table insertion failed
   \             4     31:0    Access address
   PHY_LEFT      3     6:0     Slot
   \             \     10:8    PHY_C_TO_P of LL_PHY_UPDATE_IND
   \             \     18:16   PHY_P_TO_C of LL_PHY_UPDATE_IND
   \             4     15:0    Instant (event counter after the update)
   \             5     31:0    Access address
   ============  ====  ======  ===============================================================

A PHY_LEFT record is always followed directly by a CONN_RELEASE of the same
slot with reason 2 and the same timestamp. A CONN_RELEASE with reason 3
carries the sync timestamp of the request that replaces the slot and
precedes that request's CONN_CREATE. A slot that never heard an anchor
is released with reason 0 after six missed events. The CONN_CREATE or
TABLE_FULL record of a request precedes the request's own PACKET record,
which carries the CREATE flag and the new slot, or slot 127 when refused.

CONN_STATS
----------

The follower writes a CONN_STATS record when it reports a slot's statistics
row, and clears the row in the same read. Its flags are zero. The counts
cover the updates that reached the row since its previous report. Counts
stop at their largest value, and a report is issued when any count other
than the two runs of missed events reaches half its range, so no count stops
between reports in normal operation. The body is given in the following
table.

.. table:: CONN_STATS body

   ====  ======  ===============================================================
   Word  Bits    Content
   ====  ======  ===============================================================
   3     6:0     Slot
   \     10:8    Reason, 0 period, 1 half range, 2 request, 3 release, 4 request for a free slot
   \     14:12   Generation of the slot
   \     31:16   Event counter of the slot's last closed or skipped event
   4     31:0    Access address
   5     15:0    Events closed
   \     31:16   Events missed (closed without an anchor)
   6     15:0    Events skipped across clock gaps
   \     23:16   Re-acquisitions started
   7     11:0    Longest run of missed events
   \     27:16   Current run of missed events
   8     15:0    Packets labelled central
   \     31:16   Packets labelled peripheral
   9     15:0    Packets with a bad CRC
   \     31:16   Packets labelled RETRANSMIT
   10    15:0    Packets labelled DESYNC
   \     31:16   Packets labelled OUTSIDE
   11    15:0    Good packets seen by receiver A
   \     31:16   Good packets seen by receiver B
   12    15:0    Good packets seen by both receivers
   \     31:16   Packets whose kept copy is receiver B's
   13    23:0    Sum of RSSI A over good packets seen by A
   \     31:24   Least RSSI A over good packets seen by A, 255 when none
   14    23:0    Sum of RSSI B over good packets seen by B
   \     31:24   Least RSSI B over good packets seen by B, 255 when none
   15    7:0     Greatest RSSI A over good packets seen by A, 0 when none
   \     15:8    Greatest RSSI B over good packets seen by B, 0 when none
   16    15:0    PDUs with MIC_FAIL (full build)
   \     31:16   PDUs with DECRYPTED (full build)
   ====  ======  ===============================================================

A packet is counted when its PACKET record carries the slot without the
CREATE flag, and a good packet is one with a good CRC. The mean RSSI of a
receiver is its sum divided by its count of good packets. The current run of
missed events is kept across reports, and the longest run restarts at zero
with each report. A report with reason 4 has a zero access address, counter
and counts, with the least RSSI at 255. The generation changes when a slot
is created and when it is released, so the reports of one connection carry
one generation. The release report holds the event that released the slot,
the final miss of a supervision timeout among them. Periodic reports keep
their own count of closed events, so a request or a half-range report between
them does not move them. The report reasons are listed in the following
table.

.. table:: CONN_STATS reasons

   ======  ============  ===================================================================
   Reason  Name          Issued
   ======  ============  ===================================================================
   0       period        by the closed event that completes STATS_PERIOD events since the
                         slot's creation or its previous periodic report
   1       half range    by the update that brings a count to half its range
   2       request       on a STATS_REQUEST write naming an active slot
   3       release       when the slot is released, ahead of its PHY_LEFT and CONN_RELEASE
   4       free          on a STATS_REQUEST write naming a free slot, or a slot whose CREATE has
                         not yet reached the block
   ======  ============  ===================================================================

L2CAP records
-------------

The reassembly unit writes an L2CAP_SDU record for every SDU that it
completes within its page cap, and L2CAP_FRAG records for data it cannot
hold. The rules are given in the hampsteader-ble Design Specification,
Section L2CAP Reassembly. The L2CAP records of a PDU follow its PACKET record
and precede the PACKET record of the next packet through the unit, and
follower records can come between them. The bodies are given in the
following table.

.. table:: L2CAP record bodies

   ==========  ====  ======  ===============================================================
   Type        Word  Bits    Content
   ==========  ====  ======  ===============================================================
   L2CAP_SDU   3     6:0     Slot
   \           \     9:8     Direction, 1 central, 2 peripheral
   \           \     10      Decrypted
   \           \     31:16   Event counter of the last fragment
   \           4     15:0    SDU length L (basic header length field)
   \           \     31:16   Channel identifier
   \           5     15:0    Event counter of the first fragment
   \           \     23:16   Fragments
   \           6..   31:0    L information payload bytes, little endian, zero padded
   L2CAP_FRAG  3     6:0     Slot
   \           \     9:8     Direction
   \           \     10      Decrypted
   \           \     19:16   Reason, 0 page cap, 1 pool empty, 2 sequence error
   \           4     15:0    SDU length from the basic header, 0 when not known
   \           \     31:16   Channel identifier, 0 when not known
   \           5     15:0    Offset of the first byte in the information payload, 0xFFFF when not known
   \           \     31:16   Bytes B in this record
   \           6..   31:0    B bytes, little endian, zero padded
   ==========  ====  ======  ===============================================================

An L2CAP_SDU record has 6 + ceil(L / 4) words. The information payload
excludes the four-byte basic header.

TRIGGER
-------

The export build's trigger engine writes a TRIGGER record when a rule fires,
ahead of the records released from its pre-trigger buffer. The released
records include the packet that fired. The body is given in the following
table.

.. table:: TRIGGER body

   ====  ======  ===============================================================
   Word  Bits    Content
   ====  ======  ===============================================================
   3     2:0     Rule that fired
   \     8       Pre-trigger buffer overflowed since arming
   4     31:0    Records released from the pre-trigger buffer
   5     31:0    Records discarded by the gate since the previous trigger
   ====  ======  ===============================================================

REG_RESPONSE
------------

Each read and write command gets one REG_RESPONSE record, with flag bit 0 set
on an error. Words 1 and 2 are zero. The body is given in the following
table.

.. table:: REG_RESPONSE body

   ====  ======  ===============================================================
   Word  Bits    Content
   ====  ======  ===============================================================
   3     15:0    Address of the command
   \     23:16   Tag of the command
   \     31:24   Zero
   4     31:0    Read data, zero for a write or an error
   ====  ======  ===============================================================

Record order
------------

The upstream stream is not in timestamp order. The rules that the host can
rely on are:

- Records of one source keep the order in which that source completed them.
- At a record boundary the record builder takes, in this order, its own
  pending RING_DROP, a SLIP or RX_PRESENCE record, a follower record and a
  packet.
- At a record boundary the merge takes, in this order, its own pending
  RING_DROP, a GAP_START or GAP_END record and a record from clk_core.
- A RING_DROP precedes every record admitted after the drops it reports.
- A PHY_LEFT is directly followed by the CONN_RELEASE of its slot.
- The release report (CONN_STATS with reason 3) of a slot precedes its
  PHY_LEFT and CONN_RELEASE.
- In the export build CONN_STATS records pass beside the trigger engine's
  capture gate, as the shell's records do, so a discarded pre-trigger buffer
  never holds one.
- In the full build a PDU held for a counter search leaves after packets that
  arrived later. The packets of one direction of a slot keep their order.
- REG_RESPONSE records are in command order.
- Gap records and core records meet only in the merge, which takes a waiting
  gap record first at each record boundary. A GAP_START can therefore
  precede core records completed before the clock stopped that were still in
  the crossing buffer, or whose commit had not yet crossed. The core runs with
  its timestamp held between the clock's return and the GAP_END, so a record
  finished in that interval can precede the GAP_END. PACKET records among
  them carry sync timestamps from before the gap.

Concurrent Requests
===================

Where two requests can meet on one address, entry or resource, the outcome
is given in the following table. Where it says the order is free, either
order is correct and a testbench must accept both.

.. table:: Outcomes of concurrent requests

   =============================================  ==============================================================================
   Requests                                       Outcome
   =============================================  ==============================================================================
   Access to clk_core or clk_sdram while it is    Error response at once, no effect. The request never reaches the domain.
   not alive
   Domain reset or clock loss during an access    Error response when the domain stops being alive, or after 64 clk_ctrl cycles.
                                                  A write may or may not have taken effect. A late answer is discarded by its
                                                  sequence number.
   Request held across a reset of the far domain  Delivered in the first cycle after the reset ends. The master has already
                                                  answered it with an error, and the answer of the far side is discarded.
   Access in the first cycle after a reset ends   Served normally.
   Two host commands to one register              Executed in command order, one at a time.
   Register write and hardware update of one      The write wins. For the DEMOD and COMBINER counters an increment in the
   field in one cycle                             cycle of the clearing write is lost.
   RESET write while a request is active          The new bits are added and the 32-cycle timer restarts for all of them.
   Two host commands and a clk_host reset         The command buffer keeps complete commands. A write command whose data word
                                                  had not arrived is kept, and the first word read after the reset completes
                                                  it. Responses and records not yet sent are kept, and a record in progress
                                                  goes on from the first word the chip refused.
   Commands queued across a clk_ctrl reset        Kept and executed after the reset (the command buffer's read side has no
                                                  reset).
   Response and ring record ready together        The response is sent first at a record boundary, and a record in progress is
                                                  finished first.
   Gap record and core record ready together      The gap record is merged first.
   Record builder sources ready together          RING_DROP, shell record, follower record, packet.
   Full crossing buffer (clk_sdram stopped or     Records are dropped whole at the record builder and counted. A RING_DROP with
   in reset)                                      flag 1 is written when 8 words are free, and records offered before that are
                                                  dropped with it. Records already in the buffer are kept, and a record that
                                                  the merge had begun is delivered again from its first word.
   Full ring while the host reads                 Records are dropped whole and counted until 256 words are free. The RING_DROP
                                                  with flag 0 is then written first. A record being read is never affected.
   Two operations on one follower slot            The later one waits at issue until the earlier one has left the write-back
                                                  stage, and until a used-channel list build on the slot has ended.
   Follower sources ready in one cycle            Issue priority is RESUME, scan hit, packet path. A blocked scan hit is found
                                                  again on a later sweep.
   Periodic report and packet or MIC update of    The event counts of a periodic report are those up to its CLOSE. A packet or MIC
   its slot                                       update that reaches the block after that CLOSE and before the report's row
                                                  read can land in either report. No update is lost or counted twice.
   Release of a slot and a packet or MIC update   An update that reaches the block in the clock of the release or before is
   of it                                          counted in the release report. A later one is counted in STATS_LATE, never in
                                                  the row of the slot's next connection.
   STATS_REQUEST during the row sweep after a     Acknowledged at once and served when the sweep ends, also in the first cycle
   clk_core reset                                 after the reset ends.
   Packet and clock gap end                       No descriptor is taken from the combiner while RESUME runs, and RESUME waits
                                                  for a control PDU that the gap caught in the packet path.
   Connection request with no free slot           Refused with TABLE_FULL cause 0, and the request's PACKET record carries slot
                                                  127 and no CREATE flag.
   Connection request with a followed address     The old slot is released first with CONN_RELEASE reason 3, which carries the
                                                  request's sync timestamp, and a slot is then created for the request.
   Address table command during a probe           The probe of that cycle sees the old or the new entry, or misses. A hit always
                                                  names the probed address.
   Packet of a slot whose releasing CLOSE comes   Passed on unlabelled. A receiver's copy whose sync timestamp lies more than 256
   between its sync and its end                   samples before the decision time of the CLOSE is always taken, and one 128
                                                  samples or more after it never. In between, the table probe and the removal of
                                                  the address can come in either order, so the record can be missing or hold the
                                                  other receiver's copy alone.
   Address table commands in a burst              Up to four commands are queued per copy. A fifth arriving while four wait is
                                                  lost. The follower keeps one command outstanding.
   Descriptor from each demodulator in one cycle  Both are queued. The matcher serves expiries before arrivals, A before B.
   KEY_CMD during a key lookup of the same entry  The lookup sees the old entry, the new one, or no entry. A derived session key is
                                                  not affected.
   Slot release while PDUs of the slot are in     They are passed on with MIC_FAIL, held ones included, and the slot's search
   ccm                                            ends.
   Counter searches needed by two directions      The direction whose PDU was held first searches first. The PDUs of the other wait
                                                  in the held buffer.
   Foreground PDU while a search runs             The foreground PDU takes the AES core after the search block in flight, at most
                                                  24 clocks later.
   B copy while b_present is low                  Dropped and counted in ABSENT_DROPS. An A copy is passed at once.
   ADC COMMAND write while a transfer runs        Error response. The running transfer completes unchanged.
   TAPS write while the engine moves a tap        The new target replaces the old one.
   ALIGN CONTROL or TRIM write during traffic     B restarts. Partial packets in both demodulators are dropped and a SLIP with
                                                  cause 2 is written.
   DESKEW measurement started on one window       A measurement started on the other window restarts the shared counters.
   Two L2CAP contexts needing the last free page  Packets are handled one at a time in arrival order. The first takes the page,
                                                  and the second is passed on with reason 1.
   Slot release and packets of the slot in l2cap  A packet already taken by l2cap is finished first. A packet still upstream is
                                                  handled after the release, in a cleared context.
   =============================================  ==============================================================================
