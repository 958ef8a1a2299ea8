--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -30,7 +30,8 @@
   // Status
   output logic             fifo_empty,
   output logic             credit_return,
-  output logic             report_done
+  output logic             report_done,
+  output logic             stall
 );
 
   localparam int PTR_W = $clog2(SKID_DEPTH);
@@ -202,9 +203,11 @@
     if (!rst_n) begin
       credit_return <= 1'b0;
       report_done   <= 1'b0;
+      stall         <= 1'b0;
     end else begin
       credit_return <= m_axis_tvalid & m_axis_tready;
       report_done   <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
+      stall         <= m_axis_tvalid & ~m_axis_tready;
     end
   end
 
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -41,6 +41,7 @@
   input  logic        evt_load_error,
   input  logic        evt_load_stray,
   input  logic        evt_floor,
+  input  logic        evt_stall,
   input  logic [3:0]  table_valid,
   input  logic [3:0]  table_loading,
   input  logic        busy
@@ -57,11 +58,12 @@
   localparam logic [9:0]  REG_LOAD_COUNT       = 10'd7;
   localparam logic [9:0]  REG_LOAD_ERROR_COUNT = 10'd8;
   localparam logic [9:0]  REG_COUNT_CLEAR      = 10'd9;
+  localparam logic [9:0]  REG_STALL_COUNT      = 10'd10;
 
   localparam logic [31:0] ID_VALUE             = 32'h5052_4543;
   localparam logic [1:0]  RESP_OKAY            = 2'b00;
   localparam logic [1:0]  RESP_SLVERR          = 2'b10;
-  localparam int          COUNTERS             = 5;
+  localparam int          COUNTERS             = 6;
 
   // ---------------------------------------------------------------------------
   // AXI4-Lite input registers
@@ -111,7 +113,7 @@
 
   assign write_take   = aw_valid_q & w_valid_q & ~s_axil_awready & ~s_axil_bvalid;
   assign write_fire   = s_axil_awready & ctrl_rst_port_n;
-  assign write_mapped = (write_addr_q <= REG_COUNT_CLEAR);
+  assign write_mapped = (write_addr_q <= REG_STALL_COUNT);
 
   always_ff @(posedge ctrl_clk) begin
     if (!ctrl_rst_port_n) begin
@@ -144,7 +146,7 @@
   logic [7:0] irq_enable;
   logic       irq_enable_clk;
   logic [7:0] event_clear;
-  logic [4:0] count_clear;
+  logic [5:0] count_clear;
   logic [7:0] events;
 
   clock_gate u_irq_enable_gate (
@@ -167,10 +169,10 @@
   always_ff @(posedge ctrl_clk) begin
     if (!ctrl_rst_n) begin
       event_clear <= 8'h00;
-      count_clear <= 5'h00;
+      count_clear <= 6'h00;
     end else begin
       event_clear <= (write_fire && write_addr_q == REG_EVENTS) ? write_data_q[7:0] : 8'h00;
-      count_clear <= (write_fire && write_addr_q == REG_COUNT_CLEAR) ? write_data_q[4:0] : 5'h00;
+      count_clear <= (write_fire && write_addr_q == REG_COUNT_CLEAR) ? write_data_q[5:0] : 6'h00;
     end
   end
 
@@ -191,7 +193,7 @@
   logic                      event_clear_seen;
   logic                      count_clear_seen;
   logic [7:0]                event_clear_now;
-  logic [4:0]                count_clear_now;
+  logic [5:0]                count_clear_now;
   logic [7:0]                event_set;
   logic                      event_clk;
   logic [COUNTERS-1:0]       count_event;
@@ -208,7 +210,7 @@
   end
 
   assign event_clear_now = event_clear & {8{~event_clear_seen}};
-  assign count_clear_now = count_clear & {5{~count_clear_seen}};
+  assign count_clear_now = count_clear & {6{~count_clear_seen}};
 
   assign event_set = {
     evt_floor,
@@ -222,6 +224,7 @@
   };
 
   assign count_event = {
+    evt_stall,
     evt_load_error,
     evt_load_done,
     evt_floor,
@@ -296,6 +299,7 @@
       REG_LOAD_COUNT:       read_value = {16'h0, counts[3]};
       REG_LOAD_ERROR_COUNT: read_value = {16'h0, counts[4]};
       REG_COUNT_CLEAR:      read_value = 32'h0000_0000;
+      REG_STALL_COUNT:      read_value = {16'h0, counts[5]};
       default:              read_mapped = 1'b0;
     endcase
   end
--- a/rtl/precoder_engine.sv
+++ b/rtl/precoder_engine.sv
@@ -295,6 +295,7 @@
   localparam int SKID_DEPTH = 16;
 
   logic evt_report_done;
+  logic evt_stall;
   logic weight_busy;
 
   logic                                         coef_load;
@@ -423,7 +424,8 @@
     .m_axis_tready (m_axis_wgt_tready),
     .fifo_empty    (skid_empty),
     .credit_return (credit_return),
-    .report_done   (evt_report_done)
+    .report_done   (evt_report_done),
+    .stall         (evt_stall)
   );
 
   // ---------------------------------------------------------------------------
@@ -470,6 +472,7 @@
     .evt_load_error   (evt_load_error),
     .evt_load_stray   (evt_load_stray),
     .evt_floor        (evt_floor),
+    .evt_stall        (evt_stall),
     .table_valid      (table_valid),
     .table_loading    (table_loading),
     .busy             (engine_busy)
