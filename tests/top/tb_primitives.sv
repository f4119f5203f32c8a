// ============================================================================
// tb_primitives.sv : self-test of the ECP5 primitive models
// ============================================================================

module tb_primitives;

  timeunit 1ns;
  timeprecision 1fs;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  function automatic bit near(input real value, input real expected, input real tolerance);
    return (value >= expected - tolerance) && (value <= expected + tolerance);
  endfunction

  // ==========================================================================
  // Reference clock with a period that can be changed, stopped and restarted
  // ==========================================================================

  logic    reference = 1'b0;
  real     reference_period = 25.0 * (1.0 + 37.0e-6);
  bit      reference_on = 1'b1;

  initial forever begin
    if (!reference_on) wait (reference_on);
    #(reference_period / 2.0) reference = 1'b1;
    #(reference_period / 2.0) reference = 1'b0;
  end

  // ==========================================================================
  // PLLs with the settings of the clock block
  // ==========================================================================

  logic timing_op, timing_os, timing_lock;
  logic cluster_op, cluster_lock;
  logic sdram_op, sdram_os, sdram_lock;
  logic timing_reset = 1'b0;
  logic phase_step = 1'b0, phase_dir = 1'b0;
  logic open_op, open_lock;

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (5), .CLKOP_DIV (3), .CLKOS_DIV (15),
    .CLKOP_ENABLE ("ENABLED"), .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (2), .CLKOS_CPHASE (2), .FEEDBK_PATH ("CLKOP"), .PLLRST_ENA ("ENABLED")
  ) u_timing (
    .CLKI (reference), .CLKFB (timing_op), .RST (timing_reset),
    .CLKOP (timing_op), .CLKOS (timing_os), .CLKOS2 (), .CLKOS3 (), .LOCK (timing_lock),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0),
    .ENCLKOS3 (1'b0), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV (4), .CLKFB_DIV (9), .CLKOP_DIV (8), .CLKOP_CPHASE (7), .FEEDBK_PATH ("CLKOP")
  ) u_cluster (
    .CLKI (reference), .CLKFB (cluster_op), .RST (1'b0),
    .CLKOP (cluster_op), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (cluster_lock),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0),
    .ENCLKOS3 (1'b0), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV (8), .CLKFB_DIV (25), .CLKOP_DIV (5), .CLKOS_DIV (5),
    .CLKOP_ENABLE ("ENABLED"), .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (4), .CLKOS_CPHASE (4), .CLKOS_FPHASE (7),
    .FEEDBK_PATH ("CLKOP"), .DPHASE_SOURCE ("ENABLED")
  ) u_sdram (
    .CLKI (reference), .CLKFB (sdram_op), .RST (1'b0),
    .CLKOP (sdram_op), .CLKOS (sdram_os), .CLKOS2 (), .CLKOS3 (), .LOCK (sdram_lock),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (phase_dir), .PHASESTEP (phase_step),
    .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0),
    .ENCLKOS3 (1'b0), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Feedback left open: the loop can never lock
  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (5), .CLKOP_DIV (3), .FEEDBK_PATH ("CLKOP")
  ) u_open (
    .CLKI (reference), .CLKFB (1'b0), .RST (1'b0),
    .CLKOP (open_op), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (open_lock),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0),
    .ENCLKOS3 (1'b0), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Edge counters and last rising edge of each clock
  longint  reference_edges, timing_op_edges, timing_os_edges, cluster_edges, sdram_op_edges, sdram_os_edges;
  realtime reference_rise, timing_op_rise, timing_os_rise, cluster_rise, sdram_op_rise, sdram_os_rise;

  always @(posedge reference)  begin reference_edges++; reference_rise = $realtime; end
  always @(posedge timing_op)  begin timing_op_edges++; timing_op_rise = $realtime; end
  always @(posedge timing_os)  begin timing_os_edges++; timing_os_rise = $realtime; end
  always @(posedge cluster_op) begin cluster_edges++;   cluster_rise   = $realtime; end
  always @(posedge sdram_op)   begin sdram_op_edges++;  sdram_op_rise  = $realtime; end
  always @(posedge sdram_os)   begin sdram_os_edges++;  sdram_os_rise  = $realtime; end

  // Shortest high and low time of the timing CLKOP while locked
  real timing_min_pulse = 1.0e9;
  realtime timing_last_toggle = 0.0;
  always @(posedge timing_op or negedge timing_op) begin
    if (timing_lock && $realtime - timing_last_toggle < timing_min_pulse) timing_min_pulse = $realtime - timing_last_toggle;
    timing_last_toggle = $realtime;
  end

  task automatic test_pll();
    longint  start_reference, start_op, start_os, start_cluster, start_sdram_op, start_sdram_os;
    realtime stop_time;
    realtime offset;

    // Lock after the lock time (10 us by default)
    wait (timing_lock === 1'b1);
    check($realtime >= 10_000.0 && $realtime <= 10_100.0,
          $sformatf("timing PLL locked at %0.1f ns, expected 10 us after the second edge", $realtime));
    wait (cluster_lock === 1'b1 && sdram_lock === 1'b1);
    check(open_lock !== 1'b1, "PLL with open feedback locked");

    // Exact ratios over 40,000 reference cycles
    @(posedge reference);
    #1;
    start_reference = reference_edges;
    start_op        = timing_op_edges;
    start_os        = timing_os_edges;
    start_cluster   = cluster_edges;
    start_sdram_op  = sdram_op_edges;
    start_sdram_os  = sdram_os_edges;
    repeat (40_000) @(posedge reference);
    #1;
    check(reference_edges - start_reference == 40_000, "reference count");
    check(timing_op_edges - start_op == 200_000,
          $sformatf("timing CLKOP %0d edges for 40,000 reference edges", timing_op_edges - start_op));
    check(timing_os_edges - start_os == 40_000,
          $sformatf("timing CLKOS %0d edges", timing_os_edges - start_os));
    check(cluster_edges - start_cluster == 90_000,
          $sformatf("cluster CLKOP %0d edges, expected 90,000", cluster_edges - start_cluster));
    check(sdram_op_edges - start_sdram_op == 125_000,
          $sformatf("SDRAM CLKOP %0d edges, expected 125,000", sdram_op_edges - start_sdram_op));
    check(sdram_os_edges - start_sdram_os == 125_000,
          $sformatf("SDRAM CLKOS %0d edges, expected 125,000", sdram_os_edges - start_sdram_os));

    // Phases: CLKOP on the reference edge, capture clock 7/8 of a VCO cycle late
    @(posedge reference);
    #0.001;
    check(near(timing_op_rise, reference_rise, 1.0e-4), "timing CLKOP rises with CLKI");
    check(near(timing_os_rise, reference_rise, 1.0e-4), "timing CLKOS at zero phase rises with CLKI");
    @(posedge sdram_os);
    offset = $realtime - sdram_op_rise;
    check(near(offset, 1.4, 0.01), $sformatf("capture clock %0.4f ns after CLKOP, expected 1.4", offset));

    // Dynamic phase: four delaying steps and two advancing steps
    repeat (4) begin
      @(posedge sdram_op) phase_step = 1'b1;
      @(posedge sdram_op) phase_step = 1'b0;
      repeat (4) @(posedge sdram_op);
    end
    phase_dir = 1'b1;
    repeat (2) begin
      @(posedge sdram_op) phase_step = 1'b1;
      @(posedge sdram_op) phase_step = 1'b0;
      repeat (4) @(posedge sdram_op);
    end
    repeat (4) @(posedge sdram_op);
    @(posedge sdram_os);
    offset = $realtime - sdram_op_rise;
    check(near(offset, 1.8, 0.01), $sformatf("capture clock %0.4f ns after two net steps, expected 1.8", offset));
    check(sdram_lock === 1'b1, "phase steps dropped lock");

    // 100 ppm of drift keeps lock, a 5 % jump loses it
    reference_period = 25.0 * (1.0 - 63.0e-6);
    repeat (2_000) @(posedge reference);
    check(timing_lock === 1'b1 && cluster_lock === 1'b1, "100 ppm step lost lock");
    check(timing_min_pulse > 2.49, $sformatf("timing CLKOP pulse of %0.4f ns while locked", timing_min_pulse));
    reference_period = 25.0 * 1.05;
    repeat (2) @(posedge reference);
    #1;
    check(timing_lock === 1'b0, "5 % jump kept lock");
    wait (timing_lock === 1'b1);
    @(posedge reference);
    #1;
    start_op = timing_op_edges;
    repeat (1_000) @(posedge reference);
    #1;
    check(timing_op_edges - start_op == 5_000, "ratio after relock at the new frequency");
    reference_period = 25.0;

    // Reference stops: lock drops within three periods, outputs keep running
    wait (timing_lock === 1'b1);
    @(posedge reference);
    reference_on = 1'b0;
    stop_time = $realtime;
    #80;
    check(timing_lock === 1'b0, "timing PLL held lock 80 ns after the reference stopped");
    #700;
    check(cluster_lock === 1'b0 && sdram_lock === 1'b0, "osc PLLs held lock 780 ns after the reference stopped");
    start_op = timing_op_edges;
    #1000;
    check(timing_op_edges - start_op >= 195 && timing_op_edges - start_op <= 205,
          $sformatf("free-running VCO gave %0d edges in 1 us", timing_op_edges - start_op));
    reference_on = 1'b1;
    wait (timing_lock === 1'b1);
    check($realtime - stop_time >= 11_000.0, "relock faster than the lock time");

    // Reset with PLLRST_ENA: outputs stop low and lock restarts
    timing_reset = 1'b1;
    #100;
    start_op = timing_op_edges;
    #200;
    check(timing_op_edges == start_op && timing_op === 1'b0 && timing_lock === 1'b0, "outputs ran during reset");
    timing_reset = 1'b0;
    stop_time = $realtime;
    wait (timing_lock === 1'b1);
    check($realtime - stop_time >= 10_000.0 && $realtime - stop_time <= 10_200.0,
          $sformatf("lock %0.1f ns after reset", $realtime - stop_time));
  endtask

  // ==========================================================================
  // Edge clock gate and divider
  // ==========================================================================

  logic eclk_stop = 1'b0;
  logic eclk;
  logic divider_reset = 1'b0, divider_align = 1'b0;
  logic word_clock;
  logic slow_clock;

  ECLKSYNCB u_eclk (.ECLKI (timing_op), .STOP (eclk_stop), .ECLKO (eclk));
  CLKDIVF #(.DIV ("2.0")) u_div (.CLKI (eclk), .RST (divider_reset), .ALIGNWD (divider_align), .CDIVX (word_clock));
  CLKDIVF #(.DIV ("3.5")) u_div35 (.CLKI (eclk), .RST (divider_reset), .ALIGNWD (1'b0), .CDIVX (slow_clock));

  longint  eclk_edges, word_edges, slow_edges;
  realtime eclk_last_toggle, eclk_shortest = 1.0e9;
  always @(posedge eclk)       eclk_edges++;
  always @(posedge word_clock) word_edges++;
  always @(posedge slow_clock) slow_edges++;
  always @(posedge eclk or negedge eclk) begin
    if ($realtime - eclk_last_toggle < eclk_shortest) eclk_shortest = $realtime - eclk_last_toggle;
    eclk_last_toggle = $realtime;
  end

  task automatic test_edge_clock();
    longint  start_eclk, start_word, start_slow;
    realtime word_rise, eclk_rise;

    wait (timing_lock === 1'b1);
    @(posedge slow_clock);
    @(posedge word_clock);
    #0.1;
    start_eclk = eclk_edges;
    start_word = word_edges;
    start_slow = slow_edges;
    repeat (700) @(posedge eclk);
    #0.1;
    check(word_edges - start_word == 350, $sformatf("CLKDIVF 2.0 gave %0d edges for 700", word_edges - start_word));
    check(slow_edges - start_slow == 200, $sformatf("CLKDIVF 3.5 gave %0d edges for 700", slow_edges - start_slow));

    // Stop: the gate closes on a falling edge and leaves no runt pulse
    eclk_shortest = 1.0e9;
    @(posedge timing_op) #0.3 eclk_stop = 1'b1;
    repeat (3) @(negedge timing_op);
    #0.1;
    start_eclk = eclk_edges;
    repeat (10) @(posedge timing_op);
    check(eclk_edges == start_eclk && eclk === 1'b0, "ECLKSYNCB did not stop low");

    // Divider reset while the edge clock is stopped is clean
    divider_reset = 1'b1;
    #20 divider_reset = 1'b0;
    #20 eclk_stop = 1'b0;
    repeat (10) @(posedge eclk);
    check(eclk_shortest > 2.49, $sformatf("edge clock pulse of %0.3f ns around stop and start", eclk_shortest));
    check(u_div.hazards == 0, "divider hazard reported for a release while stopped");

    // Release while the clock runs, just after an edge, is reported
    @(posedge eclk) divider_reset = 1'b1;
    #10;
    @(posedge eclk) #0.2 divider_reset = 1'b0;
    #10;
    check(u_div.hazards == 1, $sformatf("divider hazards %0d for a release 0.2 ns after an edge", u_div.hazards));

    // ALIGNWD holds the divided clock for one extra edge clock cycle
    repeat (4) @(posedge word_clock);
    @(posedge word_clock) word_rise = $realtime;
    #1 divider_align = 1'b1;
    @(posedge word_clock);
    divider_align = 1'b0;
    check(near($realtime - word_rise, 15.0, 0.01),
          $sformatf("word clock period %0.3f ns across ALIGNWD, expected 15", $realtime - word_rise));
  endtask

  // ==========================================================================
  // Input delay and gearbox
  // ==========================================================================

  logic serial = 1'b0;
  logic delay_loadn = 1'b1, delay_move = 1'b0, delay_direction = 1'b0;
  logic delayed, delay_flag;
  logic gear_reset = 1'b1, gear_align = 1'b0;
  logic [3:0] gear;

  DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (10)) u_delay (
    .A (serial), .LOADN (delay_loadn), .MOVE (delay_move), .DIRECTION (delay_direction),
    .Z (delayed), .CFLAG (delay_flag)
  );

  IDDRX2F u_gear (
    .D (delayed), .SCLK (word_clock), .ECLK (eclk), .RST (gear_reset), .ALIGNWD (gear_align),
    .Q3 (gear[3]), .Q2 (gear[2]), .Q1 (gear[1]), .Q0 (gear[0])
  );

  realtime serial_change, delayed_change;
  always @(posedge serial or negedge serial)   serial_change  = $realtime;
  always @(posedge delayed or negedge delayed) delayed_change = $realtime;

  task automatic move_tap(input logic direction);
    delay_direction = direction;
    #2 delay_move = 1'b1;
    #2 delay_move = 1'b0;
  endtask

  // Serial source: one bit for every edge of the edge clock, at a chosen
  // offset after it, from a 32-bit pattern sent LSB first
  logic [31:0] pattern = 32'hF0C3_5A69;
  bit          serial_on = 1'b0;
  real         serial_offset = 1.25;
  integer      serial_index = 0;

  initial forever begin
    @(posedge timing_op or negedge timing_op);
    if (serial_on) begin
      #(serial_offset);
      serial = pattern[serial_index % 32];
      serial_index++;
    end
  end

  // Gearbox output as a bit stream, Q0 first
  logic [63:0] received;
  always @(posedge word_clock) received = {gear[3], gear[2], gear[1], gear[0], received[63:4]};

  // Rotation of the pattern found in the newest 32 bits, or -1
  function automatic integer pattern_offset(input logic [63:0] bits);
    logic [63:0] rotated;
    for (int shift = 0; shift < 32; shift++) begin
      rotated = {pattern, pattern} >> shift;
      if (bits[63:32] == rotated[31:0]) return shift;
    end
    return -1;
  endfunction

  function automatic bit pattern_found(input logic [63:0] bits);
    return pattern_offset(bits) >= 0;
  endfunction

  task automatic test_input();
    integer  errors;
    integer  uncertain_before;
    integer      offset_before;
    integer      offset_after;

    // Delay of taps times 25 ps, steps and range flags
    #5 serial = 1'b1;
    #5;
    check(near(delayed_change - serial_change, 0.250, 1.0e-4),
          $sformatf("delay %0.4f ns at 10 taps", delayed_change - serial_change));
    repeat (5) move_tap(1'b0);
    serial = 1'b0;
    #5;
    check(near(delayed_change - serial_change, 0.375, 1.0e-4), "delay after five steps up");
    delay_direction = 1'b0;
    #1;
    check(delay_flag === 1'b0, "CFLAG at 15 taps");
    repeat (120) move_tap(1'b0);
    check(delay_flag === 1'b1 && u_delay.tap == 127, $sformatf("CFLAG and tap %0d at the top", u_delay.tap));
    delay_direction = 1'b1;
    #1;
    check(delay_flag === 1'b0, "CFLAG at the top while moving down");
    delay_loadn = 1'b0;
    #2 delay_loadn = 1'b1;
    check(u_delay.tap == 10, "LOADN reload");
    repeat (12) move_tap(1'b1);
    check(delay_flag === 1'b1 && u_delay.tap == 0, "CFLAG at zero taps");

    // Clean sampling: data edges 1.25 ns from every sampling edge
    gear_reset = 1'b0;
    serial_on  = 1'b1;
    uncertain_before = u_gear.uncertain;
    repeat (40) @(posedge word_clock);
    errors = 0;
    repeat (200) begin
      @(posedge word_clock);
      #0.5;
      if (!pattern_found(received)) errors++;
    end
    check(errors == 0, $sformatf("%0d bad words with data 1.25 ns from the sampling edges", errors));
    check(u_gear.uncertain == uncertain_before, "random samples with a clean eye");

    // ALIGNWD moves the word boundary two bits back; 22 words move it on by
    // 88 bits, 24 modulo the pattern
    offset_before = pattern_offset(received);
    @(posedge word_clock) #1 gear_align = 1'b1;
    @(posedge word_clock) #1 gear_align = 1'b0;
    repeat (20) @(posedge word_clock);
    #0.5;
    offset_after = pattern_offset(received);
    check(offset_after >= 0 && (offset_after - offset_before + 64) % 32 == 22,
          $sformatf("stream offset %0d before and %0d after ALIGNWD", offset_before, offset_after));

    // Data edges 0.1 ns after the sampling edges give random samples
    serial_on = 1'b0;
    #10;
    serial_offset = 0.1;
    serial_on = 1'b1;
    uncertain_before = u_gear.uncertain;
    repeat (200) @(posedge word_clock);
    check(u_gear.uncertain - uncertain_before > 100, $sformatf("only %0d random samples at 0.1 ns",
          u_gear.uncertain - uncertain_before));

    // Five taps move the same edges to 0.225 ns, clear of the window
    repeat (5) move_tap(1'b0);
    uncertain_before = u_gear.uncertain;
    repeat (200) @(posedge word_clock);
    check(u_gear.uncertain == uncertain_before, "random samples 0.225 ns from the sampling edge");
    serial_on = 1'b0;
  endtask

  // ==========================================================================
  // Output register, clock enable and clock select
  // ==========================================================================

  logic out_clock, out_data;
  logic data_bit = 1'b0;
  logic [15:0] data_sent = 16'hB38E;
  bit     sending = 1'b0;
  integer send_index = 15;

  // Data register on the output clock, as the command register drives it
  always @(posedge timing_os) begin
    if (sending && send_index >= 0) begin
      data_bit   <= data_sent[send_index];
      send_index <= send_index - 1;
    end else begin
      data_bit <= 1'b0;
    end
  end

  ODDRX1F u_ref (.SCLK (timing_os), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (out_clock));
  ODDRX1F u_cmd (.SCLK (timing_os), .RST (1'b0), .D0 (data_bit), .D1 (data_bit), .Q (out_data));

  logic gate_enable = 1'b1, gated;
  DCCA u_gate (.CLKI (timing_os), .CE (gate_enable), .CLKO (gated));

  integer gated_rises = 0;
  always @(posedge gated) gated_rises++;

  logic select = 1'b0, mux_out, glitchless_out;
  logic dead = 1'b0;
  DCSC #(.DCSMODE ("POS")) u_mux (
    .CLK0 (timing_os), .CLK1 (reference), .SEL1 (select), .SEL0 (select), .MODESEL (1'b1), .DCSOUT (mux_out)
  );
  DCSC #(.DCSMODE ("POS")) u_glitchless (
    .CLK0 (dead), .CLK1 (timing_os), .SEL1 (select), .SEL0 (select), .MODESEL (1'b0), .DCSOUT (glitchless_out)
  );

  task automatic test_output();
    logic [15:0] seen;
    integer      gated_edges;

    wait (timing_lock === 1'b1);

    // D0 = 1, D1 = 0 forwards the clock in phase
    @(posedge timing_os);
    #0.001;
    check(out_clock === 1'b1, "forwarded clock high after the rising edge");
    @(negedge timing_os);
    #0.001;
    check(out_clock === 1'b0, "forwarded clock low after the falling edge");

    // A bit set in one cycle is on the pad through the next
    seen = '0;
    @(negedge timing_os);
    send_index = 15;
    sending    = 1'b1;
    @(posedge timing_os);
    repeat (16) begin
      @(posedge timing_os);
      #1 seen = {seen[14:0], out_data};
    end
    sending = 1'b0;
    check(seen == data_sent, $sformatf("output register sent %h, expected %h", seen, data_sent));

    // Clock enable: no pulse while CE is low, whole pulses around it
    @(posedge timing_os) #3 gate_enable = 1'b0;
    #1;
    check(gated === 1'b1, "DCCA cut a pulse");
    gated_edges = gated_rises;
    #200;
    check(gated_rises == gated_edges, "DCCA passed a pulse while disabled");
    gate_enable = 1'b1;

    // Multiplexer mode follows the select at once
    select = 1'b1;
    #0.001;
    check(mux_out === reference, "DCSC multiplexer did not follow SEL");

    // Glitchless mode waits for an edge of the outgoing clock, so a dead
    // outgoing clock blocks the switch
    repeat (10) @(posedge timing_os);
    check(glitchless_out === 1'b0, "glitchless DCSC left a dead clock without its edge");
    select = 1'b0;
    #100;
    dead = 1'b1;
    #1 dead = 1'b0;
    select = 1'b1;
    #1 dead = 1'b1;
    #1 dead = 1'b0;
    repeat (4) @(posedge timing_os);
    #0.001;
    check(glitchless_out === timing_os, "glitchless DCSC did not switch after the outgoing edge");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    test_pll();
    test_edge_clock();
    test_input();
    test_output();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "primitive models failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
