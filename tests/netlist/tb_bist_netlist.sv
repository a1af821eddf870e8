// March C- run of the chip's memory BIST, with the result read on raster_d and over SPI.
`timescale 1ns/1ps

module tb_bist_netlist;

  localparam real CORE_HALF = 3.75;
  localparam real LINK_HALF = 10.0;
  localparam real SPI_HALF = 50.0;
  localparam int  MARCH_CYCLES = 2560;    // ten operations on each of 256 words
  localparam int  DONE_LIMIT = 2600;
  localparam int  HOLD_CYCLES = 200;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        link_clk = 1'b0;
  logic        link_valid = 1'b0;
  logic [7:0]  link_d = 8'd0;
  logic        raster_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_mode = 1'b1;
  wire         link_credit;
  wire         raster_clk;
  wire         raster_valid;
  wire  [15:0] raster_d;
  wire         spi_miso;

  int          failures = 0;
  int          cycles = 0;
  int          done_cycle = -1;
  int          raster_edges = 0;
  int          credits = 0;
  logic [9:0]  fail_seen = 10'd0;
  logic        side_seen = 1'b0;
  logic [15:0] read_value;

  firebug_chip u_chip (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_clk     (link_clk),
    .link_valid   (link_valid),
    .link_d       (link_d),
    .link_credit  (link_credit),
    .raster_clk   (raster_clk),
    .raster_valid (raster_valid),
    .raster_d     (raster_d),
    .raster_ready (raster_ready),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode)
  );

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  // RESULT PINS
  // Sampled just before each rising edge, counted from the edge after the reset release.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (raster_d[0] === 1'b1 && done_cycle < 0) begin
        done_cycle = cycles;
      end
      if (done_cycle >= 0 && raster_d[0] !== 1'b1) begin
        failures++;
        $display("done fell at cycle %0d", cycles);
      end
      for (int flag = 0; flag < 10; flag++) begin
        if (raster_d[flag + 1] !== 1'b0) begin
          fail_seen[flag] = 1'b1;
        end
      end
      if (raster_d[15:11] !== 5'd0 || raster_valid !== 1'b0) begin
        side_seen = 1'b1;
      end
    end
  end

  always @(posedge raster_clk) begin
    raster_edges++;
  end

  always @(posedge link_clk) begin
    if (link_credit === 1'b1) begin
      credits++;
    end
  end

  // SPI MASTER
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] bits;
    bits = {1'b1, address, 24'd0};
    data = 16'd0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 0; i < 32; i++) begin
      spi_mosi = bits[31-i];
      #(SPI_HALF);
      if (i >= 16) begin
        data[31-i] = spi_miso;
      end
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  // SEQUENCE
  initial begin
    #1;
    rst_n = 1'b0;
    #59;
    rst_n = 1'b1;

    wait (cycles == DONE_LIMIT + HOLD_CYCLES);
    #1;
    $display("done at cycle %0d (limit %0d, March C- takes %0d), fail flags seen %b (u_lvl1_b3 .. u_bin)",
             done_cycle, DONE_LIMIT, MARCH_CYCLES, fail_seen);
    if (done_cycle < MARCH_CYCLES || done_cycle > DONE_LIMIT) begin
      failures++;
      $display("done outside %0d to %0d cycles", MARCH_CYCLES, DONE_LIMIT);
    end
    if (fail_seen != 10'd0) begin
      failures++;
    end
    if (side_seen) begin
      failures++;
      $display("raster_d[15:11] or raster_valid left 0");
    end
    if (raster_edges < DONE_LIMIT / 2) begin
      failures++;
      $display("raster_clk made only %0d edges", raster_edges);
    end
    if (credits != 0) begin
      failures++;
      $display("%0d credits granted in bist mode", credits);
    end

    spi_read(7'h06, read_value);
    $display("BIST_STATUS reads %04h", read_value);
    if (read_value !== {5'd0, raster_d[10:0]} || read_value[0] !== 1'b1) begin
      failures++;
      $display("BIST_STATUS differs from raster_d (%04h)", raster_d);
    end
    spi_read(7'h02, read_value);
    if (read_value[5] !== 1'b1) begin
      failures++;
      $display("STATUS.bist_done reads %b", read_value[5]);
    end

    $display("CHECK %s bist_netlist done_cycle=%0d fail_flags=%03h", failures == 0 ? "PASS" : "FAIL",
             done_cycle, fail_seen);
    $finish;
  end

endmodule
