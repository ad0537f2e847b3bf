// Gated configuration register
module config_register #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clock;

  // Keep the clock running in reset so that the reset value loads
  clock_gate u_gate (
    .clk         (clk),
    .enable      (write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= data;
    end
  end

endmodule
