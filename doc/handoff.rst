.. ============================================================================
.. handoff.rst
.. Board and firmware hand-off of the analyzer image
.. ============================================================================

==================================
hampsteader-ble Hand-off Datasheet
==================================

.. sectnum::
   :suffix: .

.. contents::
   :depth: 1

The image runs on one LFE5U-85F-8BG554 on the analyzer board. It takes two
12-bit ADCs on LVDS lanes, a 25 MHz oscillator and the clock of a 32-bit USB
FIFO bridge, keeps its record buffer in one 16-bit SDR SDRAM and drives four
status LEDs. The full build and the export build have the same ports, pins,
clocks and shell placement, so one board carries either bitstream and its
interface timing is qualified once for both.

.. handoff.py begin run

Every table of this sheet except the resets table is written by flow/handoff.py
(make handoff) from the committed constraints, RTL and specification and from
the place-and-route run given in the following table.

.. table:: Run of the generated tables

   ==============  ====================================================================
   Item            Value
   ==============  ====================================================================
   Run             run 35: make pnr with the shell placement of 0667872, commit 0667872
   Builds          full, export
   Seed            1, the committed seed
   Full build      nextpnr exit 0 in 5964 s, setup met, hold met
   Export build    nextpnr exit 0 in 2309 s, setup met, hold met
   Second routing  compared in Rebuilding the Bitstreams
   ==============  ====================================================================

.. handoff.py end run

Pins and Banks
==============

The pins follow the pin plan of the hampsteader-ble Design Specification
(Pins and Banks), from which flow/pinplan.py writes the constraint file.
Receiver A sits in bank 6 on the left side and receiver B in bank 3 on the
right, both at 2.5 V. The SDRAM and the oscillator are in bank 1, the bridge
in banks 0 and 7 and the LEDs in bank 2, all at 3.3 V. The banks are
summarized in the following table, in which the pin count includes the
complement pin of every LVDS pair.

.. handoff.py begin banks

.. table:: Banks

   =====  =====  =====  =====  ====  ==============
   Bank   Side   VCCIO  Ports  Pins  Standards
   =====  =====  =====  =====  ====  ==============
   0      top    3.3 V  32     32    LVCMOS33
   1      top    3.3 V  40     40    LVCMOS33
   2      right  3.3 V  4      4     LVCMOS33
   3      right  2.5 V  17     30    LVCMOS25, LVDS
   6      left   2.5 V  17     30    LVCMOS25, LVDS
   7      left   3.3 V  14     14    LVCMOS33
   Total  \-     \-     124    150   \-
   =====  =====  =====  =====  ====  ==============

.. handoff.py end banks

Every LVDS input is terminated on the die with 100 ohm across the pair, so
the board needs no termination resistor on the ADC lanes or the DCO pairs.
The complement pin of each pair belongs to the pair and must be left to it.
The SDRAM pins and the bridge's data, byte-enable and strobe pins drive 8 mA
with fast slew. The other pins carry only their IO_TYPE, and the constraint
file sets no PULLMODE, so every pin keeps the device's default pull. The four
clock inputs are on pins with dedicated routing to their PLLs and cannot be
moved. The lanes of each receiver must stay within the skew limit given in
the specification (Capture and Deskew).

Every port is listed with its pin and electrical settings in the following
table. The table is generated from the constraint file after the file has
been compared with the plan of flow/pinplan.py and the Trellis database, and
the direction is that of the placed netlist.

.. handoff.py begin pins

.. table:: Pins

   ==============  =====  ===  ======  ====  =====  ========  ============================  ======================
   Port            Dir    Pin  Compl.  Bank  VCCIO  IO_TYPE   Termination or drive          Use
   ==============  =====  ===  ======  ====  =====  ========  ============================  ======================
   adc_a_dco       in     W2   W3      6     2.5 V  LVDS      100 ohm differential on chip  receiver A DCO, 88 MHz
   adc_a_data[0]   in     V3   W1      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 0
   adc_a_data[1]   in     V1   U2      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 1
   adc_a_data[2]   in     U1   T1      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 2
   adc_a_data[3]   in     P2   P1      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 3
   adc_a_data[4]   in     T2   R1      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 4
   adc_a_data[5]   in     T3   U3      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 5
   adc_a_data[6]   in     R3   P3      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 6
   adc_a_data[7]   in     W4   V6      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 7
   adc_a_data[8]   in     W5   W6      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 8
   adc_a_data[9]   in     V4   U5      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 9
   adc_a_data[10]  in     U6   U4      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 10
   adc_a_data[11]  in     R4   T5      6     2.5 V  LVDS      100 ohm differential on chip  receiver A lane 11
   adc_a_sclk      out    P4   \-      6     2.5 V  LVCMOS25  default                       receiver A serial port
   adc_a_sdio      inout  P5   \-      6     2.5 V  LVCMOS25  default                       receiver A serial port
   adc_a_csb       out    P6   \-      6     2.5 V  LVCMOS25  default                       receiver A serial port
   adc_a_reset     out    N4   \-      6     2.5 V  LVCMOS25  default                       receiver A serial port
   adc_b_dco       in     W25  W24     3     2.5 V  LVDS      100 ohm differential on chip  receiver B DCO, 88 MHz
   adc_b_data[0]   in     V24  W26     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 0
   adc_b_data[1]   in     V26  U25     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 1
   adc_b_data[2]   in     U26  T26     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 2
   adc_b_data[3]   in     P25  P26     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 3
   adc_b_data[4]   in     T25  R26     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 4
   adc_b_data[5]   in     T24  U24     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 5
   adc_b_data[6]   in     R24  P24     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 6
   adc_b_data[7]   in     W23  V21     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 7
   adc_b_data[8]   in     W22  W21     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 8
   adc_b_data[9]   in     V23  U22     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 9
   adc_b_data[10]  in     U21  U23     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 10
   adc_b_data[11]  in     R23  T22     3     2.5 V  LVDS      100 ohm differential on chip  receiver B lane 11
   adc_b_sclk      out    P23  \-      3     2.5 V  LVCMOS25  default                       receiver B serial port
   adc_b_sdio      inout  P22  \-      3     2.5 V  LVCMOS25  default                       receiver B serial port
   adc_b_csb       out    P21  \-      3     2.5 V  LVCMOS25  default                       receiver B serial port
   adc_b_reset     out    N23  \-      3     2.5 V  LVCMOS25  default                       receiver B serial port
   osc_25m         in     A24  \-      1     3.3 V  LVCMOS33  default                       25 MHz oscillator
   sdram_dq[0]     inout  E13  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[1]     inout  E14  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[2]     inout  D13  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[3]     inout  D14  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[4]     inout  C13  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[5]     inout  C14  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[6]     inout  B13  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[7]     inout  B14  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[8]     inout  A14  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[9]     inout  A15  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[10]    inout  D16  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[11]    inout  E16  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[12]    inout  B16  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[13]    inout  C16  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[14]    inout  A16  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dq[15]    inout  A17  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dqm[0]    out    B17  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_dqm[1]    out    C17  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[0]      out    D17  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[1]      out    E17  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[2]      out    C18  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[3]      out    D18  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[4]      out    E19  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[5]      out    D19  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[6]      out    C19  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[7]      out    B19  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[8]      out    A18  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[9]      out    A19  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[10]     out    A21  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[11]     out    A22  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_a[12]     out    B21  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_ba[0]     out    C21  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_ba[1]     out    D21  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_cs_n      out    E21  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_ras_n     out    C22  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_cas_n     out    D22  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_we_n      out    A23  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_cke       out    B23  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   sdram_clk       out    A25  \-      1     3.3 V  LVCMOS33  8 mA, fast slew               SDRAM
   ft_clk          in     A2   \-      0     3.3 V  LVCMOS33  default                       bridge clock, 100 MHz
   ft_data[0]      inout  A3   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[1]      inout  B4   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[2]      inout  A4   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[3]      inout  D5   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[4]      inout  C5   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[5]      inout  E6   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[6]      inout  D6   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[7]      inout  C6   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[8]      inout  B6   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[9]      inout  A5   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[10]     inout  A6   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[11]     inout  A8   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[12]     inout  A9   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[13]     inout  B8   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[14]     inout  C8   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[15]     inout  E8   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[16]     inout  D8   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[17]     inout  D9   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[18]     inout  C9   \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[19]     inout  E10  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[20]     inout  D10  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[21]     inout  C10  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[22]     inout  B10  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[23]     inout  A10  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_txe_n        in     A11  \-      0     3.3 V  LVCMOS33  default                       bridge
   ft_rxf_n        in     C11  \-      0     3.3 V  LVCMOS33  default                       bridge
   ft_wr_n         out    B11  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_rd_n         out    E11  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_oe_n         out    D11  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_be[0]        inout  A12  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_be[1]        inout  A13  \-      0     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[24]     inout  C2   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[25]     inout  C1   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[26]     inout  C4   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[27]     inout  C3   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[28]     inout  D4   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[29]     inout  D3   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[30]     inout  B1   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_data[31]     inout  B3   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_be[2]        inout  D2   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_be[3]        inout  E1   \-      7     3.3 V  LVCMOS33  8 mA, fast slew               bridge
   ft_reset_n      out    E3   \-      7     3.3 V  LVCMOS33  default                       bridge
   ft_wakeup_n     in     D1   \-      7     3.3 V  LVCMOS33  default                       bridge
   ft_gpio[0]      in     F2   \-      7     3.3 V  LVCMOS33  default                       bridge
   ft_gpio[1]      in     F1   \-      7     3.3 V  LVCMOS33  default                       bridge
   led[0]          out    D23  \-      2     3.3 V  LVCMOS33  default                       status LED
   led[1]          out    D24  \-      2     3.3 V  LVCMOS33  default                       status LED
   led[2]          out    B26  \-      2     3.3 V  LVCMOS33  default                       status LED
   led[3]          out    B24  \-      2     3.3 V  LVCMOS33  default                       status LED
   ==============  =====  ===  ======  ====  =====  ========  ============================  ======================

.. handoff.py end pins

Clocks
======

The image has five clock domains. clk_core runs at the sample rate from
receiver A's DCO, and clk_rxb from receiver B's DCO at the same frequency but
an unknown phase. clk_sdram is made from the oscillator, clk_host from the
bridge clock, and clk_ctrl is the oscillator itself through a global buffer.
The oscillator must run whenever the image is configured, because clk_ctrl
keeps the register bus and the host link up while the RF board has no
clocks. Both DCOs stop during a gain recalibration of the RF board. A loss of
receiver A's clock is marked as a gap and a loss of receiver B's clock as
its absence, and neither needs a reconfiguration.

The PLL settings are read from the clock generator RTL and given in the
following table. The input frequency is the FREQUENCY constraint of the
input pin and the site is that of the placed netlist.

.. handoff.py begin plls

.. table:: PLL settings

   ===========  =========  ===============  =======  ==============  =======  ======================  ===  ===============  ============
   PLL          Site       Input (pin)      Input    CLKI/FB/OP div  VCO      Output                  Div  CPHASE / FPHASE  Output freq.
   ===========  =========  ===============  =======  ==============  =======  ======================  ===  ===============  ============
   u_pll_core   EHXPLL_LL  adc_a_dco (W2)   88 MHz   1 / 1 / 6       528 MHz  CLKOP to feedback_a     6    2 / 0            88 MHz
   u_pll_core   EHXPLL_LL  adc_a_dco (W2)   88 MHz   1 / 1 / 6       528 MHz  CLKOS to clk_core_free  6    2 / 0, stepped   88 MHz
   u_pll_rxb    EHXPLL_LR  adc_b_dco (W25)  88 MHz   1 / 1 / 6       528 MHz  CLKOP to feedback_b     6    2 / 0            88 MHz
   u_pll_rxb    EHXPLL_LR  adc_b_dco (W25)  88 MHz   1 / 1 / 6       528 MHz  CLKOS to clk_rxb        6    2 / 0, stepped   88 MHz
   u_pll_sdram  EHXPLL_UR  osc_25m (A24)    25 MHz   1 / 5 / 5       625 MHz  CLKOP to clk_sdram      5    2 / 0            125 MHz
   u_pll_host   EHXPLL_UL  ft_clk (A2)      100 MHz  1 / 1 / 6       600 MHz  CLKOP to clk_host_free  6    2 / 0            100 MHz
   ===========  =========  ===============  =======  ==============  =======  ======================  ===  ===============  ============

.. handoff.py end plls

Every PLL is fed back from CLKOP, so CLKOP is aligned with the PLL input.
The receiver PLLs drive their domain from CLKOS, which has the divider and
static phase of CLKOP and is then moved by the deskew logic through
PHASESTEP in steps of an eighth of the VCO period. clk_core reaches the core
through a DCCA that the gap control closes during a gap. The constraint file
gives a FREQUENCY for each of the four clock pins, and nextpnr carries it
through the PLLs.

The frequency that each clock reached in the run is given in the following
table. The margin is given as a share of the constraint and as the slack of
one period.

.. handoff.py begin clocks

.. table:: Achieved clock frequencies

   =============  =====================================================  =======  ==========  ==================  ===========  ==================
   Clock          Source                                                 Nominal  Full Fmax   Margin              Export Fmax  Margin
   =============  =====================================================  =======  ==========  ==================  ===========  ==================
   clk_core       DCCA u_gate_core from u_pll_core CLKOS from adc_a_dco  88 MHz   91.66 MHz   +4.2%, +0.45 ns     95.17 MHz    +8.1%, +0.85 ns
   clk_rxb        u_pll_rxb CLKOS from adc_b_dco                         88 MHz   298.95 MHz  +239.7%, +8.02 ns   310.46 MHz   +252.8%, +8.14 ns
   clk_sdram      u_pll_sdram CLKOP from osc_25m                         125 MHz  135.17 MHz  +8.1%, +0.60 ns     138.10 MHz   +10.5%, +0.76 ns
   clk_host       DCCA u_gate_host from u_pll_host CLKOP from ft_clk     100 MHz  151.98 MHz  +52.0%, +3.42 ns    148.54 MHz   +48.5%, +3.27 ns
   clk_ctrl       DCCA u_buffer_ctrl from osc_25m                        25 MHz   103.71 MHz  +314.9%, +30.36 ns  102.28 MHz   +309.1%, +30.22 ns
   adc_a_dco      pin adc_a_dco                                          88 MHz   702.25 MHz  +698.0%, +9.94 ns   702.25 MHz   +698.0%, +9.94 ns
   clk_host_free  u_pll_host CLKOP from ft_clk                           100 MHz  557.41 MHz  +457.4%, +8.21 ns   471.03 MHz   +371.0%, +7.88 ns
   =============  =====================================================  =======  ==========  ==================  ===========  ==================

.. handoff.py end clocks

nextpnr-ecp5 times setup only. Hold is checked by a bound taken from the
routed net delays, with an assumed global clock skew, and the result of the
run is given in the following table.

.. handoff.py begin hold

.. table:: Hold bound

   ======  =========  ===========  ==========  ============  ===========  ======
   Build   Endpoints  Worst bound  Clock-to-Q  Largest hold  Clock skew   Result
   ======  =========  ===========  ==========  ============  ===========  ======
   full    117496     +0.171 ns    0.281 ns    0.323 ns      0.20 ns (a)  met
   export  99571      +0.354 ns    0.281 ns    0.323 ns      0.20 ns (a)  met
   ======  =========  ===========  ==========  ============  ===========  ======

.. handoff.py end hold

Resets
======

clk_ctrl is reset for 15 of its cycles after configuration, and that reset
requests the reset of every other domain. Every domain has its own reset,
asserted and released on the domain's clock through a two-stage synchronizer
and a three-stage release chain. The host requests a domain's reset through
SYS RESET, and the resets of clk_rxb, clk_sdram and clk_host are also held
while their clock is not good. What each reset does when it occurs alone is
summarized in the following table. The full lists of what is cleared and
kept are in the specification (Clocks and Resets, Resets).

.. table:: Resets

   ==========  ===============================  ======================================================
   Domain      Requested by                     Effect alone
   ==========  ===============================  ======================================================
   clk_ctrl    configuration, SYS RESET[4]      Register bus master, CLOCKS block and both ADC blocks
                                                restart. A serial transfer is cut and adc_a_reset and
                                                adc_b_reset go low. ft_reset_n is low during the
                                                configuration reset and stays high in a SYS RESET[4]
                                                reset. The tick counter, gap control and command
                                                buffer are kept.
   clk_core    SYS RESET[0], receiver A clock   The core timestamp restarts at 0, and the alignment,
               not yet good once                channelizers, demodulators, combiner, follower and
                                                record builder restart. A record in flight is lost
                                                and every slot is freed without CONN_RELEASE.
                                                Deskew taps, phases, slips and ALIGN TRIM are kept.
   clk_rxb     SYS RESET[3], receiver B clock   Capture B restarts and receiver B is reported absent
               not good                         (RX_PRESENCE). On its return the B FIFO restarts with
                                                a SLIP record.
   clk_sdram   SYS RESET[1], clk_sdram not      The ring is emptied, so every unread record is lost,
               good                             and the SDRAM is initialized again without the
                                                power-up pause. Records in the crossing buffers are
                                                kept, and the core drops whole records while its
                                                crossing buffer is full.
   clk_host    SYS RESET[2], clk_host not good  The bridge ends the access on its pins, then restarts.
                                                Records and responses not yet sent are kept, and the
                                                record in progress goes on from the word the chip
                                                refused, so the host receives whole records only. A
                                                write command waiting for its data word is kept, and
                                                the next word read completes it.
   ==========  ===============================  ======================================================

A loss of receiver A's clock after its first lock is a gap, never a reset.
No port accepts a transfer while the logic behind it is in reset. A register
access to clk_core or clk_sdram while that domain is not alive ends with an
error response and has no effect.

Clock Crossings
===============

Every signal that crosses between domains passes one of the crossings listed
in the specification (Clocks and Resets, Clock crossings). That list is
repeated in the following table, generated from the specification, with the
worst routed path that nextpnr reports between the row's two domains in
either direction.

.. handoff.py begin crossings

.. table:: Crossings and routed delays

   ===  ======================  ======================  ========================================  =============  ==========  ============
   No.  From                    To                      Cell and rule                             Bound          Full worst  Export worst
   ===  ======================  ======================  ========================================  =============  ==========  ============
   1    clk_rxb (B samples)     clk_core                align_fifo RAM, each entry written at     57 ns          2.66 ns     2.66 ns
                                                        least 5 core cycles before it is read
   2    clk_rxb (B FIFO write   clk_core                5-bit Gray pointer through cdc_sync       11.36 ns skew  2.66 ns     2.66 ns
        pointer)                                                                                  + delay
   3    clk_core records        clk_sdram               cdc_fifo 512 x 33, COMMIT, pointer by     8 ns           3.82 ns     3.92 ns
                                                        handshake, read pointer Gray
   4    clk_ctrl records        clk_sdram               cdc_fifo 32 x 33, COMMIT                  8 ns           4.22 ns     4.37 ns
   5    clk_sdram ring          clk_host                cdc_fifo 512 x 33, COMMIT                 10 ns          4.57 ns     4.52 ns
   6    clk_ctrl responses      clk_host                cdc_fifo 16 x 33, COMMIT                  10 ns          3.44 ns     3.40 ns
   7    clk_host commands       clk_ctrl                cdc_fifo 4 x 57, Gray pointers, read      40 ns          3.44 ns     3.40 ns
                                                        side never reset
   8    clk_ctrl and clk_core   clk_core and clk_ctrl   regbus_bridge: two cdc_handshake with     11.36 ns       3.75 ns     3.75 ns
                                                        held data and a 4-bit sequence number,
                                                        timeout 64 clk_ctrl cycles
   9    clk_ctrl and clk_sdram  clk_sdram and clk_ctrl  regbus_bridge as No. 8                    8 ns           4.22 ns     4.37 ns
   10   clk_ctrl                clk_core                b_ready, gap_hold, gap_apply, cdc_sync    \-             3.75 ns     3.75 ns
   11   clk_ctrl (advance)      clk_core                held one tick before gap_apply rises      40 ns          3.75 ns     3.75 ns
   12   clk_core                clk_ctrl                hold and apply acknowledges, cdc_sync     \-             3.75 ns     3.75 ns
   13   clk_core (ts_now)       clk_ctrl                read only while the core is held or       120 ns         3.75 ns     3.75 ns
                                                        stopped for 3 ticks
   14   every clock, for A      clk_ctrl                divide-by-16 toggle and PLL LOCK,         \-             4.22 ns     4.37 ns
        adc_a_dco                                       cdc_sync
   15   clk_ctrl                each domain             reset request into reset_sync, 2 stages,  \-             4.22 ns     4.37 ns
                                                        then the 3-stage release chain
   16   each domain             clk_ctrl                reset state back through cdc_sync         \-             4.22 ns     4.37 ns
   17   clk_ctrl                clk_core                DCCA CE of the core clock gate            \-             3.75 ns     3.75 ns
   18   clk_core                B I/O cells             DELAYF MOVE, LOADN and DIRECTION;         34 ns          2.66 ns     2.66 ns
                                                        DIRECTION settles 4 cycles before MOVE
   19   B I/O cells             clk_core                DELAYF CFLAG, cdc_sync                    \-             2.66 ns     2.66 ns
   20   ADC SDIO pin            clk_ctrl                sampled where adc_x_sclk rises, a half    \-             no path     no path
                                                        period after the ADC drives it
   21   clk_core, clk_sdram,    clk_ctrl                status flip-flops and build_code,         \-             4.22 ns     4.37 ns
        clk_host                                        cdc_sync
   22   adc_a_dco               clk_core                divide-by-4 toggle of the fast loss       \-             0.78 ns     0.78 ns
                                                        detector, cdc_sync
   23   clk_core                PLL A and B phase       PHASEDIR settles 4 cycles before          \-             no path     no path
                                inputs                  PHASESTEP falls, PHASESTEP low 4 cycles
   24   clk_core                clk_rxb                 SLIP bits of receiver B, held stable      \-             2.66 ns     2.66 ns
                                                        while B is trained
   25   clk_core (fast loss)    clk_ctrl                with the acknowledges of No. 12           \-             3.75 ns     3.75 ns
   26   clk_ctrl, LOCK of the   clk_host                DCCA CE of the bridge clock gate, preset  \-             3.44 ns     3.40 ns
        clk_host PLL                                    of ft_wr_n, ft_rd_n and the bridge's
                                                        held flag; the preset ends one clk_ctrl
                                                        tick before the gate opens
   ===  ======================  ======================  ========================================  =============  ==========  ============

.. handoff.py end crossings

nextpnr reports one worst path for each ordered pair of clocks, so a row's
figure is the worst path between its domains and need not pass through the
row's own cell. A row whose domains have no reported path shows no path. A
dash as bound marks a single bit, or a bus held far longer than its
sampling, that needs only the two-flip-flop synchronizer.

A Gray pointer keeps its one-bit change at the synchronizer only while the
routed delays of its bits differ by less than the time between two of its
steps. The flow takes the routed delay of every pointer bit from its source
flip-flop to its first synchronizer flip-flop, and checks the spread (latest
less earliest) against the shorter of the source and destination periods,
and the latest arrival against the destination period. A pointer bit that is
not found, or that reaches its synchronizer through logic, fails the check.
The following table gives each pointer's spread and latest arrival on the
committed seed of both builds.

.. handoff.py begin gray

.. table:: Gray pointer bits at their first synchronizer

   ================================  ===  ====  =========  =========  ========  ===========  ===========  =============  =============  ======
   Pointer                           Row  Bits  From       To         Bound     Full spread  Full latest  Export spread  Export latest  Result
   ================================  ===  ====  =========  =========  ========  ===========  ===========  =============  =============  ======
   u_fifo_b.write_gray               2    5     clk_rxb    clk_core   11.36 ns  0.33 ns      1.42 ns      0.38 ns        1.43 ns        met
   core_buffer.read_gray             3    10    clk_sdram  clk_core   8.00 ns   0.43 ns      1.12 ns      0.30 ns        0.99 ns        met
   ctrl_buffer.read_gray             4    6     clk_sdram  clk_ctrl   8.00 ns   0.48 ns      1.20 ns      0.46 ns        1.17 ns        met
   host_buffer.read_gray             5    10    clk_host   clk_sdram  8.00 ns   0.24 ns      0.94 ns      0.24 ns        0.94 ns        met
   response_buffer.read_gray         6    5     clk_host   clk_ctrl   10.00 ns  0.12 ns      0.97 ns      0.12 ns        0.97 ns        met
   command_buffer.g_gray.write_gray  7    3     clk_host   clk_ctrl   10.00 ns  0.21 ns      0.91 ns      0.21 ns        0.91 ns        met
   command_buffer.read_gray          7    3     clk_ctrl   clk_host   10.00 ns  0.42 ns      1.32 ns      0.28 ns        1.18 ns        met
   ================================  ===  ====  =========  =========  ========  ===========  ===========  =============  =============  ======

.. handoff.py end gray

The flow checks each reported pair against the tightest bound of the rows
that join its two domains in either direction, with the result given in the
following table.

.. handoff.py begin pairs

.. table:: Routed clock pairs

   =========  =========  ========  ===============================  ===========  =================  =============  =================
   From       To         Bound     Rows                             Full routed  Result             Export routed  Result
   =========  =========  ========  ===============================  ===========  =================  =============  =================
   adc_a_dco  clk_core   \-        22                               0.78 ns      synchronizer only  0.78 ns        synchronizer only
   adc_a_dco  clk_ctrl   \-        14 15 16                         0.92 ns      synchronizer only  0.92 ns        synchronizer only
   clk_rxb    clk_core   11.36 ns  1 2 18 19 24                     1.47 ns      met                1.47 ns        met
   clk_rxb    clk_ctrl   \-        14 15 16                         1.16 ns      synchronizer only  1.16 ns        synchronizer only
   clk_sdram  clk_core   8.00 ns   3                                1.12 ns      met                0.99 ns        met
   clk_sdram  clk_ctrl   8.00 ns   4 9 14 15 16 21                  4.22 ns      met                4.37 ns        met
   clk_sdram  clk_host   10.00 ns  5                                4.57 ns      met                4.52 ns        met
   clk_core   clk_rxb    11.36 ns  1 2 18 19 24                     2.66 ns      met                2.66 ns        met
   clk_core   clk_sdram  8.00 ns   3                                3.82 ns      met                3.92 ns        met
   clk_core   clk_ctrl   11.36 ns  8 10 11 12 13 14 15 16 17 21 25  3.75 ns      met                3.75 ns        met
   clk_ctrl   clk_rxb    \-        14 15 16                         0.97 ns      synchronizer only  0.97 ns        synchronizer only
   clk_ctrl   clk_sdram  8.00 ns   4 9 14 15 16 21                  3.06 ns      met                3.06 ns        met
   clk_ctrl   clk_core   11.36 ns  8 10 11 12 13 14 15 16 17 21 25  1.74 ns      met                1.79 ns        met
   clk_ctrl   clk_host   10.00 ns  6 7 14 15 16 21 26               3.44 ns      met                3.40 ns        met
   clk_host   clk_sdram  10.00 ns  5                                1.14 ns      met                1.14 ns        met
   clk_host   clk_ctrl   10.00 ns  6 7 14 15 16 21 26               0.91 ns      met                0.91 ns        met
   =========  =========  ========  ===============================  ===========  =================  =============  =================

.. handoff.py end pairs

Interface Budgets
=================

The SDRAM and bridge pins are launched and captured by registers in their
own I/O cells, and the ADC lanes by an IDDRX1F behind a DELAYF, so their pin
timing is fixed by the device rather than the placement. A figure marked (a)
is assumed from typical parts and must be confirmed against the board's
parts and traces. Every other figure is taken from the run or the device's
timing database.

SDRAM
-----

The SDRAM budget is checked against the routed I/O delays as the following
table shows. Its two limits are derived in the specification (Interface
Timing, SDRAM) from the assumed part and board figures and a CAS latency of
3, and are therefore marked (a).

.. handoff.py begin sdram

.. table:: SDRAM budget from the routed run

   ======================================  ===================  ================  ================  ============
   Item                                    Limit                Full              Export            Least margin
   ======================================  ===================  ================  ================  ============
   Forwarded clock, launch to pin (d_clk)  \-                   2.56 to 2.94 ns   2.56 to 2.94 ns   \-
   Command, launch to pin (d_cmd)          \-                   2.84 to 3.21 ns   2.84 to 3.21 ns   \-
   Clock less command (d_clk - d_cmd)      -2.2 to +3.2 ns (a)  -0.65 to 0.10 ns  -0.65 to 0.10 ns  +1.55 ns
   Read delay D = d_clk + d_in             +1.5 to +5.8 ns (a)  3.48 to 3.91 ns   3.48 to 3.91 ns   +1.89 ns
   ======================================  ===================  ================  ================  ============

.. handoff.py end sdram

Bridge
------

The bridge budget is given in the following table. Its margins are computed
from the routed delays and the figures of the second table.

.. handoff.py begin bridge

.. table:: Bridge budget from the routed run

   ==============================  ===============  ===============  ======
   Item                            Full             Export           Result
   ==============================  ===============  ===============  ======
   Pin to capture register (d_in)  0.92 to 0.97 ns  0.92 to 0.97 ns  \-
   Clock to pin (d_out)            2.84 to 3.21 ns  2.84 to 3.21 ns  \-
   Input setup margin              2.53 ns          2.53 ns          met
   Input hold margin               0.52 ns          0.52 ns          met
   Output setup margin             4.59 ns          4.59 ns          met
   Output hold margin              4.04 ns          4.04 ns          met
   ==============================  ===============  ===============  ======

The full build leaves ft_be[0], ft_be[1], ft_be[2], ft_be[3] out of the
budget, because they are never read.

The export build leaves ft_be[0], ft_be[1], ft_be[2], ft_be[3] out of the
budget, because they are never read.

.. handoff.py end bridge

clk_host reaches the bridge through a clock gate that closes as soon as the
bridge PLL drops LOCK and opens once clk_host has been good for 64 clk_ctrl
ticks. While it is closed, ft_wr_n and ft_rd_n are held high, so after a stop
of ft_clk the chip sees no strobe until about 2.6 us after the PLL locks
again, and the access that the stop interrupted is then completed or made
again.

The figures of the bridge and the board used by the budget are listed in the
following table.

.. handoff.py begin assumed

.. table:: Bridge figures used by the budget

   =================================  ==========
   Figure                             Value
   =================================  ==========
   Bridge period                      10.0 ns
   ft_clk pad delay, not compensated  1.0 ns (a)
   Board delay                        0.2 ns (a)
   Bridge clock to output             7.0 ns (a)
   Bridge output hold                 1.0 ns (a)
   Bridge input setup                 1.0 ns (a)
   Bridge input hold                  0.0 ns (a)
   FPGA input register setup          0.3 ns (a)
   FPGA input register hold           0.6 ns (a)
   =================================  ==========

.. handoff.py end assumed

ADC lanes
---------

The ADC lane budget of the specification is repeated in the following
table. No figure in it comes from the run, because each lane is captured in
its own I/O cell and centred at run time by the deskew training.

.. handoff.py begin adc

.. table:: ADC lane budget

   ============================================  =========  =========
   Item                                          Value      Remaining
   ============================================  =========  =========
   Bit time                                      5.68 ns    5.68 ns
   ADC output transition uncertainty (a)         2 x 0.30   5.08 ns
   IDDRX1F setup plus hold window (a)            0.60       4.48 ns
   DCO and PLL jitter, peak (a)                  2 x 0.25   3.98 ns
   DELAYF drift over temperature, 5% of 3.2 (a)  2 x 0.16   3.66 ns
   Tap quantization, half of 25 ps (a)           2 x 0.013  3.63 ns
   ============================================  =========  =========

.. handoff.py end adc

Floorplan
=========

The pins are fixed by the constraint file. The shell holds capture and
deskew of both receivers, clocks, resets, timestamps, gap handling, the
record builder, the SDRAM ring and the bridge with the register bus. It is
placed once, in a run of the full build with the shell free, and the bel of
every shell cell is committed in the shell placement file. Both builds bind
each listed cell to its bel, and the placer places the core around the
shell. A shell cell that the packer joins to a core cell in one cluster is
left to the placer in every run. The method and its checks are given in the
specification (Floorplan and Placement Reuse).

The cells of the committed placement file are counted by kind in the
following table.

.. handoff.py begin floorplan

.. table:: Shell placement file (shell.json 3f379f09ab17)

   ===================================  =====
   Cells                                Count
   ===================================  =====
   LUT and RAM write cells              8437
   flip-flops                           6704
   nextpnr carry cells of shell chains  642
   EBR                                  3
   I/O logic                            101
   pads                                 124
   PLLs                                 4
   clock buffers                        5
   left to the placer                   34
   Total                                16054
   ===================================  =====

The compare of the committed seed of both builds gave the figures in the
following table.

.. table:: Shell placement in both builds

   ==========================================  ======
   Item                                        Result
   ==========================================  ======
   Shell cells on the same bel in both builds  16020
   Shell cells on different bels               0
   Shell cells in one build only               0
   Cells off their bel in the placement file   0
   Cells placed by each run                    34
   ==========================================  ======

The routed delays of the pad nets, which each build routes itself, are given
in the following table.

.. table:: Pad-net delays

   =========  ===  ====  ===============  ===============  =============================
   Interface  Dir  Nets  Full             Export           Largest difference
   =========  ===  ====  ===============  ===============  =============================
   ADC lanes  in   24    1.27 to 4.74 ns  1.27 to 4.03 ns  -0.762 ns (adc_a_data[8] in)
   ADC lanes  out  24    2.04 to 5.74 ns  2.09 to 5.48 ns  -0.516 ns (adc_a_data[3] out)
   SDRAM      in   16    1.94 to 2.68 ns  2.13 to 2.54 ns  +0.350 ns (sdram_dq[7] in)
   SDRAM      out  36    3.63 to 4.86 ns  3.65 to 5.11 ns  +0.337 ns (sdram_cs_n out)
   bridge     in   24    1.39 to 2.89 ns  1.28 to 2.88 ns  -0.408 ns (ft_data[16] in)
   bridge     out  40    2.20 to 6.48 ns  2.20 to 6.63 ns  +0.300 ns (ft_oe_n out)
   =========  ===  ====  ===============  ===============  =============================

The resources used by each build are given in the following table.

.. table:: Resources

   =============  ============  ============  =========
   Resource       Full          Export        Available
   =============  ============  ============  =========
   LUT4           63,889 (76%)  54,099 (65%)  83,640
   flip-flops     53,732 (64%)  47,113 (56%)  83,640
   EBR            201 (97%)     192 (92%)     208
   MULT18         78 (50%)      78 (50%)      156
   I/O pads       124 (34%)     124 (34%)     365
   PLLs           4 (100%)      4 (100%)      4
   clock buffers  6 (11%)       6 (11%)       56
   =============  ============  ============  =========

.. handoff.py end floorplan

The placement pictures of seed 1 of run 25 are shown below.
They are kept with the place-and-route run record. The shell host side is
gold and the RF side brown, the channelizers are red and orange, the
demodulators dark and light blue, the combiner purple, the follower green
and the other core units grey.

.. figure:: ../runs/pnr/full_run25_seed1.png

   Full build, run 25, seed 1

.. figure:: ../runs/pnr/export_run25_seed1.png

   Export build, run 25, seed 1

Registers and Records
=====================

What the host sees at the ports and registers is specified in the
hampsteader-ble Interface Description. Host Link gives the command and
response words, Register Bus the register map and every block's registers,
Records the record formats and their order, and Concurrent Requests the
outcome where two requests meet on one address or resource. Both builds have
the same shell registers and record format, and SYS BUILD tells them apart.
The register blocks of a unit that a build does not contain answer with an
error response.

Rebuilding the Bitstreams
=========================

Both bitstreams are rebuilt from a clean checkout with the tools installed
on the build machine (Yosys with read_slang, nextpnr-ecp5, ecppack with the
Project Trellis database, and Python 3). The release is built by the
following commands, which are those of make pnr with a second routing of the
committed seed added.

.. code-block:: sh

   make pinplan synth
   python3 flow/pnr.py --synth-dir build/synth --out-dir build/pnr \
     --lpf constraints/hb_top.lpf --shell-place constraints/shell_place.tsv \
     --builds full export --seeds 1 2 3 4 --jobs 8 --again build/pnr_again
   make handoff

The bitstream of each build is build/pnr/<build>/seed1/hb_top.bit, and the
second routing is written under build/pnr_again. make handoff fails when a
file or report section that it needs is missing, and it writes the document
but exits with an error when a build, the second routing or a check of the
run is missing or failed. The second routing places and routes the same
netlists with the same seed, so it shows that place-and-route and packing
repeat exactly. It does not repeat synthesis. Bitstreams are not committed.

.. handoff.py begin bitstreams

The bitstream of each build and its SHA-256 are given in the following table.

.. table:: Bitstreams

   ======  =========  ================================================================  ==============
   Build   Bytes      SHA-256                                                           Second routing
   ======  =========  ================================================================  ==============
   full    2,393,643  da89dc1e0229f67456e0aa77fda52ba3961c42c9ffa77a302fb81ef66628c284  the same
   export  2,372,781  ebde92614ffc5d84d6040b1b287643aad8c54d7b5e0a7ffd0b646e92e9b483a5  the same
   ======  =========  ================================================================  ==============

The tools are given in the following table. The synthesis logs record the
Yosys version. nextpnr and ecppack record none, so their versions are those
installed where the tables were written.

.. table:: Tools

   ========================  ===================  ================
   Tool                      Version              Read from
   ========================  ===================  ================
   Yosys                     0.69+post            synthesis logs
   nextpnr-ecp5              nextpnr-0.11.1       installed
   ecppack                   1.4-12-ge821bcb      installed
   Device in the bitstreams  LFE5U-85F-8CABGA554  bitstream header
   ========================  ===================  ================

.. handoff.py end bitstreams
