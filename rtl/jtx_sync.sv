// Two-flop synchronizer for a signal from another clock domain.
module jtx_sync #(
  parameter int WIDTH = 1,
  parameter bit FIRST_FALLING = 1'b0      // first stage on the falling edge of clk
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // The first stage has no reset, so nothing but the foreign signal reaches its input.
  if (FIRST_FALLING) begin : g_falling
    always_ff @(negedge clk) begin
      stage1 <= d;
    end
  end else begin : g_rising
    always_ff @(posedge clk) begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
