// ------------------------------------------------------------------
// pilot_acc.sv - pilot derotation and pilot sum accumulation
// ------------------------------------------------------------------

module pilot_acc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         plt_valid,
    input  logic         plt_first,
    input  logic [31:0]  plt_data,
    input  logic         meas_start,
    input  logic [2:0]   cal_log2n,
    input  logic [3:0]   cal_shift,
    input  logic [639:0] pst_rd_data,
    output logic         plt_ready,
    output logic         acc_rd_en,
    output logic         acc_wr_en,
    output logic [7:0]   acc_addr,
    output logic [639:0] acc_wr_data,
    output logic         meas_begin,
    output logic         meas_done,
    output logic         meas_active,
    output logic         plt_frame_err,
    output logic         pilot_sat
);

    // ------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------

    logic        ready_q;
    logic        in_valid;
    logic        in_first;
    logic [31:0] in_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q  <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            ready_q  <= 1'b1;
            in_valid <= plt_valid & ready_q;
        end
    end

    always_ff @(posedge clk) begin
        in_first <= plt_first;
        in_data  <= plt_data;
    end

    assign plt_ready = ready_q & rst_n;

    // ------------------------------------------------------------------
    // Measurement framing
    // ------------------------------------------------------------------

    // The count holds {frame, position}, with frame m = 0 .. 4N-1 and
    // position 0 .. 16383 of the sample within its pilot frame.
    logic        armed;
    logic        measuring;
    logic [22:0] count;
    logic [6:0]  repetition_last;
    logic [22:0] count_last;
    logic        begin_now;
    logic        restart_now;
    logic        take;
    logic [22:0] sample_count;
    logic        finish;

    assign repetition_last = (7'd1 << cal_log2n) - 7'd1;
    assign count_last      = {repetition_last, 2'b11, 14'h3fff};

    assign begin_now    = in_valid & in_first & armed & !measuring;
    assign restart_now  = in_valid & in_first & measuring & (count[15:0] != 16'd0);
    assign take         = in_valid & (measuring | begin_now);
    assign sample_count = (begin_now | restart_now) ? 23'd0 : count;
    assign finish       = take & (sample_count == count_last);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed         <= 1'b0;
            measuring     <= 1'b0;
            count         <= 23'd0;
            meas_begin    <= 1'b0;
            plt_frame_err <= 1'b0;
        end else begin
            armed         <= (armed | meas_start) & !begin_now;
            measuring     <= (measuring | begin_now) & !finish;
            meas_begin    <= begin_now;
            plt_frame_err <= restart_now;
            if (take) begin
                count <= sample_count + 23'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Derotation and pilot shift
    // ------------------------------------------------------------------

    // Training sequence of "Training Sequence-Based Chromatic Dispersion
    // Estimation With Ultra-Low Sampling Rate for Optical Fiber Communication
    // Systems", section 2.2. Quadrants 1 1 2 2 3 3 4 4 1 1 4 4 3 3 2 2 of
    // bins 0 to 15 are held as q-1, bin 0 in the low bits.
    localparam logic [31:0] ROTATION = 32'b01_01_10_10_11_11_00_00_11_11_10_10_01_01_00_00;

    logic [3:0]         bin;
    logic [1:0]         rotation;
    logic signed [16:0] in_i;
    logic signed [16:0] in_q;
    logic signed [16:0] derotated_i;
    logic signed [16:0] derotated_q;

    assign bin      = sample_count[5:2];
    assign rotation = ROTATION[2 * bin +: 2];
    assign in_i     = {in_data[31], in_data[31:16]};
    assign in_q     = {in_data[15], in_data[15:0]};

    always_comb begin
        case (rotation)
            2'd0: begin
                derotated_i = in_i;
                derotated_q = in_q;
            end
            2'd1: begin
                derotated_i = in_q;
                derotated_q = -in_i;
            end
            2'd2: begin
                derotated_i = -in_i;
                derotated_q = -in_q;
            end
            default: begin
                derotated_i = -in_q;
                derotated_q = in_i;
            end
        endcase
    end

    logic               s1_valid;
    logic signed [16:0] s1_i;
    logic signed [16:0] s1_q;
    logic [1:0]         s1_stream;
    logic               s1_window_first;
    logic               s1_window_last;
    logic [7:0]         s1_subband;
    logic [1:0]         s1_probe;
    logic               s1_first_repetition;
    logic               s1_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        s1_i                <= derotated_i >>> cal_shift;
        s1_q                <= derotated_q >>> cal_shift;
        s1_stream           <= sample_count[1:0];
        s1_window_first     <= (sample_count[5:2] == 4'd0);
        s1_window_last      <= (sample_count[5:0] == 6'd63);
        s1_subband          <= sample_count[13:6];
        s1_probe            <= sample_count[15:14];
        s1_first_repetition <= (sample_count[22:16] == 7'd0);
        s1_last             <= finish;
    end

    // ------------------------------------------------------------------
    // Window sums
    // ------------------------------------------------------------------

    logic signed [20:0] sum_i [4];
    logic signed [20:0] sum_q [4];
    logic signed [20:0] base_i;
    logic signed [20:0] base_q;
    logic signed [20:0] window_i;
    logic signed [20:0] window_q;

    assign base_i   = s1_window_first ? 21'sd0 : sum_i[s1_stream];
    assign base_q   = s1_window_first ? 21'sd0 : sum_q[s1_stream];
    assign window_i = base_i + 21'(s1_i);
    assign window_q = base_q + 21'(s1_q);

    always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
            if (s1_valid && (s1_stream == r[1:0])) begin
                sum_i[r] <= window_i;
                sum_q[r] <= window_q;
            end
        end
    end

    // ------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------

    // The last sample of a window is always stream 3, so streams 0 to 2
    // are final in the sums and stream 3 is taken from the adder.
    logic               hold_load;
    logic               hold_clk;
    logic signed [20:0] hold_i [4];
    logic signed [20:0] hold_q [4];
    logic [7:0]         hold_subband;
    logic [1:0]         hold_probe;
    logic               hold_first_repetition;
    logic               hold_last;

    assign hold_load = s1_valid & s1_window_last;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        for (int r = 0; r < 3; r++) begin
            hold_i[r] <= sum_i[r];
            hold_q[r] <= sum_q[r];
        end
        hold_i[3]             <= window_i;
        hold_q[3]             <= window_q;
        hold_subband          <= s1_subband;
        hold_probe            <= s1_probe;
        hold_first_repetition <= s1_first_repetition;
        hold_last             <= s1_last;
    end

    // ------------------------------------------------------------------
    // Read-modify-write of the pilot word
    // ------------------------------------------------------------------

    // One step per cycle: read, capture the word, add, saturate, write.
    // Windows end at least 64 cycles apart, so the steps never overlap.
    logic step_read;
    logic step_capture;
    logic step_add;
    logic step_saturate;
    logic step_write;
    logic rmw_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_read     <= 1'b0;
            step_capture  <= 1'b0;
            step_add      <= 1'b0;
            step_saturate <= 1'b0;
            step_write    <= 1'b0;
            meas_done     <= 1'b0;
        end else begin
            step_read     <= hold_load;
            step_capture  <= step_read;
            step_add      <= step_capture;
            step_saturate <= step_add;
            step_write    <= step_saturate;
            meas_done     <= step_write & hold_last;
        end
    end

    assign rmw_busy  = step_read | step_capture | step_add | step_saturate | step_write;
    assign acc_rd_en = step_read;
    assign acc_wr_en = step_write;
    assign acc_addr  = hold_subband;

    // Totals of the frame's probe, entry 4r + p of the word. The first
    // repetition starts from zero, so the stored sums are overwritten.
    logic               total_clk;
    logic signed [21:0] total_i [4];
    logic signed [21:0] total_q [4];
    logic signed [19:0] stored_i [4];
    logic signed [19:0] stored_q [4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            stored_i[r] = pst_rd_data[40 * (4 * r + int'(hold_probe)) + 20 +: 20];
            stored_q[r] = pst_rd_data[40 * (4 * r + int'(hold_probe)) +: 20];
        end
    end

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (step_capture | step_add),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
        for (int r = 0; r < 4; r++) begin
            if (step_capture) begin
                total_i[r] <= hold_first_repetition ? 22'sd0 : 22'(stored_i[r]);
                total_q[r] <= hold_first_repetition ? 22'sd0 : 22'(stored_q[r]);
            end else begin
                total_i[r] <= total_i[r] + 22'(hold_i[r]);
                total_q[r] <= total_q[r] + 22'(hold_q[r]);
            end
        end
    end

    // Saturation to 20 bits
    localparam logic [19:0] SUM_MAX = 20'h7ffff;
    localparam logic [19:0] SUM_MIN = 20'h80000;

    logic [19:0] new_i [4];
    logic [19:0] new_q [4];
    logic [7:0]  saturated;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            saturated[2 * r]     = !((total_i[r][21] == total_i[r][20]) && (total_i[r][20] == total_i[r][19]));
            saturated[2 * r + 1] = !((total_q[r][21] == total_q[r][20]) && (total_q[r][20] == total_q[r][19]));
            if (saturated[2 * r]) begin
                new_i[r] = total_i[r][21] ? SUM_MIN : SUM_MAX;
            end else begin
                new_i[r] = total_i[r][19:0];
            end
            if (saturated[2 * r + 1]) begin
                new_q[r] = total_q[r][21] ? SUM_MIN : SUM_MAX;
            end else begin
                new_q[r] = total_q[r][19:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pilot_sat <= 1'b0;
        end else begin
            pilot_sat <= step_saturate & (|saturated);
        end
    end

    // The word register is gated per probe: every entry loads the word
    // read from the store, then only the entries of the frame's probe
    // load their new sums.
    for (genvar p = 0; p < 4; p++) begin : gen_word
        logic word_clk;

        clock_gate u_word_gate (
            .clk         (clk),
            .enable      (step_capture | (step_saturate & (hold_probe == p))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        for (genvar r = 0; r < 4; r++) begin : gen_entry
            localparam int N = 4 * r + p;

            logic [39:0] entry_q;

            always_ff @(posedge word_clk) begin
                if (step_capture) begin
                    entry_q <= pst_rd_data[40 * N +: 40];
                end else begin
                    entry_q <= {new_i[r], new_q[r]};
                end
            end

            assign acc_wr_data[40 * N +: 40] = entry_q;
        end
    end

    assign meas_active = armed | measuring | s1_valid | rmw_busy;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            hold_while_busy: assert (!(hold_load && rmw_busy));
        end
    end

endmodule
