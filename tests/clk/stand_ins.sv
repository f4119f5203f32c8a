// ============================================================================
// stand_ins.sv : minimal PLL, edge clock and divider models for unit tests
// ============================================================================

`timescale 1ns/1ps

// --------------------------------------------------------------------------
// EHXPLLL: locks after LOCK_EDGES steady input periods in range, free-runs
// on loss
// --------------------------------------------------------------------------

module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter int    LOCK_EDGES       = 100
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // Limits of the open toolchain's PLL calculator, with 0.1 % for drift, as
  // in the top-level PLL model
  localparam real VCO_MIN_MHZ = 400.0 * 0.999;
  localparam real VCO_MAX_MHZ = 800.0 * 1.001;
  localparam real PFD_MIN_MHZ = 3.125 * 0.999;
  localparam real PFD_MAX_MHZ = 400.0 * 1.001;

  realtime last_edge = 0.0;
  realtime period    = 0.0;
  int      steady    = 0;
  logic    locked    = 1'b0;
  bit      range_reported = 1'b0;
  real     pfd_mhz   = 0.0;
  real     vco_mhz   = 0.0;

  // test controls
  bit freeze_op = 1'b0;
  bit freeze_os = 1'b0;
  bit fault     = 1'b0;
  int steps_up  = 0;
  int steps_down = 0;
  int resets    = 0;

  wire held = (PLLRST_ENA == "ENABLED") && RST;

  initial if (FEEDBK_PATH != "CLKOP") $fatal(1, "%m: only feedback from CLKOP is modelled");

  always @(posedge CLKI) begin : measure
    realtime measured;
    bit      repeated;
    measured = $realtime - last_edge;
    repeated = last_edge > 0.0 && period > 0.0 && measured > 0.99 * period && measured < 1.01 * period;
    if (repeated) steady = steady + 1;
    else          steady = 0;
    if (last_edge > 0.0) period = measured;
    last_edge = $realtime;

    // Frequency range: no lock outside it, reported once a period repeats
    if (period > 0.0) begin
      pfd_mhz = 1000.0 / (period * CLKI_DIV);
      vco_mhz = pfd_mhz * CLKFB_DIV * CLKOP_DIV;
      if (vco_mhz < VCO_MIN_MHZ || vco_mhz > VCO_MAX_MHZ || pfd_mhz < PFD_MIN_MHZ || pfd_mhz > PFD_MAX_MHZ) begin
        if (repeated && !range_reported)
          $display("%m: VCO %0.3f MHz or PFD %0.3f MHz out of range, no lock", vco_mhz, pfd_mhz);
        range_reported = range_reported || repeated;
        locked         = 1'b0;
        steady         = 0;
      end else begin
        range_reported = 1'b0;
      end
    end

    if (held) steady = 0;
    if (steady >= LOCK_EDGES) locked = 1'b1;
  end

  always @(posedge RST) begin
    if (PLLRST_ENA == "ENABLED") begin
      locked = 1'b0;
      steady = 0;
      resets = resets + 1;
    end
  end

  // Input loss: no edge for two periods
  initial forever begin
    #5;
    if (locked && period > 0.0 && ($realtime - last_edge) > 2.0 * period) begin
      locked = 1'b0;
      steady = 0;
    end
  end

  assign LOCK     = locked && !held && !fault;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;
  assign CLKOS2   = 1'b0;
  assign CLKOS3   = 1'b0;

  initial begin
    CLKOP = 1'b0;
    forever begin
      if (held || period == 0.0 || freeze_op) begin
        CLKOP = 1'b0;
        #1;
      end else begin
        #(period * CLKI_DIV / CLKFB_DIV / 2.0) CLKOP = ~CLKOP;
      end
    end
  end

  if (CLKOS_ENABLE == "ENABLED") begin : g_clkos
    initial begin
      CLKOS = 1'b0;
      forever begin
        if (held || period == 0.0 || freeze_os) begin
          CLKOS = 1'b0;
          #1;
        end else begin
          #(period * CLKI_DIV / CLKFB_DIV * CLKOS_DIV / CLKOP_DIV / 2.0) CLKOS = ~CLKOS;
        end
      end
    end
  end else begin : g_no_clkos
    assign CLKOS = 1'b0;
  end

  always @(posedge PHASESTEP) begin
    if (PHASEDIR) steps_down = steps_down + 1;
    else          steps_up   = steps_up + 1;
  end

endmodule

// --------------------------------------------------------------------------
// ECLKSYNCB: STOP takes effect on a falling edge, so no runt pulse
// --------------------------------------------------------------------------

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule

// --------------------------------------------------------------------------
// CLKDIVF: divide by two, and flag a reset edge near a running clock
// --------------------------------------------------------------------------

module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam realtime GUARD = 20.0;

  realtime last_clock = -1000.0;
  realtime last_reset_edge = -1000.0;
  int      order_errors = 0;
  int      resets = 0;

  initial CDIVX = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= ~CDIVX;
  end

  always @(posedge CLKI) begin
    if ($realtime - last_reset_edge < GUARD) order_errors = order_errors + 1;
    last_clock = $realtime;
  end

  always @(RST) begin
    if ($realtime > 0.0) begin
      if ($realtime - last_clock < GUARD) order_errors = order_errors + 1;
      last_reset_edge = $realtime;
      if (RST) resets = resets + 1;
    end
  end

endmodule
