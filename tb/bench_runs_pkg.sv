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
    // Run: holds
    // =========================================================================

    // The one-set report whose first port a load writes earliest
    function report_case one_set_report();
      report_case best;
      best = null;
      foreach (random_reports[index])
        if (random_reports[index].weights.size() == 64)
          if (best == null || first_port(random_reports[index]) < first_port(best))
            best = random_reports[index];
      return best;
    endfunction

    function int first_port(input report_case report);
      logic [31:0] bitmap;
      bitmap = report.beats[0].data[47:16];
      for (int port = 0; port < 32; port++)
        if (bitmap[port])
          return port;
      return 32;
    endfunction

    // Twenty one-set reports on one table fill every stage behind the parser,
    // so that the most reports hold the table when its load arrives. Each of
    // them must read the old rows.
    task test_holds();
      localparam int HOLD_TABLE = 2;
      localparam int REPORTS    = 20;

      report_case  report;
      int          source;
      int          fresh;
      int unsigned mark;

      if (random_reports.size() == 0)
        take_random_reports();
      report = one_set_report();
      if (report == null) begin
        fail("random.vec has no one-set report");
        return;
      end
      source = report.table_select();
      fresh  = (source + 1) % 4;
      wait_drain();
      push_table_load(HOLD_TABLE, source);
      wait_drain();

      for (int index = 0; index < REPORTS; index++)
        push_report(report, HOLD_TABLE);
      while (!report_stream.idle())
        @(posedge bus.core_clk);
      mark = load_stream.lasts;
      push_table_load(HOLD_TABLE, fresh);
      wait_drain();
      if (load_stream.lasts != mark + 1)
        fail("load after the held reports did not end");

      // The load has written the new rows
      push_report(smallest_report(fresh), HOLD_TABLE);
      wait_drain();
    endtask

    // =========================================================================
    // Run: load_wait
    // =========================================================================

    function void push_report_beats(input report_case report, input int table_select,
                                    input int first, input int count);
      record_t beat;
      for (int index = first; index < first + count; index++) begin
        beat = report.beats[index];
        if (index == 0)
          beat.data = retarget(beat.data, table_select);
        report_stream.push(beat);
      end
    endfunction

    // A report holds its table from beat 3 while its coefficient beats are
    // held back. A load of that table must take its header and no beat after
    // it until the report has issued its last bank read. Behind a load that
    // runs beside the reads of a long report, the header can wait in the skid
    // buffer behind that load's last beats.
    task wait_case(input bit behind_load);
      localparam int WAIT_TABLE   = 1;
      localparam int READ_LATENCY = 9;

      report_case  report;
      report_case  big;
      int          source;
      int          fresh;
      int unsigned start;
      int unsigned headers;
      longint      data_cycle;
      longint      last_weight;

      report = smallest_report(-1);
      big    = largest_report(-1);
      source = report.table_select();
      fresh  = (source + 1) % 4;
      wait_drain();
      push_table_load(WAIT_TABLE, source);
      if (behind_load)
        push_table_load(3, big.table_select());
      wait_drain();

      if (behind_load)
        push_report(big, 3);
      start = report_stream.accepted;
      push_report_beats(report, WAIT_TABLE, 0, 4);
      while (report_stream.accepted < start + 4)
        @(posedge bus.core_clk);
      core_cycles(40);

      headers = load_stream.headers;
      start   = load_stream.accepted;
      if (behind_load) begin
        wait_until_count(COUNT_WEIGHTS, sink.received + 1, "the first weight of the long report");
        push_table_load(2, fresh);
        start += 513;
      end
      push_table_load(WAIT_TABLE, fresh);
      wait_until_count(COUNT_LOAD_HEADERS, headers + (behind_load ? 2 : 1),
                       "the header of the waiting load");
      core_cycles(200);
      if (load_stream.accepted != start + 1)
        fail($sformatf("load of held table %0d took %0d beats after its header",
                       WAIT_TABLE, load_stream.accepted - start - 1));

      // Coefficient beats let the report finish, and only then may the load
      // take its data
      push_report_beats(report, WAIT_TABLE, 4, report.beats.size() - 4);
      foreach (report.weights[index])
        expect_weight(report.weights[index]);
      while (load_stream.accepted < start + 2)
        @(posedge bus.core_clk);
      data_cycle = core_cycle;
      wait_drain();
      last_weight = sink.tlast_cycles[sink.tlast_cycles.size() - 1];
      if (data_cycle + READ_LATENCY < last_weight)
        fail($sformatf("load data beat 0 taken at cycle %0d, before the last bank read of a report whose last weight left at %0d",
                       data_cycle, last_weight));

      push_report(smallest_report(fresh), WAIT_TABLE);
      wait_drain();
    endtask

    task test_load_wait();
      if (random_reports.size() == 0)
        take_random_reports();
      wait_case(1'b0);
      wait_case(1'b1);
    endtask

    // =========================================================================
    // Run: load_order
    // =========================================================================

    // A valid table of zero rows, on which every report gives zero weights
    function void push_zero_load(input int target);
      int unsigned origin;
      origin = add_origin($sformatf("zero load of table %0d", target));
      load_stream.push(make_beat("L", 1'b1, 1'b0, 64'(target), origin));
      for (int index = 0; index < 512; index++)
        load_stream.push(make_beat("L", 1'b0, index == 511, 64'd0, origin));
    endfunction

    // A load of table 0 waits for a long report on table 0 and is cut short,
    // as a header with tlast (cut_beats < 0) or by the header of the next
    // load after cut_beats data beats. The next load is of the target table,
    // and a report on the target follows 100 cycles later. The report reads
    // the new rows when the load's header was taken before the report's beat
    // 0, and the old ones (zero rows, or a TABLE drop) when the header was
    // not taken by its beat 6, which the parser takes only after its request.
    task order_case(input int target, input bit zero_before, input int cut_beats);
      report_case  big;
      report_case  report;
      report_case  third;
      string       where;
      int unsigned origin;
      int unsigned headers;
      int unsigned beats;
      int          cycles;
      longint      first_edge;
      longint      header_edge;
      bit          load_first;
      record_t     weight;

      big    = largest_report(-1);
      report = smallest_report(-1);
      third  = smallest_report((report.table_select() + 1) % 4);
      where  = $sformatf("order on table %0d, %s before, cut after %0d beats", target,
                         zero_before ? "zero rows" : "invalid", cut_beats);

      wait_drain();
      push_table_load(0, big.table_select());
      if (zero_before)
        push_zero_load(target);
      else
        push_pattern_load(target, 100);
      push_table_load(3, third.table_select());
      wait_drain();
      settle();
      write_register(ADDR_EVENTS, 32'hFF);

      push_report(big, 0);
      while (!report_stream.idle())
        @(posedge bus.core_clk);
      core_cycles(50);

      origin = add_origin($sformatf("cut load of table 0, %s", where));
      load_stream.push(make_beat("L", 1'b1, cut_beats < 0, 64'd0, origin));
      for (int index = 0; index < cut_beats; index++)
        load_stream.push(make_beat("L", 1'b0, 1'b0, 64'(index), origin));
      push_table_load(target, report.table_select());

      // Handshakes are sampled at each edge from here on, as the sources
      // see them. The report follows the first load's header by 100 cycles.
      headers     = 0;
      beats       = 0;
      cycles      = 0;
      first_edge  = -1;
      header_edge = -1;
      while (beats < 7 && cycles < STALL_LIMIT) begin
        @(posedge bus.core_clk);
        if (bus.s_axis_tbl_tvalid === 1'b1 && bus.s_axis_tbl_tready === 1'b1 &&
            bus.s_axis_tbl_tuser === 1'b1) begin
          headers++;
          if (headers == 2)
            header_edge = core_cycle;
        end
        if (bus.s_axis_rpt_tvalid === 1'b1 && bus.s_axis_rpt_tready === 1'b1) begin
          if (beats == 0)
            first_edge = core_cycle;
          beats++;
        end
        cycles++;
        if (cycles == 100)
          push_report_beats(report, target, 0, report.beats.size());
      end
      if (beats < 7) begin
        fail($sformatf("%s: report beat 6 not taken", where));
        return;
      end
      if (header_edge >= 0 && header_edge <= first_edge) begin
        load_first = 1'b1;
      end else if (header_edge < 0) begin
        load_first = 1'b0;
      end else begin
        fail($sformatf("%s: load header at cycle %0d, after report beat 0 at %0d and before beat 6",
                       where, header_edge, first_edge));
        return;
      end
      note($sformatf("%s: the %s comes first", where, load_first ? "load" : "report"));

      if (load_first) begin
        foreach (report.weights[index])
          expect_weight(report.weights[index]);
      end else if (zero_before) begin
        foreach (report.weights[index]) begin
          weight      = report.weights[index];
          weight.data = '0;
          expect_weight(weight);
        end
      end
      push_report(third, 3);
      wait_drain();
      settle();
      check_register(ADDR_EVENTS, load_first || zero_before ? 32'h0 : 32'(1) << EVENT_TABLE,
                     where, 32'(1) << EVENT_TABLE);

      // The load has written the new rows
      push_report(report, target);
      wait_drain();
    endtask

    // From an idle engine, a load of the report's table is taken offset
    // cycles after the report's beat 3, bringing zero rows or the model's.
    // A header taken up to four cycles later is still buffered or waiting
    // when the report requests the table, so the report must read the new
    // rows. From five cycles on the report must read the old ones.
    task offset_case(input report_case report, input int target, input int offset,
                     input bit zero_rows);
      localparam int HEADER_LEAD = 3;

      string   where;
      int      beats;
      int      cycles;
      int      beat_edge;
      int      header_edge;
      bit      load_first;
      record_t weight;

      where      = $sformatf("load of table %0d %0d cycles after report beat 3", target, offset);
      load_first = offset <= 4;
      wait_drain();
      core_cycles(16);

      // Beats are queued at falling edges to avoid racing the sources, so
      // the report's beat 3 is taken at edge 4 and the load header at edge
      // offset + 4.
      beats       = 0;
      beat_edge   = -1;
      header_edge = -1;
      for (cycles = 0; cycles < STALL_LIMIT && (beat_edge < 0 || header_edge < 0); cycles++) begin
        @(negedge bus.core_clk);
        if (cycles == 0) begin
          push_report(report, target, 1'b0);
          foreach (report.weights[index]) begin
            weight = report.weights[index];
            if (load_first == zero_rows)
              weight.data = '0;
            expect_weight(weight);
          end
        end
        if (cycles == offset + HEADER_LEAD) begin
          if (zero_rows)
            push_zero_load(target);
          else
            push_table_load(target, report.table_select());
        end
        @(posedge bus.core_clk);
        if (bus.s_axis_tbl_tvalid === 1'b1 && bus.s_axis_tbl_tready === 1'b1 &&
            bus.s_axis_tbl_tuser === 1'b1)
          header_edge = cycles;
        if (bus.s_axis_rpt_tvalid === 1'b1 && bus.s_axis_rpt_tready === 1'b1) begin
          if (beats == 3)
            beat_edge = cycles;
          beats++;
        end
      end
      if (beat_edge < 0 || header_edge < 0)
        fail($sformatf("%s: report beat 3 or load header not taken", where));
      else if (header_edge - beat_edge != offset)
        fail($sformatf("%s: header taken %0d cycles after beat 3", where,
                       header_edge - beat_edge));
      note($sformatf("%s: the report must read the %s rows", where, load_first ? "new" : "old"));
      wait_drain();
    endtask

    task test_load_order();
      localparam int OFFSET_TABLE = 2;

      report_case report;

      if (random_reports.size() == 0)
        take_random_reports();
      order_case(2, 1'b1, -1);
      order_case(1, 1'b0, 0);
      order_case(1, 1'b0, 1);

      // Load header at each offset from beat 3, the table alternating
      // between model rows and zero rows
      report = smallest_report(-1);
      wait_drain();
      push_table_load(OFFSET_TABLE, report.table_select());
      for (int offset = 0; offset <= 6; offset++)
        offset_case(report, OFFSET_TABLE, offset, offset % 2 == 0);
    endtask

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
    // Run: floor_rate
    // =========================================================================

    localparam int WORKLOAD_WEIGHTS = 4 * 38 * 64;

    // The report of random.vec with the given number of ports that has a
    // layer of the most bases up to the given number, and that layer
    function report_case floor_source(input int ports, input int bases, output int layer);
      report_case  best;
      logic [63:0] header;
      int          best_bases;
      int          layer_bases;
      best       = null;
      best_bases = 0;
      layer      = 0;
      foreach (random_reports[index]) begin
        header = random_reports[index].beats[0].data;
        if ($countones(header[47:16]) != ports)
          continue;
        for (int source_layer = 0; source_layer < header_layers(header); source_layer++) begin
          layer_bases = int'(header[48 + 2 * source_layer +: 2]) + 1;
          if (layer_bases <= bases && layer_bases > best_bases) begin
            best       = random_reports[index];
            best_bases = layer_bases;
            layer      = source_layer;
          end
        end
      end
      return best;
    endfunction

    // Two layers of one unit, both with the given number of bases. Layer 0
    // has zero coefficients only, so its set lies below the power floor and
    // gives zero weights. Layer 1 is the given layer of the source, with
    // zero coefficients in the bases that the source does not use. Unit 0
    // has DFT phase 0, so its weights depend neither on N3 nor on the basis
    // indices, and the source's weights of unit 0 still apply.
    function report_case floor_pair(input report_case source, input int layer,
                                    input int bases);
      report_case  report;
      logic [63:0] header;
      logic [63:0] beat;
      int          source_bases;
      int unsigned origin;
      record_t     weight;

      header       = source.beats[0].data;
      source_bases = int'(header[48 + 2 * layer +: 2]) + 1;
      origin       = add_origin($sformatf("%s, layer %0d behind a zero layer, %0d bases",
                                          origin_text(source.beats[0].origin), layer, bases));
      report       = new();

      // Header of N3 1 with every basis index 0
      report.beats.push_back(make_beat("R", 1'b1, 1'b0,
                                       report_header(header_table(header), 2, 1, header[47:16],
                                                     {4'd0, 2'(bases - 1), 2'(bases - 1)}),
                                       origin));
      report.beats.push_back(make_beat("R", 1'b0, 1'b0, 64'd0, origin));
      report.beats.push_back(make_beat("R", 1'b0, 1'b0, 64'd0, origin));
      report.beats.push_back(make_beat("R", 1'b0, 1'b0,
                                       {48'd0, source.beats[3].data[8 * layer +: 8], 8'h11},
                                       origin));

      // Coefficients
      for (int row = 0; row < 4; row++)
        report.beats.push_back(make_beat("R", 1'b0, 1'b0, 64'd0, origin));
      for (int row = 0; row < 4; row++) begin
        beat = source.beats[4 + 4 * layer + row].data;
        for (int entry = 0; entry < 8; entry++)
          if (entry % 4 >= source_bases)
            beat[8 * entry +: 8] = 8'h00;
        report.beats.push_back(make_beat("R", 1'b0, row == 3, beat, origin));
      end

      // Weights
      for (int antenna = 0; antenna < 64; antenna++)
        report.weights.push_back(make_weight(8'h00, 1'b0, 32'd0, origin));
      for (int antenna = 0; antenna < 64; antenna++) begin
        weight        = source.weights[64 * layer + antenna];
        weight.user   = 8'h01;
        weight.last   = antenna == 63;
        weight.origin = origin;
        report.weights.push_back(weight);
      end
      return report;
    endfunction

    // The source with zero coefficients in layer 0, whose sets then give
    // zero weights while the other layers keep theirs
    function report_case zero_first_layer(input report_case source);
      report_case  report;
      record_t     record;
      int unsigned origin;
      origin = add_origin($sformatf("%s with a zero layer 0",
                                    origin_text(source.beats[0].origin)));
      report = new();
      foreach (source.beats[index]) begin
        record        = source.beats[index];
        record.origin = origin;
        if (index >= 4 && index < 8)
          record.data = 64'd0;
        report.beats.push_back(record);
      end
      foreach (source.weights[index]) begin
        record        = source.weights[index];
        record.origin = origin;
        if (record.user[1:0] == 2'd0)
          record.data = 64'd0;
        report.weights.push_back(record);
      end
      return report;
    endfunction

    // A report on table 0 from an idle engine with tready high, which must
    // give one weight in every cycle from its first weight to its last
    task check_report_rate(input report_case report, input string what);
      int     mark;
      longint cycles;
      wait_drain();
      settle();
      mark = sink.report_starts.size();
      push_report(report, 0);
      wait_drain();
      if (sink.report_starts.size() != mark + 1) begin
        fail($sformatf("%s: %0d reports started, expected one", what,
                       sink.report_starts.size() - mark));
        return;
      end
      cycles = sink.last_cycle - sink.report_starts[mark] + 1;
      note($sformatf("%s: %0d weights in %0d cycles", what, report.weights.size(), cycles));
      if (cycles != report.weights.size())
        fail($sformatf("%s: %0d weights in %0d cycles from the first to the last, tready high",
                       what, report.weights.size(), cycles));
    endtask

    task test_floor_rate();
      vector_file workload;
      report_case reports[$];
      report_case source;
      report_case zero_layer;
      int         layer;
      int         ports[2];

      // Two layers of one unit
      take_random_reports();
      ports = '{1, 8};
      foreach (ports[index])
        for (int bases = 3; bases <= 4; bases++) begin
          source = floor_source(ports[index], bases, layer);
          if (source == null) begin
            fail($sformatf("random.vec has no report of %0d ports", ports[index]));
            continue;
          end
          push_table_load(0, source.table_select());
          check_report_rate(floor_pair(source, layer, bases),
                            $sformatf("%0d port%s, %0d bases, zero layer 0", ports[index],
                                      ports[index] == 1 ? "" : "s", bases));
        end

      // Four layers of 38 units
      workload = open_vectors("workload");
      if (!workload.split_reports(reports) || reports.size() == 0)
        return;
      tables     = workload;
      zero_layer = zero_first_layer(reports[0]);
      if (zero_layer.weights.size() != WORKLOAD_WEIGHTS)
        fail($sformatf("workload report of %0d weights, expected %0d", zero_layer.weights.size(),
                       WORKLOAD_WEIGHTS));
      push_table_load(0, zero_layer.table_select());
      check_report_rate(zero_layer, "workload report, zero layer 0");
    endtask

    // =========================================================================
    // Run: busy
    // =========================================================================

    localparam int BUSY_LEAD    = 20;
    localparam int BUSY_OFFSETS = 12;
    localparam int BUSY_TAIL    = 32;
    localparam int BUSY_FALL    = 2;

    // STATUS is read back to back through one report that starts offset
    // cycles into the reads. A read taken at edge E returns busy as it was
    // just before E. Every read taken after the last beat and no later than
    // the last weight must show busy, and every read taken before the
    // header or more than BUSY_FALL cycles after the last weight must not.
    // The distances of the reads from the last beat are added to seen.
    task busy_pass(input report_case report, input bit zero, input int offset,
                   ref bit seen[longint], output longint window,
                   output int unsigned low, output int unsigned stray,
                   output longint first_low);
      longint edges[$];
      logic   values[$];
      longint taken[$];
      bit     polling;
      longint header_edge;
      longint last_beat;
      longint last_weight;

      wait_drain();
      settle();
      core_phase(0);
      polling = 1'b1;
      fork
        while (polling)
          await_read(master.post_read(ADDR_STATUS, "STATUS through a report"));
        while (polling || taken.size() != 0) begin
          @(posedge bus.ctrl_clk);
          if (bus.s_axil_rvalid === 1'b1 && bus.s_axil_rready === 1'b1 && taken.size() != 0) begin
            edges.push_back(taken.pop_front());
            values.push_back(bus.s_axil_rdata[8]);
          end
          if (bus.s_axil_arvalid === 1'b1 && bus.s_axil_arready === 1'b1)
            taken.push_back(core_cycle);
        end
        begin
          core_cycles(BUSY_LEAD + offset);
          if (zero)
            push_zero_report(0, 1, 1, report.beats[0].data[47:16], 1'b1);
          else
            push_report(report, 0);
          wait_drain();
          core_cycles(BUSY_TAIL);
          polling = 1'b0;
        end
      join

      header_edge = report_stream.header_cycle;
      last_beat   = report_stream.last_cycle;
      last_weight = sink.last_cycle;
      window      = last_weight - last_beat;
      low         = 0;
      stray       = 0;
      first_low   = -1;
      foreach (edges[index]) begin
        if (edges[index] > last_beat && edges[index] <= last_weight) begin
          seen[edges[index] - last_beat] = 1'b1;
          if (values[index] !== 1'b1) begin
            low++;
            if (first_low < 0)
              first_low = edges[index] - last_beat;
          end
        end else if (edges[index] <= header_edge || edges[index] > last_weight + BUSY_FALL) begin
          if (values[index] !== 1'b0)
            stray++;
        end
      end
    endtask

    task test_busy();
      report_case  report;
      logic [63:0] header;
      bit          seen[longint];
      longint      window;
      longint      shortest;
      int unsigned low;
      int unsigned stray;
      longint      first_low;
      int unsigned lows;
      int unsigned strays;
      int unsigned passes;
      longint      earliest;
      string       what;

      take_random_reports();
      report = null;
      foreach (random_reports[index]) begin
        header = random_reports[index].beats[0].data;
        if (report == null && header_layers(header) == 1 && header_n3(header) == 1 &&
            $countones(header[47:16]) == 8)
          report = random_reports[index];
      end
      if (report == null) begin
        fail("random.vec has no report of one layer, one unit and 8 ports");
        return;
      end
      push_table_load(0, report.table_select());

      // Model weights, then zero coefficients below the power floor
      for (int zero = 0; zero < 2; zero++) begin
        what     = zero ? "zero report" : origin_text(report.beats[0].origin);
        lows     = 0;
        strays   = 0;
        passes   = 0;
        earliest = -1;
        shortest = -1;
        seen.delete();
        for (int offset = 0; offset < BUSY_OFFSETS; offset++) begin
          busy_pass(report, zero, offset, seen, window, low, stray, first_low);
          lows   += low;
          strays += stray;
          if (shortest < 0 || window < shortest)
            shortest = window;
          if (low != 0) begin
            passes++;
            if (earliest < 0 || first_low < earliest)
              earliest = first_low;
          end
        end
        note($sformatf("busy, %s: %0d cycles from the last beat to the last weight, %0d of them read",
                       what, shortest, seen.num()));
        for (longint distance = 1; distance <= shortest; distance++)
          if (!seen.exists(distance)) begin
            fail($sformatf("busy, %s: no read %0d cycles after the last beat", what, distance));
            break;
          end
        if (lows != 0)
          fail($sformatf("busy, %s: %0d reads show 0 after the last beat and before the last weight, at %0d of %0d offsets, the first at cycle %0d after the last beat",
                         what, lows, passes, BUSY_OFFSETS, earliest));
        if (strays != 0)
          fail($sformatf("busy, %s: %0d reads of the idle engine show 1", what, strays));
      end
    endtask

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
    // Run: load_behind
    // =========================================================================

    localparam int BEHIND_TABLE   = 2;
    localparam int BEHIND_LEAD    = 100;
    localparam int BEHIND_SHORT   = 350;
    localparam int BEHIND_OFFSETS = 7;
    localparam int TAIL_WEIGHTS   = 16;

    localparam int ENDING_NORMAL  = 0;
    localparam int ENDING_FAIL    = 1;
    localparam int ENDING_CUT     = 2;

    // Load A of a table runs while a report on that table waits for it, and
    // the header of load B of the same table is taken offset cycles after
    // A's last beat. The report requested the table long before that header,
    // so it comes first. Where A ends on its last data beat the report reads
    // A's rows, and B may take no beat after its header until the report has
    // at most TAIL_WEIGHTS weights to go, when it still has bank reads to
    // issue. Where A fails on an early tlast or is cut by B's header, the
    // report is dropped with TABLE. A later report must then read B's zero
    // rows.
    task behind_case(input report_case report, input int ending, input int offset);
      string       where;
      int unsigned origin;
      int          load_beats;
      int          taken;
      int          weights;
      int          cycles;
      int          last_edge;
      int          header_edge;
      int          data_edge;
      bit          report_sent;
      bit          header_sent;
      bit          queue_header;
      bit          reading;
      record_t     weight;

      case (ending)
        ENDING_NORMAL: where = "load ending on beat 512";
        ENDING_FAIL:   where = $sformatf("load failing on beat %0d", BEHIND_SHORT);
        default:       where = $sformatf("load cut after beat %0d", BEHIND_SHORT);
      endcase
      where   = $sformatf("%s of table %0d, next header %0d cycles behind", where,
                          BEHIND_TABLE, offset);
      reading = ending == ENDING_NORMAL;
      wait_drain();
      settle();
      write_register(ADDR_EVENTS, 32'hFF);

      // Load A
      case (ending)
        ENDING_NORMAL: begin
          push_table_load(BEHIND_TABLE, report.table_select());
          load_beats = 513;
        end
        ENDING_FAIL: begin
          push_pattern_load(BEHIND_TABLE, BEHIND_SHORT);
          load_beats = 1 + BEHIND_SHORT;
        end
        default: begin
          origin = add_origin($sformatf("load of table %0d without tlast", BEHIND_TABLE));
          load_stream.push(make_beat("L", 1'b1, 1'b0, 64'(BEHIND_TABLE), origin));
          for (int index = 0; index < BEHIND_SHORT; index++)
            load_stream.push(make_beat("L", 1'b0, 1'b0, 64'(index), origin));
          load_beats = 1 + BEHIND_SHORT;
        end
      endcase

      // Beats are queued at falling edges and handshakes sampled at rising
      // edges. A header queued at the falling edge of cycle N is taken at
      // edge N + 1, so for an offset of 1 it must be queued while A's last
      // beat is still on offer.
      taken       = 0;
      weights     = 0;
      last_edge   = -1;
      header_edge = -1;
      data_edge   = -1;
      report_sent = 1'b0;
      header_sent = 1'b0;
      for (cycles = 0; cycles < STALL_LIMIT && data_edge < 0; cycles++) begin
        @(negedge bus.core_clk);
        if (!report_sent && taken > BEHIND_LEAD) begin
          push_report(report, BEHIND_TABLE, reading);
          report_sent = 1'b1;
        end
        if (offset == 1)
          queue_header = taken == load_beats - 1;
        else
          queue_header = last_edge >= 0 && cycles - last_edge == offset - 1;
        if (queue_header && !header_sent) begin
          push_zero_load(BEHIND_TABLE);
          header_sent = 1'b1;
        end
        @(posedge bus.core_clk);
        if (bus.m_axis_wgt_tvalid === 1'b1 && bus.m_axis_wgt_tready === 1'b1)
          weights++;
        if (bus.s_axis_tbl_tvalid === 1'b1 && bus.s_axis_tbl_tready === 1'b1) begin
          if (taken < load_beats) begin
            taken++;
            if (taken == load_beats)
              last_edge = cycles;
          end else if (header_edge < 0) begin
            header_edge = cycles;
          end else begin
            data_edge = cycles;
          end
        end
      end

      // Offset at the port and the first data beat of B
      if (data_edge < 0) begin
        fail($sformatf("%s: the next load took no data beat", where));
        return;
      end
      if (header_edge - last_edge != offset)
        fail($sformatf("%s: header taken %0d cycles after the last beat", where,
                       header_edge - last_edge));
      note($sformatf("%s: first data beat %0d cycles after the header, %0d report weights out",
                     where, data_edge - header_edge, weights));
      if (reading && weights < report.weights.size() - TAIL_WEIGHTS)
        fail($sformatf("%s: load took a data beat with %0d of the report's %0d weights out",
                       where, weights, report.weights.size()));

      wait_drain();
      settle();
      check_register(ADDR_EVENTS, reading ? 32'h0 : 32'(1) << EVENT_TABLE, where,
                     32'(1) << EVENT_TABLE);

      // The load has written zero rows
      push_report(report, BEHIND_TABLE, 1'b0);
      foreach (report.weights[index]) begin
        weight      = report.weights[index];
        weight.data = '0;
        expect_weight(weight);
      end
      wait_drain();
    endtask

    task test_load_behind();
      report_case report;

      if (random_reports.size() == 0)
        take_random_reports();
      report = smallest_report(-1);
      wait_drain();
      push_table_load(BEHIND_TABLE, (report.table_select() + 1) % 4);
      for (int ending = ENDING_NORMAL; ending <= ENDING_CUT; ending++)
        for (int offset = 1; offset <= BEHIND_OFFSETS; offset++)
          behind_case(report, ending, offset);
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
      int rate;
      corrupt_index = -1;
      rate          = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("corrupt=%d", corrupt_index));
      void'($value$plusargs("rate=%d", rate));
      if (rate < 1)
        fail($sformatf("+rate=%0d, expected at least 1", rate));
      sink.corrupt_index         = corrupt_index;
      sink.gap_limit             = rate < 1 ? 0 : rate - 1;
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

    // A run may name several tests, separated by commas, which then follow
    // each other in one simulation.
    task main();
      int first;
      start();
      first = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ",") begin
          run_test(test_name.substr(first, index - 1));
          first = index + 1;
        end

      finish();
    endtask

    task run_test(input string name);
      case (name)
        "workload":    test_workload();
        "random":      test_random();
        "directed":    test_file("directed");
        "malformed":   test_file("malformed");
        "loads":       test_loads();
        "holds":       test_holds();
        "load_wait":   test_load_wait();
        "load_order":  test_load_order();
        "load_behind": test_load_behind();
        "stall":       test_stall();
        "floor_rate":  test_floor_rate();
        "busy":        test_busy();
        "regs":        test_regs();
        "phases":      test_phases();
        "reset_core":  test_reset_core();
        "reset_ctrl":  test_reset_ctrl();
        "reset_min":   test_reset_min();
        default:       fail($sformatf("unknown test %s", name));
      endcase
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
