// SPI mode 0 slave and the control and status registers behind it.
module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        link_reset_start,
  output logic        pipe_reset_start,
  input  logic [15:0] status,
  input  logic [7:0]  err_set,
  input  logic        tile_done,
  input  logic [10:0] bist_result,
  output logic        word_order,
  input  logic        test_enable
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_ERR = 7'h03;
  localparam logic [6:0] ADDR_RASTER_CTRL = 7'h04;
  localparam logic [6:0] ADDR_TILE_COUNT = 7'h05;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h06;
  localparam logic [15:0] CHIP_ID = 16'hfb01;

  // SHIFTER

  // Reset while spi_cs_n is high and released as it falls, with no
  // synchronizer, so the first clock of a frame already shifts a bit.
  logic [5:0]  bit_count;
  logic [6:0]  shift_in;
  logic [7:0]  command;
  logic [15:0] shift_out;
  logic [7:0]  byte_next;
  logic        request_toggle;
  logic        ack_synced;
  logic [15:0] response_data;

  // Only the low byte of write data is used by any register
  assign byte_next = {shift_in, spi_mosi};

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= 6'd0;
      shift_in <= 7'd0;
      command <= 8'd0;
      shift_out <= 16'd0;
      spi_miso <= 1'b0;
    end else begin
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= byte_next[6:0];

      if (bit_count == 6'd7) begin
        command <= byte_next;
      end

      // Read data leaves on the 16th to 31st rising edges, each bit sampled by
      // the master on the following rising edge.
      if (bit_count == 6'd15 && command[7]) begin
        if (ack_synced == request_toggle) begin
          spi_miso <= response_data[15];
          shift_out <= {response_data[14:0], 1'b0};
        end else begin
          spi_miso <= 1'b0;
          shift_out <= 16'd0;
        end
      end else if (bit_count >= 6'd16 && bit_count <= 6'd30) begin
        spi_miso <= shift_out[15];
        shift_out <= {shift_out[14:0], 1'b0};
      end else begin
        spi_miso <= 1'b0;
      end
    end
  end

  // REQUEST TO THE CORE

  // These flops must keep their value while spi_cs_n is high, so they take the
  // chip reset. They change only on the 8th or 32nd edge of a frame, so a reset
  // release near an earlier spi_clk edge cannot disturb them.
  logic        request_write;
  logic [6:0]  request_address;
  logic [7:0]  request_data;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 7'd0;
      request_data <= 8'd0;
    end else if (bit_count == 6'd7 && byte_next[7]) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b0;
      request_address <= byte_next[6:0];
    end else if (bit_count == 6'd31 && !command[7]) begin
      request_toggle <= !request_toggle;
      request_write <= 1'b1;
      request_address <= command[6:0];
      request_data <= byte_next;
    end
  end

  logic ack_toggle;

  sync_bit u_ack_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // CORE SIDE OF THE HANDSHAKE

  logic request_synced;
  logic request_seen;
  logic new_request;
  logic register_write;
  logic register_read;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign new_request = request_synced != request_seen;
  assign register_write = new_request && request_write;
  assign register_read = new_request && !request_write;

  // REGISTER FILE

  logic [7:0]  err;
  logic [15:0] tile_count;
  logic [15:0] read_value;

  always_comb begin
    case (request_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_STATUS: read_value = status;
      ADDR_ERR: read_value = {8'd0, err};
      ADDR_RASTER_CTRL: read_value = {15'd0, word_order};
      ADDR_TILE_COUNT: read_value = tile_count;
      ADDR_BIST_STATUS: read_value = {5'd0, bist_result};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      link_reset_start <= 1'b0;
      pipe_reset_start <= 1'b0;
      err <= 8'd0;
    end else begin
      request_seen <= request_synced;
      if (new_request) begin
        ack_toggle <= request_synced;
      end

      link_reset_start <= register_write && (request_address == ADDR_CTRL) && request_data[0];
      pipe_reset_start <= register_write && (request_address == ADDR_CTRL) && request_data[1];

      // A new error wins over a clear of the same bit in the same cycle
      if (register_write && (request_address == ADDR_ERR)) begin
        err <= (err & ~request_data) | err_set;
      end else begin
        err <= err | err_set;
      end
    end
  end

  // RESPONSE AND TILE COUNT

  // The response gate opens on any new request, so that its enable takes
  // nothing from the SPI clock domain but the synchronized toggle.
  logic response_clk;
  logic count_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (test_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 16'd0;
    end else if (register_read) begin
      response_data <= read_value;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (tile_done),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count <= 16'd0;
    end else begin
      tile_count <= tile_count + 16'd1;
    end
  end

  // The metal fix changes this reset value to 1, so the flop stays a plain
  // asynchronous-reset flop apart from the rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_order <= 1'b0;
    end else if (register_write && (request_address == ADDR_RASTER_CTRL)) begin
      word_order <= request_data[0];
    end
  end

endmodule
