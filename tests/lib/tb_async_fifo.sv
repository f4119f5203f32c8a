// ============================================================================
// tb_async_fifo.sv : unit test of wf_async_fifo
// ============================================================================

module tb_async_fifo #(
  parameter int ADDR_WIDTH = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 32;
  localparam int DEPTH = 1 << ADDR_WIDTH;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  wr_period = 10.0;
  real  rd_period = 11.1;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;

  initial begin
    #(wr_period * 0.37);
    forever #(wr_period / 2.0) wr_clk = ~wr_clk;
  end

  initial begin
    #(rd_period * 0.71);
    forever #(rd_period / 2.0) rd_clk = ~rd_clk;
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                wr_valid = 1'b0;
  logic                wr_ready;
  logic [WIDTH-1:0]    wr_data = '0;
  logic [ADDR_WIDTH:0] wr_level;
  logic                rd_valid;
  logic                rd_ready = 1'b0;
  logic [WIDTH-1:0]    rd_data;
  logic [ADDR_WIDTH:0] rd_level;

  wf_async_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .wr_level (wr_level),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data),
    .rd_level (rd_level)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [WIDTH-1:0] expected [$];
  int      expected_epoch [$];
  int      failures      = 0;
  longint  written       = 0;
  longint  read_count    = 0;
  longint  lost_writes   = 0;
  longint  late_reads    = 0;
  int      resets        = 0;
  int      first_checks  = 0;
  int      full_seen     = 0;
  realtime released_at   = 0.0;
  realtime worst_resume  = 0.0;
  bit      capture_first = 1'b0;
  bit      first_pending = 1'b0;
  logic [WIDTH-1:0] first_word;
  realtime first_written;

  // A side sees the other's reset within three cycles of its own clock, and
  // only in those cycles may it still take a transfer. Words written then
  // are lost, and words read then are words written before the reset.
  localparam int SEEN_CYCLES = 3;

  int write_epoch  = 0;
  int write_window = 0;
  int read_window  = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) $display("tb_async_fifo: FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // The slower clock sets the bounds after a reset and for a word's passage
  function automatic real slow_period();
    return (wr_period > rd_period) ? wr_period : rd_period;
  endfunction

  // Words written before the latest write reset are dropped once the read
  // side has seen that reset
  function automatic void drop_old_words();
    while (expected.size() != 0 && expected_epoch[0] < write_epoch) begin
      void'(expected.pop_front());
      void'(expected_epoch.pop_front());
    end
  endfunction

  // Write side: a word stays offered until it is taken
  int  write_percent = 70;
  int  read_percent  = 70;
  bit  writer_on     = 1'b1;
  bit  reader_forced = 1'b0;
  bit  reader_off    = 1'b0;
  logic [WIDTH-1:0] next_value = 32'h1000_0000;

  always @(posedge wr_clk) begin
    if (wr_level > DEPTH) fail($sformatf("write level %0d above the depth", wr_level));
    if (wr_valid && wr_ready) begin
      if (wr_rst) begin
        fail("write taken while the write side is in reset");
      end else if (write_window > 0) begin
        lost_writes++;
      end else if (rd_rst) begin
        fail("write taken after the write side has seen the read reset");
      end else begin
        expected.push_back(wr_data);
        expected_epoch.push_back(write_epoch);
        written++;
        if (expected.size() > DEPTH + 2)
          fail($sformatf("%0d words held, more than the depth and two stages", expected.size()));
        if (capture_first) begin
          capture_first = 1'b0;
          first_word    = wr_data;
          first_written = $realtime;
          first_pending = 1'b1;
          if ($realtime - released_at > worst_resume) worst_resume = $realtime - released_at;
        end
      end
      wr_valid <= 1'b0;
    end
    if (write_window > 0) write_window--;
    if ((!wr_valid || wr_ready) && writer_on && !wr_rst && ($urandom % 100) < write_percent) begin
      wr_valid   <= 1'b1;
      wr_data    <= next_value;
      next_value  = next_value + 1;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_level > DEPTH) fail($sformatf("read level %0d above the depth", rd_level));
    if (rd_valid && rd_rst) fail("read data offered while the read side is in reset");
    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("word %h read from an empty FIFO", rd_data));
      end else begin
        if (rd_data !== expected[0])
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        if (expected_epoch[0] < write_epoch) late_reads++;
        void'(expected.pop_front());
        void'(expected_epoch.pop_front());
      end
      read_count++;
      if (first_pending && rd_data === first_word) begin
        first_pending = 1'b0;
        first_checks++;
        if ($realtime - first_written > 10.0 * slow_period())
          fail($sformatf("first word after a reset took %0.1f ns", $realtime - first_written));
      end
    end
    if (read_window > 0) begin
      read_window--;
      if (read_window == 0) drop_old_words();
    end
    rd_ready <= !reader_off && (reader_forced || ($urandom % 100) < read_percent);
  end

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  // Either side is reset asynchronously at a random instant and released on
  // its own clock edge. A read reset empties the FIFO at once. A write reset
  // empties it once the read side has seen it.
  function automatic bit near_edge(input realtime at, input real period, input real offset);
    real phase;
    phase = (at - offset) - $floor((at - offset) / (period / 2.0)) * (period / 2.0);
    return phase < 0.05 || phase > period / 2.0 - 0.05;
  endfunction

  task automatic reset_side(input bit write_side, input int cycles);
    realtime wait_time;
    do wait_time = ($urandom % 1000) / 1000.0 * (write_side ? wr_period : rd_period);
    while (near_edge($realtime + wait_time, wr_period, wr_period * 0.37) ||
           near_edge($realtime + wait_time, rd_period, rd_period * 0.71));
    #(wait_time);
    if (write_side) begin
      wr_rst = 1'b1;
      write_epoch++;
      read_window = SEEN_CYCLES;
    end else begin
      rd_rst = 1'b1;
      expected.delete();
      expected_epoch.delete();
      write_window = SEEN_CYCLES;
    end
    capture_first = 1'b0;
    first_pending = 1'b0;
    resets++;
    if (write_side) repeat (cycles) @(posedge wr_clk);
    else            repeat (cycles) @(posedge rd_clk);
    #0.1;
    if (write_side) wr_rst = 1'b0;
    else            rd_rst = 1'b0;
    released_at = $realtime;
  endtask

  // After the resets end, the next word offered must be taken within
  // RESUME_CYCLES periods of the slower clock, and delivered within ten
  localparam int RESUME_CYCLES = 18;

  task automatic first_transfer();
    reader_forced = 1'b1;
    write_percent = 100;
    capture_first = 1'b1;
    while (capture_first) begin
      if ($realtime - released_at > RESUME_CYCLES * slow_period()) begin
        fail("no write taken after a reset");
        capture_first = 1'b0;
      end
      @(posedge wr_clk);
    end
    repeat (30) @(posedge rd_clk);
    if (first_pending) fail("first word after a reset not delivered");
    first_pending = 1'b0;
    reader_forced = 1'b0;
  endtask

  // Reader stopped until the writer is refused: the FIFO holds its depth
  task automatic fill_check();
    realtime start;
    reader_off    = 1'b1;
    write_percent = 100;
    start         = $realtime;
    repeat (DEPTH * 4 + 40) @(posedge wr_clk);
    if (wr_ready) fail("writer still taken with the reader stopped");
    if (expected.size() < DEPTH)
      fail($sformatf("refused after only %0d words, depth %0d", expected.size(), DEPTH));
    else
      full_seen++;
    reader_off = 1'b0;
  endtask

  // ==========================================================================
  // Programme
  // ==========================================================================

  initial begin
    int rounds;
    void'($value$plusargs("wr_period=%f", wr_period));
    void'($value$plusargs("rd_period=%f", rd_period));
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 24;

    repeat (5) @(posedge wr_clk);
    #0.1 wr_rst = 1'b0;
    repeat (3) @(posedge rd_clk);
    #0.1 rd_rst = 1'b0;
    released_at = $realtime;
    first_transfer();

    for (int round = 0; round < rounds; round++) begin
      repeat (50 + $urandom % 400) @(posedge wr_clk);
      write_percent = 20 + $urandom % 80;
      read_percent  = 20 + $urandom % 80;
      case (round % 5)
        0: reset_side(1'b1, 1 + $urandom % 12);
        1: reset_side(1'b0, 1 + $urandom % 12);
        2: fork
             reset_side(1'b1, 1 + $urandom % 12);
             reset_side(1'b0, 1 + $urandom % 12);
           join
        // A second reset while the flush of the first is still under way
        3: begin
             bit first_side;
             first_side = $urandom % 2;
             reset_side(first_side, 1 + $urandom % 4);
             #(($urandom % 200) / 10.0 * slow_period());
             reset_side($urandom % 2, 1 + $urandom % 4);
           end
        default: fill_check();
      endcase
      if (round % 5 != 4) first_transfer();
    end

    // Drain
    writer_on = 1'b0;
    wait (wr_valid === 1'b0);
    reader_forced = 1'b1;
    repeat (DEPTH * 4 + 40) @(posedge rd_clk);
    if (expected.size() != 0) fail($sformatf("%0d words never delivered", expected.size()));
    if (written < 1000 || first_checks < rounds / 2 || full_seen == 0)
      fail($sformatf("too little traffic: %0d words, %0d first transfers, %0d fills", written,
                     first_checks, full_seen));

    $display("tb_async_fifo: depth %0d, write %0.3f ns, read %0.3f ns: %0d words, %0d resets, %0d first transfers, %0d fills, %0d lost and %0d late across resets, slowest resume %0.1f slow periods, %0d failures",
             DEPTH, wr_period, rd_period, written, resets, first_checks, full_seen, lost_writes,
             late_reads, worst_resume / slow_period(), failures);
    if (failures == 0) $display("tb_async_fifo PASS");
    else               $display("tb_async_fifo FAIL");
    $finish;
  end

endmodule
