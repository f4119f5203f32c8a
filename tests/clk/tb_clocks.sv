// ============================================================================
// tb_clocks.sv : unit testbench of the clock block
// ============================================================================

`timescale 1ns/1ps

module tb_clocks;

  import wf_pkg::*;

  localparam realtime OSC_HALF    = 12.5;
  localparam realtime REF_HALF    = 12.5005;  // 40 ppm slow against osc
  localparam realtime HOST_HALF   = 5.0;
  localparam realtime WINDOW      = 400.0;
  localparam realtime OSC_PERIOD  = 25.0;

  localparam logic [11:0] REG_CONTROL     = 12'h000;
  localparam logic [11:0] REG_GOOD_TIME   = 12'h001;
  localparam logic [11:0] REG_STATUS      = 12'h002;
  localparam logic [11:0] REG_SWITCHES    = 12'h003;
  localparam logic [11:0] REG_BAD_WINDOWS = 12'h004;
  localparam logic [11:0] REG_LOCK_LOSSES = 12'h005;
  localparam logic [11:0] REG_RELOCK_TIME = 12'h006;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic    osc_clk  = 1'b0;
  logic    ref_clk  = 1'b0;
  logic    clk_host = 1'b0;
  bit      ref_on   = 1'b1;
  bit      host_on  = 1'b1;
  realtime ref_half = REF_HALF;
  realtime last_ref_edge = 0.0;

  always #(OSC_HALF) osc_clk = ~osc_clk;

  initial forever begin
    wait (host_on);
    #(HOST_HALF) clk_host = ~clk_host;
  end

  initial forever begin
    wait (ref_on);
    #(ref_half) if (ref_on) ref_clk = ~ref_clk;
  end

  always @(posedge ref_clk) last_ref_edge = $realtime;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic clk_osc, clk_ts, clk_eclk_left, clk_eclk_right, clk_word_left, clk_word_right;
  logic clk_cluster, clk_sdram, clk_sdram_capture;
  logic rst_osc, rst_ts, rst_word_left, rst_word_right, rst_cluster, rst_sdram, rst_host;
  logic rst_device_ts;
  logic [6:0] reset_request = '0;
  reg_req_t reg_req = '0;
  logic [31:0] reg_rdata;
  logic ref_selected, ref_good;
  logic [3:0] pll_locked;
  logic retrain_left, retrain_right;
  logic capture_phase_step = 1'b0;
  logic capture_phase_dir  = 1'b0;

  wf_clocks u_dut (
    .osc_clk            (osc_clk),
    .ref_clk            (ref_clk),
    .clk_host           (clk_host),
    .clk_osc            (clk_osc),
    .clk_ts             (clk_ts),
    .clk_eclk_left      (clk_eclk_left),
    .clk_eclk_right     (clk_eclk_right),
    .clk_word_left      (clk_word_left),
    .clk_word_right     (clk_word_right),
    .clk_cluster        (clk_cluster),
    .clk_sdram          (clk_sdram),
    .clk_sdram_capture  (clk_sdram_capture),
    .rst_osc            (rst_osc),
    .rst_ts             (rst_ts),
    .rst_word_left      (rst_word_left),
    .rst_word_right     (rst_word_right),
    .rst_cluster        (rst_cluster),
    .rst_sdram          (rst_sdram),
    .rst_host           (rst_host),
    .rst_device_ts      (rst_device_ts),
    .reset_request      (reset_request),
    .reg_req            (reg_req),
    .reg_rdata          (reg_rdata),
    .ref_selected       (ref_selected),
    .ref_good           (ref_good),
    .pll_locked         (pll_locked),
    .retrain_left       (retrain_left),
    .retrain_right      (retrain_right),
    .capture_phase_step (capture_phase_step),
    .capture_phase_dir  (capture_phase_dir)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%10.3f us ERROR %s", $realtime / 1000.0, message);
    end
  endtask

  task automatic note(input string message);
    $display("%10.3f us %s", $realtime / 1000.0, message);
  endtask

  // --------------------------------------------------------------------------
  // Reset edges: rises counted, release only on an edge of the domain clock
  // --------------------------------------------------------------------------

  localparam int D_OSC = 0, D_TS = 1, D_LEFT = 2, D_RIGHT = 3, D_CLUSTER = 4, D_SDRAM = 5,
                 D_HOST = 6, D_DEVICE = 7;

  int      rises [8];
  realtime last_clock [8];
  int      clock_edges [8];
  logic [7:0] resets;
  logic [7:0] domain_clocks;

  assign resets        = {rst_device_ts, rst_host, rst_sdram, rst_cluster, rst_word_right,
                          rst_word_left, rst_ts, rst_osc};
  assign domain_clocks = {clk_ts, clk_host, clk_sdram, clk_cluster, clk_word_right,
                          clk_word_left, clk_ts, clk_osc};

  for (genvar d = 0; d < 8; d++) begin : g_watch
    always @(posedge domain_clocks[d]) begin
      last_clock[d] = $realtime;
      clock_edges[d]++;
    end

    always @(posedge resets[d]) if ($realtime > 0.0) rises[d]++;

    always @(negedge resets[d]) begin
      #0.001;
      check($realtime - 0.001 - last_clock[d] < 0.0005,
            $sformatf("reset %0d released %0.3f ns after its clock edge", d,
                      $realtime - 0.001 - last_clock[d]));
    end
  end

  // --------------------------------------------------------------------------
  // Edge clock order: a CLKDIVF reset between every relock and release
  // --------------------------------------------------------------------------

  int retrains_left = 0, retrains_right = 0, releases = 0;
  bit divider_reset_left = 1'b0, divider_reset_right = 1'b0;
  logic timing_locked;

  assign timing_locked = pll_locked[0] && pll_locked[1];

  always @(posedge clk_word_left)  if (retrain_left)  retrains_left++;
  always @(posedge clk_word_right) if (retrain_right) retrains_right++;

  always @(posedge timing_locked) begin
    divider_reset_left  = u_dut.u_div_left.RST;
    divider_reset_right = u_dut.u_div_right.RST;
  end

  always @(posedge u_dut.u_div_left.RST)  divider_reset_left  = 1'b1;
  always @(posedge u_dut.u_div_right.RST) divider_reset_right = 1'b1;

  always @(negedge u_dut.hold_timing) begin
    releases++;
    check(divider_reset_left && divider_reset_right,
          "timing domains released without a CLKDIVF reset since the PLLs locked");
    check(!u_dut.eclk_stop && !u_dut.clkdiv_reset, "timing domains released with the edge clocks stopped");
  end

  // Board time is cleared only by a device reset.
  bit device_reset_expected = 1'b1;

  always @(posedge rst_device_ts) if ($realtime > 0.0)
    check(device_reset_expected, "board time reset without a device reset");

  // No unknown control output once the first osc edge has passed
  always @(posedge osc_clk) if ($realtime > 20.0) begin
    check((^{resets, ref_selected, ref_good, pll_locked, reg_rdata, retrain_left, retrain_right}) !== 1'bx,
          $sformatf("unknown value on a control output: resets %b, selected %b, good %b, locked %b, rdata %h, retrain %b%b",
                    resets, ref_selected, ref_good, pll_locked, reg_rdata, retrain_left, retrain_right));
  end

  int selections_to_ref = 0, selections_to_osc = 0;
  realtime last_good_start = 0.0;

  // A window closes on the edge that ends its sixteenth cycle.
  always @(posedge osc_clk)
    if (u_dut.u_monitor.closing && !u_dut.u_monitor.bad) last_good_start = $realtime - 16.0 * OSC_PERIOD;

  realtime last_fall = 0.0;

  // Order of lock loss, word and ts resets around a loss
  realtime lock_fall = 0.0, ts_reset_rise = 0.0, word_reset_rise = 0.0;

  always @(negedge pll_locked[0]) if ($realtime > 0.0) lock_fall = $realtime;
  always @(posedge rst_ts)        ts_reset_rise   = $realtime;
  always @(posedge rst_word_left) word_reset_rise = $realtime;

  logic selected_before = 1'b0;

  // Only known-to-known changes count, so the four-state start is ignored.
  always @(ref_selected) begin
    if (selected_before === 1'b0 && ref_selected === 1'b1) selections_to_ref++;
    if (selected_before === 1'b1 && ref_selected === 1'b0) begin
      selections_to_osc++;
      last_fall = $realtime;
    end
    selected_before = ref_selected;
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic osc_cycles(input int count);
    repeat (count) @(posedge osc_clk);
  endtask

  // Stimulus changes on falling edges, away from the sampling edge.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge osc_clk);
    reg_req = {1'b1, 1'b1, address, data};
    @(negedge osc_clk);
    reg_req = '0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge osc_clk);
    reg_req = {1'b1, 1'b0, address, 32'd0};
    @(negedge osc_clk);
    reg_req = '0;
    data = reg_rdata;
  endtask

  task automatic request_reset(input int bit_index);
    @(negedge clk_host);
    reset_request = 7'(1 << bit_index);
    @(negedge clk_host);
    reset_request = '0;
  endtask

  function automatic bit timing_ready();
    return u_dut.u_select.state == u_dut.u_select.RUN && !u_dut.hold_timing &&
           !rst_ts && !rst_word_left && !rst_word_right;
  endfunction

  task automatic wait_ready(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (!timing_ready() && $realtime - start < limit) @(posedge osc_clk);
    check(timing_ready(), $sformatf("%s: timing domains not released within %0.0f ns", what, limit));
  endtask

  task automatic wait_selection(input bit value, input realtime limit, input string what,
                                output realtime waited);
    realtime start;
    start = $realtime;
    while (ref_selected != value && $realtime - start < limit) @(posedge osc_clk);
    waited = $realtime - start;
    check(ref_selected == value, $sformatf("%s: selection not %0d within %0.0f ns", what, value, limit));
  endtask

  task automatic freeze(input int domain, input bit value);
    case (domain)
      D_TS:      u_dut.u_pll_timing_left.freeze_os  = value;
      D_LEFT:    u_dut.u_pll_timing_left.freeze_op  = value;
      D_RIGHT:   u_dut.u_pll_timing_right.freeze_op = value;
      D_CLUSTER: u_dut.u_pll_cluster.freeze_op      = value;
      D_SDRAM:   u_dut.u_pll_sdram.freeze_op        = value;
      D_HOST:    host_on                            = !value;
      default:   ;
    endcase
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  realtime t_mark, waited, latency;
  logic [31:0] value;
  int rises_before [8];
  int edges_before;

  initial begin
    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    #(30.0);
    check(resets == 8'hFF, $sformatf("resets after the first osc edge are %b, all must be asserted", resets));
    check(ref_selected == 1'b0, "power-up must select the oscillator");

    wait_ready(20_000.0, "power-up");
    device_reset_expected = 1'b0;
    wait (!rst_osc && !rst_cluster && !rst_sdram && !rst_host && !rst_device_ts);
    note("power-up: every domain released");
    check(u_dut.u_div_left.resets >= 1 && u_dut.u_div_right.resets >= 1, "no CLKDIVF reset at power-up");
    reg_read(REG_RELOCK_TIME, value);
    note($sformatf("power-up: relock time %0d osc cycles (stand-in PLL)", value));

    // First switch to the reference after the default good time of 1 ms
    t_mark = $realtime;
    wait_selection(1'b1, 1_200_000.0, "initial good time", waited);
    note($sformatf("initial switch to ref %0.1f us after release", waited / 1000.0));
    check(waited > 950_000.0, "switched to ref before the default good time");
    wait_ready(20_000.0, "first switch to ref");

    reg_read(REG_CONTROL, value);
    check(value == 32'h22, $sformatf("CONTROL default %h, expected 00000022", value));
    reg_read(REG_GOOD_TIME, value);
    check(value == 32'd40_000, $sformatf("GOOD_TIME default %0d", value));

    // ------------------------------------------------------------------------
    // Reference drop for 10 ms
    // ------------------------------------------------------------------------

    osc_cycles(400);
    for (int d = 0; d < 8; d++) rises_before[d] = rises[d];
    edges_before = releases;
    ref_on = 1'b0;
    #(1.0);
    t_mark = last_ref_edge;
    wait_selection(1'b0, 3_000.0, "reference drop", waited);
    latency = last_fall - t_mark;
    note($sformatf("drop: osc selected %0.1f ns after the last reference edge", latency));
    check(latency >= WINDOW && latency <= 2.0 * WINDOW + 6.0 * OSC_PERIOD,
          "loss not detected within one to two windows of the last edge");
    latency = last_fall - last_good_start;
    note($sformatf("drop: osc selected %0.0f osc cycles after the start of the last good window",
                   latency / OSC_PERIOD));
    check(latency == 50.0 * OSC_PERIOD, "detection is not 50 cycles after the start of the last good window");
    check(!ref_good, "ref_good still set after the loss");
    check(lock_fall > t_mark && lock_fall < last_fall && word_reset_rise > lock_fall && word_reset_rise < last_fall,
          "drop: the timing PLL did not lose lock and hold the word domains before the monitor decided");
    osc_cycles(20);
    latency = ts_reset_rise - last_fall;
    note($sformatf("drop: ts domain held %0.0f osc cycles after the selection changed", latency / OSC_PERIOD));
    check(latency >= 8.0 * OSC_PERIOD && latency <= 10.0 * OSC_PERIOD,
          "drop: ts domain not held 8 to 10 osc cycles after the selection changed");

    wait_ready(20_000.0, "relock on osc");
    check(rises[D_TS] > rises_before[D_TS] && rises[D_LEFT] > rises_before[D_LEFT] && rises[D_RIGHT] > rises_before[D_RIGHT],
          "ts and word domains not held during the relock");
    check(rises[D_CLUSTER] == rises_before[D_CLUSTER] && rises[D_SDRAM] == rises_before[D_SDRAM] &&
          rises[D_HOST] == rises_before[D_HOST] && rises[D_OSC] == rises_before[D_OSC],
          "a domain outside the timing PLLs was reset by the relock");
    osc_cycles(40);
    check(retrains_left == releases && retrains_right == releases,
          $sformatf("retrain pulses %0d/%0d for %0d releases", retrains_left, retrains_right, releases));

    #(10_000_000.0 - ($realtime - t_mark));
    check(ref_selected == 1'b0 && selections_to_osc == 1, "selection moved during the 10 ms drop");
    reg_read(REG_BAD_WINDOWS, value);
    note($sformatf("drop: %0d bad windows counted in 10 ms", value));
    check(value >= 24_990 && value <= 25_010, "bad window count does not match 10 ms of windows");

    ref_on = 1'b1;
    t_mark = $realtime;
    wait_selection(1'b1, 1_200_000.0, "reference return", waited);
    note($sformatf("return: ref selected %0.1f us after the reference returned", waited / 1000.0));
    check(waited >= 1_000_000.0 && waited <= 1_000_000.0 + 3.0 * WINDOW + 8.0 * OSC_PERIOD,
          "return not selected after the good time");
    wait_ready(20_000.0, "relock on ref");
    reg_read(REG_SWITCHES, value);
    check(value == {16'd2, 16'd1}, $sformatf("SWITCHES %h, expected 2 to ref and 1 to osc", value));
    reg_read(REG_RELOCK_TIME, value);
    note($sformatf("relock time %0d osc cycles (stand-in PLL)", value));
    check(rises[D_DEVICE] == rises_before[D_DEVICE], "board time reset by the relock");

    // ------------------------------------------------------------------------
    // Thresholds, with a short good time
    // ------------------------------------------------------------------------

    reg_write(REG_GOOD_TIME, 32'd4_000);
    reg_write(REG_BAD_WINDOWS, 32'd0);
    osc_cycles(100);

    // A 100 ns gap costs at most one bad window and never switches.
    ref_on = 1'b0;
    #(100.0);
    ref_on = 1'b1;
    osc_cycles(200);
    reg_read(REG_BAD_WINDOWS, value);
    check(value <= 1, $sformatf("100 ns gap gave %0d bad windows", value));
    check(ref_selected, "100 ns gap switched the selection");

    // 37 MHz and 43 MHz stay within the tolerance of two edges, and the
    // timing PLLs must stay locked to them.
    reg_write(REG_LOCK_LOSSES, 32'd0);
    for (int i = 0; i < 2; i++) begin
      ref_half = (i == 0) ? 500.0 / 37.0 : 500.0 / 43.0;
      osc_cycles(2_000);
      check(ref_selected && ref_good, $sformatf("reference at %0d MHz rejected", (i == 0) ? 37 : 43));
      check(timing_ready() && pll_locked[1:0] == 2'b11,
            $sformatf("reference at %0d MHz: timing PLLs locked %b, relock state %s", (i == 0) ? 37 : 43,
                      pll_locked[1:0], u_dut.u_select.state.name()));
      reg_read(REG_LOCK_LOSSES, value);
      check(value[15:0] == 16'd0, $sformatf("reference at %0d MHz: LOCK_LOSSES %h", (i == 0) ? 37 : 43, value));
    end
    ref_half = REF_HALF;
    wait_ready(20_000.0, "relock after 43 MHz");

    // 30 MHz and 50 MHz are lost.
    for (int i = 0; i < 2; i++) begin
      ref_half = (i == 0) ? 500.0 / 30.0 : 500.0 / 50.0;
      wait_selection(1'b0, 3_000.0, i == 0 ? "30 MHz reference" : "50 MHz reference", waited);
      ref_half = REF_HALF;
      t_mark = $realtime;
      wait_ready(20_000.0, "relock after a bad frequency");
      wait_selection(1'b1, 150_000.0, "return after a bad frequency", waited);
      check($realtime - t_mark >= 100_000.0, "returned before the good time");
      wait_ready(20_000.0, "relock after return");
    end

    // The tolerance field stores at most 4 edges, so a reference whose
    // timing VCO would run above 800 MHz (53.5 MHz, 802.5 MHz) is lost even
    // when the host writes 15.
    reg_write(REG_CONTROL, 32'hF2);
    reg_read(REG_CONTROL, value);
    check(value == 32'h42, $sformatf("CONTROL after writing tolerance 15 reads %h, expected 00000042", value));
    ref_half = 500.0 / 53.5;
    wait_selection(1'b0, 3_000.0, "53.5 MHz reference at the largest tolerance", waited);
    ref_half = REF_HALF;
    reg_write(REG_CONTROL, 32'h22);
    t_mark = $realtime;
    wait_ready(20_000.0, "relock after 53.5 MHz");
    wait_selection(1'b1, 150_000.0, "return after 53.5 MHz", waited);
    wait_ready(20_000.0, "relock after the return from 53.5 MHz");

    // ------------------------------------------------------------------------
    // Good time restarts when the reference drops again
    // ------------------------------------------------------------------------

    ref_on = 1'b0;
    wait_selection(1'b0, 3_000.0, "drop before interrupted return", waited);
    #(50_000.0);
    ref_on = 1'b1;
    #(50_000.0);
    ref_on = 1'b0;
    #(20_000.0);
    check(!ref_selected, "selected ref after half the good time");
    ref_on = 1'b1;
    t_mark = $realtime;
    wait_selection(1'b1, 150_000.0, "second return", waited);
    note($sformatf("interrupted return: ref selected %0.1f us after the second return", waited / 1000.0));
    check(waited >= 100_000.0, "good time did not restart after the second drop");
    wait_ready(20_000.0, "relock after interrupted return");

    // ------------------------------------------------------------------------
    // Forced oscillator and manual selection
    // ------------------------------------------------------------------------

    reg_write(REG_CONTROL, 32'h23);
    wait_selection(1'b0, 1_000.0, "force osc", waited);
    wait_ready(20_000.0, "relock on forced osc");
    #(200_000.0);
    check(!ref_selected, "force osc did not hold the selection");
    reg_write(REG_CONTROL, 32'h22);
    wait_selection(1'b1, 150_000.0, "release of force osc", waited);
    wait_ready(20_000.0, "relock after force");

    reg_write(REG_CONTROL, 32'h20);
    osc_cycles(10);
    for (int d = 0; d < 8; d++) rises_before[d] = rises[d];
    ref_on = 1'b0;
    #(20_000.0);
    check(ref_selected, "manual mode switched to osc");
    latency = ts_reset_rise - lock_fall;
    note($sformatf("manual mode: ts domain held %0.0f osc cycles after the lock loss", latency / OSC_PERIOD));
    check(latency >= 64.0 * OSC_PERIOD && latency <= 68.0 * OSC_PERIOD,
          "manual mode: ts domain not held 64 to 68 osc cycles after the lock loss");
    check(rst_ts && rst_word_left && rst_word_right, "timing domains not held while their PLLs are unlocked");
    ref_on = 1'b1;
    wait_ready(20_000.0, "relock in manual mode");
    reg_write(REG_CONTROL, 32'h22);

    // ------------------------------------------------------------------------
    // Lock loss of the cluster PLL
    // ------------------------------------------------------------------------

    reg_write(REG_LOCK_LOSSES, 32'd0);
    u_dut.u_pll_cluster.fault = 1'b1;
    osc_cycles(10);
    check(rst_cluster, "cluster domain not reset on a cluster PLL lock loss");
    u_dut.u_pll_cluster.fault = 1'b0;
    osc_cycles(20);
    check(!rst_cluster, "cluster domain not released after relock");
    reg_read(REG_LOCK_LOSSES, value);
    check(value == 32'h0001_0000, $sformatf("LOCK_LOSSES %h, expected one on the cluster PLL", value));

    // ------------------------------------------------------------------------
    // Each domain reset alone, asserted with its clock stopped
    // ------------------------------------------------------------------------

    // Request bit k resets domain k + 1 in the order of the reset outputs.
    for (int k = 0; k < 6; k++) begin
      int domain;
      domain = k + 1;
      for (int d = 0; d < 8; d++) rises_before[d] = rises[d];
      // The host clock carries the request itself, so it stops just after.
      if (domain == D_HOST) request_reset(k);
      freeze(domain, 1'b1);
      #(50.0);
      edges_before = clock_edges[domain];
      if (domain != D_HOST) request_reset(k);
      osc_cycles(12);
      check(resets[domain], $sformatf("domain %0d reset not asserted with its clock stopped", domain));
      check(clock_edges[domain] == edges_before, $sformatf("domain %0d clock ran while frozen", domain));
      freeze(domain, 1'b0);
      wait (!resets[domain]);
      check(clock_edges[domain] - edges_before >= 3, $sformatf("domain %0d released after %0d clock edges",
                                                               domain, clock_edges[domain] - edges_before));
      for (int d = 0; d < 8; d++) begin
        check(rises[d] == rises_before[d] + (d == domain ? 1 : 0),
              $sformatf("reset of domain %0d alone also reset domain %0d", domain, d));
      end
      osc_cycles(40);
    end

    // ------------------------------------------------------------------------
    // Capture phase steps
    // ------------------------------------------------------------------------

    for (int i = 0; i < 5; i++) begin
      @(negedge clk_sdram);
      capture_phase_step = 1'b1;
      capture_phase_dir  = (i >= 3);
      @(negedge clk_sdram);
      capture_phase_step = 1'b0;
      repeat (8) @(negedge clk_sdram);
    end
    check(u_dut.u_pll_sdram.steps_up == 3 && u_dut.u_pll_sdram.steps_down == 2,
          $sformatf("phase steps %0d up and %0d down, expected 3 and 2",
                    u_dut.u_pll_sdram.steps_up, u_dut.u_pll_sdram.steps_down));

    // ------------------------------------------------------------------------
    // Full-device reset, and an access in the first cycle after it
    // ------------------------------------------------------------------------

    reg_write(REG_GOOD_TIME, 32'd1_234);
    for (int d = 0; d < 8; d++) rises_before[d] = rises[d];
    device_reset_expected = 1'b1;
    request_reset(6);
    wait (rst_osc);
    wait (!rst_osc);
    @(negedge osc_clk);
    reg_req = {1'b1, 1'b0, REG_GOOD_TIME, 32'd0};
    @(negedge osc_clk);
    reg_req = '0;
    check(reg_rdata == 32'd40_000, $sformatf("GOOD_TIME after device reset reads %0d", reg_rdata));
    for (int d = 0; d < 8; d++) check(rises[d] == rises_before[d] + 1,
        $sformatf("device reset did not reset domain %0d once", d));
    check(ref_selected == 1'b0, "device reset kept the reference selected");
    wait_ready(20_000.0, "relock after device reset");
    device_reset_expected = 1'b0;

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    osc_cycles(100);
    check(u_dut.u_div_left.order_errors == 0 && u_dut.u_div_right.order_errors == 0,
          $sformatf("CLKDIVF reset changed near a running edge clock (%0d left, %0d right)",
                    u_dut.u_div_left.order_errors, u_dut.u_div_right.order_errors));
    check(retrains_left == releases && retrains_right == releases,
          $sformatf("retrain pulses %0d/%0d for %0d releases", retrains_left, retrains_right, releases));
    note($sformatf("%0d relock sequences, %0d CLKDIVF resets per side, %0d timing PLL resets",
                   releases, u_dut.u_div_left.resets, u_dut.u_pll_timing_left.resets));

    if (errors == 0) begin
      $display("tb_clocks: PASS");
      $finish;
    end else begin
      $fatal(1, "tb_clocks: FAIL with %0d errors", errors);
    end
  end

  initial begin
    #(40_000_000.0);
    $fatal(1, "tb_clocks: FAIL, time-out");
  end

endmodule
