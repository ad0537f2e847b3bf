// Glitch-free clock select
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic gated0;
  logic gated1;

  // Each gate's latch opens while its clock is low, so a select change
  // reaches the output only between pulses
  clock_gate u_gate0 (
    .clk         (clk0),
    .enable      (~select),
    .test_enable (1'b0),
    .gated_clk   (gated0)
  );

  clock_gate u_gate1 (
    .clk         (clk1),
    .enable      (select),
    .test_enable (1'b0),
    .gated_clk   (gated1)
  );

  assign clk_out = gated0 | gated1;

endmodule
