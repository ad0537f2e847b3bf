// Pipelined complex multiplier
module complex_multiplier #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic                        in_conjugate,
  input  logic signed [15:0]          in_x_i,
  input  logic signed [15:0]          in_x_q,
  input  logic signed [15:0]          in_y_i,
  input  logic signed [15:0]          in_y_q,
  output logic [TAG_WIDTH-1:0]        out_tag,
  output logic signed [31:0]          out_i,
  output logic signed [31:0]          out_q
);

  // A plain product x y is scaled by 2^-14 and saturated to 16 bits. A
  // conjugate product conj(x) y is scaled by 2^-3 and kept at full width.
  // Three real products suffice, with the sums formed ahead of the operand
  // registers: k1 = y_i (x_i +- x_q), k2 = x_i (y_q - y_i), k3 = x_q (y_i + y_q),
  // then the real part is k1 -+ k3 and the imaginary part k1 + k2.

  // Operand registers
  logic [TAG_WIDTH-1:0] operand_tag;
  logic                 operand_conjugate;
  logic signed [15:0]   operand_x_i;
  logic signed [15:0]   operand_x_q;
  logic signed [15:0]   operand_y_i;
  logic signed [16:0]   operand_x_sum;
  logic signed [16:0]   operand_y_difference;
  logic signed [16:0]   operand_y_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_tag <= '0;
    end else begin
      operand_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    operand_conjugate    <= in_conjugate;
    operand_x_i          <= in_x_i;
    operand_x_q          <= in_x_q;
    operand_y_i          <= in_y_i;
    operand_x_sum        <= in_conjugate ? 17'(in_x_i) - 17'(in_x_q) : 17'(in_x_i) + 17'(in_x_q);
    operand_y_difference <= 17'(in_y_q) - 17'(in_y_i);
    operand_y_sum        <= 17'(in_y_i) + 17'(in_y_q);
  end

  // Form the three products
  logic [TAG_WIDTH-1:0] product_tag;
  logic                 product_conjugate;
  logic signed [32:0]   product_common;
  logic signed [32:0]   product_imag;
  logic signed [32:0]   product_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_tag <= '0;
    end else begin
      product_tag <= operand_tag;
    end
  end

  always_ff @(posedge clk) begin
    product_conjugate <= operand_conjugate;
    product_common    <= operand_y_i * operand_x_sum;
    product_imag      <= operand_x_i * operand_y_difference;
    product_real      <= operand_x_q * operand_y_sum;
  end

  // Add, scale and saturate
  function automatic logic signed [31:0] plain_scale(logic signed [33:0] sum);
    logic signed [19:0] shifted;
    shifted = 20'(sum >>> 14);
    if (shifted > 20'sd32767) begin
      return 32'sd32767;
    end else if (shifted < -20'sd32768) begin
      return -32'sd32768;
    end else begin
      return 32'(shifted);
    end
  endfunction

  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  assign real_sum = product_conjugate ? 34'(product_common) + 34'(product_real) : 34'(product_common) - 34'(product_real);
  assign imag_sum = 34'(product_common) + 34'(product_imag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else begin
      out_tag <= product_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (product_conjugate) begin
      out_i <= 32'(real_sum >>> 3);
      out_q <= 32'(imag_sum >>> 3);
    end else begin
      out_i <= plain_scale(real_sum);
      out_q <= plain_scale(imag_sum);
    end
  end

endmodule
