// Clock mux that selects the scan clock in test mode.
module jtx_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_select;

  // Built from kit cells so that the flow finds a fixed AND-OR structure, timed with test_mode under case analysis.
  INVx2_ASAP7_75t_R select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R select_gate (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
