// APB master tasks

localparam int APB_WAIT_LIMIT = 20000;

bit apb_timed_out;

// Writes to writable registers and reads of STATUS and RB_* wait for the core
function automatic bit apb_needs_core(input bit write, input logic [11:0] address);
  logic [9:0] word;
  bit in_map;
  bit core_read;
  word = address[11:2];
  in_map = word <= 10'd10 || word[9:3] == 7'd2 || word[9:5] == 5'd1;
  core_read = word == 10'd2 || (word >= 10'd8 && word <= 10'd10);
  return in_map && (write ? word != 10'd0 && !core_read : core_read);
endfunction

// Run one transfer from the next pclk edge, abandoning it if presetn falls
task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit abandoned);
  int waits;
  bit core_reset_throughout;
  string kind;
  kind = "read";
  if (write) begin
    kind = "write";
  end
  @(posedge pclk);
  core_reset_throughout = !rst_n;
  apb_psel    <= 1'b1;
  apb_penable <= 1'b0;
  apb_pwrite  <= write;
  apb_paddr   <= address;
  apb_pwdata  <= wdata;
  @(posedge pclk);
  apb_penable <= 1'b1;
  waits = 0;
  abandoned = 0;
  apb_timed_out = 0;
  forever begin
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1;
      break;
    end
    core_reset_throughout &= !rst_n;
    if (apb_pready === 1'b1) begin
      if (core_reset_throughout && apb_needs_core(write, address)) begin
        fail($sformatf("APB %s of 0x%03h ended while rst_n held the core in reset", kind, address));
      end
      break;
    end
    waits++;
    if (waits == APB_WAIT_LIMIT) begin
      apb_timed_out = 1;
      break;
    end
  end
  rdata = apb_prdata;
  slverr = apb_pslverr;

  // Leave the bus idle with changing address and data
  apb_psel    <= 1'b0;
  apb_penable <= 1'b0;
  apb_pwrite  <= 1'($urandom);
  apb_paddr   <= 12'($urandom);
  apb_pwdata  <= $urandom;
  if (apb_timed_out) begin
    fail($sformatf("APB %s of 0x%03h had no pready in %0d cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
  end
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit slverr;
  bit abandoned;
  apb_transfer(1'b1, address, data, unused, slverr, abandoned);
  if (abandoned) begin
    fail($sformatf("APB write of 0x%03h abandoned by presetn", address));
  end
  if (slverr) begin
    fail($sformatf("APB write of 0x%03h gave pslverr", address));
  end
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
  bit slverr;
  bit abandoned;
  apb_transfer(1'b0, address, 32'($urandom), data, slverr, abandoned);
  if (abandoned) begin
    fail($sformatf("APB read of 0x%03h abandoned by presetn", address));
  end
  if (slverr) begin
    fail($sformatf("APB read of 0x%03h gave pslverr", address));
  end
  if ($isunknown(data)) begin
    fail($sformatf("APB read of 0x%03h returned unknown bits %h", address, data));
  end
endtask

task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  apb_read(address, data);
  if (data !== expected) begin
    fail($sformatf("%s: read 0x%03h gave %08h, expected %08h", what, address, data, expected));
  end
endtask
