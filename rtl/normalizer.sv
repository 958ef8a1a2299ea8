// =============================================================================
// normalizer.sv  Power normalization of a set's combined coefficients
// =============================================================================

module normalizer
  import precoder_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Sets in
  input  logic                         set_valid,
  output logic                         set_ready,
  input  logic [LANES-1:0][COMB_W-1:0] set_comb_i,
  input  logic [LANES-1:0][COMB_W-1:0] set_comb_q,
  input  set_info_t                    set_info,

  // Coefficients out
  output logic                         norm_valid,
  input  logic                         norm_ready,
  output logic [LANES-1:0][COEF_W-1:0] norm_coef_i,
  output logic [LANES-1:0][COEF_W-1:0] norm_coef_q,
  output set_info_t                    norm_info,
  output logic                         evt_floor,
  output logic                         busy
);

  // Components are numbered 2k for yI[k] and 2k + 1 for yQ[k]
  localparam int COMPONENTS = 2 * LANES;
  localparam int ROOT_W     = 50;
  localparam int ROOT_STEPS = 17;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    SQUARE,
    DRAIN,
    NORM,
    PREP,
    ROOT,
    HOLD,
    SCALE
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic       accept;
  logic       out_free;
  logic       out_take;
  logic       power_done;
  logic       is_floor;
  logic       out_valid;

  assign set_ready   = state == IDLE;
  assign accept      = set_valid & set_ready;
  assign out_free    = ~out_valid | norm_ready;
  assign out_take    = (state == HOLD) & out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SQUARE;
            count <= '0;
          end
        end
        SQUARE: begin
          count <= count + 5'd1;
          if (count == 5'(COMPONENTS - 1)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (power_done) begin
            state <= NORM;
          end
        end
        NORM: begin
          state <= PREP;
        end
        PREP: begin
          state <= ROOT;
          count <= 5'(ROOT_STEPS - 1);
        end
        ROOT: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (out_free) begin
            state <= SCALE;
            count <= '0;
          end
        end
        SCALE: begin
          count <= count + 5'd1;
          if (count == 5'(COMPONENTS - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic                              in_clk;
  logic [COMPONENTS-1:0][COMB_W-1:0] work_comb;
  set_info_t                         work_info;

  clock_gate u_in_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    for (int k = 0; k < LANES; k++) begin
      work_comb[2*k]   <= set_comb_i[k];
      work_comb[2*k+1] <= set_comb_q[k];
    end
    work_info <= set_info;
  end

  // The basis expansion bounds |y| by 4 * 2048 * 2047 / 2^10 = 16376
  localparam logic signed [COMB_W-1:0] COMB_MAX = 16376;

  for (genvar k = 0; k < LANES; k++) begin : g_range
    assert property (@(posedge clk) disable iff (!rst_n)
      set_valid |-> (signed'(set_comb_i[k]) >= -COMB_MAX) && (signed'(set_comb_i[k]) <= COMB_MAX) &&
                    (signed'(set_comb_q[k]) >= -COMB_MAX) && (signed'(set_comb_q[k]) <= COMB_MAX));
  end

  // ---------------------------------------------------------------------------
  // Time-shared multiplier
  // ---------------------------------------------------------------------------

  logic               issue;
  logic               issue_square;
  logic [3:0]         issue_index;
  logic signed [16:0] issue_comb;
  logic [3:0]         half_shift;
  logic [15:0]        recip;

  assign issue        = (state == SQUARE) | (state == SCALE);
  assign issue_square = state == SQUARE;
  assign issue_index  = count[3:0];
  assign issue_comb   = 17'(signed'(work_comb[issue_index]));

  logic operand_valid;
  logic partial_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  logic mult_clk;

  clock_gate u_mult_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue | operand_valid | partial_valid),
    .test_mode (test_mode),
    .gated_clk (mult_clk)
  );

  // Operands. A scaled component is taken times 2^h, which keeps |y| * 2^h
  // below 2^16 because P * 2^(2h) < 2^32, so every product rounds at bit 20.
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic               operand_square;
  logic               operand_first;
  logic               operand_last;
  logic [3:0]         operand_index;

  always_ff @(posedge mult_clk) begin
    operand_a      <= issue_square ? issue_comb : issue_comb <<< half_shift;
    operand_b      <= issue_square ? issue_comb : {1'b0, recip};
    operand_square <= issue_square;
    operand_first  <= issue_index == 4'd0;
    operand_last   <= issue_index == 4'(COMPONENTS - 1);
    operand_index  <= issue_index;
  end

  // Partial products by the signed upper and unsigned lower byte of b
  logic signed [25:0] partial_high;
  logic signed [25:0] partial_low;
  logic               partial_square;
  logic               partial_first;
  logic               partial_last;
  logic [3:0]         partial_index;

  always_ff @(posedge mult_clk) begin
    partial_high   <= operand_a * signed'(operand_b[16:8]);
    partial_low    <= operand_a * signed'({1'b0, operand_b[7:0]});
    partial_square <= operand_square;
    partial_first  <= operand_first;
    partial_last   <= operand_last;
    partial_index  <= operand_index;
  end

  // Products: squares below 2^28, scaled components within +-2^31
  logic signed [31:0] product;
  logic               product_square;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_index;

  always_ff @(posedge mult_clk) begin
    product        <= (32'(partial_high) <<< 8) + 32'(partial_low);
    product_square <= partial_square;
    product_first  <= partial_first;
    product_last   <= partial_last;
    product_index  <= partial_index;
  end

  // ---------------------------------------------------------------------------
  // Set power
  // ---------------------------------------------------------------------------

  logic               power_clk;
  logic [POWER_W-1:0] power;

  assign power_done = product_valid & product_square & product_last;

  clock_gate u_power_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_valid & product_square),
    .test_mode (test_mode),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= (product_first ? '0 : power) + POWER_W'(product);
  end

  // ---------------------------------------------------------------------------
  // Reciprocal square root
  // ---------------------------------------------------------------------------

  // Even shift h: the number of leading zero bit pairs of P
  logic [3:0]         shift_next;
  logic [POWER_W-1:0] power_norm_next;

  // A set below the floor takes the root and scaling steps of any other set
  // with a reciprocal of zero. Its zero coefficients must not leave sooner,
  // because the read scheduler would then start the report early and find
  // the next set late.
  assign is_floor = power < POWER_W'(POWER_FLOOR);

  always_comb begin
    shift_next = 4'd11;
    for (int pair = 11; pair >= 0; pair--) begin
      if (power[31-2*pair -: 2] != 2'b00) begin
        shift_next = 4'(pair);
      end
    end
  end

  assign power_norm_next = power << {shift_next, 1'b0};

  // Restoring steps find the largest r with r^2 * Pn <= 2^62, which is
  // floor(sqrt(floor(2^62 / Pn))). At the step of bit b, with u the bits of
  // r found so far, root_rem holds (2^62 - r^2 * Pn) / 2^(2b) and
  // root_trial holds (4u + 1) * Pn, so the bit is set when root_rem is at
  // least root_trial. Both stay below 2^50.
  logic                root_clk;
  logic [POWER_W-1:0]  power_norm;
  logic [POWER_W+1:0]  power_norm3;
  logic [ROOT_W-1:0]   root_rem;
  logic [ROOT_W-1:0]   root_trial;
  logic [16:0]         root_bits;
  logic [ROOT_W:0]     root_diff;
  logic                root_set;
  logic                floor_set;

  assign root_diff = {1'b0, root_rem} - {1'b0, root_trial};
  assign root_set  = ~root_diff[ROOT_W];

  clock_gate u_root_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    ((state == NORM) | (state == PREP) | (state == ROOT) | (state == HOLD)),
    .test_mode (test_mode),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    case (state)
      NORM: begin
        half_shift <= shift_next;
        power_norm <= power_norm_next;
        floor_set  <= is_floor;
      end
      PREP: begin
        power_norm3 <= {power_norm, 1'b0} + (POWER_W+2)'(power_norm);
        root_rem    <= ROOT_W'(64'd1 << 30);
        root_trial  <= ROOT_W'(power_norm);
        root_bits   <= '0;
      end
      ROOT: begin
        root_rem   <= (root_set ? root_diff[ROOT_W-1:0] : root_rem) << 2;
        root_trial <= root_set ? (root_trial << 1) + ROOT_W'(power_norm3)
                               : (root_trial << 1) - ROOT_W'(power_norm);
        root_bits  <= {root_bits[15:0], root_set};
      end
      HOLD: begin
        recip <= floor_set ? 16'd0 : 16'((root_bits + 17'd1) >> 1);
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Rounding and output register
  // ---------------------------------------------------------------------------

  // c = RHE(y * 2^h * R / 2^20), within +-1025
  logic              scale_write;
  logic              scale_up;
  logic [COEF_W-1:0] scale_coef;

  assign scale_write = product_valid & ~product_square;
  assign scale_up    = product[19] & ((|product[18:0]) | product[20]);
  assign scale_coef  = product[31:20] + COEF_W'(scale_up);

  logic [COMPONENTS-1:0][COEF_W-1:0] out_coef;

  for (genvar i = 0; i < COMPONENTS; i++) begin : g_out
    logic out_clk;

    clock_gate u_out_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (scale_write & (product_index == 4'(i))),
      .test_mode (test_mode),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_coef[i] <= scale_coef;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_coef
    assign norm_coef_i[k] = out_coef[2*k];
    assign norm_coef_q[k] = out_coef[2*k+1];
  end

  logic info_clk;

  clock_gate u_info_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_take),
    .test_mode (test_mode),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    norm_info <= work_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      evt_floor <= 1'b0;
    end else begin
      if (scale_write && product_last) begin
        out_valid <= 1'b1;
      end else if (norm_ready) begin
        out_valid <= 1'b0;
      end
      evt_floor <= scale_write & product_last & floor_set;
    end
  end

  assign norm_valid = out_valid;

  // From the accept of a set until its output register is loaded. The last
  // products of a set are still in the multiplier when the sequencer is
  // back in IDLE.
  assign busy = (state != IDLE) | product_valid;

endmodule
