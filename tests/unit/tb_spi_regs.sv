// SPI frames at 10 MHz against the register file on an unrelated core clock.
`timescale 1ns/1ps
module tb_spi_regs;

  localparam real SPI_HALF_NS = 50.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_clk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_rst_n;
  logic link_reset_start;
  logic pipe_reset_start;
  logic [15:0] status = 16'h0000;
  logic [7:0] err_set = 8'h00;
  logic tile_done = 1'b0;
  logic [10:0] bist_result = 11'h000;
  logic word_order;
  logic test_enable = 1'b0;

  real period_ns = 7.5;
  int errors = 0;
  int link_pulses = 0;
  int pipe_pulses = 0;
  bit quick_release = 1'b0;

  // Shifter reset as the clock and reset block builds it
  assign spi_rst_n = rst_n && !spi_cs_n;

  spi_regs u_dut (.*);

  // GATE ENABLES
  // A gate must be open on every edge at which a register behind it would take
  // a new value on the free clock.

  response_gate_covers_load: assert property (@(posedge clk) disable iff (!rst_n)
    u_dut.u_response_gate.enable || !u_dut.register_read || (u_dut.response_data == u_dut.read_value));

  count_gate_covers_load: assert property (@(posedge clk) disable iff (!rst_n)
    u_dut.u_count_gate.enable || !tile_done);

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0t: %s", $time, what);
    end
  endtask

  // The core clock runs 3% off the nominal period and its phase drifts
  // against the SPI clock.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(1.234);
    forever begin
      #(period_ns * 0.515) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      link_pulses += int'(link_reset_start);
      pipe_pulses += int'(pipe_reset_start);
    end
  end

  // SPI MASTER

  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                       output logic [15:0] read_data);
    logic [31:0] out_bits;
    out_bits = {read, address, 8'h00, write_data};
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 32; i++) begin
      spi_mosi = out_bits[31 - i];
      #(SPI_HALF_NS);
      // The master samples just before its rising edge
      if (i >= 16) begin
        read_data[31 - i] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("MISO %b outside the data phase at clock %0d", spi_miso, i + 1));
      end
      if (!read && spi_miso !== 1'b0) begin
        fail("MISO driven during a write");
      end
      spi_clk = 1'b1;
      if (quick_release && i == 31) begin
        break;
      end
      #(SPI_HALF_NS);
      spi_clk = 1'b0;
    end
    // A quick release raises spi_cs_n 10 ns after the last rising edge
    #(quick_release ? 10.0 : SPI_HALF_NS);
    if (spi_miso !== 1'b0) begin
      fail("MISO high after the frame");
    end
    spi_clk = 1'b0;
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF_NS);
  endtask

  task automatic write_register(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    frame(1'b0, address, value, unused);
  endtask

  task automatic check_register(logic [6:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    frame(1'b1, address, 16'h0000, value);
    if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  task automatic pulse_error(int bit_index);
    @(negedge clk);
    err_set[bit_index] = 1'b1;
    @(negedge clk);
    err_set[bit_index] = 1'b0;
  endtask

  task automatic pulse_tile_done();
    @(negedge clk);
    tile_done = 1'b1;
    @(negedge clk);
    tile_done = 1'b0;
  endtask

  // SEQUENCE

  initial begin
    logic [15:0] value;

    // First frame right after reset, then again after a reset in mid-frame
    #(100.0);
    rst_n = 1'b1;
    check_register(7'h00, 16'hfb01, "ID after reset");

    fork
      frame(1'b0, 7'h04, 16'h0001, value);
      begin
        #(1234.0);
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
      end
    join
    if (word_order !== 1'b0) begin
      fail("write cut by reset took effect");
    end
    check_register(7'h00, 16'hfb01, "ID after reset in mid-frame");
    check_register(7'h04, 16'h0000, "RASTER_CTRL after reset");

    // RASTER_CTRL
    write_register(7'h04, 16'hfffe);
    check_register(7'h04, 16'h0000, "RASTER_CTRL upper bits");
    write_register(7'h04, 16'h0001);
    check_register(7'h04, 16'h0001, "RASTER_CTRL set");
    if (word_order !== 1'b1) begin
      fail("word_order output not set");
    end
    write_register(7'h04, 16'h0000);
    check_register(7'h04, 16'h0000, "RASTER_CTRL clear");
    quick_release = 1'b1;
    for (int i = 0; i < 6; i++) begin
      write_register(7'h04, 16'(i % 2 == 0));
      check_register(7'h04, 16'(i % 2 == 0), "RASTER_CTRL with quick release");
    end
    quick_release = 1'b0;

    // STATUS and BIST_STATUS follow their inputs
    for (int i = 0; i < 8; i++) begin
      status = 16'($urandom());
      bist_result = 11'($urandom());
      check_register(7'h02, status, "STATUS");
      check_register(7'h06, {5'd0, bist_result}, "BIST_STATUS");
    end

    // ERR sets from pulses, clears by writing ones
    pulse_error(0);
    pulse_error(5);
    pulse_error(7);
    check_register(7'h03, 16'h00a1, "ERR after pulses");
    write_register(7'h03, 16'h0021);
    check_register(7'h03, 16'h0080, "ERR after clearing two bits");
    write_register(7'h03, 16'h00ff);
    check_register(7'h03, 16'h0000, "ERR after clearing all");

    // CTRL pulses once per write of a one and reads zero
    write_register(7'h01, 16'h0001);
    write_register(7'h01, 16'h0002);
    write_register(7'h01, 16'h0003);
    write_register(7'h01, 16'h0000);
    check_register(7'h01, 16'h0000, "CTRL");
    if (link_pulses != 2 || pipe_pulses != 2) begin
      fail($sformatf("CTRL pulses link %0d pipe %0d, expected 2 and 2", link_pulses, pipe_pulses));
    end

    // TILE_COUNT
    for (int i = 0; i < 37; i++) begin
      pulse_tile_done();
    end
    check_register(7'h05, 16'd37, "TILE_COUNT");

    // Unused addresses read zero and ignore writes
    for (int address = 7; address < 128; address += 11) begin
      write_register(7'(address), 16'hffff);
      check_register(7'(address), 16'h0000, "unused address");
    end
    check_register(7'h04, 16'h0000, "RASTER_CTRL after unused writes");
    check_register(7'h03, 16'h0000, "ERR after unused writes");
    check_register(7'h00, 16'hfb01, "ID at the end");

    $display("link pulses %0d, pipe pulses %0d, errors %0d", link_pulses, pipe_pulses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(1_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
