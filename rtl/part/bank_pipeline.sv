// Bank read-modify-write pipeline
module bank_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic [6:0]  update_address,
  input  logic [33:0] update_value,
  input  logic [3:0]  update_stamp,
  input  logic        update_waited,
  output logic [2:0]  queue_count,
  input  logic        bist_hold,
  input  logic        bist_run,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_bit,
  input  logic        host_read,
  input  logic [6:0]  host_address,
  input  logic        solver_read,
  input  logic [6:0]  solver_address,
  input  logic        clear,
  input  logic [3:0]  cycle_stamp,
  output logic        ram_read_enable,
  output logic [6:0]  ram_read_address,
  input  logic [63:0] ram_read_data,
  output logic        ram_write_enable,
  output logic [6:0]  ram_write_address,
  output logic [63:0] ram_write_data,
  output logic [63:0] read_word,
  output logic        busy,
  output logic        saturated
);

  localparam int ENTRY_BITS = 4 + 34 + 7;

  logic                  queue_empty;
  logic [ENTRY_BITS-1:0] queue_head;
  logic [6:0]            queue_address;
  logic [33:0]           queue_value;
  logic [3:0]            queue_stamp;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  external_read;
  logic                  issue_allowed;
  logic                  issue_queued;
  logic                  issue_direct;
  logic                  issue;
  logic [127:0]          valid_bits;

  logic                  fetch_valid;
  logic                  fetch_read;
  logic                  fetch_word_valid;
  logic [6:0]            fetch_address;
  logic [33:0]           fetch_value;
  logic [3:0]            fetch_stamp;
  logic                  fetch_waited;
  logic                  hit_write;
  logic                  hit_written;
  logic [63:0]           word_next;

  logic                  add_valid;
  logic                  add_forward;
  logic [6:0]            add_address;
  logic [33:0]           add_value;
  logic [3:0]            add_stamp;
  logic                  add_waited;
  logic [63:0]           base;
  logic [1:0][31:0]      sum;
  logic [1:0]            overflow;

  logic                  write_valid;
  logic                  write_saturated;
  logic [6:0]            write_address;
  logic [63:0]           write_data;
  logic [3:0]            write_stamp;
  logic                  write_waited;

  logic                  written_valid;
  logic [6:0]            written_address;
  logic [63:0]           written_data;

  logic                  fetch_clock;
  logic                  word_clock;
  logic                  add_clock;
  logic                  write_clock;
  logic                  written_clock;

  // Queue updates that cannot issue at once
  bank_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data ({update_stamp, update_value, update_address}),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head_data (queue_head),
    .count     (queue_count)
  );

  assign queue_address = queue_head[6:0];
  assign queue_value   = queue_head[40:7];
  assign queue_stamp   = queue_head[44:41];

  // Give the read port to BIST, then readback or solver, then the queue
  assign external_read = host_read || solver_read;
  assign issue_allowed = !bist_hold && !external_read;
  assign issue_queued  = issue_allowed && !queue_empty;
  assign issue_direct  = issue_allowed && queue_empty && update_valid;
  assign issue         = issue_queued || issue_direct;
  assign queue_push    = update_valid && !issue_direct;
  assign queue_pop     = issue_queued;

  always_comb begin
    if (bist_run) begin
      ram_read_address = bist_address;
    end else if (host_read) begin
      ram_read_address = host_address;
    end else if (solver_read) begin
      ram_read_address = solver_address;
    end else if (!queue_empty) begin
      ram_read_address = queue_address;
    end else begin
      ram_read_address = update_address;
    end
  end

  assign ram_read_enable = bist_read || external_read || issue;

  // Issue the read and look up the word's valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_read  <= 1'b0;
    end else begin
      fetch_valid <= issue;
      fetch_read  <= ram_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word_valid <= bist_run || valid_bits[ram_read_address];
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_address <= ram_read_address;
    fetch_value   <= issue_queued ? queue_value : update_value;
    fetch_stamp   <= issue_queued ? queue_stamp : update_stamp;
    fetch_waited  <= issue_queued || update_waited;
  end

  // Take the word, or the writes at the next two edges that the read missed
  assign hit_write   = fetch_valid && write_valid && write_address == fetch_address;
  assign hit_written = fetch_valid && written_valid && written_address == fetch_address;

  always_comb begin
    if (hit_write) begin
      word_next = write_data;
    end else if (hit_written) begin
      word_next = written_data;
    end else begin
      word_next = ram_read_data & {64{fetch_word_valid}};
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_read),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    read_word <= word_next;
  end

  // Carry the update beside the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid   <= 1'b0;
      add_forward <= 1'b0;
    end else begin
      add_valid   <= fetch_valid;
      add_forward <= fetch_valid && add_valid && add_address == fetch_address;
    end
  end

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_address <= fetch_address;
    add_value   <= fetch_value;
    add_stamp   <= fetch_stamp;
    add_waited  <= fetch_waited;
  end

  // Add to the youngest copy of the word and saturate each component
  assign base = add_forward ? write_data : read_word;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [32:0] wide_sum;

    assign wide_sum = 33'(signed'(base[32*part+:32])) + 33'(signed'(add_value[17*part+:17]));
    assign overflow[part] = wide_sum[32] != wide_sum[31];
    assign sum[part]      = overflow[part] ? {wide_sum[32], {31{!wide_sum[32]}}} : wide_sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_saturated <= 1'b0;
    end else begin
      write_valid     <= add_valid;
      write_saturated <= add_valid && (|overflow);
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= add_address;
    write_data    <= sum;
    write_stamp   <= add_stamp;
    write_waited  <= add_waited;
  end

  // Write the sum, or the BIST pattern
  assign ram_write_enable  = bist_run ? bist_write : write_valid;
  assign ram_write_address = bist_run ? bist_address : write_address;
  assign ram_write_data    = bist_run ? {64{bist_bit}} : write_data;

  // Keep the word written last for the read that missed it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_address <= write_address;
    written_data    <= write_data;
  end

  // Set a word's valid bit with its first write
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_bits <= '0;
    end else if (write_valid) begin
      valid_bits[write_address] <= 1'b1;
    end
  end

  assign busy      = fetch_valid || add_valid || write_valid;
  assign saturated = write_valid && write_saturated;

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

  // An update that met no conflict is written 7 edges after the port took its beat
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
                   write_valid && !write_waited |-> 4'(cycle_stamp - write_stamp) == 4'd7)
    else $error("bank_pipeline: update without conflict reached the write port late");
`endif

endmodule
