// APB register file
module apb_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         mode,
  output logic [3:0]   solver_iterations,
  output logic [4:0]   solver_shift,
  output logic [8:0]   prb_count,
  output logic [15:0]  strobe_interval,
  output logic [15:0]  holdoff,
  output logic [14:0]  readback_address,
  output logic [191:0] group_table,
  output logic [287:0] prb_positions,
  output logic         start_request,
  output logic         readback_request,
  input  logic         bus_free,
  input  logic         launch,
  input  logic         complete,
  output logic         hold_launch,
  input  logic [31:0]  core_status,
  input  logic         start_ack,
  input  logic         readback_ack,
  input  logic [63:0]  readback_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4D430100;

  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CTRL       = 10'd1;
  localparam logic [9:0] WORD_STATUS     = 10'd2;
  localparam logic [9:0] WORD_SOLVER     = 10'd3;
  localparam logic [9:0] WORD_PRB_COUNT  = 10'd4;
  localparam logic [9:0] WORD_STROBE     = 10'd5;
  localparam logic [9:0] WORD_HOLDOFF    = 10'd6;
  localparam logic [9:0] WORD_RB_ADDR    = 10'd7;
  localparam logic [9:0] WORD_RB_STATUS  = 10'd8;
  localparam logic [9:0] WORD_RB_DATA_LO = 10'd9;
  localparam logic [9:0] WORD_RB_DATA_HI = 10'd10;

  typedef enum logic [2:0] {
    IDLE,
    APPLY,
    WAIT,
    READOUT,
    FINISH
  } access_state_t;

  access_state_t state;

  logic        port_select;
  logic        port_enable;
  logic        port_write;
  logic [9:0]  port_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        is_group;
  logic        is_position;
  logic        in_map;
  logic        reads_core;
  logic        writable;
  logic        access;
  logic        apply;
  logic        launched;
  logic        start_wanted;
  logic        start_ack_seen;
  logic        start_clearing;
  logic        start_held;
  logic        readback_wanted;
  logic        readback_ack_seen;
  logic        readback_clearing;
  logic        readback_done;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic [31:0] config_data;
  logic [31:0] core_data;
  logic [31:0] status_value;
  logic [63:0] readback_value;
  logic        status_clock;
  logic        readback_clock;
  logic        config_rst_n;

  logic [7:0] write_group;
  logic [31:0] write_position;

  // Register the bus at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_select <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      port_select <= apb_psel;
      port_enable <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= apb_pwrite;
    port_word  <= apb_paddr[11:2];
    port_data  <= apb_pwdata;
  end

  // Decode the address
  assign is_group    = port_word[9:3] == 7'd2;
  assign is_position = port_word[9:5] == 5'd1;
  assign in_map      = port_word <= WORD_RB_DATA_HI || is_group || is_position;
  assign reads_core  = port_word == WORD_STATUS || port_word == WORD_RB_STATUS
                    || port_word == WORD_RB_DATA_LO || port_word == WORD_RB_DATA_HI;
  assign writable    = in_map && port_word != WORD_ID && !reads_core;
  assign access      = state == IDLE && port_select && port_enable;

  // Write only while no transfer holds the bus, and never launch on that edge
  assign apply       = state == APPLY && bus_free
                    && !(port_word == WORD_RB_ADDR && readback_wanted);
  assign hold_launch = apply;

  // A reset also waits until no transfer holds the bus. It clears the request
  // at its first edge and the settings at a later one, so the core never
  // samples a bus that is half reset.
  assign config_rst_n = rst_n || !bus_free;

  config_register #(.WIDTH(1), .RESET_VALUE(1'b0)) u_mode (
    .clk     (clk),
    .rst_n   (config_rst_n),
    .scan_en (scan_en),
    .write   (apply && port_word == WORD_CTRL),
    .data    (port_data[1]),
    .value   (mode)
  );

  config_register #(.WIDTH(9), .RESET_VALUE(9'h002)) u_solver (
    .clk     (clk),
    .rst_n   (config_rst_n),
    .scan_en (scan_en),
    .write   (apply && port_word == WORD_SOLVER),
    .data    ({port_data[12:8], port_data[3:0]}),
    .value   ({solver_shift, solver_iterations})
  );

  config_register #(.WIDTH(9), .RESET_VALUE(9'd273)) u_prb_count (
    .clk     (clk),
    .rst_n   (config_rst_n),
    .scan_en (scan_en),
    .write   (apply && port_word == WORD_PRB_COUNT),
    .data    (port_data[8:0]),
    .value   (prb_count)
  );

  config_register #(.WIDTH(16), .RESET_VALUE(16'd128)) u_strobe_interval (
    .clk     (clk),
    .rst_n   (config_rst_n),
    .scan_en (scan_en),
    .write   (apply && port_word == WORD_STROBE),
    .data    (port_data[15:0]),
    .value   (strobe_interval)
  );

  config_register #(.WIDTH(16), .RESET_VALUE(16'd1024)) u_holdoff (
    .clk     (clk),
    .rst_n   (config_rst_n),
    .scan_en (scan_en),
    .write   (apply && port_word == WORD_HOLDOFF),
    .data    (port_data[15:0]),
    .value   (holdoff)
  );

  config_register #(.WIDTH(15), .RESET_VALUE(15'd0)) u_readback_address (
    .clk     (clk),
    .rst_n   (config_rst_n),
    .scan_en (scan_en),
    .write   (apply && port_word == WORD_RB_ADDR),
    .data    (port_data[14:0]),
    .value   (readback_address)
  );

  // Group table, reset to group (x + 3y) mod 8 for antenna 8y + x
  for (genvar row = 0; row < 8; row++) begin : g_group
    localparam logic [23:0] ROW_RESET = {
      3'((7 + 3 * row) % 8), 3'((6 + 3 * row) % 8), 3'((5 + 3 * row) % 8), 3'((4 + 3 * row) % 8),
      3'((3 + 3 * row) % 8), 3'((2 + 3 * row) % 8), 3'((1 + 3 * row) % 8), 3'((3 * row) % 8)
    };

    assign write_group[row] = apply && is_group && port_word[2:0] == 3'(row);

    config_register #(.WIDTH(24), .RESET_VALUE(ROW_RESET)) u_row (
      .clk     (clk),
      .rst_n   (config_rst_n),
      .scan_en (scan_en),
      .write   (write_group[row]),
      .data    ({port_data[30:28], port_data[26:24], port_data[22:20], port_data[18:16],
                 port_data[14:12], port_data[10:8], port_data[6:4], port_data[2:0]}),
      .value   (group_table[24*row +: 24])
    );
  end

  // PRB positions, reset to 8k + 4
  for (genvar point = 0; point < 32; point++) begin : g_position
    assign write_position[point] = apply && is_position && port_word[4:0] == 5'(point);

    config_register #(.WIDTH(9), .RESET_VALUE(9'(8 * point + 4))) u_point (
      .clk     (clk),
      .rst_n   (config_rst_n),
      .scan_en (scan_en),
      .write   (write_position[point]),
      .data    (port_data[8:0]),
      .value   (prb_positions[9*point +: 9])
    );
  end

  // Hold START and readback requests as levels until the core answers. The
  // START level stays up for one more transfer after the answer: a core that
  // was reset in between has lost its acknowledge, takes the START again and
  // starts the run after the reset, while a core that was not sees the same
  // level and starts nothing new.
  assign start_request     = (start_wanted && !start_ack_seen) || start_held;
  assign readback_request  = readback_wanted && !readback_ack_seen;
  assign start_clearing    = complete && start_wanted && !start_ack_seen && start_ack;
  assign readback_clearing = complete && readback_request && readback_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wanted      <= 1'b0;
      start_ack_seen    <= 1'b0;
      start_held        <= 1'b0;
      readback_wanted   <= 1'b0;
      readback_ack_seen <= 1'b0;
      readback_done     <= 1'b0;
    end else begin
      if (complete) begin
        start_ack_seen    <= start_ack;
        readback_ack_seen <= readback_ack;
      end
      if (apply && port_word == WORD_CTRL && port_data[0]) begin
        start_wanted <= 1'b1;
      end else if (start_clearing) begin
        start_wanted <= 1'b0;
      end
      if (start_clearing) begin
        start_held <= 1'b1;
      end else if (complete) begin
        start_held <= 1'b0;
      end
      if (apply && port_word == WORD_RB_ADDR) begin
        readback_wanted <= 1'b1;
        readback_done   <= 1'b0;
      end else if (readback_clearing) begin
        readback_wanted <= 1'b0;
        readback_done   <= 1'b1;
      end
    end
  end

  // Keep the last status and readback word, both zero after a reset
  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (complete || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!rst_n) begin
      status_value <= 32'd0;
    end else begin
      status_value <= core_status;
    end
  end

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_clearing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    if (!rst_n) begin
      readback_value <= 64'd0;
    end else begin
      readback_value <= readback_data;
    end
  end

  // Select read data
  always_comb begin
    config_data = 32'd0;
    if (is_group) begin
      for (int antenna = 0; antenna < 8; antenna++) begin
        config_data[4*antenna +: 3] = group_table[24*port_word[2:0] + 3*antenna +: 3];
      end
    end else if (is_position) begin
      config_data[8:0] = prb_positions[9*port_word[4:0] +: 9];
    end else begin
      case (port_word)
        WORD_ID:        config_data = BLOCK_ID;
        WORD_CTRL:      config_data[1] = mode;
        WORD_SOLVER:    config_data = {19'd0, solver_shift, 4'd0, solver_iterations};
        WORD_PRB_COUNT: config_data[8:0] = prb_count;
        WORD_STROBE:    config_data[15:0] = strobe_interval;
        WORD_HOLDOFF:   config_data[15:0] = holdoff;
        WORD_RB_ADDR:   config_data[14:0] = readback_address;
        default:        config_data = 32'd0;
      endcase
    end
  end

  always_comb begin
    case (port_word)
      WORD_STATUS:     core_data = status_value;
      WORD_RB_STATUS:  core_data = {30'd0, readback_wanted, readback_done};
      WORD_RB_DATA_LO: core_data = readback_value[31:0];
      WORD_RB_DATA_HI: core_data = readback_value[63:32];
      default:         core_data = 32'd0;
    endcase
  end

  // Answer at once from the pclk copy, or after a complete transfer that
  // began after the access
  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    if (access && !in_map) begin
      respond       = 1'b1;
      respond_error = 1'b1;
    end else if (access && !port_write && !reads_core) begin
      respond      = 1'b1;
      respond_data = config_data;
    end else if (access && port_write && !writable) begin
      respond = 1'b1;
    end else if (state == WAIT && port_write && complete && launched
                 && !(start_wanted && !start_clearing)) begin
      respond = 1'b1;
    end else if (state == READOUT) begin
      respond      = 1'b1;
      respond_data = core_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      launched    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond_error;
      apb_prdata  <= respond_data;
      case (state)
        IDLE: begin
          launched <= 1'b0;
          if (respond) begin
            state <= FINISH;
          end else if (access && port_write) begin
            state <= APPLY;
          end else if (access) begin
            state <= WAIT;
          end
        end
        APPLY: begin
          if (apply) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (launch) begin
            launched <= 1'b1;
          end else if (complete && launched) begin
            launched <= 1'b0;
            if (respond) begin
              state <= FINISH;
            end else if (!port_write) begin
              state <= READOUT;
            end
          end
        end
        READOUT: begin
          state <= FINISH;
        end
        FINISH: begin
          if (!port_enable) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
