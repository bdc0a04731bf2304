module mhp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  // open during reset so that the gated registers take their reset
  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (test_mode),
    .GCLK(gated_clk)
  );

endmodule
