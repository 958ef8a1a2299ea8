// =============================================================================
// basis_expansion.sv  Frequency-basis expansion of stored coefficients
// =============================================================================

module basis_expansion
  import precoder_pkg::*;
  import precoder_tables_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Coefficient store
  input  logic                         rpt_valid,
  input  report_header_t               rpt_hdr,
  output logic [1:0]                   coef_layer,
  output logic [2:0]                   coef_port,
  output logic [1:0]                   coef_basis,
  input  coef_entry_t                  coef,
  output logic                         rpt_release,

  // Sets out
  output logic                         set_valid,
  input  logic                         set_ready,
  output logic [LANES-1:0][COMB_W-1:0] set_comb_i,
  output logic [LANES-1:0][COMB_W-1:0] set_comb_q,
  output set_info_t                    set_info,
  output logic                         busy
);

  // ---------------------------------------------------------------------------
  // Constant tables
  // ---------------------------------------------------------------------------

  // The DFT angle round(1024 * j / N3) is taken as
  // (j * ceil(2^22 / N3) + 2^11) div 2^12, modulo 1024. The error of the
  // reciprocal stays below 1 / (2 * N3) for every j < N3 <= 38, so the
  // result is exact.
  localparam int ANGLE_FRAC = 12;
  localparam int RECIP_W    = ANGLE_FRAC + 10;

  typedef logic [RECIP_W-1:0] recip_rom_t [64];
  typedef logic [AMP_W-1:0]   amp_rom_t [32];

  function automatic recip_rom_t build_recip_rom();
    recip_rom_t rom;
    for (int n3 = 0; n3 < 64; n3++) begin
      if (n3 >= 1 && n3 <= MAX_N3) begin
        rom[n3] = RECIP_W'(((64'd1 << RECIP_W) + 64'(n3) - 64'd1) / 64'(n3));
      end else begin
        rom[n3] = '0;
      end
    end
    return rom;
  endfunction

  // Exponents 29 and 30 are never stored; they read as zero like AMP_EXP_ZERO
  function automatic amp_rom_t build_amp_rom();
    amp_rom_t rom;
    for (int exponent = 0; exponent < 32; exponent++) begin
      rom[exponent] = (exponent < 29) ? AMP_TABLE[exponent] : '0;
    end
    return rom;
  endfunction

  localparam recip_rom_t RECIP_ROM = build_recip_rom();
  localparam amp_rom_t   AMP_ROM   = build_amp_rom();

  // ---------------------------------------------------------------------------
  // Set sequencer
  // ---------------------------------------------------------------------------

  logic       issuing;
  logic       set_open;
  logic       work_full;
  logic       out_valid;
  logic [5:0] unit;
  logic [1:0] layer;
  logic [2:0] lane;
  logic [1:0] basis;

  logic       last_basis;
  logic       last_step;
  logic       last_layer;
  logic       last_unit;
  logic       transfer;
  logic       start;
  logic       lane_write;
  logic [2:0] write_lane;

  assign last_basis = basis == rpt_hdr.bases_m1[layer];
  assign last_step  = issuing & (lane == 3'd7) & last_basis;
  assign last_layer = layer == rpt_hdr.layers_m1;
  assign last_unit  = unit == rpt_hdr.n3 - 6'd1;
  assign transfer   = work_full & (~out_valid | set_ready);
  assign start      = rpt_valid & ~set_open & (~work_full | transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      lane    <= '0;
      basis   <= '0;
      layer   <= '0;
      unit    <= '0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
      end
      if (issuing) begin
        if (last_basis) begin
          basis <= '0;
          lane  <= lane + 3'd1;
        end else begin
          basis <= basis + 2'd1;
        end
      end
      if (last_step) begin
        issuing <= 1'b0;
        if (last_layer) begin
          layer <= '0;
          unit  <= last_unit ? '0 : unit + 6'd1;
        end else begin
          layer <= layer + 2'd1;
        end
      end
    end
  end

  // Set open from its first step until its last lane is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_open <= 1'b0;
    end else if (start) begin
      set_open <= 1'b1;
    end else if (lane_write && write_lane == 3'd7) begin
      set_open <= 1'b0;
    end
  end

  // The buffer is released one cycle after the last read, so the store
  // never switches in the cycle of a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_release <= 1'b0;
    end else begin
      rpt_release <= last_step & last_layer & last_unit;
    end
  end

  assign coef_layer = layer;
  assign coef_port  = lane;
  assign coef_basis = basis;

  // ---------------------------------------------------------------------------
  // Set information
  // ---------------------------------------------------------------------------

  logic       info_clk;
  set_info_t  work_info;
  logic [5:0] set_n3;

  clock_gate u_info_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    work_info.table_sel <= rpt_hdr.table_sel;
    work_info.layer     <= layer;
    work_info.unit      <= unit;
    work_info.last_set  <= last_layer & last_unit;
    work_info.lane_bank <= rpt_hdr.lane_bank;
    work_info.bank_slot <= rpt_hdr.bank_slot;
    set_n3              <= rpt_hdr.n3;
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate pipeline
  // ---------------------------------------------------------------------------

  logic read_valid;
  logic angle_valid;
  logic fold_valid;
  logic sine_valid;
  logic partial_valid;
  logic product_valid;
  logic acc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      angle_valid   <= 1'b0;
      fold_valid    <= 1'b0;
      sine_valid    <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      acc_valid     <= 1'b0;
    end else begin
      read_valid    <= issuing;
      angle_valid   <= read_valid;
      fold_valid    <= angle_valid;
      sine_valid    <= fold_valid;
      partial_valid <= sine_valid;
      product_valid <= partial_valid;
      acc_valid     <= product_valid;
    end
  end

  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issuing | read_valid | angle_valid | fold_valid | sine_valid |
                partial_valid | product_valid),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  // Store read
  logic [3:0][3:0][5:0] phase_index;
  coef_entry_t          read_coef;
  logic [5:0]           read_phase;
  logic [5:0]           read_step;
  logic [1:0]           read_layer;
  logic [1:0]           read_basis;
  logic                 read_first;
  logic                 read_last;
  logic [2:0]           read_lane;
  logic [RECIP_W-1:0]   recip;

  always_ff @(posedge pipe_clk) begin
    read_coef  <= coef;
    read_phase <= phase_index[layer][basis];
    read_step  <= rpt_hdr.basis_index[layer][basis];
    read_layer <= layer;
    read_basis <= basis;
    read_first <= basis == 2'd0;
    read_last  <= last_basis;
    read_lane  <= lane;
    recip      <= RECIP_ROM[set_n3];
  end

  // DFT phase advance. After lane 7 has read j = (t * n) mod N3 of a basis,
  // j is advanced by n for the next unit. Basis indices are below N3, so one
  // subtraction wraps it.
  logic       phase_clk;
  logic       phase_advance;
  logic       phase_clear;
  logic [6:0] phase_sum;
  logic [5:0] phase_wrap;
  logic [5:0] phase_next;

  assign phase_advance = read_valid & (read_lane == 3'd7);
  assign phase_clear   = phase_advance & read_last & work_info.last_set;
  assign phase_sum     = {1'b0, read_phase} + {1'b0, read_step};
  assign phase_wrap    = phase_sum[5:0] - set_n3;
  assign phase_next    = (phase_sum >= {1'b0, set_n3}) ? phase_wrap : phase_sum[5:0];

  clock_gate u_phase_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (phase_advance),
    .test_mode (test_mode),
    .gated_clk (phase_clk)
  );

  // Every phase restarts at unit 0 for the next report
  always_ff @(posedge phase_clk) begin
    if (!rst_n || phase_clear) begin
      phase_index <= '0;
    end else begin
      phase_index[read_layer][read_basis] <= phase_next;
    end
  end

  // DFT angle and amplitude
  logic [9:0]       alpha;
  logic [9:0]       angle_alpha;
  logic [3:0]       angle_phase;
  logic [AMP_W-1:0] angle_amp;
  logic             angle_first;
  logic             angle_last;
  logic [2:0]       angle_lane;

  assign alpha = 10'((read_phase * recip + RECIP_W'(1 << (ANGLE_FRAC - 1))) >> ANGLE_FRAC);

  always_ff @(posedge pipe_clk) begin
    angle_alpha <= alpha;
    angle_phase <= read_coef.phase;
    angle_amp   <= AMP_ROM[read_coef.amp_exp];
    angle_first <= read_first;
    angle_last  <= read_last;
    angle_lane  <= read_lane;
  end

  // Total angle and quadrant folding. The mirrored offset 256 - o reaches
  // 256 only for o = 0, so it is carried as a flag beside an 8-bit index.
  logic [9:0]       theta;
  logic [1:0]       quadrant;
  logic [7:0]       offset;
  logic [7:0]       mirror;
  logic             mirror_full;
  logic [7:0]       fold_sin_index;
  logic [7:0]       fold_cos_index;
  logic             fold_sin_full;
  logic             fold_cos_full;
  logic             fold_sin_neg;
  logic             fold_cos_neg;
  logic [AMP_W-1:0] fold_amp;
  logic             fold_first;
  logic             fold_last;
  logic [2:0]       fold_lane;

  assign theta       = angle_alpha + {angle_phase, 6'd0};
  assign quadrant    = theta[9:8];
  assign offset      = theta[7:0];
  assign mirror      = 8'd0 - offset;
  assign mirror_full = offset == 8'd0;

  always_ff @(posedge pipe_clk) begin
    fold_sin_index <= quadrant[0] ? mirror : offset;
    fold_cos_index <= quadrant[0] ? offset : mirror;
    fold_sin_full  <= quadrant[0] & mirror_full;
    fold_cos_full  <= ~quadrant[0] & mirror_full;
    fold_sin_neg   <= quadrant[1];
    fold_cos_neg   <= quadrant[1] ^ quadrant[0];
    fold_amp       <= angle_amp;
    fold_first     <= angle_first;
    fold_last      <= angle_last;
    fold_lane      <= angle_lane;
  end

  // Sine table
  logic [SINE_W-1:0] sine_sin;
  logic [SINE_W-1:0] sine_cos;
  logic              sine_sin_neg;
  logic              sine_cos_neg;
  logic [AMP_W-1:0]  sine_amp;
  logic              sine_first;
  logic              sine_last;
  logic [2:0]        sine_lane;

  always_ff @(posedge pipe_clk) begin
    sine_sin     <= fold_sin_full ? SINE_TABLE[256] : SINE_TABLE[fold_sin_index];
    sine_cos     <= fold_cos_full ? SINE_TABLE[256] : SINE_TABLE[fold_cos_index];
    sine_sin_neg <= fold_sin_neg;
    sine_cos_neg <= fold_cos_neg;
    sine_amp     <= fold_amp;
    sine_first   <= fold_first;
    sine_last    <= fold_last;
    sine_lane    <= fold_lane;
  end

  // Partial products, split at bit 5 of the sine to keep each stage short
  logic [17:0] partial_cos_high;
  logic [16:0] partial_cos_low;
  logic [17:0] partial_sin_high;
  logic [16:0] partial_sin_low;
  logic        partial_sin_neg;
  logic        partial_cos_neg;
  logic        partial_first;
  logic        partial_last;
  logic [2:0]  partial_lane;

  always_ff @(posedge pipe_clk) begin
    partial_cos_high <= sine_amp * sine_cos[10:5];
    partial_cos_low  <= sine_amp * sine_cos[4:0];
    partial_sin_high <= sine_amp * sine_sin[10:5];
    partial_sin_low  <= sine_amp * sine_sin[4:0];
    partial_sin_neg  <= sine_sin_neg;
    partial_cos_neg  <= sine_cos_neg;
    partial_first    <= sine_first;
    partial_last     <= sine_last;
    partial_lane     <= sine_lane;
  end

  // Products, at most 2048 * 2047
  logic [21:0] product_cos;
  logic [21:0] product_sin;
  logic        product_sin_neg;
  logic        product_cos_neg;
  logic        product_first;
  logic        product_last;
  logic [2:0]  product_lane;

  always_ff @(posedge pipe_clk) begin
    product_cos     <= 22'({partial_cos_high, 5'd0}) + 22'(partial_cos_low);
    product_sin     <= 22'({partial_sin_high, 5'd0}) + 22'(partial_sin_low);
    product_sin_neg <= partial_sin_neg;
    product_cos_neg <= partial_cos_neg;
    product_first   <= partial_first;
    product_last    <= partial_last;
    product_lane    <= partial_lane;
  end

  // Accumulate over the bases of the lane
  localparam int ACC_W = 25;

  logic signed [ACC_W-1:0] acc_base_i;
  logic signed [ACC_W-1:0] acc_base_q;
  logic signed [ACC_W-1:0] term_i;
  logic signed [ACC_W-1:0] term_q;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  logic                    acc_last;
  logic [2:0]              acc_lane;

  assign acc_base_i = product_first ? '0 : acc_i;
  assign acc_base_q = product_first ? '0 : acc_q;
  assign term_i     = product_cos_neg ? -ACC_W'(product_cos) : ACC_W'(product_cos);
  assign term_q     = product_sin_neg ? -ACC_W'(product_sin) : ACC_W'(product_sin);

  always_ff @(posedge pipe_clk) begin
    acc_i    <= acc_base_i + term_i;
    acc_q    <= acc_base_q + term_q;
    acc_last <= product_last;
    acc_lane <= product_lane;
  end

  // ---------------------------------------------------------------------------
  // Rounding and lane buffer
  // ---------------------------------------------------------------------------

  logic [COMB_W-1:0] round_i;
  logic [COMB_W-1:0] round_q;
  logic              round_up_i;
  logic              round_up_q;

  assign lane_write = acc_valid & acc_last;
  assign write_lane = acc_lane;

  // Half to even at bit 10
  assign round_up_i = acc_i[9] & ((|acc_i[8:0]) | acc_i[10]);
  assign round_up_q = acc_q[9] & ((|acc_q[8:0]) | acc_q[10]);
  assign round_i    = {acc_i[ACC_W-1], acc_i[ACC_W-1:10]} + COMB_W'(round_up_i);
  assign round_q    = {acc_q[ACC_W-1], acc_q[ACC_W-1:10]} + COMB_W'(round_up_q);

  logic [LANES-1:0][COMB_W-1:0] work_i;
  logic [LANES-1:0][COMB_W-1:0] work_q;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic              lane_clk;
    logic [COMB_W-1:0] lane_i;
    logic [COMB_W-1:0] lane_q;

    clock_gate u_lane_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (lane_write & (write_lane == 3'(k))),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_i <= round_i;
      lane_q <= round_q;
    end

    assign work_i[k] = lane_i;
    assign work_q[k] = lane_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_full <= 1'b0;
    end else if (lane_write && write_lane == 3'd7) begin
      work_full <= 1'b1;
    end else if (transfer) begin
      work_full <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (transfer),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    set_comb_i <= work_i;
    set_comb_q <= work_q;
    set_info   <= work_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (transfer) begin
      out_valid <= 1'b1;
    end else if (set_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign set_valid = out_valid;

  // A set is held from its first step until the output register takes it,
  // which spans the release of the report's buffer after its last read.
  assign busy = set_open | work_full;

endmodule
