// Shift clock delay step
module delay_line (
  input  logic clk_in,
  output logic clk_out
);

  // Forty-four cells give a step of 2.43 ns at TT, 1.77 ns at FF and 3.64 ns
  // at SS, 3% under the 3.75 ns ceiling. These scale the routed top's rising
  // edge, which clocks the registers. The falling edge is a fifth slower, so
  // the chain timed alone by its worse edge reads long.
  localparam int STAGES = 44;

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
