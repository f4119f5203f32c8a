// ============================================================================
// wf_ring_host.sv : host-side packet buffer, store and forward
// ============================================================================

// A packet is passed to the bridge only once it is whole in this buffer, so
// an sdram reset can never cut a packet that the bridge has started.

// The done toggle has no reset and starts from its configuration value.
/* verilator lint_off PROCASSINIT */
module wf_ring_host (
  input  logic        clk,
  input  logic        rst,
  input  logic        sdram_view,     // sdram reset, synchronized to this clock

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [32:0] word_data,      // last flag, word

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [31:0] pkt_data,
  output logic        pkt_last,
  input  logic        pkt_done,

  output logic        done_toggle,
  output logic        ready           // no packet in the buffer or waiting for its done
);

  typedef enum logic [1:0] {B_IDLE, B_FILL, B_SEND, B_DONE} state_t;

  state_t      state;
  logic [32:0] memory [512];
  logic [8:0]  fill_index;
  logic [8:0]  words;
  logic [8:0]  send_index;
  logic        orphan;
  logic        done_flip;
  logic        toggle = 1'b0;

  assign word_ready = (state == B_IDLE || state == B_FILL) && !sdram_view;

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic accept;
  assign accept = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (accept) memory[fill_index] <= word_data;
  end

  // --------------------------------------------------------------------------
  // Send: registered read, one output stage
  // --------------------------------------------------------------------------

  logic        fetch_valid;
  logic        fetch;
  logic        stage_take;
  logic [32:0] fetch_data;

  assign stage_take = !pkt_valid || pkt_ready;
  assign fetch      = (state == B_SEND) && (send_index != words) && (!fetch_valid || stage_take);

  always_ff @(posedge clk) begin
    if (fetch) fetch_data <= memory[send_index];
  end

  always_ff @(posedge clk) begin
    if (stage_take && fetch_valid) {pkt_last, pkt_data} <= fetch_data;
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= B_IDLE;
      fill_index  <= '0;
      words       <= '0;
      send_index  <= '0;
      orphan      <= 1'b0;
      fetch_valid <= 1'b0;
      pkt_valid   <= 1'b0;
      done_flip   <= 1'b0;
      ready       <= 1'b1;
    end else begin
      done_flip <= 1'b0;
      if (fetch)      fetch_valid <= 1'b1;
      else if (stage_take) fetch_valid <= 1'b0;
      if (stage_take) pkt_valid <= fetch_valid;

      case (state)
        B_IDLE: begin
          orphan <= 1'b0;
          if (accept) begin
            fill_index <= 9'd1;
            state      <= B_FILL;
            ready      <= 1'b0;
          end
        end

        B_FILL: begin
          if (sdram_view) begin
            fill_index <= '0;
            state      <= B_IDLE;
            ready      <= 1'b1;
          end else if (accept) begin
            fill_index <= fill_index + 1'b1;
            if (word_data[32]) begin
              words      <= fill_index + 1'b1;
              send_index <= '0;
              state      <= B_SEND;
            end
          end
        end

        B_SEND: begin
          if (fetch) send_index <= send_index + 1'b1;
          if (pkt_valid && pkt_ready && pkt_last) state <= B_DONE;
          if (sdram_view) orphan <= 1'b1;
        end

        // A packet whose ring was reset gets no done, because the new ring
        // never sent it.
        B_DONE: begin
          if (pkt_done) begin
            done_flip  <= !orphan && !sdram_view;
            fill_index <= '0;
            state      <= B_IDLE;
            ready      <= 1'b1;
          end else if (sdram_view) begin
            orphan <= 1'b1;
          end
        end

        default: state <= B_IDLE;
      endcase
    end
  end

  // The toggle flips a cycle after the done is decided. A host reset clears
  // the decision and leaves the toggle alone, so the reset neither makes a
  // done nor takes one back that was already sent.
  always_ff @(posedge clk) begin
    if (done_flip) toggle <= ~toggle;
  end

  assign done_toggle = toggle;

endmodule
/* verilator lint_on PROCASSINIT */
