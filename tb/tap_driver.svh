// IEEE 1149.1 TAP master tasks

bit tap_aborted;

// Drive TMS and TDI after a falling edge and sample TDO at the next rising edge
task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
  if (!trst_n) begin
    tap_aborted = 1;
  end
endtask

task automatic tap_idle(input int cycles);
  bit unused;
  for (int i = 0; i < cycles; i++) begin
    tap_step(1'b0, 1'b0, unused);
  end
endtask

// Reach Test-Logic-Reset by TMS alone, then Run-Test/Idle
task automatic tap_reset_by_tms();
  bit unused;
  for (int i = 0; i < 5; i++) begin
    tap_step(1'b1, 1'b0, unused);
  end
  tap_step(1'b0, 1'b0, unused);
endtask

// Load an instruction from Run-Test/Idle and return there
task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
  bit out;
  tap_aborted = 0;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, code[i], out);
    captured[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

// Shift a data register of up to 64 bits from Run-Test/Idle and return there
task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  bit out;
  tap_aborted = 0;
  data_out = '0;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < length && !tap_aborted; i++) begin
    tap_step(i == length - 1, data_in[i], out);
    data_out[i] = out;
  end
  if (tap_aborted) begin
    return;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

task automatic tap_load(input logic [3:0] code);
  logic [3:0] captured;
  tap_shift_ir(code, captured);
  if (captured[1:0] !== 2'b01) begin
    fail($sformatf("instruction register captured %b, expected xx01", captured));
  end
endtask

task automatic tap_expect_idcode(input string what);
  logic [63:0] out;
  tap_shift_dr(32, 64'($urandom), out);
  if (out[31:0] !== IDCODE_VALUE) begin
    fail($sformatf("%s: IDCODE read %08h, expected %08h", what, out[31:0], IDCODE_VALUE));
  end
endtask

// Check a one-bit register that captures 0 and delays TDI by one bit
task automatic tap_expect_bypass(input string what);
  logic [63:0] data_in;
  logic [63:0] out;
  data_in = {$urandom, $urandom};
  tap_shift_dr(40, data_in, out);
  if (out[0] !== 1'b0 || out[39:1] !== data_in[38:0]) begin
    fail($sformatf("%s: BYPASS shifted %h out for %h in", what, out[39:0], data_in[39:0]));
  end
endtask
