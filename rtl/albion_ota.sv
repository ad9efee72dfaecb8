// ------------------------------------------------------------------
// albion_ota.sv - chamber-inversion and apply engine, top level
// ------------------------------------------------------------------

module albion_ota (
    input  logic        clk_main,
    input  logic        rst_main_n,
    input  logic        clk_reg,
    input  logic        rst_reg_n,

    input  logic        tgt_valid,
    output logic        tgt_ready,
    input  logic        tgt_first,
    input  logic [31:0] tgt_data,

    output logic        ifft_valid,
    input  logic        ifft_ready,
    output logic        ifft_first,
    output logic [31:0] ifft_data,

    input  logic        plt_valid,
    output logic        plt_ready,
    input  logic        plt_first,
    input  logic [31:0] plt_data,

    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // ------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------

    logic         main_rst_n;

    logic         coef_rd_en;
    logic [7:0]   coef_rd_addr;
    logic         coef_frame_start;
    logic [111:0] coef_row0;
    logic [111:0] coef_row1;
    logic [111:0] coef_row2;
    logic [111:0] coef_row3;
    logic         coef_row_zero;

    logic         coef_wr_en;
    logic [1:0]   coef_wr_row;
    logic [7:0]   coef_wr_addr;
    logic [111:0] coef_wr_data;
    logic         coef_wr_last;

    logic         acc_rd_en;
    logic         acc_wr_en;
    logic [7:0]   acc_addr;
    logic [639:0] acc_wr_data;
    logic         inv_rd_en;
    logic [7:0]   inv_rd_addr;
    logic [639:0] pst_rd_data;

    logic [2:0]   cal_log2n;
    logic [3:0]   cal_shift;
    logic [15:0]  cal_lambda;
    logic         meas_start;
    logic         meas_begin;
    logic         meas_done;
    logic         meas_active;
    logic         refresh_start;
    logic         refresh_done;
    logic         refresh_busy;
    logic         swap_auto;
    logic         swap_request;
    logic         swap_pending;
    logic         active_bank;
    logic [1:0]   bank_valid;

    logic         tgt_frame_err;
    logic         plt_frame_err;
    logic         pilot_sat;
    logic         coef_sat;

    // Chains are stitched after placement
    assign scan_out = 16'h0000;

    // ------------------------------------------------------------------
    // Register port, crossing, calibration control and resets
    // ------------------------------------------------------------------

    regs u_regs (
        .clk_main      (clk_main),
        .clk_reg       (clk_reg),
        .rst_main_n    (rst_main_n),
        .rst_reg_n     (rst_reg_n),
        .scan_en       (scan_en),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .main_rst_n    (main_rst_n),
        .cal_log2n     (cal_log2n),
        .cal_shift     (cal_shift),
        .cal_lambda    (cal_lambda),
        .meas_start    (meas_start),
        .meas_begin    (meas_begin),
        .meas_done     (meas_done),
        .refresh_start (refresh_start),
        .refresh_done  (refresh_done),
        .swap_auto     (swap_auto),
        .swap_request  (swap_request),
        .swap_pending  (swap_pending),
        .active_bank   (active_bank),
        .bank_valid    (bank_valid),
        .tgt_frame_err (tgt_frame_err),
        .plt_frame_err (plt_frame_err),
        .pilot_sat     (pilot_sat),
        .coef_sat      (coef_sat)
    );

    // ------------------------------------------------------------------
    // Apply engine
    // ------------------------------------------------------------------

    apply u_apply (
        .clk              (clk_main),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
        .tgt_valid        (tgt_valid),
        .tgt_ready        (tgt_ready),
        .tgt_first        (tgt_first),
        .tgt_data         (tgt_data),
        .ifft_valid       (ifft_valid),
        .ifft_ready       (ifft_ready),
        .ifft_first       (ifft_first),
        .ifft_data        (ifft_data),
        .coef_rd_en       (coef_rd_en),
        .coef_rd_addr     (coef_rd_addr),
        .coef_frame_start (coef_frame_start),
        .coef_row0        (coef_row0),
        .coef_row1        (coef_row1),
        .coef_row2        (coef_row2),
        .coef_row3        (coef_row3),
        .coef_row_zero    (coef_row_zero),
        .tgt_frame_err    (tgt_frame_err)
    );

    // ------------------------------------------------------------------
    // Coefficient banks
    // ------------------------------------------------------------------

    coef_store u_coef_store (
        .clk              (clk_main),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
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
        .coef_row0        (coef_row0),
        .coef_row1        (coef_row1),
        .coef_row2        (coef_row2),
        .coef_row3        (coef_row3),
        .coef_row_zero    (coef_row_zero),
        .active_bank      (active_bank),
        .bank_valid       (bank_valid),
        .swap_pending     (swap_pending),
        .refresh_done     (refresh_done)
    );

    // ------------------------------------------------------------------
    // Pilot accumulation and pilot sums
    // ------------------------------------------------------------------

    pilot_acc u_pilot_acc (
        .clk           (clk_main),
        .rst_n         (main_rst_n),
        .scan_en       (scan_en),
        .plt_valid     (plt_valid),
        .plt_ready     (plt_ready),
        .plt_first     (plt_first),
        .plt_data      (plt_data),
        .meas_start    (meas_start),
        .cal_log2n     (cal_log2n),
        .cal_shift     (cal_shift),
        .pst_rd_data   (pst_rd_data),
        .acc_rd_en     (acc_rd_en),
        .acc_wr_en     (acc_wr_en),
        .acc_addr      (acc_addr),
        .acc_wr_data   (acc_wr_data),
        .meas_begin    (meas_begin),
        .meas_done     (meas_done),
        .meas_active   (meas_active),
        .plt_frame_err (plt_frame_err),
        .pilot_sat     (pilot_sat)
    );

    pilot_store u_pilot_store (
        .clk         (clk_main),
        .acc_rd_en   (acc_rd_en),
        .acc_wr_en   (acc_wr_en),
        .acc_addr    (acc_addr),
        .acc_wr_data (acc_wr_data),
        .inv_rd_en   (inv_rd_en),
        .inv_rd_addr (inv_rd_addr),
        .pst_rd_data (pst_rd_data)
    );

    // ------------------------------------------------------------------
    // Inversion engine
    // ------------------------------------------------------------------

    inv #(
        .INV_LANES (1)
    ) u_inv (
        .clk           (clk_main),
        .rst_n         (main_rst_n),
        .scan_en       (scan_en),
        .refresh_start (refresh_start),
        .cal_log2n     (cal_log2n),
        .cal_shift     (cal_shift),
        .cal_lambda    (cal_lambda),
        .pst_rd_data   (pst_rd_data),
        .inv_rd_en     (inv_rd_en),
        .inv_rd_addr   (inv_rd_addr),
        .coef_wr_en    (coef_wr_en),
        .coef_wr_row   (coef_wr_row),
        .coef_wr_addr  (coef_wr_addr),
        .coef_wr_data  (coef_wr_data),
        .coef_wr_last  (coef_wr_last),
        .coef_sat      (coef_sat),
        .refresh_busy  (refresh_busy)
    );

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Pilot store users take turns, so its macros see one access a cycle
    always @(posedge clk_main) begin
        if (main_rst_n) begin
            pilot_single_user: assert (!((acc_rd_en || acc_wr_en) && inv_rd_en));
            pilot_read_or_write: assert (!(acc_rd_en && acc_wr_en));
        end
    end

endmodule
