// ------------------------------------------------------------------
// inv_miter.sv - inversion engine against its mutant copy
// ------------------------------------------------------------------

module inv_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         refresh_start,
  input logic [2:0]   cal_log2n,
  input logic [3:0]   cal_shift,
  input logic [15:0]  cal_lambda,
  input logic [639:0] pst_rd_data
);

  // ------------------------------------------------------------------
  // Copies
  // ------------------------------------------------------------------

  logic         gold_rd_en;
  logic [7:0]   gold_rd_addr;
  logic         gold_wr_en;
  logic [1:0]   gold_wr_row;
  logic [7:0]   gold_wr_addr;
  logic [111:0] gold_wr_data;
  logic         gold_wr_last;
  logic         gold_sat;
  logic         gold_busy;

  logic         mutant_rd_en;
  logic [7:0]   mutant_rd_addr;
  logic         mutant_wr_en;
  logic [1:0]   mutant_wr_row;
  logic [7:0]   mutant_wr_addr;
  logic [111:0] mutant_wr_data;
  logic         mutant_wr_last;
  logic         mutant_sat;
  logic         mutant_busy;

  inv #(
    .INV_LANES (1)
  ) gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .refresh_start (refresh_start),
    .cal_log2n     (cal_log2n),
    .cal_shift     (cal_shift),
    .cal_lambda    (cal_lambda),
    .pst_rd_data   (pst_rd_data),
    .inv_rd_en     (gold_rd_en),
    .inv_rd_addr   (gold_rd_addr),
    .coef_wr_en    (gold_wr_en),
    .coef_wr_row   (gold_wr_row),
    .coef_wr_addr  (gold_wr_addr),
    .coef_wr_data  (gold_wr_data),
    .coef_wr_last  (gold_wr_last),
    .coef_sat      (gold_sat),
    .refresh_busy  (gold_busy)
  );

  inv_mutant #(
    .INV_LANES (1)
  ) mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .refresh_start (refresh_start),
    .cal_log2n     (cal_log2n),
    .cal_shift     (cal_shift),
    .cal_lambda    (cal_lambda),
    .pst_rd_data   (pst_rd_data),
    .inv_rd_en     (mutant_rd_en),
    .inv_rd_addr   (mutant_rd_addr),
    .coef_wr_en    (mutant_wr_en),
    .coef_wr_row   (mutant_wr_row),
    .coef_wr_addr  (mutant_wr_addr),
    .coef_wr_data  (mutant_wr_data),
    .coef_wr_last  (mutant_wr_last),
    .coef_sat      (mutant_sat),
    .refresh_busy  (mutant_busy)
  );

  // ------------------------------------------------------------------
  // Reset length
  // ------------------------------------------------------------------

  // rst_n is main_rst_n of the reset synchronizer, which is sampled low at two clk_main edges at least.
  // The count starts in the first cycle, so a reset already under way there also lasts two edges.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges == 2'd1) begin
      reset_two_edges: assume (!rst_n);
    end
  end

  // ------------------------------------------------------------------
  // Outputs, in every cycle
  // ------------------------------------------------------------------

  always_comb begin
    outputs_equal: assert ({gold_rd_en, gold_rd_addr, gold_wr_en, gold_wr_row, gold_wr_addr, gold_wr_data,
                            gold_wr_last, gold_sat, gold_busy}
                        == {mutant_rd_en, mutant_rd_addr, mutant_wr_en, mutant_wr_row, mutant_wr_addr, mutant_wr_data,
                            mutant_wr_last, mutant_sat, mutant_busy});
  end

endmodule
