// 4x4 MIMO feed-forward equalizer. Each vector enters a delay line, the products of the direct
// taps and of the three cross taps of every output channel are registered in the next cycle, and
// their sum is shifted to quarter LSB and saturated to 12 bits in the cycle after. A lane without
// a symbol leaves its delay line as it is and counts as zero in that vector. The signs of the
// samples travel with each vector, because the LMS directions are formed from them. The delay line
// of each lane, the products and the outputs are clocked through gates that open only for a vector.
module mimo_ffe #(
    parameter  int DIRECT_TAPS = 3,
    localparam int WORDS = DIRECT_TAPS + 10
) (
    input  logic                       clock,
    input  logic                       reset_n,
    input  logic                       scan_enable,
    input  logic                       vector_valid,
    input  logic [31:0]                vector_sample,
    input  logic [3:0]                 vector_lane_valid,
    // The DFE and level words of each channel are read by the slicer
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4*WORDS*10-1:0]      live_coefficient,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                       equalized_valid,
    output logic [47:0]                equalized,
    output logic [3:0]                 equalized_lane_valid,
    output logic [4*DIRECT_TAPS-1:0]   regressor_negative
);

    localparam int TERMS = DIRECT_TAPS + 3;

    // Each lane has a clock of its own, which the simulator's lint reports as several drivers
    /* verilator lint_off MULTIDRIVEN */
    logic [3:0][DIRECT_TAPS-1:0][7:0] sample;
    /* verilator lint_on MULTIDRIVEN */
    logic                             line_valid;
    logic [3:0]                       line_lane_valid;
    logic [3:0][DIRECT_TAPS-1:0][7:0] regressor;
    logic [4*DIRECT_TAPS-1:0]         line_negative;

    logic [3:0][TERMS-1:0][17:0]      product_next;
    logic [3:0][TERMS-1:0][17:0]      product;
    logic                             product_valid;
    logic [3:0]                       product_lane_valid;
    logic [4*DIRECT_TAPS-1:0]         product_negative;

    logic signed [20:0]               total [4];
    logic signed [14:0]               scaled [4];
    logic [47:0]                      equalized_next;

    // Delay line
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            line_valid <= 1'b0;
        end else begin
            line_valid <= vector_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            line_lane_valid <= '0;
        end else if (vector_valid) begin
            line_lane_valid <= vector_lane_valid;
        end
    end

    // Each lane's delay line shifts through a gate of its own
    logic [3:0] sample_load;
    logic [3:0] sample_clock;

    for (genvar c = 0; c < 4; c++) begin : g_lane
        assign sample_load[c] = vector_valid & vector_lane_valid[c];

        clock_gate u_sample_gate (
            .clock       (clock),
            .enable      (sample_load[c]),
            .reset_active(~reset_n),
            .test_enable (scan_enable),
            .gated_clock (sample_clock[c])
        );

        always_ff @(posedge sample_clock[c]) begin
            if (!reset_n) begin
                sample[c] <= '0;
            end else begin
                sample[c][0] <= vector_sample[8*c +: 8];
                for (int t = 1; t < DIRECT_TAPS; t++) begin
                    sample[c][t] <= sample[c][t-1];
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int t = 0; t < DIRECT_TAPS; t++) begin
                regressor[c][t] = line_lane_valid[c] ? sample[c][t] : 8'd0;
                line_negative[c*DIRECT_TAPS + t] = regressor[c][t][7];
            end
        end
    end

    // Products
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int t = 0; t < DIRECT_TAPS; t++) begin
                product_next[i][t] = 18'($signed(regressor[i][t]) * $signed(live_coefficient[(i*WORDS + t)*10 +: 10]));
            end
            for (int n = 0; n < 3; n++) begin
                product_next[i][DIRECT_TAPS + n] = 18'($signed(regressor[(n < i) ? n : n + 1][0])
                    * $signed(live_coefficient[(i*WORDS + DIRECT_TAPS + n)*10 +: 10]));
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= line_valid;
        end
    end

    logic product_clock;

    // The products and the outputs have no reset, because every reader takes them only with their
    // valid, so their gates stay shut in reset.
    clock_gate u_product_gate (
        .clock       (clock),
        .enable      (line_valid),
        .reset_active(1'b0),
        .test_enable (scan_enable),
        .gated_clock (product_clock)
    );

    always_ff @(posedge product_clock) begin
        product <= product_next;
        product_lane_valid <= line_lane_valid;
        product_negative <= line_negative;
    end

    // Sum, scale and saturate
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            total[i] = '0;
            for (int t = 0; t < TERMS; t++) begin
                total[i] = total[i] + 21'($signed(product[i][t]));
            end
            scaled[i] = 15'(total[i] >>> 6);
            if (scaled[i] > 15'sd2047) begin
                equalized_next[12*i +: 12] = 12'h7FF;
            end else if (scaled[i] < -15'sd2048) begin
                equalized_next[12*i +: 12] = 12'h800;
            end else begin
                equalized_next[12*i +: 12] = scaled[i][11:0];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            equalized_valid <= 1'b0;
        end else begin
            equalized_valid <= product_valid;
        end
    end

    logic equalized_clock;

    clock_gate u_equalized_gate (
        .clock       (clock),
        .enable      (product_valid),
        .reset_active(1'b0),
        .test_enable (scan_enable),
        .gated_clock (equalized_clock)
    );

    always_ff @(posedge equalized_clock) begin
        equalized <= equalized_next;
        equalized_lane_valid <= product_lane_valid;
        regressor_negative <= product_negative;
    end

endmodule
