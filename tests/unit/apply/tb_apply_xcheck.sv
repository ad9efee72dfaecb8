// ------------------------------------------------------------------
// tb_apply_xcheck.sv - four-state reset check of apply and coef_store
// ------------------------------------------------------------------
module tb_apply_xcheck;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tgt_valid;
  logic         tgt_first;
  logic [31:0]  tgt_data;
  logic         tgt_ready;
  logic         ifft_valid;
  logic         ifft_first;
  logic [31:0]  ifft_data;
  logic         ifft_ready;
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic         coef_frame_start;
  logic [111:0] coef_row0;
  logic [111:0] coef_row1;
  logic [111:0] coef_row2;
  logic [111:0] coef_row3;
  logic         coef_row_zero;
  logic         tgt_frame_err;
  logic         active_bank;
  logic [1:0]   bank_valid;
  logic         swap_pending;
  logic         refresh_done;
  int           errors  = 0;
  int           outputs = 0;

  always #1 clk = ~clk;

  apply u_apply (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .tgt_valid (tgt_valid), .tgt_first (tgt_first), .tgt_data (tgt_data), .tgt_ready (tgt_ready),
    .ifft_valid (ifft_valid), .ifft_first (ifft_first), .ifft_data (ifft_data), .ifft_ready (ifft_ready),
    .coef_rd_en (coef_rd_en), .coef_rd_addr (coef_rd_addr), .coef_frame_start (coef_frame_start),
    .coef_row0 (coef_row0), .coef_row1 (coef_row1), .coef_row2 (coef_row2), .coef_row3 (coef_row3),
    .coef_row_zero (coef_row_zero), .tgt_frame_err (tgt_frame_err)
  );

  coef_store u_coef_store (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .coef_rd_en (coef_rd_en), .coef_rd_addr (coef_rd_addr), .coef_frame_start (coef_frame_start),
    .coef_wr_en (1'b0), .coef_wr_row (2'd0), .coef_wr_addr (8'd0), .coef_wr_data (112'd0),
    .coef_wr_last (1'b0), .refresh_start (1'b0), .swap_auto (1'b1), .swap_request (1'b0),
    .coef_row0 (coef_row0), .coef_row1 (coef_row1), .coef_row2 (coef_row2), .coef_row3 (coef_row3),
    .coef_row_zero (coef_row_zero), .active_bank (active_bank), .bank_valid (bank_valid),
    .swap_pending (swap_pending), .refresh_done (refresh_done)
  );

  // Control outputs after reset, and data whenever it is valid
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({tgt_ready, ifft_valid, ifft_first, coef_rd_en, coef_rd_addr, coef_frame_start,
                      tgt_frame_err, active_bank, bank_valid, swap_pending, refresh_done})) begin
        errors = errors + 1;
        $display("ERROR %0t: unknown control output", $time);
      end
      if (ifft_valid && ifft_ready) begin
        outputs = outputs + 1;
        if (ifft_data !== 32'd0) begin
          errors = errors + 1;
          $display("ERROR %0t: output %h before any refresh", $time, ifft_data);
        end
      end
    end
  end

  initial begin
    rst_n      = 1'b0;
    tgt_valid  = 1'b0;
    tgt_first  = 1'b0;
    tgt_data   = 32'h1234_5678;
    ifft_ready = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (tgt_ready);

    // Unaligned samples, then a frame start into an empty bank
    @(negedge clk);
    repeat (20) begin
      tgt_valid = 1'b1;
      tgt_data  = tgt_data * 32'd1103515245 + 32'd12345;
      @(negedge clk);
    end
    tgt_first = 1'b1;
    repeat (201) begin
      tgt_data = tgt_data * 32'd1103515245 + 32'd12345;
      @(negedge clk);
      tgt_first = 1'b0;
    end
    tgt_valid = 1'b0;
    repeat (40) @(negedge clk);

    if (outputs != 220) begin
      errors = errors + 1;
      $display("ERROR: %0d outputs, expected 220", outputs);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
