// =============================================================================
// gather_crossbar.sv  Bank row capture and port-to-lane crossbar
// =============================================================================

module gather_crossbar
  import precoder_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [BANKS-1:0][63:0] bank_rd_data,
  input  logic                   capture_en,
  input  logic                   xbar_load,
  input  logic [LANES-1:0][2:0]  xbar_select,
  output logic [LANES-1:0][63:0] lane_row
);

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  // The macro output is valid only in the cycle after its read, so the
  // register is clocked at that edge alone.
  logic                   capture_clk;
  logic [BANKS-1:0][63:0] capture_row;

  clock_gate u_capture_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (capture_en),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_row <= bank_rd_data;
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  logic xbar_clk;

  clock_gate u_xbar_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (xbar_load),
    .test_mode (test_mode),
    .gated_clk (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] <= capture_row[xbar_select[lane]];
    end
  end

endmodule
