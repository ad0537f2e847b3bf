// Radio front end model
`timescale 1ns/1ps

module frontend_model (
  input  logic         clk,
  input  logic         pilot_strobe,
  input  logic [5:0]   pilot_index,
  input  logic         in_ready,
  output logic         in_valid,
  output logic         in_first,
  output logic [511:0] in_data
);

  localparam int BEATS = 128;
  localparam int SET_SYMBOLS = 64;
  localparam int QUEUE = 128;
  localparam int UNNUMBERED = -1;

  // Sample sets, Hadamard at symbols 0 to 63 and single-antenna at 64 to 127
  logic [511:0] samples [0:2*SET_SYMBOLS*BEATS-1];
  logic [7:0]   symbol_map [0:255];

  // Settings written by the bench
  int delay = 40;
  int gap_percent = 0;
  bit enabled = 0;
  bit extra_after_last = 0;
  bit paused = 0;
  bit pattern = 0;

  // Symbols waiting to be sent
  int     queue_symbol [0:QUEUE-1];
  int     queue_number [0:QUEUE-1];
  longint queue_due [0:QUEUE-1];
  int     queue_head = 0;
  int     queue_tail = 0;

  // Progress seen by the bench
  longint cycle = 0;
  int     strobe_number = 0;
  int     beat = 0;
  bit     presenting = 0;
  longint first_beat_cycle [0:255];
  longint last_beat_cycle [0:255];
  longint stray_first_cycle = -1;
  int     stray_done = 0;
  int     stalled_cycles = 0;

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Load both sample sets
  task automatic load_samples(output bit ok);
    string hadamard_path;
    string single_path;
    hadamard_path = "tests/cases/pilots_hadamard/samples.hex";
    single_path = "tests/cases/pilots_single/samples.hex";
    ok = file_exists(hadamard_path) && file_exists(single_path);
    if (!ok) begin
      return;
    end
    samples[SET_SYMBOLS*BEATS-1] = '1;
    samples[2*SET_SYMBOLS*BEATS-1] = '1;
    $readmemh(hadamard_path, samples, 0, SET_SYMBOLS*BEATS-1);
    $readmemh(single_path, samples, SET_SYMBOLS*BEATS, 2*SET_SYMBOLS*BEATS-1);
    ok = samples[SET_SYMBOLS*BEATS-1] !== '1 && samples[2*SET_SYMBOLS*BEATS-1] !== '1;
  endtask

  // Map strobes 64*run to 64*run+63 onto symbols of one sample set
  task automatic load_map(input int run, input string path, input int sample_set, output bit ok);
    logic [7:0] entries [0:63];
    ok = file_exists(path);
    if (!ok) begin
      return;
    end
    entries[63] = 8'hFF;
    $readmemh(path, entries);
    ok = entries[63] !== 8'hFF;
    for (int k = 0; k < 64; k++) begin
      symbol_map[64*run+k] = 8'(sample_set * SET_SYMBOLS) + entries[k];
    end
  endtask

  // Number the strobes of a new run from zero and treat queued symbols as stray
  task automatic restart_numbering();
    for (int i = queue_head; i != queue_tail; i = (i + 1) % QUEUE) begin
      queue_number[i] = UNNUMBERED;
    end
    strobe_number = 0;
    for (int i = 0; i < 256; i++) begin
      first_beat_cycle[i] = -1;
      last_beat_cycle[i] = -1;
    end
  endtask

  task automatic push(input int symbol, input int number, input longint due);
    if ((queue_tail + 1) % QUEUE == queue_head) begin
      $display("BENCH FAIL: front end queue overflow");
      $error("front end queue overflow");
      $finish;
    end
    queue_symbol[queue_tail] = symbol;
    queue_number[queue_tail] = number;
    queue_due[queue_tail] = due;
    queue_tail = (queue_tail + 1) % QUEUE;
  endtask

  // A beat of the bench's own pattern, the same 32-bit sample in every slot.
  // Each beat of a strobe's symbol has its own in-phase value, and the
  // quadrature is seven times it, so a word that took a beat shows which.
  function automatic logic [31:0] pattern_sample(input int number, input int index);
    logic [15:0] in_phase;
    in_phase = 16'(100 * (number % 64 + 1) + index + 1);
    return {16'(7 * in_phase), in_phase};
  endfunction

  // Drop every queued symbol, and the rest of the one being sent
  task automatic flush();
    queue_head = queue_tail;
    presenting = 0;
    beat = 0;
  endtask

  // Send a symbol that no strobe asked for
  task automatic inject(input int symbol);
    push(symbol, UNNUMBERED, cycle);
  endtask

  task automatic inject_after(input int symbol, input longint due);
    push(symbol, UNNUMBERED, due);
  endtask

  function automatic bit idle();
    return queue_head == queue_tail && !presenting;
  endfunction

  // Beat sender
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (in_valid && in_ready) begin
      if (beat == 0 && queue_number[queue_head] >= 0) begin
        first_beat_cycle[queue_number[queue_head]] = cycle;
      end else if (beat == 0) begin
        stray_first_cycle = cycle;
      end
      beat = beat + 1;
      presenting = 0;
      if (beat == BEATS) begin
        if (queue_number[queue_head] >= 0) begin
          last_beat_cycle[queue_number[queue_head]] = cycle;
        end else begin
          stray_done = stray_done + 1;
        end
        beat = 0;
        queue_head = (queue_head + 1) % QUEUE;
      end
    end else if (in_valid) begin
      stalled_cycles = stalled_cycles + 1;
    end

    if (pilot_strobe && enabled) begin
      push(int'(symbol_map[strobe_number]), strobe_number, cycle + longint'(delay));
      if (extra_after_last && pilot_index == 6'd63) begin
        push(int'(symbol_map[strobe_number]), UNNUMBERED, cycle + longint'(delay));
      end
      strobe_number = strobe_number + 1;
    end

    // A pause holds back the next symbol, never the rest of one
    if (!presenting && queue_head != queue_tail && queue_due[queue_head] <= cycle && !(paused && beat == 0) &&
        $urandom_range(99) >= gap_percent) begin
      presenting = 1;
    end

    if (presenting) begin
      in_valid <= 1'b1;
      in_first <= beat == 0;
      if (pattern) begin
        in_data <= {16{pattern_sample(queue_number[queue_head], beat)}};
      end else begin
        in_data <= samples[queue_symbol[queue_head] * BEATS + beat];
      end
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'($urandom);
      in_data  <= random_beat();
    end
  end

  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    restart_numbering();
  end

endmodule
