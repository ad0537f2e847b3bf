// Host readback
module readback (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            rd_req,
  input  logic            rd_sel,
  input  logic [9:0]      rd_addr,
  input  logic            block,
  output logic            rd_ready,
  output logic            rd_valid,
  output logic [63:0]     rd_data,
  output logic [7:0]      host_read,
  output logic [6:0]      host_address,
  output logic            result_read,
  output logic [7:0]      result_address,
  input  logic [7:0][63:0] bank_words,
  input  logic [63:0]     result_word
);

  logic       request_valid;
  logic       request_sel;
  logic [9:0] request_address;
  logic       pending_valid;
  logic       pending_sel;
  logic [2:0] pending_bank;
  logic       return_valid;
  logic       return_sel;
  logic [2:0] return_bank;
  logic       data_clock;

  // Take the request at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_req && rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_sel     <= rd_sel;
    request_address <= rd_addr;
  end

  // Read the bank or the result memory for one cycle
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign host_read[bank] = request_valid && !request_sel && request_address[9:7] == 3'(bank);
  end

  assign host_address   = request_address[6:0];
  assign result_read    = request_valid && request_sel;
  assign result_address = request_address[7:0];

  // Follow the read to its data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      return_valid  <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      pending_valid <= request_valid;
      return_valid  <= pending_valid;
      rd_valid      <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_sel  <= request_sel;
    pending_bank <= request_address[9:7];
    return_sel   <= pending_sel;
    return_bank  <= pending_bank;
  end

  // Return the word
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rd_data <= return_sel ? result_word : bank_words[return_bank];
  end

  // Refuse requests while the solver or BIST own the memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= !block;
    end
  end

endmodule
