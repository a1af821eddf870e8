// Short integration check of the chip: reset, clear pass, credits, an SPI read and BIST.
module tb_chip_smoke;

  localparam real CORE_HALF = 3.75;
  localparam real LINK_HALF = 10.0;
  localparam real SPI_HALF = 50.0;
  localparam int CREDITS = 128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_clk = 1'b0;
  logic        link_valid = 1'b0;
  logic [7:0]  link_d = 8'd0;
  logic        link_credit;
  logic        raster_clk;
  logic        raster_valid;
  logic [15:0] raster_d;
  logic        raster_ready = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_mode = 1'b0;

  int          errors = 0;
  int          credit_count = 0;
  realtime     release_time = 0;
  realtime     first_credit_time = 0;
  realtime     last_edge_time = 0;
  int          raster_clk_edges = 0;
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
  always #(CORE_HALF) clk = ~clk;
  always #(LINK_HALF) link_clk = ~link_clk;

  // CREDIT AND RASTER CLOCK MONITORS
  always @(posedge link_clk) begin
    if (rst_n && link_credit) begin
      if (credit_count == 0) begin
        first_credit_time = $realtime;
      end
      credit_count = credit_count + 1;
    end
  end

  always @(posedge raster_clk) begin
    raster_clk_edges = raster_clk_edges + 1;
  end

  // CHECKS
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %s at %0t", message, $realtime);
    end else begin
      $display("ok   %s", message);
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    #60;
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // SPI MASTER
  // Mode 0 frame of 32 clocks: command, turnaround, 16 data bits.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] write_data,
                           output logic [15:0] read_data);
    logic [31:0] bits;
    bits = {command, 8'd0, write_data};
    read_data = 16'd0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 0; i < 32; i++) begin
      spi_mosi = bits[31-i];
      #(SPI_HALF);
      if (i >= 16) begin
        read_data[31-i] = spi_miso;
      end
      spi_sclk = 1'b1;
      last_edge_time = $realtime;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  // SEQUENCE
  initial begin
    #17;
    apply_reset();

    // Clear pass and credits
    #5000;
    check(credit_count == CREDITS, $sformatf("%0d credits after the clear pass (expect %0d)",
                                             credit_count, CREDITS));
    check(first_credit_time - release_time <= 2500.0,
          $sformatf("first credit %0.1f ns after reset release (limit 2500)",
                    first_credit_time - release_time));
    check(raster_clk_edges > 300, $sformatf("raster_clk made %0d rising edges", raster_clk_edges));
    check(raster_valid == 1'b0, "raster_valid low without tiles");

    // SPI reads
    spi_frame(8'h80, 16'd0, read_value);
    check(read_value == 16'hFB01, $sformatf("ID reads %04h (expect fb01)", read_value));
    spi_frame(8'h82, 16'd0, read_value);
    check(read_value[2] == 1'b1, $sformatf("STATUS reads %04h, clear pass done", read_value));
    spi_frame(8'h86, 16'd0, read_value);
    check(read_value == 16'd0, $sformatf("BIST_STATUS reads %04h in func mode", read_value));

    // Soft resets, pipe_reset then link_reset
    for (int bit_index = 1; bit_index >= 0; bit_index--) begin
      spi_frame(8'h01, 16'(1 << bit_index), read_value);
      #(200.0 - 3.0 * SPI_HALF);
      credit_count = 0;
      #4800;
      check(credit_count == CREDITS, $sformatf("%0d fresh credits after CTRL bit %0d (expect %0d)",
                                               credit_count, bit_index, CREDITS));
      check(first_credit_time - last_edge_time >= 1920.0 && first_credit_time - last_edge_time <= 2500.0,
            $sformatf("first fresh credit %0.1f ns after the write (1920 to 2500)",
                      first_credit_time - last_edge_time));
      spi_frame(8'h82, 16'd0, read_value);
      check(read_value[1:0] == 2'b00 && read_value[2] == 1'b1,
            $sformatf("STATUS reads %04h after the soft reset", read_value));
    end

    // BIST
    bist_mode = 1'b1;
    credit_count = 0;
    apply_reset();
    repeat (2600) @(posedge clk);
    #1;
    check(raster_d[0] == 1'b1, "BIST done within 2600 core cycles");
    check(raster_d[10:1] == 10'd0, $sformatf("BIST fail flags %03h", raster_d[10:1]));
    check(raster_d[15:11] == 5'd0 && raster_valid == 1'b0, "raster_d[15:11] and raster_valid low in bist mode");
    check(credit_count == 0, "no credit in bist mode");
    spi_frame(8'h86, 16'd0, read_value);
    check(read_value == 16'h0001, $sformatf("BIST_STATUS reads %04h (expect 0001)", read_value));

    // BIST with a stuck output bit on level 0 bank 2
    force u_chip.u_core.u_lvl0_b2.macro_dout[5] = 1'b0;
    apply_reset();
    repeat (2600) @(posedge clk);
    #1;
    check(raster_d[0] == 1'b1 && raster_d[10:1] == 10'b0000010000,
          $sformatf("stuck bit flags u_lvl0_b2 only (fail flags %03h)", raster_d[10:1]));
    release u_chip.u_core.u_lvl0_b2.macro_dout[5];

    if (errors == 0) begin
      $display("PASS tb_chip_smoke");
    end else begin
      $fatal(1, "FAIL tb_chip_smoke with %0d errors", errors);
    end
    $finish;
  end

endmodule
