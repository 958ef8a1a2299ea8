// =============================================================================
// read_scheduler.sv  Bank read issue and weight pipeline control
// =============================================================================

module read_scheduler
  import precoder_pkg::*;
#(
  parameter int PASSES         = LANES / MAC_LANES,
  parameter int OUTPUT_CREDITS = 17
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Sets from the normalizer
  input  logic                  norm_valid,
  output logic                  norm_ready,
  input  set_info_t             norm_info,
  output logic                  coef_load,

  // Bank reads
  output logic                  bank_rd_en,
  output logic [BANKS-1:0][7:0] bank_rd_addr,
  output logic                  table_release,
  output logic [1:0]            table_release_sel,

  // Datapath control
  output logic                  capture_en,
  output logic                  xbar_load,
  output logic [LANES-1:0][2:0] xbar_select,
  output logic                  coef_swap,
  output logic                  prod_en,
  output logic [4*PASSES-1:0]   step_next,
  output logic [PASSES-1:0]     prod_pass,
  output logic                  tree_en,

  // Output stage
  output logic                  out_valid,
  output logic [1:0]            out_layer,
  output logic [5:0]            out_unit,
  output logic                  out_last,
  input  logic                  fifo_empty,
  input  logic                  credit_return,
  output logic                  busy
);

  localparam int READS    = ROWS * PASSES;
  localparam int READ_W   = $clog2(READS);
  localparam int WEIGHTS  = 4 / PASSES;
  localparam int CREDIT_W = $clog2(OUTPUT_CREDITS + 1);

  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] layer;
    logic [5:0] unit;
  } read_tag_t;

  typedef struct packed {
    logic       last;
    logic [1:0] layer;
    logic [5:0] unit;
  } weight_tag_t;

  // ---------------------------------------------------------------------------
  // Shadow set
  // ---------------------------------------------------------------------------

  logic      shadow_full;
  logic      shadow_pending;
  set_info_t shadow_info;
  logic      issue_valid;
  logic      set_start;

  assign norm_ready = ~shadow_full;
  assign coef_load  = norm_valid & ~shadow_full;
  assign set_start  = shadow_pending & ~issue_valid;

  // The shadow stays full from the take until its coefficients move to the
  // active registers, four cycles after the set's first read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_full    <= 1'b0;
      shadow_pending <= 1'b0;
    end else begin
      if (coef_load) begin
        shadow_full <= 1'b1;
      end else if (coef_swap) begin
        shadow_full <= 1'b0;
      end
      if (coef_load) begin
        shadow_pending <= 1'b1;
      end else if (set_start) begin
        shadow_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_load) begin
      shadow_info <= norm_info;
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  set_info_t           issue_info;
  logic [READ_W-1:0]   read_index;
  logic [3:0]          read_row;
  logic                read_last;
  logic                read_fire;
  logic [1:0]          read_wait;
  logic                read_idle;
  logic [CREDIT_W-1:0] credits_used;
  logic [CREDIT_W-1:0] credits_next;
  logic                credits_free;

  assign read_row  = read_index[READ_W-1 -: 4];
  assign read_last = read_index == READ_W'(READS - 1);

  // Reads stop while the skid FIFO holds data, so that every later weight
  // takes the direct path with the fixed latency. Every term is a register.
  assign read_fire = issue_valid & read_idle & fifo_empty & credits_free;

  assign credits_next = credits_used
                      + (read_fire ? CREDIT_W'(WEIGHTS) : '0)
                      - CREDIT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      read_index   <= '0;
      read_wait    <= 2'd0;
      read_idle    <= 1'b1;
      credits_used <= '0;
      credits_free <= 1'b1;
    end else begin
      if (set_start) begin
        issue_valid <= 1'b1;
      end else if (read_fire & read_last) begin
        issue_valid <= 1'b0;
      end
      if (set_start) begin
        read_index <= '0;
      end else if (read_fire) begin
        read_index <= read_index + 1'b1;
      end
      if (read_fire) begin
        read_wait <= 2'd3;
        read_idle <= 1'b0;
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
        read_idle <= read_wait == 2'd1;
      end
      credits_used <= credits_next;
      credits_free <= credits_next <= CREDIT_W'(OUTPUT_CREDITS - WEIGHTS);
    end
  end

  always_ff @(posedge clk) begin
    if (set_start) begin
      issue_info <= shadow_info;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank address and table release
  // ---------------------------------------------------------------------------

  read_tag_t issue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_en        <= 1'b0;
      table_release     <= 1'b0;
      table_release_sel <= 2'd0;
    end else begin
      bank_rd_en    <= read_fire;
      table_release <= read_fire & read_last & issue_info.last_set;
      if (read_fire) begin
        table_release_sel <= issue_info.table_sel;
      end
    end
  end

  // The address follows the next read in every cycle. The banks take it only
  // with bank_rd_en, which keeps the read decision off the address enables.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rd_addr[bank] <= {issue_info.table_sel, issue_info.bank_slot[bank], read_row};
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      issue_tag.first <= read_index == '0;
      issue_tag.last  <= read_last & issue_info.last_set;
      issue_tag.layer <= issue_info.layer;
      issue_tag.unit  <= issue_info.unit;
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags to the capture stage
  // ---------------------------------------------------------------------------

  logic      pin_valid;
  logic      macro_valid;
  logic      capture_valid;
  read_tag_t pin_tag;
  read_tag_t macro_tag;
  read_tag_t capture_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid     <= 1'b0;
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      pin_valid     <= bank_rd_en;
      macro_valid   <= pin_valid;
      capture_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_rd_en) begin
      pin_tag <= issue_tag;
    end
    if (pin_valid) begin
      macro_tag <= pin_tag;
    end
    if (macro_valid) begin
      capture_tag <= macro_tag;
    end
  end

  // The crossbar select is taken from the issuing set at the capture of its
  // first row. That set stays in place until its last read, at least 60 cycles
  // later.
  always_ff @(posedge clk) begin
    if (macro_valid & macro_tag.first) begin
      xbar_select <= issue_info.lane_bank;
    end
  end

  assign capture_en = macro_valid;
  assign xbar_load  = capture_valid;
  assign coef_swap  = capture_valid & capture_tag.first;

  // ---------------------------------------------------------------------------
  // Antenna steps of the held row
  // ---------------------------------------------------------------------------

  // One bit per pass and antenna of the held rows, pass * 4 + antenna. Each
  // lane keeps its own copy of this register to select with, which spreads
  // the load of the antenna select.
  logic [4*PASSES-1:0] step_select;
  logic                step_active;
  logic                step_final;
  logic [PASSES-1:0]   step_pass;
  weight_tag_t         step_tag;

  if (PASSES == 1) begin : g_single_pass

    assign step_next  = {step_select[2:0], capture_valid};
    assign step_final = step_select[3];
    assign step_pass  = step_active;

  end else begin : g_two_passes

    // Each row is read twice. The first read serves antennas 0 and 1 and the
    // second antennas 2 and 3, each in pass 0 (ports 0 to 3) and then pass 1
    // (ports 4 to 7).
    logic issue_half;
    logic pin_half;
    logic macro_half;
    logic capture_half;

    always_ff @(posedge clk) begin
      if (read_fire) begin
        issue_half <= read_index[0];
      end
      if (bank_rd_en) begin
        pin_half <= issue_half;
      end
      if (pin_valid) begin
        macro_half <= pin_half;
      end
      if (macro_valid) begin
        capture_half <= macro_half;
      end
    end

    assign step_next[0] = capture_valid & ~capture_half;
    assign step_next[1] = step_select[4];
    assign step_next[2] = capture_valid & capture_half;
    assign step_next[3] = step_select[6];
    assign step_next[4] = step_select[0];
    assign step_next[5] = step_select[1];
    assign step_next[6] = step_select[2];
    assign step_next[7] = step_select[3];
    assign step_final   = step_select[5] | step_select[7];
    assign step_pass    = {|step_select[7:4], |step_select[3:0]};

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_select <= '0;
    end else begin
      step_select <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      step_tag.last  <= capture_tag.last;
      step_tag.layer <= capture_tag.layer;
      step_tag.unit  <= capture_tag.unit;
    end
  end

  assign step_active = |step_select;
  assign prod_en     = step_active;

  // ---------------------------------------------------------------------------
  // Products, compress and tree stages
  // ---------------------------------------------------------------------------

  logic              prod_final;
  logic              comp_valid;
  logic              tree_valid;
  weight_tag_t       prod_tag;
  weight_tag_t       comp_tag;
  weight_tag_t       tree_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_pass  <= '0;
      comp_valid <= 1'b0;
      tree_valid <= 1'b0;
    end else begin
      prod_pass  <= step_pass;
      comp_valid <= prod_final;
      tree_valid <= comp_valid;
    end
  end

  assign prod_final = prod_pass[PASSES-1];

  always_ff @(posedge clk) begin
    if (step_active) begin
      prod_tag.last  <= step_tag.last & step_final;
      prod_tag.layer <= step_tag.layer;
      prod_tag.unit  <= step_tag.unit;
    end
    if (prod_final) begin
      comp_tag <= prod_tag;
    end
    if (comp_valid) begin
      tree_tag <= comp_tag;
    end
  end

  assign tree_en   = comp_valid;
  assign out_valid = tree_valid;
  assign out_layer = tree_tag.layer;
  assign out_unit  = tree_tag.unit;
  assign out_last  = tree_tag.last;

  assign busy = shadow_full | issue_valid | (credits_used != '0);

endmodule
