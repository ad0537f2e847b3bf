// Shift clock delay step
module delay_line (
  input  logic clk_in,
  output logic clk_out
);

  // Forty cells give a step of about 2.38 ns at TT, 1.72 ns at FF and
  // 3.57 ns at SS, scaled from the routed top's rising edge at 42 cells,
  // which read 3.75 ns at SS by flat timing and 3.88 ns in the timed
  // simulation with the slow corner's maximum delays, past the 3.75 ns
  // ceiling.
  localparam int STAGES = 40;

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
