// Drains finished tiles from the level banks onto the 16-bit raster port.
module writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        div_rst_n,
  input  logic        pipe_clear,

  input  logic        drain_start,
  input  logic        drain_level,
  output logic        drain_busy,
  output logic        tile_boundary,

  output logic        drain_rd_valid,
  output logic        drain_level_o,
  output logic [1:0]  drain_bank,
  output logic [7:0]  drain_addr,
  // Alpha and shape are read so that the drain clears them, and are not sent
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] drain_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        drain_rdata_valid,

  input  logic        word_order,
  input  logic        raster_ready_async,
  output logic        raster_clk_out,
  output logic        raster_valid,
  output logic [15:0] raster_d,
  output logic        tile_done
);

  localparam int PIXEL_DEPTH = 3;

  typedef struct packed {
    logic        last;
    logic [31:0] colour;
  } pixel_t;

  // RASTER CLOCK

  // The divider and the strobe share the chip reset only, so a soft clear can
  // never move the word cadence off the forwarded clock.
  logic raster_divider;
  logic word_strobe;

  always_ff @(negedge clk or negedge div_rst_n) begin
    if (!div_rst_n) begin
      raster_divider <= 1'b0;
    end else begin
      raster_divider <= !raster_divider;
    end
  end

  // High in the cycle before each edge that launches a word, which is 1.5
  // core periods ahead of the next rising raster_clk
  always_ff @(posedge clk or negedge div_rst_n) begin
    if (!div_rst_n) begin
      word_strobe <= 1'b0;
    end else begin
      word_strobe <= !raster_divider;
    end
  end

  assign raster_clk_out = raster_divider;

  // READY

  logic ready_synced;

  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (raster_ready_async),
    .q     (ready_synced)
  );

  // CONTROL SIGNALS

  pixel_t     held [PIXEL_DEPTH];
  pixel_t     head_pixel;
  logic [1:0] held_count;
  logic [1:0] head_index;
  logic [1:0] tail_index;
  logic [1:0] in_flight;
  logic       reading;
  logic [9:0] read_index;
  logic [9:0] return_index;
  logic       second_word;
  logic       pixel_order;
  logic       partial;
  logic       clear_pending;
  logic       clear_request;
  logic       clear_now;
  logic       send_word;
  logic       last_word;
  logic       take_data;
  logic       issue_read;
  logic       start_drain;
  logic       start_waiting;
  logic       waiting_level;
  logic       pop_pixel;

  assign clear_request = pipe_clear || clear_pending;

  // A drain that has started runs to its tile's last word through a soft reset,
  // since the clear pass skips the level that it reads. A clear waits for the
  // last started tile and takes effect on the edge that sends its last word, so
  // the engine only ever sees whole tiles.
  assign send_word = word_strobe && ready_synced && (held_count != 2'd0);
  assign last_word = send_word && second_word && head_pixel.last;
  assign clear_now = clear_request && !drain_busy &&
                     ((!partial && (held_count == 2'd0)) || (last_word && (held_count == 2'd1)));
  assign pop_pixel = send_word && second_word;
  assign take_data = drain_rdata_valid && (in_flight != 2'd0);
  assign start_drain = (drain_start || start_waiting) && !drain_busy && !clear_request;
  assign issue_read = reading && !drain_rd_valid && ({1'b0, held_count} + {1'b0, in_flight} < 3'(PIXEL_DEPTH));

  // DEFERRED START
  // A tile that finishes blending after a soft reset can ask for the drain while the clear
  // still waits for the old tile's last word. Its start is kept until the clear has acted,
  // and dropped by a later soft reset, which discards every tile whose drain has not started.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
      waiting_level <= 1'b0;
    end else if (start_drain || pipe_clear) begin
      start_waiting <= 1'b0;
    end else if (drain_start) begin
      start_waiting <= 1'b1;
      waiting_level <= drain_level;
    end
  end

  // DRAIN READS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      reading <= 1'b0;
      read_index <= 10'd0;
      return_index <= 10'd0;
      in_flight <= 2'd0;
      drain_rd_valid <= 1'b0;
      drain_level_o <= 1'b0;
      drain_bank <= 2'd0;
      drain_addr <= 8'd0;
    end else if (clear_now) begin
      drain_busy <= 1'b0;
      reading <= 1'b0;
      in_flight <= 2'd0;
      drain_rd_valid <= 1'b0;
    end else begin
      drain_rd_valid <= issue_read;
      in_flight <= in_flight + 2'(issue_read) - 2'(take_data);

      if (start_drain) begin
        drain_busy <= 1'b1;
        reading <= 1'b1;
        read_index <= 10'd0;
        return_index <= 10'd0;
        drain_level_o <= start_waiting ? waiting_level : drain_level;
      end

      if (issue_read) begin
        drain_bank <= read_index[1:0];
        drain_addr <= {read_index[9:5], read_index[4:2]};
        read_index <= read_index + 10'd1;
        if (read_index == 10'd1023) begin
          reading <= 1'b0;
        end
      end

      if (take_data) begin
        return_index <= return_index + 10'd1;
        if (return_index == 10'd1023) begin
          drain_busy <= 1'b0;
        end
      end
    end
  end

  // PIXEL QUEUE

  // A ring with head and tail indices, so a sent pixel moves no data and the
  // word path sees one three-way select.
  assign head_pixel = held[head_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 2'd0;
      head_index <= 2'd0;
      tail_index <= 2'd0;
    end else if (clear_now) begin
      held_count <= 2'd0;
      head_index <= 2'd0;
      tail_index <= 2'd0;
    end else begin
      held_count <= held_count + 2'(take_data) - 2'(pop_pixel);
      if (pop_pixel) begin
        head_index <= (head_index == 2'(PIXEL_DEPTH - 1)) ? 2'd0 : (head_index + 2'd1);
      end
      if (take_data) begin
        tail_index <= (tail_index == 2'(PIXEL_DEPTH - 1)) ? 2'd0 : (tail_index + 2'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PIXEL_DEPTH; entry++) begin
        held[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < PIXEL_DEPTH; entry++) begin
        if (take_data && (tail_index == 2'(entry))) begin
          held[entry] <= {return_index == 10'd1023, drain_rdata[31:0]};
        end
      end
    end
  end

  // RASTER WORDS

  // A word is loaded only while ready_synced is high, which falls at most three
  // core edges after raster_ready (two stages and one edge lost to
  // metastability), so of the words sampled after the engine drops ready only
  // those launched on the edge before the fall and on two of the next three
  // edges can follow, three against the four the engine must accept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_valid <= 1'b0;
      raster_d <= 16'd0;
      second_word <= 1'b0;
      pixel_order <= 1'b0;
      partial <= 1'b0;
      clear_pending <= 1'b0;
      tile_boundary <= 1'b1;
      tile_done <= 1'b0;
    end else begin
      if (word_strobe) begin
        raster_valid <= send_word;
      end

      if (send_word) begin
        if (second_word) begin
          raster_d <= pixel_order ? head_pixel.colour[15:0] : head_pixel.colour[31:16];
        end else begin
          raster_d <= word_order ? head_pixel.colour[31:16] : head_pixel.colour[15:0];
          pixel_order <= word_order;
        end
      end

      if (clear_now) begin
        second_word <= 1'b0;
        partial <= 1'b0;
      end else if (send_word) begin
        second_word <= !second_word;
        partial <= !last_word;
      end

      clear_pending <= clear_request && !clear_now;
      tile_boundary <= !(clear_request && !clear_now);
      tile_done <= last_word;
    end
  end

endmodule
