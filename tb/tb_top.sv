// ============================================================================
// tb_top.sv : pin-level testbench of the readout board
// ============================================================================

module tb_top;

  import wf_pkg::*;
  import tb_link_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  // ==========================================================================
  // Register map used here
  // ==========================================================================

  localparam logic [15:0] RESET_REQUEST = 16'h0003;
  localparam logic [15:0] GOOD_TIME     = 16'h1001;
  localparam logic [15:0] CLOCK_STATUS  = 16'h1002;
  localparam logic [15:0] SWITCHES      = 16'h1003;
  localparam logic [15:0] SYNC_BOUNDARY = 16'h2002;
  localparam logic [15:0] SYNC_DELAY    = 16'h2003;
  localparam logic [15:0] TIME_LOW      = 16'h2000;
  localparam logic [15:0] WINDOW        = 16'h5400;
  localparam logic [15:0] MARKER_PERIOD = 16'h5500;

  localparam logic [6:0] SLICE_SHIFT   = 7'h00;
  localparam logic [6:0] L_MAX         = 7'h01;
  localparam logic [6:0] D_RX          = 7'h02;
  localparam logic [6:0] TABLE_ADDR    = 7'h08;
  localparam logic [6:0] TABLE_DATA    = 7'h09;
  localparam logic [6:0] WINDOW_ERRORS = 7'h15;

  localparam logic [7:0] RX_CONTROL = 8'h00;
  localparam logic [7:0] RX_DROPPED = 8'h09;

  function automatic logic [15:0] engine_address(input int sensor, input logic [6:0] offset);
    return 16'h5000 | 16'(sensor * 'h80) | 16'(offset);
  endfunction

  function automatic logic [15:0] receiver_address(input int sensor, input logic [7:0] offset);
    return ((sensor < 4) ? 16'h3000 : 16'h4000) | 16'((sensor % 4) * 'h100) | 16'(offset);
  endfunction

  // Framer status codes
  localparam logic [5:0] EVENT_CLUSTER_RESET = 6'h01;
  localparam logic [5:0] EVENT_LINK_DOWN     = 6'h03;

  // Control unit status codes
  localparam logic [5:0] EVENT_EPOCH  = 6'h20;
  localparam logic [5:0] EVENT_SYNC   = 6'h21;
  localparam logic [5:0] EVENT_OPENED = 6'h22;
  localparam logic [5:0] EVENT_CLOSED = 6'h23;

  // The sensor counter equals board time with this command path delay: the
  // ODDRX1F model puts a bit on the pad one tick after the command register
  localparam int PATH_DELAY = 1;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checks_passed = 0;
  int checks_failed = 0;
  int messages      = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (messages < 200) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, what);
      messages++;
    end
  endfunction

  function automatic void note(input string what);
    $display("note at %0.3f us: %s", $realtime / 1000.0, what);
  endfunction

  // ==========================================================================
  // Board
  // ==========================================================================

  wire        osc_clk, ref_clk, ts_sync;
  wire [15:0] link;
  wire [7:0]  sensor_ref, sensor_cmd;
  wire        sdram_clk, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        ft_clk;
  wire [31:0] ft_data;
  wire [3:0]  ft_be;
  wire        ft_txe_n, ft_rxf_n, ft_wakeup_n;
  wire        ft_wr_n, ft_rd_n, ft_oe_n, ft_siwu_n, ft_rst_n, ft_gpio0;
  wire [3:0]  led;
  tri1        i2c_scl, i2c_sda;

  wainfleet_top dut (
    .osc_clk     (osc_clk),
    .ref_clk     (ref_clk),
    .ts_sync     (ts_sync),
    .link        (link),
    .sensor_ref  (sensor_ref),
    .sensor_cmd  (sensor_cmd),
    .sdram_clk   (sdram_clk),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .ft_clk      (ft_clk),
    .ft_data     (ft_data),
    .ft_be       (ft_be),
    .ft_txe_n    (ft_txe_n),
    .ft_rxf_n    (ft_rxf_n),
    .ft_wakeup_n (ft_wakeup_n),
    .ft_wr_n     (ft_wr_n),
    .ft_rd_n     (ft_rd_n),
    .ft_oe_n     (ft_oe_n),
    .ft_siwu_n   (ft_siwu_n),
    .ft_rst_n    (ft_rst_n),
    .ft_gpio0    (ft_gpio0),
    .led         (led),
    .i2c_scl     (i2c_scl),
    .i2c_sda     (i2c_sda)
  );

  clock_source #(.FREQUENCY_MHZ (40.0)) u_osc (.clock (osc_clk));

  timing_system u_timing (.ref_clk (ref_clk), .ts_sync (ts_sync));

  real lane_delay [8][2];
  bit  link_dead [8];
  int  corrupt_total [8];

  for (genvar s = 0; s < 8; s++) begin : g_sensor
    sensor_model #(.SENSOR (s)) u_sensor (
      .sensor_ref    (sensor_ref[s]),
      .sensor_cmd    (sensor_cmd[s]),
      .lane          (link[2*s +: 2]),
      .lane_delay_0  (lane_delay[s][0]),
      .lane_delay_1  (lane_delay[s][1]),
      .dead          (link_dead[s]),
      .corrupt_total (corrupt_total[s])
    );
  end

  int sdram_errors;
  int bridge_errors;

  // Part figures and read round trip of the board (External Interface
  // Timing, section 2.6), so read data reaches the capture registers in the
  // window that the budgets give
  sdram_model #(
    .T_AC      (5.4),
    .T_OH      (1.8),
    .BOARD_MIN (4.371),
    .BOARD_MAX (7.049)
  ) u_sdram (
    .clk    (sdram_clk),
    .cs_n   (sdram_cs_n),
    .ras_n  (sdram_ras_n),
    .cas_n  (sdram_cas_n),
    .we_n   (sdram_we_n),
    .ba     (sdram_ba),
    .a      (sdram_a),
    .dqm    (sdram_dqm),
    .dq     (sdram_dq),
    .errors (sdram_errors)
  );

  ft601_host u_bridge (
    .clk_enable  (1'b1),
    .ft_clk      (ft_clk),
    .ft_data     (ft_data),
    .ft_be       (ft_be),
    .ft_txe_n    (ft_txe_n),
    .ft_rxf_n    (ft_rxf_n),
    .ft_wakeup_n (ft_wakeup_n),
    .ft_wr_n     (ft_wr_n),
    .ft_rd_n     (ft_rd_n),
    .ft_oe_n     (ft_oe_n),
    .ft_siwu_n   (ft_siwu_n),
    .ft_rst_n    (ft_rst_n),
    .ft_gpio0    (ft_gpio0),
    .errors      (bridge_errors)
  );

  // ==========================================================================
  // Stimulus file
  // ==========================================================================

  typedef struct {
    int     sensor;
    longint tick;
    logic [47:0] word;
  } send_t;

  typedef enum int {EVENT_SEND_SYNC, EVENT_REF_OFF, EVENT_REF_ON, EVENT_LINK_OFF, EVENT_LINK_ON,
                    EVENT_MASK, EVENT_END} event_kind_t;

  typedef struct {
    longint      tick;
    event_kind_t kind;
    int          sensor;
    int          value;
  } event_t;

  typedef struct {
    bit walk;
    int sensor;
    int tot;
    int value;
  } table_t;

  string    stim_name;
  string    setting_lines [$];
  table_t   tables [$];
  send_t    sends [8][$];
  event_t   events [$];
  int       window_fine = 64;
  int       latency_fine = 4096;
  int       receiver_fine = 164;
  int       slice_shift = 11;
  longint   good_ticks = 2000;
  longint   end_tick = -1;
  longint   sends_total = 0;

  function automatic void add_event(input longint tick, input event_kind_t kind, input int sensor, input int value);
    event_t entry;
    entry.tick   = tick;
    entry.kind   = kind;
    entry.sensor = sensor;
    entry.value  = value;
    events.push_back(entry);
  endfunction

  task automatic read_stimulus();
    int     file;
    string  line;
    string  word;
    int     fields;
    longint a, b, c, d, e, f, g;
    int     number = 0;

    file = $fopen(stim_name, "r");
    if (file == 0) $fatal(1, "cannot open stimulus %s", stim_name);
    while ($fgets(line, file) > 0) begin
      number++;
      word = "";
      fields = $sscanf(line, "%s", word);
      if (fields < 1) continue;
      if (word.substr(0, 0) == "#") begin
        if ($sscanf(line, "# reference good time %d ticks", a) == 1) good_ticks = a;
        continue;
      end
      if (word == "set") begin
        string name;
        if ($sscanf(line, "set %s %d", name, a) != 2) $fatal(1, "%s:%0d: bad set line", stim_name, number);
        case (name)
          "W":           window_fine   = int'(a);
          "L_MAX":       latency_fine  = int'(a);
          "D_RX":        receiver_fine = int'(a);
          "SLICE_SHIFT": slice_shift   = int'(a);
          default:       $fatal(1, "%s:%0d: unknown setting %s", stim_name, number, name);
        endcase
        setting_lines.push_back(line);
      end else if (word == "table") begin
        string  kind;
        table_t entry;
        if ($sscanf(line, "table %s %d %d %d", kind, a, b, c) != 4) $fatal(1, "%s:%0d: bad table line", stim_name, number);
        entry.walk   = (kind == "walk");
        entry.sensor = int'(a);
        entry.tot    = int'(b);
        entry.value  = int'(c);
        if (kind != "walk" && kind != "charge") $fatal(1, "%s:%0d: unknown table %s", stim_name, number, kind);
        tables.push_back(entry);
        setting_lines.push_back(line);
      end else if (word == "send") begin
        send_t entry;
        if ($sscanf(line, "send %d %d %d %d %d %d %d", a, b, c, d, e, f, g) != 7) begin
          $fatal(1, "%s:%0d: bad send line", stim_name, number);
        end
        if (a < 0 || a > 7) $fatal(1, "%s:%0d: sensor %0d out of range", stim_name, number, a);
        entry.sensor = int'(a);
        entry.tick   = b;
        entry.word   = {2'b00, 8'(c), 8'(d), 16'(e), 4'(f), 10'(g)};
        sends[a].push_back(entry);
        sends_total++;
      end else if (word == "sync") begin
        void'($sscanf(line, "sync %d", a));
        add_event(a, EVENT_SEND_SYNC, 0, 0);
      end else if (word == "refloss") begin
        void'($sscanf(line, "refloss %d %d", a, b));
        add_event(a, EVENT_REF_OFF, 0, 0);
        add_event(b, EVENT_REF_ON, 0, 0);
      end else if (word == "linkdown") begin
        void'($sscanf(line, "linkdown %d %d %d", a, b, c));
        add_event(b, EVENT_LINK_OFF, int'(a), 0);
        add_event(c, EVENT_LINK_ON, int'(a), 0);
      end else if (word == "mask") begin
        void'($sscanf(line, "mask %d %d %d", a, b, c));
        add_event(b, EVENT_MASK, int'(a), int'(c));
      end else if (word == "end") begin
        void'($sscanf(line, "end %d", a));
        end_tick = a;
        add_event(a, EVENT_END, 0, 0);
      end else begin
        $fatal(1, "%s:%0d: unknown line %s", stim_name, number, word);
      end
    end
    $fclose(file);
    if (end_tick < 0) $fatal(1, "%s: no end line", stim_name);
    events.sort() with (item.tick);
    note($sformatf("stimulus %s: %0d sends, %0d events, end tick %0d", stim_name, sends_total, events.size(), end_tick));
  endtask

  // ==========================================================================
  // Register access through the bridge model
  // ==========================================================================

  int register_refusals = 0;

  // A domain in reset refuses with status 1, which is retried
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_bridge.write_reg(address, data, status);
      if (status == 2'd0) return;
      if (status != 2'd1) break;
      register_refusals++;
      #1us;
    end
    check(1'b0, $sformatf("write of %h to %h not accepted, status %0d", data, address, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_bridge.read_reg(address, data, status);
      if (status == 2'd0) return;
      if (status != 2'd1) break;
      register_refusals++;
      #1us;
    end
    check(1'b0, $sformatf("read of %h not accepted, status %0d", address, status));
    data = 'x;
  endtask

  // ==========================================================================
  // Board time and run offset
  // ==========================================================================

  // Stimulus tick t is driven at board time t + offset. The offset is a
  // multiple of the slice length, so every stimulus window stays a window.
  longint offset = -1;

  function automatic longint board_time();
    return longint'(dut.board_time);
  endfunction

  task automatic wait_board(input longint tick);
    while (longint'(dut.board_time) < tick) @(dut.board_time);
  endtask

  // ==========================================================================
  // Sensor counters against board time
  // ==========================================================================

  // At every falling edge of a sensor reference the sensor counter must
  // equal bits 15:0 of board time once its sync has taken effect
  bit     aligned      [8];
  longint misaligned   [8];
  int     syncs_seen   [8];

  for (genvar s = 0; s < 8; s++) begin : g_align
    always @(negedge sensor_ref[s]) begin
      bit now_aligned;
      now_aligned = (g_sensor[s].u_sensor.counter == dut.board_time[15:0]);
      if (g_sensor[s].u_sensor.syncs != syncs_seen[s]) begin
        syncs_seen[s] = g_sensor[s].u_sensor.syncs;
        check(now_aligned, $sformatf("sensor %0d counter %h after its sync at board time %0d", s,
              g_sensor[s].u_sensor.counter, dut.board_time));
      end
      if (aligned[s] && !now_aligned) misaligned[s]++;
      aligned[s] = now_aligned;
    end
  end

  // ==========================================================================
  // Windows in which a hit may be lost
  // ==========================================================================

  typedef struct {
    int     sensor;
    longint first;
    longint last;
    string  cause;
  } span_t;

  span_t loss_spans [$];

  function automatic void allow_loss(input int sensor, input longint first, input longint last, input string cause);
    span_t span;
    span.sensor = sensor;
    span.first  = first;
    span.last   = last;
    span.cause  = cause;
    loss_spans.push_back(span);
  endfunction

  function automatic bit loss_allowed(input int sensor, input longint tick, output string cause);
    foreach (loss_spans[i]) begin
      if (loss_spans[i].sensor == sensor && tick >= loss_spans[i].first && tick <= loss_spans[i].last) begin
        cause = loss_spans[i].cause;
        return 1'b1;
      end
    end
    cause = "";
    return 1'b0;
  endfunction

  // Link training: a word sent while its link is not trained may be lost
  longint untrained_since [8];

  for (genvar s = 0; s < 8; s++) begin : g_trained
    initial untrained_since[s] = 0;
    always @(posedge dut.link_trained[s] or negedge dut.link_trained[s]) begin
      if (!dut.link_trained[s]) begin
        untrained_since[s] = board_time();
      end else begin
        allow_loss(s, untrained_since[s] - 8, board_time() + 8, "link not trained");
        if (tap_open) note($sformatf("link %0d trained again after %0d ticks", s, board_time() - untrained_since[s]));
        untrained_since[s] = -1;
      end
    end
  end

  // Reference-lost intervals as the engines receive them
  typedef struct {
    int     sensor;
    longint first;
    longint last;
  } interval_t;

  interval_t intervals [$];
  longint    interval_seen_start [8];
  longint    interval_seen_end   [8];
  int        interval_index      [8];

  function automatic void take_interval(input int sensor, input longint first, input longint last);
    interval_t entry;
    if (interval_index[sensor] >= 0 && intervals[interval_index[sensor]].first == first) begin
      intervals[interval_index[sensor]].last = last;
    end else begin
      entry.sensor = sensor;
      entry.first  = first;
      entry.last   = last;
      intervals.push_back(entry);
      interval_index[sensor] = intervals.size() - 1;
    end
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_lost
    initial begin
      interval_seen_start[s] = 64'hFFFF_FFFF_FFFF;
      interval_seen_end[s]   = 64'hFFFF_FFFF_FFFF;
      interval_index[s]      = -1;
    end
    always @(posedge dut.clk_cluster) begin
      if (longint'(dut.lost_start[s][0]) != interval_seen_start[s] || longint'(dut.lost_end[s][0]) != interval_seen_end[s]) begin
        interval_seen_start[s] = longint'(dut.lost_start[s][0]);
        interval_seen_end[s]   = longint'(dut.lost_end[s][0]);
        if (interval_seen_start[s] != 64'hFFFF_FFFF_FFFF) take_interval(s, interval_seen_start[s], interval_seen_end[s]);
      end
    end
  end

  // ==========================================================================
  // Hit tap at the write side of every receiver FIFO
  // ==========================================================================

  // The FIFO entry holds column, row, ToT, the 52-bit hit time and the 16-bit
  // difference of the arrival stamp from the extended coarse time
  typedef struct {
    int          sensor;
    logic [7:0]  column;
    logic [7:0]  row;
    logic [9:0]  tot;
    logic [51:0] time_fine;
    longint      arrival;
  } tapped_t;

  tapped_t tapped [$];
  longint  fifo_drops [8];
  int      fifo_peak [8];
  longint  lost_words [8];
  longint  allowed_losses [8];
  longint  latency_histogram [32];
  bit      tap_open = 1'b0;

  function automatic tapped_t unpack_entry(input int sensor, input logic [93:0] entry);
    tapped_t hit;
    logic [15:0] difference;
    longint      extended;
    hit.sensor    = sensor;
    hit.column    = entry[93:86];
    hit.row       = entry[85:78];
    hit.tot       = entry[77:68];
    hit.time_fine = entry[67:16];
    difference    = entry[15:0];
    extended      = longint'(entry[67:20]);
    // A sensor up to 64 ticks ahead gives a difference near 2^16
    hit.arrival   = (difference >= 16'hFFC0) ? extended + longint'(difference) - 65536
                                             : extended + longint'(difference);
    return hit;
  endfunction

  // Expected extended coarse time: the latest tick with the sent coarse
  // value that is not after the send tick
  function automatic longint expected_extended(input longint send_tick, input logic [15:0] coarse);
    return send_tick - longint'(16'(send_tick[15:0] - coarse));
  endfunction

  function automatic void word_lost(input int sensor, input sent_t entry);
    string cause;
    if (entry.corrupted || loss_allowed(sensor, entry.send_tick, cause)) begin
      allowed_losses[sensor]++;
      return;
    end
    lost_words[sensor]++;
    check(1'b0, $sformatf("sensor %0d: word sent at tick %0d (stimulus %0d) lost, %s", sensor, entry.send_tick,
                          entry.send_tick - offset, (entry.started < 0) ? "never sent" : "not received"));
  endfunction

  function automatic void check_stamp(input tapped_t hit, input longint send_tick);
    longint latency;
    latency = hit.arrival - send_tick;
    latency_histogram[(latency < 0) ? 0 : (latency > 31) ? 31 : latency]++;
    check(latency >= 2 && latency <= receiver_fine / 16,
          $sformatf("sensor %0d: arrival %0d is %0d ticks after the send tick %0d, limits 2 and %0d",
                    hit.sensor, hit.arrival, latency, send_tick, receiver_fine / 16));
    check(longint'(hit.time_fine[51:4]) == expected_extended(send_tick, hit.time_fine[19:4]),
          $sformatf("sensor %0d: extended coarse time %0d, expected %0d", hit.sensor, hit.time_fine[51:4],
                    expected_extended(send_tick, hit.time_fine[19:4])));
  endfunction

  function automatic bit same_word(input logic [47:0] word, input tapped_t hit);
    return word[45:38] == hit.column && word[37:30] == hit.row && word[9:0] == hit.tot &&
           word[29:14] == hit.time_fine[19:4] && word[13:10] == hit.time_fine[3:0];
  endfunction

  event words_loaded;
  event flush_words;
  int   flushed = 0;

  // Per sensor: words into the model, the tap and its match against the
  // words sent, in order
  for (genvar s = 0; s < 8; s++) begin : g_tap
    // Words are handed over 4,096 ticks ahead of their send tick
    always @(words_loaded) begin
      foreach (sends[s][i]) begin
        logic [47:0] word;
        word        = sends[s][i].word;
        word[29:14] = word[29:14] + 16'(offset);
        wait_board(sends[s][i].tick + offset - 4096);
        g_sensor[s].u_sensor.push_word(sends[s][i].tick + offset, word);
      end
    end

    function automatic void match_hit(input tapped_t hit);
      forever begin
        sent_t entry;
        if (g_sensor[s].u_sensor.sent.size() == 0) begin
          check(1'b0, $sformatf("sensor %0d: hit col %0d row %0d arrived but no word was sent", s, hit.column, hit.row));
          return;
        end
        entry = g_sensor[s].u_sensor.sent.pop_front();
        if (entry.started >= 0 && !entry.corrupted && same_word(entry.word, hit)) begin
          check_stamp(hit, entry.send_tick);
          return;
        end
        word_lost(s, entry);
      end
    endfunction

    always @(posedge dut.g_rx[s].u_rx.u_core.u_fifo.wr_clk) begin
      if (tap_open && int'(dut.g_rx[s].u_rx.u_core.u_fifo.wr_level) > fifo_peak[s])
        fifo_peak[s] = int'(dut.g_rx[s].u_rx.u_core.u_fifo.wr_level);
      if (tap_open && !dut.g_rx[s].u_rx.u_core.u_fifo.wr_rst && dut.g_rx[s].u_rx.u_core.u_fifo.wr_valid) begin
        if (dut.g_rx[s].u_rx.u_core.u_fifo.wr_ready) begin
          tapped_t hit;
          hit = unpack_entry(s, dut.g_rx[s].u_rx.u_core.u_fifo.wr_data);
          tapped.push_back(hit);
          match_hit(hit);
        end else begin
          string cause;
          fifo_drops[s]++;
          check(loss_allowed(s, board_time(), cause), $sformatf("sensor %0d: hit dropped at a full FIFO", s));
        end
      end
    end

    // Words never matched at the end are lost
    always @(flush_words) begin
      while (g_sensor[s].u_sensor.sent.size() > 0) word_lost(s, g_sensor[s].u_sensor.sent.pop_front());
      check(g_sensor[s].u_sensor.queue.size() == 0,
            $sformatf("sensor %0d: %0d words never sent", s, g_sensor[s].u_sensor.queue.size()));
      flushed++;
    end
  end

  // ==========================================================================
  // Packet stream between the ring and the bridge
  // ==========================================================================

  // Data packets are followed word by word. A packet cut short by a host
  // reset is dropped here and seen again whole.
  typedef struct {
    logic [31:0] w0, w1, w2;
  } record_words_t;

  int          packet_words_left = -1;
  logic [31:0] packet_header;
  logic [31:0] packet_body [$];
  int          last_sequence [4] = '{-1, -1, -1, -1};
  longint      last_digest   [4];
  bit          count_restart [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int          packets_taken = 0;
  int          sequence_restarts = 0;
  int          packets_repeated = 0;
  longint      cluster_records = 0;
  longint      status_records  = 0;
  longint      epoch_records   = 0;
  longint      marker_records  = 0;

  logic [47:0] marker_time = '0;
  bit          marker_seen = 1'b0;
  bit          marker_after_loss = 1'b0;
  longint      restart_markers [$];
  int          restart_markers_seen = 0;
  int          markers_unchecked = 0;
  longint      last_periodic = -1;
  longint      since_marker_all = 0;
  longint      since_marker_clusters = 0;
  longint      marker_period_ticks = 64000;
  int          marker_period = 0;
  longint      marker_period_changed = -1;
  int          packet_log = 0;
  record_words_t statuses [$];
  longint      status_times [$];
  longint      epochs_expected [$];
  longint      losses [$];
  longint      epochs_taken [$];
  longint      last_sync_count = -1;

  always @(posedge dut.clk_host or posedge dut.rst_host) begin
    if (dut.rst_host) begin
      packet_words_left = -1;
      packet_body.delete();
    end else if (dut.pkt_valid && dut.pkt_ready) begin
      if (packet_words_left < 0) begin
        if (packet_log != 0)
          $fdisplay(packet_log, "%0.1f %0d %0d", $realtime, dut.pkt_data[27:26], dut.pkt_data[25:16]);
        packet_header     = dut.pkt_data;
        packet_words_left = int'(dut.pkt_data[25:16]);
        packet_body.delete();
        check(dut.pkt_data[31:28] == 4'd1, $sformatf("packet header %h of type %0d", dut.pkt_data, dut.pkt_data[31:28]));
        check(packet_words_left % 3 == 0 && packet_words_left <= 510 && packet_words_left > 0,
              $sformatf("packet length %0d", packet_words_left));
        check(!dut.pkt_last, "pkt_last on a header");
      end else begin
        packet_body.push_back(dut.pkt_data);
        packet_words_left--;
        check(dut.pkt_last == (packet_words_left == 0), "pkt_last not on the last word of a packet");
        if (packet_words_left == 0) begin
          take_packet(packet_header, packet_body);
          packet_words_left = -1;
        end
      end
    end
  end

  // Every region counts again from 0 after an sdram reset. A packet that was
  // whole in the ring's host buffer may still leave first with the old count.
  always @(posedge dut.rst_sdram) begin
    foreach (count_restart[r]) count_restart[r] = (last_sequence[r] >= 0);
  end

  function automatic void take_packet(input logic [31:0] header, input logic [31:0] body [$]);
    int     region;
    int     sequence_number;
    longint packet_digest;
    region          = int'(header[27:26]);
    sequence_number = int'(header[15:0]);
    packet_digest   = longint'(header);
    foreach (body[i]) packet_digest = packet_digest * 31 + longint'(body[i]);

    // Resend after a host reset: same number, same words
    if (last_sequence[region] >= 0 && sequence_number == last_sequence[region] &&
        packet_digest == last_digest[region]) begin
      packets_repeated++;
      return;
    end

    if (count_restart[region] && sequence_number == 0) begin
      note($sformatf("region %0d count starts again at 0 after packet %0d", region, last_sequence[region]));
      count_restart[region] = 1'b0;
      sequence_restarts++;
      if (region == 0) marker_after_loss = 1'b1;
    end else begin
      check(last_sequence[region] < 0 || sequence_number == (last_sequence[region] + 1) % 65536,
            $sformatf("region %0d sequence %0d after %0d", region, sequence_number, last_sequence[region]));
    end
    last_sequence[region] = sequence_number;
    last_digest[region]   = packet_digest;
    packets_taken++;
    for (int i = 0; i + 2 < body.size(); i += 3) take_record(region, body[i], body[i + 1], body[i + 2]);
  endfunction

  function automatic void take_record(input int region, input logic [31:0] w0, w1, w2);
    case (w0[31:30])
      RECORD_CLUSTER: begin
        longint full;
        cluster_records++;
        since_marker_all++;
        since_marker_clusters++;
        check(region == 0, "cluster record outside region 0");
        check(marker_seen, "cluster record before any time marker");
        // Full time from the latest marker's bits 47:28 and the record's field
        full = longint'({marker_time[47:28], w2});
        check(full <= 16 * board_time() + 16 && full + 16 * 64'd1024 >= 16 * (offset - 64),
              $sformatf("record time %0d ticks outside the run at board time %0d", full / 16, board_time()));
      end
      RECORD_MARKER: begin
        logic [47:0] time_now;
        marker_records++;
        check(region == 0, "time marker outside region 0");
        time_now = {w0[15:0], w1};
        check(w0[24:16] == 0, $sformatf("marker bits 24:16 %h", w0[24:16]));
        // The marker that follows a cluster reset counts from the framer's
        // restart, so it must count exactly 0. The first marker after an
        // sdram reset may count records that the emptied ring lost.
        while (restart_markers.size() > 0 && restart_markers[0] < longint'(time_now)) void'(restart_markers.pop_front());
        if (w0[29:28] == 2'd0 && restart_markers.size() > 0 && restart_markers[0] == longint'(time_now)) begin
          void'(restart_markers.pop_front());
          restart_markers_seen++;
          check(w2 == 0, $sformatf("marker after a cluster reset counts %0d records", w2));
        end else if (marker_after_loss) begin
          markers_unchecked++;
          note($sformatf("marker after the sdram reset counts %0d records, %0d were seen", w2, since_marker_all));
        end else begin
          check(w2 == 32'(since_marker_all) || w2 == 32'(since_marker_clusters),
                $sformatf("marker counts %0d records, %0d were seen (%0d clusters)", w2, since_marker_all, since_marker_clusters));
        end
        marker_after_loss = 1'b0;
        if (w0[29:28] == 2'd0) begin
          check(longint'(time_now) <= board_time() + 1, "periodic marker time ahead of board time");
          // A gap that spans a change of MARKER_PERIOD is not checked
          if (last_periodic >= 0 && last_periodic >= marker_period_changed) begin
            check(longint'(time_now) >= last_periodic, "periodic marker time went back");
            check(longint'(time_now) - last_periodic <= marker_period_ticks + 64,
                  $sformatf("periodic markers %0d ticks apart", longint'(time_now) - last_periodic));
          end
          last_periodic = longint'(time_now);
        end else begin
          check(w0[29:28] == 2'd1, $sformatf("marker kind %0d", w0[29:28]));
          check(time_now[27:0] == 0, "record-base marker with low time bits set");
        end
        marker_time           = time_now;
        marker_seen           = 1'b1;
        since_marker_all      = 0;
        since_marker_clusters = 0;
      end
      RECORD_STATUS: begin
        record_words_t entry;
        status_records++;
        check(region == 1, "status record outside region 1");
        entry.w0 = w0;
        entry.w1 = w1;
        entry.w2 = w2;
        statuses.push_back(entry);
        status_times.push_back(board_time());
      end
      default: begin
        logic [47:0] epoch;
        epoch_records++;
        since_marker_all++;
        check(region == 0, "epoch record outside region 0");
        check(w0[29:16] == 0, "epoch record bits 29:16 set");
        epoch = {w0[15:0], w1};
        epochs_taken.push_back(longint'(epoch));
        check(last_sync_count < 0 || longint'(w2) > last_sync_count,
              $sformatf("epoch record sync count %0d after %0d", w2, last_sync_count));
        last_sync_count = longint'(w2);
      end
    endcase
  endfunction

  // The epoch is the board time of the ts cycle in which the sync pad rose
  always @(posedge ts_sync) epochs_expected.push_back(board_time());

  // Hold-buffer overflow of the merger is not predicted by the model
  longint merger_overflows = 0;

  always @(posedge dut.clk_cluster) begin
    if (!dut.rst_cluster && dut.merger_overflow) merger_overflows++;
  end

  // After a cluster reset the framer sends a status record and a periodic
  // marker before any cluster or epoch record
  bit  cluster_restarted = 1'b0;
  bit  restart_status    = 1'b0;
  bit  restart_marker    = 1'b0;
  int  cluster_restarts  = 0;

  always @(negedge dut.rst_cluster) begin
    if (tap_open) begin
      cluster_restarted = 1'b1;
      restart_status    = 1'b0;
      restart_marker    = 1'b0;
      cluster_restarts++;
    end
  end

  always @(posedge dut.clk_cluster) begin
    if (cluster_restarted && !dut.rst_cluster && dut.ring_valid && dut.ring_ready) begin
      case (dut.ring_record[95:94])
        RECORD_STATUS: restart_status = 1'b1;
        RECORD_MARKER: begin
          if (dut.ring_record[93:92] == 2'd0 && !restart_marker) begin
            restart_marker = 1'b1;
            restart_markers.push_back(longint'({dut.ring_record[79:64], dut.ring_record[63:32]}));
          end
        end
        default: begin
          check(restart_status && restart_marker,
                $sformatf("record of type %0d before the status record and marker after a cluster reset",
                          dut.ring_record[95:94]));
          cluster_restarted = 1'b0;
        end
      endcase
      if (restart_status && restart_marker) cluster_restarted = 1'b0;
    end
  end

  // Transfers along the record path, for the progress lines
  longint engine_records = 0;
  longint edge_beats     = 0;
  longint merged_records = 0;
  longint framed_records = 0;

  always @(posedge dut.clk_cluster) begin
    if (!dut.rst_cluster) begin
      engine_records += $countones(dut.record_valid & dut.record_ready);
      edge_beats     += $countones(dut.beat_valid & dut.beat_ready);
      merged_records += longint'(dut.merged_valid && dut.merged_ready);
      framed_records += longint'(dut.ring_valid && dut.ring_ready);
    end
  end

  // ==========================================================================
  // Outputs after reset
  // ==========================================================================

  // Every control output must be known once its domain has left reset;
  // this bites in a four-state simulator
  longint unknown_outputs = 0;

  always @(posedge dut.clk_host) begin
    if (!dut.rst_host && $isunknown({ft_wr_n, ft_rd_n, ft_oe_n, ft_siwu_n, ft_rst_n, ft_gpio0})) unknown_outputs++;
  end

  always @(posedge dut.clk_sdram) begin
    if (!dut.rst_sdram && $isunknown({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm})) begin
      unknown_outputs++;
    end
  end

  always @(posedge dut.clk_ts) begin
    if (!dut.rst_ts && $isunknown({sensor_ref, sensor_cmd})) unknown_outputs++;
  end

  always @(posedge dut.clk_osc) begin
    if (!dut.rst_osc && $isunknown(led)) unknown_outputs++;
  end

  // ==========================================================================
  // Resets of one domain, with a register access when each ends
  // ==========================================================================

  // Each domain is probed through a register with a known value after its
  // reset: SYNC_DELAY survives a ts reset, the others return to reset values
  string       domain_names  [6] = '{"ts", "word_left", "word_right", "cluster", "sdram", "host"};
  logic [15:0] domain_probes [6] = '{16'h2003, 16'h3000, 16'h4000, 16'h5400, 16'h6000, 16'h0002};
  logic [31:0] domain_values [6] = '{32'(PATH_DELAY), 32'h0, 32'h0, 32'd64, 32'h0, 32'h0};
  bit          domain_known  [6] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};

  logic domain_in_reset [6];
  logic domain_strobe   [6];

  assign domain_in_reset[0] = dut.rst_ts;
  assign domain_in_reset[1] = dut.rst_word_left;
  assign domain_in_reset[2] = dut.rst_word_right;
  assign domain_in_reset[3] = dut.rst_cluster;
  assign domain_in_reset[4] = dut.rst_sdram;
  assign domain_in_reset[5] = dut.rst_host;

  assign domain_strobe[0] = dut.reg_ts.stb;
  assign domain_strobe[1] = dut.reg_word_left.stb;
  assign domain_strobe[2] = dut.reg_word_right.stb;
  assign domain_strobe[3] = dut.reg_cluster.stb;
  assign domain_strobe[4] = dut.reg_sdram.stb;
  assign domain_strobe[5] = 1'b0;

  wire domain_clock [6];
  assign domain_clock[0] = dut.clk_ts;
  assign domain_clock[1] = dut.clk_word_left;
  assign domain_clock[2] = dut.clk_word_right;
  assign domain_clock[3] = dut.clk_cluster;
  assign domain_clock[4] = dut.clk_sdram;
  assign domain_clock[5] = dut.clk_host;

  // Domain cycles from the release of each reset to the first register
  // strobe after it, -1 before any
  int     first_strobe [6] = '{-1, -1, -1, -1, -1, -1};
  longint released_at  [6];
  bit     watching     [6];

  for (genvar d = 0; d < 6; d++) begin : g_domain
    int cycles = -1;
    always @(negedge domain_in_reset[d]) begin
      released_at[d] = board_time();
      cycles         = 0;
    end
    always @(posedge domain_clock[d]) begin
      if (cycles >= 0 && !domain_in_reset[d]) begin
        cycles++;
        if (domain_strobe[d] === 1'b1) begin
          if (watching[d] && first_strobe[d] < 0) first_strobe[d] = cycles;
          cycles = -1;
        end else if (cycles > 100_000) begin
          cycles = -1;
        end
      end
    end
  end

  longint reset_start [$];
  longint reset_end   [$];

  // Probe reads run back to back from the reset request until one is
  // answered. Each must be refused or return the expected value.
  task automatic reset_domain(input int d);
    logic [31:0] value;
    logic [1:0]  status;
    longint      asserted;
    int          refused;
    int          probes;

    write_register(RESET_REQUEST, 32'(1) << d);
    asserted        = board_time();
    first_strobe[d] = -1;
    watching[d]     = 1'b1;
    refused         = 0;
    probes          = 0;
    do begin
      u_bridge.read_reg(domain_probes[d], value, status);
      probes++;
      if (status == 2'd1) refused++;
      check(status == 2'd0 || status == 2'd1 || (d == 5 && status == 2'd2),
            $sformatf("probe of %s around its reset: status %0d", domain_names[d], status));
    end while (status != 2'd0 && probes < 1000);
    watching[d] = 1'b0;
    check(status == 2'd0, $sformatf("no probe of %s answered after its reset", domain_names[d]));
    if (domain_known[d]) begin
      check(value == domain_values[d], $sformatf("probe of %s after its reset read %h, expected %h",
                                                  domain_names[d], value, domain_values[d]));
    end
    if (d != 5) begin
      check(first_strobe[d] >= 1 && first_strobe[d] <= 64,
            $sformatf("first access to %s came %0d cycles after its reset", domain_names[d], first_strobe[d]));
    end
    note($sformatf("%s reset at board time %0d, released at %0d, %0d probes refused, first strobe in cycle %0d",
                   domain_names[d], asserted, released_at[d], refused, first_strobe[d]));

    // Registers that the reset returned to their defaults are set again.
    // Resets of the ts and host domains lose no data, so only the others get
    // a window left out of the comparison.
    if (d == 3) configure_cluster();
    if (d >= 1 && d <= 4) begin
      reset_start.push_back(asserted);
      reset_end.push_back(board_time());
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string  hits_name;
  string  windows_name;
  real    osc_ppm = 0.0;
  real    ref_ppm = 0.0;
  real    ref_ppm_late;
  bit     ref_drift = 1'b0;
  int     stall_on_us = 0;
  int     stall_off_us = 0;
  int     stall_first_us = 0;
  int     errors_per_sensor = 0;
  string  reset_list = "";
  int     seed = 1;
  real    timeout_us = 20_000.0;
  real    ready_us = 0.0;
  longint ready_tick;
  realtime start_wall;

  // Settings of the sensors. Each lane gets a bit phase, a whole number of
  // bits up to nine, and one lane of each sensor a skew of up to four
  // symbols. The phase is taken from a grid of phase_grid steps per bit
  // (0 for any phase) because every distinct phase adds its own time steps
  // to the simulation: 16 free phases run about three times slower than 4.
  int phase_grid = 4;

  task automatic set_up_sensors();
    for (int s = 0; s < 8; s++) begin
      int skew;
      int late;
      for (int l = 0; l < 2; l++) begin
        real phase;
        if (phase_grid == 0) phase = real'($urandom_range(2499, 0)) / 1000.0;
        else phase = 2.5 * (real'($urandom_range(phase_grid - 1, 0)) + 0.37) / real'(phase_grid);
        lane_delay[s][l] = phase + 2.5 * real'($urandom_range(9, 0));
      end
      skew = $urandom_range(4, 0);
      late = $urandom_range(1, 0);
      lane_delay[s][late] = lane_delay[s][late] + 25.0 * real'(skew);
      note($sformatf("sensor %0d lane delays %0.3f and %0.3f ns", s, lane_delay[s][0], lane_delay[s][1]));
    end
  endtask

  task automatic configure();
    // Timing domains: quick return to ref, short sync boundary, model path
    write_register(GOOD_TIME, 32'(good_ticks));
    write_register(SYNC_DELAY, PATH_DELAY);
    write_register(SYNC_BOUNDARY, 7);
    if (marker_period > 0) begin
      marker_period_changed = board_time();
      write_register(MARKER_PERIOD, 32'(marker_period));
      marker_period_ticks = (marker_period < 64) ? 64 : marker_period;
    end

    configure_cluster();
    configure_tables();
    note($sformatf("configured: W %0d, L_MAX %0d, D_RX %0d, k %0d, %0d table entries, good time %0d",
                   window_fine, latency_fine, receiver_fine, slice_shift, tables.size(), good_ticks));
  endtask

  task automatic configure_cluster();
    write_register(WINDOW, 32'(window_fine));
    for (int s = 0; s < 8; s++) begin
      write_register(engine_address(s, SLICE_SHIFT), 32'(slice_shift));
      write_register(engine_address(s, L_MAX), 32'(latency_fine));
      write_register(engine_address(s, D_RX), 32'(receiver_fine));
    end
  endtask

  // The tables keep their contents through a cluster reset. Only entries
  // that differ from the configuration values (q = ToT, w = 0) are written,
  // in runs of consecutive addresses.
  task automatic configure_tables();
    table_t changed [$];
    foreach (tables[i]) begin
      if (tables[i].walk ? tables[i].value != 0 : tables[i].value != tables[i].tot) changed.push_back(tables[i]);
    end
    changed.sort() with ({item.sensor, int'(item.walk), item.tot});

    // Tables: one address write for every run of consecutive entries
    begin
      int last_sensor = -1;
      int last_walk   = -1;
      int next_tot    = -1;
      foreach (changed[i]) begin
        if (changed[i].sensor != last_sensor || int'(changed[i].walk) != last_walk || changed[i].tot != next_tot) begin
          write_register(engine_address(changed[i].sensor, TABLE_ADDR), {21'd0, changed[i].walk, 10'(changed[i].tot)});
        end
        write_register(engine_address(changed[i].sensor, TABLE_DATA), 32'(changed[i].value));
        last_sensor = changed[i].sensor;
        last_walk   = int'(changed[i].walk);
        next_tot    = changed[i].tot + 1;
      end
    end
  endtask

  // With +ready_us the board must select the reference, leave the relock
  // with both timing PLLs locked and train every link within that time of
  // power-up, or the run ends there. SWITCHES is read again at the end.
  task automatic start_on_reference();
    logic [31:0] status;
    logic [31:0] switches;
    realtime     limit;
    limit = ready_us * 1000.0;

    // Switch to ref
    read_register(CLOCK_STATUS, status);
    while (status[0] !== 1'b1 && $realtime < limit) begin
      #2us;
      read_register(CLOCK_STATUS, status);
    end
    check(status[0] === 1'b1, $sformatf("reference not selected %0.0f us after power-up, STATUS %h", ready_us, status));
    read_register(SWITCHES, switches);
    check(switches == 32'h0001_0000, $sformatf("SWITCHES %h after the first switch, expected 00010000", switches));
    if (status[0] === 1'b1) note($sformatf("reference selected, STATUS %h", status));

    // Relock on ref
    while ((status[2] !== 1'b0 || status[5:4] !== 2'b11) && $realtime < limit) begin
      #2us;
      read_register(CLOCK_STATUS, status);
    end
    check(status[2:0] === 3'b011 && status[5:4] === 2'b11,
          $sformatf("relock on the reference not ended %0.0f us after power-up, STATUS %h", ready_us, status));
    if (status[2:0] === 3'b011) note($sformatf("relock ended, STATUS %h", status));

    // Link training
    while (dut.link_trained !== 8'hFF && $realtime < limit) #1us;
    check(dut.link_trained === 8'hFF, $sformatf("links trained %b %0.0f us after power-up", dut.link_trained, ready_us));

    if (checks_failed != 0) begin
      $display("simulated %0.1f us", $realtime / 1000.0);
      $display("tb_top: %0d checks passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "board not running on the reference");
    end
  endtask

  task automatic wait_ready();
    // Reference selected, every link trained and every counter aligned
    wait (dut.u_clocks.ref_selected === 1'b1 && dut.link_trained === 8'hFF);
    for (int s = 0; s < 8; s++) wait (aligned[s]);
    #2us;
    wait (dut.u_clocks.ref_selected === 1'b1 && dut.link_trained === 8'hFF);
    ready_tick = board_time();
  endtask

  longint dead_since   [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int     dead_links   [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint masked_since [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  task automatic run_events();
    foreach (events[i]) begin
      event_t entry;
      entry = events[i];
      wait_board(entry.tick + offset);
      case (entry.kind)
        EVENT_SEND_SYNC: begin
          fork
            begin
              u_timing.send_sync();
            end
          join_none
        end
        EVENT_REF_OFF: begin
          u_timing.set_present(1'b0);
          losses.push_back(board_time());
          note("reference off");
        end
        EVENT_REF_ON: begin
          u_timing.set_present(1'b1);
          note("reference on");
        end
        EVENT_LINK_OFF: begin
          link_dead[entry.sensor] = 1'b1;
          dead_links[entry.sensor]++;
          dead_since[entry.sensor] = board_time();
        end
        EVENT_LINK_ON: begin
          link_dead[entry.sensor] = 1'b0;
          allow_loss(entry.sensor, dead_since[entry.sensor] - 4, board_time() + 4, "dead link");
          dead_since[entry.sensor] = -1;
        end
        EVENT_MASK: begin
          fork
            begin
              automatic int s = entry.sensor;
              automatic int v = entry.value;
              automatic longint from = board_time();
              write_register(receiver_address(s, RX_CONTROL), 32'(v));
              if (v != 0 && masked_since[s] < 0) begin
                masked_since[s] = from;
              end else if (v == 0 && masked_since[s] >= 0) begin
                allow_loss(s, masked_since[s] - 4, board_time() + 16, "masked");
                masked_since[s] = -1;
              end
            end
          join_none
        end
        default: ;
      endcase
    end
  endtask

  bit stalls_lifted = 1'b0;

  task automatic host_stalls();
    if (stall_first_us > 0) begin
      u_bridge.set_stall(1'b1);
      #(real'(stall_first_us) * 1000.0);
      u_bridge.set_stall(1'b0);
      if (packet_log != 0) $fdisplay(packet_log, "# bridge free at %0.1f", $realtime);
    end
    if (stall_on_us == 0) return;
    while (!stalls_lifted) begin
      #(real'(stall_off_us) * 1000.0);
      if (!stalls_lifted) u_bridge.set_stall(1'b1);
      #(real'(stall_on_us) * 1000.0);
      u_bridge.set_stall(1'b0);
    end
  endtask

  task automatic link_errors();
    longint length;
    if (errors_per_sensor == 0) return;
    length = end_tick;
    for (int k = 1; k <= errors_per_sensor; k++) begin
      wait_board(offset + length * k / (errors_per_sensor + 1));
      for (int s = 0; s < 8; s++) corrupt_total[s]++;
    end
  endtask

  int resets_pending = 0;

  task automatic domain_resets();
    string names [$];
    int    count;
    // The list is comma separated
    begin
      string rest;
      rest = reset_list;
      while (rest.len() > 0) begin
        int comma;
        comma = -1;
        for (int i = 0; i < rest.len(); i++) if (rest[i] == ",") begin comma = i; break; end
        if (comma < 0) begin
          names.push_back(rest);
          rest = "";
        end else begin
          names.push_back(rest.substr(0, comma - 1));
          rest = rest.substr(comma + 1, rest.len() - 1);
        end
      end
    end
    count = names.size();
    resets_pending = count;
    foreach (names[n]) begin
      int index;
      index = -1;
      foreach (domain_names[d]) if (domain_names[d] == names[n]) index = d;
      if (index < 0) $fatal(1, "unknown domain %s in +resets", names[n]);
      wait_board(offset + end_tick * (n + 1) / (count + 2));
      reset_domain(index);
      resets_pending--;
    end
  endtask

  // Records whose time falls near a reset are left out of the comparison
  task automatic write_windows();
    int     file;
    longint margin_before;
    longint margin_after;
    file = $fopen(windows_name, "w");
    if (file == 0) $fatal(1, "cannot write %s", windows_name);
    $fdisplay(file, "# time windows in fine units left out of the record comparison");
    margin_before = 2 * (longint'(1) << slice_shift) + latency_fine / 16 + 128;
    margin_after  = (longint'(1) << slice_shift) + 128;
    foreach (reset_start[i]) begin
      $fdisplay(file, "window %0d %0d", 16 * (reset_start[i] - margin_before), 16 * (reset_end[i] + margin_after));
    end
    $fclose(file);
  endtask

  task automatic write_hits();
    int file;
    file = $fopen(hits_name, "w");
    if (file == 0) $fatal(1, "cannot write %s", hits_name);
    $fdisplay(file, "# ============================================================================");
    $fdisplay(file, "# hits tapped at the receiver FIFOs by tb_top from %s", stim_name);
    $fdisplay(file, "# ============================================================================");
    $fdisplay(file, "# run offset %0d ticks", offset);
    foreach (setting_lines[i]) $fwrite(file, "%s", setting_lines[i]);
    for (int s = 0; s < 8; s++) begin
      foreach (intervals[i]) if (intervals[i].sensor == s) $fdisplay(file, "lost %0d %0d %0d", s, intervals[i].first, intervals[i].last);
    end
    foreach (tapped[i]) begin
      $fdisplay(file, "hit %0d %0d %0d %0d %0d %0d %0d", tapped[i].sensor, tapped[i].column, tapped[i].row,
                tapped[i].time_fine[19:4], tapped[i].time_fine[3:0], tapped[i].tot, tapped[i].arrival);
    end
    $fclose(file);
  endtask

  task automatic final_checks();
    logic [31:0] value;
    longint      received;

    // Words never matched are lost now, and may be while a link still trains
    for (int s = 0; s < 8; s++) begin
      if (untrained_since[s] >= 0) allow_loss(s, untrained_since[s] - 8, 64'h7FFF_FFFF_FFFF_FFFF, "link not trained");
      if (dead_since[s] >= 0) allow_loss(s, dead_since[s] - 4, 64'h7FFF_FFFF_FFFF_FFFF, "dead link");
      if (masked_since[s] >= 0) allow_loss(s, masked_since[s] - 4, 64'h7FFF_FFFF_FFFF_FFFF, "masked");
    end
    -> flush_words;
    wait (flushed == 8);

    // Counters
    check(merger_overflows == 0, $sformatf("merger released %0d held clusters unmerged", merger_overflows));
    check(!cluster_restarted, "no status record and periodic marker followed the last cluster reset");
    for (int s = 0; s < 8; s++) begin
      read_register(engine_address(s, WINDOW_ERRORS), value);
      check(value == 0, $sformatf("engine %0d counted %0d window errors", s, value));
    end

    // Every reference loss opens an interval on every sensor that starts at
    // most 64 ticks before the loss and ends at a later timing-system sync
    foreach (losses[i]) begin
      for (int s = 0; s < 8; s++) begin
        bit found;
        found = 1'b0;
        foreach (intervals[j]) begin
          if (intervals[j].sensor == s && intervals[j].first <= losses[i] + 64 && intervals[j].last >= losses[i]) begin
            found = 1'b1;
            check(intervals[j].first >= losses[i] - 64 && intervals[j].first <= losses[i],
                  $sformatf("sensor %0d: reference-lost interval starts at %0d for a loss at %0d", s,
                            intervals[j].first, losses[i]));
            if (intervals[j].last != 64'hFFFF_FFFF_FFFF) begin
              bit at_sync;
              at_sync = 1'b0;
              foreach (epochs_expected[k]) if (intervals[j].last == epochs_expected[k]) at_sync = 1'b1;
              check(at_sync, $sformatf("sensor %0d: interval ends at %0d, which is no sync", s, intervals[j].last));
            end
          end
        end
        if (!found && !link_dead[s]) begin
          string starts;
          starts = "";
          foreach (intervals[j]) if (intervals[j].sensor == s) starts = {starts, $sformatf(" %0d", intervals[j].first)};
          check(1'b0, $sformatf("sensor %0d: no reference-lost interval from 64 ticks before the loss at %0d; intervals start at%s",
                                s, losses[i], starts));
        end
      end
    end

    // Status records of the control unit for every loss and every close
    if (losses.size() > 0) begin
      int opened;
      opened = 0;
      foreach (statuses[i]) if (statuses[i].w0[29:24] == EVENT_OPENED) opened++;
      check(opened >= losses.size(), $sformatf("%0d loss status records for %0d losses", opened, losses.size()));
      foreach (intervals[j]) begin
        if (intervals[j].last != 64'hFFFF_FFFF_FFFF) begin
          bit found;
          found = 1'b0;
          foreach (statuses[i]) begin
            if (statuses[i].w0[29:24] == EVENT_CLOSED && statuses[i].w0[23:16] == 8'(intervals[j].sensor) &&
                statuses[i].w1 == intervals[j].last[31:0]) found = 1'b1;
          end
          check(found, $sformatf("no status record for the close of sensor %0d at %0d", intervals[j].sensor, intervals[j].last));
        end
      end
    end

    // Framer status records: link down for every dead link, and one for
    // every cluster reset
    for (int s = 0; s < 8; s++) begin
      if (dead_links[s] > 0) begin
        bit found;
        found = 1'b0;
        foreach (statuses[i]) if (statuses[i].w0[29:24] == EVENT_LINK_DOWN && statuses[i].w0[23:16] == 8'(s)) found = 1'b1;
        check(found, $sformatf("no link-down status record for the dead link of sensor %0d", s));
      end
    end
    begin
      int resets_seen;
      resets_seen = 0;
      foreach (statuses[i]) if (statuses[i].w0[29:24] == EVENT_CLUSTER_RESET && statuses[i].w0[23:16] == 8'h05) resets_seen++;
      check(resets_seen >= cluster_restarts, $sformatf("%0d cluster-reset status records for %0d resets",
                                                       resets_seen, cluster_restarts));
    end

    // Epoch records against the syncs sent
    foreach (epochs_expected[i]) begin
      bit found;
      found = 1'b0;
      foreach (epochs_taken[j]) if (epochs_taken[j] == epochs_expected[i]) found = 1'b1;
      check(found, $sformatf("no epoch record for the sync sent at board time %0d", epochs_expected[i]));
    end

    // Reference kept through the run
    if (ready_us > 0.0) begin
      read_register(SWITCHES, value);
      check(value == 32'h0001_0000, $sformatf("SWITCHES %h at the end, expected 00010000", value));
    end

    check(unknown_outputs == 0, $sformatf("%0d samples of unknown control outputs after reset", unknown_outputs));
    check(bridge_errors == 0, $sformatf("bridge model counted %0d errors", bridge_errors));
    check(sdram_errors == 0, $sformatf("SDRAM model counted %0d errors", sdram_errors));
    for (int s = 0; s < 8; s++) check(misaligned[s] == 0, $sformatf("sensor %0d counter left board time %0d times", s, misaligned[s]));

    check(restart_markers_seen == cluster_restarts,
          $sformatf("%0d markers after %0d cluster resets counted from the restart", restart_markers_seen, cluster_restarts));
    note($sformatf("%0d sequence restarts after sdram resets, %0d marker counts left unchecked after them",
                   sequence_restarts, markers_unchecked));

    begin
      string text;
      text = "hits dropped at full FIFOs and peak FIFO level, per sensor:";
      for (int s = 0; s < 8; s++) text = {text, $sformatf(" %0d/%0d", fifo_drops[s], fifo_peak[s])};
      note(text);
    end
    received = tapped.size();
    note($sformatf("%0d hits tapped of %0d sent, %0d lost where allowed, %0d cluster records, %0d markers, %0d status, %0d epoch, %0d packets (%0d repeated)",
                   received, sends_total, allowed_losses.sum(), cluster_records, marker_records, status_records,
                   epoch_records, packets_taken, packets_repeated));
    begin
      string text;
      text = "arrival minus send tick:";
      foreach (latency_histogram[i]) if (latency_histogram[i] != 0) text = {text, $sformatf(" %0d:%0d", i, latency_histogram[i])};
      note(text);
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "+stim= is required");
    if (!$value$plusargs("hits=%s", hits_name)) hits_name = "tapped.hits";
    if (!$value$plusargs("windows=%s", windows_name)) windows_name = "windows.txt";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    if ($value$plusargs("ref_ppm_late=%f", ref_ppm_late)) ref_drift = 1'b1;
    void'($value$plusargs("stall_on_us=%d", stall_on_us));
    void'($value$plusargs("stall_off_us=%d", stall_off_us));
    void'($value$plusargs("stall_first_us=%d", stall_first_us));
    void'($value$plusargs("errors=%d", errors_per_sensor));
    void'($value$plusargs("resets=%s", reset_list));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("ready_us=%f", ready_us));
    void'($value$plusargs("phase_grid=%d", phase_grid));
    void'($value$plusargs("marker_period=%d", marker_period));
    begin
      string name;
      if ($value$plusargs("packet_log=%s", name)) begin
        packet_log = $fopen(name, "w");
        if (packet_log == 0) $fatal(1, "cannot write %s", name);
        $fdisplay(packet_log, "# ns region length, one line per packet header at the ring output");
      end
    end
    void'($urandom(seed));

    read_stimulus();
    u_osc.set_ppm(osc_ppm);
    u_timing.set_ppm(ref_ppm);
    set_up_sensors();

    // Start-up: the bridge comes out of reset with the device
    wait (dut.rst_host === 1'b0);
    #1us;
    configure();
    if (ready_us > 0.0) start_on_reference();
    wait_ready();
    offset = (((ready_tick + 64) >> slice_shift) + 1) << slice_shift;
    note($sformatf("ready at board time %0d, stimulus tick 0 is board time %0d", ready_tick, offset));
    -> words_loaded;
    tap_open = 1'b1;

    fork
      run_events();
      host_stalls();
      link_errors();
      domain_resets();
      begin
        if (ref_drift) begin
          wait_board(offset + end_tick / 2);
          u_timing.set_ppm(ref_ppm_late);
          note($sformatf("reference offset now %0.1f ppm", ref_ppm_late));
        end
      end
    join_any

    // Wait for the end and the last reset, then for the ring to drain
    wait_board(offset + end_tick);
    wait (resets_pending == 0);
    stalls_lifted = 1'b1;
    u_bridge.set_stall(1'b0);

    // Markers return to the reset period, so that the records can fall quiet
    if (marker_period > 0) begin
      marker_period_changed = board_time();
      write_register(MARKER_PERIOD, 32'd64000);
      marker_period_ticks = 64000;
    end

    // Every slice with a hit closes once the watermark has passed its end.
    // The quiet time must outlast a slice, because records leave the engines
    // once per slice.
    wait_board(offset + (((end_tick >> slice_shift) + 2) << slice_shift) + (latency_fine + receiver_fine) / 16);
    begin
      longint last_count;
      longint quiet_ticks;
      quiet_ticks = (longint'(1) << slice_shift) + 2000;
      do begin
        last_count = cluster_records + marker_records;
        wait_board(board_time() + quiet_ticks);
      end while (cluster_records + marker_records != last_count);
    end
    disable fork;

    final_checks();
    write_hits();
    write_windows();
    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("tb_top: %0d checks passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "tb_top failed");
    $finish;
  end

  // Progress every 100 us of simulated time
  initial begin
    forever begin
      int count;
      #100us;
      count = 0;
      foreach (aligned[i]) count += int'(aligned[i]);
      $display("progress %0.1f us: board time %0d, ref selected %b, PLLs %b, trained %b, %0d counters aligned, %0d hits",
               $realtime / 1000.0, dut.board_time, dut.u_clocks.ref_selected, dut.u_clocks.pll_locked,
               dut.link_trained, count, tapped.size());
      $display("progress %0.1f us: records %0d from engines, %0d edge beats, %0d merged, %0d framed, %0d cluster records at the bridge",
               $realtime / 1000.0, engine_records, edge_beats, merged_records, framed_records, cluster_records);
    end
  end

  initial begin
    #1;
    #(timeout_us * 1000.0);
    $display("FAIL time-out after %0.0f us", timeout_us);
    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("tb_top: %0d checks passed, %0d failed", checks_passed, checks_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
