// Top-level smoke test
`timescale 1ps/1ps

module top_smoke_tb;

  localparam logic [31:0] IDCODE      = 32'h2B1CE0F3;
  localparam int          CORE_HALF   = 472;
  localparam int          APB_HALF    = 5000;
  localparam int          TCK_HALF    = 20000;
  localparam int          PRB_COUNT   = 273;
  localparam int          BEATS       = PRB_COUNT * 16;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [511:0] in_data = '0;
  logic         in_ready;
  logic         coef_valid;
  logic         coef_ready = 1'b1;
  logic [127:0] coef_data;
  logic         coef_last;
  logic         pilot_strobe;
  logic         pilot_hadamard;
  logic [5:0]   pilot_index;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic [31:0]  scan_out;

  int errors = 0;
  bit hadamard = 1'b0;
  int symbols_seen = 0;
  int samples_seen = 0;
  int strobes = 0;
  int beats_seen = 0;
  int last_seen = 0;
  int last_strobe_cycle = 0;
  int first_beat_cycle = 0;
  int cycle = 0;
  bit bad_idcode = 1'b0;

  ammonite_mcc #(.IDCODE(IDCODE)) dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_last      (coef_last),
    .pilot_strobe   (pilot_strobe),
    .pilot_hadamard (pilot_hadamard),
    .pilot_index    (pilot_index),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  always #CORE_HALF clk_core = ~clk_core;
  always #APB_HALF  pclk     = ~pclk;
  always #TCK_HALF  tck      = ~tck;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // Reference ratio
  function automatic void ratio(input longint num_i, input longint num_q, input longint den,
                                output int out_i, output int out_q);
    int     shift;
    longint normalized;
    longint reciprocal;
    longint value;
    if (den == 0) begin
      out_i = 0;
      out_q = 0;
      return;
    end
    shift = 0;
    normalized = den;
    while (normalized < (64'sd1 <<< 31)) begin
      normalized = normalized <<< 1;
      shift++;
    end
    reciprocal = (64'sd1 <<< 31) / (normalized >>> 16);
    value = (num_i * reciprocal) >>> (33 - shift);
    out_i = value > 32767 ? 32767 : value < -32768 ? -32768 : int'(value);
    value = (num_q * reciprocal) >>> (33 - shift);
    out_q = value > 32767 ? 32767 : value < -32768 ? -32768 : int'(value);
  endfunction

  // APB transfers
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 2000);
    if (!apb_pready) begin
      fail($sformatf("APB access to 0x%03h never completed", address));
    end
    read_data   = apb_prdata;
    error       = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("write to 0x%03h gave an error", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h gave an error", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("0x%03h read 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      apb_read(12'h008, status);
      polls++;
    end while (status[0] && polls < 5000);
    if (status[0]) begin
      fail("run never finished");
    end
  endtask

  // TAP steps, driven on the falling edge and sampled on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_read_idcode(output logic [31:0] value);
    logic bit_value;
    for (int step = 0; step < 5; step++) begin
      tap_step(1'b1, 1'b0, bit_value);
    end
    tap_step(1'b0, 1'b0, bit_value);
    tap_step(1'b1, 1'b0, bit_value);
    tap_step(1'b0, 1'b0, bit_value);
    tap_step(1'b0, 1'b0, bit_value);
    for (int step = 0; step < 32; step++) begin
      tap_step(step == 31, 1'b0, bit_value);
      value[step] = bit_value;
    end
    tap_step(1'b1, 1'b0, bit_value);
    tap_step(1'b0, 1'b0, bit_value);
  endtask

  task automatic tap_load_instruction(input logic [3:0] code);
    logic bit_value;
    tap_step(1'b1, 1'b0, bit_value);
    tap_step(1'b1, 1'b0, bit_value);
    tap_step(1'b0, 1'b0, bit_value);
    tap_step(1'b0, 1'b0, bit_value);
    for (int step = 0; step < 4; step++) begin
      tap_step(step == 3, code[step], bit_value);
    end
    tap_step(1'b1, 1'b0, bit_value);
    tap_step(1'b0, 1'b0, bit_value);
  endtask

  // Watch the pilot strobes
  always @(posedge clk_core) begin
    if (pilot_strobe) begin
      if (pilot_index != 6'(strobes)) begin
        fail($sformatf("strobe %0d carried index %0d", strobes, pilot_index));
      end
      if (pilot_hadamard !== hadamard) begin
        fail($sformatf("strobe %0d carried mode %0d", strobes, pilot_hadamard));
      end
      if (strobes > 0 && cycle - last_strobe_cycle != 128) begin
        fail($sformatf("strobe %0d came %0d cycles after the last", strobes, cycle - last_strobe_cycle));
      end
      last_strobe_cycle <= cycle;
      strobes <= strobes + 1;
    end
  end

  // Expected context with the reset group table
  function automatic void expected_context(input int symbol, output logic [63:0] tx, output logic [63:0] sign);
    int rank;
    tx   = '0;
    sign = '0;
    if (!hadamard) begin
      tx[symbol] = 1'b1;
      return;
    end
    rank = 0;
    for (int antenna = 0; antenna < 64; antenna++) begin
      if ((antenna % 8 + 3 * (antenna / 8)) % 8 == symbol / 8) begin
        tx[antenna]   = 1'b1;
        sign[antenna] = ^(3'(rank) & 3'(symbol % 8));
        rank++;
      end
    end
  endfunction

  function automatic logic [31:0] lane_sample(input int symbol, input int beat, input int lane);
    return {16'(10 * symbol - 300), 16'(100 * lane + beat % 7)};
  endfunction

  // Check what reaches the partition ports
  always @(posedge clk_core) begin
    logic [63:0] tx;
    logic [63:0] sign;
    int          beat;
    if (dut.smp_valid[0]) begin
      if (dut.smp_first[0]) begin
        expected_context(symbols_seen, tx, sign);
        for (int partition = 0; partition < 8; partition++) begin
          if (dut.ctx_tx_mask[partition] !== tx || dut.ctx_sign_mask[partition] !== sign) begin
            fail($sformatf("symbol %0d reached partition %0d with context %016h %016h, expected %016h %016h",
                           symbols_seen, partition, dut.ctx_tx_mask[partition], dut.ctx_sign_mask[partition],
                           tx, sign));
          end
        end
        symbols_seen++;
      end
      beat = samples_seen % 128;
      for (int partition = 0; partition < 8; partition++) begin
        if (!dut.smp_valid[partition] || dut.smp_first[partition] !== (beat == 0)
            || dut.smp_chain[partition] !== 6'(beat / 2) || dut.smp_half[partition] !== 1'(beat % 2)
            || dut.smp_data[partition] !== {lane_sample(symbols_seen - 1, beat, partition + 8),
                                            lane_sample(symbols_seen - 1, beat, partition)}) begin
          fail($sformatf("beat %0d of symbol %0d reached partition %0d wrongly", beat, symbols_seen - 1,
                         partition));
        end
      end
      samples_seen++;
    end
  end

  // Record every result word that the partitions return
  logic [63:0] result_word [8][256];
  bit          result_seen [8][256];
  int          pending_address [8][$];

  for (genvar partition = 0; partition < 8; partition++) begin : g_snoop
    always @(posedge clk_core) begin
      int address;
      if (dut.rd_req[partition] && dut.rd_ready[partition]) begin
        pending_address[partition].push_back(dut.rd_sel[partition] ? int'(dut.rd_addr[partition][7:0]) : -1);
      end
      if (dut.rd_valid[partition]) begin
        address = pending_address[partition].pop_front();
        if (address >= 0) begin
          result_word[partition][address] = dut.rd_data[partition];
          result_seen[partition][address] = 1'b1;
        end
      end
    end
  end

  function automatic void point_coefficient(input int point, input int chain, output int out_i, output int out_q);
    logic [63:0]        word;
    logic signed [15:0] t_i;
    logic signed [15:0] t_q;
    logic signed [15:0] r_i;
    logic signed [15:0] r_q;
    word = result_word[point % 8][(point / 8) * 64 + chain];
    if (!result_seen[point % 8][(point / 8) * 64 + chain]) begin
      fail($sformatf("result of point %0d chain %0d never read", point, chain));
    end
    t_i = word[15:0];
    t_q = word[31:16];
    r_i = word[47:32];
    r_q = word[63:48];
    ratio(longint'(r_i) * t_i + longint'(r_q) * t_q, longint'(r_q) * t_i - longint'(r_i) * t_q,
          longint'(t_i) * t_i + longint'(t_q) * t_q, out_i, out_q);
  endfunction

  function automatic void expected_coefficient(input int prb, input int chain, output int out_i, output int out_q);
    int segment;
    int weight;
    int unused;
    int low_i;
    int low_q;
    int high_i;
    int high_q;
    longint sum;
    if (prb <= 4) begin
      point_coefficient(0, chain, out_i, out_q);
      return;
    end
    if (prb >= 8 * 31 + 4) begin
      point_coefficient(31, chain, out_i, out_q);
      return;
    end
    segment = (prb - 4) / 8;
    ratio(prb - (8 * segment + 4), 0, 8, weight, unused);
    point_coefficient(segment, chain, low_i, low_q);
    point_coefficient(segment + 1, chain, high_i, high_q);
    sum = low_i + (((longint'(high_i) - low_i) * weight) >>> 14);
    out_i = sum > 32767 ? 32767 : sum < -32768 ? -32768 : int'(sum);
    sum = low_q + (((longint'(high_q) - low_q) * weight) >>> 14);
    out_q = sum > 32767 ? 32767 : sum < -32768 ? -32768 : int'(sum);
  endfunction

  // Check the coefficient stream
  logic [127:0] stream_beats [BEATS];

  always @(posedge clk_core) begin
    if (coef_valid && coef_ready) begin
      if (beats_seen == 0) begin
        first_beat_cycle = cycle;
      end
      if (coef_last) begin
        $display("stream of %0d beats took %0d cycles", beats_seen + 1, cycle - first_beat_cycle + 1);
      end
      if (beats_seen < BEATS) begin
        stream_beats[beats_seen] = coef_data;
      end
      if (coef_last) begin
        last_seen++;
        if (beats_seen != BEATS - 1) begin
          fail($sformatf("coef_last on beat %0d", beats_seen));
        end
      end
      beats_seen++;
    end
  end

  task automatic check_stream();
    int expected_i;
    int expected_q;
    int mismatches;
    bit distinct [logic [31:0]];
    mismatches = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        expected_coefficient(beat / 16, 4 * (beat % 16) + lane, expected_i, expected_q);
        distinct[stream_beats[beat][32*lane +: 32]] = 1'b1;
        if (stream_beats[beat][32*lane +: 16] !== 16'(expected_i)
            || stream_beats[beat][32*lane + 16 +: 16] !== 16'(expected_q)) begin
          if (mismatches < 5) begin
            fail($sformatf("PRB %0d chain %0d gave (%0d, %0d), expected (%0d, %0d)",
                           beat / 16, 4 * (beat % 16) + lane,
                           $signed(stream_beats[beat][32*lane +: 16]),
                           $signed(stream_beats[beat][32*lane + 16 +: 16]), expected_i, expected_q));
          end
          mismatches++;
        end
      end
    end
    $display("checked %0d coefficients, %0d distinct, %0d mismatched", BEATS * 4, distinct.num(), mismatches);
  endtask

  // Send 64 pilot symbols and a 65th that must be dropped
  task automatic send_symbols();
    int beat;
    beat = 0;
    while (beat < 65 * 128) begin
      @(posedge clk_core);
      if (in_valid && in_ready) begin
        beat++;
      end
      in_valid <= beat < 65 * 128;
      in_first <= (beat % 128) == 0;
      for (int lane = 0; lane < 16; lane++) begin
        in_data[32*lane +: 32] <= lane_sample(beat / 128, beat % 128, lane);
      end
    end
    @(posedge clk_core);
    in_valid <= 1'b0;
  endtask

  // Measure, solve and stream once
  task automatic run_measurement(input bit mode, input int run);
    logic [31:0] status;
    hadamard     = mode;
    strobes      = 0;
    beats_seen   = 0;
    last_seen    = 0;
    symbols_seen = 0;
    samples_seen = 0;
    apb_write(12'h004, {30'd0, mode, 1'b1});
    wait (pilot_strobe === 1'b1);
    send_symbols();
    wait_not_busy(status);
    if (status[9:8] != 2'b00 || status[31:16] != 16'(run)) begin
      fail($sformatf("STATUS 0x%08h after run %0d, expected no error", status, run));
    end
    if (strobes != 64) begin
      fail($sformatf("%0d strobes, expected 64", strobes));
    end
    if (symbols_seen != 64 || samples_seen != 64 * 128) begin
      fail($sformatf("%0d symbols and %0d beats reached the partitions", symbols_seen, samples_seen));
    end
    if (beats_seen != BEATS || last_seen != 1) begin
      fail($sformatf("%0d beats and %0d last flags, expected %0d and 1", beats_seen, last_seen, BEATS));
    end
    check_stream();
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    logic [31:0] status;
    logic [31:0] expected_id;

    if ($test$plusargs("bad_idcode")) begin
      bad_idcode = 1'b1;
    end

    $display("reset");
    repeat (20) @(posedge clk_core);
    trst_n  <= 1'b1;
    presetn <= 1'b1;
    rst_n   <= 1'b1;

    $display("TAP IDCODE");
    tap_read_idcode(value);
    expected_id = bad_idcode ? ~IDCODE : IDCODE;
    if (value !== expected_id) begin
      fail($sformatf("IDCODE read 0x%08h, expected 0x%08h", value, expected_id));
    end
    if (dut.test_mode !== 1'b0) begin
      fail("test mode is on after reset");
    end

    $display("APB reads of reset values");
    apb_expect(12'h000, 32'h4D430100);
    apb_expect(12'h004, 32'h00000000);
    apb_expect(12'h00C, 32'h00000002);
    apb_expect(12'h010, 32'd273);
    apb_expect(12'h014, 32'd128);
    apb_expect(12'h018, 32'd1024);
    apb_expect(12'h044, 32'h21076543);
    apb_expect(12'h0FC, 32'd252);

    $display("APB write and read back");
    apb_write(12'h00C, 32'hFFFFFFFF);
    apb_expect(12'h00C, 32'h00001F0F);
    apb_write(12'h00C, 32'h00000002);
    apb_expect(12'h00C, 32'h00000002);
    apb_write(12'h018, 32'd200);
    apb_expect(12'h018, 32'd200);

    $display("APB address outside the map");
    apb_access(1'b0, 12'h030, 32'd0, value, error);
    if (!error || value !== 32'd0) begin
      fail("read outside the map did not give an error with zero data");
    end
    apb_access(1'b1, 12'h100, 32'hFFFFFFFF, value, error);
    if (!error) begin
      fail("write outside the map did not give an error");
    end

    $display("start with an illegal group table");
    apb_write(12'h040, 32'h00000000);
    apb_write(12'h004, 32'h00000003);
    wait_not_busy(status);
    if (!status[8] || status[9] || status[31:16] != 16'd0) begin
      fail($sformatf("STATUS 0x%08h after an illegal table, expected ERR_TABLE alone", status));
    end
    if (strobes != 0) begin
      fail("a refused run issued strobes");
    end

    $display("start with PRB positions out of order");
    apb_write(12'h040, 32'h76543210);
    apb_write(12'h094, 32'd12);
    apb_write(12'h004, 32'h00000001);
    wait_not_busy(status);
    if (status[8] || !status[9]) begin
      fail($sformatf("STATUS 0x%08h after bad positions, expected ERR_PRB alone", status));
    end
    apb_write(12'h094, 32'd44);

    $display("single-antenna run");
    run_measurement(1'b0, 1);

    $display("Hadamard run");
    run_measurement(1'b1, 2);

    $display("host readback of a result word");
    apb_write(12'h01C, {17'd0, 3'd3, 1'b1, 3'd0, 8'd69});
    do begin
      apb_read(12'h020, value);
    end while (value[1]);
    if (!value[0]) begin
      fail("readback not done");
    end
    apb_read(12'h024, value);
    if (value !== result_word[3][69][31:0]) begin
      fail($sformatf("RB_DATA_LO 0x%08h, expected 0x%08h", value, result_word[3][69][31:0]));
    end
    apb_read(12'h028, value);
    if (value !== result_word[3][69][63:32]) begin
      fail($sformatf("RB_DATA_HI 0x%08h, expected 0x%08h", value, result_word[3][69][63:32]));
    end

    $display("readback written while another is pending");
    apb_write(12'h01C, {17'd0, 3'd1, 1'b1, 3'd0, 8'd7});
    apb_write(12'h01C, {17'd0, 3'd6, 1'b1, 3'd0, 8'd130});
    do begin
      apb_read(12'h020, value);
    end while (value[1]);
    apb_read(12'h024, value);
    if (value !== result_word[6][130][31:0]) begin
      fail($sformatf("RB_DATA_LO 0x%08h, expected 0x%08h", value, result_word[6][130][31:0]));
    end

    $display("SCAN instruction and TAP reset");
    tap_load_instruction(4'b0010);
    #1ns;
    if (dut.test_mode !== 1'b1) begin
      fail("SCAN did not set test mode");
    end
    @(posedge tck);
    #1ns;
    trst_n = 1'b0;
    #1ns;
    if (dut.test_mode !== 1'b0) begin
      fail("trst_n did not clear test mode at once");
    end
    #40ns;
    trst_n = 1'b1;

    if (errors == 0) begin
      $display("PASS top smoke test");
    end else begin
      $display("FAIL top smoke test, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL top smoke test timed out");
    $finish;
  end

endmodule
