// Four-state check that no control output of the chip is unknown once reset is asserted.
`timescale 1ns/1ps

module tb_xcheck;

  localparam real CORE_HALF = 3.75;
  localparam real LINK_HALF = 10.0;
  localparam real SPI_HALF = 50.0;
  localparam real CHECK_FROM = 30.0;      // rst_n has been low for four core cycles
  localparam int CREDITS = 128;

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
  logic        bist_mode = 1'b0;
  wire         link_credit;
  wire         raster_clk;
  wire         raster_valid;
  wire  [15:0] raster_d;
  wire         spi_miso;

  logic        checking = 1'b0;
  logic        data_phase = 1'b0;
  int          unknown_samples = 0;
  int          miso_misses = 0;
  int          credits = 0;
  int          raster_edges = 0;
  int          failures = 0;
  string       first_unknown = "";
  string       model = "netlist";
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

  // CLOCKS
  // The link clock starts off the core clock's grid, as it would on the board.
  always #(CORE_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  // CONTROL OUTPUTS
  // Sampled on both core clock edges, which also falls between link clock edges.
  task automatic sample(string edge_name);
    logic [3:0] control;
    control = {link_credit, raster_clk, raster_valid, spi_miso};
    if ($isunknown(control)) begin
      unknown_samples++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("link_credit=%b raster_clk=%b raster_valid=%b spi_miso=%b at %0.1f ns (%s)",
                                  link_credit, raster_clk, raster_valid, spi_miso, $realtime, edge_name);
      end
    end
    // MISO is 0 outside the data phase of a frame.
    if (!data_phase && spi_miso !== 1'b0) begin
      miso_misses++;
    end
  endtask

  always @(posedge clk) if (checking) sample("rising");
  always @(negedge clk) if (checking) sample("falling");

  always @(posedge link_clk) begin
    if (rst_n && link_credit === 1'b1) begin
      credits++;
    end
  end

  always @(posedge raster_clk) begin
    raster_edges++;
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
      data_phase = (i >= 15);
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(SPI_HALF);
    data_phase = 1'b0;
    #(SPI_HALF);
  endtask

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      failures++;
      $display("%s reads %b over SPI", name, value);
    end else begin
      $display("%s reads %04h", name, value);
    end
  endtask

  // SEQUENCE
  // rst_n falls from unknown after time zero, so that the RTL's edge-triggered reset sees it.
  initial begin
    void'($value$plusargs("design=%s", model));
    #1;
    rst_n = 1'b0;
    #(CHECK_FROM - 1.0);
    checking = 1'b1;
    #(60.0 - CHECK_FROM);
    rst_n = 1'b1;

    #5000;
    spi_read(7'h00, read_value);
    expect_known("ID", read_value);
    if (read_value !== 16'hFB01) begin
      failures++;
      $display("ID is not fb01");
    end
    spi_read(7'h02, read_value);
    expect_known("STATUS", read_value);
    spi_read(7'h03, read_value);
    expect_known("ERR", read_value);

    if (credits != CREDITS) begin
      failures++;
    end
    if (raster_edges < 100) begin
      failures++;
    end
    if (unknown_samples != 0 || miso_misses != 0) begin
      failures++;
    end
    $display("%0d credits, %0d raster_clk edges, %0d samples with an unknown control output, %0d MISO samples not 0 outside data",
             credits, raster_edges, unknown_samples, miso_misses);
    if (first_unknown != "") begin
      $display("first unknown: %s", first_unknown);
    end
    $display("CHECK %s xcheck_%s unknown_samples=%0d until=%0.0fns", failures == 0 ? "PASS" : "FAIL",
             model, unknown_samples, $realtime);
    $finish;
  end

endmodule
