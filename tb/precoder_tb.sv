// =============================================================================
// precoder_tb.sv  Self-checking testbench of the precoder engine
// =============================================================================

module precoder_tb;

  import bench_pkg::*;
  import bench_runs_pkg::*;

  precoder_if bus ();

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_ns = 0.904225;

  // ctrl_clk toggles in the same time step as every rising edge of
  // core_clk, so the rising edges of both clocks coincide exactly.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    note($sformatf("core_clk %0.6f ns, ctrl_clk %0.6f ns", period_ns, 2.0 * period_ns));
    bus.core_clk   = 1'b0;
    bus.ctrl_clk   = 1'b0;
    bus.core_rst_n = 1'b0;
    bus.ctrl_rst_n = 1'b0;
    forever begin
      #(period_ns / 2.0);
      bus.core_clk = 1'b1;
      bus.ctrl_clk = !bus.ctrl_clk;
      #(period_ns / 2.0);
      bus.core_clk = 1'b0;
    end
  end

  always @(posedge bus.core_clk)
    core_cycle <= core_cycle + 1;

  // ===========================================================================
  // Engine
  // ===========================================================================

  logic [7:0] scan_out;

  precoder_engine dut (
    .core_clk          (bus.core_clk),
    .core_rst_n        (bus.core_rst_n),
    .ctrl_clk          (bus.ctrl_clk),
    .ctrl_rst_n        (bus.ctrl_rst_n),
    .s_axis_rpt_tdata  (bus.s_axis_rpt_tdata),
    .s_axis_rpt_tuser  (bus.s_axis_rpt_tuser),
    .s_axis_rpt_tlast  (bus.s_axis_rpt_tlast),
    .s_axis_rpt_tvalid (bus.s_axis_rpt_tvalid),
    .s_axis_rpt_tready (bus.s_axis_rpt_tready),
    .s_axis_tbl_tdata  (bus.s_axis_tbl_tdata),
    .s_axis_tbl_tuser  (bus.s_axis_tbl_tuser),
    .s_axis_tbl_tlast  (bus.s_axis_tbl_tlast),
    .s_axis_tbl_tvalid (bus.s_axis_tbl_tvalid),
    .s_axis_tbl_tready (bus.s_axis_tbl_tready),
    .m_axis_wgt_tdata  (bus.m_axis_wgt_tdata),
    .m_axis_wgt_tuser  (bus.m_axis_wgt_tuser),
    .m_axis_wgt_tlast  (bus.m_axis_wgt_tlast),
    .m_axis_wgt_tvalid (bus.m_axis_wgt_tvalid),
    .m_axis_wgt_tready (bus.m_axis_wgt_tready),
    .s_axil_awaddr     (bus.s_axil_awaddr),
    .s_axil_awvalid    (bus.s_axil_awvalid),
    .s_axil_awready    (bus.s_axil_awready),
    .s_axil_wdata      (bus.s_axil_wdata),
    .s_axil_wstrb      (bus.s_axil_wstrb),
    .s_axil_wvalid     (bus.s_axil_wvalid),
    .s_axil_wready     (bus.s_axil_wready),
    .s_axil_bresp      (bus.s_axil_bresp),
    .s_axil_bvalid     (bus.s_axil_bvalid),
    .s_axil_bready     (bus.s_axil_bready),
    .s_axil_araddr     (bus.s_axil_araddr),
    .s_axil_arvalid    (bus.s_axil_arvalid),
    .s_axil_arready    (bus.s_axil_arready),
    .s_axil_rdata      (bus.s_axil_rdata),
    .s_axil_rresp      (bus.s_axil_rresp),
    .s_axil_rvalid     (bus.s_axil_rvalid),
    .s_axil_rready     (bus.s_axil_rready),
    .irq               (bus.irq),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Reset monitors
  // ===========================================================================

  // Edge E2 of a reset is the fourth rising edge at which the port is low.
  // The port is sampled at the first edge, the synchronizer shows it at the
  // second (E0), and readies and valids clear at the third (E1).
  int core_low_edges = 0;
  int ctrl_low_edges = 0;
  bit core_reset_done = 1'b0;
  bit ctrl_reset_done = 1'b0;

  always @(posedge bus.core_clk) begin
    if (!bus.core_rst_n) begin
      if (core_low_edges >= 3) begin
        if (bus.s_axis_rpt_tready !== 1'b0)
          fail("s_axis_rpt_tready not low in core reset");
        if (bus.s_axis_tbl_tready !== 1'b0)
          fail("s_axis_tbl_tready not low in core reset");
        if (bus.m_axis_wgt_tvalid !== 1'b0)
          fail("m_axis_wgt_tvalid not low in core reset");
      end
      core_low_edges  <= core_low_edges + 1;
      core_reset_done <= core_reset_done || core_low_edges >= 3;
    end else begin
      core_low_edges <= 0;
    end
  end

  always @(posedge bus.ctrl_clk) begin
    if (!bus.ctrl_rst_n) begin
      if (ctrl_low_edges >= 3) begin
        if ({bus.s_axil_awready, bus.s_axil_wready, bus.s_axil_arready} !== 3'b000)
          fail("AXI4-Lite ready not low in control reset");
        if ({bus.s_axil_bvalid, bus.s_axil_rvalid} !== 2'b00)
          fail("AXI4-Lite response valid not low in control reset");
      end
      if (ctrl_low_edges >= 4 && bus.irq !== 1'b0)
        fail("irq not low in control reset");
      ctrl_low_edges  <= ctrl_low_edges + 1;
      ctrl_reset_done <= ctrl_reset_done || ctrl_low_edges >= 3;
    end else begin
      ctrl_low_edges <= 0;
    end
  end

  // ===========================================================================
  // Assertion control
  // ===========================================================================

  // From a random start state the synchronized resets can start high, and
  // the engine's assertions would judge registers that were never reset. They
  // stay off until both domains reach E2, and the domain resets then disable
  // them until release. The bench names nothing inside the engine, so the
  // engine is switched as a whole.
  initial begin
    $assertoff(0, dut);
    wait (core_reset_done && ctrl_reset_done);
    $asserton(0, dut);
  end

  // ===========================================================================
  // Runs
  // ===========================================================================

  initial begin
    engine_runs runs;
    runs = new(bus);
    runs.main();
  end

endmodule
