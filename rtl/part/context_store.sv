// Pilot context slots
module context_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [63:0] ctx_tx_mask,
  input  logic [63:0] ctx_sign_mask,
  output logic        beat_parity,
  input  logic        read_parity,
  output logic [63:0] tx_mask,
  output logic [63:0] sign_mask
);

  logic        symbol_start;
  logic        parity;
  logic [63:0] slot_tx   [2];
  logic [63:0] slot_sign [2];

  assign symbol_start = smp_valid && smp_first;

  // Flip the parity with each symbol's first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (symbol_start) begin
      parity <= !parity;
    end
  end

  assign beat_parity = parity ^ symbol_start;

  // Capture the context at the pins into the slot of the new symbol
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clock;
    logic [63:0] tx;
    logic [63:0] sign;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (symbol_start && parity != slot[0]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      tx   <= ctx_tx_mask;
      sign <= ctx_sign_mask;
    end

    assign slot_tx[slot]   = tx;
    assign slot_sign[slot] = sign;
  end

  // Select the slot of the beat at the FIFO output
  assign tx_mask   = slot_tx[read_parity];
  assign sign_mask = slot_sign[read_parity];

endmodule
