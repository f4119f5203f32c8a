// ============================================================================
// wf_loss_intervals.sv : reference-lost intervals, epoch and their crossing
// ============================================================================

// The interval and epoch state is cleared only by the full-device reset. It
// changes in single steps, one loss or one sync at a time, and only while the
// crossing is idle, so the cluster side can copy it whole.

// Registers without a reset take their configuration value, on purpose.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
module wf_loss_intervals (
  input  logic                 clk_ts,
  input  logic                 rst_ts,
  input  logic                 rst_device_ts,
  input  wf_pkg::board_time_t  board_time,

  input  logic                 ref_lost,
  input  logic                 plls_locked,
  input  logic                 ts_sync,
  input  wf_pkg::board_time_t  ts_sync_time,
  input  logic [7:0]           close_ready,

  output logic [7:0]           interval_open,
  output wf_pkg::board_time_t  loss_start,
  output wf_pkg::board_time_t  close_time,
  output wf_pkg::board_time_t  epoch_ts,
  output logic [31:0]          sync_count_ts,
  output wf_pkg::board_time_t  held_epoch,
  output logic [31:0]          held_count,
  output logic                 loss_applied,
  output logic [7:0]           loss_opened,
  output logic                 sync_applied,
  output logic [7:0]           sync_closed,

  input  logic                 clk_cluster,
  input  logic                 rst_cluster,
  output wf_pkg::board_time_t  lost_start [8][2],
  output wf_pkg::board_time_t  lost_end [8][2],
  output logic                 epoch_valid,
  output wf_pkg::board_time_t  epoch,
  output logic [31:0]          sync_count
);

  import wf_pkg::*;

  localparam int LOSS_LEAD   = 48;    // ticks from the last good window to detection
  localparam int LOCK_RECENT = 128;   // ticks from a lock loss to a detection it explains

  // --------------------------------------------------------------------------
  // Crossing state
  // --------------------------------------------------------------------------

  // The toggles, the epoch flag sent with them and their synchronizers have
  // no reset, so a reset of either side alone neither makes nor loses a
  // toggle change. The ts side learns of a cluster reset from a flag that
  // the cluster side holds from that reset until its first copy after it.
  logic src_toggle  = 1'b0;
  logic carry_epoch = 1'b0;
  logic dst_seen    = 1'b0;
  logic src_busy;
  logic ack_at_src;
  logic dst_fresh;
  logic fresh_at_src;

  wf_sync_bits u_ack_sync (.clk(clk_ts), .rst(1'b0), .d(dst_seen), .q(ack_at_src));

  wf_sync_bits #(.RESET_VALUE(1'b1)) u_fresh_sync (
    .clk (clk_ts),
    .rst (rst_device_ts),
    .d   (dst_fresh),
    .q   (fresh_at_src)
  );

  assign src_busy = (src_toggle != ack_at_src);

  // --------------------------------------------------------------------------
  // Time of the latest lock loss
  // --------------------------------------------------------------------------

  // A loss detected soon after the timing PLLs dropped lock is dated from the
  // lock loss, which lies closer to the last reference edge than the
  // monitor's decision does.
  logic        locked_before;
  logic [7:0]  lock_age;
  logic [7:0]  loss_lead;
  board_time_t loss_start_now;

  // lock_age is board time less the time of the lock loss until it
  // saturates, so the start is found without keeping that time.
  always_ff @(posedge clk_ts or posedge rst_device_ts) begin
    if (rst_device_ts) begin
      locked_before <= 1'b0;
      lock_age      <= '1;
    end else begin
      locked_before <= plls_locked;
      if (locked_before && !plls_locked) lock_age <= 8'd1;
      else if (~&lock_age)               lock_age <= lock_age + 1'b1;
    end
  end

  assign loss_lead      = (lock_age < 8'(LOCK_RECENT)) ? lock_age + 8'(LOSS_LEAD) : 8'(LOSS_LEAD);
  assign loss_start_now = board_time - BOARD_TIME_W'(loss_lead);

  // --------------------------------------------------------------------------
  // Pending events
  // --------------------------------------------------------------------------

  logic        loss_pending;
  logic        sync_pending;
  logic        loss_first;
  board_time_t pending_loss_start;
  board_time_t pending_close_time;
  logic [7:0]  pending_close;
  logic        apply_loss;
  logic        apply_sync;

  // A loss and a sync in the same cycle are taken as sync first.
  assign apply_loss = !src_busy && loss_pending && (loss_first || !sync_pending);
  assign apply_sync = !src_busy && sync_pending && !(loss_first && loss_pending);

  always_ff @(posedge clk_ts or posedge rst_device_ts) begin
    if (rst_device_ts) begin
      loss_pending       <= 1'b0;
      sync_pending       <= 1'b0;
      loss_first         <= 1'b0;
      pending_loss_start <= '0;
      pending_close_time <= '0;
      pending_close      <= '0;
      epoch_ts           <= '0;
      sync_count_ts      <= '0;
    end else begin
      if (ref_lost && (!loss_pending || apply_loss)) begin
        loss_pending       <= 1'b1;
        pending_loss_start <= loss_start_now;
        loss_first         <= !sync_pending || apply_sync;
      end else if (apply_loss) begin
        loss_pending <= 1'b0;
      end

      if (ts_sync) begin
        epoch_ts      <= ts_sync_time;
        sync_count_ts <= sync_count_ts + 1'b1;
      end

      // A second sync before the first is applied closes at the first one.
      if (ts_sync && (!sync_pending || apply_sync)) begin
        sync_pending       <= 1'b1;
        pending_close_time <= ts_sync_time;
        pending_close      <= close_ready;
        loss_first         <= loss_pending && !apply_loss;
      end else if (ts_sync) begin
        pending_close      <= pending_close | close_ready;
      end else if (apply_sync) begin
        sync_pending       <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interval state
  // --------------------------------------------------------------------------

  board_time_t start_now  [8];
  board_time_t end_now    [8];
  board_time_t start_last [8];
  board_time_t end_last   [8];
  // One step either opens or closes, so every sensor shares one end value.
  logic [7:0]  opening;
  logic [7:0]  closing;
  board_time_t end_value;

  assign opening   = apply_loss ? ~interval_open : '0;
  assign closing   = apply_sync ? (interval_open & pending_close) : '0;
  assign end_value = apply_loss ? '1 : pending_close_time;

  always_ff @(posedge clk_ts or posedge rst_device_ts) begin
    if (rst_device_ts) begin
      interval_open <= '0;
      loss_start    <= '1;
      close_time    <= '1;
      held_epoch    <= '0;
      held_count    <= '0;
      loss_applied  <= 1'b0;
      loss_opened   <= '0;
      sync_applied  <= 1'b0;
      sync_closed   <= '0;
      for (int s = 0; s < 8; s++) begin
        start_now[s]  <= '1;
        end_now[s]    <= '1;
        start_last[s] <= '1;
        end_last[s]   <= '1;
      end
    end else begin
      loss_applied <= apply_loss;
      sync_applied <= apply_sync;
      loss_opened  <= opening;
      sync_closed  <= closing;

      if (apply_loss) loss_start <= pending_loss_start;

      if (apply_sync) begin
        close_time <= pending_close_time;
        held_epoch <= epoch_ts;
        held_count <= sync_count_ts;
      end

      for (int s = 0; s < 8; s++) begin
        if (opening[s]) begin
          start_last[s] <= start_now[s];
          end_last[s]   <= end_now[s];
          start_now[s]  <= pending_loss_start;
        end
        if (opening[s] || closing[s]) begin
          end_now[s]       <= end_value;
          interval_open[s] <= opening[s];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source side of the crossing
  // --------------------------------------------------------------------------

  // After every reset of either side the whole state is sent again, so a
  // cluster side that was reset picks up open intervals and the epoch. The
  // ts resets set the request as data, so it changes only on a clock edge.
  logic refresh = 1'b1;
  logic send;

  assign send = !src_busy && (apply_loss || apply_sync || refresh);

  always_ff @(posedge clk_ts) begin
    if (rst_ts || rst_device_ts || fresh_at_src)
      refresh     <= 1'b1;
    else if (send)
      refresh     <= 1'b0;
  end

  always_ff @(posedge clk_ts) begin
    if (send) begin
      src_toggle  <= ~src_toggle;
      carry_epoch <= apply_sync || (refresh && held_count != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Cluster side
  // --------------------------------------------------------------------------

  logic toggle_at_dst;
  logic capture;

  wf_sync_bits u_toggle_sync (.clk(clk_cluster), .rst(1'b0), .d(src_toggle), .q(toggle_at_dst));

  assign capture = (toggle_at_dst != dst_seen);

  always_ff @(posedge clk_cluster) dst_seen <= toggle_at_dst;

  always_ff @(posedge clk_cluster or posedge rst_cluster) begin
    if (rst_cluster)  dst_fresh <= 1'b1;
    else if (capture) dst_fresh <= 1'b0;
  end

  always_ff @(posedge clk_cluster or posedge rst_cluster) begin
    if (rst_cluster) begin
      epoch_valid <= 1'b0;
      epoch       <= '0;
      sync_count  <= '0;
      for (int s = 0; s < 8; s++) begin
        lost_start[s][0] <= '1;
        lost_start[s][1] <= '1;
        lost_end[s][0]   <= '1;
        lost_end[s][1]   <= '1;
      end
    end else begin
      // A copy sent again after a ts reset alone carries the count already
      // held here, and must not make a second epoch record.
      epoch_valid <= capture && carry_epoch && held_count != sync_count;
      if (capture) begin
        epoch      <= held_epoch;
        sync_count <= held_count;
        for (int s = 0; s < 8; s++) begin
          lost_start[s][0] <= start_now[s];
          lost_start[s][1] <= start_last[s];
          lost_end[s][0]   <= end_now[s];
          lost_end[s][1]   <= end_last[s];
        end
      end
    end
  end

endmodule
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on PROCASSINIT */
