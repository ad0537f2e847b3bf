// Bank update queue
module bank_queue #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   empty,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // Store entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entries[index] = entry;
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  assign empty     = count == '0;
  assign head_data = entries[read_pointer];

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
                   push && !pop |-> count < ($clog2(DEPTH) + 1)'(DEPTH))
    else $error("bank_queue: push to a full queue");
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
                   pop |-> !empty)
    else $error("bank_queue: pop from an empty queue");
`endif

endmodule
