// Directed and random spans through the mask unit, checked against the pixel arithmetic.
`timescale 1ns/1ps
module tb_mask_unit;

  localparam int LANES = 2;
  localparam int RANDOM_SPANS = 20000;

  typedef struct {
    int kind;
    int row;
    int x0;
    int x1;
    int mode;
    int cov;
    int c;
    int m;
    int y;
    int k;
    int a;
    bit group;
    bit masked;
    bit open;
    int clip_x0;
    int clip_y0;
    int clip_x1;
    int clip_y1;
  } span_t;

  typedef struct {
    int kind;
    bit open;
    bit group;
    int mode;
    int row;
    int xbase;
    bit lane_valid [LANES];
    int c [LANES];
    int m [LANES];
    int y [LANES];
    int k [LANES];
    int a [LANES];
    int f [LANES];
    int clip [4];
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pipe_clear = 1'b0;
  logic span_valid = 1'b0;
  logic span_ready;
  logic [1:0] span_kind = '0;
  logic [4:0] span_row = '0;
  logic [4:0] span_x0 = '0;
  logic [4:0] span_x1 = '0;
  logic [1:0] span_mode = '0;
  logic [7:0] span_cov = '0;
  logic [7:0] span_c = '0;
  logic [7:0] span_m = '0;
  logic [7:0] span_y = '0;
  logic [7:0] span_k = '0;
  logic [7:0] span_a = '0;
  logic span_group = 1'b0;
  logic span_soft = 1'b0;
  logic span_open = 1'b0;
  logic [4:0] span_clip_x0 = '0;
  logic [4:0] span_clip_y0 = '0;
  logic [4:0] span_clip_x1 = '0;
  logic [4:0] span_clip_y1 = '0;
  logic mask_we = 1'b0;
  logic [7:0] mask_waddr = '0;
  logic [31:0] mask_wdata = '0;
  logic busy;
  logic mask_mem_en;
  logic mask_write_en;
  logic mask_read_en;
  logic [7:0] mask_addr;
  logic [31:0] mask_sram_wdata;
  logic [31:0] mask_rdata;
  logic px_valid;
  logic px_ready = 1'b1;
  logic [1:0] px_kind;
  logic px_open;
  logic px_group;
  logic [1:0] px_mode;
  logic [4:0] px_row;
  logic [4:0] px_xbase;
  logic [LANES-1:0] px_lane_valid;
  logic [LANES*8-1:0] px_c;
  logic [LANES*8-1:0] px_m;
  logic [LANES*8-1:0] px_y;
  logic [LANES*8-1:0] px_k;
  logic [LANES*8-1:0] px_a;
  logic [LANES*8-1:0] px_f;
  logic [4:0] px_clip_x0;
  logic [4:0] px_clip_y0;
  logic [4:0] px_clip_x1;
  logic [4:0] px_clip_y1;

  real period_ns = 7.5;
  int stall_percent = 30;
  int errors = 0;
  int checked_beats = 0;
  int checked_pixels = 0;
  beat_t expected [$];
  byte unsigned mask_shadow [1024];

  mask_unit u_dut (.*, .test_enable(1'b0), .test_mode(1'b0));

  // CLOCK

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // MASK SRAM MODEL

  // The macro samples on an edge and the wrapper register holds the word from
  // the next edge until another read.
  logic [31:0] mask_memory [256];
  logic [31:0] macro_dout;
  logic        read_pending = 1'b0;

  always @(posedge clk) begin
    if (mask_mem_en && mask_write_en) begin
      mask_memory[mask_addr] <= mask_sram_wdata;
    end
    if (mask_mem_en && mask_read_en) begin
      macro_dout <= mask_memory[mask_addr];
    end
    read_pending <= mask_mem_en && mask_read_en;
    if (read_pending) begin
      mask_rdata <= macro_dout;
    end
  end

  // REFERENCE

  function automatic int div255(int p);
    int t;
    int r;
    t = p + 128;
    r = (t + (t >> 8)) >> 8;
    return (r > 255) ? 255 : r;
  endfunction

  function automatic void expand(span_t s);
    int wx0;
    int wx1;
    int wy0;
    int wy1;
    int lo;
    int hi;
    beat_t b;
    if (s.kind != 0) begin
      b = '{default: 0};
      b.kind = s.kind;
      b.clip = '{s.clip_x0, s.clip_y0, s.clip_x1, s.clip_y1};
      expected.push_back(b);
      return;
    end
    wx0 = s.group ? s.clip_x0 : 0;
    wx1 = s.group ? s.clip_x1 : 31;
    wy0 = s.group ? s.clip_y0 : 0;
    wy1 = s.group ? s.clip_y1 : 31;
    lo = (s.x0 > wx0) ? s.x0 : wx0;
    hi = (s.x1 < wx1) ? s.x1 : wx1;
    if (s.row < wy0 || s.row > wy1 || lo > hi) begin
      if (s.open) begin
        b = '{default: 0};
        b.open = 1'b1;
        b.group = s.group;
        b.mode = s.mode;
        b.row = s.row;
        b.xbase = -1;
        expected.push_back(b);
      end
      return;
    end
    for (int xb = lo - (lo % LANES); xb <= hi; xb += LANES) begin
      b = '{default: 0};
      b.open = s.open;
      b.group = s.group;
      b.mode = s.mode;
      b.row = s.row;
      b.xbase = xb;
      for (int lane = 0; lane < LANES; lane++) begin
        int x;
        int mask_byte;
        int f;
        x = xb + lane;
        b.lane_valid[lane] = (x >= lo) && (x <= hi);
        mask_byte = (s.group && s.masked) ? int'(mask_shadow[s.row * 32 + (x % 32)]) : 255;
        f = div255(s.cov * mask_byte);
        b.f[lane] = f;
        b.c[lane] = div255(s.c * f);
        b.m[lane] = div255(s.m * f);
        b.y[lane] = div255(s.y * f);
        b.k[lane] = div255(s.k * f);
        b.a[lane] = div255(s.a * f);
      end
      expected.push_back(b);
    end
  endfunction

  // OUTPUT CHECK

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0t: %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && px_valid && px_ready) begin
      if (expected.size() == 0) begin
        fail("beat with nothing expected");
      end else begin
        beat_t e;
        e = expected.pop_front();
        checked_beats++;
        if (px_kind != 2'(e.kind)) begin
          fail($sformatf("kind %0d, expected %0d", px_kind, e.kind));
        end else if (e.kind == 1) begin
          if ({px_clip_x0, px_clip_y0, px_clip_x1, px_clip_y1} !=
              {5'(e.clip[0]), 5'(e.clip[1]), 5'(e.clip[2]), 5'(e.clip[3])}) begin
            fail("resolve rectangle");
          end
        end else if (e.kind == 0) begin
          if (px_open != e.open || px_group != e.group || px_mode != 2'(e.mode) || px_row != 5'(e.row)) begin
            fail($sformatf("beat flags row %0d open %0d group %0d", px_row, px_open, px_group));
          end
          if (e.xbase < 0) begin
            if (px_lane_valid != '0) begin
              fail("clipped opener carries pixels");
            end
          end else begin
            if (px_xbase != 5'(e.xbase)) begin
              fail($sformatf("xbase %0d, expected %0d", px_xbase, e.xbase));
            end
            for (int lane = 0; lane < LANES; lane++) begin
              if (px_lane_valid[lane] != e.lane_valid[lane]) begin
                fail($sformatf("lane %0d valid at row %0d x %0d", lane, e.row, e.xbase + lane));
              end else if (e.lane_valid[lane]) begin
                checked_pixels++;
                if (px_f[lane*8 +: 8] != 8'(e.f[lane]) || px_c[lane*8 +: 8] != 8'(e.c[lane]) ||
                    px_m[lane*8 +: 8] != 8'(e.m[lane]) || px_y[lane*8 +: 8] != 8'(e.y[lane]) ||
                    px_k[lane*8 +: 8] != 8'(e.k[lane]) || px_a[lane*8 +: 8] != 8'(e.a[lane])) begin
                  fail($sformatf("pixel row %0d x %0d: f %0d c %0d a %0d, expected f %0d c %0d a %0d",
                                 e.row, e.xbase + lane, px_f[lane*8 +: 8], px_c[lane*8 +: 8],
                                 px_a[lane*8 +: 8], e.f[lane], e.c[lane], e.a[lane]));
                end
              end
            end
          end
        end
      end
    end
  end

  // READY STALLS

  always @(negedge clk) begin
    px_ready <= ($urandom_range(99) >= stall_percent);
  end

  // DRIVERS

  task automatic send(span_t s);
    @(negedge clk);
    span_valid <= 1'b1;
    span_kind <= 2'(s.kind);
    span_row <= 5'(s.row);
    span_x0 <= 5'(s.x0);
    span_x1 <= 5'(s.x1);
    span_mode <= 2'(s.mode);
    span_cov <= 8'(s.cov);
    span_c <= 8'(s.c);
    span_m <= 8'(s.m);
    span_y <= 8'(s.y);
    span_k <= 8'(s.k);
    span_a <= 8'(s.a);
    span_group <= s.group;
    span_soft <= s.masked;
    span_open <= s.open;
    span_clip_x0 <= 5'(s.clip_x0);
    span_clip_y0 <= 5'(s.clip_y0);
    span_clip_x1 <= 5'(s.clip_x1);
    span_clip_y1 <= 5'(s.clip_y1);
    forever begin
      @(posedge clk);
      if (span_ready) begin
        break;
      end
    end
    expand(s);
    span_valid <= 1'b0;
  endtask

  // Words are written only once no span of the tile is left to read the mask.
  task automatic copy_mask(int first_word, int count, int fill);
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    for (int w = first_word; w < first_word + count; w++) begin
      logic [31:0] word;
      for (int j = 0; j < 4; j++) begin
        byte unsigned value;
        value = (fill < 0) ? 8'($urandom_range(255)) : 8'(fill);
        word[8*j +: 8] = value;
        mask_shadow[w * 4 + j] = value;
      end
      mask_we <= 1'b1;
      mask_waddr <= 8'(w);
      mask_wdata <= word;
      @(negedge clk);
    end
    mask_we <= 1'b0;
  endtask

  function automatic span_t random_span();
    span_t s;
    s.kind = 0;
    s.row = $urandom_range(31);
    s.x0 = $urandom_range(31);
    s.x1 = ($urandom_range(3) == 0) ? s.x0 : $urandom_range(31, s.x0);
    s.mode = $urandom_range(2);
    s.cov = ($urandom_range(4) == 0) ? 255 : $urandom_range(255);
    s.c = $urandom_range(255);
    s.m = $urandom_range(255);
    s.y = $urandom_range(255);
    s.k = $urandom_range(255);
    s.a = $urandom_range(255);
    s.group = $urandom_range(1);
    s.masked = $urandom_range(1);
    s.open = s.group && ($urandom_range(7) == 0);
    s.clip_x0 = $urandom_range(31);
    s.clip_x1 = $urandom_range(31, s.clip_x0);
    s.clip_y0 = $urandom_range(31);
    s.clip_y1 = $urandom_range(31, s.clip_y0);
    return s;
  endfunction

  function automatic span_t plain_span(int row, int x0, int x1, int mode, int cov, int colour, bit masked);
    span_t s;
    s = '{default: 0};
    s.row = row;
    s.x0 = x0;
    s.x1 = x1;
    s.mode = mode;
    s.cov = cov;
    s.c = colour;
    s.m = 255 - colour;
    s.y = 200;
    s.k = 1;
    s.a = colour;
    s.group = masked;
    s.masked = masked;
    s.clip_x0 = 0;
    s.clip_y0 = 0;
    s.clip_x1 = 31;
    s.clip_y1 = 31;
    return s;
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || busy) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never came out", expected.size()));
      expected.delete();
    end
  endtask

  // SEQUENCE

  initial begin
    span_t s;
    int consecutive;
    int best_run;

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // Mask 0 in rows 0-7, 128 in rows 8-15, random elsewhere
    copy_mask(0, 64, 0);
    copy_mask(64, 64, 128);
    copy_mask(128, 128, -1);

    // Mask 0, mask 128 and coverage 128 in each mode
    for (int mode = 0; mode < 3; mode++) begin
      send(plain_span(3, 0, 31, mode, 255, 255, 1'b1));
      send(plain_span(9, 1, 30, mode, 255, 200, 1'b1));
      send(plain_span(9, 5, 5, mode, 128, 200, 1'b1));
      send(plain_span(20, 0, 31, mode, 128, 200, 1'b0));
      send(plain_span(21, 7, 22, mode, 128, 255, 1'b1));
    end

    // Clip edges: on, one inside and one outside each side of the rectangle
    for (int edge_case = 0; edge_case < 12; edge_case++) begin
      s = plain_span(10, 0, 31, edge_case % 3, 200, 100, 1'b1);
      s.clip_x0 = 6;
      s.clip_x1 = 13;
      s.clip_y0 = 9;
      s.clip_y1 = 11;
      s.row = 8 + (edge_case % 5);
      s.x0 = 5 + (edge_case % 3);
      s.x1 = 12 + (edge_case / 4);
      s.open = (edge_case == 0) || (edge_case == 4);
      send(s);
    end

    // Resolve and tile end in order with the pixels
    s = plain_span(4, 2, 9, 0, 255, 90, 1'b0);
    send(s);
    s.kind = 1;
    s.clip_x0 = 3;
    s.clip_y0 = 17;
    s.clip_x1 = 30;
    s.clip_y1 = 31;
    send(s);
    s.kind = 2;
    send(s);
    drain();

    // Back-to-back single-beat spans with ready high come out one a cycle
    stall_percent = 0;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send(plain_span(i % 32, 2 * (i % 16), 2 * (i % 16) + 1, 0, 255, i, 1'b1));
        end
      end
      begin
        consecutive = 0;
        best_run = 0;
        repeat (60) begin
          @(posedge clk);
          consecutive = px_valid ? consecutive + 1 : 0;
          best_run = (consecutive > best_run) ? consecutive : best_run;
        end
      end
    join
    drain();
    if (best_run < 30) begin
      fail($sformatf("longest run of beats %0d, expected at least 30", best_run));
    end

    // Random spans in tiles, a new mask between tiles
    stall_percent = 30;
    for (int i = 0; i < RANDOM_SPANS; i++) begin
      if (i % 300 == 299) begin
        s.kind = 2;
        send(s);
        copy_mask($urandom_range(200), $urandom_range(1, 50), -1);
      end
      s = random_span();
      if ($urandom_range(30) == 0) begin
        s.kind = 1;
      end
      send(s);
      if ($urandom_range(3) == 0) begin
        stall_percent = $urandom_range(80);
      end
    end
    drain();

    // Soft clear with the stages full, then a span in the first cycle after
    stall_percent = 100;
    send(plain_span(6, 0, 31, 1, 255, 77, 1'b1));
    repeat (10) @(negedge clk);
    pipe_clear <= 1'b1;
    @(negedge clk);
    if (span_ready) begin
      fail("span_ready high during the soft clear");
    end
    pipe_clear <= 1'b0;
    expected.delete();
    @(posedge clk);
    if (px_valid || busy) begin
      fail("beats left after the soft clear");
    end
    stall_percent = 0;
    send(plain_span(30, 3, 8, 2, 255, 19, 1'b1));
    drain();

    // Soft clear with mask reads in flight
    for (int i = 0; i < 8; i++) begin
      send(plain_span(16 + i, 0, 31, 0, 255, 140, 1'b1));
      repeat (1 + i % 3) @(negedge clk);
      pipe_clear <= 1'b1;
      @(negedge clk);
      pipe_clear <= 1'b0;
      expected.delete();
      send(plain_span(24 + i, 4 * i, 31, 0, 255, 60, 1'b1));
      drain();
    end

    $display("checked %0d beats, %0d pixels, %0d errors", checked_beats, checked_pixels, errors);
    if (errors == 0 && checked_pixels > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
