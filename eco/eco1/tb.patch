--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] ADDR_LOAD_COUNT       = 12'h01C;
   localparam logic [11:0] ADDR_LOAD_ERROR_COUNT = 12'h020;
   localparam logic [11:0] ADDR_COUNT_CLEAR      = 12'h024;
+  localparam logic [11:0] ADDR_STALL_COUNT      = 12'h028;
   localparam logic [11:0] ADDR_NONE             = 12'hFFF;
 
   localparam logic [31:0] ID_VALUE = 32'h5052_4543;
@@ -47,6 +48,7 @@
       "LOAD_COUNT":       return ADDR_LOAD_COUNT;
       "LOAD_ERROR_COUNT": return ADDR_LOAD_ERROR_COUNT;
       "COUNT_CLEAR":      return ADDR_COUNT_CLEAR;
+      "STALL_COUNT":      return ADDR_STALL_COUNT;
       default:            return ADDR_NONE;
     endcase
   endfunction
@@ -63,6 +65,7 @@
       ADDR_LOAD_COUNT:       return "LOAD_COUNT";
       ADDR_LOAD_ERROR_COUNT: return "LOAD_ERROR_COUNT";
       ADDR_COUNT_CLEAR:      return "COUNT_CLEAR";
+      ADDR_STALL_COUNT:      return "STALL_COUNT";
       default:               return $sformatf("0x%03h", address);
     endcase
   endfunction
--- a/tb/bench_agents_pkg.sv
+++ b/tb/bench_agents_pkg.sv
@@ -716,4 +716,150 @@
     endtask
   endclass
 
+  // ===========================================================================
+  // Stall monitor
+  // ===========================================================================
+
+  // Counts the stalled cycles of the weight output, where tvalid is high and
+  // tready low at a rising edge of core_clk, and checks every read of
+  // STALL_COUNT against that count. The stall is registered in the output
+  // stage and again in the counter, so a read taken at edge E returns the
+  // stalls up to edge E - 2. A clear taken at edge W acts at W + 1 and keeps
+  // the stall of edge W, and a core reset empties the counter at its edge E2.
+  class stall_monitor;
+    virtual precoder_if bus;
+    int unsigned        stalls_before[$];
+    longint             restart_edges[$];
+    longint             first_edges[$];
+    longint             clear_edges[$];
+    longint             read_edges[$];
+    logic [11:0]        read_addresses[$];
+    longint             run_starts[$];
+    int unsigned        run_lengths[$];
+    int unsigned        run_length;
+    int unsigned        last_stalls;
+    int unsigned        checks;
+    int                 core_low_edges;
+    int                 ctrl_low_edges;
+
+    localparam int unsigned COUNT_MAX = 16'hFFFF;
+
+    function new(virtual precoder_if bus);
+      this.bus       = bus;
+      run_length     = 0;
+      last_stalls    = 0;
+      checks         = 0;
+      core_low_edges = 0;
+      ctrl_low_edges = 0;
+      stalls_before.push_back(0);
+    endfunction
+
+    // STALL_COUNT as a read taken at edge read_edge returns it, or -1 before
+    // the first core reset
+    function longint count_at(input longint read_edge);
+      longint last;
+      longint count;
+      last = read_edge - 1;
+      for (int index = restart_edges.size() - 1; index >= 0; index--) begin
+        if (restart_edges[index] > last)
+          continue;
+        if (first_edges[index] > last)
+          return 0;
+        count = stalls_before[last] - stalls_before[first_edges[index]];
+        return count > COUNT_MAX ? COUNT_MAX : count;
+      end
+      return -1;
+    endfunction
+
+    // stalls_before[N] holds the stalled edges before edge N
+    task watch_output();
+      bit stalled;
+      forever begin
+        @(posedge bus.core_clk);
+        while (stalls_before.size() < core_cycle + 1)
+          stalls_before.push_back(stalls_before[stalls_before.size() - 1]);
+        stalled = bus.m_axis_wgt_tvalid === 1'b1 && bus.m_axis_wgt_tready === 1'b0;
+        stalls_before.push_back(stalls_before[stalls_before.size() - 1] + stalled);
+
+        // Runs of stalled edges
+        if (stalled) begin
+          if (run_length == 0)
+            run_starts.push_back(core_cycle);
+          run_length++;
+          if (bus.m_axis_wgt_tlast === 1'b1)
+            last_stalls++;
+        end else if (run_length != 0) begin
+          run_lengths.push_back(run_length);
+          run_length = 0;
+        end
+
+        // Edge E2 of a core reset is the fourth edge with the port low
+        if (!bus.core_rst_n) begin
+          core_low_edges++;
+          if (core_low_edges == 4) begin
+            restart_edges.push_back(core_cycle);
+            first_edges.push_back(core_cycle + 1);
+          end
+        end else begin
+          core_low_edges = 0;
+        end
+      end
+    endtask
+
+    // A write taken at the third control edge with the port low or later
+    // changes nothing, and a control reset drops the reads in flight.
+    task watch_registers();
+      longint      read_edge;
+      logic [11:0] address;
+      longint      expected;
+      forever begin
+        @(posedge bus.ctrl_clk);
+        if (!bus.ctrl_rst_n)
+          ctrl_low_edges++;
+        else
+          ctrl_low_edges = 0;
+
+        // Clear of STALL_COUNT
+        if (bus.s_axil_awvalid === 1'b1 && bus.s_axil_awready === 1'b1 && ctrl_low_edges <= 2 &&
+            bus.s_axil_awaddr[11:2] == ADDR_COUNT_CLEAR[11:2] && bus.s_axil_wdata[5] === 1'b1) begin
+          restart_edges.push_back(core_cycle + 1);
+          first_edges.push_back(core_cycle);
+          clear_edges.push_back(core_cycle);
+        end
+
+        // Read response
+        if (bus.s_axil_rvalid === 1'b1 && bus.s_axil_rready === 1'b1 && read_edges.size() != 0) begin
+          read_edge = read_edges.pop_front();
+          address   = read_addresses.pop_front();
+          if (address[11:2] == ADDR_STALL_COUNT[11:2]) begin
+            expected = count_at(read_edge);
+            checks++;
+            if (expected < 0)
+              fail("STALL_COUNT read before any core reset");
+            else if (bus.s_axil_rresp !== RESP_OKAY || bus.s_axil_rdata !== 32'(expected))
+              fail($sformatf("STALL_COUNT read at cycle %0d answered %0d with %08h, expected %08h",
+                             read_edge, bus.s_axil_rresp, bus.s_axil_rdata, 32'(expected)));
+          end
+        end
+
+        // Read address
+        if (bus.s_axil_arvalid === 1'b1 && bus.s_axil_arready === 1'b1) begin
+          read_edges.push_back(core_cycle);
+          read_addresses.push_back(bus.s_axil_araddr);
+        end
+        if (ctrl_low_edges != 0) begin
+          read_edges.delete();
+          read_addresses.delete();
+        end
+      end
+    endtask
+
+    task run();
+      fork
+        watch_output();
+        watch_registers();
+      join_none
+    endtask
+  endclass
+
 endpackage
--- a/tb/bench_runs_pkg.sv
+++ b/tb/bench_runs_pkg.sv
@@ -21,6 +21,7 @@
     stream_source       load_stream;
     weight_sink         sink;
     register_master     master;
+    stall_monitor       stalls;
     string              test_name;
     int unsigned        seed;
     int unsigned        settled_mark;
@@ -28,6 +29,9 @@
     bit                 write_since_settle;
     vector_file         tables;
     report_case         random_reports[$];
+    bit                 reading;
+    int unsigned        readers;
+    int unsigned        read_gap_state;
 
     function new(virtual precoder_if bus);
       this.bus           = bus;
@@ -35,11 +39,15 @@
       load_stream        = new(bus, 1'b1);
       sink               = new(bus);
       master             = new(bus);
+      stalls             = new(bus);
       test_name          = "workload";
       seed               = 1;
       settled_mark       = 0;
       widest_gap         = 0;
       write_since_settle = 1'b0;
+      reading            = 1'b0;
+      readers            = 0;
+      read_gap_state     = 1;
     endfunction
 
     // =========================================================================
@@ -1359,6 +1367,7 @@
       check_register(ADDR_IRQ_ENABLE, 32'd0, "reset value");
       check_counters(0, 0, 0, 0, 0, "reset value");
       check_register(ADDR_COUNT_CLEAR, 32'd0, "reset value");
+      check_register(ADDR_STALL_COUNT, 32'd0, "reset value");
       if (bus.irq !== 1'b0)
         fail("irq high after reset");
 
@@ -1400,12 +1409,14 @@
       write_register(ADDR_FLOOR_COUNT, 32'hFFFF_FFFF);
       write_register(ADDR_LOAD_COUNT, 32'hFFFF_FFFF);
       write_register(ADDR_LOAD_ERROR_COUNT, 32'hFFFF_FFFF);
+      write_register(ADDR_STALL_COUNT, 32'hFFFF_FFFF);
       check_register(ADDR_ID, ID_VALUE, "after writes to read-only registers");
       check_register(ADDR_STATUS, 32'd0, "after writes to read-only registers");
       check_counters(0, 0, 0, 0, 0, "after writes to read-only registers");
+      check_register(ADDR_STALL_COUNT, 32'd0, "after writes to read-only registers");
 
       // Unmapped addresses
-      unmapped = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+      unmapped = '{12'h02C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
       foreach (unmapped[index]) begin
         await_read(master.post_read(unmapped[index], "unmapped read", 1'b1, 32'd0, '1,
                                     RESP_SLVERR));
@@ -2279,6 +2290,323 @@
     endtask
 
     // =========================================================================
+    // Run: stall_count
+    // =========================================================================
+
+    localparam int SATURATION_STALL = 65540;
+
+    task read_stall_count(output logic [31:0] value, input string where);
+      int unsigned ticket;
+      ticket = master.post_read(ADDR_STALL_COUNT, where);
+      await_read(ticket);
+      value = master.read_results[ticket].data;
+    endtask
+
+    // Reads of STALL_COUNT back to back while reading is set, each one
+    // checked by the stall monitor
+    task background_reads(input string where);
+      int unsigned ticket;
+      readers++;
+      while (reading) begin
+        ticket = master.post_read(ADDR_STALL_COUNT, where);
+        await_read(ticket);
+        ctrl_cycles(random_below(read_gap_state, 4));
+      end
+      readers--;
+    endtask
+
+    task start_reads(input string where);
+      reading = 1'b1;
+      fork
+        background_reads(where);
+      join_none
+    endtask
+
+    task stop_reads();
+      reading = 1'b0;
+      while (readers != 0)
+        @(posedge bus.ctrl_clk);
+    endtask
+
+    // tready is low at length rising edges of core_clk, from the second edge
+    // after the call
+    task stall_output(input int length);
+      @(negedge bus.core_clk);
+      sink.script_ready = 1'b0;
+      repeat (length) @(negedge bus.core_clk);
+      sink.script_ready = 1'b1;
+    endtask
+
+    function int unsigned stall_runs(input int unsigned mark, input int unsigned shortest,
+                                     input int unsigned longest);
+      int unsigned runs;
+      runs = 0;
+      for (int index = mark; index < stalls.run_lengths.size(); index++)
+        if (stalls.run_lengths[index] >= shortest && stalls.run_lengths[index] <= longest)
+          runs++;
+      return runs;
+    endfunction
+
+    task test_stall_count();
+      logic [31:0] value;
+      logic [31:0] previous;
+      int unsigned mark;
+      int unsigned target;
+      int unsigned steps;
+      int unsigned reports;
+      int unsigned drops;
+      int unsigned floors;
+      int unsigned loads;
+      int unsigned load_errors;
+      int          lengths[6];
+      int          offset;
+      bit          offset_seen[int];
+      int unsigned ticket;
+
+      load_all_tables();
+      reports     = 0;
+      drops       = 0;
+      floors      = 0;
+      loads       = 4;
+      load_errors = 0;
+      sink.mode         = READY_SCRIPT;
+      sink.script_ready = 1'b1;
+      check_register(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT after reset");
+
+      // Single-cycle stalls. Some fall in the gap that follows the one
+      // before, where tvalid is low and no stall is counted.
+      mark = stalls.run_lengths.size();
+      push_zero_report(0, 4, 12, 32'h0000_000F, 1'b1);
+      reports++;
+      floors += 48;
+      wait_until_count(COUNT_WEIGHTS, sink.received + 64, "weights before single-cycle stalls");
+      start_reads("single-cycle stalls");
+      for (int index = 0; index < 48; index++) begin
+        stall_output(1);
+        core_cycles(1 + index % 7);
+      end
+      stop_reads();
+      wait_drain();
+      if (stall_runs(mark, 1, 1) < 24)
+        fail($sformatf("%0d single-cycle stalls of 48 reached the output",
+                       stall_runs(mark, 1, 1)));
+
+      // Stalls of many cycles
+      mark    = stalls.run_lengths.size();
+      lengths = '{2, 3, 5, 17, 64, 200};
+      push_zero_report(1, 1, 38, 32'h0000_000F, 1'b1);
+      reports++;
+      floors += 38;
+      wait_until_count(COUNT_WEIGHTS, sink.received + 64, "weights before long stalls");
+      start_reads("stalls of many cycles");
+      foreach (lengths[index]) begin
+        stall_output(lengths[index]);
+        core_cycles(24);
+      end
+      stop_reads();
+      wait_drain();
+      if (stall_runs(mark, 200, 200) != 1 || stall_runs(mark, 64, 64) != 1)
+        fail("the stalls of 64 and 200 cycles did not reach the output whole");
+
+      // Stall on the last weight of a report: the output is stepped one
+      // weight at a time until tlast is on the port, which is then held
+      target = sink.received + 128;
+      push_zero_report(2, 1, 2, 32'h0000_000F, 1'b1);
+      reports++;
+      floors += 2;
+      wait_until_count(COUNT_WEIGHTS, target - 8, "weights before the last one");
+      @(negedge bus.core_clk);
+      sink.script_ready = 1'b0;
+      repeat (2) @(negedge bus.core_clk);
+      steps = 0;
+      while (!(bus.m_axis_wgt_tvalid === 1'b1 && bus.m_axis_wgt_tlast === 1'b1)) begin
+        if (steps++ > 64) begin
+          fail("the last weight of a report never reached the port");
+          break;
+        end
+        sink.script_ready = 1'b1;
+        @(negedge bus.core_clk);
+        sink.script_ready = 1'b0;
+        @(negedge bus.core_clk);
+      end
+      mark = stalls.last_stalls;
+      start_reads("stall on the last weight");
+      core_cycles(40);
+      stop_reads();
+      read_stall_count(value, "stall on the last weight");
+      @(negedge bus.core_clk);
+      sink.script_ready = 1'b1;
+      wait_drain();
+      if (stalls.last_stalls - mark < 40)
+        fail($sformatf("the last weight was held for %0d cycles, expected at least 40",
+                       stalls.last_stalls - mark));
+
+      // A clear of bit 5 leaves the other counters, and with no stall gives 0
+      push_drop(EVENT_LENGTH);
+      drops++;
+      push_pattern_load(3, 3);
+      load_errors++;
+      wait_drain();
+      settle();
+      check_counters(reports, drops, floors, loads, load_errors, "before the clear of bit 5");
+      read_stall_count(previous, "before the clear of bit 5");
+      if (previous[15:0] == 16'd0)
+        fail("STALL_COUNT is 0 before the clear of bit 5");
+      write_register(ADDR_COUNT_CLEAR, 32'h0000_0020);
+      check_counters(reports, drops, floors, loads, load_errors, "after the clear of bit 5");
+      check_register(ADDR_STALL_COUNT, 32'd0, "after the clear of bit 5");
+
+      // Clears of every other bit, and of bits above 5 alone, leave STALL_COUNT
+      push_zero_report(0, 1, 4, 32'h0000_000F, 1'b1);
+      reports++;
+      floors += 4;
+      wait_until_count(COUNT_WEIGHTS, sink.received + 64, "weights before a stall");
+      stall_output(9);
+      wait_drain();
+      settle();
+      read_stall_count(previous, "before the clear of the other counters");
+      if (previous[15:0] == 16'd0)
+        fail("STALL_COUNT is 0 before the clear of the other counters");
+      write_register(ADDR_COUNT_CLEAR, 32'hFFFF_FFC0);
+      check_counters(reports, drops, floors, loads, load_errors, "after a clear of bits 31:6");
+      check_register(ADDR_STALL_COUNT, previous, "after a clear of bits 31:6");
+      write_register(ADDR_COUNT_CLEAR, 32'h0000_001F);
+      check_counters(0, 0, 0, 0, 0, "after the clear of bits 4:0");
+      check_register(ADDR_STALL_COUNT, previous, "after the clear of bits 4:0");
+
+      // Writes to STALL_COUNT are ignored with OKAY
+      write_register(ADDR_STALL_COUNT, 32'hFFFF_FFFF);
+      write_register(ADDR_STALL_COUNT, 32'h0000_0020);
+      check_register(ADDR_STALL_COUNT, previous, "after writes to STALL_COUNT");
+
+      // Clear in the middle of a long stall restarts the count at one
+      push_zero_report(0, 1, 38, 32'h0000_000F, 1'b1);
+      wait_until_count(COUNT_WEIGHTS, sink.received + 64, "weights before a clear in a stall");
+      @(negedge bus.core_clk);
+      sink.script_ready = 1'b0;
+      core_cycles(20);
+      write_register(ADDR_COUNT_CLEAR, 32'h0000_0020);
+      read_stall_count(value, "clear in a stall");
+      if (value[15:0] == 16'd0 || value[15:0] > 16'd40)
+        fail($sformatf("STALL_COUNT %08h just after a clear in a stall", value));
+      @(negedge bus.core_clk);
+      sink.script_ready = 1'b1;
+
+      // Single-cycle stall swept over the cycles around a clear. The stall
+      // at the edge that takes the clear is counted, the one before is not.
+      for (int delay = 0; delay < 8; delay++) begin
+        ticket = master.post_write(ADDR_COUNT_CLEAR, 32'h0000_0020, "clear beside a stall");
+        @(negedge bus.core_clk);
+        while (bus.s_axil_awvalid !== 1'b1)
+          @(negedge bus.core_clk);
+        mark = stalls.run_starts.size();
+        repeat (delay) @(negedge bus.core_clk);
+        stall_output(1);
+        await_write(ticket);
+        core_cycles(8);
+        read_stall_count(value, $sformatf("single-cycle stall %0d cycles into a clear", delay));
+        if (stalls.run_starts.size() != mark + 1) begin
+          fail($sformatf("no single stall %0d cycles into a clear", delay));
+          continue;
+        end
+        offset = int'(stalls.run_starts[mark] - stalls.clear_edges[stalls.clear_edges.size() - 1]);
+        offset_seen[offset] = 1'b1;
+        note($sformatf("stall at edge %0d from the clear: STALL_COUNT %0d", offset, value));
+      end
+      if (!offset_seen.exists(-1) || !offset_seen.exists(0))
+        fail("the sweep missed the stall at the edge of the clear or the edge before");
+      wait_drain();
+
+      // Saturation with one weight held
+      write_register(ADDR_COUNT_CLEAR, 32'h0000_0020);
+      @(negedge bus.core_clk);
+      sink.script_ready = 1'b0;
+      push_zero_report(0, 1, 1, 32'h0000_000F, 1'b1);
+      while (bus.m_axis_wgt_tvalid !== 1'b1)
+        @(posedge bus.core_clk);
+      start_reads("saturation");
+      core_cycles(SATURATION_STALL);
+      stop_reads();
+      check_register(ADDR_STALL_COUNT, 32'h0000_FFFF, "after 65540 stalled cycles");
+      @(negedge bus.core_clk);
+      sink.script_ready = 1'b1;
+      wait_drain();
+      settle();
+      check_register(ADDR_STALL_COUNT, 32'h0000_FFFF, "saturated, after the stall");
+      write_register(ADDR_COUNT_CLEAR, 32'h0000_0020);
+      check_register(ADDR_STALL_COUNT, 32'd0, "cleared from saturation");
+
+      // Core reset alone in mid-traffic with random stalls
+      sink.mode          = READY_RANDOM;
+      sink.stall_percent = 12;
+      sink.stall_max     = 20;
+      push_zero_report(1, 1, 38, 32'h0000_000F, 1'b1);
+      wait_until_count(COUNT_WEIGHTS, sink.received + 600, "weights before the core reset");
+      read_stall_count(previous, "before the core reset");
+      if (previous[15:0] == 16'd0)
+        fail("STALL_COUNT is 0 before the core reset");
+      while (bus.m_axis_wgt_tvalid !== 1'b1)
+        @(posedge bus.core_clk);
+      bus.core_rst_n <= 1'b0;
+      core_cycles(4);
+      sink.flush();
+      fork
+        core_cycles(20);
+        check_register(ADDR_STALL_COUNT, 32'd0, "in core reset");
+      join
+      while (bus.ctrl_clk !== 1'b1)
+        @(posedge bus.core_clk);
+      bus.core_rst_n <= 1'b1;
+      check_register(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT read at the core release");
+
+      // Traffic again from an empty counter
+      sink.mode         = READY_SCRIPT;
+      sink.script_ready = 1'b1;
+      load_all_tables();
+      push_zero_report(2, 1, 38, 32'h0000_000F, 1'b1);
+      wait_until_count(COUNT_WEIGHTS, sink.received + 64, "weights after the core reset");
+      stall_output(13);
+      core_cycles(24);
+      stall_output(1);
+      core_cycles(8);
+      read_stall_count(previous, "after the core reset");
+      if (previous[15:0] == 16'd0)
+        fail("STALL_COUNT is 0 after stalls that followed the core reset");
+
+      // Control reset alone in mid-traffic, with tready high throughout
+      wait_until_count(COUNT_WEIGHTS, sink.received + 64, "weights before the control reset");
+      if (sink.idle())
+        fail("the report ended before the control reset");
+      bus.ctrl_rst_n <= 1'b0;
+      ctrl_cycles(8);
+      bus.ctrl_rst_n <= 1'b1;
+      check_register(ADDR_STALL_COUNT, previous, "STALL_COUNT read at the control release");
+
+      // Control reset with a stall inside it, which the counter keeps
+      target = stalls.stalls_before[stalls.stalls_before.size() - 1];
+      bus.ctrl_rst_n <= 1'b0;
+      ctrl_cycles(3);
+      stall_output(5);
+      ctrl_cycles(4);
+      bus.ctrl_rst_n <= 1'b1;
+      target = stalls.stalls_before[stalls.stalls_before.size() - 1] - target;
+      if (target == 0)
+        fail("no stall reached the output in the control reset");
+      check_register(ADDR_STALL_COUNT, previous + target,
+                     "STALL_COUNT read after a stall in a control reset");
+      if (sink.idle())
+        fail("the report ended before the second control reset");
+      stall_output(6);
+      sink.mode = READY_RANDOM;
+      start_reads("after the control reset");
+      wait_drain();
+      stop_reads();
+      note($sformatf("%0d reads of STALL_COUNT checked, %0d stalled cycles in %0d stalls",
+                     stalls.checks, stalls.stalls_before[stalls.stalls_before.size() - 1],
+                     stalls.run_lengths.size()));
+    endtask
+
+    // =========================================================================
     // Sequence
     // =========================================================================
 
@@ -2341,6 +2669,7 @@
         sink.run();
         watchdog();
       join_none
+      stalls.run();
       master.run();
       ctrl_cycles(8);
       bus.core_rst_n <= 1'b1;
@@ -2384,6 +2713,7 @@
         "reset_core":  test_reset_core();
         "reset_ctrl":  test_reset_ctrl();
         "reset_min":   test_reset_min();
+        "stall_count": test_stall_count();
         default:       fail($sformatf("unknown test %s", name));
       endcase
     endtask
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,7 +26,7 @@
 ``bench_pkg.sv``              register map, vector records and reader, random
                               numbers, failure count
 ``bench_agents_pkg.sv``       stream sources, weight sink and checker,
-                              AXI4-Lite master and monitor
+                              AXI4-Lite master and monitor, stall monitor
 ``bench_runs_pkg.sv``         the runs and their helpers
 ``precoder_tb.sv``            clocks, engine, reset monitors
 ``latency_tb.sv``             bank read to output register latency
@@ -122,8 +122,24 @@
                                report, at each cycle of its first set period
                                and then at every 11 cycles until its last
                                weight has left
+``+test=stall_count``          ``STALL_COUNT`` over stalls of one cycle, of
+                               many cycles and on the last weight of a report,
+                               clears of bit 5 beside a stall, clears of the
+                               other counters, writes to ``STALL_COUNT``,
+                               65,540 stalled cycles with one weight held, and
+                               a core reset and a control reset in
+                               mid-traffic, read in the first cycle after each
 =============================  ===============================================
 
+The stall monitor counts the stalled cycles of the weight output, where
+``tvalid`` is high and ``tready`` low at a rising edge of ``core_clk``, and
+checks the data of every read of ``STALL_COUNT`` in any run against that
+count. The stall is registered in the output stage and again in the counter,
+so a read taken at the ``ctrl_clk`` edge E returns the stalls up to edge
+E - 2 of ``core_clk``. A clear taken at edge W keeps the stall of edge W as
+the first count after it, a core reset empties the count at its edge E2,
+and the count saturates at 0xFFFF.
+
 A run can name several tests separated by commas
 (``+test=loads,holds,load_wait,load_order,load_behind``), which then run in
 that order in one simulation. The design files list the loads run and the
