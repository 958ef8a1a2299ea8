// =============================================================================
// bench_pkg.sv  Vector records, file reader and bench services
// =============================================================================

package bench_pkg;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_STATUS           = 12'h004;
  localparam logic [11:0] ADDR_EVENTS           = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h00C;
  localparam logic [11:0] ADDR_REPORT_COUNT     = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT       = 12'h014;
  localparam logic [11:0] ADDR_FLOOR_COUNT      = 12'h018;
  localparam logic [11:0] ADDR_LOAD_COUNT       = 12'h01C;
  localparam logic [11:0] ADDR_LOAD_ERROR_COUNT = 12'h020;
  localparam logic [11:0] ADDR_COUNT_CLEAR      = 12'h024;
  localparam logic [11:0] ADDR_NONE             = 12'hFFF;

  localparam logic [31:0] ID_VALUE = 32'h5052_4543;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Event bits
  localparam int EVENT_DONE       = 0;
  localparam int EVENT_RANGE      = 1;
  localparam int EVENT_LENGTH     = 2;
  localparam int EVENT_TABLE      = 3;
  localparam int EVENT_FRAMING    = 4;
  localparam int EVENT_LOAD_DONE  = 5;
  localparam int EVENT_LOAD_ERROR = 6;
  localparam int EVENT_FLOOR      = 7;

  function automatic logic [11:0] register_address(input string name);
    case (name)
      "ID":               return ADDR_ID;
      "STATUS":           return ADDR_STATUS;
      "EVENTS":           return ADDR_EVENTS;
      "IRQ_ENABLE":       return ADDR_IRQ_ENABLE;
      "REPORT_COUNT":     return ADDR_REPORT_COUNT;
      "DROP_COUNT":       return ADDR_DROP_COUNT;
      "FLOOR_COUNT":      return ADDR_FLOOR_COUNT;
      "LOAD_COUNT":       return ADDR_LOAD_COUNT;
      "LOAD_ERROR_COUNT": return ADDR_LOAD_ERROR_COUNT;
      "COUNT_CLEAR":      return ADDR_COUNT_CLEAR;
      default:            return ADDR_NONE;
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID:               return "ID";
      ADDR_STATUS:           return "STATUS";
      ADDR_EVENTS:           return "EVENTS";
      ADDR_IRQ_ENABLE:       return "IRQ_ENABLE";
      ADDR_REPORT_COUNT:     return "REPORT_COUNT";
      ADDR_DROP_COUNT:       return "DROP_COUNT";
      ADDR_FLOOR_COUNT:      return "FLOOR_COUNT";
      ADDR_LOAD_COUNT:       return "LOAD_COUNT";
      ADDR_LOAD_ERROR_COUNT: return "LOAD_ERROR_COUNT";
      ADDR_COUNT_CLEAR:      return "COUNT_CLEAR";
      default:               return $sformatf("0x%03h", address);
    endcase
  endfunction

  // Output ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SCRIPT = 2;

  // ===========================================================================
  // Records
  // ===========================================================================

  typedef struct packed {
    logic [7:0]  kind;
    logic [7:0]  user;
    logic        last;
    logic [63:0] data;
    logic [11:0] address;
    int unsigned origin;
  } record_t;

  // Every record keeps the index of a "file:line case" label for messages
  string origins[$];

  function automatic string origin_text(input int unsigned origin);
    if (origin < origins.size())
      return origins[origin];
    return "bench";
  endfunction

  function automatic int unsigned add_origin(input string text);
    origins.push_back(text);
    return origins.size() - 1;
  endfunction

  function automatic record_t make_beat(input logic [7:0] kind, input logic user,
                                        input logic last, input logic [63:0] data,
                                        input int unsigned origin);
    record_t beat;
    beat        = '0;
    beat.kind   = kind;
    beat.user   = {7'd0, user};
    beat.last   = last;
    beat.data   = data;
    beat.origin = origin;
    return beat;
  endfunction

  function automatic record_t make_weight(input logic [7:0] user, input logic last,
                                          input logic [31:0] data,
                                          input int unsigned origin);
    record_t weight;
    weight        = '0;
    weight.kind   = "W";
    weight.user   = user;
    weight.last   = last;
    weight.data   = {32'd0, data};
    weight.origin = origin;
    return weight;
  endfunction

  // ===========================================================================
  // Failures and time
  // ===========================================================================

  // Rising edges of core_clk so far, advanced by the top after each edge
  longint core_cycle = 0;

  int unsigned errors     = 0;
  int unsigned max_errors = 10;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH ERROR in cycle %0d: %s", core_cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("bench: %s", text);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Xorshift32 keeps every run repeatable from its seed, whatever the
  // simulator does with its own generator.
  function automatic int unsigned next_random(ref int unsigned state);
    if (state == 0)
      state = 32'h1234_5678;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_below(ref int unsigned state,
                                               input int unsigned limit);
    int unsigned value;
    value = next_random(state);
    if (limit == 0)
      return 0;
    return value % limit;
  endfunction

  // ===========================================================================
  // Report and load helpers
  // ===========================================================================

  function automatic logic [63:0] report_header(input int table_select, input int layers,
                                                input int n3, input logic [31:0] bitmap,
                                                input logic [7:0] bases_m1);
    logic [63:0] beat;
    beat        = '0;
    beat[1:0]   = 2'(table_select);
    beat[3:2]   = 2'(layers - 1);
    beat[9:4]   = 6'(n3);
    beat[47:16] = bitmap;
    beat[55:48] = bases_m1;
    return beat;
  endfunction

  function automatic int header_layers(input logic [63:0] beat);
    return int'(beat[3:2]) + 1;
  endfunction

  function automatic int header_n3(input logic [63:0] beat);
    return int'(beat[9:4]);
  endfunction

  function automatic int header_table(input logic [63:0] beat);
    return int'(beat[1:0]);
  endfunction

  function automatic logic [63:0] retarget(input logic [63:0] beat, input int table_select);
    logic [63:0] result;
    result      = beat;
    result[1:0] = 2'(table_select);
    return result;
  endfunction

  // ===========================================================================
  // Vector files
  // ===========================================================================

  // One report of a vector file with its own beats and expected weights
  class report_case;
    record_t beats[$];
    record_t weights[$];

    function int table_select();
      return header_table(beats[0].data);
    endfunction

    function int expected_weights();
      return 64 * header_layers(beats[0].data) * header_n3(beats[0].data);
    endfunction
  endclass

  class vector_file;
    string   path;
    record_t records[$];
    int      weight_lines;
    int      report_lines;
    int      load_lines;

    function new(input string file_path);
      path         = file_path;
      weight_lines = 0;
      report_lines = 0;
      load_lines   = 0;
    endfunction

    // Returns 0 and records a failure where the file is missing or a line
    // cannot be parsed, because an unread vector must never pass.
    function bit read();
      int          fd;
      int          line_number;
      int          fields;
      string       line;
      string       tag;
      string       name;
      string       case_name;
      logic [63:0] user;
      logic [63:0] last;
      logic [63:0] data;
      record_t     record;
      int unsigned origin;

      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return 0;
      end

      line_number = 0;
      case_name   = "";
      origin      = add_origin($sformatf("%s", path));
      while ($fgets(line, fd) != 0) begin
        line_number++;
        line = trim(line);
        if (line.len() == 0 || line[0] == "#")
          continue;

        tag    = "";
        fields = $sscanf(line, "%s", tag);
        record = '0;
        if (tag == "C") begin
          case_name = line.substr(2, line.len() - 1);
          origin    = add_origin($sformatf("%s:%0d %s", path, line_number, case_name));
          continue;
        end

        record.origin = origin;
        if (tag == "L" || tag == "R") begin
          fields = $sscanf(line, "%s %h %h %h", tag, user, last, data);
          if (fields != 4 || user > 1 || last > 1) begin
            unparsed(line_number, line, fd);
            return 0;
          end
          record.kind = tag[0];
          record.user = user[7:0];
          record.last = last[0];
          record.data = data;
          if (tag == "L")
            load_lines++;
          else
            report_lines++;
        end else if (tag == "W") begin
          fields = $sscanf(line, "%s %h %h %h", tag, user, last, data);
          if (fields != 4 || user > 255 || last > 1 || data > 64'hFFFF_FFFF) begin
            unparsed(line_number, line, fd);
            return 0;
          end
          record.kind = "W";
          record.user = user[7:0];
          record.last = last[0];
          record.data = data;
          weight_lines++;
        end else if (tag == "E" || tag == "X") begin
          fields = $sscanf(line, "%s %s %h", tag, name, data);
          if (fields != 3 || register_address(name) == ADDR_NONE || data > 64'hFFFF_FFFF) begin
            unparsed(line_number, line, fd);
            return 0;
          end
          record.kind    = tag[0];
          record.address = register_address(name);
          record.data    = data;
        end else if (tag == "B" && line.len() == 1) begin
          record.kind = "B";
        end else begin
          unparsed(line_number, line, fd);
          return 0;
        end

        // Each register access is labelled with its own line
        if (record.kind == "E" || record.kind == "X")
          record.origin = add_origin($sformatf("%s:%0d %s", path, line_number, case_name));
        records.push_back(record);
      end
      $fclose(fd);

      if (records.size() == 0) begin
        fail($sformatf("%s holds no records", path));
        return 0;
      end
      note($sformatf("read %s: %0d report beats, %0d load beats, %0d weights",
                     path, report_lines, load_lines, weight_lines));
      return 1;
    endfunction

    function void unparsed(input int line_number, input string line, input int fd);
      fail($sformatf("%s:%0d cannot be parsed: '%s'", path, line_number, line));
      $fclose(fd);
    endfunction

    // Splits the reports of the file, each with the weights that follow it.
    // Returns 0 where a report's weight count disagrees with its header.
    function bit split_reports(ref report_case reports[$]);
      report_case current;
      current = null;
      foreach (records[index]) begin
        if (records[index].kind == "R") begin
          if (records[index].user[0]) begin
            current = new();
            reports.push_back(current);
          end
          if (current == null) begin
            fail($sformatf("%s: report beat before any header", path));
            return 0;
          end
          current.beats.push_back(records[index]);
        end else if (records[index].kind == "W") begin
          if (current == null) begin
            fail($sformatf("%s: weight before any report", path));
            return 0;
          end
          current.weights.push_back(records[index]);
        end
      end
      foreach (reports[index]) begin
        if (reports[index].weights.size() != reports[index].expected_weights()) begin
          fail($sformatf("%s: report %0d has %0d weights for a header of %0d",
                         path, index, reports[index].weights.size(),
                         reports[index].expected_weights()));
          return 0;
        end
      end
      return 1;
    endfunction

    // Load beats of one table from a file of loads, in file order
    function bit table_load(input int table_select, ref record_t beats[$]);
      bit taking;
      taking = 0;
      foreach (records[index]) begin
        if (records[index].kind != "L")
          continue;
        if (records[index].user[0])
          taking = (header_table(records[index].data) == table_select);
        if (taking)
          beats.push_back(records[index]);
      end
      if (beats.size() != 513) begin
        fail($sformatf("%s: load of table %0d has %0d beats", path, table_select,
                       beats.size()));
        return 0;
      end
      return 1;
    endfunction
  endclass

  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last  = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

endpackage
