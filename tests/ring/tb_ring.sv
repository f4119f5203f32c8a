// ============================================================================
// tb_ring.sv : self-checking unit testbench of wf_ring
// ============================================================================

`timescale 1ns / 1ps

module tb_ring;

  import wf_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_cluster = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_capture = 1'b0;
  logic clk_host = 1'b0;
  logic rst_cluster = 1'b1;
  logic rst_sdram = 1'b1;
  logic rst_host = 1'b1;

  always #5.555 clk_cluster = ~clk_cluster;
  always #4.0   clk_sdram = ~clk_sdram;
  always #5.0   clk_host = ~clk_host;

  // The capture clock lags clk_sdram by the unit's default of 4 ns. The
  // board configurations set the phase and read latency of the top level.
`ifndef RING_CAPTURE_NS
  `define RING_CAPTURE_NS 4.0
`endif
`ifndef RING_READ_LATENCY
  `define RING_READ_LATENCY 4
`endif

  initial begin
    #(`RING_CAPTURE_NS);
    forever #4.0 clk_capture = ~clk_capture;
  end

  // ==========================================================================
  // Unit under test and SDRAM
  // ==========================================================================

  logic        rec_valid;
  logic        rec_ready;
  logic        rec_region;
  record_t     rec;
  reg_req_t    reg_req;
  logic [31:0] reg_rdata;
  logic        sdram_clk_o, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_o;
  logic        sdram_dq_oe;
  logic [31:0] sdram_dq_i;
  logic        capture_phase_step, capture_phase_dir;
  logic        pkt_valid;
  logic        pkt_ready;
  logic [31:0] pkt_data;
  logic        pkt_last;
  logic        pkt_done;
  int          sdram_errors;
  int          refresh_gap;

  wf_ring #(.INIT_CYCLES(200), .READ_LATENCY(`RING_READ_LATENCY)) dut (
    .clk_cluster, .rst_cluster, .rec_valid, .rec_ready, .rec_region, .rec,
    .clk_sdram, .clk_sdram_capture(clk_capture), .rst_sdram, .reg_req, .reg_rdata,
    .sdram_clk_o, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq_o, .sdram_dq_oe, .sdram_dq_i, .capture_phase_step, .capture_phase_dir,
    .clk_host, .rst_host, .pkt_valid, .pkt_ready, .pkt_data, .pkt_last, .pkt_done
  );

  // The SDRAM clock leaves through an output DDR register as on the board,
  // so the pad carries clk_sdram inverted.
  wire sdram_pad_clk;

  ODDRX1F u_pad_clk (
    .SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(sdram_clk_o), .Q(sdram_pad_clk)
  );

`ifdef RING_SDRAM_MODEL
  wire [31:0] sdram_dq;

  assign sdram_dq    = sdram_dq_oe ? sdram_dq_o : 'z;
  assign sdram_dq_i  = sdram_dq;
  assign refresh_gap = 0;

`ifdef RING_BOARD
  // Read round trip of the board from the read capture budget
  sdram_model #(
    .POWER_UP  (1000.0),
    .T_AC      (`RING_T_AC),
    .T_OH      (`RING_T_OH),
    .BOARD_MIN (`RING_BOARD_MIN),
    .BOARD_MAX (`RING_BOARD_MAX)
  ) u_sdram (
`else
  sdram_model #(.POWER_UP(1000.0)) u_sdram (
`endif
    .clk(sdram_pad_clk), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .errors(sdram_errors)
  );
`else
  sdram_standin u_sdram (
    .clk(sdram_pad_clk), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_in(sdram_dq_o),
    .dq_oe(sdram_dq_oe), .dq_out(sdram_dq_i), .errors(sdram_errors),
    .longest_refresh_gap(refresh_gap)
  );
`endif

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int errors = 0;
  logic region1_lossy = 1'b0;
  logic region1_counted = 1'b1;
  int next_number [2] = '{0, 0};
  int accepted [2] = '{0, 0};
  int target [2] = '{0, 0};
  int region1_every = 8;
  int send_percent = 100;
  int expected [2] = '{0, 0};
  int loss_limit [2] = '{0, 0};
  int delivered [2] = '{0, 0};
  int copies = 0;
  int packets = 0;
  logic sequence_free [2] = '{1'b1, 1'b1};
  int ready_percent = 100;
  int done_delay_max = 8;
  logic hold_done = 1'b0;
  int stall_cycles = 0;
  logic [31:0] previous_packet [2][$];
  logic [15:0] previous_seq [2];
  logic        previous_valid [2] = '{1'b0, 1'b0};
  logic [15:0] last_seq [2];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t FAIL: %s", $time, message);
  endtask

  function automatic logic [95:0] make_record(input int region, input int number);
    logic [31:0] word0;
    word0 = {8'(8'hA0 + region), 24'(number)};
    return {word0, 32'(number) * 32'h9E37_79B1 ^ 32'(region), ~word0};
  endfunction

  // ==========================================================================
  // Framer model, cluster domain
  // ==========================================================================

  always @(posedge clk_cluster or posedge rst_cluster) begin
    if (rst_cluster) begin
      rec_valid <= 1'b0;
    end else begin
      if (rec_valid && rec_ready) accepted[rec_region]++;
      if (rec_valid && !rec_ready) stall_cycles++;
      if (!rec_valid || rec_ready) begin
        automatic int region = ((next_number[0] + next_number[1]) % region1_every == region1_every - 1) ? 1 : 0;
        if (next_number[region] >= target[region]) region = 1 - region;
        if (next_number[region] < target[region] && $urandom_range(99) < send_percent) begin
          rec_valid  <= 1'b1;
          rec_region <= 1'(region);
          rec        <= make_record(region, next_number[region]);
          next_number[region]++;
        end else begin
          rec_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Bridge model and host checker, host domain
  // ==========================================================================

  logic [31:0] packet [$];
  int          done_countdown = -1;

  task automatic check_packet();
    logic [31:0] header;
    int region, length;
    logic [15:0] seq;
    logic same;
    header = packet[0];
    region = int'(header[27:26]);
    length = int'(header[25:16]);
    seq    = header[15:0];
    packets++;
    if (header[31:28] != 4'd1 || header[27] != 1'b0) begin
      fail($sformatf("bad header %h", header));
      return;
    end
    if (length != packet.size() - 1 || length % 3 != 0 || length == 0 || length > 510) begin
      fail($sformatf("packet length %0d with %0d words", length, packet.size() - 1));
      return;
    end

    same = previous_valid[region] && (previous_packet[region].size() == packet.size());
    if (same) foreach (packet[i]) if (packet[i] != previous_packet[region][i]) same = 1'b0;
    if (same) begin
      copies++;
      return;
    end

    // A packet numbered 0 that is not a copy starts a new count.
    if (previous_valid[region] && !sequence_free[region] && seq != previous_seq[region] + 1'b1
        && seq != 16'd0)
      fail($sformatf("region %0d sequence %0d after %0d", region, seq, previous_seq[region]));
    sequence_free[region] = 1'b0;

    for (int k = 0; k < length / 3; k++) begin
      logic [95:0] value;
      int number;
      value  = {packet[1 + 3 * k], packet[2 + 3 * k], packet[3 + 3 * k]};
      number = int'(value[87:64]);
      if (value[95:88] != 8'(8'hA0 + region) || value != make_record(region, number)) begin
        fail($sformatf("region %0d corrupt record %h", region, value));
        continue;
      end
      if (number < expected[region]) begin
        fail($sformatf("region %0d record %0d repeated or out of order, expected %0d",
                       region, number, expected[region]));
      end else begin
        if (number > expected[region] && number > loss_limit[region] && !(region == 1 && region1_lossy))
          fail($sformatf("region %0d records %0d to %0d lost", region, expected[region], number - 1));
        expected[region] = number + 1;
        delivered[region]++;
      end
    end
    previous_packet[region] = packet;
    previous_seq[region] = seq;
    previous_valid[region] = 1'b1;
    last_seq[region] = seq;
  endtask

  always @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      pkt_ready <= 1'b0;
      pkt_done  <= 1'b0;
      packet.delete();
      done_countdown = -1;
    end else begin
      pkt_done  <= 1'b0;
      pkt_ready <= ($urandom_range(99) < ready_percent);

      if (pkt_valid && pkt_ready) begin
        packet.push_back(pkt_data);
        if (pkt_last) begin
          check_packet();
          packet.delete();
          done_countdown = $urandom_range(done_delay_max);
        end
      end

      if (done_countdown == 0 && !hold_done) begin
        pkt_done <= 1'b1;
        done_countdown = -1;
      end else if (done_countdown > 0) begin
        done_countdown--;
      end
    end
  end

  // ==========================================================================
  // Register access, sdram domain
  // ==========================================================================

  initial reg_req = '0;

  // The bus is driven on falling edges, away from the edges it is sampled on.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge clk_sdram);
    reg_req = '{stb: 1'b1, we: 1'b1, addr: address, wdata: value};
    @(negedge clk_sdram);
    reg_req = '0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk_sdram);
    reg_req = '{stb: 1'b1, we: 1'b0, addr: address, wdata: 32'd0};
    @(negedge clk_sdram);
    reg_req = '0;
    value = reg_rdata;
  endtask

  task automatic set_region(input int region, input int base_kib, input int size_kib);
    logic [11:0] block;
    block = 12'(16 * (region + 1));
    reg_write(block, 32'd0);
    reg_write(block + 12'd1, 32'(base_kib));
    reg_write(block + 12'd2, 32'(size_kib));
    reg_write(block, 32'd1);
  endtask

  // A counter shows its events at most 15 cycles after them
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] seen;
    wait_cycles(16);
    reg_read(address, seen);
    if (seen != value) fail($sformatf("%s reads %0d, expected %0d", name, seen, value));
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_sdram);
  endtask

  task automatic start_up();
    wait_cycles(5);
    rst_cluster <= 1'b0;
    rst_sdram   <= 1'b0;
    rst_host    <= 1'b0;
    wait (dut.init_done);
    wait_cycles(10);
  endtask

  // Records of a region sent so far may be lost after this point
  task automatic allow_loss(input int region);
    loss_limit[region] = next_number[region];
    sequence_free[region] = 1'b1;
  endtask

  // An sdram reset loses the records sent so far and those that the record
  // FIFO takes in the three cluster cycles before its write side sees the
  // reset
  task automatic allow_sdram_reset_loss();
    allow_loss(0);
    allow_loss(1);
    fork
      begin
        repeat (4) @(posedge clk_cluster);
        allow_loss(0);
        allow_loss(1);
      end
    join_none
  endtask

  task automatic send(input int region0, input int region1);
    target[0] += region0;
    target[1] += region1;
  endtask

  // Drops of region 1, counted as the DROPPED counter counts them
  int drops_seen = 0;

  always @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram)           drops_seen <= 0;
    else if (dut.dropped[1]) drops_seen <= drops_seen + 1;
  end

  function automatic int dropped_region1();
    return drops_seen;
  endfunction

  function automatic logic all_in();
    logic region1_in;
    region1_in = region1_lossy ? (delivered[1] + dropped_region1() >= next_number[1])
                               : (expected[1] >= next_number[1] || next_number[1] <= loss_limit[1]);
    return (expected[0] >= next_number[0] || next_number[0] <= loss_limit[0]) && region1_in
           && next_number[0] >= target[0] && next_number[1] >= target[1] && !rec_valid;
  endfunction

  task automatic drain(input int limit_us);
    int waited;
    waited = 0;
    while (!all_in() && waited < limit_us) begin
      #1us;
      waited++;
    end
    #20us;
  endtask

  task automatic host_reset(input int cycles);
    @(posedge clk_host);
    rst_host <= 1'b1;
    repeat (cycles) @(posedge clk_host);
    rst_host <= 1'b0;
  endtask

  // Released on a falling edge, so the register access that follows lands in
  // the first cycle after the reset ends.
  task automatic sdram_reset(input int cycles);
    @(negedge clk_sdram);
    rst_sdram = 1'b1;
    allow_sdram_reset_loss();
    repeat (cycles) @(negedge clk_sdram);
    rst_sdram = 1'b0;
  endtask

  task automatic finish_checks();
    logic [31:0] value;
    if (!region1_lossy) begin
      for (int r = 0; r < 2; r++)
        if (expected[r] < next_number[r] && next_number[r] > loss_limit[r])
          fail($sformatf("region %0d delivered up to %0d of %0d", r, expected[r], next_number[r]));
    end else begin
      if (expected[0] < next_number[0])
        fail($sformatf("region 0 delivered up to %0d of %0d", expected[0], next_number[0]));
      if (region1_counted && delivered[1] + dropped_region1() != next_number[1])
        fail($sformatf("region 1: %0d delivered and %0d dropped of %0d", delivered[1],
                       dropped_region1(), next_number[1]));
    end
    if (sdram_errors != 0) fail($sformatf("%0d SDRAM command errors", sdram_errors));
    if (refresh_gap > 975 + 300) fail($sformatf("refresh gap of %0d cycles", refresh_gap));
    reg_read(12'h002, value);
    if (value != 0) fail($sformatf("%0d stray packet done pulses", value));
    reg_read(12'h02A, value);
    if (value != 32'(drops_seen)) fail($sformatf("DROPPED of region 1 reads %0d, %0d drops seen", value, drops_seen));
  endtask

  // ==========================================================================
  // Region pointers
  // ==========================================================================

  // A pointer as one position in twice the ring, lap bit included
  function automatic int pointer_position(input logic [31:0] pointer, input int size_words);
    return int'(pointer[24]) * size_words + int'(pointer[23:0]);
  endfunction

  function automatic logic [31:0] pointer_at(input int position, input int size_words);
    return {7'd0, position >= size_words, 24'(position % size_words)};
  endfunction

  // Disabled, idle, then BASE and SIZE read back before the region is enabled
  task automatic resize_region(input int region, input int base_kib, input int size_kib);
    logic [11:0] block;
    logic [31:0] seen;
    int waited;
    block = 12'(16 * (region + 1));
    reg_write(block, 32'd0);
    waited = 0;
    do begin
      wait_cycles(8);
      reg_read(block, seen);
      waited++;
    end while (seen[1] && waited < 10_000);
    if (seen[1]) fail($sformatf("region %0d still busy after it was disabled", region));
    reg_write(block + 12'd1, 32'(base_kib));
    reg_write(block + 12'd2, 32'(size_kib));
    reg_read(block + 12'd1, seen);
    if (seen != 32'(base_kib)) fail($sformatf("region %0d BASE reads %0d, written %0d", region, seen, base_kib));
    reg_read(block + 12'd2, seen);
    if (seen != 32'(size_kib)) fail($sformatf("region %0d SIZE reads %0d, written %0d", region, seen, size_kib));
    reg_write(block, 32'd1);
  endtask

  // Reads are about a microsecond apart, far less than a lap of writing, so
  // between two reads the offset falls exactly when the lap bit changes.
  task automatic watch_pointer(input int region, input int size_words,
                               inout logic [31:0] previous, inout int wraps);
    logic [31:0] pointer;
    reg_read(12'(16 * (region + 1)) + 12'd3, pointer);
    if (pointer == previous) return;
    if (pointer[23:0] >= 24'(size_words)) begin
      fail($sformatf("region %0d WRITE_POINTER %h in traffic, offset outside the %0d-word ring",
                     region, pointer, size_words));
    end else if ((pointer[23:0] < previous[23:0]) != (pointer[24] != previous[24])) begin
      fail($sformatf("region %0d WRITE_POINTER %h after %h, lap bit and wrap disagree",
                     region, pointer, previous));
    end else if (pointer[24] != previous[24]) begin
      wraps++;
    end
    previous = pointer;
  endtask

  // As drain(), with WRITE_POINTER read every microsecond
  task automatic drain_watching(input int region, input int size_words, input int limit_us,
                                inout logic [31:0] previous, inout int wraps);
    int waited;
    waited = 0;
    while (!all_in() && waited < limit_us) begin
      watch_pointer(region, size_words, previous, wraps);
      #1us;
      waited++;
    end
    repeat (20) begin
      watch_pointer(region, size_words, previous, wraps);
      #1us;
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  string test_name;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    start_up();

    case (test_name)
      // Mixed traffic with stalls on both sides
      "basic": begin
        ready_percent = 70;
        send_percent = 60;
        send(2000, 300);
        drain(2000);
        expect_register(12'h016, 32'(next_number[0]), "region 0 records written");
        expect_register(12'h01A, 32'd0, "region 0 dropped");
      end

      // Small rings wrap many times and fill up
      "wrap": begin
        set_region(0, 0, 1);
        set_region(1, 1, 1);
        ready_percent = 25;
        region1_every = 3;
        region1_lossy = 1'b1;
        send(3000, 1500);
        drain(5000);
        reg_read(12'h019, value);
        if (value == 0) fail("region 0 never reported full");
      end

      // Records straddle the end of 1 KiB and 2 KiB rings, 256 and 512 words,
      // which are not multiples of three. Between bursts LEVEL is 0, and both
      // pointers must stand where the words written since the enable put them.
      "pointer_wrap": begin
        ready_percent = 50;
        for (int size_kib = 1; size_kib <= 2; size_kib++) begin
          int size_words, start, written, wraps, bursts;
          logic [31:0] write_pointer, read_pointer, level, previous, expected_pointer;
          size_words = 256 * size_kib;
          resize_region(0, 100 + 100 * size_kib, size_kib);
          wait_cycles(16);
          reg_read(12'h013, write_pointer);
          reg_read(12'h014, read_pointer);
          reg_read(12'h015, level);
          if (level != 0 || write_pointer != read_pointer || write_pointer[23:0] >= 24'(size_words))
            fail($sformatf("%0d KiB ring after the enable: WRITE_POINTER %h, READ_POINTER %h, LEVEL %0d",
                           size_kib, write_pointer, read_pointer, level));
          start    = pointer_position(write_pointer, size_words);
          previous = write_pointer;
          written  = 0;
          wraps    = 0;
          bursts   = 0;

          while (written < 3 * size_words) begin
            int records;
            records = $urandom_range(60, 30);
            send(records, 0);
            drain_watching(0, size_words, 2000, previous, wraps);
            written += 3 * records;
            bursts++;

            reg_read(12'h015, level);
            reg_read(12'h013, write_pointer);
            reg_read(12'h014, read_pointer);
            expected_pointer = pointer_at((start + written) % (2 * size_words), size_words);
            if (level != 0)
              fail($sformatf("%0d KiB ring, burst %0d: LEVEL %0d once every record was delivered",
                             size_kib, bursts, level));
            if (write_pointer != expected_pointer)
              fail($sformatf("%0d KiB ring, burst %0d: WRITE_POINTER %h after %0d words, expected %h",
                             size_kib, bursts, write_pointer, written, expected_pointer));
            if (write_pointer != read_pointer)
              fail($sformatf("%0d KiB ring, burst %0d: WRITE_POINTER %h and READ_POINTER %h with LEVEL %0d",
                             size_kib, bursts, write_pointer, read_pointer, level));
          end

          if (wraps != (start % size_words + written) / size_words || wraps < 2)
            fail($sformatf("%0d KiB ring: lap bit toggled %0d times in %0d words from offset %0d",
                           size_kib, wraps, written, start % size_words));
          $display("%0d KiB ring: %0d words in %0d bursts, %0d laps, WRITE_POINTER %h", size_kib,
                   written, bursts, wraps, write_pointer);
        end
      end

      // The host stops, region 0 fills and the framer is held back
      "full": begin
        set_region(0, 0, 1);
        ready_percent = 0;
        region1_every = 1000;
        send(400, 0);
        #100us;
        if (!rec_valid || rec_ready) fail("framer not held back by a full region 0");
        reg_read(12'h015, value);
        if (value != 255) fail($sformatf("full region 0 holds %0d words ready", value));
        ready_percent = 100;
        drain(2000);
      end

      // Host resets in mid-traffic, each packet resent whole
      "host_reset": begin
        ready_percent = 60;
        send_percent = 70;
        send(4000, 400);
        for (int i = 0; i < 12; i++) begin
          #($urandom_range(30, 3) * 1us);
          host_reset($urandom_range(8, 1));
        end
        drain(4000);
        reg_read(12'h001, value);
        if (value == 0) fail("no packet was abandoned");
      end

      // sdram resets in mid-traffic; registers answer in the first cycle after
      "sdram_reset": begin
        ready_percent = 60;
        send_percent = 70;
        send(3000, 300);
        for (int i = 0; i < 3; i++) begin
          #($urandom_range(60, 20) * 1us);
          // Read ENABLE in the first cycle after the reset ends
          @(negedge clk_sdram);
          rst_sdram = 1'b1;
          allow_sdram_reset_loss();
          repeat (4) @(negedge clk_sdram);
          rst_sdram = 1'b0;
          reg_req = '{stb: 1'b1, we: 1'b0, addr: 12'h010, wdata: 32'd0};
          @(negedge clk_sdram);
          reg_req = '0;
          if (reg_rdata != 32'd1) fail($sformatf("ENABLE reads %h in the first cycle after reset", reg_rdata));
        end
        drain(4000);
      end

      // cluster resets flush the record FIFO only, often in the middle of a
      // record being staged
      "cluster_reset": begin
        send_percent = 80;
        send(3000, 300);
        for (int i = 0; i < 10; i++) begin
          #($urandom_range(12, 3) * 1us);
          @(posedge clk_cluster);
          rst_cluster <= 1'b1;
          allow_loss(0);
          allow_loss(1);
          repeat (3) @(posedge clk_cluster);
          rst_cluster <= 1'b0;
        end
        drain(4000);
      end

      // Counterexample: read pointer moved at formation. A full ring with a
      // packet waiting for its done must not be overwritten, and the copy
      // sent after a host reset must equal the first.
      "hold_done_full": begin
        set_region(0, 0, 1);
        region1_every = 1000;
        hold_done = 1'b1;
        send(300, 0);
        #200us;
        if (copies != 0) fail("copy before the host reset");
        host_reset(3);
        #50us;
        if (copies != 1) fail($sformatf("%0d copies after the host reset, expected 1", copies));
        hold_done = 1'b0;
        drain(3000);
      end

      // Counterexample: the host reset clears a toggle that a done had set,
      // which must not be taken for a second done.
      "host_reset_after_done": begin
        logic [31:0] committed;
        region1_every = 1000;
        do begin
          send(3, 0);
          #40us;
        end while (!dut.u_host.done_toggle);
        hold_done = 1'b1;
        send(30, 0);
        #60us;
        reg_read(12'h017, committed);
        host_reset(2);
        #30us;
        reg_read(12'h017, value);
        if (value != committed) fail($sformatf("%0d packets committed, expected %0d", value, committed));
        hold_done = 1'b0;
        drain(1000);
        if (copies == 0) fail("packet not sent again after the host reset");
      end

      // Counterexample: after an sdram reset sequence numbers restart at 0,
      // so only an identical packet may be dropped as a copy.
      "sdram_reset_seq0": begin
        region1_every = 1000;
        send(3, 0);
        #60us;
        if (last_seq[0] != 0) fail("first packet not numbered 0");
        sdram_reset(4);
        wait (dut.init_done);
        send(3, 0);
        #60us;
        if (last_seq[0] != 0 || delivered[0] != 6 || copies != 0)
          fail($sformatf("second packet numbered %0d, %0d records, %0d copies",
                         last_seq[0], delivered[0], copies));
        drain(500);
      end

      // Counterexample: a packet whole in the host buffer at an sdram reset
      // is delivered, and its done must not commit the new ring's packet.
      "orphan": begin
        region1_every = 1000;
        ready_percent = 0;
        send(30, 0);
        #60us;
        sdram_reset(4);
        wait (dut.init_done);
        send(30, 0);
        #40us;
        ready_percent = 100;
        #20us;
        hold_done = 1'b1;
        #40us;
        host_reset(2);
        hold_done = 1'b0;
        drain(1000);
      end

      // Counterexample: a packet cancelled by the emptying of its region is
      // still read whole, and the writer must not overwrite it meanwhile.
      "enable_during_packet": begin
        set_region(0, 0, 2);
        region1_every = 1000;
        send(3000, 0);
        for (int i = 0; i < 8; i++) begin
          ready_percent = 0;
          #30us;
          ready_percent = 100;
          fork
            wait (dut.u_core.reader >= dut.u_core.R_HEADER && dut.u_core.reader <= dut.u_core.R_BURST
                  && dut.u_core.flight_region == 1'b0
                  && int'(dut.u_core.flight_start) + int'(dut.u_core.flight_length) > 512
                  && int'(dut.u_core.offset) + 256 < int'(dut.u_core.flight_length));
            #100us;
          join_any
          disable fork;
          reg_write(12'h010, 32'd0);
          reg_write(12'h010, 32'd1);
          allow_loss(0);
        end
        drain(3000);
      end

      // Counterexample: a write burst of a region emptied under it must not
      // commit its pointers.
      "enable_during_burst": begin
        region1_every = 1000;
        send(3000, 0);
        for (int i = 0; i < 4; i++) begin
          wait (dut.u_core.writer == dut.u_core.W_BURST && dut.u_core.write_region == 1'b0);
          reg_write(12'h010, 32'd0);
          reg_write(12'h010, 32'd1);
          allow_loss(0);
          #($urandom_range(40, 5) * 1us);
        end
        drain(3000);
      end

      // An emptying lands in the writer's wait cycle: the disable reaches the
      // commit cycle, the writer still chooses the region from its registered
      // test, and the enable two cycles later empties the region while the
      // burst limit and fill address still hold their old values. Region 1 is
      // used because it is due again at 48 staged words. Its records may be
      // dropped or emptied, so only their order and content are checked.
      "enable_near_sizing": begin
        set_region(1, 4, 2);
        region1_every = 1;
        region1_lossy = 1'b1;
        region1_counted = 1'b0;
        send_percent = 30;
        done_delay_max = 2;
        send(0, 6000);
        for (int i = 0; i < 60; i++) begin
          wait (dut.u_core.writer == dut.u_core.W_COMMIT && dut.u_core.write_region == 1'b1);
          reg_write(12'h020, 32'd0);
          reg_write(12'h020, 32'd1);
          allow_loss(1);
          wait_cycles($urandom_range(200, 20));
        end
        drain(4000);
      end

      // Base and size writes are ignored while a region is enabled
      "registers": begin
        reg_write(12'h011, 32'd5);
        reg_write(12'h012, 32'd7);
        expect_register(12'h011, 32'd0, "region 0 base");
        expect_register(12'h012, 32'd61440, "region 0 size");
        expect_register(12'h018, 32'd2, "region 0 ignored writes");
        reg_write(12'h010, 32'd0);
        reg_write(12'h012, 32'd0);
        reg_write(12'h012, 32'h0001_0001);
        reg_write(12'h012, 32'h0001_0000);
        expect_register(12'h012, 32'h0001_0000, "region 0 size");
        expect_register(12'h018, 32'd4, "region 0 ignored writes");
        reg_write(12'h018, 32'd0);
        expect_register(12'h018, 32'd0, "region 0 ignored writes");
        expect_register(12'h020, 32'd1, "region 1 enable");
        expect_register(12'h021, 32'd61440, "region 1 base");
        expect_register(12'h022, 32'd4096, "region 1 size");
        expect_register(12'h100, 32'd0, "address outside the block");
        set_region(0, 0, 60 * 1024);
        send(30, 3);
        drain(500);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_checks();
    $display("test %s: %0d packets, %0d copies, %0d and %0d records delivered, %0d framer stall cycles",
             test_name, packets, copies, delivered[0], delivered[1], stall_cycles);
    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL %s: time limit", test_name);
    $finish;
  end

endmodule
