// =============================================================================
// latency_tb.sv  Bank read to output register latency of the engine
// =============================================================================

module latency_tb;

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
  // Bank reads
  // ===========================================================================

  // Every bank that reads in a cycle reads the same row, so one read edge
  // is kept for each time at which any bank reads. Reads count only once
  // the reset has acted, because a netlist starts from a random state.
  realtime read_times[$];
  realtime last_read = -1.0;
  bit      measuring = 1'b0;

  function automatic void bank_read(input logic ce_in, input logic we_in);
    if (measuring && ce_in && !we_in && $realtime != last_read) begin
      read_times.push_back($realtime);
      last_read = $realtime;
    end
  endfunction

  // A flat netlist keeps the banks under escaped instance names
`ifdef NETLIST
  always @(posedge dut.\g_bank[0].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[0].u_bank.u_ram .ce_in, dut.\g_bank[0].u_bank.u_ram .we_in);
  always @(posedge dut.\g_bank[1].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[1].u_bank.u_ram .ce_in, dut.\g_bank[1].u_bank.u_ram .we_in);
  always @(posedge dut.\g_bank[2].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[2].u_bank.u_ram .ce_in, dut.\g_bank[2].u_bank.u_ram .we_in);
  always @(posedge dut.\g_bank[3].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[3].u_bank.u_ram .ce_in, dut.\g_bank[3].u_bank.u_ram .we_in);
  always @(posedge dut.\g_bank[4].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[4].u_bank.u_ram .ce_in, dut.\g_bank[4].u_bank.u_ram .we_in);
  always @(posedge dut.\g_bank[5].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[5].u_bank.u_ram .ce_in, dut.\g_bank[5].u_bank.u_ram .we_in);
  always @(posedge dut.\g_bank[6].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[6].u_bank.u_ram .ce_in, dut.\g_bank[6].u_bank.u_ram .we_in);
  always @(posedge dut.\g_bank[7].u_bank.u_ram .clk)
    bank_read(dut.\g_bank[7].u_bank.u_ram .ce_in, dut.\g_bank[7].u_bank.u_ram .we_in);
`else
  for (genvar bank = 0; bank < 8; bank++) begin : g_probe
    always @(posedge dut.g_bank[bank].u_bank.u_ram.clk)
      bank_read(dut.g_bank[bank].u_bank.u_ram.ce_in, dut.g_bank[bank].u_bank.u_ram.we_in);
  end
`endif

  // ===========================================================================
  // Weights
  // ===========================================================================

  // The output register takes a weight one edge before its transfer,
  // because tready stays high. A read serves four antennas, or two where
  // each row is read twice with fewer MAC lanes. A flat netlist has no
  // package and is taken as the shipped build with eight lanes.
`ifdef NETLIST
  localparam int READ_WEIGHTS = 4;
`else
  localparam int READ_WEIGHTS = 4 * precoder_pkg::MAC_LANES / precoder_pkg::LANES;
`endif

  int unsigned weights    = 0;
  int unsigned histogram[int];
  int          limit      = 9;

  always @(posedge bus.core_clk) begin
    int latency;
    if (measuring && bus.m_axis_wgt_tvalid && bus.m_axis_wgt_tready) begin
      if (weights / READ_WEIGHTS >= read_times.size()) begin
        fail($sformatf("weight %0d without a bank read", weights));
      end else begin
        latency = int'(($realtime - read_times[weights / READ_WEIGHTS]) / period_ns) - 1;
        if (histogram.exists(latency))
          histogram[latency]++;
        else
          histogram[latency] = 1;
        if (latency > limit)
          fail($sformatf("weight %0d left %0d cycles after its bank read", weights, latency));
      end
      weights++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    engine_runs runs;
    vector_file file;
    string      name;

    name = "random";
    void'($value$plusargs("vectors=%s", name));
    void'($value$plusargs("limit=%d", limit));
    runs = new(bus);
    runs.start();
    file = runs.open_vectors(name);
    measuring = 1'b1;
    runs.play_file(file);
    measuring = 1'b0;

    if (weights != READ_WEIGHTS * read_times.size())
      fail($sformatf("%0d weights for %0d bank reads, so reads and weights do not pair",
                     weights, read_times.size()));
    foreach (histogram[latency])
      note($sformatf("latency %0d cycles: %0d weights", latency, histogram[latency]));
    runs.finish();
  end

endmodule
