// Shifts a walking one, a chain number and a 0011 pattern through every scan chain of a netlist.
`timescale 1ns/1ps

module tb_scan_shift;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam real DRIVE_DELAY = 10.0;     // tester changes link_d 10 ns after the rising edge
  localparam real SAMPLE_AHEAD = 10.0;    // and samples raster_d 10 ns before the next one
  localparam int LONGEST = 1100;          // room for a broken chain longer than traced
  localparam int HEADER = 24;
  localparam int CYCLES = HEADER + 2 * LONGEST;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_clk = 1'b0;
  logic        link_valid = 1'b0;
  logic [7:0]  link_d = 8'd0;
  logic        raster_ready = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        bist_mode = 1'b0;
  wire         link_credit;
  wire         raster_clk;
  wire         raster_valid;
  wire  [15:0] raster_d;
  wire         spi_miso;

  logic        stream [CHAINS][1:CYCLES];
  logic        observed [CHAINS][1:CYCLES];
  int          failures = 0;
  string       lengths = "";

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

  always #(PERIOD / 2) clk = ~clk;

  // STIMULUS
  // Each chain gets its walking one at its own cycle and its own number in the header, so a
  // chain that leaves on another chain's pin shows up as a mismatch.
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle <= 16) begin
      return cycle == chain + 1;
    end else if (cycle <= 20) begin
      return (chain >> (cycle - 17)) & 1;
    end else if (cycle <= HEADER) begin
      return 1'b0;
    end else if (cycle <= HEADER + LONGEST) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return 1'b0;
  endfunction

  // MEASURE AND COMPARE
  task automatic check_chain(int chain);
    int measured;
    int first_miss;
    int misses;
    logic expected;

    measured = -1;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      if ((observed[chain][cycle] ^ traced_invert(chain)) === 1'b1) begin
        measured = cycle - chain;
        break;
      end
    end

    misses = 0;
    first_miss = 0;
    if (measured > 0) begin
      for (int cycle = measured; cycle <= CYCLES; cycle++) begin
        expected = stream[chain][cycle - measured + 1] ^ traced_invert(chain);
        if (observed[chain][cycle] !== expected) begin
          misses++;
          if (first_miss == 0) begin
            first_miss = cycle;
          end
        end
      end
    end

    if (chain > 0) begin
      lengths = {lengths, ","};
    end
    lengths = {lengths, $sformatf("%0d", measured)};
    if (measured < 0) begin
      failures++;
      $display("chain %0d: walking one never reached raster_d[%0d]", chain, chain);
    end else if (measured != traced_length(chain)) begin
      failures++;
      $display("chain %0d: %0d stages, traced %0d, %0d bits out of order", chain, measured,
               traced_length(chain), misses);
    end else if (misses != 0) begin
      failures++;
      $display("chain %0d: %0d stages, %0d bits out of order, first at cycle %0d", chain, measured,
               misses, first_miss);
    end else begin
      $display("chain %0d: %0d stages, all %0d bits in order", chain, measured, CYCLES - measured + 1);
    end
  endtask

  // SEQUENCE
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 1; cycle <= CYCLES; cycle++) begin
        stream[chain][cycle] = stream_bit(chain, cycle);
      end
    end

    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // Bit k is on link_d before rising edge k and a stage of length L shows it before edge k+L.
    for (int chain = 0; chain < CHAINS; chain++) begin
      link_d[chain] = stream[chain][1];
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        link_d[chain] = cycle < CYCLES ? stream[chain][cycle + 1] : 1'b0;
      end
      #(PERIOD - SAMPLE_AHEAD - DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = raster_d[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("CHECK %s scan_shift chains=%0d lengths=%s cycles=%0d", failures == 0 ? "PASS" : "FAIL",
             CHAINS, lengths, CYCLES);
    $finish;
  end

endmodule
