// =============================================================================
// reset_sync.sv  Reset synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_port_n,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // Two-stage synchronizer
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // The domain's registers follow one cycle after the port registers, so
  // every ready and valid output is already low when the domain resets.
  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
  end

  // The port reset covers both stages, so a pulse of one cycle cannot let a
  // valid rise while the domain behind it is still being reset.
  logic port_stages_n;

  assign port_stages_n = stage2_n & stage3_n;

  // Test bypass
  assign rst_port_n = test_mode ? rst_in_n : port_stages_n;
  assign rst_n      = test_mode ? rst_in_n : stage3_n;

endmodule
