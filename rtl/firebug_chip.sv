// Pad ring of the chip around the compositor core.
module firebug_chip (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_clk,
  input  wire         link_valid,
  input  wire  [7:0]  link_d,
  output wire         link_credit,
  output wire         raster_clk,
  output wire         raster_valid,
  output wire  [15:0] raster_d,
  input  wire         raster_ready,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         bist_mode
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_link_clk;
  logic        core_link_valid;
  logic [7:0]  core_link_d;
  logic        core_link_credit;
  logic        core_raster_clk;
  logic        core_raster_valid;
  logic [15:0] core_raster_d;
  logic        core_raster_ready;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_bist_mode;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic [9:0]  bist_fail;
  logic        raster_valid_drive;
  logic [15:0] raster_d_drive;

  // CORE
  firebug_core u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .link_clk     (core_link_clk),
    .link_valid   (core_link_valid),
    .link_d       (core_link_d),
    .link_credit  (core_link_credit),
    .raster_clk   (core_raster_clk),
    .raster_valid (core_raster_valid),
    .raster_d     (core_raster_d),
    .raster_ready (core_raster_ready),
    .spi_sclk     (core_spi_sclk),
    .spi_cs_n     (core_spi_cs_n),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .bist_mode    (core_bist_mode),
    .scan_in      (core_link_d),
    .scan_out     (scan_out),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // TEST OUTPUT SELECT
  always_comb begin
    if (core_test_mode) begin
      raster_d_drive = {core_raster_d[15:8], scan_out};
      raster_valid_drive = core_raster_valid;
    end else if (core_bist_mode) begin
      raster_d_drive = {5'd0, bist_fail, bist_done};
      raster_valid_drive = 1'b0;
    end else begin
      raster_d_drive = core_raster_d;
      raster_valid_drive = core_raster_valid;
    end
  end

  // PADS
  // Listed along each edge from west to east and from south to north. Supply pads have
  // no logic pins, so they are kept here and the flow joins their rails.

  // SOUTH EDGE
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();

  sg13g2_IOPadOut30mA u_pad_link_credit (
    .pad (link_credit),
    .c2p (core_link_credit)
  );

  sg13g2_IOPadIn u_pad_link_valid (
    .pad (link_valid),
    .p2c (core_link_valid)
  );

  sg13g2_IOPadIn u_pad_link_d_0 (
    .pad (link_d[0]),
    .p2c (core_link_d[0])
  );

  sg13g2_IOPadIn u_pad_link_d_1 (
    .pad (link_d[1]),
    .p2c (core_link_d[1])
  );

  sg13g2_IOPadIn u_pad_link_d_2 (
    .pad (link_d[2]),
    .p2c (core_link_d[2])
  );

  sg13g2_IOPadIn u_pad_link_d_3 (
    .pad (link_d[3]),
    .p2c (core_link_d[3])
  );

  sg13g2_IOPadIn u_pad_link_clk (
    .pad (link_clk),
    .p2c (core_link_clk)
  );

  sg13g2_IOPadIn u_pad_link_d_4 (
    .pad (link_d[4]),
    .p2c (core_link_d[4])
  );

  sg13g2_IOPadIn u_pad_link_d_5 (
    .pad (link_d[5]),
    .p2c (core_link_d[5])
  );

  sg13g2_IOPadIn u_pad_link_d_6 (
    .pad (link_d[6]),
    .p2c (core_link_d[6])
  );

  sg13g2_IOPadIn u_pad_link_d_7 (
    .pad (link_d[7]),
    .p2c (core_link_d[7])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();

  sg13g2_IOPadIn u_pad_raster_ready (
    .pad (raster_ready),
    .p2c (core_raster_ready)
  );

  sg13g2_IOPadOut30mA u_pad_raster_valid (
    .pad (raster_valid),
    .c2p (raster_valid_drive)
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_0 (
    .pad (raster_d[0]),
    .c2p (raster_d_drive[0])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_1 (
    .pad (raster_d[1]),
    .c2p (raster_d_drive[1])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_2 (
    .pad (raster_d[2]),
    .c2p (raster_d_drive[2])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_3 (
    .pad (raster_d[3]),
    .c2p (raster_d_drive[3])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_4 (
    .pad (raster_d[4]),
    .c2p (raster_d_drive[4])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_5 (
    .pad (raster_d[5]),
    .c2p (raster_d_drive[5])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_6 (
    .pad (raster_d[6]),
    .c2p (raster_d_drive[6])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_7 (
    .pad (raster_d[7]),
    .c2p (raster_d_drive[7])
  );

  sg13g2_IOPadOut30mA u_pad_raster_clk (
    .pad (raster_clk),
    .c2p (core_raster_clk)
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_8 (
    .pad (raster_d[8]),
    .c2p (raster_d_drive[8])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_9 (
    .pad (raster_d[9]),
    .c2p (raster_d_drive[9])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_10 (
    .pad (raster_d[10]),
    .c2p (raster_d_drive[10])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_11 (
    .pad (raster_d[11]),
    .c2p (raster_d_drive[11])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_12 (
    .pad (raster_d[12]),
    .c2p (raster_d_drive[12])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_13 (
    .pad (raster_d[13]),
    .c2p (raster_d_drive[13])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_14 (
    .pad (raster_d[14]),
    .c2p (raster_d_drive[14])
  );

  sg13g2_IOPadOut30mA u_pad_raster_d_15 (
    .pad (raster_d[15]),
    .c2p (raster_d_drive[15])
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();

  // NORTH EDGE
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss1 ();

  // WEST EDGE
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();

  // EAST EDGE
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadIn u_pad_bist_mode (
    .pad (bist_mode),
    .p2c (core_bist_mode)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();

endmodule
