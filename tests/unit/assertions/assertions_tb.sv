// Partition assertions against test mode
module assertions_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  int   cycle = 0;

  string check;
  string mode;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample FIFO
  logic        fifo_push = 1'b0;
  logic        fifo_head_valid;
  logic [75:0] fifo_head_data;
  logic        fifo_head_waited;
  logic        fifo_empty;
  logic        fifo_ready;

  sample_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .hold        (1'b0),
    .push        (fifo_push),
    .push_data   (76'(cycle)),
    .pop         (1'b0),
    .head_valid  (fifo_head_valid),
    .head_data   (fifo_head_data),
    .head_waited (fifo_head_waited),
    .empty       (fifo_empty),
    .ready       (fifo_ready)
  );

  // Pair decoder with fewer lanes than banks, the only build in which the
  // masks can ask for more updates than there are lanes
  logic             decoder_load = 1'b0;
  logic [63:0]      decoder_tx_mask = '0;
  logic [3:0]       lane_valid;
  logic [3:0][2:0]  lane_bank;
  logic [3:0]       lane_negative;
  logic [63:0]      decoder_samples;
  logic [6:0]       decoder_address;
  logic [3:0]       decoder_direction_valid;
  logic [3:0]       decoder_stamp;
  logic             decoder_waited;

  pair_decoder #(
    .LANES (4)
  ) u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .load            (decoder_load),
    .chain           (6'd9),
    .half            (1'b0),
    .samples_in      ('0),
    .tx_mask         (decoder_tx_mask),
    .sign_mask       ('0),
    .stamp_in        ('0),
    .waited_in       (1'b0),
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_negative   (lane_negative),
    .samples         (decoder_samples),
    .address         (decoder_address),
    .direction_valid (decoder_direction_valid),
    .stamp           (decoder_stamp),
    .waited          (decoder_waited)
  );

  // Bank queue
  logic        queue_push = 1'b0;
  logic        queue_pop = 1'b0;
  logic        queue_empty;
  logic [44:0] queue_head;
  logic [2:0]  queue_count;

  bank_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .push      (queue_push),
    .push_data (45'(cycle)),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head_data (queue_head),
    .count     (queue_count)
  );

  // Bank pipeline
  logic        update_valid = 1'b0;
  logic [3:0]  update_stamp = '0;
  logic [2:0]  pipeline_queue_count;
  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [63:0] read_word;
  logic        pipeline_busy;
  logic        saturated;

  bank_pipeline u_pipeline (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (1'b0),
    .update_valid      (update_valid),
    .update_address    (7'd5),
    .update_value      (34'd1),
    .update_stamp      (update_stamp),
    .update_waited     (1'b0),
    .queue_count       (pipeline_queue_count),
    .bist_hold         (1'b0),
    .bist_run          (1'b0),
    .bist_read         (1'b0),
    .bist_write        (1'b0),
    .bist_address      ('0),
    .bist_bit          (1'b0),
    .host_read         (1'b0),
    .host_address      ('0),
    .solver_read       (1'b0),
    .solver_address    ('0),
    .clear             (1'b0),
    .cycle_stamp       (4'(cycle)),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     ('0),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .read_word         (read_word),
    .busy              (pipeline_busy),
    .saturated         (saturated)
  );

  // Solver
  logic              solver_start = 1'b0;
  logic              solver_busy;
  logic [7:0]        solver_read;
  logic [7:0][6:0]   solver_address;
  logic              result_enable;
  logic              result_write;
  logic [7:0]        result_address;
  logic [63:0]       result_data;

  als_solver u_solver (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .start               (solver_start),
    .iterations          (4'd1),
    .shift               (5'd0),
    .busy                (solver_busy),
    .bank_read_enable    (solver_read),
    .bank_read_address   (solver_address),
    .bank_read_data      ('0),
    .result_enable       (result_enable),
    .result_write_enable (result_write),
    .result_address      (result_address),
    .result_write_data   (result_data),
    .result_read_data    ('0)
  );

  task automatic edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    edges(3);
    rst_n = 1'b1;
    edges(2);
  endtask

  // Enter test mode just ahead of the edge that checks the bad input, in the
  // entry case, where only the disable term can hold the check off
  task automatic strike();
    if (mode == "entry") begin
      test_mode = 1'b1;
    end
  endtask

  // Drive the selected bad input, one cycle at a time from the falling edge
  task automatic bad_input();
    case (check)
      "fifo_full": begin
        // One beat in the head and sixteen stored fill it
        fifo_push = 1'b1;
        edges(17);
        strike();
        edges(1);
        fifo_push = 1'b0;
      end
      "decoder_lanes": begin
        // Chain 9 receives, and its four neighbours (1, 8, 10, 17) transmit
        decoder_tx_mask = (64'd1 << 1) | (64'd1 << 8) | (64'd1 << 10) | (64'd1 << 17);
        strike();
        decoder_load = 1'b1;
        edges(1);
        decoder_load = 1'b0;
      end
      "queue_full": begin
        queue_push = 1'b1;
        edges(4);
        strike();
        edges(1);
        queue_push = 1'b0;
      end
      "queue_empty": begin
        strike();
        queue_pop = 1'b1;
        edges(1);
        queue_pop = 1'b0;
      end
      "pipeline_late": begin
        // Give the stamp of the edge that takes the update, where a beat taken
        // at the port 4 edges earlier carries the stamp of that edge. The
        // update is checked at the fourth edge, when it leaves the write stage.
        update_stamp = 4'(cycle);
        update_valid = 1'b1;
        edges(1);
        update_valid = 1'b0;
        edges(2);
        strike();
        edges(1);
      end
      "solver_start": begin
        solver_start = 1'b1;
        edges(1);
        solver_start = 1'b0;
        edges(2);
        strike();
        solver_start = 1'b1;
        edges(1);
        solver_start = 1'b0;
      end
      "solver_ratio": begin
        // Withhold the ratio, then wait for the slot that expects it
        force u_solver.ratio_valid = 1'b0;
        solver_start = 1'b1;
        edges(1);
        solver_start = 1'b0;
        fork
          wait (u_solver.phase == 2'd2 && u_solver.slot == 5'd16 && u_solver.current_valid);
          begin
            edges(400);
            $fatal(1, "assertions_tb: the solver never reached the slot of its last product");
          end
        join_any
        disable fork;
        strike();
        edges(2);
        release u_solver.ratio_valid;
      end
      default: $fatal(1, "assertions_tb: unknown check '%s'", check);
    endcase
    edges(10);
    $display("assertions_tb: bad input for %s applied at cycle %0d", check, cycle);
  endtask

  initial begin
    if (!$value$plusargs("check=%s", check)) begin
      $fatal(1, "assertions_tb: +check= is missing");
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      $fatal(1, "assertions_tb: +mode= is missing");
    end
    $display("assertions_tb: %s in mode %s", check, mode);

    edges(2);
    apply_reset();

    // Enter test mode, and leave it for func, with a reset or without one
    case (mode)
      "func", "entry": ;
      "test": begin
        test_mode = 1'b1;
        edges(4);
      end
      "after": begin
        test_mode = 1'b1;
        edges(4);
        test_mode = 1'b0;
        edges(4);
      end
      "rearm": begin
        test_mode = 1'b1;
        edges(4);
        test_mode = 1'b0;
        apply_reset();
      end
      default: $fatal(1, "assertions_tb: unknown mode '%s'", mode);
    endcase

    bad_input();
    $display("assertions_tb: done with test_mode=%b", test_mode);
    $finish;
  end

endmodule
