// ------------------------------------------------------------------
// regs_file.sv - register file and calibration sequencer
// ------------------------------------------------------------------

module regs_file #(
    parameter logic [15:0] LAMBDA_RESET = 16'h0040
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        access,
    input  logic        access_write,
    input  logic [5:0]  access_address,
    input  logic [31:0] access_wdata,
    output logic [31:0] read_data,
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
    output logic [2:0]  cal_log2n,
    output logic [3:0]  cal_shift,
    output logic [15:0] cal_lambda,
    output logic        meas_start,
    output logic        refresh_start,
    output logic        swap_auto,
    output logic        swap_request
);

    localparam logic [5:0]  ADDR_ID           = 6'h00;
    localparam logic [5:0]  ADDR_CONTROL      = 6'h01;
    localparam logic [5:0]  ADDR_SWAP_MODE    = 6'h02;
    localparam logic [5:0]  ADDR_LAMBDA       = 6'h03;
    localparam logic [5:0]  ADDR_PILOT        = 6'h04;
    localparam logic [5:0]  ADDR_STATUS       = 6'h05;
    localparam logic [5:0]  ADDR_REFRESH_TIME = 6'h06;

    localparam logic [31:0] ID_VALUE          = 32'h414C4F54;

    localparam logic [1:0]  PHASE_IDLE        = 2'd0;
    localparam logic [1:0]  PHASE_WAIT        = 2'd1;
    localparam logic [1:0]  PHASE_MEASURE     = 2'd2;
    localparam logic [1:0]  PHASE_REFRESH     = 2'd3;

    // ------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------

    logic write_access;
    logic write_control;
    logic write_swap_mode;
    logic write_lambda;
    logic write_pilot;
    logic write_status;
    logic start_written;
    logic start_accept;
    logic start_refuse;
    logic [1:0] phase;

    assign write_access    = access & access_write;
    assign write_control   = write_access & (access_address == ADDR_CONTROL);
    assign write_swap_mode = write_access & (access_address == ADDR_SWAP_MODE);
    assign write_lambda    = write_access & (access_address == ADDR_LAMBDA);
    assign write_pilot     = write_access & (access_address == ADDR_PILOT);
    assign write_status    = write_access & (access_address == ADDR_STATUS);

    assign start_written = write_control & access_wdata[0];
    assign start_accept  = start_written & (phase == PHASE_IDLE) & !swap_pending;
    assign start_refuse  = start_written & !start_accept;

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    logic        lambda_clk;
    logic        pilot_clk;
    logic        working_clk;
    logic [15:0] lambda_q;
    logic [2:0]  log2n_q;
    logic [3:0]  shift_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swap_auto <= 1'b1;
        end else if (write_swap_mode) begin
            swap_auto <= access_wdata[0];
        end
    end

    clock_gate u_lambda_gate (
        .clk         (clk),
        .enable      (write_lambda | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lambda_clk)
    );

    always_ff @(posedge lambda_clk) begin
        if (!rst_n) begin
            lambda_q <= LAMBDA_RESET;
        end else begin
            lambda_q <= access_wdata[15:0];
        end
    end

    clock_gate u_pilot_gate (
        .clk         (clk),
        .enable      (write_pilot | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pilot_clk)
    );

    always_ff @(posedge pilot_clk) begin
        if (!rst_n) begin
            log2n_q <= 3'd0;
            shift_q <= 4'd0;
        end else begin
            log2n_q <= access_wdata[2:0];
            shift_q <= access_wdata[11:8];
        end
    end

    // Working copies, taken when a calibration start is accepted
    clock_gate u_working_gate (
        .clk         (clk),
        .enable      (start_accept | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (working_clk)
    );

    always_ff @(posedge working_clk) begin
        if (!rst_n) begin
            cal_lambda <= LAMBDA_RESET;
            cal_log2n  <= 3'd0;
            cal_shift  <= 4'd0;
        end else begin
            cal_lambda <= lambda_q;
            cal_log2n  <= log2n_q;
            cal_shift  <= shift_q;
        end
    end

    // ------------------------------------------------------------------
    // Calibration sequencer
    // ------------------------------------------------------------------

    logic [31:0] refresh_count;
    logic [31:0] refresh_time;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase         <= PHASE_IDLE;
            meas_start    <= 1'b0;
            refresh_start <= 1'b0;
            swap_request  <= 1'b0;
        end else begin
            meas_start    <= start_accept;
            refresh_start <= (phase == PHASE_MEASURE) & meas_done;
            swap_request  <= write_control & access_wdata[1];
            case (phase)
                PHASE_IDLE: begin
                    if (start_accept) begin
                        phase <= PHASE_WAIT;
                    end
                end
                PHASE_WAIT: begin
                    if (meas_begin) begin
                        phase <= PHASE_MEASURE;
                    end
                end
                PHASE_MEASURE: begin
                    if (meas_done) begin
                        phase <= PHASE_REFRESH;
                    end
                end
                default: begin
                    if (refresh_done) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // Refresh time counts from the refresh_start cycle to the refresh_done cycle
    always_ff @(posedge clk) begin
        if (phase == PHASE_MEASURE) begin
            refresh_count <= 32'd0;
        end else if (phase == PHASE_REFRESH) begin
            refresh_count <= refresh_count + 32'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refresh_time <= 32'd0;
        end else if ((phase == PHASE_REFRESH) && refresh_done) begin
            refresh_time <= refresh_count;
        end
    end

    // ------------------------------------------------------------------
    // Sticky flags
    // ------------------------------------------------------------------

    // An event in the cycle of a clearing write keeps its flag set
    logic tgt_frame_flag;
    logic plt_frame_flag;
    logic pilot_sat_flag;
    logic coef_sat_flag;
    logic refused_flag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tgt_frame_flag <= 1'b0;
            plt_frame_flag <= 1'b0;
            pilot_sat_flag <= 1'b0;
            coef_sat_flag  <= 1'b0;
            refused_flag   <= 1'b0;
        end else begin
            tgt_frame_flag <= tgt_frame_err | (tgt_frame_flag & !(write_status & access_wdata[8]));
            plt_frame_flag <= plt_frame_err | (plt_frame_flag & !(write_status & access_wdata[9]));
            pilot_sat_flag <= pilot_sat | (pilot_sat_flag & !(write_status & access_wdata[10]));
            coef_sat_flag  <= coef_sat | (coef_sat_flag & !(write_status & access_wdata[11]));
            refused_flag   <= start_refuse | (refused_flag & !(write_status & access_wdata[12]));
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    logic        read_clk;
    logic [31:0] read_value;
    logic [31:0] status_value;

    assign status_value = {19'd0,
                           refused_flag,
                           coef_sat_flag,
                           pilot_sat_flag,
                           plt_frame_flag,
                           tgt_frame_flag,
                           2'd0,
                           swap_pending,
                           bank_valid,
                           active_bank,
                           phase};

    always_comb begin
        case (access_address)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_SWAP_MODE:    read_value = {31'd0, swap_auto};
            ADDR_LAMBDA:       read_value = {16'd0, lambda_q};
            ADDR_PILOT:        read_value = {20'd0, shift_q, 5'd0, log2n_q};
            ADDR_STATUS:       read_value = status_value;
            ADDR_REFRESH_TIME: read_value = refresh_time;
            default:           read_value = 32'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= read_value;
    end

endmodule
