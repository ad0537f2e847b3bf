// Pilot sequencer
module pilot_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sample,
  input  logic            config_update,
  input  logic            start_request,
  input  logic            mode,
  input  logic [191:0]    group_table,
  input  logic [3:0]      solver_iterations,
  input  logic [4:0]      solver_shift,
  input  logic [8:0]      prb_count,
  input  logic [287:0]    prb_positions,
  input  logic [15:0]     strobe_interval,
  input  logic [15:0]     holdoff,
  output logic [31:0]     status_word,
  output logic            start_ack,
  output logic            window,
  input  logic            beat_valid,
  input  logic            beat_first,
  input  logic [7:0]      beat_index,
  output logic            beat_accept,
  output logic [63:0]     context_tx,
  output logic [63:0]     context_sign,
  output logic [3:0]      ctl_clear,
  output logic [3:0]      ctl_solve,
  output logic [3:0][3:0] ctl_iterations,
  output logic [3:0][4:0] ctl_shift,
  input  logic [7:0]      sts_idle,
  input  logic [7:0]      sts_solving,
  input  logic [7:0]      sts_overflow,
  output logic            pilot_strobe,
  output logic            pilot_hadamard,
  output logic [5:0]      pilot_index,
  output logic            stream_start,
  input  logic            stream_done,
  output logic [8:0]      run_prb_count,
  output logic [8:0]      position_current,
  output logic [8:0]      position_next,
  input  logic            position_step
);

  // The last beat enters the partitions two edges after it is accepted,
  // and the measurement ends eight cycles after that
  localparam logic [3:0] END_DELAY = 4'd10;

  // Partition status takes two registers to return, so look for the
  // solvers to finish only after they have had time to start
  localparam logic [3:0] SOLVE_SETTLE = 4'd8;

  localparam logic [15:0] MINIMUM_INTERVAL = 16'd128;

  // The strobe countdown starts two below the interval, since its end is
  // registered before it fires a strobe
  localparam logic [15:0] COUNTDOWN_OFFSET = 16'd2;

  typedef enum logic [3:0] {
    IDLE,
    COPY,
    CHECK,
    DECIDE,
    CLEAR,
    MEASURE,
    FINISH,
    SOLVE,
    STREAM
  } run_state_t;

  run_state_t state;

  logic           sequencer_rst_n;
  logic [7:0]     idle_seen;
  logic [7:0]     solving_seen;
  logic [7:0]     overflow_seen;
  logic           all_idle;
  logic           any_solving;

  logic           start_accept;
  logic           run_end;
  logic           begin_run;
  logic           copy;
  logic           enter_check;
  logic           pending;
  logic           error_table;
  logic           error_prb;
  logic           overflow;
  logic [15:0]    run_count;
  logic [15:0]    holdoff_count;
  logic           holdoff_active;

  logic           run_mode;
  logic [191:0]   run_group;
  logic [191:0]   run_rank;
  logic [287:0]   run_positions;
  logic [3:0]     run_iterations;
  logic [4:0]     run_shift;
  logic [15:0]    run_countdown;
  logic           settings_clock;
  logic           group_clock;
  logic           rank_clock;
  logic           position_clock;
  logic           group_enable;
  logic           position_enable;

  logic [5:0]     check_step;
  logic [7:0][3:0] member_count;
  logic [2:0]     group_current;
  logic [2:0]     group_east;
  logic [2:0]     group_south;
  logic           table_bad;
  logic           prb_bad;

  logic [6:0]     strobe_count;
  logic [15:0]    countdown;
  logic           interval_due;
  logic           strobe_fire;
  logic           strobe_issued;
  logic           numbering_open;
  logic [5:0]     strobe_symbol;
  logic           strobe_mode;
  logic [6:0]     symbol_count;
  logic           symbol_active;
  logic           data_done;
  logic [3:0]     timer;

  logic [63:0]    tx_next;
  logic [63:0]    sign_next;

  // Register the reset beside the sequencer
  always_ff @(posedge clk) begin
    sequencer_rst_n <= rst_n;
  end

  // Take the partition status into registers
  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      idle_seen     <= '0;
      solving_seen  <= '0;
      overflow_seen <= '0;
    end else begin
      idle_seen     <= sts_idle;
      solving_seen  <= sts_solving;
      overflow_seen <= sts_overflow;
    end
  end

  assign all_idle    = &idle_seen;
  assign any_solving = |solving_seen;

  // Accept a start request once per level
  assign start_accept = config_update && start_request && !start_ack;
  assign run_end      = (state == DECIDE && (table_bad || prb_bad))
                     || (state == STREAM && stream_done);
  assign begin_run    = (state == IDLE && start_accept)
                     || (run_end && (pending || start_accept));

  // Copy the configuration from the crossing's bus while it is stable.
  // While idle, each transfer refreshes the copy, so a start finds the
  // configuration of its own transfer. A run that follows another waits
  // for the next transfer.
  assign copy        = sample && (state == IDLE || state == COPY);
  assign enter_check = (state == IDLE && start_accept) || (state == COPY && sample);

  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      start_ack <= 1'b0;
      pending   <= 1'b0;
    end else begin
      if (config_update) begin
        start_ack <= start_request;
      end
      if (begin_run) begin
        pending <= 1'b0;
      end else if (start_accept) begin
        pending <= 1'b1;
      end
    end
  end

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    run_mode       <= mode;
    run_iterations <= solver_iterations;
    run_shift      <= solver_shift;
    run_prb_count  <= prb_count;
    run_countdown  <= (strobe_interval < MINIMUM_INTERVAL ? MINIMUM_INTERVAL : strobe_interval) - COUNTDOWN_OFFSET;
  end

  // Rotate the group table once through the check, back to its place
  assign group_enable = copy || state == CHECK;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (copy) begin
      run_group <= group_table;
    end else begin
      run_group <= {run_group[2:0], run_group[191:3]};
    end
  end

  // Rotate the PRB positions through the check, and step them while streaming
  assign position_enable = copy || (state == CHECK && !check_step[5])
                        || (state == STREAM && position_step);

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (copy) begin
      run_positions <= prb_positions;
    end else begin
      run_positions <= {run_positions[8:0], run_positions[287:9]};
    end
  end

  assign position_current = run_positions[8:0];
  assign position_next    = run_positions[17:9];

  // Shift each antenna's rank among its group in as the check passes it
  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (state == CHECK),
    .test_enable (scan_en),
    .gated_clk   (rank_clock)
  );

  always_ff @(posedge rank_clock) begin
    run_rank <= {member_count[group_current][2:0], run_rank[191:3]};
  end

  // Check the table and the positions, one antenna per cycle
  assign group_current = run_group[2:0];
  assign group_east    = run_group[5:3];
  assign group_south   = run_group[26:24];

  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      check_step   <= 6'd0;
      member_count <= '0;
      table_bad    <= 1'b0;
      prb_bad      <= 1'b0;
    end else if (enter_check) begin
      check_step   <= 6'd0;
      member_count <= '0;
      table_bad    <= 1'b0;
      prb_bad      <= 1'b0;
    end else if (state == CHECK) begin
      check_step <= check_step + 6'd1;
      member_count[group_current] <= member_count[group_current] + 4'd1;
      if (member_count[group_current] == 4'd8) begin
        table_bad <= run_mode;
      end
      if (check_step[2:0] != 3'd7 && group_current == group_east) begin
        table_bad <= run_mode;
      end
      if (check_step[5:3] != 3'd7 && group_current == group_south) begin
        table_bad <= run_mode;
      end
      if (!check_step[5] && position_current >= run_prb_count) begin
        prb_bad <= 1'b1;
      end
      if (!check_step[5] && check_step[4:0] != 5'd31 && position_current >= position_next) begin
        prb_bad <= 1'b1;
      end
    end
  end

  // Count the hold-off from the core reset
  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      holdoff_count <= 16'd0;
    end else if (holdoff_count != 16'hFFFF) begin
      holdoff_count <= holdoff_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      holdoff_active <= 1'b1;
    end else begin
      holdoff_active <= holdoff_count < holdoff;
    end
  end

  // Issue 64 strobes, the first after the hold-off
  assign strobe_fire = state == MEASURE && !strobe_count[6]
                    && (strobe_count == 7'd0 ? !holdoff_active : interval_due);

  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      strobe_count <= 7'd0;
      countdown    <= 16'd0;
      interval_due <= 1'b0;
    end else begin
      if (state == CLEAR) begin
        strobe_count <= 7'd0;
      end else if (strobe_fire) begin
        strobe_count <= strobe_count + 7'd1;
      end
      if (strobe_fire) begin
        countdown <= run_countdown;
      end else if (countdown != 16'd0) begin
        countdown <= countdown - 16'd1;
      end
      interval_due <= !strobe_fire && countdown == 16'd0;
    end
  end

  // Keep each strobe's symbol and mode for the pilot pins
  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      strobe_issued <= 1'b0;
      strobe_symbol <= 6'd0;
      strobe_mode   <= 1'b0;
    end else begin
      strobe_issued <= strobe_fire;
      if (strobe_fire) begin
        strobe_symbol <= strobe_count[5:0];
        strobe_mode   <= run_mode;
      end
    end
  end

  // The pilot pins leave registers of their own with no logic before them,
  // so that they can sit at the east edge. The strobe takes the synchronized
  // reset itself, which clears it an edge before the sequencer's own copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_strobe <= 1'b0;
    end else begin
      pilot_strobe <= strobe_issued;
    end
  end

  always_ff @(posedge clk) begin
    pilot_hadamard <= strobe_mode;
    pilot_index    <= strobe_symbol;
  end

  // Number the symbols from the first strobe on. A beat reaches the
  // sequencer an edge after the pin, and the pin's strobe rises two edges
  // after the count, so the window opens an edge after the count does and a
  // first beat that transfers with the rising strobe is symbol 0.
  always_ff @(posedge clk) begin
    if (!sequencer_rst_n || state == CLEAR) begin
      numbering_open <= 1'b0;
    end else begin
      numbering_open <= strobe_count != 7'd0;
    end
  end

  assign beat_accept = beat_valid && (beat_first ? numbering_open && !symbol_count[6]
                                                 : symbol_active && !beat_index[7]);

  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      symbol_count  <= 7'd0;
      symbol_active <= 1'b0;
      data_done     <= 1'b0;
    end else if (state == CLEAR) begin
      symbol_count  <= 7'd0;
      symbol_active <= 1'b0;
      data_done     <= 1'b0;
    end else if (beat_valid) begin
      if (beat_first) begin
        symbol_active <= beat_accept;
      end
      if (beat_first && beat_accept) begin
        symbol_count <= symbol_count + 7'd1;
      end
      if (beat_accept && beat_index == 8'd127 && symbol_count[6]) begin
        data_done <= 1'b1;
      end
      if (beat_first && symbol_count[6]) begin
        data_done <= 1'b1;
      end
    end
  end

  // Form the next symbol's context
  always_comb begin
    for (int antenna = 0; antenna < 64; antenna++) begin
      if (run_mode) begin
        tx_next[antenna]   = run_group[3*antenna +: 3] == symbol_count[5:3];
        sign_next[antenna] = tx_next[antenna] && ^(run_rank[3*antenna +: 3] & symbol_count[2:0]);
      end else begin
        tx_next[antenna]   = symbol_count[5:0] == 6'(antenna);
        sign_next[antenna] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    context_tx   <= tx_next;
    context_sign <= sign_next;
  end

  // Step through the run
  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      state        <= IDLE;
      window       <= 1'b0;
      timer        <= 4'd0;
      ctl_clear    <= '0;
      ctl_solve    <= '0;
      stream_start <= 1'b0;
      error_table  <= 1'b0;
      error_prb    <= 1'b0;
      overflow     <= 1'b0;
      run_count    <= 16'd0;
    end else begin
      ctl_clear    <= '0;
      ctl_solve    <= '0;
      stream_start <= 1'b0;
      if (timer != 4'd0) begin
        timer <= timer - 4'd1;
      end
      case (state)
        IDLE: begin
          if (begin_run) begin
            state <= CHECK;
          end
        end
        COPY: begin
          if (sample) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (check_step == 6'd63) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          error_table <= table_bad;
          error_prb   <= prb_bad;
          if (begin_run) begin
            state <= COPY;
          end else if (run_end) begin
            state <= IDLE;
          end else begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (all_idle) begin
            ctl_clear <= '1;
            window    <= 1'b1;
            state     <= MEASURE;
          end
        end
        MEASURE: begin
          if (data_done && strobe_count[6]) begin
            timer <= END_DELAY - 4'd1;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (timer == 4'd0 && all_idle) begin
            ctl_solve <= '1;
            window    <= 1'b0;
            overflow  <= |overflow_seen;
            timer     <= SOLVE_SETTLE;
            state     <= SOLVE;
          end
        end
        SOLVE: begin
          if (timer == 4'd0 && !any_solving) begin
            stream_start <= 1'b1;
            state        <= STREAM;
          end
        end
        STREAM: begin
          if (stream_done) begin
            run_count <= run_count + 16'd1;
            state     <= begin_run ? COPY : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the solver settings at every column
  always_ff @(posedge clk) begin
    ctl_iterations <= {4{run_iterations}};
    ctl_shift      <= {4{run_shift}};
  end

  // Report the run
  always_comb begin
    status_word        = 32'd0;
    status_word[0]     = state != IDLE || pending;
    status_word[1]     = state == COPY || state == CHECK || state == DECIDE || state == CLEAR
                      || state == MEASURE || state == FINISH;
    status_word[2]     = state == SOLVE;
    status_word[3]     = state == STREAM;
    status_word[4]     = pending;
    status_word[5]     = holdoff_active;
    status_word[8]     = error_table;
    status_word[9]     = error_prb;
    status_word[10]    = overflow;
    status_word[31:16] = run_count;
  end

endmodule
