// ============================================================================
// wf_clocks.sv : PLLs, edge clocks, reference selector, monitor and resets
// ============================================================================

// Unused PLL outputs are left open on purpose.
/* verilator lint_off PINCONNECTEMPTY */
module wf_clocks (
  input  logic osc_clk,
  input  logic ref_clk,
  input  logic clk_host,
  output logic clk_osc,
  output logic clk_ts,
  output logic clk_eclk_left,
  output logic clk_eclk_right,
  output logic clk_word_left,
  output logic clk_word_right,
  output logic clk_cluster,
  output logic clk_sdram,
  output logic clk_sdram_capture,

  output logic rst_osc,
  output logic rst_ts,
  output logic rst_word_left,
  output logic rst_word_right,
  output logic rst_cluster,
  output logic rst_sdram,
  output logic rst_host,
  output logic rst_device_ts,

  input  logic [6:0] reset_request,

  input  wf_pkg::reg_req_t reg_req,
  output logic [31:0]      reg_rdata,

  output logic       ref_selected,
  output logic       ref_good,
  output logic [3:0] pll_locked,

  output logic retrain_left,
  output logic retrain_right,

  input  logic capture_phase_step,
  input  logic capture_phase_dir
);

  // ==========================================================================
  // PLL settings
  // ==========================================================================

  // Timing PLLs: 40 MHz in, VCO 600 MHz, CLKOP 200 MHz, CLKOS 40 MHz. The
  // VCO sits in mid-range because it follows the reference, which the
  // monitor accepts well away from 40 MHz.
  localparam int TIMING_CLKI_DIV     = 1;
  localparam int TIMING_CLKFB_DIV    = 5;
  localparam int TIMING_CLKOP_DIV    = 3;
  localparam int TIMING_CLKOS_DIV    = 15;

  // Cluster PLL: 40 MHz in, VCO 720 MHz, CLKOP 90 MHz
  localparam int CLUSTER_CLKI_DIV    = 4;
  localparam int CLUSTER_CLKFB_DIV   = 9;
  localparam int CLUSTER_CLKOP_DIV   = 8;

  // SDRAM PLL: 40 MHz in, VCO 625 MHz, CLKOP and CLKOS 125 MHz
  localparam int SDRAM_CLKI_DIV      = 8;
  localparam int SDRAM_CLKFB_DIV     = 25;
  localparam int SDRAM_CLKOP_DIV     = 5;
  localparam int SDRAM_CLKOS_DIV     = 5;

  // Capture clock lags CLKOP by seven eighths of a VCO cycle (1.4 ns), the
  // middle of the read word's window at the capture registers once pads,
  // board and routing are counted. It is trimmed at run time through the
  // dynamic phase port.
  localparam int SDRAM_CLKOS_CPHASE  = SDRAM_CLKOS_DIV - 1;
  localparam int SDRAM_CLKOS_FPHASE  = 7;

  // ==========================================================================
  // Reference selector
  // ==========================================================================

  logic mux_select;
  logic timing_pll_reset;

  assign clk_osc = osc_clk;

  // Fabric multiplexer. DCSC output cannot be routed by nextpnr-ecp5 0.11,
  // and the select changes only while both timing PLLs are held in reset, so
  // a glitch here never reaches a PLL that is running.
  (* keep *) logic timing_reference;

  assign timing_reference = mux_select ? ref_clk : osc_clk;

  // ==========================================================================
  // PLLs
  // ==========================================================================

  logic [3:0] lock_raw;
  logic       eclk_left_source, eclk_right_source;
  logic       phase_step, phase_dir;

  // Sites are fixed so that the timing PLLs sit next to their edge clocks.
  // The loop filter attributes are the values that ecppll writes.

  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (TIMING_CLKI_DIV),
    .CLKFB_DIV     (TIMING_CLKFB_DIV),
    .CLKOP_DIV     (TIMING_CLKOP_DIV),
    .CLKOS_DIV     (TIMING_CLKOS_DIV),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (TIMING_CLKOP_DIV - 1),
    .CLKOS_CPHASE  (TIMING_CLKOS_DIV - 1),
    .FEEDBK_PATH   ("CLKOP"),
    .PLLRST_ENA    ("ENABLED")
  ) u_pll_timing_left (
    .CLKI (timing_reference), .CLKFB (eclk_left_source), .RST (timing_pll_reset),
    .CLKOP (eclk_left_source), .CLKOS (clk_ts), .CLKOS2 (), .CLKOS3 (), .LOCK (lock_raw[0]),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (TIMING_CLKI_DIV),
    .CLKFB_DIV     (TIMING_CLKFB_DIV),
    .CLKOP_DIV     (TIMING_CLKOP_DIV),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (TIMING_CLKOP_DIV - 1),
    .FEEDBK_PATH   ("CLKOP"),
    .PLLRST_ENA    ("ENABLED")
  ) u_pll_timing_right (
    .CLKI (timing_reference), .CLKFB (eclk_right_source), .RST (timing_pll_reset),
    .CLKOP (eclk_right_source), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (lock_raw[1]),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (CLUSTER_CLKI_DIV),
    .CLKFB_DIV     (CLUSTER_CLKFB_DIV),
    .CLKOP_DIV     (CLUSTER_CLKOP_DIV),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (CLUSTER_CLKOP_DIV - 1),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll_cluster (
    .CLKI (osc_clk), .CLKFB (clk_cluster), .RST (1'b0),
    .CLKOP (clk_cluster), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (lock_raw[2]),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // PHASESEL 00 picks CLKOS for the dynamic phase steps.
  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (SDRAM_CLKI_DIV),
    .CLKFB_DIV     (SDRAM_CLKFB_DIV),
    .CLKOP_DIV     (SDRAM_CLKOP_DIV),
    .CLKOS_DIV     (SDRAM_CLKOS_DIV),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (SDRAM_CLKOP_DIV - 1),
    .CLKOS_CPHASE  (SDRAM_CLKOS_CPHASE),
    .CLKOS_FPHASE  (SDRAM_CLKOS_FPHASE),
    .FEEDBK_PATH   ("CLKOP"),
    .DPHASE_SOURCE ("ENABLED")
  ) u_pll_sdram (
    .CLKI (osc_clk), .CLKFB (clk_sdram), .RST (1'b0),
    .CLKOP (clk_sdram), .CLKOS (clk_sdram_capture), .CLKOS2 (), .CLKOS3 (), .LOCK (lock_raw[3]),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (phase_dir), .PHASESTEP (phase_step),
    .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // --------------------------------------------------------------------------
  // Capture phase steps, direction set up one cycle ahead of the step
  // --------------------------------------------------------------------------

  logic step_request;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      step_request <= 1'b0;
      phase_step   <= 1'b0;
      phase_dir    <= 1'b0;
    end else begin
      step_request <= capture_phase_step;
      phase_step   <= step_request;
      if (capture_phase_step) phase_dir <= capture_phase_dir;
    end
  end

  // ==========================================================================
  // Edge clocks and word clocks
  // ==========================================================================

  logic eclk_stop;
  logic clkdiv_reset;

  ECLKSYNCB u_eclk_left  (.ECLKI(eclk_left_source),  .STOP(eclk_stop), .ECLKO(clk_eclk_left));
  ECLKSYNCB u_eclk_right (.ECLKI(eclk_right_source), .STOP(eclk_stop), .ECLKO(clk_eclk_right));

  CLKDIVF #(.DIV("2.0")) u_div_left (
    .CLKI (clk_eclk_left), .RST (clkdiv_reset), .ALIGNWD (1'b0), .CDIVX (clk_word_left)
  );

  CLKDIVF #(.DIV("2.0")) u_div_right (
    .CLKI (clk_eclk_right), .RST (clkdiv_reset), .ALIGNWD (1'b0), .CDIVX (clk_word_right)
  );

  // ==========================================================================
  // Lock status
  // ==========================================================================

  wf_sync_bits #(.WIDTH(4)) u_lock_sync (
    .clk (clk_osc),
    .rst (rst_osc),
    .d   (lock_raw),
    .q   (pll_locked)
  );

  // ==========================================================================
  // Reference monitor and selection
  // ==========================================================================

  logic        force_osc;
  logic        automatic_switch;
  localparam logic [3:0] TOLERANCE_MAX = 4'd4;
  logic [3:0]  tolerance;
  logic [31:0] good_time;
  logic        window_end, window_bad;
  logic [7:0]  edge_count;
  logic        ref_lost;
  logic [31:0] good_cycles;
  logic        hold_timing;
  logic        hold_ts;
  logic        retrain;
  logic        switched_to_osc, switched_to_ref;
  logic [31:0] relock_time;

  wf_ref_monitor u_monitor (
    .ref_clk     (ref_clk),
    .clk         (clk_osc),
    .rst         (rst_osc),
    .tolerance   (tolerance),
    .window_end  (window_end),
    .window_bad  (window_bad),
    .edge_count  (edge_count),
    .ref_good    (ref_good),
    .ref_lost    (ref_lost),
    .good_cycles (good_cycles)
  );

  wf_ref_select u_select (
    .clk              (clk_osc),
    .rst              (rst_osc),
    .force_osc        (force_osc),
    .automatic_switch (automatic_switch),
    .good_time        (good_time),
    .ref_lost         (ref_lost),
    .good_cycles      (good_cycles),
    .timing_locked    (pll_locked[0] && pll_locked[1]),
    .selection        (ref_selected),
    .mux_select       (mux_select),
    .pll_reset        (timing_pll_reset),
    .eclk_stop        (eclk_stop),
    .clkdiv_reset     (clkdiv_reset),
    .hold             (hold_timing),
    .hold_ts          (hold_ts),
    .retrain          (retrain),
    .switched_to_osc  (switched_to_osc),
    .switched_to_ref  (switched_to_ref),
    .relock_time      (relock_time)
  );

  wf_request_cross u_retrain_left (
    .src_clk   (clk_osc),
    .src_pulse (retrain),
    .dst_clk   (clk_word_left),
    .dst_pulse (retrain_left)
  );

  wf_request_cross u_retrain_right (
    .src_clk   (clk_osc),
    .src_pulse (retrain),
    .dst_clk   (clk_word_right),
    .dst_pulse (retrain_right)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  wf_reset_ctrl u_resets (
    .clk_osc        (clk_osc),
    .clk_host       (clk_host),
    .clk_ts         (clk_ts),
    .clk_word_left  (clk_word_left),
    .clk_word_right (clk_word_right),
    .clk_cluster    (clk_cluster),
    .clk_sdram      (clk_sdram),
    .reset_request  (reset_request),
    .hold_timing    (hold_timing),
    .hold_ts        (hold_ts),
    .locked         (pll_locked),
    .rst_osc        (rst_osc),
    .rst_ts         (rst_ts),
    .rst_word_left  (rst_word_left),
    .rst_word_right (rst_word_right),
    .rst_cluster    (rst_cluster),
    .rst_sdram      (rst_sdram),
    .rst_host       (rst_host),
    .rst_device_ts  (rst_device_ts)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [7:0] REG_CONTROL     = 8'h00;
  localparam logic [7:0] REG_GOOD_TIME   = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_SWITCHES    = 8'h03;
  localparam logic [7:0] REG_BAD_WINDOWS = 8'h04;
  localparam logic [7:0] REG_LOCK_LOSSES = 8'h05;
  localparam logic [7:0] REG_RELOCK_TIME = 8'h06;

  localparam logic [31:0] GOOD_TIME_DEFAULT = 32'd40_000;

  logic        owned;
  logic        write;
  logic [7:0]  offset;
  logic [15:0] switches_to_osc, switches_to_ref;
  logic [31:0] bad_windows;
  logic [7:0]  lock_losses [4];
  logic [3:0]  locked_last;
  logic [3:0]  lock_fell;

  assign owned  = (reg_req.addr[11:8] == 4'h0);
  assign offset = reg_req.addr[7:0];
  assign write  = reg_req.stb && reg_req.we && owned;

  // An intended timing PLL reset is not a lock loss.
  assign lock_fell = locked_last & ~pll_locked & {2'b11, {2{~timing_pll_reset}}};

  always_ff @(posedge clk_osc or posedge rst_osc) begin
    if (rst_osc) begin
      force_osc        <= 1'b0;
      automatic_switch <= 1'b1;
      tolerance        <= 4'd2;
      good_time        <= GOOD_TIME_DEFAULT;
      switches_to_osc  <= '0;
      switches_to_ref  <= '0;
      bad_windows      <= '0;
      locked_last      <= '0;
      for (int p = 0; p < 4; p++) lock_losses[p] <= '0;
    end else begin
      locked_last <= pll_locked;

      if (write && offset == REG_CONTROL) begin
        force_osc        <= reg_req.wdata[0];
        automatic_switch <= reg_req.wdata[1];
        // At most 4 edges, so that every reference the monitor keeps holds
        // the timing VCO inside 400 to 800 MHz.
        tolerance        <= (reg_req.wdata[7:4] > TOLERANCE_MAX) ? TOLERANCE_MAX : reg_req.wdata[7:4];
      end

      if (write && offset == REG_GOOD_TIME) good_time <= reg_req.wdata;

      // counters, cleared by any write
      if (write && offset == REG_SWITCHES) begin
        switches_to_osc <= '0;
        switches_to_ref <= '0;
      end else begin
        if (switched_to_osc && ~&switches_to_osc) switches_to_osc <= switches_to_osc + 1'b1;
        if (switched_to_ref && ~&switches_to_ref) switches_to_ref <= switches_to_ref + 1'b1;
      end

      if (write && offset == REG_BAD_WINDOWS)                 bad_windows <= '0;
      else if (window_end && window_bad && ~&bad_windows)     bad_windows <= bad_windows + 1'b1;

      for (int p = 0; p < 4; p++) begin
        if (write && offset == REG_LOCK_LOSSES)               lock_losses[p] <= '0;
        else if (lock_fell[p] && ~&lock_losses[p])            lock_losses[p] <= lock_losses[p] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data, registered
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (offset)
      REG_CONTROL:     read_value = {24'd0, tolerance, 2'd0, automatic_switch, force_osc};
      REG_GOOD_TIME:   read_value = good_time;
      REG_STATUS:      read_value = {16'd0, edge_count, pll_locked, 1'b0, hold_timing, ref_good, ref_selected};
      REG_SWITCHES:    read_value = {switches_to_ref, switches_to_osc};
      REG_BAD_WINDOWS: read_value = bad_windows;
      REG_LOCK_LOSSES: read_value = {lock_losses[3], lock_losses[2], lock_losses[1], lock_losses[0]};
      REG_RELOCK_TIME: read_value = relock_time;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk_osc or posedge rst_osc) begin
    if (rst_osc)                                 reg_rdata <= '0;
    else if (reg_req.stb && !reg_req.we && owned) reg_rdata <= read_value;
    else                                         reg_rdata <= '0;
  end

endmodule
/* verilator lint_on PINCONNECTEMPTY */
