// Flop chain that brings one asynchronous bit into the clk domain.
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;  // bit 0 samples the asynchronous input

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
