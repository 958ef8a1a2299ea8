// =============================================================================
// fakeram_256x64.sv  Checking model of the 256 x 64 SRAM macro
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Read port
  // The output is unknown after a write and after an edge without ce_in, so
  // that a capture in any cycle but the one after a read takes X.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;
  end

  // Write port
  // A write replaces the stored word. Where an unknown enable or address
  // may have written, every word it could reach becomes unknown.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++)
          mem[word] <= 'x;
      end else begin
        mem[addr_in] <= 'x;
      end
    end
  end

endmodule
