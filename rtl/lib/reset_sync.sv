// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  // Assert at once, release after two edges. These flops are not scanned.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that the tester controls reset directly. The mux
  // is built from kit cells because synthesis otherwise adds the consensus
  // term arst_n & stage2, through which the raw reset still reaches rst_n
  // while test_mode is low.
  INVx1_ASAP7_75t_R u_bypass_select (
    .Y (functional_mode),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .Y  (rst_n),
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional_mode),
    .B2 (stage2)
  );

endmodule
