`timescale 1ns/1ps

package firebug_extra_pkg;
  bit fault_armed = 1'b0;
  bit fault_injected = 1'b0;
endpackage

// A retention fault in the bin macro: one bit of word 255 turns to 1 after the BIST's last write
// to that word, so only the final read element of March C- can see it. It is bound to the kit
// model's module because the macro's instance path differs between the RTL and a flattened netlist.
module bin_retention_fault (
  input logic       clk,
  input logic       bist_en,
  input logic       mem_en,
  input logic       write_en,
  input logic [7:0] address
);

  localparam int WRITES_PER_WORD = 5;

  int writes = 0;

  always @(posedge clk) begin
    if (firebug_extra_pkg::fault_armed && bist_en && mem_en && write_en && address == 8'hff) begin
      writes++;
      if (writes == WRITES_PER_WORD) begin
        #(1.0);
        i_SRAM_1P_behavioral_bm_bist.memory[255][37] = 1'b1;
        firebug_extra_pkg::fault_injected = 1'b1;
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist bin_retention_fault u_retention_fault (
  .clk      (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .mem_en   (A_BIST_MEN),
  .write_en (A_BIST_WEN),
  .address  (A_BIST_ADDR)
);

module firebug_extra_tb;

  // REGISTERS
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_ERR = 7'h03;
  localparam logic [6:0] REG_RASTER_CTRL = 7'h04;
  localparam logic [6:0] REG_BIST_STATUS = 7'h06;

  // TIMES
  localparam real LINK_HALF_NS = 10.0;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SPI_CHANGE_MAX_NS = 45.0;
  localparam real MISO_VALID_NS = 45.0;
  localparam real RESET_MIN_NS = 60.0;
  localparam int BIST_MIN_CYCLES = 10 * 256;
  localparam int BIST_MAX_CYCLES = 2600;
  localparam real RUN_LIMIT_NS = 200000.0;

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

  string test_name = "";
  real period_ns = 7.5;
  int errors = 0;
  int checks = 0;
  longint unsigned cycle = 0;

  // CHECKS

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40)
        $display("[%0.1f ns] ERROR %s", $realtime, what);
    end
  endtask

  task automatic finish_run();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    check(1'b0, "run limit reached");
    finish_run();
  end

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(3.3);
    forever begin
      #(LINK_HALF_NS);
      link_clk = ~link_clk;
    end
  end

  // SPI MASTER
  // Mode 0 with MOSI and spi_cs_n moved either in the time step of the falling edge or at the
  // last moment that the interface allows, 45 ns after it. MISO is sampled at the rising edge
  // and must already hold that value 45 ns before.

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                           input bit at_edge, output logic [15:0] read_data);
    logic [31:0] frame;
    logic early_miso;
    frame = {read, address, 8'h00, read ? 16'h0000 : data};
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    for (int i = 0; i < 32; i++) begin
      #(SPI_HALF_NS - MISO_VALID_NS);
      early_miso = spi_miso;
      #(SPI_CHANGE_MAX_NS - SPI_HALF_NS + MISO_VALID_NS);
      if (!at_edge && i > 0)
        spi_mosi = frame[31 - i];
      #(SPI_HALF_NS - SPI_CHANGE_MAX_NS);
      check(spi_miso === early_miso, $sformatf("MISO changed less than 45 ns before rising edge %0d", i + 1));
      if (i >= 16)
        read_data[31 - i] = spi_miso;
      else if (i > 0)
        check(spi_miso === 1'b0, $sformatf("MISO %b outside the data phase, rising edge %0d", spi_miso, i + 1));
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);

      // The new bit is on the pin before the falling edge is processed, in the same time step
      if (at_edge && i < 31)
        spi_mosi = frame[30 - i];
      spi_sclk = 1'b0;
    end
    if (!at_edge)
      #(SPI_CHANGE_MAX_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
    check(spi_miso === 1'b0, "MISO not low with spi_cs_n high");
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] value, input bit at_edge,
                            input logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    spi_frame(1'b1, address, 16'h0000, at_edge, data);
    check((data & mask) === (value & mask),
          $sformatf("register %02h reads %04h, expected %04h under mask %04h (%s)", address, data, value, mask,
                    at_edge ? "MOSI at the falling edge" : "MOSI 45 ns after it"));
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input bit at_edge);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, at_edge, unused);
  endtask

  // RESETS
  // The first pulse is given with spi_cs_n low, because simulation resets the shifter only on an
  // edge of its reset and spi_cs_n held high gives none.

  task automatic power_up();
    spi_cs_n = 1'b0;
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    spi_cs_n = 1'b1;
    #(RESET_MIN_NS + 20.0);
    rst_n = 1'b1;
    repeat (8)
      @(posedge clk);
    pulse_rst_n();
  endtask

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    @(posedge clk);
    #(0.5);
  endtask

  // SPI FRAMES AT BOTH ENDS OF THE MOSI WINDOW

  task automatic test_spi_edges();
    for (int pass = 0; pass < 4; pass++) begin
      bit at_edge = pass % 2 == 0;
      logic order = pass < 2;
      spi_expect(REG_ID, 16'hFB01, at_edge);
      spi_expect(REG_ERR, 16'h0000, at_edge);
      spi_write(REG_RASTER_CTRL, {15'h0000, order}, at_edge);
      spi_expect(REG_RASTER_CTRL, {15'h0000, order}, at_edge);
      spi_expect(REG_RASTER_CTRL, {15'h0000, order}, !at_edge);
      spi_expect(REG_BIST_STATUS, 16'h0000, at_edge);
    end
  endtask

  // BIST WITH A RETENTION FAULT IN THE BIN
  // Once done shows on raster_d the fail flags are final and hold until the next rst_n.

  task automatic test_bist_fault();
    longint unsigned start;
    logic [15:0] result;
    rst_n = 1'b0;
    #(RESET_MIN_NS / 2.0);
    bist_mode = 1'b1;
    firebug_extra_pkg::fault_armed = 1'b1;
    #(RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    start = cycle;
    while (raster_d[0] !== 1'b1 && cycle - start < longint'(2 * BIST_MAX_CYCLES)) begin
      @(negedge clk);
      check(raster_valid === 1'b0 && link_credit === 1'b0, "raster_valid or link_credit high in bist mode");
    end
    check(raster_d[0] === 1'b1, "BIST never finished");
    check(cycle - start >= longint'(BIST_MIN_CYCLES) && cycle - start <= longint'(BIST_MAX_CYCLES),
          $sformatf("BIST done after %0d cycles, expected %0d to %0d", cycle - start, BIST_MIN_CYCLES,
                    BIST_MAX_CYCLES));
    check(firebug_extra_pkg::fault_injected, "retention fault never injected");
    result = raster_d;
    check(result === 16'h0003, $sformatf("BIST result %04h at done, expected 0003 (u_bin failed)", result));
    repeat (200) begin
      @(negedge clk);
      check(raster_d === result, $sformatf("BIST result moved from %04h to %04h after done", result, raster_d));
    end
    spi_expect(REG_BIST_STATUS, 16'h0003, 1'b0);
    spi_expect(REG_STATUS, 16'h0020, 1'b0, 16'h0020);
    rst_n = 1'b0;
    #(RESET_MIN_NS / 2.0);
    bist_mode = 1'b0;
    #(RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    @(posedge clk);
    #(0.5);
    spi_expect(REG_BIST_STATUS, 16'h0000, 1'b0);
  endtask

  initial begin : sequencer
    if (!$value$plusargs("test=%s", test_name)) begin
      check(1'b0, "no +test given");
      finish_run();
    end
    power_up();
    case (test_name)
      "spi_edges": test_spi_edges();
      "bist_fault": test_bist_fault();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
