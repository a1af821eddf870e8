// Compositor core with its units, the ten SRAMs and the test controls.
module firebug_core #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        link_valid,
  input  logic [7:0]  link_d,
  output logic        link_credit,
  output logic        raster_clk,
  output logic        raster_valid,
  output logic [15:0] raster_d,
  input  logic        raster_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,      // joined to the chains by scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  output logic        bist_done,
  output logic [9:0]  bist_fail
);

  // CLOCKS AND RESETS
  logic        link_clk_muxed;
  logic        spi_clk;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        link_por_rst_n;
  logic        spi_rst_n;
  logic        hold;
  logic        link_hold;
  logic        pipe_clear_sort;
  logic        pipe_clear_mask;
  logic        pipe_clear_blend;
  logic        pipe_clear_bank;
  logic        writeback_clear;
  logic        link_reset_start;
  logic        pipe_reset_start;
  logic        link_reset_busy;
  logic        pipe_reset_busy;

  // RECORDS AND CREDITS
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready;
  logic         credit_return;
  logic         clear_done;
  logic         credit_allowed;
  logic [7:0]   err_set;

  // BIN AND MASK PORTS
  logic         bin_mem_en;
  logic         bin_write_en;
  logic         bin_read_en;
  logic [7:0]   bin_addr;
  logic [63:0]  bin_wdata;
  logic [63:0]  bin_rdata;
  logic         mask_we;
  logic [7:0]   mask_waddr;
  logic [31:0]  mask_wdata;
  logic         mask_unit_busy;
  logic         mask_mem_en;
  logic         mask_write_en;
  logic         mask_read_en;
  logic [7:0]   mask_addr;
  logic [31:0]  mask_sram_wdata;
  logic [31:0]  mask_rdata;

  // SPAN STREAM
  logic         span_valid;
  logic         span_ready;
  logic [1:0]   span_kind;
  logic [4:0]   span_row;
  logic [4:0]   span_x0;
  logic [4:0]   span_x1;
  logic [1:0]   span_mode;
  logic [7:0]   span_cov;
  logic [7:0]   span_c;
  logic [7:0]   span_m;
  logic [7:0]   span_y;
  logic [7:0]   span_k;
  logic [7:0]   span_a;
  logic         span_group;
  logic         span_soft;
  logic         span_open;
  logic [4:0]   span_clip_x0;
  logic [4:0]   span_clip_y0;
  logic [4:0]   span_clip_x1;
  logic [4:0]   span_clip_y1;

  // PIXEL STREAM
  logic               px_valid;
  logic               px_ready;
  logic [1:0]         px_kind;
  logic               px_open;
  logic               px_group;
  logic [1:0]         px_mode;
  logic [4:0]         px_row;
  logic [4:0]         px_xbase;
  logic [LANES-1:0]   px_lane_valid;
  logic [LANES*8-1:0] px_c;
  logic [LANES*8-1:0] px_m;
  logic [LANES*8-1:0] px_y;
  logic [LANES*8-1:0] px_k;
  logic [LANES*8-1:0] px_a;
  logic [LANES*8-1:0] px_f;
  logic [4:0]         px_clip_x0;
  logic [4:0]         px_clip_y0;
  logic [4:0]         px_clip_x1;
  logic [4:0]         px_clip_y1;

  // LEVEL BANKS, index level*4 + bank
  logic [LANES-1:0]    read_valid;
  logic [LANES-1:0]    read_group;
  logic [LANES-1:0]    read_level;
  logic [LANES*2-1:0]  read_bank;
  logic [LANES*8-1:0]  read_addr;
  logic [LANES-1:0]    write_valid;
  logic [LANES-1:0]    write_clear;
  logic [LANES-1:0]    write_level;
  logic [LANES*2-1:0]  write_bank;
  logic [LANES*8-1:0]  write_addr;
  logic [LANES*48-1:0] write_data;
  logic [8*48-1:0]     bank_rdata;
  logic               drain_active;
  logic               group_open_status;
  logic [7:0]         level_mem_en;
  logic [7:0]         level_write_en;
  logic [7:0]         level_read_en;
  logic [8*8-1:0]     level_addr;
  logic [8*48-1:0]    level_wdata;
  logic [8*48-1:0]    level_rdata;

  // DRAIN
  logic         drain_start;
  logic         drain_level;
  logic         drain_busy;
  logic         tile_boundary;
  logic         drain_clearing;
  logic         drain_rd_valid;
  logic         drain_rd_level;
  logic [1:0]   drain_bank;
  logic [7:0]   drain_addr;
  logic [47:0]  drain_rdata;
  logic         drain_rdata_valid;
  logic         word_order;
  logic         tile_done;

  // BIST
  logic         bist_en;
  logic [9:0]   bist_mem_en;      // per macro, bin, mask, then level*4 + bank
  logic [9:0]   bist_write_en;
  logic [9:0]   bist_read_en;
  logic [79:0]  bist_addr;
  logic [9:0]   bist_data;

  // Chains are stitched after synthesis, so the RTL leaves the outputs low.
  assign scan_out = 8'd0;

  // The link stays idle in bist mode, where the clear pass cannot reach the levels.
  assign credit_allowed = clear_done & ~bist_mode;

  clock_reset u_clock_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .link_clk_in         (link_clk),
    .spi_clk_in          (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .test_mode           (test_mode),
    .link_clk            (link_clk_muxed),
    .spi_clk             (spi_clk),
    .core_rst_n          (core_rst_n),
    .link_rst_n          (link_rst_n),
    .link_por_rst_n      (link_por_rst_n),
    .spi_rst_n           (spi_rst_n),
    .link_reset_start    (link_reset_start),
    .pipe_reset_start    (pipe_reset_start),
    .credit_return       (credit_return),
    .tile_boundary       (tile_boundary),
    .hold                (hold),
    .link_hold           (link_hold),
    .pipe_clear_sort     (pipe_clear_sort),
    .pipe_clear_mask     (pipe_clear_mask),
    .pipe_clear_blend    (pipe_clear_blend),
    .pipe_clear_bank     (pipe_clear_bank),
    .writeback_clear     (writeback_clear),
    .link_reset_busy     (link_reset_busy),
    .pipe_reset_busy     (pipe_reset_busy)
  );

  // LINK AND SORT
  link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .link_clk      (link_clk_muxed),
    .link_rst_n    (link_rst_n),
    .link_por_rst_n(link_por_rst_n),
    .link_valid    (link_valid),
    .link_d        (link_d),
    .link_credit   (link_credit),
    .hold          (hold),
    .link_hold     (link_hold),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .credit_return (credit_return),
    .credit_enable (credit_allowed),
    .test_mode     (test_mode)
  );

  sort_unit u_sort_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pipe_clear     (pipe_clear_sort),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .credit_return  (credit_return),
    .clear_done     (credit_allowed),
    .bin_mem_en     (bin_mem_en),
    .bin_write_en   (bin_write_en),
    .bin_read_en    (bin_read_en),
    .bin_addr       (bin_addr),
    .bin_wdata      (bin_wdata),
    .bin_rdata      (bin_rdata),
    .mask_we        (mask_we),
    .mask_waddr     (mask_waddr),
    .mask_wdata     (mask_wdata),
    .mask_unit_busy (mask_unit_busy),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_kind      (span_kind),
    .span_row       (span_row),
    .span_x0        (span_x0),
    .span_x1        (span_x1),
    .span_mode      (span_mode),
    .span_cov       (span_cov),
    .span_c         (span_c),
    .span_m         (span_m),
    .span_y         (span_y),
    .span_k         (span_k),
    .span_a         (span_a),
    .span_group     (span_group),
    .span_soft      (span_soft),
    .span_open      (span_open),
    .span_clip_x0   (span_clip_x0),
    .span_clip_y0   (span_clip_y0),
    .span_clip_x1   (span_clip_x1),
    .span_clip_y1   (span_clip_y1),
    .err_set        (err_set)
  );

  // MASK AND BLEND
  mask_unit #(
    .LANES (LANES)
  ) u_mask_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pipe_clear      (pipe_clear_mask),
    .test_enable     (scan_en),
    .test_mode       (test_mode),
    .span_valid      (span_valid),
    .span_ready      (span_ready),
    .span_kind       (span_kind),
    .span_row        (span_row),
    .span_x0         (span_x0),
    .span_x1         (span_x1),
    .span_mode       (span_mode),
    .span_cov        (span_cov),
    .span_c          (span_c),
    .span_m          (span_m),
    .span_y          (span_y),
    .span_k          (span_k),
    .span_a          (span_a),
    .span_group      (span_group),
    .span_soft       (span_soft),
    .span_open       (span_open),
    .span_clip_x0    (span_clip_x0),
    .span_clip_y0    (span_clip_y0),
    .span_clip_x1    (span_clip_x1),
    .span_clip_y1    (span_clip_y1),
    .mask_we         (mask_we),
    .mask_waddr      (mask_waddr),
    .mask_wdata      (mask_wdata),
    .busy            (mask_unit_busy),
    .mask_mem_en     (mask_mem_en),
    .mask_write_en   (mask_write_en),
    .mask_read_en    (mask_read_en),
    .mask_addr       (mask_addr),
    .mask_sram_wdata (mask_sram_wdata),
    .mask_rdata      (mask_rdata),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_kind         (px_kind),
    .px_open         (px_open),
    .px_group        (px_group),
    .px_mode         (px_mode),
    .px_row          (px_row),
    .px_xbase        (px_xbase),
    .px_lane_valid   (px_lane_valid),
    .px_c            (px_c),
    .px_m            (px_m),
    .px_y            (px_y),
    .px_k            (px_k),
    .px_a            (px_a),
    .px_f            (px_f),
    .px_clip_x0      (px_clip_x0),
    .px_clip_y0      (px_clip_y0),
    .px_clip_x1      (px_clip_x1),
    .px_clip_y1      (px_clip_y1)
  );

  blender #(
    .LANES (LANES)
  ) u_blender (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pipe_clear        (pipe_clear_blend),
    .px_valid          (px_valid),
    .px_ready          (px_ready),
    .px_kind           (px_kind),
    .px_open           (px_open),
    .px_group          (px_group),
    .px_mode           (px_mode),
    .px_row            (px_row),
    .px_xbase          (px_xbase),
    .px_lane_valid     (px_lane_valid),
    .px_c              (px_c),
    .px_m              (px_m),
    .px_y              (px_y),
    .px_k              (px_k),
    .px_a              (px_a),
    .px_f              (px_f),
    .px_clip_x0        (px_clip_x0),
    .px_clip_y0        (px_clip_y0),
    .px_clip_x1        (px_clip_x1),
    .px_clip_y1        (px_clip_y1),
    .read_valid        (read_valid),
    .read_group        (read_group),
    .read_level        (read_level),
    .read_bank         (read_bank),
    .read_addr         (read_addr),
    .write_valid       (write_valid),
    .write_clear       (write_clear),
    .write_level       (write_level),
    .write_bank        (write_bank),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .bank_rdata        (bank_rdata),
    .drain_start       (drain_start),
    .drain_level       (drain_level),
    .drain_busy        (drain_busy),
    .drain_clearing    (drain_clearing),
    .drain_active      (drain_active),
    .clear_done        (clear_done),
    .loop_empty        (),
    .group_open_status (group_open_status)
  );

  bank_if #(
    .LANES (LANES)
  ) u_bank_if (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pipe_clear        (pipe_clear_bank),
    .read_valid        (read_valid),
    .read_group        (read_group),
    .read_level        (read_level),
    .read_bank         (read_bank),
    .read_addr         (read_addr),
    .write_valid       (write_valid),
    .write_clear       (write_clear),
    .write_level       (write_level),
    .write_bank        (write_bank),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .bank_rdata        (bank_rdata),
    .drain_rd_valid    (drain_rd_valid),
    .drain_level       (drain_rd_level),
    .drain_bank        (drain_bank),
    .drain_addr        (drain_addr),
    .drain_rdata       (drain_rdata),
    .drain_rdata_valid (drain_rdata_valid),
    .drain_clearing    (drain_clearing),
    .drain_busy        (drain_active),
    .draining_level    (drain_level),
    .clear_done        (clear_done),
    .lvl_mem_en        (level_mem_en),
    .lvl_write_en      (level_write_en),
    .lvl_read_en       (level_read_en),
    .lvl_addr          (level_addr),
    .lvl_wdata         (level_wdata),
    .lvl_rdata         (level_rdata)
  );

  // WRITEBACK
  writeback u_writeback (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .div_rst_n           (core_rst_n),
    .pipe_clear          (writeback_clear),
    .drain_start         (drain_start),
    .drain_level         (drain_level),
    .drain_busy          (drain_busy),
    .tile_boundary       (tile_boundary),
    .drain_rd_valid      (drain_rd_valid),
    .drain_level_o       (drain_rd_level),
    .drain_bank          (drain_bank),
    .drain_addr          (drain_addr),
    .drain_rdata         (drain_rdata),
    .drain_rdata_valid   (drain_rdata_valid),
    .word_order          (word_order),
    .raster_ready_async  (raster_ready),
    .raster_clk_out      (raster_clk),
    .raster_valid        (raster_valid),
    .raster_d            (raster_d),
    .tile_done           (tile_done)
  );

  // REGISTERS AND BIST
  spi_regs u_spi_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .spi_clk          (spi_clk),
    .spi_rst_n        (spi_rst_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .link_reset_start (link_reset_start),
    .pipe_reset_start (pipe_reset_start),
    .status           ({10'd0, bist_done, drain_active, group_open_status, clear_done,
                        pipe_reset_busy, link_reset_busy}),
    .err_set          (err_set),
    .tile_done        (tile_done),
    .bist_result      ({bist_fail, bist_done}),
    .word_order       (word_order)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_mode     (bist_mode),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en),
    .bist_write_en (bist_write_en),
    .bist_read_en  (bist_read_en),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bin_rdata     (bin_rdata),
    .mask_rdata    (mask_rdata),
    .level_rdata   (level_rdata),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // SRAMS
  sram_256x64 u_bin (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (bin_mem_en),
    .write_en      (bin_write_en),
    .read_en       (bin_read_en),
    .addr          (bin_addr),
    .wdata         (bin_wdata),
    .rdata         (bin_rdata),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[0]),
    .bist_write_en (bist_write_en[0]),
    .bist_read_en  (bist_read_en[0]),
    .bist_addr     (bist_addr[0*8 +: 8]),
    .bist_wdata    ({64{bist_data[0]}})
  );

  sram_256x32 u_mask (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (mask_mem_en),
    .write_en      (mask_write_en),
    .read_en       (mask_read_en),
    .addr          (mask_addr),
    .wdata         (mask_sram_wdata),
    .rdata         (mask_rdata),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[1]),
    .bist_write_en (bist_write_en[1]),
    .bist_read_en  (bist_read_en[1]),
    .bist_addr     (bist_addr[1*8 +: 8]),
    .bist_wdata    ({32{bist_data[1]}})
  );

  sram_256x48 u_lvl0_b0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[0]),
    .write_en      (level_write_en[0]),
    .read_en       (level_read_en[0]),
    .addr          (level_addr[0*8 +: 8]),
    .wdata         (level_wdata[0*48 +: 48]),
    .rdata         (level_rdata[0*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[2]),
    .bist_write_en (bist_write_en[2]),
    .bist_read_en  (bist_read_en[2]),
    .bist_addr     (bist_addr[2*8 +: 8]),
    .bist_wdata    ({48{bist_data[2]}})
  );

  sram_256x48 u_lvl0_b1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[1]),
    .write_en      (level_write_en[1]),
    .read_en       (level_read_en[1]),
    .addr          (level_addr[1*8 +: 8]),
    .wdata         (level_wdata[1*48 +: 48]),
    .rdata         (level_rdata[1*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[3]),
    .bist_write_en (bist_write_en[3]),
    .bist_read_en  (bist_read_en[3]),
    .bist_addr     (bist_addr[3*8 +: 8]),
    .bist_wdata    ({48{bist_data[3]}})
  );

  sram_256x48 u_lvl0_b2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[2]),
    .write_en      (level_write_en[2]),
    .read_en       (level_read_en[2]),
    .addr          (level_addr[2*8 +: 8]),
    .wdata         (level_wdata[2*48 +: 48]),
    .rdata         (level_rdata[2*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[4]),
    .bist_write_en (bist_write_en[4]),
    .bist_read_en  (bist_read_en[4]),
    .bist_addr     (bist_addr[4*8 +: 8]),
    .bist_wdata    ({48{bist_data[4]}})
  );

  sram_256x48 u_lvl0_b3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[3]),
    .write_en      (level_write_en[3]),
    .read_en       (level_read_en[3]),
    .addr          (level_addr[3*8 +: 8]),
    .wdata         (level_wdata[3*48 +: 48]),
    .rdata         (level_rdata[3*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[5]),
    .bist_write_en (bist_write_en[5]),
    .bist_read_en  (bist_read_en[5]),
    .bist_addr     (bist_addr[5*8 +: 8]),
    .bist_wdata    ({48{bist_data[5]}})
  );

  sram_256x48 u_lvl1_b0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[4]),
    .write_en      (level_write_en[4]),
    .read_en       (level_read_en[4]),
    .addr          (level_addr[4*8 +: 8]),
    .wdata         (level_wdata[4*48 +: 48]),
    .rdata         (level_rdata[4*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[6]),
    .bist_write_en (bist_write_en[6]),
    .bist_read_en  (bist_read_en[6]),
    .bist_addr     (bist_addr[6*8 +: 8]),
    .bist_wdata    ({48{bist_data[6]}})
  );

  sram_256x48 u_lvl1_b1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[5]),
    .write_en      (level_write_en[5]),
    .read_en       (level_read_en[5]),
    .addr          (level_addr[5*8 +: 8]),
    .wdata         (level_wdata[5*48 +: 48]),
    .rdata         (level_rdata[5*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[7]),
    .bist_write_en (bist_write_en[7]),
    .bist_read_en  (bist_read_en[7]),
    .bist_addr     (bist_addr[7*8 +: 8]),
    .bist_wdata    ({48{bist_data[7]}})
  );

  sram_256x48 u_lvl1_b2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[6]),
    .write_en      (level_write_en[6]),
    .read_en       (level_read_en[6]),
    .addr          (level_addr[6*8 +: 8]),
    .wdata         (level_wdata[6*48 +: 48]),
    .rdata         (level_rdata[6*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[8]),
    .bist_write_en (bist_write_en[8]),
    .bist_read_en  (bist_read_en[8]),
    .bist_addr     (bist_addr[8*8 +: 8]),
    .bist_wdata    ({48{bist_data[8]}})
  );

  sram_256x48 u_lvl1_b3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mem_en        (level_mem_en[7]),
    .write_en      (level_write_en[7]),
    .read_en       (level_read_en[7]),
    .addr          (level_addr[7*8 +: 8]),
    .wdata         (level_wdata[7*48 +: 48]),
    .rdata         (level_rdata[7*48 +: 48]),
    .bist_en       (bist_en),
    .bist_mem_en   (bist_mem_en[9]),
    .bist_write_en (bist_write_en[9]),
    .bist_read_en  (bist_read_en[9]),
    .bist_addr     (bist_addr[9*8 +: 8]),
    .bist_wdata    ({48{bist_data[9]}})
  );

endmodule
