// =============================================================================
// adder_tree.sv  Cross-lane carry-save sum and final adder
// =============================================================================

module adder_tree
  import precoder_pkg::*;
#(
  parameter int PASSES = LANES / MAC_LANES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [MAC_LANES-1:0][3:0][PROD_W-1:0] prod_i,
  input  logic [MAC_LANES-1:0][3:0][PROD_W-1:0] prod_q,
  input  logic [PASSES-1:0]                     prod_pass,
  input  logic                                  tree_en,
  output logic [SUM_W-1:0]                      sum_i,
  output logic [SUM_W-1:0]                      sum_q
);

  localparam int LANE_ROWS = 4 * MAC_LANES;

  typedef logic [SUM_W-1:0] word_t;

  // Each partial product of a lane carries a bias of 2^12 in its own place,
  // 2^(12 + 2j) for digit j. The bias of all lanes and both products is
  // removed here once per weight, modulo 2^24. The same constant adds 8,
  // half an LSB of the output, so that the output stage rounds without an
  // adder.
  localparam int    ROW_BIAS   = 2**12 + 2**14 + 2**16 + 2**18;
  localparam int    ROUND_HALF = 8;
  localparam word_t BIAS       = word_t'(ROUND_HALF - 2 * LANES * ROW_BIAS);

  function automatic logic [1:0][SUM_W-1:0] csa(input word_t a, input word_t b, input word_t c);
    logic [1:0][SUM_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Kogge-Stone carry network, five levels for 24 bits
  function automatic word_t prefix_add(input word_t a, input word_t b);
    word_t generate_bits;
    word_t propagate_bits;
    word_t half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < SUM_W; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    return half_sum ^ (generate_bits << 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane rows
  // ---------------------------------------------------------------------------

  word_t [1:0][LANE_ROWS-1:0] lane_rows;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane_rows
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign lane_rows[0][4*lane + row] = word_t'(prod_i[lane][row]);
      assign lane_rows[1][4*lane + row] = word_t'(prod_q[lane][row]);
    end
  end

  // ---------------------------------------------------------------------------
  // Compress stage
  // ---------------------------------------------------------------------------

  logic                comp_en;
  logic                comp_clk;
  word_t [1:0][3:0]    comp_rows;
  word_t [1:0][3:0]    comp_next;

  if (PASSES == 1) begin : g_single_pass

    assign comp_en = prod_pass[0];

    for (genvar part = 0; part < 2; part++) begin : g_part
      word_t [32:0] rows;
      word_t [21:0] level1;
      word_t [14:0] level2;
      word_t [9:0]  level3;
      word_t [6:0]  level4;
      word_t [4:0]  level5;

      assign rows[31:0] = lane_rows[part];
      assign rows[32]   = BIAS;

      for (genvar group = 0; group < 11; group++) begin : g_level1
        assign level1[2*group +: 2] = csa(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
      end

      for (genvar group = 0; group < 7; group++) begin : g_level2
        assign level2[2*group +: 2] = csa(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
      end
      assign level2[14] = level1[21];

      for (genvar group = 0; group < 5; group++) begin : g_level3
        assign level3[2*group +: 2] = csa(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
      end

      for (genvar group = 0; group < 3; group++) begin : g_level4
        assign level4[2*group +: 2] = csa(level3[3*group], level3[3*group + 1], level3[3*group + 2]);
      end
      assign level4[6] = level3[9];

      for (genvar group = 0; group < 2; group++) begin : g_level5
        assign level5[2*group +: 2] = csa(level4[3*group], level4[3*group + 1], level4[3*group + 2]);
      end
      assign level5[4] = level4[6];

      assign comp_next[part][1:0] = csa(level5[0], level5[1], level5[2]);
      assign comp_next[part][3:2] = level5[4:3];
    end

  end else begin : g_two_passes

    // The first pass enters with the bias and the second with the carry-save
    // result of the first, so the register accumulates one weight.
    logic accumulate;

    assign comp_en    = |prod_pass;
    assign accumulate = prod_pass[1];

    for (genvar part = 0; part < 2; part++) begin : g_part
      word_t [19:0] rows;
      word_t [13:0] level1;
      word_t [9:0]  level2;
      word_t [6:0]  level3;
      word_t [4:0]  level4;

      assign rows[15:0]  = lane_rows[part];
      assign rows[19:16] = accumulate ? comp_rows[part] : {word_t'(0), word_t'(0), word_t'(0), BIAS};

      for (genvar group = 0; group < 6; group++) begin : g_level1
        assign level1[2*group +: 2] = csa(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
      end
      assign level1[13:12] = rows[19:18];

      for (genvar group = 0; group < 4; group++) begin : g_level2
        assign level2[2*group +: 2] = csa(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
      end
      assign level2[9:8] = level1[13:12];

      for (genvar group = 0; group < 3; group++) begin : g_level3
        assign level3[2*group +: 2] = csa(level2[3*group], level2[3*group + 1], level2[3*group + 2]);
      end
      assign level3[6] = level2[9];

      for (genvar group = 0; group < 2; group++) begin : g_level4
        assign level4[2*group +: 2] = csa(level3[3*group], level3[3*group + 1], level3[3*group + 2]);
      end
      assign level4[4] = level3[6];

      assign comp_next[part][1:0] = csa(level4[0], level4[1], level4[2]);
      assign comp_next[part][3:2] = level4[4:3];
    end

  end

  clock_gate u_comp_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (comp_en),
    .test_mode (test_mode),
    .gated_clk (comp_clk)
  );

  always_ff @(posedge comp_clk) begin
    comp_rows <= comp_next;
  end

  // ---------------------------------------------------------------------------
  // Tree stage
  // ---------------------------------------------------------------------------

  logic             tree_clk;
  word_t [1:0][2:0] tree_level1;
  word_t [1:0][1:0] tree_level2;
  word_t [1:0]      tree_sum;

  for (genvar part = 0; part < 2; part++) begin : g_tree
    assign tree_level1[part][1:0] = csa(comp_rows[part][0], comp_rows[part][1], comp_rows[part][2]);
    assign tree_level1[part][2]   = comp_rows[part][3];
    assign tree_level2[part]      = csa(tree_level1[part][0], tree_level1[part][1], tree_level1[part][2]);
    assign tree_sum[part]         = prefix_add(tree_level2[part][0], tree_level2[part][1]);
  end

  clock_gate u_tree_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (tree_en),
    .test_mode (test_mode),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    sum_i <= tree_sum[0];
    sum_q <= tree_sum[1];
  end

endmodule
