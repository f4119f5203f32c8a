// ============================================================================
// wf_ring_records.sv : record FIFO, cluster to sdram, read in place
// ============================================================================

// The reset, flush and pointer scheme is that of wf_async_fifo, whose file
// also holds the flush handshake. The read side has no output register: the
// head record is read from the LUT RAM where it stands and stays there until
// it is popped.

// The Gray pointers have no reset and start from their configuration value.
/* verilator lint_off PROCASSINIT */
module wf_ring_records #(
  parameter int WIDTH      = 97,
  parameter int ADDR_WIDTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data      // bit WIDTH-1 registered, the rest in place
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

  // The region bits are kept apart, so the head's region can be registered
  // from the next read pointer without a second read port on the records.
  logic [WIDTH-2:0] memory  [DEPTH];
  logic             regions [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  pointer_t wr_pointer;
  pointer_t rd_gray_at_wr;
  pointer_t rd_pointer_at_wr;
  pointer_t wr_level;
  logic     wr_fire;
  logic     wr_commit;

  wf_sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (1'b0),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  always_ff @(posedge wr_clk) rd_pointer_at_wr <= from_gray(rd_gray_at_wr);

  assign wr_level = wr_pointer - rd_pointer_at_wr;

  // Registered room with one entry of margin, as in wf_async_fifo
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_ready <= 1'b0;
    else        wr_ready <= wr_run && (wr_level <= pointer_t'(DEPTH - 2));
  end

  assign wr_fire = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_fire) begin
      memory[wr_pointer[ADDR_WIDTH-1:0]]  <= wr_data[WIDTH-2:0];
      regions[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data[WIDTH-1];
    end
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
  // Read side: the head is read in place
  // --------------------------------------------------------------------------

  pointer_t rd_pointer;
  pointer_t rd_pointer_next;
  logic     rd_region;
  logic     rd_step;
  pointer_t wr_gray_at_rd;
  pointer_t wr_pointer_at_rd;

  wf_sync_bits #(.WIDTH(ADDR_WIDTH + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (1'b0),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk) wr_pointer_at_rd <= from_gray(wr_gray_at_rd);

  assign rd_step         = rd_pop && rd_valid;
  assign rd_pointer_next = rd_pointer + pointer_t'(rd_step);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_pointer <= '0;
      rd_valid   <= 1'b0;
    end else if (!rd_run) begin
      rd_pointer <= '0;
      rd_valid   <= 1'b0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_valid   <= (wr_pointer_at_rd != rd_pointer_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_zero)      rd_gray <= '0;
    else if (rd_step) rd_gray <= gray_step(rd_gray);
  end

  always_ff @(posedge rd_clk) begin
    rd_region <= regions[rd_pointer_next[ADDR_WIDTH-1:0]];
  end

  assign rd_data = {rd_region, memory[rd_pointer[ADDR_WIDTH-1:0]]};

endmodule
/* verilator lint_on PROCASSINIT */
