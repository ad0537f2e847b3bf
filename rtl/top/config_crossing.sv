// Configuration and status crossing
module config_crossing #(
  parameter int LIVE_BITS   = 33,
  parameter int STATUS_BITS = 98
) (
  input  logic                   apb_clock,
  input  logic                   apb_rst_n,
  input  logic                   core_clock,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   hold_launch,
  output logic                   bus_free,
  output logic                   launch,
  output logic                   complete,
  output logic [STATUS_BITS-1:0] status_hold,
  input  logic [LIVE_BITS-1:0]   live_bus,
  output logic [LIVE_BITS-1:0]   live_copy,
  output logic                   sample,
  output logic                   config_update,
  input  logic [STATUS_BITS-1:0] status_live
);

  logic       crossing_rst_n;
  logic       request;
  logic       acknowledge_synchronized;
  logic       request_synchronized;
  logic       acknowledge;
  logic [1:0] settle;
  logic       answer;
  logic       copy_clock;
  logic       status_clock;

  // Launch a transfer whenever the last one has fully returned to idle
  assign launch   = !request && !acknowledge_synchronized && !hold_launch;
  assign complete = request && acknowledge_synchronized;
  assign bus_free = !request;

  always_ff @(posedge apb_clock) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk   (apb_clock),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synchronized)
  );

  // Register the core reset beside the core side
  always_ff @(posedge core_clock) begin
    crossing_rst_n <= core_rst_n;
  end

  sync_bit u_request_sync (
    .clk   (core_clock),
    .rst_n (crossing_rst_n),
    .d     (request),
    .q     (request_synchronized)
  );

  // Sample the bus on a new request, then give its effects two cycles to
  // reach the status before acknowledging. The pclk side changes the bus
  // only while its request is low.
  assign sample = request_synchronized && !acknowledge && settle == 2'd0;
  assign answer = settle == 2'd2;

  always_ff @(posedge core_clock) begin
    if (!crossing_rst_n) begin
      settle        <= 2'd0;
      acknowledge   <= 1'b0;
      config_update <= 1'b0;
    end else begin
      config_update <= sample;
      if (sample || settle == 2'd1) begin
        settle <= settle + 2'd1;
      end else if (answer) begin
        settle <= 2'd0;
      end
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_synchronized) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the copy and the status on gated clocks
  clock_gate u_copy_gate (
    .clk         (core_clock),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    live_copy <= live_bus;
  end

  clock_gate u_status_gate (
    .clk         (core_clock),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_hold <= status_live;
  end

endmodule
