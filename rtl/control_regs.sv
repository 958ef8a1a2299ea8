// =============================================================================
// control_regs.sv  AXI4-Lite register file, events and counters
// =============================================================================

module control_regs (
  // Clocks and resets
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_rst_port_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // AXI4-Lite slave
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

  // Core events and status
  input  logic        evt_report_done,
  input  logic        evt_range_error,
  input  logic        evt_length_error,
  input  logic        evt_table_error,
  input  logic        evt_framing,
  input  logic        evt_load_done,
  input  logic        evt_load_error,
  input  logic        evt_load_stray,
  input  logic        evt_floor,
  input  logic [3:0]  table_valid,
  input  logic [3:0]  table_loading,
  input  logic        busy
);

  // Register offsets in words
  localparam logic [9:0]  REG_ID               = 10'd0;
  localparam logic [9:0]  REG_STATUS           = 10'd1;
  localparam logic [9:0]  REG_EVENTS           = 10'd2;
  localparam logic [9:0]  REG_IRQ_ENABLE       = 10'd3;
  localparam logic [9:0]  REG_REPORT_COUNT     = 10'd4;
  localparam logic [9:0]  REG_DROP_COUNT       = 10'd5;
  localparam logic [9:0]  REG_FLOOR_COUNT      = 10'd6;
  localparam logic [9:0]  REG_LOAD_COUNT       = 10'd7;
  localparam logic [9:0]  REG_LOAD_ERROR_COUNT = 10'd8;
  localparam logic [9:0]  REG_COUNT_CLEAR      = 10'd9;

  localparam logic [31:0] ID_VALUE             = 32'h5052_4543;
  localparam logic [1:0]  RESP_OKAY            = 2'b00;
  localparam logic [1:0]  RESP_SLVERR          = 2'b10;
  localparam int          COUNTERS             = 5;

  // ---------------------------------------------------------------------------
  // AXI4-Lite input registers
  // ---------------------------------------------------------------------------

  logic [9:0]  write_addr_q;
  logic [7:0]  write_data_q;
  logic [9:0]  read_addr_q;
  logic        aw_valid_q;
  logic        w_valid_q;
  logic        ar_valid_q;
  logic        unused_inputs;

  always_ff @(posedge ctrl_clk) begin
    write_addr_q <= s_axil_awaddr[11:2];
    write_data_q <= s_axil_wdata[7:0];
    read_addr_q  <= s_axil_araddr[11:2];
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= s_axil_awvalid;
      w_valid_q  <= s_axil_wvalid;
      ar_valid_q <= s_axil_arvalid;
    end
  end

  // Ignored inputs
  assign unused_inputs = ^{s_axil_wdata[31:8], s_axil_wstrb, s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // The readies rise for one cycle once both valids are seen at the
  // registers, and the source holds them until then, so a write is taken at
  // the end of every cycle with awready high. bready and rready reach the
  // valid registers directly, because a registered ready would let one
  // response be taken twice.
  logic write_take;
  logic write_fire;
  logic write_mapped;

  assign write_take   = aw_valid_q & w_valid_q & ~s_axil_awready & ~s_axil_bvalid;
  assign write_fire   = s_axil_awready & ctrl_rst_port_n;
  assign write_mapped = (write_addr_q <= REG_COUNT_CLEAR);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_port_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      s_axil_awready <= write_take;
      s_axil_wready  <= write_take;
      if (s_axil_awready) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_port_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (s_axil_awready) begin
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ---------------------------------------------------------------------------
  // Control-domain registers
  // ---------------------------------------------------------------------------

  logic [7:0] irq_enable;
  logic       irq_enable_clk;
  logic [7:0] event_clear;
  logic [4:0] count_clear;
  logic [7:0] events;

  clock_gate u_irq_enable_gate (
    .clk       (ctrl_clk),
    .rst_n     (ctrl_rst_n),
    .enable    (write_fire && write_addr_q == REG_IRQ_ENABLE),
    .test_mode (test_mode),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!ctrl_rst_n) begin
      irq_enable <= 8'h00;
    end else begin
      irq_enable <= write_data_q[7:0];
    end
  end

  // Each clear mask is held for exactly one ctrl_clk cycle.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      event_clear <= 8'h00;
      count_clear <= 5'h00;
    end else begin
      event_clear <= (write_fire && write_addr_q == REG_EVENTS) ? write_data_q[7:0] : 8'h00;
      count_clear <= (write_fire && write_addr_q == REG_COUNT_CLEAR) ? write_data_q[4:0] : 5'h00;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_port_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Core-domain events and counters
  // ---------------------------------------------------------------------------

  // A clear mask spans two core_clk edges and acts at the first only, so
  // an event at the second is kept.
  logic                      event_clear_seen;
  logic                      count_clear_seen;
  logic [7:0]                event_clear_now;
  logic [4:0]                count_clear_now;
  logic [7:0]                event_set;
  logic                      event_clk;
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][15:0] counts;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_clear_seen <= 1'b0;
      count_clear_seen <= 1'b0;
    end else begin
      event_clear_seen <= |event_clear;
      count_clear_seen <= |count_clear;
    end
  end

  assign event_clear_now = event_clear & {8{~event_clear_seen}};
  assign count_clear_now = count_clear & {5{~count_clear_seen}};

  assign event_set = {
    evt_floor,
    evt_load_error | evt_load_stray,
    evt_load_done,
    evt_framing,
    evt_table_error,
    evt_length_error,
    evt_range_error,
    evt_report_done
  };

  assign count_event = {
    evt_load_error,
    evt_load_done,
    evt_floor,
    evt_range_error | evt_length_error | evt_table_error,
    evt_report_done
  };

  clock_gate u_event_gate (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .enable    ((event_set != 8'h00) || (event_clear_now != 8'h00)),
    .test_mode (test_mode),
    .gated_clk (event_clk)
  );

  // A new event wins over its clear.
  always_ff @(posedge event_clk) begin
    if (!core_rst_n) begin
      events <= 8'h00;
    end else begin
      events <= (events & ~event_clear_now) | event_set;
    end
  end

  // A counter cleared with a new count restarts at one.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .enable    (count_event[index] | count_clear_now[index]),
      .test_mode (test_mode),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        counts[index] <= 16'h0000;
      end else if (count_clear_now[index]) begin
        counts[index] <= 16'(count_event[index]);
      end else begin
        counts[index] <= counts[index] + 16'(count_event[index] && counts[index] != 16'hFFFF);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  // Core-domain values are sampled directly at the ctrl_clk edge that takes
  // the read, since both clocks come from one source with aligned edges.
  logic        read_take;
  logic        read_clk;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_take = ar_valid_q & ~s_axil_arready & ~s_axil_rvalid;

  always_comb begin
    read_value  = 32'h0000_0000;
    read_mapped = 1'b1;
    case (read_addr_q)
      REG_ID:               read_value = ID_VALUE;
      REG_STATUS:           read_value = {23'h0, busy, table_loading, table_valid};
      REG_EVENTS:           read_value = {24'h0, events};
      REG_IRQ_ENABLE:       read_value = {24'h0, irq_enable};
      REG_REPORT_COUNT:     read_value = {16'h0, counts[0]};
      REG_DROP_COUNT:       read_value = {16'h0, counts[1]};
      REG_FLOOR_COUNT:      read_value = {16'h0, counts[2]};
      REG_LOAD_COUNT:       read_value = {16'h0, counts[3]};
      REG_LOAD_ERROR_COUNT: read_value = {16'h0, counts[4]};
      REG_COUNT_CLEAR:      read_value = 32'h0000_0000;
      default:              read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_port_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= read_take;
      if (s_axil_arready) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  clock_gate u_read_gate (
    .clk       (ctrl_clk),
    .rst_n     (ctrl_rst_n),
    .enable    (s_axil_arready),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_value;
    s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
  end

endmodule
