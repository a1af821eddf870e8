// Blender and bank interface on the level wrappers, checked against a sequential reference of the levels.
`timescale 1ns/1ps
module tb_blender;

  parameter int LANES = 2;
  parameter int RANDOM_TILES = 12;

  localparam int KIND_PIXELS = 0;
  localparam int KIND_RESOLVE = 1;
  localparam int KIND_TILE_END = 2;
  localparam int KIND_BUBBLE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pipe_clear = 1'b0;

  always #5 clk = ~clk;

  // PIXEL STREAM
  logic px_valid = 1'b0;
  logic px_ready;
  logic [1:0] px_kind = '0;
  logic px_open = 1'b0;
  logic px_group = 1'b0;
  logic [1:0] px_mode = '0;
  logic [4:0] px_row = '0;
  logic [4:0] px_xbase = '0;
  logic [LANES-1:0] px_lane_valid = '0;
  logic [LANES*8-1:0] px_c = '0;
  logic [LANES*8-1:0] px_m = '0;
  logic [LANES*8-1:0] px_y = '0;
  logic [LANES*8-1:0] px_k = '0;
  logic [LANES*8-1:0] px_a = '0;
  logic [LANES*8-1:0] px_f = '0;
  logic [4:0] px_clip_x0 = '0;
  logic [4:0] px_clip_y0 = '0;
  logic [4:0] px_clip_x1 = '0;
  logic [4:0] px_clip_y1 = '0;

  // BLENDER TO BANKS
  logic [LANES-1:0] read_valid;
  logic [LANES-1:0] read_group;
  logic [LANES-1:0] read_level;
  logic [LANES*2-1:0] read_bank;
  logic [LANES*8-1:0] read_addr;
  logic [LANES-1:0] write_valid;
  logic [LANES-1:0] write_clear;
  logic [LANES-1:0] write_level;
  logic [LANES*2-1:0] write_bank;
  logic [LANES*8-1:0] write_addr;
  logic [LANES*48-1:0] write_data;
  logic [8*48-1:0] bank_rdata;
  logic drain_start;
  logic drain_level;
  logic drain_busy = 1'b0;
  logic drain_active;
  logic drain_clearing;
  logic clear_done;
  logic loop_empty;
  logic group_open_status;

  // DRAIN PORT
  logic drain_rd_valid = 1'b0;
  logic drain_rd_level = 1'b0;
  logic [1:0] drain_bank = '0;
  logic [7:0] drain_addr = '0;
  logic [47:0] drain_rdata;
  logic drain_rdata_valid;

  // LEVEL BANKS
  logic [7:0] lvl_mem_en;
  logic [7:0] lvl_write_en;
  logic [7:0] lvl_read_en;
  logic [8*8-1:0] lvl_addr;
  logic [8*48-1:0] lvl_wdata;
  logic [8*48-1:0] lvl_rdata;

  blender #(.LANES(LANES)) u_blender (
    .clk(clk), .rst_n(rst_n), .pipe_clear(pipe_clear), .test_enable(1'b0),
    .px_valid(px_valid), .px_ready(px_ready), .px_kind(px_kind), .px_open(px_open), .px_group(px_group),
    .px_mode(px_mode), .px_row(px_row), .px_xbase(px_xbase), .px_lane_valid(px_lane_valid),
    .px_c(px_c), .px_m(px_m), .px_y(px_y), .px_k(px_k), .px_a(px_a), .px_f(px_f),
    .px_clip_x0(px_clip_x0), .px_clip_y0(px_clip_y0), .px_clip_x1(px_clip_x1), .px_clip_y1(px_clip_y1),
    .read_valid(read_valid), .read_group(read_group), .read_level(read_level), .read_bank(read_bank), .read_addr(read_addr),
    .write_valid(write_valid), .write_clear(write_clear), .write_level(write_level), .write_bank(write_bank),
    .write_addr(write_addr), .write_data(write_data), .bank_rdata(bank_rdata),
    .drain_start(drain_start), .drain_level(drain_level), .drain_busy(drain_busy), .drain_clearing(drain_clearing),
    .drain_active(drain_active),
    .clear_done(clear_done), .loop_empty(loop_empty), .group_open_status(group_open_status)
  );

  bank_if #(.LANES(LANES)) u_bank_if (
    .clk(clk), .rst_n(rst_n), .pipe_clear(pipe_clear), .test_enable(1'b0),
    .read_valid(read_valid), .read_group(read_group), .read_level(read_level), .read_bank(read_bank), .read_addr(read_addr),
    .write_valid(write_valid), .write_clear(write_clear), .write_level(write_level), .write_bank(write_bank),
    .write_addr(write_addr), .write_data(write_data), .bank_rdata(bank_rdata),
    .drain_rd_valid(drain_rd_valid), .drain_level(drain_rd_level), .drain_bank(drain_bank), .drain_addr(drain_addr),
    .drain_rdata(drain_rdata), .drain_rdata_valid(drain_rdata_valid),
    .drain_busy(drain_active), .draining_level(drain_level), .drain_clearing(drain_clearing),
    .clear_done(clear_done),
    .lvl_mem_en(lvl_mem_en), .lvl_write_en(lvl_write_en), .lvl_read_en(lvl_read_en),
    .lvl_addr(lvl_addr), .lvl_wdata(lvl_wdata), .lvl_rdata(lvl_rdata)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    sram_256x48 u_sram (
      .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
      .mem_en(lvl_mem_en[k]), .write_en(lvl_write_en[k]), .read_en(lvl_read_en[k]),
      .addr(lvl_addr[8*k +: 8]), .wdata(lvl_wdata[48*k +: 48]), .rdata(lvl_rdata[48*k +: 48]),
      .bist_en(1'b0), .bist_mem_en(1'b0), .bist_write_en(1'b0), .bist_read_en(1'b0),
      .bist_addr(8'd0), .bist_wdata(48'd0)
    );
  end

  // REFERENCE ARITHMETIC
  function automatic int div255(int p);
    int t;
    int q;
    t = p + 128;
    q = (t + (t >> 8)) >> 8;
    return q > 255 ? 255 : q;
  endfunction

  function automatic logic [47:0] blend(int mode, logic [47:0] s, logic [47:0] b);
    logic [47:0] r;
    int a_s;
    int a_b;
    a_s = int'(s[39:32]);
    a_b = int'(b[39:32]);
    for (int ch = 0; ch < 4; ch++) begin
      int cs;
      int cb;
      int p;
      cs = int'(s[8*ch +: 8]);
      cb = int'(b[8*ch +: 8]);
      case (mode)
        1: p = cs * (255 - a_b) + cb * (255 - a_s) + cs * cb;
        2: p = 255 * cs + 255 * cb - cs * cb;
        default: p = 255 * cs + cb * (255 - a_s);
      endcase
      r[8*ch +: 8] = 8'(div255(p));
    end
    for (int ch = 4; ch < 6; ch++) begin
      int fs;
      int fb;
      fs = int'(s[8*ch +: 8]);
      fb = int'(b[8*ch +: 8]);
      r[8*ch +: 8] = 8'(div255(255 * fs + 255 * fb - fs * fb));
    end
    return r;
  endfunction

  // REFERENCE LEVELS
  typedef struct {
    int kind;
    bit open;
    bit group;
    int mode;
    int row;
    int xbase;
    bit [1:0] lane_valid;
    logic [47:0] source [2];
    int x0;
    int y0;
    int x1;
    int y1;
  } item_t;

  item_t stream [$];
  logic [47:0] level_ref [2][32][32];
  int backdrop_ref = 0;
  logic [47:0] tile_ref [$][32][32];
  int tile_level [$];
  int errors = 0;
  int tiles_drained = 0;
  int tiles_sent = 0;

  function automatic logic [47:0] random_word();
    logic [47:0] w;
    for (int i = 0; i < 6; i++) begin
      case ($urandom_range(0, 5))
        0: w[8*i +: 8] = 8'd0;
        1: w[8*i +: 8] = 8'd255;
        default: w[8*i +: 8] = 8'($urandom);
      endcase
    end
    return w;
  endfunction

  task automatic apply_item(item_t it);
    int level;
    case (it.kind)
      KIND_PIXELS: begin
        level = it.group ? 1 - backdrop_ref : backdrop_ref;
        for (int i = 0; i < LANES; i++) begin
          if (it.lane_valid[i]) begin
            int x;
            x = (it.xbase & ~(LANES - 1)) + i;
            level_ref[level][it.row][x] = blend(it.mode, it.source[i], level_ref[level][it.row][x]);
          end
        end
      end
      KIND_RESOLVE: begin
        for (int y = it.y0; y <= it.y1; y++) begin
          for (int x = it.x0; x <= it.x1; x++) begin
            level_ref[backdrop_ref][y][x] = blend(0, level_ref[1 - backdrop_ref][y][x], level_ref[backdrop_ref][y][x]);
            level_ref[1 - backdrop_ref][y][x] = 48'd0;
          end
        end
      end
      KIND_TILE_END: begin
        tile_ref.push_back(level_ref[backdrop_ref]);
        tile_level.push_back(backdrop_ref);
        for (int y = 0; y < 32; y++) begin
          for (int x = 0; x < 32; x++) begin
            level_ref[backdrop_ref][y][x] = 48'd0;
          end
        end
        backdrop_ref = 1 - backdrop_ref;
      end
      default: begin
      end
    endcase
  endtask

  // STREAM BUILDERS
  task automatic add_bubbles(int count);
    item_t it;
    it.kind = KIND_BUBBLE;
    repeat (count) stream.push_back(it);
  endtask

  task automatic add_span(int row, int x0, int x1, int mode, bit group, bit open);
    int xbase;
    xbase = x0 & ~(LANES - 1);
    while (xbase <= x1) begin
      item_t it;
      it.kind = KIND_PIXELS;
      it.open = open;
      it.group = group;
      it.mode = mode;
      it.row = row;
      it.xbase = xbase;
      it.lane_valid = '0;
      for (int i = 0; i < LANES; i++) begin
        it.lane_valid[i] = (xbase + i >= x0) && (xbase + i <= x1);
        it.source[i] = random_word();
      end
      stream.push_back(it);
      xbase += LANES;
    end
  endtask

  task automatic add_resolve(int x0, int y0, int x1, int y1);
    item_t it;
    it.kind = KIND_RESOLVE;
    it.x0 = x0;
    it.y0 = y0;
    it.x1 = x1;
    it.y1 = y1;
    stream.push_back(it);
  endtask

  task automatic add_tile_end();
    item_t it;
    it.kind = KIND_TILE_END;
    stream.push_back(it);
    tiles_sent++;
  endtask

  // STREAM DRIVER
  // Fields are driven just after a rising edge and the handshake is sampled at
  // the falling edge, so the reference takes each item in the order the blender does.
  item_t presented;
  bit presenting = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (px_valid && px_ready && !pipe_clear) begin
        @(posedge clk);
        apply_item(presented);
        presenting = 1'b0;
      end else begin
        @(posedge clk);
      end
      #1;
      if (pipe_clear) begin
        stream.delete();
        presenting = 1'b0;
        px_valid = 1'b0;
        continue;
      end
      if (!presenting) begin
        px_valid = 1'b0;
        if (stream.size() > 0) begin
          presented = stream.pop_front();
          if (presented.kind != KIND_BUBBLE) begin
            presenting = 1'b1;
          end
        end
      end
      if (presenting) begin
        px_valid = 1'b1;
        px_kind = 2'(presented.kind);
        px_open = presented.open;
        px_group = presented.group;
        px_mode = 2'(presented.mode);
        px_row = 5'(presented.row);
        px_xbase = 5'(presented.xbase);
        px_lane_valid = presented.lane_valid[LANES-1:0];
        for (int i = 0; i < LANES; i++) begin
          {px_f[8*i +: 8], px_a[8*i +: 8], px_k[8*i +: 8], px_y[8*i +: 8], px_m[8*i +: 8], px_c[8*i +: 8]} = presented.source[i];
        end
        px_clip_x0 = 5'(presented.x0);
        px_clip_y0 = 5'(presented.y0);
        px_clip_x1 = 5'(presented.x1);
        px_clip_y1 = 5'(presented.y1);
      end
    end
  end

  // DRAIN MODEL
  // One read every second cycle, the fastest the port allows, so the zero write
  // after each read is exercised at full rate. Busy drops in the cycle after the
  // last request, the earliest a drain may let the level go.
  int drain_expect [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (drain_start) begin
        int level;
        level = drain_level;
        #1;
        if (tile_level.size() == 0) begin
          $display("ERROR drain start without a finished tile");
          errors++;
        end else if (tile_level[0] != level) begin
          $display("ERROR drain of level %0d, expected %0d", level, tile_level[0]);
          errors++;
        end
        @(posedge clk);
        #1 drain_busy = 1'b1;
        for (int word = 0; word < 1024; word++) begin
          drain_rd_valid = 1'b1;
          drain_rd_level = 1'(level);
          drain_bank = 2'(word % 4);
          drain_addr = 8'(word / 4);
          drain_expect.push_back(cycle + 3);
          @(posedge clk);
          #1 drain_rd_valid = 1'b0;
          if (word == 1023) begin
            drain_busy = 1'b0;
          end else begin
            @(posedge clk);
            #1;
          end
        end
      end
    end
  end

  int drain_words = 0;

  always @(negedge clk) begin
    if (drain_rdata_valid) begin
      int word;
      int row;
      int x;
      word = drain_words % 1024;
      row = (word / 4) / 8;
      x = ((word / 4) % 8) * 4 + word % 4;
      if (drain_expect.size() == 0 || drain_expect[0] != cycle) begin
        $display("ERROR drain data at cycle %0d, expected at %0d", cycle, drain_expect.size() ? drain_expect[0] : -1);
        errors++;
      end
      if (drain_expect.size() > 0) begin
        void'(drain_expect.pop_front());
      end
      if (drain_rdata !== tile_ref[0][row][x]) begin
        $display("ERROR drain row %0d x %0d: got %h want %h", row, x, drain_rdata, tile_ref[0][row][x]);
        errors++;
      end
      drain_words++;
      if (word == 1023) begin
        void'(tile_ref.pop_front());
        void'(tile_level.pop_front());
        tiles_drained++;
      end
    end
  end

  // MONITORS
  // Same-pixel issue distance, reads skipped by forwarding, and any cycle in which
  // two requests meet on one bank at the interface.
  int last_issue [2][32][32];
  int issue_gap [$];
  int skipped_reads = 0;
  int collisions = 0;
  int conflict_stalls = 0;

  initial begin
    for (int l = 0; l < 2; l++) begin
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          last_issue[l][y][x] = -100;
        end
      end
    end
  end

  always @(negedge clk) begin
    bit [7:0] requested;
    requested = '0;
    for (int i = 0; i < LANES; i++) begin
      if (u_blender.issue_valid[i]) begin
        int l;
        int y;
        int x;
        l = u_blender.candidate_level;
        y = u_blender.candidate_row;
        x = u_blender.candidate_x[i];
        if (cycle - last_issue[l][y][x] < 3) begin
          $display("ERROR pixel level %0d row %0d x %0d issued %0d cycles after its previous update", l, y, x, cycle - last_issue[l][y][x]);
          errors++;
        end
        if (cycle - last_issue[l][y][x] <= 8) begin
          issue_gap.push_back(cycle - last_issue[l][y][x]);
        end
        if (!read_valid[i]) begin
          skipped_reads++;
        end
        last_issue[l][y][x] = cycle;
      end
      if (read_valid[i]) begin
        requested[{read_level[i], read_bank[2*i +: 2]}] = 1'b1;
      end
      if (read_group[i]) begin
        requested[{!read_level[i], read_bank[2*i +: 2]}] = 1'b1;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (write_valid[i]) begin
        for (int l = 0; l < 2; l++) begin
          if (l == write_level[i] || write_clear[i]) begin
            if (requested[{1'(l), write_bank[2*i +: 2]}]) begin
              $display("ERROR cycle %0d: read and write meet on level %0d bank %0d", cycle, l, write_bank[2*i +: 2]);
              collisions++;
              errors++;
            end
            requested[{1'(l), write_bank[2*i +: 2]}] = 1'b1;
          end
        end
      end
    end
    if (drain_rd_valid && requested[{drain_rd_level, drain_bank}]) begin
      $display("ERROR cycle %0d: drain meets the blender on level %0d bank %0d", cycle, drain_rd_level, drain_bank);
      errors++;
    end
    if (u_blender.active && |u_blender.conflict) begin
      conflict_stalls++;
    end
    if (px_ready && !clear_done) begin
      $display("ERROR px_ready before the clear pass has finished");
      errors++;
    end
  end

  // GATE ENABLES
  // At each edge where a gate is closed, every register behind it must already
  // hold what its load would give. Pin words matter only when their bank is
  // enabled, and the drain's bank tags only behind a valid request. Registers
  // with a reset must hold their reset value at every edge while rst_n is low.
  localparam logic [4:0] LANE_MASK = 5'(LANES - 1);
  logic [24:0] resolve_now;
  logic [24:0] resolve_next;
  logic [8:0] clear_now;
  logic [8:0] clear_next;
  logic [28:0] drain_now;
  logic [28:0] drain_next;
  logic [2:0][2:0] drain_bank_next;

  always_comb begin
    resolve_now = {u_blender.resolve_row, u_blender.resolve_xbase, u_blender.resolve_x0, u_blender.resolve_x1, u_blender.resolve_y1};
    resolve_next = resolve_now;
    if (u_blender.resolve_go) begin
      resolve_next = {u_blender.head_clip_y0, u_blender.head_clip_x0 & ~LANE_MASK, u_blender.head_clip_x0,
                      u_blender.head_clip_x1, u_blender.head_clip_y1};
    end else if (u_blender.pixel_go && u_blender.resolving) begin
      if (u_blender.resolve_row_end) begin
        resolve_next[24:15] = {u_blender.resolve_row + 5'd1, u_blender.resolve_x0 & ~LANE_MASK};
      end else begin
        resolve_next[19:15] = u_blender.resolve_xbase + 5'(LANES);
      end
    end
    clear_now = {u_bank_if.clearing, u_bank_if.clear_addr};
    clear_next = clear_now;
    if (!rst_n || pipe_clear) begin
      clear_next = {1'b1, 8'd0};
    end else if (u_bank_if.clearing) begin
      clear_next = {u_bank_if.clear_addr != 8'd255, u_bank_if.clear_addr + 8'd1};
    end
    drain_bank_next = u_bank_if.drain_stage_bank;
    if (drain_rd_valid) begin
      drain_bank_next[0] = {drain_rd_level, drain_bank};
    end
    for (int k = 1; k < 3; k++) begin
      if (u_bank_if.drain_stage_valid[k - 1]) begin
        drain_bank_next[k] = u_bank_if.drain_stage_bank[k - 1];
      end
    end
    drain_now = {u_bank_if.zero_pending, u_bank_if.zero_select, u_bank_if.drain_stage_valid, u_bank_if.zero_addr,
                 u_bank_if.drain_stage_bank};
    drain_next = {drain_rd_valid, u_bank_if.drain_hit, u_bank_if.drain_stage_valid[1:0], drain_rd_valid,
                  drain_rd_valid ? drain_addr : u_bank_if.zero_addr, drain_bank_next};
    if (!rst_n) begin
      drain_next[28:17] = '0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (u_blender.g_entry[0].u_entry_gate.enable || !(px_valid && px_ready && !u_blender.write_pointer) ||
              u_blender.incoming == u_blender.entry[0])
        else $error("input entry 0 gate closed on a load");
      assert (u_blender.g_entry[1].u_entry_gate.enable || !(px_valid && px_ready && u_blender.write_pointer) ||
              u_blender.incoming == u_blender.entry[1])
        else $error("input entry 1 gate closed on a load");
      assert (u_blender.u_resolve_gate.enable || resolve_next == resolve_now)
        else $error("resolve gate closed on a load");
    end
    assert (u_bank_if.u_clear_gate.enable || clear_next == clear_now)
      else $error("clear pass gate closed on a load");
    assert (u_bank_if.u_drain_gate.enable || drain_next == drain_now)
      else $error("drain gate closed on a load");
  end

  for (genvar k = 0; k < 8; k++) begin : g_pin_check
    logic mem_next;
    logic write_next;
    logic [7:0] addr_next;
    logic [47:0] wdata_next;

    always_comb begin
      mem_next = u_bank_if.clear_hit[k] || u_bank_if.drain_hit[k] || u_bank_if.zero_select[k] ||
                 u_bank_if.write_hit[k] || u_bank_if.read_hit[k];
      write_next = u_bank_if.clear_hit[k] || (!u_bank_if.drain_hit[k] && (u_bank_if.zero_select[k] || u_bank_if.write_hit[k]));
      if (u_bank_if.clear_hit[k]) begin
        addr_next = u_bank_if.clear_addr;
      end else if (u_bank_if.drain_hit[k]) begin
        addr_next = drain_addr;
      end else if (u_bank_if.zero_select[k]) begin
        addr_next = u_bank_if.zero_addr;
      end else if (u_bank_if.write_hit[k]) begin
        addr_next = u_bank_if.write_word_addr[k];
      end else begin
        addr_next = u_bank_if.read_word_addr[k];
      end
      wdata_next = (u_bank_if.clear_hit[k] || u_bank_if.zero_select[k] || !u_bank_if.write_keep[k]) ? 48'd0 : u_bank_if.write_word[k];
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (u_bank_if.g_bank[k].u_addr_gate.enable || !mem_next || addr_next == lvl_addr[8*k +: 8])
          else $error("bank %0d address gate closed on a load", k);
        assert (u_bank_if.g_bank[k].u_wdata_gate.enable || !write_next || wdata_next == lvl_wdata[48*k +: 48])
          else $error("bank %0d write data gate closed on a load", k);
      end
      assert (g_bank[k].u_sram.u_read_gate.enable ||
              lvl_rdata[48*k +: 48] == (!rst_n ? 48'd0 : g_bank[k].u_sram.read_pending ? g_bank[k].u_sram.macro_dout : lvl_rdata[48*k +: 48]))
        else $error("bank %0d read register gate closed on a load", k);
    end
  end

  // LEVEL CHECK
  task automatic wait_idle();
    while (stream.size() > 0 || presenting || !loop_empty || u_blender.head_valid || u_blender.resolving) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic check_levels(string name);
    int bad;
    bad = 0;
    for (int l = 0; l < 2; l++) begin
      if (!(drain_active && drain_level == l)) begin
        for (int y = 0; y < 32; y++) begin
          for (int x = 0; x < 32; x++) begin
            logic [47:0] got;
            got = read_bank_word(l, x % 4, {y[4:0], x[4:2]});
            if (got !== level_ref[l][y][x]) begin
              if (bad < 5) begin
                $display("ERROR %s: level %0d row %0d x %0d holds %h, want %h", name, l, y, x, got, level_ref[l][y][x]);
              end
              bad++;
            end
          end
        end
      end
    end
    errors += bad;
    $display("check %-24s %0d wrong words", name, bad);
  endtask

  function automatic logic [47:0] read_bank_word(int level, int bank, logic [7:0] addr);
    case (level * 4 + bank)
      0: return g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      1: return g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      2: return g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      3: return g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      4: return g_bank[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      5: return g_bank[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      6: return g_bank[6].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      default: return g_bank[7].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    endcase
  endfunction

  task automatic wait_drains();
    while (tile_level.size() > 0 || drain_active) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // RANDOM TILE
  task automatic add_random_tile();
    int spans;
    bit group_done;
    spans = $urandom_range(0, 24);
    group_done = 1'b0;
    for (int s = 0; s < spans; s++) begin
      int row;
      int x0;
      int x1;
      row = $urandom_range(0, 3) == 0 ? $urandom_range(0, 31) : $urandom_range(0, 2);
      x0 = $urandom_range(0, 31);
      x1 = x0 + $urandom_range(0, 9);
      if (x1 > 31) x1 = 31;
      add_span(row, x0, x1, $urandom_range(0, 2), 1'b0, 1'b0);
      add_bubbles($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
      if (!group_done && $urandom_range(0, 7) == 0) begin
        int cx0;
        int cy0;
        int cx1;
        int cy1;
        int inner;
        cx0 = $urandom_range(0, 20);
        cx1 = cx0 + $urandom_range(0, 11);
        cy0 = $urandom_range(0, 2);
        cy1 = cy0 + $urandom_range(0, 3);
        add_span(cy0, cx0, cx1, $urandom_range(0, 2), 1'b1, 1'b1);
        inner = $urandom_range(0, 6);
        for (int g = 0; g < inner; g++) begin
          int gx0;
          int gx1;
          gx0 = $urandom_range(cx0, cx1);
          gx1 = $urandom_range(gx0, cx1);
          add_span($urandom_range(cy0, cy1), gx0, gx1, $urandom_range(0, 2), 1'b1, 1'b0);
          add_bubbles($urandom_range(0, 1));
        end
        add_resolve(cx0, cy0, cx1, cy1);
        group_done = 1'b1;
      end
    end
    add_tile_end();
  endtask

  // TESTS
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int l = 0; l < 2; l++) begin
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          level_ref[l][y][x] = 48'd0;
        end
      end
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    while (!clear_done) @(posedge clk);
    check_levels("clear pass");

    // O2: A row 0 x0-3, C row 1 x2-3, bubble, B row 0 x0-3
    add_span(0, 0, 3, 1, 1'b0, 1'b0);
    add_span(1, 2, 3, 1, 1'b0, 1'b0);
    add_bubbles(1);
    add_span(0, 0, 3, 1, 1'b0, 1'b0);
    wait_idle();
    check_levels("O2");

    // O4: X row 0 x0-3, Y row 1 x6-7, bubble, Z row 2 x8-11, C row 3 x2-3
    add_span(0, 0, 3, 2, 1'b0, 1'b0);
    add_span(1, 6, 7, 2, 1'b0, 1'b0);
    add_bubbles(1);
    add_span(2, 8, 11, 2, 1'b0, 1'b0);
    add_span(3, 2, 3, 2, 1'b0, 1'b0);
    wait_idle();
    check_levels("O4");

    // Same-pixel followers at distances 1, 2 and 3
    for (int d = 1; d <= 3; d++) begin
      issue_gap.delete();
      add_span(5 + d, 4, 4 + LANES - 1, 1, 1'b0, 1'b0);
      add_bubbles(d - 1);
      add_span(5 + d, 4, 4 + LANES - 1, 1, 1'b0, 1'b0);
      wait_idle();
      if (issue_gap.size() != LANES || issue_gap[0] != 3) begin
        $display("ERROR follower at distance %0d issued at distance %0d", d, issue_gap.size() ? issue_gap[0] : -1);
        errors++;
      end
      check_levels($sformatf("follower distance %0d", d));
    end

    // Group open, close and resolve, then a tile change
    add_span(10, 0, 15, 0, 1'b0, 1'b0);
    add_span(11, 4, 9, 1, 1'b0, 1'b0);
    add_span(10, 2, 7, 1, 1'b1, 1'b1);
    add_span(11, 3, 8, 2, 1'b1, 1'b0);
    add_span(10, 5, 6, 0, 1'b1, 1'b0);
    add_resolve(2, 10, 8, 11);
    add_span(10, 4, 9, 1, 1'b0, 1'b0);
    add_tile_end();
    add_span(10, 0, 5, 2, 1'b0, 1'b0);
    add_span(10, 1, 2, 1, 1'b1, 1'b1);
    add_resolve(0, 10, 3, 10);
    add_tile_end();
    wait_idle();
    wait_drains();
    check_levels("group and tile change");

    // Soft reset while a tile drains and the next one is in the loop
    add_span(20, 0, 31, 1, 1'b0, 1'b0);
    add_tile_end();
    while (!drain_busy) @(posedge clk);
    for (int r = 0; r < 4; r++) begin
      add_span(r, 0, 31, 2, 1'b0, 1'b0);
    end
    repeat (30) @(posedge clk);
    #2 pipe_clear = 1'b1;
    repeat (3) @(posedge clk);
    #2 pipe_clear = 1'b0;
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        level_ref[1 - tile_level[0]][y][x] = 48'd0;
      end
    end
    @(posedge clk);
    while (!clear_done) @(posedge clk);
    if (!drain_active) begin
      $display("ERROR drain finished before the clear pass, so the skip was not exercised");
      errors++;
    end
    check_levels("pipe clear mid-drain");
    add_span(3, 1, 6, 0, 1'b1, 1'b1);
    add_resolve(0, 3, 7, 3);
    add_tile_end();
    wait_idle();
    wait_drains();
    check_levels("group after soft reset");

    // Random tiles
    for (int t = 0; t < RANDOM_TILES; t++) begin
      add_random_tile();
    end
    wait_idle();
    wait_drains();
    check_levels("random tiles");

    if (tiles_drained != tiles_sent) begin
      $display("ERROR %0d tiles sent, %0d drained", tiles_sent, tiles_drained);
      errors++;
    end
    $display("tb_blender LANES=%0d seed %0d: %0d tiles drained, %0d reads skipped by forwarding, %0d bank conflict stalls, %0d errors", LANES, seed, tiles_drained, skipped_reads, conflict_stalls, errors);
    if (errors == 0 && skipped_reads > 0 && conflict_stalls > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR timeout");
    $display("FAIL");
    $finish;
  end

endmodule
