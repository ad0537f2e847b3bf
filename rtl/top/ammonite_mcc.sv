// AMMONITE-MCC top level
module ammonite_mcc #(
  parameter logic [31:0] IDCODE = 32'h10000001
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [511:0] in_data,
  output logic         in_ready,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [127:0] coef_data,
  output logic         coef_last,
  output logic         pilot_strobe,
  output logic         pilot_hadamard,
  output logic [5:0]   pilot_index,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int LIVE_BITS   = 33;
  localparam int STATUS_BITS = 34;

  logic                   core_clock;
  logic [3:0]             column_clock;
  logic                   apb_clock;
  logic                   core_rst_n;
  logic                   ingress_port_rst_n;
  logic                   coefficient_port_rst_n;
  logic                   apb_rst_n;
  logic [3:0]             partition_rst_n;
  logic                   test_mode;
  logic                   mbist_start;
  logic [7:0]             mbist_done;
  logic [7:0]             mbist_fail;

  logic                   mode;
  logic [3:0]             solver_iterations;
  logic [4:0]             solver_shift;
  logic [8:0]             prb_count;
  logic [15:0]            strobe_interval;
  logic [15:0]            holdoff;
  logic [14:0]            readback_address;
  logic [191:0]           group_table;
  logic [287:0]           prb_positions;
  logic                   start_request;
  logic                   readback_request;
  logic                   bus_free;
  logic                   launch;
  logic                   complete;
  logic                   hold_launch;
  logic [STATUS_BITS-1:0] status_hold;
  logic [LIVE_BITS-1:0]   live_bus;
  logic [LIVE_BITS-1:0]   live_copy;
  logic [STATUS_BITS-1:0] status_live;
  logic                   sample;
  logic                   config_update;

  logic [15:0]            core_holdoff;
  logic [14:0]            core_readback_address;
  logic                   core_start_request;
  logic                   core_readback_request;

  logic [31:0]            status_word;
  logic                   start_ack;
  logic                   readback_ack;
  logic [63:0]            readback_data;

  logic                   window;
  logic                   beat_valid;
  logic                   beat_first;
  logic [7:0]             beat_index;
  logic                   beat_accept;
  logic [63:0]            context_tx;
  logic [63:0]            context_sign;
  logic                   stream_start;
  logic                   stream_done;
  logic [8:0]             run_prb_count;
  logic [8:0]             position_current;
  logic [8:0]             position_next;
  logic                   position_step;

  logic [7:0]             smp_valid;
  logic [7:0]             smp_first;
  logic [7:0][5:0]        smp_chain;
  logic [7:0]             smp_half;
  logic [7:0][63:0]       smp_data;
  logic [7:0]             smp_ready;
  logic [7:0][63:0]       ctx_tx_mask;
  logic [7:0][63:0]       ctx_sign_mask;
  logic [3:0]             ctl_clear;
  logic [3:0]             ctl_solve;
  logic [3:0][3:0]        ctl_iterations;
  logic [3:0][4:0]        ctl_shift;
  logic [7:0]             sts_idle;
  logic [7:0]             sts_solving;
  logic [7:0]             sts_overflow;
  logic [7:0]             rd_req;
  logic [7:0]             rd_sel;
  logic [7:0][9:0]        rd_addr;
  logic [7:0]             rd_ready;
  logic [7:0]             rd_valid;
  logic [7:0][63:0]       rd_data;
  logic [3:0]             bist_start;
  logic [7:0]             bist_done;
  logic [7:0]             bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0]        partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Chains are stitched after placement
  assign scan_out = 32'd0;

  // Column clock muxes and the top's own branch
  column_clock #(.GROUP(0)) u_clock_col0 (
    .tap       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (column_clock[0])
  );

  column_clock #(.GROUP(1)) u_clock_col1 (
    .tap       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (column_clock[1])
  );

  column_clock #(.GROUP(2)) u_clock_col2 (
    .tap       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (column_clock[2])
  );

  column_clock #(.GROUP(3)) u_clock_col3 (
    .tap       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (column_clock[3])
  );

  column_clock #(.GROUP(0)) u_clock_top (
    .tap       (clk_core),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clock)
  );

  // Clocks, resets and BIST control
  test_control u_test_control (
    .core_clock             (core_clock),
    .pclk                   (pclk),
    .tck                    (tck),
    .rst_n                  (rst_n),
    .presetn                (presetn),
    .trst_n                 (trst_n),
    .test_mode              (test_mode),
    .core_rst_n             (core_rst_n),
    .ingress_port_rst_n     (ingress_port_rst_n),
    .coefficient_port_rst_n (coefficient_port_rst_n),
    .apb_clock              (apb_clock),
    .apb_rst_n              (apb_rst_n),
    .partition_rst_n        (partition_rst_n),
    .mbist_start            (mbist_start),
    .bist_start             (bist_start),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .mbist_done             (mbist_done),
    .mbist_fail             (mbist_fail)
  );

  tap_controller #(.IDCODE(IDCODE)) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .test_mode   (test_mode),
    .mbist_start (mbist_start)
  );

  // Register file and crossing
  apb_regfile u_regfile (
    .clk               (apb_clock),
    .rst_n             (apb_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .mode              (mode),
    .solver_iterations (solver_iterations),
    .solver_shift      (solver_shift),
    .prb_count         (prb_count),
    .strobe_interval   (strobe_interval),
    .holdoff           (holdoff),
    .readback_address  (readback_address),
    .group_table       (group_table),
    .prb_positions     (prb_positions),
    .start_request     (start_request),
    .readback_request  (readback_request),
    .bus_free          (bus_free),
    .launch            (launch),
    .complete          (complete),
    .hold_launch       (hold_launch),
    .core_status       (status_hold[31:0]),
    .start_ack         (status_hold[32]),
    .readback_ack      (status_hold[33]),
    .readback_data     (readback_data)
  );

  // The run settings are copied by the sequencer itself, so only the
  // settings that act outside a run are copied here
  assign live_bus = {readback_request, start_request, readback_address, holdoff};

  assign {core_readback_request, core_start_request, core_readback_address, core_holdoff} = live_copy;

  // The readback word stays still from its acknowledge until the pclk side
  // has taken it, so it crosses beside the status without a copy
  assign status_live = {readback_ack, start_ack, status_word};

  config_crossing #(
    .LIVE_BITS   (LIVE_BITS),
    .STATUS_BITS (STATUS_BITS)
  ) u_crossing (
    .apb_clock     (apb_clock),
    .apb_rst_n     (apb_rst_n),
    .core_clock    (core_clock),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .hold_launch   (hold_launch),
    .bus_free      (bus_free),
    .launch        (launch),
    .complete      (complete),
    .status_hold   (status_hold),
    .live_bus      (live_bus),
    .live_copy     (live_copy),
    .sample        (sample),
    .config_update (config_update),
    .status_live   (status_live)
  );

  // Ingress, sequencer and coefficients
  ingress u_ingress (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .port_rst_n    (ingress_port_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .window        (window),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_index    (beat_index),
    .beat_accept   (beat_accept),
    .context_tx    (context_tx),
    .context_sign  (context_sign),
    .smp_ready     (smp_ready),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_chain     (smp_chain),
    .smp_half      (smp_half),
    .smp_data      (smp_data),
    .ctx_tx_mask   (ctx_tx_mask),
    .ctx_sign_mask (ctx_sign_mask)
  );

  pilot_sequencer u_sequencer (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sample            (sample),
    .config_update     (config_update),
    .start_request     (core_start_request),
    .mode              (mode),
    .group_table       (group_table),
    .solver_iterations (solver_iterations),
    .solver_shift      (solver_shift),
    .prb_count         (prb_count),
    .prb_positions     (prb_positions),
    .strobe_interval   (strobe_interval),
    .holdoff           (core_holdoff),
    .status_word       (status_word),
    .start_ack         (start_ack),
    .window            (window),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_index        (beat_index),
    .beat_accept       (beat_accept),
    .context_tx        (context_tx),
    .context_sign      (context_sign),
    .ctl_clear         (ctl_clear),
    .ctl_solve         (ctl_solve),
    .ctl_iterations    (ctl_iterations),
    .ctl_shift         (ctl_shift),
    .sts_idle          (sts_idle),
    .sts_solving       (sts_solving),
    .sts_overflow      (sts_overflow),
    .pilot_strobe      (pilot_strobe),
    .pilot_hadamard    (pilot_hadamard),
    .pilot_index       (pilot_index),
    .stream_start      (stream_start),
    .stream_done       (stream_done),
    .run_prb_count     (run_prb_count),
    .position_current  (position_current),
    .position_next     (position_next),
    .position_step     (position_step)
  );

  coefficient_engine u_engine (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .port_rst_n       (coefficient_port_rst_n),
    .scan_en          (scan_en),
    .stream_start     (stream_start),
    .stream_done      (stream_done),
    .prb_count        (run_prb_count),
    .position_current (position_current),
    .position_next    (position_next),
    .position_step    (position_step),
    .config_update    (config_update),
    .readback_request (core_readback_request),
    .readback_address (core_readback_address),
    .readback_ack     (readback_ack),
    .readback_data    (readback_data),
    .rd_req           (rd_req),
    .rd_sel           (rd_sel),
    .rd_addr          (rd_addr),
    .rd_ready         (rd_ready),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_data        (coef_data),
    .coef_last        (coef_last)
  );

  // Partitions, column c holding c and c + 4
  mcc_part u_part0 (
    .clk_core       (column_clock[0]),
    .rst_n          (partition_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[0]),
    .smp_valid      (smp_valid[0]),
    .smp_first      (smp_first[0]),
    .smp_chain      (smp_chain[0]),
    .smp_half       (smp_half[0]),
    .smp_data       (smp_data[0]),
    .smp_ready      (smp_ready[0]),
    .ctx_tx_mask    (ctx_tx_mask[0]),
    .ctx_sign_mask  (ctx_sign_mask[0]),
    .ctl_clear      (ctl_clear[0]),
    .ctl_solve      (ctl_solve[0]),
    .ctl_iterations (ctl_iterations[0]),
    .ctl_shift      (ctl_shift[0]),
    .sts_idle       (sts_idle[0]),
    .sts_solving    (sts_solving[0]),
    .sts_overflow   (sts_overflow[0]),
    .rd_req         (rd_req[0]),
    .rd_sel         (rd_sel[0]),
    .rd_addr        (rd_addr[0]),
    .rd_ready       (rd_ready[0]),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .bist_start     (bist_start[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0])
  );

  mcc_part u_part1 (
    .clk_core       (column_clock[1]),
    .rst_n          (partition_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[1]),
    .smp_valid      (smp_valid[1]),
    .smp_first      (smp_first[1]),
    .smp_chain      (smp_chain[1]),
    .smp_half       (smp_half[1]),
    .smp_data       (smp_data[1]),
    .smp_ready      (smp_ready[1]),
    .ctx_tx_mask    (ctx_tx_mask[1]),
    .ctx_sign_mask  (ctx_sign_mask[1]),
    .ctl_clear      (ctl_clear[1]),
    .ctl_solve      (ctl_solve[1]),
    .ctl_iterations (ctl_iterations[1]),
    .ctl_shift      (ctl_shift[1]),
    .sts_idle       (sts_idle[1]),
    .sts_solving    (sts_solving[1]),
    .sts_overflow   (sts_overflow[1]),
    .rd_req         (rd_req[1]),
    .rd_sel         (rd_sel[1]),
    .rd_addr        (rd_addr[1]),
    .rd_ready       (rd_ready[1]),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),
    .bist_start     (bist_start[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1])
  );

  mcc_part u_part2 (
    .clk_core       (column_clock[2]),
    .rst_n          (partition_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[2]),
    .smp_valid      (smp_valid[2]),
    .smp_first      (smp_first[2]),
    .smp_chain      (smp_chain[2]),
    .smp_half       (smp_half[2]),
    .smp_data       (smp_data[2]),
    .smp_ready      (smp_ready[2]),
    .ctx_tx_mask    (ctx_tx_mask[2]),
    .ctx_sign_mask  (ctx_sign_mask[2]),
    .ctl_clear      (ctl_clear[2]),
    .ctl_solve      (ctl_solve[2]),
    .ctl_iterations (ctl_iterations[2]),
    .ctl_shift      (ctl_shift[2]),
    .sts_idle       (sts_idle[2]),
    .sts_solving    (sts_solving[2]),
    .sts_overflow   (sts_overflow[2]),
    .rd_req         (rd_req[2]),
    .rd_sel         (rd_sel[2]),
    .rd_addr        (rd_addr[2]),
    .rd_ready       (rd_ready[2]),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[2]),
    .bist_start     (bist_start[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2])
  );

  mcc_part u_part3 (
    .clk_core       (column_clock[3]),
    .rst_n          (partition_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[3]),
    .smp_valid      (smp_valid[3]),
    .smp_first      (smp_first[3]),
    .smp_chain      (smp_chain[3]),
    .smp_half       (smp_half[3]),
    .smp_data       (smp_data[3]),
    .smp_ready      (smp_ready[3]),
    .ctx_tx_mask    (ctx_tx_mask[3]),
    .ctx_sign_mask  (ctx_sign_mask[3]),
    .ctl_clear      (ctl_clear[3]),
    .ctl_solve      (ctl_solve[3]),
    .ctl_iterations (ctl_iterations[3]),
    .ctl_shift      (ctl_shift[3]),
    .sts_idle       (sts_idle[3]),
    .sts_solving    (sts_solving[3]),
    .sts_overflow   (sts_overflow[3]),
    .rd_req         (rd_req[3]),
    .rd_sel         (rd_sel[3]),
    .rd_addr        (rd_addr[3]),
    .rd_ready       (rd_ready[3]),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[3]),
    .bist_start     (bist_start[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3])
  );

  mcc_part u_part4 (
    .clk_core       (column_clock[0]),
    .rst_n          (partition_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[4]),
    .smp_valid      (smp_valid[4]),
    .smp_first      (smp_first[4]),
    .smp_chain      (smp_chain[4]),
    .smp_half       (smp_half[4]),
    .smp_data       (smp_data[4]),
    .smp_ready      (smp_ready[4]),
    .ctx_tx_mask    (ctx_tx_mask[4]),
    .ctx_sign_mask  (ctx_sign_mask[4]),
    .ctl_clear      (ctl_clear[0]),
    .ctl_solve      (ctl_solve[0]),
    .ctl_iterations (ctl_iterations[0]),
    .ctl_shift      (ctl_shift[0]),
    .sts_idle       (sts_idle[4]),
    .sts_solving    (sts_solving[4]),
    .sts_overflow   (sts_overflow[4]),
    .rd_req         (rd_req[4]),
    .rd_sel         (rd_sel[4]),
    .rd_addr        (rd_addr[4]),
    .rd_ready       (rd_ready[4]),
    .rd_valid       (rd_valid[4]),
    .rd_data        (rd_data[4]),
    .bist_start     (bist_start[0]),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[4])
  );

  mcc_part u_part5 (
    .clk_core       (column_clock[1]),
    .rst_n          (partition_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[5]),
    .smp_valid      (smp_valid[5]),
    .smp_first      (smp_first[5]),
    .smp_chain      (smp_chain[5]),
    .smp_half       (smp_half[5]),
    .smp_data       (smp_data[5]),
    .smp_ready      (smp_ready[5]),
    .ctx_tx_mask    (ctx_tx_mask[5]),
    .ctx_sign_mask  (ctx_sign_mask[5]),
    .ctl_clear      (ctl_clear[1]),
    .ctl_solve      (ctl_solve[1]),
    .ctl_iterations (ctl_iterations[1]),
    .ctl_shift      (ctl_shift[1]),
    .sts_idle       (sts_idle[5]),
    .sts_solving    (sts_solving[5]),
    .sts_overflow   (sts_overflow[5]),
    .rd_req         (rd_req[5]),
    .rd_sel         (rd_sel[5]),
    .rd_addr        (rd_addr[5]),
    .rd_ready       (rd_ready[5]),
    .rd_valid       (rd_valid[5]),
    .rd_data        (rd_data[5]),
    .bist_start     (bist_start[1]),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[5])
  );

  mcc_part u_part6 (
    .clk_core       (column_clock[2]),
    .rst_n          (partition_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[6]),
    .smp_valid      (smp_valid[6]),
    .smp_first      (smp_first[6]),
    .smp_chain      (smp_chain[6]),
    .smp_half       (smp_half[6]),
    .smp_data       (smp_data[6]),
    .smp_ready      (smp_ready[6]),
    .ctx_tx_mask    (ctx_tx_mask[6]),
    .ctx_sign_mask  (ctx_sign_mask[6]),
    .ctl_clear      (ctl_clear[2]),
    .ctl_solve      (ctl_solve[2]),
    .ctl_iterations (ctl_iterations[2]),
    .ctl_shift      (ctl_shift[2]),
    .sts_idle       (sts_idle[6]),
    .sts_solving    (sts_solving[6]),
    .sts_overflow   (sts_overflow[6]),
    .rd_req         (rd_req[6]),
    .rd_sel         (rd_sel[6]),
    .rd_addr        (rd_addr[6]),
    .rd_ready       (rd_ready[6]),
    .rd_valid       (rd_valid[6]),
    .rd_data        (rd_data[6]),
    .bist_start     (bist_start[2]),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[6])
  );

  mcc_part u_part7 (
    .clk_core       (column_clock[3]),
    .rst_n          (partition_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (partition_scan_out[7]),
    .smp_valid      (smp_valid[7]),
    .smp_first      (smp_first[7]),
    .smp_chain      (smp_chain[7]),
    .smp_half       (smp_half[7]),
    .smp_data       (smp_data[7]),
    .smp_ready      (smp_ready[7]),
    .ctx_tx_mask    (ctx_tx_mask[7]),
    .ctx_sign_mask  (ctx_sign_mask[7]),
    .ctl_clear      (ctl_clear[3]),
    .ctl_solve      (ctl_solve[3]),
    .ctl_iterations (ctl_iterations[3]),
    .ctl_shift      (ctl_shift[3]),
    .sts_idle       (sts_idle[7]),
    .sts_solving    (sts_solving[7]),
    .sts_overflow   (sts_overflow[7]),
    .rd_req         (rd_req[7]),
    .rd_sel         (rd_sel[7]),
    .rd_addr        (rd_addr[7]),
    .rd_ready       (rd_ready[7]),
    .rd_valid       (rd_valid[7]),
    .rd_data        (rd_data[7]),
    .bist_start     (bist_start[3]),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[7])
  );

endmodule
