// Test clock, reset and BIST control
module test_control (
  input  logic       core_clock,
  input  logic       pclk,
  input  logic       tck,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       trst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       ingress_port_rst_n,
  output logic       coefficient_port_rst_n,
  output logic       apb_clock,
  output logic       apb_rst_n,
  output logic [3:0] partition_rst_n,
  input  logic       mbist_start,
  output logic [3:0] bist_start,
  input  logic [7:0] bist_done,
  input  logic [7:0] bist_fail,
  output logic [7:0] mbist_done,
  output logic [7:0] mbist_fail
);

  logic       control_rst_n;
  logic       ingress_synchronized;
  logic       coefficient_synchronized;
  logic       tck_rst_n;
  logic       start_synchronized;
  logic [7:0] done_seen;
  logic [7:0] fail_seen;

  // Replace pclk by the core clock in test mode
  clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (core_clock),
    .select  (test_mode),
    .clk_out (apb_clock)
  );

  // Release each reset in its own domain
  reset_sync u_core_reset (
    .clk       (core_clock),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clock),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  reset_sync u_tck_reset (
    .clk       (tck),
    .arst_n    (trst_n),
    .test_mode (test_mode),
    .rst_n     (tck_rst_n)
  );

  // Close the ingress and the coefficient port with the reset itself. Each
  // has a synchronizer of its own beside its pins, since one flop cannot
  // reach the north and the east edge within an output's budget. Test mode
  // holds both gates open, so that the pin's reset reaches no output without
  // a register, and these two synchronizers need no bypass.
  reset_sync u_ingress_reset (
    .clk       (core_clock),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (ingress_synchronized)
  );

  reset_sync u_coefficient_reset (
    .clk       (core_clock),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (coefficient_synchronized)
  );

  assign ingress_port_rst_n     = ingress_synchronized || test_mode;
  assign coefficient_port_rst_n = coefficient_synchronized || test_mode;

  // Every unit of the core registers the synchronized reset beside itself,
  // so no reset net crosses the die. These copies serve this block and the
  // partition pairs of each column.
  always_ff @(posedge core_clock) begin
    control_rst_n   <= core_rst_n;
    partition_rst_n <= {4{core_rst_n}};
  end

  // Bring the BIST start level to the core clock
  sync_bit u_start_sync (
    .clk   (core_clock),
    .rst_n (control_rst_n),
    .d     (mbist_start),
    .q     (start_synchronized)
  );

  always_ff @(posedge core_clock) begin
    if (!control_rst_n) begin
      bist_start <= '0;
      done_seen  <= '0;
      fail_seen  <= '0;
    end else begin
      bist_start <= {4{start_synchronized}};
      done_seen  <= bist_done;
      fail_seen  <= bist_fail;
    end
  end

  // Return done and fail to the TAP clock
  for (genvar partition = 0; partition < 8; partition++) begin : g_result_sync
    sync_bit u_done_sync (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     (done_seen[partition]),
      .q     (mbist_done[partition])
    );

    sync_bit u_fail_sync (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     (fail_seen[partition]),
      .q     (mbist_fail[partition])
    );
  end

endmodule
