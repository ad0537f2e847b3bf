// Register file macro model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Planted fault for BIST runs, off unless a plusarg +mem_faultN=KIND:PATH:ADDRESS:BIT
  // (N from 0 to 7) names this instance by whole components of its path.
  // KIND stuck0 or stuck1 holds the cell at that value. KIND flip, force0 or
  // force1 takes the ADDRESS:BIT of an aggressor cell in another word as well,
  // and every write that changes the aggressor inverts the cell or sets it.
  localparam int WORDS = 128;

  typedef enum int {NONE, STUCK0, STUCK1, FLIP, FORCE0, FORCE1} fault_t;

  fault_t fault_kind = NONE;
  int     fault_address;
  int     fault_bit;
  int     aggressor_address;
  int     aggressor_bit;
  string  instance_path = $sformatf("%m");

  function automatic string drop_escapes(input string text);
    string plain;
    plain = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        plain = {plain, text.substr(i, i)};
      end
    end
    return plain;
  endfunction

  // A component of the path matches a component of the fault's path alone
  // or with a u_ in front, which a gate-level netlist's flattening may add
  // to a generate block's name
  function automatic bit path_holds(input string path, input string part);
    string have [$];
    string want [$];
    int    start;
    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        have.push_back(path.substr(start, i - 1));
        start = i + 1;
      end
    end
    start = 0;
    for (int i = 0; i <= part.len(); i++) begin
      if (i == part.len() || part[i] == ".") begin
        want.push_back(part.substr(start, i - 1));
        start = i + 1;
      end
    end
    for (int first = 0; first + want.size() <= have.size(); first++) begin
      bit found;
      found = 1'b1;
      for (int k = 0; k < want.size(); k++) begin
        if (have[first + k] != want[k] && have[first + k] != {"u_", want[k]}) begin
          found = 1'b0;
        end
      end
      if (found) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit number_field(input string text, output int value);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        return 1'b0;
      end
    end
    value = text.atoi();
    return 1'b1;
  endfunction

  initial begin
    string  setting;
    string  fields [$];
    int     start;
    fault_t kind;
    int     numbers [4];
    bit     good;
    instance_path = drop_escapes(instance_path);
    for (int index = 0; index < 8; index++) begin
      if (!$value$plusargs($sformatf("mem_fault%0d=%%s", index), setting)) begin
        continue;
      end

      // Split at the colons and check every field
      numbers = '{default: 0};
      fields.delete();
      start = 0;
      for (int i = 0; i <= setting.len(); i++) begin
        if (i == setting.len() || setting[i] == ":") begin
          fields.push_back(setting.substr(start, i - 1));
          start = i + 1;
        end
      end
      case (fields[0])
        "stuck0": kind = STUCK0;
        "stuck1": kind = STUCK1;
        "flip":   kind = FLIP;
        "force0": kind = FORCE0;
        "force1": kind = FORCE1;
        default:  kind = NONE;
      endcase
      good = kind != NONE && fields.size() == (kind inside {STUCK0, STUCK1} ? 4 : 6) && fields[1].len() > 0;
      for (int field = 2; good && field < fields.size(); field++) begin
        good = number_field(fields[field], numbers[field - 2]);
      end
      if (good && fields.size() == 6) begin
        good = numbers[2] != numbers[0];
      end
      if (!good) begin
        $fatal(1, "mem_fault%0d: cannot read '%s'", index, setting);
      end

      // Plant it if the path names this instance
      if (!path_holds(instance_path, fields[1])) begin
        continue;
      end
      if (fault_kind != NONE) begin
        $fatal(1, "mem_fault%0d: %s already has a fault", index, instance_path);
      end
      if (numbers[0] >= WORDS || numbers[1] >= 64 || numbers[2] >= WORDS || numbers[3] >= 64) begin
        $fatal(1, "mem_fault%0d: '%s' lies outside %s", index, setting, instance_path);
      end
      fault_kind        = kind;
      fault_address     = numbers[0];
      fault_bit         = numbers[1];
      aggressor_address = numbers[2];
      aggressor_bit     = numbers[3];
      $display("mem_fault%0d: %s at word %0d bit %0d of %s", index, fields[0], fault_address, fault_bit, instance_path);
    end
  end

  function automatic logic [63:0] read_word(input logic [63:0] word, input logic [6:0] address);
    if (int'(address) == fault_address && fault_kind == STUCK0) begin
      word[fault_bit] = 1'b0;
    end else if (int'(address) == fault_address && fault_kind == STUCK1) begin
      word[fault_bit] = 1'b1;
    end
    return word;
  endfunction

  // Read the old word when a write to it lands on the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(memory[raddr_in], raddr_in);
    end
  end

  // Write the bits that the mask selects, then let the aggressor act
  always @(posedge wclk) begin
    logic [63:0] written;
    if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= written;
      if (fault_kind inside {FLIP, FORCE0, FORCE1} && int'(waddr_in) == aggressor_address
          && written[aggressor_bit] != memory[waddr_in][aggressor_bit]) begin
        case (fault_kind)
          FLIP:    memory[fault_address][fault_bit] <= !memory[fault_address][fault_bit];
          FORCE0:  memory[fault_address][fault_bit] <= 1'b0;
          default: memory[fault_address][fault_bit] <= 1'b1;
        endcase
      end
    end
  end

endmodule
