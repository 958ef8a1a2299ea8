--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -59,8 +59,10 @@
   localparam logic [9:0]  REG_LOAD_ERROR_COUNT = 10'd8;
   localparam logic [9:0]  REG_COUNT_CLEAR      = 10'd9;
   localparam logic [9:0]  REG_STALL_COUNT      = 10'd10;
+  localparam logic [9:0]  REG_REVISION         = 10'd11;
 
   localparam logic [31:0] ID_VALUE             = 32'h5052_4543;
+  localparam logic [31:0] REVISION_VALUE       = 32'h0000_0109;
   localparam logic [1:0]  RESP_OKAY            = 2'b00;
   localparam logic [1:0]  RESP_SLVERR          = 2'b10;
   localparam int          COUNTERS             = 6;
@@ -113,7 +115,7 @@
 
   assign write_take   = aw_valid_q & w_valid_q & ~s_axil_awready & ~s_axil_bvalid;
   assign write_fire   = s_axil_awready & ctrl_rst_port_n;
-  assign write_mapped = (write_addr_q <= REG_STALL_COUNT);
+  assign write_mapped = (write_addr_q <= REG_REVISION);
 
   always_ff @(posedge ctrl_clk) begin
     if (!ctrl_rst_port_n) begin
@@ -300,6 +302,7 @@
       REG_LOAD_ERROR_COUNT: read_value = {16'h0, counts[4]};
       REG_COUNT_CLEAR:      read_value = 32'h0000_0000;
       REG_STALL_COUNT:      read_value = {16'h0, counts[5]};
+      REG_REVISION:         read_value = REVISION_VALUE;
       default:              read_mapped = 1'b0;
     endcase
   end
