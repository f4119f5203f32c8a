// ============================================================================
// wf_rx_core.sv : receiver fabric from IDDRX2F samples to hit FIFO
// ============================================================================

// The word reset also clears counters and pointers synchronously, which
// puts the clear on the flip-flops' own LSR input. The reset lasts several
// cycles, so the clear always takes effect.
/* verilator lint_off SYNCASYNCNET */

module wf_rx_core #(
  parameter logic [2:0] SENSOR = 3'd0
) (
  input  logic                clk_word,
  input  logic                rst_word,
  input  logic [7:0]          sample,          // lane l in bits 4l+3:4l, Q0 lowest
  output logic [1:0]          delay_loadn,
  output logic [1:0]          delay_move,
  output logic [1:0]          delay_direction,
  input  logic [1:0]          delay_cflag,
  input  wf_pkg::board_time_t board_time,
  input  logic                retrain,
  input  wf_pkg::reg_req_t    reg_req,
  output logic [31:0]         reg_rdata,
  output logic                trained,
  output logic                masked,
  output logic [3:0]          events,

  input  logic                clk_cluster,
  input  logic                rst_cluster,
  output logic                hit_valid,
  input  logic                hit_ready,
  output wf_pkg::hit_t        hit
);

  import wf_pkg::*;

  localparam int ENTRY_W = 94;

  logic restart;
  logic mask;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [1:0]  raw_valid;
  logic [12:0] raw_window [2];
  logic [1:0]  raw_end [2];
  logic [1:0]  raw_comma;
  logic [1:0]  raw_moved;
  logic [1:0]  symbol_valid;
  logic        symbol_comma;
  logic        symbol_moved;
  logic        symbol_idle;
  logic        symbol_code_error;
  logic        symbol_disparity_error;
  logic [7:0]  symbol_data;
  logic [1:0]  lane_locked;
  logic [1:0]  lane_down;
  logic [6:0]  tap [2];
  logic [7:0]  eye_width [2];

  // A locked lane delivers exactly two symbols in five cycles, so one block
  // of cycles marks the error blocks of both lanes. The block is counted by
  // a 12-bit LFSR, which takes one LUT per step instead of a carry chain,
  // and which starts again from 1 after BLOCK_CYCLES states.
  localparam int BLOCK_CYCLES = wf_rx_pkg::ERROR_WINDOW * 5 / 2;

  function automatic logic [11:0] block_step(input logic [11:0] state);
    return {state[10:0], state[11] ^ state[5] ^ state[3] ^ state[0]};
  endfunction

  function automatic logic [11:0] block_state_at(input int steps);
    logic [11:0] state;
    state = 12'd1;
    for (int i = 0; i < steps; i++) state = block_step(state);
    return state;
  endfunction

  localparam logic [11:0] BLOCK_PENULTIMATE = block_state_at(BLOCK_CYCLES - 2);

  logic [11:0] block_state;
  logic        block_end;

  always_ff @(posedge clk_word) begin
    if (rst_word || block_end) block_state <= 12'd1;
    else                       block_state <= block_step(block_state);
  end

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) block_end <= 1'b0;
    else          block_end <= (block_state == BLOCK_PENULTIMATE);
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    wf_rx_lane u_lane (
      .clk             (clk_word),
      .rst             (rst_word),
      .sample          (sample[4*l +: 4]),
      .restart         (restart),
      .delay_loadn     (delay_loadn[l]),
      .delay_move      (delay_move[l]),
      .delay_direction (delay_direction[l]),
      .delay_cflag     (delay_cflag[l]),
      .raw_valid       (raw_valid[l]),
      .raw_window      (raw_window[l]),
      .raw_end         (raw_end[l]),
      .raw_comma       (raw_comma[l]),
      .raw_moved       (raw_moved[l]),
      .symbol_valid    (symbol_valid[l]),
      .symbol_comma    (symbol_comma),
      .symbol_moved    (symbol_moved),
      .symbol_error    (symbol_code_error || symbol_disparity_error),
      .block_end       (block_end),
      .locked          (lane_locked[l]),
      .down            (lane_down[l]),
      .tap             (tap[l]),
      .eye_width       (eye_width[l])
    );
  end

  // ==========================================================================
  // Shared decoder
  // ==========================================================================

  // A locked lane emits at most one symbol in two cycles, so one decoder
  // serves both, and the symbol is cut from its lane's bit window here. A
  // symbol that meets one of the other lane waits one cycle in its lane
  // register, and a waiting symbol goes first. Only a lane that is still
  // searching for its comma can emit twice in a row and lose one. Of two new
  // symbols the lagging lane's goes first, because the leading lane's symbol
  // waits in the deskew buffer anyway and the word's arrival time must not
  // grow.
  logic        skew_lane;
  logic [1:0]  waiting;
  logic [1:0]  request;
  logic        serve;
  logic [12:0] window;
  logic [1:0]  window_end;
  logic        code_valid;
  logic        code_lane;
  logic [9:0]  code;
  logic        code_comma;
  logic        code_moved;

  assign request    = raw_valid | waiting;
  assign serve      = (|waiting) ? waiting[1] : (&request) ? !skew_lane : request[1];
  assign window     = raw_window[serve];
  assign window_end = raw_end[serve];

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) begin
      waiting    <= '0;
      code_valid <= 1'b0;
    end else begin
      waiting[0] <= request[0] && serve;
      waiting[1] <= request[1] && !serve;
      code_valid <= |request;
    end
  end

  always_ff @(posedge clk_word) begin
    code_lane  <= serve;
    code       <= window[{2'b00, window_end} +: 10];
    code_comma <= raw_comma[serve];
    code_moved <= raw_moved[serve];
  end

  logic [1:0] running_disparity;
  logic [7:0] decoded_data;
  logic       decoded_control;
  logic       decoded_code_error;
  logic       decoded_disparity_error;
  logic       disparity_after;

  wf_rx_decode u_decode (
    .code            (code),
    .rd              (running_disparity[code_lane]),
    .data            (decoded_data),
    .control         (decoded_control),
    .code_error      (decoded_code_error),
    .disparity_error (decoded_disparity_error),
    .rd_next         (disparity_after)
  );

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) begin
      running_disparity      <= '0;
      symbol_valid           <= '0;
      symbol_idle            <= 1'b0;
      symbol_code_error      <= 1'b0;
      symbol_disparity_error <= 1'b0;
      symbol_comma           <= 1'b0;
      symbol_moved           <= 1'b0;
    end else begin
      symbol_valid <= {code_valid && code_lane, code_valid && !code_lane};
      if (code_valid) begin
        running_disparity[code_lane] <= disparity_after;
        symbol_idle            <= decoded_control && !decoded_disparity_error;
        symbol_code_error      <= decoded_code_error;
        symbol_disparity_error <= decoded_disparity_error;
        symbol_comma           <= code_comma;
        symbol_moved           <= code_moved;
      end
    end
  end

  always_ff @(posedge clk_word) begin
    if (code_valid) symbol_data <= decoded_data;
  end

  // ==========================================================================
  // Deskew
  // ==========================================================================

  logic        deskew_lost;
  logic [3:0]  skew;
  logic        pair_valid;
  logic [15:0] pair_data;
  logic        pair_idle;
  logic        pair_error;
  logic        pair_frame;

  wf_rx_deskew u_deskew (
    .clk        (clk_word),
    .rst        (rst_word),
    .enable     (&lane_locked && !restart),
    .in_valid   (symbol_valid),
    .in_data    (symbol_data),
    .in_idle    (symbol_idle),
    .in_error   (symbol_code_error || symbol_disparity_error),
    .aligned    (trained),
    .lost       (deskew_lost),
    .skew       (skew),
    .skew_lane  (skew_lane),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_idle  (pair_idle),
    .pair_error (pair_error),
    .pair_frame (pair_frame)
  );

  // ==========================================================================
  // Link supervision
  // ==========================================================================

  logic retrain_write;
  logic trained_before;
  logic link_up;
  logic link_down;

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) begin
      restart        <= 1'b0;
      trained_before <= 1'b0;
    end else begin
      restart        <= retrain || retrain_write || (|lane_down) || deskew_lost;
      trained_before <= trained;
    end
  end

  assign link_up   = trained && !trained_before;
  assign link_down = !trained && trained_before;

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // The head holds bytes 5 to 2 until the next word's first pair, so it is
  // still valid in the cycle after the last pair, when the hit is written.
  logic [1:0]  pairs_taken;
  logic        framed;
  logic        pair_taken;
  logic        word_complete;
  logic        word_broken;
  logic        word_hit;
  logic        word_other;
  logic [31:0] word_head;
  logic [15:0] word_tail;
  logic [16:0] pop_time;

  assign pair_taken    = trained && pair_valid && (framed || pair_frame) && !pair_idle && !pair_error;
  assign word_complete = pair_taken && (pairs_taken == 2'd2);
  assign word_hit      = word_complete && !mask && (word_head[31:30] == WORD_HIT);
  assign word_other    = word_complete && !mask && (word_head[31:30] != WORD_HIT);

  // The stamp is the board time of the cycle in which the deskew pops the
  // last pair, one cycle before the pair reaches this stage.
  always_ff @(posedge clk_word) pop_time <= board_time[16:0];

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) begin
      pairs_taken <= '0;
      framed      <= 1'b0;
      word_broken <= 1'b0;
    end else begin
      word_broken <= 1'b0;

      if (!trained) begin
        pairs_taken <= '0;
        framed      <= 1'b0;
      end else if (pair_valid) begin
        if (pair_error) begin
          word_broken <= (pairs_taken != 2'd0);
          pairs_taken <= '0;
          framed      <= 1'b0;
        end else if (pair_idle) begin
          word_broken <= (pairs_taken != 2'd0);
          pairs_taken <= '0;
          framed      <= 1'b1;
        end else if (framed || pair_frame) begin
          framed      <= 1'b1;
          pairs_taken <= (pairs_taken == 2'd2) ? 2'd0 : pairs_taken + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_word) begin
    if (pair_taken) begin
      unique case (pairs_taken)
        2'd0:    word_head[31:16] <= pair_data;
        2'd1:    word_head[15:0]  <= pair_data;
        default: word_tail        <= pair_data;
      endcase
    end
  end

  // ==========================================================================
  // Time extension and hit FIFO
  // ==========================================================================

  // Head: kind 31:30, column 29:22, row 21:14, coarse 15:2 in 13:0. Tail:
  // coarse 1:0 in 15:14, fine 13:10, ToT 9:0.
  logic        extended_valid;
  logic [31:0] extended_upper;
  logic [15:0] difference;
  logic        ahead;

  wf_rx_extend u_extend (
    .clk            (clk_word),
    .rst            (rst_word),
    .in_valid       (word_hit),
    .in_coarse      ({word_head[13:0], pair_data[15:14]}),
    .in_stamp       (pop_time),
    .board_upper    (board_time[47:16]),
    .out_valid      (extended_valid),
    .out_upper      (extended_upper),
    .out_difference (difference),
    .out_ahead      (ahead)
  );

  logic               fifo_wr_ready;
  logic [9:0]         fifo_wr_level;
  logic               hit_written;
  logic               hit_dropped;
  logic               hit_flushed;
  logic [ENTRY_W-1:0] fifo_rd_data;
  logic               read_ahead;

  assign hit_written = extended_valid && fifo_wr_ready;
  assign hit_dropped = extended_valid && !fifo_wr_ready;

  wf_rx_fifo #(.WIDTH(ENTRY_W), .ADDR_WIDTH(9)) u_fifo (
    .wr_clk     (clk_word),
    .wr_rst     (rst_word),
    .wr_valid   (extended_valid),
    .wr_ready   (fifo_wr_ready),
    .wr_data    ({word_head[29:14], word_tail[9:0], extended_upper, word_head[13:0], word_tail[15:10],
                  difference}),
    .wr_flag    (ahead),
    .wr_level   (fifo_wr_level),
    .wr_flushed (hit_flushed),
    .rd_clk     (clk_cluster),
    .rd_rst     (rst_cluster),
    .rd_valid   (hit_valid),
    .rd_ready   (hit_ready),
    .rd_data    (fifo_rd_data),
    .rd_flag    (read_ahead)
  );

  // ==========================================================================
  // Cluster side: rebuild the hit
  // ==========================================================================

  // The FIFO keeps the ahead flag of each entry beside it, so no decode of
  // the difference delays the adder behind the block RAM output.
  hit_time_t   read_time;
  logic [15:0] read_difference;

  assign read_time       = fifo_rd_data[67:16];
  assign read_difference = fifo_rd_data[15:0];

  assign hit.column    = fifo_rd_data[93:86];
  assign hit.row       = fifo_rd_data[85:78];
  assign hit.tot       = fifo_rd_data[77:68];
  assign hit.time_fine = read_time;
  assign hit.arrival   = read_time[51:4] + {{32{read_ahead}}, read_difference};

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [3:0] BLOCK = {2'b00, SENSOR[1:0]};

  localparam logic [7:0] ADDR_CONTROL  = 8'h00;
  localparam logic [7:0] ADDR_STATUS   = 8'h01;
  localparam logic [7:0] ADDR_EYE      = 8'h02;
  localparam logic [7:0] ADDR_LEVEL    = 8'h03;
  localparam logic [7:0] ADDR_COUNTERS = 8'h08;
  localparam logic [7:0] ADDR_FLUSHED  = 8'h10;

  logic       selected;
  logic       written;
  logic [7:0] index;

  assign selected      = reg_req.stb && (reg_req.addr[11:8] == BLOCK);
  assign written       = selected && reg_req.we;
  assign index         = reg_req.addr[7:0];
  assign retrain_write = written && (index == ADDR_CONTROL) && reg_req.wdata[1];
  assign masked        = mask;

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word)                                mask <= 1'b0;
    else if (written && index == ADDR_CONTROL)   mask <= reg_req.wdata[0];
  end

  // Counters
  logic        code_errors;
  logic        disparity_errors;
  logic        counter_index;
  logic        counter_access;
  logic        counter_ready;
  logic [31:0] counter_value;

  assign code_errors      = trained && (|symbol_valid) && symbol_code_error;
  assign disparity_errors = trained && (|symbol_valid) && symbol_disparity_error;
  assign counter_index    = (index[7:3] == ADDR_COUNTERS[7:3]) || (index == ADDR_FLUSHED);
  assign counter_access   = selected && counter_index;

  // Events are registered on their way in, which takes the FIFO's full
  // flag out of the counter path. They are counted one cycle later.
  logic [8:0] counted;

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) counted <= '0;
    else          counted <= {hit_flushed, word_broken, link_down, restart, disparity_errors, code_errors, word_other,
                              hit_dropped, hit_written};
  end

  // Word events and link falls come at least five cycles apart, flushed
  // hits two
  wf_rx_counters #(.COUNT(9), .WIDE(9'b1_0011_1000)) u_counters (
    .clk       (clk_word),
    .rst       (rst_word),
    .increment (counted),
    .strobe    (reg_req.stb),
    .clear     (counter_access && reg_req.we),
    .select    ({index[4], index[2:0]}),
    .ready     (counter_ready),
    .value     (counter_value)
  );

  // Read back. Offsets 0 to 3 are chosen by the two low address bits, and
  // an access to no register reads zero through the flip-flops' own reset.
  logic        read_low;
  logic        read_counter;
  logic [22:0] low_value;

  assign read_low     = (index[7:2] == ADDR_CONTROL[7:2]);
  assign read_counter = counter_index && counter_ready;

  always_comb begin
    unique case (index[1:0])
      ADDR_CONTROL[1:0]: low_value = {22'd0, mask};
      ADDR_STATUS[1:0]:  low_value = {tap[1], 1'b0, tap[0], skew, skew_lane, lane_locked, trained};
      ADDR_EYE[1:0]:     low_value = {7'd0, eye_width[1], eye_width[0]};
      ADDR_LEVEL[1:0]:   low_value = {13'd0, fifo_wr_level};
    endcase
  end

  always_ff @(posedge clk_word) begin
    if (rst_word || !selected || !(read_low || read_counter))
      reg_rdata[22:0] <= '0;
    else
      reg_rdata[22:0] <= read_low ? low_value : counter_value[22:0];

    // Only the counters reach above bit 22
    if (rst_word || !selected || !read_counter) reg_rdata[31:23] <= '0;
    else                                        reg_rdata[31:23] <= counter_value[31:23];
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) events <= '0;
    else          events <= {code_errors || disparity_errors, hit_dropped, link_down, link_up};
  end

endmodule
/* verilator lint_on SYNCASYNCNET */

// ============================================================================
// Hit FIFO
// ============================================================================

// The FIFO shares this file with the core so that every source list that
// names the core also brings its FIFO.

// The pointers have no reset, only their configuration value, so the write
// count survives a word reset and the read side can still see what was
// written before it. A word reset makes the read side discard the stored
// entries one by one, and the write side counts every read-pointer step it
// sees while it waits for the discard to finish. A cluster reset moves the
// read pointer onto the write pointer and counts nothing. The entry in the
// output register has already left the memory and survives a word reset.

// Each side takes only its own reset directly. The read side sees a word
// reset through two flip-flops, and the write side sees a cluster reset
// through the acknowledge, which that reset clears.

// Registers without a reset take their configuration value, on purpose, and
// the read pointer follows the write pointer through a cluster reset.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
module wf_rx_fifo #(
  parameter int WIDTH      = 94,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_flag,      // kept beside the entry
  output logic [ADDR_WIDTH:0]   wr_level,
  output logic                  wr_flushed,   // one entry discarded after a word reset

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_flag
);

  localparam int DEPTH = 1 << ADDR_WIDTH;
  typedef logic [ADDR_WIDTH:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH:0] memory [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  pointer_t wr_pointer       = '0;
  pointer_t wr_gray          = '0;
  pointer_t rd_gray          = '0;
  pointer_t rd_pointer_at_wr = '0;
  (* async_reg = "true" *) pointer_t rd_gray_stage = '0;
  (* async_reg = "true" *) pointer_t rd_gray_at_wr = '0;
  logic     wr_fire;
  logic     wr_room;
  logic     wr_commit;

  assign wr_ready = wr_room;
  assign wr_fire  = wr_valid && wr_room;
  assign wr_level = wr_pointer - rd_pointer_at_wr;

  always_ff @(posedge wr_clk) begin
    if (wr_fire) memory[wr_pointer[ADDR_WIDTH-1:0]] <= {wr_flag, wr_data};
  end

  // An entry is counted in the Gray pointer a cycle after its write, by a
  // register that the word reset clears, so an entry whose write meets that
  // reset is never read. The Gray pointer steps from its own value, so a
  // step that meets the reset changes one bit. The reset puts the write
  // pointer back on the counted entries.
  always_ff @(posedge wr_clk) begin
    if (wr_rst)       wr_pointer <= from_gray(wr_gray);
    else if (wr_fire) wr_pointer <= wr_pointer + 1'b1;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_commit <= 1'b0;
    else        wr_commit <= wr_fire;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_commit) wr_gray <= to_gray(from_gray(wr_gray) + 1'b1);
  end

  always_ff @(posedge wr_clk) begin
    rd_gray_stage    <= rd_gray;
    rd_gray_at_wr    <= rd_gray_stage;
    rd_pointer_at_wr <= from_gray(rd_gray_at_wr);
  end

  // The read pointer moves by at most one step per write cycle, and the
  // parity of a Gray code flips with every step
  logic read_step;

  assign read_step = (^rd_gray_at_wr) != rd_pointer_at_wr[0];

  // Flush wait: from a word reset until the read side has dropped its
  // acknowledge and raised it again, which it does only after the discard.
  // Read steps seen while the acknowledge is low are discards.
  (* async_reg = "true" *) logic [1:0] ack_sync = 2'b00;
  logic ack_settled = 1'b0;
  logic flush_wait;
  logic ack_dropped;
  logic ack;

  always_ff @(posedge wr_clk) begin
    ack_sync    <= {ack_sync[0], ack};
    ack_settled <= ack_sync[1];
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      flush_wait  <= 1'b1;
      ack_dropped <= 1'b0;
      wr_flushed  <= 1'b0;
    end else begin
      if (!ack_sync[1])              ack_dropped <= 1'b1;
      if (ack_dropped && ack_sync[1]) flush_wait <= 1'b0;
      wr_flushed <= flush_wait && ack_dropped && read_step;
    end
  end

  // Registered room with one entry of margin, so at most DEPTH - 1 entries
  // are held. The level never exceeds DEPTH, so bit ADDR_WIDTH or all lower
  // bits set means DEPTH - 1 or more. Writes also wait for the acknowledge,
  // which the read side holds low while it discards and through its reset.
  // The acknowledge must be seen for two cycles, so that the read pointer
  // moved by a cluster reset has passed its longer synchronizer first.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_room <= 1'b0;
    else        wr_room <= !flush_wait && ack_sync[1] && ack_settled &&
                           !(wr_level[ADDR_WIDTH] || (&wr_level[ADDR_WIDTH-1:0]));
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  pointer_t rd_pointer;
  (* async_reg = "true" *) pointer_t wr_gray_stage = '0;
  (* async_reg = "true" *) pointer_t wr_gray_at_rd = '0;
  (* async_reg = "true" *) logic [1:0] word_reset_sync = 2'b11;
  logic     word_reset_seen;
  logic     empty;
  logic     fetch;
  logic     discard;
  logic     phase;

  always_ff @(posedge rd_clk) begin
    wr_gray_stage   <= wr_gray;
    wr_gray_at_rd   <= wr_gray_stage;
    word_reset_sync <= {word_reset_sync[0], wr_rst};
  end

  assign word_reset_seen = word_reset_sync[1];
  assign empty           = (rd_gray == wr_gray_at_rd);

  // Entries are discarded on every other cycle, so the write side sees at
  // most one read step per word cycle. The acknowledge rises two cycles after
  // the last discard, so that step is seen before the acknowledge.
  assign fetch   = ack && !word_reset_seen && !empty && (!rd_valid || rd_ready);
  assign discard = !ack && !word_reset_seen && !empty && phase;

  // The read side keeps its pointer in Gray code only, so a cluster reset
  // copies the write pointer without decoding it
  assign rd_pointer = from_gray(rd_gray);

  // The copy waits for a registered copy of the cluster reset, so that the
  // reset's arrival changes at most the one bit of a step.
  logic rd_rst_held = 1'b1;

  always_ff @(posedge rd_clk) rd_rst_held <= rd_rst;

  always_ff @(posedge rd_clk) begin
    if (rd_rst_held)           rd_gray <= wr_gray_at_rd;
    else if (fetch || discard) rd_gray <= to_gray(rd_pointer + 1'b1);
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      ack      <= 1'b0;
      phase    <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      ack   <= !word_reset_seen && (ack || (empty && phase));
      phase <= !phase;
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) {rd_flag, rd_data} <= memory[rd_pointer[ADDR_WIDTH-1:0]];
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on DECLFILENAME */
