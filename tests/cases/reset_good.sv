// ============================================================================
// reset_good.sv : reset crossings that the reset check must accept
// ============================================================================

// Registers without a reset take their configuration value, on purpose.
/* verilator lint_off PROCASSINIT */
module reset_good (
  input  logic       osc_pin,
  input  logic       host_pin,
  input  logic [2:0] request,
  input  logic       host_start,
  input  logic [7:0] host_data,
  input  logic [3:0] fast_address,
  output logic [7:0] fast_value,
  output logic [7:0] fast_read,
  output logic [7:0] word_value,
  output logic [7:0] word_epoch,
  output logic       capture_bit
);

  logic clk_osc, clk_host, clk_fast, clk_fast_shifted, clk_word;
  logic rst_osc, rst_host, rst_fast, rst_word, rst_device_fast;

  case_clocks u_clocks (.*);

  // --------------------------------------------------------------------------
  // Host side: held data without a reset
  // --------------------------------------------------------------------------

  logic [7:0] held = '0;
  logic       host_toggle = 1'b0;

  always_ff @(posedge clk_host) begin
    if (host_start && !rst_host) begin
      held        <= host_data;
      host_toggle <= ~host_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Fast side: the host reset seen through its own level synchronizer
  // --------------------------------------------------------------------------

  logic host_down;
  logic toggle_stage, toggle_synced, toggle_seen;
  logic take;

  case_level_sync u_host_down (.clk(clk_fast), .rst(rst_fast), .d(rst_host), .q(host_down));

  always_ff @(posedge clk_fast or posedge rst_fast) begin
    if (rst_fast) begin
      toggle_stage  <= 1'b0;
      toggle_synced <= 1'b0;
      toggle_seen   <= 1'b0;
    end else begin
      toggle_stage  <= host_toggle;
      toggle_synced <= toggle_stage;
      toggle_seen   <= toggle_synced;
    end
  end

  assign take = (toggle_synced != toggle_seen) && !host_down;

  always_ff @(posedge clk_fast or posedge rst_fast) begin
    if (rst_fast)  fast_value <= '0;
    else if (take) fast_value <= held;
  end

  // Table written from the fast domain's own logic
  logic [7:0] fast_table [16];

  always_ff @(posedge clk_fast) begin
    if (take) fast_table[held[3:0]] <= held;
    fast_read <= fast_table[fast_address];
  end

  // Shifted clock of the same PLL, reset by the fast reset
  always_ff @(posedge clk_fast_shifted or posedge rst_fast) begin
    if (rst_fast) capture_bit <= 1'b0;
    else          capture_bit <= fast_value[0];
  end

  // Cleared only with the full device
  logic [7:0] fast_epoch;

  always_ff @(posedge clk_fast or posedge rst_device_fast) begin
    if (rst_device_fast) fast_epoch <= '0;
    else if (take)       fast_epoch <= held;
  end

  // --------------------------------------------------------------------------
  // Word side: flushed by its own reset and by the fast reset once synchronized
  // --------------------------------------------------------------------------

  logic fast_down;
  logic word_flush;

  case_level_sync u_fast_down (.clk(clk_word), .rst(rst_word), .d(rst_fast), .q(fast_down));

  assign word_flush = rst_word | fast_down;

  always_ff @(posedge clk_word or posedge word_flush) begin
    if (word_flush) word_value <= '0;
    else            word_value <= word_value + 1'b1;
  end

  always_ff @(posedge clk_word) begin
    if (fast_down) word_epoch <= fast_epoch;
  end

endmodule
/* verilator lint_on PROCASSINIT */
