// Calibration partition
module mcc_part (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [5:0]  smp_chain,
  input  logic        smp_half,
  input  logic [63:0] smp_data,
  output logic        smp_ready,
  input  logic [63:0] ctx_tx_mask,
  input  logic [63:0] ctx_sign_mask,
  input  logic        ctl_clear,
  input  logic        ctl_solve,
  input  logic [3:0]  ctl_iterations,
  input  logic [4:0]  ctl_shift,
  output logic        sts_idle,
  output logic        sts_solving,
  output logic        sts_overflow,
  input  logic        rd_req,
  input  logic        rd_sel,
  input  logic [9:0]  rd_addr,
  output logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int LANES     = 8;
  localparam int BEAT_BITS = 4 + 1 + 1 + 6 + 64;

  logic                   reset_pin_n;
  logic                   front_rst_n;
  logic [7:0]             bank_rst_n;
  logic                   readback_rst_n;
  logic                   bist_rst_n;
  logic                   solver_rst_n;

  logic [3:0]             cycle_stamp;

  logic                   beat_parity;
  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat_data;
  logic                   beat_clock;
  logic                   head_valid;
  logic [BEAT_BITS-1:0]   head_data;
  logic                   head_waited;
  logic [63:0]            head_samples;
  logic [5:0]             head_chain;
  logic                   head_half;
  logic                   head_parity;
  logic [3:0]             head_stamp;
  logic                   fifo_empty;
  logic [63:0]            tx_mask;
  logic [63:0]            sign_mask;
  logic [7:0]             bank_room;
  logic                   pop;

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [6:0]             lane_address;
  logic [LANES-1:0]       lane_negative;
  logic [63:0]            lane_samples;
  logic [3:0]             decoder_direction_valid;
  logic [3:0]             decoder_stamp;
  logic                   decoder_waited;

  logic [7:0]             update_valid;
  logic [7:0][6:0]        update_address;
  logic [7:0][33:0]       update_value;
  logic [7:0][3:0]        update_stamp;
  logic [7:0]             update_waited;

  logic [7:0][2:0]        queue_count;
  logic [7:0]             queue_empty;
  logic [7:0]             pipeline_busy;
  logic [7:0]             saturated;
  logic [7:0][63:0]       bank_words;

  logic                   clear_pin;
  logic                   solve_pin;
  logic [3:0]             iterations_pin;
  logic [4:0]             shift_pin;
  logic                   solve_pending;
  logic                   solve_start;
  logic                   solver_busy;
  logic [7:0]             solver_read;
  logic [7:0][6:0]        solver_address;
  logic                   solver_result_enable;
  logic                   solver_result_write;
  logic [7:0]             solver_result_address;
  logic [63:0]            solver_result_data;

  logic [7:0]             host_read;
  logic [6:0]             host_address;
  logic                   host_result_read;
  logic [7:0]             host_result_address;

  logic                   bist_hold;
  logic                   bist_run;
  logic                   bist_bank_read;
  logic                   bist_bank_write;
  logic                   bist_result_enable;
  logic                   bist_result_write;
  logic [7:0]             bist_address;
  logic                   bist_pattern;
  logic                   bist_clear;
  logic                   clear_valid;

  logic                   result_enable;
  logic                   result_write;
  logic [7:0]             result_address;
  logic [63:0]            result_write_data;
  logic [63:0]            result_read_data;
  logic                   result_read_issued;
  logic                   result_clock;
  logic [63:0]            result_word;

  // Tie off the scan chains, which are stitched after placement
  assign scan_out = '0;

  // Take the reset at the pin
  always_ff @(posedge clk_core) begin
    reset_pin_n <= rst_n;
  end

  // Copy it for each unit. All copies sit one register behind the pin's, so
  // every unit enters and leaves reset at the same edge, two after the pin.
  always_ff @(posedge clk_core) begin
    front_rst_n    <= reset_pin_n;
    bank_rst_n     <= {8{reset_pin_n}};
    readback_rst_n <= reset_pin_n;
    bist_rst_n     <= reset_pin_n;
    solver_rst_n   <= reset_pin_n;
  end

  // Count cycles for the latency check
  always_ff @(posedge clk_core) begin
    if (!front_rst_n) begin
      cycle_stamp <= '0;
    end else begin
      cycle_stamp <= cycle_stamp + 1'b1;
    end
  end

  // Hold the pilot context of the current and previous symbols
  context_store u_context (
    .clk           (clk_core),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .ctx_tx_mask   (ctx_tx_mask),
    .ctx_sign_mask (ctx_sign_mask),
    .beat_parity   (beat_parity),
    .read_parity   (head_parity),
    .tx_mask       (tx_mask),
    .sign_mask     (sign_mask)
  );

  // Take the beat at the pins
  always_ff @(posedge clk_core) begin
    if (!front_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= {cycle_stamp, beat_parity, smp_half, smp_chain, smp_data};
  end

  // Buffer beats ahead of the decoder
  sample_fifo #(
    .WIDTH      (BEAT_BITS),
    .DEPTH      (16),
    .READY_FREE (8)
  ) u_fifo (
    .clk         (clk_core),
    .rst_n       (front_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .hold        (bist_hold),
    .push        (beat_valid),
    .push_data   (beat_data),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_waited (head_waited),
    .empty       (fifo_empty),
    .ready       (smp_ready)
  );

  assign head_samples = head_data[63:0];
  assign head_chain   = head_data[69:64];
  assign head_half    = head_data[70];
  assign head_parity  = head_data[71];
  assign head_stamp   = head_data[75:72];

  // Decode only while no bank queue can overflow
  for (genvar bank = 0; bank < 8; bank++) begin : g_room
    assign bank_room[bank] = 3'(queue_count[bank] + update_valid[bank] + decoder_direction_valid[bank % 4]) <= 3'd3;
  end

  assign pop = head_valid && (&bank_room);

  // Decode the beat into pair updates
  pair_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk             (clk_core),
    .rst_n           (front_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .load            (pop),
    .chain           (head_chain),
    .half            (head_half),
    .samples_in      (head_samples),
    .tx_mask         (tx_mask),
    .sign_mask       (sign_mask),
    .stamp_in        (head_stamp),
    .waited_in       (head_waited),
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_negative   (lane_negative),
    .samples         (lane_samples),
    .address         (lane_address),
    .direction_valid (decoder_direction_valid),
    .stamp           (decoder_stamp),
    .waited          (decoder_waited)
  );

  // Route each lane to its bank
  lane_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk           (clk_core),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_negative (lane_negative),
    .samples       (lane_samples),
    .address       (lane_address),
    .stamp_in      (decoder_stamp),
    .waited_in     (decoder_waited),
    .bank_valid    (update_valid),
    .bank_address  (update_address),
    .bank_value    (update_value),
    .stamp         (update_stamp),
    .waited        (update_waited)
  );

  // Clear every valid bit on request and after BIST
  assign clear_valid = clear_pin || bist_clear;

  // Accumulate in the banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        ram_read_enable;
    logic [6:0]  ram_read_address;
    logic [63:0] ram_read_data;
    logic        ram_write_enable;
    logic [6:0]  ram_write_address;
    logic [63:0] ram_write_data;

    bank_pipeline u_pipeline (
      .clk               (clk_core),
      .rst_n             (bank_rst_n[bank]),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .update_valid      (update_valid[bank]),
      .update_address    (update_address[bank]),
      .update_value      (update_value[bank]),
      .update_stamp      (update_stamp[bank]),
      .update_waited     (update_waited[bank]),
      .queue_count       (queue_count[bank]),
      .bist_hold         (bist_hold),
      .bist_run          (bist_run),
      .bist_read         (bist_bank_read),
      .bist_write        (bist_bank_write),
      .bist_address      (bist_address[6:0]),
      .bist_bit          (bist_pattern),
      .host_read         (host_read[bank]),
      .host_address      (host_address),
      .solver_read       (solver_read[bank]),
      .solver_address    (solver_address[bank]),
      .clear             (clear_valid),
      .cycle_stamp       (cycle_stamp),
      .ram_read_enable   (ram_read_enable),
      .ram_read_address  (ram_read_address),
      .ram_read_data     (ram_read_data),
      .ram_write_enable  (ram_write_enable),
      .ram_write_address (ram_write_address),
      .ram_write_data    (ram_write_data),
      .read_word         (bank_words[bank]),
      .busy              (pipeline_busy[bank]),
      .saturated         (saturated[bank])
    );

    bank_ram u_bank (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .read_enable   (ram_read_enable),
      .read_address  (ram_read_address),
      .read_data     (ram_read_data),
      .write_enable  (ram_write_enable),
      .write_address (ram_write_address),
      .write_data    (ram_write_data)
    );

    assign queue_empty[bank] = queue_count[bank] == 3'd0;
  end

  // Share the result memory between BIST, solver and readback
  always_comb begin
    if (bist_run) begin
      result_enable     = bist_result_enable;
      result_write      = bist_result_write;
      result_address    = bist_address;
      result_write_data = {64{bist_pattern}};
    end else if (solver_result_enable) begin
      result_enable     = 1'b1;
      result_write      = solver_result_write;
      result_address    = solver_result_address;
      result_write_data = solver_result_data;
    end else begin
      result_enable     = host_result_read;
      result_write      = 1'b0;
      result_address    = host_result_address;
      result_write_data = solver_result_data;
    end
  end

  result_ram u_result (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .enable       (result_enable),
    .write_enable (result_write),
    .address      (result_address),
    .write_data   (result_write_data),
    .read_data    (result_read_data)
  );

  // Register the result word once after each read
  always_ff @(posedge clk_core) begin
    if (!solver_rst_n) begin
      result_read_issued <= 1'b0;
    end else begin
      result_read_issued <= result_enable && !result_write;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (result_read_issued),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_word <= result_read_data;
  end

  // Read back spectra and results for the host
  readback u_readback (
    .clk            (clk_core),
    .rst_n          (readback_rst_n),
    .scan_en        (scan_en),
    .rd_req         (rd_req),
    .rd_sel         (rd_sel),
    .rd_addr        (rd_addr),
    .block          (solve_pin || solve_pending || solve_start || solver_busy || bist_hold),
    .rd_ready       (rd_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .host_read      (host_read),
    .host_address   (host_address),
    .result_read    (host_result_read),
    .result_address (host_result_address),
    .bank_words     (bank_words),
    .result_word    (result_word)
  );

  // Take the control pulses at the pins
  always_ff @(posedge clk_core) begin
    if (!front_rst_n) begin
      clear_pin <= 1'b0;
      solve_pin <= 1'b0;
    end else begin
      clear_pin <= ctl_clear;
      solve_pin <= ctl_solve;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ctl_solve) begin
      iterations_pin <= ctl_iterations;
      shift_pin      <= ctl_shift;
    end
  end

  // Start the solver a cycle after the port takes the request, because rd_ready
  // falls only then and a readback taken meanwhile still needs the read ports.
  // Hold the start while BIST runs.
  always_ff @(posedge clk_core) begin
    if (!solver_rst_n) begin
      solve_pending <= 1'b0;
      solve_start   <= 1'b0;
    end else begin
      solve_pending <= (solve_pending || solve_pin) && bist_hold;
      solve_start   <= (solve_pending || solve_pin) && !bist_hold;
    end
  end

  als_solver u_solver (
    .clk                 (clk_core),
    .rst_n               (solver_rst_n),
    .test_mode           (test_mode),
    .start               (solve_start),
    .iterations          (iterations_pin),
    .shift               (shift_pin),
    .busy                (solver_busy),
    .bank_read_enable    (solver_read),
    .bank_read_address   (solver_address),
    .bank_read_data      (bank_words),
    .result_enable       (solver_result_enable),
    .result_write_enable (solver_result_write),
    .result_address      (solver_result_address),
    .result_write_data   (solver_result_data),
    .result_read_data    (result_word)
  );

  // Test the memories
  memory_bist u_bist (
    .clk           (clk_core),
    .rst_n         (bist_rst_n),
    .bist_start    (bist_start),
    .solver_active (solve_start || solver_busy),
    .hold          (bist_hold),
    .run           (bist_run),
    .bank_read     (bist_bank_read),
    .bank_write    (bist_bank_write),
    .result_enable (bist_result_enable),
    .result_write  (bist_result_write),
    .address       (bist_address),
    .pattern       (bist_pattern),
    .clear         (bist_clear),
    .bank_words    (bank_words),
    .result_word   (result_word),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Report status
  always_ff @(posedge clk_core) begin
    if (!front_rst_n) begin
      sts_idle     <= 1'b0;
      sts_solving  <= 1'b0;
      sts_overflow <= 1'b0;
    end else begin
      sts_idle     <= !beat_valid && fifo_empty && !(|decoder_direction_valid) && !(|update_valid) && (&queue_empty) && !(|pipeline_busy);
      sts_solving  <= solve_pin || solve_pending || solve_start || solver_busy;
      sts_overflow <= !clear_pin && (sts_overflow || (|saturated));
    end
  end

endmodule
