// March C- memory BIST
module memory_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_start,
  input  logic             solver_active,
  output logic             hold,
  output logic             run,
  output logic             bank_read,
  output logic             bank_write,
  output logic             result_enable,
  output logic             result_write,
  output logic [7:0]       address,
  output logic             pattern,
  output logic             clear,
  input  logic [7:0][63:0] bank_words,
  input  logic [63:0]      result_word,
  output logic             bist_done,
  output logic             bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    FINISH,
    DONE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  state_t     state_next;
  logic       start_pin;
  logic       start_previous;
  logic       start_rise;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic       phase;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_pattern;
  logic       write_pattern;
  logic       read;
  logic       write;
  logic       pair_done;
  logic       element_done;
  logic       finished;
  logic       check_bank;
  logic       check_result;
  logic       check_pattern;
  logic       compare_bank;
  logic       compare_result;
  logic       compare_pattern;
  logic       mismatch;

  // Register the start pin and find its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pin      <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_pin      <= bist_start;
      start_previous <= start_pin;
    end
  end

  assign start_rise = start_pin && !start_previous;

  // Decode the March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign has_read      = element != 3'd0;
  assign has_write     = element != LAST_ELEMENT;
  assign descending    = element == 3'd3 || element == 3'd4;
  assign read_pattern  = element == 3'd2 || element == 3'd4;
  assign write_pattern = element == 3'd1 || element == 3'd3;

  assign read         = run && has_read && !phase;
  assign write        = run && has_write && (phase || !has_read);
  assign pair_done    = phase || !has_read || !has_write;
  assign element_done = pair_done && address == (descending ? 8'd0 : 8'd255);
  assign finished     = state == FINISH && wait_count == 3'd3;

  // Sequence the test
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_rise) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (wait_count == 3'd7 && !solver_active) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        if (element_done && element == LAST_ELEMENT) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (finished) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!start_pin) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Wait for the solver and the pipelines to drain, then for the last compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state != state_next || (state == DRAIN && solver_active)) begin
      wait_count <= '0;
    end else if (wait_count != 3'd7) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Step through addresses, elements and the read and write of each pair
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      element <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (!pair_done) begin
      phase <= 1'b1;
    end else if (element_done) begin
      phase   <= 1'b0;
      element <= element + 1'b1;
      address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end else begin
      phase   <= 1'b0;
      address <= descending ? address - 1'b1 : address + 1'b1;
    end
  end

  assign bank_read     = read && !address[7];
  assign bank_write    = write && !address[7];
  assign result_enable = read || write;
  assign result_write  = write;
  assign pattern       = write_pattern;
  assign clear         = finished;

  // Compare each word read two cycles later, in the read data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_bank     <= 1'b0;
      check_result   <= 1'b0;
      compare_bank   <= 1'b0;
      compare_result <= 1'b0;
    end else begin
      check_bank     <= bank_read;
      check_result   <= read;
      compare_bank   <= check_bank;
      compare_result <= check_result;
    end
  end

  always_ff @(posedge clk) begin
    check_pattern   <= read_pattern;
    compare_pattern <= check_pattern;
  end

  always_comb begin
    if (compare_pattern) begin
      mismatch = compare_result && !(&result_word);
    end else begin
      mismatch = compare_result && (|result_word);
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (compare_pattern) begin
        mismatch = mismatch || (compare_bank && !(&bank_words[bank]));
      end else begin
        mismatch = mismatch || (compare_bank && (|bank_words[bank]));
      end
    end
  end

  // Register the phase flags and the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold      <= 1'b0;
      run       <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      hold      <= state_next == DRAIN || state_next == MARCH || state_next == FINISH;
      run       <= state_next == MARCH;
      bist_done <= state_next == DONE;
      if (start_rise && state == IDLE) begin
        bist_fail <= 1'b0;
      end else if (mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
