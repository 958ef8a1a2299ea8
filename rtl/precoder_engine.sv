// =============================================================================
// precoder_engine.sv  Port-selection precoder engine, top level
// =============================================================================

module precoder_engine
  import precoder_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  // Reports in
  input  logic [63:0] s_axis_rpt_tdata,
  input  logic        s_axis_rpt_tuser,
  input  logic        s_axis_rpt_tlast,
  input  logic        s_axis_rpt_tvalid,
  output logic        s_axis_rpt_tready,

  // Table loads in
  input  logic [63:0] s_axis_tbl_tdata,
  input  logic        s_axis_tbl_tuser,
  input  logic        s_axis_tbl_tlast,
  input  logic        s_axis_tbl_tvalid,
  output logic        s_axis_tbl_tready,

  // Weights out
  output logic [31:0] m_axis_wgt_tdata,
  output logic [7:0]  m_axis_wgt_tuser,
  output logic        m_axis_wgt_tlast,
  output logic        m_axis_wgt_tvalid,
  input  logic        m_axis_wgt_tready,

  // Control
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_port_rst_n;
  logic core_domain_rst_n;
  logic ctrl_port_rst_n;
  logic ctrl_domain_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (core_port_rst_n),
    .rst_n      (core_domain_rst_n)
  );

  reset_sync u_ctrl_reset (
    .clk        (ctrl_clk),
    .rst_in_n   (ctrl_rst_n),
    .test_mode  (test_mode),
    .rst_port_n (ctrl_port_rst_n),
    .rst_n      (ctrl_domain_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Report ingress and coefficient store
  // ---------------------------------------------------------------------------

  logic           table_req;
  logic [1:0]     table_req_sel;
  logic           table_grant;
  logic           table_reject;
  logic           table_drop;
  logic [1:0]     table_drop_sel;
  logic           store_free;
  logic           store_hdr_we;
  report_header_t store_hdr;
  logic           store_coef_we;
  logic [3:0]     store_coef_addr;
  coef_entry_t [7:0] store_coef_data;
  logic           store_commit;
  logic           store_abort;
  logic           evt_range_error;
  logic           evt_length_error;
  logic           evt_table_error;
  logic           evt_framing;
  logic           parser_busy;

  report_parser u_report_parser (
    .clk              (core_clk),
    .rst_n            (core_domain_rst_n),
    .rst_port_n       (core_port_rst_n),
    .test_mode        (test_mode),
    .s_axis_tdata     (s_axis_rpt_tdata),
    .s_axis_tuser     (s_axis_rpt_tuser),
    .s_axis_tlast     (s_axis_rpt_tlast),
    .s_axis_tvalid    (s_axis_rpt_tvalid),
    .s_axis_tready    (s_axis_rpt_tready),
    .table_req        (table_req),
    .table_req_sel    (table_req_sel),
    .table_grant      (table_grant),
    .table_reject     (table_reject),
    .table_drop       (table_drop),
    .table_drop_sel   (table_drop_sel),
    .store_free       (store_free),
    .store_hdr_we     (store_hdr_we),
    .store_hdr        (store_hdr),
    .store_coef_we    (store_coef_we),
    .store_coef_addr  (store_coef_addr),
    .store_coef_data  (store_coef_data),
    .store_commit     (store_commit),
    .store_abort      (store_abort),
    .evt_range_error  (evt_range_error),
    .evt_length_error (evt_length_error),
    .evt_table_error  (evt_table_error),
    .evt_framing      (evt_framing),
    .busy             (parser_busy)
  );

  logic           rpt_valid;
  report_header_t rpt_hdr;
  logic [1:0]     rd_coef_layer;
  logic [2:0]     rd_coef_port;
  logic [1:0]     rd_coef_basis;
  coef_entry_t    rd_coef;
  logic           rpt_release;

  coefficient_store u_coefficient_store (
    .clk        (core_clk),
    .rst_n      (core_domain_rst_n),
    .test_mode  (test_mode),
    .store_free (store_free),
    .hdr_we     (store_hdr_we),
    .hdr_in     (store_hdr),
    .coef_we    (store_coef_we),
    .coef_addr  (store_coef_addr),
    .coef_in    (store_coef_data),
    .commit     (store_commit),
    .abort      (store_abort),
    .rd_valid   (rpt_valid),
    .rd_hdr     (rpt_hdr),
    .rd_layer   (rd_coef_layer),
    .rd_port    (rd_coef_port),
    .rd_basis   (rd_coef_basis),
    .rd_coef    (rd_coef),
    .rd_release (rpt_release)
  );

  // ---------------------------------------------------------------------------
  // Coefficient path
  // ---------------------------------------------------------------------------

  logic            comb_valid;
  logic            comb_ready;
  logic [7:0][15:0] comb_i;
  logic [7:0][15:0] comb_q;
  set_info_t       comb_info;
  logic            expansion_busy;

  basis_expansion u_basis_expansion (
    .clk         (core_clk),
    .rst_n       (core_domain_rst_n),
    .test_mode   (test_mode),
    .rpt_valid   (rpt_valid),
    .rpt_hdr     (rpt_hdr),
    .coef_layer  (rd_coef_layer),
    .coef_port   (rd_coef_port),
    .coef_basis  (rd_coef_basis),
    .coef        (rd_coef),
    .rpt_release (rpt_release),
    .set_valid   (comb_valid),
    .set_ready   (comb_ready),
    .set_comb_i  (comb_i),
    .set_comb_q  (comb_q),
    .set_info    (comb_info),
    .busy        (expansion_busy)
  );

  logic            norm_valid;
  logic            norm_ready;
  logic [7:0][11:0] norm_coef_i;
  logic [7:0][11:0] norm_coef_q;
  set_info_t       norm_info;
  logic            evt_floor;
  logic            normalizer_busy;

  normalizer u_normalizer (
    .clk         (core_clk),
    .rst_n       (core_domain_rst_n),
    .test_mode   (test_mode),
    .set_valid   (comb_valid),
    .set_ready   (comb_ready),
    .set_comb_i  (comb_i),
    .set_comb_q  (comb_q),
    .set_info    (comb_info),
    .norm_valid  (norm_valid),
    .norm_ready  (norm_ready),
    .norm_coef_i (norm_coef_i),
    .norm_coef_q (norm_coef_q),
    .norm_info   (norm_info),
    .evt_floor   (evt_floor),
    .busy        (normalizer_busy)
  );

  // ---------------------------------------------------------------------------
  // Table loads and banks
  // ---------------------------------------------------------------------------

  logic             bank_rd_en;
  logic [7:0][7:0]  bank_rd_addr;
  logic [7:0]       bank_wr_en;
  logic [7:0]       bank_wr_addr;
  logic [63:0]      bank_wr_data;
  logic [7:0][63:0] bank_rd_data;
  logic             table_release;
  logic [1:0]       table_release_sel;
  logic [3:0]       table_valid;
  logic [3:0]       table_loading;
  logic             evt_load_done;
  logic             evt_load_error;
  logic             evt_load_stray;

  table_loader u_table_loader (
    .clk               (core_clk),
    .rst_n             (core_domain_rst_n),
    .rst_port_n        (core_port_rst_n),
    .test_mode         (test_mode),
    .s_axis_tdata      (s_axis_tbl_tdata),
    .s_axis_tuser      (s_axis_tbl_tuser),
    .s_axis_tlast      (s_axis_tbl_tlast),
    .s_axis_tvalid     (s_axis_tbl_tvalid),
    .s_axis_tready     (s_axis_tbl_tready),
    .table_req         (table_req),
    .table_req_sel     (table_req_sel),
    .table_grant       (table_grant),
    .table_reject      (table_reject),
    .table_drop        (table_drop),
    .table_drop_sel    (table_drop_sel),
    .table_release     (table_release),
    .table_release_sel (table_release_sel),
    .read_slot         (bank_rd_en),
    .wr_en             (bank_wr_en),
    .wr_addr           (bank_wr_addr),
    .wr_data           (bank_wr_data),
    .table_valid       (table_valid),
    .table_loading     (table_loading),
    .evt_load_done     (evt_load_done),
    .evt_load_error    (evt_load_error),
    .evt_load_stray    (evt_load_stray)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_sram u_bank (
      .clk     (core_clk),
      .rst_n   (core_domain_rst_n),
      .rd_en   (bank_rd_en),
      .rd_addr (bank_rd_addr[bank]),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data),
      .rd_data (bank_rd_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Weight path
  // ---------------------------------------------------------------------------

  localparam int PASSES     = LANES / MAC_LANES;
  localparam int SKID_DEPTH = 16;

  logic evt_report_done;
  logic weight_busy;

  logic                                         coef_load;
  logic                                         coef_swap;
  logic                                         capture_en;
  logic                                         xbar_load;
  logic [LANES-1:0][2:0]                        xbar_select;
  logic [LANES-1:0][63:0]                       lane_row;
  logic                                         prod_en;
  logic [4*PASSES-1:0]                          step_next;
  logic [PASSES-1:0]                            prod_pass;
  logic                                         tree_en;
  logic [MAC_LANES-1:0][PASSES-1:0][COEF_W-1:0] lane_coef_i;
  logic [MAC_LANES-1:0][PASSES-1:0][COEF_W-1:0] lane_coef_q;
  logic [MAC_LANES-1:0][PASSES-1:0][63:0]       lane_beam_row;
  logic [MAC_LANES-1:0][3:0][PROD_W-1:0]        prod_i;
  logic [MAC_LANES-1:0][3:0][PROD_W-1:0]        prod_q;
  logic [SUM_W-1:0]                             sum_i;
  logic [SUM_W-1:0]                             sum_q;
  logic                                         wgt_valid;
  logic [1:0]                                   wgt_layer;
  logic [5:0]                                   wgt_unit;
  logic                                         wgt_last;
  logic                                         skid_empty;
  logic                                         credit_return;

  read_scheduler #(
    .PASSES         (PASSES),
    .OUTPUT_CREDITS (SKID_DEPTH + 1)
  ) u_read_scheduler (
    .clk               (core_clk),
    .rst_n             (core_domain_rst_n),
    .norm_valid        (norm_valid),
    .norm_ready        (norm_ready),
    .norm_info         (norm_info),
    .coef_load         (coef_load),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_addr      (bank_rd_addr),
    .table_release     (table_release),
    .table_release_sel (table_release_sel),
    .capture_en        (capture_en),
    .xbar_load         (xbar_load),
    .xbar_select       (xbar_select),
    .coef_swap         (coef_swap),
    .prod_en           (prod_en),
    .step_next         (step_next),
    .prod_pass         (prod_pass),
    .tree_en           (tree_en),
    .out_valid         (wgt_valid),
    .out_layer         (wgt_layer),
    .out_unit          (wgt_unit),
    .out_last          (wgt_last),
    .fifo_empty        (skid_empty),
    .credit_return     (credit_return),
    .busy              (weight_busy)
  );

  gather_crossbar u_gather_crossbar (
    .clk          (core_clk),
    .rst_n        (core_domain_rst_n),
    .test_mode    (test_mode),
    .bank_rd_data (bank_rd_data),
    .capture_en   (capture_en),
    .xbar_load    (xbar_load),
    .xbar_select  (xbar_select),
    .lane_row     (lane_row)
  );

  // Lane m serves selected port m, and port m + MAC_LANES in a second pass
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
      assign lane_coef_i[lane][pass]   = norm_coef_i[pass * MAC_LANES + lane];
      assign lane_coef_q[lane][pass]   = norm_coef_q[pass * MAC_LANES + lane];
      assign lane_beam_row[lane][pass] = lane_row[pass * MAC_LANES + lane];
    end

    mac_lane #(
      .PASSES (PASSES)
    ) u_mac_lane (
      .clk          (core_clk),
      .rst_n        (core_domain_rst_n),
      .test_mode    (test_mode),
      .coef_load    (coef_load),
      .coef_in_i    (lane_coef_i[lane]),
      .coef_in_q    (lane_coef_q[lane]),
      .coef_swap    (coef_swap),
      .beam_row     (lane_beam_row[lane]),
      .prod_en      (prod_en),
      .step_next    (step_next),
      .prod_i       (prod_i[lane]),
      .prod_q       (prod_q[lane])
    );
  end

  adder_tree #(
    .PASSES (PASSES)
  ) u_adder_tree (
    .clk          (core_clk),
    .rst_n        (core_domain_rst_n),
    .test_mode    (test_mode),
    .prod_i       (prod_i),
    .prod_q       (prod_q),
    .prod_pass    (prod_pass),
    .tree_en      (tree_en),
    .sum_i        (sum_i),
    .sum_q        (sum_q)
  );

  output_stage #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_output_stage (
    .clk           (core_clk),
    .rst_n         (core_domain_rst_n),
    .rst_port_n    (core_port_rst_n),
    .test_mode     (test_mode),
    .in_valid      (wgt_valid),
    .in_sum_i      (sum_i),
    .in_sum_q      (sum_q),
    .in_layer      (wgt_layer),
    .in_unit       (wgt_unit),
    .in_last       (wgt_last),
    .m_axis_tdata  (m_axis_wgt_tdata),
    .m_axis_tuser  (m_axis_wgt_tuser),
    .m_axis_tlast  (m_axis_wgt_tlast),
    .m_axis_tvalid (m_axis_wgt_tvalid),
    .m_axis_tready (m_axis_wgt_tready),
    .fifo_empty    (skid_empty),
    .credit_return (credit_return),
    .report_done   (evt_report_done)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic engine_busy;

  // Busy from the last beat of a report until its last weight has left
  assign engine_busy = parser_busy | rpt_valid | expansion_busy | comb_valid |
                       normalizer_busy | norm_valid | weight_busy;

  control_regs u_control_regs (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst_n       (ctrl_domain_rst_n),
    .ctrl_rst_port_n  (ctrl_port_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_domain_rst_n),
    .test_mode        (test_mode),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .evt_report_done  (evt_report_done),
    .evt_range_error  (evt_range_error),
    .evt_length_error (evt_length_error),
    .evt_table_error  (evt_table_error),
    .evt_framing      (evt_framing),
    .evt_load_done    (evt_load_done),
    .evt_load_error   (evt_load_error),
    .evt_load_stray   (evt_load_stray),
    .evt_floor        (evt_floor),
    .table_valid      (table_valid),
    .table_loading    (table_loading),
    .busy             (engine_busy)
  );

endmodule
