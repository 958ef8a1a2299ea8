// =============================================================================
// bench_agents_pkg.sv  Stream sources, weight sink and register master
// =============================================================================

package bench_agents_pkg;

  import bench_pkg::*;

  // ===========================================================================
  // Stream source
  // ===========================================================================

  // Drives s_axis_rpt or s_axis_tbl from a queue of beats, with random
  // valid gaps, and holds every beat until its handshake.
  class stream_source;
    virtual precoder_if bus;
    bit                 table_stream;
    record_t            pending[$];
    int unsigned        gap_percent;
    int unsigned        gap_max;
    int unsigned        random_state;
    int unsigned        gap;
    int unsigned        accepted;
    int unsigned        headers;
    int unsigned        lasts;
    longint             header_cycle;
    longint             last_cycle;

    function new(virtual precoder_if bus, bit table_stream);
      this.bus          = bus;
      this.table_stream = table_stream;
      gap_percent       = 0;
      gap_max           = 1;
      random_state      = 1;
      gap               = 0;
      accepted          = 0;
      headers           = 0;
      lasts             = 0;
      header_cycle      = -1;
      last_cycle        = -1;
    endfunction

    function void push(input record_t beat);
      pending.push_back(beat);
    endfunction

    function bit idle();
      return pending.size() == 0;
    endfunction

    // Keeps the beat on offer and the rest of its report or load, and
    // forgets the beats from the next header on.
    function void keep_until_header();
      int keep;
      keep = 1;
      while (keep < pending.size() && !pending[keep].user[0])
        keep++;
      while (pending.size() > keep)
        void'(pending.pop_back());
    endfunction

    function bit valid();
      return table_stream ? bus.s_axis_tbl_tvalid : bus.s_axis_rpt_tvalid;
    endfunction

    function logic ready();
      return table_stream ? bus.s_axis_tbl_tready : bus.s_axis_rpt_tready;
    endfunction

    function bit user();
      return table_stream ? bus.s_axis_tbl_tuser : bus.s_axis_rpt_tuser;
    endfunction

    function bit last();
      return table_stream ? bus.s_axis_tbl_tlast : bus.s_axis_rpt_tlast;
    endfunction

    task drive(input bit valid_out, input record_t beat);
      if (table_stream) begin
        bus.s_axis_tbl_tvalid <= valid_out;
        if (valid_out) begin
          bus.s_axis_tbl_tdata <= beat.data;
          bus.s_axis_tbl_tuser <= beat.user[0];
          bus.s_axis_tbl_tlast <= beat.last;
        end
      end else begin
        bus.s_axis_rpt_tvalid <= valid_out;
        if (valid_out) begin
          bus.s_axis_rpt_tdata <= beat.data;
          bus.s_axis_rpt_tuser <= beat.user[0];
          bus.s_axis_rpt_tlast <= beat.last;
        end
      end
    endtask

    task run();
      bit      holding;
      record_t none;
      none = '0;
      drive(1'b0, none);
      forever begin
        @(posedge bus.core_clk);
        holding = valid();
        if (valid() && $isunknown(ready()))
          fail($sformatf("%s tready unknown with a beat on offer",
                         table_stream ? "s_axis_tbl" : "s_axis_rpt"));
        if (valid() && ready() === 1'b1) begin
          accepted++;
          if (user()) begin
            headers++;
            header_cycle = core_cycle;
          end
          if (last()) begin
            lasts++;
            last_cycle = core_cycle;
          end
          void'(pending.pop_front());
          holding = 0;
          if (gap_percent != 0 && random_below(random_state, 100) < gap_percent)
            gap = 1 + random_below(random_state, gap_max);
        end
        if (!holding) begin
          if (gap != 0 || pending.size() == 0) begin
            if (gap != 0)
              gap--;
            drive(1'b0, none);
          end else begin
            drive(1'b1, pending[0]);
          end
        end
      end
    endtask
  endclass

  // ===========================================================================
  // Weight sink
  // ===========================================================================

  // Drives m_axis_wgt_tready, checks every transfer against the expected
  // weights in order and records when each report starts and ends.
  class weight_sink;
    virtual precoder_if bus;
    int                 mode;
    bit                 script_ready;
    int unsigned        random_state;
    int unsigned        stall_percent;
    int unsigned        stall_max;
    int unsigned        stall_left;
    bit                 armed;
    bit                 check_gapless;
    int unsigned        gap_limit;
    int unsigned        gap_length;
    int                 corrupt_index;
    record_t            expected[$];
    int unsigned        received;
    longint             first_cycle;
    longint             last_cycle;
    longint             tlast_cycles[$];
    longint             report_starts[$];
    bit                 in_report;
    bit                 held;
    logic [40:0]        held_payload;
    int unsigned        bubbles;
    int unsigned        bubble_runs;
    bit                 in_bubble;

    function new(virtual precoder_if bus);
      this.bus      = bus;
      mode          = READY_HIGH;
      script_ready  = 1'b1;
      random_state  = 1;
      stall_percent = 10;
      stall_max     = 24;
      stall_left    = 0;
      armed         = 1'b0;
      check_gapless = 1'b0;
      gap_limit     = 0;
      gap_length    = 0;
      corrupt_index = -1;
      received      = 0;
      first_cycle   = -1;
      last_cycle    = -1;
      in_report     = 1'b0;
      held          = 1'b0;
      held_payload  = '0;
      bubbles       = 0;
      bubble_runs   = 0;
      in_bubble     = 1'b0;
    endfunction

    function void expect_weight(input record_t weight);
      expected.push_back(weight);
    endfunction

    function bit idle();
      return expected.size() == 0;
    endfunction

    function void flush();
      expected.delete();
      in_report  = 1'b0;
      gap_length = 0;
    endfunction

    function void clear_bubbles();
      bubbles     = 0;
      bubble_runs = 0;
      in_bubble   = 1'b0;
    endfunction

    function void check_transfer();
      record_t     want;
      logic [31:0] data;
      logic [7:0]  user;
      logic        last;
      data = bus.m_axis_wgt_tdata;
      user = bus.m_axis_wgt_tuser;
      last = bus.m_axis_wgt_tlast;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected weight %08h user %02h last %0d", data, user, last));
      end else begin
        want = expected.pop_front();
        if (received == corrupt_index) begin
          want.data[0] = !want.data[0];
          note($sformatf("expected weight %0d flipped on purpose", received));
        end
        if (data !== want.data[31:0] || user !== want.user || last !== want.last)
          fail($sformatf("weight %0d (%s): got %02h %0d %08h, expected %02h %0d %08h",
                         received, origin_text(want.origin), user, last, data,
                         want.user, want.last, want.data[31:0]));
      end
      if (first_cycle < 0)
        first_cycle = core_cycle;
      if (!in_report)
        report_starts.push_back(core_cycle);
      in_report  = last !== 1'b1;
      last_cycle = core_cycle;
      received++;
      in_bubble  = 1'b0;
      gap_length = 0;
      if (last === 1'b1)
        tlast_cycles.push_back(core_cycle);
    endfunction

    function void monitor();
      bit          valid;
      bit          ready;
      bit          in_reset;
      logic [40:0] payload;
      valid    = bus.m_axis_wgt_tvalid === 1'b1;
      ready    = bus.m_axis_wgt_tready;
      in_reset = !bus.core_rst_n;
      payload  = {bus.m_axis_wgt_tuser, bus.m_axis_wgt_tlast, bus.m_axis_wgt_tdata};
      if ($isunknown(bus.m_axis_wgt_tvalid))
        fail($sformatf("m_axis_wgt_tvalid unknown after weight %0d", received));

      // Stability while stalled, except where a core reset empties the output
      if (held && !in_reset) begin
        if (!valid)
          fail($sformatf("weight %0d: tvalid fell before tready", received));
        else if (payload !== held_payload)
          fail($sformatf("weight %0d: payload changed while stalled", received));
      end
      held         = valid && !ready && !in_reset;
      held_payload = payload;

      if (valid && ready) begin
        check_transfer();
      end else if (ready && in_report && !in_reset) begin
        bubbles++;
        if (!in_bubble)
          bubble_runs++;
        in_bubble = 1'b1;
        gap_length++;
        if (check_gapless && gap_length > gap_limit)
          fail($sformatf("no weight in cycle %0d of a report, tready high, after weight %0d",
                         core_cycle, received));
      end
    endfunction

    function bit next_ready();
      case (mode)
        READY_RANDOM: begin
          if (stall_left != 0) begin
            stall_left--;
            return 1'b0;
          end
          if (random_below(random_state, 100) < stall_percent) begin
            // Half of the stalls are single-cycle drops
            if (random_below(random_state, 2) != 0)
              stall_left = random_below(random_state, stall_max);
            return 1'b0;
          end
          return 1'b1;
        end
        READY_SCRIPT: return script_ready;
        default:      return 1'b1;
      endcase
    endfunction

    task run();
      bus.m_axis_wgt_tready <= 1'b1;
      forever begin
        @(posedge bus.core_clk);
        if (armed)
          monitor();
        bus.m_axis_wgt_tready <= next_ready();
      end
    endtask
  endclass

  // ===========================================================================
  // Register master
  // ===========================================================================

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0]  strobe;
    logic [1:0]  resp;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          check;
    bit          may_abort;
    string       where;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
  } result_t;

  // AXI4-Lite master on ctrl_clk. Requests wait in one queue per direction
  // and start at the falling edge after they are queued, so their valid is
  // seen at the next rising edge. A control reset ends a request without a
  // response.
  class register_master;
    virtual precoder_if bus;
    request_t           write_queue[$];
    request_t           read_queue[$];
    result_t            write_results[$];
    result_t            read_results[$];
    int unsigned        writes_posted;
    int unsigned        reads_posted;
    int unsigned        completed;
    bit                 armed;
    int unsigned        address_writes;
    int unsigned        data_writes;
    int unsigned        responses;
    int unsigned        address_reads;
    int unsigned        data_reads;
    bit                 bvalid_seen;
    logic [1:0]         bresp_seen;
    bit                 rvalid_seen;
    logic [33:0]        rdata_seen;

    localparam int TIMEOUT = 256;

    function new(virtual precoder_if bus);
      this.bus       = bus;
      writes_posted  = 0;
      reads_posted   = 0;
      completed      = 0;
      armed          = 1'b0;
      address_writes = 0;
      data_writes    = 0;
      responses      = 0;
      address_reads  = 0;
      data_reads     = 0;
      bvalid_seen    = 1'b0;
      bresp_seen     = '0;
      rvalid_seen    = 1'b0;
      rdata_seen     = '0;
    endfunction

    function int unsigned post_write(input logic [11:0] address, input logic [31:0] data,
                                     input string where, input logic [1:0] resp = RESP_OKAY,
                                     input logic [3:0] strobe = 4'hF, input int aw_delay = 0,
                                     input int w_delay = 0, input int b_delay = 0,
                                     input bit may_abort = 0);
      request_t request;
      request.address        = address;
      request.data           = data;
      request.mask           = '0;
      request.strobe         = strobe;
      request.resp           = resp;
      request.address_delay  = aw_delay;
      request.data_delay     = w_delay;
      request.response_delay = b_delay;
      request.check          = 1'b1;
      request.may_abort      = may_abort;
      request.where          = where;
      write_queue.push_back(request);
      writes_posted++;
      return writes_posted - 1;
    endfunction

    function int unsigned post_read(input logic [11:0] address, input string where,
                                    input bit check = 0, input logic [31:0] expected = '0,
                                    input logic [31:0] mask = '1,
                                    input logic [1:0] resp = RESP_OKAY, input int ar_delay = 0,
                                    input int r_delay = 0, input bit may_abort = 0);
      request_t request;
      request.address        = address;
      request.data           = expected;
      request.mask           = mask;
      request.strobe         = '0;
      request.resp           = resp;
      request.address_delay  = ar_delay;
      request.data_delay     = 0;
      request.response_delay = r_delay;
      request.check          = check;
      request.may_abort      = may_abort;
      request.where          = where;
      read_queue.push_back(request);
      reads_posted++;
      return reads_posted - 1;
    endfunction

    function void finish(input request_t request, input result_t result, input bit is_read);
      string kind;
      kind = is_read ? "read" : "write";
      if (!result.done) begin
        if (!request.may_abort)
          fail($sformatf("%s: %s of %s ended without a response", request.where, kind,
                         register_name(request.address)));
      end else if ($isunknown(result.resp) || (is_read && $isunknown(result.data))) begin
        fail($sformatf("%s: %s of %s answered %0d with data %08h", request.where, kind,
                       register_name(request.address), result.resp, result.data));
      end else if (result.resp !== request.resp) begin
        fail($sformatf("%s: %s of %s answered %0d, expected %0d", request.where, kind,
                       register_name(request.address), result.resp, request.resp));
      end else if (request.check && is_read &&
                   (result.data & request.mask) !== (request.data & request.mask)) begin
        fail($sformatf("%s: %s is %08h, expected %08h (mask %08h)", request.where,
                       register_name(request.address), result.data, request.data,
                       request.mask));
      end
    endfunction

    task write_channel();
      request_t request;
      result_t  result;
      bit       address_taken;
      bit       data_taken;
      int       step;
      bus.s_axil_awvalid <= 1'b0;
      bus.s_axil_wvalid  <= 1'b0;
      bus.s_axil_bready  <= 1'b0;
      bus.s_axil_awaddr  <= '0;
      bus.s_axil_wdata   <= '0;
      bus.s_axil_wstrb   <= '0;
      forever begin
        @(negedge bus.ctrl_clk);
        if (write_queue.size() == 0)
          continue;
        request       = write_queue.pop_front();
        result.data   = '0;
        result.resp   = 2'b11;
        result.done   = 0;
        address_taken = 0;
        data_taken    = 0;
        step          = 0;
        forever begin
          if (!bus.ctrl_rst_n) begin
            bus.s_axil_awvalid <= 1'b0;
            bus.s_axil_wvalid  <= 1'b0;
            bus.s_axil_bready  <= 1'b0;
            break;
          end
          if (step > 0 && bus.s_axil_awvalid && bus.s_axil_awready)
            address_taken = 1;
          if (step > 0 && bus.s_axil_wvalid && bus.s_axil_wready)
            data_taken = 1;
          if (step > 0 && bus.s_axil_bvalid && bus.s_axil_bready) begin
            result.resp        = bus.s_axil_bresp;
            result.done        = 1;
            bus.s_axil_bready <= 1'b0;
            break;
          end
          bus.s_axil_awvalid <= !address_taken && step >= request.address_delay;
          bus.s_axil_awaddr  <= request.address;
          bus.s_axil_wvalid  <= !data_taken && step >= request.data_delay;
          bus.s_axil_wdata   <= request.data;
          bus.s_axil_wstrb   <= request.strobe;
          bus.s_axil_bready  <= step >= request.response_delay;
          if (step > TIMEOUT) begin
            fail($sformatf("%s: write of %s timed out", request.where,
                           register_name(request.address)));
            bus.s_axil_awvalid <= 1'b0;
            bus.s_axil_wvalid  <= 1'b0;
            bus.s_axil_bready  <= 1'b0;
            break;
          end
          step++;
          @(posedge bus.ctrl_clk);
        end
        finish(request, result, 1'b0);
        write_results.push_back(result);
        completed++;
      end
    endtask

    task read_channel();
      request_t request;
      result_t  result;
      bit       address_taken;
      int       step;
      bus.s_axil_arvalid <= 1'b0;
      bus.s_axil_rready  <= 1'b0;
      bus.s_axil_araddr  <= '0;
      forever begin
        @(negedge bus.ctrl_clk);
        if (read_queue.size() == 0)
          continue;
        request       = read_queue.pop_front();
        result.data   = '0;
        result.resp   = 2'b11;
        result.done   = 0;
        address_taken = 0;
        step          = 0;
        forever begin
          if (!bus.ctrl_rst_n) begin
            bus.s_axil_arvalid <= 1'b0;
            bus.s_axil_rready  <= 1'b0;
            break;
          end
          if (step > 0 && bus.s_axil_arvalid && bus.s_axil_arready)
            address_taken = 1;
          if (step > 0 && bus.s_axil_rvalid && bus.s_axil_rready) begin
            result.data        = bus.s_axil_rdata;
            result.resp        = bus.s_axil_rresp;
            result.done        = 1;
            bus.s_axil_rready <= 1'b0;
            break;
          end
          bus.s_axil_arvalid <= !address_taken && step >= request.address_delay;
          bus.s_axil_araddr  <= request.address;
          bus.s_axil_rready  <= step >= request.response_delay;
          if (step > TIMEOUT) begin
            fail($sformatf("%s: read of %s timed out", request.where,
                           register_name(request.address)));
            bus.s_axil_arvalid <= 1'b0;
            bus.s_axil_rready  <= 1'b0;
            break;
          end
          step++;
          @(posedge bus.ctrl_clk);
        end
        finish(request, result, 1'b1);
        read_results.push_back(result);
        completed++;
      end
    endtask

    // Responses come only for requests taken, and hold until their ready
    task monitor();
      forever begin
        @(posedge bus.ctrl_clk);
        if (armed && bus.ctrl_rst_n) begin
          if (bus.s_axil_bvalid && (address_writes <= responses || data_writes <= responses))
            fail("bvalid without a write whose address and data were taken");
          if (bus.s_axil_rvalid && address_reads <= data_reads)
            fail("rvalid without a read whose address was taken");
          if ($isunknown({bus.s_axil_awready, bus.s_axil_wready, bus.s_axil_bvalid,
                          bus.s_axil_arready, bus.s_axil_rvalid, bus.irq}))
            fail($sformatf("awready, wready, bvalid, arready, rvalid and irq are %b",
                           {bus.s_axil_awready, bus.s_axil_wready, bus.s_axil_bvalid,
                            bus.s_axil_arready, bus.s_axil_rvalid, bus.irq}));
          if (bvalid_seen && (bus.s_axil_bvalid !== 1'b1 || bus.s_axil_bresp !== bresp_seen))
            fail("write response changed before bready");
          if (rvalid_seen &&
              (bus.s_axil_rvalid !== 1'b1 ||
               {bus.s_axil_rresp, bus.s_axil_rdata} !== rdata_seen))
            fail("read response changed before rready");
          address_writes += bus.s_axil_awvalid && bus.s_axil_awready;
          data_writes    += bus.s_axil_wvalid && bus.s_axil_wready;
          responses      += bus.s_axil_bvalid && bus.s_axil_bready;
          address_reads  += bus.s_axil_arvalid && bus.s_axil_arready;
          data_reads     += bus.s_axil_rvalid && bus.s_axil_rready;
          bvalid_seen     = bus.s_axil_bvalid && !bus.s_axil_bready;
          bresp_seen      = bus.s_axil_bresp;
          rvalid_seen     = bus.s_axil_rvalid && !bus.s_axil_rready;
          rdata_seen      = {bus.s_axil_rresp, bus.s_axil_rdata};
        end else begin
          address_writes = 0;
          data_writes    = 0;
          responses      = 0;
          address_reads  = 0;
          data_reads     = 0;
          bvalid_seen    = 1'b0;
          rvalid_seen    = 1'b0;
        end
      end
    endtask

    task run();
      fork
        write_channel();
        read_channel();
        monitor();
      join_none
    endtask

    // Offers a second write from the cycle after the first is taken, with
    // bready held low for hold cycles. The second must not be taken before
    // the first response. Both queues must be idle.
    task write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                    input logic [11:0] second_address, input logic [31:0] second_data,
                    input int hold);
      int address_taken;
      int data_taken;
      int responses_taken;
      int step;
      int ready_step;
      address_taken   = 0;
      data_taken      = 0;
      responses_taken = 0;
      ready_step      = -1;
      step            = 0;
      @(posedge bus.ctrl_clk);
      forever begin
        if (bus.s_axil_awvalid && bus.s_axil_awready) begin
          if (address_taken == 1 && responses_taken == 0)
            fail("second write address taken before the first write response");
          address_taken++;
        end
        if (bus.s_axil_wvalid && bus.s_axil_wready) begin
          if (data_taken == 1 && responses_taken == 0)
            fail("second write data taken before the first write response");
          data_taken++;
        end
        if (bus.s_axil_bvalid && bus.s_axil_bready) begin
          if (bus.s_axil_bresp !== RESP_OKAY)
            fail($sformatf("write response %0d to a mapped register", bus.s_axil_bresp));
          responses_taken++;
          completed++;
        end
        if (responses_taken == 2) begin
          bus.s_axil_bready <= 1'b0;
          return;
        end
        if (ready_step < 0 && address_taken >= 1 && data_taken >= 1)
          ready_step = step + hold;
        bus.s_axil_awvalid <= address_taken < 2;
        bus.s_axil_awaddr  <= (address_taken == 0) ? first_address : second_address;
        bus.s_axil_wvalid  <= data_taken < 2;
        bus.s_axil_wdata   <= (data_taken == 0) ? first_data : second_data;
        bus.s_axil_wstrb   <= 4'hF;
        bus.s_axil_bready  <= ready_step >= 0 && step >= ready_step;
        if (step > TIMEOUT) begin
          fail("back-to-back AXI4-Lite writes timed out");
          bus.s_axil_awvalid <= 1'b0;
          bus.s_axil_wvalid  <= 1'b0;
          bus.s_axil_bready  <= 1'b0;
          return;
        end
        step++;
        @(posedge bus.ctrl_clk);
      end
    endtask

    // Offers a second read from the cycle after the first is taken, with
    // rready held low for hold cycles, and returns both data words.
    task read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                   input int hold, output logic [31:0] first_data,
                   output logic [31:0] second_data);
      int address_taken;
      int data_taken;
      int step;
      int ready_step;
      address_taken = 0;
      data_taken    = 0;
      ready_step    = -1;
      step          = 0;
      first_data    = 'x;
      second_data   = 'x;
      @(posedge bus.ctrl_clk);
      forever begin
        if (bus.s_axil_arvalid && bus.s_axil_arready) begin
          if (address_taken == 1 && data_taken == 0)
            fail("second read address taken before the first read response");
          address_taken++;
        end
        if (bus.s_axil_rvalid && bus.s_axil_rready) begin
          if (bus.s_axil_rresp !== RESP_OKAY)
            fail($sformatf("read response %0d from a mapped register", bus.s_axil_rresp));
          if (data_taken == 0)
            first_data = bus.s_axil_rdata;
          else
            second_data = bus.s_axil_rdata;
          data_taken++;
          completed++;
        end
        if (data_taken == 2) begin
          bus.s_axil_rready <= 1'b0;
          return;
        end
        if (ready_step < 0 && address_taken >= 1)
          ready_step = step + hold;
        bus.s_axil_arvalid <= address_taken < 2;
        bus.s_axil_araddr  <= (address_taken == 0) ? first_address : second_address;
        bus.s_axil_rready  <= ready_step >= 0 && step >= ready_step;
        if (step > TIMEOUT) begin
          fail("back-to-back AXI4-Lite reads timed out");
          bus.s_axil_arvalid <= 1'b0;
          bus.s_axil_rready  <= 1'b0;
          return;
        end
        step++;
        @(posedge bus.ctrl_clk);
      end
    endtask
  endclass

endpackage
