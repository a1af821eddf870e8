// Blender: read-modify-write scheduling of the lanes over the two levels, group resolve and level roles.
module blender #(
  parameter LANES = 2
) (
  input clk,
  input rst_n,
  input pipe_clear,
  input test_enable,

  // PIXEL STREAM
  input px_valid,
  output logic px_ready,
  input [1:0] px_kind,
  input px_open,
  input px_group,
  input [1:0] px_mode,
  input [4:0] px_row,
  input [4:0] px_xbase,
  input [LANES-1:0] px_lane_valid,
  input [LANES*8-1:0] px_c,
  input [LANES*8-1:0] px_m,
  input [LANES*8-1:0] px_y,
  input [LANES*8-1:0] px_k,
  input [LANES*8-1:0] px_a,
  input [LANES*8-1:0] px_f,
  input [4:0] px_clip_x0,
  input [4:0] px_clip_y0,
  input [4:0] px_clip_x1,
  input [4:0] px_clip_y1,

  // BANK REQUESTS
  output logic [LANES-1:0] read_valid,
  output logic [LANES-1:0] read_group,      // same word of the other level as well
  output logic [LANES-1:0] read_level,
  output logic [LANES*2-1:0] read_bank,
  output logic [LANES*8-1:0] read_addr,
  output logic [LANES-1:0] write_valid,
  output logic [LANES-1:0] write_clear,     // zero to the same word of the other level
  output logic [LANES-1:0] write_level,
  output logic [LANES*2-1:0] write_bank,
  output logic [LANES*8-1:0] write_addr,
  output logic [LANES*48-1:0] write_data,
  input [8*48-1:0] bank_rdata,

  // LEVEL ROLES
  output logic drain_start,
  output logic drain_level,
  input drain_busy,
  input drain_clearing,                     // zero write of the last drain read not yet at the pins
  output drain_active,
  input clear_done,
  output loop_empty,
  output logic group_open_status
);

  localparam KIND_PIXELS = 2'd0;
  localparam KIND_RESOLVE = 2'd1;
  localparam KIND_TILE_END = 2'd2;
  localparam [4:0] LANE_MASK = 5'(LANES - 1);

  // Item layout in the input buffer
  localparam AT_KIND = 0;
  localparam AT_OPEN = 2;
  localparam AT_GROUP = 3;
  localparam AT_MODE = 4;
  localparam AT_ROW = 6;
  localparam AT_XBASE = 11;
  localparam AT_LANE_VALID = 16;
  localparam AT_SOURCE = AT_LANE_VALID + LANES;
  localparam AT_CLIP = AT_SOURCE + 48*LANES;
  localparam ITEM_WIDTH = AT_CLIP + 20;

  // INPUT BUFFER
  // Two entries, so that px_ready leaves a flop and the mask unit sees no path
  // through the hazard logic. The entries stay in place and only the pointers
  // move, so the late pop decision reaches a few flops instead of every bit.
  logic [ITEM_WIDTH-1:0] incoming;
  logic [1:0][ITEM_WIDTH-1:0] entry;
  logic [ITEM_WIDTH-1:0] head;
  logic read_pointer;
  logic read_first;                         // inverted copy of read_pointer for the control fields
  logic write_pointer;
  logic head_valid;
  logic spare_valid;
  logic head_valid_next;
  logic spare_valid_next;
  logic take;
  logic pop;

  always_comb begin
    incoming = '0;
    incoming[AT_KIND +: 2] = px_kind;
    incoming[AT_OPEN] = px_open;
    incoming[AT_GROUP] = px_group;
    incoming[AT_MODE +: 2] = px_mode;
    incoming[AT_ROW +: 5] = px_row;
    incoming[AT_XBASE +: 5] = px_xbase;
    incoming[AT_LANE_VALID +: LANES] = px_lane_valid;
    for (int i = 0; i < LANES; i++) begin
      incoming[AT_SOURCE + 48*i +: 48] = {px_f[8*i +: 8], px_a[8*i +: 8], px_k[8*i +: 8], px_y[8*i +: 8], px_m[8*i +: 8], px_c[8*i +: 8]};
    end
    incoming[AT_CLIP +: 20] = {px_clip_y1, px_clip_x1, px_clip_y0, px_clip_x0};
  end

  assign take = px_valid && px_ready;

  // The hazard logic reads the control fields below AT_SOURCE on a path that is
  // already long, so they take their select from a separate flop instead of the
  // one that also drives the wide payload mux.
  assign head[ITEM_WIDTH-1:AT_SOURCE] = entry[read_pointer][ITEM_WIDTH-1:AT_SOURCE];
  assign head[AT_SOURCE-1:0] = read_first ? entry[0][AT_SOURCE-1:0] : entry[1][AT_SOURCE-1:0];

  always_comb begin
    if (!head_valid || pop) begin
      head_valid_next = spare_valid || take;
      spare_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid || take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      read_pointer <= 1'b0;
      read_first <= 1'b1;
      write_pointer <= 1'b0;
      px_ready <= 1'b0;
    end else if (pipe_clear) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      read_pointer <= 1'b0;
      read_first <= 1'b1;
      write_pointer <= 1'b0;
      px_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      read_pointer <= read_pointer ^ (head_valid && pop);
      read_first <= read_first ^ (head_valid && pop);
      write_pointer <= write_pointer ^ take;
      px_ready <= clear_done && !spare_valid_next;
    end
  end

  // One gate per entry, open only for the item written into it.
  logic [1:0] entry_clk;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take && write_pointer == 1'(k)),
      .test_enable (test_enable),
      .gclk        (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      entry[k] <= incoming;
    end
  end

  // HEAD FIELDS
  logic [1:0] head_kind;
  logic head_open;
  logic head_group;
  logic [1:0] head_mode;
  logic [4:0] head_row;
  logic [4:0] head_xbase;
  logic [LANES-1:0] head_lane_valid;
  logic [4:0] head_clip_x0;
  logic [4:0] head_clip_y0;
  logic [4:0] head_clip_x1;
  logic [4:0] head_clip_y1;

  assign head_kind = head[AT_KIND +: 2];
  assign head_open = head[AT_OPEN];
  assign head_group = head[AT_GROUP];
  assign head_mode = head[AT_MODE +: 2];
  assign head_row = head[AT_ROW +: 5];
  assign head_xbase = head[AT_XBASE +: 5];
  assign head_lane_valid = head[AT_LANE_VALID +: LANES];
  assign {head_clip_y1, head_clip_x1, head_clip_y0, head_clip_x0} = head[AT_CLIP +: 20];

  // LEVEL ROLES AND GROUP STATE
  logic backdrop;                            // level holding the current tile
  logic drain_pending;                       // drain started, writeback not yet busy
  logic resolving;
  logic active;
  logic paint_item;
  logic resolve_item;
  logic tile_end_item;
  logic unknown_item;

  assign drain_active = drain_pending || drain_busy || drain_clearing;
  assign active = clear_done && !pipe_clear;
  assign paint_item = head_valid && head_kind == KIND_PIXELS && !resolving;
  assign resolve_item = head_valid && head_kind == KIND_RESOLVE && !resolving;
  assign tile_end_item = head_valid && head_kind == KIND_TILE_END && !resolving;
  assign unknown_item = head_valid && head_kind == 2'd3 && !resolving;

  // RESOLVE SCAN
  logic [4:0] resolve_row;
  logic [4:0] resolve_xbase;
  logic [4:0] resolve_x0;
  logic [4:0] resolve_x1;
  logic [4:0] resolve_y1;
  logic resolve_row_end;
  logic resolve_last;

  assign resolve_row_end = (resolve_xbase | LANE_MASK) >= resolve_x1;
  assign resolve_last = resolve_row_end && resolve_row == resolve_y1;

  // E0 CANDIDATE
  logic candidate_level;
  logic [4:0] candidate_row;
  logic [4:0] candidate_xbase;
  logic [LANES-1:0][4:0] candidate_x;
  logic [LANES-1:0] candidate_valid;

  always_comb begin
    candidate_level = (head_group && !resolving) ? !backdrop : backdrop;
    candidate_row = resolving ? resolve_row : head_row;
    candidate_xbase = resolving ? resolve_xbase : head_xbase;
    for (int i = 0; i < LANES; i++) begin
      candidate_x[i] = (candidate_xbase & ~LANE_MASK) | 5'(i);
      if (resolving) begin
        candidate_valid[i] = candidate_x[i] >= resolve_x0 && candidate_x[i] <= resolve_x1;
      end else begin
        candidate_valid[i] = paint_item && head_lane_valid[i];
      end
    end
  end

  // LANES
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0] probe_near;
  logic [LANES-1:0] probe_far;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] transport_valid;
  logic [LANES-1:0] transport_level;
  logic [LANES-1:0] transport_resolve;
  logic [LANES-1:0][4:0] transport_row;
  logic [LANES-1:0][4:0] transport_x;
  logic [LANES-1:0][47:0] transport_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    blend_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .pipe_clear(pipe_clear),
      .test_enable(test_enable),
      .issue_valid(issue_valid[i]),
      .issue_level(candidate_level),
      .issue_resolve(resolving),
      .issue_mode(resolving ? 2'd0 : head_mode),
      .issue_row(candidate_row),
      .issue_x(candidate_x[i]),
      .issue_source(head[AT_SOURCE + 48*i +: 48]),
      .probe_tag({candidate_level, candidate_row, candidate_x[i]}),
      .probe_near(probe_near[i]),
      .probe_far(probe_far[i]),
      .busy(lane_busy[i]),
      .bank_rdata(bank_rdata),
      .transport_valid(transport_valid[i]),
      .transport_level(transport_level[i]),
      .transport_resolve(transport_resolve[i]),
      .transport_row(transport_row[i]),
      .transport_x(transport_x[i]),
      .transport_data(transport_data[i])
    );
  end

  assign loop_empty = !(|lane_busy);

  // HAZARDS
  // A read is held while a transport register (E6) holds a write to its bank,
  // because that write reaches the pins in the cycle the read would. A resolve
  // write covers the word in both levels.
  logic [LANES-1:0] conflict;
  logic stall;
  logic open_wait;
  logic pixel_go;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      conflict[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (transport_valid[j] && transport_x[j][1:0] == candidate_x[i][1:0]) begin
          if (transport_resolve[j] || resolving || transport_level[j] == candidate_level) begin
            conflict[i] = conflict[i] || (candidate_valid[i] && (resolving || !probe_far[i]));
          end
        end
      end
    end
  end

  assign stall = |(candidate_valid & probe_near) || |conflict;
  assign open_wait = head_open && !group_open_status && !(loop_empty && !(drain_active && drain_level != backdrop));
  // pipe_clear stays out of the issue decision. The flops loaded from it are
  // cleared by pipe_clear on the same edge or are read only while resolving, so
  // only the issue and the tile end are gated.
  assign pixel_go = clear_done && (resolving || (paint_item && !open_wait)) && !stall;

  // ISSUE AND READ REQUESTS
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      issue_valid[i] = pixel_go && candidate_valid[i] && !pipe_clear;
      read_valid[i] = issue_valid[i] && !probe_far[i];
      read_group[i] = issue_valid[i] && resolving;
      read_level[i] = candidate_level;
      read_bank[2*i +: 2] = candidate_x[i][1:0];
      read_addr[8*i +: 8] = {candidate_row, candidate_x[i][4:2]};
    end
  end

  // WRITE REQUESTS
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      write_valid[i] = transport_valid[i];
      write_clear[i] = transport_resolve[i];
      write_level[i] = transport_level[i];
      write_bank[2*i +: 2] = transport_x[i][1:0];
      write_addr[8*i +: 8] = {transport_row[i], transport_x[i][4:2]};
      write_data[48*i +: 48] = transport_data[i];
    end
  end

  // ITEM CONTROL
  logic resolve_go;
  logic resolve_empty;
  logic tile_go;

  assign resolve_empty = head_clip_x1 < head_clip_x0 || head_clip_y1 < head_clip_y0;
  assign resolve_go = clear_done && resolve_item && loop_empty;
  assign tile_go = active && tile_end_item && loop_empty && !drain_active;
  assign pop = (pixel_go && !resolving) || resolve_go || tile_go || (clear_done && unknown_item);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolving <= 1'b0;
      group_open_status <= 1'b0;
    end else if (pipe_clear) begin
      resolving <= 1'b0;
      group_open_status <= 1'b0;
    end else if (resolve_go) begin
      resolving <= !resolve_empty;
      group_open_status <= !resolve_empty;
    end else if (pixel_go && resolving) begin
      if (resolve_last) begin
        resolving <= 1'b0;
        group_open_status <= 1'b0;
      end
    end else if (pixel_go && head_open) begin
      group_open_status <= 1'b1;
    end
  end

  // The enable leaves out the stall, which arrives late, so the scan still waits
  // for pixel_go itself.
  logic resolve_clk;

  clock_gate u_resolve_gate (
    .clk         (clk),
    .enable      (resolve_go || resolving),
    .test_enable (test_enable),
    .gclk        (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    if (resolve_go) begin
      resolve_row <= head_clip_y0;
      resolve_xbase <= head_clip_x0 & ~LANE_MASK;
      resolve_x0 <= head_clip_x0;
      resolve_x1 <= head_clip_x1;
      resolve_y1 <= head_clip_y1;
    end else if (pixel_go && resolving) begin
      if (resolve_row_end) begin
        resolve_row <= resolve_row + 5'd1;
        resolve_xbase <= resolve_x0 & ~LANE_MASK;
      end else begin
        resolve_xbase <= resolve_xbase + 5'(LANES);
      end
    end
  end

  // Level roles survive pipe_clear, because the drain of a finished tile runs on
  // through a soft reset and the next tile must not take its level. A drain that
  // the writeback has not started is dropped, as the writeback drops it too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backdrop <= 1'b0;
      drain_level <= 1'b1;
      drain_start <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      drain_start <= tile_go;
      if (tile_go) begin
        backdrop <= !backdrop;
        drain_level <= backdrop;
        drain_pending <= 1'b1;
      end else if (drain_busy || pipe_clear) begin
        drain_pending <= 1'b0;
      end
    end
  end

endmodule
