`timescale 1ns/1ps

module firebug_tb;

  // OPCODES
  localparam logic [3:0] OP_RECORD = 4'h1;
  localparam logic [3:0] OP_SPI_WRITE = 4'h2;
  localparam logic [3:0] OP_SPI_READ = 4'h3;
  localparam logic [3:0] OP_WAIT_WORDS = 4'h4;
  localparam logic [3:0] OP_WAIT_CYCLES = 4'h5;
  localparam logic [3:0] OP_LINK_IDLE = 4'h6;
  localparam logic [3:0] OP_RESET = 4'h7;
  localparam logic [3:0] OP_READY = 4'h8;
  localparam logic [3:0] OP_SCENARIO = 4'h9;
  localparam logic [3:0] OP_CREDITS = 4'hB;
  localparam logic [3:0] OP_TILE_CYCLES = 4'hC;
  localparam logic [3:0] OP_PEAK = 4'hD;
  localparam logic [3:0] OP_DRAIN = 4'hE;
  localparam logic [3:0] OP_END = 4'hF;

  localparam int RESET_RST_N = 1;
  localparam int RESET_LINK = 2;
  localparam int RESET_PIPE = 3;
  localparam int RESET_BOTH = 4;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int SCENARIO_BIST = 1;
  localparam int SCENARIO_RST_SPI_SWEEP = 2;
  localparam int SCENARIO_RST_LINK_SWEEP = 3;
  localparam int SCENARIO_RST_CREDIT_SWEEP = 4;
  localparam int SCENARIO_SOFT_CREDIT_SWEEP = 5;
  localparam int SCENARIO_RST_DURING_SOFT = 6;
  localparam int SCENARIO_SPI_ABORT = 7;
  localparam int SCENARIO_RANDOM_DELAY = 8;
  localparam int SCENARIO_LINK_CLOCK_LATE = 9;
  localparam int SCENARIO_PIPE_RESET_AT_BOUNDARY = 10;
  localparam int SCENARIO_CORE_CLOCK_LATE = 11;
  localparam int SCENARIO_RST_FRAME_HELD = 12;
  localparam int SCENARIO_RST_UNCREDITED = 13;
  localparam int SCENARIO_RESET_READY_HELD = 14;
  localparam int SCENARIO_SHIFT_ENTRY = 15;
  localparam int SCENARIO_RST_FRAME_REST = 16;

  // REGISTERS
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_ERR = 7'h03;
  localparam logic [6:0] REG_RASTER_CTRL = 7'h04;
  localparam logic [6:0] REG_BIST_STATUS = 7'h06;

  // SIZES AND TIMES
  localparam int WORDS_PER_TILE = 2048;
  localparam int MAX_OPS = 32768;
  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_TILES = MAX_WORDS / WORDS_PER_TILE;
  localparam int CREDITS = 128;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_SLACK_WORDS = 4;
  localparam int BIST_MIN_CYCLES = 10 * 256;
  localparam int BIST_MAX_CYCLES = 2600;
  localparam real FIRST_CREDIT_NS = 2500.0;
  localparam real SOFT_QUIET_NS = 200.0;
  localparam real SOFT_FIRST_CREDIT_NS = 1920.0;
  localparam real LINK_HALF_NS = 10.0;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_SLOW_HALF_NS = 100.0;   // frames cut by rst_n, so a 70 ns pulse fits a low phase
  localparam real RESET_MIN_NS = 60.0;
  localparam real LINK_CREDIT_DELAY_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int SHIFT_CYCLES = 8000;
  localparam real STALL_LIMIT_NS = 400000.0;
  localparam real RUN_LIMIT_NS = 20000000.0;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic link_clk = 1'b0;
  logic link_valid = 1'b0;
  logic [7:0] link_d = 8'h00;
  wire link_credit;
  wire raster_clk;
  wire raster_valid;
  wire [15:0] raster_d;
  logic raster_ready = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;

  firebug_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_valid(link_valid),
    .link_d(link_d),
    .link_credit(link_credit),
    .raster_clk(raster_clk),
    .raster_valid(raster_valid),
    .raster_d(raster_d),
    .raster_ready(raster_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode)
  );

  // RUN STATE
  string test_name = "";
  int seed = 1;
  real period_ns = 7.5;
  real link_launch_ns = 2.5;
  logic [31:0] random_state = 32'h1;
  int errors = 0;
  int checks = 0;
  realtime last_progress = 0.0;
  bit clk_running = 1'b1;
  bit link_clk_running = 1'b1;
  bit link_follows_clk = 1'b0;            // shift mode, where the chip captures link_d on clk
  real link_stretch_ns = 0.0;
  bit reset_checks = 1'b0;
  longint unsigned cycle = 0;

  int pc = 0;
  int tile_cycles_first = -1;
  int tile_cycles_last = -1;
  int peak_tile = -1;
  int drain_tile = -1;
  int peak_pixels = 0;

  logic [31:0] ops [0:MAX_OPS-1];
  logic [31:0] entries [0:MAX_ENTRIES-1];
  logic [15:0] expected [0:MAX_WORDS-1];
  int expected_total = 0;
  int markers [$];

  // ERRORS AND CHECKS

  task automatic fail(input string what);
    errors++;
    if (errors <= 40)
      $display("[%0.1f ns, op %0d] ERROR %s", $realtime, pc, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  task automatic finish_run();
    $display("%0d checks, %0d of %0d raster words received, %0d mismatched", checks, position, expected_total,
             mismatches);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  endtask

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_running || clk)
        clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    void'(random_next());
    link_launch_ns = 0.5 + real'(random_below(41)) / 10.0;
    #(real'(random_below(2000)) / 100.0);
    forever begin
      #(LINK_HALF_NS + link_stretch_ns);
      link_stretch_ns = 0.0;
      if ((link_clk_running || link_clk) && !link_follows_clk)
        link_clk = ~link_clk;
    end
  end

  always @(clk)
    if (link_follows_clk)
      link_clk = clk;

  // LINK DRIVER
  // Each entry is one link edge: {valid, byte}.
  logic [8:0] link_queue [$];
  bit link_garbage = 1'b0;
  bit link_busy = 1'b0;

  always @(link_clk) begin
    #(link_launch_ns);
    if (link_queue.size() > 0) begin
      {link_valid, link_d} = link_queue.pop_front();
      link_busy = 1'b1;
    end else if (link_garbage) begin
      link_valid = random_next() % 2 == 0;
      link_d = 8'(random_next());
      link_busy = 1'b0;
    end else begin
      link_valid = 1'b0;
      link_d = 8'(random_next());
      link_busy = 1'b0;
    end
  end

  // CREDIT MONITOR
  // The chip launches link_credit on rising link_clk, so it is sampled at the falling edge.
  localparam int EPOCH_RST_N = 1;
  localparam int EPOCH_SOFT = 2;
  localparam int EPOCH_UNTIMED = 3;
  int credits_received = 0;
  int records_credited = 0;
  int credits_available = 0;
  bit credit_epoch_open = 1'b0;
  int epoch_kind = EPOCH_RST_N;
  realtime epoch_reference = 0.0;
  longint unsigned epoch_start_cycle = 0;
  int soft_credit_count = 0;
  int soft_credit_draining = 0;
  realtime soft_credit_min = 0.0;
  realtime soft_credit_max = 0.0;

  always @(negedge link_clk) begin
    if (rst_n && credit_epoch_open) begin
      if (link_credit === 1'b1) begin
        credits_received++;
        credits_available++;
        last_progress = $realtime;
        if (credits_received == 1)
          check_first_credit();
        if (credits_received > records_credited + CREDITS)
          fail($sformatf("credit %0d granted with only %0d records sent", credits_received, records_credited));
      end else if (link_credit !== 1'b0) begin
        fail("link_credit unknown");
      end
    end
  end

  // CREDIT EDGES
  // link_credit changes only 0 to 10 ns after a rising link_clk edge, and a credit lasts its
  // link_clk period: each fall follows a later rising edge than the rise it ends. A change is
  // judged 10 ps after it, once the edge that launched it has been counted. rst_n and test mode
  // leave the pin to the reset and the scan chains.
  realtime last_link_rise = -1000.0;
  realtime last_credit_rise = 0.0;
  bit credit_edges_armed = 1'b0;           // from the first release of rst_n

  always @(posedge rst_n)
    credit_edges_armed = 1'b1;

  always @(posedge link_clk)
    last_link_rise = $realtime;

  always @(link_credit) begin : credit_edge
    realtime change;
    bit rising;
    change = $realtime;
    rising = link_credit === 1'b1;
    if (credit_edges_armed && rst_n === 1'b1 && test_mode === 1'b0) begin
      #(0.01);
      if (rst_n === 1'b1 && test_mode === 1'b0) begin
        if (change - last_link_rise > LINK_CREDIT_DELAY_NS + 0.001) begin
          fail($sformatf("link_credit changed %0.3f ns after the last rising link_clk edge", change - last_link_rise));
        end
        if (rising) begin
          last_credit_rise = last_link_rise;
        end else if (last_link_rise <= last_credit_rise) begin
          fail($sformatf("link_credit fell %0.3f ns after the link_clk edge that launched it", change - last_link_rise));
        end
      end
    end
  end

  task automatic check_first_credit();
    realtime delay = $realtime - epoch_reference;
    if (epoch_kind == EPOCH_RST_N) begin
      check(cycle - epoch_start_cycle >= longint'(CLEAR_CYCLES),
            $sformatf("first credit %0d cycles after rst_n, inside the clear pass", cycle - epoch_start_cycle));
      check(delay <= FIRST_CREDIT_NS, $sformatf("first credit %0.1f ns after rst_n rose", delay));
    end else if (epoch_kind == EPOCH_SOFT) begin
      check(delay >= SOFT_FIRST_CREDIT_NS && delay <= FIRST_CREDIT_NS,
            $sformatf("first fresh credit %0.1f ns after the CTRL write", delay));
      soft_credit_count++;
      if (position % WORDS_PER_TILE != 0)
        soft_credit_draining++;
      if (soft_credit_count == 1 || delay < soft_credit_min)
        soft_credit_min = delay;
      if (soft_credit_count == 1 || delay > soft_credit_max)
        soft_credit_max = delay;
    end
  endtask

  task automatic report_soft_credits();
    if (soft_credit_count > 0)
      $display("first fresh credit %0.1f to %0.1f ns after the CTRL write (%0d soft resets, %0d during a drain)",
               soft_credit_min, soft_credit_max, soft_credit_count, soft_credit_draining);
  endtask

  task automatic open_credit_epoch(input int kind, input realtime reference);
    credits_received = 0;
    records_credited = 0;
    credits_available = 0;
    epoch_kind = kind;
    epoch_reference = reference;
    epoch_start_cycle = cycle;
    credit_epoch_open = 1'b1;
  endtask

  task automatic wait_link_idle();
    while (link_queue.size() > 0 || link_busy)
      @(link_clk);
    @(link_clk);
  endtask

  // Polls the count on a timer instead of waiting on link_clk. Under Verilator a bench process
  // that began waiting on link_clk in the time step of its rising edge has cost the chip that edge.
  task automatic wait_credits(input int count, input real limit_ns);
    realtime start = $realtime;
    while (credits_available != count && $realtime - start < limit_ns)
      #(2.0);
    check(credits_available == count, $sformatf("%0d credits held, %0d expected", credits_available, count));
  endtask

  task automatic expect_fresh_credits();
    wait_credits(CREDITS, 20000.0);
    repeat (40)
      @(negedge link_clk);
    check(credits_received == CREDITS, $sformatf("%0d credits after the reset, %0d expected", credits_received, CREDITS));
  endtask

  task automatic send_record(input logic [127:0] record, input int gap, input bit credited, input bit scatter);
    if (credited) begin
      while (credits_available == 0)
        @(negedge link_clk);
      credits_available--;
      records_credited++;
    end else begin
      check(credits_available == 0, "record meant to overflow sent while credits were held");
    end
    repeat (gap)
      link_queue.push_back(9'h000);
    for (int i = 0; i < 16; i++) begin
      if (scatter && i > 0)
        repeat (random_below(4) == 0 ? random_below(3) + 1 : 0)
          link_queue.push_back(9'h000);
      link_queue.push_back({1'b1, record[8*i +: 8]});
    end
  endtask

  // SPI MASTER
  // Mode 0 at 10 MHz. MISO is sampled just before the rising edge that follows its launch.

  bit spi_active = 1'b0;
  bit spi_abort_request = 1'b0;
  int spi_rises = 0;
  realtime spi_last_edge32 = 0.0;

  task automatic spi_wait(input real length_ns);
    realtime stop = $realtime + length_ns;
    while ($realtime < stop - 0.001 && !spi_abort_request)
      #(stop - $realtime < 2.5 ? stop - $realtime : 2.5);
  endtask

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                           output logic [15:0] read_data, input int clocks);
    logic [31:0] frame;
    frame = {read, address, 8'h00, read ? 16'h0000 : data};
    read_data = 16'h0000;
    spi_active = 1'b1;
    spi_rises = 0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    spi_wait(SPI_HALF_NS);
    for (int i = 0; i < clocks && !spi_abort_request; i++) begin
      if (i >= 16 && i < 32)
        read_data[31 - i] = spi_miso;
      else if (i > 0 && (i < 16 || !read))
        check(spi_miso === 1'b0, $sformatf("MISO %b outside the data phase, clock %0d", spi_miso, i));
      spi_sclk = 1'b1;
      spi_rises++;
      if (i == 31)
        spi_last_edge32 = $realtime;
      spi_wait(SPI_HALF_NS);
      spi_sclk = 1'b0;
      spi_wait(5.0);
      if (i < 31)
        spi_mosi = frame[30 - i];
      else
        spi_mosi = random_next() % 2 == 0;
      spi_wait(SPI_HALF_NS - 5.0);
    end
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    if (!spi_abort_request) begin
      spi_wait(2.0 * SPI_HALF_NS);
      check(spi_miso === 1'b0, "MISO not low with spi_cs_n high");
    end
    spi_active = 1'b0;
    last_progress = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, unused, 32);
    if (address == REG_RASTER_CTRL && data[0] != order_value) begin
      order_value = data[0];
      order_write_time = spi_last_edge32;
      order_tile = position % WORDS_PER_TILE != 0 ? position / WORDS_PER_TILE : -1;
    end
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, data, 32);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] value, input logic [15:0] mask);
    logic [15:0] data;
    spi_read(address, data);
    check((data & mask) === (value & mask),
          $sformatf("register %02h reads %04h, expected %04h under mask %04h", address, data, value, mask));
  endtask

  // RASTER CHECKER
  bit checking = 1'b0;
  bit phase_checking = 1'b0;
  int position = 0;
  int mismatches = 0;
  longint unsigned tile_first_cycle [0:MAX_TILES-1];
  realtime tile_last_time [0:MAX_TILES-1];
  realtime tile_first_time [0:MAX_TILES-1];
  bit tile_started [0:MAX_TILES-1];
  realtime last_output_change = 0.0;
  realtime last_raster_rise = 0.0;
  int ready_mode = READY_HIGH;
  bit order_value = 1'b0;
  int order_tile = -1;
  realtime order_write_time = 0.0;
  bit order_swapped = 1'b0;
  int words_since_drop = 0;
  bit ready_dropped_in_window = 1'b0;

  always @(posedge raster_clk) begin
    if (phase_checking && rst_n) begin
      if (last_raster_rise > 0.0)
        check($realtime - last_raster_rise > 2.0 * period_ns - 0.01 && $realtime - last_raster_rise < 2.0 * period_ns + 0.01,
              $sformatf("raster_clk period %0.3f ns", $realtime - last_raster_rise));
      if (clk !== 1'b0)
        fail("raster_clk rose away from a falling core clock edge");
      if ($realtime - last_output_change < 1.5 * period_ns - 0.01)
        fail($sformatf("raster outputs changed %0.3f ns before raster_clk rose", $realtime - last_output_change));
    end
    last_raster_rise = $realtime;

    if (checking && rst_n) begin
      if (raster_valid === 1'b1) begin
        take_word(raster_d);
        if (!raster_ready) begin
          words_since_drop++;
          if (words_since_drop > READY_SLACK_WORDS)
            fail($sformatf("word %0d sent after raster_ready dropped", words_since_drop));
        end
      end else if (raster_valid !== 1'b0) begin
        fail("raster_valid unknown");
      end
    end
  end

  always @(raster_d or raster_valid) begin
    if (phase_checking && rst_n) begin
      last_output_change = $realtime;
      if (raster_clk !== 1'b1)
        fail("raster outputs changed while raster_clk was low");
    end
  end

  always @(posedge raster_ready)
    words_since_drop = 0;

  always @(negedge rst_n) begin
    order_value = 1'b0;
    order_tile = -1;
  end

  always @(negedge raster_ready)
    ready_dropped_in_window = 1'b1;

  // A word_order write that lands mid-tile switches the order at one pixel boundary, from the
  // first pixel whose word A leaves after the write reached the core (within 6 core cycles of the
  // 32nd SPI clock). The model keeps the old order for that tile.
  task automatic take_word(input logic [15:0] word);
    int tile = position / WORDS_PER_TILE;
    logic [15:0] wanted;
    realtime leave = $realtime - 1.5 * period_ns;
    last_progress = $realtime;
    if (position >= expected_total) begin
      fail($sformatf("unexpected raster word %04h after the last expected word", word));
      return;
    end
    if (position % WORDS_PER_TILE == 0) begin
      tile_first_cycle[tile] = cycle;
      tile_first_time[tile] = $realtime;
      tile_started[tile] = 1'b1;
      order_swapped = 1'b0;
      if (tile != order_tile)
        order_tile = -1;
    end
    if (position % WORDS_PER_TILE == WORDS_PER_TILE - 1)
      tile_last_time[tile] = $realtime;
    wanted = expected[position];
    if (tile == order_tile && position % 2 == 0 && expected[position] != expected[position + 1]) begin
      if (!order_swapped && word === expected[position + 1] && leave > order_write_time)
        order_swapped = 1'b1;
      if (!order_swapped && leave > order_write_time + 7.0 * period_ns)
        fail($sformatf("tile %0d pixel %0d: word_order write not applied %0.1f ns after it", tile,
                       (position % WORDS_PER_TILE) / 2, leave - order_write_time));
    end
    if (tile == order_tile && order_swapped)
      wanted = expected[position ^ 1];
    checks++;
    if (word !== wanted) begin
      mismatches++;
      fail($sformatf("tile %0d row %0d x %0d word %0d: %04h, expected %04h", tile,
                     (position % WORDS_PER_TILE) / 64, (position % 64) / 2, position % 2, word, wanted));
    end
    position++;
  endtask

  task automatic wait_position(input int target);
    while (position < target && errors < 40)
      @(posedge clk);
  endtask

  // WATCHDOG

  initial begin
    forever begin
      #(STALL_LIMIT_NS / 4.0);
      if ($realtime - last_progress > STALL_LIMIT_NS) begin
        fail($sformatf("no progress for %0.0f ns (op %0d, word %0d of %0d)", STALL_LIMIT_NS, pc, position,
                       expected_total));
        finish_run();
      end
      if ($realtime > RUN_LIMIT_NS) begin
        fail("run time limit reached");
        finish_run();
      end
      if (errors >= 40) begin
        fail("too many errors");
        finish_run();
      end
    end
  end

  // READY DRIVER

  initial begin
    forever begin
      if (ready_mode == READY_RANDOM) begin
        raster_ready = ~raster_ready;
        #(20.0 + real'(random_below(raster_ready ? 3000 : 1500)) + real'(random_below(100)) / 37.0);
      end else begin
        raster_ready = ready_mode == READY_HIGH;
        #(13.0);
      end
    end
  end

  // RESETS
  // While rst_n is low the link carries random bytes, which the chip must ignore.

  always @(posedge clk) begin
    if (!rst_n && reset_checks) begin
      check(link_credit === 1'b0 && raster_clk === 1'b0 && raster_valid === 1'b0 && spi_miso === 1'b0,
            $sformatf("outputs in reset: credit %b raster_clk %b valid %b miso %b", link_credit, raster_clk,
                      raster_valid, spi_miso));
    end
  end

  task automatic assert_rst_n(input real length_ns);
    rst_n = 1'b0;
    last_raster_rise = 0.0;
    credit_epoch_open = 1'b0;
    spi_abort_request = 1'b1;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    if (position % WORDS_PER_TILE != 0)
      position = (position / WORDS_PER_TILE + 1) * WORDS_PER_TILE;
    link_queue.delete();
    link_garbage = 1'b1;
    #(1.0);
    reset_checks = 1'b1;
    #(length_ns - 1.0);
    reset_checks = 1'b0;
    link_garbage = 1'b0;
    rst_n = 1'b1;
    open_credit_epoch(link_clk_running ? EPOCH_RST_N : EPOCH_UNTIMED, $realtime);
    if (spi_active)
      fail("SPI frame still running after the reset");
    spi_abort_request = 1'b0;
    @(posedge clk);
    #(0.5);
  endtask

  // The first SPI frame starts within the first core cycle after rst_n rises.
  task automatic after_rst_n(input bit fresh_credits, input bit registers);
    spi_expect(REG_ID, 16'hFB01, 16'hFFFF);
    if (registers) begin
      spi_expect(REG_ERR, 16'h0000, 16'hFFFF);
      spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
    end
    if (fresh_credits)
      expect_fresh_credits();
  endtask

  // The controller sends nothing from the start of the CTRL frame and ignores link_credit until
  // 200 ns after its 32nd clock.
  // With early set the controller resends as soon as it holds the fresh credits, while the
  // tile that was draining at the write is still being sent.
  task automatic soft_reset(input int kind, input bit probe_at_once, input bit early);
    logic [15:0] status;
    int polls = 0;
    logic [15:0] bits = kind == RESET_LINK ? 16'h0001 : kind == RESET_PIPE ? 16'h0002 : 16'h0003;
    wait_link_idle();
    credit_epoch_open = 1'b0;
    spi_write(REG_CTRL, bits);
    if ($realtime < spi_last_edge32 + SOFT_QUIET_NS)
      #(spi_last_edge32 + SOFT_QUIET_NS - $realtime);
    open_credit_epoch(EPOCH_SOFT, spi_last_edge32);
    spi_read(REG_STATUS, status);
    check(status[1] === 1'b1 && status[0] === (kind != RESET_PIPE) && status[2] === 1'b0,
          $sformatf("STATUS %04h early in a soft reset of kind %0d", status, kind));
    if (kind == RESET_BOTH)
      spi_write(REG_CTRL, 16'h0003);
    if (early) begin
      wait_credits(CREDITS, 20000.0);
      check(position % WORDS_PER_TILE != 0, "no tile left draining when the fresh credits were held");
      spi_expect(REG_STATUS, {11'h000, 1'b1, 1'b0, 1'b1, 1'b1, kind != RESET_PIPE}, 16'h0017);
      return;
    end
    do begin
      spi_read(REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 50);
    check(status[1:0] == 2'b00 && status[2] == 1'b1, $sformatf("STATUS %04h after %0d polls", status, polls));
    check(position % WORDS_PER_TILE == 0, $sformatf("busy bits low with word %0d of a tile sent", position % WORDS_PER_TILE));
    if (probe_at_once) begin
      wait_credits(CREDITS, 20000.0);
      probe_record();
      check(credits_received == CREDITS + 1, $sformatf("%0d credits after the reset and one probe", credits_received));
    end else begin
      spi_expect(REG_ID, 16'hFB01, 16'hFFFF);
      expect_fresh_credits();
    end
  endtask

  task automatic skip_to_marker();
    if (markers.size() == 0) begin
      fail("rst_n with no reset mark in the expected stream");
      return;
    end
    check(position <= markers[0], $sformatf("words %0d past the reset mark %0d", position, markers[0]));
    position = markers.pop_front();
  endtask

  // SCENARIOS

  task automatic probe_record();
    logic [127:0] record = 128'h0;
    record[1:0] = 2'd3;
    record[127:96] = 32'hC0FFEE03;
    send_record(record, 0, 1'b1, 1'b0);
    wait_link_idle();
    repeat (100)
      @(posedge clk);
    spi_expect(REG_ERR, 16'h0001, 16'hFFFF);
    spi_write(REG_ERR, 16'h0001);
    spi_expect(REG_ERR, 16'h0000, 16'hFFFF);
    wait_credits(CREDITS, 20000.0);
  endtask

  task automatic scenario_bist();
    logic [15:0] result;
    longint unsigned start;
    int raster_rises = 0;
    checking = 1'b0;
    phase_checking = 1'b0;
    rst_n = 1'b0;
    last_raster_rise = 0.0;
    credit_epoch_open = 1'b0;
    #(RESET_MIN_NS / 2.0);
    bist_mode = 1'b1;
    #(RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    start = cycle;
    while (raster_d[0] !== 1'b1 && cycle - start < 40 * BIST_MIN_CYCLES) begin
      @(posedge clk);
      check(raster_valid === 1'b0 && link_credit === 1'b0, "raster_valid or link_credit high in bist mode");
      if (raster_d[0] !== 1'b1)
        check(raster_d[10:1] === 10'h000 || cycle - start < 4, $sformatf("fail flags %03h before done", raster_d[10:1]));
      last_progress = $realtime;
    end
    check(raster_d[0] === 1'b1, "BIST never finished");
    check(cycle - start >= longint'(BIST_MIN_CYCLES) && cycle - start <= longint'(BIST_MAX_CYCLES),
          $sformatf("BIST done after %0d cycles, expected %0d to %0d", cycle - start, BIST_MIN_CYCLES, BIST_MAX_CYCLES));
    $display("BIST done after %0d cycles", cycle - start);
    check(raster_d[10:1] === 10'h000, $sformatf("BIST fail flags %03h", raster_d[10:1]));
    check(raster_d[15:11] === 5'h00, "raster_d[15:11] not zero in bist mode");
    fork
      begin
        repeat (400) @(posedge raster_clk)
          raster_rises++;
      end
      begin
        repeat (1000) begin
          @(posedge clk);
          check(raster_d === 16'h0001 && raster_valid === 1'b0 && link_credit === 1'b0,
                $sformatf("BIST result not held: %04h", raster_d));
        end
      end
    join
    check(raster_rises == 400, "raster_clk stopped in bist mode");
    spi_expect(REG_BIST_STATUS, 16'h0001, 16'h07FF);
    spi_expect(REG_STATUS, 16'h0020, 16'h0020);
    rst_n = 1'b0;
    last_raster_rise = 0.0;
    #(RESET_MIN_NS / 2.0);
    bist_mode = 1'b0;
    #(RESET_MIN_NS / 2.0);
    release_to_func();
  endtask

  // rst_n rises again in func mode, and the output checks and the credit count restart.
  task automatic release_to_func();
    rst_n = 1'b1;
    open_credit_epoch(EPOCH_RST_N, $realtime);
    @(posedge clk);
    #(0.5);
    checking = 1'b1;
    phase_checking = 1'b1;
    after_rst_n(1'b1, 1'b1);
  endtask

  // Positions past 31 fall after the last SPI clock, one core cycle apart, across the write handshake.
  task automatic scenario_rst_spi_sweep(input int count);
    for (int position_index = 0; position_index < count; position_index++) begin
      logic [15:0] unused;
      fork
        spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, unused, 32);
      join_none
      if (position_index < 32) begin
        wait (spi_rises == position_index + 1);
        #(SPI_HALF_NS / 2.0);
      end else begin
        wait (spi_rises == 32);
        #(SPI_HALF_NS);
        repeat (position_index - 32)
          @(posedge clk);
        #(1.0);
      end
      assert_rst_n(RESET_MIN_NS);
      after_rst_n(1'b1, 1'b0);
      spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
    end
  endtask

  task automatic scenario_rst_link_sweep(input int count);
    logic [127:0] record = 128'h0;
    record[1:0] = 2'd3;
    for (int offset = 0; offset < count; offset++) begin
      wait_link_idle();
      send_record(record, 0, 1'b1, 1'b0);
      @(posedge link_valid);
      repeat (offset)
        @(posedge clk);
      #(1.0);
      assert_rst_n(RESET_MIN_NS);
      after_rst_n(1'b1, 1'b0);
      probe_record();
    end
  endtask

  task automatic scenario_rst_credit_sweep(input int count);
    for (int offset = 0; offset < count; offset++) begin
      assert_rst_n(RESET_MIN_NS);
      wait (credits_received > 0);
      repeat (offset * 29 + offset % 3)
        @(posedge clk);
      #(1.0);
      assert_rst_n(RESET_MIN_NS);
      after_rst_n(1'b1, 1'b0);
    end
    probe_record();
  endtask

  // A chunk of full-row spans frees a slot every 16 core cycles, so credits are crossing to the link
  // domain when the CTRL write lands. The frame start moves by one core cycle per step.
  task automatic scenario_soft_credit_sweep(input int count);
    logic [127:0] record;
    for (int offset = 0; offset < count; offset++) begin
      wait_link_idle();
      wait_credits(CREDITS, 20000.0);
      for (int span = 0; span < 40; span++) begin
        record = 128'h0;
        record[13:9] = 5'(span);
        record[23:19] = 5'd31;
        record[87:40] = 48'hC8_40_80_C0_20_FF;
        record[2] = span == 39;
        send_record(record, 0, 1'b1, 1'b0);
      end
      wait_link_idle();
      repeat (offset)
        @(posedge clk);
      soft_reset(offset % 2 == 0 ? RESET_LINK : RESET_PIPE, 1'b1, 1'b0);
    end
  endtask

  task automatic scenario_link_clock_late();
    rst_n = 1'b0;
    last_raster_rise = 0.0;
    credit_epoch_open = 1'b0;
    link_clk_running = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    open_credit_epoch(EPOCH_UNTIMED, $realtime);
    #(3000.0);
    check(credits_received == 0, "credit granted with link_clk stopped");
    link_clk_running = 1'b1;
    after_rst_n(1'b1, 1'b1);
    probe_record();
  endtask

  // The case's next record goes out before the fresh credits, so the chip must take it as OVERFLOW.
  task automatic scenario_rst_uncredited();
    assert_rst_n(RESET_MIN_NS);
    #(200.0);
    check(credits_received == 0, "credit granted within 200 ns of rst_n");
  endtask

  task automatic scenario_rst_during_soft(input int count);
    for (int offset = 0; offset < count; offset++) begin
      wait_link_idle();
      credit_epoch_open = 1'b0;
      fork
        spi_write(REG_CTRL, offset % 3 == 0 ? 16'h0001 : offset % 3 == 1 ? 16'h0002 : 16'h0003);
      join_none
      #(SPI_HALF_NS * 63.0 - 100.0 + real'(offset) * 397.0);
      assert_rst_n(RESET_MIN_NS);
      after_rst_n(1'b1, 1'b0);
    end
    probe_record();
  endtask

  // The CTRL write lands the given number of core cycles after the expected last word of the
  // draining tile. The next tile, already blended, must then leave whole or not at all.
  // The first step takes the offset from the case. Every later step moves it one core cycle
  // toward the point where the next tile turns from dropped to whole, so the steps keep hitting
  // the last cycles before its first word whatever the latency of the sequence. The hold crosses
  // to link_clk and back, so only some core cycles can start the clear. One link_clk half period
  // is stretched by 1.25 ns after each step, while the link is idle, to move that set.
  int boundary_offset = 0;
  bit boundary_tracking = 1'b0;

  task automatic scenario_pipe_reset_at_boundary(input int tile, input int offset);
    int tile_end = (tile + 1) * WORDS_PER_TILE;
    if (!boundary_tracking)
      boundary_offset = offset;
    boundary_tracking = 1'b1;
    wait_position(tile_end - 230);
    #(229.0 * 2.0 * period_ns - SPI_HALF_NS * 63.0 + real'(boundary_offset) * period_ns);
    soft_reset(RESET_PIPE, 1'b0, 1'b0);
    check(position == tile_end || position == tile_end + WORDS_PER_TILE,
          $sformatf("word %0d after a pipe_reset at the end of tile %0d: the next tile is partial", position, tile));
    if (position == tile_end) begin
      position = tile_end + WORDS_PER_TILE;
      boundary_offset++;
    end else begin
      boundary_offset--;
    end
    wait_link_idle();
    link_stretch_ns = 1.25;
  endtask

  task automatic scenario_spi_abort();
    logic [15:0] unused;
    spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, unused, 20);
    spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
    spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, unused, 31);
    spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
    spi_frame(1'b1, REG_ID, 16'h0000, unused, 12);
    spi_expect(REG_ID, 16'hFB01, 16'hFFFF);
    spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, unused, 37);
    spi_expect(REG_RASTER_CTRL, 16'h0001, 16'hFFFF);
    spi_frame(1'b1, REG_RASTER_CTRL, 16'h0000, unused, 40);
    check(unused == 16'h0001, $sformatf("read with extra clocks gave %04h", unused));
    spi_write(REG_RASTER_CTRL, 16'h0000);
  endtask

  // The core leaves reset on its second clk edge after rst_n, however late clk starts, while the
  // shifter runs as soon as rst_n is high. Frames sent in between must not reach the registers.
  task automatic scenario_core_clock_late();
    logic [15:0] data;
    rst_n = 1'b0;
    last_raster_rise = 0.0;
    credit_epoch_open = 1'b0;
    clk_running = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;

    spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, data, 32);
    spi_frame(1'b1, REG_ID, 16'h0000, data, 32);
    check(data === 16'h0000, $sformatf("ID read %04h with the core still in reset", data));
    spi_frame(1'b0, REG_RASTER_CTRL, 16'h0001, data, 32);
    check(link_credit === 1'b0 && raster_clk === 1'b0 && raster_valid === 1'b0,
          "outputs active with the core still in reset");

    clk_running = 1'b1;
    open_credit_epoch(EPOCH_UNTIMED, $realtime);
    @(posedge clk);
    #(0.5);
    after_rst_n(1'b1, 1'b1);
    spi_write(REG_RASTER_CTRL, 16'h0001);
    spi_expect(REG_RASTER_CTRL, 16'h0001, 16'hFFFF);
    spi_write(REG_RASTER_CTRL, 16'h0000);
    probe_record();
  endtask

  // rst_n pulses in the low phase after the 20th clock of a RASTER_CTRL write while spi_cs_n stays
  // low, and the master then sends the other 12 clocks. The shifter restarts its count at the
  // release, so nothing is written.
  task automatic scenario_rst_frame_held();
    logic [31:0] frame = {1'b0, REG_RASTER_CTRL, 8'h00, 16'h0001};
    credit_epoch_open = 1'b0;
    spi_active = 1'b1;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(SPI_HALF_NS);
    for (int i = 0; i < 32; i++) begin
      if (i == 20) begin
        rst_n = 1'b0;
        last_raster_rise = 0.0;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        open_credit_epoch(EPOCH_RST_N, $realtime);
        #(SPI_HALF_NS);
      end
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      #(5.0);
      if (i < 31)
        spi_mosi = frame[30 - i];
      #(SPI_HALF_NS - 5.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_active = 1'b0;
    #(2.0 * SPI_HALF_NS);
    after_rst_n(1'b1, 1'b1);
    probe_record();
  endtask

  // One frame on spi_sclk, 100 ns high and 100 ns low, with spi_cs_n falling 100 ns before the first
  // rising edge and rising 10 ns after the last falling edge. spi_mosi takes bits[clocks - 1] first
  // and changes 5 ns after each falling edge. rst_n falls reset_at ns after rising edge cut_edge and
  // stays low for low_ns, while spi_cs_n stays low. spi_miso must be 0 at every spi_sclk edge and
  // after the frame, since a frame that rst_n cuts has no effect.
  task automatic spi_cut_frame(input logic [39:0] bits, input int clocks, input int cut_edge,
                               input real reset_at, input real low_ns);
    credit_epoch_open = 1'b0;
    spi_active = 1'b1;
    spi_rises = 0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[clocks - 1];
    fork
      begin
        wait (spi_rises == cut_edge);
        #(reset_at);
        rst_n = 1'b0;
        last_raster_rise = 0.0;
        #(low_ns);
        rst_n = 1'b1;
        open_credit_epoch(EPOCH_RST_N, $realtime);
      end
      begin
        #(SPI_SLOW_HALF_NS);
        for (int i = 0; i < clocks; i++) begin
          check(spi_miso === 1'b0, $sformatf("MISO %b before rising edge %0d of a frame cut by rst_n after edge %0d",
                                             spi_miso, i + 1, cut_edge));
          spi_sclk = 1'b1;
          spi_rises++;
          #(SPI_SLOW_HALF_NS);
          check(spi_miso === 1'b0, $sformatf("MISO %b after rising edge %0d of a frame cut by rst_n after edge %0d",
                                             spi_miso, i + 1, cut_edge));
          spi_sclk = 1'b0;
          #(5.0);
          if (i < clocks - 1) begin
            spi_mosi = bits[clocks - 2 - i];
            #(SPI_SLOW_HALF_NS - 5.0);
          end else begin
            #(5.0);
          end
        end
      end
    join
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
    check(spi_miso === 1'b0, "MISO not low with spi_cs_n high after a frame cut by rst_n");
    spi_active = 1'b0;
    last_progress = $realtime;
  endtask

  // rst_n cuts a frame with spi_cs_n held low, and the clocks after its release form a whole frame.
  // First eight frames of 40 clocks: k zeros (k = 1 to 8), a RASTER_CTRL write of 1 (its value
  // after rst_n is 0) and zeros to the 40th clock, with rst_n low for 70 ns from 10 ns after the
  // falling edge that follows rising edge k. Each time the 128 fresh credits come, and RASTER_CTRL
  // must still read 0. Then a 32-clock write of 1 to RASTER_CTRL with 8'hC3 in bits 23 to 16, with
  // rst_n low for 60 ns across its 15th rising edge: the bits from the 16th rising edge read as a
  // read of ID, whose bit 15 is 1, so spi_miso must stay 0 through the 32nd rising edge.
  task automatic scenario_rst_frame_rest();
    logic [31:0] write_frame = {1'b0, REG_RASTER_CTRL, 8'h00, 16'h0001};
    logic [39:0] bits;
    for (int k = 1; k <= 8; k++) begin
      bits = 40'({write_frame, 8'h00} >> k);
      spi_cut_frame(bits, 40, k, SPI_SLOW_HALF_NS + 10.0, 70.0);
      expect_fresh_credits();
      spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
    end
    bits = {8'h00, 1'b0, REG_RASTER_CTRL, 8'hC3, 16'h0001};
    spi_cut_frame(bits, 32, 14, 2.0 * SPI_SLOW_HALF_NS - 30.0, 60.0);
    expect_fresh_credits();
    spi_expect(REG_RASTER_CTRL, 16'h0000, 16'hFFFF);
    spi_expect(REG_ID, 16'hFB01, 16'hFFFF);
    probe_record();
  endtask

  // raster_ready falls with the given number of words of the tile left, while the next tile
  // waits blended, and a soft reset of the given kind is written 500 ns later. raster_ready rises
  // again 2.5 us after that write's last clock, once the clear pass has run. The drain of the next
  // tile has started, so it leaves whole before the busy bits fall.
  task automatic scenario_reset_ready_held(input int tile, input int words_left, input int kind);
    int tile_end = (tile + 1) * WORDS_PER_TILE;
    wait_position(tile_end - words_left);
    ready_mode = READY_LOW;
    raster_ready = 1'b0;
    #(500.0);
    fork
      begin
        #(SPI_HALF_NS * 64.0 + 2500.0);
        ready_mode = READY_HIGH;
        raster_ready = 1'b1;
      end
    join_none
    soft_reset(kind, 1'b0, 1'b0);
    check(position == tile_end + WORDS_PER_TILE,
          $sformatf("busy bits low at word %0d after a soft reset with %0d words of tile %0d held: tile %0d did not leave whole",
                    position, words_left, tile, tile + 1));
  endtask

  // Eight chunks of full-row spans in one soft group over the whole tile, pushed onto the link
  // without waiting for credits. The chip takes what its fresh credits cover.
  task automatic shift_traffic();
    for (int layer = 0; layer < 8; layer++) begin
      for (int row = 0; row < 32; row++) begin
        logic [127:0] record;
        record = 128'h0;
        record[2] = row == 31;
        record[3] = layer == 7 && row == 31;
        record[4] = layer == 0 && row == 0;
        record[5] = layer == 7 && row == 31;
        record[6] = 1'b1;
        record[13:9] = 5'(row);
        record[23:19] = 5'd31;
        record[39:24] = 16'(layer * 32 + row);
        record[87:40] = {8'hFF, 8'(random_next()), 8'(random_next()), 8'(random_next()), 8'(random_next()), 8'hFF};
        record[102:98] = 5'd31;
        record[107:103] = 5'd31;
        for (int i = 0; i < 16; i++)
          link_queue.push_back({1'b1, record[8*i +: 8]});
      end
    end
  endtask

  // Shift mode entered from func mode: rst_n low, test_mode high, clk at 50 ns and rst_n high.
  // Once the clear pass is over, soft group traffic runs through the link (clocked by clk in test
  // mode) with scan_en high and a capture (scan_en low for one cycle) every 100 to 300 cycles. A
  // full rst_n pulse returns the chip to func mode at 7.5 ns.
  task automatic scenario_shift_entry(input int count);
    real func_period = period_ns;
    for (int entry = 0; entry < count; entry++) begin
      int next_capture;
      checking = 1'b0;
      phase_checking = 1'b0;
      credit_epoch_open = 1'b0;
      rst_n = 1'b0;
      last_raster_rise = 0.0;
      #(RESET_MIN_NS / 2.0);
      test_mode = 1'b1;
      period_ns = SHIFT_PERIOD_NS;
      #(RESET_MIN_NS / 2.0 + SHIFT_PERIOD_NS);
      rst_n = 1'b1;
      scan_en = 1'b1;
      link_follows_clk = 1'b1;
      next_capture = 100 + random_below(201);
      for (int c = 0; c < SHIFT_CYCLES; c++) begin
        @(negedge clk);
        if (c == CLEAR_CYCLES + 40)
          shift_traffic();
        scan_en = c != next_capture;
        if (c == next_capture)
          next_capture = c + 100 + random_below(201);
      end
      last_progress = $realtime;
      rst_n = 1'b0;
      link_queue.delete();
      link_follows_clk = 1'b0;
      last_raster_rise = 0.0;
      #(RESET_MIN_NS / 2.0);
      test_mode = 1'b0;
      scan_en = 1'b0;
      period_ns = func_period;
      #(RESET_MIN_NS / 2.0 + SHIFT_PERIOD_NS);
      release_to_func();
    end
  endtask

  // SEQUENCER

  task automatic load_case();
    string in_file = {"tests/cases/", test_name, ".in.hex"};
    string out_file = {"tests/cases/", test_name, ".out.hex"};
    int count;
    for (int i = 0; i < MAX_OPS; i++)
      ops[i] = {OP_END, 28'h0};
    for (int i = 0; i < MAX_ENTRIES; i++)
      entries[i] = 32'hFFFF_FFFF;
    $readmemh(in_file, ops);
    $readmemh(out_file, entries);
    for (int i = 0; i < MAX_ENTRIES && entries[i] != 32'hFFFF_FFFF; i++) begin
      count = int'(entries[i][31:16]);
      if (count == 0)
        markers.push_back(expected_total);
      for (int j = 0; j < count && expected_total < MAX_WORDS; j++) begin
        expected[expected_total] = entries[i][15:0];
        expected_total++;
      end
    end
    if (ops[0][31:28] == OP_END)
      fail($sformatf("no operations in %s", in_file));
    $display("case %s: %0d expected words, %0d reset marks, seed %0d", test_name, expected_total, markers.size(), seed);
  endtask

  task automatic run_peak_window(input int tile, input int pixels);
    realtime start_ns;
    realtime end_ns;
    wait (tile_started[tile - 1] && position >= tile * WORDS_PER_TILE);
    start_ns = tile_last_time[tile - 1] + 100.0 * period_ns;
    end_ns = tile_last_time[tile - 1] + real'(pixels / 2 - 64) * period_ns;
    check(end_ns > start_ns, "peak window empty");
    $display("FIGURE peak_start_ns %0d", longint'(start_ns));
    $display("FIGURE peak_end_ns %0d", longint'(end_ns));
    wait (tile_started[tile]);
    check(tile_first_time[tile] > end_ns,
          "group tile finished before the end of the peak window");
  endtask

  // The last tile's drain runs alone: its blending has ended, and no later tile exists to blend.
  task automatic run_drain_window(input int tile);
    realtime start_ns;
    realtime end_ns;
    check((tile + 1) * WORDS_PER_TILE == expected_total, "drain window not in the last tile");
    wait (tile_started[tile]);
    start_ns = tile_first_time[tile] + 100.0 * period_ns;
    end_ns = tile_first_time[tile] + 3900.0 * period_ns;
    $display("FIGURE drain_start_ns %0d", longint'(start_ns));
    $display("FIGURE drain_end_ns %0d", longint'(end_ns));
    wait (position >= (tile + 1) * WORDS_PER_TILE);
    check(tile_last_time[tile] > end_ns, "drain ended before the end of the drain window");
  endtask

  // The idle window follows the last tile's drain, with every clock running and no link, SPI or
  // raster traffic. The drain window's power less this window's is the drain's own power.
  bit idle_open = 1'b0;
  bit idle_disturbed = 1'b0;

  always @(posedge clk)
    if (idle_open && (link_valid !== 1'b0 || spi_cs_n !== 1'b1 || raster_valid !== 1'b0))
      idle_disturbed = 1'b1;

  task automatic run_idle_window();
    realtime start_ns;
    realtime end_ns;
    start_ns = $realtime + 100.0 * period_ns;
    end_ns = $realtime + 2900.0 * period_ns;
    $display("FIGURE idle_start_ns %0d", longint'(start_ns));
    $display("FIGURE idle_end_ns %0d", longint'(end_ns));
    repeat (100)
      @(posedge clk);
    idle_open = 1'b1;
    repeat (2800)
      @(posedge clk);
    idle_open = 1'b0;
    check(!idle_disturbed, "link, SPI or raster traffic in the idle window");
  endtask

  task automatic report_tile_cycles();
    longint unsigned total;
    longint unsigned intervals;
    longint unsigned mean;
    if (tile_cycles_first < 0)
      return;
    intervals = longint'(tile_cycles_last) - longint'(tile_cycles_first);
    check(intervals >= 6, "fewer than six tile intervals measured");
    check(!ready_dropped_in_window, "raster_ready dropped during the throughput window");
    for (int tile = tile_cycles_first; tile <= tile_cycles_last; tile++)
      if (!tile_started[tile]) begin
        fail($sformatf("tile %0d never started", tile));
        return;
      end
    total = tile_first_cycle[tile_cycles_last] - tile_first_cycle[tile_cycles_first];
    mean = (total + intervals - 1) / intervals;
    $display("FIGURE tile_cycles %0d", mean);
    check(mean <= 4096, $sformatf("tile_cycles %0d above 4096", mean));
  endtask

  task automatic run_operation(input logic [31:0] op);
    logic [31:0] mask;
    logic [127:0] record;
    logic [15:0] data;
    int polls;
    case (op[31:28])
      OP_RECORD: begin
        for (int i = 0; i < 4; i++)
          record[32*i +: 32] = ops[pc + i];
        pc += 4;
        send_record(record, int'(op[7:0]), !op[24], op[25]);
      end
      OP_SPI_WRITE:
        spi_write(op[22:16], op[15:0]);
      OP_SPI_READ: begin
        mask = ops[pc];
        pc++;
        spi_expect(op[22:16], op[15:0], mask[15:0]);
      end
      OP_WAIT_WORDS:
        wait_position(int'(op[27:0]));
      OP_WAIT_CYCLES:
        repeat (int'(op[27:0]))
          @(posedge clk);
      OP_LINK_IDLE:
        wait_link_idle();
      OP_RESET: begin
        if (int'(op[27:24]) == RESET_RST_N) begin
          assert_rst_n(RESET_MIN_NS);
          skip_to_marker();
          after_rst_n(1'b1, 1'b1);
        end else begin
          soft_reset(int'(op[27:24]), 1'b0, op[20]);
        end
      end
      OP_READY: begin
        ready_mode = int'(op[1:0]);
        #(20.0);
      end
      OP_SCENARIO: begin
        case (int'(op[7:0]))
          SCENARIO_BIST: scenario_bist();
          SCENARIO_RST_SPI_SWEEP: scenario_rst_spi_sweep(int'(op[15:8]));
          SCENARIO_RST_LINK_SWEEP: scenario_rst_link_sweep(int'(op[15:8]));
          SCENARIO_RST_CREDIT_SWEEP: scenario_rst_credit_sweep(int'(op[15:8]));
          SCENARIO_SOFT_CREDIT_SWEEP: scenario_soft_credit_sweep(int'(op[15:8]));
          SCENARIO_LINK_CLOCK_LATE: scenario_link_clock_late();
          SCENARIO_PIPE_RESET_AT_BOUNDARY:
            scenario_pipe_reset_at_boundary(int'(op[27:16]), int'(signed'(op[15:8])));
          SCENARIO_RST_DURING_SOFT: scenario_rst_during_soft(int'(op[15:8]));
          SCENARIO_SPI_ABORT: scenario_spi_abort();
          SCENARIO_CORE_CLOCK_LATE: scenario_core_clock_late();
          SCENARIO_RST_FRAME_HELD: scenario_rst_frame_held();
          SCENARIO_RST_FRAME_REST: scenario_rst_frame_rest();
          SCENARIO_RST_UNCREDITED: scenario_rst_uncredited();
          SCENARIO_RESET_READY_HELD:
            scenario_reset_ready_held(int'(op[27:16]), int'(op[13:8]), int'(op[15:14]) + RESET_LINK);
          SCENARIO_SHIFT_ENTRY: scenario_shift_entry(int'(op[15:8]));
          SCENARIO_RANDOM_DELAY:
            repeat (random_below(int'(op[15:8]) * 256 + 1))
              @(posedge clk);
          default: fail($sformatf("unknown scenario %0d", op[7:0]));
        endcase
      end
      OP_CREDITS:
        wait_credits(int'(op[7:0]), 100000.0);
      OP_TILE_CYCLES: begin
        tile_cycles_first = int'(op[11:0]);
        tile_cycles_last = int'(op[23:12]);
        check(ready_mode == READY_HIGH, "throughput measured with raster_ready not held high");
        ready_dropped_in_window = 1'b0;
      end
      OP_PEAK: begin
        peak_tile = int'(op[11:0]);
        peak_pixels = int'(op[27:12]);
        fork
          run_peak_window(peak_tile, peak_pixels);
        join_none
      end
      OP_DRAIN: begin
        drain_tile = int'(op[11:0]);
        fork
          run_drain_window(drain_tile);
        join_none
      end
      default:
        fail($sformatf("unknown operation %08h at %0d", op, pc - 1));
    endcase
  endtask

  initial begin : sequencer
    logic [31:0] op;
    for (int i = 0; i < MAX_TILES; i++) begin
      tile_started[i] = 1'b0;
      tile_first_cycle[i] = 0;
      tile_last_time[i] = 0.0;
      tile_first_time[i] = 0.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      fail("no +test given");
      finish_run();
    end
    load_case();

    // Power-up reset is applied twice, the first time with spi_cs_n low. Simulation applies an
    // asynchronous reset only on its edge, while silicon resets on the level: a reset synchronizer
    // that starts at 0 gives no edge until it has been released once, and the shifter reset
    // gives none while spi_cs_n stays high. The shifter's reset also falls only from a state where
    // clk has seen spi_cs_n high, so clk first samples spi_cs_n high on four edges.
    spi_cs_n = 1'b1;
    repeat (4)
      @(posedge clk);
    #(1.0);
    spi_cs_n = 1'b0;
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    spi_cs_n = 1'b1;
    #(RESET_MIN_NS + 20.0);
    rst_n = 1'b1;
    repeat (8)
      @(posedge clk);
    rst_n = 1'b0;
    #(RESET_MIN_NS + 20.0);
    last_raster_rise = 0.0;
    rst_n = 1'b1;
    open_credit_epoch(EPOCH_RST_N, $realtime);
    @(posedge clk);
    #(0.5);
    checking = 1'b1;
    phase_checking = 1'b1;
    after_rst_n(1'b1, 1'b1);

    forever begin
      op = ops[pc];
      pc++;
      last_progress = $realtime;
      if (op[31:28] == OP_END)
        break;
      run_operation(op);
    end

    wait_position(expected_total);
    if (drain_tile >= 0)
      fork
        run_idle_window();
      join_none
    repeat (3000)
      @(posedge clk);
    check(position == expected_total, $sformatf("%0d of %0d raster words received", position, expected_total));
    check(markers.size() == 0, "reset marks left over");
    if (peak_tile >= 0)
      check(tile_started[peak_tile], "peak tile never drained");
    if (drain_tile >= 0)
      check(tile_started[drain_tile], "drain window tile never drained");
    report_tile_cycles();
    report_soft_credits();
    if (mismatches > 0)
      $display("%0d raster words mismatched", mismatches);
    finish_run();
  end

endmodule
