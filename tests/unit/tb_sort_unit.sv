// Unit testbench of sort_unit against a reference of the dispatch order, credits and mask copies.
`timescale 1ns/1ps

module tb_sort_unit;

  localparam int MAX_ITEMS = 8192;
  localparam int MAX_MASKS = 1024;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pipe_clear = 1'b0;
  logic         rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic         rec_ready;
  logic         credit_return;
  logic         clear_done;
  logic         bin_mem_en;
  logic         bin_write_en;
  logic         bin_read_en;
  logic [7:0]   bin_addr;
  logic [63:0]  bin_wdata;
  logic [63:0]  bin_rdata = '0;
  logic         mask_we;
  logic [7:0]   mask_waddr;
  logic [31:0]  mask_wdata;
  logic         mask_unit_busy;
  logic         span_valid;
  logic         span_ready = 1'b0;
  logic [1:0]   span_kind;
  logic [4:0]   span_row;
  logic [4:0]   span_x0;
  logic [4:0]   span_x1;
  logic [1:0]   span_mode;
  logic [7:0]   span_cov;
  logic [7:0]   span_c;
  logic [7:0]   span_m;
  logic [7:0]   span_y;
  logic [7:0]   span_k;
  logic [7:0]   span_a;
  logic         span_group;
  logic         span_soft;
  logic         span_open;
  logic [4:0]   span_clip_x0;
  logic [4:0]   span_clip_y0;
  logic [4:0]   span_clip_x1;
  logic [4:0]   span_clip_y1;
  logic [7:0]   err_set;

  always #3.75 clk = ~clk;

  sort_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_clear     (pipe_clear),
    .scan_en        (1'b0),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .credit_return  (credit_return),
    .clear_done     (clear_done),
    .bin_mem_en     (bin_mem_en),
    .bin_write_en   (bin_write_en),
    .bin_read_en    (bin_read_en),
    .bin_addr       (bin_addr),
    .bin_wdata      (bin_wdata),
    .bin_rdata      (bin_rdata),
    .mask_we        (mask_we),
    .mask_waddr     (mask_waddr),
    .mask_wdata     (mask_wdata),
    .mask_unit_busy (mask_unit_busy),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_kind      (span_kind),
    .span_row       (span_row),
    .span_x0        (span_x0),
    .span_x1        (span_x1),
    .span_mode      (span_mode),
    .span_cov       (span_cov),
    .span_c         (span_c),
    .span_m         (span_m),
    .span_y         (span_y),
    .span_k         (span_k),
    .span_a         (span_a),
    .span_group     (span_group),
    .span_soft      (span_soft),
    .span_open      (span_open),
    .span_clip_x0   (span_clip_x0),
    .span_clip_y0   (span_clip_y0),
    .span_clip_x1   (span_clip_x1),
    .span_clip_y1   (span_clip_y1),
    .err_set        (err_set)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // BIN MEMORY MODEL
  // The macro samples the request flops at the edge after they load, and the
  // wrapper register holds the last read word.

  logic [63:0] bin_mem [256];
  logic [63:0] macro_dout;
  logic        read_pending = 1'b0;

  always @(posedge clk) begin
    if (bin_mem_en && bin_write_en) begin
      bin_mem[bin_addr] <= bin_wdata;
    end
    if (bin_mem_en && bin_read_en) begin
      macro_dout <= bin_mem[bin_addr];
    end
    read_pending <= bin_mem_en && bin_read_en;
    if (read_pending) begin
      bin_rdata <= macro_dout;
    end
  end

  // CLEAR PASS MODEL

  logic [8:0] clear_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_left <= 9'd256;
    end else if (pipe_clear) begin
      clear_left <= 9'd256;
    end else if (clear_left != 0) begin
      clear_left <= clear_left - 9'd1;
    end
  end

  assign clear_done = (clear_left == 0);

  // MASK UNIT MODEL

  int ready_percent = 100;
  int busy_max = 3;
  int busy_left = 0;
  logic busy_q = 1'b0;

  assign mask_unit_busy = (busy_left != 0);

  always @(posedge clk) begin
    busy_q <= mask_unit_busy;
    if (span_valid && span_ready && span_kind == 2'd0) begin
      busy_left <= 1 + ($urandom % busy_max);
    end else if (busy_left != 0) begin
      busy_left <= busy_left - 1;
    end
    span_ready <= ($urandom % 100) < ready_percent;
  end

  // REFERENCE STATE

  logic [89:0] expect_item [MAX_ITEMS];
  int          expect_masks_before [MAX_ITEMS];
  int          expect_count = 0;
  int          taken_count = 0;
  logic [39:0] expect_mask [MAX_MASKS];
  int          expect_mask_items_before [MAX_MASKS];
  int          expect_mask_count = 0;
  int          mask_write_count = 0;
  int          expect_errors [8];
  int          seen_errors [8];

  logic [127:0] chunk_record [256];
  logic         chunk_bad [256];
  int           chunk_size = 0;
  logic         group_open = 1'b0;
  logic         group_soft = 1'b0;
  logic [19:0]  group_clip = '0;
  logic         chunk_credited = 1'b0;

  function automatic logic [89:0] pack_item(input logic [1:0] kind, input logic [127:0] r,
                                             input logic group, input logic soft_mask,
                                             input logic opens, input logic [19:0] clip);
    return {kind, r[13:9], r[18:14], r[23:19], r[8:7], r[47:40], r[55:48], r[63:56],
            r[71:64], r[79:72], r[87:80], group, soft_mask, opens, clip};
  endfunction

  function automatic logic [89:0] compare_mask(input logic [1:0] kind);
    if (kind == 2'd0) begin
      return {90{1'b1}};
    end else if (kind == 2'd1) begin
      return {2'b11, 65'd0, 1'b1, 2'b00, {20{1'b1}}};
    end
    return {2'b11, 88'd0};
  endfunction

  task automatic push_item(input logic [89:0] item);
    expect_item[expect_count] = item;
    expect_masks_before[expect_count] = expect_mask_count;
    expect_count++;
  endtask

  // Called at the end of each chunk with the records in arrival order
  task automatic reference_chunk(input logic tile_end);
    logic [127:0] r;
    logic [127:0] sorted [256];
    int           sorted_size;
    int           j;
    logic         opening;
    logic         in_group;
    logic [19:0]  clip;

    // stable insertion sort of the good spans by key
    sorted_size = 0;
    for (int i = 0; i < chunk_size; i++) begin
      r = chunk_record[i];
      if (!chunk_bad[i] && r[1:0] == 2'd0) begin
        j = sorted_size;
        while (j > 0 && sorted[j-1][39:24] > r[39:24]) begin
          sorted[j] = sorted[j-1];
          j--;
        end
        sorted[j] = r;
        sorted_size++;
      end
    end

    // groups in dispatch order
    for (int i = 0; i < sorted_size; i++) begin
      r = sorted[i];
      if (r[4] && group_open) begin
        expect_errors[7]++;
      end
      opening = r[4] && !group_open;
      in_group = group_open || opening;
      if (r[5] && !in_group) begin
        expect_errors[7]++;
      end
      clip = opening ? r[107:88] : (group_open ? group_clip : {5'd31, 5'd31, 5'd0, 5'd0});
      push_item(pack_item(2'd0, r, in_group, in_group && (opening ? r[6] : group_soft), opening, clip));
      if (opening) begin
        group_open = 1'b1;
        group_soft = r[6];
        group_clip = r[107:88];
      end
      if (r[5] && in_group) begin
        push_item(pack_item(2'd1, '0, 1'b1, 1'b0, 1'b0, group_clip));
        group_open = 1'b0;
      end
    end

    if (tile_end) begin
      if (group_open) begin
        expect_errors[7]++;
        push_item(pack_item(2'd1, '0, 1'b1, 1'b0, 1'b0, group_clip));
        group_open = 1'b0;
      end
      push_item(pack_item(2'd2, '0, 1'b0, 1'b0, 1'b0, '0));
    end
    chunk_size = 0;
  endtask

  task automatic reference_clear();
    chunk_size = 0;
    chunk_credited = 1'b0;
    group_open = 1'b0;
    expect_count = taken_count;
    expect_mask_count = mask_write_count;
  endtask

  // MONITORS

  int measure_first = -1;
  int measure_last = 0;
  int measure_items = 0;
  logic [89:0] seen_item;
  logic [89:0] select;

  always @(posedge clk) begin
    if (rst_n && span_valid && span_ready) begin
      seen_item = {span_kind, span_row, span_x0, span_x1, span_mode, span_cov, span_c, span_m,
                   span_y, span_k, span_a, span_group, span_soft, span_open,
                   span_clip_y1, span_clip_x1, span_clip_y0, span_clip_x0};
      if (taken_count >= expect_count) begin
        $display("ERROR %0d: unexpected item kind %0d", cycle, span_kind);
        errors++;
      end else begin
        select = compare_mask(expect_item[taken_count][89:88]);
        if ((seen_item & select) !== (expect_item[taken_count] & select)) begin
          $display("ERROR %0d: item %0d is %h, expected %h", cycle, taken_count,
                   seen_item & select, expect_item[taken_count] & select);
          errors++;
        end
        if (mask_write_count != expect_masks_before[taken_count]) begin
          $display("ERROR %0d: item %0d taken after %0d mask writes, expected %0d", cycle,
                   taken_count, mask_write_count, expect_masks_before[taken_count]);
          errors++;
        end
      end
      if (span_kind == 2'd0) begin
        if (measure_first < 0) begin
          measure_first = cycle;
        end
        measure_last = cycle;
        measure_items++;
      end
      taken_count++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && mask_we) begin
      if (mask_write_count >= expect_mask_count) begin
        $display("ERROR %0d: unexpected mask write %h", cycle, mask_waddr);
        errors++;
      end else begin
        if ({mask_waddr, mask_wdata} !== expect_mask[mask_write_count]) begin
          $display("ERROR %0d: mask write %h:%h, expected %h", cycle, mask_waddr, mask_wdata,
                   expect_mask[mask_write_count]);
          errors++;
        end
        if (taken_count != expect_mask_items_before[mask_write_count]) begin
          $display("ERROR %0d: mask write with %0d items taken, expected %0d", cycle,
                   taken_count, expect_mask_items_before[mask_write_count]);
          errors++;
        end
      end
      if (busy_q) begin
        $display("ERROR %0d: mask write decided while the mask unit was busy", cycle);
        errors++;
      end
      mask_write_count++;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst_n && err_set[b]) begin
        seen_errors[b]++;
      end
    end
  end

  // GATE CHECKS
  // At an edge where a clock gate is closed, every register behind it must
  // already hold the value that its next-state logic gives. Registers whose
  // value is read only after a select or a valid loads with them are checked
  // at those loads.

  int gate_misses = 0;

  task automatic gate_miss(input string gate);
    gate_misses++;
    errors++;
    if (gate_misses <= 20) begin
      $display("ERROR %0d: %s closed on a load", cycle, gate);
    end
  endtask

  logic [15:0] load_group_next;
  logic [15:0] member_group_next;
  logic [15:0] member_clear_next;
  logic [15:0] free_group_next;
  logic [15:0] insert_at_next;
  logic [15:0] mark_at_next;
  logic [15:0] shift_group_next;
  logic [15:2] insert_above_next;
  logic [7:0]  free_low_next;
  logic [7:0]  low_at_next;
  logic [7:1]  low_above_next;
  logic        placing;

  always_comb begin
    placing = (dut.arrive_state == dut.ARRIVE_PLACE) && !dut.pipe_clear;
    for (int g = 0; g < 16; g++) begin
      load_group_next[g] = dut.arrive_start && dut.record_store && (dut.alloc_slot[6:3] == 4'(g));
      member_group_next[g] = placing && dut.decode_span && !dut.decode_placeholder &&
                             (dut.decode_slot[6:3] == 4'(g));
      member_clear_next[g] = (dut.chunk_close || dut.pipe_clear) &&
                             (dut.member_any[g] || dut.member_group[g]);
      free_group_next[g] = dut.slot_free && !dut.pipe_clear && (dut.free_slot[6:3] == 4'(g));
      insert_at_next[g] = placing && (dut.position[6:3] == 4'(g));
      mark_at_next[g] = dut.position_mark && !dut.pipe_clear && (dut.position[6:3] == 4'(g));
      shift_group_next[g] = dut.order_pop && (dut.entry_count > 8'(8 * g));
    end
    for (int g = 2; g < 16; g++) begin
      insert_above_next[g] = placing && (4'(g) > dut.position[6:3]);
    end
    for (int k = 0; k < 8; k++) begin
      free_low_next[k] = (dut.free_slot[2:0] == 3'(k));
      low_at_next[k] = (dut.position[2:0] == 3'(k));
    end
    for (int k = 1; k < 8; k++) begin
      low_above_next[k] = (3'(k) >= dut.position[2:0]);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (!dut.u_decode_gate.enable && dut.arrive_start &&
          ({dut.decode_span, dut.decode_mask, dut.decode_placeholder, dut.decode_chunk_end,
            dut.decode_tile_end, dut.decode_mark_tile, dut.decode_orphan, dut.decode_slot,
            dut.arrive_key, dut.decode_low, dut.decode_store} !=
           {dut.record_span, dut.record_mask, dut.record_placeholder,
            dut.record_chunk_end && dut.record_ends, dut.record_tile_end && dut.record_ends,
            dut.record_tile_end && (dut.record_store || dut.chunk_open),
            dut.record_tile_end && dut.record_ends && !dut.record_store && !dut.chunk_open,
            dut.alloc_slot, rec_data[39:24], 8'd1 << dut.alloc_slot[2:0], dut.record_store})) begin
        gate_miss("u_decode_gate");
      end

      if (!dut.u_select_gate.enable &&
          (({dut.load_group, dut.member_group, dut.member_clear, dut.free_group, dut.insert_at,
             dut.mark_at, dut.shift_group, dut.insert_above_reg} !=
            {load_group_next, member_group_next, member_clear_next, free_group_next,
             insert_at_next, mark_at_next, shift_group_next, insert_above_next}) ||
           (dut.slot_free && (dut.free_low != free_low_next)) ||
           ((placing || dut.position_mark) &&
            ({dut.low_at, dut.low_above_reg} != {low_at_next, low_above_next})))) begin
        gate_miss("u_select_gate");
      end

      if (!dut.u_rank_gate.enable &&
          (((dut.arrive_state == dut.ARRIVE_COMPARE) && ({dut.rank_count, dut.rank_part} != '0)) ||
           ((dut.arrive_state == dut.ARRIVE_COUNT) &&
            ({dut.rank_count, dut.rank_part} !=
             {dut.rank_count + {2'd0, dut.rank_part}, dut.quarter_sum})))) begin
        gate_miss("u_rank_gate");
      end

      if (!dut.u_wdata_gate.enable &&
          (((dut.arrive_state == dut.ARRIVE_DECODE) && (bin_wdata != rec_data[127:64])) ||
           ((dut.arrive_state == dut.ARRIVE_WORD0) &&
            (bin_wdata != {rec_data[63:2], dut.decode_placeholder ? dut.TYPE_MARKER : rec_data[1:0]})))) begin
        gate_miss("u_wdata_gate");
      end

      if (!dut.u_fetch_gate.enable &&
          ((dut.land && ({dut.fetch0_slot, dut.fetch0_tile} !=
                         (dut.order_pop ? {dut.order_slot[0], dut.order_tile[0]} :
                                          {dut.fetch1_slot, dut.fetch1_tile}))) ||
           (!dut.land && dut.order_pop && !dut.fetch0_valid &&
            ({dut.fetch0_slot, dut.fetch0_tile} != {dut.order_slot[0], dut.order_tile[0]})) ||
           (!dut.land && dut.order_pop && dut.fetch0_valid &&
            ({dut.fetch1_slot, dut.fetch1_tile} != {dut.order_slot[0], dut.order_tile[0]})))) begin
        gate_miss("u_fetch_gate");
      end

      if (!dut.u_word0_gate.enable && dut.word0_arrives &&
          (dut.stage_word0 != {bin_rdata[63:32], bin_rdata[25:4], bin_rdata[1:0]})) begin
        gate_miss("u_word0_gate");
      end

      if (!dut.u_group_gate.enable && dut.land_span && dut.opening &&
          ({dut.group_soft, dut.group_clip} != {dut.stage_soft_flag, dut.stage_clip})) begin
        gate_miss("u_group_gate");
      end

      // The output words are read only while out_valid is set, so the loads
      // that count are those that set it.
      if (!dut.u_out_gate.enable && (dut.land || dut.post_resolve || dut.post_tile_end) &&
          ({dut.out_word0, dut.out_word1} !=
           {dut.stage_word0[55:5], bin_rdata[63:44],
            (dut.post_resolve || (dut.land_span && dut.group_open && !dut.opening)) ? dut.group_clip :
            (dut.land_mask || dut.opening) ? bin_rdata[43:24] : dut.FULL_TILE,
            bin_rdata[23:0]})) begin
        gate_miss("u_out_gate");
      end

      if (!dut.u_copy_gate.enable && dut.copy_step &&
          ({mask_waddr, mask_wdata} !=
           {dut.copy_address[7:0], (dut.copy_index == 2'd0) ? dut.out_word0[55:24] :
                                   (dut.copy_index == 2'd1) ? dut.out_word1[31:0] :
                                                              dut.out_word1[63:32]})) begin
        gate_miss("u_copy_gate");
      end
    end
  end

  logic [7:0]  compare_open;
  logic [15:0] slot_open;
  logic [15:0] tile_open;

  for (genvar c = 0; c < 8; c++) begin : g_compare_check
    assign compare_open[c] = dut.g_compare[c].compare_enable;

    always @(posedge clk) begin
      if (rst_n && !dut.g_compare[c].compare_enable &&
          (({dut.compare_select[c], dut.compare_nibble[c], dut.compare_first[c]} !=
            (dut.g_compare[c].active ? {dut.select_next, dut.nibble_next, dut.first_next} : 9'd0)) ||
           (dut.key_above[16*c +: 16] != dut.above_next[16*c +: 16]))) begin
        gate_miss($sformatf("g_compare[%0d].u_compare_gate", c));
      end
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_group_check
    assign slot_open[g] = dut.g_state[g].slot_enable;
    assign tile_open[g] = dut.g_tile[g].tile_enable;

    always @(posedge clk) begin
      if (rst_n && !dut.g_state[g].slot_enable &&
          ((dut.resident[8*g +: 8] !=
            (dut.pipe_clear ? 8'd0 : (dut.resident[8*g +: 8] | dut.key_load[8*g +: 8]) &
                                     ~dut.slot_freed[8*g +: 8])) ||
           (dut.member[8*g +: 8] !=
            ((dut.member[8*g +: 8] | dut.member_set[8*g +: 8]) & dut.member_keep[8*g +: 8])))) begin
        gate_miss($sformatf("g_state[%0d].u_slot_gate", g));
      end
      if (rst_n && !dut.g_tile[g].tile_enable &&
          (dut.order_tile[8*g +: 8] != dut.tile_next[8*g +: 8])) begin
        gate_miss($sformatf("g_tile[%0d].u_tile_gate", g));
      end
    end
  end

  // CONTROLLER MODEL

  int credits = 0;
  int credit_pulses = 0;
  int gap = 21;

  always @(posedge clk) begin
    if (rst_n && credit_return) begin
      credits++;
      credit_pulses++;
      if (!clear_done) begin
        $display("ERROR %0d: credit before the clear pass ended", cycle);
        errors++;
      end
    end
  end

  // Mask copies are expected in arrival order, and may happen before the chunk ends
  task automatic reference_mask(input logic [127:0] r);
    logic [8:0] address;
    for (int w = 0; w < r[25:24]; w++) begin
      address = {1'b0, r[23:16]} + 9'(w);
      if (!address[8]) begin
        expect_mask[expect_mask_count] = {address[7:0], r[32*w+32 +: 32]};
        expect_mask_items_before[expect_mask_count] = expect_count;
        expect_mask_count++;
      end
    end
  endtask

  task automatic send(input logic [127:0] r, input logic bad, input logic use_credit);
    if (use_credit) begin
      while (credits == 0) @(posedge clk);
      credits--;
    end
    // Inputs change on the falling edge, because Verilator makes these
    // assignments blocking and the clock gates latch their enables while the
    // clock is low.
    @(negedge clk);
    rec_data <= r;
    rec_valid <= 1'b1;
    @(negedge clk);
    while (!rec_ready) @(negedge clk);
    rec_valid <= 1'b0;
    chunk_record[chunk_size] = r;
    chunk_bad[chunk_size] = bad;
    if (!bad && r[1:0] == 2'd1) begin
      reference_mask(r);
    end
    chunk_size++;
    // A record without credit ends its chunk and tile only if a credited record came
    // in that chunk (Protocol errors).
    chunk_credited = chunk_credited || use_credit;
    if ((r[2] || r[3]) && chunk_credited) begin
      reference_chunk(r[3]);
      chunk_credited = 1'b0;
    end
    repeat (gap) @(posedge clk);
  endtask

  function automatic logic [127:0] span_record(input logic [15:0] key, input logic [4:0] row,
                                               input logic [4:0] x0, input logic [4:0] x1,
                                               input logic [1:0] mode, input logic [39:0] colour,
                                               input logic opens, input logic closes,
                                               input logic soft_mask, input logic [19:0] clip,
                                               input logic chunk_end, input logic tile_end);
    logic [127:0] r;
    r = '0;
    r[1:0] = 2'd0;
    r[2] = chunk_end;
    r[3] = tile_end;
    r[4] = opens;
    r[5] = closes;
    r[6] = soft_mask;
    r[8:7] = mode;
    r[13:9] = row;
    r[18:14] = x0;
    r[23:19] = x1;
    r[39:24] = key;
    r[47:40] = 8'd200;
    r[87:48] = colour;
    r[107:88] = clip;
    return r;
  endfunction

  function automatic logic [127:0] mask_record(input logic [7:0] address, input logic [1:0] count,
                                               input logic [95:0] words, input logic chunk_end,
                                               input logic tile_end);
    logic [127:0] r;
    r = '0;
    r[1:0] = 2'd1;
    r[2] = chunk_end;
    r[3] = tile_end;
    r[23:16] = address;
    r[25:24] = count;
    r[127:32] = words;
    return r;
  endfunction

  function automatic logic [127:0] marker_record(input logic chunk_end, input logic tile_end);
    logic [127:0] r;
    r = '0;
    r[1:0] = 2'd2;
    r[2] = chunk_end;
    r[3] = tile_end;
    return r;
  endfunction

  function automatic logic [127:0] random_span(input logic [15:0] key_range, input logic chunk_end,
                                               input logic tile_end);
    logic [4:0] x0;
    logic [4:0] x1;
    x0 = 5'($urandom % 32);
    x1 = x0 + 5'($urandom % (32 - x0));
    return span_record(16'($urandom % key_range), 5'($urandom), x0, x1, 2'($urandom % 3),
                       {$urandom, 8'($urandom)}, 1'b0, 1'b0, 1'b0, '0, chunk_end, tile_end);
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (taken_count == expect_count && !span_valid && !rec_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  int phase_errors = 0;

  function automatic int gates_open();
    int open_count;
    open_count = dut.u_decode_gate.enable + dut.u_select_gate.enable + dut.u_rank_gate.enable +
                 dut.u_wdata_gate.enable + dut.u_fetch_gate.enable + dut.u_word0_gate.enable +
                 dut.u_group_gate.enable + dut.u_out_gate.enable + dut.u_copy_gate.enable;
    open_count += $countones(compare_open) + $countones(slot_open) + $countones(tile_open);
    return open_count;
  endfunction

  task automatic check_phase(input string name);
    wait_idle();
    if (taken_count != expect_count) begin
      $display("ERROR: %s: %0d items taken, %0d expected", name, taken_count, expect_count);
      errors++;
    end
    if (mask_write_count != expect_mask_count) begin
      $display("ERROR: %s: %0d mask writes, %0d expected", name, mask_write_count, expect_mask_count);
      errors++;
    end
    for (int b = 0; b < 8; b++) begin
      if (seen_errors[b] != expect_errors[b]) begin
        $display("ERROR: %s: error bit %0d pulsed %0d times, expected %0d", name, b,
                 seen_errors[b], expect_errors[b]);
        errors++;
      end
    end
    if (credits != 128) begin
      $display("ERROR: %s: controller holds %0d credits when idle, expected 128", name, credits);
      errors++;
    end
    if (gates_open() != 0) begin
      $display("ERROR: %s: %0d clock gates open when idle", name, gates_open());
      errors++;
    end
    $display("%s %s (items %0d, mask writes %0d, cycle %0d)", (errors == phase_errors) ? "PASS" : "FAIL",
             name, taken_count, mask_write_count, cycle);
    phase_errors = errors;
  endtask

  // Random tiles with groups, duplicate keys and a stalling mask unit
  task automatic run_random_tiles(input int tiles);
    int chunks;
    int spans;
    logic [15:0] key_range;
    logic [19:0] clip;
    logic [127:0] r;
    int opener;
    int closer;
    for (int t = 0; t < tiles; t++) begin
      chunks = 1 + ($urandom % 3);
      key_range = ($urandom % 2) ? 16'd6 : 16'hffff;
      for (int c = 0; c < chunks; c++) begin
        spans = 1 + ($urandom % 20);
        opener = ($urandom % 3 == 0) ? int'($urandom % spans) : -1;
        closer = (opener >= 0 && $urandom % 2) ? opener + int'($urandom % (spans - opener)) : -1;
        for (int s = 0; s < spans; s++) begin
          r = random_span(key_range, s == spans - 1, (s == spans - 1) && (c == chunks - 1));
          if (s == opener) begin
            clip = {5'(20 + $urandom % 12), 5'(16 + $urandom % 16), 5'($urandom % 16), 5'($urandom % 16)};
            r[4] = 1'b1;
            r[6] = 1'($urandom);
            r[107:88] = clip;
          end
          if (s == closer) begin
            r[5] = 1'b1;
          end
          send(r, 1'b0, 1'b1);
        end
      end
    end
  endtask

  // The first chunk dispatches while the second arrives into the freed slots
  task automatic run_big_chunks();
    logic [127:0] r;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 128; s++) begin
        r = random_span(16'd40, s == 127, s == 127);
        send(r, 1'b0, 1'b1);
        if (c == 0 && s == 127) begin
          measure_first = -1;
          measure_items = 0;
        end
        if (c == 1 && s == 0) begin
          repeat (200) @(posedge clk);
          $display("FIGURE dispatch_interval %0.2f cycles per span over %0d spans",
                   real'(measure_last - measure_first) / real'(measure_items - 1), measure_items);
        end
      end
    end
  endtask

  // Masks wait for the previous tile, words past 255 are dropped, a late mask is refused
  task automatic run_masks();
    logic [127:0] r;
    ready_percent = 30;
    busy_max = 14;
    for (int s = 0; s < 30; s++) begin
      send(random_span(16'd9, s == 29, s == 29), 1'b0, 1'b1);
    end
    send(mask_record(8'd10, 2'd1, {$urandom, $urandom, $urandom}, 1'b0, 1'b0), 1'b0, 1'b1);
    send(mask_record(8'd40, 2'd2, {$urandom, $urandom, $urandom}, 1'b0, 1'b0), 1'b0, 1'b1);
    send(mask_record(8'd254, 2'd3, {$urandom, $urandom, $urandom}, 1'b0, 1'b0), 1'b0, 1'b1);
    r = span_record(16'd5, 5'd3, 5'd0, 5'd31, 2'd1, {$urandom, 8'd77}, 1'b1, 1'b0, 1'b1,
                    {5'd30, 5'd31, 5'd0, 5'd1}, 1'b0, 1'b0);
    send(r, 1'b0, 1'b1);
    send(random_span(16'd9, 1'b0, 1'b0), 1'b0, 1'b1);
    expect_errors[3]++;
    send(mask_record(8'd80, 2'd1, {$urandom, $urandom, $urandom}, 1'b0, 1'b0), 1'b1, 1'b1);
    r = span_record(16'd2, 5'd4, 5'd2, 5'd9, 2'd2, {$urandom, 8'd78}, 1'b0, 1'b1, 1'b0, '0, 1'b1, 1'b1);
    send(r, 1'b0, 1'b1);
    ready_percent = 100;
    busy_max = 3;
  endtask

  task automatic run_errors();
    logic [127:0] r;
    // type, mode, extent, mask count and marker errors in one chunk
    send(random_span(16'd9, 1'b0, 1'b0), 1'b0, 1'b1);
    r = random_span(16'd9, 1'b0, 1'b0);
    r[1:0] = 2'd3;
    expect_errors[0]++;
    send(r, 1'b1, 1'b1);
    r = random_span(16'd9, 1'b0, 1'b0);
    r[8:7] = 2'd3;
    expect_errors[1]++;
    send(r, 1'b1, 1'b1);
    r = span_record(16'd1, 5'd1, 5'd9, 5'd8, 2'd0, '0, 1'b0, 1'b0, 1'b0, '0, 1'b0, 1'b0);
    expect_errors[2]++;
    send(r, 1'b1, 1'b1);
    expect_errors[5]++;
    send(marker_record(1'b0, 1'b0), 1'b1, 1'b1);
    send(random_span(16'd9, 1'b1, 1'b0), 1'b0, 1'b1);

    // A refused record ends an empty chunk and its tile
    r = random_span(16'd9, 1'b1, 1'b1);
    r[1:0] = 2'd3;
    expect_errors[0]++;
    send(r, 1'b1, 1'b1);
    r = mask_record(8'd3, 2'd0, '0, 1'b0, 1'b0);
    expect_errors[4]++;
    send(r, 1'b1, 1'b1);

    // group errors: open twice, close with none, tile end inside a group
    r = span_record(16'd3, 5'd1, 5'd0, 5'd3, 2'd0, 40'h1, 1'b0, 1'b1, 1'b0, '0, 1'b0, 1'b0);
    send(r, 1'b0, 1'b1);
    r = span_record(16'd4, 5'd1, 5'd0, 5'd3, 2'd0, 40'h2, 1'b1, 1'b0, 1'b0, {5'd9, 5'd9, 5'd1, 5'd1}, 1'b0, 1'b0);
    send(r, 1'b0, 1'b1);
    r = span_record(16'd5, 5'd2, 5'd0, 5'd3, 2'd0, 40'h3, 1'b1, 1'b0, 1'b1, {5'd8, 5'd8, 5'd2, 5'd2}, 1'b1, 1'b1);
    send(r, 1'b0, 1'b1);
    wait_idle();

    // overflow: use every credit, then send one more that ends the chunk and tile
    ready_percent = 0;
    for (int s = 0; s < 127; s++) begin
      send(random_span(16'd50, 1'b0, 1'b0), 1'b0, 1'b1);
    end
    repeat (40) @(posedge clk);
    while (credits != 0) begin
      send(random_span(16'd50, 1'b0, 1'b0), 1'b0, 1'b1);
      repeat (20) @(posedge clk);
    end
    expect_errors[6]++;
    send(random_span(16'd50, 1'b1, 1'b1), 1'b1, 1'b0);
    ready_percent = 100;
  endtask

  // Records without credit, each alone in its chunk while every slot is full, keep
  // neither chunk_end nor tile_end: the tile and the group opened in it stay open
  task automatic run_orphan_tile_ends();
    logic [127:0] r;
    ready_percent = 0;
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 8; s++) begin
        r = random_span(16'd50, s == 7, 1'b0);
        if (c == 15 && s == 0) begin
          r[4] = 1'b1;
          r[107:88] = {5'd20, 5'd21, 5'd2, 5'd3};
        end
        send(r, 1'b0, 1'b1);
      end
    end
    repeat (40) @(posedge clk);
    while (credits != 0) begin
      send(random_span(16'd50, 1'b1, 1'b0), 1'b0, 1'b1);
      repeat (20) @(posedge clk);
    end
    expect_errors[6]++;
    send(marker_record(1'b1, 1'b1), 1'b1, 1'b0);
    expect_errors[6]++;
    send(random_span(16'd50, 1'b1, 1'b1), 1'b1, 1'b0);
    ready_percent = 100;
  endtask

  // A blank tile, then a tile whose mask must reach u_mask before its soft_mask group
  task automatic run_blank_then_soft();
    logic [127:0] r;
    send(random_span(16'd9, 1'b1, 1'b1), 1'b0, 1'b1);
    send(marker_record(1'b1, 1'b1), 1'b0, 1'b1);
    send(mask_record(8'd0, 2'd3, {$urandom, $urandom, $urandom}, 1'b0, 1'b0), 1'b0, 1'b1);
    send(mask_record(8'd3, 2'd3, {$urandom, $urandom, $urandom}, 1'b1, 1'b0), 1'b0, 1'b1);
    r = span_record(16'd7, 5'd0, 5'd0, 5'd31, 2'd0, {$urandom, 8'd5}, 1'b1, 1'b0, 1'b1,
                    {5'd31, 5'd31, 5'd0, 5'd0}, 1'b0, 1'b0);
    send(r, 1'b0, 1'b1);
    r = span_record(16'd6, 5'd1, 5'd0, 5'd31, 2'd0, {$urandom, 8'd6}, 1'b0, 1'b1, 1'b0, '0, 1'b1, 1'b1);
    send(r, 1'b0, 1'b1);
  endtask

  // Forty spans of an unfinished chunk are discarded by the soft reset
  task automatic run_soft_reset();
    int pulses_before;
    ready_percent = 0;
    for (int s = 0; s < 40; s++) begin
      send(random_span(16'd9, 1'b0, 1'b0), 1'b0, 1'b1);
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    pipe_clear <= 1'b1;
    repeat (12) @(negedge clk);
    pipe_clear <= 1'b0;
    ready_percent = 100;
    reference_clear();
    credits = 0;
    pulses_before = credit_pulses;
    expect_errors[6]++;
    send(marker_record(1'b1, 1'b1), 1'b1, 1'b0);
    repeat (450) @(posedge clk);
    if (credit_pulses - pulses_before != 128) begin
      $display("ERROR: %0d credits after the soft_mask reset, expected 128", credit_pulses - pulses_before);
      errors++;
    end
    for (int s = 0; s < 12; s++) begin
      send(random_span(16'd9, s == 11, s == 11), 1'b0, 1'b1);
    end
  endtask

  // A one-cycle soft reset while a chunk is still open
  task automatic run_short_clear();
    int pulses_before;
    ready_percent = 0;
    for (int s = 0; s < 10; s++) begin
      send(random_span(16'd9, 1'b0, 1'b0), 1'b0, 1'b1);
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    pipe_clear <= 1'b1;
    @(negedge clk);
    pipe_clear <= 1'b0;
    ready_percent = 100;
    reference_clear();
    credits = 0;
    pulses_before = credit_pulses;
    repeat (450) @(posedge clk);
    if (credit_pulses - pulses_before != 128) begin
      $display("ERROR: %0d credits after the one-cycle reset, expected 128", credit_pulses - pulses_before);
      errors++;
    end
    for (int s = 0; s < 12; s++) begin
      send(random_span(16'd9, s == 11, s == 11), 1'b0, 1'b1);
    end
  endtask

  initial begin
    string test_name;
    for (int b = 0; b < 8; b++) begin
      expect_errors[b] = 0;
      seen_errors[b] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (400) @(posedge clk);
    if (credit_pulses != 128) begin
      $display("ERROR: %0d credits after the clear pass, expected 128", credit_pulses);
      errors++;
    end

    ready_percent = 70;
    busy_max = 6;
    run_random_tiles(4);
    check_phase("random tiles with groups");
    gap = 2;
    run_random_tiles(3);
    check_phase("random tiles, records back to back");
    gap = 21;
    ready_percent = 100;
    busy_max = 2;
    run_big_chunks();
    check_phase("two chunks of 128 spans");
    run_masks();
    check_phase("mask copy and MASK_LATE");
    run_errors();
    check_phase("protocol errors");
    run_orphan_tile_ends();
    check_phase("tile ends of records without credit");
    run_blank_then_soft();
    check_phase("blank tile then soft-masked tile");
    run_soft_reset();
    check_phase("soft reset with 40 spans resident");
    run_short_clear();
    check_phase("one-cycle soft reset in an open chunk");

    $display("%s tb_sort_unit: %0d errors", (errors == 0) ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_sort_unit: timeout");
    $finish;
  end

endmodule
