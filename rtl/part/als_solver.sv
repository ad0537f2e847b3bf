// Alternating least-squares solver
module als_solver (
  input  logic              clk,
  input  logic              rst_n,
  // Low where left open, since the solver's unit bench has no test mode
  input  logic              test_mode = 1'b0,
  input  logic              start,
  input  logic [3:0]        iterations,
  input  logic [4:0]        shift,
  output logic              busy,
  output logic [7:0]        bank_read_enable,
  output logic [7:0][6:0]   bank_read_address,
  input  logic [7:0][63:0]  bank_read_data,
  output logic              result_enable,
  output logic              result_write_enable,
  output logic [7:0]        result_address,
  output logic [63:0]       result_write_data,
  input  logic [63:0]       result_read_data
);

  // Each chain step (a job) takes PERIOD cycles, and the jobs of one
  // subcarrier overlap. A job's terms of the north, east and south neighbours
  // and the plain product of its west neighbour are formed during the
  // previous job's ratio. Its last two products wait for the west
  // neighbour's new value, which is taken from the multiplier output rather
  // than from memory. Slots count the cycles of a period.
  localparam int RATIO_LATENCY = 8;
  localparam int SLOT_RATIO    = 8;
  localparam int SLOT_FINAL    = SLOT_RATIO + RATIO_LATENCY;
  localparam int PERIOD        = SLOT_FINAL + 2;

  localparam logic [1:0] NORTH = 2'd0;
  localparam logic [1:0] EAST  = 2'd1;
  localparam logic [1:0] SOUTH = 2'd2;
  localparam logic [1:0] WEST  = 2'd3;

  localparam logic [63:0] INITIAL_WORD = {16'sd0, 16'sd16384, 16'sd0, 16'sd16384};

  localparam logic [2:0] TAG_NONE        = 3'd0;
  localparam logic [2:0] TAG_HOLD_P      = 3'd1;
  localparam logic [2:0] TAG_HOLD_Q      = 3'd2;
  localparam logic [2:0] TAG_NORM_FIRST  = 3'd3;
  localparam logic [2:0] TAG_NORM        = 3'd4;
  localparam logic [2:0] TAG_CROSS_FIRST = 3'd5;
  localparam logic [2:0] TAG_CROSS       = 3'd6;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_INITIALIZE,
    PHASE_SOLVE
  } phase_t;

  // Array geometry
  function automatic logic neighbour_exists(logic [5:0] chain, logic [1:0] direction);
    case (direction)
      NORTH:   return chain[5:3] != 3'd0;
      EAST:    return chain[2:0] != 3'd7;
      SOUTH:   return chain[5:3] != 3'd7;
      default: return chain[2:0] != 3'd0;
    endcase
  endfunction

  function automatic logic [5:0] neighbour_of(logic [5:0] chain, logic [1:0] direction);
    case (direction)
      NORTH:   return chain - 6'd8;
      EAST:    return chain + 6'd1;
      SOUTH:   return chain + 6'd8;
      default: return chain - 6'd1;
    endcase
  endfunction

  // The response held in a step (r in a t-step) and the one being fitted
  function automatic logic [31:0] held_response(logic [63:0] word, logic receive_step);
    return receive_step ? word[31:0] : word[63:32];
  endfunction

  function automatic logic [31:0] fitted_response(logic [63:0] word, logic receive_step);
    return receive_step ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [15:0] saturate(logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7fff;
    end else if (value < -32'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Sequence
  phase_t      phase;
  logic [1:0]  subcarrier;
  logic [3:0]  iteration_count;
  logic [4:0]  shift_amount;
  logic [5:0]  initial_chain;
  logic [4:0]  slot;
  logic [10:0] jobs_left;

  logic        previous_valid;
  logic [5:0]  previous_chain;
  logic        previous_receive;
  logic        current_valid;
  logic [5:0]  current_chain;
  logic        current_receive;
  logic        next_valid;
  logic [5:0]  next_chain;
  logic        next_receive;

  logic        frame_end;
  logic        solve_end;

  assign frame_end = (slot == 5'(PERIOD - 1));
  assign solve_end = (slot == 5'd1) && previous_valid && !current_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      subcarrier    <= 2'd0;
      initial_chain <= 6'd0;
      slot          <= 5'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase         <= PHASE_INITIALIZE;
            subcarrier    <= 2'd0;
            initial_chain <= 6'd0;
          end
        end
        PHASE_INITIALIZE: begin
          initial_chain <= initial_chain + 6'd1;
          if (initial_chain == 6'd63) begin
            slot <= 5'd0;
            if (iteration_count != 4'd0) begin
              phase <= PHASE_SOLVE;
            end else if (subcarrier == 2'd3) begin
              phase <= PHASE_IDLE;
            end else begin
              subcarrier <= subcarrier + 2'd1;
            end
          end
        end
        default: begin
          slot <= frame_end ? 5'd0 : slot + 5'd1;
          if (solve_end) begin
            if (subcarrier == 2'd3) begin
              phase <= PHASE_IDLE;
            end else begin
              phase      <= PHASE_INITIALIZE;
              subcarrier <= subcarrier + 2'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_count <= 4'd0;
      shift_amount    <= 5'd0;
    end else if (phase == PHASE_IDLE && start) begin
      iteration_count <= iterations;
      shift_amount    <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || (phase != PHASE_IDLE);
    end
  end

  // Jobs in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      current_valid  <= 1'b0;
      next_valid     <= 1'b0;
    end else if (phase == PHASE_INITIALIZE) begin
      previous_valid <= 1'b0;
      current_valid  <= 1'b0;
      next_valid     <= 1'b1;
    end else if (phase == PHASE_SOLVE && frame_end) begin
      previous_valid <= current_valid;
      current_valid  <= next_valid;
      next_valid     <= next_valid && (jobs_left != 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_INITIALIZE) begin
      next_chain   <= 6'd0;
      next_receive <= 1'b0;
      jobs_left    <= {iteration_count, 7'd0} - 11'd1;
    end else if (phase == PHASE_SOLVE && frame_end) begin
      previous_chain   <= current_chain;
      previous_receive <= current_receive;
      current_chain    <= next_chain;
      current_receive  <= next_receive;
      next_chain       <= next_chain + 6'd1;
      next_receive     <= next_receive ^ (next_chain == 6'd63);
      jobs_left        <= jobs_left - 11'd1;
    end
  end

  // Spectra reads for the next job, four slots ahead of their products
  logic       fetch_request;
  logic [1:0] fetch_direction;
  logic       fetch_second;
  logic       fetch_forward;
  logic [2:0] fetch_bank;
  logic [6:0] fetch_address;
  logic [6:0] read_address;
  logic [7:0] fetch_enable_1;
  logic [7:0] fetch_enable_2;

  always_comb begin
    fetch_request   = 1'b1;
    fetch_direction = NORTH;
    fetch_second    = 1'b0;
    case (slot)
      5'd1: begin
        fetch_direction = NORTH;
      end
      5'd2: begin
        fetch_direction = NORTH;
        fetch_second    = 1'b1;
      end
      5'd3: begin
        fetch_direction = EAST;
      end
      5'd4: begin
        fetch_direction = EAST;
        fetch_second    = 1'b1;
      end
      5'd7: begin
        fetch_direction = SOUTH;
      end
      5'd8: begin
        fetch_direction = SOUTH;
        fetch_second    = 1'b1;
      end
      5'd11: begin
        fetch_direction = WEST;
      end
      5'd15: begin
        fetch_direction = WEST;
        fetch_second    = 1'b1;
      end
      default: begin
        fetch_request = 1'b0;
      end
    endcase
  end

  // A t-step takes R first and F second, an r-step the other way round
  assign fetch_forward = fetch_second ^ next_receive;
  assign fetch_bank    = {subcarrier[0], fetch_forward ? (fetch_direction ^ 2'd2) : fetch_direction};
  assign fetch_address = {subcarrier[1], fetch_forward ? neighbour_of(next_chain, fetch_direction) : next_chain};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_enable <= 8'd0;
      read_address     <= 7'd0;
    end else begin
      bank_read_enable <= 8'd0;
      read_address     <= fetch_address;
      if (phase == PHASE_SOLVE && fetch_request && next_valid && neighbour_exists(next_chain, fetch_direction)) begin
        bank_read_enable <= 8'(1) << fetch_bank;
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : address_fanout
    assign bank_read_address[bank] = read_address;
  end

  // Scale the spectra word that comes back
  logic [63:0] fetched;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;
  logic [31:0] spectrum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_enable_1 <= 8'd0;
      fetch_enable_2 <= 8'd0;
    end else begin
      fetch_enable_1 <= bank_read_enable;
      fetch_enable_2 <= fetch_enable_1;
    end
  end

  // A bank that was not read gives zero, so a missing neighbour's terms vanish
  always_comb begin
    fetched = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (fetch_enable_2[bank]) begin
        fetched = fetched | bank_read_data[bank];
      end
    end
  end

  assign scaled_i = saturate($signed(fetched[31:0]) >>> shift_amount);
  assign scaled_q = saturate($signed(fetched[63:32]) >>> shift_amount);

  always_ff @(posedge clk) begin
    spectrum <= {scaled_q, scaled_i};
  end

  // Result memory port
  logic [63:0] self_word;
  logic        port_request;
  logic        port_write;
  logic [1:0]  port_direction;
  logic [5:0]  port_chain;

  always_comb begin
    port_request   = 1'b0;
    port_write     = 1'b0;
    port_chain     = initial_chain;
    port_direction = NORTH;
    if (phase == PHASE_INITIALIZE) begin
      port_request = 1'b1;
      port_write   = 1'b1;
    end else if (phase == PHASE_SOLVE) begin
      case (slot)
        5'd0: begin
          port_request = current_valid;
          port_chain   = current_chain;
        end
        5'd1: begin
          port_request = previous_valid;
          port_write   = 1'b1;
          port_chain   = previous_chain;
        end
        5'd2, 5'd3, 5'd4, 5'd5, 5'd8, 5'd9: begin
          port_direction = (slot < 5'd4) ? NORTH : (slot < 5'd8) ? EAST : SOUTH;
          port_request   = next_valid && neighbour_exists(next_chain, port_direction);
          port_chain     = neighbour_of(next_chain, port_direction);
        end
        default: begin
          port_request = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_enable       <= 1'b0;
      result_write_enable <= 1'b0;
      result_address      <= 8'd0;
    end else begin
      result_enable       <= port_request;
      result_write_enable <= port_request && port_write;
      result_address      <= {subcarrier, port_chain};
    end
  end

  // Keep the current job's own word, which arrives three slots after its request
  always_ff @(posedge clk) begin
    if (phase == PHASE_SOLVE && slot == 5'd3) begin
      self_word <= result_read_data;
    end
  end

  // Multiplier and its operands
  logic [2:0]         operand_tag;
  logic               operand_conjugate;
  logic [31:0]        operand_x;
  logic [31:0]        operand_y;
  logic [1:0]         operand_direction;
  logic [2:0]         product_tag;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [31:0]        product_short;
  logic [31:0]        hold_p;
  logic [31:0]        hold_q;
  logic               keep;
  logic [31:0]        updated;
  logic signed [15:0] ratio_i;
  logic signed [15:0] ratio_q;
  logic               ratio_valid;
  logic               ratio_zero;

  assign product_short = {product_q[15:0], product_i[15:0]};

  // The previous job's new response, or its old one where its D was zero
  assign updated = keep ? fitted_response(self_word, previous_receive) : product_short;

  // Neighbour words are used in the cycle they arrive
  assign operand_direction = (slot < 5'd7) ? NORTH : (slot < 5'd11) ? EAST : SOUTH;

  // Operands chosen in slot s give a product in slot s + 3, and each term's
  // plain products stay in hold_p and hold_q until its conjugate product and
  // norm have been chosen
  always_comb begin
    operand_tag       = TAG_NONE;
    operand_conjugate = 1'b1;
    operand_x         = 32'd0;
    operand_y         = 32'd0;
    if (phase == PHASE_SOLVE) begin
      case (slot)
        // Finish the current job
        5'd0: begin
          operand_tag = current_valid ? TAG_CROSS : TAG_NONE;
          operand_x   = hold_p;
          operand_y   = hold_q;
        end
        5'd1: begin
          operand_conjugate = 1'b0;
          if (current_valid && neighbour_exists(current_chain, WEST)) begin
            operand_x = spectrum;
            operand_y = updated;
          end
        end
        5'd2: begin
          operand_tag = current_valid ? TAG_NORM : TAG_NONE;
          operand_x   = hold_p;
          operand_y   = hold_p;
        end
        5'd4: begin
          operand_tag = current_valid ? TAG_CROSS : TAG_NONE;
          operand_x   = hold_p;
          operand_y   = product_short;
        end
        5'(SLOT_FINAL): begin
          operand_conjugate = 1'b0;
          if (current_valid) begin
            operand_x = {ratio_q, ratio_i};
            operand_y = held_response(self_word, current_receive);
          end
        end

        // Start the next job
        5'd5, 5'd7, 5'd11: begin
          operand_tag       = TAG_HOLD_P;
          operand_conjugate = 1'b0;
          if (next_valid && neighbour_exists(next_chain, operand_direction)) begin
            operand_x = spectrum;
            operand_y = held_response(result_read_data, next_receive);
          end
        end
        5'd6, 5'd8, 5'd12: begin
          operand_tag       = TAG_HOLD_Q;
          operand_conjugate = 1'b0;
          if (next_valid && neighbour_exists(next_chain, operand_direction)) begin
            operand_x = spectrum;
            operand_y = fitted_response(result_read_data, next_receive);
          end
        end
        5'd15: begin
          operand_tag       = TAG_HOLD_P;
          operand_conjugate = 1'b0;
          if (next_valid && neighbour_exists(next_chain, WEST)) begin
            operand_x = spectrum;
            operand_y = held_response(self_word, next_receive);
          end
        end
        5'd9: begin
          operand_tag = next_valid ? TAG_NORM_FIRST : TAG_NONE;
          operand_x   = hold_p;
          operand_y   = hold_p;
        end
        5'd10: begin
          operand_tag = next_valid ? TAG_CROSS_FIRST : TAG_NONE;
          operand_x   = hold_p;
          operand_y   = hold_q;
        end
        5'd13, 5'd17: begin
          operand_tag = next_valid ? TAG_NORM : TAG_NONE;
          operand_x   = hold_p;
          operand_y   = hold_p;
        end
        5'd14: begin
          operand_tag = next_valid ? TAG_CROSS : TAG_NONE;
          operand_x   = hold_p;
          operand_y   = hold_q;
        end
        default: begin
          operand_tag = TAG_NONE;
        end
      endcase
    end
  end

  complex_multiplier #(
    .TAG_WIDTH (3)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_tag       (operand_tag),
    .in_conjugate (operand_conjugate),
    .in_x_i       (operand_x[15:0]),
    .in_x_q       (operand_x[31:16]),
    .in_y_i       (operand_y[15:0]),
    .in_y_q       (operand_y[31:16]),
    .out_tag      (product_tag),
    .out_i        (product_i),
    .out_q        (product_q)
  );

  // Hold the plain products of a term
  always_ff @(posedge clk) begin
    if (product_tag == TAG_HOLD_P) begin
      hold_p <= product_short;
    end
  end

  always_ff @(posedge clk) begin
    if (product_tag == TAG_HOLD_Q) begin
      hold_q <= product_short;
    end
  end

  // Accumulate C and D
  logic               numerator_first;
  logic               denominator_first;
  logic signed [31:0] numerator_base_i;
  logic signed [31:0] numerator_base_q;
  logic [31:0]        denominator_base;
  logic signed [31:0] numerator_i;
  logic signed [31:0] numerator_q;
  logic [31:0]        denominator;

  assign numerator_first   = (product_tag == TAG_CROSS_FIRST);
  assign denominator_first = (product_tag == TAG_NORM_FIRST);
  assign numerator_base_i  = numerator_first ? 32'sd0 : numerator_i;
  assign numerator_base_q  = numerator_first ? 32'sd0 : numerator_q;
  assign denominator_base  = denominator_first ? 32'd0 : denominator;

  always_ff @(posedge clk) begin
    if (product_tag == TAG_CROSS_FIRST || product_tag == TAG_CROSS) begin
      numerator_i <= numerator_base_i + product_i;
      numerator_q <= numerator_base_q + product_q;
    end
  end

  always_ff @(posedge clk) begin
    if (product_tag == TAG_NORM_FIRST || product_tag == TAG_NORM) begin
      denominator <= denominator_base + product_i;
    end
  end

  // Divide C by D
  ratio_unit #(
    .TAG_WIDTH (1)
  ) u_ratio (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (phase == PHASE_SOLVE && slot == 5'(SLOT_RATIO) && current_valid),
    .in_tag    (denominator == 32'd0),
    .in_num_i  (34'(numerator_i)),
    .in_num_q  (34'(numerator_q)),
    .in_den    (denominator),
    .out_valid (ratio_valid),
    .out_tag   (ratio_zero),
    .out_i     (ratio_i),
    .out_q     (ratio_q)
  );

  always_ff @(posedge clk) begin
    if (phase == PHASE_SOLVE && slot == 5'(SLOT_FINAL)) begin
      keep <= ratio_zero;
    end
  end

  // Write the previous job's word
  always_ff @(posedge clk) begin
    if (phase == PHASE_INITIALIZE) begin
      result_write_data <= INITIAL_WORD;
    end else if (phase == PHASE_SOLVE && slot == 5'd1 && previous_valid) begin
      if (previous_receive) begin
        result_write_data <= {updated, self_word[31:0]};
      end else begin
        result_write_data <= {self_word[63:32], updated};
      end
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

  // The ratio of the current job is due in the slot of its last product
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
    (phase == PHASE_SOLVE && slot == 5'(SLOT_FINAL) && current_valid) |-> ratio_valid)
    else $error("als_solver: no ratio in the slot of the last product");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) start |-> !busy)
    else $error("als_solver: start while busy");
`endif

endmodule
