// Column clock mux
module column_clock #(
  parameter int GROUP = 0
) (
  input  logic tap,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic shift;
  logic functional_clock;
  logic shift_clock;

  assign shift = test_mode & scan_en;

  // Pass the tap outside shift
  clock_gate u_functional_gate (
    .clk         (tap),
    .enable      (~shift),
    .test_enable (1'b0),
    .gated_clk   (functional_clock)
  );

  if (GROUP == 0 || GROUP == 1) begin : g_true_phase
    logic gated_tap;

    // Gate the tap in shift
    clock_gate u_shift_gate (
      .clk         (tap),
      .enable      (shift),
      .test_enable (1'b0),
      .gated_clk   (gated_tap)
    );

    if (GROUP == 1) begin : g_delayed
      delay_line u_delay (
        .clk_in  (gated_tap),
        .clk_out (shift_clock)
      );
    end else begin : g_direct
      assign shift_clock = gated_tap;
    end
  end else begin : g_inverted_phase
    logic inverted_tap;
    logic gated_inverted;
    logic masked_inverted;

    assign inverted_tap = ~tap;

    // Gate the inverted tap in shift
    clock_gate u_shift_gate (
      .clk         (inverted_tap),
      .enable      (shift),
      .test_enable (1'b0),
      .gated_clk   (gated_inverted)
    );

    // The gate's latch is closed while the tap is low, so it would hold the
    // inverted clock high after shift ends. The AND drops it at once instead.
    assign masked_inverted = gated_inverted & shift;

    if (GROUP == 3) begin : g_delayed
      delay_line u_delay (
        .clk_in  (masked_inverted),
        .clk_out (shift_clock)
      );
    end else begin : g_direct
      assign shift_clock = masked_inverted;
    end
  end

  assign clk_out = functional_clock | shift_clock;

endmodule
