// ============================================================================
// wf_ring_core.sv : ring regions, pointers, writer, reader and arbiter
// ============================================================================

module wf_ring_core (
  input  logic                clk,
  input  logic                rst,

  input  wf_pkg::reg_req_t    reg_req,
  output logic [31:0]         reg_rdata,

  // staging buffer
  output logic [1:0]          enable,
  input  logic [8:0]          stage_count [2],
  input  logic [1:0]          flush_due,
  input  logic [1:0]          dropped,
  output logic                burst_start,
  output logic                burst_region,
  output logic [1:0]          burst_skip,
  output logic                release_valid,
  output logic                release_region,
  output logic [8:0]          release_words,

  // SDRAM controller
  input  logic                init_done,
  output logic                request_valid,
  input  logic                request_ready,
  output logic                request_write,
  output logic [23:0]         request_address,
  output logic [8:0]          request_length,
  input  logic                write_pull,
  input  logic                write_last,
  input  logic                read_valid,
  input  logic [31:0]         read_data,

  // read FIFO and host side
  output logic                fifo_valid,
  input  logic                fifo_ready,
  output logic [32:0]         fifo_data,
  input  logic                host_view,
  input  logic                host_ready,
  input  logic                done_pulse
);

  localparam int        PACKET_WORDS = 510;

  // Region 1 stages only 128 words, so it is written first and well before a
  // block is full.
  localparam logic [8:0] FILL_LIMIT [2] = '{9'd256, 9'd48};
  localparam logic [3:0] PACKET_DATA = 4'd1;

  // Region 0 holds 60 MiB from the start of the SDRAM, region 1 the last 4 MiB
  localparam logic [15:0] DEFAULT_BASE [2] = '{16'd0, 16'd61440};
  localparam logic [16:0] DEFAULT_SIZE [2] = '{17'd61440, 17'd4096};

  typedef logic [24:0] words_t;   // up to 64 MiB in words, with room for a sum
  typedef logic [24:0] pointer_t; // lap bit above a 24-bit offset

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [15:0] base [2];
  logic [16:0] size [2];

  words_t size_words [2];
  logic [23:0] base_words [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      size_words[r] = {size[r], 8'd0};
      base_words[r] = {base[r], 8'd0};
    end
  end


  // ==========================================================================
  // Region table
  // ==========================================================================

  pointer_t    fill [2];
  pointer_t    write_pointer [2];
  pointer_t    read_pointer [2];
  words_t      free [2];
  words_t      ready [2];
  logic [1:0]  partial [2];
  logic [15:0] seq_number [2];

  // Taken from the table one cycle later, as the reader needs them. The
  // ready flag also holds the enable that the next cycle will see.
  logic [1:0]  has_ready;
  logic [8:0]  pending [2];

  // Net change of the counters at the next commit, zero otherwise
  logic signed [10:0] ready_change [2];
  logic signed [10:0] free_change [2];

  // ==========================================================================
  // Writer and reader state
  // ==========================================================================

  typedef enum logic [2:0] {
    W_IDLE, W_WAIT, W_SIZE, W_BURST, W_SUM, W_COMMIT
  } writer_t;
  typedef enum logic [3:0] {
    R_IDLE, R_FORM, R_HEADER, R_SIZE, R_LIMIT, R_BURST, R_WAIT, R_DONE,
    R_DRAIN, R_HOLD
  } reader_t;

  (* fsm_encoding = "one-hot" *) writer_t writer;
  logic        write_region;
  logic [8:0]  write_length;
  logic        write_stale;
  logic [1:0]  write_phase;
  logic [8:0]  write_whole;
  logic [7:0]  write_records;
  words_t      fill_sum;
  words_t      pointer_sum;
  pointer_t    fill_next;
  pointer_t    pointer_next;
  logic        release_ready;
  logic        write_request;
  logic [23:0] write_address;

  (* fsm_encoding = "one-hot" *) reader_t reader;
  reader_t     reader_next;
  logic        reading;
  logic        read_prefer;
  logic        flight;
  logic        flight_region;
  logic [23:0] flight_start;
  logic [8:0]  flight_length;
  logic [15:0] flight_seq;
  logic        flight_stale;
  words_t      end_sum;
  logic [8:0]  offset;
  logic [8:0]  outstanding;
  logic        last_word;      // outstanding is 1
  logic        read_request;
  logic        granted;
  logic [23:0] position;
  logic [8:0]  left;
  logic [8:0]  to_block;
  logic        last_block_hit;
  logic [8:0]  read_length;
  logic        read_wraps;
  logic        final_burst;
  logic [23:0] read_address;
  logic [16:0] last_block;

  // ==========================================================================
  // Register writes and the emptying of a region
  // ==========================================================================

  // Emptying needs the region disabled, so an enabled region is never being
  // emptied and no decision below has to test both.
  logic [1:0] emptying;
  logic [1:0] busy;
  logic       write_access;

  assign write_access = reg_req.stb && reg_req.we && (reg_req.addr[11:8] == 4'h0);

  always_comb begin
    for (int r = 0; r < 2; r++)
      emptying[r] = write_access && (reg_req.addr[7:0] == 8'(8'h10 + 16 * r))
                    && reg_req.wdata[0] && !enable[r];
  end


  // ==========================================================================
  // Writer
  // ==========================================================================

  // Burst operands, two register stages behind the region table, and the
  // fill address of the chosen region one stage behind
  logic [8:0] available [2];
  logic [8:0] block_left [2];
  logic [8:0] room [2];
  logic [8:0] burst_limit [2];
  logic [23:0] fill_address;
  logic [1:0] due;
  logic [1:0] eligible;
  logic [1:0] blocked;
  logic       size_ok;

  // A pointer with lap bit lap moved to offset sum: past the ring end it
  // wraps by subtracting the ring size and flips the lap bit. Bit 24 of the
  // difference is zero whenever it wraps.
  function automatic pointer_t wrapped(input logic lap, input words_t sum, input words_t ring_size);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] less_size;
    /* verilator lint_on UNUSEDSIGNAL */
    less_size = {1'b0, sum} - {1'b0, ring_size};
    if (!less_size[25]) return {~lap, less_size[23:0]};
    else                return {lap, sum[23:0]};
  endfunction

  function automatic logic [8:0] least(input logic [8:0] a, input logic [8:0] b,
                                       input logic [8:0] c);
    logic a_b;
    logic a_c;
    logic b_c;
    a_b = a <= b;
    a_c = a <= c;
    b_c = b <= c;
    if (a_b && a_c) return a;
    else if (b_c)   return b;
    else            return c;
  endfunction

  always_comb begin
    for (int r = 0; r < 2; r++)
      blocked[r] = flight && flight_stale && (flight_region == 1'(r)) && reading;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int r = 0; r < 2; r++) begin
        available[r]   <= '0;
        block_left[r]  <= 9'd256;
        room[r]        <= '0;
        burst_limit[r] <= '0;
      end
      due          <= '0;
      eligible     <= '0;
      fill_address <= '0;
    end else begin
      fill_address <= base_words[write_region] + fill[write_region][23:0];
      for (int r = 0; r < 2; r++) begin
        available[r]   <= stage_count[r] - 9'(partial[r]);
        block_left[r]  <= 9'd256 - {1'b0, fill[r][7:0]};
        room[r]        <= (free[r][24:8] != '0) ? 9'd256 : free[r][8:0];
        burst_limit[r] <= least(available[r], block_left[r], room[r]);
        due[r]         <= (available[r] != 9'd0) && (room[r] != 9'd0)
                       && ((available[r] >= block_left[r]) || (available[r] >= FILL_LIMIT[r])
                           || flush_due[r]);
        eligible[r]    <= enable[r] && init_done && !blocked[r] && due[r];
      end
    end
  end

  // A region is busy from the cycle after the writer chooses it or the reader
  // forms a packet on it, until the burst commits or the packet is done.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int r = 0; r < 2; r++)
        busy[r] <= ((writer != W_IDLE) && (write_region == 1'(r))) || eligible[r]
                || (flight && (flight_region == 1'(r)))
                || ((reader == R_FORM) && (flight_region == 1'(r)));
    end
  end

  // The sizing cycle always follows W_WAIT, so the test for a cancelled
  // packet is registered there. An emptying in W_WAIT clears it, because the
  // stale flag of that packet rises only in the next cycle and the fill
  // address still holds the old fill.
  logic size_allowed;
  logic [24:0] size_target;

  // The enable that the sizing cycle will see is taken here as well, so the
  // burst start does not wait for the enable register.
  logic [1:0] enable_next;

  always_comb begin
    for (int r = 0; r < 2; r++)
      enable_next[r] = (write_access && reg_req.addr[7:0] == 8'(8'h10 + 16 * r)) ? reg_req.wdata[0]
                                                                                : enable[r];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      size_allowed <= 1'b0;
      size_target  <= '0;
    end else begin
      size_allowed <= !blocked[write_region] && !emptying[write_region] && enable_next[write_region];
      size_target  <= size_words[write_region];
    end
  end

  assign size_ok = size_allowed && due[write_region];

  logic grant_write;
  logic grant_read;

  logic [1:0] write_commit_soon;
  logic [1:0] read_commit_soon;
  logic [1:0] commit_write_here;
  logic [1:0] commit_read_here;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      commit_write_here[r] = write_commit_soon[r] && !emptying[r];
      commit_read_here[r]  = read_commit_soon[r] && !emptying[r];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writer        <= W_IDLE;
      write_region  <= 1'b0;
      write_length  <= '0;
      write_stale   <= 1'b0;
      write_phase   <= '0;
      write_whole   <= '0;
      write_records <= '0;
      fill_sum      <= '0;
      pointer_sum   <= '0;
      release_ready <= 1'b0;
      write_request <= 1'b0;
      write_address <= '0;
    end else begin
      case (writer)
        W_IDLE: begin
          if (eligible[1]) begin
            write_region <= 1'b1;
            writer       <= W_WAIT;
          end else if (eligible[0]) begin
            write_region <= 1'b0;
            writer       <= W_WAIT;
          end
        end

        // The burst limit trails the table by two cycles. After the last
        // commit it is current only from the third cycle on, which is the
        // sizing cycle.
        W_WAIT: writer <= W_SIZE;

        // The burst is loaded whether or not it starts, so only the state
        // waits for the test.
        W_SIZE: begin
          write_length  <= burst_limit[write_region];
          write_stale   <= 1'b0;
          write_phase   <= partial[write_region];
          write_whole   <= '0;
          write_records <= '0;
          write_address <= fill_address;
          writer        <= size_ok ? W_BURST : W_IDLE;
        end

        W_BURST: begin
          if (write_pull) begin
            write_phase <= (write_phase == 2'd2) ? 2'd0 : write_phase + 1'b1;
            if (write_phase == 2'd2) begin
              write_whole   <= write_whole + 9'd3;
              write_records <= write_records + 1'b1;
            end
          end
          if (write_last) writer <= W_SUM;
        end

        // The commit and its release are decided here and cancelled in
        // W_COMMIT only by an emptying of the region.
        W_SUM: begin
          release_ready <= !write_stale && !emptying[write_region] && (write_whole != 9'd0);
          writer        <= W_COMMIT;
        end

        default: writer <= W_IDLE;
      endcase

      // The burst is requested from its first W_BURST cycle until granted.
      if (burst_start)      write_request <= 1'b1;
      else if (grant_write) write_request <= 1'b0;

      // The last word is pulled the cycle before write_last, so the sums
      // taken in that cycle are final.
      fill_sum    <= {1'b0, fill[write_region][23:0]} + {16'd0, write_length};
      pointer_sum <= {1'b0, write_pointer[write_region][23:0]} + {16'd0, write_whole};

      if (emptying[write_region] && writer != W_IDLE && writer != W_WAIT)
        write_stale <= 1'b1;
    end
  end

  // The pointers that the commit writes, from the sums of the cycle before.
  // Bursts stop at block ends, so the fill meets the ring end exactly. A
  // record straddles the end wherever the size in words is not a multiple of
  // three, so the write pointer can step past the end and is wrapped by a
  // subtraction, as the read pointer is.
  always_comb begin
    if (fill_sum == size_target) fill_next = {~fill[write_region][24], 24'd0};
    else                         fill_next = {fill[write_region][24], fill_sum[23:0]};
    pointer_next = wrapped(write_pointer[write_region][24], pointer_sum, size_target);
  end

  assign burst_start    = (writer == W_SIZE) && size_ok;
  assign burst_region   = write_region;
  assign burst_skip     = partial[write_region];
  assign release_valid  = (writer == W_COMMIT) && release_ready && !emptying[write_region];
  assign release_region = write_region;
  assign release_words  = write_whole;

  // ==========================================================================
  // Reader
  // ==========================================================================

  logic [1:0] formable;
  logic       host_ok;
  logic       done_expected;

  // The read FIFO refuses words only during the flush that a reset of either
  // side starts, because it holds a whole packet. Its ready is therefore
  // registered and used only to start a packet. A word refused or flushed for
  // a host reset is covered by the abandonment that the same reset causes.
  logic fifo_up;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) fifo_up <= 1'b0;
    else     fifo_up <= fifo_ready;
  end

  assign host_ok = host_ready && !host_view && fifo_up;

  always_comb begin
    for (int r = 0; r < 2; r++)
      formable[r] = init_done && has_ready[r];
  end

  // A done moves to R_DONE, whose cycle commits it from values taken in
  // R_WAIT. A host reset in the cycle of the done does not undo it.
  assign done_expected = (reader == R_WAIT) && done_pulse;

  always_comb begin
    reader_next = reader;
    case (reader)
      R_IDLE: begin
        if (flight) begin
          if (!flight_stale && host_ok) reader_next = R_HEADER;
        end else if (host_ok && (formable[read_prefer] || formable[!read_prefer])) begin
          reader_next = R_FORM;
        end
      end
      R_FORM:    reader_next = (formable[flight_region] && host_ok) ? R_HEADER : R_IDLE;
      R_HEADER:  reader_next = R_SIZE;
      R_SIZE:    reader_next = R_LIMIT;
      R_LIMIT:   reader_next = R_BURST;
      R_BURST:   if (read_valid && last_word) reader_next = final_burst ? R_WAIT : R_SIZE;
      R_WAIT:    if (done_pulse) reader_next = R_DONE;
      R_DONE:    reader_next = R_IDLE;
      R_DRAIN:   if (outstanding == 9'd0) reader_next = R_HOLD;
      R_HOLD:    if (!host_view) reader_next = R_IDLE;
      default:   reader_next = R_IDLE;
    endcase

    // The host side was reset: the packet is abandoned and sent again.
    if (host_view) begin
      case (reader)
        R_FORM, R_HEADER, R_SIZE, R_LIMIT: reader_next = R_HOLD;
        R_WAIT:  if (!done_pulse) reader_next = R_HOLD;
        R_BURST: reader_next = R_DRAIN;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reader            <= R_IDLE;
      reading           <= 1'b0;
      read_prefer       <= 1'b0;
      flight            <= 1'b0;
      flight_region     <= 1'b0;
      flight_start      <= '0;
      flight_length     <= '0;
      flight_seq        <= '0;
      flight_stale      <= 1'b0;
      end_sum           <= '0;
      offset            <= '0;
      outstanding       <= '0;
      last_word         <= 1'b0;
      read_request      <= 1'b0;
      granted           <= 1'b0;
      position          <= '0;
      left              <= '0;
      to_block          <= '0;
      last_block_hit    <= 1'b0;
      read_length       <= '0;
      read_wraps        <= 1'b0;
      final_burst       <= 1'b0;
      read_address      <= '0;
    end else begin
      reader  <= reader_next;
      granted <= grant_read;
      if (reader == R_LIMIT)            read_request <= 1'b1;
      if (grant_read || reader_next != R_BURST) read_request <= 1'b0;
      reading <= (reader_next == R_HEADER) || (reader_next == R_SIZE) || (reader_next == R_LIMIT)
              || (reader_next == R_BURST) || (reader_next == R_DRAIN);

      case (reader)
        R_IDLE: begin
          if (flight) begin
            if (flight_stale) flight <= 1'b0;
          end else if (host_ok) begin
            if (formable[read_prefer])       flight_region <= read_prefer;
            else if (formable[!read_prefer]) flight_region <= !read_prefer;
            read_prefer <= !read_prefer;
          end
        end

        // The length is taken a cycle after the choice, so the level it uses
        // already includes the previous commit.
        R_FORM: begin
          if (formable[flight_region] && host_ok) begin
            flight        <= 1'b1;
            flight_start  <= read_pointer[flight_region][23:0];
            flight_length <= pending[flight_region];
            flight_seq    <= seq_number[flight_region];
            flight_stale  <= 1'b0;
          end
        end

        R_HEADER: begin
          end_sum  <= {1'b0, flight_start} + {16'd0, flight_length};
          offset   <= '0;
          position <= flight_start;
        end

        // A burst ends on the ring end only where it fills the last block.
        R_SIZE: begin
          left           <= flight_length - offset;
          to_block       <= 9'd256 - {1'b0, position[7:0]};
          last_block_hit <= {1'b0, position[23:8]} == last_block;
          read_address   <= base_words[flight_region] + position;
        end

        R_LIMIT: begin
          read_length <= (left < to_block) ? left : to_block;
          read_wraps  <= (left >= to_block) && last_block_hit;
          final_burst <= left <= to_block;
        end

        // The burst is requested from R_BURST until granted, and booked in
        // the cycle after the grant, well before its first word.
        R_BURST, R_DRAIN: begin
          if (granted) begin
            offset      <= offset + read_length;
            outstanding <= read_length;
            last_word   <= read_length == 9'd1;
            position    <= read_wraps ? 24'd0 : position + {15'd0, read_length};
          end else if (read_valid) begin
            outstanding <= outstanding - 1'b1;
            last_word   <= outstanding == 9'd2;
          end
        end

        R_DONE: flight <= 1'b0;

        default: ;
      endcase

      if (flight && emptying[flight_region]) flight_stale <= 1'b1;
    end
  end

  // Header, then data words with the last flag on the final one. The words
  // are registered on their way into the read FIFO.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) fifo_valid <= 1'b0;
    else     fifo_valid <= !host_view && ((reader == R_HEADER) || (reader == R_BURST && read_valid));
  end

  always_ff @(posedge clk) begin
    if (reader == R_HEADER)
      fifo_data <= {1'b0, PACKET_DATA, 1'b0, flight_region, 1'b0, flight_length, flight_seq};
    else
      fifo_data <= {final_burst && last_word, read_data};
  end

  // ==========================================================================
  // Arbiter: the requester not served last wins a tie
  // ==========================================================================

  logic last_write;
  logic write_wants;
  logic read_wants;

  assign write_wants = write_request;
  assign read_wants  = read_request && !host_view;

  always_comb begin
    request_valid   = write_wants || read_wants;
    request_write   = write_wants && !(read_wants && last_write);
    request_address = request_write ? write_address : read_address;
    request_length  = request_write ? write_length : read_length;
    grant_write     = request_ready && request_write;
    grant_read      = request_ready && !request_write;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                last_write <= 1'b0;
    else if (request_ready) last_write <= request_write;
  end

  // ==========================================================================
  // Table updates
  // ==========================================================================

  // Both commits are known a cycle ahead, in W_SUM and in R_WAIT, so they
  // and their net change are registered there, and each counter takes one
  // add. The burst and packet lengths are steady by then. An emptying in the
  // commit cycle still cancels the commit.

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int r = 0; r < 2; r++) begin
        ready_change[r] <= '0;
        free_change[r]  <= '0;
      end
      write_commit_soon <= '0;
      read_commit_soon  <= '0;
      last_block        <= '0;
    end else begin
      last_block <= size[flight_region] - 17'd1;
      for (int r = 0; r < 2; r++) begin
        logic write_soon;
        logic read_soon;

        write_soon = (writer == W_SUM) && !write_stale && !emptying[r] && (write_region == 1'(r));
        read_soon  = done_expected && !flight_stale && !emptying[r] && (flight_region == 1'(r));

        write_commit_soon[r] <= write_soon;
        read_commit_soon[r]  <= read_soon;
        ready_change[r] <= signed'({2'b0, write_soon ? write_whole : 9'd0})
                         - signed'({2'b0, read_soon ? flight_length : 9'd0});
        free_change[r]  <= signed'({2'b0, read_soon ? flight_length : 9'd0})
                         - signed'({2'b0, write_soon ? write_length : 9'd0});
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int r = 0; r < 2; r++) begin
        fill[r]          <= '0;
        write_pointer[r] <= '0;
        read_pointer[r]  <= '0;
        free[r]          <= {DEFAULT_SIZE[r], 8'd0};
        ready[r]         <= '0;
        partial[r]       <= '0;
        seq_number[r]    <= '0;
        pending[r]       <= '0;
      end
      has_ready <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        has_ready[r] <= enable_next[r] && ready[r] != '0;
        pending[r]   <= (ready[r] > 25'(PACKET_WORDS)) ? 9'(PACKET_WORDS) : ready[r][8:0];

        free[r]  <= free[r] + {{14{free_change[r][10]}}, free_change[r]};
        ready[r] <= ready[r] + {{14{ready_change[r][10]}}, ready_change[r]};

        if (commit_write_here[r]) begin
          fill[r]          <= fill_next;
          write_pointer[r] <= pointer_next;
          partial[r]       <= write_phase;
        end

        if (commit_read_here[r])
          read_pointer[r] <= wrapped(read_pointer[r][24], end_sum, size_words[flight_region]);

        if ((done_expected && flight_region == 1'(r))
            || (reader == R_IDLE && flight && flight_stale && flight_region == 1'(r)))
          seq_number[r] <= seq_number[r] + 1'b1;

        if (emptying[r]) begin
          fill[r]          <= '0;
          write_pointer[r] <= '0;
          read_pointer[r]  <= '0;
          free[r]          <= size_words[r];
          ready[r]         <= '0;
          partial[r]       <= '0;
        end
      end
    end
  end

  // ==========================================================================
  // Register file and counters
  // ==========================================================================

  // Events are registered and counted a cycle later.
  logic       size_bad;
  logic [1:0] ignore_event;
  logic [1:0] full_now;
  logic [1:0] full_seen;
  logic [1:0] written_event;
  logic [7:0] written_records;
  logic [1:0] sent_event;
  logic       abandon_event;
  logic       stray_event;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      full_now        <= '0;
      full_seen       <= '0;
      written_event   <= '0;
      written_records <= '0;
      sent_event      <= '0;
      abandon_event   <= 1'b0;
      stray_event     <= 1'b0;
      ignore_event    <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        full_now[r]      <= enable[r] && (available[r] != 9'd0) && (room[r] == 9'd0);
        written_event[r] <= commit_write_here[r];
        sent_event[r]    <= commit_read_here[r];
      end
      full_seen       <= full_now;
      written_records <= write_records;
      abandon_event   <= host_view && flight && !flight_stale
                      && ((reader == R_HEADER) || (reader == R_SIZE) || (reader == R_LIMIT)
                          || (reader == R_BURST)
                          || (reader == R_WAIT && !done_pulse));
      stray_event     <= done_pulse && reader != R_WAIT;
      for (int r = 0; r < 2; r++)
        ignore_event[r] <= write_access && (reg_req.addr[7:4] == 4'(r + 1))
                        && ((reg_req.addr[3:0] == 4'h1 && (enable[r] || busy[r]))
                            || (reg_req.addr[3:0] == 4'h2 && (enable[r] || busy[r] || size_bad)));
    end
  end

  assign size_bad = reg_req.wdata == 32'd0 || reg_req.wdata > 32'h0001_0000;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      enable <= 2'b11;
      base   <= DEFAULT_BASE;
      size   <= DEFAULT_SIZE;
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic here;
        logic refused;
        here    = write_access && (reg_req.addr[7:4] == 4'(r + 1));
        refused = enable[r] || busy[r];

        if (here && reg_req.addr[3:0] == 4'h0) enable[r] <= reg_req.wdata[0];

        if (here && reg_req.addr[3:0] == 4'h1 && !refused) base[r] <= reg_req.wdata[15:0];
        if (here && reg_req.addr[3:0] == 4'h2 && !refused && !size_bad) size[r] <= reg_req.wdata[16:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The counters are kept in LUT RAM and share one adder, which visits each
  // counter every 12 cycles. Events wait in a small count per counter until
  // the visit, so a counter shows an event at most 15 cycles after it. The
  // value and the waiting events are taken in the cycle before the visit,
  // and a clear keeps the events that still wait.
  localparam int COUNTERS = 12;

  // Entry 0 ABANDONED, 1 STRAY_DONE, then per region RECORDS_WRITTEN,
  // PACKETS_SENT, IGNORED_WRITES, FULL_EVENTS and DROPPED
  function automatic logic [3:0] written_entry(input int region);
    return 4'(2 + 5 * region);
  endfunction

  logic [31:0]         bank [COUNTERS];
  logic [COUNTERS-1:0] live;
  logic [COUNTERS-1:0] clear;
  logic [COUNTERS-1:0] event_now;
  logic [2:0]          waiting [COUNTERS];
  logic [8:0]          waiting_records [2];
  logic [3:0]          ahead;
  logic [3:0]          visit;
  logic [COUNTERS-1:0] visit_select;
  logic [8:0]          amount;
  logic [31:0]         shown;
  logic [32:0]         visit_sum;
  logic [31:0]         visit_value;

  always_comb begin
    event_now    = '0;
    event_now[0] = abandon_event;
    event_now[1] = stray_event;
    for (int r = 0; r < 2; r++) begin
      event_now[3 + 5 * r] = sent_event[r];
      event_now[4 + 5 * r] = ignore_event[r];
      event_now[5 + 5 * r] = full_now[r] && !full_seen[r];
      event_now[6 + 5 * r] = dropped[r];
    end
  end

  always_comb begin
    clear    = '0;
    clear[0] = write_access && reg_req.addr[7:0] == 8'h01;
    clear[1] = write_access && reg_req.addr[7:0] == 8'h02;
    for (int r = 0; r < 2; r++)
      for (int j = 0; j < 5; j++)
        clear[2 + 5 * r + j] = write_access && reg_req.addr[7:4] == 4'(r + 1)
                               && reg_req.addr[3:0] == 4'(6 + j);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < COUNTERS; k++) waiting[k] <= '0;
      for (int r = 0; r < 2; r++) waiting_records[r] <= '0;
      ahead        <= '0;
      visit        <= 4'(COUNTERS - 1);
      visit_select <= COUNTERS'(1) << (COUNTERS - 1);
      amount       <= '0;
      shown        <= '0;
      live         <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (ahead == 4'(k))                         waiting[k] <= 3'(event_now[k]);
        else if (event_now[k] && waiting[k] != '1) waiting[k] <= waiting[k] + 1'b1;
      end
      for (int r = 0; r < 2; r++) begin
        logic [9:0] sum;
        sum = {1'b0, waiting_records[r]} + {2'b0, written_records};
        if (ahead == written_entry(r)) waiting_records[r] <= written_event[r] ? {1'b0, written_records} : 9'd0;
        else if (written_event[r])      waiting_records[r] <= sum[9] ? '1 : sum[8:0];
      end

      if (ahead == written_entry(0))      amount <= waiting_records[0];
      else if (ahead == written_entry(1)) amount <= waiting_records[1];
      else                                amount <= {6'd0, waiting[ahead]};
      shown <= (live[ahead] && !clear[ahead]) ? bank[ahead] : 32'd0;

      visit        <= ahead;
      visit_select <= COUNTERS'(1) << ahead;
      ahead        <= (ahead == 4'(COUNTERS - 1)) ? 4'd0 : ahead + 1'b1;
      live         <= (live & ~clear) | visit_select;
    end
  end

  // A clear in the cycle of the visit leaves only the events that waited
  assign visit_sum   = {1'b0, shown} + {24'd0, amount};
  assign visit_value = ((clear & visit_select) != '0) ? {23'd0, amount}
                     : visit_sum[32] ? '1 : visit_sum[31:0];

  always_ff @(posedge clk) begin
    bank[visit] <= visit_value;
  end

  logic [3:0]  read_entry;
  logic        read_counter;

  always_comb begin
    read_counter = 1'b0;
    read_entry   = '0;
    if (reg_req.addr[7:0] == 8'h01 || reg_req.addr[7:0] == 8'h02) begin
      read_counter = 1'b1;
      read_entry   = 4'(reg_req.addr[1:0] - 2'd1);
    end else if ((reg_req.addr[7:4] == 4'h1 || reg_req.addr[7:4] == 4'h2)
                 && reg_req.addr[3:0] >= 4'h6 && reg_req.addr[3:0] <= 4'hA) begin
      read_counter = 1'b1;
      read_entry   = (reg_req.addr[4] ? 4'd2 : 4'd7) + reg_req.addr[3:0] - 4'd6;
    end
  end

  // Read data, registered, zero outside the block
  logic [31:0] read_word;

  always_comb begin
    case (reg_req.addr[5:0])
      6'h00:   read_word = {26'd0, flight_region, flight, host_view, host_ready, 1'b0, init_done};
      6'h10:   read_word = {30'd0, busy[0], enable[0]};
      6'h11:   read_word = {16'd0, base[0]};
      6'h12:   read_word = {15'd0, size[0]};
      6'h13:   read_word = {7'd0, write_pointer[0]};
      6'h14:   read_word = {7'd0, read_pointer[0]};
      6'h15:   read_word = {7'd0, ready[0]};
      6'h1B:   read_word = {16'd0, seq_number[0]};
      6'h20:   read_word = {30'd0, busy[1], enable[1]};
      6'h21:   read_word = {16'd0, base[1]};
      6'h22:   read_word = {15'd0, size[1]};
      6'h23:   read_word = {7'd0, write_pointer[1]};
      6'h24:   read_word = {7'd0, read_pointer[1]};
      6'h25:   read_word = {7'd0, ready[1]};
      6'h2B:   read_word = {16'd0, seq_number[1]};
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= '0;
      if (reg_req.stb && !reg_req.we && reg_req.addr[11:8] == 4'h0 && reg_req.addr[7:4] < 4'd3)
        reg_rdata <= !read_counter ? read_word : live[read_entry] ? bank[read_entry] : 32'd0;
    end
  end

endmodule
