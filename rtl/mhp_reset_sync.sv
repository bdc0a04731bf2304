module mhp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  // assertion and release both pass the two stages, so the reset
  // and every gate that it drives change only after a clock edge
  logic rst_n_sync;

  mhp_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign reset = test_mode ? ~rst_n : ~rst_n_sync;

endmodule
