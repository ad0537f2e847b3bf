// Pair decoder
module pair_decoder #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [5:0]            chain,
  input  logic                  half,
  input  logic [63:0]           samples_in,
  input  logic [63:0]           tx_mask,
  input  logic [63:0]           sign_mask,
  input  logic [3:0]            stamp_in,
  input  logic                  waited_in,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0][2:0] lane_bank,
  output logic [LANES-1:0]      lane_negative,
  output logic [63:0]           samples,
  output logic [6:0]            address,
  output logic [3:0]            direction_valid,
  output logic [3:0]            stamp,
  output logic                  waited
);

  localparam logic [63:0] COLUMN_0 = {8{8'b0000_0001}};
  localparam logic [63:0] COLUMN_7 = {8{8'b1000_0000}};

  logic [3:0][63:0]       neighbour_tx_mask;
  logic [3:0][63:0]       neighbour_sign_mask;
  logic                   self_tx;
  logic [3:0]             neighbour_tx;
  logic [3:0]             neighbour_negative;
  logic [7:0]             update_valid;
  logic [7:0][3:0]        position;
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0][2:0]  next_bank;
  logic [LANES-1:0]       next_negative;
  logic                   payload_clock;

  // Shift the masks so that bit a holds the neighbour of chain a
  assign neighbour_tx_mask[0]   = tx_mask << 8;
  assign neighbour_tx_mask[1]   = (tx_mask >> 1) & ~COLUMN_7;
  assign neighbour_tx_mask[2]   = tx_mask >> 8;
  assign neighbour_tx_mask[3]   = (tx_mask << 1) & ~COLUMN_0;
  assign neighbour_sign_mask[0] = sign_mask << 8;
  assign neighbour_sign_mask[1] = sign_mask >> 1;
  assign neighbour_sign_mask[2] = sign_mask >> 8;
  assign neighbour_sign_mask[3] = sign_mask << 1;

  // Look up the receiver and its neighbours
  assign self_tx = tx_mask[chain];

  for (genvar direction = 0; direction < 4; direction++) begin : g_direction
    assign neighbour_tx[direction]       = neighbour_tx_mask[direction][chain];
    assign neighbour_negative[direction] = neighbour_sign_mask[direction][chain];
  end

  // Give one update per sample and direction, in bank order
  for (genvar bank = 0; bank < 8; bank++) begin : g_update
    assign update_valid[bank] = !self_tx && neighbour_tx[bank % 4];
  end

  // Count the updates below each bank
  assign position[0] = '0;

  for (genvar bank = 1; bank < 8; bank++) begin : g_position
    assign position[bank] = position[bank-1] + 4'(update_valid[bank-1]);
  end

  // Pack the updates into the lanes in bank order, so lane i takes a bank of i or above.
  // A lane names its bank and sign; the bank gives the sample, which the beat carries once.
  always_comb begin
    next_valid    = '0;
    next_bank     = '0;
    next_negative = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = lane; bank < 8; bank++) begin
        if (update_valid[bank] && position[bank] == 4'(lane)) begin
          next_valid[lane]    = 1'b1;
          next_bank[lane]     = 3'(bank);
          next_negative[lane] = neighbour_negative[bank % 4];
        end
      end
    end
  end

  // Register the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid      <= '0;
      direction_valid <= '0;
    end else if (load) begin
      lane_valid      <= next_valid;
      direction_valid <= update_valid[3:0];
    end else begin
      lane_valid      <= '0;
      direction_valid <= '0;
    end
  end

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    lane_bank     <= next_bank;
    lane_negative <= next_negative;
    samples       <= samples_in;
    address       <= {half, chain};
    stamp         <= stamp_in;
    waited        <= waited_in;
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset has acted, since a random start state
  // can break them before. The flag rises an edge after the reset, because
  // disable iff sees the values that follow the edge which applies it.
  // Hold them off in test mode too, and until the next reset after it, since
  // scan data at the inputs breaks the protocol and leaves its state behind.
  logic reset_applied;
  logic reset_seen;

  initial begin
    reset_applied = 1'b0;
    reset_seen    = 1'b0;
  end

  always @(posedge clk) begin
    if (test_mode) begin
      reset_applied <= 1'b0;
    end else if (!rst_n) begin
      reset_applied <= 1'b1;
    end
    reset_seen <= reset_applied;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
                   load |-> $countones(update_valid) <= LANES)
    else $error("pair_decoder: more updates than lanes");
`endif

endmodule
