// Coefficient engine
module coefficient_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             stream_start,
  output logic             stream_done,
  input  logic [8:0]       prb_count,
  input  logic [8:0]       position_current,
  input  logic [8:0]       position_next,
  output logic             position_step,
  input  logic             config_update,
  input  logic             readback_request,
  input  logic [14:0]      readback_address,
  output logic             readback_ack,
  output logic [63:0]      readback_data,
  output logic [7:0]       rd_req,
  output logic [7:0]       rd_sel,
  output logic [7:0][9:0]  rd_addr,
  input  logic [7:0]       rd_ready,
  input  logic [7:0]       rd_valid,
  input  logic [7:0][63:0] rd_data,
  output logic             coef_valid,
  input  logic             coef_ready,
  output logic [127:0]     coef_data,
  output logic             coef_last
);

  // Some 18 chains are in flight from a chain's first read to the credit of
  // its beat, so four queue entries keep the issuer at one chain every two
  // cycles
  localparam int FIFO_DEPTH = 4;

  // Chains in flight may fill the queue, the skid register and the output
  // register. Credits return two cycles after a beat leaves.
  localparam logic [4:0] CAPACITY = 5'(4 * (FIFO_DEPTH + 2));

  // A request held in cycle c returns from the partition's output register
  // in cycle c + 4 and from the top's register in cycle c + 5
  localparam int RETURN_STAGES = 6;

  typedef enum logic [1:0] {
    PLAN_IDLE,
    PLAN_EVALUATE,
    PLAN_SLOT,
    PLAN_WAIT
  } plan_state_t;

  typedef struct packed {
    logic stream;
    logic host;
    logic weight;
    logic high;
    logic last;
    logic parity;
  } request_t;

  typedef struct packed {
    logic weight;
    logic high;
    logic last;
    logic parity;
  } tag_t;

  logic        engine_rst_n;
  plan_state_t plan_state;
  logic [8:0]  plan_prb;
  logic [4:0]  plan_segment;
  logic        plan_advance;
  logic        plan_evaluate;
  logic        plan_clamp;
  logic        plan_last;
  logic [8:0]  plan_numerator;
  logic [8:0]  plan_denominator;
  logic        weight_issue;
  logic        next_valid;
  logic [4:0]  next_segment;
  logic        next_skip;
  logic        next_last;
  logic        next_parity;

  logic        current_valid;
  logic [4:0]  current_segment;
  logic        current_skip;
  logic        current_last;
  logic        current_parity;
  logic [5:0]  chain;
  logic        high;
  logic        take_plan;
  logic [4:0]  outstanding;
  logic [7:0]  ready_seen;
  logic [4:0]  segment_high;
  logic [2:0]  partition_low;
  logic [2:0]  partition_high;
  logic [2:0]  partition;
  logic [9:0]  address;
  logic        stream_issue;
  logic        stream_read;

  logic        host_pending;
  logic        host_in_flight;
  logic        host_begin;
  logic [14:0] host_request;
  logic        host_current;
  logic [2:0]  host_partition;
  logic        host_sel;
  logic [9:0]  host_address;
  logic        host_issue;

  request_t [RETURN_STAGES-1:0] returning;
  request_t    request;
  request_t    arrival;
  logic [7:0]  valid_seen;
  logic [7:0][63:0] data_seen;
  logic [63:0] returned_word;
  logic [63:0] host_word;

  logic        word_valid;
  logic        word_direct;
  tag_t        word_tag;
  logic [63:0] word;

  logic        ratio_valid;
  tag_t        ratio_tag;
  logic signed [15:0] ratio_i;
  logic signed [15:0] ratio_q;
  logic        beat_departed;

  // Register the reset beside the read side
  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

  // Find each PRB's segment ahead of its reads, and send its weight
  // through the divider in a slot of its own
  assign plan_advance  = plan_state == PLAN_EVALUATE && plan_segment != 5'd31
                      && plan_prb >= position_next;
  assign plan_evaluate = plan_state == PLAN_EVALUATE && !plan_advance && !next_valid;
  assign plan_clamp    = plan_prb < position_current || plan_segment == 5'd31;
  assign plan_last     = plan_prb == prb_count - 9'd1;
  assign position_step = plan_advance;
  assign weight_issue  = plan_state == PLAN_SLOT && !next_valid;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      plan_state   <= PLAN_IDLE;
      plan_prb     <= 9'd0;
      plan_segment <= 5'd0;
      next_valid   <= 1'b0;
    end else if (stream_start) begin
      plan_state   <= PLAN_EVALUATE;
      plan_prb     <= 9'd0;
      plan_segment <= 5'd0;
      next_valid   <= 1'b0;
    end else begin
      if (plan_advance) begin
        plan_segment <= plan_segment + 5'd1;
      end
      if (plan_evaluate) begin
        plan_state <= PLAN_SLOT;
      end
      if (weight_issue) begin
        next_valid <= 1'b1;
        plan_state <= PLAN_WAIT;
      end else if (take_plan) begin
        next_valid <= 1'b0;
      end
      // Keep the weight's operands until its result returns
      if (plan_state == PLAN_WAIT && ratio_valid && ratio_tag.weight) begin
        plan_prb   <= plan_prb + 9'd1;
        plan_state <= next_last ? PLAN_IDLE : PLAN_EVALUATE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_evaluate) begin
      plan_numerator   <= plan_clamp ? 9'd0 : plan_prb - position_current;
      plan_denominator <= position_next - position_current;
      next_segment     <= plan_segment;
      next_skip        <= plan_clamp;
      next_last        <= plan_last;
      next_parity      <= plan_prb[0];
    end
  end

  // Read the lower and then the upper calibration point of each chain,
  // while the output queue has room for everything in flight
  assign segment_high   = current_segment + 5'd1;
  assign partition_low  = current_segment[2:0];
  assign partition_high = segment_high[2:0];
  assign partition      = high ? partition_high : partition_low;
  assign address        = high ? {2'b00, segment_high[4:3], chain} : {2'b00, current_segment[4:3], chain};

  assign stream_issue = current_valid && !weight_issue
                     && (high ? current_skip || ready_seen[partition_high]
                              : outstanding < CAPACITY && ready_seen[partition_low]);
  assign stream_read  = stream_issue && !(high && current_skip);
  assign take_plan    = next_valid && (!current_valid || (stream_issue && high && chain == 6'd63));

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      current_valid <= 1'b0;
      chain         <= 6'd0;
      high          <= 1'b0;
      outstanding   <= 5'd0;
      ready_seen    <= '0;
    end else begin
      ready_seen  <= rd_ready;
      outstanding <= outstanding + 5'(stream_issue && !high) - (beat_departed ? 5'd4 : 5'd0);
      if (stream_start) begin
        current_valid <= 1'b0;
        chain         <= 6'd0;
        high          <= 1'b0;
      end else begin
        if (stream_issue) begin
          high <= !high;
        end
        if (stream_issue && high) begin
          chain <= chain + 6'd1;
        end
        if (take_plan) begin
          current_valid <= 1'b1;
        end else if (stream_issue && high && chain == 6'd63) begin
          current_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_plan) begin
      current_segment <= next_segment;
      current_skip    <= next_skip;
      current_last    <= next_last;
      current_parity  <= next_parity;
    end
  end

  // Hold a host readback while the stream reads its partition. The request
  // that the register file now holds is the current one: a request that the
  // host withdrew, or replaced by another address, as a presetn and a new
  // RB_ADDR write do, ends without an answer, so that the answer always
  // belongs to the last RB_ADDR write. A read is not issued in the cycle
  // that takes a new request, so its partition stands until it returns.
  assign host_current = readback_request && readback_address == host_request;
  assign host_begin   = config_update && readback_request && !host_in_flight
                     && (readback_address != host_request || !(host_pending || readback_ack));
  assign host_issue   = host_pending && !host_in_flight && !host_begin && ready_seen[host_partition]
                     && !(stream_read && partition == host_partition);

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      host_pending   <= 1'b0;
      host_in_flight <= 1'b0;
      readback_ack   <= 1'b0;
    end else begin
      if (host_begin) begin
        host_pending <= 1'b1;
      end else if (config_update && !readback_request) begin
        host_pending <= 1'b0;
      end
      if (config_update && !host_current) begin
        readback_ack <= 1'b0;
      end
      if (host_issue) begin
        host_in_flight <= 1'b1;
      end
      // A request that met rd_ready low returns nothing and is sent again,
      // and the answer to one that is no longer current is dropped
      if (arrival.host) begin
        host_in_flight <= 1'b0;
        if (valid_seen[host_partition] || !host_current) begin
          host_pending <= 1'b0;
        end
        if (valid_seen[host_partition] && host_current) begin
          readback_ack <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      host_request <= '0;
    end else if (host_begin) begin
      host_request <= readback_address;
    end
  end

  always_ff @(posedge clk) begin
    if (host_begin) begin
      host_partition <= readback_address[14:12];
      host_sel       <= readback_address[11];
      host_address   <= readback_address[11] ? {2'b00, readback_address[7:0]}
                                             : {readback_address[10:8], readback_address[6:0]};
    end
    if (arrival.host && valid_seen[host_partition] && host_current) begin
      readback_data <= host_word;
    end
  end

  // Drive each partition's read port
  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      rd_req <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        rd_req[index] <= (stream_read && 3'(index) == partition)
                      || (host_issue && 3'(index) == host_partition);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      rd_sel[index]  <= host_issue && 3'(index) == host_partition ? host_sel : 1'b1;
      rd_addr[index] <= host_issue && 3'(index) == host_partition ? host_address : address;
    end
  end

  // Track each request to its return
  always_comb begin
    request.stream = stream_issue;
    request.host   = host_issue;
    request.weight = weight_issue;
    request.high   = high;
    request.last   = current_last && chain == 6'd63;
    request.parity = weight_issue ? next_parity : current_parity;
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      returning <= '0;
    end else begin
      returning <= {returning[RETURN_STAGES-2:0], request};
    end
  end

  assign arrival = returning[RETURN_STAGES-1];

  // Take the returned words, zero where nothing returned
  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      valid_seen <= '0;
    end else begin
      valid_seen <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      data_seen[index] <= rd_valid[index] ? rd_data[index] : 64'd0;
    end
  end

  // The host's word comes from its own partition. The stream reads one
  // partition at most in a cycle, never the host's, so an OR of the others
  // selects its word.
  assign host_word = data_seen[host_partition];

  always_comb begin
    returned_word = '0;
    for (int index = 0; index < 8; index++) begin
      if (!(arrival.host && 3'(index) == host_partition)) begin
        returned_word = returned_word | data_seen[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= arrival.stream || arrival.weight;
    end
  end

  always_ff @(posedge clk) begin
    word_direct     <= arrival.weight;
    word_tag.weight <= arrival.weight;
    word_tag.high   <= arrival.high;
    word_tag.last   <= arrival.last;
    word_tag.parity <= arrival.parity;
    word            <= returned_word;
  end

  // Convert each calibration point, or divide for a weight
  coefficient_convert #(
    .TAG_WIDTH ($bits(tag_t))
  ) u_convert (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (word_valid),
    .in_direct          (word_direct),
    .in_tag             (word_tag),
    .in_word            (word),
    .direct_numerator   (plan_numerator),
    .direct_denominator (plan_denominator),
    .out_valid          (ratio_valid),
    .out_tag            (ratio_tag),
    .out_i              (ratio_i),
    .out_q              (ratio_q)
  );

  // Interpolate and send
  coefficient_stream #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_stream (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .in_valid       (ratio_valid),
    .in_weight      (ratio_tag.weight),
    .in_high        (ratio_tag.high),
    .in_last        (ratio_tag.last),
    .in_parity      (ratio_tag.parity),
    .in_i           (ratio_i),
    .in_q           (ratio_q),
    .beat_departed  (beat_departed),
    .stream_done    (stream_done),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_last      (coef_last)
  );

endmodule
