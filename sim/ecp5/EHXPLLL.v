// ============================================================================
// EHXPLLL.v
// Behavioural model of the ECP5 general-purpose PLL
// ============================================================================

`timescale 1ps/1ps

// Simulation model, not synthesized
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter         PLL_LOCK_MODE    = 0,
  parameter         PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output reg INTLOCK,
  output REFCLK,
  output CLKINTFB
);


  // Output frequency on CLKOP is the input times CLKFB_DIV / CLKI_DIV with
  // feedback from CLKOP. The other outputs divide the VCO, which runs at
  // CLKOP times CLKOP_DIV.


  realtime last_edge;
  realtime period_in;
  integer  stable_edges;
  integer  edge_count;
  reg      running;

  // Dynamic phase of CLKOS in steps of an eighth of the VCO period. Each
  // PHASESTEP pulse low, with PHASESEL 00, delays CLKOS by a step when
  // PHASEDIR is 0 and advances it when 1, taken as PHASESTEP rises. The
  // step size and the pin behaviour are assumed, not taken from a data sheet.
  integer os_steps;
  integer os_burst;

  // Time the VCO runs on at its last period after the reference stops, with
  // LOCK falling at its end. Zero stops the outputs with the reference. A
  // testbench sets it to model a PLL whose loop holds the VCO for a while.
  realtime run_on;

  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0; INTLOCK = 1'b0;
    last_edge = 0; period_in = 0; stable_edges = 0; edge_count = 0;
    running = 1'b0;
    run_on = 0;
    os_steps = 0;
    os_burst = 0;
  end

  // --------------------------------------------------------------------------
  // Reference period and lock
  // --------------------------------------------------------------------------
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      running      = 1'b0;
      LOCK        <= 1'b0;
      INTLOCK     <= 1'b0;
    end else begin
      if (edge_count > 0) begin
        if (period_in > 0 && ($realtime - last_edge) < period_in * 1.01
                          && ($realtime - last_edge) > period_in * 0.99)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        period_in = $realtime - last_edge;
        running   = 1'b1;
      end
      last_edge  = $realtime;
      edge_count = edge_count + 1;
      // Lock after 64 steady reference edges
      if (stable_edges >= 64) begin
        LOCK    <= 1'b1;
        INTLOCK <= 1'b1;
      end
    end
  end

  // Loss of reference: no edge for two periods, plus the run-on, stops the
  // outputs
  always begin
    if (running && period_in > 0) begin
      #(period_in * 2.0);
      if (($realtime - last_edge) > period_in * 1.9 + run_on) begin
        running      = 1'b0;
        stable_edges = 0;
        edge_count   = 0;
        LOCK        <= 1'b0;
        INTLOCK     <= 1'b0;
      end
    end else begin
      #1000;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs, phase aligned to every CLKI_DIV-th reference edge
  // --------------------------------------------------------------------------
  integer ref_div;
  initial ref_div = 0;

  task automatic burst(input realtime span, input integer cycles, input integer output_sel);
    realtime half;
    integer  k;
    half = span / (2.0 * cycles);
    for (k = 0; k < cycles; k = k + 1) begin
      case (output_sel)
        0: CLKOP = 1'b1;
        1: CLKOS = 1'b1;
        2: CLKOS2 = 1'b1;
        default: CLKOS3 = 1'b1;
      endcase
      #(half);
      case (output_sel)
        0: CLKOP = 1'b0;
        1: CLKOS = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
      #(half);
    end
  endtask

  reg step_armed;
  initial step_armed = 1'b0;

  always @(negedge PHASESTEP) step_armed = 1'b1;

  always @(posedge PHASESTEP)
    if (step_armed && {PHASESEL1, PHASESEL0} == 2'b00) begin
      step_armed = 1'b0;
      if (PHASEDIR) os_steps = os_steps - 1;
      else          os_steps = os_steps + 1;
    end

  // A burst that an advanced one overtakes stops driving CLKOS, so an
  // advance shortens one low half period and never makes a glitch
  task automatic delayed_burst(input realtime delay, input realtime span, input integer cycles);
    fork
      begin
        integer  id;
        realtime half;
        #(delay);
        os_burst = os_burst + 1;
        id       = os_burst;
        half     = span / (2.0 * cycles);
        repeat (cycles) begin
          if (id == os_burst) CLKOS = 1'b1;
          #(half);
          if (id == os_burst) CLKOS = 1'b0;
          #(half);
        end
      end
    join_none
  endtask

  task automatic bursts(input realtime span, input integer extra);
    realtime vco_period;
    integer  steps;
    vco_period = span / (CLKFB_DIV * CLKOP_DIV);
    steps      = ((os_steps % (8 * CLKOS_DIV)) + 8 * CLKOS_DIV) % (8 * CLKOS_DIV);
    fork
      if (CLKOP_ENABLE == "ENABLED")
        burst(span, CLKFB_DIV + extra, 0);
      if (CLKOS_ENABLE == "ENABLED")
        delayed_burst(vco_period * steps / 8.0, span, CLKFB_DIV * CLKOP_DIV / CLKOS_DIV + extra);
      if (CLKOS2_ENABLE == "ENABLED")
        burst(span, CLKFB_DIV * CLKOP_DIV / CLKOS2_DIV + extra, 2);
      if (CLKOS3_ENABLE == "ENABLED")
        burst(span, CLKFB_DIV * CLKOP_DIV / CLKOS3_DIV + extra, 3);
    join_none
  endtask

  // Bursts continue at the last period while the run-on lasts. The first
  // one starts a tenth of a period late, so a reference edge that is merely
  // late never meets a free-running burst.
  task automatic run_on_bursts(input realtime edge_time, input realtime span);
    fork
      begin
        #(span * 1.1);
        while (last_edge == edge_time && $realtime - edge_time < run_on && LOCK) begin
          bursts(span, 0);
          #(span);
        end
      end
    join_none
  endtask

  always @(posedge CLKI) begin
    if (running && !RST && !STDBY) begin
      if (ref_div == 0) begin
        realtime span;
        span = period_in * CLKI_DIV * 0.999;
        // Before lock one extra cycle per reference period, a VCO running far
        // too fast, so a clock gate that waits for LOCK can be seen to matter
        bursts(span, LOCK ? 0 : 1);
        if (run_on > 0 && LOCK) run_on_bursts($realtime, span);
      end
      ref_div = (ref_div + 1) % CLKI_DIV;
    end
  end

endmodule
