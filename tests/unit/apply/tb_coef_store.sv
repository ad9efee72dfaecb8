// ------------------------------------------------------------------
// tb_coef_store.sv - coefficient store swap and data testbench
// ------------------------------------------------------------------
module tb_coef_store;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic         coef_frame_start;
  logic         coef_wr_en;
  logic [1:0]   coef_wr_row;
  logic [7:0]   coef_wr_addr;
  logic [111:0] coef_wr_data;
  logic         coef_wr_last;
  logic         refresh_start;
  logic         swap_auto;
  logic         swap_request;
  logic [111:0] coef_row [4];
  logic         coef_row_zero;
  logic         active_bank;
  logic [1:0]   bank_valid;
  logic         swap_pending;
  logic         refresh_done;

  coef_store u_coef_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_addr     (coef_rd_addr),
    .coef_frame_start (coef_frame_start),
    .coef_wr_en       (coef_wr_en),
    .coef_wr_row      (coef_wr_row),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .coef_wr_last     (coef_wr_last),
    .refresh_start    (refresh_start),
    .swap_auto        (swap_auto),
    .swap_request     (swap_request),
    .coef_row0        (coef_row[0]),
    .coef_row1        (coef_row[1]),
    .coef_row2        (coef_row[2]),
    .coef_row3        (coef_row[3]),
    .coef_row_zero    (coef_row_zero),
    .active_bank      (active_bank),
    .bank_valid       (bank_valid),
    .swap_pending     (swap_pending),
    .refresh_done     (refresh_done)
  );

  // ---------------------------------------------------------------
  // Model of the swap rules
  // ---------------------------------------------------------------
  logic [111:0] image [2][256][4];
  bit           model_active  = 0;
  bit           model_valid [2];
  bit           model_fresh   = 0;
  bit           model_armed   = 0;
  bit           model_running = 0;
  bit           model_done    = 0;
  bit           write_valid   = 0;
  bit           write_last;
  logic [1:0]   write_row;
  logic [7:0]   write_addr;
  logic [111:0] write_data;
  bit           check_valid [2];
  bit           check_bank [2];
  logic [7:0]   check_addr [2];
  bit           check_zero [2];
  int           errors      = 0;
  int           swaps       = 0;
  int           data_checks = 0;
  longint       cycle       = 0;

  function automatic bit model_pending();
    return model_fresh && !model_running && (swap_auto || model_armed);
  endfunction

  always @(posedge clk) begin
    bit swap;
    bit read_bank;
    cycle++;
    if (!rst_n) begin
      model_active  = 0;
      model_valid   = '{0, 0};
      model_fresh   = 0;
      model_armed   = 0;
      model_running = 0;
      model_done    = 0;
      write_valid   = 0;
      check_valid   = '{0, 0};
    end else begin
      // Outputs in the cycle that ends at this edge
      if (active_bank !== model_active || bank_valid !== {model_valid[1], model_valid[0]} ||
          swap_pending !== model_pending() || refresh_done !== model_done) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR cycle %0d: active %b/%b valid %b/%b%b pending %b/%b done %b/%b", cycle,
                   active_bank, model_active, bank_valid, model_valid[1], model_valid[0],
                   swap_pending, model_pending(), refresh_done, model_done);
        end
      end

      // Read data captured at this edge
      if (check_valid[1]) begin
        data_checks++;
        if (coef_row_zero !== check_zero[1]) begin
          errors++;
          $display("ERROR cycle %0d: zero flag %b expected %b", cycle, coef_row_zero, check_zero[1]);
        end
        if (!check_zero[1]) begin
          for (int row = 0; row < 4; row++) begin
            if (coef_row[row] !== image[check_bank[1]][check_addr[1]][row]) begin
              errors++;
              if (errors < 10) begin
                $display("ERROR cycle %0d: bank %0d word %0d row %0d read %h expected %h", cycle,
                         check_bank[1], check_addr[1], row, coef_row[row],
                         image[check_bank[1]][check_addr[1]][row]);
              end
            end
          end
        end
      end
      check_valid[1] = check_valid[0];
      check_bank[1]  = check_bank[0];
      check_addr[1]  = check_addr[0];
      check_zero[1]  = check_zero[0];

      // State update from the inputs of the cycle
      swap      = coef_frame_start && model_pending();
      read_bank = model_active ^ swap;
      check_valid[0] = coef_rd_en;
      check_bank[0]  = read_bank;
      check_addr[0]  = coef_rd_addr;
      check_zero[0]  = !model_valid[read_bank];

      model_done = write_valid && write_last;
      if (write_valid) begin
        image[!model_active][write_addr][write_row] = write_data;
      end
      if (refresh_start) begin
        model_valid[!model_active] = 0;
        model_fresh   = 0;
        model_running = 1;
      end else if (model_done) begin
        model_valid[!model_active] = 1;
        model_fresh   = 1;
        model_running = 0;
      end
      if (swap) begin
        model_active = !model_active;
        model_fresh  = 0;
        model_armed  = 0;
        swaps++;
      end else if (swap_request) begin
        model_armed = 1;
      end
      write_valid = coef_wr_en;
      write_last  = coef_wr_last;
      write_row   = coef_wr_row;
      write_addr  = coef_wr_addr;
      write_data  = coef_wr_data;
    end
  end

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------
  int     write_index   = 0;
  int     pattern       = 0;
  int     last_cycle    = 0;
  bit     reads_running = 0;

  function automatic logic [111:0] word(int seed_value, int k, int row);
    return {$urandom(seed_value * 4096 + k * 4 + row), $urandom, $urandom, $urandom};
  endfunction

  task automatic clear_inputs();
    coef_rd_en       = 1'b0;
    coef_frame_start = 1'b0;
    swap_request     = 1'b0;
    refresh_start    = 1'b0;
  endtask

  // Sub-band reads every eight cycles, a frame start every 256 reads
  int read_phase = 0;
  int read_count = 0;

  always @(negedge clk) begin
    coef_rd_en       = 1'b0;
    coef_frame_start = 1'b0;
    if (reads_running) begin
      read_phase = (read_phase + 1) % 8;
      if (read_phase == 0) begin
        coef_rd_en       = 1'b1;
        coef_rd_addr     = 8'(read_count);
        coef_frame_start = (read_count == 0);
        read_count       = (read_count + 1) % 256;
      end
    end
  end

  // The last write is issued in the cycle that ends at the negedge where
  // this task returns. With frame_with_last set, a frame start is issued
  // in that same cycle.
  task automatic refresh(int seed_value, int request_at, bit frame_with_last = 0);
    @(negedge clk);
    refresh_start = 1'b1;
    @(negedge clk);
    refresh_start = 1'b0;
    for (int k = 0; k < 256; k++) begin
      for (int row = 0; row < 4; row++) begin
        coef_wr_en   = 1'b1;
        coef_wr_row  = 2'(row);
        coef_wr_addr = 8'(k);
        coef_wr_data = word(seed_value, k, row);
        coef_wr_last = (k == 255) && (row == 3);
        swap_request = (k == request_at) && (row == 0);
        if (coef_wr_last && frame_with_last) begin
          #0.1;
          coef_rd_en       = 1'b1;
          coef_rd_addr     = 8'd0;
          coef_frame_start = 1'b1;
        end
        @(negedge clk);
        coef_wr_en   = 1'b0;
        coef_wr_last = 1'b0;
        swap_request = 1'b0;
        if (!(k == 255 && row == 3) && $urandom % 3 == 0) begin
          @(negedge clk);
        end
      end
    end
  endtask

  task automatic frame_start_at(int offset);
    repeat (offset) @(negedge clk);
    #0.1;
    coef_rd_en       = 1'b1;
    coef_rd_addr     = 8'd0;
    coef_frame_start = 1'b1;
    @(negedge clk);
  endtask

  task automatic read_word(int address);
    #0.1;
    coef_rd_en   = 1'b1;
    coef_rd_addr = 8'(address);
    @(negedge clk);
  endtask

  task automatic expect_active(bit bank, string what);
    if (active_bank !== bank) begin
      errors++;
      $display("ERROR: %s: active bank %b expected %b", what, active_bank, bank);
    end
  endtask

  task automatic sweep();
    for (int k = 0; k < 256; k++) begin
      read_word(k);
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    rst_n         = 1'b0;
    swap_auto     = 1'b1;
    coef_wr_en    = 1'b0;
    coef_wr_row   = '0;
    coef_wr_addr  = '0;
    coef_wr_data  = '0;
    coef_wr_last  = 1'b0;
    coef_rd_addr  = '0;
    clear_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Zero rows previous_bank any refresh, then calibration 1 under traffic
    reads_running = 1;
    refresh(1, -1);
    repeat (2100) @(negedge clk);
    expect_active(1, "after calibration 1");

    // Calibration 2 must swap once, then stay
    refresh(2, -1);
    repeat (2100) @(negedge clk);
    expect_active(0, "after calibration 2");
    repeat (6000) @(negedge clk);
    expect_active(0, "frames after calibration 2");
    reads_running = 0;
    repeat (10) @(negedge clk);

    // Manual mode: a finished refresh waits for a request
    swap_auto = 1'b0;
    refresh(3, -1);
    frame_start_at(5);
    frame_start_at(5);
    expect_active(0, "manual, no request");
    swap_request = 1'b1;
    @(negedge clk);
    swap_request = 1'b0;
    frame_start_at(3);
    expect_active(1, "manual, after request");
    sweep();

    // Calibration completes without request, the next one starts, and a
    // request in the middle of it must wait for its end.
    refresh(4, -1);
    frame_start_at(3);
    expect_active(1, "manual, refresh 4 not requested");
    reads_running = 1;
    refresh(5, 99);
    reads_running = 0;
    repeat (10) @(negedge clk);
    expect_active(1, "manual, request during refresh 5");
    frame_start_at(3);
    expect_active(0, "manual, after refresh 5");
    sweep();

    // A frame start in the cycle of the last write and in each of the
    // four cycles after it. The macro performs the write two edges later.
    swap_auto = 1'b1;
    for (int offset = 0; offset <= 4; offset++) begin
      bit previous_bank;
      previous_bank = active_bank;
      refresh(10 + offset, -1, offset == 0);
      if (offset > 0) begin
        frame_start_at(offset - 1);
      end
      if (offset >= 2) begin
        expect_active(!previous_bank, $sformatf("frame start %0d cycles after the last write", offset));
      end else begin
        expect_active(previous_bank, $sformatf("frame start %0d cycles after the last write", offset));
        frame_start_at(3);
        expect_active(!previous_bank, "next frame start");
      end
      read_word(255);
      sweep();
    end

    // Main reset in the middle of traffic returns to zero rows
    reads_running = 1;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3000) @(negedge clk);
    reads_running = 0;
    expect_active(0, "after main reset");

    repeat (5) @(negedge clk);
    $display("swaps %0d  data checks %0d", swaps, data_checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
