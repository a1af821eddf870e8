// Bin slot allocation, stable sort of each chunk by paint key, and span dispatch.
module sort_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pipe_clear,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  output logic         credit_return,
  input  logic         clear_done,

  output logic         bin_mem_en,
  output logic         bin_write_en,
  output logic         bin_read_en,
  output logic [7:0]   bin_addr,
  output logic [63:0]  bin_wdata,
  input  logic [63:0]  bin_rdata,

  output logic         mask_we,
  output logic [7:0]   mask_waddr,
  output logic [31:0]  mask_wdata,
  input  logic         mask_unit_busy,

  output logic         span_valid,
  input  logic         span_ready,
  output logic [1:0]   span_kind,
  output logic [4:0]   span_row,
  output logic [4:0]   span_x0,
  output logic [4:0]   span_x1,
  output logic [1:0]   span_mode,
  output logic [7:0]   span_cov,
  output logic [7:0]   span_c,
  output logic [7:0]   span_m,
  output logic [7:0]   span_y,
  output logic [7:0]   span_k,
  output logic [7:0]   span_a,
  output logic         span_group,
  output logic         span_soft,
  output logic         span_open,
  output logic [4:0]   span_clip_x0,
  output logic [4:0]   span_clip_y0,
  output logic [4:0]   span_clip_x1,
  output logic [4:0]   span_clip_y1,

  output logic [7:0]   err_set
);

  localparam int SLOTS = 128;
  localparam int GROUPS = 16;
  localparam int COMPARE_GROUPS = 8;

  localparam logic [1:0] TYPE_SPAN = 2'd0;
  localparam logic [1:0] TYPE_MASK = 2'd1;
  localparam logic [1:0] TYPE_MARKER = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  localparam logic [1:0] KIND_PAINT = 2'd0;
  localparam logic [1:0] KIND_RESOLVE = 2'd1;
  localparam logic [1:0] KIND_TILE_END = 2'd2;

  localparam logic [19:0] FULL_TILE = {5'd31, 5'd31, 5'd0, 5'd0};

  localparam logic [2:0] ARRIVE_IDLE = 3'd0;
  localparam logic [2:0] ARRIVE_DECODE = 3'd1;
  localparam logic [2:0] ARRIVE_WORD0 = 3'd2;
  localparam logic [2:0] ARRIVE_COMPARE = 3'd3;
  localparam logic [2:0] ARRIVE_COUNT = 3'd4;
  localparam logic [2:0] ARRIVE_PLACE = 3'd5;
  localparam logic [2:0] ARRIVE_INSERT = 3'd6;
  localparam logic [2:0] ARRIVE_MARK = 3'd7;

  // ORDER BOOKKEEPING
  // The order array holds the resident records in dispatch order. Entries
  // below complete_count belong to chunks whose chunk_end has arrived. The
  // arriving chunk sits above them, its mask records first, then its spans
  // sorted by key.

  logic [7:0] entry_count;
  logic [7:0] complete_count;
  logic [7:0] mask_waiting;   // mask records of the arriving chunk still in the array
  logic       tile_has_span;

  logic [2:0] arrive_state;
  logic       order_pop;
  logic       order_insert;
  logic       chunk_close;

  // FREE SLOT SEARCH

  logic [SLOTS-1:0] resident;
  logic [6:0]       alloc_slot;
  logic             alloc_valid;
  logic             free_any [1:2*SLOTS-1];
  logic [6:0]       free_index [1:2*SLOTS-1];

  always_comb begin
    for (int n = SLOTS; n < 2 * SLOTS; n++) begin
      free_any[n] = !resident[n-SLOTS];
      free_index[n] = 7'(n - SLOTS);
    end
    for (int n = SLOTS - 1; n >= 1; n--) begin
      free_any[n] = free_any[2*n] || free_any[2*n+1];
      free_index[n] = free_any[2*n] ? free_index[2*n] : free_index[2*n+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      alloc_valid <= 1'b0;
    end else begin
      alloc_slot <= free_index[1];
      alloc_valid <= free_any[1];
    end
  end

  // CREDITS

  logic       credit_enable;
  logic [7:0] credit_pending;   // free slots not yet offered to the controller
  logic [7:0] credit_held;      // offered and not yet used by a record
  logic       credit_issue;
  logic       slot_free;
  logic       record_refund;
  logic       record_charge;

  assign credit_issue = credit_enable && (credit_pending != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_enable <= 1'b0;
      credit_pending <= 8'd128;
      credit_held <= '0;
      credit_return <= 1'b0;
    end else if (pipe_clear) begin
      credit_enable <= 1'b0;
      credit_pending <= 8'd128;
      credit_held <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_enable <= credit_enable || clear_done;
      credit_pending <= credit_pending + {7'd0, slot_free} + {7'd0, record_refund} -
                        {7'd0, credit_issue};
      credit_held <= credit_held + {7'd0, credit_issue} - {7'd0, record_charge};
      credit_return <= credit_issue;
    end
  end

  // RECORD DECODE

  logic [1:0] record_type;
  logic       record_span;
  logic       record_mask;
  logic       record_marker;
  logic       record_chunk_end;
  logic       record_tile_end;
  logic       has_credit;
  logic       chunk_open;
  logic [5:0] record_errors;   // TYPE, MODE, EXTENT, MASK_LATE, MASK_COUNT, MARKER
  logic       record_bad;
  logic       record_accept;
  logic       record_placeholder;
  logic       record_store;
  logic       arrive_start;

  assign record_type = rec_data[1:0];
  assign record_span = (record_type == TYPE_SPAN);
  assign record_mask = (record_type == TYPE_MASK);
  assign record_marker = (record_type == TYPE_MARKER);
  assign record_tile_end = rec_data[3];
  assign record_chunk_end = rec_data[2] || rec_data[3];
  assign has_credit = (credit_held != 8'd0) && alloc_valid;
  assign chunk_open = (entry_count != complete_count);

  always_comb begin
    record_errors[0] = (record_type == TYPE_RESERVED);
    record_errors[1] = record_span && (rec_data[8:7] == 2'd3);
    record_errors[2] = record_span && (rec_data[23:19] < rec_data[18:14]);
    record_errors[3] = record_mask && tile_has_span;
    record_errors[4] = record_mask && (rec_data[25:24] == 2'd0);
    record_errors[5] = record_marker && !rec_data[2];
  end

  // A discarded record that ends an otherwise empty chunk keeps its slot as a
  // marker, because the chunk and tile end need a place in the dispatch order.
  assign record_bad = |record_errors;
  assign record_accept = has_credit && !record_bad;
  assign record_placeholder = has_credit && record_bad && record_chunk_end && !chunk_open;
  assign record_store = record_accept || record_placeholder;
  assign arrive_start = (arrive_state == ARRIVE_IDLE) && rec_valid && !pipe_clear;
  assign record_charge = arrive_start && has_credit;
  assign record_refund = arrive_start && has_credit && !record_store;

  // An OVERFLOW record's chunk and tile ends count only once a credited record
  // has come in its chunk, since no slot can keep them.
  logic chunk_credited;
  logic record_ends;

  assign record_ends = has_credit || chunk_credited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_credited <= 1'b0;
    end else if (pipe_clear) begin
      chunk_credited <= 1'b0;
    end else if (arrive_start) begin
      if (record_chunk_end && record_ends) begin
        chunk_credited <= 1'b0;
      end else if (has_credit) begin
        chunk_credited <= 1'b1;
      end
    end
  end

  logic        decode_store;
  logic        decode_span;
  logic        decode_mask;
  logic        decode_placeholder;
  logic        decode_chunk_end;
  logic        decode_tile_end;
  logic        decode_mark_tile;
  logic        decode_orphan;   // tile end of a record that has neither slot nor chunk
  logic [6:0]  decode_slot;
  logic [7:0]  decode_low;      // decode_slot[2:0], one-hot
  logic [15:0] arrive_key;
  logic [6:0]  arrive_errors;
  logic        decode_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (arrive_start),
    .test_enable (scan_en),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_span <= record_span;
    decode_mask <= record_mask;
    decode_placeholder <= record_placeholder;
    decode_chunk_end <= record_chunk_end && record_ends;
    decode_tile_end <= record_tile_end && record_ends;
    decode_mark_tile <= record_tile_end && (record_store || chunk_open);
    decode_orphan <= record_tile_end && record_ends && !record_store && !chunk_open;
    decode_slot <= alloc_slot;
    arrive_key <= rec_data[39:24];
    for (int k = 0; k < 8; k++) begin
      decode_low[k] <= (alloc_slot[2:0] == 3'(k));
    end
  end

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_store <= 1'b0;
    end else begin
      decode_store <= record_store;
    end
  end

  always_comb begin
    arrive_errors = '0;
    if (arrive_start) begin
      arrive_errors[6] = !has_credit;
      arrive_errors[5:0] = has_credit ? record_errors : 6'd0;
    end
  end

  // ARRIVAL SEQUENCE

  logic [2:0] arrive_step;
  logic [7:0] rank_count;
  logic [5:0] rank_part;
  logic       arrive_write;
  logic       start_compare;

  assign rec_ready = (arrive_state == ARRIVE_WORD0) && !pipe_clear;
  assign arrive_write = decode_store &&
                        ((arrive_state == ARRIVE_DECODE) || (arrive_state == ARRIVE_WORD0));
  assign order_insert = (arrive_state == ARRIVE_INSERT);
  assign chunk_close = (arrive_state == ARRIVE_MARK);
  assign start_compare = (arrive_state == ARRIVE_WORD0) && decode_store && decode_span &&
                         !decode_placeholder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_state <= ARRIVE_IDLE;
      arrive_step <= '0;
    end else if (pipe_clear) begin
      arrive_state <= ARRIVE_IDLE;
      arrive_step <= '0;
    end else begin
      case (arrive_state)
        ARRIVE_IDLE: begin
          if (arrive_start) begin
            arrive_state <= ARRIVE_DECODE;
          end
        end
        ARRIVE_DECODE: begin
          arrive_state <= ARRIVE_WORD0;
        end
        ARRIVE_WORD0: begin
          arrive_step <= '0;
          if (start_compare) begin
            arrive_state <= ARRIVE_COMPARE;
          end else if (decode_store) begin
            arrive_state <= ARRIVE_PLACE;
          end else if (decode_chunk_end) begin
            arrive_state <= ARRIVE_MARK;
          end else begin
            arrive_state <= ARRIVE_IDLE;
          end
        end
        ARRIVE_COMPARE: begin
          if (arrive_step == 3'd3) begin
            arrive_step <= '0;
            arrive_state <= ARRIVE_COUNT;
          end else begin
            arrive_step <= arrive_step + 3'd1;
          end
        end
        ARRIVE_COUNT: begin
          if (arrive_step == 3'd4) begin
            arrive_step <= '0;
            arrive_state <= ARRIVE_PLACE;
          end else begin
            arrive_step <= arrive_step + 3'd1;
          end
        end
        ARRIVE_PLACE: begin
          arrive_state <= ARRIVE_INSERT;
        end
        ARRIVE_INSERT: begin
          arrive_state <= decode_chunk_end ? ARRIVE_MARK : ARRIVE_IDLE;
        end
        default: begin
          arrive_state <= ARRIVE_IDLE;
        end
      endcase
    end
  end

  // Registered copy of the states that hold off pops, because order_pop
  // reaches the count registers and every group of the order array.
  logic arrive_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_busy <= 1'b0;
    end else begin
      arrive_busy <= !pipe_clear &&
                     (arrive_start ||
                      (arrive_state == ARRIVE_DECODE) ||
                      (arrive_state == ARRIVE_WORD0 && !start_compare && (decode_store || decode_chunk_end)) ||
                      (arrive_state == ARRIVE_COUNT && arrive_step == 3'd4) ||
                      (arrive_state == ARRIVE_PLACE) ||
                      (arrive_state == ARRIVE_INSERT && decode_chunk_end));
    end
  end

  // SLOT WRITE DECODE
  // Every per-slot write is decoded from registered group and low selects, so
  // no combinational net reaches all 128 slots. The group selects of key load
  // and member set are loaded the cycle before they act.

  logic [SLOTS-1:0]  member;
  logic [GROUPS-1:0] load_group;     // key and resident load, acts in ARRIVE_DECODE
  logic [GROUPS-1:0] member_group;   // member set, acts in ARRIVE_INSERT
  logic [GROUPS-1:0] member_clear;
  logic [GROUPS-1:0] member_any;
  logic [GROUPS-1:0] free_group;
  logic [7:0]        free_low;
  logic [6:0]        free_slot;
  logic              select_clk;      // group, low and position selects

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      member_any[g] = |member[8*g +: 8];
    end
  end

  // Group selects
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_group <= '0;
      member_group <= '0;
      member_clear <= '0;
      free_group <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        load_group[g] <= arrive_start && record_store && (alloc_slot[6:3] == 4'(g));
        member_group[g] <= (arrive_state == ARRIVE_PLACE) && !pipe_clear && decode_span &&
                           !decode_placeholder && (decode_slot[6:3] == 4'(g));
        member_clear[g] <= (chunk_close || pipe_clear) && (member_any[g] || member_group[g]);
        free_group[g] <= slot_free && !pipe_clear && (free_slot[6:3] == 4'(g));
      end
    end
  end

  always_ff @(posedge select_clk) begin
    for (int k = 0; k < 8; k++) begin
      free_low[k] <= (free_slot[2:0] == 3'(k));
    end
  end

  // KEY ARRAY
  // Each slot key is written once per record, so every slot has its own clock
  // gate instead of a hold multiplexer on all 16 bits.

  logic [SLOTS-1:0] key_load;
  logic [SLOTS-1:0] key_clk;
  logic [SLOTS-1:0] key_above;
  logic [SLOTS-1:0] above_next;
  logic [SLOTS-1:0] counted;

  for (genvar g = 0; g < GROUPS; g++) begin : g_load
    assign key_load[8*g +: 8] = {8{load_group[g]}} & decode_low;
  end

  // RANK BY COMPARE AND COUNT
  // Nibbles are compared from the least significant one, four cycles a key.
  // A member is a span of the arriving chunk, and it is counted when its key
  // is not above the arriving key, so equal keys keep arrival order. Each
  // group of sixteen slots has registered copies of the nibble select and of
  // the arriving nibble, cleared when the group holds no member. The clear
  // keeps synthesis from merging the copies. A cleared select compares zero
  // with zero, so key_above holds while its group's select is zero, and the
  // group's clock runs only for a compare and for the cycle that clears it.

  logic [3:0] select_next;
  logic [3:0] nibble_next;
  logic       first_next;
  logic       compare_request;
  logic [3:0] compare_select [COMPARE_GROUPS];
  logic [3:0] compare_nibble [COMPARE_GROUPS];
  logic       compare_first [COMPARE_GROUPS];

  always_comb begin
    select_next = '0;
    first_next = 1'b0;
    if (start_compare) begin
      select_next = 4'b0001;
      first_next = 1'b1;
    end else if (arrive_state == ARRIVE_COMPARE && arrive_step != 3'd3) begin
      select_next = 4'b0010 << arrive_step[1:0];
    end
    nibble_next = '0;
    for (int n = 0; n < 4; n++) begin
      nibble_next = nibble_next | ({4{select_next[n]}} & arrive_key[4*n +: 4]);
    end
  end

  assign compare_request = (select_next != 4'd0);

  for (genvar c = 0; c < COMPARE_GROUPS; c++) begin : g_compare
    logic        active;
    logic        compare_enable;
    logic        compare_clk;
    logic [3:0]  select_copy;
    logic [3:0]  nibble_copy;
    logic        first_copy;
    logic [15:0] above_part;

    assign active = member_any[2*c] || member_any[2*c+1];
    assign compare_enable = (active && compare_request) || (select_copy != 4'd0);

    clock_gate u_compare_gate (
      .clk         (clk),
      .enable      (compare_enable),
      .test_enable (scan_en),
      .gclk        (compare_clk)
    );

    always_ff @(posedge compare_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_copy <= '0;
        nibble_copy <= '0;
        first_copy <= 1'b0;
      end else begin
        select_copy <= active ? select_next : 4'd0;
        nibble_copy <= active ? nibble_next : 4'd0;
        first_copy <= active && first_next;
      end
    end

    always_ff @(posedge compare_clk) begin
      above_part <= above_next[16*c +: 16];
    end

    assign compare_select[c] = select_copy;
    assign compare_nibble[c] = nibble_copy;
    assign compare_first[c] = first_copy;
    assign key_above[16*c +: 16] = above_part;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int C = s / 16;
    logic [15:0] slot_key;
    logic [3:0]  slot_nibble;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_load[s]),
      .test_enable (scan_en),
      .gclk        (key_clk[s])
    );

    always_ff @(posedge key_clk[s]) begin
      slot_key <= rec_data[39:24];
    end

    always_comb begin
      slot_nibble = '0;
      for (int n = 0; n < 4; n++) begin
        slot_nibble = slot_nibble | ({4{compare_select[C][n]}} & slot_key[4*n +: 4]);
      end
    end

    assign above_next[s] = (slot_nibble > compare_nibble[C]) ||
                           ((slot_nibble == compare_nibble[C]) && key_above[s] && !compare_first[C]);
  end

  assign counted = member & ~key_above;

  // Quarter s of the members is added in count step s. Each quarter is
  // counted by an adder tree of its own, next to its 32 slots, and the step
  // selects one of the four 6-bit counts. quarter_select is zero or one-hot
  // (loaded with 0001, then shifted), so the select equals the count of the
  // selected members. One tree behind a 128-bit select missed setup by
  // 0.32 ns in the sort unit (closure-2), the select register's broadcast
  // across the unit taking most of the path.
  logic [3:0]  quarter_select;
  logic [5:0]  quarter_count [4];
  logic [5:0]  quarter_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_select <= '0;
    end else if (arrive_state == ARRIVE_COMPARE && arrive_step == 3'd3) begin
      quarter_select <= 4'b0001;
    end else begin
      quarter_select <= quarter_select << 1;
    end
  end

  // Adder trees, five levels
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [1:0] sum_pair [16];
    logic [2:0] sum_four [8];
    logic [3:0] sum_eight [4];
    logic [4:0] sum_sixteen [2];

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        sum_pair[i] = {1'b0, counted[32*q + 2*i]} + {1'b0, counted[32*q + 2*i + 1]};
      end
      for (int i = 0; i < 8; i++) begin
        sum_four[i] = {1'b0, sum_pair[2*i]} + {1'b0, sum_pair[2*i+1]};
      end
      for (int i = 0; i < 4; i++) begin
        sum_eight[i] = {1'b0, sum_four[2*i]} + {1'b0, sum_four[2*i+1]};
      end
      for (int i = 0; i < 2; i++) begin
        sum_sixteen[i] = {1'b0, sum_eight[2*i]} + {1'b0, sum_eight[2*i+1]};
      end
      quarter_count[q] = {1'b0, sum_sixteen[0]} + {1'b0, sum_sixteen[1]};
    end
  end

  always_comb begin
    quarter_sum = '0;
    for (int q = 0; q < 4; q++) begin
      quarter_sum = quarter_sum | ({6{quarter_select[q]}} & quarter_count[q]);
    end
  end

  // Count steps 0 to 3 take quarters 0 to 3 into rank_part, and steps 1 to 4
  // accumulate it.
  logic rank_clk;

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      ((arrive_state == ARRIVE_COMPARE) || (arrive_state == ARRIVE_COUNT)),
    .test_enable (scan_en),
    .gclk        (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    if (arrive_state == ARRIVE_COMPARE) begin
      rank_count <= '0;
      rank_part <= '0;
    end else begin
      rank_part <= quarter_sum;
      rank_count <= rank_count + {2'd0, rank_part};
    end
  end

  // POSITION DECODE
  // Pops are held off while a record is decoded and placed, so the counts
  // used for the position and for the chunk decisions stay fixed. The
  // position is decoded into registered group and low selects one cycle
  // before the insert or the tile mark acts on them.

  logic [6:0]        position;
  logic              position_mark;
  logic [GROUPS-1:0] insert_above;
  logic [GROUPS-1:0] insert_at;
  logic [GROUPS-1:0] mark_at;
  logic [7:0]        low_at_or_above;
  logic [7:0]        low_at;

  // Group 0 is never above the position, group 1 is above it exactly when the
  // position is in group 0, and low 0 is at or above it exactly when it is at
  // it. Those selects are the registers that already hold them: as registers
  // of their own, synthesis merged each pair and kept either name from one run
  // to the next, and release-3's check of the netlist against the RTL failed
  // on the registers behind them.
  logic [GROUPS-1:2] insert_above_reg;
  logic [7:1]        low_above_reg;

  assign insert_above = {insert_above_reg, insert_at[0], 1'b0};
  assign low_at_or_above = {low_above_reg, low_at[0]};

  always_comb begin
    if (arrive_state == ARRIVE_PLACE && decode_span && !decode_placeholder) begin
      position = 7'(complete_count + mask_waiting + rank_count);
    end else if (arrive_state == ARRIVE_WORD0) begin
      position = 7'(entry_count - 8'd1);
    end else begin
      position = entry_count[6:0];
    end
  end

  assign position_mark = decode_mark_tile && decode_chunk_end &&
                         ((arrive_state == ARRIVE_INSERT) ||
                          (arrive_state == ARRIVE_WORD0 && !decode_store));

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_above_reg <= '0;
      insert_at <= '0;
      mark_at <= '0;
    end else begin
      for (int g = 2; g < GROUPS; g++) begin
        insert_above_reg[g] <= (arrive_state == ARRIVE_PLACE) && !pipe_clear && (4'(g) > position[6:3]);
      end
      for (int g = 0; g < GROUPS; g++) begin
        insert_at[g] <= (arrive_state == ARRIVE_PLACE) && !pipe_clear && (position[6:3] == 4'(g));
        mark_at[g] <= position_mark && !pipe_clear && (position[6:3] == 4'(g));
      end
    end
  end

  always_ff @(posedge select_clk) begin
    for (int k = 1; k < 8; k++) begin
      low_above_reg[k] <= (3'(k) >= position[2:0]);
    end
    for (int k = 0; k < 8; k++) begin
      low_at[k] <= (3'(k) == position[2:0]);
    end
  end

  // ORDER ARRAY
  // Entry i holds the slot at dispatch position i. An insert moves the entries
  // at and above its position up by one, a pop moves every entry down. Each
  // entry has its own clock gate, so the data input is a three-way select
  // without hold. The move of a pop acts one cycle after the pop, from a
  // registered copy per group of eight entries, because the pop decision is
  // too deep to drive the whole array. Pops are at least two cycles apart, so
  // the head is in place again when the next pop reads it. A group above the
  // last entry does not move.

  logic [6:0]        order_slot [SLOTS+1];
  logic [SLOTS-1:0]  order_tile;
  logic [SLOTS-1:0]  tile_next;
  logic [SLOTS-1:0]  order_enable;
  logic [SLOTS-1:0]  order_clk;
  logic [GROUPS-1:0] shift_group;

  assign order_slot[SLOTS] = '0;

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_group <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        shift_group[g] <= order_pop && (entry_count > 8'(8 * g));
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_order
    localparam int G = i / 8;
    localparam int K = i % 8;
    logic       at_or_above;
    logic       at_place;
    logic       take_new;
    logic       take_below;
    logic [6:0] below;
    logic [6:0] entry_slot;

    if (i == 0) begin : g_bottom
      assign below = '0;
    end else begin : g_upper
      assign below = order_slot[i-1];
    end

    assign at_or_above = insert_above[G] || (insert_at[G] && low_at_or_above[K]);
    assign at_place = insert_at[G] && low_at[K];
    assign order_enable[i] = shift_group[G] || at_or_above;

    clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_enable[i]),
      .test_enable (scan_en),
      .gclk        (order_clk[i])
    );

    assign take_new = !shift_group[G] && at_place;
    assign take_below = !shift_group[G] && !at_place;

    always_ff @(posedge order_clk[i]) begin
      entry_slot <= ({7{shift_group[G]}} & order_slot[i+1]) |
                    ({7{take_new}} & decode_slot) |
                    ({7{take_below}} & below);
    end

    // An insert only moves entries of the arriving chunk, whose tile-end bits
    // are still clear, so every entry it moves or writes gets a clear bit.
    assign tile_next[i] = shift_group[G] ? ((i + 1 < SLOTS) && order_tile[(i+1)%SLOTS]) :
                          !at_or_above && (order_tile[i] || (mark_at[G] && low_at[K]));

    assign order_slot[i] = entry_slot;
  end

  // Tile-end bits
  for (genvar g = 0; g < GROUPS; g++) begin : g_tile
    logic       tile_enable;
    logic       tile_clk;
    logic [7:0] tile_part;

    assign tile_enable = shift_group[g] || insert_above[g] || insert_at[g] || mark_at[g];

    clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (tile_enable),
      .test_enable (scan_en),
      .gclk        (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_part <= tile_next[8*g +: 8];
    end

    assign order_tile[8*g +: 8] = tile_part;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      complete_count <= '0;
      mask_waiting <= '0;
      tile_has_span <= 1'b0;
    end else if (pipe_clear) begin
      entry_count <= '0;
      complete_count <= '0;
      mask_waiting <= '0;
      tile_has_span <= 1'b0;
    end else if (order_pop) begin
      entry_count <= entry_count - 8'd1;
      if (complete_count != 8'd0) begin
        complete_count <= complete_count - 8'd1;
      end else begin
        mask_waiting <= mask_waiting - 8'd1;
      end
    end else if (order_insert) begin
      entry_count <= entry_count + 8'd1;
      if (decode_mask && !decode_placeholder) begin
        mask_waiting <= mask_waiting + 8'd1;
      end
      if (decode_span && !decode_placeholder) begin
        tile_has_span <= 1'b1;
      end
    end else if (chunk_close) begin
      complete_count <= entry_count;
      mask_waiting <= '0;
      if (decode_tile_end) begin
        tile_has_span <= 1'b0;
      end
    end
  end

  // ORPHAN TILE ENDS
  // A record without credit that ends an otherwise empty chunk has no slot
  // for its tile end. The tile end is kept here with the number of entries
  // ahead of it, and is posted once they have all landed. Tile ends at one
  // position are counted up to three; a further one, or one at a second
  // position while the first still waits, is lost.

  logic [1:0] orphan_count;
  logic [7:0] orphan_ahead;
  logic       orphan_hold;
  logic       orphan_add;
  logic       orphan_post;

  assign orphan_hold = (orphan_count != 2'd0) && (orphan_ahead == 8'd0);
  assign orphan_add = chunk_close && decode_orphan &&
                      ((orphan_count == 2'd0) ||
                       ((orphan_ahead == entry_count) && (orphan_count != 2'd3)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan_count <= '0;
      orphan_ahead <= '0;
    end else if (pipe_clear) begin
      orphan_count <= '0;
      orphan_ahead <= '0;
    end else begin
      orphan_count <= orphan_count + {1'b0, orphan_add} - {1'b0, orphan_post};
      if (orphan_add && orphan_count == 2'd0) begin
        orphan_ahead <= entry_count;
      end else if (order_pop && orphan_ahead != 8'd0) begin
        orphan_ahead <= orphan_ahead - 8'd1;
      end
    end
  end

  // SLOT STATE

  logic [SLOTS-1:0] slot_freed;
  logic [SLOTS-1:0] member_set;
  logic [SLOTS-1:0] member_keep;

  for (genvar g = 0; g < GROUPS; g++) begin : g_state
    logic       slot_enable;
    logic       slot_clk;
    logic [7:0] resident_part;
    logic [7:0] member_part;

    assign slot_freed[8*g +: 8] = {8{free_group[g]}} & free_low;
    assign member_set[8*g +: 8] = {8{member_group[g]}} & decode_low;
    assign member_keep[8*g +: 8] = {8{!member_clear[g]}};
    assign slot_enable = load_group[g] || free_group[g] || member_group[g] || member_clear[g] ||
                         pipe_clear;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        resident_part <= '0;
        member_part <= '0;
      end else begin
        resident_part <= pipe_clear ? '0 :
                         (resident_part | key_load[8*g +: 8]) & ~slot_freed[8*g +: 8];
        member_part <= (member_part | member_set[8*g +: 8]) & member_keep[8*g +: 8];
      end
    end

    assign resident[8*g +: 8] = resident_part;
    assign member[8*g +: 8] = member_part;
  end

  // READ PIPELINE
  // Two records may be in flight between the order array and the output
  // register. The second is fetched only when the first is sure to land before
  // the second's word 0 overwrites the read register, because the read
  // register is the only store for word 1.

  logic       head_ready;
  logic       pop_block;
  logic       read_room;
  logic       send_word1;
  logic       send_from_second;
  logic       land;
  logic       post_pending;
  logic       out_valid;
  logic       out_free;

  logic       fetch0_valid;
  logic       fetch0_word1_sent;
  logic       fetch0_word0_in;
  logic       fetch0_word1_in;
  logic       fetch0_tile;
  logic [6:0] fetch0_slot;
  logic       fetch1_valid;
  logic       fetch1_word1_sent;
  logic       fetch1_tile;
  logic [6:0] fetch1_slot;

  logic       read_stage1;
  logic       read_stage1_word;
  logic       read_stage2;
  logic       read_stage2_word;
  logic       word0_arrives;
  logic       word1_arrives;
  logic       word1_present;

  assign head_ready = (entry_count != 8'd0) && ((complete_count != 8'd0) || (mask_waiting != 8'd0));
  assign pop_block = arrive_busy || ((arrive_state == ARRIVE_IDLE) && rec_valid);
  assign send_from_second = !(fetch0_valid && !fetch0_word1_sent);
  assign send_word1 = !arrive_write &&
                      ((fetch0_valid && !fetch0_word1_sent) || (fetch1_valid && !fetch1_word1_sent));
  // Pop is decided from registered state only, because it drives the order
  // array clock gates.
  assign read_room = !fetch0_valid ||
                     (!fetch1_valid && fetch0_word1_sent && !out_valid && !post_pending);
  assign order_pop = head_ready && !pop_block && !arrive_write && read_room && !orphan_hold &&
                     !(fetch0_valid && !fetch0_word1_sent) &&
                     !(fetch1_valid && !fetch1_word1_sent);

  assign slot_free = send_word1;
  assign free_slot = send_from_second ? fetch1_slot : fetch0_slot;

  // Select clock
  // The group selects are zero outside arrivals, pops, frees and clears, so
  // their clock runs for those and one cycle more, which returns them to zero.
  // The low selects are read only with a group select that loaded with them.
  logic select_request;
  logic select_live;

  assign select_request = arrive_start || (arrive_state != ARRIVE_IDLE) || order_pop ||
                          slot_free || pipe_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_live <= 1'b0;
    end else begin
      select_live <= select_request;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_request || select_live),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  assign word0_arrives = read_stage2 && !read_stage2_word;
  assign word1_arrives = read_stage2 && read_stage2_word;
  assign word1_present = fetch0_word1_in || word1_arrives;
  assign land = fetch0_valid && fetch0_word0_in && word1_present && out_free && !post_pending;

  // Bin port requests, arrival writes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_mem_en <= 1'b0;
      bin_write_en <= 1'b0;
      bin_read_en <= 1'b0;
      bin_addr <= '0;
    end else if (pipe_clear) begin
      bin_mem_en <= 1'b0;
      bin_write_en <= 1'b0;
      bin_read_en <= 1'b0;
    end else if (arrive_write) begin
      bin_mem_en <= 1'b1;
      bin_write_en <= 1'b1;
      bin_read_en <= 1'b0;
      bin_addr <= {decode_slot, (arrive_state == ARRIVE_DECODE)};
    end else if (order_pop) begin
      bin_mem_en <= 1'b1;
      bin_write_en <= 1'b0;
      bin_read_en <= 1'b1;
      bin_addr <= {order_slot[0], 1'b0};
    end else if (send_word1) begin
      bin_mem_en <= 1'b1;
      bin_write_en <= 1'b0;
      bin_read_en <= 1'b1;
      bin_addr <= {free_slot, 1'b1};
    end else begin
      bin_mem_en <= 1'b0;
      bin_write_en <= 1'b0;
      bin_read_en <= 1'b0;
    end
  end

  // Word 1 goes first, so word 0 can carry the marker type of a placeholder
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      ((arrive_state == ARRIVE_DECODE) || (arrive_state == ARRIVE_WORD0)),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (arrive_state == ARRIVE_DECODE) begin
      bin_wdata <= rec_data[127:64];
    end else begin
      bin_wdata <= {rec_data[63:2], decode_placeholder ? TYPE_MARKER : rec_data[1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage1_word <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage2_word <= 1'b0;
    end else if (pipe_clear) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= bin_mem_en && bin_read_en;
      read_stage1_word <= bin_addr[0];
      read_stage2 <= read_stage1;
      read_stage2_word <= read_stage1_word;
    end
  end

  // Fetch queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch0_valid <= 1'b0;
      fetch0_word1_sent <= 1'b0;
      fetch0_word0_in <= 1'b0;
      fetch0_word1_in <= 1'b0;
      fetch1_valid <= 1'b0;
      fetch1_word1_sent <= 1'b0;
    end else if (pipe_clear) begin
      fetch0_valid <= 1'b0;
      fetch0_word1_sent <= 1'b0;
      fetch0_word0_in <= 1'b0;
      fetch0_word1_in <= 1'b0;
      fetch1_valid <= 1'b0;
      fetch1_word1_sent <= 1'b0;
    end else begin
      if (land) begin
        fetch0_valid <= fetch1_valid || order_pop;
        fetch0_word1_sent <= fetch1_valid && (fetch1_word1_sent || (send_word1 && send_from_second));
        fetch0_word0_in <= 1'b0;
        fetch0_word1_in <= 1'b0;
        fetch1_valid <= 1'b0;
        fetch1_word1_sent <= 1'b0;
      end else begin
        if (order_pop && !fetch0_valid) begin
          fetch0_valid <= 1'b1;
          fetch0_word1_sent <= 1'b0;
        end else if (send_word1 && !send_from_second) begin
          fetch0_word1_sent <= 1'b1;
        end
        if (word0_arrives) begin
          fetch0_word0_in <= 1'b1;
        end
        if (word1_arrives) begin
          fetch0_word1_in <= 1'b1;
        end
        if (order_pop && fetch0_valid) begin
          fetch1_valid <= 1'b1;
          fetch1_word1_sent <= 1'b0;
        end else if (send_word1 && send_from_second) begin
          fetch1_word1_sent <= 1'b1;
        end
      end
    end
  end

  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (land || order_pop),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (land) begin
      fetch0_slot <= order_pop ? order_slot[0] : fetch1_slot;
      fetch0_tile <= order_pop ? order_tile[0] : fetch1_tile;
    end else if (!fetch0_valid) begin
      fetch0_slot <= order_slot[0];
      fetch0_tile <= order_tile[0];
    end else begin
      fetch1_slot <= order_slot[0];
      fetch1_tile <= order_tile[0];
    end
  end

  // Word 0 stage: record bits [63:32], [25:4] and [1:0]
  logic [55:0] stage_word0;
  logic        word0_clk;

  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word0_arrives),
    .test_enable (scan_en),
    .gclk        (word0_clk)
  );

  always_ff @(posedge word0_clk) begin
    stage_word0 <= {bin_rdata[63:32], bin_rdata[25:4], bin_rdata[1:0]};
  end

  // LANDING AND GROUPS

  logic [1:0]  stage_type;
  logic        stage_open_flag;
  logic        stage_close_flag;
  logic        stage_soft_flag;
  logic [19:0] stage_clip;
  logic        land_span;
  logic        land_mask;
  logic        opening;
  logic        in_group;
  logic        closing;
  logic        land_group_error;

  logic        group_open;
  logic        group_soft;
  logic [19:0] group_clip;
  logic        pending_resolve;
  logic        pending_tile;
  logic        post_resolve;
  logic        post_tile_end;
  logic        post_group_error;

  assign stage_type = stage_word0[1:0];
  assign stage_open_flag = stage_word0[2];
  assign stage_close_flag = stage_word0[3];
  assign stage_soft_flag = stage_word0[4];
  assign stage_clip = bin_rdata[43:24];
  assign land_span = land && (stage_type == TYPE_SPAN);
  assign land_mask = land && (stage_type == TYPE_MASK);

  assign opening = stage_open_flag && !group_open;
  assign in_group = group_open || opening;
  assign closing = stage_close_flag && in_group;
  assign land_group_error = land_span && ((stage_open_flag && group_open) || (stage_close_flag && !in_group));

  assign post_pending = pending_resolve || pending_tile;
  assign orphan_post = orphan_hold && !fetch0_valid && !post_pending;
  assign post_resolve = out_free && (pending_resolve || (pending_tile && group_open));
  assign post_tile_end = out_free && !pending_resolve && pending_tile && !group_open;
  assign post_group_error = out_free && !pending_resolve && pending_tile && group_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      pending_resolve <= 1'b0;
      pending_tile <= 1'b0;
    end else if (pipe_clear) begin
      group_open <= 1'b0;
      pending_resolve <= 1'b0;
      pending_tile <= 1'b0;
    end else if (land) begin
      pending_tile <= fetch0_tile;
      if (land_span) begin
        group_open <= in_group;
        pending_resolve <= closing;
      end
    end else if (post_resolve) begin
      group_open <= 1'b0;
      pending_resolve <= 1'b0;
    end else if (post_tile_end) begin
      pending_tile <= 1'b0;
    end else if (orphan_post) begin
      pending_tile <= 1'b1;
    end
  end

  logic group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (land_span && opening),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_soft <= stage_soft_flag;
    group_clip <= stage_clip;
  end

  // OUTPUT REGISTER

  logic        out_mask;
  logic [1:0]  out_kind;
  logic        out_group;
  logic        out_soft;
  logic        out_open;
  logic [55:5] out_word0;
  logic [63:0] out_word1;
  logic        out_done;
  logic        copy_last;

  assign span_valid = out_valid && !out_mask;
  assign out_done = (span_valid && span_ready) || copy_last;
  assign out_free = !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mask <= 1'b0;
    end else if (pipe_clear) begin
      out_valid <= 1'b0;
      out_mask <= 1'b0;
    end else if (land_span || land_mask || post_resolve || post_tile_end) begin
      out_valid <= 1'b1;
      out_mask <= land_mask;
    end else if (out_done) begin
      out_valid <= 1'b0;
      out_mask <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_kind <= KIND_PAINT;
      out_group <= 1'b0;
      out_open <= 1'b0;
      out_soft <= 1'b0;
    end else if (land_span || land_mask) begin
      out_kind <= KIND_PAINT;
      out_group <= in_group;
      out_open <= opening;
      out_soft <= in_group && (opening ? stage_soft_flag : group_soft);
    end else if (post_resolve) begin
      out_kind <= KIND_RESOLVE;
      out_group <= 1'b1;
      out_open <= 1'b0;
      out_soft <= 1'b0;
    end else if (post_tile_end) begin
      out_kind <= KIND_TILE_END;
      out_group <= 1'b0;
      out_open <= 1'b0;
      out_soft <= 1'b0;
    end
  end

  // The data fields load on every cycle the register is empty while a record
  // or a post waits, so the land decision drives only the flags and the clip
  // select. The fields are read only while out_valid is set.
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free && (fetch0_valid || post_pending)),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word0 <= stage_word0[55:5];
    out_word1[23:0] <= bin_rdata[23:0];
    out_word1[63:44] <= bin_rdata[63:44];
    if (post_resolve || (land_span && group_open && !opening)) begin
      out_word1[43:24] <= group_clip;
    end else if (land_mask || opening) begin
      out_word1[43:24] <= bin_rdata[43:24];
    end else begin
      out_word1[43:24] <= FULL_TILE;
    end
  end

  assign span_kind = out_kind;
  assign span_mode = out_word0[6:5];
  assign span_row = out_word0[11:7];
  assign span_x0 = out_word0[16:12];
  assign span_x1 = out_word0[21:17];
  assign span_cov = out_word0[39:32];
  assign span_c = out_word0[47:40];
  assign span_m = out_word0[55:48];
  assign span_y = out_word1[7:0];
  assign span_k = out_word1[15:8];
  assign span_a = out_word1[23:16];
  assign span_clip_x0 = out_word1[28:24];
  assign span_clip_y0 = out_word1[33:29];
  assign span_clip_x1 = out_word1[38:34];
  assign span_clip_y1 = out_word1[43:39];
  assign span_group = out_group;
  assign span_soft = out_soft;
  assign span_open = out_open;

  // MASK COPY
  // The copy waits for mask_unit_busy low and for one cycle after the last
  // span hand-over, because busy rises only on the cycle after it.

  logic       span_taken;
  logic [1:0] copy_index;
  logic       copy_step;
  logic [8:0] copy_address;
  logic [1:0] copy_count;

  assign copy_count = out_word0[23:22];
  assign copy_step = out_valid && out_mask &&
                     ((copy_index != 2'd0) || (!mask_unit_busy && !span_taken));
  assign copy_last = copy_step && (copy_index == copy_count - 2'd1);
  assign copy_address = {1'b0, out_word0[21:14]} + {7'd0, copy_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_taken <= 1'b0;
      copy_index <= '0;
      mask_we <= 1'b0;
    end else if (pipe_clear) begin
      span_taken <= 1'b0;
      copy_index <= '0;
      mask_we <= 1'b0;
    end else begin
      span_taken <= span_valid && span_ready;
      if (copy_last) begin
        copy_index <= '0;
      end else if (copy_step) begin
        copy_index <= copy_index + 2'd1;
      end
      mask_we <= copy_step && !copy_address[8];
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_step),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    mask_waddr <= copy_address[7:0];
    case (copy_index)
      2'd0: mask_wdata <= out_word0[55:24];
      2'd1: mask_wdata <= out_word1[31:0];
      default: mask_wdata <= out_word1[63:32];
    endcase
  end

  // ERRORS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_set <= '0;
    end else begin
      err_set[6:0] <= arrive_errors;
      err_set[7] <= !pipe_clear && ((land && land_group_error) || post_group_error);
    end
  end

endmodule
