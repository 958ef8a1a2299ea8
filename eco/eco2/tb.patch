--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -19,9 +19,12 @@
   localparam logic [11:0] ADDR_LOAD_ERROR_COUNT = 12'h020;
   localparam logic [11:0] ADDR_COUNT_CLEAR      = 12'h024;
   localparam logic [11:0] ADDR_STALL_COUNT      = 12'h028;
+  localparam logic [11:0] ADDR_REVISION         = 12'h02C;
+  localparam logic [11:0] ADDR_UNLISTED         = 12'h030;
   localparam logic [11:0] ADDR_NONE             = 12'hFFF;
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_4543;
+  localparam logic [31:0] ID_VALUE       = 32'h5052_4543;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0109;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -49,6 +52,7 @@
       "LOAD_ERROR_COUNT": return ADDR_LOAD_ERROR_COUNT;
       "COUNT_CLEAR":      return ADDR_COUNT_CLEAR;
       "STALL_COUNT":      return ADDR_STALL_COUNT;
+      "REVISION":         return ADDR_REVISION;
       default:            return ADDR_NONE;
     endcase
   endfunction
@@ -66,6 +70,7 @@
       ADDR_LOAD_ERROR_COUNT: return "LOAD_ERROR_COUNT";
       ADDR_COUNT_CLEAR:      return "COUNT_CLEAR";
       ADDR_STALL_COUNT:      return "STALL_COUNT";
+      ADDR_REVISION:         return "REVISION";
       default:               return $sformatf("0x%03h", address);
     endcase
   endfunction
--- a/tb/bench_agents_pkg.sv
+++ b/tb/bench_agents_pkg.sv
@@ -610,7 +610,8 @@
     // the first response. Both queues must be idle.
     task write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                     input logic [11:0] second_address, input logic [31:0] second_data,
-                    input int hold);
+                    input int hold, input logic [1:0] first_resp = RESP_OKAY,
+                    input logic [1:0] second_resp = RESP_OKAY);
       int address_taken;
       int data_taken;
       int responses_taken;
@@ -634,8 +635,10 @@
           data_taken++;
         end
         if (bus.s_axil_bvalid && bus.s_axil_bready) begin
-          if (bus.s_axil_bresp !== RESP_OKAY)
-            fail($sformatf("write response %0d to a mapped register", bus.s_axil_bresp));
+          if (bus.s_axil_bresp !== (responses_taken == 0 ? first_resp : second_resp))
+            fail($sformatf("write response %0d to %s, expected %0d", bus.s_axil_bresp,
+                           register_name(responses_taken == 0 ? first_address : second_address),
+                           responses_taken == 0 ? first_resp : second_resp));
           responses_taken++;
           completed++;
         end
@@ -667,7 +670,8 @@
     // rready held low for hold cycles, and returns both data words.
     task read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                    input int hold, output logic [31:0] first_data,
-                   output logic [31:0] second_data);
+                   output logic [31:0] second_data, input logic [1:0] first_resp = RESP_OKAY,
+                   input logic [1:0] second_resp = RESP_OKAY);
       int address_taken;
       int data_taken;
       int step;
@@ -686,8 +690,10 @@
           address_taken++;
         end
         if (bus.s_axil_rvalid && bus.s_axil_rready) begin
-          if (bus.s_axil_rresp !== RESP_OKAY)
-            fail($sformatf("read response %0d from a mapped register", bus.s_axil_rresp));
+          if (bus.s_axil_rresp !== (data_taken == 0 ? first_resp : second_resp))
+            fail($sformatf("read response %0d from %s, expected %0d", bus.s_axil_rresp,
+                           register_name(data_taken == 0 ? first_address : second_address),
+                           data_taken == 0 ? first_resp : second_resp));
           if (data_taken == 0)
             first_data = bus.s_axil_rdata;
           else
--- a/tb/bench_runs_pkg.sv
+++ b/tb/bench_runs_pkg.sv
@@ -1368,11 +1368,13 @@
       check_counters(0, 0, 0, 0, 0, "reset value");
       check_register(ADDR_COUNT_CLEAR, 32'd0, "reset value");
       check_register(ADDR_STALL_COUNT, 32'd0, "reset value");
+      check_register(ADDR_REVISION, REVISION_VALUE, "reset value");
       if (bus.irq !== 1'b0)
         fail("irq high after reset");
 
       // Low address bits ignored
       check_register(12'h003, ID_VALUE, "address 0x003");
+      check_register(12'h02F, REVISION_VALUE, "address 0x02F");
       write_register(12'h00E, 32'h0000_005A);
       check_register(ADDR_IRQ_ENABLE, 32'h0000_005A, "write at 0x00E");
 
@@ -1410,13 +1412,15 @@
       write_register(ADDR_LOAD_COUNT, 32'hFFFF_FFFF);
       write_register(ADDR_LOAD_ERROR_COUNT, 32'hFFFF_FFFF);
       write_register(ADDR_STALL_COUNT, 32'hFFFF_FFFF);
+      write_register(ADDR_REVISION, 32'hFFFF_FFFF);
       check_register(ADDR_ID, ID_VALUE, "after writes to read-only registers");
       check_register(ADDR_STATUS, 32'd0, "after writes to read-only registers");
       check_counters(0, 0, 0, 0, 0, "after writes to read-only registers");
       check_register(ADDR_STALL_COUNT, 32'd0, "after writes to read-only registers");
+      check_register(ADDR_REVISION, REVISION_VALUE, "after writes to read-only registers");
 
       // Unmapped addresses
-      unmapped = '{12'h02C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+      unmapped = '{ADDR_UNLISTED, 12'h033, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
       foreach (unmapped[index]) begin
         await_read(master.post_read(unmapped[index], "unmapped read", 1'b1, 32'd0, '1,
                                     RESP_SLVERR));
@@ -1517,6 +1521,7 @@
       wait_drain();
       settle();
       check_register(ADDR_EVENTS, 32'hFF, "every event");
+      check_revision_writes("REVISION written with every event set");
 
       // Each event alone raises irq and clears alone
       events = 32'hFF;
@@ -1558,6 +1563,20 @@
       if (first !== ID_VALUE || second !== 32'h0000_0055)
         fail($sformatf("two reads returned %08h and %08h", first, second));
 
+      // A response held by its ready must keep its value while the next
+      // request, which answers otherwise, waits at the address inputs
+      master.write_pair(ADDR_UNLISTED, 32'hFFFF_FFFF, ADDR_REVISION, 32'hFFFF_FFFF, 8,
+                        RESP_SLVERR, RESP_OKAY);
+      master.write_pair(ADDR_REVISION, 32'h0000_0000, ADDR_UNLISTED, 32'h0000_0000, 8,
+                        RESP_OKAY, RESP_SLVERR);
+      master.read_pair(ADDR_UNLISTED, ADDR_REVISION, 8, first, second, RESP_SLVERR, RESP_OKAY);
+      if (first !== 32'd0 || second !== REVISION_VALUE)
+        fail($sformatf("reads of 0x030 and REVISION returned %08h and %08h", first, second));
+      master.read_pair(ADDR_REVISION, ADDR_UNLISTED, 8, first, second, RESP_OKAY, RESP_SLVERR);
+      if (first !== REVISION_VALUE || second !== 32'd0)
+        fail($sformatf("reads of REVISION and 0x030 returned %08h and %08h", first, second));
+      check_register(ADDR_IRQ_ENABLE, 32'h0000_0055, "after held responses");
+
       // Clear of FRAMING against a new FRAMING beat, swept over the cycles
       for (int offset = -8; offset <= 40; offset++) begin
         push_framing_beat();
@@ -1667,6 +1686,35 @@
       check_register(ADDR_STATUS, 32'h01, "load of its header only");
     endtask
 
+    // Writes to REVISION answer OKAY and leave every register of the map as
+    // it was read before them
+    task check_revision_writes(input string where);
+      logic [11:0] addresses[$];
+      logic [31:0] snapshot[$];
+      logic [31:0] value;
+      logic        irq_before;
+
+      addresses = '{ADDR_ID, ADDR_STATUS, ADDR_EVENTS, ADDR_IRQ_ENABLE, ADDR_REPORT_COUNT,
+                    ADDR_DROP_COUNT, ADDR_FLOOR_COUNT, ADDR_LOAD_COUNT, ADDR_LOAD_ERROR_COUNT,
+                    ADDR_COUNT_CLEAR, ADDR_STALL_COUNT, ADDR_REVISION};
+      settle();
+      foreach (addresses[index]) begin
+        read_register(addresses[index], value);
+        snapshot.push_back(value);
+      end
+      irq_before = bus.irq;
+      write_register(ADDR_REVISION, 32'hFFFF_FFFF, where);
+      write_register(ADDR_REVISION, 32'h0000_0000, where);
+      write_register(ADDR_REVISION, REVISION_VALUE, where);
+      write_since_settle = 1'b1;
+      settle();
+      foreach (addresses[index])
+        check_register(addresses[index], snapshot[index], where);
+      check_register(ADDR_REVISION, REVISION_VALUE, where);
+      if (bus.irq !== irq_before)
+        fail($sformatf("%s: irq is %0b, was %0b", where, bus.irq, irq_before));
+    endtask
+
     // A sweep of an event against its clear must hold the old outcome up to
     // one offset and the new one from there on.
     function void check_sweep(input int outcome[$], input string what,
@@ -1779,6 +1827,7 @@
           count++;
         end
       wait_until_count(COUNT_WEIGHTS, 200, "weights before the core reset");
+      check_register(ADDR_REVISION, REVISION_VALUE, "REVISION read in traffic");
       start = load_stream.accepted;
       push_table_load(3, 3);
       wait_until_count(COUNT_LOAD_BEATS, start + 100, "load beats before the core reset");
@@ -1810,6 +1859,7 @@
             fail($sformatf("STATUS %08h in core reset", value));
           check_counters(0, 0, 0, 0, 0, "in core reset");
           check_register(ADDR_IRQ_ENABLE, 32'hFF, "in core reset");
+          check_register(ADDR_REVISION, REVISION_VALUE, "in core reset");
           if (bus.irq !== 1'b0)
             fail("irq high in core reset");
         end
@@ -1819,7 +1869,9 @@
       while (bus.ctrl_clk !== 1'b1)
         @(posedge bus.core_clk);
       bus.core_rst_n <= 1'b1;
-      await_read(master.post_read(ADDR_STATUS, "STATUS read at the release", 1'b1, 32'd0));
+      ticket = master.post_read(ADDR_STATUS, "STATUS read at the release", 1'b1, 32'd0);
+      await_read(master.post_read(ADDR_REVISION, "REVISION read after the core release", 1'b1,
+                                  REVISION_VALUE));
 
       // Rest of the cut report discarded, then a report on an empty table
       report_stream.gap_percent = 0;
@@ -1840,6 +1892,7 @@
       wait_drain();
       settle();
       check_counters(3, 1, 32'hFFFF_FFFF, 4, 0, "reports after the core reset");
+      check_register(ADDR_REVISION, REVISION_VALUE, "reports after the core reset");
     endtask
 
     // =========================================================================
@@ -1877,8 +1930,9 @@
       await_read(ticket);
       if (master.read_results[ticket].done)
         fail("read answered across a control reset");
-      await_read(master.post_read(ADDR_IRQ_ENABLE, "IRQ_ENABLE read at the release", 1'b1,
-                                  32'd0));
+      ticket = master.post_read(ADDR_IRQ_ENABLE, "IRQ_ENABLE read at the release", 1'b1, 32'd0);
+      await_read(master.post_read(ADDR_REVISION, "REVISION read after the control release",
+                                  1'b1, REVISION_VALUE));
       check_irq(1'b0, "after the control reset");
 
       // Write in flight with bready low
@@ -1893,6 +1947,7 @@
       if (master.write_results[ticket].done)
         fail("write answered across a control reset");
       check_register(ADDR_IRQ_ENABLE, 32'd0, "after a control reset during a write");
+      check_register(ADDR_REVISION, REVISION_VALUE, "after a control reset during a write");
 
       // Core traffic unchanged
       wait_drain();
@@ -1901,6 +1956,7 @@
       check_counters(count, 0, 32'hFFFF_FFFF, 1, 0, "after the control resets");
       check_register(ADDR_EVENTS, 32'h21, "after the control resets", 32'h7F);
       check_register(ADDR_STATUS, 32'h0F, "after the control resets");
+      check_register(ADDR_REVISION, REVISION_VALUE, "after the control resets");
     endtask
 
     // =========================================================================
@@ -1924,6 +1980,7 @@
                      inout int unsigned reports, inout int unsigned loads,
                      input string where);
       core_cycles(8);
+      check_register(ADDR_REVISION, REVISION_VALUE, where);
       wait_drain();
       settle();
       if (ctrl_reset)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -107,17 +107,25 @@
                                weight, and 0 before the header and from the
                                third cycle after the last weight
 ``+test=regs``                 reset values, read and write, RW1C, irq,
-                               wstrb, unmapped SLVERR, read beside a write,
-                               back-to-back requests, clear against a new
-                               event or count over a sweep of offsets
+                               wstrb, SLVERR at seven unlisted addresses from
+                               0x030 to 0xFFC, read beside a write,
+                               back-to-back requests, responses held beside a
+                               request that answers otherwise, writes to
+                               ``REVISION`` with every register read back
+                               unchanged, clear against a new event or count
+                               over a sweep of offsets
 ``+test=phases``               drops of every kind at each phase of
                                ``core_clk`` against ``ctrl_clk``, alone and
                                back to back
 ``+test=reset_core``           core reset in mid-traffic with both sources
-                               holding their beats
-``+test=reset_ctrl``           control reset with a read and a write in flight
+                               holding their beats, ``REVISION`` read in
+                               traffic, in the reset and after the release
+``+test=reset_ctrl``           control reset with a read and a write in
+                               flight, ``REVISION`` read after each release,
+                               the first with reports running
 ``+test=reset_min``            both resets at four cycles, alone and together,
-                               at each phase and beside register accesses, and
+                               at each phase and beside register accesses,
+                               with ``REVISION`` read after each, and
                                one-cycle core pulses after the last beat of a
                                report, at each cycle of its first set period
                                and then at every 11 cycles until its last
@@ -131,6 +139,14 @@
                                mid-traffic, read in the first cycle after each
 =============================  ===============================================
 
+``REVISION`` must read 0x00000109 with ``OKAY`` in every run that reads it,
+after either reset as before it. The register monitor fails a response that
+changes before its ready. In the regs run, bready is held low after a write to
+0x030, so its ``SLVERR`` waits while a write to ``REVISION`` is offered at the
+address inputs, and the other way round. A response register that takes a new
+value without ``awready`` then fails that check. Reads are held in the same
+way with rready.
+
 The stall monitor counts the stalled cycles of the weight output, where
 ``tvalid`` is high and ``tready`` low at a rising edge of ``core_clk``, and
 checks the data of every read of ``STALL_COUNT`` in any run against that
