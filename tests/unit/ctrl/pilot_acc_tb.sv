// ------------------------------------------------------------------
// pilot_acc_tb.sv - unit testbench of pilot accumulation and store
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module pilot_acc_tb;

    localparam int RECORDS_MAX = 400000;

    localparam logic [1:0] KIND_SAMPLE = 2'd0;
    localparam logic [1:0] KIND_START  = 2'd1;
    localparam logic [1:0] KIND_RESET  = 2'd2;
    localparam logic [1:0] KIND_END    = 2'd3;

    logic         clk = 1'b0;
    logic         rst_pin_n = 1'b0;
    logic         rst_n;
    logic         scan_en = 1'b0;
    logic         plt_valid = 1'b0;
    logic         plt_first = 1'b0;
    logic [31:0]  plt_data = 32'd0;
    logic         meas_start = 1'b0;
    logic [2:0]   cal_log2n = 3'd0;
    logic [3:0]   cal_shift = 4'd0;
    logic [639:0] pst_rd_data;
    logic         plt_ready;
    logic         acc_rd_en;
    logic         acc_wr_en;
    logic [7:0]   acc_addr;
    logic [639:0] acc_wr_data;
    logic         meas_begin;
    logic         meas_done;
    logic         meas_active;
    logic         plt_frame_err;
    logic         pilot_sat;
    logic         inv_rd_en = 1'b0;
    logic [7:0]   inv_rd_addr = 8'd0;

    reset_sync u_reset (
        .clk       (clk),
        .rst_in_n  (rst_pin_n),
        .rst_out_n (rst_n)
    );

    pilot_acc dut (.*);

    pilot_store u_store (
        .clk         (clk),
        .acc_rd_en   (acc_rd_en),
        .acc_wr_en   (acc_wr_en),
        .acc_addr    (acc_addr),
        .acc_wr_data (acc_wr_data),
        .inv_rd_en   (inv_rd_en),
        .inv_rd_addr (inv_rd_addr),
        .pst_rd_data (pst_rd_data)
    );

    always #581 clk = ~clk;

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string text);
        checks++;
        if (!condition) begin
            errors++;
            $display("%0t ERROR %s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    logic [35:0]  stream [RECORDS_MAX];
    logic [639:0] preload [256];
    logic [639:0] expected [256];
    logic [31:0]  counts [6];
    string        vectors;
    int           gap_percent = 20;
    int           seed = 1;

    // ------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------

    int begins = 0;
    int frame_errors = 0;
    int saturations = 0;
    int dones = 0;
    int writes_after_done = 0;
    logic rst_n_before = 1'b0;

    // plt_ready rises one cycle after the reset is released
    always @(posedge clk) begin
        rst_n_before <= rst_n;
        if (rst_n) begin
            begins       += int'(meas_begin);
            frame_errors += int'(plt_frame_err);
            saturations  += int'(pilot_sat);
            dones        += int'(meas_done);
            if (dones > 0 && acc_wr_en) begin
                writes_after_done++;
            end
            check(plt_ready === 1'b1 || !rst_n_before, "plt_ready low out of reset");
        end
    end

    // No transfer at the first edge of a reset
    always @(negedge rst_pin_n) begin
        #1;
        check(plt_ready === 1'b0, "plt_ready still high as the reset asserts");
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    task automatic wait_idle_pipeline();
        while (dut.s1_valid || dut.rmw_busy) begin
            @(negedge clk);
        end
    endtask

    task automatic drive_stream();
        int index = 0;
        logic [35:0] record;
        forever begin
            record = stream[index];
            case (record[35:34])
                KIND_END: begin
                    break;
                end
                KIND_START: begin
                    @(negedge clk);
                    plt_valid  = 1'b0;
                    meas_start = 1'b1;
                    @(negedge clk);
                    meas_start = 1'b0;
                end
                KIND_RESET: begin
                    @(negedge clk);
                    plt_valid = 1'b0;
                    wait_idle_pipeline();
                    #($urandom_range(1, 1100));
                    rst_pin_n = 1'b0;
                    repeat (4) @(negedge clk);
                    check(!meas_active, "measurement not aborted by the reset");
                    rst_pin_n = 1'b1;
                    repeat (3) @(negedge clk);
                end
                default: begin
                    while ($urandom_range(0, 99) < gap_percent) begin
                        @(negedge clk);
                        plt_valid = 1'b0;
                        plt_first = 1'($urandom());
                        plt_data  = $urandom();
                    end
                    @(negedge clk);
                    plt_valid = 1'b1;
                    plt_first = record[32];
                    plt_data  = record[31:0];
                    @(posedge clk);
                    while (!plt_ready) begin
                        @(posedge clk);
                    end
                end
            endcase
            index++;
        end
        @(negedge clk);
        plt_valid = 1'b0;
    endtask

    task automatic preload_store();
        for (int k = 0; k < 256; k++) begin
            u_store.u_pilot0.u_ram.mem[k] = preload[k][127:0];
            u_store.u_pilot1.u_ram.mem[k] = preload[k][255:128];
            u_store.u_pilot2.u_ram.mem[k] = preload[k][383:256];
            u_store.u_pilot3.u_ram.mem[k] = preload[k][511:384];
            u_store.u_pilot4.u_ram.mem[k] = preload[k][639:512];
        end
    endtask

    // Read back through the inversion engine's port
    task automatic compare_store();
        int mismatches = 0;
        for (int k = 0; k < 256; k++) begin
            @(negedge clk);
            inv_rd_en   = 1'b1;
            inv_rd_addr = 8'(k);
            @(negedge clk);
            inv_rd_en = 1'b0;
            checks++;
            if (pst_rd_data !== expected[k]) begin
                mismatches++;
                if (mismatches <= 4) begin
                    errors++;
                    $display("ERROR sub-band %0d\n  got      %h\n  expected %h", k, pst_rd_data, expected[k]);
                end
            end
        end
        if (mismatches > 4) begin
            errors++;
            $display("ERROR %0d sub-bands differ in total", mismatches);
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($urandom(seed));
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL no +vectors given");
            $finish;
        end
        $readmemh({vectors, "/stream.hex"}, stream);
        $readmemh({vectors, "/preload.hex"}, preload);
        $readmemh({vectors, "/expect.hex"}, expected);
        $readmemh({vectors, "/counts.hex"}, counts);
        cal_log2n = counts[4][2:0];
        cal_shift = counts[5][3:0];

        repeat (3) @(negedge clk);
        rst_pin_n = 1'b1;
        repeat (3) @(negedge clk);
        preload_store();

        drive_stream();
        while (dones == 0) begin
            @(negedge clk);
            if (dones > 0) begin
                break;
            end
            check(meas_active || meas_done, "measurement stopped without meas_done");
            if (!meas_active && !meas_done) begin
                break;
            end
        end
        repeat (10) @(negedge clk);
        check(!meas_active, "meas_active after meas_done");
        compare_store();

        check(begins == counts[0], $sformatf("meas_begin pulses %0d, expected %0d", begins, counts[0]));
        check(frame_errors == counts[1], $sformatf("framing pulses %0d, expected %0d", frame_errors, counts[1]));
        check(saturations == counts[2], $sformatf("saturation pulses %0d, expected %0d", saturations, counts[2]));
        check(dones == counts[3], $sformatf("meas_done pulses %0d, expected %0d", dones, counts[3]));
        check(writes_after_done == 0, "store written after meas_done");

        $display("pilot_acc_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
