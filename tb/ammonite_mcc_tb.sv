// AMMONITE-MCC top-level testbench
`timescale 1ns/1ps

module ammonite_mcc_tb;

  // Register map
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_SOLVER          = 12'h00C;
  localparam logic [11:0] ADDR_PRB_COUNT       = 12'h010;
  localparam logic [11:0] ADDR_STROBE_INTERVAL = 12'h014;
  localparam logic [11:0] ADDR_HOLDOFF         = 12'h018;
  localparam logic [11:0] ADDR_RB_ADDR         = 12'h01C;
  localparam logic [11:0] ADDR_RB_STATUS       = 12'h020;
  localparam logic [11:0] ADDR_RB_DATA_LO      = 12'h024;
  localparam logic [11:0] ADDR_RB_DATA_HI      = 12'h028;
  localparam logic [11:0] ADDR_GROUP           = 12'h040;
  localparam logic [11:0] ADDR_PRB_POS         = 12'h080;

  localparam logic [31:0] ID_VALUE     = 32'h4D430100;
  localparam logic [31:0] IDCODE_VALUE = 32'h10000001;

  // STATUS fields
  localparam int BUSY          = 0;
  localparam int MEASURING     = 1;
  localparam int SOLVING       = 2;
  localparam int STREAMING     = 3;
  localparam int START_PENDING = 4;
  localparam int HOLDOFF       = 5;
  localparam int ERR_TABLE     = 8;
  localparam int ERR_PRB       = 9;
  localparam int OVERFLOW      = 10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN   = 4'b0010;
  localparam logic [3:0] IR_MBIST  = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int MAX_STREAM = 273 * 16;
  localparam int HADAMARD = 1;

  // Ports of the design, with resets high so that power-up gives each one a falling edge
  logic         clk_core;
  logic         rst_n = 1'b1;
  logic         in_valid;
  logic         in_first;
  logic [511:0] in_data;
  logic         in_ready;
  logic         coef_valid;
  logic         coef_ready;
  logic [127:0] coef_data;
  logic         coef_last;
  logic         pilot_strobe;
  logic         pilot_hadamard;
  logic [5:0]   pilot_index;
  logic         pclk;
  logic         presetn = 1'b1;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n = 1'b1;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  ammonite_mcc dut (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  frontend_model frontend (
    .clk          (clk_core),
    .pilot_strobe (pilot_strobe),
    .pilot_index  (pilot_index),
    .in_ready     (in_ready),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_data      (in_data)
  );

  // Failure and progress reports
  string test_name;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s at %0.3f us", message, $realtime / 1000.0);
    $error("%s", message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  `include "apb_driver.svh"
  `include "tap_driver.svh"

  // clk_core, free running or a counted number of pulses
  real core_period_ns = 0.943;
  real shift_period_ns = 10.0;
  real core_high_ns;
  real core_low_ns;
  bit  core_free = 0;
  int  core_pulses = 0;

  task automatic set_core_period(input real period_ns);
    int high_ps;
    int total_ps;
    total_ps = int'(period_ns * 1000.0);
    high_ps = total_ps / 2;
    core_high_ns = high_ps / 1000.0;
    core_low_ns = (total_ps - high_ps) / 1000.0;
  endtask

  initial begin
    clk_core = 1'b0;
    forever begin
      wait (core_free || core_pulses > 0);
      if (!core_free) begin
        core_pulses--;
      end
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  // pclk at 10 ns, started at an odd phase to clk_core. In test mode the
  // register file runs on clk_core, so pclk can follow it there and the APB
  // tasks keep step with the design.
  bit pclk_follows_core = 0;
  localparam real PCLK_PERIOD_NS = 10.0;

  initial begin
    pclk = 1'b0;
    #2.345;
    forever begin
      if (pclk_follows_core) begin
        @(clk_core);
        pclk = clk_core;
      end else begin
        pclk = 1'b1;
        #(PCLK_PERIOD_NS / 2);
        pclk = 1'b0;
        #(PCLK_PERIOD_NS / 2);
      end
    end
  end

  // tck at 40 ns, stopped low on request
  bit tck_running = 1;

  initial begin
    tck = 1'b0;
    forever begin
      wait (tck_running);
      #20.0;
      tck = 1'b1;
      #20.0;
      tck = 1'b0;
    end
  end

  // TDO leaves a falling-edge register
  always @(tdo) begin
    if (checks_armed && trst_n && tck === 1'b1) begin
      fail("tdo changed while tck was high");
    end
  end

  task automatic stop_tck();
    tck_running = 0;
    #45.0;
  endtask

  // Hold clk_core low once its current cycle ends
  task automatic stop_core();
    core_free = 0;
    #(core_high_ns + core_low_ns + 0.01);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Core cycle count and reset tracking
  longint core_cycle = 0;
  longint release_cycle = 0;
  int     core_resets = 0;
  bit     rst_n_prev = 1'b1;
  bit     checks_armed = 0;

  task automatic check_reset();
    core_cycle = core_cycle + 1;
    if (rst_n && !rst_n_prev) begin
      release_cycle = core_cycle;
    end
    if (!rst_n && rst_n_prev) begin
      core_resets++;
    end
    if (checks_armed && !rst_n && !rst_n_prev) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready not low during core reset");
      end
      if (coef_valid !== 1'b0) begin
        fail("coef_valid not low during core reset");
      end
      if (pilot_strobe !== 1'b0) begin
        fail("pilot_strobe during core reset");
      end
    end
  endtask

  // Expectations of the runs in the current group
  logic [43:0]  case_writes [0:127];
  int           case_write_count [0:1];
  logic [127:0] expected_coef [0:2*MAX_STREAM-1];
  logic [79:0]  readback_list [0:127];
  int           readback_count [0:1];
  int           early_count [0:1];
  int           early_symbol [0:1];
  int           run_mode [0:1];
  int           run_beats [0:1];
  int           run_interval [0:1];
  int           run_holdoff [0:1];
  int           run_set [0:1];
  int           run_overflow [0:1];

  int  runs_expected = 0;
  int  streams_expected = 0;
  bit  strobes_allowed = 0;
  bit  run_active = 0;
  bit  start_pending = 0;
  int  runs_finished = 0;
  int  coef_ready_percent = 100;
  int  coef_ready_hold = 1;
  int  coef_ready_left = 0;
  bit  expected_err_table = 0;
  bit  expected_err_prb = 0;
  int  holdoff_check = 0;
  int  last_phase [0:1];

  // Stream progress
  int           stream_index = 0;
  int           beat_index = 0;
  int           mismatches = 0;
  longint       stream_first_cycle [0:1];
  longint       stream_last_cycle [0:1];
  bit           coef_held = 0;
  logic [127:0] held_data;
  logic         held_last;

  // Pilot strobe monitor
  int     strobes_seen = 0;
  longint last_strobe_cycle = 0;
  logic   held_hadamard = 1'b0;
  logic [5:0] held_index = '0;

  task automatic check_strobe();
    int run;
    int symbol;
    if (checks_armed && pilot_strobe === 1'b1) begin
      run = strobes_seen / 64;
      symbol = strobes_seen % 64;
      if (!strobes_allowed || run >= runs_expected) begin
        fail($sformatf("pilot strobe with index %0d outside a run", pilot_index));
      end
      if (pilot_index !== 6'(symbol)) begin
        fail($sformatf("pilot strobe %0d of run %0d carries index %0d", symbol, run, pilot_index));
      end
      if (pilot_hadamard !== 1'(run_mode[run])) begin
        fail($sformatf("pilot strobe %0d of run %0d has pilot_hadamard %b", symbol, run, pilot_hadamard));
      end
      if (symbol > 0 && core_cycle - last_strobe_cycle != longint'(run_interval[run])) begin
        fail($sformatf("pilot strobe %0d came %0d cycles after the previous one, STROBE_INTERVAL is %0d",
                       symbol, core_cycle - last_strobe_cycle, run_interval[run]));
      end
      if (symbol == 0) begin
        if (core_cycle - release_cycle < longint'(run_holdoff[run])) begin
          fail($sformatf("first pilot strobe %0d cycles after core reset, hold-off is %0d",
                         core_cycle - release_cycle, run_holdoff[run]));
        end
        if (run > 0 && core_cycle <= stream_last_cycle[run-1]) begin
          fail("a run began before the previous stream ended");
        end
        note($sformatf("run %0d first pilot strobe", run));
      end
      if (symbol == 63) begin
        note($sformatf("run %0d last pilot strobe", run));
      end
      last_strobe_cycle = core_cycle;
      strobes_seen++;
    end

    // The pilot pins hold their values from one strobe to the next
    if (checks_armed && rst_n && pilot_strobe !== 1'b1 && core_cycle - release_cycle > 16 &&
        (pilot_hadamard !== held_hadamard || pilot_index !== held_index)) begin
      fail($sformatf("pilot_hadamard or pilot_index changed to %b, %0d without a strobe", pilot_hadamard, pilot_index));
    end
    held_hadamard = pilot_hadamard;
    held_index = pilot_index;
  endtask

  // Coefficient stream monitor

  function automatic string describe_beat(input int stream, input int beat);
    return $sformatf("stream %0d beat %0d (PRB %0d, chains %0d to %0d)", stream, beat, beat / 16,
                     4 * (beat % 16), 4 * (beat % 16) + 3);
  endfunction

  task automatic check_stream();
    logic [127:0] expected;
    bit last;
    if (checks_armed && coef_held && rst_n && rst_n_prev) begin
      if (coef_valid !== 1'b1 || coef_data !== held_data || coef_last !== held_last) begin
        fail("coefficient beat changed or dropped before coef_ready took it");
      end
    end
    coef_held = coef_valid === 1'b1 && !coef_ready;
    held_data = coef_data;
    held_last = coef_last;

    if (checks_armed && coef_valid === 1'b1 && coef_ready) begin
      if (stream_index >= streams_expected) begin
        fail("coefficient beat outside an expected stream");
      end
      if (beat_index == 0) begin
        if (frontend.last_beat_cycle[64*stream_index+63] < 0) begin
          fail("coefficient stream began before the last symbol of its measurement arrived");
        end
        stream_first_cycle[stream_index] = core_cycle;
        note($sformatf("stream %0d began", stream_index));
      end
      expected = expected_coef[stream_index * MAX_STREAM + beat_index];
      last = beat_index == run_beats[stream_index] - 1;
      if (coef_data !== expected) begin
        mismatches++;
        $display("mismatch in %s: got %h expected %h", describe_beat(stream_index, beat_index), coef_data, expected);
        if (mismatches == 4) begin
          fail("coefficient stream differs from the model");
        end
      end
      if (coef_last !== last) begin
        fail($sformatf("coef_last is %b on %s of %0d beats", coef_last, describe_beat(stream_index, beat_index),
                       run_beats[stream_index]));
      end
      beat_index++;
      if (last) begin
        if (mismatches > 0) begin
          fail($sformatf("coefficient stream differs from the model in %0d beats", mismatches));
        end
        stream_last_cycle[stream_index] = core_cycle;
        note($sformatf("stream %0d matched the model, %0d beats", stream_index, beat_index));
        stream_index++;
        beat_index = 0;
        runs_finished++;
      end
    end

    if (!rst_n) begin
      runs_finished = 0;
    end
  endtask

  // The ingress and coefficient gates close with the reset pin itself, before any clock edge
  always @(negedge rst_n) begin
    if (checks_armed) begin
      #0.001;
      if (in_ready !== 1'b0 || coef_valid !== 1'b0) begin
        fail($sformatf("in_ready %b and coef_valid %b just after rst_n fell", in_ready, coef_valid));
      end
    end
  end

  // Core-side monitors in a fixed order, with the reset pin recorded last
  always @(posedge clk_core) begin
    check_reset();
    check_strobe();
    check_stream();
    rst_n_prev = rst_n;

    // Draw coef_ready afresh after a random number of cycles at one level
    if (coef_ready_left == 0) begin
      coef_ready <= $urandom_range(99) < coef_ready_percent;
      coef_ready_left = $urandom_range(coef_ready_hold - 1);
    end else begin
      coef_ready_left--;
    end
  end

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
    end
  endtask

  task automatic load_run(input int slot, input string name, input string suffix);
    string folder;
    logic [43:0] writes [0:63];
    logic [31:0] info [0:9];
    bit ok;
    folder = {"tests/cases/", name, "/"};
    need_file({folder, "regs", suffix, ".hex"});
    need_file({folder, "run", suffix, ".hex"});
    need_file({folder, "coef", suffix, ".hex"});
    need_file({folder, "map", suffix, ".hex"});

    info[9] = '1;
    $readmemh({folder, "run", suffix, ".hex"}, info);
    if (info[9] !== 32'd0) begin
      fail({"unreadable ", folder, "run", suffix, ".hex"});
    end
    run_mode[slot] = int'(info[0]);
    run_beats[slot] = int'(info[1]);
    run_interval[slot] = int'(info[2]);
    run_holdoff[slot] = int'(info[3]);
    run_set[slot] = int'(info[4]);
    run_overflow[slot] = int'(info[5]);
    readback_count[slot] = int'(info[6]);
    early_count[slot] = int'(info[7]);
    early_symbol[slot] = int'(info[8]);

    writes[0] = '1;
    $readmemh({folder, "regs", suffix, ".hex"}, writes);
    case_write_count[slot] = int'(writes[0]);
    if (case_write_count[slot] < 1 || case_write_count[slot] > 63) begin
      fail({"unreadable ", folder, "regs", suffix, ".hex"});
    end
    for (int i = 0; i < case_write_count[slot]; i++) begin
      case_writes[64*slot+i] = writes[i+1];
    end

    expected_coef[slot*MAX_STREAM + run_beats[slot] - 1] = '1;
    $readmemh({folder, "coef", suffix, ".hex"}, expected_coef, slot * MAX_STREAM, slot * MAX_STREAM + run_beats[slot] - 1);
    if (expected_coef[slot*MAX_STREAM + run_beats[slot] - 1] === '1) begin
      fail({"unreadable ", folder, "coef", suffix, ".hex"});
    end

    frontend.load_map(slot, {folder, "map", suffix, ".hex"}, run_set[slot], ok);
    if (!ok) begin
      fail({"unreadable ", folder, "map", suffix, ".hex"});
    end

    if (readback_count[slot] > 0) begin
      need_file({folder, "readback", suffix, ".hex"});
      readback_list[64*slot + readback_count[slot] - 1] = '1;
      $readmemh({folder, "readback", suffix, ".hex"}, readback_list, 64 * slot, 64 * slot + readback_count[slot] - 1);
      if (readback_list[64*slot + readback_count[slot] - 1] === '1) begin
        fail({"unreadable ", folder, "readback", suffix, ".hex"});
      end
    end
    note($sformatf("loaded %s: %s mode, %0d stream beats, %0d readback words", {name, suffix},
                   run_mode[slot] == HADAMARD ? "Hadamard" : "single-antenna", run_beats[slot], readback_count[slot]));
  endtask

  // Run control
  task automatic write_run_registers(input int slot);
    for (int i = 0; i < case_write_count[slot]; i++) begin
      apb_write(case_writes[64*slot+i][43:32], case_writes[64*slot+i][31:0]);
    end
  endtask

  task automatic begin_group(input int runs);
    runs_expected = runs;
    streams_expected = runs;
    strobes_seen = 0;
    stream_index = 0;
    beat_index = 0;
    mismatches = 0;
    strobes_allowed = 1;
    for (int r = 0; r < 2; r++) begin
      last_phase[r] = 0;
    end
    frontend.restart_numbering();
    frontend.enabled = 1;
  endtask

  task automatic start_run(input int slot);
    note($sformatf("writing START for run %0d", slot));
    if (run_active) begin
      start_pending = 1;
    end
    run_active = 1;
    apb_write(ADDR_CTRL, {30'd0, 1'(run_mode[slot]), 1'b1});
  endtask

  // Forget the runs that a core reset abandoned
  task automatic abandon_group();
    streams_expected = stream_index;
    runs_expected = 0;
    strobes_allowed = 0;
    run_active = 0;
    start_pending = 0;
  endtask

  // STATUS read with the checks that the port activity around it allows
  logic [31:0] last_status;

  task automatic poll_status();
    logic [31:0] s;
    int run;
    int strobes_before;
    int finished_before;
    int resets_before;
    bit streaming_before;
    bit active_before;
    longint start_cycle;
    int phase;
    run = stream_index;
    strobes_before = strobes_seen;
    finished_before = runs_finished;
    resets_before = core_resets;
    streaming_before = stream_index < streams_expected && beat_index > 0;
    active_before = run_active || start_pending;
    start_cycle = core_cycle;

    apb_read(ADDR_STATUS, s);
    last_status = s;

    if ((s[MEASURING] || s[SOLVING] || s[STREAMING] || s[START_PENDING]) && !s[BUSY]) begin
      fail($sformatf("STATUS %08h shows activity without BUSY", s));
    end
    if (int'(s[MEASURING]) + int'(s[SOLVING]) + int'(s[STREAMING]) > 1) begin
      fail($sformatf("STATUS %08h shows more than one phase", s));
    end
    if (s[OVERFLOW] && run_overflow[0] == 0 && run_overflow[1] == 0) begin
      fail("STATUS.OVERFLOW set by a measurement that the model finds no saturation in");
    end
    if (s[ERR_TABLE] !== expected_err_table || s[ERR_PRB] !== expected_err_prb) begin
      fail($sformatf("STATUS %08h has ERR_TABLE %b and ERR_PRB %b, expected %b and %b", s, s[ERR_TABLE], s[ERR_PRB],
                     expected_err_table, expected_err_prb));
    end
    if (core_resets != resets_before) begin
      return;
    end
    if (!(int'(s[31:16]) >= finished_before && int'(s[31:16]) <= runs_finished)) begin
      fail($sformatf("STATUS.RUN_COUNT is %0d, %0d to %0d streams had finished", s[31:16], finished_before, runs_finished));
    end

    // Phases that the ports prove
    if (run == stream_index && run < runs_expected && strobes_before > 64 * run && strobes_seen < 64 * run + 64) begin
      if (!s[MEASURING] || !s[BUSY]) begin
        fail($sformatf("STATUS %08h during pilot strobes lacks MEASURING or BUSY", s));
      end
    end
    if (streaming_before && run == stream_index) begin
      if (!s[STREAMING] || !s[BUSY]) begin
        fail($sformatf("STATUS %08h during the coefficient stream lacks STREAMING or BUSY", s));
      end
    end
    if (!active_before && !run_active && !start_pending && s[4:0] != 5'd0) begin
      fail($sformatf("STATUS %08h shows activity with no run requested", s));
    end
    if (start_pending && stream_index == run && streaming_before && !s[START_PENDING]) begin
      fail($sformatf("STATUS %08h lacks START_PENDING after START during a stream", s));
    end

    // Phases of one run only move forward
    if (run == stream_index && run < 2) begin
      phase = s[MEASURING] ? 1 : s[SOLVING] ? 2 : s[STREAMING] ? 3 : 0;
      if (phase != 0 && phase < last_phase[run]) begin
        fail($sformatf("STATUS went back from phase %0d to %0d in run %0d", last_phase[run], phase, run));
      end
      if (phase != 0) begin
        last_phase[run] = phase;
      end
    end

    // Hold-off after a core reset
    if (holdoff_check > 0 && start_cycle > release_cycle + 8 && core_cycle < release_cycle + holdoff_check - 8 && !s[HOLDOFF]) begin
      fail($sformatf("STATUS %08h lacks HOLDOFF %0d cycles after core reset", s, start_cycle - release_cycle));
    end
    if (start_cycle > release_cycle + 1024 + 64 && s[HOLDOFF]) begin
      fail($sformatf("STATUS %08h still shows HOLDOFF %0d cycles after core reset", s, start_cycle - release_cycle));
    end
  endtask

  task automatic expect_idle(input int run_count, input string what);
    logic [31:0] s;
    apb_read(ADDR_STATUS, s);
    if (s[4:0] != 5'd0 || s[31:16] != 16'(run_count) || s[OVERFLOW] !== 1'(run_overflow[0]) ||
        s[ERR_TABLE] !== expected_err_table || s[ERR_PRB] !== expected_err_prb) begin
      fail($sformatf("%s: STATUS %08h, expected idle with RUN_COUNT %0d, ERR_TABLE %b, ERR_PRB %b", what, s, run_count,
                     expected_err_table, expected_err_prb));
    end
    note($sformatf("%s: STATUS %08h", what, s));
  endtask

  // Host readback through RB_ADDR, RB_STATUS and RB_DATA
  function automatic string describe_address(input logic [15:0] address);
    if (address[11]) begin
      return $sformatf("partition %0d result word %0d", address[14:12], address[7:0]);
    end
    return $sformatf("partition %0d bank %0d word %0d", address[14:12], address[10:8], address[6:0]);
  endfunction

  // Wait for DONE of the last RB_ADDR write and read the word
  task automatic readback_data(output logic [63:0] word);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    forever begin
      apb_read(ADDR_RB_STATUS, status);
      if (status[0] && status[1]) begin
        fail($sformatf("RB_STATUS %08h shows DONE and PENDING together", status));
      end
      if (status[0]) begin
        break;
      end
      if (!status[1]) begin
        fail($sformatf("RB_STATUS %08h shows neither DONE nor PENDING after an RB_ADDR write", status));
      end
    end
    apb_read(ADDR_RB_DATA_LO, low);
    apb_read(ADDR_RB_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic readback(input logic [15:0] address, output logic [63:0] word);
    apb_write(ADDR_RB_ADDR, {17'd0, address[14:0]});
    readback_data(word);
  endtask

  task automatic readback_expect(input logic [79:0] entry, input string what);
    logic [63:0] word;
    readback(entry[79:64], word);
    if (word !== entry[63:0]) begin
      fail($sformatf("%s: readback of %s gave %h, expected %h", what, describe_address(entry[79:64]), word, entry[63:0]));
    end
  endtask

  task automatic check_readback_words(input int slot, input int first, input int last, input string what);
    if (last <= first) begin
      return;
    end
    for (int i = first; i < last; i++) begin
      readback_expect(readback_list[64*slot+i], what);
    end
    apb_expect(ADDR_RB_ADDR, {17'd0, readback_list[64*slot + last - 1][78:64]}, "RB_ADDR");
    note($sformatf("%0d readback words matched the model %s", last - first, what));
  endtask

  // Read STATUS until every expected stream has ended, and check the slot's
  // readback words from first to last meanwhile. The early ones are final
  // once their symbol has been in the partitions for 64 cycles, so they are
  // read during the measurement, against the accumulation. The rest wait for
  // a poll that sees the last stream running; the stream's reads go first.
  task automatic wait_group(input int slot, input int first, input int last);
    bit streaming;
    bit early_read;
    bit read = 0;
    int late_first;
    longint early_cycle;
    early_read = early_count[slot] <= first;
    late_first = early_read ? first : early_count[slot];
    while (stream_index < streams_expected) begin
      streaming = stream_index == streams_expected - 1 && beat_index > 0;
      poll_status();
      if (stream_index > 0) begin
        start_pending = 0;
      end
      early_cycle = frontend.last_beat_cycle[64*slot + early_symbol[slot]];
      if (!early_read && early_cycle >= 0 && frontend.cycle - early_cycle >= 64) begin
        check_readback_words(slot, first, late_first, "during the measurement");
        early_read = 1;
      end
      if (streaming && !read) begin
        check_readback_words(slot, late_first, last, "during the stream");
        read = 1;
      end
    end
    run_active = 0;
    start_pending = 0;
    if (!early_read) begin
      check_readback_words(slot, first, late_first, "after the run");
    end
    if (!read) begin
      check_readback_words(slot, late_first, last, "after the run");
    end
  endtask

  // One complete run from the reset configuration
  task automatic full_run(input int slot);
    write_run_registers(slot);
    begin_group(1);
    start_run(slot);
    wait_group(slot, 0, readback_count[slot]);
  endtask

  // Resets
  task automatic power_up();
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    set_core_period(core_period_ns);
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #0.05;
    core_free = 1;

    // The clock gates' latches take a few edges to settle, so judge outputs only after them
    wait_core(8);
    checks_armed = 1;
    #90.3;
    trst_n = 1'b1;
    presetn = 1'b1;
    rst_n = 1'b1;
    note("power-up reset released");
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #(core_period_ns * ($urandom_range(10, 90) / 100.0));
    rst_n = 1'b0;
    #(core_period_ns * cycles);
    rst_n = 1'b1;
  endtask

  function automatic logic [31:0] reset_group_word(input int k);
    logic [31:0] word;
    for (int j = 0; j < 8; j++) begin
      word[4*j +: 4] = 4'((j + 3 * k) % 8);
    end
    return word;
  endfunction

  // Reset values of every register
  task automatic expect_reset_values(input string what);
    apb_expect(ADDR_ID, ID_VALUE, what);
    apb_expect(ADDR_CTRL, 32'd0, what);
    apb_expect(ADDR_SOLVER, 32'h00000002, what);
    apb_expect(ADDR_PRB_COUNT, 32'd273, what);
    apb_expect(ADDR_STROBE_INTERVAL, 32'd128, what);
    apb_expect(ADDR_HOLDOFF, 32'd1024, what);
    apb_expect(ADDR_RB_ADDR, 32'd0, what);
    apb_expect(ADDR_RB_STATUS, 32'd0, what);
    apb_expect(ADDR_RB_DATA_LO, 32'd0, what);
    apb_expect(ADDR_RB_DATA_HI, 32'd0, what);
    for (int k = 0; k < 8; k++) begin
      apb_expect(ADDR_GROUP + 12'(4 * k), reset_group_word(k), what);
    end
    for (int k = 0; k < 32; k++) begin
      apb_expect(ADDR_PRB_POS + 12'(4 * k), 32'(8 * k + 4), what);
    end
  endtask

  // Tests

  // Core cycles from the last beat of the sustained run to its first
  // coefficient beat, with coef_ready always high. It pins the sequencer's
  // end delay and settle time, which no word of the stream shows.
  localparam longint SUSTAINED_LATENCY = 311;

  task automatic test_sustained();
    longint span;
    longint latency;
    longint burst_end_cycle;
    int figure;
    realtime burst_start_ns;
    realtime burst_end_ns;
    load_run(0, "sustained", "");
    frontend.gap_percent = 0;
    write_run_registers(0);
    begin_group(1);
    start_run(0);
    while (frontend.first_beat_cycle[0] < 0) begin
      @(posedge clk_core);
    end
    burst_start_ns = $realtime;
    while (frontend.last_beat_cycle[63] < 0) begin
      @(posedge clk_core);
    end
    burst_end_ns = $realtime;
    burst_end_cycle = core_cycle;
    wait_group(0, 0, readback_count[0]);
    if (frontend.first_beat_cycle[0] < 0 || frontend.last_beat_cycle[63] < 0) begin
      fail("the front end did not send 64 symbols");
    end
    span = frontend.last_beat_cycle[63] - frontend.first_beat_cycle[0] + 1;
    figure = int'((span + 63) / 64);
    note($sformatf("64 symbols took %0d cycles with %0d cycles of in_ready low", span, frontend.stalled_cycles));
    $display("FIGURE symbol_cycles %0d", figure);
    $display("FIGURE burst_start_ns %0d", int'(burst_start_ns));
    $display("FIGURE burst_end_ns %0d", int'(burst_end_ns));
    latency = stream_first_cycle[0] - burst_end_cycle;
    note($sformatf("the stream began %0d cycles after the last beat", latency));
    if (latency != SUSTAINED_LATENCY) begin
      fail($sformatf("the stream began %0d cycles after the last beat, expected %0d", latency, SUSTAINED_LATENCY));
    end
    expect_idle(1, "after the run");
    check_edge_words();
  endtask

  // A chain at the edge of the array has no neighbour on one side, so the
  // bank of that direction never updates its word and it reads zero. Read
  // one such word in bank p+2 (modulo 8) of each partition p, so that a read
  // port that answers with the last word it fetched is seen.
  task automatic check_edge_words();
    int bank;
    int chain;
    for (int part = 0; part < 8; part++) begin
      bank = (part + 2) % 8;
      case (bank % 4)
        0:       chain = 5;
        1:       chain = 23;
        2:       chain = 60;
        default: chain = 32;
      endcase
      readback_expect({1'b0, 3'(part), 1'b0, 3'(bank), 2'b01, 6'(chain), 64'd0}, "edge word");
    end
    note("edge words of every partition read zero");
  endtask

  task automatic test_single();
    load_run(0, "single", "");
    frontend.gap_percent = 10;
    full_run(0);
    expect_idle(1, "after the run");
  endtask

  // Pulse presetn for 40 ns, just after a pclk edge
  task automatic pulse_presetn();
    @(posedge pclk);
    #3.1;
    presetn = 1'b0;
    #40.0;
    presetn = 1'b1;
  endtask

  // RB_ADDR of the first word, presetn, RB_ADDR of the second, presetn, and
  // the second again, all while the solve holds the readback back. Only the
  // second word may come back.
  task automatic presetn_withdraws_readback(input logic [79:0] first, input logic [79:0] second);
    logic [31:0] status;
    logic [63:0] word;
    note($sformatf("RB_ADDR %s, presetn, RB_ADDR %s twice with presetn between",
                   describe_address(first[79:64]), describe_address(second[79:64])));
    apb_write(ADDR_RB_ADDR, {17'd0, first[78:64]});
    apb_read(ADDR_RB_STATUS, status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("RB_STATUS %08h after an RB_ADDR write in the solve, expected PENDING alone", status));
    end
    pulse_presetn();
    apb_expect(ADDR_RB_ADDR, 32'd0, "RB_ADDR after presetn");
    apb_write(ADDR_RB_ADDR, {17'd0, second[78:64]});
    pulse_presetn();
    apb_write(ADDR_RB_ADDR, {17'd0, second[78:64]});
    poll_status();
    if (!last_status[SOLVING]) begin
      fail("the solve ended before the presetn checks were complete, so they did not meet a pending readback");
    end
    readback_data(word);
    if (word !== second[63:0]) begin
      fail($sformatf("readback after presetn gave %h, expected %h of %s (the withdrawn %s holds %h)", word,
                     second[63:0], describe_address(second[79:64]), describe_address(first[79:64]), first[63:0]));
    end
    apb_read(ADDR_STATUS, status);
    if (status[SOLVING]) begin
      fail($sformatf("readback returned while STATUS %08h shows SOLVING", status));
    end
    apb_read(ADDR_RB_STATUS, status);
    if (status[1:0] !== 2'b01) begin
      fail($sformatf("RB_STATUS %08h after the answer, expected DONE alone", status));
    end
    note("presetn withdrew the pending readback, and the last RB_ADDR write was answered");
  endtask

  task automatic test_readback_stall();
    int during;
    load_run(0, "readback_stall", "");
    frontend.gap_percent = 0;
    write_run_registers(0);
    begin_group(1);
    start_run(0);

    // Spectra of groups 0 to 3 are final once symbol 31 is in
    while (frontend.last_beat_cycle[31] < 0) begin
      @(posedge clk_core);
    end
    wait_core(64);
    note("reading back spectra during the last symbols");
    during = 0;
    while (during < readback_count[0] - 2 && frontend.last_beat_cycle[63] < 0) begin
      readback_expect(readback_list[during], "during the burst");
      during++;
    end
    note($sformatf("%0d readbacks during the burst, in_ready was low for %0d cycles", during, frontend.stalled_cycles));
    if (during == 0) begin
      fail("no readback fell inside the burst");
    end

    // Results requested in the middle of the solve wait for its end, and a
    // presetn withdraws a pending request, so that only the last RB_ADDR
    // write is answered
    wait_solving();
    wait_core(3000);
    poll_status();
    if (!last_status[SOLVING]) begin
      fail("the solve ended within 3000 cycles, too early for a readback in its middle");
    end
    presetn_withdraws_readback(readback_list[readback_count[0] - 1], readback_list[readback_count[0] - 2]);
    readback_in_solve(readback_count[0] - 1, 1, "after the presetn checks");
    note("results readbacks issued in the middle of the solve waited for its end");
    wait_group(0, during, readback_count[0] - 2);
    expect_idle(1, "after the run");
  endtask

  task automatic test_back_to_back();
    load_run(0, "back_to_back", "");
    load_run(1, "back_to_back", "2");
    coef_ready_percent = 70;
    coef_ready_hold = 24;
    frontend.gap_percent = 10;
    write_run_registers(0);
    begin_group(2);
    start_run(0);

    // Configure the second run while the first measures
    while (strobes_seen < 1) begin
      @(posedge clk_core);
    end
    note("writing the second run's configuration");
    write_run_registers(1);
    if (strobes_seen >= 64) begin
      fail("configuration writes outlasted the first measurement");
    end

    // Request the second run while the first streams
    while (beat_index == 0 && stream_index == 0) begin
      @(posedge clk_core);
    end
    start_run(1);
    apb_write(ADDR_CTRL, {30'd0, 1'(run_mode[1]), 1'b1});
    if (stream_index != 0) begin
      fail("first stream ended before the second START was written");
    end
    note("a second START while one is pending must merge into it");
    poll_status();
    if (stream_index == 0 && !last_status[START_PENDING]) begin
      fail($sformatf("STATUS %08h lacks START_PENDING", last_status));
    end
    wait_group(1, 0, readback_count[1]);
    expect_idle(2, "after both runs");
  endtask

  task automatic trst_in_shift();
    logic [63:0] out;
    note("trst_n in mid-shift of IDCODE");
    tap_idle(2);
    fork
      tap_shift_dr(32, 64'($urandom), out);
      begin
        repeat (14) @(posedge tck);
        #7.0;
        trst_n = 1'b0;
        #40.0;
        trst_n = 1'b1;
      end
    join
    if (!tap_aborted) begin
      fail("trst_n did not fall inside the shift");
    end
    tap_idle(1);
    tap_expect_idcode("first access after trst_n");
  endtask

  task automatic presetn_in_transfer();
    logic [31:0] unused;
    bit slverr;
    bit abandoned;
    note("presetn in mid-transfer of a SOLVER write");
    fork
      apb_transfer(1'b1, ADDR_SOLVER, 32'h00000105, unused, slverr, abandoned);
      begin
        repeat (3) @(posedge pclk);
        #3.1;
        presetn = 1'b0;
        #40.0;
        presetn = 1'b1;
      end
    join
    if (!abandoned) begin
      fail("presetn did not fall inside the transfer");
    end
    apb_expect(ADDR_SOLVER, 32'h00000002, "first access after presetn");

    // The case wrote SOLVER, PRB_COUNT, HOLDOFF and every PRB_POS, so each must read back reset
    expect_reset_values("after presetn");
    note("every register read its reset value after presetn");
    apb_write(ADDR_HOLDOFF, 32'd700);
    apb_expect(ADDR_HOLDOFF, 32'd700, "after presetn");
  endtask

  task automatic core_reset_in_run();
    note("rst_n in mid-measurement");
    while (strobes_seen < 6) begin
      @(posedge clk_core);
    end
    fork
      core_reset(16 + $urandom_range(8));
      begin
        wait_core(3);
        abandon_group();
        frontend.inject(5);
      end
    join

    // Offer a beat and an APB write in the first cycle after the reset
    fork
      apb_write(ADDR_STROBE_INTERVAL, 32'(run_interval[0]));
      begin
        @(posedge clk_core);
        if (in_valid !== 1'b1) begin
          fail("no ingress beat was offered in the first cycle after the core reset");
        end
      end
    join
    holdoff_check = run_holdoff[0];
    poll_status();
    if (last_status[4:0] != 5'd0 || last_status[31:16] != 16'd0) begin
      fail($sformatf("STATUS %08h after core reset, expected no run and RUN_COUNT 0", last_status));
    end
    while (!frontend.idle()) begin
      @(posedge clk_core);
    end
    if (frontend.stray_done == 0) begin
      fail("the stray symbol was not taken after the core reset");
    end
    holdoff_check = 0;
  endtask

  // The run after the core reset also carries the APB and TAP resets, which it must not notice
  task automatic test_resets();
    load_run(0, "resets", "");
    frontend.gap_percent = 5;
    write_run_registers(0);
    begin_group(1);
    start_run(0);
    core_reset_in_run();
    expect_idle(0, "after the abandoned run");

    note("run after the core reset");
    begin_group(1);
    start_run(0);
    while (strobes_seen < 4) begin
      @(posedge clk_core);
    end
    trst_in_shift();
    presetn_in_transfer();
    poll_status();
    if (!last_status[MEASURING]) begin
      fail("the run did not continue through presetn");
    end
    wait_group(0, 0, readback_count[0]);
    expect_idle(1, "after the run");
  endtask

  // Never assigned, so it keeps the value that the simulator's start state gave it
  logic [63:0] start_probe;

  // Assert every reset at its minimum length before the first clk_core edge, so that the state
  // they meet is the simulator's random start. The run's entry passes +verilator+rand+reset+2;
  // without it Verilator starts from zeros, which the probe shows.
  task automatic random_start_reset();
    realtime fork_ns;
    scan_en = 1'b0;
    scan_in = $urandom;
    tms = 1'($urandom);
    tdi = 1'($urandom);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    set_core_period(core_period_ns);
    checks_armed = 0;
    if (start_probe === 64'd0) begin
      fail("the start state is all zeros, not random");
    end
    note($sformatf("start state probe %h", start_probe));
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;

    // Offer an ID read during presetn, which would end within three pclk edges out of reset
    apb_psel = 1'b1;
    apb_penable = 1'b1;
    apb_paddr = ADDR_ID;
    #0.05;
    if (in_ready !== 1'b0 || coef_valid !== 1'b0 || tdo !== 1'b0) begin
      fail($sformatf("in_ready %b, coef_valid %b, tdo %b as the resets fell from the start state",
                     in_ready, coef_valid, tdo));
    end
    core_free = 1;
    fork_ns = $realtime;
    fork
      begin
        repeat (15) begin
          @(posedge clk_core);
          #0.01;
          if (in_ready !== 1'b0 || coef_valid !== 1'b0) begin
            fail("in_ready or coef_valid high during the reset from the start state");
          end
        end
        #(fork_ns + core_period_ns * 16 - 0.05 - $realtime);
        rst_n = 1'b1;
      end
      begin
        repeat (4) begin
          @(posedge pclk);
          #0.01;
          if (apb_pready !== 1'b0) begin
            fail("apb_pready high during presetn from the start state");
          end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #(fork_ns + 39.95 - $realtime);
        presetn = 1'b1;
      end
      begin
        #39.95;
        trst_n = 1'b1;
      end
    join
  endtask

  // Time an APB write of SOLVER in clk_core cycles
  int transfer_cycles;

  task automatic time_transfer();
    longint start;
    fork
      apb_write(ADDR_SOLVER, 32'h00000003);
      begin
        @(posedge pclk);
        start = core_cycle;
      end
    join
    transfer_cycles = int'(core_cycle - start);
    note($sformatf("a SOLVER write takes %0d clk_core cycles", transfer_cycles));
  endtask

  task automatic check_after_reset(input logic [31:0] solver, input string what);
    apb_expect(ADDR_SOLVER, solver, what);
    poll_status();
    if (last_status[4:0] != 5'd0 || last_status[31:16] != 16'd0) begin
      fail($sformatf("%s: STATUS %08h", what, last_status));
    end
  endtask

  // Reset the core for exactly its minimum length, from the middle of a clk_core cycle
  task automatic core_reset_minimum();
    #(core_period_ns * 0.5);
    rst_n = 1'b0;
    #(core_period_ns * 16);
    rst_n = 1'b1;
  endtask

  // Check the early readback words during the measurement, then reset the core in the middle of
  // the stream. The stream and the run are abandoned, hold-off restarts and every valid bit is
  // cleared, so a spectra word that held data reads zero.
  task automatic reset_in_stream();
    longint early_cycle;
    logic [79:0] entry;
    int spectra;
    while (1) begin
      early_cycle = frontend.last_beat_cycle[early_symbol[0]];
      if (early_cycle >= 0 && frontend.cycle - early_cycle >= 64) begin
        break;
      end
      @(posedge clk_core);
    end
    check_readback_words(0, 0, early_count[0], "during the measurement");
    while (!(stream_index == 0 && beat_index >= run_beats[0] / 2)) begin
      @(posedge clk_core);
    end
    note($sformatf("rst_n for 16 cycles at stream beat %0d", beat_index));
    fork
      core_reset_minimum();
      begin
        #(core_period_ns * 0.5);
        abandon_group();
      end
    join
    holdoff_check = run_holdoff[0];
    poll_status();
    if (last_status[4:0] != 5'd0 || last_status[31:16] != 16'd0 || !last_status[HOLDOFF]) begin
      fail($sformatf("STATUS %08h after rst_n in the stream, expected no run, RUN_COUNT 0 and HOLDOFF", last_status));
    end
    holdoff_check = 0;
    spectra = -1;
    for (int i = 0; i < early_count[0] && spectra < 0; i++) begin
      if (!readback_list[i][75] && readback_list[i][63:0] != 64'd0) begin
        spectra = i;
      end
    end
    if (spectra < 0) begin
      fail("the reset_all case has no nonzero spectra word to read after the reset");
    end
    entry = readback_list[spectra];
    entry[63:0] = 64'd0;
    readback_expect(entry, "after rst_n in the stream");
    note($sformatf("%s reads zero after the core reset", describe_address(entry[79:64])));
  endtask

  task automatic test_reset_all();
    logic [31:0] unused;
    bit slverr;
    bit abandoned;
    int start_cycles;
    int first;
    int offset;
    bit after_end;
    bit write_ended;
    bit mode;
    logic [31:0] status;
    realtime write_end_ns;
    realtime reset_fall_ns;
    realtime fall_after_ns;
    int runs;
    bit wrong;
    string expected;
    int open_points = 0;
    int window_points = 0;
    int window_runs = 0;
    int late_points = 0;
    note("all resets released after their minimum length from a random state");
    checks_armed = 1;
    fork
      begin
        tap_idle(1);
        tap_expect_idcode("after all resets");
      end
      begin
        expect_reset_values("after all resets");
        expect_idle(0, "after all resets");
      end
    join
    time_transfer();

    note("rst_n in every seventh clk_core cycle of a STATUS read");
    for (int offset = 0; offset <= transfer_cycles + 2; offset += 7) begin
      fork
        poll_status();
        begin
          @(posedge pclk);
          wait_core(offset);
          core_reset_minimum();
        end
      join
      if (last_status[4:0] != 5'd0) begin
        fail($sformatf("STATUS %08h read across a core reset", last_status));
      end
    end

    note("presetn in each pclk cycle of a SOLVER write");
    for (int offset = 0; offset <= transfer_cycles + 2; offset += 10) begin
      fork
        apb_transfer(1'b1, ADDR_SOLVER, 32'h00000207, unused, slverr, abandoned);
        begin
          @(posedge pclk);
          wait_core(offset);
          #(core_period_ns * 0.5);
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      apb_write(ADDR_SOLVER, 32'h00000300 | 32'(offset % 16));
      check_after_reset(32'h00000300 | 32'(offset % 16), $sformatf("presetn at clk_core cycle %0d of a write", offset));
    end

    note("presetn in each pclk cycle of a STATUS read");
    for (int offset = 0; offset <= transfer_cycles + 2; offset += 10) begin
      fork
        apb_transfer(1'b0, ADDR_STATUS, 32'd0, unused, slverr, abandoned);
        begin
          @(posedge pclk);
          wait_core(offset);
          #(core_period_ns * 0.5);
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      check_after_reset(32'h00000002, $sformatf("presetn at clk_core cycle %0d of a read", offset));
    end

    // A START cut by a core reset still starts a run afterwards
    note("run whose START write meets a core reset");
    load_run(0, "reset_all", "");
    write_run_registers(0);
    begin_group(1);
    run_active = 1;
    fork
      apb_write(ADDR_CTRL, {30'd0, 1'(run_mode[0]), 1'b1});
      begin
        @(posedge pclk);
        wait_core(1);
        #(core_period_ns * 0.3);
        rst_n = 1'b0;
        #(core_period_ns * 16);
        rst_n = 1'b1;
      end
    join
    reset_in_stream();
    expect_idle(0, "after rst_n in the stream");

    // A START write spans two round trips of the handshake, and the core acknowledges the START
    // in the second. Sweep rst_n over every clk_core cycle of that round trip, then over every
    // cycle of the six pclk cycles after the write's end. An open write must give exactly one run
    // after the reset. The START level reaches the core once more within five pclk cycles of the
    // write's end, so a reset there may give one run, and a later reset none. A hold-off of zero
    // shows a run as pilot strobe 0 at once, and with the long strobe interval a doubled START
    // can only show as START_PENDING, so STATUS is read at each point.
    apb_write(ADDR_HOLDOFF, 32'd0);
    apb_write(ADDR_STROBE_INTERVAL, 32'hFFFF);
    run_mode[0] = 0;
    run_holdoff[0] = 0;
    run_interval[0] = 32'hFFFF;
    begin_group(1);
    frontend.enabled = 0;
    fork
      apb_write(ADDR_CTRL, 32'd1);
      begin
        @(posedge pclk);
        first = int'(core_cycle);
      end
    join
    start_cycles = int'(core_cycle) - first;
    note($sformatf("a START write takes %0d clk_core cycles", start_cycles));
    core_reset_minimum();

    note("rst_n in each clk_core cycle of the second round trip of a START write");
    after_end = 0;
    offset = start_cycles / 2 - 2;
    while (!after_end || fall_after_ns < 6 * PCLK_PERIOD_NS) begin
      mode = 1'(offset);
      run_mode[0] = int'(mode);
      begin_group(1);
      frontend.enabled = 0;
      write_ended = 0;
      fork
        begin
          apb_write(ADDR_CTRL, {30'd0, mode, 1'b1});
          write_end_ns = $realtime;
          write_ended = 1;
        end
        begin
          @(posedge pclk);
          if (after_end) begin
            wait (write_ended);
          end
          wait_core(offset);
          fork
            core_reset_minimum();
            begin
              @(negedge rst_n);
              reset_fall_ns = $realtime;
            end
          join
          strobes_seen = 0;
        end
      join

      // Count the runs once a START taken a round trip after the write would have shown
      wait_core(160);
      apb_read(ADDR_STATUS, status);
      runs = strobes_seen + int'(status[START_PENDING]);
      fall_after_ns = reset_fall_ns - write_end_ns;
      if (fall_after_ns < 0.0) begin
        open_points++;
        expected = "one";
        wrong = runs != 1;
      end else if (fall_after_ns < 5 * PCLK_PERIOD_NS) begin
        window_points++;
        window_runs += runs;
        expected = "one at most";
        wrong = runs > 1;
      end else begin
        late_points++;
        expected = "none";
        wrong = runs != 0;
      end
      if (wrong) begin
        fail($sformatf("%0d runs started after rst_n fell %0.3f ns %s the end of a START write, expected %s",
                       runs, fall_after_ns < 0.0 ? -fall_after_ns : fall_after_ns,
                       fall_after_ns < 0.0 ? "before" : "after", expected));
      end
      core_reset_minimum();

      offset++;
      if (!after_end && offset > start_cycles) begin
        note("rst_n in each clk_core cycle of the six pclk cycles after a START write");
        after_end = 1;
        offset = 0;
      end
    end
    note($sformatf("%0d resets in an open START write started one run each, %0d in the five pclk cycles after its end started %0d runs, %0d later started none",
                   open_points, window_points, window_runs, late_points));
    abandon_group();
    expect_idle(0, "after the START sweep");
  endtask

  task automatic test_tap();
    logic [63:0] out;
    logic [31:0] data;
    bit slverr;
    bit abandoned;
    bit done;
    realtime start_ns;
    longint start_cycle;
    logic [63:0] word;
    logic [3:0] unused_codes [0:4];
    unused_codes = '{4'b0000, 4'b0100, 4'b0111, 4'b1000, 4'b1110};

    note("SCAN instruction sets test mode");
    tap_idle(1);
    tap_load(IR_SCAN);
    checks_armed = 0;

    // In test mode the APB side runs on clk_core, so with clk_core held low a read cannot end
    stop_core();
    done = 0;
    fork
      begin
        apb_transfer(1'b0, ADDR_ID, 32'd0, data, slverr, abandoned);
        done = 1;
      end
      begin
        repeat (30) @(posedge pclk);
        if (done) begin
          fail("an APB read ended in test mode with clk_core stopped");
        end
        note("trst_n with tck stopped");
        stop_tck();
        #3.0;
        trst_n = 1'b0;
        #40.0;
        trst_n = 1'b1;
      end
    join
    if (data !== ID_VALUE || slverr) begin
      fail($sformatf("ID read after test mode ended gave %08h", data));
    end
    note("test mode fell without tck");

    core_free = 1;
    tck_running = 1;
    wait_core(20);
    checks_armed = 1;

    // IDCODE is selected in Test-Logic-Reset
    tap_idle(1);
    tap_expect_idcode("after trst_n");

    // A core reset clears every done and fail bit, and they read zero before it ends
    note("MBIST register and an APB write during a core reset");
    tap_load(IR_MBIST);
    rst_n = 1'b0;
    fork
      begin
        tap_idle(3);
        tap_shift_dr(17, 64'd0, out);
        rst_n = 1'b1;
      end
      begin
        apb_write(ADDR_HOLDOFF, 32'd700);
        if (rst_n !== 1'b1) begin
          fail("a HOLDOFF write ended during a core reset");
        end
      end
    join
    if (out[16:1] !== 16'd0) begin
      fail($sformatf("MBIST register captured %05h during a core reset", out[16:0]));
    end

    // The TAP needs no clk_core, so hold it to save simulation time
    stop_core();
    tap_load(IR_BYPASS);
    tap_expect_bypass("BYPASS");
    foreach (unused_codes[i]) begin
      tap_load(unused_codes[i]);
      tap_expect_bypass($sformatf("unused instruction %b", unused_codes[i]));
    end
    tap_load(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");
    tap_load(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after TMS reset");

    // Test mode stays off: APB still works with clk_core stopped
    apb_expect(ADDR_ID, ID_VALUE, "with clk_core stopped after the TAP checks");
    apb_expect(ADDR_PRB_COUNT, 32'd273, "with clk_core stopped after the TAP checks");
    core_free = 1;
    note("IDCODE, BYPASS and unused instructions checked");

    // A start that trst_n clears before the next clk_core edge never reaches the core, so a
    // readback is not held back by a test
    note("trst_n between Update-DR and the next clk_core edge");
    tap_load(IR_MBIST);
    stop_core();
    tap_shift_dr(17, 64'd1, out);
    #3.0;
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    core_free = 1;
    start_cycle = core_cycle;
    readback(16'h0800, word);
    if (core_cycle - start_cycle >= MARCH_CYCLES / 2) begin
      fail($sformatf("a readback after the withdrawn start took %0d cycles, so MBIST ran", core_cycle - start_cycle));
    end
    note($sformatf("the withdrawn start ran no test, a readback took %0d cycles", core_cycle - start_cycle));

    // The start level crosses again after each core reset, so sweep rst_n over every clk_core
    // cycle of the crossing. Only the test after the last reset may run, and it runs once.
    note("MBIST start with rst_n in each clk_core cycle of its crossing");
    tap_idle(1);
    tap_load(IR_MBIST);
    fork
      tap_shift_dr(17, 64'd1, out);
      begin
        repeat (UPDATE_DR_FALL) @(negedge tck);
        for (int offset = 0; offset < START_CROSSING; offset++) begin
          wait_core(offset);
          core_reset_minimum();
        end
      end
    join
    start_ns = $realtime;
    start_cycle = core_cycle;

    // trst_n in the running test clears the start bit, and the test still runs to its end. The
    // start is set again before the end, so the done bits stay up for the polls.
    wait_core(40);
    note("trst_n during MBIST");
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    fork
      begin
        readback(16'h0800, word);
        if (core_cycle - start_cycle < MARCH_CYCLES) begin
          fail($sformatf("a readback issued after trst_n ended %0d cycles into MBIST, before March C- could end",
                         core_cycle - start_cycle));
        end
        if (word !== 64'd0) begin
          fail($sformatf("result word 0 of partition 0 read %h after MBIST", word));
        end
      end
      begin
        tap_idle(1);
        tap_load(IR_MBIST);
        tap_shift_dr(17, 64'd1, out);
        if (out[8:0] !== 9'd0) begin
          fail($sformatf("MBIST register captured %05h after trst_n, expected start and done clear", out[16:0]));
        end
      end
    join

    // The test has ended, and its done state holds with clk_core stopped until the start falls
    stop_core();
    wait_mbist(start_ns);
    core_free = 1;
    clear_mbist_start();
  endtask

  // March C- makes ten accesses to each of the result memory's 256 words, so
  // the test takes 2560 core cycles, and the drain before it and the finish
  // after it add about a dozen
  localparam int MARCH_CYCLES = 2560;
  localparam int MARCH_MARGIN = 64;

  // From rst_n rising to the partitions' start register: the reset synchronizer, the control
  // copy, the start synchronizer, the start register and the partition's pin and copy
  localparam int START_CROSSING = 10;

  // Find the partitions whose memories the models' +mem_faultN plusargs
  // spoil. Each fault must name its partition (u_part0 to u_part7), so that
  // the fail bits can be checked exactly.
  logic [7:0] planted_fail = 8'h00;

  task automatic read_planted_faults();
    string setting;
    int part;
    for (int index = 0; index < 8; index++) begin
      if (!$value$plusargs($sformatf("mem_fault%0d=%%s", index), setting)) begin
        continue;
      end
      part = -1;
      for (int i = 0; i + 6 < setting.len(); i++) begin
        if (setting.substr(i, i + 5) == "u_part" && setting[i + 6] >= "0" && setting[i + 6] <= "7"
            && (i + 7 == setting.len() || setting[i + 7] == "." || setting[i + 7] == ":")) begin
          part = setting[i + 6] - "0";
        end
      end
      if (part < 0) begin
        fail($sformatf("mem_fault%0d names no partition: %s", index, setting));
      end
      planted_fail[part] = 1'b1;
      note($sformatf("fault planted in partition %0d: %s", part, setting));
    end
  endtask

  // Poll the MBIST register until every partition is done. No done bit may
  // show before the march can have ended; the first poll captures after about
  // 1.9 us, while the start may still be crossing, so it is held to 2400 cycles.
  task automatic wait_mbist(input realtime start_ns);
    logic [63:0] out;
    int polls;
    realtime capture_ns;
    polls = 0;
    tap_idle(44);
    forever begin
      tap_shift_dr(17, 64'd1, out);
      polls++;
      capture_ns = $realtime - 20 * 40.0;
      if (out[8:1] !== 8'h00 && capture_ns - start_ns < (MARCH_CYCLES - 160) * core_period_ns) begin
        fail($sformatf("MBIST done bits %02h %0.0f ns after the start, too soon for March C-", out[8:1],
                       capture_ns - start_ns));
      end
      if (out[8:1] === 8'hFF) begin
        break;
      end
      if (polls == 200) begin
        fail($sformatf("MBIST done bits %02h after %0d polls", out[8:1], polls));
      end
      tap_idle(4);
    end
    if (out[16:9] !== planted_fail) begin
      fail($sformatf("MBIST fail bits %02h, expected %02h from the planted faults", out[16:9], planted_fail));
    end
    if (planted_fail == 8'h00) begin
      note($sformatf("MBIST done in every partition after %0d polls, no fail bit", polls));
    end else begin
      note($sformatf("MBIST done in every partition after %0d polls, fail bits %02h as planted", polls, planted_fail));
    end
  endtask

  task automatic clear_mbist_start();
    logic [63:0] out;
    int polls;
    tap_shift_dr(17, 64'd0, out);
    polls = 0;
    forever begin
      tap_idle(2);
      tap_shift_dr(17, 64'd0, out);
      polls++;
      if (out[8:1] === 8'h00) begin
        break;
      end
      if (polls == 20) begin
        fail($sformatf("MBIST done bits %02h after start fell", out[8:1]));
      end
    end
    note("done bits fell with the start bit");
  endtask

  // MBIST in the middle of a measurement holds every bank, and in_ready stays
  // low until it ends. The front end holds symbol 12 back until the start has
  // been shifted in, so symbols 0 to 11 are in memory when the test wipes it
  // and symbol 12 waits at the port. The model's spectra leave out symbols 0
  // to 11, so the coefficients and readback words show that the test wiped
  // every earlier update and lost no later one.
  task automatic test_mbist();
    logic [63:0] out;
    int stalled_before;
    int stalled;
    realtime start_ns;
    load_run(0, "mbist", "");
    frontend.gap_percent = 0;
    fork
      write_run_registers(0);
      begin
        tap_idle(1);
        tap_load(IR_MBIST);
        tap_shift_dr(17, 64'd0, out);
        if (out[16:1] !== 16'd0) begin
          fail($sformatf("MBIST register captured %05h before the first start", out[16:0]));
        end
      end
    join
    begin_group(1);
    start_run(0);
    while (frontend.first_beat_cycle[11] < 0) begin
      @(posedge clk_core);
    end
    frontend.paused = 1;
    while (frontend.last_beat_cycle[11] < 0) begin
      @(posedge clk_core);
    end

    // Let the partitions drain symbol 11 before the start
    wait_core(24);
    stalled_before = frontend.stalled_cycles;
    note("MBIST started between symbols 11 and 12");

    // Release symbol 12 as the start applies, on the falling edge in Update-DR
    fork
      tap_shift_dr(17, 64'd1, out);
      begin
        repeat (UPDATE_DR_FALL) @(negedge tck);
        start_ns = $realtime;
        frontend.paused = 0;
      end
    join
    fork
      wait_mbist(start_ns);
      begin
        // Readbacks wait for the test and then find zero, in the result
        // memory and in a word whose pairs transmit only in symbols 0 to 7
        repeat (4) @(posedge tck);
        readback_expect({16'h3800 | 16'd77, 64'd0}, "issued during MBIST");
        readback_expect(readback_list[0], "issued during MBIST");
        note("readbacks issued during MBIST returned zero");

        // A new group table leaves the measurement alone
        for (int k = 0; k < 8; k++) begin
          apb_write(ADDR_GROUP + 12'(4 * k), {8{4'(k)}});
        end
      end
    join
    // The front end waits from the drain to the finish of the test, so the
    // stall bounds the test's length from both sides
    stalled = frontend.stalled_cycles - stalled_before;
    note($sformatf("in_ready held the front end for %0d cycles", stalled));
    if (stalled < MARCH_CYCLES) begin
      fail($sformatf("in_ready held the front end for %0d cycles, shorter than March C-", stalled));
    end
    if (stalled > MARCH_CYCLES + MARCH_MARGIN) begin
      fail($sformatf("in_ready held the front end for %0d cycles, longer than March C- takes", stalled));
    end
    clear_mbist_start();
    wait_group(0, 1, readback_count[0]);
    expect_idle(1, "after the run with MBIST");
    test_held_beats();
  endtask

  // A legal table whose group 0 holds the odd antennas of row 0, antennas 8,
  // 10 and 14 of row 1, and antenna 36. Chains 0, 2, 4 and 6 take east
  // updates from every symbol of group 0, and chains 0, 2 and 6 south ones.
  // Antenna 12 sits in group 5, so that chain 4 has no south update.
  localparam logic [31:0] HELD_GROUPS [8] = '{32'h01010101, 32'h10151010, 32'h23232323, 32'h32323232,
                                             32'h45404545, 32'h54545454, 32'h67676767, 32'h76767676};

  // The word that one east update of the pattern beat gives, with either sign
  function automatic logic [63:0] held_word(input int number, input int index, input bit negative);
    logic [31:0] sample;
    logic signed [16:0] in_phase;
    logic signed [16:0] quadrature;
    sample = frontend.pattern_sample(number, index);
    in_phase = 17'(signed'(sample[15:0]));
    quadrature = 17'(signed'(sample[31:16]));
    if (negative) begin
      in_phase = -in_phase;
      quadrature = -quadrature;
    end
    return {32'(quadrature), 32'(in_phase)};
  endfunction

  // Start MBIST with a symbol of group 0 in flight, so that its first beats
  // wait in the bank queues and the rest in the sample FIFO. The front end
  // starts the symbol at the clk_core edge lead cycles before the one that
  // takes the start from Update-DR, and the task returns how many beats the
  // port took before in_ready fell.
  localparam int HELD_TAKE_LIMIT = 4000;

  task automatic held_symbol(input int number, input int lead, output int taken);
    logic [63:0] out;
    realtime update_ns;
    realtime start_ns;
    longint wait_start;
    while (strobes_seen <= number) begin
      @(posedge clk_core);
    end
    wait_core(frontend.delay + 4);
    fork
      tap_shift_dr(17, 64'd1, out);
      begin
        // Enter Update-DR, whose falling edge applies the start half a period later
        @(negedge tck);
        repeat (21) @(posedge tck);
        update_ns = $realtime + 20.0;
        forever begin
          @(posedge clk_core);
          if ($realtime + (lead + 1) * (core_high_ns + core_low_ns) > update_ns) begin
            break;
          end
        end
        #(core_high_ns);
        frontend.paused = 0;
      end
    join
    start_ns = $realtime;

    // Hold the next symbol back, and count the beats taken before in_ready fell
    taken = -1;
    while (taken < 0) begin
      @(negedge clk_core);
      if (frontend.first_beat_cycle[number] >= 0) begin
        frontend.paused = 1;
      end
      if (in_ready === 1'b0) begin
        taken = frontend.first_beat_cycle[number] < 0 ? 0 : frontend.beat;
      end
    end
    wait_mbist(start_ns);
    clear_mbist_start();

    wait_start = core_cycle;
    while (frontend.last_beat_cycle[number] < 0) begin
      if (core_cycle - wait_start > HELD_TAKE_LIMIT) begin
        fail($sformatf("symbol %0d was not taken within %0d cycles after MBIST", number, HELD_TAKE_LIMIT));
      end
      @(posedge clk_core);
    end
    wait_core(64);
  endtask

  // Read a word that took one east update from the symbol after the MBIST
  // had cleared the banks, in every partition
  task automatic check_held_word(input int number, input int index);
    logic [63:0] word;
    for (int part = 0; part < 8; part++) begin
      readback({1'b0, 3'(part), 1'b0, 3'd1, 1'b0, 1'(index % 2), 6'(index / 2)}, word);
      if (word !== held_word(number, index, 1'b0) && word !== held_word(number, index, 1'b1)) begin
        fail($sformatf("symbol %0d held in MBIST: partition %0d bank 1 word %0d read %h, expected %h or %h",
                       number, part, index, word, held_word(number, index, 1'b0), held_word(number, index, 1'b1)));
      end
    end
  endtask

  // Beats that the port takes before in_ready falls, of a symbol whose first
  // beat the hold stops at the bank
  localparam int HELD_DEPTH = 10;

  // East updates come in beats 0, 1, 4, 5, 8, 9, 12 and 13, and south ones
  // in the same beats but 8 and 9. Two placements of the hold are needed.
  // With no beat written before it, banks 1 and 6 wait with four updates
  // each, the head with beat 6, and beats 7 to 9 are stored in the FIFO, so
  // that beats 8 and 9 leave its second and third entries. With beat 0
  // written, bank 1 alone waits with beat 1 and three more updates, and a pop
  // beyond its room would overwrite beat 1 with beat 9, which then counts
  // twice. Word 8 shows the first placement and word 9 the second.
  localparam int HELD_LEAD = 3;

  task automatic test_held_beats();
    int taken;
    int written;
    note("MBIST with symbols of a dense group in flight");
    for (int row = 0; row < 8; row++) begin
      apb_write(ADDR_GROUP + 12'(4 * row), HELD_GROUPS[row]);
    end
    apb_write(ADDR_STROBE_INTERVAL, 32'd1024);
    run_interval[0] = 1024;
    run_mode[0] = HADAMARD;
    frontend.pattern = 1;
    frontend.gap_percent = 0;
    frontend.paused = 1;
    begin_group(1);
    start_run(0);
    for (int number = 0; number < 2; number++) begin
      held_symbol(number, HELD_LEAD + number, taken);
      written = taken - HELD_DEPTH;
      note($sformatf("symbol %0d: %0d beats taken before in_ready fell, %0d written before the hold", number, taken,
                     written));
      if (written != number) begin
        fail($sformatf("symbol %0d met the hold with %0d beats written, expected %0d", number, written, number));
      end
      check_held_word(number, 8 + number);
      note($sformatf("symbol %0d: east word %0d matched in every partition", number, 8 + number));
    end

    // Leave the run with a core reset
    abandon_group();
    core_reset(16);
    expect_idle(0, "after the held symbols");
  endtask

  // Set once scan_out moves, which only stitched chains make it do
  bit chains_stitched = 0;

  // Rising edges of the first and last pulse of the latest shift_pulses call
  realtime pulse_first_ns;
  realtime pulse_last_ns;

  task automatic shift_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      core_pulses = 1;
      @(negedge clk_core);
      pulse_last_ns = $realtime - core_high_ns;
      if (i == 0) begin
        pulse_first_ns = pulse_last_ns;
      end
      scan_in = $urandom;
      if (scan_out !== 32'd0) begin
        chains_stitched = 1;
      end
    end
    #(core_low_ns);
  endtask

  // In test mode the APB reset takes presetn through the bypass, without the
  // synchronizer, so a pulse while clk_core runs must clear the registers
  task automatic presetn_in_test_mode();
    apb_write(ADDR_HOLDOFF, 32'd700);
    tap_idle(1);
    tap_load(IR_SCAN);
    checks_armed = 0;
    wait_core(4);
    presetn = 1'b0;
    wait_core(4);
    presetn = 1'b1;
    wait_core(8);
    stop_tck();
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    tck_running = 1;
    wait_core(4);
    checks_armed = 1;
    apb_expect(ADDR_HOLDOFF, 32'd1024, "after presetn in test mode");
    note("presetn in test mode cleared the registers");
  endtask

  // In RTL the chains are not stitched, so scan_out is not compared. The run shows that SCAN sets
  // test mode, that the shift and capture sequence with scan_en and random scan_in leaves no state
  // that trst_n and the resets cannot clear, and that a calibration afterwards matches the model.
  task automatic test_shift();
    real quiet;
    realtime shift_start_ns;
    realtime shift_end_ns;
    load_run(0, "shift", "");
    presetn_in_test_mode();
    tap_idle(1);
    tap_load(IR_SCAN);
    checks_armed = 0;
    frontend.enabled = 0;
    note("entering shift mode");

    stop_core();

    // Test mode holds the reset gate behind in_ready open, so that the pin's
    // reset reaches no output without a register. With the clock stopped, a
    // core reset must leave in_ready at its register's value.
    if (in_ready !== 1'b1) begin
      fail("in_ready low in test mode with the core idle");
    end
    rst_n = 1'b0;
    #20.0;
    if (in_ready !== 1'b1) begin
      fail("rst_n reached in_ready past its register in test mode");
    end
    rst_n = 1'b1;
    note("a core reset with the clock stopped left in_ready high");

    set_core_period(shift_period_ns);
    quiet = 1.5 * shift_period_ns;

    // Reset the partitions with capture pulses, which reach every column,
    // and release them before the shift. Only the column shift clocks can
    // then take them out of reset and raise in_ready again.
    rst_n = 1'b0;
    #(quiet);
    shift_pulses(4);
    if (in_ready !== 1'b0) begin
      fail("in_ready stayed high through four capture pulses in core reset");
    end
    rst_n = 1'b1;
    #(quiet);
    scan_en = 1'b1;
    #(quiet);
    shift_pulses(3000);
    shift_start_ns = pulse_first_ns;
    #(quiet);
    scan_en = 1'b0;
    #(quiet);

    // Stitched chains leave scan data in the top's ready registers, so the
    // check needs chains that are not stitched, as in RTL
    if (chains_stitched) begin
      note("scan_out moved, so the chains are stitched and in_ready holds scan data");
    end else if (in_ready !== 1'b1) begin
      fail("in_ready low after the shift, so some column's partitions missed their shift clock and stayed in reset");
    end else begin
      note("every column's partitions left reset on their shift clocks");
    end
    note("capture pulse");
    shift_pulses(1);
    #(quiet);
    scan_en = 1'b1;
    #(quiet);
    shift_pulses(500);
    shift_end_ns = pulse_last_ns;
    #(quiet);
    scan_en = 1'b0;
    #(quiet);
    note("3500 shift cycles done, leaving test mode");
    $display("FIGURE shift_start_ns %0d", int'(shift_start_ns));
    $display("FIGURE shift_end_ns %0d", int'(shift_end_ns));

    stop_tck();
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    tck_running = 1;

    set_core_period(core_period_ns);
    core_free = 1;
    wait_core(2);
    rst_n = 1'b0;
    presetn = 1'b0;
    #50.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    checks_armed = 1;
    fork
      begin
        tap_idle(1);
        tap_expect_idcode("after leaving test mode");
      end
      begin
        apb_expect(ADDR_ID, ID_VALUE, "after shift");
        apb_expect(ADDR_SOLVER, 32'h00000002, "after shift");
        full_run(0);
      end
    join
    expect_idle(1, "after the run");
  endtask

  task automatic test_stray_symbol();
    load_run(0, "stray_symbol", "");
    frontend.delay = 40;
    write_run_registers(0);
    begin_group(1);
    start_run(0);

    // Reset the core between a strobe and its symbol
    while (strobes_seen < 9) begin
      @(posedge clk_core);
    end
    wait_core(5);
    note("rst_n between pilot strobe 8 and its symbol");
    fork
      core_reset(20);
      begin
        wait_core(3);
        abandon_group();
      end
    join

    begin_group(1);
    frontend.extra_after_last = 1;
    holdoff_check = run_holdoff[0];
    start_run(0);
    frontend.inject(9);
    note("stray symbol sent during the hold-off");
    poll_status();
    if (!last_status[HOLDOFF]) begin
      fail($sformatf("STATUS %08h lacks HOLDOFF after core reset", last_status));
    end
    wait_group(0, 0, readback_count[0]);
    holdoff_check = 0;
    if (frontend.stray_done < 3) begin
      fail($sformatf("only %0d stray symbols were taken", frontend.stray_done));
    end
    note($sformatf("%0d stray symbols were discarded", frontend.stray_done));
    expect_idle(1, "after the run");
  endtask

  // Start a run that the checks must refuse
  task automatic refused_start(input bit mode, input bit table_error, input bit prb_error, input string what);
    note({"start with ", what});
    begin_group(0);
    strobes_allowed = 0;
    apb_write(ADDR_CTRL, {30'd0, mode, 1'b1});
    expected_err_table = table_error;
    expected_err_prb = prb_error;
    wait_core(150);
    expect_idle(0, what);
  endtask

  task automatic test_illegal_config();
    logic [31:0] data;
    bit slverr;
    bit abandoned;
    logic [11:0] outside [0:4];
    outside = '{12'h02C, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
    load_run(0, "illegal_config", "");

    note("addresses outside the map");
    foreach (outside[i]) begin
      apb_transfer(1'b0, outside[i], 32'd0, data, slverr, abandoned);
      if (!slverr || data !== 32'd0) begin
        fail($sformatf("read of 0x%03h gave pslverr %b and data %08h", outside[i], slverr, data));
      end
      apb_transfer(1'b1, outside[i], 32'hFFFFFFFF, data, slverr, abandoned);
      if (!slverr) begin
        fail($sformatf("write of 0x%03h gave no pslverr", outside[i]));
      end
    end
    apb_expect(ADDR_ID, ID_VALUE, "after writes outside the map");
    apb_expect(ADDR_SOLVER, 32'h00000002, "after writes outside the map");
    apb_expect(ADDR_PRB_POS + 12'h07C, 32'd252, "after writes outside the map");

    note("writes to read-only registers");
    apb_transfer(1'b1, ADDR_ID, 32'h12345678, data, slverr, abandoned);
    apb_transfer(1'b1, ADDR_RB_DATA_LO, 32'h12345678, data, slverr, abandoned);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_RB_DATA_LO, 32'd0, "RB_DATA_LO after a write");

    note("reserved bits");
    apb_write(ADDR_SOLVER, 32'hFFFFFFFF);
    apb_expect(ADDR_SOLVER, 32'h00001F0F, "SOLVER reserved bits");
    apb_write(ADDR_PRB_COUNT, 32'hFFFFFFFF);
    apb_expect(ADDR_PRB_COUNT, 32'h000001FF, "PRB_COUNT reserved bits");
    apb_write(ADDR_STROBE_INTERVAL, 32'hFFFFFFFF);
    apb_expect(ADDR_STROBE_INTERVAL, 32'h0000FFFF, "STROBE_INTERVAL reserved bits");
    apb_write(ADDR_HOLDOFF, 32'hFFFFFFFF);
    apb_expect(ADDR_HOLDOFF, 32'h0000FFFF, "HOLDOFF reserved bits");
    apb_write(ADDR_GROUP + 12'h00C, 32'hFFFFFFFF);
    apb_expect(ADDR_GROUP + 12'h00C, 32'h77777777, "GROUP reserved bits");
    apb_write(ADDR_PRB_POS + 12'h014, 32'hFFFFFFFF);
    apb_expect(ADDR_PRB_POS + 12'h014, 32'h000001FF, "PRB_POS reserved bits");
    apb_write(ADDR_CTRL, 32'hFFFFFFFE);
    apb_expect(ADDR_CTRL, 32'h00000002, "CTRL reserved bits");
    apb_write(ADDR_SOLVER, 32'h00000002);
    apb_write(ADDR_PRB_COUNT, 32'd273);
    apb_write(ADDR_STROBE_INTERVAL, 32'd128);
    apb_write(ADDR_HOLDOFF, 32'd1024);
    apb_write(ADDR_GROUP + 12'h00C, reset_group_word(3));
    apb_write(ADDR_PRB_POS + 12'h014, 32'd44);
    apb_write(ADDR_CTRL, 32'd0);

    // Rows as groups put neighbours together
    for (int k = 0; k < 8; k++) begin
      apb_write(ADDR_GROUP + 12'(4 * k), {8{4'(k)}});
    end
    refused_start(1'b1, 1'b1, 1'b0, "rows as groups");

    // Columns as groups put north and south neighbours together
    for (int k = 0; k < 8; k++) begin
      apb_write(ADDR_GROUP + 12'(4 * k), 32'h76543210);
    end
    refused_start(1'b1, 1'b1, 1'b0, "columns as groups");

    // The reset table with antenna 0 moved to group 2 has a group of nine
    for (int k = 0; k < 8; k++) begin
      apb_write(ADDR_GROUP + 12'(4 * k), k == 0 ? 32'h76543212 : reset_group_word(k));
    end
    refused_start(1'b1, 1'b1, 1'b0, "a group of nine");

    apb_write(ADDR_GROUP, reset_group_word(0));
    apb_write(ADDR_PRB_POS + 12'd44, 32'd84);
    refused_start(1'b1, 1'b0, 1'b1, "PRB_POS not increasing");
    apb_write(ADDR_PRB_POS + 12'd44, 32'd92);
    apb_write(ADDR_PRB_COUNT, 32'd252);
    refused_start(1'b0, 1'b0, 1'b1, "PRB_POS beyond PRB_COUNT");
    apb_write(ADDR_PRB_COUNT, 32'd0);
    refused_start(1'b1, 1'b0, 1'b1, "PRB_COUNT zero");

    // Single-antenna mode ignores the table, so rows as groups are legal there
    note("legal single-antenna run with rows as groups");
    write_run_registers(0);
    begin_group(1);
    expected_err_table = 0;
    expected_err_prb = 0;
    start_run(0);
    wait_group(0, 0, readback_count[0]);
    expect_idle(1, "after the legal run");
  endtask

  // Readback of results issued after SOLVING is seen
  task automatic readback_in_solve(input int first, input int count, input string what);
    logic [31:0] s;
    for (int i = first; i < first + count; i++) begin
      readback_expect(readback_list[i], what);
      apb_read(ADDR_STATUS, s);
      if (s[SOLVING]) begin
        fail($sformatf("readback returned while STATUS %08h shows SOLVING", s));
      end
    end
  endtask

  task automatic wait_solving();
    while (1) begin
      poll_status();
      if (last_status[SOLVING]) begin
        break;
      end
      if (beat_index > 0 || stream_index > 0) begin
        fail("the stream began before SOLVING was seen");
      end
    end
  endtask

  // In capture mode every memory stays idle, so a readback returns the word
  // that its macro last put out, and two readbacks of words that differ give
  // the same data
  localparam int IDLE_WORDS = 32;

  task automatic capture_mode_readbacks();
    logic [79:0] pairs [0:IDLE_WORDS-1];
    logic [63:0] first;
    logic [63:0] second;
    need_file("tests/cases/solve_readback/idle.hex");
    pairs[IDLE_WORDS-1] = '1;
    $readmemh("tests/cases/solve_readback/idle.hex", pairs);
    if (pairs[IDLE_WORDS-1] === '1) begin
      fail("unreadable tests/cases/solve_readback/idle.hex");
    end

    note("readbacks in capture mode, from each result memory and from bank p of partition p");
    tap_idle(1);
    tap_load(IR_SCAN);
    pclk_follows_core = 1;
    for (int i = 0; i < IDLE_WORDS; i += 2) begin
      if (pairs[i][63:0] === pairs[i+1][63:0]) begin
        fail($sformatf("idle.hex pairs two equal words at line %0d", i + 1));
      end
      readback(pairs[i][79:64], first);
      readback(pairs[i+1][79:64], second);
      if (second !== first) begin
        fail($sformatf("capture mode: readbacks of %s and %s gave %h and %h, so the memory was read",
                       describe_address(pairs[i][79:64]), describe_address(pairs[i+1][79:64]), first, second));
      end
    end
    tap_load(IR_BYPASS);
    pclk_follows_core = 0;
    apb_expect(ADDR_ID, ID_VALUE, "after capture mode");
    note($sformatf("%0d readbacks in capture mode left every memory idle", IDLE_WORDS));
  endtask

  task automatic test_solve_readback();
    logic [63:0] word;
    logic [31:0] status;
    int spectra;
    int early;
    int results;
    load_run(0, "solve_readback", "");
    write_run_registers(0);

    // The list holds results words first and four spectra words last
    results = readback_count[0] - 4;

    note("readbacks from the end of the measurement into the solve");
    begin_group(1);
    start_run(0);
    while (frontend.last_beat_cycle[63] < 0) begin
      @(posedge clk_core);
    end
    wait_core(100);
    spectra = results;
    early = 0;
    while (1) begin
      poll_status();
      if (last_status[SOLVING]) begin
        break;
      end
      readback_expect(readback_list[spectra], "at the end of the measurement");
      spectra = spectra == readback_count[0] - 1 ? results : spectra + 1;
      early++;
    end
    note($sformatf("%0d spectra readbacks before SOLVING, results readbacks follow", early));

    // A second RB_ADDR write before DONE waits for the pending readback, which
    // waits for the solve, and the data registers then hold the second word
    apb_write(ADDR_RB_ADDR, {17'd0, readback_list[0][78:64]});
    apb_read(ADDR_RB_STATUS, status);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("RB_STATUS %08h after an RB_ADDR write in the solve, expected PENDING alone", status));
    end
    apb_write(ADDR_RB_ADDR, {17'd0, readback_list[1][78:64]});
    poll_status();
    if (last_status[SOLVING]) begin
      fail("an RB_ADDR write behind a pending readback ended during the solve");
    end
    readback_data(word);
    if (word !== readback_list[1][63:0]) begin
      fail($sformatf("second of two requests made in the solve: readback of %s gave %h, expected %h",
                     describe_address(readback_list[1][79:64]), word, readback_list[1][63:0]));
    end
    note("RB_ADDR written behind a pending readback waited for the end of the solve");
    readback_in_solve(0, results, "after the solve");
    wait_group(0, results, readback_count[0]);
    expect_idle(1, "after the run");
    capture_mode_readbacks();
  endtask

  // Wait for every expected stream to end, reading STATUS meanwhile
  task automatic wait_streams();
    while (stream_index < streams_expected) begin
      poll_status();
    end
    run_active = 0;
    start_pending = 0;
  endtask

  // Interpolation as the specification gives it, so that a case's
  // coefficients can be streamed at other PRB positions
  logic [31:0] point_coef [0:31][0:63];
  int          point_prb [0:31];

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic longint prb_weight(input int numerator, input int denominator);
    longint scaled;
    longint reciprocal;
    int z;
    scaled = longint'(denominator);
    z = 0;
    while (scaled < 64'sd2147483648) begin
      scaled = scaled <<< 1;
      z++;
    end
    reciprocal = 64'sd2147483648 / (scaled >>> 16);
    return longint'(signed'(sat16((longint'(numerator) * reciprocal) >>> (33 - z))));
  endfunction

  function automatic logic [15:0] blend(input logic [15:0] low, input logic [15:0] high, input longint weight);
    longint difference;
    difference = longint'(signed'(high)) - longint'(signed'(low));
    return sat16(longint'(signed'(low)) + ((difference * weight) >>> 14));
  endfunction

  // Beat m of PRB n with the calibration points at point_prb
  function automatic logic [127:0] interpolated_beat(input int n, input int m);
    logic [127:0] beat;
    logic [31:0] low;
    logic [31:0] high;
    longint weight;
    int k;
    k = 0;
    for (int i = 0; i < 31; i++) begin
      if (point_prb[i] <= n) begin
        k = i;
      end
    end
    weight = n > point_prb[0] && n < point_prb[31] ? prb_weight(n - point_prb[k], point_prb[k+1] - point_prb[k]) : 0;
    if (n >= point_prb[31]) begin
      k = 31;
    end
    for (int lane = 0; lane < 4; lane++) begin
      low = point_coef[k][4*m + lane];
      high = point_coef[k < 31 ? k + 1 : 31][4*m + lane];
      beat[32*lane +: 32] = {blend(low[31:16], high[31:16], weight), blend(low[15:0], high[15:0], weight)};
    end
    return beat;
  endfunction

  // Take the calibration points from a loaded case, and check that the
  // bench's interpolation gives the case's whole stream
  task automatic take_points(input int slot, input string name);
    int prb_count;
    logic [11:0] address;
    prb_count = 273;
    for (int k = 0; k < 32; k++) begin
      point_prb[k] = 8 * k + 4;
    end
    for (int i = 0; i < case_write_count[slot]; i++) begin
      address = case_writes[64*slot+i][43:32];
      if (address == ADDR_PRB_COUNT) begin
        prb_count = int'(case_writes[64*slot+i][8:0]);
      end
      if (address >= ADDR_PRB_POS) begin
        point_prb[(address - ADDR_PRB_POS) / 4] = int'(case_writes[64*slot+i][8:0]);
      end
    end
    if (16 * prb_count != run_beats[slot]) begin
      fail($sformatf("case %s writes PRB_COUNT %0d for a stream of %0d beats", name, prb_count, run_beats[slot]));
    end
    for (int k = 0; k < 32; k++) begin
      for (int chain = 0; chain < 64; chain++) begin
        point_coef[k][chain] = expected_coef[slot*MAX_STREAM + 16*point_prb[k] + chain/4][32*(chain%4) +: 32];
      end
    end
    for (int beat = 0; beat < run_beats[slot]; beat++) begin
      if (interpolated_beat(beat / 16, beat % 16) !== expected_coef[slot*MAX_STREAM + beat]) begin
        fail($sformatf("the bench's interpolation gives %h for beat %0d of case %s, whose vectors hold %h",
                       interpolated_beat(beat / 16, beat % 16), beat, name, expected_coef[slot*MAX_STREAM + beat]));
      end
    end
    note($sformatf("the bench's interpolation gives all %0d beats of case %s", run_beats[slot], name));
  endtask

  // PRB_POS puts calibration point k at PRB 3k+1 of 96, so each segment
  // spans three PRBs, and the two partitions that the stream reads are known
  // from the beat at the port for some 400 cycles at a time
  localparam int STREAM_PRB_COUNT = 96;
  localparam int SEGMENT_PRBS = 3;
  localparam int READBACK_MARGIN = 64;
  localparam int STREAM_READBACKS = 5;

  function automatic int stream_segment();
    int prb;
    prb = beat_index / 16;
    if (prb < 1) begin
      return 0;
    end
    return (prb - 1) / SEGMENT_PRBS < 31 ? (prb - 1) / SEGMENT_PRBS : 31;
  endfunction

  // A result word, or a word of bank p in half 1, of partition p. Chain
  // 18 + 9 * step is inside the array, so its spectra words take updates.
  function automatic logic [15:0] stream_word_address(input int part, input bit results, input int step);
    if (results) begin
      return {1'b0, 3'(part), 1'b1, 3'd0, 8'(37 + part + 8 * step)};
    end
    return {1'b0, 3'(part), 1'b0, 3'(part), 2'b01, 6'(18 + 9 * step)};
  endfunction

  // Write RB_ADDR, then poll RB_STATUS until DONE. The cycles count from the
  // write's first pclk edge to the end of the read that shows DONE.
  task automatic timed_readback(input logic [15:0] address, output int cycles);
    longint start;
    logic [31:0] status;
    fork
      apb_write(ADDR_RB_ADDR, {17'd0, address[14:0]});
      begin
        @(posedge pclk);
        start = core_cycle;
      end
    join
    status = '0;
    while (!status[0]) begin
      apb_read(ADDR_RB_STATUS, status);
    end
    cycles = int'(core_cycle - start);
  endtask

  // Read RB_STATUS once, limit cycles after the RB_ADDR write began. The
  // read's snapshot is taken after it begins, so a readback that took no
  // longer than limit shows DONE.
  function automatic string stream_phase();
    if (stream_index > 0) begin
      return "after coef_last";
    end
    return "during the stream";
  endfunction

  task automatic expect_done_by(input longint start, input int limit, input string what, output logic [63:0] word);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    while (core_cycle - start < longint'(limit)) begin
      @(posedge clk_core);
    end
    apb_read(ADDR_RB_STATUS, status);
    if (!status[0]) begin
      while (!status[0]) begin
        apb_read(ADDR_RB_STATUS, status);
      end
      fail($sformatf("%s was not done %0d cycles after the RB_ADDR write, and RB_STATUS showed DONE after %0d cycles, %s",
                     what, limit, core_cycle - start, stream_phase()));
    end
    apb_read(ADDR_RB_DATA_LO, low);
    apb_read(ADDR_RB_DATA_HI, high);
    word = {high, low};
  endtask

  task automatic test_readback_stream();
    logic [15:0] address [0:STREAM_READBACKS-1];
    logic [63:0] answer [0:STREAM_READBACKS-1];
    logic [15:0] first_address;
    string what;
    longint start;
    longint second_start;
    longint second_end;
    int cycles;
    int idle;
    int limit;
    int segment;
    logic [31:0] status_before;
    int reading;
    int unread;
    load_run(0, "sustained", "");
    take_points(0, "sustained");
    for (int k = 0; k < 32; k++) begin
      point_prb[k] = SEGMENT_PRBS * k + 1;
    end
    run_beats[0] = 16 * STREAM_PRB_COUNT;
    for (int beat = 0; beat < run_beats[0]; beat++) begin
      expected_coef[beat] = interpolated_beat(beat / 16, beat % 16);
    end
    frontend.gap_percent = 0;

    // Write the case's settings but its PRB_POS, then the new positions
    for (int i = 0; i < case_write_count[0]; i++) begin
      if (case_writes[i][43:32] < ADDR_PRB_POS) begin
        apb_write(case_writes[i][43:32], case_writes[i][31:0]);
      end
    end
    apb_write(ADDR_PRB_COUNT, 32'(STREAM_PRB_COUNT));
    for (int k = 0; k < 32; k++) begin
      apb_write(ADDR_PRB_POS + 12'(4 * k), 32'(point_prb[k]));
    end
    note($sformatf("the case's coefficients with %0d PRBs and a calibration point every third PRB", STREAM_PRB_COUNT));

    // Time readbacks of both memories at idle
    idle = 0;
    for (int part = 0; part < 8; part += 3) begin
      for (int results = 0; results < 2; results++) begin
        timed_readback(stream_word_address(part, 1'(results), 0), cycles);
        idle = cycles > idle ? cycles : idle;
      end
    end
    limit = idle + READBACK_MARGIN;
    note($sformatf("readbacks at idle take up to %0d cycles, so each one in the stream must be done within %0d", idle,
                   limit));

    // Read back from the 20th beat of the stream on
    // Count runs from those before this test, since a run may hold several tests
    apb_read(ADDR_STATUS, status_before);
    begin_group(1);
    start_run(0);
    while (!(stream_index == 0 && beat_index >= 20)) begin
      @(posedge clk_core);
    end

    // Results and spectra words of a partition that the stream reads and of one that it does not
    segment = stream_segment();
    for (int i = 0; i < STREAM_READBACKS - 1; i++) begin
      if (i > 0) begin
        while (stream_index == 0 && stream_segment() < segment + 2) begin
          @(posedge clk_core);
        end
        segment = stream_segment();
      end
      reading = (segment + 1) % 8;
      unread = (segment + 4) % 8;
      address[i] = stream_word_address(i < 2 ? reading : unread, i % 2 == 0, i);
      what = $sformatf("readback of %s at stream beat %0d, with partitions %0d and %0d read by the stream",
                       describe_address(address[i]), beat_index, segment % 8, reading);
      note(what);
      fork
        apb_write(ADDR_RB_ADDR, {17'd0, address[i][14:0]});
        begin
          @(posedge pclk);
          start = core_cycle;
        end
      join
      expect_done_by(start, limit, what, answer[i]);
    end

    // A second RB_ADDR write behind one that the stream holds
    while (stream_index == 0 && stream_segment() < segment + 2) begin
      @(posedge clk_core);
    end
    segment = stream_segment();
    first_address = stream_word_address((segment + 1) % 8, 1'b1, STREAM_READBACKS - 1);
    address[STREAM_READBACKS-1] = stream_word_address((segment + 4) % 8, 1'b0, STREAM_READBACKS - 1);
    note($sformatf("RB_ADDR %s, then at once %s, at stream beat %0d", describe_address(first_address),
                   describe_address(address[STREAM_READBACKS-1]), beat_index));
    apb_write(ADDR_RB_ADDR, {17'd0, first_address[14:0]});
    fork
      apb_write(ADDR_RB_ADDR, {17'd0, address[STREAM_READBACKS-1][14:0]});
      begin
        @(posedge pclk);
        second_start = core_cycle;
      end
    join
    second_end = core_cycle;
    if (second_end - second_start > longint'(limit)) begin
      fail($sformatf("an RB_ADDR write behind a pending readback held apb_pready low for %0d cycles, longer than a readback takes at idle (%0d), and ended %s",
                     second_end - second_start, idle, stream_phase()));
    end
    note($sformatf("the second RB_ADDR write took %0d cycles", second_end - second_start));
    expect_done_by(second_end, limit, "the readback of the second RB_ADDR write", answer[STREAM_READBACKS-1]);
    if (stream_index > 0) begin
      fail("the stream ended before the readbacks were done");
    end
    wait_streams();
    expect_idle(int'(status_before[31:16]) + 1, "after the run with readbacks");

    // Each word read during the stream must be the one that the memory holds
    for (int i = 0; i < STREAM_READBACKS; i++) begin
      if (answer[i] === 64'd0) begin
        fail($sformatf("readback of %s during the stream gave zero, which shows nothing", describe_address(address[i])));
      end
      readback_expect({address[i], answer[i]}, "word read during the stream, again at idle");
    end
    note($sformatf("%0d words read during the stream matched the same words at idle", STREAM_READBACKS));
  endtask

  // The first pilot strobe after a core reset rises at a fixed clk_core edge
  // after the release. A first pass finds that edge, and each later pass
  // offers a symbol whose in_first beat transfers at an offset from it, with
  // the run's 64 symbols back to back behind it.
  localparam int FIRST_STROBE_LIMIT = 5000;
  localparam int EARLY_STROBE = 17;

  longint release_edge;

  // Release rst_n at the same phase of clk_core in every pass, so that the
  // first strobe keeps its distance from the release
  task automatic reset_for_pass();
    @(posedge clk_core);
    #(core_period_ns * 0.25);
    rst_n = 1'b0;
    frontend.flush();
    #(core_period_ns * 8);
    abandon_group();
    #(core_period_ns * 8);
    rst_n = 1'b1;
    @(negedge clk_core);
    release_edge = frontend.cycle;
  endtask

  task automatic wait_first_strobe(output longint edge_number);
    while (pilot_strobe !== 1'b1) begin
      if (frontend.cycle - release_edge > FIRST_STROBE_LIMIT) begin
        fail($sformatf("no pilot strobe within %0d cycles of the core reset", FIRST_STROBE_LIMIT));
      end
      @(negedge clk_core);
    end
    edge_number = frontend.cycle;
  endtask

  // A whole pass checks the stream. A short one checks the first two words
  // that are final after symbol 31 and leaves the run to the next core reset.
  localparam int SHORT_PASS_WORDS = 2;

  task automatic early_symbol_pass(input int offset, input longint strobe_delay, input bit whole);
    longint strobe_edge;
    longint seen;
    longint due;
    reset_for_pass();
    begin_group(1);
    frontend.enabled = 0;
    frontend.stray_first_cycle = -1;
    strobe_edge = release_edge + strobe_delay;

    // Each symbol is presented after its due edge and transfers at the next
    due = strobe_edge + longint'(offset) - 1;
    if (offset < 0) begin
      frontend.inject_after(int'(frontend.symbol_map[EARLY_STROBE]), due);
    end
    for (int k = 0; k < 64; k++) begin
      frontend.push(int'(frontend.symbol_map[k]), k, due);
    end
    start_run(0);
    wait_first_strobe(seen);
    if (seen != strobe_edge) begin
      fail($sformatf("the first pilot strobe rose %0d edges after the release, and %0d in the first pass",
                     seen - release_edge, strobe_delay));
    end
    if (offset < 0 && frontend.stray_first_cycle != strobe_edge + offset) begin
      fail($sformatf("the early in_first beat transferred at edge %0d, not at %0d", frontend.stray_first_cycle,
                     strobe_edge + offset));
    end
    if (offset == 0 && frontend.first_beat_cycle[0] != strobe_edge) begin
      fail($sformatf("the in_first beat of symbol 0 transferred at edge %0d, not at %0d", frontend.first_beat_cycle[0],
                     strobe_edge));
    end
    if (offset < 0) begin
      note($sformatf("in_first beat taken %0d edges before the strobe's, 64 symbols behind it", -offset));
    end else begin
      note("in_first beat of symbol 0 taken at the edge at which the strobe rose");
    end
    if (whole) begin
      wait_group(0, 0, readback_count[0]);
      expect_idle(1, $sformatf("after the pass at offset %0d", offset));
      return;
    end
    while (frontend.last_beat_cycle[early_symbol[0]] < 0 || frontend.cycle - frontend.last_beat_cycle[early_symbol[0]] < 64) begin
      @(posedge clk_core);
    end
    check_readback_words(0, 0, SHORT_PASS_WORDS, "during the measurement");
  endtask

  task automatic test_early_symbol();
    longint strobe_edge;
    longint strobe_delay;
    int offsets [0:2];
    offsets = '{-2, -1, 0};
    load_run(0, "resets", "");
    frontend.gap_percent = 0;
    write_run_registers(0);

    note("finding the first pilot strobe's edge after a core reset");
    reset_for_pass();
    begin_group(1);
    frontend.enabled = 0;
    start_run(0);
    wait_first_strobe(strobe_edge);
    strobe_delay = strobe_edge - release_edge;
    note($sformatf("the first pilot strobe rises %0d edges after the release", strobe_delay));

    foreach (offsets[i]) begin
      note($sformatf("symbol with its in_first beat at strobe edge %0d", offsets[i]));
      early_symbol_pass(offsets[i], strobe_delay, offsets[i] == -1);
    end
    reset_for_pass();
    expect_idle(0, "after the last pass");
  endtask

  // Falling edges of tck from the start of a shift in Run-Test/Idle to the
  // one in Update-DR of the 17-bit MBIST register, and to the one in Update-IR
  localparam int UPDATE_DR_FALL = 22;
  localparam int UPDATE_IR_FALL = 10;

  // The start bit is set at the falling edge in Update-DR, so trst_n 8 ns or
  // more after it finds the start already in the core, and the test runs
  // to its end. A readback waits for the test. It takes a spectra word,
  // which reads zero from reset on.
  task automatic start_then_trst(input real delay_ns);
    logic [63:0] out;
    logic [63:0] word;
    longint fall_cycle;
    note($sformatf("MBIST start, trst_n %0.1f ns after the falling edge in Update-DR", delay_ns));
    tap_load(IR_MBIST);
    fork
      tap_shift_dr(17, 64'd1, out);
      begin
        repeat (UPDATE_DR_FALL) @(negedge tck);
        fall_cycle = core_cycle;
        #(delay_ns);
        trst_n = 1'b0;
        #40.0;
        trst_n = 1'b1;
      end
    join
    fork
      begin
        readback(16'h0000, word);
        if (core_cycle - fall_cycle < MARCH_CYCLES) begin
          fail($sformatf("a readback after trst_n ended %0d cycles after the falling edge in Update-DR, before March C- could end, so no test ran",
                         core_cycle - fall_cycle));
        end
        note($sformatf("a readback after trst_n waited for the test, %0d cycles from the falling edge", core_cycle - fall_cycle));
      end
      begin
        tap_idle(1);
        tap_load(IR_MBIST);
        tap_shift_dr(17, 64'd0, out);
        if (out[8:0] !== 9'd0) begin
          fail($sformatf("MBIST register captured %05h after trst_n, expected start and done clear", out[16:0]));
        end
      end
    join
  endtask

  task automatic test_tap_update();
    logic [63:0] out;
    logic [63:0] word;
    logic [3:0] captured;
    longint fall_cycle;
    tap_idle(1);
    start_then_trst(8.0);
    start_then_trst(18.0);

    // With tck stopped after the falling edge in Update-DR, the start must already act
    note("MBIST start with tck stopped low after the falling edge in Update-DR");
    fork
      tap_shift_dr(17, 64'd1, out);
      begin
        repeat (UPDATE_DR_FALL - 1) @(posedge tck);
        tck_running = 0;
        @(negedge tck);
        fall_cycle = core_cycle;

        // Give the start time to act before the readback
        wait_core(100);
        readback(16'h0000, word);
        if (core_cycle - fall_cycle < MARCH_CYCLES) begin
          fail($sformatf("with tck stopped after Update-DR, a readback ended %0d cycles after the falling edge, before March C- could end, so no test ran",
                         core_cycle - fall_cycle));
        end
        note("the test ran with tck stopped");
        tck_running = 1;
      end
    join
    tap_shift_dr(17, 64'd1, out);
    if (out[16:0] !== {planted_fail, 8'hFF, 1'b1}) begin
      fail($sformatf("MBIST register captured %05h after the test, expected start, every done bit and fail bits %02h",
                     out[16:0], planted_fail));
    end

    // Test-Logic-Reset through TMS clears the start, and the done bits fall with it
    tap_reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset through TMS");
    tap_load(IR_MBIST);
    tap_shift_dr(17, 64'd0, out);
    if (out[8:0] !== 9'd0) begin
      fail($sformatf("MBIST register captured %05h after Test-Logic-Reset through TMS, expected start and done clear",
                     out[16:0]));
    end
    note("Test-Logic-Reset through TMS cleared the start bit");

    // Test mode holds the reset gate behind in_ready open, so with clk_core
    // stopped rst_n shows whether SCAN is the current instruction
    note("SCAN with tck stopped low after the falling edge in Update-IR");
    stop_core();
    checks_armed = 0;
    fork
      tap_shift_ir(IR_SCAN, captured);
      begin
        repeat (UPDATE_IR_FALL - 1) @(posedge tck);
        tck_running = 0;
        @(negedge tck);
        #20.0;
        if (in_ready !== 1'b1) begin
          fail("in_ready low with the core idle");
        end
        rst_n = 1'b0;
        #20.0;
        if (in_ready !== 1'b1) begin
          fail("rst_n took in_ready low with tck stopped after the falling edge in Update-IR, so SCAN's test mode was not applied there");
        end
        rst_n = 1'b1;
        #20.0;
        tck_running = 1;
      end
    join
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("instruction register captured %b, expected xx01", captured));
    end
    note("test mode was applied at the falling edge in Update-IR");

    // Test-Logic-Reset through TMS ends test mode, so rst_n closes in_ready again
    tap_reset_by_tms();
    rst_n = 1'b0;
    #20.0;
    if (in_ready !== 1'b0) begin
      fail("in_ready stayed high through rst_n after Test-Logic-Reset through TMS, so test mode was still set");
    end
    note("Test-Logic-Reset through TMS ended test mode");
    core_free = 1;
    wait_core(16);
    rst_n = 1'b1;
    wait_core(20);
    checks_armed = 1;
    tap_expect_idcode("after the update checks");
    expect_idle(0, "after the update checks");
  endtask

  // Watchdog
  real watchdog_us;

  initial begin
    #1.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
  end

  // Watchdog time of one test
  function automatic real test_watchdog_us(string name);
    case (name)
      "single":         return 400.0;
      "back_to_back":   return 400.0;
      "resets":         return 500.0;
      "reset_all":      return 400.0;
      "solve_readback": return 400.0;
      "tap":            return 100.0;
      "mbist":          return 200.0;
      default:          return 250.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "sustained":       test_sustained();
      "single":          test_single();
      "readback_stall":  test_readback_stall();
      "back_to_back":    test_back_to_back();
      "resets":          test_resets();
      "reset_all":       test_reset_all();
      "tap":             test_tap();
      "mbist":           test_mbist();
      "shift":           test_shift();
      "stray_symbol":    test_stray_symbol();
      "illegal_config":  test_illegal_config();
      "solve_readback":  test_solve_readback();
      "readback_stream": test_readback_stream();
      "early_symbol":    test_early_symbol();
      "tap_update":      test_tap_update();
      default:           fail({"unknown test ", name});
    endcase
  endtask

  // A run takes one test, or several in turn from one power-up when the
  // names are joined by commas
  initial begin : main
    bit ok;
    int seed;
    string tests;
    string names[$];
    int start;
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "sustained";
    end
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = names[0];
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
    if (!$value$plusargs("shift_period_ns=%f", shift_period_ns)) begin
      shift_period_ns = 10.0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    watchdog_us = 0.0;
    foreach (names[i]) begin
      watchdog_us += test_watchdog_us(names[i]);
    end
    note($sformatf("clk_core period %0.3f ns, watchdog %0.0f us", core_period_ns, watchdog_us));

    read_planted_faults();
    frontend.load_samples(ok);
    if (!ok) begin
      fail("missing or short sample sets in tests/cases/pilots_*");
    end
    set_core_period(core_period_ns);
    if (test_name == "reset_all") begin
      random_start_reset();
    end else begin
      power_up();
    end

    foreach (names[i]) begin
      test_name = names[i];
      run_test(test_name);
      note("checks passed");
    end

    note("all checks passed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
