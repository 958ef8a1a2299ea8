// =============================================================================
// bank_sram.sv  Beam-weight bank with registered macro pins
// =============================================================================

module bank_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wd_q;

  // Pin registers, read first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= rd_en | wr_en;
      we_q <= wr_en & ~rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      addr_q <= rd_addr;
    end else if (wr_en) begin
      addr_q <= wr_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en & ~rd_en) begin
      wd_q <= wr_data;
    end
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wd_q),
    .rd_out  (rd_data)
  );

endmodule
