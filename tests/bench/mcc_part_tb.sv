// Partition bench
`timescale 1ns/100fs

module mcc_part_tb;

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
    bit          sel;
    bit [9:0]    address;
    logic [63:0] expected;
  } read_t;

  localparam logic [63:0] INITIAL_RESULT = 64'h0000_4000_0000_4000;
  localparam int          MARCH_CYCLES   = 10 * 256;

  // Ports of the design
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        scan_fill = 1'b0;
  logic        scan_dirty = 1'b0;

  mcc_part dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  // Bench state
  real         period_ns = 0.943;
  string       test_name = "";
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  beat_t       feed [$];
  beat_t       north = '{default: '0};
  beat_t       column = '{default: '0};
  beat_t       spine = '{default: '0};
  logic        ready_spine = 1'b0;
  logic        in_ready = 1'b0;

  longint      model_in_phase   [8][128];
  longint      model_quadrature [8][128];
  bit          dirty            [8][128];
  logic [63:0] model_result     [256];
  bit          model_overflow = 1'b0;
  bit          results_known = 1'b0;

  read_t       pending [$];
  int          reads_checked = 0;
  int          reads_unchecked = 0;
  int          mute_reads = 0;
  bit          quiet_control = 1'b0;
  bit          overflow_free = 1'b0;
  int          ready_low_cycles = 0;
  bit [3:0]    beat_history = '0;
  bit [3:0]    reset_history = '0;
  bit          fault_planted = 1'b0;

  // Count errors and stop early when they pile up
  task automatic report_error(input string message);
    errors++;
    $display("ERROR [%0d]: %s", cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  function automatic void expect_bit(input string name, input logic value, input logic expected);
    checks++;
    if (value !== expected) begin
      errors++;
      $display("ERROR [%0d]: %s is %b, expected %b", cycle, name, value, expected);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks > 0 && reads_checked > 0) begin
      $display("%0d checks and %0d readbacks passed, %0d readbacks not compared", checks, reads_checked, reads_unchecked);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %0d checks and %0d readbacks", errors, checks, reads_checked);
      $display("BENCH FAIL");
      $error("mcc_part_tb: test %s failed", test_name);
    end
    $finish;
  endtask

  // Model the top's ingress: ready passes two registers, the beat three more
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      ready_spine  <= 1'b0;
      in_ready     <= 1'b0;
      north.valid  <= 1'b0;
      column.valid <= 1'b0;
      spine.valid  <= 1'b0;
    end else begin
      ready_spine <= smp_ready;
      in_ready    <= ready_spine;
      if (in_ready && feed.size() > 0) begin
        north <= feed.pop_front();
      end else begin
        north.valid <= 1'b0;
      end
      column <= north;
      spine  <= column;
    end

    // Fill the port registers with random data in shift, as the top's
    // chains do through its spine registers
    if (scan_fill) begin
      spine.valid <= 1'($urandom);
      spine.first <= 1'($urandom);
      spine.chain <= 6'($urandom);
      spine.half  <= 1'($urandom);
      spine.data  <= {$urandom, $urandom};
      spine.tx    <= {$urandom, $urandom};
      spine.sign  <= {$urandom, $urandom};
      scan_in     <= 8'($urandom);
    end
  end

  assign smp_valid     = spine.valid;
  assign smp_first     = spine.valid && spine.first;
  assign smp_chain     = spine.chain;
  assign smp_half      = spine.half;
  assign smp_data      = spine.data;
  assign ctx_tx_mask   = spine.tx;
  assign ctx_sign_mask = spine.sign;

  // Check every readback for its cycle and its word
  always @(posedge clk_core) begin
    if (mute_reads > 0) begin
      mute_reads = mute_reads - 1;
    end else if (rst_n && !scan_dirty) begin
      if (rd_valid) begin
        if (pending.size() == 0) begin
          report_error("rd_valid without a request");
        end else begin
          read_t request;
          request = pending.pop_front();
          if (request.due != cycle) begin
            report_error($sformatf("readback of %0d:%03x returned at %0d, expected %0d", request.sel, request.address, cycle, request.due));
          end
          if (!request.check) begin
            reads_unchecked++;
          end else if (rd_data !== request.expected) begin
            report_error($sformatf("readback of %0d:%03x gave %h, expected %h", request.sel, request.address, rd_data, request.expected));
          end else begin
            reads_checked++;
          end
        end
      end
      if (rd_req && rd_ready) begin
        read_t request;
        request.due     = cycle + 4;
        request.sel     = rd_sel;
        request.address = rd_addr;
        if (rd_sel) begin
          request.check    = results_known;
          request.expected = model_result[rd_addr[7:0]];
        end else begin
          request.check    = !dirty[rd_addr[9:7]][rd_addr[6:0]];
          request.expected = model_word(int'(rd_addr[9:7]), int'(rd_addr[6:0]));
        end
        pending.push_back(request);
      end
    end
  end

  // Watch the status outputs in every cycle
  always @(posedge clk_core) begin
    beat_history  <= {beat_history[2:0], smp_valid};
    reset_history <= {reset_history[2:0], rst_n};
    if (rst_n && !smp_ready) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
    if (&reset_history && beat_history[1] && sts_idle && !scan_dirty) begin
      report_error("sts_idle high two cycles after a beat reached the port");
    end
    if (quiet_control && rst_n && !scan_dirty) begin
      if (!rd_ready || !smp_ready || sts_solving || bist_done || bist_fail) begin
        report_error($sformatf("idle partition shows rd_ready %b smp_ready %b sts_solving %b bist_done %b bist_fail %b",
                        rd_ready, smp_ready, sts_solving, bist_done, bist_fail));
      end
    end
    if (overflow_free && rst_n && sts_overflow && !scan_dirty) begin
      report_error("sts_overflow high without a saturation");
    end
  end

  // Model the banks
  function automatic longint saturate(input longint value);
    if (value > 64'sd2147483647) begin
      model_overflow = 1'b1;
      overflow_free  = 1'b0;
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      model_overflow = 1'b1;
      overflow_free  = 1'b0;
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic logic [63:0] model_word(input int bank, input int word);
    return {32'(model_quadrature[bank][word]), 32'(model_in_phase[bank][word])};
  endfunction

  function automatic void clear_model();
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 128; word++) begin
        model_in_phase[bank][word]   = 0;
        model_quadrature[bank][word] = 0;
        dirty[bank][word]            = 1'b0;
      end
    end
    model_overflow = 1'b0;
  endfunction

  function automatic int neighbour(input int chain, input int direction);
    int row;
    int col;
    row = chain / 8 + (direction == 0 ? -1 : direction == 2 ? 1 : 0);
    col = chain % 8 + (direction == 1 ? 1 : direction == 3 ? -1 : 0);
    if (row < 0 || row > 7 || col < 0 || col > 7) begin
      return -1;
    end
    return row * 8 + col;
  endfunction

  // Apply the pair rule to one beat
  function automatic void model_beat(input beat_t beat);
    int     other;
    int     word;
    longint in_phase;
    longint quadrature;
    word = int'({beat.half, beat.chain});
    if (beat.tx[beat.chain]) begin
      return;
    end
    for (int direction = 0; direction < 4; direction++) begin
      other = neighbour(int'(beat.chain), direction);
      if (other < 0 || !beat.tx[other]) begin
        continue;
      end
      for (int sample = 0; sample < 2; sample++) begin
        in_phase   = longint'($signed(beat.data[32*sample+:16]));
        quadrature = longint'($signed(beat.data[32*sample+16+:16]));
        if (beat.sign[other]) begin
          in_phase   = -in_phase;
          quadrature = -quadrature;
        end
        model_in_phase[4*sample+direction][word]   = saturate(model_in_phase[4*sample+direction][word] + in_phase);
        model_quadrature[4*sample+direction][word] = saturate(model_quadrature[4*sample+direction][word] + quadrature);
        dirty[4*sample+direction][word]            = 1'b1;
      end
    end
  endfunction

  // Model the solver
  typedef struct {
    longint re;
    longint im;
  } pair_t;

  function automatic longint limit16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic pair_t spectrum(input int bank, input int word, input int shift);
    pair_t value;
    value.re = limit16(model_in_phase[bank][word] >>> shift);
    value.im = limit16(model_quadrature[bank][word] >>> shift);
    return value;
  endfunction

  function automatic pair_t multiply(input pair_t x, input pair_t y);
    pair_t product;
    product.re = limit16((x.re * y.re - x.im * y.im) >>> 14);
    product.im = limit16((x.re * y.im + x.im * y.re) >>> 14);
    return product;
  endfunction

  function automatic pair_t conjugate_multiply(input pair_t x, input pair_t y);
    pair_t product;
    product.re = (x.re * y.re + x.im * y.im) >>> 3;
    product.im = (x.re * y.im - x.im * y.re) >>> 3;
    return product;
  endfunction

  function automatic longint norm(input pair_t x);
    return (x.re * x.re + x.im * x.im) >>> 3;
  endfunction

  // Multiply by the reciprocal of the denominator's top 16 bits, as the ratio unit does
  function automatic pair_t divide(input pair_t numerator, input longint denominator);
    longint reciprocal;
    int     zeros;
    pair_t  quotient;
    zeros = 0;
    while ((denominator << zeros) < 64'sd2147483648) begin
      zeros++;
    end
    reciprocal  = 64'sd2147483648 / ((denominator << zeros) >>> 16);
    quotient.re = limit16((numerator.re * reciprocal) >>> (33 - zeros));
    quotient.im = limit16((numerator.im * reciprocal) >>> (33 - zeros));
    return quotient;
  endfunction

  function automatic pair_t response(input int address, input bit receive);
    logic [31:0] half_word;
    pair_t       value;
    half_word = receive ? model_result[address][63:32] : model_result[address][31:0];
    value.re  = longint'($signed(half_word[15:0]));
    value.im  = longint'($signed(half_word[31:16]));
    return value;
  endfunction

  // Fit one chain's t (transmit step) or r from its neighbours' words
  function automatic void solve_chain(input int subcarrier, input int chain, input int shift, input bit transmit);
    int     sample;
    int     half;
    int     other;
    pair_t  forward;
    pair_t  backward;
    pair_t  first;
    pair_t  second;
    pair_t  term;
    pair_t  numerator;
    pair_t  factor;
    pair_t  fitted;
    longint denominator;
    sample      = subcarrier % 2;
    half        = subcarrier / 2;
    numerator   = '{0, 0};
    denominator = 0;
    for (int direction = 0; direction < 4; direction++) begin
      other = neighbour(chain, direction);
      if (other < 0) begin
        continue;
      end
      forward  = spectrum(4 * sample + (direction + 2) % 4, 64 * half + other, shift);
      backward = spectrum(4 * sample + direction, 64 * half + chain, shift);
      first    = multiply(backward, response(64 * subcarrier + other, 1'b1));
      second   = multiply(forward, response(64 * subcarrier + other, 1'b0));
      if (transmit) begin
        term        = conjugate_multiply(first, second);
        denominator += norm(first);
      end else begin
        term        = conjugate_multiply(second, first);
        denominator += norm(second);
      end
      numerator.re += term.re;
      numerator.im += term.im;
    end
    if (denominator == 0) begin
      return;
    end
    factor = divide(numerator, denominator);
    fitted = multiply(factor, response(64 * subcarrier + chain, transmit));
    if (transmit) begin
      model_result[64 * subcarrier + chain][31:0] = {16'(fitted.im), 16'(fitted.re)};
    end else begin
      model_result[64 * subcarrier + chain][63:32] = {16'(fitted.im), 16'(fitted.re)};
    end
  endfunction

  // Start every word at t = r = 1, then alternate transmit and receive steps
  function automatic void model_solve(input int iterations, input int shift);
    for (int subcarrier = 0; subcarrier < 4; subcarrier++) begin
      for (int chain = 0; chain < 64; chain++) begin
        model_result[64 * subcarrier + chain] = INITIAL_RESULT;
      end
      for (int iteration = 0; iteration < iterations; iteration++) begin
        for (int chain = 0; chain < 64; chain++) begin
          solve_chain(subcarrier, chain, shift, 1'b1);
        end
        for (int chain = 0; chain < 64; chain++) begin
          solve_chain(subcarrier, chain, shift, 1'b0);
        end
      end
    end
  endfunction

  // Queue beats and gaps for the ingress
  function automatic void send_beat(input bit first, input int chain, input bit half, input bit [63:0] data,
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
    model_beat(beat);
  endfunction

  function automatic void send_gap();
    beat_t beat;
    beat = '{default: '0};
    feed.push_back(beat);
  endfunction

  function automatic bit [63:0] random_samples();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [63:0] random_mask(input int percent);
    bit [63:0] mask;
    mask = '0;
    for (int antenna = 0; antenna < 64; antenna++) begin
      mask[antenna] = $urandom_range(99) < percent;
    end
    return mask;
  endfunction

  // Send a whole symbol of 128 beats
  function automatic void send_symbol(input bit [63:0] tx, input bit [63:0] sign);
    for (int beat = 0; beat < 128; beat++) begin
      send_beat(beat == 0, beat / 2, beat[0], random_samples(), tx, sign);
    end
  endfunction

  // Build a Hadamard context from the reset group table
  function automatic void hadamard_context(input int group, input int chip, output bit [63:0] tx, output bit [63:0] sign);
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
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait until the ingress is empty and the partition has been idle for four cycles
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
    @(negedge clk_core);
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 128; word++) begin
        dirty[bank][word] = 1'b0;
      end
    end
  endtask

  task automatic wait_reads();
    while (pending.size() > 0) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
  endtask

  // Issue one read per cycle while rd_ready allows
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

  task automatic check_all_spectra();
    read_range(1'b0, 0, 1024);
    wait_reads();
  endtask

  task automatic check_all_results();
    read_range(1'b1, 0, 256);
    wait_reads();
  endtask

  task automatic clear_partition();
    @(negedge clk_core);
    ctl_clear = 1'b1;
    @(negedge clk_core);
    ctl_clear = 1'b0;
    clear_model();
    wait_cycles(3);
    expect_bit("sts_overflow after ctl_clear", sts_overflow, 1'b0);
    overflow_free = 1'b1;
  endtask

  // Reset and check every output that reset defines
  task automatic reset_partition(input int length);
    quiet_control = 1'b0;
    overflow_free = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b0;
    feed.delete();
    pending.delete();
    mute_reads = length + 8;
    wait_cycles(length);
    rst_n = 1'b1;
    wait_cycles(4);
    clear_model();
    expect_bit("smp_ready after reset", smp_ready, 1'b1);
    expect_bit("rd_ready after reset", rd_ready, 1'b1);
    expect_bit("rd_valid after reset", rd_valid, 1'b0);
    expect_bit("sts_idle after reset", sts_idle, 1'b1);
    expect_bit("sts_solving after reset", sts_solving, 1'b0);
    expect_bit("sts_overflow after reset", sts_overflow, 1'b0);
    expect_bit("bist_done after reset", bist_done, 1'b0);
    expect_bit("bist_fail after reset", bist_fail, 1'b0);
    wait_cycles(6);
    quiet_control = 1'b1;
    overflow_free = 1'b1;
  endtask

  // Symbols with single, Hadamard, random and dense contexts
  task automatic test_symbols();
    bit [63:0] tx;
    bit [63:0] sign;
    $display("[%0d] symbols with single, Hadamard and random contexts", cycle);
    send_symbol(64'd1 << 19, 64'd0);
    send_symbol(64'd1 << 54, 64'd0);
    hadamard_context(2, 5, tx, sign);
    send_symbol(tx, sign);
    hadamard_context(7, 3, tx, sign);
    send_symbol(tx, sign);
    for (int symbol = 0; symbol < 4; symbol++) begin
      send_symbol(random_mask(50), random_mask(50));
    end
    send_symbol(random_mask(80), random_mask(50));
    send_symbol(~64'd0 ^ (64'd1 << 27), random_mask(50));
    wait_idle();
    check_all_spectra();
  endtask

  // One word updated at distances 1 to 4, then pairs of words one address bit apart
  task automatic test_forwarding();
    bit [63:0] tx;
    bit [63:0] sign;
    int        first_chain;
    int        second_chain;
    bit        first_half;
    bit        second_half;
    $display("[%0d] forwarding at distances 1 to 4", cycle);
    tx   = (64'd1 << 19) | (64'd1 << 28) | (64'd1 << 35) | (64'd1 << 26);
    sign = (64'd1 << 28) | (64'd1 << 26);
    send_beat(1'b1, 27, 1'b1, random_samples(), tx, sign);
    for (int distance = 1; distance <= 4; distance++) begin
      for (int gap = 1; gap < distance; gap++) begin
        send_gap();
      end
      send_beat(1'b0, 27, 1'b1, random_samples(), tx, sign);
    end
    for (int index = 0; index < 24; index++) begin
      send_beat(1'b0, 27, 1'b1, random_samples(), tx, sign);
    end
    wait_idle();
    check_all_spectra();

    $display("[%0d] forwarding between words one address bit apart", cycle);
    for (int round = 0; round < 56; round++) begin
      first_chain  = $urandom_range(63);
      first_half   = 1'($urandom_range(1));
      second_chain = first_chain;
      second_half  = first_half;
      if (round % 7 == 6) begin
        second_half = !first_half;
      end else begin
        second_chain = first_chain ^ (1 << (round % 7));
      end
      tx   = random_mask(60);
      tx[first_chain]  = 1'b0;
      tx[second_chain] = 1'b0;
      sign = random_mask(50);
      send_beat(1'b1, first_chain, first_half, random_samples(), tx, sign);
      for (int index = 1; index < 24; index++) begin
        if ($urandom_range(3) == 0) begin
          for (int gap = $urandom_range(1, 3); gap > 0; gap--) begin
            send_gap();
          end
        end
        if ($urandom_range(1) == 0) begin
          send_beat(1'b0, first_chain, first_half, random_samples(), tx, sign);
        end else begin
          send_beat(1'b0, second_chain, second_half, random_samples(), tx, sign);
        end
      end
    end
    wait_idle();
    check_all_spectra();
  endtask

  // Saturate one word in every bank in both directions, then clear
  task automatic test_saturation();
    bit [63:0] tx;
    bit [63:0] sign;
    $display("[%0d] saturation: 66000 updates of one word in every bank", cycle);
    clear_partition();
    tx   = (64'd1 << 1) | (64'd1 << 8) | (64'd1 << 10) | (64'd1 << 17);
    sign = (64'd1 << 10) | (64'd1 << 17);
    for (int index = 0; index < 66000; index++) begin
      send_beat(index == 0, 9, 1'b0, {16'sd32767, -16'sd32768, -16'sd32768, 16'sd32767}, tx, sign);
    end
    wait_idle();
    wait_cycles(2);
    expect_bit("sts_overflow after saturation", sts_overflow, 1'b1);
    if (!model_overflow) begin
      report_error("the model did not saturate");
    end
    check_all_spectra();
    $display("[%0d] clear after saturation", cycle);
    clear_partition();
    check_all_spectra();
  endtask

  // Hold one bank's read port with readbacks of words the burst leaves alone
  task automatic stall_bank(input int bank, input int reads);
    bit [63:0] tx;
    bit [63:0] sign;
    int        chains [$];
    bit        half;
    int        other;
    int        low_before;
    half = 1'(bank % 2);
    do begin
      tx   = random_mask(50);
      sign = random_mask(50);
      chains.delete();
      for (int chain = 0; chain < 64; chain++) begin
        other = neighbour(chain, bank % 4);
        if (!tx[chain] && other >= 0 && tx[other]) begin
          chains.push_back(chain);
        end
      end
    end while (chains.size() < 8);
    for (int index = 0; index < 64; index++) begin
      send_beat(index == 0, chains[$urandom_range(chains.size() - 1)], half, random_samples(), tx, sign);
    end
    low_before    = ready_low_cycles;
    quiet_control = 1'b0;
    read_range(1'b0, bank * 128 + (half ? 0 : 64) + $urandom_range(64 - reads), reads);
    read_range(1'b1, $urandom_range(255 - 32), 32);
    wait_idle();
    wait_reads();
    if (ready_low_cycles == low_before) begin
      report_error($sformatf("readbacks of bank %0d did not stop the ingress", bank));
    end
    quiet_control = 1'b1;
  endtask

  task automatic test_stalls();
    int bank;
    int half;
    $display("[%0d] readbacks hold each bank during a burst", cycle);
    for (int index = 0; index < 8; index++) begin
      stall_bank(index, 40);
    end
    for (int index = 0; index < 8; index++) begin
      stall_bank(7 - index, 24 + 2 * index);
    end
    $display("[%0d] smp_ready low for %0d cycles", cycle, ready_low_cycles);
    check_all_spectra();

    $display("[%0d] random readbacks during random traffic", cycle);
    quiet_control = 1'b0;
    for (int round = 0; round < 6; round++) begin
      half = round % 2;
      for (int symbol = 0; symbol < 2; symbol++) begin
        bit [63:0] tx;
        bit [63:0] sign;
        tx   = random_mask(50);
        sign = random_mask(50);
        for (int index = 0; index < 48; index++) begin
          send_beat(index == 0, $urandom_range(63), 1'(half), random_samples(), tx, sign);
        end
      end
      while (feed.size() > 0) begin
        @(negedge clk_core);
        rd_req = 1'b0;
        if (rd_ready && $urandom_range(9) < 7) begin
          bank    = (round < 3) ? (round * 3 + $urandom_range(1)) % 8 : $urandom_range(7);
          rd_req  = 1'b1;
          rd_sel  = 1'b0;
          rd_addr = 10'(bank * 128 + (half ? 0 : 64) + $urandom_range(63));
        end
      end
      @(negedge clk_core);
      rd_req = 1'b0;
      wait_idle();
      wait_reads();
    end
    quiet_control = 1'b1;
    check_all_spectra();
  endtask

  // A one-cycle reset at the pin while a bank queue and the FIFO are full
  task automatic test_reset_during_stall();
    bit [63:0] tx;
    bit [63:0] sign;
    $display("[%0d] one-cycle reset while the queues and the FIFO are full", cycle);
    quiet_control = 1'b0;
    tx   = (64'd1 << 19) | (64'd1 << 28) | (64'd1 << 35) | (64'd1 << 26);
    sign = 64'd0;
    for (int index = 0; index < 64; index++) begin
      send_beat(index == 0, 27, 1'(index % 2), random_samples(), tx, sign);
    end
    read_range(1'b0, 3 * 128 + 28, 40);
    if (smp_ready) begin
      report_error("smp_ready still high with bank 3 held");
    end
    reset_partition(1);
    check_all_spectra();
    tx = random_mask(50);
    for (int index = 0; index < 48; index++) begin
      send_beat(index == 0, 27, 1'(index % 2), random_samples(), tx, sign);
    end
    send_symbol(random_mask(50), random_mask(50));
    wait_idle();
    check_all_spectra();
  endtask

  // Solve with no iterations, with readbacks in the cycles around the request
  task automatic solve_initial();
    int solve_cycle;
    $display("[%0d] solve with no iterations", cycle);
    quiet_control = 1'b0;
    @(negedge clk_core);
    ctl_iterations = 4'd0;
    ctl_shift      = 5'd3;
    ctl_solve      = 1'b1;
    rd_req         = 1'b1;
    rd_sel         = 1'b0;
    rd_addr        = 10'd129;
    solve_cycle    = cycle;
    @(negedge clk_core);
    ctl_solve      = 1'b0;
    ctl_iterations = 4'd9;
    ctl_shift      = 5'd17;
    expect_bit("sts_solving in the cycle after ctl_solve", sts_solving, 1'b0);
    expect_bit("rd_ready in the cycle after ctl_solve", rd_ready, 1'b1);
    rd_sel  = 1'b1;
    rd_addr = 10'd77;
    @(negedge clk_core);
    rd_req = 1'b0;
    expect_bit("sts_solving two cycles after ctl_solve", sts_solving, 1'b1);
    expect_bit("rd_ready two cycles after ctl_solve", rd_ready, 1'b0);
    for (int word = 0; word < 256; word++) begin
      model_result[word] = INITIAL_RESULT;
    end
    wait_solver();
    $display("[%0d] solver finished after %0d cycles", cycle, cycle - solve_cycle);
    wait_reads();
    results_known = 1'b1;
    check_all_results();
    quiet_control = 1'b1;
  endtask

  task automatic wait_solver();
    int length;
    length = 0;
    while (sts_solving) begin
      @(negedge clk_core);
      length++;
      if (sts_solving && rd_ready) begin
        report_error("rd_ready high while solving");
      end
    end
    wait_cycles(2);
    expect_bit("rd_ready after the solve", rd_ready, 1'b1);
  endtask

  // Solve with iterations and compare every result word with the model. The
  // pins change in the cycle after the request, which the solve must ignore.
  task automatic solve_iterations(input int iterations, input int shift);
    int solve_cycle;
    $display("[%0d] solve with %0d iterations and shift %0d", cycle, iterations, shift);
    quiet_control = 1'b0;
    results_known = 1'b0;
    @(negedge clk_core);
    ctl_iterations = 4'(iterations);
    ctl_shift      = 5'(shift);
    ctl_solve      = 1'b1;
    solve_cycle    = cycle;
    @(negedge clk_core);
    ctl_solve      = 1'b0;
    ctl_iterations = 4'(iterations + 5);
    ctl_shift      = 5'(shift + 9);
    @(negedge clk_core);
    expect_bit("sts_solving after ctl_solve", sts_solving, 1'b1);
    model_solve(iterations, shift);
    wait_solver();
    $display("[%0d] solver finished after %0d cycles", cycle, cycle - solve_cycle);
    if (cycle - solve_cycle < 4 * 64 * (2 * iterations + 1)) begin
      report_error("the solve ended too soon for its iterations");
    end
    results_known = 1'b1;
    check_all_results();
    check_all_spectra();
    quiet_control = 1'b1;
  endtask

  // Wait for bist_done, checking the ports that BIST holds
  task automatic wait_bist(input int start_cycle, input bit first_run);
    while (!bist_done) begin
      @(negedge clk_core);
      if (cycle - start_cycle > 4 && rd_ready) begin
        report_error("rd_ready high during BIST");
      end
      if (cycle - start_cycle > 20 * MARCH_CYCLES) begin
        report_error("BIST did not finish");
        finish_run();
      end
    end
    $display("[%0d] BIST done after %0d cycles, fail %b", cycle, cycle - start_cycle, bist_fail);
    if (first_run && cycle - start_cycle < MARCH_CYCLES) begin
      report_error("BIST finished before a whole March C- pass");
    end
    expect_bit("bist_fail", bist_fail, fault_planted);
  endtask

  // BIST with beats waiting, and traffic across its end
  task automatic test_bist_traffic();
    int start_cycle;
    bit stopped;
    $display("[%0d] BIST with beats waiting", cycle);
    quiet_control = 1'b0;
    wait_idle();
    @(negedge clk_core);
    bist_start  = 1'b1;
    start_cycle = cycle;
    clear_model();
    for (int word = 0; word < 256; word++) begin
      model_result[word] = '0;
    end
    results_known = 1'b1;
    send_symbol(random_mask(50), random_mask(50));
    send_symbol(random_mask(50), random_mask(50));
    wait_cycles(12);
    expect_bit("smp_ready during BIST", smp_ready, 1'b0);
    expect_bit("sts_idle with beats waiting", sts_idle, 1'b0);
    wait_bist(start_cycle, 1'b1);
    expect_bit("sts_overflow after BIST", sts_overflow, 1'b1);
    stopped = 1'b0;
    for (int index = 0; index < 30; index++) begin
      @(negedge clk_core);
      if (index == 6) begin
        bist_start = 1'b0;
        stopped    = 1'b1;
      end
      if (index > 9) begin
        expect_bit("bist_done after bist_start fell", bist_done, 1'b0);
      end else if (!stopped) begin
        expect_bit("bist_done while bist_start is high", bist_done, 1'b1);
      end
    end
    if (feed.size() == 0) begin
      report_error("the traffic ended before bist_start fell");
    end
    wait_idle();
    check_all_spectra();
    check_all_results();
    clear_partition();
    quiet_control = 1'b1;
  endtask

  // A BIST requested during a solve waits, and so does a solve requested during BIST
  task automatic test_bist_solve();
    int start_cycle;
    $display("[%0d] BIST requested while solving", cycle);
    quiet_control = 1'b0;
    @(negedge clk_core);
    results_known  = 1'b0;
    ctl_iterations = 4'd1;
    ctl_solve      = 1'b1;
    @(negedge clk_core);
    ctl_solve = 1'b0;
    wait_cycles(6);
    bist_start  = 1'b1;
    start_cycle = cycle;
    while (sts_solving) begin
      @(negedge clk_core);
      if (bist_done) begin
        report_error("BIST finished during the solve");
      end
    end
    wait_bist(start_cycle, 1'b0);
    for (int word = 0; word < 256; word++) begin
      model_result[word] = '0;
    end
    results_known = 1'b1;
    @(negedge clk_core);
    bist_start = 1'b0;
    wait_cycles(3);
    expect_bit("bist_done after bist_start fell", bist_done, 1'b0);
    check_all_results();
    check_all_spectra();

    $display("[%0d] solve requested during BIST", cycle);
    @(negedge clk_core);
    bist_start  = 1'b1;
    start_cycle = cycle;
    wait_cycles(40);
    ctl_iterations = 4'd0;
    ctl_solve      = 1'b1;
    @(negedge clk_core);
    ctl_solve = 1'b0;
    wait_cycles(2);
    expect_bit("sts_solving while BIST holds the solve", sts_solving, 1'b1);
    wait_bist(start_cycle, 1'b1);
    expect_bit("sts_solving at the end of BIST", sts_solving, 1'b1);
    for (int word = 0; word < 256; word++) begin
      model_result[word] = INITIAL_RESULT;
    end
    wait_solver();
    @(negedge clk_core);
    bist_start = 1'b0;
    wait_cycles(3);
    check_all_results();
    check_all_spectra();
    quiet_control = 1'b1;
  endtask

  // Saturate one bank word to set the overflow flag before BIST
  task automatic test_saturation_flag();
    bit [63:0] tx;
    $display("[%0d] set sts_overflow", cycle);
    tx = 64'd1 << 1;
    for (int index = 0; index < 65540; index++) begin
      send_beat(index == 0, 9, 1'b0, {16'sd32767, 16'sd32767, 16'sd32767, 16'sd32767}, tx, 64'd0);
    end
    wait_idle();
    wait_cycles(2);
    expect_bit("sts_overflow after saturation", sts_overflow, 1'b1);
  endtask

  // BIST on idle memories, with or without a fault that a +mem_faultN
  // plusarg plants in one macro model
  task automatic test_bist_fault();
    int start_cycle;
    if (fault_planted) begin
      $display("[%0d] BIST with a planted fault", cycle);
    end else begin
      $display("[%0d] BIST with no planted fault", cycle);
    end
    quiet_control = 1'b0;
    @(negedge clk_core);
    bist_start  = 1'b1;
    start_cycle = cycle;
    wait_bist(start_cycle, 1'b1);
    @(negedge clk_core);
    bist_start = 1'b0;
    wait_cycles(12);
    expect_bit("bist_done after bist_start fell", bist_done, 1'b0);
    expect_bit("bist_fail after bist_start fell", bist_fail, fault_planted);
  endtask

  // The top's sustained burst as partition 0 receives it: the 64 symbols of
  // the Hadamard sample set back to back, lanes 0 and 8 of each ingress beat,
  // with the contexts of the reset group table
  localparam int BURST_BEATS = 64 * 128;

  logic [511:0] pilot_samples [0:BURST_BEATS-1];
  bit           burst_open = 1'b0;
  int           burst_first_cycle = -1;
  int           burst_last_cycle;
  realtime      burst_start_ns;
  realtime      burst_end_ns;

  always @(posedge clk_core) begin
    if (burst_open && smp_valid) begin
      if (burst_first_cycle < 0) begin
        burst_first_cycle = cycle;
        burst_start_ns    = $realtime;
      end
      burst_last_cycle = cycle;
      burst_end_ns     = $realtime;
    end
  end

  task automatic test_sustained(input bit report_figures);
    bit [63:0] tx;
    bit [63:0] sign;
    logic [511:0] beat;
    int burst_cycles;
    pilot_samples[BURST_BEATS-1] = '1;
    $readmemh("tests/cases/pilots_hadamard/samples.hex", pilot_samples);
    if (pilot_samples[BURST_BEATS-1] === '1) begin
      report_error("missing or short tests/cases/pilots_hadamard/samples.hex");
      finish_run();
    end
    $display("[%0d] sustained burst of 64 Hadamard symbols", cycle);
    wait_idle();
    burst_open = 1'b1;
    for (int symbol = 0; symbol < 64; symbol++) begin
      hadamard_context(symbol / 8, symbol % 8, tx, sign);
      for (int index = 0; index < 128; index++) begin
        beat = pilot_samples[128 * symbol + index];
        send_beat(index == 0, index / 2, index[0], {beat[32*8 +: 32], beat[31:0]}, tx, sign);
      end
    end
    wait_idle();
    burst_open = 1'b0;

    // Check the port took one beat in every cycle
    burst_cycles = burst_last_cycle - burst_first_cycle + 1;
    if (report_figures) begin
      $display("FIGURE burst_start_ns %0d", int'(burst_start_ns));
      $display("FIGURE burst_end_ns %0d", int'(burst_end_ns));
      $display("FIGURE symbol_cycles %0d", burst_cycles / 64);
    end
    if (burst_cycles != BURST_BEATS) begin
      report_error($sformatf("the burst took %0d cycles at the port for %0d beats", burst_cycles, BURST_BEATS));
    end
    expect_bit("sts_overflow after the burst", sts_overflow, 1'b0);
    check_all_spectra();
  endtask

  // Shift random data for 3,000 cycles, capture once, shift 500 more, then
  // leave test mode and check that a reset and a clear bring the partition
  // back. This is the shift workload's activity. On the netlist the chains
  // shift the random data through every register, so the readback and
  // status checks wait for the reset.
  task automatic test_shift();
    realtime shift_start_ns;
    realtime shift_end_ns;
    repeat (4) @(posedge clk_core);
    scan_dirty = 1'b1;
    test_mode = 1'b1;
    repeat (2) @(posedge clk_core);
    scan_en = 1'b1;
    scan_fill = 1'b1;

    // Time the edges that surely shift. scan_en changes at a clock edge, so
    // take the edge after its rise and the edge before its fall.
    @(posedge clk_core);
    shift_start_ns = $realtime;
    repeat (2999) @(posedge clk_core);
    scan_en = 1'b0;
    @(posedge clk_core);
    scan_en = 1'b1;
    repeat (499) @(posedge clk_core);
    shift_end_ns = $realtime;
    @(posedge clk_core);
    scan_fill = 1'b0;
    scan_en = 1'b0;
    repeat (2) @(posedge clk_core);
    test_mode = 1'b0;
    $display("3500 shift cycles done, leaving test mode");
    $display("FIGURE shift_start_ns %0d", int'(shift_start_ns));
    $display("FIGURE shift_end_ns %0d", int'(shift_end_ns));
    reset_partition(16);
    scan_dirty = 1'b0;
    clear_partition();
    check_all_spectra();
  endtask

  // Run the test that the plusargs name
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int index = 0; index < 8; index++) begin
      string setting;
      if ($value$plusargs($sformatf("mem_fault%0d=%%s", index), setting)) begin
        fault_planted = 1'b1;
      end
    end
    void'($urandom(seed));
    $display("test %s, clk_core period %0.3f ns, seed %0d", test_name, period_ns, seed);
    clear_model();
    for (int word = 0; word < 256; word++) begin
      model_result[word] = '0;
    end
    // Half periods of 0.4715 ns need the 100 fs precision. At 1 ps they round
    // up, and the clock and the workload's power come out 0.1% low.
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = !clk_core;
      end
    join_none

    reset_partition(16);
    clear_partition();
    check_all_spectra();
    case (test_name)
      "traffic": begin
        test_symbols();
        test_forwarding();
        test_saturation();
      end
      "stalls": begin
        test_symbols();
        solve_initial();
        test_stalls();
        test_reset_during_stall();
      end
      "sustained": begin
        test_sustained(1'b1);
      end
      "solve": begin
        test_sustained(1'b0);
        solve_iterations(1, 0);
        solve_iterations(2, 2);
        solve_iterations(3, 1);
      end
      "bist_fault": begin
        test_bist_fault();
      end
      "shift": begin
        test_shift();
      end
      "control": begin
        test_symbols();
        solve_initial();
        solve_iterations(1, 4);
        solve_iterations(2, 1);
        clear_partition();
        test_saturation_flag();
        test_bist_traffic();
        test_bist_solve();
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    wait_reads();
    finish_run();
  end

  // Stop a hung run
  initial begin
    #(400_000.0 * 0.943);
    $display("watchdog expired at cycle %0d", cycle);
    report_error("watchdog");
    finish_run();
  end

endmodule
