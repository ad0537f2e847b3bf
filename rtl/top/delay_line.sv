// Shift clock delay step
module delay_line (
  input  logic clk_in,
  output logic clk_out
);

  // A delay cell's falling edge is about a quarter slower than its rising
  // edge at SS, so a chain of them delays the shift clock's falling edge
  // into the quiet period after a shift. An inverter after every cell makes
  // each edge cross half the cells rising and half falling, which gives both
  // edges the same delay. The pair count must stay even to keep the polarity.
  localparam int PAIRS = 30;

  logic [PAIRS:0] chain;

  assign chain[0] = clk_in;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic delayed;

    HB4xp67_ASAP7_75t_R u_cell (
      .A (chain[pair]),
      .Y (delayed)
    );

    INVx1_ASAP7_75t_R u_inverter (
      .A (delayed),
      .Y (chain[pair+1])
    );
  end

  assign clk_out = chain[PAIRS];

endmodule
