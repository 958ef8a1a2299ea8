// =============================================================================
// clock_gate.sv  Integrated clock gate with test enable
// =============================================================================

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The gate is open during reset so that gated registers take their
  // synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
