// ------------------------------------------------------------------
// regs.sv - register port, crossing and calibration control
// ------------------------------------------------------------------

module regs (
    input  logic        clk_main,
    input  logic        clk_reg,
    input  logic        rst_main_n,
    input  logic        rst_reg_n,
    input  logic        scan_en,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        meas_begin,
    input  logic        meas_done,
    input  logic        refresh_done,
    input  logic        tgt_frame_err,
    input  logic        plt_frame_err,
    input  logic        pilot_sat,
    input  logic        coef_sat,
    input  logic        active_bank,
    input  logic [1:0]  bank_valid,
    input  logic        swap_pending,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        main_rst_n,
    output logic [2:0]  cal_log2n,
    output logic [3:0]  cal_shift,
    output logic [15:0] cal_lambda,
    output logic        meas_start,
    output logic        refresh_start,
    output logic        swap_auto,
    output logic        swap_request
);

    // ------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------

    logic reg_rst_n;
    logic main_regrst_n;
    logic reg_mainrst_n;

    reset_sync u_main_rst_sync (
        .clk       (clk_main),
        .rst_in_n  (rst_main_n),
        .rst_out_n (main_rst_n)
    );

    reset_sync u_reg_rst_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .rst_out_n (reg_rst_n)
    );

    // The other domain's reset pin is sampled as a plain level, so that
    // its assertion is also seen here only after two edges of this clock.
    sync_2ff u_main_regrst_sync (
        .clk   (clk_main),
        .rst_n (main_rst_n),
        .d     (rst_reg_n),
        .q     (main_regrst_n)
    );

    sync_2ff u_reg_mainrst_sync (
        .clk   (clk_reg),
        .rst_n (reg_rst_n),
        .d     (rst_main_n),
        .q     (reg_mainrst_n)
    );

    // ------------------------------------------------------------------
    // Register domain
    // ------------------------------------------------------------------

    logic        request_q;
    logic        write_q;
    logic [5:0]  address_q;
    logic [31:0] wdata_q;
    logic        request_out;
    logic        served_q;
    logic        acknowledged;
    logic        ack_sync;
    logic        ack_next;
    logic        reg_ack_q;
    logic        ack_main;
    logic [31:0] read_data;

    // Port registers
    always_ff @(posedge clk_reg) begin
        if (!reg_rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= reg_req;
        end
    end

    always_ff @(posedge clk_reg) begin
        write_q   <= reg_write;
        address_q <= reg_addr;
        wdata_q   <= reg_wdata;
    end

    sync_2ff u_ack_sync (
        .clk   (clk_reg),
        .rst_n (reg_rst_n),
        .d     (ack_main),
        .q     (ack_sync)
    );

    assign ack_next     = ack_sync & reg_mainrst_n;
    assign acknowledged = served_q | reg_ack_q;

    // A request that was acknowledged and then lost its acknowledge to a
    // main reset is withdrawn from the main domain. Otherwise the main
    // domain would perform it again after the reset and could return that
    // acknowledge during the next request.
    always_ff @(posedge clk_reg) begin
        if (!reg_rst_n) begin
            reg_ack_q   <= 1'b0;
            served_q    <= 1'b0;
            request_out <= 1'b0;
        end else begin
            reg_ack_q   <= ack_next;
            served_q    <= request_q & acknowledged;
            request_out <= request_q & (ack_next | !acknowledged);
        end
    end

    // Read data is qualified by the synchronized acknowledge
    always_ff @(posedge clk_reg) begin
        if (ack_next && !reg_ack_q) begin
            reg_rdata <= read_data;
        end
    end

    assign reg_ack = reg_ack_q & reg_rst_n;

    // ------------------------------------------------------------------
    // Main domain
    // ------------------------------------------------------------------

    logic main_port_rst_n;
    logic request_sync;
    logic access;

    assign main_port_rst_n = main_rst_n & main_regrst_n;

    sync_2ff u_request_sync (
        .clk   (clk_main),
        .rst_n (main_port_rst_n),
        .d     (request_out),
        .q     (request_sync)
    );

    always_ff @(posedge clk_main) begin
        if (!main_port_rst_n) begin
            ack_main <= 1'b0;
        end else begin
            ack_main <= request_sync;
        end
    end

    // Address, direction and data are stable from clk_reg while the
    // synchronized request is high, and are used here without a copy.
    assign access = request_sync & !ack_main;

    regs_file u_file (
        .clk            (clk_main),
        .rst_n          (main_rst_n),
        .scan_en        (scan_en),
        .access         (access),
        .access_write   (write_q),
        .access_address (address_q),
        .access_wdata   (wdata_q),
        .read_data      (read_data),
        .meas_begin     (meas_begin),
        .meas_done      (meas_done),
        .refresh_done   (refresh_done),
        .tgt_frame_err  (tgt_frame_err),
        .plt_frame_err  (plt_frame_err),
        .pilot_sat      (pilot_sat),
        .coef_sat       (coef_sat),
        .active_bank    (active_bank),
        .bank_valid     (bank_valid),
        .swap_pending   (swap_pending),
        .cal_log2n      (cal_log2n),
        .cal_shift      (cal_shift),
        .cal_lambda     (cal_lambda),
        .meas_start     (meas_start),
        .refresh_start  (refresh_start),
        .swap_auto      (swap_auto),
        .swap_request   (swap_request)
    );

endmodule
