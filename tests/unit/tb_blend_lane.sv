// Random vectors through one blender lane, checked against the pixel arithmetic.
`timescale 1ns/1ps
module tb_blend_lane;

  localparam int PIXELS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pipe_clear = 1'b0;
  logic test_enable = 1'b0;
  logic issue_valid = 1'b0;
  logic issue_level = 1'b0;
  logic issue_resolve = 1'b0;
  logic [1:0] issue_mode = 2'd0;
  logic [4:0] issue_row = 5'd0;
  logic [4:0] issue_x = 5'd0;
  logic [47:0] issue_source = 48'd0;
  logic [10:0] probe_tag = 11'd0;
  logic probe_near;
  logic probe_far;
  logic busy;
  logic [8*48-1:0] bank_rdata = '0;
  logic transport_valid;
  logic transport_level;
  logic transport_resolve;
  logic [4:0] transport_row;
  logic [4:0] transport_x;
  logic [47:0] transport_data;

  always #5 clk = ~clk;

  blend_lane dut (.*);

  // REFERENCE ARITHMETIC
  function automatic int div255(int p);
    int t;
    int q;
    t = p + 128;
    q = (t + (t >> 8)) >> 8;
    return q > 255 ? 255 : q;
  endfunction

  function automatic logic [47:0] blend(logic [1:0] mode, logic [47:0] s, logic [47:0] b);
    logic [47:0] r;
    int a_s;
    int a_b;
    a_s = s[39:32];
    a_b = b[39:32];
    for (int ch = 0; ch < 4; ch++) begin
      int cs;
      int cb;
      int p;
      cs = s[8*ch +: 8];
      cb = b[8*ch +: 8];
      case (mode)
        2'd1: p = cs * (255 - a_b) + cb * (255 - a_s) + cs * cb;
        2'd2: p = 255 * cs + 255 * cb - cs * cb;
        default: p = 255 * cs + cb * (255 - a_s);
      endcase
      r[8*ch +: 8] = 8'(div255(p));
    end
    for (int ch = 4; ch < 6; ch++) begin
      int fs;
      int fb;
      fs = s[8*ch +: 8];
      fb = b[8*ch +: 8];
      r[8*ch +: 8] = 8'(div255(255 * fs + 255 * fb - fs * fb));
    end
    return r;
  endfunction

  function automatic logic [7:0] pick_byte();
    case ($urandom_range(0, 5))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'(254 + $urandom_range(0, 1));
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [47:0] pick_word();
    logic [47:0] w;
    for (int i = 0; i < 6; i++) begin
      w[8*i +: 8] = pick_byte();
    end
    return w;
  endfunction

  // GATE ENABLES
  // At each edge where a gate is closed, every register behind it must already
  // hold what its load would give. A stage, the operand and product registers and
  // each history entry load behind a valid pixel; stale words are never read.
  logic [61:0] stage_word [0:2];
  logic [61:0] stage_next [0:2];
  logic [21:0] select_next;
  logic [31:0] operand_colour_w;
  logic [179:0] operand_next;
  logic [179:0] operand_now;
  logic [267:0] product_next;
  logic [267:0] product_now;
  logic [59:0] history_next [0:4];
  logic [59:0] history_now [0:4];
  logic [4:0] history_load;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      stage_word[k] = {dut.stage_resolve[k], dut.stage_mode[k], dut.stage_tag[k], dut.stage_source[k]};
    end
    stage_next[0] = {issue_resolve, issue_mode, issue_level, issue_row, issue_x, issue_source};
    stage_next[1] = stage_word[0];
    stage_next[2] = stage_word[1];
    select_next = {dut.forward_first,
                   (|dut.forward_match) ? 8'd0 : 8'd1 << {dut.stage_tag[1][10], dut.stage_tag[1][1:0]},
                   dut.stage_resolve[1] ? 8'd1 << {!dut.stage_tag[1][10], dut.stage_tag[1][1:0]} : 8'd0,
                   dut.stage_resolve[1]};
    for (int ch = 0; ch < 4; ch++) begin
      operand_colour_w[8*ch +: 8] = (dut.stage_mode[2] == 2'd1) ? dut.destination[8*ch +: 8] : 8'd0;
    end
    operand_next = {dut.stage_resolve[2], dut.stage_tag[2], operand_colour_w, dut.source, dut.destination,
                    dut.colour_u, dut.colour_v};
    operand_now = {dut.e3_resolve, dut.e3_tag, dut.e3_colour_w, dut.e3_source, dut.e3_destination,
                   dut.e3_colour_u, dut.e3_colour_v};
    product_now = {dut.e4_resolve, dut.e4_tag, dut.e4_colour_source, dut.e4_colour_backdrop, dut.e4_colour_both,
                   dut.e4_union_source, dut.e4_union_backdrop};
    product_next[267:256] = {dut.e3_resolve, dut.e3_tag};
    for (int ch = 0; ch < 4; ch++) begin
      product_next[192 + 16*ch +: 16] = dut.e3_source[8*ch +: 8] * dut.e3_colour_u[ch];
      product_next[128 + 16*ch +: 16] = dut.e3_destination[8*ch +: 8] * dut.e3_colour_v;
      product_next[64 + 16*ch +: 16] = dut.e3_source[8*ch +: 8] * dut.e3_colour_w[ch];
    end
    for (int ch = 0; ch < 2; ch++) begin
      product_next[32 + 16*ch +: 16] = dut.e3_source[32 + 8*ch +: 8] * 8'(~dut.e3_destination[32 + 8*ch +: 8]);
      product_next[16*ch +: 16] = 16'(dut.e3_destination[32 + 8*ch +: 8]) * 16'd255;
    end
    history_load = {dut.history_valid, dut.e4_valid};
    history_next[0] = {dut.e4_resolve, dut.e4_tag, dut.result};
    history_now[0] = {dut.history_resolve[0], dut.history_tag[0], dut.history_data[0]};
    history_next[1] = history_now[0];
    history_now[1] = {dut.history_resolve[1], dut.history_tag[1], dut.history_data[1]};
    history_next[2] = {1'b0, dut.history_tag[1], dut.history_data[1]};
    history_now[2] = {1'b0, dut.history_tag[2], dut.history_data[2]};
    history_next[3] = {1'b0, dut.history_tag[2], dut.history_data[2]};
    history_now[3] = {1'b0, dut.history_tag[3], dut.history_data[3]};
    history_next[4] = {12'd0, dut.history_data[3]};
    history_now[4] = {12'd0, dut.history_data[4]};
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (dut.g_stage[0].u_stage_gate.enable || !issue_valid || stage_next[0] == stage_word[0])
        else $error("stage 0 gate closed on a load");
      assert (dut.g_stage[1].u_stage_gate.enable || !dut.stage_valid[0] || stage_next[1] == stage_word[1])
        else $error("stage 1 gate closed on a load");
      assert (dut.g_stage[2].u_stage_gate.enable || !dut.stage_valid[1] ||
              {stage_next[2], select_next} == {stage_word[2], dut.forward_select, dut.bank_select, dut.group_select, dut.source_from_group})
        else $error("stage 2 gate closed on a load");
      assert (dut.u_operand_gate.enable || !dut.stage_valid[2] || operand_next == operand_now)
        else $error("operand gate closed on a load");
      assert (dut.u_product_gate.enable || !dut.e3_valid || product_next == product_now)
        else $error("product gate closed on a load");
      assert (dut.g_history[0].u_history_gate.enable || !history_load[0] || history_next[0] == history_now[0])
        else $error("history entry 0 gate closed on a load");
      assert (dut.g_history[1].u_history_gate.enable || !history_load[1] || history_next[1] == history_now[1])
        else $error("history entry 1 gate closed on a load");
      assert (dut.g_history[2].u_history_gate.enable || !history_load[2] || history_next[2] == history_now[2])
        else $error("history entry 2 gate closed on a load");
      assert (dut.g_history[3].u_history_gate.enable || !history_load[3] || history_next[3] == history_now[3])
        else $error("history entry 3 gate closed on a load");
      assert (dut.g_history[4].u_history_gate.enable || !history_load[4] || history_next[4] == history_now[4])
        else $error("history entry 4 gate closed on a load");
      assert (dut.u_transport_gate.enable || !dut.history_valid[0] || dut.history_data[0] == dut.transport_word)
        else $error("transport gate closed on a load");
    end
  end

  // STIMULUS AND CHECK
  // Sixteen tags (level, row 0 or 1, x 0 to 3) make followers common. A pixel
  // reissued within seven cycles finds garbage in the bank register, so only the
  // history can give it the right destination.
  logic [47:0] reference [0:2047];
  int last_issue [0:2047];
  int issued_tag [0:7];
  logic [47:0] expected_data [$];
  logic [14:0] expected_tag [$];
  logic [8*48-1:0] planned_rdata [0:7];
  int errors = 0;
  int checked = 0;
  int forwarded = 0;

  initial begin
    for (int i = 0; i < 2048; i++) begin
      reference[i] = pick_word();
      last_issue[i] = -100;
    end
    for (int i = 0; i < 8; i++) begin
      planned_rdata[i] = {8{pick_word()}};
      issued_tag[i] = -1;
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int t = 0; checked < PIXELS; t++) begin
      @(posedge clk);
      #1;

      // operand words for the pixel now in E3
      bank_rdata = planned_rdata[t % 8];

      // retire
      if (transport_valid) begin
        if (expected_data.size() == 0) begin
          $display("ERROR unexpected result");
          errors++;
        end else begin
          logic [47:0] want;
          logic [14:0] want_tag;
          want = expected_data.pop_front();
          want_tag = expected_tag.pop_front();
          if (transport_data !== want || {transport_resolve, transport_level, transport_row, transport_x} !== want_tag[11:0]) begin
            $display("ERROR cycle %0d: got %h tag %h, want %h tag %h", t, transport_data, {transport_resolve, transport_level, transport_row, transport_x}, want, want_tag[11:0]);
            errors++;
          end
          checked++;
        end
      end

      // issue
      issue_valid = 1'b0;
      issued_tag[t % 8] = -1;
      if ($urandom_range(0, 9) < 8) begin
        int tag;
        int distance;
        logic near;
        logic far;
        logic [47:0] source;
        logic [47:0] group_word;
        logic [47:0] destination;
        logic [8*48-1:0] words;
        issue_level = 1'($urandom);
        issue_row = 5'($urandom_range(0, 1));
        issue_x = 5'($urandom_range(0, 3));
        issue_mode = 2'($urandom_range(0, 2));
        issue_resolve = ($urandom_range(0, 7) == 0);
        if (issue_resolve) begin
          issue_mode = 2'd0;
        end
        tag = {issue_level, issue_row, issue_x};
        probe_tag = 11'(tag);
        distance = t - last_issue[tag];
        near = 1'b0;
        far = 1'b0;
        for (int d = 1; d <= 7; d++) begin
          if (issued_tag[(t - d + 8) % 8] == tag) begin
            near = near || d <= 2;
            far = far || d >= 3;
          end
        end
        #0;
        if (probe_near !== near || probe_far !== far) begin
          $display("ERROR cycle %0d: probe near %b far %b at distance %0d", t, probe_near, probe_far, distance);
          errors++;
        end
        if (distance > 2) begin
          source = pick_word();
          group_word = pick_word();
          issue_source = source;
          issue_valid = 1'b1;
          destination = reference[tag];
          words = {8{pick_word()}};
          if (distance <= 7) begin
            forwarded++;
          end else begin
            words[48*{issue_level, issue_x[1:0]} +: 48] = destination;
          end
          words[48*{~issue_level, issue_x[1:0]} +: 48] = group_word;
          planned_rdata[(t + 3) % 8] = words;
          reference[tag] = blend(issue_mode, issue_resolve ? group_word : source, destination);
          expected_data.push_back(reference[tag]);
          expected_tag.push_back(15'({issue_resolve, 11'(tag)}));
          last_issue[tag] = t;
          issued_tag[t % 8] = tag;
        end
      end
    end

    if (expected_data.size() > 12) begin
      $display("ERROR %0d results missing", expected_data.size());
      errors++;
    end
    $display("tb_blend_lane: %0d results checked, %0d forwarded from the history, %0d errors", checked, forwarded, errors);
    if (errors == 0 && forwarded > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
