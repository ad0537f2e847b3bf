// Receive-to-transmit ratio of one result word
module coefficient_convert #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_direct,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [63:0]          in_word,
  input  logic [8:0]           direct_numerator,
  input  logic [8:0]           direct_denominator,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [15:0]   out_i,
  output logic signed [15:0]   out_q
);

  localparam int PRODUCTS = 6;

  logic               convert_rst_n;
  logic signed [15:0] transmit_i;
  logic signed [15:0] transmit_q;
  logic signed [15:0] receive_i;
  logic signed [15:0] receive_q;

  logic [PRODUCTS-1:0][15:0] factor;
  logic [PRODUCTS-1:0][15:0] transmit_factor;

  logic                      partial_valid;
  logic [TAG_WIDTH-1:0]      partial_tag;
  logic                      partial_direct;
  logic [PRODUCTS-1:0][23:0] partial_high;
  logic [PRODUCTS-1:0][23:0] partial_low;

  logic                      term_valid;
  logic [TAG_WIDTH-1:0]      term_tag;
  logic                      term_direct;
  logic [PRODUCTS-1:0][31:0] term;
  logic signed [31:0]        square_i;
  logic signed [31:0]        square_q;
  logic signed [31:0]        cross_ii;
  logic signed [31:0]        cross_qq;
  logic signed [31:0]        cross_qi;
  logic signed [31:0]        cross_iq;

  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [31:0]          magnitude;
  logic signed [33:0]   product_i;
  logic signed [33:0]   product_q;

  assign transmit_i = in_word[15:0];
  assign transmit_q = in_word[31:16];
  assign receive_i  = in_word[47:32];
  assign receive_q  = in_word[63:48];

  // Register the reset beside the converter
  always_ff @(posedge clk) begin
    convert_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!convert_rst_n) begin
      partial_valid <= 1'b0;
      term_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      term_valid    <= partial_valid;
      product_valid <= term_valid;
    end
  end

  // Products 0 to 5 are t_I t_I, t_Q t_Q, r_I t_I, r_Q t_Q, r_Q t_I and r_I t_Q
  assign factor          = {receive_i, receive_q, receive_q, receive_i, transmit_q, transmit_i};
  assign transmit_factor = {transmit_q, transmit_i, transmit_q, transmit_i, transmit_q, transmit_i};

  // Multiply each factor by the upper and the lower byte of its t component
  always_ff @(posedge clk) begin
    partial_tag    <= in_tag;
    partial_direct <= in_direct;
    for (int index = 0; index < PRODUCTS; index++) begin
      partial_high[index] <= $signed(factor[index]) * $signed(transmit_factor[index][15:8]);
      partial_low[index]  <= $signed(factor[index]) * $signed({1'b0, transmit_factor[index][7:0]});
    end
  end

  // Join the two halves of each product
  always_ff @(posedge clk) begin
    term_tag    <= partial_tag;
    term_direct <= partial_direct;
    for (int index = 0; index < PRODUCTS; index++) begin
      term[index] <= {partial_high[index], 8'd0} + 32'($signed(partial_low[index]));
    end
  end

  assign square_i = term[0];
  assign square_q = term[1];
  assign cross_ii = term[2];
  assign cross_qq = term[3];
  assign cross_qi = term[4];
  assign cross_iq = term[5];

  // Form |t|^2 and r times the conjugate of t, or take an interpolation
  // weight's operands, which the planner holds until the result returns
  always_ff @(posedge clk) begin
    product_tag <= term_tag;
    if (term_direct) begin
      magnitude <= 32'(direct_denominator);
      product_i <= 34'(direct_numerator);
      product_q <= 34'd0;
    end else begin
      magnitude <= $unsigned(square_i) + $unsigned(square_q);
      product_i <= 34'(cross_ii) + 34'(cross_qq);
      product_q <= 34'(cross_qi) - 34'(cross_iq);
    end
  end

  // Divide, giving zero where t is zero
  ratio_unit #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_ratio (
    .clk       (clk),
    .rst_n     (convert_rst_n),
    .in_valid  (product_valid),
    .in_tag    (product_tag),
    .in_num_i  (product_i),
    .in_num_q  (product_q),
    .in_den    (magnitude),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_i     (out_i),
    .out_q     (out_q)
  );

endmodule
