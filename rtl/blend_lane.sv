// One blender lane: destination select, blend products, result and forwarding history.
module blend_lane #(
  parameter HISTORY = 5
) (
  input clk,
  input rst_n,
  input pipe_clear,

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

  function automatic [7:0] div255(input [17:0] p);
    logic [17:0] t;
    logic [9:0] q;
    t = p + 18'd128;
    q = 10'((t + (t >> 8)) >> 8);
    div255 = (q[9:8] != 2'd0) ? 8'd255 : q[7:0];
  endfunction

  // ADDRESS STAGES E0 TO E2
  logic [2:0] stage_valid;
  logic [2:0] stage_resolve;
  logic [2:0][1:0] stage_mode;
  logic [2:0][10:0] stage_tag;
  logic [2:0][47:0] stage_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (pipe_clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_resolve <= {stage_resolve[1:0], issue_resolve};
    stage_mode <= {stage_mode[1:0], issue_mode};
    stage_tag <= {stage_tag[1:0], {issue_level, issue_row, issue_x}};
    stage_source <= {stage_source[1:0], issue_source};
  end

  // The bank select for E3 is decoded one stage early into its own one-hot
  // register. The level and bank bits of the tag then drive only the hazard
  // compares, and the 96 select loads sit on flops of their own.
  logic [7:0] e2_select;

  always_ff @(posedge clk) begin
    e2_select <= 8'd1 << {stage_tag[1][10], stage_tag[1][1:0]};
  end

  // RESULT HISTORY
  // Entry 0 is the E5 result register and entry 1 the E6 transport register. Both
  // belong to this lane alone, unlike the write registers at the bank pins, so they
  // can forward. Entries 2 to 4 cover distances 5 to 7; at distance 8 the bank
  // already holds the write.
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0][10:0] history_tag;
  logic [HISTORY-1:0][47:0] history_data;
  logic [1:0] history_resolve;

  // E3 DESTINATION SELECT
  logic [47:0] destination_read;
  logic [47:0] group_read;
  logic [47:0] destination;
  logic [47:0] source;

  always_comb begin
    destination_read = 48'd0;
    group_read = 48'd0;
    for (int k = 0; k < 8; k++) begin
      destination_read = destination_read | ({48{e2_select[k]}} & bank_rdata[48*k +: 48]);
      group_read = group_read | ({48{e2_select[k ^ 4]}} & bank_rdata[48*k +: 48]);
    end
  end

  assign source = stage_resolve[2] ? group_read : stage_source[2];

  always_comb begin
    destination = destination_read;
    for (int k = HISTORY - 1; k >= 0; k--) begin
      if (history_valid[k] && history_tag[k] == stage_tag[2]) begin
        destination = history_data[k];
      end
    end
  end

  // E3 OPERANDS
  // The three products of multiply mode fold into two: Cs*(255-Ab) + Cs*Cb is
  // Cs*(255-Ab+Cb), and screen is Cs*(255-Cb) + 255*Cb. Every channel then takes
  // Cs*u + Cb*v, with the 9-bit u formed here.
  logic [3:0][8:0] colour_u;
  logic [7:0] colour_v;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      case (stage_mode[2])
        MODE_MULTIPLY: colour_u[ch] = {1'b0, ~destination[39:32]} + {1'b0, destination[8*ch +: 8]};
        MODE_SCREEN: colour_u[ch] = {1'b0, ~destination[8*ch +: 8]};
        default: colour_u[ch] = 9'd255;
      endcase
    end
    colour_v = (stage_mode[2] == MODE_SCREEN) ? 8'd255 : ~source[39:32];
  end

  logic e3_valid;
  logic e3_resolve;
  logic [10:0] e3_tag;
  logic [47:0] e3_source;
  logic [47:0] e3_destination;
  logic [3:0][8:0] e3_colour_u;
  logic [7:0] e3_colour_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else if (pipe_clear) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    e3_resolve <= stage_resolve[2];
    e3_tag <= stage_tag[2];
    e3_source <= source;
    e3_destination <= destination;
    e3_colour_u <= colour_u;
    e3_colour_v <= colour_v;
  end

  // E4 PRODUCTS
  logic e4_valid;
  logic e4_resolve;
  logic [10:0] e4_tag;
  logic [3:0][16:0] e4_colour_source;
  logic [3:0][15:0] e4_colour_backdrop;
  logic [1:0][15:0] e4_union_source;        // alpha and shape
  logic [1:0][15:0] e4_union_backdrop;
  logic [1:0][7:0] union_u;

  assign union_u[0] = ~e3_destination[39:32];
  assign union_u[1] = ~e3_destination[47:40];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
    end else if (pipe_clear) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_resolve <= e3_resolve;
    e4_tag <= e3_tag;
    for (int ch = 0; ch < 4; ch++) begin
      e4_colour_source[ch] <= e3_source[8*ch +: 8] * e3_colour_u[ch];
      e4_colour_backdrop[ch] <= e3_destination[8*ch +: 8] * e3_colour_v;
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
      result[8*ch +: 8] = div255({1'b0, e4_colour_source[ch]} + {2'd0, e4_colour_backdrop[ch]});
    end
    for (int ch = 0; ch < 2; ch++) begin
      result[32 + 8*ch +: 8] = div255({2'd0, e4_union_source[ch]} + {2'd0, e4_union_backdrop[ch]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (pipe_clear) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], e4_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_tag <= {history_tag[HISTORY-2:0], e4_tag};
    history_data <= {history_data[HISTORY-2:0], result};
    history_resolve <= {history_resolve[0], e4_resolve};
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
  assign transport_data = history_data[1];

endmodule
