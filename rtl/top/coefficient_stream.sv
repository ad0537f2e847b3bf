// Coefficient interpolation and output stream
module coefficient_stream #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_weight,
  input  logic               in_high,
  input  logic               in_last,
  input  logic               in_parity,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               beat_departed,
  output logic               stream_done,
  output logic               coef_valid,
  input  logic               coef_ready,
  output logic [127:0]       coef_data,
  output logic               coef_last
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  logic               stream_rst_n;

  logic [1:0][13:0]   weights;
  logic signed [15:0] low_i;
  logic signed [15:0] low_q;

  logic               step_valid;
  logic               step_last;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [13:0]        weight;
  logic signed [15:0] step_base_i;
  logic signed [15:0] step_base_q;

  logic               partial_valid;
  logic               partial_last;
  logic signed [23:0] partial_high_i;
  logic signed [23:0] partial_high_q;
  logic signed [23:0] partial_low_i;
  logic signed [23:0] partial_low_q;
  logic signed [15:0] partial_base_i;
  logic signed [15:0] partial_base_q;

  logic               scaled_valid;
  logic               scaled_last;
  logic signed [31:0] scaled_i;
  logic signed [31:0] scaled_q;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;

  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic               coefficient_valid;
  logic               coefficient_last;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;

  logic [1:0]         lane;
  logic               push;
  logic               pop;

  logic [FIFO_DEPTH-1:0][128:0] entries;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS:0]        fill;
  logic [128:0]                 skid_beat;
  logic                         skid_valid;
  logic                         output_valid;
  logic                         output_load;
  logic                         output_clock;
  logic                         departed;
  logic                         last_departed;

  // Register the reset beside the stream
  always_ff @(posedge clk) begin
    stream_rst_n <= rst_n;
  end

  // Keep the weights of the PRB in flight and of the next one
  always_ff @(posedge clk) begin
    if (in_valid && in_weight) begin
      weights[in_parity] <= in_i[13:0];
    end
  end

  // Hold the lower calibration point until its pair arrives
  always_ff @(posedge clk) begin
    if (in_valid && !in_weight && !in_high) begin
      low_i <= in_i;
      low_q <= in_q;
    end
  end

  // Take the step to the upper point
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid && !in_weight && in_high;
    end
  end

  always_ff @(posedge clk) begin
    step_last    <= in_last;
    difference_i <= 17'(in_i) - 17'(low_i);
    difference_q <= 17'(in_q) - 17'(low_q);
    weight       <= weights[in_parity];
    step_base_i  <= low_i;
    step_base_q  <= low_q;
  end

  // Scale the step by the upper and the lower seven bits of the weight
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      partial_valid <= 1'b0;
      scaled_valid  <= 1'b0;
    end else begin
      partial_valid <= step_valid;
      scaled_valid  <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_last   <= step_last;
    partial_high_i <= difference_i * signed'({1'b0, weight[13:7]});
    partial_high_q <= difference_q * signed'({1'b0, weight[13:7]});
    partial_low_i  <= difference_i * signed'({1'b0, weight[6:0]});
    partial_low_q  <= difference_q * signed'({1'b0, weight[6:0]});
    partial_base_i <= step_base_i;
    partial_base_q <= step_base_q;
  end

  // Join the two halves of the scaled step
  always_ff @(posedge clk) begin
    scaled_last <= partial_last;
    scaled_i    <= (32'(partial_high_i) <<< 7) + 32'(partial_low_i);
    scaled_q    <= (32'(partial_high_q) <<< 7) + 32'(partial_low_q);
    base_i      <= partial_base_i;
    base_q      <= partial_base_q;
  end

  // Add the scaled step and saturate
  assign sum_i = 18'(base_i) + 18'(scaled_i >>> 14);
  assign sum_q = 18'(base_q) + 18'(scaled_q >>> 14);

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    coefficient_last <= scaled_last;
    if (sum_i > 18'sd32767) begin
      coefficient_i <= 16'sd32767;
    end else if (sum_i < -18'sd32768) begin
      coefficient_i <= -16'sd32768;
    end else begin
      coefficient_i <= sum_i[15:0];
    end
    if (sum_q > 18'sd32767) begin
      coefficient_q <= 16'sd32767;
    end else if (sum_q < -18'sd32768) begin
      coefficient_q <= -16'sd32768;
    end else begin
      coefficient_q <= sum_q[15:0];
    end
  end

  // Write each chain straight into its lane of the queue entry. The credits
  // of the issuer keep an entry free until its last lane is written.
  assign push = coefficient_valid && lane == 2'd3;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      lane <= 2'd0;
    end else if (coefficient_valid) begin
      lane <= lane + 2'd1;
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic last_stored;

    for (genvar position = 0; position < 4; position++) begin : g_lane
      logic        lane_clock;
      logic [31:0] stored;

      clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (coefficient_valid && lane == 2'(position)
                      && write_pointer == POINTER_BITS'(entry)),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        stored <= {coefficient_q, coefficient_i};
      end

      assign entries[entry][32*position +: 32] = stored;
    end

    always_ff @(posedge g_lane[3].lane_clock) begin
      last_stored <= coefficient_last;
    end

    assign entries[entry][128] = last_stored;
  end

  // Move a beat on whenever the skid register is free. The queue never sees
  // coef_ready, which only the output stage beside the pins takes.
  assign pop = fill != '0 && !skid_valid;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // Output stage: the output register and a skid register behind it. A beat
  // that leaves the queue while the output is held waits in the skid register.
  assign output_load = !output_valid || coef_ready;

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_beat <= entries[read_pointer];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (skid_valid || pop) || !stream_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_valid) begin
      coef_data <= skid_beat[127:0];
    end else begin
      coef_data <= entries[read_pointer][127:0];
    end
  end

  always_ff @(posedge output_clock) begin
    if (!stream_rst_n) begin
      coef_last <= 1'b0;
    end else if (skid_valid) begin
      coef_last <= skid_beat[128];
    end else begin
      coef_last <= entries[read_pointer][128];
    end
  end

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      output_valid  <= 1'b0;
      skid_valid    <= 1'b0;
      departed      <= 1'b0;
      beat_departed <= 1'b0;
      stream_done   <= 1'b0;
    end else begin
      departed      <= output_valid && coef_ready;
      beat_departed <= departed;
      stream_done   <= departed && last_departed;
      if (output_load) begin
        output_valid <= skid_valid || pop;
        skid_valid   <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Note whether the beat that left was the stream's last. The departure is
  // registered beside the pins and again on its way to the issuer and the
  // sequencer, which sit far from them.
  always_ff @(posedge clk) begin
    last_departed <= coef_last;
  end

  // The output register clears only at the second edge of a core reset, so
  // the reset itself takes the beat off the port at once
  assign coef_valid = output_valid && port_rst_n;

endmodule
