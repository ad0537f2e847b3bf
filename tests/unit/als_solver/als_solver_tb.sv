// Solver unit testbench
module als_solver_tb;

  localparam int MAX_CASES = 16;

  logic              clk;
  logic              rst_n;
  logic              start;
  logic [3:0]        iterations;
  logic [4:0]        shift;
  logic              busy;
  logic [7:0]        bank_read_enable;
  logic [7:0][6:0]   bank_read_address;
  logic [7:0][63:0]  bank_read_data;
  logic              result_enable;
  logic              result_write_enable;
  logic [7:0]        result_address;
  logic [63:0]       result_write_data;
  logic [63:0]       result_read_data;

  als_solver dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start),
    .iterations          (iterations),
    .shift               (shift),
    .busy                (busy),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .bank_read_data      (bank_read_data),
    .result_enable       (result_enable),
    .result_write_enable (result_write_enable),
    .result_address      (result_address),
    .result_write_data   (result_write_data),
    .result_read_data    (result_read_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Accumulation banks: data two cycles after the request, noise otherwise
  logic [63:0] bank_memory [8][128];
  logic [63:0] bank_stage [8];
  logic [7:0]  bank_stage_valid;

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_stage_valid[bank] <= bank_read_enable[bank];
      if (bank_read_enable[bank]) begin
        bank_stage[bank] <= bank_memory[bank][bank_read_address[bank]];
      end
      bank_read_data[bank] <= bank_stage_valid[bank] ? bank_stage[bank] : {$urandom, $urandom};
    end
  end

  // Result memory, single port
  logic [63:0] result_memory [256];
  logic [63:0] result_stage;
  logic        result_stage_valid;

  always @(posedge clk) begin
    result_stage_valid <= result_enable && !result_write_enable;
    if (result_enable && result_write_enable) begin
      result_memory[result_address] <= result_write_data;
    end else if (result_enable) begin
      result_stage <= result_memory[result_address];
    end
    result_read_data <= result_stage_valid ? result_stage : {$urandom, $urandom};
  end

  // Watch the ports
  longint cycle;
  longint last_write_cycle;
  longint writes;
  int     errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !busy && (result_enable || bank_read_enable != 8'd0)) begin
      $error("memory request at cycle %0d while not busy", cycle);
      errors++;
    end
    if (rst_n && result_enable && result_write_enable) begin
      last_write_cycle <= cycle;
      writes           <= writes + 1;
    end
  end

  function automatic string describe(logic [63:0] value);
    return $sformatf("t (%0d, %0d) r (%0d, %0d)", $signed(value[15:0]), $signed(value[31:16]),
                     $signed(value[47:32]), $signed(value[63:48]));
  endfunction

  logic [7:0]  settings [1 + 2 * MAX_CASES];
  logic [63:0] bank_image [1024];
  logic [63:0] expected [256];
  logic [63:0] garbage [256];

  initial begin
    int     case_count;
    int     mismatches;
    longint start_cycle;
    longint end_cycle;
    longint expected_writes;

    errors           = 0;
    cycle            = 0;
    writes           = 0;
    last_write_cycle = 0;
    rst_n            = 1'b0;
    start            = 1'b0;
    iterations       = 4'd0;
    shift            = 5'd0;
    $readmemh("cases.hex", settings);
    case_count = int'(settings[0]);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int index = 0; index < case_count; index++) begin
      // Load the case
      $readmemh($sformatf("case%0d_banks.hex", index), bank_image);
      $readmemh($sformatf("case%0d_expected.hex", index), expected);
      $readmemh($sformatf("case%0d_garbage.hex", index), garbage);
      for (int bank = 0; bank < 8; bank++) begin
        for (int address = 0; address < 128; address++) begin
          bank_memory[bank][address] = bank_image[bank * 128 + address];
        end
      end
      for (int address = 0; address < 256; address++) begin
        result_memory[address] = garbage[address];
      end

      // Start and wait
      #1;
      iterations = settings[1 + 2 * index][3:0];
      shift      = settings[2 + 2 * index][4:0];
      start      = 1'b1;
      writes     = 0;
      @(posedge clk);
      start_cycle = cycle;
      #1;
      start      = 1'b0;
      iterations = 4'hx;
      shift      = 5'hx;
      if (!busy) begin
        $error("case %0d: busy not high after start", index);
        errors++;
      end
      while (busy) begin
        @(posedge clk);
        #1;
      end
      end_cycle = cycle;

      // Check
      expected_writes = 4 * (64 + 128 * longint'(settings[1 + 2 * index]));
      if (writes != expected_writes) begin
        $error("case %0d: %0d result writes, expected %0d", index, writes, expected_writes);
        errors++;
      end
      if (last_write_cycle != end_cycle - 1) begin
        $error("case %0d: last write at cycle %0d, busy fell at %0d", index, last_write_cycle, end_cycle);
        errors++;
      end
      mismatches = 0;
      for (int address = 0; address < 256; address++) begin
        if (result_memory[address] !== expected[address]) begin
          if (mismatches < 8) begin
            $display("  word %0d (q %0d chain %0d): got %s, expected %s", address, address / 64, address % 64,
                     describe(result_memory[address]), describe(expected[address]));
          end
          mismatches++;
        end
      end
      $display("als_solver_tb: case %0d, %0d iterations, shift %0d: %0d cycles, %0d writes, %0d of 256 words wrong",
               index, settings[1 + 2 * index], settings[2 + 2 * index], end_cycle - start_cycle, writes, mismatches);
      if (mismatches != 0) begin
        $error("case %0d: %0d words differ from the golden model", index, mismatches);
        errors++;
      end
      repeat (5) @(posedge clk);
    end

    if (errors == 0 && case_count > 0) begin
      $display("als_solver_tb: PASS, %0d cases", case_count);
    end else begin
      $display("als_solver_tb: FAIL, %0d errors", errors);
      $fatal(1, "als_solver_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "als_solver_tb: time-out");
  end

endmodule
