// Lane to bank crossbar
module lane_crossbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][2:0] lane_bank,
  input  logic [LANES-1:0]      lane_negative,
  input  logic [63:0]           samples,
  input  logic [6:0]            address,
  input  logic [3:0]            stamp_in,
  input  logic                  waited_in,
  output logic [7:0]            bank_valid,
  output logic [7:0][6:0]       bank_address,
  output logic [7:0][33:0]      bank_value,
  output logic [7:0][3:0]       stamp,
  output logic [7:0]            waited
);

  logic [1:0][33:0] positive;
  logic [1:0][33:0] negative;

  // Extend both samples to 17 bits and negate them
  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic signed [16:0] in_phase;
    logic signed [16:0] quadrature;

    assign in_phase         = 17'(signed'(samples[32*sample+:16]));
    assign quadrature       = 17'(signed'(samples[32*sample+16+:16]));
    assign positive[sample] = {quadrature, in_phase};
    assign negative[sample] = {-quadrature, -in_phase};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [LANES-1:0] select;
    logic             selected;
    logic             negate;
    logic             bank_clock;
    logic             registered_valid;
    logic [6:0]       registered_address;
    logic [33:0]      registered_value;
    logic [3:0]       registered_stamp;
    logic             registered_waited;

    // Find the lane that names this bank. Lanes are packed in bank order,
    // so only lanes up to the bank's own index can carry it.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane <= bank) begin : g_reachable
        assign select[lane] = lane_valid[lane] && lane_bank[lane] == 3'(bank);
      end else begin : g_unreachable
        assign select[lane] = 1'b0;
      end
    end

    assign selected = |select;
    assign negate   = |(select & lane_negative);

    // Register the bank's update with the sample that the bank takes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        registered_valid <= 1'b0;
      end else begin
        registered_valid <= selected;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      registered_address <= address;
      registered_value   <= negate ? negative[bank / 4] : positive[bank / 4];
      registered_stamp   <= stamp_in;
      registered_waited  <= waited_in;
    end

    assign bank_valid[bank]   = registered_valid;
    assign bank_address[bank] = registered_address;
    assign bank_value[bank]   = registered_value;
    assign stamp[bank]        = registered_stamp;
    assign waited[bank]       = registered_waited;
  end

endmodule
