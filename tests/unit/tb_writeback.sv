// Tiles drained onto the raster port under ready stalls, word order changes and soft clears.
`timescale 1ns/1ps
module tb_writeback;

  localparam int PIXELS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pipe_clear = 1'b0;
  logic drain_start = 1'b0;
  logic drain_level = 1'b0;
  logic drain_busy;
  logic tile_boundary;
  logic drain_rd_valid;
  logic drain_level_o;
  logic [1:0] drain_bank;
  logic [7:0] drain_addr;
  logic [47:0] drain_rdata;
  logic drain_rdata_valid = 1'b0;
  logic word_order = 1'b0;
  logic raster_ready_async = 1'b1;
  logic raster_clk_out;
  logic raster_valid;
  logic [15:0] raster_d;
  logic tile_done;

  real period_ns = 7.5;
  int errors = 0;

  writeback u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .div_rst_n          (rst_n),
    .pipe_clear         (pipe_clear),
    .drain_start        (drain_start),
    .drain_level        (drain_level),
    .drain_busy         (drain_busy),
    .tile_boundary      (tile_boundary),
    .drain_rd_valid     (drain_rd_valid),
    .drain_level_o      (drain_level_o),
    .drain_bank         (drain_bank),
    .drain_addr         (drain_addr),
    .drain_rdata        (drain_rdata),
    .drain_rdata_valid  (drain_rdata_valid),
    .word_order         (word_order),
    .raster_ready_async (raster_ready_async),
    .raster_clk_out     (raster_clk_out),
    .raster_valid       (raster_valid),
    .raster_d           (raster_d),
    .tile_done          (tile_done)
  );

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0t: %s", $time, what);
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // LEVEL BANKS

  logic [47:0] level_memory [2][PIXELS];
  logic        pending_valid = 1'b0;
  logic [47:0] pending_data;
  int          expected_read = 0;
  int          last_request_cycle = -10;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    drain_rdata_valid <= pending_valid;
    drain_rdata <= pending_data;
    pending_valid <= 1'b0;
    if (rst_n && drain_rd_valid) begin
      int pixel;
      pixel = {drain_addr[7:3], drain_addr[2:0], drain_bank};
      if (cycle - last_request_cycle < 2) begin
        fail("drain requests closer than two cycles");
      end
      if (pixel != expected_read) begin
        fail($sformatf("drain read pixel %0d, expected %0d", pixel, expected_read));
      end
      last_request_cycle <= cycle;
      expected_read <= (expected_read + 1) % PIXELS;
      pending_valid <= 1'b1;
      pending_data <= level_memory[drain_level_o][pixel];
      level_memory[drain_level_o][pixel] <= 48'd0;
    end
  end

  // TILE SOURCE

  typedef logic [31:0] tile_t [PIXELS];
  tile_t sent_tiles [$];
  bit    source_enable = 1'b0;
  bit    next_level = 1'b0;
  int    tiles_started = 0;

  task automatic start_tile();
    tile_t tile;
    for (int p = 0; p < PIXELS; p++) begin
      logic [47:0] word;
      word = {$urandom(), $urandom()};
      if (word[31:0] == 32'd0) begin
        word[0] = 1'b1;
      end
      level_memory[next_level][p] = word;
      tile[p] = word[31:0];
    end
    sent_tiles.push_back(tile);
    drain_level <= next_level;
    drain_start <= 1'b1;
    @(negedge clk);
    drain_start <= 1'b0;
    next_level = !next_level;
    tiles_started++;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (source_enable && !drain_busy && !pipe_clear && tile_boundary) begin
        start_tile();
        @(negedge clk);
      end
    end
  end

  // ENGINE

  int    word_in_tile = 0;
  int    tiles_received = 0;
  int    words_received = 0;
  bit    order_now = 1'b0;
  bit    order_free = 1'b0;
  bit    pixel_order = 1'b0;
  int    words_after_drop = 0;
  int    most_words_after_drop = 0;
  bit    ready_dropped = 1'b0;
  real   last_change = 0.0;
  real   first_word_time [$];
  int    tile_done_count = 0;

  logic [16:0] seen_word = '0;

  // Outputs may change only just after a rising clk edge; a change seen there
  // is dated to that edge.
  always @(posedge clk) begin
    #(0.01);
    if ({raster_valid, raster_d} != seen_word) begin
      seen_word = {raster_valid, raster_d};
      last_change = $realtime - 0.01;
    end
  end

  always @(negedge clk) begin
    if ({raster_valid, raster_d} != seen_word) begin
      fail("raster word changed away from a rising clk edge");
    end
  end

  always @(posedge clk) begin
    if (rst_n && tile_done) begin
      tile_done_count++;
    end
  end

  real shortest_lead = 1.0e9;

  always @(posedge raster_clk_out) begin
    if (rst_n && raster_valid && ($realtime - last_change) < shortest_lead) begin
      shortest_lead = $realtime - last_change;
    end
    if (rst_n && ($realtime - last_change) < 1.5 * period_ns - 0.02) begin
      fail($sformatf("raster word changed %0.2f ns before raster_clk", $realtime - last_change));
    end
    if (rst_n && raster_valid) begin
      words_received++;
      if (ready_dropped) begin
        words_after_drop++;
        if (words_after_drop > most_words_after_drop) begin
          most_words_after_drop = words_after_drop;
        end
      end
      if (sent_tiles.size() == 0) begin
        fail("raster word with no tile drained");
      end else begin
        logic [31:0] pixel;
        logic [15:0] expected_word;
        pixel = sent_tiles[0][word_in_tile / 2];
        // With word_order toggling, each pixel keeps one order for both words
        if ((word_in_tile % 2) == 0) begin
          pixel_order = order_free ? (raster_d != pixel[15:0]) : order_now;
          expected_word = pixel_order ? pixel[31:16] : pixel[15:0];
        end else begin
          expected_word = pixel_order ? pixel[15:0] : pixel[31:16];
        end
        if (word_in_tile == 0) begin
          first_word_time.push_back($realtime);
        end
        if (raster_d != expected_word) begin
          fail($sformatf("tile %0d word %0d: %h, expected %h", tiles_received, word_in_tile, raster_d,
                         expected_word));
        end
        word_in_tile++;
        if (word_in_tile == 2 * PIXELS) begin
          word_in_tile = 0;
          tiles_received++;
          void'(sent_tiles.pop_front());
        end
      end
    end
  end

  // READY DROPS

  bit ready_enable = 1'b0;

  initial begin
    forever begin
      #($urandom_range(2000, 50) * 1.0 + $urandom_range(999) / 1000.0);
      if (ready_enable) begin
        raster_ready_async = 1'b0;
        ready_dropped = 1'b1;
        words_after_drop = 0;
        #($urandom_range(400, 1) * 1.0 + $urandom_range(999) / 1000.0);
        if (words_after_drop > 4) begin
          fail($sformatf("%0d words after ready dropped", words_after_drop));
        end
        ready_dropped = 1'b0;
        raster_ready_async = 1'b1;
      end
    end
  end

  // SEQUENCE

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      quiet = (drain_busy || raster_valid || !tile_boundary) ? 0 : quiet + 1;
    end
  endtask

  // A clear keeps every tile whose drain has started, whole: the clear pass of
  // the level banks skips a draining level, so a dropped drain would leave its
  // unread pixels behind.
  task automatic settle_clear();
    wait_idle();
    if (word_in_tile != 0) begin
      fail($sformatf("soft clear left a tile with %0d words", word_in_tile));
      word_in_tile = 0;
      void'(sent_tiles.pop_front());
    end
    if (sent_tiles.size() != 0) begin
      fail($sformatf("soft clear dropped %0d started tiles", sent_tiles.size()));
    end
    sent_tiles.delete();
    expected_read = 0;
  endtask

  task automatic clear_pulse();
    @(negedge clk);
    pipe_clear <= 1'b1;
    @(negedge clk);
    pipe_clear <= 1'b0;
  endtask

  initial begin
    real gap_sum;
    int  gap_count;
    int  tiles_before;

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Back-to-back tiles with ready high
    source_enable = 1'b1;
    wait (tiles_received == 7);
    gap_sum = 0.0;
    gap_count = 0;
    for (int t = 1; t < first_word_time.size(); t++) begin
      gap_sum += first_word_time[t] - first_word_time[t-1];
      gap_count++;
    end
    $display("FIGURE tile_cycles %0.1f", gap_sum / gap_count / period_ns);
    if (gap_sum / gap_count / period_ns > 4096.01) begin
      fail("tiles slower than 4,096 cycles");
    end

    // Ready stalls, then the other word order
    ready_enable = 1'b1;
    wait (tiles_received == 9);
    source_enable = 1'b0;
    wait_idle();
    word_order <= 1'b1;
    order_now = 1'b1;
    source_enable = 1'b1;
    wait (tiles_received == 11);

    // Word order toggled while words stream
    order_free = 1'b1;
    while (tiles_received < 12) begin
      repeat ($urandom_range(9, 1)) @(negedge clk);
      word_order <= !word_order;
    end
    source_enable = 1'b0;
    wait_idle();
    order_free = 1'b0;
    word_order <= 1'b1;
    source_enable = 1'b1;

    // Soft clear in mid-drain, while the next tile is read ahead, and when idle
    for (int trial = 0; trial < 6; trial++) begin
      tiles_before = tiles_received;
      wait (word_in_tile == ((trial % 2) ? 2 * PIXELS - 6 : 700 + 97 * trial));
      source_enable = 1'b0;
      clear_pulse();
      settle_clear();
      if (tiles_received < tiles_before + 1) begin
        fail($sformatf("tile on the wire at the clear did not complete (%0d tiles)",
                       tiles_received - tiles_before));
      end
      // New tile in the first cycle after the clear has been applied
      source_enable = 1'b1;
      wait (word_in_tile == 50);
    end

    // Soft clear on the edges just after a tile's last word, with the next
    // tile read ahead; that tile has sent nothing, and it leaves whole
    ready_enable = 1'b0;
    for (int delay = 0; delay < 4; delay++) begin
      tiles_before = tiles_received;
      @(posedge tile_done);
      @(negedge clk);
      source_enable = 1'b0;
      repeat (delay) @(negedge clk);
      pipe_clear <= 1'b1;
      @(negedge clk);
      pipe_clear <= 1'b0;
      settle_clear();
      source_enable = 1'b1;
      wait (word_in_tile == 10);
    end
    ready_enable = 1'b1;

    source_enable = 1'b0;
    wait_idle();
    clear_pulse();
    settle_clear();
    source_enable = 1'b1;
    wait (tiles_received == tiles_before + 3);
    source_enable = 1'b0;
    wait_idle();

    $display("tiles %0d, words %0d, most words after ready dropped %0d, tile_done %0d, lead %0.2f ns",
             tiles_received, words_received, most_words_after_drop, tile_done_count, shortest_lead);
    if (tile_done_count != tiles_received) begin
      fail("tile_done count differs from tiles received");
    end
    if (errors == 0 && most_words_after_drop > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(3_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
