// =============================================================================
// coefficient_store.sv  Two report buffers between parser and expansion
// =============================================================================

module coefficient_store
  import precoder_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Write side
  output logic              store_free,
  input  logic              hdr_we,
  input  report_header_t    hdr_in,
  input  logic              coef_we,
  input  logic [3:0]        coef_addr,
  input  coef_entry_t [7:0] coef_in,
  input  logic              commit,
  input  logic              abort,

  // Read side
  output logic              rd_valid,
  output report_header_t    rd_hdr,
  input  logic [1:0]        rd_layer,
  input  logic [2:0]        rd_port,
  input  logic [1:0]        rd_basis,
  output coef_entry_t       rd_coef,
  input  logic              rd_release
);

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  logic [1:0] buffer_busy;
  logic [1:0] buffer_full;
  logic       write_buffer;
  logic       read_buffer;

  assign store_free = ~buffer_busy[write_buffer];
  assign rd_valid   = buffer_full[read_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy  <= 2'b00;
      buffer_full  <= 2'b00;
      write_buffer <= 1'b0;
      read_buffer  <= 1'b0;
    end else begin
      if (hdr_we) begin
        buffer_busy[write_buffer] <= 1'b1;
      end
      if (abort) begin
        buffer_busy[write_buffer] <= 1'b0;
      end
      if (commit) begin
        buffer_full[write_buffer] <= 1'b1;
        write_buffer              <= ~write_buffer;
      end
      if (rd_release) begin
        buffer_busy[read_buffer] <= 1'b0;
        buffer_full[read_buffer] <= 1'b0;
        read_buffer              <= ~read_buffer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  report_header_t    header_data [2];
  coef_entry_t [7:0] row_data    [2][16];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic           header_clk;
    report_header_t header;

    clock_gate u_header_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (hdr_we && write_buffer == 1'(buffer)),
      .test_mode (test_mode),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header <= hdr_in;
    end

    assign header_data[buffer] = header;

    for (genvar row = 0; row < 16; row++) begin : g_row
      logic              row_clk;
      coef_entry_t [7:0] entries;

      clock_gate u_row_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (coef_we && write_buffer == 1'(buffer) && coef_addr == 4'(row)),
        .test_mode (test_mode),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        entries <= coef_in;
      end

      assign row_data[buffer][row] = entries;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  // Lane k of layer l lies in row 4 l + (k div 2), entry 4 (k mod 2) + m.
  // The buffer is selected last, so the wide address mux of each buffer does
  // not wait on the read pointer.
  logic [3:0]  read_address;
  logic [2:0]  read_entry;
  coef_entry_t buffer_coef [2];

  assign read_address = {rd_layer, rd_port[2:1]};
  assign read_entry   = {rd_port[0], rd_basis};

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_read
    coef_entry_t [7:0] read_row;

    assign read_row            = row_data[buffer][read_address];
    assign buffer_coef[buffer] = read_row[read_entry];
  end

  assign rd_coef = buffer_coef[read_buffer];
  assign rd_hdr  = header_data[read_buffer];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  header_into_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    hdr_we |-> store_free);

  commit_unopened: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (commit || abort) |-> buffer_busy[write_buffer] && !buffer_full[write_buffer]);

  release_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rd_release |-> rd_valid);

endmodule
