// One blender lane: destination select, blend products, result and forwarding history.
module blend_lane #(
  parameter HISTORY = 5
) (
  input clk,
  input rst_n,
  input pipe_clear,
  input test_enable,

  // ISSUE (E0)
  input issue_valid,
  input issue_level,
  input issue_resolve,
  input [1:0] issue_mode,
  input [4:0] issue_row,
  input [4:0] issue_x,
  input [47:0] issue_source,

  // HAZARD PROBE
  input [10:0] probe_tag,                   // {level, row, x} of the candidate in E0
  output probe_near,                        // same pixel at distance 1 or 2
  output probe_far,                         // same pixel at distance 3 to 7
  output busy,                              // a pixel in E1 to E7

  // READ REGISTERS OF THE EIGHT BANKS
  input [8*48-1:0] bank_rdata,              // index level*4 + bank

  // TRANSPORT (E6)
  output transport_valid,
  output transport_level,
  output transport_resolve,
  output [4:0] transport_row,
  output [4:0] transport_x,
  output [47:0] transport_data
);

  localparam MODE_MULTIPLY = 2'd1;
  localparam MODE_SCREEN = 2'd2;

  // The caller adds the 128. With t = 256*h + l the quotient is h plus the carry
  // of l + h, and every h of 255 or more clamps, so no carry runs into h.
  function automatic [7:0] div255(input [17:0] t);
    logic [9:0] high;
    logic carry;
    high = t[17:8];
    carry = {1'b0, t[7:0]} + {1'b0, high[7:0]} > 9'd255;
    div255 = (high >= 10'd255) ? 8'd255 : high[7:0] + 8'(carry);
  endfunction

  // ADDRESS STAGES E0 TO E2
  logic [2:0] stage_valid;
  logic [2:0] stage_resolve;
  logic [2:0][1:0] stage_mode;
  logic [2:0][10:0] stage_tag;
  logic [2:0][47:0] stage_source;
  logic [2:0] stage_load;
  logic [2:0] stage_clk;

  assign stage_load = {stage_valid[1:0], issue_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (pipe_clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  // Each stage loads only behind a valid pixel, as its fields are read only then.
  for (genvar k = 0; k < 3; k++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (test_enable),
      .gclk        (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_resolve[0] <= issue_resolve;
    stage_mode[0] <= issue_mode;
    stage_tag[0] <= {issue_level, issue_row, issue_x};
    stage_source[0] <= issue_source;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_resolve[1] <= stage_resolve[0];
    stage_mode[1] <= stage_mode[0];
    stage_tag[1] <= stage_tag[0];
    stage_source[1] <= stage_source[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    stage_resolve[2] <= stage_resolve[1];
    stage_mode[2] <= stage_mode[1];
    stage_tag[2] <= stage_tag[1];
    stage_source[2] <= stage_source[1];
  end

  // RESULT HISTORY
  // Entry 0 is the E5 result register and entry 1 the E6 transport register. Both
  // belong to this lane alone, unlike the write registers at the bank pins, so they
  // can forward. Entries 2 to 4 cover distances 5 to 7; at distance 8 the bank
  // already holds the write. The oldest entry needs no tag, because the match is
  // taken one cycle before the select.
  logic [HISTORY-2:0] history_valid;
  logic [HISTORY-2:0][10:0] history_tag;
  logic [HISTORY-1:0][47:0] history_data;
  logic [1:0] history_resolve;

  logic e3_valid;
  logic e3_resolve;
  logic [10:0] e3_tag;
  logic e4_valid;
  logic e4_resolve;
  logic [10:0] e4_tag;

  // E2 FORWARDING MATCH
  // The history is compared one cycle ahead, against the entries as they will
  // stand when the pixel reaches the operand select. Every source of the E3 mux
  // then has its own registered one-hot select, the youngest match first and the
  // bank read only when nothing matches.
  logic [HISTORY-1:0] upcoming_valid;
  logic [HISTORY-1:0][10:0] upcoming_tag;
  logic [HISTORY-1:0] forward_match;
  logic [HISTORY-1:0] forward_first;
  logic [HISTORY-1:0] forward_select;
  logic [7:0] bank_select;
  logic [7:0] group_select;
  logic source_from_group;
  logic [3:0][7:0] e3_colour_w;            // backdrop colour in multiply mode, else 0

  assign upcoming_valid = {history_valid, e4_valid};
  assign upcoming_tag = {history_tag, e4_tag};

  always_comb begin
    for (int k = 0; k < HISTORY; k++) begin
      forward_match[k] = upcoming_valid[k] && upcoming_tag[k] == stage_tag[1];
    end
    forward_first = '0;
    for (int k = HISTORY - 1; k >= 0; k--) begin
      if (forward_match[k]) begin
        forward_first = '0;
        forward_first[k] = 1'b1;
      end
    end
  end

  // These load with stage 2, from the pixel in stage 1.
  always_ff @(posedge stage_clk[2]) begin
    forward_select <= forward_first;
    bank_select <= (|forward_match) ? 8'd0 : 8'd1 << {stage_tag[1][10], stage_tag[1][1:0]};
    group_select <= stage_resolve[1] ? 8'd1 << {!stage_tag[1][10], stage_tag[1][1:0]} : 8'd0;
    source_from_group <= stage_resolve[1];
  end

  // E3 OPERAND SELECT
  logic [47:0] destination;
  logic [47:0] source;

  always_comb begin
    destination = 48'd0;
    source = source_from_group ? 48'd0 : stage_source[2];
    for (int k = 0; k < 8; k++) begin
      destination = destination | ({48{bank_select[k]}} & bank_rdata[48*k +: 48]);
      source = source | ({48{group_select[k]}} & bank_rdata[48*k +: 48]);
    end
    for (int k = 0; k < HISTORY; k++) begin
      destination = destination | ({48{forward_select[k]}} & history_data[k]);
    end
  end

  // Every colour channel is Cs*u + Cb*v + Cs*Cb, with the third product used in
  // multiply mode only. Screen takes Cs*(255-Cb) + 255*Cb. The factors u and v
  // are picked here, so the products start from flops.
  logic [3:0][7:0] colour_u;
  logic [7:0] colour_v;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      case (stage_mode[2])
        MODE_MULTIPLY: colour_u[ch] = ~destination[39:32];
        MODE_SCREEN: colour_u[ch] = ~destination[8*ch +: 8];
        default: colour_u[ch] = 8'd255;
      endcase
    end
    colour_v = (stage_mode[2] == MODE_SCREEN) ? 8'd255 : ~source[39:32];
  end

  logic [47:0] e3_source;
  logic [47:0] e3_destination;
  logic [3:0][7:0] e3_colour_u;
  logic [7:0] e3_colour_v;
  logic operand_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else if (pipe_clear) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= stage_valid[2];
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    e3_resolve <= stage_resolve[2];
    e3_tag <= stage_tag[2];
    for (int ch = 0; ch < 4; ch++) begin
      e3_colour_w[ch] <= (stage_mode[2] == MODE_MULTIPLY) ? destination[8*ch +: 8] : 8'd0;
    end
    e3_source <= source;
    e3_destination <= destination;
    e3_colour_u <= colour_u;
    e3_colour_v <= colour_v;
  end

  // E4 PRODUCTS
  logic [3:0][15:0] e4_colour_source;
  logic [3:0][15:0] e4_colour_backdrop;
  logic [3:0][15:0] e4_colour_both;
  logic [1:0][15:0] e4_union_source;        // alpha and shape
  logic [1:0][15:0] e4_union_backdrop;
  logic [1:0][7:0] union_u;
  logic product_clk;

  always_comb begin
    union_u[0] = ~e3_destination[39:32];
    union_u[1] = ~e3_destination[47:40];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else if (pipe_clear) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    e4_resolve <= e3_resolve;
    e4_tag <= e3_tag;
    for (int ch = 0; ch < 4; ch++) begin
      e4_colour_source[ch] <= e3_source[8*ch +: 8] * e3_colour_u[ch];
      e4_colour_backdrop[ch] <= e3_destination[8*ch +: 8] * e3_colour_v;
      e4_colour_both[ch] <= e3_source[8*ch +: 8] * e3_colour_w[ch];
    end
    for (int ch = 0; ch < 2; ch++) begin
      e4_union_source[ch] <= e3_source[32 + 8*ch +: 8] * union_u[ch];
      e4_union_backdrop[ch] <= {e3_destination[32 + 8*ch +: 8], 8'd0} - {8'd0, e3_destination[32 + 8*ch +: 8]};
    end
  end

  // E5 SUM AND DIVIDE
  logic [47:0] result;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      result[8*ch +: 8] = div255({2'd0, e4_colour_source[ch]} + {2'd0, e4_colour_backdrop[ch]} + {2'd0, e4_colour_both[ch]} + 18'd128);
    end
    for (int ch = 0; ch < 2; ch++) begin
      result[32 + 8*ch +: 8] = div255({2'd0, e4_union_source[ch]} + {2'd0, e4_union_backdrop[ch]} + 18'd128);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (pipe_clear) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-3:0], e4_valid};
    end
  end

  // Each entry loads only when a valid result moves into it, so a stale entry keeps
  // its word. Forwarding already qualifies every entry with its valid bit.
  logic [HISTORY-1:0] history_clk;
  logic [HISTORY-1:0][47:0] upcoming_data;

  assign upcoming_data = {history_data[HISTORY-2:0], result};

  for (genvar k = 0; k < HISTORY; k++) begin : g_history
    clock_gate u_history_gate (
      .clk         (clk),
      .enable      (upcoming_valid[k]),
      .test_enable (test_enable),
      .gclk        (history_clk[k])
    );

    always_ff @(posedge history_clk[k]) begin
      history_data[k] <= upcoming_data[k];
    end

    if (k < HISTORY - 1) begin : g_tag
      always_ff @(posedge history_clk[k]) begin
        history_tag[k] <= upcoming_tag[k];
      end
    end
  end

  always_ff @(posedge history_clk[0]) begin
    history_resolve[0] <= e4_resolve;
  end

  always_ff @(posedge history_clk[1]) begin
    history_resolve[1] <= history_resolve[0];
  end

  // E6 TRANSPORT COPY
  // The banks take entry 1 from a copy of their own. With one register for both, the placer
  // pulled entry 1 toward the bank pins across the macro band, and the E5 result ended on a
  // long wire (release-2, 1.02 ns short at the slow corner). The copy's reset keeps synthesis
  // from merging it back into entry 1; the banks ignore it while transport_valid is low.
  logic [47:0] transport_word;
  logic transport_clk;

  // Its own gate, so that the gated clock stays near the bank pins with the copy.
  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (history_valid[0]),
    .test_enable (test_enable),
    .gclk        (transport_clk)
  );

  always_ff @(posedge transport_clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_word <= '0;
    end else begin
      transport_word <= history_data[0];
    end
  end

  // HAZARD PROBE
  logic [6:0] probe_match;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      probe_match[k] = stage_valid[k] && stage_tag[k] == probe_tag;
    end
    probe_match[3] = e3_valid && e3_tag == probe_tag;
    probe_match[4] = e4_valid && e4_tag == probe_tag;
    probe_match[5] = history_valid[0] && history_tag[0] == probe_tag;
    probe_match[6] = history_valid[1] && history_tag[1] == probe_tag;
  end

  assign busy = |stage_valid || e3_valid || e4_valid || |history_valid[1:0];
  assign probe_near = |probe_match[1:0];
  assign probe_far = |probe_match[6:2];

  // TRANSPORT
  assign transport_valid = history_valid[1];
  assign transport_level = history_tag[1][10];
  assign transport_resolve = history_resolve[1];
  assign transport_row = history_tag[1][9:5];
  assign transport_x = history_tag[1][4:0];
  assign transport_data = transport_word;

endmodule
