// One register stage of the observation bus.
module jtx_obs_stage (
  input  logic         clk,
  input  logic [511:0] d,
  output logic [511:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
