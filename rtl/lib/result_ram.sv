// Solver result memory
module result_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Keep the macro idle in shift and capture
  logic idle;
  logic enable_gated;

  assign idle         = scan_en | test_mode;
  assign enable_gated = enable & ~idle;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_gated),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
