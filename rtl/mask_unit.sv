// Expands spans into clipped pixel beats and scales each pixel by coverage and soft mask.
module mask_unit #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pipe_clear,
  input  logic               test_enable,
  input  logic               test_mode,            // read by the checks only

  input  logic               span_valid,
  output logic               span_ready,
  input  logic [1:0]         span_kind,
  input  logic [4:0]         span_row,
  input  logic [4:0]         span_x0,
  input  logic [4:0]         span_x1,
  input  logic [1:0]         span_mode,
  input  logic [7:0]         span_cov,
  input  logic [7:0]         span_c,
  input  logic [7:0]         span_m,
  input  logic [7:0]         span_y,
  input  logic [7:0]         span_k,
  input  logic [7:0]         span_a,
  input  logic               span_group,
  input  logic               span_soft,
  input  logic               span_open,
  input  logic [4:0]         span_clip_x0,
  input  logic [4:0]         span_clip_y0,
  input  logic [4:0]         span_clip_x1,
  input  logic [4:0]         span_clip_y1,

  input  logic               mask_we,
  input  logic [7:0]         mask_waddr,
  input  logic [31:0]        mask_wdata,
  output logic               busy,

  output logic               mask_mem_en,
  output logic               mask_write_en,
  output logic               mask_read_en,
  output logic [7:0]         mask_addr,
  output logic [31:0]        mask_sram_wdata,
  input  logic [31:0]        mask_rdata,

  output logic               px_valid,
  input  logic               px_ready,
  output logic [1:0]         px_kind,
  output logic               px_open,
  output logic               px_group,
  output logic [1:0]         px_mode,
  output logic [4:0]         px_row,
  output logic [4:0]         px_xbase,
  output logic [LANES-1:0]   px_lane_valid,
  output logic [LANES*8-1:0] px_c,
  output logic [LANES*8-1:0] px_m,
  output logic [LANES*8-1:0] px_y,
  output logic [LANES*8-1:0] px_k,
  output logic [LANES*8-1:0] px_a,
  output logic [LANES*8-1:0] px_f,
  output logic [4:0]         px_clip_x0,
  output logic [4:0]         px_clip_y0,
  output logic [4:0]         px_clip_x1,
  output logic [4:0]         px_clip_y1
);

  localparam logic [1:0] KIND_PAINT = 2'd0;
  localparam logic [4:0] LANE_MASK = 5'(LANES - 1);
  localparam int         HELD_DEPTH = 4;

  typedef struct packed {
    logic [1:0]       kind;
    logic             open;
    logic             group;
    logic [1:0]       mode;
    logic [4:0]       row;
    logic [4:0]       xbase;
    logic [LANES-1:0] lanes;
  } place_t;

  typedef struct packed {
    logic [7:0] c;
    logic [7:0] m;
    logic [7:0] y;
    logic [7:0] k;
    logic [7:0] a;
  } colour_t;

  function automatic logic [15:0] product_rounded(input logic [7:0] left, input logic [7:0] right);
    return {8'd0, left} * {8'd0, right} + 16'd128;
  endfunction

  // A product of two bytes plus 128 keeps (t + t/256) below 65,536, so the high
  // byte of t plus the carry out of its two bytes is the whole divide and the
  // clamp of the general form is left out.
  function automatic logic [7:0] div255(input logic [15:0] rounded);
    return rounded[15:8] + 8'(({1'b0, rounded[7:0]} + {1'b0, rounded[15:8]}) >> 8);
  endfunction

  logic advance;
  logic stage_clk;

  // STAGE CLOCK

  // Every stage after the span register moves together, so one gate holds
  // them all while the blender stalls instead of a hold mux on each flop.
  assign advance = !px_valid || px_ready;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || pipe_clear),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  // SPAN WINDOW

  logic [4:0] window_x0;
  logic [4:0] window_x1;
  logic [4:0] window_y0;
  logic [4:0] window_y1;
  logic [4:0] first_x;
  logic [4:0] last_x;
  logic       span_visible;
  logic       span_is_paint;
  logic       span_masked;
  logic       slot_free;
  logic       take_span;
  logic       fill_span;
  logic       load_span;

  always_comb begin
    window_x0 = span_group ? span_clip_x0 : 5'd0;
    window_x1 = span_group ? span_clip_x1 : 5'd31;
    window_y0 = span_group ? span_clip_y0 : 5'd0;
    window_y1 = span_group ? span_clip_y1 : 5'd31;
    first_x = (span_x0 > window_x0) ? span_x0 : window_x0;
    last_x = (span_x1 < window_x1) ? span_x1 : window_x1;
    span_visible = (span_row >= window_y0) && (span_row <= window_y1) && (first_x <= last_x);
    span_is_paint = (span_kind == KIND_PAINT);
    span_masked = span_is_paint && span_visible && span_group && span_soft;
  end

  // A clipped-out span is dropped, except a group opener, which still sends one
  // beat without valid lanes so the blender sees the group open. The span fields
  // load whenever a span is offered to a free slot, also while it is dropped or
  // cleared, so neither the clip compare nor the clear reaches their enables.
  assign take_span = span_valid && span_ready;
  assign fill_span = span_valid && slot_free;
  assign load_span = take_span && (!span_is_paint || span_visible || span_open);

  // SPAN REGISTER AND BEAT COUNTER

  logic       issue_valid;
  logic       issue_soft;
  logic       issue_empty;
  logic [4:0] issue_first_x;
  logic [4:0] issue_last_x;
  logic [7:0] issue_cov;
  logic [1:0] issue_kind;
  logic       issue_open;
  logic       issue_group;
  logic [1:0] issue_mode;
  logic [4:0] issue_row;
  logic [4:0] issue_xbase;
  logic [LANES-1:0] issue_lanes;
  place_t     issue_place;
  colour_t    issue_colour;
  logic       issue_last;
  logic       issue_step;

  assign issue_last = !issue_valid || (issue_kind != KIND_PAINT) || issue_empty ||
                      (issue_xbase == (issue_last_x & ~LANE_MASK));
  assign issue_step = issue_valid && advance && !issue_last;
  assign slot_free = !issue_valid || (advance && issue_last);
  assign span_ready = !pipe_clear && slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (pipe_clear) begin
      issue_valid <= 1'b0;
    end else if (load_span) begin
      issue_valid <= 1'b1;
    end else if (advance && issue_last) begin
      issue_valid <= 1'b0;
    end
  end

  // Resolve items carry their rectangle in the colour fields with a factor of
  // 255, which the scaling passes through unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_soft <= 1'b0;
      issue_empty <= 1'b0;
      issue_first_x <= 5'd0;
      issue_last_x <= 5'd0;
      issue_cov <= 8'd0;
      issue_kind <= 2'd0;
      issue_open <= 1'b0;
      issue_group <= 1'b0;
      issue_mode <= 2'd0;
      issue_row <= 5'd0;
      issue_xbase <= 5'd0;
      issue_colour <= '0;
    end else if (fill_span) begin
      issue_soft <= span_masked;
      issue_empty <= !span_visible;
      issue_first_x <= first_x;
      issue_last_x <= last_x;
      issue_cov <= span_is_paint ? span_cov : 8'hff;
      issue_kind <= span_kind;
      issue_open <= span_open;
      issue_group <= span_group;
      issue_mode <= span_mode;
      issue_row <= span_row;
      issue_xbase <= first_x & ~LANE_MASK;
      issue_colour.c <= span_is_paint ? span_c : {3'd0, span_clip_x0};
      issue_colour.m <= span_is_paint ? span_m : {3'd0, span_clip_y0};
      issue_colour.y <= span_is_paint ? span_y : {3'd0, span_clip_x1};
      issue_colour.k <= span_is_paint ? span_k : {3'd0, span_clip_y1};
      issue_colour.a <= span_a;
    end else if (issue_step) begin
      issue_xbase <= issue_xbase + 5'(LANES);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_lanes[lane] = (issue_kind == KIND_PAINT) && !issue_empty &&
                          (issue_xbase + 5'(lane) >= issue_first_x) &&
                          (issue_xbase + 5'(lane) <= issue_last_x);
    end
  end

  assign issue_place = {issue_kind, issue_open, issue_group, issue_mode, issue_row, issue_xbase, issue_lanes};
  assign busy = issue_valid && (issue_kind == KIND_PAINT);

  // MASK MEMORY REQUESTS

  logic       beat_read;
  logic [4:0] beat_row;
  logic [4:0] beat_xbase;
  logic       copy_write;

  always_comb begin
    beat_row = fill_span ? span_row : issue_row;
    beat_xbase = fill_span ? (first_x & ~LANE_MASK) : (issue_xbase + 5'(LANES));
    beat_read = !pipe_clear && (take_span ? span_masked : (issue_step && issue_soft));
    copy_write = mask_we && !pipe_clear;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_mem_en <= 1'b0;
      mask_write_en <= 1'b0;
      mask_read_en <= 1'b0;
      mask_addr <= 8'd0;
      mask_sram_wdata <= 32'd0;
    end else begin
      mask_mem_en <= copy_write || beat_read;
      mask_write_en <= copy_write;
      mask_read_en <= beat_read && !copy_write;
      if (copy_write) begin
        mask_addr <= mask_waddr;
        mask_sram_wdata <= mask_wdata;
      end else if (beat_read) begin
        mask_addr <= {beat_row, beat_xbase[4:2]};
      end
    end
  end

  // MASK RETURN

  logic       returned_pending;
  logic       returned_fresh;
  logic [1:0] request_select;
  logic [1:0] pending_select;
  logic [1:0] returned_select;
  logic [3:0][7:0]    returned_word;
  logic [LANES*8-1:0] returned_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_pending <= 1'b0;
      returned_fresh <= 1'b0;
      request_select <= 2'd0;
      pending_select <= 2'd0;
      returned_select <= 2'd0;
    end else begin
      returned_pending <= mask_read_en && !pipe_clear;
      returned_fresh <= returned_pending && !pipe_clear;
      if (beat_read) begin
        request_select <= beat_xbase[1:0];
      end
      pending_select <= request_select;
      returned_select <= pending_select;
    end
  end

  assign returned_word = mask_rdata;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      returned_bytes[lane*8 +: 8] = returned_word[returned_select + 2'(lane)];
    end
  end

  // HELD MASK BYTES

  // Mask data lands two edges after its request whether or not the stages have
  // moved, so every returned word is held here in request order until its beat
  // reaches the last wait stage.
  logic [LANES*8-1:0] held_bytes [HELD_DEPTH];
  logic [2:0]         held_count;
  logic [2:0]         held_write_index;
  logic               held_pop;

  assign held_write_index = held_pop ? (held_count - 3'd1) : held_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 3'd0;
    end else if (pipe_clear) begin
      held_count <= 3'd0;
    end else begin
      held_count <= held_count + 3'(returned_fresh) - 3'(held_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < HELD_DEPTH; entry++) begin
        held_bytes[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < HELD_DEPTH; entry++) begin
        if (returned_fresh && (held_write_index == 3'(entry))) begin
          held_bytes[entry] <= returned_bytes;
        end else if (held_pop && (entry < HELD_DEPTH - 1)) begin
          held_bytes[entry] <= held_bytes[(entry + 1) % HELD_DEPTH];
        end
      end
    end
  end

  // WAIT STAGES

  logic    wait_valid [3];
  logic    wait_soft [3];
  logic [7:0] wait_cov [3];
  place_t  wait_place [3];
  colour_t wait_colour [3];

  assign held_pop = advance && wait_valid[2] && wait_soft[2];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        wait_valid[stage] <= 1'b0;
        wait_soft[stage] <= 1'b0;
        wait_cov[stage] <= 8'd0;
        wait_place[stage] <= '0;
        wait_colour[stage] <= '0;
      end
    end else begin
      wait_valid[0] <= issue_valid && !pipe_clear;
      wait_soft[0] <= issue_valid && issue_soft;
      wait_cov[0] <= issue_cov;
      wait_place[0] <= issue_place;
      wait_colour[0] <= issue_colour;
      for (int stage = 1; stage < 3; stage++) begin
        wait_valid[stage] <= wait_valid[stage-1] && !pipe_clear;
        wait_soft[stage] <= wait_valid[stage-1] && wait_soft[stage-1];
        wait_cov[stage] <= wait_cov[stage-1];
        wait_place[stage] <= wait_place[stage-1];
        wait_colour[stage] <= wait_colour[stage-1];
      end
    end
  end

  // COVERAGE TIMES MASK

  logic        cover_valid;
  place_t      cover_place;
  colour_t     cover_colour;
  logic [15:0] cover_product [LANES];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
      cover_place <= '0;
      cover_colour <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        cover_product[lane] <= 16'd0;
      end
    end else begin
      cover_valid <= wait_valid[2] && !pipe_clear;
      cover_place <= wait_place[2];
      cover_colour <= wait_colour[2];
      for (int lane = 0; lane < LANES; lane++) begin
        cover_product[lane] <= product_rounded(wait_cov[2], wait_soft[2] ? held_bytes[0][lane*8 +: 8] : 8'hff);
      end
    end
  end

  // FACTOR

  logic            factor_valid;
  place_t          factor_place;
  colour_t         factor_colour;
  logic [4:0][7:0] factor [LANES];  // one copy per channel, C M Y K alpha

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      factor_place <= '0;
      factor_colour <= '0;
    end else begin
      factor_valid <= cover_valid && !pipe_clear;
      factor_place <= cover_place;
      factor_colour <= cover_colour;
    end
  end

  // Each multiplier gets its own copy of the factor, because one register
  // driving all five needs a buffer tree that takes a large part of the
  // cycle. The copies are kept, since synthesis merges flops that share
  // their inputs.
  (* keep *)
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        factor[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int channel = 0; channel < 5; channel++) begin
          factor[lane][channel] <= div255(cover_product[lane]);
        end
      end
    end
  end

  // COLOUR PRODUCTS

  logic        scale_valid;
  place_t      scale_place;
  logic [7:0]  scale_factor [LANES];
  logic [15:0] scale_c [LANES];
  logic [15:0] scale_m [LANES];
  logic [15:0] scale_y [LANES];
  logic [15:0] scale_k [LANES];
  logic [15:0] scale_a [LANES];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_place <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        scale_factor[lane] <= 8'd0;
        scale_c[lane] <= 16'd0;
        scale_m[lane] <= 16'd0;
        scale_y[lane] <= 16'd0;
        scale_k[lane] <= 16'd0;
        scale_a[lane] <= 16'd0;
      end
    end else begin
      scale_valid <= factor_valid && !pipe_clear;
      scale_place <= factor_place;
      for (int lane = 0; lane < LANES; lane++) begin
        scale_factor[lane] <= factor[lane][4];
        scale_c[lane] <= product_rounded(factor_colour.c, factor[lane][0]);
        scale_m[lane] <= product_rounded(factor_colour.m, factor[lane][1]);
        scale_y[lane] <= product_rounded(factor_colour.y, factor[lane][2]);
        scale_k[lane] <= product_rounded(factor_colour.k, factor[lane][3]);
        scale_a[lane] <= product_rounded(factor_colour.a, factor[lane][4]);
      end
    end
  end

  // PIXEL OUTPUT

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_kind <= 2'd0;
      px_open <= 1'b0;
      px_group <= 1'b0;
      px_mode <= 2'd0;
      px_row <= 5'd0;
      px_xbase <= 5'd0;
      px_lane_valid <= '0;
      px_f <= '0;
      px_c <= '0;
      px_m <= '0;
      px_y <= '0;
      px_k <= '0;
      px_a <= '0;
    end else begin
      px_valid <= scale_valid && !pipe_clear;
      px_kind <= scale_place.kind;
      px_open <= scale_place.open;
      px_group <= scale_place.group;
      px_mode <= scale_place.mode;
      px_row <= scale_place.row;
      px_xbase <= scale_place.xbase;
      px_lane_valid <= scale_place.lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        px_f[lane*8 +: 8] <= scale_factor[lane];
        px_c[lane*8 +: 8] <= div255(scale_c[lane]);
        px_m[lane*8 +: 8] <= div255(scale_m[lane]);
        px_y[lane*8 +: 8] <= div255(scale_y[lane]);
        px_k[lane*8 +: 8] <= div255(scale_k[lane]);
        px_a[lane*8 +: 8] <= div255(scale_a[lane]);
      end
    end
  end

  assign px_clip_x0 = px_c[4:0];
  assign px_clip_y0 = px_m[4:0];
  assign px_clip_x1 = px_y[4:0];
  assign px_clip_y1 = px_k[4:0];

  // CHECKS
  // Off in test mode, where the registers hold scan data and these stages have no function.

  copy_apart_from_reads: assert property (@(posedge clk) disable iff (pipe_clear || !rst_n || test_mode)
    !(mask_we && beat_read));

  mask_byte_ready: assert property (@(posedge clk) disable iff (pipe_clear || !rst_n || test_mode)
    !(held_pop && (held_count == 3'd0)));

  held_bytes_fit: assert property (@(posedge clk) disable iff (pipe_clear || !rst_n || test_mode)
    !(returned_fresh && !held_pop && (held_count == 3'(HELD_DEPTH))));

endmodule
