// ============================================================================
// clock_gen.sv
// PLLs, core clock gate and control clock buffer
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */
module clock_gen (
  input  logic adc_a_dco,
  input  logic adc_b_dco,
  input  logic osc_25m,
  input  logic ft_clk,

  input  logic core_clock_enable,
  input  logic host_clock_enable,

  // Dynamic phase of the receiver clocks, stepped by the deskew logic
  input  logic phase_direction,
  input  logic phase_step_a,
  input  logic phase_step_b,

  output logic clk_core,
  output logic clk_core_free,
  output logic clk_rxb,
  output logic clk_sdram,
  output logic clk_host,
  output logic clk_host_free,
  output logic clk_ctrl,

  output logic lock_core,
  output logic lock_rxb,
  output logic lock_sdram,
  output logic lock_host
);

  logic feedback_a;
  logic feedback_b;

  // ==========================================================================
  // PLL settings
  //   Loop filter attributes and the phase control ties are those ecppll
  //   gives for these rates. The receiver PLLs clock their capture from
  //   CLKOS, whose phase moves in steps of an eighth of the VCO period
  //   (237 ps), and feed CLKOP back, because a step on the feedback output
  //   would be undone by the loop.
  //   Input   CLKI_DIV  CLKFB_DIV  CLKOP_DIV  VCO      PFD     Output
  //   88 MHz  1         1          6          528 MHz  88 MHz  88 MHz
  //   25 MHz  1         5          5          625 MHz  25 MHz  125 MHz
  //  100 MHz  1         1          6          600 MHz  100 MHz 100 MHz
  // ==========================================================================

  // Receiver A, LLC_GPLL0
  (* FREQUENCY_PIN_CLKI = "88", FREQUENCY_PIN_CLKOP = "88", FREQUENCY_PIN_CLKOS = "88",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (6),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_DIV     (6),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_CPHASE  (2),
    .CLKOS_FPHASE  (0),
    .DPHASE_SOURCE ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_core (
    .CLKI (adc_a_dco), .CLKFB (feedback_a),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (phase_direction), .PHASESTEP (phase_step_a),
    .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (feedback_a), .CLKOS (clk_core_free), .CLKOS2 (), .CLKOS3 (),
    .LOCK (lock_core), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Receiver B, LRC_GPLL0
  (* FREQUENCY_PIN_CLKI = "88", FREQUENCY_PIN_CLKOP = "88", FREQUENCY_PIN_CLKOS = "88",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (6),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_DIV     (6),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_CPHASE  (2),
    .CLKOS_FPHASE  (0),
    .DPHASE_SOURCE ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_rxb (
    .CLKI (adc_b_dco), .CLKFB (feedback_b),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (phase_direction), .PHASESTEP (phase_step_b),
    .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (feedback_b), .CLKOS (clk_rxb), .CLKOS2 (), .CLKOS3 (),
    .LOCK (lock_rxb), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // SDRAM, URC_GPLL1
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", ICP_CURRENT = "12",
     LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_sdram (
    .CLKI (osc_25m), .CLKFB (clk_sdram),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b1), .PHASESTEP (1'b1),
    .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk_sdram), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (lock_sdram), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Bridge, ULC_GPLL1
  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", ICP_CURRENT = "12",
     LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (6),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_host (
    .CLKI (ft_clk), .CLKFB (clk_host_free),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b1), .PHASESTEP (1'b1),
    .PHASELOADREG (1'b1), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk_host_free), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (lock_host), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // ==========================================================================
  // Global buffers
  //   The core and bridge clock gates open only after their PLLs have locked
  //   and settled, so a VCO running fast before lock never reaches the core
  //   or the bridge.
  // ==========================================================================
  DCCA u_gate_core (
    .CLKI (clk_core_free),
    .CE   (core_clock_enable),
    .CLKO (clk_core)
  );

  DCCA u_gate_host (
    .CLKI (clk_host_free),
    .CE   (host_clock_enable),
    .CLKO (clk_host)
  );

  DCCA u_buffer_ctrl (
    .CLKI (osc_25m),
    .CE   (1'b1),
    .CLKO (clk_ctrl)
  );

endmodule
