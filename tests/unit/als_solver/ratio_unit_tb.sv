// Ratio unit testbench
module ratio_unit_tb;

  localparam int MAX_VECTORS = 65536;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic [15:0]        in_tag;
  logic signed [33:0] in_num_i;
  logic signed [33:0] in_num_q;
  logic [31:0]        in_den;
  logic               out_valid;
  logic [15:0]        out_tag;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  ratio_unit #(
    .TAG_WIDTH (16)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_num_i  (in_num_i),
    .in_num_q  (in_num_q),
    .in_den    (in_den),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [131:0] vectors [MAX_VECTORS];
  logic [31:0]  count_image [1];
  int           count;
  int           sent;
  int           received;
  int           errors;
  longint       cycle;
  longint       sent_cycle [MAX_VECTORS];
  longint       latency;

  // Check results in order at a fixed latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (out_tag != 16'(received)) begin
        $error("result %0d carries tag %0d", received, out_tag);
        errors++;
      end else begin
        if (latency < 0) begin
          latency = cycle - sent_cycle[received];
        end else if (cycle - sent_cycle[received] != latency) begin
          $error("result %0d after %0d cycles, earlier ones after %0d", received, cycle - sent_cycle[received], latency);
          errors++;
        end
        if (out_i !== $signed(vectors[received][31:16]) || out_q !== $signed(vectors[received][15:0])) begin
          if (errors < 10) begin
            $display("  ratio((%0d, %0d), %0d) gave (%0d, %0d), expected (%0d, %0d)",
                     $signed(vectors[received][131:98]), $signed(vectors[received][97:64]), vectors[received][63:32],
                     out_i, out_q, $signed(vectors[received][31:16]), $signed(vectors[received][15:0]));
          end
          errors++;
        end
      end
      received++;
    end
  end

  initial begin
    errors   = 0;
    sent     = 0;
    received = 0;
    cycle    = 0;
    latency  = -1;
    rst_n    = 1'b0;
    in_valid = 1'b0;
    $readmemh("ratio_count.hex", count_image);
    count = count_image[0];
    $readmemh("ratio_vectors.hex", vectors, 0, count - 1);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    // Send every vector, with a gap now and then
    while (sent < count) begin
      @(posedge clk);
      #1;
      in_valid = ($urandom_range(0, 3) != 0);
      if (in_valid) begin
        in_tag           = 16'(sent);
        in_num_i         = vectors[sent][131:98];
        in_num_q         = vectors[sent][97:64];
        in_den           = vectors[sent][63:32];
        sent_cycle[sent] = cycle;
        sent++;
      end else begin
        in_num_i = 34'hx;
        in_num_q = 34'hx;
        in_den   = 32'hx;
      end
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (30) @(posedge clk);

    $display("ratio_unit_tb: %0d vectors sent, %0d results, latency %0d, %0d errors", sent, received, latency, errors);
    if (errors == 0 && received == count && count > 0) begin
      $display("ratio_unit_tb: PASS");
    end else begin
      $fatal(1, "ratio_unit_tb: FAIL");
    end
    $finish;
  end

endmodule
