// =============================================================================
// table_loader.sv  Beam-table loads, table state and report holds
// =============================================================================

module table_loader
  import precoder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        test_mode,

  // Load stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Report holds
  input  logic        table_req,
  input  logic [1:0]  table_req_sel,
  output logic        table_grant,
  output logic        table_reject,
  input  logic        table_drop,
  input  logic [1:0]  table_drop_sel,
  input  logic        table_release,
  input  logic [1:0]  table_release_sel,

  // Bank writes
  input  logic        read_slot,
  output logic [7:0]  wr_en,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  // Status and events
  output logic [3:0]  table_valid,
  output logic [3:0]  table_loading,
  output logic        evt_load_done,
  output logic        evt_load_error,
  output logic        evt_load_stray
);

  typedef struct packed {
    logic        user;
    logic        last;
    logic [63:0] data;
  } beat_t;

  typedef enum logic [2:0] {
    RESYNC,
    IDLE,
    WAIT,
    DATA,
    FINISH,
    DISCARD
  } state_t;

  localparam logic [8:0] LAST_BEAT = 9'd511;

  // A table is held by at most eight reports: one in the parser with the
  // store's write buffer, one in its read buffer, and two in each of the basis
  // expansion, the normalizer and the read scheduler (a set in work and one
  // at the output, or the shadow and the issuing set).
  localparam int HOLDERS_MAX = 8;
  localparam int HOLDER_W    = $clog2(HOLDERS_MAX + 1);

  // ---------------------------------------------------------------------------
  // Input registers and skid buffer
  // ---------------------------------------------------------------------------

  beat_t       pin_beat;
  logic        pin_valid;
  logic        pin_ready;
  logic        arrival;
  beat_t [1:0] skid_beat;
  logic [1:0]  skid_count;
  logic        skid_empty;
  beat_t       head;
  logic        head_valid;
  logic        pop;
  logic        fill_slot;
  logic        keep;
  logic [2:0]  committed;

  always_ff @(posedge clk) begin
    pin_beat <= '{user: s_axis_tuser, last: s_axis_tlast, data: s_axis_tdata};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid;
      pin_ready <= s_axis_tready;
    end
  end

  assign arrival    = pin_valid & pin_ready;
  assign skid_empty = (skid_count == 2'd0);
  assign head_valid = ~skid_empty | arrival;
  assign head       = skid_empty ? pin_beat : skid_beat[0];
  assign fill_slot  = skid_count[1] | (skid_count[0] & ~pop);
  assign keep       = arrival & ~(skid_empty & pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(arrival) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && skid_count == 2'd2) begin
      skid_beat[0] <= skid_beat[1];
    end
    if (keep) begin
      skid_beat[fill_slot] <= pin_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  // The banks take a read over a write in the same cycle, so a write is
  // issued only while read_slot is low.
  logic        write_valid;
  logic        write_issue;
  logic        write_open;
  logic        write_load;
  logic        write_clk;
  logic [2:0]  write_bank;
  logic [8:0]  beat_index;
  logic [1:0]  load_table;

  assign write_issue = write_valid & ~read_slot;
  assign write_open  = ~write_valid | write_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (write_load) begin
      write_valid <= 1'b1;
    end else if (write_issue) begin
      write_valid <= 1'b0;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_load),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // Beat i carries row i mod 16 of port i div 16.
  always_ff @(posedge write_clk) begin
    write_bank <= {beat_index[8], beat_index[5:4]};
    wr_addr    <= {load_table, beat_index[7:6], beat_index[3:0]};
    wr_data    <= head.data;
  end

  always_comb begin
    wr_en = 8'h00;
    wr_en[write_bank] = write_issue;
  end

  // ---------------------------------------------------------------------------
  // Table state
  // ---------------------------------------------------------------------------

  state_t                   state;
  state_t                   state_next;
  logic [3:0]               table_waiting;
  logic [3:0][HOLDER_W-1:0] holders;
  logic                     load_start;
  logic                     load_begin;
  logic                     load_done;
  logic                     load_fail;
  logic                     load_stray;
  logic                     early_end;
  logic                     wait_clear;

  // A load waits on its table from the cycle after its header is taken, so
  // a header still in the input register or the skid buffer counts as well,
  // but only against a request made after the header was taken. A request
  // already pending then goes first, once a running load of its table ends.
  logic request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_first <= 1'b0;
    end else if (!table_req || table_grant || table_reject) begin
      request_first <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready && s_axis_tuser) begin
      request_first <= 1'b1;
    end
  end

  always_comb begin
    table_waiting = 4'b0000;
    if (state == WAIT) begin
      table_waiting[load_table] = 1'b1;
    end
    if (!request_first) begin
      if (arrival && pin_beat.user) begin
        table_waiting[pin_beat.data[1:0]] = 1'b1;
      end
      if (!skid_empty && skid_beat[0].user) begin
        table_waiting[skid_beat[0].data[1:0]] = 1'b1;
      end
      if (skid_count[1] && skid_beat[1].user) begin
        table_waiting[skid_beat[1].data[1:0]] = 1'b1;
      end
    end
  end

  assign wait_clear = (holders[load_table] == '0);

  assign table_grant  = table_valid[table_req_sel] & ~table_loading[table_req_sel] &
                        ~table_waiting[table_req_sel];
  assign table_reject = ~table_valid[table_req_sel] & ~table_loading[table_req_sel] &
                        ~table_waiting[table_req_sel];

  // A drop and a release on one table in one cycle free two holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holders <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        holders[index] <= holders[index]
                        + HOLDER_W'(table_req && table_grant && table_req_sel == 2'(index))
                        - HOLDER_W'(table_drop && table_drop_sel == 2'(index))
                        - HOLDER_W'(table_release && table_release_sel == 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid   <= 4'h0;
      table_loading <= 4'h0;
    end else begin
      if (load_begin) begin
        table_valid[load_table] <= 1'b0;
      end
      if (load_start) begin
        table_loading[load_table] <= 1'b1;
      end
      if (load_fail) begin
        table_loading[load_table] <= 1'b0;
      end
      if (load_done) begin
        table_valid[load_table]   <= 1'b1;
        table_loading[load_table] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Load state machine
  // ---------------------------------------------------------------------------

  logic header;

  always_comb begin
    state_next = state;
    pop        = 1'b0;
    header     = 1'b0;
    write_load = 1'b0;
    load_begin = 1'b0;
    load_start = 1'b0;
    load_done  = 1'b0;
    load_fail  = 1'b0;
    load_stray = 1'b0;

    case (state)
      // After a core reset beats are discarded quietly until one with tuser.
      RESYNC, IDLE, DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head.user) begin
            header     = 1'b1;
            state_next = WAIT;
          end else if (state == IDLE) begin
            load_stray = 1'b1;
          end else if (state == DISCARD && head.last) begin
            state_next = IDLE;
          end
        end
      end

      // The load takes the table once every report that holds it has
      // issued its last bank read.
      WAIT: begin
        if (wait_clear) begin
          load_begin = 1'b1;
          if (early_end) begin
            load_fail  = 1'b1;
            state_next = IDLE;
          end else begin
            load_start = 1'b1;
            state_next = DATA;
          end
        end
      end

      DATA: begin
        if (head_valid) begin
          if (head.user) begin
            load_fail  = 1'b1;
            state_next = IDLE;
          end else if (write_open) begin
            pop = 1'b1;
            if (head.last != (beat_index == LAST_BEAT)) begin
              load_fail  = 1'b1;
              state_next = head.last ? IDLE : DISCARD;
            end else begin
              write_load = 1'b1;
              if (head.last) begin
                state_next = FINISH;
              end
            end
          end
        end
      end

      FINISH: begin
        if (!write_valid) begin
          load_done  = 1'b1;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = RESYNC;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESYNC;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_table <= 2'd0;
      early_end  <= 1'b0;
      beat_index <= 9'd0;
    end else begin
      if (header) begin
        load_table <= head.data[1:0];
        early_end  <= head.last;
      end
      if (load_start) begin
        beat_index <= 9'd0;
      end else if (write_load) begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_load_done  <= 1'b0;
      evt_load_error <= 1'b0;
      evt_load_stray <= 1'b0;
    end else begin
      evt_load_done  <= load_done;
      evt_load_error <= load_fail;
      evt_load_stray <= load_stray;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream ready
  // ---------------------------------------------------------------------------

  logic       port_header;
  logic       held_header;
  logic [1:0] next_table;
  logic       next_grant;
  logic       ready_hold;

  // Ready counts the beats held, the one that may still arrive and the
  // one taken if ready stays high, so a beat taken as ready falls still fits.
  assign committed = 3'(skid_count) + 3'(arrival) + 3'(s_axis_tready) - 3'(pop);

  // The registered ready cannot see a header before the next beat, so ready
  // falls for the cycle after every header taken at the port. It stays low
  // while a header is held or its load waits for the holders of its table,
  // including a grant made as the header moves to WAIT, which holders shows
  // only a cycle later.
  assign port_header = s_axis_tvalid & s_axis_tready & s_axis_tuser;
  assign held_header = (~skid_empty & skid_beat[0].user & ~pop) |
                       (skid_count[1] & skid_beat[1].user) |
                       (keep & pin_beat.user);
  assign next_table  = header ? head.data[1:0] : load_table;
  assign next_grant  = table_req & table_grant & (table_req_sel == next_table);
  assign ready_hold  = held_header |
                       ((state_next == WAIT) & ((holders[next_table] != '0) | next_grant));

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (committed <= 3'd1) & ~ready_hold & ~port_header;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  write_in_read_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(read_slot && wr_en != 8'h00));

  skid_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(skid_count == 2'd2 && arrival && !pop));

  for (genvar index = 0; index < 4; index++) begin : g_holder_check
    holder_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(holders[index] == HOLDER_W'(HOLDERS_MAX) && table_req && table_grant &&
        table_req_sel == 2'(index)));

    holder_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      HOLDER_W'(table_drop && table_drop_sel == 2'(index)) +
      HOLDER_W'(table_release && table_release_sel == 2'(index)) <= holders[index]);
  end

endmodule
