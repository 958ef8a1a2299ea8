// =============================================================================
// bench_runs_pkg.sv  Runs of the engine testbench
// =============================================================================

package bench_runs_pkg;

  import bench_pkg::*;
  import bench_agents_pkg::*;

  class engine_runs;

    localparam int     SETTLE_CYCLES = 96;
    localparam int     STALL_LIMIT   = 20000;
    localparam longint CYCLE_LIMIT   = 400000;
    localparam int     LOAD_LIMIT    = 2 * 513 + 64;
    localparam int     SET_CYCLES    = 64;
    localparam int     OUTPUT_STRIDE = 11;

    virtual precoder_if bus;
    stream_source       report_stream;
    stream_source       load_stream;
    weight_sink         sink;
    register_master     master;
    string              test_name;
    int unsigned        seed;
    int unsigned        settled_mark;
    int unsigned        widest_gap;
    bit                 write_since_settle;
    vector_file         tables;
    report_case         random_reports[$];

    function new(virtual precoder_if bus);
      this.bus           = bus;
      report_stream      = new(bus, 1'b0);
      load_stream        = new(bus, 1'b1);
      sink               = new(bus);
      master             = new(bus);
      test_name          = "workload";
      seed               = 1;
      settled_mark       = 0;
      widest_gap         = 0;
      write_since_settle = 1'b0;
    endfunction

    // =========================================================================
    // Waiting
    // =========================================================================

    task core_cycles(input int count);
      repeat (count) @(posedge bus.core_clk);
    endtask

    task ctrl_cycles(input int count);
      repeat (count) @(posedge bus.ctrl_clk);
    endtask

    // Returns at a rising edge of core_clk that is phase cycles after an edge
    // shared with ctrl_clk.
    task core_phase(input int phase);
      @(posedge bus.core_clk);
      while (bus.ctrl_clk !== 1'b1)
        @(posedge bus.core_clk);
      repeat (phase) @(posedge bus.core_clk);
    endtask

    task wait_drain();
      while (!(report_stream.idle() && load_stream.idle() && sink.idle()))
        @(posedge bus.core_clk);
    endtask

    // Register values follow the last transfer or write by a few cycles,
    // so every read that checks them waits for the engine to settle first.
    task settle();
      int unsigned mark;
      mark = report_stream.accepted + load_stream.accepted + sink.received;
      if (mark != settled_mark || write_since_settle)
        core_cycles(SETTLE_CYCLES);
      settled_mark       = mark;
      write_since_settle = 1'b0;
    endtask

    localparam int COUNT_WEIGHTS      = 0;
    localparam int COUNT_LOAD_BEATS   = 1;
    localparam int COUNT_LOAD_HEADERS = 2;
    localparam int COUNT_LOAD_ENDS    = 3;

    function int unsigned count_of(input int which);
      case (which)
        COUNT_WEIGHTS:      return sink.received;
        COUNT_LOAD_BEATS:   return load_stream.accepted;
        COUNT_LOAD_HEADERS: return load_stream.headers;
        default:            return load_stream.lasts;
      endcase
    endfunction

    task wait_until_count(input int which, input int unsigned target, input string what,
                          input int limit = STALL_LIMIT);
      longint start;
      start = core_cycle;
      while (count_of(which) < target) begin
        @(posedge bus.core_clk);
        if (core_cycle - start > limit) begin
          fail($sformatf("timed out waiting for %s", what));
          return;
        end
      end
    endtask

    // =========================================================================
    // Register access
    // =========================================================================

    task await_write(input int unsigned ticket);
      while (master.write_results.size() <= ticket)
        @(posedge bus.ctrl_clk);
    endtask

    task await_read(input int unsigned ticket);
      while (master.read_results.size() <= ticket)
        @(posedge bus.ctrl_clk);
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] value);
      int unsigned ticket;
      ticket = master.post_read(address, "read");
      await_read(ticket);
      value = master.read_results[ticket].data;
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] value,
                        input string where = "write");
      await_write(master.post_write(address, value, where));
    endtask

    task check_register(input logic [11:0] address, input logic [31:0] expected,
                        input string where, input logic [31:0] mask = 32'hFFFF_FFFF);
      await_read(master.post_read(address, where, 1'b1, expected, mask));
    endtask

    task check_counters(input logic [31:0] reports, input logic [31:0] drops,
                        input logic [31:0] floors, input logic [31:0] loads,
                        input logic [31:0] load_errors, input string where);
      check_register(ADDR_REPORT_COUNT, reports, where);
      check_register(ADDR_DROP_COUNT, drops, where);
      if (floors != 32'hFFFF_FFFF)
        check_register(ADDR_FLOOR_COUNT, floors, where);
      check_register(ADDR_LOAD_COUNT, loads, where);
      check_register(ADDR_LOAD_ERROR_COUNT, load_errors, where);
    endtask

    // irq is a ctrl_clk register that follows the events within two cycles
    task check_irq(input logic expected, input string where);
      ctrl_cycles(3);
      if (bus.irq !== expected)
        fail($sformatf("%s: irq is %0b, expected %0b", where, bus.irq, expected));
    endtask

    task clear_all();
      write_register(ADDR_EVENTS, 32'hFF);
      write_register(ADDR_COUNT_CLEAR, 32'h1F);
      core_cycles(8);
    endtask

    // =========================================================================
    // Traffic
    // =========================================================================

    function void expect_weight(input record_t weight);
      sink.expected.push_back(weight);
    endfunction

    // Beats go to their stream and weights to the checker, while barriers,
    // register checks and writes wait for the streams to drain.
    task play(input vector_file file);
      foreach (file.records[index]) begin
        case (file.records[index].kind)
          "L": load_stream.push(file.records[index]);
          "R": report_stream.push(file.records[index]);
          "W": expect_weight(file.records[index]);
          "B": wait_drain();
          "E": begin
            wait_drain();
            settle();
            check_register(file.records[index].address, file.records[index].data[31:0],
                           origin_text(file.records[index].origin));
          end
          "X": begin
            wait_drain();
            write_register(file.records[index].address, file.records[index].data[31:0]);
            write_since_settle = 1'b1;
          end
          default: fail("unknown record");
        endcase
      end
      wait_drain();
    endtask

    // A model report on any table that holds the beam weights of its own
    function void push_report(input report_case report, input int table_select,
                              input bit with_weights = 1);
      record_t beat;
      foreach (report.beats[index]) begin
        beat = report.beats[index];
        if (index == 0)
          beat.data = retarget(beat.data, table_select);
        report_stream.push(beat);
      end
      if (with_weights)
        foreach (report.weights[index])
          expect_weight(report.weights[index]);
    endfunction

    // Every set of a legal report with zero coefficients lies below the
    // power floor and gives zero weights.
    function void push_zero_report(input int table_select, input int layers,
                                   input int n3, input logic [31:0] bitmap,
                                   input bit with_weights);
      int unsigned origin;
      int          beats;
      logic [63:0] data;
      origin = add_origin($sformatf("zero report on table %0d, %0d layers, N3 %0d",
                                    table_select, layers, n3));
      beats  = 4 + 4 * layers;
      for (int index = 0; index < beats; index++) begin
        case (index)
          0:       data = report_header(table_select, layers, n3, bitmap, 8'h00);
          3:       data = 64'h0000_0000_FFFF_FFFF;
          default: data = '0;
        endcase
        report_stream.push(make_beat("R", index == 0, index == beats - 1, data, origin));
      end
      if (with_weights)
        for (int unit = 0; unit < n3; unit++)
          for (int layer = 0; layer < layers; layer++)
            for (int antenna = 0; antenna < 64; antenna++)
              expect_weight(make_weight({6'(unit), 2'(layer)},
                                        unit == n3 - 1 && layer == layers - 1 && antenna == 63,
                                        32'd0, origin));
    endfunction

    // A report of beats_total beats from a header, for drops
    function void push_raw_report(input logic [63:0] header, input int beats_total,
                                  input string what);
      int unsigned origin;
      origin = add_origin(what);
      for (int index = 0; index < beats_total; index++)
        report_stream.push(make_beat("R", index == 0, index == beats_total - 1,
                                index == 0 ? header : (index == 3 ? 64'hFFFF_FFFF : 64'd0),
                                origin));
    endfunction

    function void push_framing_beat();
      report_stream.push(make_beat("R", 1'b0, 1'b0, 64'd0,
                                   add_origin("beat outside a report")));
    endfunction

    function void push_table_load(input int target, input int source);
      record_t beats[$];
      void'(tables.table_load(source, beats));
      beats[0].data = retarget(beats[0].data, target);
      foreach (beats[index])
        load_stream.push(beats[index]);
    endfunction

    // A load with tlast on data beat data_beats, good only for 512
    function void push_pattern_load(input int target, input int data_beats);
      int unsigned origin;
      origin = add_origin($sformatf("pattern load of table %0d", target));
      load_stream.push(make_beat("L", 1'b1, 1'b0, 64'(target), origin));
      for (int index = 0; index < data_beats; index++)
        load_stream.push(make_beat("L", 1'b0, index == data_beats - 1,
                              {4{16'(index * 7 + target)}}, origin));
    endfunction

    function void push_drop(input int kind);
      case (kind)
        EVENT_LENGTH: push_raw_report(report_header(0, 1, 4, 32'h0000_000F, 8'h00), 1,
                                      "one-beat report");
        EVENT_RANGE:  push_raw_report(report_header(0, 1, 39, 32'h0000_000F, 8'h00), 8,
                                      "N3 of 39");
        default:      push_raw_report(report_header(3, 1, 4, 32'h0000_000F, 8'h00), 8,
                                      "report on an empty table");
      endcase
    endfunction

    function vector_file open_vectors(input string name);
      vector_file file;
      file = new($sformatf("tests/cases/%s.vec", name));
      if (!file.read()) begin
        $display("BENCH FAIL");
        $finish;
      end
      return file;
    endfunction

    // Reports of random.vec, which then also gives the beam weights of
    // every table load
    function void take_random_reports();
      vector_file file;
      file = open_vectors("random");
      if (!file.split_reports(random_reports) || random_reports.size() == 0) begin
        $display("BENCH FAIL");
        $finish;
      end
      tables = file;
    endfunction

    // Every vector file of the model loads its own tables first
    task play_file(input vector_file file);
      if (file.load_lines == 0)
        play(tables);
      play(file);
    endtask

    function report_case smallest_report(input int table_select);
      report_case best;
      best = null;
      foreach (random_reports[index])
        if (table_select < 0 || random_reports[index].table_select() == table_select)
          if (best == null || random_reports[index].weights.size() < best.weights.size())
            best = random_reports[index];
      return best;
    endfunction

    function report_case largest_report(input int table_select);
      report_case best;
      best = null;
      foreach (random_reports[index])
        if (table_select < 0 || random_reports[index].table_select() == table_select)
          if (best == null || random_reports[index].weights.size() > best.weights.size())
            best = random_reports[index];
      return best;
    endfunction

    task load_all_tables();
      for (int table_select = 0; table_select < 4; table_select++)
        push_table_load(table_select, table_select);
      wait_drain();
    endtask

    // =========================================================================
    // Run: workload
    // =========================================================================

    task test_workload();
      vector_file workload;
      longint     ends[$];
      longint     first_to_second;
      longint     second_to_third;
      real        rate;

      workload = open_vectors("workload");
      sink.check_gapless = 1'b1;
      play_file(workload);
      sink.check_gapless = 1'b0;

      ends = sink.tlast_cycles;
      if (ends.size() != 3) begin
        fail($sformatf("workload gave %0d reports, expected 3", ends.size()));
        return;
      end
      first_to_second = ends[1] - ends[0];
      second_to_third = ends[2] - ends[1];
      rate = real'(sink.received) / real'(sink.last_cycle - sink.first_cycle + 1);
      note($sformatf("report cycles, first to second tlast: %0d", first_to_second));
      note($sformatf("report cycles, second to third tlast: %0d", second_to_third));
      note($sformatf("weights per cycle over the workload: %0.4f (%0d weights in %0d cycles)",
                     rate, sink.received, sink.last_cycle - sink.first_cycle + 1));
      $display("FIGURE report_cycles %0d", second_to_third);
    endtask

    // =========================================================================
    // Run: random
    // =========================================================================

    task test_random();
      vector_file random_file;
      random_file = open_vectors("random");
      report_stream.gap_percent = 30;
      report_stream.gap_max     = 4;
      load_stream.gap_percent   = 20;
      load_stream.gap_max       = 3;
      sink.mode                 = READY_RANDOM;
      sink.stall_percent        = 12;
      sink.stall_max            = 20;
      play_file(random_file);
    endtask

    // =========================================================================
    // Run: directed and malformed
    // =========================================================================

    task test_file(input string name);
      vector_file file;
      file = open_vectors(name);
      play_file(file);
    endtask

    // =========================================================================
    // Run: loads
    // =========================================================================

    task test_loads();
      int          content[4];
      bit          valid[4];
      int unsigned reports;
      int unsigned loads;
      int unsigned load_errors;
      int unsigned drops;
      int unsigned mark;
      int unsigned start;
      int          busy_table;
      int          other;
      int          fresh;
      int          source;
      longint      load_end;
      report_case  big;
      report_case  later;
      report_case  report;
      logic [31:0] status;
      int unsigned block_weights;
      string       where;

      take_random_reports();
      load_all_tables();
      for (int table_select = 0; table_select < 4; table_select++) begin
        content[table_select] = table_select;
        valid[table_select]   = 1'b1;
      end
      clear_all();
      reports     = 0;
      loads       = 0;
      load_errors = 0;
      drops       = 0;

      // Load of one table beside back-to-back reports on another
      big        = largest_report(-1);
      busy_table = big.table_select();
      other      = (busy_table + 1) % 4;
      sink.check_gapless = 1'b1;
      block_weights = 0;
      foreach (random_reports[index])
        if (random_reports[index].table_select() == busy_table) begin
          push_report(random_reports[index], busy_table);
          block_weights += random_reports[index].weights.size();
          reports++;
        end
      wait_until_count(COUNT_WEIGHTS, 64, "the first weight beside a load");
      start = load_stream.accepted;
      mark  = load_stream.lasts;
      push_table_load(other, busy_table);
      wait_until_count(COUNT_LOAD_BEATS, start + 64, "64 load beats beside a report");
      read_register(ADDR_STATUS, status);
      if (load_stream.lasts != mark)
        fail("load ended before STATUS was read");
      else if (!status[4 + other])
        fail($sformatf("STATUS %08h does not show table %0d loading", status, other));
      wait_drain();
      sink.check_gapless = 1'b0;
      load_end = load_stream.last_cycle;
      note($sformatf("load of table %0d beside reports on table %0d: %0d cycles for 513 beats",
                     other, busy_table, load_end - load_stream.header_cycle + 1));
      if (load_end - load_stream.header_cycle + 1 > LOAD_LIMIT)
        fail("load beside a report took more than two cycles a beat");
      if (block_weights >= 2048 && load_end > sink.last_cycle)
        fail("load did not run beside the reports");
      content[other] = busy_table;
      loads++;

      // The reloaded table holds the new weights
      push_report(big, other);
      reports++;
      wait_drain();

      // Load waits for the report that holds its table, and takes the table
      // before a later report
      fresh = -1;
      for (int table_select = 0; table_select < 4; table_select++)
        if (table_select != busy_table && largest_report(table_select) != null)
          fresh = table_select;
      if (fresh < 0) begin
        fail("random.vec has reports on one table only");
        return;
      end
      later = smallest_report(fresh);
      mark  = sink.received;
      push_report(big, busy_table);
      reports++;
      wait_until_count(COUNT_WEIGHTS, mark + 64, "the first weights of the holding report");
      start = load_stream.headers;
      push_table_load(busy_table, fresh);
      core_cycles(16);
      mark = sink.report_starts.size();
      push_report(later, busy_table);
      reports++;
      wait_drain();
      if (load_stream.headers != start + 1)
        fail("load header was not taken");
      if (sink.report_starts[mark] <= load_stream.last_cycle)
        fail($sformatf("report on table %0d started at cycle %0d, before its load ended at %0d",
                       busy_table, sink.report_starts[mark], load_stream.last_cycle));
      content[busy_table] = fresh;
      loads++;

      // Report waits for a running load of its table
      other  = (busy_table + 2) % 4;
      report = smallest_report(fresh);
      start = load_stream.headers;
      push_table_load(other, report.table_select());
      wait_until_count(COUNT_LOAD_HEADERS, start + 1, "a load header");
      mark = sink.report_starts.size();
      push_report(report, other);
      reports++;
      wait_drain();
      if (sink.report_starts[mark] <= load_stream.last_cycle)
        fail($sformatf("report started at cycle %0d, before the load of its table ended at %0d",
                       sink.report_starts[mark], load_stream.last_cycle));
      content[other] = report.table_select();
      loads++;

      // Report waiting for a load that fails is dropped with TABLE
      start = load_stream.headers;
      push_pattern_load(other, 100);
      wait_until_count(COUNT_LOAD_HEADERS, start + 1, "a failing load header");
      push_report(report, other, 1'b0);
      wait_drain();
      valid[other] = 1'b0;
      drops++;
      load_errors++;
      settle();
      check_register(ADDR_STATUS, {23'd0, 1'b0, 4'd0, valid[3], valid[2], valid[1], valid[0]},
                     "loads, after a failed load");

      // Table loaded again after the failure
      push_table_load(other, report.table_select());
      push_report(report, other);
      wait_drain();
      valid[other]   = 1'b1;
      content[other] = report.table_select();
      reports++;
      loads++;

      // A report dropped after it took its table stops holding it, so a
      // load of that table completes and the next report reads the new
      // weights. Every table takes each of the three cuts.
      for (int target = 0; target < 4; target++)
        for (int cut = 0; cut < 3; cut++) begin
          where  = $sformatf("load of table %0d after cut %0d", target, cut);
          source = (content[target] + 1) % 4;
          push_cut_report(smallest_report(content[target]), target, cut);
          drops++;
          if (cut == 2) begin
            push_zero_report((target + 1) % 4, 1, 1, 32'h0000_000F, 1'b1);
            reports++;
          end
          wait_drain();
          settle();
          write_register(ADDR_EVENTS, 32'(1) << EVENT_LOAD_DONE);
          mark = load_stream.lasts;
          push_table_load(target, source);
          wait_until_count(COUNT_LOAD_ENDS, mark + 1, where, LOAD_LIMIT);
          if (load_stream.lasts == mark)
            return;
          loads++;
          settle();
          check_register(ADDR_LOAD_COUNT, loads, where);
          check_register(ADDR_EVENTS, 32'(1) << EVENT_LOAD_DONE, where,
                         32'(1) << EVENT_LOAD_DONE);
          push_report(smallest_report(source), target);
          reports++;
          wait_drain();
          content[target] = source;
        end

      settle();
      check_counters(reports, drops, 32'hFFFF_FFFF, loads, load_errors, "loads");
      check_register(ADDR_STATUS, 32'h0000_000F, "loads");
      check_register(ADDR_EVENTS, 32'h0000_006D, "loads", 32'h0000_007F);
    endtask

    // Cut 0 ends a report on its fifth beat, cut 1 runs one beat past its
    // end and cut 2 stops after six beats for a new header.
    function void push_cut_report(input report_case report, input int table_select,
                                  input int cut);
      record_t beat;
      int      beats;
      case (cut)
        0:       beats = 5;
        1:       beats = report.beats.size();
        default: beats = 6;
      endcase
      for (int index = 0; index < beats; index++) begin
        beat      = report.beats[index];
        beat.last = cut == 0 && index == beats - 1;
        if (index == 0)
          beat.data = retarget(beat.data, table_select);
        report_stream.push(beat);
      end
      if (cut == 1)
        report_stream.push(make_beat("R", 1'b0, 1'b1, 64'd0, add_origin("beat past a report")));
    endfunction

    // =========================================================================
    // Run: stall
    // =========================================================================

    task test_stall();
      vector_file workload;
      report_case reports[$];
      report_case tail;
      int         stall_at[$];
      int         stall_length[$];

      workload = open_vectors("workload");
      if (!workload.split_reports(reports) || reports.size() < 2)
        return;
      tables = workload;
      load_all_tables();
      tail = reports[1];

      stall_at     = '{5, 100, 102, 301, 502, 703, 904, 1105, 1306, 1507, 1708, 1909,
                       2110, 2311, 2512, 2713, 3000, 3500, 4001, 4402, 9724, 9728};
      stall_length = '{1, 1, 1, 2, 3, 4, 5, 8, 11, 12, 13, 15,
                       16, 17, 24, 64, 200, 1, 7, 31, 3, 5};

      // Output held back from the first weight on
      sink.mode         = READY_SCRIPT;
      sink.script_ready = 1'b0;
      push_report(reports[0], reports[0].table_select());
      push_report(tail, reports[0].table_select());
      while (!bus.m_axis_wgt_tvalid)
        @(posedge bus.core_clk);
      core_cycles(40);
      sink.script_ready = 1'b1;

      foreach (stall_at[index]) begin
        wait_until_count(COUNT_WEIGHTS, stall_at[index], "a stall point");
        if (index > 0)
          check_resume(stall_at[index - 1], stall_length[index - 1]);
        sink.script_ready = 1'b0;
        core_cycles(stall_length[index]);
        sink.script_ready = 1'b1;
        @(posedge bus.core_clk);
        sink.clear_bubbles();
      end
      wait_drain();
      check_resume(stall_at[stall_at.size() - 1], stall_length[stall_length.size() - 1]);
      note($sformatf("widest gap after a stall: %0d cycles", widest_gap));
    endtask

    // After a stall the skid FIFO drains, the reads start again and one
    // weight leaves in every cycle, so at most one gap follows a stall.
    function void check_resume(input int at, input int length);
      if (sink.bubbles > widest_gap)
        widest_gap = sink.bubbles;
      if (sink.bubble_runs > 1 || sink.bubbles > 16)
        fail($sformatf("after a stall of %0d cycles at weight %0d: %0d gaps, %0d empty cycles",
                       length, at, sink.bubble_runs, sink.bubbles));
    endfunction

    // =========================================================================
    // Run: regs
    // =========================================================================

    task test_regs();
      logic [31:0] value;
      logic [31:0] first;
      logic [31:0] second;
      int unsigned ticket;
      logic [11:0] unmapped[$];
      logic [31:0] events;
      int          outcome[$];
      int unsigned reports;
      int unsigned drops;
      int unsigned floors;
      int unsigned loads;
      int unsigned load_errors;

      // Reset values
      check_register(ADDR_ID, ID_VALUE, "reset value");
      check_register(ADDR_STATUS, 32'd0, "reset value");
      check_register(ADDR_EVENTS, 32'd0, "reset value");
      check_register(ADDR_IRQ_ENABLE, 32'd0, "reset value");
      check_counters(0, 0, 0, 0, 0, "reset value");
      check_register(ADDR_COUNT_CLEAR, 32'd0, "reset value");
      if (bus.irq !== 1'b0)
        fail("irq high after reset");

      // Low address bits ignored
      check_register(12'h003, ID_VALUE, "address 0x003");
      write_register(12'h00E, 32'h0000_005A);
      check_register(ADDR_IRQ_ENABLE, 32'h0000_005A, "write at 0x00E");

      // IRQ_ENABLE read and write, whole register whatever wstrb says
      write_register(ADDR_IRQ_ENABLE, 32'h0000_00A5);
      check_register(ADDR_IRQ_ENABLE, 32'h0000_00A5, "IRQ_ENABLE");
      write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      check_register(ADDR_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE reserved bits");
      await_write(master.post_write(ADDR_IRQ_ENABLE, 32'h0000_003C, "wstrb 0", RESP_OKAY,
                                    4'h0));
      check_register(ADDR_IRQ_ENABLE, 32'h0000_003C, "write with wstrb 0");
      await_write(master.post_write(ADDR_IRQ_ENABLE, 32'h0000_00C3, "wstrb 2", RESP_OKAY,
                                    4'h2));
      check_register(ADDR_IRQ_ENABLE, 32'h0000_00C3, "write with wstrb 2");

      // Address and data phases in either order, and late responses
      await_write(master.post_write(ADDR_IRQ_ENABLE, 32'h0000_0011, "address first", RESP_OKAY,
                                    4'hF, 0, 3, 0));
      check_register(ADDR_IRQ_ENABLE, 32'h0000_0011, "address before data");
      await_write(master.post_write(ADDR_IRQ_ENABLE, 32'h0000_0022, "data first", RESP_OKAY,
                                    4'hF, 3, 0, 0));
      check_register(ADDR_IRQ_ENABLE, 32'h0000_0022, "data before address");
      await_write(master.post_write(ADDR_IRQ_ENABLE, 32'h0000_0044, "late bready", RESP_OKAY,
                                    4'hF, 0, 0, 5));
      check_register(ADDR_IRQ_ENABLE, 32'h0000_0044, "late bready");
      await_read(master.post_read(ADDR_IRQ_ENABLE, "late rready", 1'b1, 32'h0000_0044, '1,
                                  RESP_OKAY, 0, 5));

      // Read-only registers ignore writes with OKAY
      write_register(ADDR_ID, 32'h0);
      write_register(ADDR_STATUS, 32'hFFFF_FFFF);
      write_register(ADDR_REPORT_COUNT, 32'hFFFF_FFFF);
      write_register(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
      write_register(ADDR_FLOOR_COUNT, 32'hFFFF_FFFF);
      write_register(ADDR_LOAD_COUNT, 32'hFFFF_FFFF);
      write_register(ADDR_LOAD_ERROR_COUNT, 32'hFFFF_FFFF);
      check_register(ADDR_ID, ID_VALUE, "after writes to read-only registers");
      check_register(ADDR_STATUS, 32'd0, "after writes to read-only registers");
      check_counters(0, 0, 0, 0, 0, "after writes to read-only registers");

      // Unmapped addresses
      unmapped = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
      foreach (unmapped[index]) begin
        await_read(master.post_read(unmapped[index], "unmapped read", 1'b1, 32'd0, '1,
                                    RESP_SLVERR));
        await_write(master.post_write(unmapped[index], 32'hFFFF_FFFF, "unmapped write",
                                      RESP_SLVERR));
      end
      check_register(ADDR_IRQ_ENABLE, 32'h0000_0044, "after unmapped writes");
      check_register(ADDR_EVENTS, 32'd0, "after unmapped writes");
      check_counters(0, 0, 0, 0, 0, "after unmapped writes");

      reports     = 0;
      drops       = 0;
      floors      = 0;
      loads       = 0;
      load_errors = 0;

      // A report before any load gives TABLE. It also ends the discard after
      // reset, so the stray beats below lie outside a report.
      write_register(ADDR_IRQ_ENABLE, 32'd0);
      push_zero_report(0, 1, 2, 32'h0000_000F, 1'b0);
      drops++;
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h08, "TABLE");
      check_counters(reports, drops, floors, loads, load_errors, "TABLE");
      write_register(ADDR_EVENTS, 32'h08);

      // FRAMING with and without its enable, and RW1C
      push_framing_beat();
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h10, "FRAMING");
      check_irq(1'b0, "FRAMING without its enable");
      write_register(ADDR_IRQ_ENABLE, 32'h10);
      check_irq(1'b1, "FRAMING enabled");
      write_register(ADDR_IRQ_ENABLE, 32'hEF);
      check_irq(1'b0, "every enable but FRAMING");
      write_register(ADDR_IRQ_ENABLE, 32'h10);
      check_irq(1'b1, "FRAMING enabled again");
      write_register(ADDR_EVENTS, 32'h00);
      check_register(ADDR_EVENTS, 32'h10, "EVENTS after writing 0");
      write_register(ADDR_EVENTS, 32'hEF);
      check_register(ADDR_EVENTS, 32'h10, "EVENTS after clearing other bits");
      write_register(ADDR_EVENTS, 32'h10);
      check_register(ADDR_EVENTS, 32'h00, "EVENTS after clearing FRAMING");
      check_irq(1'b0, "FRAMING cleared");

      // A failed load, a good one, then a stray load beat without a count
      push_pattern_load(0, 5);
      load_errors++;
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h40, "short load");
      check_register(ADDR_STATUS, 32'd0, "short load");
      check_counters(reports, drops, floors, loads, load_errors, "short load");
      write_register(ADDR_EVENTS, 32'h40);
      push_table_load(0, 0);
      loads++;
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h20, "LOAD_DONE");
      check_register(ADDR_STATUS, 32'h01, "LOAD_DONE");
      check_counters(reports, drops, floors, loads, load_errors, "LOAD_DONE");
      load_stream.push(make_beat("L", 1'b0, 1'b1, 64'd0,
                                 add_origin("load beat outside a load")));
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h60, "LOAD_ERROR outside a load");
      check_counters(reports, drops, floors, loads, load_errors, "LOAD_ERROR outside a load");
      write_register(ADDR_EVENTS, 32'h40);

      // RANGE and LENGTH
      push_raw_report(report_header(0, 1, 0, 32'h0000_000F, 8'h00), 8, "N3 of 0");
      drops++;
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h22, "RANGE");
      push_drop(EVENT_LENGTH);
      drops++;
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h26, "LENGTH");
      check_counters(reports, drops, floors, loads, load_errors, "LENGTH");

      // DONE and FLOOR from a report of zero coefficients
      push_zero_report(0, 1, 2, 32'h0000_000F, 1'b1);
      reports++;
      floors += 2;
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'hA7, "DONE and FLOOR");
      check_counters(reports, drops, floors, loads, load_errors, "DONE and FLOOR");
      push_drop(EVENT_TABLE);
      drops++;
      push_framing_beat();
      push_pattern_load(1, 3);
      load_errors++;
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'hFF, "every event");

      // Each event alone raises irq and clears alone
      events = 32'hFF;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        write_register(ADDR_IRQ_ENABLE, 32'(1) << bit_index);
        check_irq(1'b1, $sformatf("event %0d enabled", bit_index));
        write_register(ADDR_EVENTS, 32'(1) << bit_index);
        events[bit_index] = 1'b0;
        check_register(ADDR_EVENTS, events, $sformatf("event %0d cleared", bit_index));
        check_irq(1'b0, $sformatf("event %0d cleared", bit_index));
      end

      // Busy while a report runs
      push_zero_report(0, 1, 38, 32'h0000_000F, 1'b1);
      reports++;
      floors += 38;
      wait_until_count(COUNT_WEIGHTS, sink.received + 256, "weights of a long report");
      check_register(ADDR_STATUS, 32'h0000_0101, "busy during a report");
      wait_drain();
      settle();
      check_register(ADDR_STATUS, 32'h0000_0001, "idle after a report");

      // Read and write in one cycle: the read returns the old value
      write_register(ADDR_IRQ_ENABLE, 32'h0000_0011);
      ticket = master.post_write(ADDR_IRQ_ENABLE, 32'h0000_0022, "write beside a read");
      await_read(master.post_read(ADDR_IRQ_ENABLE, "read beside a write", 1'b1, 32'h0000_0011));
      await_write(ticket);
      check_register(ADDR_IRQ_ENABLE, 32'h0000_0022, "after a read beside a write");
      ticket = master.post_write(ADDR_EVENTS, 32'h0000_00FF, "clear beside a read");
      await_read(master.post_read(ADDR_EVENTS, "EVENTS read beside its clear", 1'b1,
                                  32'h0000_0081));
      await_write(ticket);
      check_register(ADDR_EVENTS, 32'h0, "after a clear beside a read");

      // Two writes and two reads are taken one at a time
      master.write_pair(ADDR_IRQ_ENABLE, 32'h0000_0033, ADDR_IRQ_ENABLE, 32'h0000_0055, 6);
      check_register(ADDR_IRQ_ENABLE, 32'h0000_0055, "second of two writes");
      master.read_pair(ADDR_ID, ADDR_IRQ_ENABLE, 6, first, second);
      if (first !== ID_VALUE || second !== 32'h0000_0055)
        fail($sformatf("two reads returned %08h and %08h", first, second));

      // Clear of FRAMING against a new FRAMING beat, swept over the cycles
      for (int offset = -8; offset <= 40; offset++) begin
        push_framing_beat();
        wait_drain();
        settle();
        core_phase(0);
        fork
          begin
            core_cycles(8);
            write_register(ADDR_EVENTS, 32'h10);
          end
          begin
            core_cycles(8 + offset);
            push_framing_beat();
          end
        join
        wait_drain();
        settle();
        read_register(ADDR_EVENTS, value);
        outcome.push_back(value[EVENT_FRAMING]);
      end
      check_sweep(outcome, "FRAMING beside its clear", 0, 1);
      write_register(ADDR_EVENTS, 32'hFF);

      // Clear of DROP_COUNT against a new drop, swept over the cycles
      outcome.delete();
      for (int offset = -8; offset <= 40; offset++) begin
        push_drop(EVENT_LENGTH);
        wait_drain();
        settle();
        core_phase(1);
        fork
          begin
            core_cycles(8);
            write_register(ADDR_COUNT_CLEAR, 32'h02);
          end
          begin
            core_cycles(8 + offset);
            push_drop(EVENT_LENGTH);
          end
        join
        wait_drain();
        settle();
        read_register(ADDR_DROP_COUNT, value);
        outcome.push_back(value);
      end
      check_sweep(outcome, "drop beside the clear of DROP_COUNT", 0, 1);
      drops = outcome[outcome.size() - 1];

      // Each counter clears alone
      push_zero_report(0, 1, 1, 32'h0000_000F, 1'b1);
      reports++;
      floors++;
      wait_drain();
      push_drop(EVENT_LENGTH);
      drops++;
      push_pattern_load(1, 3);
      load_errors++;
      wait_drain();
      push_table_load(0, 0);
      loads++;
      wait_drain();
      settle();
      check_counters(reports, drops, floors, loads, load_errors, "before counter clears");
      write_register(ADDR_COUNT_CLEAR, 32'h01);
      check_counters(0, drops, floors, loads, load_errors, "REPORT_COUNT cleared");
      write_register(ADDR_COUNT_CLEAR, 32'h02);
      check_counters(0, 0, floors, loads, load_errors, "DROP_COUNT cleared");
      write_register(ADDR_COUNT_CLEAR, 32'h04);
      check_counters(0, 0, 0, loads, load_errors, "FLOOR_COUNT cleared");
      write_register(ADDR_COUNT_CLEAR, 32'h08);
      check_counters(0, 0, 0, 0, load_errors, "LOAD_COUNT cleared");
      write_register(ADDR_COUNT_CLEAR, 32'h10);
      check_counters(0, 0, 0, 0, 0, "LOAD_ERROR_COUNT cleared");
      check_register(ADDR_COUNT_CLEAR, 32'd0, "COUNT_CLEAR reads 0");

      // Reports cut inside their header by tlast or by a new header. A
      // short report that also breaks a range rule takes RANGE, the first
      // rule of the list.
      clear_all();
      for (int beats = 2; beats <= 4; beats++)
        push_raw_report(report_header(0, 1, 4, 32'h0000_000F, 8'h00), beats, "short header");
      for (int beats = 1; beats <= 3; beats++) begin
        for (int index = 0; index < beats; index++)
          report_stream.push(make_beat("R", index == 0, 1'b0,
                                       index == 0 ? report_header(0, 1, 4, 32'h0000_000F, 8'h00)
                                                  : 64'd0,
                                       add_origin("header cut by a new header")));
        push_zero_report(0, 1, 1, 32'h0000_000F, 1'b1);
      end
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h85, "headers cut short");
      check_counters(3, 6, 3, 0, 0, "headers cut short");
      push_raw_report(report_header(0, 1, 0, 32'h0000_000F, 8'h00), 2, "short with N3 of 0");
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'h87, "short with N3 of 0");
      check_counters(3, 7, 3, 0, 0, "short with N3 of 0");

      // A load that ends on its header
      load_stream.push(make_beat("L", 1'b1, 1'b1, 64'd2, add_origin("load of its header only")));
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, 32'hC7, "load of its header only");
      check_counters(3, 7, 3, 0, 1, "load of its header only");
      check_register(ADDR_STATUS, 32'h01, "load of its header only");
    endtask

    // A sweep of an event against its clear must hold the old outcome up to
    // one offset and the new one from there on.
    function void check_sweep(input int outcome[$], input string what,
                              input int old_outcome, input int new_outcome);
      int changes;
      changes = 0;
      foreach (outcome[index]) begin
        if (outcome[index] != old_outcome && outcome[index] != new_outcome)
          fail($sformatf("%s: outcome %0d at offset %0d", what, outcome[index], index - 8));
        if (index > 0 && outcome[index] != outcome[index - 1]) begin
          changes++;
          note($sformatf("%s: outcome %0d from offset %0d", what, outcome[index], index - 8));
        end
      end
      if (outcome[0] != old_outcome || outcome[outcome.size() - 1] != new_outcome ||
          changes != 1)
        fail($sformatf("%s: outcomes do not change once from %0d to %0d over the sweep",
                       what, old_outcome, new_outcome));
    endfunction

    // =========================================================================
    // Run: phases
    // =========================================================================

    task test_phases();
      int          kinds[3];
      int          counts[4];
      logic [31:0] value;
      logic [31:0] previous;
      int unsigned reads;

      kinds  = '{EVENT_LENGTH, EVENT_RANGE, EVENT_TABLE};
      counts = '{1, 2, 3, 5};
      push_pattern_load(0, 512);
      wait_drain();

      foreach (kinds[kind])
        for (int phase = 0; phase < 4; phase++)
          foreach (counts[count]) begin
            clear_all();
            core_phase(phase);
            for (int drop = 0; drop < counts[count]; drop++)
              push_drop(kinds[kind]);
            wait_drain();
            settle();
            check_register(ADDR_DROP_COUNT, counts[count],
                           $sformatf("%0d drops of event %0d at phase %0d", counts[count],
                                     kinds[kind], phase));
            check_register(ADDR_EVENTS, 32'(1) << kinds[kind],
                           $sformatf("%0d drops of event %0d at phase %0d", counts[count],
                                     kinds[kind], phase));
          end

      // Mixed drops and framing beats back to back
      for (int phase = 0; phase < 2; phase++) begin
        clear_all();
        core_phase(phase);
        push_drop(EVENT_LENGTH);
        push_drop(EVENT_TABLE);
        push_framing_beat();
        push_drop(EVENT_RANGE);
        push_drop(EVENT_LENGTH);
        wait_drain();
        settle();
        check_register(ADDR_DROP_COUNT, 32'd4, $sformatf("mixed drops at phase %0d", phase));
        check_register(ADDR_EVENTS, 32'h1E, $sformatf("mixed drops at phase %0d", phase));
      end

      // DROP_COUNT read while drops arrive at one a cycle
      clear_all();
      for (int drop = 0; drop < 64; drop++)
        push_drop(EVENT_LENGTH);
      previous = 0;
      reads    = 0;
      while (!report_stream.idle() || reads < 4) begin
        read_register(ADDR_DROP_COUNT, value);
        reads++;
        if (value < previous || value > 64)
          fail($sformatf("DROP_COUNT read %0d after %0d while drops arrive", value, previous));
        previous = value;
      end
      settle();
      check_register(ADDR_DROP_COUNT, 32'd64, "64 drops back to back");
      check_register(ADDR_EVENTS, 32'h04, "64 drops back to back");
    endtask

    // =========================================================================
    // Run: reset_core
    // =========================================================================

    task test_reset_core();
      logic [31:0] value;
      int unsigned ticket;
      int unsigned start;
      int unsigned count;
      longint      timeout;

      take_random_reports();
      load_all_tables();
      write_register(ADDR_IRQ_ENABLE, 32'hFF);
      check_irq(1'b1, "events before the core reset");

      // Reports, a load and weights all running
      report_stream.gap_percent = 60;
      report_stream.gap_max     = 12;
      count = 0;
      foreach (random_reports[index])
        if (random_reports[index].table_select() != 3) begin
          push_report(random_reports[index], random_reports[index].table_select());
          count++;
        end
      wait_until_count(COUNT_WEIGHTS, 200, "weights before the core reset");
      start = load_stream.accepted;
      push_table_load(3, 3);
      wait_until_count(COUNT_LOAD_BEATS, start + 100, "load beats before the core reset");
      timeout = core_cycle + STALL_LIMIT;
      while (!(bus.s_axis_rpt_tvalid && !bus.s_axis_rpt_tuser && bus.m_axis_wgt_tvalid)) begin
        @(posedge bus.core_clk);
        if (core_cycle > timeout) begin
          fail("no report beat and weight in flight together");
          return;
        end
      end
      report_stream.keep_until_header();
      load_stream.keep_until_header();
      note($sformatf("core reset at cycle %0d, %0d weights out, %0d load beats taken",
                     core_cycle, sink.received, load_stream.accepted - start));

      // Reset with both sources holding their beats
      bus.core_rst_n <= 1'b0;
      core_cycles(4);
      sink.flush();
      fork
        core_cycles(20);
        begin
          read_register(ADDR_EVENTS, value);
          if (value !== 32'd0)
            fail($sformatf("EVENTS %08h in core reset", value));
          read_register(ADDR_STATUS, value);
          if (value !== 32'd0)
            fail($sformatf("STATUS %08h in core reset", value));
          check_counters(0, 0, 0, 0, 0, "in core reset");
          check_register(ADDR_IRQ_ENABLE, 32'hFF, "in core reset");
          if (bus.irq !== 1'b0)
            fail("irq high in core reset");
        end
      join

      // Release, with a register read in the first cycle after it
      while (bus.ctrl_clk !== 1'b1)
        @(posedge bus.core_clk);
      bus.core_rst_n <= 1'b1;
      await_read(master.post_read(ADDR_STATUS, "STATUS read at the release", 1'b1, 32'd0));

      // Rest of the cut report discarded, then a report on an empty table
      report_stream.gap_percent = 0;
      wait_drain();
      push_zero_report(0, 1, 1, 32'h0000_000F, 1'b0);
      wait_drain();
      settle();
      check_counters(0, 1, 0, 0, 0, "after the core reset");
      check_register(ADDR_STATUS, 32'd0, "after the core reset");
      check_register(ADDR_IRQ_ENABLE, 32'hFF, "after the core reset");
      check_register(ADDR_EVENTS, 32'h08, "after the core reset", 32'hAF);
      check_irq(1'b1, "TABLE after the core reset");

      // Tables loaded again and reports right
      load_all_tables();
      for (int index = 0; index < 3; index++)
        push_report(random_reports[index], random_reports[index].table_select());
      wait_drain();
      settle();
      check_counters(3, 1, 32'hFFFF_FFFF, 4, 0, "reports after the core reset");
    endtask

    // =========================================================================
    // Run: reset_ctrl
    // =========================================================================

    task test_reset_ctrl();
      logic [31:0] value;
      int unsigned ticket;
      int unsigned count;

      take_random_reports();
      load_all_tables();
      clear_all();
      write_register(ADDR_IRQ_ENABLE, 32'hFF);
      check_irq(1'b0, "no events before the control reset");

      count = 0;
      foreach (random_reports[index])
        if (random_reports[index].table_select() != 3) begin
          push_report(random_reports[index], random_reports[index].table_select());
          count++;
        end
      push_table_load(3, 3);
      sink.check_gapless = 1'b1;
      wait_until_count(COUNT_WEIGHTS, 300, "weights before the control reset");

      // Read in flight with rready low
      ticket = master.post_read(ADDR_ID, "read cut by a control reset", 1'b1, ID_VALUE, '1,
                                RESP_OKAY, 0, 40, 1'b1);
      ctrl_cycles(6);
      bus.ctrl_rst_n <= 1'b0;
      ctrl_cycles(8);
      bus.ctrl_rst_n <= 1'b1;
      await_read(ticket);
      if (master.read_results[ticket].done)
        fail("read answered across a control reset");
      await_read(master.post_read(ADDR_IRQ_ENABLE, "IRQ_ENABLE read at the release", 1'b1,
                                  32'd0));
      check_irq(1'b0, "after the control reset");

      // Write in flight with bready low
      write_register(ADDR_IRQ_ENABLE, 32'hFF);
      ticket = master.post_write(ADDR_IRQ_ENABLE, 32'h55, "write cut by a control reset",
                                 RESP_OKAY, 4'hF, 0, 0, 40, 1'b1);
      ctrl_cycles(6);
      bus.ctrl_rst_n <= 1'b0;
      ctrl_cycles(6);
      bus.ctrl_rst_n <= 1'b1;
      await_write(ticket);
      if (master.write_results[ticket].done)
        fail("write answered across a control reset");
      check_register(ADDR_IRQ_ENABLE, 32'd0, "after a control reset during a write");

      // Core traffic unchanged
      wait_drain();
      sink.check_gapless = 1'b0;
      settle();
      check_counters(count, 0, 32'hFFFF_FFFF, 1, 0, "after the control resets");
      check_register(ADDR_EVENTS, 32'h21, "after the control resets", 32'h7F);
      check_register(ADDR_STATUS, 32'h0F, "after the control resets");
    endtask

    // =========================================================================
    // Run: reset_min
    // =========================================================================

    task core_reset_pulse(input int length);
      bus.core_rst_n <= 1'b0;
      core_cycles(length);
      bus.core_rst_n <= 1'b1;
    endtask

    task ctrl_reset_pulse(input int length);
      bus.ctrl_rst_n <= 1'b0;
      ctrl_cycles(length);
      bus.ctrl_rst_n <= 1'b1;
    endtask

    // Reports after each reset, so the next traffic must come out right
    task after_reset(input bit core_reset, input bit ctrl_reset, input report_case report,
                     inout int unsigned reports, inout int unsigned loads,
                     input string where);
      core_cycles(8);
      wait_drain();
      settle();
      if (ctrl_reset)
        check_register(ADDR_IRQ_ENABLE, 32'd0, where);
      else
        check_register(ADDR_IRQ_ENABLE, 32'h21, where);
      if (core_reset) begin
        reports = 0;
        loads   = 0;
        check_register(ADDR_STATUS, 32'd0, where);
        check_register(ADDR_EVENTS, 32'd0, where);
        check_counters(0, 0, 0, 0, 0, where);
        push_table_load(report.table_select(), report.table_select());
        loads++;
      end
      push_report(report, report.table_select());
      reports++;
      wait_drain();
      settle();
      check_counters(reports, 0, 32'hFFFF_FFFF, loads, 0, where);
      check_register(ADDR_STATUS, 32'(1) << report.table_select(), where);
      write_register(ADDR_IRQ_ENABLE, 32'h21);
    endtask

    task test_reset_min();
      report_case  report;
      int unsigned reports;
      int unsigned loads;
      logic [31:0] value;
      int unsigned ticket;

      take_random_reports();
      report = smallest_report(-1);
      push_table_load(report.table_select(), report.table_select());
      wait_drain();
      reports = 0;
      loads   = 1;
      write_register(ADDR_IRQ_ENABLE, 32'h21);

      // Core reset alone at both phases of core_clk
      for (int phase = 0; phase < 2; phase++) begin
        core_phase(phase);
        core_reset_pulse(4);
        after_reset(1, 0, report, reports, loads, $sformatf("core reset at phase %0d", phase));
      end

      // Core reset in each cycle of an EVENTS clear and a COUNT_CLEAR
      for (int offset = 0; offset < 8; offset++) begin
        core_phase(0);
        ticket = master.post_write(offset < 6 ? ADDR_EVENTS : ADDR_COUNT_CLEAR, 32'hFF,
                                   "clear beside a core reset");
        core_cycles(offset % 6);
        core_reset_pulse(4);
        await_write(ticket);
        after_reset(1, 0, report, reports, loads,
                    $sformatf("core reset %0d cycles into a clear", offset));
      end

      // Control reset alone, idle and in each cycle of a read and a write
      ctrl_cycles(1);
      ctrl_reset_pulse(4);
      after_reset(0, 1, report, reports, loads, "control reset");
      for (int offset = 0; offset < 8; offset++) begin
        if (offset < 4)
          ticket = master.post_read(ADDR_ID, "ID read beside a control reset", 1'b1, ID_VALUE,
                                    '1, RESP_OKAY, 0, 0, 1'b1);
        else
          ticket = master.post_write(ADDR_IRQ_ENABLE, 32'h0F, "write beside a control reset",
                                     RESP_OKAY, 4'hF, 0, 0, 0, 1'b1);
        ctrl_cycles(offset % 4 + 1);
        ctrl_reset_pulse(4);
        if (offset < 4)
          await_read(ticket);
        else
          await_write(ticket);
        after_reset(0, 1, report, reports, loads,
                    $sformatf("control reset %0d cycles into an access", offset));
      end

      // Both together, aligned and with core_clk one cycle later, and beside
      // a read
      for (int offset = 0; offset < 3; offset++) begin
        if (offset == 2) begin
          ticket = master.post_read(ADDR_STATUS, "read beside both resets", 1'b0, '0, '1,
                                    RESP_OKAY, 0, 0, 1'b1);
          ctrl_cycles(1);
        end
        core_phase(0);
        fork
          ctrl_reset_pulse(4);
          begin
            if (offset == 1)
              core_cycles(1);
            core_reset_pulse(4);
          end
        join
        after_reset(1, 1, report, reports, loads, $sformatf("both resets, case %0d", offset));
      end

      short_core_pulses();
    endtask

    // One-layer report of four bases over several units, so that its
    // weights follow the DFT phase of every basis from unit to unit
    function report_case phase_report();
      report_case  best;
      logic [63:0] header;
      best = null;
      foreach (random_reports[index]) begin
        header = random_reports[index].beats[0].data;
        if (header_layers(header) == 1 && header[49:48] == 2'd3 && header_n3(header) > 1)
          if (best == null || random_reports[index].weights.size() < best.weights.size())
            best = random_reports[index];
      end
      return best;
    endfunction

    // A one-cycle core pulse at each cycle of the first set period after
    // the last beat of a report, then at every OUTPUT_STRIDE cycles until
    // its last weight has left. A pulse that is seen acts as a core reset,
    // so the cut report is abandoned and sent again after a reload. A pulse
    // that is not seen changes nothing, so the report finishes on a valid
    // table. Either way the engine must then be idle and give the whole
    // report again.
    task short_core_pulses();
      report_case  report;
      int          table_select;
      int          window;
      int          offset;
      int unsigned pulses;
      int unsigned seen;
      int unsigned reports;
      int unsigned loads;
      longint      pulse_cycle;
      logic [31:0] status;
      string       where;

      report = phase_report();
      if (report == null) begin
        fail("random.vec has no one-layer report of four bases over several units");
        return;
      end
      table_select = report.table_select();

      // Clean pass
      clear_all();
      push_table_load(table_select, table_select);
      wait_drain();
      push_report(report, table_select);
      wait_drain();
      reports = 1;
      loads   = 1;

      // Window from the last report beat to the last weight
      window = int'(sink.last_cycle - report_stream.last_cycle);
      note($sformatf("last weight of the pulse report %0d cycles after its last beat", window));

      pulses = 0;
      seen   = 0;
      offset = 0;
      while (offset <= window) begin
        // Pulse
        where = $sformatf("one-cycle core pulse %0d cycles after the last report beat", offset);
        push_report(report, table_select);
        while (!report_stream.idle())
          @(posedge bus.core_clk);
        core_cycles(offset);
        pulse_cycle = core_cycle;
        core_reset_pulse(1);
        core_cycles(8);
        read_register(ADDR_STATUS, status);

        if (!status[table_select]) begin
          // Pulse seen
          seen++;
          sink.flush();
          settle();
          check_register(ADDR_STATUS, 32'd0, where);
          check_register(ADDR_EVENTS, 32'd0, where);
          check_counters(0, 0, 0, 0, 0, where);
          // Edge E1 of a seen pulse is the third edge after it is driven,
          // and no weight may be taken after that edge.
          if (sink.last_cycle > pulse_cycle + 3)
            fail($sformatf("%s: weight %0d taken %0d cycles after the pulse", where,
                           sink.received - 1, sink.last_cycle - pulse_cycle));
          push_table_load(table_select, table_select);
          reports = 0;
          loads   = 1;
        end else begin
          // Pulse not seen
          wait_drain();
          settle();
          reports++;
          check_register(ADDR_STATUS, 32'(1) << table_select, where);
          check_counters(reports, 0, 32'hFFFF_FFFF, loads, 0, where);
        end

        // Whole report again
        push_report(report, table_select);
        reports++;
        wait_drain();
        pulses++;
        offset += offset < SET_CYCLES ? 1 : OUTPUT_STRIDE;
      end

      // Idle after the last pulse
      settle();
      check_register(ADDR_STATUS, 32'(1) << table_select, "after the one-cycle core pulses");
      check_counters(reports, 0, 32'hFFFF_FFFF, loads, 0, "after the one-cycle core pulses");
      note($sformatf("%0d of %0d one-cycle core pulses seen", seen, pulses));
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    task watchdog();
      int unsigned mark;
      int unsigned progress_mark;
      longint      progress_cycle;
      progress_mark  = 0;
      progress_cycle = 0;
      forever begin
        @(posedge bus.core_clk);
        mark = report_stream.accepted + load_stream.accepted + sink.received + master.completed;
        if (mark != progress_mark) begin
          progress_mark  = mark;
          progress_cycle = core_cycle;
        end else if ((!report_stream.idle() || !load_stream.idle() || !sink.idle()) &&
                     core_cycle - progress_cycle > STALL_LIMIT) begin
          $display("BENCH ERROR: watchdog, %0d cycles without a transfer, %0d report beats, %0d load beats and %0d weights waiting",
                   STALL_LIMIT, report_stream.pending.size(), load_stream.pending.size(),
                   sink.expected.size());
          $display("BENCH FAIL");
          $finish;
        end
        if (core_cycle > CYCLE_LIMIT) begin
          $display("BENCH ERROR: watchdog, run longer than %0d cycles", CYCLE_LIMIT);
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    // Reads the settings, starts the agents and applies the first reset
    task start();
      int corrupt_index;
      corrupt_index = -1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("corrupt=%d", corrupt_index));
      sink.corrupt_index         = corrupt_index;
      report_stream.random_state = seed * 3 + 1;
      load_stream.random_state   = seed * 3 + 2;
      sink.random_state          = seed * 3 + 3;
      note($sformatf("run %s, seed %0d", test_name, seed));

      tables = open_vectors("tables");

      // Agents start with both resets low, which are held for eight
      // control cycles
      bus.core_rst_n <= 1'b0;
      bus.ctrl_rst_n <= 1'b0;
      fork
        report_stream.run();
        load_stream.run();
        sink.run();
        watchdog();
      join_none
      master.run();
      ctrl_cycles(8);
      bus.core_rst_n <= 1'b1;
      bus.ctrl_rst_n <= 1'b1;
      ctrl_cycles(4);
      sink.armed   = 1'b1;
      master.armed = 1'b1;
    endtask

    task main();
      start();
      case (test_name)
        "workload":   test_workload();
        "random":     test_random();
        "directed":   test_file("directed");
        "malformed":  test_file("malformed");
        "loads":      test_loads();
        "stall":      test_stall();
        "regs":       test_regs();
        "phases":     test_phases();
        "reset_core": test_reset_core();
        "reset_ctrl": test_reset_ctrl();
        "reset_min":  test_reset_min();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase

      finish();
    endtask

    task finish();
      wait_drain();
      if (!sink.idle())
        fail($sformatf("%0d expected weights never came", sink.expected.size()));
      note($sformatf("%0d report beats, %0d load beats, %0d weights, %0d cycles",
                     report_stream.accepted, load_stream.accepted, sink.received, core_cycle));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL after %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage
