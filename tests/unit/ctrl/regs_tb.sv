// ------------------------------------------------------------------
// regs_tb.sv - unit testbench of the register port and sequencer
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module regs_tb;

    localparam logic [31:0] ID_VALUE     = 32'h414C4F54;
    localparam logic [15:0] LAMBDA_RESET = 16'h0040;
    int                     reset_min    = 40000;

    logic        clk_main = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_main_n = 1'b0;
    logic        rst_reg_n = 1'b0;
    logic        scan_en = 1'b0;

    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [5:0]  reg_addr = 6'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        meas_begin = 1'b0;
    logic        meas_done = 1'b0;
    logic        refresh_done = 1'b0;
    logic        tgt_frame_err = 1'b0;
    logic        plt_frame_err = 1'b0;
    logic        pilot_sat = 1'b0;
    logic        coef_sat = 1'b0;
    logic        active_bank = 1'b0;
    logic [1:0]  bank_valid = 2'b00;
    logic        swap_pending = 1'b0;

    logic        main_rst_n;
    logic [2:0]  cal_log2n;
    logic [3:0]  cal_shift;
    logic [15:0] cal_lambda;
    logic        meas_start;
    logic        refresh_start;
    logic        swap_auto;
    logic        swap_request;

    regs dut (.*);

    int errors = 0;
    int checks = 0;

    task automatic fail(input string text);
        errors++;
        $display("%0t ERROR %s", $time, text);
    endtask

    task automatic check(input bit condition, input string text);
        checks++;
        if (!condition) begin
            fail(text);
        end
    endtask

    // ------------------------------------------------------------------
    // Clocks with random phase
    // ------------------------------------------------------------------

    int seed = 1;
    int main_start;
    int reg_start;
    int reg_half;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("reset_length=%d", reset_min));
        void'($urandom(seed));
        main_start = $urandom_range(0, 1162);
        reg_start  = $urandom_range(0, 9999);
        reg_half   = 4990 + $urandom_range(0, 20);
        $display("seed %0d main start %0d reg start %0d reg half period %0d", seed, main_start, reg_start, reg_half);
    end

    initial begin
        #(main_start + 1);
        forever begin
            #581 clk_main = 1'b1;
            #581 clk_main = 1'b0;
        end
    end

    initial begin
        #(reg_start + 1);
        forever begin
            #(reg_half) clk_reg = 1'b1;
            #(reg_half) clk_reg = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Reset bookkeeping and acknowledge timing monitor
    // ------------------------------------------------------------------

    longint last_reg_edge = -1;
    longint main_assert_time = -1;
    int     reg_edges_since_main_assert = 0;
    bit     old_window_ack = 1'b0;
    int     main_reset_events = 0;
    int     ack_main_resets = 0;

    always @(posedge clk_reg) begin
        last_reg_edge = $time;
        if (!rst_main_n) begin
            reg_edges_since_main_assert++;
        end
    end

    always @(negedge rst_main_n) begin
        main_reset_events++;
        main_assert_time = $time;
        reg_edges_since_main_assert = 0;
    end

    // reg_ack may change only at a clk_reg edge, or fall with rst_reg_n
    always @(reg_ack) begin
        if ($time > 0) begin
            checks++;
            if (($time != last_reg_edge) && !(reg_ack == 1'b0 && !rst_reg_n)) begin
                fail($sformatf("reg_ack changed to %b away from a clk_reg edge", reg_ack));
            end
        end
    end

    // ------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------

    logic [31:0] model [8];
    logic [31:0] snapshot [8];
    logic [31:0] expected_read;
    bit          modelled = 1'b0;
    int          old_window_acks = 0;
    int          crossed_requests = 0;

    function automatic logic [31:0] mask_of(input logic [5:0] address);
        case (address)
            6'h02:   return 32'h0000_0001;
            6'h03:   return 32'h0000_ffff;
            6'h04:   return 32'h0000_0f07;
            default: return 32'h0000_0000;
        endcase
    endfunction

    task automatic model_defaults();
        for (int a = 0; a < 8; a++) begin
            model[a] = 32'd0;
        end
        model[0] = ID_VALUE;
        model[2] = 32'd1;
        model[3] = {16'd0, LAMBDA_RESET};
        model[5] = 32'h0000_0008;
    endtask

    // The model falls back to defaults as soon as a main reset asserts.
    // An acknowledge inside that reset belongs to an access done before it.
    always @(negedge rst_main_n) begin
        for (int a = 0; a < 8; a++) begin
            snapshot[a] = model[a];
        end
        model_defaults();
    end

    // Applied when the master samples the acknowledge
    task automatic settle_model(input bit write, input logic [5:0] address, input logic [31:0] data,
                                input bit old_window);
        if (!modelled) begin
            return;
        end
        if (old_window) begin
            old_window_acks++;
        end
        if (write) begin
            if (!old_window && address >= 6'h02 && address <= 6'h04) begin
                model[address] = data & mask_of(address);
            end
        end else begin
            expected_read = old_window ? snapshot[address] : model[address];
        end
    endtask

    // A register reset forces reg_ack low at once
    always @(negedge rst_reg_n) begin
        #1;
        check(reg_ack === 1'b0, "reg_ack still high after rst_reg_n asserted");
    end

    // ------------------------------------------------------------------
    // Register master
    // ------------------------------------------------------------------

    typedef enum int {IDLE, WAIT_ACK, WAIT_RELEASE} master_state_t;
    master_state_t master_state = IDLE;
    bit slow_master = 1'b0;

    always @(negedge rst_main_n or negedge rst_reg_n) begin
        if (master_state == WAIT_ACK && modelled) begin
            crossed_requests++;
        end
    end

    always @(posedge reg_ack) begin
        checks++;
        if (master_state != WAIT_ACK) begin
            fail("reg_ack rose with no request waiting");
        end
        old_window_ack  = !rst_main_n;
        ack_main_resets = main_reset_events;
        if (!rst_main_n && reg_edges_since_main_assert > 3) begin
            fail($sformatf("reg_ack rose %0d clk_reg edges into a main reset", reg_edges_since_main_assert));
        end
    end

    task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit old_window);
        int limit;
        @(negedge clk_reg);
        reg_addr  <= address;
        reg_write <= write;
        reg_wdata <= data;
        repeat ($urandom_range(0, 1)) @(negedge clk_reg);
        reg_req      <= 1'b1;
        master_state = WAIT_ACK;
        limit        = 0;
        do begin
            @(negedge clk_reg);
            if (rst_main_n && rst_reg_n) begin
                limit++;
            end
            if (limit > 100) begin
                fail($sformatf("no acknowledge for address %0d", address));
                break;
            end
        end while (!reg_ack);
        rdata      = reg_rdata;
        old_window = old_window_ack || (main_reset_events != ack_main_resets);
        settle_model(write, address, data, old_window);
        if (slow_master) begin
            repeat ($urandom_range(0, 6)) @(negedge clk_reg);
        end
        reg_req      <= 1'b0;
        reg_addr     <= 6'($urandom());
        reg_wdata    <= $urandom();
        master_state = WAIT_RELEASE;
        limit        = 0;
        while (reg_ack) begin
            @(negedge clk_reg);
            limit++;
            if (limit > 100) begin
                fail("reg_ack stays high");
                break;
            end
        end
        master_state = IDLE;
    endtask

    task automatic write_register(input logic [5:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit old_window;
        access(1'b1, address, data, unused, old_window);
    endtask

    task automatic read_register(input logic [5:0] address, output logic [31:0] data);
        bit old_window;
        access(1'b0, address, 32'd0, data, old_window);
    endtask

    task automatic expect_register(input logic [5:0] address, input logic [31:0] value, input string name);
        logic [31:0] data;
        read_register(address, data);
        check(data === value, $sformatf("%s read %h, expected %h", name, data, value));
    endtask

    // ------------------------------------------------------------------
    // Main-domain stimulus
    // ------------------------------------------------------------------

    task automatic main_pulse(ref logic signal);
        @(negedge clk_main);
        signal = 1'b1;
        @(negedge clk_main);
        signal = 1'b0;
    endtask

    int meas_start_count = 0;
    int refresh_start_count = 0;
    int swap_request_count = 0;
    longint refresh_start_cycle;
    longint refresh_done_cycle;
    longint main_cycle = 0;

    always @(posedge clk_main) begin
        main_cycle++;
        if (meas_start === 1'b1) begin
            meas_start_count++;
        end
        if (refresh_start === 1'b1) begin
            refresh_start_count++;
            refresh_start_cycle = main_cycle;
        end
        if (refresh_done === 1'b1) begin
            refresh_done_cycle = main_cycle;
        end
        if (swap_request === 1'b1) begin
            swap_request_count++;
        end
    end

    // ------------------------------------------------------------------
    // Reset helpers
    // ------------------------------------------------------------------

    task automatic reset_both();
        rst_main_n = 1'b0;
        rst_reg_n  = 1'b0;
        #(reset_min);
        rst_main_n = 1'b1;
        rst_reg_n  = 1'b1;
        #(30000);
    endtask

    // ------------------------------------------------------------------
    // Directed: registers and sequencer
    // ------------------------------------------------------------------

    task automatic directed();
        logic [31:0] data;
        int cycles;

        expect_register(6'h00, ID_VALUE, "ID");
        expect_register(6'h01, 32'd0, "CONTROL");
        expect_register(6'h02, 32'd1, "SWAP_MODE reset");
        expect_register(6'h03, {16'd0, LAMBDA_RESET}, "LAMBDA reset");
        expect_register(6'h04, 32'd0, "PILOT reset");
        expect_register(6'h05, 32'h0000_0008, "STATUS reset");
        expect_register(6'h06, 32'd0, "REFRESH_TIME reset");
        check(swap_auto === 1'b1, "swap_auto reset");
        check(cal_lambda === LAMBDA_RESET && cal_log2n === 3'd0 && cal_shift === 4'd0, "working copies reset");

        // Field masks and unmapped addresses
        write_register(6'h02, 32'hffff_fffe);
        expect_register(6'h02, 32'd0, "SWAP_MODE write 0");
        check(swap_auto === 1'b0, "swap_auto follows SWAP_MODE");
        write_register(6'h03, 32'hdead_1234);
        expect_register(6'h03, 32'h0000_1234, "LAMBDA write");
        write_register(6'h04, 32'hffff_ffff);
        expect_register(6'h04, 32'h0000_0f07, "PILOT mask");
        write_register(6'h04, 32'h0000_0503);
        expect_register(6'h04, 32'h0000_0503, "PILOT write");
        write_register(6'h07, 32'hffff_ffff);
        expect_register(6'h07, 32'd0, "unmapped 0x07");
        write_register(6'h3f, 32'hffff_ffff);
        expect_register(6'h3f, 32'd0, "unmapped 0x3f");
        write_register(6'h06, 32'hffff_ffff);
        expect_register(6'h06, 32'd0, "REFRESH_TIME read only");
        write_register(6'h00, 32'd0);
        expect_register(6'h00, ID_VALUE, "ID read only");

        // Status inputs
        active_bank  = 1'b1;
        bank_valid   = 2'b10;
        swap_pending = 1'b0;
        expect_register(6'h05, 32'h0000_0014, "STATUS bank fields");
        bank_valid = 2'b01;
        active_bank = 1'b0;
        expect_register(6'h05, 32'h0000_0008, "STATUS bank 0 valid");

        // Sticky flags and write-one-to-clear
        main_pulse(tgt_frame_err);
        main_pulse(plt_frame_err);
        main_pulse(pilot_sat);
        main_pulse(coef_sat);
        expect_register(6'h05, 32'h0000_0f08, "STATUS flags set");
        write_register(6'h05, 32'h0000_0500);
        expect_register(6'h05, 32'h0000_0a08, "STATUS W1C of bits 8 and 10");
        write_register(6'h05, 32'hffff_ffff);
        expect_register(6'h05, 32'h0000_0008, "STATUS all cleared");

        // Manual swap request pulse
        write_register(6'h01, 32'h0000_0002);
        repeat (3) @(posedge clk_main);
        check(swap_request_count == 1, $sformatf("swap_request pulses %0d", swap_request_count));
        check(meas_start_count == 0, "no meas_start from a swap request");

        // Start refused while a swap is pending
        swap_pending = 1'b1;
        write_register(6'h01, 32'h0000_0001);
        repeat (3) @(posedge clk_main);
        check(meas_start_count == 0, "start refused with swap pending");
        expect_register(6'h05, 32'h0000_1028, "STATUS refused start");
        swap_pending = 1'b0;
        write_register(6'h05, 32'h0000_1000);

        // Accepted start copies the working registers
        write_register(6'h03, 32'h0000_2345);
        write_register(6'h04, 32'h0000_0a05);
        write_register(6'h01, 32'h0000_0001);
        repeat (3) @(posedge clk_main);
        check(meas_start_count == 1, $sformatf("meas_start pulses %0d", meas_start_count));
        check(cal_lambda === 16'h2345 && cal_log2n === 3'd5 && cal_shift === 4'd10, "working copies at start");
        expect_register(6'h05, 32'h0000_0009, "STATUS phase waiting");

        // Writes during a calibration change only the next one
        write_register(6'h03, 32'h0000_0111);
        write_register(6'h04, 32'h0000_0102);
        check(cal_lambda === 16'h2345 && cal_log2n === 3'd5 && cal_shift === 4'd10, "working copies held");

        // Refused in every busy phase
        write_register(6'h01, 32'h0000_0001);
        expect_register(6'h05, 32'h0000_1009, "refused while waiting");
        write_register(6'h05, 32'h0000_1000);
        main_pulse(meas_begin);
        expect_register(6'h05, 32'h0000_000a, "STATUS phase measuring");
        write_register(6'h01, 32'h0000_0001);
        expect_register(6'h05, 32'h0000_100a, "refused while measuring");
        write_register(6'h05, 32'h0000_1000);
        main_pulse(meas_done);
        repeat (2) @(posedge clk_main);
        check(refresh_start_count == 1, "refresh_start after meas_done");
        expect_register(6'h05, 32'h0000_000b, "STATUS phase refresh");
        write_register(6'h01, 32'h0000_0001);
        expect_register(6'h05, 32'h0000_100b, "refused while refreshing");
        write_register(6'h05, 32'h0000_1000);
        check(meas_start_count == 1, "no second meas_start");

        // Refresh time from refresh_start to refresh_done
        cycles = 1000 + $urandom_range(0, 200);
        while (main_cycle < refresh_start_cycle + cycles) begin
            @(posedge clk_main);
        end
        @(negedge clk_main);
        refresh_done = 1'b1;
        @(negedge clk_main);
        refresh_done = 1'b0;
        expect_register(6'h06, 32'(refresh_done_cycle - refresh_start_cycle), "REFRESH_TIME");
        expect_register(6'h05, 32'h0000_0008, "STATUS back to idle");
        check(cal_lambda === 16'h2345, "working copy kept after the calibration");

        // Next start takes the later writes
        write_register(6'h01, 32'h0000_0003);
        repeat (3) @(posedge clk_main);
        check(meas_start_count == 2 && swap_request_count == 2, "start and swap request in one write");
        check(cal_lambda === 16'h0111 && cal_log2n === 3'd2 && cal_shift === 4'd1, "working copies of the second start");

        // Main reset alone returns everything to defaults
        rst_main_n = 1'b0;
        #(reset_min);
        rst_main_n = 1'b1;
        #(30000);
        expect_register(6'h05, 32'h0000_0008, "STATUS after main reset");
        expect_register(6'h03, {16'd0, LAMBDA_RESET}, "LAMBDA after main reset");
        expect_register(6'h02, 32'd1, "SWAP_MODE after main reset");
        check(cal_lambda === LAMBDA_RESET && cal_log2n === 3'd0, "working copies after main reset");

        // Register reset alone keeps the contents
        write_register(6'h03, 32'h0000_5555);
        main_pulse(coef_sat);
        rst_reg_n = 1'b0;
        #(reset_min);
        rst_reg_n = 1'b1;
        #(30000);
        expect_register(6'h03, 32'h0000_5555, "LAMBDA kept over register reset");
        expect_register(6'h05, 32'h0000_0808, "STATUS kept over register reset");
        write_register(6'h05, 32'hffff_ffff);

        // Accesses in the first clk_reg cycle after each reset
        rst_main_n = 1'b0;
        #(reset_min);
        rst_main_n = 1'b1;
        expect_register(6'h03, {16'd0, LAMBDA_RESET}, "LAMBDA read right after a main reset");
        write_register(6'h03, 32'h0000_6666);
        rst_reg_n = 1'b0;
        #(reset_min);
        rst_reg_n = 1'b1;
        expect_register(6'h03, 32'h0000_6666, "LAMBDA read right after a register reset");
        rst_reg_n = 1'b0;
        #(reset_min);
        rst_reg_n = 1'b1;
        write_register(6'h03, 32'h0000_7777);
        expect_register(6'h03, 32'h0000_7777, "LAMBDA written right after a register reset");
        rst_main_n = 1'b0;
        rst_reg_n  = 1'b0;
        #(reset_min);
        rst_main_n = 1'b1;
        rst_reg_n  = 1'b1;
        expect_register(6'h00, ID_VALUE, "ID read right after both resets");
        expect_register(6'h03, {16'd0, LAMBDA_RESET}, "LAMBDA after both resets");
    endtask

    // ------------------------------------------------------------------
    // Random traffic with resets in flight
    // ------------------------------------------------------------------

    bit          traffic_done = 1'b0;
    int          resets_main = 0;
    int          resets_reg = 0;
    int          resets_both = 0;

    task automatic random_traffic(input int count);
        logic [5:0]  address;
        logic [31:0] data;
        logic [31:0] rdata;
        bit          write;
        bit          old_window;
        for (int i = 0; i < count; i++) begin
            write   = $urandom_range(0, 1);
            address = 6'($urandom_range(0, 7));
            if (write && (address == 6'h01 || address == 6'h05)) begin
                address = 6'h03;
            end
            data = $urandom();
            access(write, address, data, rdata, old_window);
            if (!write) begin
                check(rdata === expected_read,
                      $sformatf("read %0d gave %h, expected %h (old window %0b)", address, rdata, expected_read,
                                old_window));
            end
        end
    endtask

    task automatic reset_injector();
        int kind;
        int length;
        int offset;
        while (!traffic_done) begin
            #($urandom_range(20000, 400000));
            if (traffic_done) begin
                break;
            end
            kind   = $urandom_range(0, 2);
            length = ($urandom_range(0, 3) == 0) ? reset_min + $urandom_range(0, 60000) : reset_min;
            case (kind)
                0: begin
                    resets_main++;
                    rst_main_n = 1'b0;
                    #(length);
                    rst_main_n = 1'b1;
                end
                1: begin
                    resets_reg++;
                    rst_reg_n = 1'b0;
                    #(length);
                    rst_reg_n = 1'b1;
                end
                default: begin
                    resets_both++;
                    offset = $urandom_range(0, 20000);
                    fork
                        begin
                            rst_main_n = 1'b0;
                            #(length);
                            rst_main_n = 1'b1;
                        end
                        begin
                            #(offset);
                            rst_reg_n = 1'b0;
                            #(length);
                            rst_reg_n = 1'b1;
                        end
                    join
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        #1;
        bank_valid = 2'b01;
        model_defaults();
        reset_both();
        directed();
        $display("directed checks done, %0d errors", errors);

        model_defaults();
        bank_valid = 2'b01;
        active_bank = 1'b0;
        slow_master = 1'b1;
        modelled    = 1'b1;
        fork
            begin
                random_traffic(600);
                traffic_done = 1'b1;
            end
            reset_injector();
        join
        $display("random traffic: resets main %0d, register %0d, both %0d", resets_main, resets_reg, resets_both);
        $display("acknowledges from before a main reset %0d, requests pending across a reset %0d", old_window_acks,
                 crossed_requests);

        $display("regs_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #(2000000000);
        $display("FAIL time-out");
        $finish;
    end

endmodule
