// Sample FIFO
module sample_fifo #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 16,
  parameter int READY_FREE = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             head_waited,
  output logic             empty,
  output logic             ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    stored;
  logic                    head_free;
  logic                    head_load;
  logic                    bypass;
  logic                    store_write;
  logic                    store_read;
  logic                    head_clock;

  assign stored      = count != '0;
  assign head_free   = !head_valid || pop;
  assign head_load   = head_free && (stored || push);
  assign bypass      = push && head_free && !stored;
  assign store_write = push && !bypass;
  assign store_read  = head_free && stored;

  // Store entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && write_pointer == index),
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
      if (store_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + store_write - store_read;
    end
  end

  // Load the output register, straight from the input when nothing is stored
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= stored ? entries[read_pointer] : push_data;
  end

  // Track the head and whether it has waited
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_waited <= 1'b0;
    end else if (head_load) begin
      head_valid  <= 1'b1;
      head_waited <= stored;
    end else if (pop) begin
      head_valid  <= 1'b0;
      head_waited <= 1'b0;
    end else if (head_valid) begin
      head_waited <= 1'b1;
    end
  end

  assign empty = !stored && !head_valid;

  // Offer room only for the beats that can still be in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !hold && count <= (POINTER_BITS + 1)'(DEPTH - READY_FREE);
    end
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
                   store_write |-> count < (POINTER_BITS + 1)'(DEPTH))
    else $error("sample_fifo: write to a full FIFO");
`endif

endmodule
