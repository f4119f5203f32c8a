// ============================================================================
// reset_bad.sv : reset crossings that the reset check must report
// ============================================================================

module reset_bad (
  input  logic       osc_pin,
  input  logic       host_pin,
  input  logic [2:0] request,
  input  logic       host_start,
  input  logic [7:0] host_data,
  input  logic       want,
  input  logic [7:0] fast_data,
  input  logic [3:0] word_address,
  output logic       grant,
  output logic [7:0] fast_masked,
  output logic [7:0] fast_hold,
  output logic       fast_flag,
  output logic [3:0] word_pointer,
  output logic [7:0] word_read,
  output logic       leak,
  output logic [3:0] fast_count,
  output logic       word_armed
);

  logic clk_osc, clk_host, clk_fast, clk_fast_shifted, clk_word;
  logic rst_osc, rst_host, rst_fast, rst_word, rst_device_fast;

  case_clocks u_clocks (.*);

  // Own resets only
  always_ff @(posedge clk_fast or posedge rst_device_fast) begin
    if (rst_device_fast) fast_count <= '0;
    else                 fast_count <= fast_count + 1'b1;
  end

  // Reset view: a fast reset synchronizer cleared by the host reset
  logic host_view;

  case_reset_sync u_host_view (.clk(clk_fast), .rst_in(rst_host), .rst_out(host_view));

  always_ff @(posedge clk_fast or posedge rst_fast) begin
    if (rst_fast) grant <= 1'b0;
    else          grant <= want && !host_view;
  end

  // Combined reset of both sides, asserted in the word domain at once
  logic any_rst;
  logic word_side_rst;

  assign any_rst = rst_word | rst_fast;

  case_reset_sync u_word_side (.clk(clk_word), .rst_in(any_rst), .rst_out(word_side_rst));

  always_ff @(posedge clk_word or posedge word_side_rst) begin
    if (word_side_rst) word_pointer <= '0;
    else               word_pointer <= word_pointer + 1'b1;
  end

  // Foreign reset as data and as enable
  always_ff @(posedge clk_fast) fast_masked <= fast_data & {8{~rst_word}};

  always_ff @(posedge clk_fast) begin
    if (!rst_host) fast_hold <= host_data;
  end

  // Host register cleared by its own reset, read in the fast domain
  logic host_flag;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) host_flag <= 1'b0;
    else          host_flag <= host_start;
  end

  always_ff @(posedge clk_fast or posedge rst_fast) begin
    if (rst_fast) fast_flag <= 1'b0;
    else          fast_flag <= host_flag && want;
  end

  // Memory write enabled by a foreign reset
  logic [7:0] word_table [16];

  always_ff @(posedge clk_word) begin
    if (!rst_fast) word_table[word_pointer] <= fast_data;
    word_read <= word_table[word_address];
  end

  // Root reset on a word register, released at an osc edge
  always_ff @(posedge clk_word or posedge rst_osc) begin
    if (rst_osc) word_armed <= 1'b0;
    else         word_armed <= 1'b1;
  end

  // Synchronizer whose first stage also feeds logic
  logic stage;
  logic synced;

  always_ff @(posedge clk_word or posedge rst_word) begin
    if (rst_word) begin
      stage  <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage  <= rst_host;
      synced <= stage;
    end
  end

  assign leak = stage & synced;

endmodule
