// ------------------------------------------------------------------
// coef_store.sv - coefficient banks, swap control and read capture
// ------------------------------------------------------------------
module coef_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         coef_rd_en,
  input  logic [7:0]   coef_rd_addr,
  input  logic         coef_frame_start,
  input  logic         coef_wr_en,
  input  logic [1:0]   coef_wr_row,
  input  logic [7:0]   coef_wr_addr,
  input  logic [111:0] coef_wr_data,
  input  logic         coef_wr_last,
  input  logic         refresh_start,
  input  logic         swap_auto,
  input  logic         swap_request,
  output logic [111:0] coef_row0,
  output logic [111:0] coef_row1,
  output logic [111:0] coef_row2,
  output logic [111:0] coef_row3,
  output logic         coef_row_zero,
  output logic         active_bank,
  output logic [1:0]   bank_valid,
  output logic         swap_pending,
  output logic         refresh_done
);

  // ---------------------------------------------------------------
  // Bank state and swap
  // ---------------------------------------------------------------
  logic       active_q;
  logic [1:0] valid_q;
  logic       fresh_q;
  logic       armed_q;
  logic       running_q;
  logic       write_done;
  logic       swap;
  logic       read_bank;

  assign swap_pending = fresh_q & ~running_q & (swap_auto | armed_q);
  assign swap         = coef_frame_start & swap_pending;
  assign read_bank    = active_q ^ swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      valid_q   <= '0;
      fresh_q   <= 1'b0;
      armed_q   <= 1'b0;
      running_q <= 1'b0;
    end else begin
      if (swap) begin
        active_q <= ~active_q;
      end

      // The shadow bank is the one that is not active after this edge's
      // swap: a refresh start at the edge of a swap clears the bank that
      // the swap leaves.
      if (refresh_start) begin
        valid_q[~read_bank] <= 1'b0;
      end else if (write_done) begin
        valid_q[~read_bank] <= 1'b1;
      end

      if (refresh_start | swap) begin
        fresh_q <= 1'b0;
      end else if (write_done) begin
        fresh_q <= 1'b1;
      end

      if (swap) begin
        armed_q <= 1'b0;
      end else if (swap_request) begin
        armed_q <= 1'b1;
      end

      if (refresh_start) begin
        running_q <= 1'b1;
      end else if (write_done) begin
        running_q <= 1'b0;
      end
    end
  end

  assign active_bank = active_q;
  assign bank_valid  = valid_q;

  // ---------------------------------------------------------------
  // Write channel register
  // ---------------------------------------------------------------
  logic [3:0]   write_select_q;
  logic         write_last_q;
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;
  logic         done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q  <= '0;
      write_last_q <= 1'b0;
    end else begin
      for (int row = 0; row < 4; row++) begin
        write_select_q[row] <= coef_wr_en & (coef_wr_row == 2'(row));
      end
      write_last_q <= coef_wr_en & coef_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= coef_wr_addr;
    write_data_q <= {16'd0, coef_wr_data};
  end

  // The macro performs the registered write at the next edge, which is
  // when the shadow bank becomes valid.
  assign write_done = write_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= write_done;
    end
  end

  assign refresh_done = done_q;

  // ---------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------
  logic [3:0]   read_enable  [2];
  logic [3:0]   write_enable [2];
  logic [3:0]   macro_ce     [2];
  logic [7:0]   macro_addr   [2][4];
  logic [127:0] macro_rdata  [2][4];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_enable[bank]  = {4{coef_rd_en & (read_bank == 1'(bank))}};
      write_enable[bank] = write_select_q & {4{active_q != 1'(bank)}};
      macro_ce[bank]     = read_enable[bank] | write_enable[bank];
      for (int row = 0; row < 4; row++) begin
        macro_addr[bank][row] = write_enable[bank][row] ? write_addr_q : coef_rd_addr;
      end
    end
  end

  sram_256x128 u_bank0_row0 (.clk(clk), .ce(macro_ce[0][0]), .we(write_enable[0][0]), .addr(macro_addr[0][0]), .wdata(write_data_q), .rdata(macro_rdata[0][0]));
  sram_256x128 u_bank0_row1 (.clk(clk), .ce(macro_ce[0][1]), .we(write_enable[0][1]), .addr(macro_addr[0][1]), .wdata(write_data_q), .rdata(macro_rdata[0][1]));
  sram_256x128 u_bank0_row2 (.clk(clk), .ce(macro_ce[0][2]), .we(write_enable[0][2]), .addr(macro_addr[0][2]), .wdata(write_data_q), .rdata(macro_rdata[0][2]));
  sram_256x128 u_bank0_row3 (.clk(clk), .ce(macro_ce[0][3]), .we(write_enable[0][3]), .addr(macro_addr[0][3]), .wdata(write_data_q), .rdata(macro_rdata[0][3]));
  sram_256x128 u_bank1_row0 (.clk(clk), .ce(macro_ce[1][0]), .we(write_enable[1][0]), .addr(macro_addr[1][0]), .wdata(write_data_q), .rdata(macro_rdata[1][0]));
  sram_256x128 u_bank1_row1 (.clk(clk), .ce(macro_ce[1][1]), .we(write_enable[1][1]), .addr(macro_addr[1][1]), .wdata(write_data_q), .rdata(macro_rdata[1][1]));
  sram_256x128 u_bank1_row2 (.clk(clk), .ce(macro_ce[1][2]), .we(write_enable[1][2]), .addr(macro_addr[1][2]), .wdata(write_data_q), .rdata(macro_rdata[1][2]));
  sram_256x128 u_bank1_row3 (.clk(clk), .ce(macro_ce[1][3]), .we(write_enable[1][3]), .addr(macro_addr[1][3]), .wdata(write_data_q), .rdata(macro_rdata[1][3]));

  // ---------------------------------------------------------------
  // Bank multiplexers and capture registers
  // ---------------------------------------------------------------
  logic         read_pending_q;
  logic         read_bank_q;
  logic         read_zero_q;
  logic         zero_q;
  logic [111:0] captured [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_bank_q    <= 1'b0;
      read_zero_q    <= 1'b1;
      zero_q         <= 1'b1;
    end else begin
      read_pending_q <= coef_rd_en;
      if (coef_rd_en) begin
        read_bank_q <= read_bank;
        read_zero_q <= ~valid_q[read_bank];
      end
      if (read_pending_q) begin
        zero_q <= read_zero_q;
      end
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_channel
    logic         capture_clk;
    logic [111:0] capture_q;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending_q),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= read_bank_q ? macro_rdata[1][row][111:0] : macro_rdata[0][row][111:0];
    end

    assign captured[row] = capture_q;
  end

  assign coef_row0     = captured[0];
  assign coef_row1     = captured[1];
  assign coef_row2     = captured[2];
  assign coef_row3     = captured[3];
  assign coef_row_zero = zero_q;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_access_check
    single_access_check: assert property (@(posedge clk) disable iff (!rst_n)
      (read_enable[bank] & write_enable[bank]) == '0);
  end

  swap_idle_check: assert property (@(posedge clk) disable iff (!rst_n)
    !(swap && write_select_q != '0));

endmodule
