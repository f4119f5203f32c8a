// ============================================================================
// wf_ring.sv : SDRAM ring buffer between framer and host bridge
// ============================================================================

module wf_ring #(
  parameter int INIT_CYCLES    = 25_000,
  parameter int REFRESH_CYCLES = 975,
  parameter int READ_LATENCY   = 4,
  parameter int FLUSH_IDLE     = 256
) (
  input  logic               clk_cluster,
  input  logic               rst_cluster,
  input  logic               rec_valid,
  output logic               rec_ready,
  input  logic               rec_region,
  input  wf_pkg::record_t    rec,

  input  logic               clk_sdram,
  input  logic               clk_sdram_capture,
  input  logic               rst_sdram,
  input  wf_pkg::reg_req_t   reg_req,
  output logic [31:0]        reg_rdata,
  output logic               sdram_clk_o,
  output logic               sdram_cs_n,
  output logic               sdram_ras_n,
  output logic               sdram_cas_n,
  output logic               sdram_we_n,
  output logic [1:0]         sdram_ba,
  output logic [12:0]        sdram_a,
  output logic [3:0]         sdram_dqm,
  output logic [31:0]        sdram_dq_o,
  output logic               sdram_dq_oe,
  input  logic [31:0]        sdram_dq_i,
  output logic               capture_phase_step,
  output logic               capture_phase_dir,

  input  logic               clk_host,
  input  logic               rst_host,
  output logic               pkt_valid,
  input  logic               pkt_ready,
  output logic [31:0]        pkt_data,
  output logic               pkt_last,
  input  logic               pkt_done
);

  // The capture phase is fixed by the PLL setting.
  assign capture_phase_step = 1'b0;
  assign capture_phase_dir  = 1'b0;

  // --------------------------------------------------------------------------
  // Record FIFO, cluster to sdram
  // --------------------------------------------------------------------------

  logic        record_valid;
  logic        record_ready;
  logic [96:0] record_data;

  wf_ring_records #(.WIDTH(97), .ADDR_WIDTH(4)) u_record_fifo (
    .wr_clk   (clk_cluster),
    .wr_rst   (rst_cluster),
    .wr_valid (rec_valid),
    .wr_ready (rec_ready),
    .wr_data  ({rec_region, rec}),
    .rd_clk   (clk_sdram),
    .rd_rst   (rst_sdram),
    .rd_valid (record_valid),
    .rd_pop   (record_ready),
    .rd_data  (record_data)
  );

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------

  logic [1:0]  enable;
  logic [8:0]  stage_count [2];
  logic [1:0]  flush_due;
  logic [1:0]  dropped;
  logic        burst_start;
  logic        burst_region;
  logic [1:0]  burst_skip;
  logic        write_pull;
  logic [31:0] write_data;
  logic        release_valid;
  logic        release_region;
  logic [8:0]  release_words;

  wf_ring_stage #(.FLUSH_IDLE(FLUSH_IDLE)) u_stage (
    .clk            (clk_sdram),
    .rst            (rst_sdram),
    .in_valid       (record_valid),
    .in_ready       (record_ready),
    .in_data        (record_data),
    .enable         (enable),
    .count          (stage_count),
    .flush_due      (flush_due),
    .dropped        (dropped),
    .burst_start    (burst_start),
    .burst_region   (burst_region),
    .burst_skip     (burst_skip),
    .pull           (write_pull),
    .pull_data      (write_data),
    .release_valid  (release_valid),
    .release_region (release_region),
    .release_words  (release_words)
  );

  // --------------------------------------------------------------------------
  // SDRAM controller
  // --------------------------------------------------------------------------

  logic        init_done;
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [23:0] request_address;
  logic [8:0]  request_length;
  logic        write_last;
  logic        read_valid;
  logic [31:0] read_data;

  wf_sdram_ctrl #(
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .READ_LATENCY   (READ_LATENCY)
  ) u_sdram (
    .clk             (clk_sdram),
    .rst             (rst_sdram),
    .clk_capture     (clk_sdram_capture),
    .init_done       (init_done),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_length  (request_length),
    .write_pull      (write_pull),
    .write_data      (write_data),
    .write_last      (write_last),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .sdram_clk_o     (sdram_clk_o),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_o      (sdram_dq_o),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dq_i      (sdram_dq_i)
  );

  // --------------------------------------------------------------------------
  // Host side seen from sdram: reset view, ready level, packet done
  // --------------------------------------------------------------------------

  logic       host_view;
  logic       host_ready_host;
  logic       host_ready;
  logic       done_toggle;
  logic       toggle_synced;
  logic       toggle_seen;
  logic [1:0] arming;
  logic       done_pulse;

  // The host reset is seen two or three sdram cycles late, through two
  // flip-flops. The done toggle has no reset, so the reset itself makes no
  // toggle change.
  wf_sync_bits #(.RESET_VALUE(1'b1)) u_host_view (
    .clk (clk_sdram),
    .rst (rst_sdram),
    .d   (rst_host),
    .q   (host_view)
  );

  wf_sync_bits u_ready_sync (.clk(clk_sdram), .rst(rst_sdram), .d(host_ready_host), .q(host_ready));
  wf_sync_bits u_done_sync  (.clk(clk_sdram), .rst(rst_sdram), .d(done_toggle), .q(toggle_synced));

  // After an sdram reset the synchronizer starts from zero, so its first
  // cycles are ignored while it settles on the host toggle. A done that
  // arrives while the host reset is seen is dropped, and its packet is sent
  // again.
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      arming      <= 2'd3;
      toggle_seen <= 1'b0;
      done_pulse  <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      done_pulse  <= (toggle_synced != toggle_seen) && (arming == 2'd0) && !host_view;
      if (arming != 2'd0) arming <= arming - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring control
  // --------------------------------------------------------------------------

  logic        fifo_valid;
  logic        fifo_ready;
  logic [32:0] fifo_data;

  wf_ring_core u_core (
    .clk             (clk_sdram),
    .rst             (rst_sdram),
    .reg_req         (reg_req),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .stage_count     (stage_count),
    .flush_due       (flush_due),
    .dropped         (dropped),
    .burst_start     (burst_start),
    .burst_region    (burst_region),
    .burst_skip      (burst_skip),
    .release_valid   (release_valid),
    .release_region  (release_region),
    .release_words   (release_words),
    .init_done       (init_done),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_write   (request_write),
    .request_address (request_address),
    .request_length  (request_length),
    .write_pull      (write_pull),
    .write_last      (write_last),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .fifo_valid      (fifo_valid),
    .fifo_ready      (fifo_ready),
    .fifo_data       (fifo_data),
    .host_view       (host_view),
    .host_ready      (host_ready),
    .done_pulse      (done_pulse)
  );

  // --------------------------------------------------------------------------
  // Read FIFO, sdram to host
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic        word_ready;
  logic [32:0] word_data;

  /* verilator lint_off PINCONNECTEMPTY */
  wf_async_fifo #(.WIDTH(33), .ADDR_WIDTH(9)) u_read_fifo (
    .wr_clk   (clk_sdram),
    .wr_rst   (rst_sdram),
    .wr_valid (fifo_valid),
    .wr_ready (fifo_ready),
    .wr_data  (fifo_data),
    .wr_level (),
    .rd_clk   (clk_host),
    .rd_rst   (rst_host),
    .rd_valid (word_valid),
    .rd_ready (word_ready),
    .rd_data  (word_data),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------

  logic sdram_view;

  wf_sync_bits #(.RESET_VALUE(1'b1)) u_sdram_view (
    .clk (clk_host),
    .rst (rst_host),
    .d   (rst_sdram),
    .q   (sdram_view)
  );

  wf_ring_host u_host (
    .clk         (clk_host),
    .rst         (rst_host),
    .sdram_view  (sdram_view),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .pkt_valid   (pkt_valid),
    .pkt_ready   (pkt_ready),
    .pkt_data    (pkt_data),
    .pkt_last    (pkt_last),
    .pkt_done    (pkt_done),
    .done_toggle (done_toggle),
    .ready       (host_ready_host)
  );

endmodule
