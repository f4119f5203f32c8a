// ============================================================================
// wf_async_fifo.sv : dual-clock FIFO with Gray pointers
// ============================================================================

// Each side is cleared at once by its own reset only. It learns of the other
// side's reset through the flush handshake of wf_fifo_flush, below, whose
// signals cross through synchronizers of its own clock. Both sides restart
// from zero after every flush.

// A word is counted in the write pointer seen by the read side one cycle
// after its write, and the counting register is cleared by the write reset.
// A word whose write meets that reset is therefore never read.

// The Gray pointers have no reset and start from their configuration value.
/* verilator lint_off PROCASSINIT */
module wf_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 9
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR_WIDTH:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [ADDR_WIDTH:0] rd_level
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

  // One Gray step from the register's own value, so a step that meets a
  // reset changes one bit and leaves either the old or the new count
  function automatic pointer_t gray_step(input pointer_t gray);
    return to_gray(from_gray(gray) + 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Flush handshake
  // --------------------------------------------------------------------------

  pointer_t wr_gray = '0;
  pointer_t rd_gray = '0;
  logic     wr_request, wr_ack, wr_zero, wr_run;
  logic     rd_request, rd_ack, rd_zero, rd_run;

  wf_fifo_flush u_wr_flush (
    .clk          (wr_clk),
    .rst          (wr_rst),
    .peer_request (rd_request),
    .peer_ack     (rd_ack),
    .gray_zero    (wr_gray == '0),
    .request      (wr_request),
    .ack          (wr_ack),
    .zero         (wr_zero),
    .run          (wr_run)
  );

  wf_fifo_flush u_rd_flush (
    .clk          (rd_clk),
    .rst          (rd_rst),
    .peer_request (wr_request),
    .peer_ack     (wr_ack),
    .gray_zero    (rd_gray == '0),
    .request      (rd_request),
    .ack          (rd_ack),
    .zero         (rd_zero),
    .run          (rd_run)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] memory [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  pointer_t wr_pointer;
  pointer_t rd_gray_at_wr;
  pointer_t rd_pointer_at_wr;
  logic     wr_room;
  logic     wr_fire;
  logic     wr_commit;

  wf_sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  always_ff @(posedge wr_clk) rd_pointer_at_wr <= from_gray(rd_gray_at_wr);

  assign wr_level = wr_run ? wr_pointer - rd_pointer_at_wr : '0;

  // Registered room with one entry of margin: a write in this cycle is
  // assumed, so the level after the next write is still at most DEPTH.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_room <= 1'b0;
    else        wr_room <= wr_run && (wr_level <= pointer_t'(DEPTH - 2));
  end

  assign wr_ready = wr_room;
  assign wr_fire  = wr_valid && wr_room;

  always_ff @(posedge wr_clk) begin
    if (wr_fire) memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_pointer <= '0;
      wr_commit  <= 1'b0;
    end else begin
      wr_commit <= wr_fire;
      if (!wr_run)      wr_pointer <= '0;
      else if (wr_fire) wr_pointer <= wr_pointer + 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_zero)        wr_gray <= '0;
    else if (wr_commit) wr_gray <= gray_step(wr_gray);
  end

  // --------------------------------------------------------------------------
  // Read side: registered memory read, one output stage
  // --------------------------------------------------------------------------

  pointer_t rd_pointer;
  pointer_t wr_gray_at_rd;
  pointer_t wr_pointer_at_rd;
  logic     fetch_valid;
  logic     fetch;
  logic     stage_take;

  wf_sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk) wr_pointer_at_rd <= from_gray(wr_gray_at_rd);

  assign rd_level = rd_run ? wr_pointer_at_rd - rd_pointer : '0;

  // The output stage is refilled whenever it is empty or being emptied.
  assign stage_take = !rd_valid || rd_ready;
  assign fetch      = (rd_level != '0) && (!fetch_valid || stage_take);

  logic [WIDTH-1:0] rd_data_fetch;

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data_fetch <= memory[rd_pointer[ADDR_WIDTH-1:0]];
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_pointer  <= '0;
      fetch_valid <= 1'b0;
      rd_valid    <= 1'b0;
    end else if (!rd_run) begin
      rd_pointer  <= '0;
      fetch_valid <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      if (fetch)           rd_pointer  <= rd_pointer + 1'b1;
      if (stage_take)      rd_valid    <= fetch_valid;
      if (fetch)           fetch_valid <= 1'b1;
      else if (stage_take) fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (stage_take && fetch_valid) rd_data <= rd_data_fetch;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_zero)    rd_gray <= '0;
    else if (fetch) rd_gray <= gray_step(rd_gray);
  end

endmodule
/* verilator lint_on PROCASSINIT */

// ============================================================================
// Flush handshake of one FIFO side
// ============================================================================

// The module shares this file with the FIFO, so every source list that names
// the FIFO also brings it. The record FIFO of the ring uses it as well.

// A side in reset raises its request. The other side sees it through two
// flip-flops, stops, zeroes its Gray pointer and then acknowledges. The
// requester, once out of reset, zeroes its own pointer on that acknowledge,
// drops the request a cycle later and waits for the acknowledge to fall.
// Each side zeroes its pointer only while the other side is stopped, and
// it runs again three cycles after its part ends, by which time the other
// side's zeroed pointer has passed its synchronizer and decoder.

// The acknowledge has no reset, so it follows the other side's request
// through a reset of its own side.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off PROCASSINIT */
module wf_fifo_flush (
  input  logic clk,
  input  logic rst,
  input  logic peer_request,
  input  logic peer_ack,
  input  logic gray_zero,
  output logic request,
  output logic ack,
  output logic zero,
  output logic run
);

  logic       peer_request_seen;
  logic       peer_ack_seen;
  logic       release_wait;
  logic       busy;
  logic [1:0] settle;
  logic       up;

  wf_sync_bits #(.WIDTH(2)) u_peer_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({peer_request, peer_ack}),
    .q   ({peer_request_seen, peer_ack_seen})
  );

  // Requester
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request      <= 1'b1;
      release_wait <= 1'b0;
    end else if (request) begin
      if (peer_ack_seen && gray_zero) begin
        request      <= 1'b0;
        release_wait <= 1'b1;
      end
    end else if (!peer_ack_seen) begin
      release_wait <= 1'b0;
    end
  end

  // Responder
  logic acknowledge = 1'b0;

  always_ff @(posedge clk) acknowledge <= peer_request_seen && gray_zero;

  assign ack = acknowledge;

  assign zero = (request && peer_ack_seen) || peer_request_seen;
  assign busy = request || release_wait || peer_request_seen || ack;

  // Settling after the handshake
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle <= '1;
      up     <= 1'b0;
    end else begin
      settle <= {settle[0], busy};
      up     <= !busy && (settle == '0);
    end
  end

  assign run = up && !busy;

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on DECLFILENAME */
