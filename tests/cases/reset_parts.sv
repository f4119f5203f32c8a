// ============================================================================
// reset_parts.sv : clocks, reset root and synchronizers for the reset cases
// ============================================================================

// Registers without a reset take their configuration value, on purpose.
/* verilator lint_off PROCASSINIT */
module case_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [2:0] chain;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[1:0], 1'b0};
  end

  assign rst_out = chain[2];

endmodule

module case_level_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage <= 1'b1;
      q     <= 1'b1;
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule

// Four domains: osc and host from pins, fast from a PLL output and its
// shifted copy, word from a divider behind an edge clock synchronizer.
module case_clocks (
  input  logic       osc_pin,
  input  logic       host_pin,
  input  logic [2:0] request,
  output logic       clk_osc,
  output logic       clk_host,
  output logic       clk_fast,
  output logic       clk_fast_shifted,
  output logic       clk_word,
  output logic       rst_osc,
  output logic       rst_host,
  output logic       rst_fast,
  output logic       rst_word,
  output logic       rst_device_fast
);

  logic edge_source;
  logic clk_edge;

  assign clk_osc  = osc_pin;
  assign clk_host = host_pin;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(4)) u_pll (
    .CLKI (osc_pin), .CLKFB (edge_source), .RST (1'b0),
    .CLKOP (edge_source), .CLKOS (clk_fast), .CLKOS2 (clk_fast_shifted), .CLKOS3 (), .LOCK (),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  ECLKSYNCB u_edge (.ECLKI(edge_source), .STOP(1'b0), .ECLKO(clk_edge));
  CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(clk_edge), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_word));

  // Device reset root
  logic [3:0] power_count = 4'd15;
  logic       device_reset = 1'b1;

  always_ff @(posedge clk_osc) begin
    if (power_count != '0) power_count <= power_count - 1'b1;
    device_reset <= (power_count != '0);
  end

  case_reset_sync u_osc (.clk(clk_osc), .rst_in(device_reset), .rst_out(rst_osc));

  // Domain requests from the host, through toggles that no reset clears
  logic [2:0] toggle = '0;
  logic [2:0] toggle_stage = '0;
  logic [2:0] toggle_synced = '0;
  logic [2:0] toggle_seen = '0;

  always_ff @(posedge clk_host) toggle <= toggle ^ request;

  always_ff @(posedge clk_osc) begin
    toggle_stage  <= toggle;
    toggle_synced <= toggle_stage;
    toggle_seen   <= toggle_synced;
  end

  // Registered reset sources
  logic source_host;
  logic source_fast;
  logic source_word;
  logic source_device_fast;

  always_ff @(posedge clk_osc or posedge rst_osc) begin
    if (rst_osc) begin
      source_host        <= 1'b1;
      source_fast        <= 1'b1;
      source_word        <= 1'b1;
      source_device_fast <= 1'b1;
    end else begin
      source_host        <= toggle_synced[0] ^ toggle_seen[0];
      source_fast        <= toggle_synced[1] ^ toggle_seen[1];
      source_word        <= toggle_synced[2] ^ toggle_seen[2];
      source_device_fast <= 1'b0;
    end
  end

  case_reset_sync u_host        (.clk(clk_host), .rst_in(source_host),        .rst_out(rst_host));
  case_reset_sync u_fast        (.clk(clk_fast), .rst_in(source_fast),        .rst_out(rst_fast));
  case_reset_sync u_word        (.clk(clk_word), .rst_in(source_word),        .rst_out(rst_word));
  case_reset_sync u_device_fast (.clk(clk_fast), .rst_in(source_device_fast), .rst_out(rst_device_fast));

endmodule
/* verilator lint_on PROCASSINIT */
