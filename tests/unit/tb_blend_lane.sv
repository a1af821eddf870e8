// Random vectors through one blender lane, checked against the pixel arithmetic.
`timescale 1ns/1ps
module tb_blend_lane;

  localparam int PIXELS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pipe_clear = 1'b0;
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
