// =============================================================================
// mac_lane.sv  Coefficient registers and complex Booth products of a lane
// =============================================================================

module mac_lane
  import precoder_pkg::*;
#(
  parameter int PASSES = LANES / MAC_LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          coef_load,
  input  logic [PASSES-1:0][COEF_W-1:0] coef_in_i,
  input  logic [PASSES-1:0][COEF_W-1:0] coef_in_q,
  input  logic                          coef_swap,
  input  logic [PASSES-1:0][63:0]       beam_row,
  input  logic                          prod_en,
  input  logic [4*PASSES-1:0]           step_next,
  output logic [3:0][PROD_W-1:0]        prod_i,
  output logic [3:0][PROD_W-1:0]        prod_q
);

  localparam int STEPS  = 4 * PASSES;
  localparam int DIGITS = BEAM_W / 2;
  localparam int PP_W   = COEF_W + 1;

  typedef struct packed {
    logic flip;
    logic two;
    logic one;
  } booth_digit_t;

  typedef booth_digit_t [DIGITS-1:0] booth_word_t;
  typedef logic [PROD_W-1:0]         row_t;

  // ---------------------------------------------------------------------------
  // Coefficient registers
  // ---------------------------------------------------------------------------

  logic                          shadow_clk;
  logic                          active_clk;
  logic [PASSES-1:0][COEF_W-1:0] shadow_i;
  logic [PASSES-1:0][COEF_W-1:0] shadow_q;
  logic [PASSES-1:0][COEF_W-1:0] active_i;
  logic [PASSES-1:0][COEF_W-1:0] active_q;

  clock_gate u_shadow_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (coef_load),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_i <= coef_in_i;
    shadow_q <= coef_in_q;
  end

  clock_gate u_active_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (coef_swap),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_i <= shadow_i;
    active_q <= shadow_q;
  end

  // ---------------------------------------------------------------------------
  // Booth recoding
  // ---------------------------------------------------------------------------

  function automatic booth_digit_t booth_recode(input logic [2:0] bits);
    booth_digit_t digit;
    digit.one  = bits[1] ^ bits[0];
    digit.two  = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    digit.flip = bits[2];
    return digit;
  endfunction

  function automatic booth_word_t booth_negate(input booth_word_t word);
    booth_word_t negated;
    for (int index = 0; index < DIGITS; index++) begin
      negated[index].one  = word[index].one;
      negated[index].two  = word[index].two;
      negated[index].flip = ~word[index].flip;
    end
    return negated;
  endfunction

  // Every antenna of the held rows is recoded at once, so that the antenna
  // select acts on the digits and the recoding stays off the critical path.
  booth_word_t [STEPS-1:0] held_i;
  booth_word_t [STEPS-1:0] held_q;

  for (genvar step = 0; step < STEPS; step++) begin : g_recode
    logic [15:0]     beam;
    logic [BEAM_W:0] padded_i;
    logic [BEAM_W:0] padded_q;

    assign beam     = beam_row[step / 4][16 * (step % 4) +: 16];
    assign padded_i = {beam[7:0], 1'b0};
    assign padded_q = {beam[15:8], 1'b0};

    for (genvar index = 0; index < DIGITS; index++) begin : g_digit
      assign held_i[step][index] = booth_recode(padded_i[2*index +: 3]);
      assign held_q[step][index] = booth_recode(padded_q[2*index +: 3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Antenna and coefficient select
  // ---------------------------------------------------------------------------

  logic [STEPS-1:0]  prod_select;
  booth_word_t       digit_i;
  booth_word_t       digit_q;
  booth_word_t       digit_q_negated;
  logic [COEF_W-1:0] coef_i;
  logic [COEF_W-1:0] coef_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_select <= '0;
    end else begin
      prod_select <= step_next;
    end
  end

  always_comb begin
    digit_i = '0;
    digit_q = '0;
    for (int step = 0; step < STEPS; step++) begin
      digit_i = digit_i | (held_i[step] & {$bits(booth_word_t){prod_select[step]}});
      digit_q = digit_q | (held_q[step] & {$bits(booth_word_t){prod_select[step]}});
    end
  end

  assign digit_q_negated = booth_negate(digit_q);

  if (PASSES == 1) begin : g_single_pass
    assign coef_i = active_i[0];
    assign coef_q = active_q[0];
  end else begin : g_two_passes
    logic second_pass;
    assign second_pass = |prod_select[7:4];
    assign coef_i      = second_pass ? active_i[1] : active_i[0];
    assign coef_q      = second_pass ? active_q[1] : active_q[0];
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // The row is digit * multiplicand in ones' complement with its sign bit
  // inverted. It stands for the row minus 2^12, plus the flip bit, and the
  // adder tree removes the 2^12 bias of every row at once. A zero digit
  // with its flip bit set gives all ones, which the flip bit cancels.
  function automatic logic [PP_W-1:0] booth_row(input booth_digit_t digit, input logic [COEF_W-1:0] multiplicand);
    logic [PP_W-1:0] product;
    product = ({PP_W{digit.one}} & {multiplicand[COEF_W-1], multiplicand})
            | ({PP_W{digit.two}} & {multiplicand, 1'b0});
    product = product ^ {PP_W{digit.flip}};
    return {~product[PP_W-1], product[PP_W-2:0]};
  endfunction

  // Rows 0 to 3 hold the first product of a component and rows 4 to 7 the
  // second, each digit shifted by two bits. Row 8 sums the flip bits of both
  // products, two bits per digit.
  row_t [8:0] rows_i;
  row_t [8:0] rows_q;

  always_comb begin
    rows_i[8] = '0;
    rows_q[8] = '0;
    for (int index = 0; index < DIGITS; index++) begin
      rows_i[index]          = row_t'(booth_row(digit_i[index], coef_i)) << (2 * index);
      rows_i[index + 4]      = row_t'(booth_row(digit_q_negated[index], coef_q)) << (2 * index);
      rows_q[index]          = row_t'(booth_row(digit_i[index], coef_q)) << (2 * index);
      rows_q[index + 4]      = row_t'(booth_row(digit_q[index], coef_i)) << (2 * index);
      rows_i[8][2*index]     = digit_i[index].flip ^ digit_q_negated[index].flip;
      rows_i[8][2*index + 1] = digit_i[index].flip & digit_q_negated[index].flip;
      rows_q[8][2*index]     = digit_i[index].flip ^ digit_q[index].flip;
      rows_q[8][2*index + 1] = digit_i[index].flip & digit_q[index].flip;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save compression
  // ---------------------------------------------------------------------------

  // Every row is unsigned and their sum stays below 2^21, so no carry leaves
  // the top bit.
  function automatic logic [1:0][PROD_W-1:0] csa(input row_t a, input row_t b, input row_t c);
    logic [1:0][PROD_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Nine rows to four, and the compress stage takes the rest
  row_t [5:0] level1_i;
  row_t [3:0] level2_i;
  row_t [5:0] level1_q;
  row_t [3:0] level2_q;

  assign level1_i[1:0] = csa(rows_i[0], rows_i[1], rows_i[2]);
  assign level1_i[3:2] = csa(rows_i[3], rows_i[4], rows_i[5]);
  assign level1_i[5:4] = csa(rows_i[6], rows_i[7], rows_i[8]);
  assign level2_i[1:0] = csa(level1_i[0], level1_i[1], level1_i[2]);
  assign level2_i[3:2] = csa(level1_i[3], level1_i[4], level1_i[5]);

  assign level1_q[1:0] = csa(rows_q[0], rows_q[1], rows_q[2]);
  assign level1_q[3:2] = csa(rows_q[3], rows_q[4], rows_q[5]);
  assign level1_q[5:4] = csa(rows_q[6], rows_q[7], rows_q[8]);
  assign level2_q[1:0] = csa(level1_q[0], level1_q[1], level1_q[2]);
  assign level2_q[3:2] = csa(level1_q[3], level1_q[4], level1_q[5]);

  // ---------------------------------------------------------------------------
  // Products register
  // ---------------------------------------------------------------------------

  logic prod_clk;

  clock_gate u_prod_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (prod_en),
    .test_mode (test_mode),
    .gated_clk (prod_clk)
  );

  always_ff @(posedge prod_clk) begin
    prod_i <= level2_i;
    prod_q <= level2_q;
  end

endmodule
