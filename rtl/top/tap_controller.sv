// IEEE 1149.1 test access port
module tap_controller #(
  parameter logic [31:0] IDCODE = 32'h10000001
) (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic [7:0] mbist_done,
  input  logic [7:0] mbist_fail,
  output logic       test_mode,
  output logic       mbist_start
);

  localparam logic [3:0] CODE_IDCODE = 4'b0001;
  localparam logic [3:0] CODE_SCAN   = 4'b0010;
  localparam logic [3:0] CODE_MBIST  = 4'b0011;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;

  // Follow TMS through the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Clear the controller without a TCK edge, as test mode must fall on
  // trst_n alone
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Update the instruction and the data register's output on the falling
  // edge in Update-IR and Update-DR, and clear them on the falling edge in
  // Test-Logic-Reset, as IEEE 1149.1 gives
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= CODE_IDCODE;
      test_mode   <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= CODE_IDCODE;
      test_mode   <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode   <= (instruction_shift == CODE_SCAN);
    end else if (state == UPDATE_DR && instruction == CODE_MBIST) begin
      mbist_start <= data_shift[0];
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        CODE_IDCODE: data_shift <= IDCODE;
        CODE_MBIST:  data_shift <= {15'd0, mbist_fail, mbist_done, mbist_start};
        default:     data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        CODE_IDCODE: data_shift <= {tdi, data_shift[31:1]};
        CODE_MBIST:  data_shift <= {data_shift[31:17], tdi, data_shift[16:1]};
        default:     data_shift <= {data_shift[31:1], tdi};
      endcase
    end
  end

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
