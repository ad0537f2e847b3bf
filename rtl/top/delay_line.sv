// Shift clock delay step
module delay_line (
  input  logic clk_in,
  output logic clk_out
);

  // Forty-two cells give a step of about 2.34 ns at TT, 1.70 ns at FF and
  // 3.50 ns at SS, from the routed top's rising edge, which clocks the
  // registers. At 44 the timed simulation with the slow corner's maximum
  // delays put the step at 3.76 ns, past the 3.75 ns ceiling, and group 1's
  // last shift edge into the quiet period.
  localparam int STAGES = 42;

  logic [STAGES:0] chain;

  assign chain[0] = clk_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    HB4xp67_ASAP7_75t_R u_cell (
      .A (chain[stage]),
      .Y (chain[stage+1])
    );
  end

  assign clk_out = chain[STAGES];

endmodule
