// =============================================================================
// bank_clock_gate.sv  Clock gate of one bank macro
// =============================================================================

module bank_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The strongest gate of the library drives the macro's 25 fF clock pin
  // within the 60 ps slew limit. The gate stays closed during reset, unlike
  // clock_gate, because the macro must see no edge without ce_in.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
