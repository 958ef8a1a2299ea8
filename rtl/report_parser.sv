// =============================================================================
// report_parser.sv  Report stream checker and coefficient writer
// =============================================================================

module report_parser
  import precoder_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_port_n,
  input  logic              test_mode,

  // Report stream
  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tuser,
  input  logic              s_axis_tlast,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  // Table hold
  output logic              table_req,
  output logic [1:0]        table_req_sel,
  input  logic              table_grant,
  input  logic              table_reject,
  output logic              table_drop,
  output logic [1:0]        table_drop_sel,

  // Coefficient store
  input  logic              store_free,
  output logic              store_hdr_we,
  output report_header_t    store_hdr,
  output logic              store_coef_we,
  output logic [3:0]        store_coef_addr,
  output coef_entry_t [7:0] store_coef_data,
  output logic              store_commit,
  output logic              store_abort,

  // Events
  output logic              evt_range_error,
  output logic              evt_length_error,
  output logic              evt_table_error,
  output logic              evt_framing,
  output logic              busy
);

  typedef struct packed {
    logic        user;
    logic        last;
    logic [63:0] data;
  } beat_t;

  typedef enum logic [3:0] {
    RESYNC,
    IDLE,
    HEADER,
    CHECK,
    DECIDE,
    WAIT_STORE,
    WAIT_TABLE,
    COEF,
    DISCARD
  } state_t;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(arrival) - 2'(pop);
    end
  end

  assign fill_slot = skid_count[1] | (skid_count[0] & ~pop);
  assign keep = arrival & ~(skid_empty & pop);

  always_ff @(posedge clk) begin
    if (pop && skid_count == 2'd2) begin
      skid_beat[0] <= skid_beat[1];
    end
    if (keep) begin
      skid_beat[fill_slot] <= pin_beat;
    end
  end

  // Ready counts the beats held, the one that may still arrive and the
  // one taken if ready stays high, so a beat taken as ready falls still fits.
  assign committed = 3'(skid_count) + 3'(arrival) + 3'(s_axis_tready) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (committed <= 3'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Header registers
  // ---------------------------------------------------------------------------

  state_t                state;
  state_t                state_next;
  logic [3:0]            capture;
  logic [3:0]            header_clk;
  logic [1:0]            table_sel_q;
  logic [1:0]            layers_m1_q;
  logic [5:0]            n3_q;
  logic [31:0]           bitmap_q;
  logic [3:0][1:0]       bases_m1_q;
  logic [1:0][3:0][5:0]  basis_low_q;
  logic [1:0][3:0][5:0]  basis_high_q;
  logic [3:0][1:0][3:0]  ref_code_q;

  for (genvar word = 0; word < 4; word++) begin : g_header_gate
    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (capture[word]),
      .test_mode (test_mode),
      .gated_clk (header_clk[word])
    );
  end

  always_ff @(posedge header_clk[0]) begin
    table_sel_q <= head.data[1:0];
    layers_m1_q <= head.data[3:2];
    n3_q        <= head.data[9:4];
    bitmap_q    <= head.data[47:16];
    bases_m1_q  <= head.data[55:48];
  end

  always_ff @(posedge header_clk[1]) begin
    for (int index = 0; index < 8; index++) begin
      basis_low_q[index / 4][index % 4] <= head.data[8 * index +: 6];
    end
  end

  always_ff @(posedge header_clk[2]) begin
    for (int index = 0; index < 8; index++) begin
      basis_high_q[index / 4][index % 4] <= head.data[8 * index +: 6];
    end
  end

  always_ff @(posedge header_clk[3]) begin
    ref_code_q <= head.data[31:0];
  end

  // ---------------------------------------------------------------------------
  // Bitmap decode
  // ---------------------------------------------------------------------------

  // Port p lies in bank (p mod 4) + 4 (p div 16) at slot (p div 4) mod 4.
  // The decode runs in the three cycles that beats 1 to 3 take.

  logic [1:0]            header_age;
  logic [7:0]            bank_present_a;
  logic [7:0][1:0]       bank_slot_a;
  logic                  bank_conflict_a;
  logic                  n3_bad_a;
  logic [7:0]            bank_present_b;
  logic [7:0][1:0]       bank_slot_b;
  logic [7:0][2:0]       bank_rank_b;
  logic [3:0]            port_count_b;
  logic                  port_bad_b;
  logic                  n3_bad_b;
  logic [7:0][2:0]       lane_bank_c;
  logic [3:0]            lane_count_c;

  logic [7:0]            bank_present;
  logic [7:0][1:0]       bank_slot;
  logic                  bank_conflict;
  logic [7:0][2:0]       bank_rank;
  logic [3:0]            port_count;
  logic [7:0][2:0]       lane_bank;

  // Stage A, ports per bank
  always_comb begin
    bank_conflict = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      logic [3:0] ports;
      for (int slot = 0; slot < 4; slot++) begin
        ports[slot] = bitmap_q[(bank % 4) + 16 * (bank / 4) + 4 * slot];
      end
      bank_present[bank] = |ports;
      bank_slot[bank]    = {ports[3] | ports[2], ports[3] | ports[1]};
      bank_conflict      = bank_conflict | ((ports & (ports - 4'd1)) != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    bank_present_a  <= bank_present;
    bank_slot_a     <= bank_slot;
    bank_conflict_a <= bank_conflict;
    n3_bad_a        <= (n3_q == 6'd0) || (n3_q > 6'(MAX_N3));
  end

  // Stage B, lane rank of each bank's port
  always_comb begin
    port_count = 4'd0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_rank[bank] = 3'd0;
      for (int other = 0; other < 8; other++) begin
        logic earlier;
        if (other / 4 != bank / 4) begin
          earlier = (other / 4 < bank / 4);
        end else begin
          earlier = (bank_slot_a[other] < bank_slot_a[bank]) ||
                    (bank_slot_a[other] == bank_slot_a[bank] && other < bank);
        end
        if (other != bank && bank_present_a[other] && earlier) begin
          bank_rank[bank] = bank_rank[bank] + 3'd1;
        end
      end
      port_count = port_count + 4'(bank_present_a[bank]);
    end
  end

  always_ff @(posedge clk) begin
    bank_present_b <= bank_present_a;
    bank_slot_b    <= bank_slot_a;
    bank_rank_b    <= bank_rank;
    port_count_b   <= port_count;
    port_bad_b     <= bank_conflict_a || (bank_present_a == 8'h00);
    n3_bad_b       <= n3_bad_a;
  end

  // Stage C, bank of each lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_bank[lane] = 3'd0;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_present_b[bank] && bank_rank_b[bank] == 3'(lane)) begin
          lane_bank[lane] = lane_bank[lane] | 3'(bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_bank_c  <= lane_bank;
    lane_count_c <= port_count_b;
  end

  // Cycles since header beat 0
  always_ff @(posedge clk) begin
    if (!rst_n || capture[0]) begin
      header_age <= 2'd0;
    end else if (header_age != 2'd3) begin
      header_age <= header_age + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Range rules
  // ---------------------------------------------------------------------------

  logic       basis_bad_low;
  logic       basis_bad_high;
  logic       ref_bad;
  logic       range_bad;
  logic [3:1] received;
  logic       range_q;
  logic       length_q;
  logic       last_seen;

  always_comb begin
    basis_bad_low  = 1'b0;
    basis_bad_high = 1'b0;
    ref_bad        = 1'b0;
    for (int layer = 0; layer < 4; layer++) begin
      if (2'(layer) <= layers_m1_q) begin
        for (int basis = 0; basis < 4; basis++) begin
          if (2'(basis) <= bases_m1_q[layer]) begin
            if (layer < 2 && basis_low_q[layer % 2][basis] >= n3_q) begin
              basis_bad_low = 1'b1;
            end
            if (layer >= 2 && basis_high_q[layer % 2][basis] >= n3_q) begin
              basis_bad_high = 1'b1;
            end
          end
        end
        if (ref_code_q[layer][0] == 4'd0 || ref_code_q[layer][1] == 4'd0) begin
          ref_bad = 1'b1;
        end
      end
    end
  end

  // Only the beats that belong to the report count, so a header cut short
  // by tlast or tuser takes the range rules of the beats it has.
  assign range_bad = n3_bad_b | port_bad_b | (received[1] & basis_bad_low) |
                     (received[2] & basis_bad_high) | (received[3] & ref_bad);

  // ---------------------------------------------------------------------------
  // Report state machine
  // ---------------------------------------------------------------------------

  logic [1:0] header_beat;
  logic [3:0] coef_index;
  logic       coef_final;
  logic       start;
  logic       coef_write;
  logic       commit;
  logic       hold_drop;
  logic       header_write;
  logic       range_drop;
  logic       length_drop;
  logic       table_rejected;
  logic       framing;
  logic       length_cut;

  assign coef_final = (coef_index == {layers_m1_q, 2'b11});

  always_comb begin
    state_next     = state;
    pop            = 1'b0;
    capture        = 4'b0000;
    start          = 1'b0;
    coef_write     = 1'b0;
    commit         = 1'b0;
    hold_drop      = 1'b0;
    header_write   = 1'b0;
    range_drop     = 1'b0;
    length_drop    = 1'b0;
    table_rejected = 1'b0;
    framing        = 1'b0;
    length_cut     = 1'b0;

    case (state)
      // After a core reset beats are discarded quietly until one with tuser,
      // so the tail of a report cut by the reset is never taken as a report.
      RESYNC, IDLE, DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head.user) begin
            start      = 1'b1;
            capture[0] = 1'b1;
            state_next = head.last ? CHECK : HEADER;
          end else if (state == IDLE) begin
            framing = 1'b1;
          end else if (state == DISCARD && head.last) begin
            state_next = IDLE;
          end
        end
      end

      HEADER: begin
        if (head_valid) begin
          if (head.user) begin
            length_cut = 1'b1;
            state_next = CHECK;
          end else begin
            pop                  = 1'b1;
            capture[header_beat] = 1'b1;
            if (head.last) begin
              length_cut = 1'b1;
              state_next = CHECK;
            end else if (header_beat == 2'd3) begin
              state_next = CHECK;
            end
          end
        end
      end

      CHECK: begin
        if (header_age >= 2'd2) begin
          state_next = DECIDE;
        end
      end

      DECIDE: begin
        if (range_q) begin
          range_drop = 1'b1;
          state_next = last_seen ? IDLE : DISCARD;
        end else if (length_q) begin
          length_drop = 1'b1;
          state_next  = last_seen ? IDLE : DISCARD;
        end else begin
          state_next = WAIT_STORE;
        end
      end

      WAIT_STORE: begin
        if (store_free) begin
          state_next = WAIT_TABLE;
        end
      end

      WAIT_TABLE: begin
        if (table_grant) begin
          header_write = 1'b1;
          state_next   = COEF;
        end else if (table_reject) begin
          table_rejected = 1'b1;
          state_next     = DISCARD;
        end
      end

      // A tuser beat ends the open report and stays at the head, where it
      // starts the next one.
      COEF: begin
        if (head_valid) begin
          if (head.user) begin
            length_drop = 1'b1;
            hold_drop   = 1'b1;
            state_next  = DISCARD;
          end else begin
            pop = 1'b1;
            if (head.last != coef_final) begin
              length_drop = 1'b1;
              hold_drop   = 1'b1;
              state_next  = head.last ? IDLE : DISCARD;
            end else begin
              coef_write = 1'b1;
              if (coef_final) begin
                commit     = 1'b1;
                state_next = IDLE;
              end
            end
          end
        end
      end

      default: begin
        state_next = RESYNC;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= RESYNC;
      table_req <= 1'b0;
    end else begin
      state     <= state_next;
      table_req <= (state_next == WAIT_TABLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_beat <= 2'd1;
      received    <= 3'b000;
      length_q    <= 1'b0;
      last_seen   <= 1'b0;
      range_q     <= 1'b0;
      coef_index  <= 4'd0;
    end else begin
      if (start) begin
        header_beat <= 2'd1;
        received    <= 3'b000;
        length_q    <= head.last;
        last_seen   <= head.last;
      end else if (state == HEADER && pop) begin
        header_beat           <= header_beat + 2'd1;
        received[header_beat] <= 1'b1;
        last_seen             <= head.last;
      end
      if (length_cut) begin
        length_q <= 1'b1;
      end
      if (state == CHECK) begin
        range_q <= range_bad;
      end
      if (header_write) begin
        coef_index <= 4'd0;
      end else if (coef_write) begin
        coef_index <= coef_index + 4'd1;
      end
    end
  end

  assign table_req_sel = table_sel_q;

  // ---------------------------------------------------------------------------
  // Store writes and events
  // ---------------------------------------------------------------------------

  logic              write_pending;
  logic              commit_pending;
  logic              abort_pending;
  logic              header_pending;
  logic [3:0]        write_index;
  logic [63:0]       write_beat;
  coef_entry_t [7:0] coef_entry;
  logic [1:0]        write_bases;
  logic [3:0]        basis_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending    <= 1'b0;
      commit_pending   <= 1'b0;
      abort_pending    <= 1'b0;
      header_pending   <= 1'b0;
      table_drop       <= 1'b0;
      evt_range_error  <= 1'b0;
      evt_length_error <= 1'b0;
      evt_table_error  <= 1'b0;
      evt_framing      <= 1'b0;
    end else begin
      write_pending    <= coef_write;
      commit_pending   <= commit;
      abort_pending    <= hold_drop;
      header_pending   <= header_write;
      table_drop       <= hold_drop;
      evt_range_error  <= range_drop;
      evt_length_error <= length_drop;
      evt_table_error  <= table_rejected;
      evt_framing      <= framing;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= coef_index;
    write_beat  <= head.data;
  end

  assign table_drop_sel = table_sel_q;

  assign write_bases = bases_m1_q[write_index[3:2]];
  assign basis_used  = {&write_bases, write_bases[1], |write_bases, 1'b1};

  // Entry 4 (k mod 2) + m of a beat is byte 4 (k mod 2) + m.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    localparam logic       ODD   = 1'(entry / 4);
    localparam logic [1:0] BASIS = 2'(entry % 4);

    logic [7:0] code;
    logic [2:0] lane;
    logic [3:0] ref_code;
    logic       used;
    logic [4:0] exponent;

    assign code     = write_beat[8 * entry +: 8];
    assign lane     = {write_index[1:0], ODD};
    assign ref_code = ref_code_q[write_index[3:2]][lane_bank_c[lane][2]];
    assign used     = code[7] & ({1'b0, lane} < lane_count_c) & basis_used[BASIS];
    assign exponent = {1'b0, ~ref_code} + {1'b0, ~code[2:0], 1'b0};

    assign coef_entry[entry] = used ? '{amp_exp: exponent, phase: code[6:3]}
                                    : '{amp_exp: AMP_EXP_ZERO, phase: 4'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_coef_we <= 1'b0;
      store_commit  <= 1'b0;
      store_abort   <= 1'b0;
      store_hdr_we  <= 1'b0;
    end else begin
      store_coef_we <= write_pending;
      store_commit  <= commit_pending;
      store_abort   <= abort_pending;
      store_hdr_we  <= header_pending;
    end
  end

  // A report is held from the grant of its table until its buffer is full
  assign busy = (state == COEF) | commit_pending | store_commit;

  always_ff @(posedge clk) begin
    store_coef_addr <= write_index;
    store_coef_data <= coef_entry;
  end

  always_comb begin
    store_hdr.table_sel = table_sel_q;
    store_hdr.layers_m1 = layers_m1_q;
    store_hdr.n3        = n3_q;
    store_hdr.bases_m1  = bases_m1_q;
    store_hdr.lane_bank = lane_bank_c;
    store_hdr.bank_slot = bank_slot_b;
    for (int layer = 0; layer < 2; layer++) begin
      store_hdr.basis_index[layer]     = basis_low_q[layer];
      store_hdr.basis_index[layer + 2] = basis_high_q[layer];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  skid_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(skid_count == 2'd2 && arrival && !pop));

  header_into_busy_store: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    header_write |-> store_free);

endmodule
