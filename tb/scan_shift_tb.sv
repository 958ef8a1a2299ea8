// =============================================================================
// scan_shift_tb.sv  Shift test through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS       = 8;
  localparam int      MAX_CYCLES   = 16384;
  localparam int      PRBS_BITS    = 512;
  localparam int      RUN_BITS     = 64;
  localparam int      PATTERN_BITS = PRBS_BITS + 2 * RUN_BITS;
  localparam int      TAIL_BITS    = 256;
  localparam realtime SHIFT_PERIOD = 10.0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Shift rate, aligned edges
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  always begin
    #(SHIFT_PERIOD / 2.0);
    core_clk = !core_clk;
    ctrl_clk = !ctrl_clk;
  end

  // ===========================================================================
  // Engine
  // ===========================================================================

  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [7:0]        scan_in   = 8'h00;
  logic [7:0]        scan_out;

  wire               s_axis_rpt_tready;
  wire               s_axis_tbl_tready;
  wire  [31:0]       m_axis_wgt_tdata;
  wire  [7:0]        m_axis_wgt_tuser;
  wire               m_axis_wgt_tlast;
  wire               m_axis_wgt_tvalid;
  wire               s_axil_awready;
  wire               s_axil_wready;
  wire  [1:0]        s_axil_bresp;
  wire               s_axil_bvalid;
  wire               s_axil_arready;
  wire  [31:0]       s_axil_rdata;
  wire  [1:0]        s_axil_rresp;
  wire               s_axil_rvalid;
  wire               irq;

  precoder_engine dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (1'b1),
    .s_axis_rpt_tdata  (64'h0),
    .s_axis_rpt_tuser  (1'b0),
    .s_axis_rpt_tlast  (1'b0),
    .s_axis_rpt_tvalid (1'b0),
    .s_axis_rpt_tready (s_axis_rpt_tready),
    .s_axis_tbl_tdata  (64'h0),
    .s_axis_tbl_tuser  (1'b0),
    .s_axis_tbl_tlast  (1'b0),
    .s_axis_tbl_tvalid (1'b0),
    .s_axis_tbl_tready (s_axis_tbl_tready),
    .m_axis_wgt_tdata  (m_axis_wgt_tdata),
    .m_axis_wgt_tuser  (m_axis_wgt_tuser),
    .m_axis_wgt_tlast  (m_axis_wgt_tlast),
    .m_axis_wgt_tvalid (m_axis_wgt_tvalid),
    .m_axis_wgt_tready (1'b1),
    .s_axil_awaddr     (12'h0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'h0),
    .s_axil_wstrb      (4'h0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (12'h0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b1),
    .irq               (irq),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Pattern
  // ===========================================================================

  int   expected_length   [CHAINS];
  bit   expected_inverted [CHAINS];
  int   measured_length   [CHAINS];
  bit   measured_inverted [CHAINS];
  int   cycles;
  logic sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];

  // A 16-bit LFSR sequence with a different seed for each chain, then a run
  // of ones and a run of zeros, then the sequence again until the end.
  task automatic make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index >= PRBS_BITS && bit_index < PRBS_BITS + RUN_BITS) begin
          sent[chain][bit_index] = 1'b1;
        end else if (bit_index >= PRBS_BITS + RUN_BITS && bit_index < PATTERN_BITS) begin
          sent[chain][bit_index] = 1'b0;
        end else begin
          sent[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // ===========================================================================
  // Measurement
  // ===========================================================================

  // A chain of length L shows the bit sent at cycle k at cycle k + L, so the
  // length is the one shift at which every bit from L on matches, inverted or
  // not. Outputs before L are unknown, because the flops start from X.
  function automatic bit shifted_match(int chain, int length, bit inverted);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (received[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic measure(int chain);
    measured_length[chain]   = -1;
    measured_inverted[chain] = 1'b0;
    for (int length = 1; length <= cycles - PATTERN_BITS; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (shifted_match(chain, length, 1'(inverted))) begin
          measured_length[chain]   = length;
          measured_inverted[chain] = 1'(inverted);
          return;
        end
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int faults = 0;

  initial begin
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted)) begin
        $fatal(1, "no expected length or inversion of chain %0d", chain);
      end
      expected_inverted[chain] = 1'(inverted);
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS + TAIL_BITS;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
    end
    make_pattern();

    // Inputs change at the falling edge
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain]         = sent[chain][cycle];
      end
    end

    $display("OWN scan_cycles %0d", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain);
      if (measured_length[chain] < 0) begin
        $display("OWN scan_chain_%0d_length none", chain);
        $display("OWN FAIL scan_chain_%0d shows no pattern", chain);
        faults++;
      end else begin
        $display("OWN scan_chain_%0d_length %0d", chain, measured_length[chain]);
        if (measured_length[chain] != expected_length[chain] ||
            measured_inverted[chain] != expected_inverted[chain]) begin
          $display("OWN FAIL scan_chain_%0d length %0d inverted %0d, expected %0d inverted %0d",
                   chain, measured_length[chain], measured_inverted[chain],
                   expected_length[chain], expected_inverted[chain]);
          faults++;
        end
      end
    end

    if (faults != 0) begin
      $error("%0d scan chains failed", faults);
    end else begin
      $display("OWN scan_shift PASS");
    end
    $finish;
  end

endmodule
