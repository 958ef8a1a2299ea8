// =============================================================================
// reset_x_tb.sv  Control outputs known after a minimum reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime     CORE_PERIOD  = 0.904225;
  localparam int          RESET_CYCLES = 4;
  localparam int          WATCH_CYCLES = 400;
  localparam int          READ_DELAY   = 16;
  localparam int          READ_TIMEOUT = 32;
  localparam logic [11:0] ID_ADDRESS   = 12'h000;
  localparam logic [31:0] ID_VALUE     = 32'h5052_4543;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // ctrl_clk toggles at every rising edge of core_clk, so the rising edges of
  // both clocks coincide.
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b1;
    ctrl_clk = !ctrl_clk;
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b0;
  end

  // ===========================================================================
  // Engine
  // ===========================================================================

  // Idle inputs: valids low, readies high
  logic              core_rst_n     = 1'b0;
  logic              ctrl_rst_n     = 1'b0;
  logic [11:0]       s_axil_araddr  = 12'h0;
  logic              s_axil_arvalid = 1'b0;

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
  wire  [7:0]        scan_out;

  precoder_engine dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (ctrl_rst_n),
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
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b1),
    .irq               (irq),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  localparam int SIGNALS = 13;

  localparam string NAMES [SIGNALS] = '{
    "s_axis_rpt_tready", "s_axis_tbl_tready", "m_axis_wgt_tvalid", "m_axis_wgt_tlast",
    "m_axis_wgt_tuser", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp", "irq"
  };

  logic [SIGNALS-1:0] unknown;

  assign unknown = {$isunknown(irq),
                    $isunknown(s_axil_rresp),
                    $isunknown(s_axil_rvalid),
                    $isunknown(s_axil_arready),
                    $isunknown(s_axil_bresp),
                    $isunknown(s_axil_bvalid),
                    $isunknown(s_axil_wready),
                    $isunknown(s_axil_awready),
                    $isunknown(m_axis_wgt_tuser),
                    $isunknown(m_axis_wgt_tlast),
                    $isunknown(m_axis_wgt_tvalid),
                    $isunknown(s_axis_tbl_tready),
                    $isunknown(s_axis_rpt_tready)};

  // ===========================================================================
  // Register read
  // ===========================================================================

  // Outputs are taken as they stand at the rising edge of ctrl_clk, and the
  // request changes at the falling edge.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response, output bit answered);
    answered = 1'b0;
    @(negedge ctrl_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    for (int cycle = 0; cycle < READ_TIMEOUT && !answered; cycle++) begin
      @(posedge ctrl_clk);
      answered = s_axil_arready === 1'b1;
    end
    @(negedge ctrl_clk);
    s_axil_arvalid = 1'b0;
    if (!answered) begin
      return;
    end
    answered = 1'b0;
    for (int cycle = 0; cycle < READ_TIMEOUT && !answered; cycle++) begin
      @(posedge ctrl_clk);
      if (s_axil_rvalid === 1'b1) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
        answered = 1'b1;
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string label = "reset";
  int    unknown_samples [SIGNALS];
  int    faults = 0;
  bit    released = 1'b0;

  // Unknown samples after release
  always @(negedge core_clk) begin
    if (released) begin
      for (int index = 0; index < SIGNALS; index++) begin
        unknown_samples[index] += unknown[index];
      end
    end
  end

  initial begin
    logic [31:0] id;
    logic [1:0]  response;
    bit          answered;

    void'($value$plusargs("label=%s", label));

    // Both ports are low from the start for the minimum of four cycles of
    // their clock, and every flop starts from X.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ctrl_clk);
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
      end
    join
    @(negedge core_clk);
    released = 1'b1;

    fork
      begin
        repeat (READ_DELAY) @(posedge ctrl_clk);
        read_register(ID_ADDRESS, id, response, answered);
      end
      repeat (WATCH_CYCLES) @(posedge core_clk);
    join
    @(negedge core_clk);
    released = 1'b0;

    $display("OWN %s_cycles %0d", label, WATCH_CYCLES);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("OWN %s_unknown_%s %0d", label, NAMES[index], unknown_samples[index]);
      if (unknown_samples[index] != 0) begin
        $display("OWN FAIL %s %s unknown in %0d of %0d cycles after release", label,
                 NAMES[index], unknown_samples[index], WATCH_CYCLES);
        faults++;
      end
    end

    if (!answered) begin
      $display("OWN %s_id none", label);
      $display("OWN FAIL %s read of ID not answered", label);
      faults++;
    end else begin
      $display("OWN %s_id 0x%08h", label, id);
      if (id !== ID_VALUE || response !== RESP_OKAY) begin
        $display("OWN FAIL %s read of ID gave 0x%08h response %b, expected 0x%08h OKAY",
                 label, id, response, ID_VALUE);
        faults++;
      end
    end

    if (faults != 0) begin
      $error("%0d reset checks failed", faults);
    end else begin
      $display("OWN %s PASS", label);
    end
    $finish;
  end

endmodule
