// Scan shift through the eight chains of the gate-level netlist
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARKER_BITS = 16;
    localparam logic [MARKER_BITS-1:0] MARKER = 16'hB5C3;
    localparam real SCAN_PERIOD = 40.0;

    logic        scan_clk = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic [7:0]  dec_data;
    logic        dec_valid;
    logic [3:0]  dec_lock;
    logic        cfg_ack;
    logic        cfg_err;
    logic [31:0] cfg_rdata;

    // Functional clocks are held, since the test multiplexers pass scan_clk
    kenora_rx dut (
        .adc_clk   (1'b0),
        .adc_rst_n (1'b1),
        .adc_data  (64'd0),
        .core_clk  (1'b0),
        .core_rst_n(1'b1),
        .dec_data  (dec_data),
        .dec_valid (dec_valid),
        .dec_lock  (dec_lock),
        .cfg_clk   (1'b0),
        .cfg_rst_n (1'b1),
        .cfg_req   (1'b0),
        .cfg_write (1'b0),
        .cfg_addr  (12'd0),
        .cfg_wdata (32'd0),
        .cfg_ack   (cfg_ack),
        .cfg_err   (cfg_err),
        .cfg_rdata (cfg_rdata),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    int length [CHAINS];
    int inversion [CHAINS];
    bit stream [CHAINS][$];
    int longest = 0;
    int errors [CHAINS];
    int marker_seen [CHAINS];
    logic [MARKER_BITS-1:0] window [CHAINS];

    // Pattern of the chain's length, then the marker
    // The pattern is drawn again until the marker occurs only at its end, so the marker's arrival measures the length.
    function automatic bit marker_inside(int chain);
        logic [MARKER_BITS-1:0] recent = '0;
        for (int position = 0; position < stream[chain].size() - 1; position++) begin
            recent = {recent[MARKER_BITS-2:0], stream[chain][position]};
            if (position >= MARKER_BITS - 1 && recent == MARKER) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain_inversion%0d=%%d", chain), inversion[chain])) begin
                $fatal(1, "SCAN no expected length or inversion for chain %0d", chain);
            end
            do begin
                stream[chain].delete();
                for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
                    stream[chain].push_back(1'($urandom));
                end
                for (int bit_index = MARKER_BITS - 1; bit_index >= 0; bit_index--) begin
                    stream[chain].push_back(MARKER[bit_index]);
                end
            end while (marker_inside(chain));
            longest = (length[chain] > longest) ? length[chain] : longest;
            errors[chain] = 0;
            marker_seen[chain] = -1;
            window[chain] = '0;
        end
    end

    // Shift: drive on the falling edge, sample just after it
    int cycle = 0;
    int failed;
    initial begin
        #1;

        // Flush with zeros, so that no marker stands in the chains
        scan_in = '0;
        repeat (longest + MARKER_BITS) @(negedge scan_clk);

        while (cycle < 2 * longest + MARKER_BITS + 4) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = (cycle < stream[chain].size()) ? stream[chain][cycle] : 1'b0;
            end
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int sent;
                sent = cycle - length[chain];
                if (sent >= 0 && sent < stream[chain].size() && scan_out[chain] !== (stream[chain][sent] ^ inversion[chain][0])) begin
                    errors[chain]++;
                end
                window[chain] = {window[chain][MARKER_BITS-2:0], scan_out[chain] ^ inversion[chain][0]};
                if (window[chain] == MARKER && marker_seen[chain] < 0) begin
                    marker_seen[chain] = cycle;
                end
            end
            cycle++;
        end

        // Report
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured;
            measured = marker_seen[chain] < 0 ? -1 : marker_seen[chain] - (stream[chain].size() - 1);
            $display("SCAN chain %0d: length %0d measured, %0d in the netlist, %0d of %0d bits wrong",
                     chain, measured, length[chain], errors[chain], stream[chain].size());
            if (errors[chain] != 0 || measured != length[chain]) begin
                $display("SCAN chain %0d failed", chain);
                failed++;
            end
        end
        $display("SCAN done after %0d shift cycles", cycle);
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN %0d chains failed", failed);
        end
        $finish;
    end

endmodule
