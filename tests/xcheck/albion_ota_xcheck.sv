// ------------------------------------------------------------------
// albion_ota_xcheck.sv - four-state check of the control outputs
// ------------------------------------------------------------------
`timescale 1ns/1ps

module albion_ota_xcheck;

  logic        clk_main = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_main_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        tgt_valid = 1'b0;
  logic        tgt_ready;
  logic        tgt_first = 1'b0;
  logic [31:0] tgt_data = '0;
  logic        ifft_valid;
  logic        ifft_ready = 1'b1;
  logic        ifft_first;
  logic [31:0] ifft_data;
  logic        plt_valid = 1'b0;
  logic        plt_ready;
  logic        plt_first = 1'b0;
  logic [31:0] plt_data = '0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  albion_ota dut (
    .clk_main   (clk_main),
    .rst_main_n (rst_main_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .tgt_valid  (tgt_valid),
    .tgt_ready  (tgt_ready),
    .tgt_first  (tgt_first),
    .tgt_data   (tgt_data),
    .ifft_valid (ifft_valid),
    .ifft_ready (ifft_ready),
    .ifft_first (ifft_first),
    .ifft_data  (ifft_data),
    .plt_valid  (plt_valid),
    .plt_ready  (plt_ready),
    .plt_first  (plt_first),
    .plt_data   (plt_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  always #0.5813 clk_main = !clk_main;

  initial begin
    #3.3;
    forever #5 clk_reg = !clk_reg;
  end

  // Both resets fall after time 0, so that the asynchronous clears see an edge,
  // and are held for 50 ns, longer than the minimum of 40 ns.
  initial begin
    #0.5;
    rst_main_n = 1'b0;
    rst_reg_n = 1'b0;
    #50;
    rst_main_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  // ------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------

  int unknowns = 0;
  int checked = 0;

  // Outputs are judged from the fourth clk_main edge of the reset on.
  always @(posedge clk_main) begin
    if ($time > 5) begin
      checked++;
      if ($isunknown(tgt_ready) || $isunknown(plt_ready) || $isunknown(ifft_valid)
          || $isunknown(ifft_first) || $isunknown(reg_ack)) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("XCHECK unknown at %0t: tgt_ready %b plt_ready %b ifft_valid %b ifft_first %b reg_ack %b",
                   $time, tgt_ready, plt_ready, ifft_valid, ifft_first, reg_ack);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Some traffic after reset
  // ------------------------------------------------------------------

  initial begin
    @(posedge rst_main_n);
    repeat (20) @(posedge clk_main);
    for (int n = 0; n < 512; n++) begin
      tgt_valid <= 1'b1;
      tgt_first <= n == 8;
      tgt_data <= 32'h0001_0001 * n;
      plt_valid <= 1'b1;
      plt_first <= n == 0;
      plt_data <= 32'h1000_2000;
      ifft_ready <= n % 7 != 3;
      @(posedge clk_main);
      while (!tgt_ready) @(posedge clk_main);
    end
    tgt_valid <= 1'b0;
    plt_valid <= 1'b0;
    ifft_ready <= 1'b1;
  end

  initial begin
    @(posedge rst_reg_n);
    @(posedge clk_reg);
    reg_addr <= 6'h00;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    if (reg_rdata !== 32'h414C4F54) $display("XCHECK ID reads %h", reg_rdata);
  end

  initial begin
    #2000;
    $display("XCHECK %0d clk_main edges checked, %0d with an unknown control output", checked, unknowns);
    if (unknowns == 0 && checked > 1000) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
