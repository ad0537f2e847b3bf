// Pipelined complex ratio
module ratio_unit #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic signed [33:0]          in_num_i,
  input  logic signed [33:0]          in_num_q,
  input  logic [31:0]                 in_den,
  output logic                        out_valid,
  output logic [TAG_WIDTH-1:0]        out_tag,
  output logic signed [15:0]          out_i,
  output logic signed [15:0]          out_q
);

  // The first stage normalizes the denominator straight from the inputs, so
  // drive them from registers. The reciprocal floor(2^31 / E) has 17 bits,
  // found by restoring division from a remainder of 2^14. The first two
  // digits need no subtraction: bit 16 is set only for E = 2^15, and bit 15
  // otherwise, leaving 2^16 - E. The normalizing stage takes them, and the
  // other fifteen take three per stage. The numerator takes the normalizing
  // shift at the first division stage, not the product at the end, so the
  // final shift is fixed. A numerator that would overflow there is clamped
  // to the 34-bit limit of its sign, which still saturates the result, and a
  // zero denominator clears the numerator.
  localparam int QUOTIENT_BITS  = 17;
  localparam int LEADING_BITS   = 2;
  localparam int BITS_PER_STAGE = 3;
  localparam int DIVIDE_STAGES  = (QUOTIENT_BITS - LEADING_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;

  // Normalize the denominator
  logic [4:0]  leading_zeros;
  logic [31:0] normalized_den;
  logic        divisor_power;

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (in_den[bit_index]) begin
        leading_zeros = 5'(31 - bit_index);
      end
    end
  end

  assign normalized_den = in_den << leading_zeros;
  assign divisor_power  = (normalized_den[31:16] == 16'h8000);

  logic                        normal_valid;
  logic [TAG_WIDTH-1:0]        normal_tag;
  logic signed [33:0]          normal_num_i;
  logic signed [33:0]          normal_num_q;
  logic [4:0]                  normal_shift;
  logic [15:0]                 normal_divisor;
  logic [15:0]                 normal_remainder;
  logic [LEADING_BITS-1:0]     normal_quotient;
  logic                        normal_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_tag       <= in_tag;
    normal_num_i     <= in_num_i;
    normal_num_q     <= in_num_q;
    normal_shift     <= leading_zeros;
    normal_divisor   <= normalized_den[31:16];
    normal_remainder <= divisor_power ? 16'd0 : 16'(17'h10000 - {1'b0, normalized_den[31:16]});
    normal_quotient  <= {divisor_power, !divisor_power};
    normal_zero      <= (in_den == 32'd0);
  end

  // Scale the numerators by the same shift
  function automatic logic signed [33:0] scale(logic signed [33:0] value, logic [4:0] amount, logic zero);
    logic [32:0] lost_mask;
    logic        overflow;
    lost_mask = ~({33{1'b1}} >> amount);
    overflow  = |((value[32:0] ^ {33{value[33]}}) & lost_mask);
    if (zero) begin
      return 34'sd0;
    end else if (overflow) begin
      return value[33] ? {1'b1, 33'd0} : {1'b0, {33{1'b1}}};
    end else begin
      return value <<< amount;
    end
  endfunction

  logic signed [33:0] scaled_num_i;
  logic signed [33:0] scaled_num_q;

  assign scaled_num_i = scale(normal_num_i, normal_shift, normal_zero);
  assign scaled_num_q = scale(normal_num_q, normal_shift, normal_zero);

  // Divide 2^31 by the divisor
  for (genvar stage_index = 0; stage_index < DIVIDE_STAGES; stage_index++) begin : divide
    localparam int BITS_BEFORE = LEADING_BITS + stage_index * BITS_PER_STAGE;
    localparam int BITS_AFTER  = (BITS_BEFORE + BITS_PER_STAGE > QUOTIENT_BITS) ? QUOTIENT_BITS : BITS_BEFORE + BITS_PER_STAGE;
    localparam int STEPS       = BITS_AFTER - BITS_BEFORE;

    logic                  valid;
    logic [TAG_WIDTH-1:0]  tag;
    logic signed [33:0]    num_i;
    logic signed [33:0]    num_q;
    logic [BITS_AFTER-1:0] quotient;

    logic                  valid_in;
    logic [TAG_WIDTH-1:0]  tag_in;
    logic signed [33:0]    num_i_in;
    logic signed [33:0]    num_q_in;
    logic [15:0]           remainder_in;
    logic [15:0]           divisor_in;
    logic [16:0]           doubled [STEPS];
    logic [15:0]           partial [STEPS+1];
    logic [STEPS-1:0]      digits;

    if (stage_index == 0) begin : first
      assign valid_in     = normal_valid;
      assign tag_in       = normal_tag;
      assign num_i_in     = scaled_num_i;
      assign num_q_in     = scaled_num_q;
      assign remainder_in = normal_remainder;
      assign divisor_in   = normal_divisor;
    end else begin : later
      assign valid_in     = divide[stage_index-1].valid;
      assign tag_in       = divide[stage_index-1].tag;
      assign num_i_in     = divide[stage_index-1].num_i;
      assign num_q_in     = divide[stage_index-1].num_q;
      assign remainder_in = divide[stage_index-1].carry.remainder;
      assign divisor_in   = divide[stage_index-1].carry.divisor;
    end

    // Subtract where the doubled remainder reaches the divisor
    always_comb begin
      partial[0] = remainder_in;
      for (int step = 0; step < STEPS; step++) begin
        doubled[step]        = {partial[step], 1'b0};
        digits[STEPS-1-step] = (doubled[step] >= {1'b0, divisor_in});
        if (digits[STEPS-1-step]) begin
          partial[step+1] = 16'(doubled[step] - {1'b0, divisor_in});
        end else begin
          partial[step+1] = doubled[step][15:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      tag   <= tag_in;
      num_i <= num_i_in;
      num_q <= num_q_in;
    end

    if (stage_index == 0) begin : first_digits
      always_ff @(posedge clk) begin
        quotient <= {normal_quotient, digits};
      end
    end else begin : later_digits
      always_ff @(posedge clk) begin
        quotient <= {divide[stage_index-1].quotient, digits};
      end
    end

    // Carry the remainder to the next stage
    if (stage_index < DIVIDE_STAGES - 1) begin : carry
      logic [15:0] remainder;
      logic [15:0] divisor;

      always_ff @(posedge clk) begin
        remainder <= partial[STEPS];
        divisor   <= divisor_in;
      end
    end
  end

  // Multiply by the reciprocal and drop 33 bits
  localparam int LAST = DIVIDE_STAGES - 1;

  logic                        product_valid;
  logic [TAG_WIDTH-1:0]        product_tag;
  logic signed [50:0]          full_product_i;
  logic signed [50:0]          full_product_q;
  logic signed [17:0]          product_i;
  logic signed [17:0]          product_q;
  logic signed [17:0]          reciprocal;

  assign reciprocal     = $signed({1'b0, divide[LAST].quotient});
  assign full_product_i = divide[LAST].num_i * reciprocal;
  assign full_product_q = divide[LAST].num_q * reciprocal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= divide[LAST].valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= divide[LAST].tag;
    product_i   <= full_product_i[50:33];
    product_q   <= full_product_q[50:33];
  end

  // Saturate
  function automatic logic signed [15:0] limit(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= product_tag;
    out_i   <= limit(product_i);
    out_q   <= limit(product_q);
  end

endmodule
