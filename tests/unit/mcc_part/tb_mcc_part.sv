// Partition smoke test
module tb_mcc_part;

  typedef struct {
    bit          valid;
    bit          first;
    bit [5:0]    chain;
    bit          half;
    bit [63:0]   data;
    bit [63:0]   tx;
    bit [63:0]   sign;
  } beat_t;

  typedef struct {
    int          due;
    bit          check;
    logic [63:0] expected;
  } read_t;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid;
  logic        smp_first;
  logic [5:0]  smp_chain;
  logic        smp_half;
  logic [63:0] smp_data;
  logic        smp_ready;
  logic [63:0] ctx_tx_mask;
  logic [63:0] ctx_sign_mask;
  logic        ctl_clear = 1'b0;
  logic        ctl_solve = 1'b0;
  logic [3:0]  ctl_iterations = '0;
  logic [4:0]  ctl_shift = '0;
  logic        sts_idle;
  logic        sts_solving;
  logic        sts_overflow;
  logic        rd_req = 1'b0;
  logic        rd_sel = 1'b0;
  logic [9:0]  rd_addr = '0;
  logic        rd_ready;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic [7:0]  scan_out;

  localparam logic [63:0] INITIAL_RESULT = 64'h0000_4000_0000_4000;

  int          cycle = 0;
  int          errors = 0;
  bit          wrong_expect = 1'b0;
  bit          check_reads = 1'b1;

  beat_t       feed [$];
  beat_t       north;
  beat_t       column;
  beat_t       spine;
  logic        in_ready = 1'b0;

  logic signed [31:0] model_in_phase   [8][128];
  logic signed [31:0] model_quadrature [8][128];
  logic [63:0]        model_result     [256];
  bit                 model_overflow = 1'b0;

  read_t       pending [$];
  int          reads_returned = 0;
  int          ready_low_cycles = 0;
  int          deepest_queue = 0;
  int          direct_writes = 0;
  int          forwarded [3] = '{0, 0, 0};

  always #5 clk_core = !clk_core;

  mcc_part dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_chain      (smp_chain),
    .smp_half       (smp_half),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .ctx_tx_mask    (ctx_tx_mask),
    .ctx_sign_mask  (ctx_sign_mask),
    .ctl_clear      (ctl_clear),
    .ctl_solve      (ctl_solve),
    .ctl_iterations (ctl_iterations),
    .ctl_shift      (ctl_shift),
    .sts_idle       (sts_idle),
    .sts_solving    (sts_solving),
    .sts_overflow   (sts_overflow),
    .rd_req         (rd_req),
    .rd_sel         (rd_sel),
    .rd_addr        (rd_addr),
    .rd_ready       (rd_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Model the top's ingress: a registered ready and three stages to the pins
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    in_ready <= rst_n && smp_ready;
    if (in_ready && feed.size() > 0) begin
      north <= feed.pop_front();
    end else begin
      north.valid <= 1'b0;
    end
    column <= north;
    spine  <= column;
  end

  assign smp_valid     = spine.valid;
  assign smp_first     = spine.valid && spine.first;
  assign smp_chain     = spine.chain;
  assign smp_half      = spine.half;
  assign smp_data      = spine.data;
  assign ctx_tx_mask   = spine.tx;
  assign ctx_sign_mask = spine.sign;

  // Check every readback against its request
  always @(posedge clk_core) begin
    if (rst_n && rd_valid) begin
      if (pending.size() == 0) begin
        $display("ERROR: rd_valid without a request at cycle %0d", cycle);
        errors++;
      end else begin
        read_t request;
        request = pending.pop_front();
        if (request.due != cycle) begin
          $display("ERROR: readback returned at cycle %0d, expected %0d", cycle, request.due);
          errors++;
        end
        if (request.check && rd_data !== request.expected) begin
          $display("ERROR: readback data %h, expected %h", rd_data, request.expected);
          errors++;
        end
        reads_returned++;
      end
    end
    if (rd_req && rd_ready) begin
      read_t request;
      request.due      = cycle + 4;
      request.check    = check_reads;
      request.expected = rd_sel ? model_result[rd_addr[7:0]] : model_word(int'(rd_addr[9:7]), int'(rd_addr[6:0]));
      if (wrong_expect && request.check) begin
        request.expected[0] = !request.expected[0];
        wrong_expect        = 1'b0;
      end
      pending.push_back(request);
    end
  end

  // Watch backpressure, queue depth and updates that met no conflict
  always @(posedge clk_core) begin
    if (rst_n && !smp_ready) begin
      ready_low_cycles++;
    end
    if (int'(dut.g_bank[5].u_pipeline.queue_count) > deepest_queue) begin
      deepest_queue = int'(dut.g_bank[5].u_pipeline.queue_count);
    end
    if (dut.g_bank[0].u_pipeline.write_valid && !dut.g_bank[0].u_pipeline.write_waited) begin
      direct_writes++;
    end
    if (rst_n && dut.u_bist.run && (dut.solver_busy || dut.solve_start)) begin
      $display("ERROR: BIST and the solver ran together at cycle %0d", cycle);
      errors++;
    end
    if (dut.g_bank[0].u_pipeline.add_valid && dut.g_bank[0].u_pipeline.add_forward) begin
      forwarded[0]++;
    end
    if (dut.g_bank[0].u_pipeline.hit_write) begin
      forwarded[1]++;
    end
    if (dut.g_bank[0].u_pipeline.hit_written) begin
      forwarded[2]++;
    end
  end

  function automatic logic signed [31:0] saturate(input longint value);
    if (value > 64'sd2147483647) begin
      model_overflow = 1'b1;
      return 32'sh7fffffff;
    end
    if (value < -64'sd2147483648) begin
      model_overflow = 1'b1;
      return 32'sh80000000;
    end
    return 32'(value);
  endfunction

  function automatic logic [63:0] model_word(input int bank, input int word);
    return {model_quadrature[bank][word], model_in_phase[bank][word]};
  endfunction

  task automatic clear_model();
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 128; word++) begin
        model_in_phase[bank][word]   = '0;
        model_quadrature[bank][word] = '0;
      end
    end
    model_overflow = 1'b0;
  endtask

  // Accumulate one beat in the model, straight from the pair rule
  task automatic model_beat(input beat_t beat, input bit [63:0] tx, input bit [63:0] sign);
    int row;
    int col;
    int neighbour_row;
    int neighbour_col;
    int neighbour;
    int word;
    longint in_phase;
    longint quadrature;

    row  = int'(beat.chain) / 8;
    col  = int'(beat.chain) % 8;
    word = int'({beat.half, beat.chain});
    if (tx[beat.chain]) begin
      return;
    end
    for (int direction = 0; direction < 4; direction++) begin
      neighbour_row = row + (direction == 0 ? -1 : direction == 2 ? 1 : 0);
      neighbour_col = col + (direction == 1 ? 1 : direction == 3 ? -1 : 0);
      if (neighbour_row < 0 || neighbour_row > 7 || neighbour_col < 0 || neighbour_col > 7) begin
        continue;
      end
      neighbour = neighbour_row * 8 + neighbour_col;
      if (!tx[neighbour]) begin
        continue;
      end
      for (int sample = 0; sample < 2; sample++) begin
        in_phase   = longint'($signed(beat.data[32*sample+:16]));
        quadrature = longint'($signed(beat.data[32*sample+16+:16]));
        if (sign[neighbour]) begin
          in_phase   = -in_phase;
          quadrature = -quadrature;
        end
        model_in_phase[4*sample+direction][word]   = saturate(longint'(model_in_phase[4*sample+direction][word]) + in_phase);
        model_quadrature[4*sample+direction][word] = saturate(longint'(model_quadrature[4*sample+direction][word]) + quadrature);
      end
    end
  endtask

  // Queue one beat, or a gap of one cycle
  task automatic send_beat(input bit first, input int chain, input bit half, input bit [63:0] data,
                           input bit [63:0] tx, input bit [63:0] sign);
    beat_t beat;
    beat.valid = 1'b1;
    beat.first = first;
    beat.chain = 6'(chain);
    beat.half  = half;
    beat.data  = data;
    beat.tx    = tx;
    beat.sign  = sign;
    feed.push_back(beat);
    model_beat(beat, tx, sign);
  endtask

  task automatic send_gap();
    beat_t beat;
    beat.valid = 1'b0;
    beat.first = 1'b0;
    beat.chain = '0;
    beat.half  = 1'b0;
    beat.data  = '0;
    beat.tx    = '0;
    beat.sign  = '0;
    feed.push_back(beat);
  endtask

  function automatic bit [63:0] random_samples();
    return {$urandom(), $urandom()};
  endfunction

  // Queue a whole symbol of 128 beats
  task automatic send_symbol(input bit [63:0] tx, input bit [63:0] sign);
    for (int beat = 0; beat < 128; beat++) begin
      send_beat(beat == 0, beat / 2, beat[0], random_samples(), tx, sign);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk_core);
      if (feed.size() == 0 && !north.valid && !column.valid && !spine.valid && sts_idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk_core);
    signal = 1'b1;
    @(negedge clk_core);
    signal = 1'b0;
  endtask

  // Issue reads one per cycle while rd_ready allows
  task automatic read_range(input bit sel, input int first, input int count);
    int index;
    index = 0;
    while (index < count) begin
      @(negedge clk_core);
      if (rd_ready) begin
        rd_req  = 1'b1;
        rd_sel  = sel;
        rd_addr = 10'(first + index);
        index++;
      end else begin
        rd_req = 1'b0;
      end
    end
    @(negedge clk_core);
    rd_req = 1'b0;
  endtask

  task automatic wait_solver();
    while (sts_solving) begin
      @(negedge clk_core);
      if (sts_solving && rd_ready) begin
        $display("ERROR: rd_ready high while solving");
        errors++;
      end
    end
  endtask

  task automatic wait_reads();
    while (pending.size() > 0) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
  endtask

  task automatic expect_flag(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      $display("ERROR: %s is %b, expected %b at cycle %0d", name, value, expected, cycle);
      errors++;
    end
  endtask

  // Build a Hadamard context from the reset group table
  task automatic hadamard_context(input int group, input int chip, output bit [63:0] tx, output bit [63:0] sign);
    int rank;
    tx   = '0;
    sign = '0;
    rank = 0;
    for (int antenna = 0; antenna < 64; antenna++) begin
      if ((antenna % 8 + 3 * (antenna / 8)) % 8 == group) begin
        tx[antenna]   = 1'b1;
        sign[antenna] = ^(3'(rank) & 3'(chip));
        rank++;
      end
    end
  endtask

  initial begin
    bit [63:0] tx;
    bit [63:0] sign;
    int        start_cycle;
    int        solve_cycle;

    if ($test$plusargs("wrong_expect")) begin
      wrong_expect = 1'b1;
    end
    void'($urandom(7));
    north.valid  = 1'b0;
    column.valid = 1'b0;
    spine.valid  = 1'b0;
    clear_model();
    for (int word = 0; word < 256; word++) begin
      model_result[word] = '0;
    end

    // Reset
    $display("[%0d] reset", cycle);
    wait_cycles(16);
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_cycles(3);
    expect_flag("smp_ready", smp_ready, 1'b1);
    expect_flag("rd_ready", rd_ready, 1'b1);
    expect_flag("sts_idle", sts_idle, 1'b1);
    expect_flag("sts_solving", sts_solving, 1'b0);
    expect_flag("bist_done", bist_done, 1'b0);

    // Three symbols: single antenna, Hadamard and random contexts
    $display("[%0d] clear and send three symbols", cycle);
    pulse(ctl_clear);
    send_symbol(64'd1 << 19, 64'd0);
    hadamard_context(2, 5, tx, sign);
    send_symbol(tx, sign);
    send_symbol({$urandom(), $urandom()}, {$urandom(), $urandom()});
    wait_idle();
    $display("[%0d] read back all 1024 spectra words", cycle);
    read_range(1'b0, 0, 1024);
    wait_reads();
    $display("[%0d] %0d updates to bank 0 written 7 edges after the port", cycle, direct_writes);
    if (direct_writes == 0) begin
      $display("ERROR: no update took the pipeline without a conflict");
      errors++;
    end

    // Back-to-back updates of one word at distances 1 to 4
    $display("[%0d] forwarding: one word updated at distances 1, 2, 3 and 4", cycle);
    tx   = (64'd1 << 19) | (64'd1 << 28) | (64'd1 << 35) | (64'd1 << 26);
    sign = (64'd1 << 28) | (64'd1 << 26);
    send_beat(1'b1, 27, 1'b1, random_samples(), tx, sign);
    send_beat(1'b0, 27, 1'b1, random_samples(), tx, sign);
    send_gap();
    send_beat(1'b0, 27, 1'b1, random_samples(), tx, sign);
    send_gap();
    send_gap();
    send_beat(1'b0, 27, 1'b1, random_samples(), tx, sign);
    send_gap();
    send_gap();
    send_gap();
    send_beat(1'b0, 27, 1'b1, random_samples(), tx, sign);
    for (int index = 0; index < 12; index++) begin
      send_beat(1'b0, 27, 1'b1, random_samples(), tx, sign);
    end
    wait_idle();
    read_range(1'b0, 0, 1024);
    wait_reads();
    $display("[%0d] bank 0 forwarded %0d writes at edge 7, %0d at edge 6 and %0d at edge 5", cycle,
             forwarded[0], forwarded[1], forwarded[2]);
    if (forwarded[0] == 0 || forwarded[1] == 0 || forwarded[2] == 0) begin
      $display("ERROR: a forwarding path was not used");
      errors++;
    end

    // Saturate one word in four banks, then clear
    $display("[%0d] saturation: 66000 updates of one word", cycle);
    pulse(ctl_clear);
    clear_model();
    wait_cycles(2);
    expect_flag("sts_overflow", sts_overflow, 1'b0);
    tx   = (64'd1 << 1) | (64'd1 << 17);
    sign = 64'd1 << 17;
    for (int index = 0; index < 66000; index++) begin
      send_beat(index == 0, 9, 1'b0, {16'sd32767, -16'sd32768, -16'sd32768, 16'sd32767}, tx, sign);
    end
    wait_idle();
    wait_cycles(2);
    expect_flag("sts_overflow", sts_overflow, model_overflow);
    read_range(1'b0, 0, 1024);
    wait_reads();
    if (model_word(0, 9) != {32'sh80000000, 32'sh7fffffff} || model_word(2, 9) != {32'sh7fffffff, 32'sh80000000}) begin
      $display("ERROR: model did not saturate");
      errors++;
    end
    pulse(ctl_clear);
    clear_model();
    wait_cycles(2);
    expect_flag("sts_overflow after clear", sts_overflow, 1'b0);
    read_range(1'b0, 0, 16);
    wait_reads();

    // Readbacks of one bank during a burst fill its queue and stop the FIFO
    $display("[%0d] readback during a burst", cycle);
    ready_low_cycles = 0;
    check_reads      = 1'b0;
    send_symbol({$urandom(), $urandom()} | 64'h0000_0000_0001_0000, {$urandom(), $urandom()});
    send_symbol({$urandom(), $urandom()}, {$urandom(), $urandom()});
    wait_cycles(12);
    read_range(1'b0, 5 * 128, 96);
    read_range(1'b0, 0, 64);
    wait_idle();
    wait_reads();
    check_reads = 1'b1;
    $display("[%0d] smp_ready low for %0d cycles, bank 5 queue reached %0d", cycle, ready_low_cycles, deepest_queue);
    if (ready_low_cycles == 0 || deepest_queue < 2) begin
      $display("ERROR: the burst met no backpressure");
      errors++;
    end
    read_range(1'b0, 0, 1024);
    wait_reads();

    // Solve without iterations, with readbacks taken in the cycles around the request
    $display("[%0d] solve with no iterations", cycle);
    for (int word = 0; word < 256; word++) begin
      model_result[word] = INITIAL_RESULT;
    end
    @(negedge clk_core);
    ctl_iterations = 4'd0;
    ctl_shift      = 5'd3;
    ctl_solve      = 1'b1;
    rd_req         = 1'b1;
    rd_sel         = 1'b0;
    rd_addr        = 10'd1;
    solve_cycle    = cycle;
    @(negedge clk_core);
    ctl_solve = 1'b0;
    expect_flag("rd_ready in the cycle after ctl_solve", rd_ready, 1'b1);
    rd_addr = 10'd129;
    @(negedge clk_core);
    rd_req = 1'b0;
    expect_flag("rd_ready two cycles after ctl_solve", rd_ready, 1'b0);
    expect_flag("sts_solving two cycles after ctl_solve", sts_solving, 1'b1);
    wait_solver();
    $display("[%0d] solver finished after %0d cycles", cycle, cycle - solve_cycle);
    read_range(1'b1, 0, 256);
    wait_reads();

    // Solve the spectra of the burst, checking only the handshake
    $display("[%0d] solve with two iterations", cycle);
    check_reads    = 1'b0;
    ctl_iterations = 4'd2;
    ctl_shift      = 5'd6;
    solve_cycle    = cycle;
    pulse(ctl_solve);
    wait_cycles(1);
    wait_solver();
    $display("[%0d] solver finished after %0d cycles", cycle, cycle - solve_cycle);
    read_range(1'b1, 0, 256);
    wait_reads();
    check_reads = 1'b1;

    // BIST with traffic waiting, then a clean start
    $display("[%0d] BIST", cycle);
    send_symbol({$urandom(), $urandom()}, {$urandom(), $urandom()});
    wait_cycles(20);
    @(negedge clk_core);
    bist_start  = 1'b1;
    start_cycle = cycle;
    wait_cycles(3);
    expect_flag("rd_ready during BIST", rd_ready, 1'b0);
    expect_flag("smp_ready during BIST", smp_ready, 1'b0);
    while (!bist_done) begin
      @(negedge clk_core);
    end
    $display("[%0d] BIST done after %0d cycles, fail %b", cycle, cycle - start_cycle, bist_fail);
    expect_flag("bist_fail", bist_fail, 1'b0);
    wait_idle();
    @(negedge clk_core);
    bist_start = 1'b0;
    wait_cycles(3);
    expect_flag("bist_done after start falls", bist_done, 1'b0);

    // Clear the model where BIST left zeros, and send a fresh symbol
    pulse(ctl_clear);
    clear_model();
    for (int word = 0; word < 256; word++) begin
      model_result[word] = '0;
    end
    read_range(1'b1, 0, 256);
    wait_reads();
    send_symbol({$urandom(), $urandom()}, {$urandom(), $urandom()});
    wait_idle();
    read_range(1'b0, 0, 1024);
    wait_reads();

    // BIST must catch a stuck bit
    $display("[%0d] BIST with a stuck read data bit in bank 3", cycle);
    @(negedge clk_core);
    force dut.g_bank[3].ram_read_data[17] = 1'b1;
    bist_start = 1'b1;
    while (!bist_done) begin
      @(negedge clk_core);
    end
    release dut.g_bank[3].ram_read_data[17];
    expect_flag("bist_fail with a stuck bit", bist_fail, 1'b1);
    @(negedge clk_core);
    bist_start = 1'b0;
    wait_cycles(4);

    // A BIST requested during a solve waits for it, and a solve requested during BIST waits too
    $display("[%0d] BIST requested while solving, then a solve requested during BIST", cycle);
    pulse(ctl_solve);
    wait_cycles(5);
    bist_start = 1'b1;
    while (!bist_done) begin
      @(negedge clk_core);
    end
    bist_start = 1'b0;
    wait_cycles(3);
    bist_start = 1'b1;
    wait_cycles(40);
    pulse(ctl_solve);
    wait_cycles(2);
    expect_flag("sts_solving while BIST holds the solve", sts_solving, 1'b1);
    while (!bist_done) begin
      @(negedge clk_core);
    end
    expect_flag("bist_fail after the waits", bist_fail, 1'b0);
    while (sts_solving) begin
      @(negedge clk_core);
    end
    bist_start = 1'b0;
    wait_cycles(4);

    $display("[%0d] %0d readbacks returned", cycle, reads_returned);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
