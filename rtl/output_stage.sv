// =============================================================================
// output_stage.sv  Weight rounding, skid FIFO and stream register
// =============================================================================

module output_stage
  import precoder_pkg::*;
#(
  parameter int SKID_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_port_n,
  input  logic             test_mode,

  // Weights from the adder tree
  input  logic             in_valid,
  input  logic [SUM_W-1:0] in_sum_i,
  input  logic [SUM_W-1:0] in_sum_q,
  input  logic [1:0]       in_layer,
  input  logic [5:0]       in_unit,
  input  logic             in_last,

  // Weight stream
  output logic [31:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  // Status
  output logic             fifo_empty,
  output logic             credit_return,
  output logic             report_done
);

  localparam int PTR_W = $clog2(SKID_DEPTH);

  typedef struct packed {
    logic              last;
    logic [7:0]        user;
    logic [OUT_W-1:0]  data_q;
    logic [OUT_W-1:0]  data_i;
  } weight_word_t;

  // ---------------------------------------------------------------------------
  // Rounding and saturation
  // ---------------------------------------------------------------------------

  // The sum arrives with half an LSB (8) already added, so RHE(s / 2^4) is
  // the sum shifted down, except at a tie with an even quotient. There the
  // low five bits read 1 0000 and bit 4 is cleared.
  function automatic logic [OUT_W-1:0] round_saturate(input logic [SUM_W-1:0] sum);
    logic [SUM_W-5:0] rounded;
    logic             overflow;
    rounded    = sum[SUM_W-1:4];
    rounded[0] = sum[4] & (sum[3:0] != 4'd0);
    overflow   = rounded[SUM_W-5:OUT_W-1] != {(SUM_W-4-OUT_W+1){rounded[SUM_W-5]}};
    if (overflow) begin
      return {rounded[SUM_W-5], {(OUT_W-1){~rounded[SUM_W-5]}}};
    end
    return rounded[OUT_W-1:0];
  endfunction

  weight_word_t arrival;

  assign arrival.last   = in_last;
  assign arrival.user   = {in_unit, in_layer};
  assign arrival.data_q = round_saturate(in_sum_q);
  assign arrival.data_i = round_saturate(in_sum_i);

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  weight_word_t     skid_entry [SKID_DEPTH];
  logic [PTR_W-1:0] skid_head;
  logic [PTR_W-1:0] skid_tail;
  logic [PTR_W:0]   skid_count;
  logic             skid_nonempty;

  // Every arrival is written at the tail and counts as an entry only when it
  // is pushed, which keeps the stream ready off the storage. Each entry has
  // its own gate, so the data needs no load multiplexer.
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    weight_word_t entry_word;

    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (in_valid & (skid_tail == PTR_W'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= arrival;
    end

    assign skid_entry[entry] = entry_word;
  end

  // While the FIFO holds data, the output register takes its head and every
  // arrival queues behind, so the order is kept. Each next state is formed
  // for the stream ready high and low from registers alone, and the ready
  // selects between the two last. The FIFO only holds data behind a valid
  // output register, so nothing leaves it while the ready is low.
  logic           push_ready;
  logic           push_stall;
  logic [PTR_W:0] count_ready;
  logic [PTR_W:0] count_stall;

  assign push_ready  = in_valid & skid_nonempty;
  assign push_stall  = in_valid & m_axis_tvalid;
  assign count_ready = skid_count + (PTR_W + 1)'(push_ready) - (PTR_W + 1)'(skid_nonempty);
  assign count_stall = skid_count + (PTR_W + 1)'(push_stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head     <= '0;
      skid_tail     <= '0;
      skid_count    <= '0;
      skid_nonempty <= 1'b0;
    end else if (m_axis_tready) begin
      skid_head     <= skid_head + PTR_W'(skid_nonempty);
      skid_tail     <= skid_tail + PTR_W'(push_ready);
      skid_count    <= count_ready;
      skid_nonempty <= count_ready != '0;
    end else begin
      skid_tail     <= skid_tail + PTR_W'(push_stall);
      skid_count    <= count_stall;
      skid_nonempty <= count_stall != '0;
    end
  end

  assign fifo_empty = ~skid_nonempty;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  weight_word_t next_word;
  logic         next_valid;
  logic         out_load;
  logic         out_clk;

  assign next_word  = skid_nonempty ? skid_entry[skid_head] : arrival;
  assign next_valid = skid_nonempty | in_valid;

  // The valid register is cleared by the port reset, one edge ahead of the
  // rest of the domain.
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= next_valid | (m_axis_tvalid & ~m_axis_tready);
    end
  end

  // The stream ready reaches the data register only through its clock gate,
  // so that no data multiplexer stands behind the ready.
  assign out_load = next_valid & (m_axis_tready | ~m_axis_tvalid);

  clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  logic [OUT_W-1:0] out_data_q;
  logic [OUT_W-1:0] out_data_i;
  logic [7:0]       out_user;
  logic             out_last;

  // The sideband is reset so that no control output is unknown after reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_user <= '0;
      out_last <= 1'b0;
    end else begin
      out_user <= next_word.user;
      out_last <= next_word.last;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data_q <= next_word.data_q;
    out_data_i <= next_word.data_i;
  end

  assign m_axis_tdata = {out_data_q, out_data_i};
  assign m_axis_tuser = out_user;
  assign m_axis_tlast = out_last;

  // ---------------------------------------------------------------------------
  // Credits and report end
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      report_done   <= 1'b0;
    end else begin
      credit_return <= m_axis_tvalid & m_axis_tready;
      report_done   <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
