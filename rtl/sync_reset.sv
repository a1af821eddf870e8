// Reset synchronizer with asynchronous assertion and release on the second clk edge.
module sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_release;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_release <= 2'b00;
    end else begin
      sync_release <= {sync_release[0], 1'b1};
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_release[1];

endmodule
