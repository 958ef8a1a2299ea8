// =============================================================================
// precoder_if.sv  Port bundle of the engine for the bench agents
// =============================================================================

interface precoder_if;

  // Clocks and resets
  logic        core_clk;
  logic        ctrl_clk;
  logic        core_rst_n;
  logic        ctrl_rst_n;

  // Reports in
  logic [63:0] s_axis_rpt_tdata;
  logic        s_axis_rpt_tuser;
  logic        s_axis_rpt_tlast;
  logic        s_axis_rpt_tvalid;
  logic        s_axis_rpt_tready;

  // Table loads in
  logic [63:0] s_axis_tbl_tdata;
  logic        s_axis_tbl_tuser;
  logic        s_axis_tbl_tlast;
  logic        s_axis_tbl_tvalid;
  logic        s_axis_tbl_tready;

  // Weights out
  logic [31:0] m_axis_wgt_tdata;
  logic [7:0]  m_axis_wgt_tuser;
  logic        m_axis_wgt_tlast;
  logic        m_axis_wgt_tvalid;
  logic        m_axis_wgt_tready;

  // Control
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

endinterface
