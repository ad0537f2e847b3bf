// Sample ingress pipeline
module ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [511:0]     in_data,
  output logic             in_ready,
  input  logic             window,
  output logic             beat_valid,
  output logic             beat_first,
  output logic [7:0]       beat_index,
  input  logic             beat_accept,
  input  logic [63:0]      context_tx,
  input  logic [63:0]      context_sign,
  input  logic [7:0]       smp_ready,
  output logic [7:0]       smp_valid,
  output logic [7:0]       smp_first,
  output logic [7:0][5:0]  smp_chain,
  output logic [7:0]       smp_half,
  output logic [7:0][63:0] smp_data,
  output logic [7:0][63:0] ctx_tx_mask,
  output logic [7:0][63:0] ctx_sign_mask
);

  logic             north_rst_n;
  logic [511:0]     port_data;
  logic [7:0]       beat_count;
  logic [7:0]       partition_ready;
  logic             ready_register;

  logic [3:0]       column_valid;
  logic [3:0]       column_first;
  logic [3:0][5:0]  column_chain;
  logic [3:0]       column_half;

  logic [3:0]       spine_valid;
  logic [3:0]       spine_first;
  logic [3:0][5:0]  spine_chain;
  logic [3:0]       spine_half;

  // Register the reset beside the north port
  always_ff @(posedge clk) begin
    north_rst_n <= rst_n;
  end

  // Take the beat at the north port, dropping it outside a measurement
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid && in_ready && window;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= in_first;
    port_data  <= in_data;
  end

  // Count beats from each first beat, saturating past the symbol
  assign beat_index = beat_first ? 8'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      beat_count <= 8'd128;
    end else if (beat_valid && !beat_index[7]) begin
      beat_count <= beat_index + 8'd1;
    end
  end

  // Signal ready only while every partition has room
  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      partition_ready <= '0;
      ready_register  <= 1'b0;
    end else begin
      partition_ready <= smp_ready;
      ready_register  <= &partition_ready;
    end
  end

  // The register clears only at the second edge of a core reset, so the
  // reset itself closes the port at once
  assign in_ready = ready_register && port_rst_n;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         column_rst_n;
    logic         column_clock;
    logic         spine_clock;
    logic         context_clock;
    logic [127:0] column_data;
    logic [127:0] spine_data;
    logic [127:0] spine_context;

    // Register the reset for the column's slice
    always_ff @(posedge clk) begin
      column_rst_n <= rst_n;
    end

    // Column register beside the column
    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        column_valid[column] <= 1'b0;
      end else begin
        column_valid[column] <= beat_accept;
      end
    end

    always_ff @(posedge clk) begin
      column_first[column] <= beat_first;
      column_chain[column] <= beat_index[6:1];
      column_half[column]  <= beat_index[0];
    end

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (beat_accept),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_data <= {port_data[32*(column+12) +: 32], port_data[32*(column+8) +: 32],
                      port_data[32*(column+4) +: 32], port_data[32*column +: 32]};
    end

    // Spine register beside the partition pins
    always_ff @(posedge clk) begin
      if (!column_rst_n) begin
        spine_valid[column] <= 1'b0;
      end else begin
        spine_valid[column] <= column_valid[column];
      end
    end

    always_ff @(posedge clk) begin
      spine_first[column] <= column_first[column];
      spine_chain[column] <= column_chain[column];
      spine_half[column]  <= column_half[column];
    end

    clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (column_valid[column]),
      .test_enable (scan_en),
      .gated_clk   (spine_clock)
    );

    always_ff @(posedge spine_clock) begin
      spine_data <= column_data;
    end

    // Take the symbol's context with its first beat
    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (column_valid[column] && column_first[column]),
      .test_enable (scan_en),
      .gated_clk   (context_clock)
    );

    always_ff @(posedge context_clock) begin
      spine_context <= {context_sign, context_tx};
    end

    // Feed the column's top and bottom partitions
    assign smp_valid[column]       = spine_valid[column];
    assign smp_first[column]       = spine_first[column];
    assign smp_chain[column]       = spine_chain[column];
    assign smp_half[column]        = spine_half[column];
    assign smp_data[column]        = {spine_data[95:64], spine_data[31:0]};
    assign ctx_tx_mask[column]     = spine_context[63:0];
    assign ctx_sign_mask[column]   = spine_context[127:64];

    assign smp_valid[column+4]     = spine_valid[column];
    assign smp_first[column+4]     = spine_first[column];
    assign smp_chain[column+4]     = spine_chain[column];
    assign smp_half[column+4]      = spine_half[column];
    assign smp_data[column+4]      = {spine_data[127:96], spine_data[63:32]};
    assign ctx_tx_mask[column+4]   = spine_context[63:0];
    assign ctx_sign_mask[column+4] = spine_context[127:64];
  end

endmodule
