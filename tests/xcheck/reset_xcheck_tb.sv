// Four-state reset check: no control output is unknown once the resets have acted
module reset_xcheck_tb;

    localparam real CORE_PERIOD = 7.142;
    localparam real ADC_PERIOD = 8.0;
    localparam real CFG_PERIOD = 40.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam real RESET_LENGTH = 640.0;
    localparam int CYCLES_AFTER = 400;

    logic        adc_clk = 1'b0;
    logic        adc_rst_n;
    logic [63:0] adc_data;
    logic        core_clk = 1'b0;
    logic        core_rst_n;
    logic [7:0]  dec_data;
    logic        dec_valid;
    logic [3:0]  dec_lock;
    logic        cfg_clk = 1'b0;
    logic        cfg_rst_n;
    logic        cfg_req;
    logic        cfg_write;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic        cfg_err;
    logic [31:0] cfg_rdata;
    logic        scan_clk = 1'b0;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    kenora_rx dut (.*);

    // Clocks at random phases
    real core_phase;
    real adc_phase;
    real cfg_phase;
    real reset_start;

    initial begin
        core_phase = ($urandom % 7142) / 1000.0;
        adc_phase = ($urandom % 8000) / 1000.0;
        cfg_phase = ($urandom % 40000) / 1000.0;
        reset_start = 100.0 + ($urandom % 100000) / 1000.0;
    end

    initial begin
        #(core_phase);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #(adc_phase);
        forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
    end

    initial begin
        #(cfg_phase);
        forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    initial begin
        forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end

    // Idle ports
    // The ADC sends no words, so its data pins stay unknown throughout.
    initial begin
        adc_data = 'x;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
    end

    // Checking windows
    // A reset pin is sampled by a two-flop synchronizer, so the registers behind it reset on the third edge
    // of their own clock after the pin falls.
    logic core_armed = 1'b0;
    logic cfg_armed = 1'b0;
    int   core_checks = 0;
    int   cfg_checks = 0;
    int   failures = 0;

    task automatic check_core(input string when);
        core_checks++;
        if ($isunknown({dec_valid, dec_lock})) begin
            failures++;
            $error("XCHECK %s at %0t: dec_valid=%b dec_lock=%b", when, $time, dec_valid, dec_lock);
        end
    endtask

    task automatic check_cfg(input string when);
        cfg_checks++;
        if ($isunknown({cfg_ack, cfg_err})) begin
            failures++;
            $error("XCHECK %s at %0t: cfg_ack=%b cfg_err=%b", when, $time, cfg_ack, cfg_err);
        end
    endtask

    always @(posedge core_clk) if (core_armed) check_core("core_clk edge");
    always @(negedge core_clk) if (core_armed) check_core("core_clk edge");
    always @(dec_valid or dec_lock) if (core_armed) check_core("change");
    always @(posedge core_armed) check_core("arming");
    always @(posedge cfg_clk) if (cfg_armed) check_cfg("cfg_clk edge");
    always @(negedge cfg_clk) if (cfg_armed) check_cfg("cfg_clk edge");
    always @(cfg_ack or cfg_err) if (cfg_armed) check_cfg("change");
    always @(posedge cfg_armed) check_cfg("arming");

    // All three resets together at the minimum length
    // The design's own assertions are meaningless on the unknown state before the first reset, so they are
    // switched on once every domain has reset.
    initial begin
        $timeformat(-9, 3, " ns", 0);
        $assertoff(0, dut);
        adc_rst_n = 1'b1;
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        #(reset_start);
        adc_rst_n = 1'b0;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        fork
            begin
                #(3 * CORE_PERIOD + 0.5);
                core_armed = 1'b1;
            end
            begin
                #(3 * CFG_PERIOD + 0.5);
                cfg_armed = 1'b1;
                $asserton(0, dut);
                $display("XCHECK assertions on at %0t", $time);
            end
        join_none
        #(RESET_LENGTH);
        adc_rst_n = 1'b1;
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;

        repeat (CYCLES_AFTER) @(posedge cfg_clk);
        $display("XCHECK phases core %.3f adc %.3f cfg %.3f ns, reset from %.3f ns for %.1f ns",
                 core_phase, adc_phase, cfg_phase, reset_start, RESET_LENGTH);
        $display("XCHECK %0d core samples, %0d cfg samples, %0d unknown", core_checks, cfg_checks, failures);
        if (failures == 0 && core_checks > 0 && cfg_checks > 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL");
        end
        $finish;
    end

endmodule
