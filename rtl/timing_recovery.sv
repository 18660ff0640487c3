// Timing recovery of one channel
//
// An NCO holds the position of the next symbol instant in a window of the last five samples and
// the FIFO word at hand, in samples with 26 fraction bits, and steps by two samples less the loop
// correction after each interpolant. A cubic Lagrange Farrow interpolator, evaluated by Horner's
// rule with one stage per multiply, turns the four samples around each instant into one
// interpolant, stamped with its instant in ADC sample time (FIFO word count and position). The
// Mueller-Muller error of the returned slicer input and decision drives a PI loop whose integrator
// is replaced by the peer channel's while this channel is not locked and some other channel is. An
// unlocked channel that the loop has not brought to lock for a set time moves its instant half a
// symbol later and, with no peer to follow, restarts its integrator from zero.
module timing_recovery (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        setting_enable,
    input  logic [3:0]  setting_proportional_shift,
    input  logic [3:0]  setting_integral_shift,
    input  logic [15:0] fifo_data,
    input  logic        fifo_empty,
    input  logic        fifo_clear,
    output logic        fifo_pop,
    output logic        symbol_valid,
    output logic [7:0]  symbol_sample,
    output logic [6:0]  symbol_instant,
    input  logic        feedback_valid,
    input  logic [11:0] feedback_slicer,
    input  logic [1:0]  feedback_level,
    input  logic        locked,
    input  logic [23:0] peer_frequency,
    input  logic        peer_valid,
    input  logic        lock_near,
    output logic [23:0] frequency
);

    localparam int FRACTION = 26;
    localparam logic [28:0] TWO_SAMPLES = 29'd2 << FRACTION;
    localparam int RETRY_BITS = 13;

    // Clock gate
    logic enable_delayed;
    logic gated_clock;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            enable_delayed <= 1'b0;
        end else begin
            enable_delayed <= setting_enable;
        end
    end

    // The extra cycle after the enable falls lets the bank take its cleared state
    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (setting_enable | enable_delayed),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (gated_clock)
    );

    logic clear;

    assign clear = ~reset_n | ~setting_enable;

    // NCO decision
    // The window holds one word more than an instant needs, so the loop jitter of an instant on a
    // word boundary neither holds a word nor passes one without an interpolant
    logic [28:0]        position;
    logic signed [27:0] correction;
    logic signed [29:0] difference;
    logic               emit;
    logic               hold;

    assign difference = $signed({1'b0, position}) - 30'(correction);
    assign emit = ~fifo_empty & setting_enable & ~position[28];
    assign hold = emit & difference[29];
    assign fifo_pop = ~fifo_empty & ~hold;

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            position <= TWO_SAMPLES;
        end else if (emit & hold) begin
            position <= difference[28:0] + TWO_SAMPLES;
        end else if (emit) begin
            position <= difference[28:0];
        end else if (!fifo_empty) begin
            position <= position - TWO_SAMPLES;
        end
    end

    // Word count
    // The count runs on the ungated clock and restarts only when the FIFOs are cleared, so all four
    // channels count the same ADC words whatever their enable did
    logic [3:0] word_count;
    logic [6:0] instant;

    always_ff @(posedge clock) begin
        if (!reset_n || fifo_clear) begin
            word_count <= '0;
        end else if (fifo_pop) begin
            word_count <= word_count + 4'd1;
        end
    end

    // Instant in quarter samples, modulo 16 words
    assign instant = {word_count, 3'd0} + 7'(position[FRACTION+1:FRACTION-2]);

    // Sample history
    logic signed [7:0] history [5];
    logic signed [7:0] sample_low;
    logic signed [7:0] sample_high;

    assign sample_low = fifo_data[7:0];
    assign sample_high = fifo_data[15:8];

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            history[0] <= '0;
            history[1] <= '0;
            history[2] <= '0;
            history[3] <= '0;
            history[4] <= '0;
        end else if (fifo_pop) begin
            history[0] <= history[2];
            history[1] <= history[3];
            history[2] <= history[4];
            history[3] <= sample_low;
            history[4] <= sample_high;
        end
    end

    // Window select
    logic signed [7:0] point_before;
    logic signed [7:0] point_at;
    logic signed [7:0] point_after;
    logic signed [7:0] point_after_next;

    always_comb begin
        case (position[FRACTION+1:FRACTION])
            2'd0: begin
                point_before = history[0];
                point_at = history[1];
                point_after = history[2];
                point_after_next = history[3];
            end
            2'd1: begin
                point_before = history[1];
                point_at = history[2];
                point_after = history[3];
                point_after_next = history[4];
            end
            2'd2: begin
                point_before = history[2];
                point_at = history[3];
                point_after = history[4];
                point_after_next = sample_low;
            end
            default: begin
                point_before = history[3];
                point_at = history[4];
                point_after = sample_low;
                point_after_next = sample_high;
            end
        endcase
    end

    // Farrow coefficients, scaled by six
    logic signed [11:0] wide_point_before;
    logic signed [11:0] wide_point_at;
    logic signed [11:0] wide_point_after;
    logic signed [11:0] wide_point_after_next;
    logic               stage1_valid;
    logic signed [11:0] stage1_cubic;
    logic signed [11:0] stage1_square;
    logic signed [11:0] stage1_linear;
    logic signed [10:0] stage1_constant;
    logic [7:0]         stage1_fraction;
    logic [6:0]         stage1_instant;

    assign wide_point_before = 12'(point_before);
    assign wide_point_at = 12'(point_at);
    assign wide_point_after = 12'(point_after);
    assign wide_point_after_next = 12'(point_after_next);

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            stage1_valid <= 1'b0;
            stage1_cubic <= '0;
            stage1_square <= '0;
            stage1_linear <= '0;
            stage1_constant <= '0;
            stage1_fraction <= '0;
            stage1_instant <= '0;
        end else begin
            stage1_valid <= emit;
            stage1_cubic <= 3 * (wide_point_at - wide_point_after) + wide_point_after_next - wide_point_before;
            stage1_square <= 3 * (wide_point_before + wide_point_after) - 6 * wide_point_at;
            stage1_linear <= 6 * wide_point_after - 2 * wide_point_before - 3 * wide_point_at - wide_point_after_next;
            stage1_constant <= 11'(6 * wide_point_at);
            stage1_fraction <= position[FRACTION-1 -: 8];
            stage1_instant <= instant;
        end
    end

    // Horner step one
    logic               stage2_valid;
    logic signed [12:0] stage2_square;
    logic signed [11:0] stage2_linear;
    logic signed [10:0] stage2_constant;
    logic [7:0]         stage2_fraction;
    logic [6:0]         stage2_instant;
    logic signed [20:0] product1;

    assign product1 = stage1_cubic * $signed({1'b0, stage1_fraction});

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            stage2_valid <= 1'b0;
            stage2_square <= '0;
            stage2_linear <= '0;
            stage2_constant <= '0;
            stage2_fraction <= '0;
            stage2_instant <= '0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_square <= 13'(stage1_square) + 13'(product1 >>> 8);
            stage2_linear <= stage1_linear;
            stage2_constant <= stage1_constant;
            stage2_fraction <= stage1_fraction;
            stage2_instant <= stage1_instant;
        end
    end

    // Horner step two
    logic               stage3_valid;
    logic signed [12:0] stage3_linear;
    logic signed [10:0] stage3_constant;
    logic [7:0]         stage3_fraction;
    logic [6:0]         stage3_instant;
    logic signed [21:0] product2;

    assign product2 = stage2_square * $signed({1'b0, stage2_fraction});

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            stage3_valid <= 1'b0;
            stage3_linear <= '0;
            stage3_constant <= '0;
            stage3_fraction <= '0;
            stage3_instant <= '0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_linear <= 13'(stage2_linear) + 13'(product2 >>> 8);
            stage3_constant <= stage2_constant;
            stage3_fraction <= stage2_fraction;
            stage3_instant <= stage2_instant;
        end
    end

    // Horner step three
    logic               stage4_valid;
    logic signed [13:0] stage4_value;
    logic [6:0]         stage4_instant;
    logic signed [21:0] product3;

    assign product3 = stage3_linear * $signed({1'b0, stage3_fraction});

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            stage4_valid <= 1'b0;
            stage4_value <= '0;
            stage4_instant <= '0;
        end else begin
            stage4_valid <= stage3_valid;
            stage4_value <= 14'(stage3_constant) + 14'(product3 >>> 8);
            stage4_instant <= stage3_instant;
        end
    end

    // Divide by six and saturate
    // 683 / 4096 is one sixth within 0.05%, which keeps every interpolant of a plain sample exact
    logic signed [24:0] scaled;
    logic signed [12:0] quotient;
    logic signed [7:0]  saturated;

    assign scaled = stage4_value * 25'sd683 + 25'sd2048;
    assign quotient = 13'(scaled >>> 12);

    always_comb begin
        if (quotient > 13'sd127) begin
            saturated = 8'sd127;
        end else if (quotient < -13'sd128) begin
            saturated = -8'sd128;
        end else begin
            saturated = quotient[7:0];
        end
    end

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            symbol_valid <= 1'b0;
            symbol_sample <= '0;
            symbol_instant <= '0;
        end else begin
            symbol_valid <= stage4_valid;
            symbol_sample <= saturated;
            symbol_instant <= stage4_instant;
        end
    end

    // Mueller-Muller detector
    logic signed [11:0] previous_slicer;
    logic [1:0]         previous_level;
    logic               phase_error_valid;
    logic signed [14:0] phase_error;
    logic signed [13:0] early_term;
    logic signed [13:0] late_term;

    function automatic logic signed [13:0] level_product(input logic signed [11:0] value,
                                                         input logic [1:0] level);
        logic signed [13:0] single;
        logic signed [13:0] triple;
        single = 14'(value);
        triple = single + (single <<< 1);
        case (level)
            2'd0: level_product = -triple;
            2'd1: level_product = -single;
            2'd2: level_product = single;
            default: level_product = triple;
        endcase
    endfunction

    assign early_term = level_product(previous_slicer, feedback_level);
    assign late_term = level_product($signed(feedback_slicer), previous_level);

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            previous_slicer <= '0;
            previous_level <= '0;
            phase_error_valid <= 1'b0;
            phase_error <= '0;
        end else begin
            phase_error_valid <= feedback_valid;
            if (feedback_valid) begin
                previous_slicer <= feedback_slicer;
                previous_level <= feedback_level;
                phase_error <= 15'(early_term) - 15'(late_term);
            end
        end
    end

    // Retry timer
    // Beside a locked peer only the frequency is known to be right, so a retry comes after 2^13 symbols
    // beside a peer and after 2^14 without one, and the timer restarts whenever the peer flag rises or falls.
    logic [RETRY_BITS:0] retry_count;
    logic                peer_before;
    logic                retry_due;
    logic                retry_waiting;
    logic                retry;

    // A retry that falls due while the lane's last lock window was good waits for a window that was not,
    // since the next window end could lock the lane on windows taken before the move
    assign retry_due = phase_error_valid & ~locked & (&retry_count[RETRY_BITS-1:0]) & (peer_valid | retry_count[RETRY_BITS]);
    assign retry = phase_error_valid & ~locked & ~lock_near & (retry_due | retry_waiting);

    always_ff @(posedge gated_clock) begin
        if (clear || locked || (peer_valid != peer_before)) begin
            retry_count <= '0;
        end else if (phase_error_valid) begin
            retry_count <= retry_count + 1'b1;
        end
    end

    always_ff @(posedge gated_clock) begin
        if (clear || locked || (peer_valid != peer_before) || retry) begin
            retry_waiting <= 1'b0;
        end else if (retry_due) begin
            retry_waiting <= 1'b1;
        end
    end

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            peer_before <= 1'b0;
        end else begin
            peer_before <= peer_valid;
        end
    end

    // Loop filter
    // The phase error enters at 2^-10 samples, so a shift of s scales it by 2^(16-s) in NCO units
    logic signed [30:0] integral_step;
    logic signed [30:0] proportional_step;
    logic               step_beyond;
    logic signed [20:0] integral_sum;
    logic signed [18:0] integral_next;
    logic signed [18:0] integrator;
    logic signed [24:0] proportional_next;
    logic               follow;

    assign integral_step = 31'(phase_error) <<< (5'd16 - {1'b0, setting_integral_shift});
    assign proportional_step = 31'(phase_error) <<< (5'd16 - {1'b0, setting_proportional_shift});
    assign follow = ~locked & peer_valid;

    // A step beyond 2^19 saturates the sum whatever the integrator holds, so the adder needs only 21 bits
    assign step_beyond = integral_step[30:19] != {12{integral_step[30]}};
    assign integral_sum = 21'(integrator) + 21'($signed(integral_step[19:0]));

    always_comb begin
        if (step_beyond) begin
            integral_next = integral_step[30] ? -19'sd262144 : 19'sd262143;
        end else if (integral_sum > 21'sd262143) begin
            integral_next = 19'sd262143;
        end else if (integral_sum < -21'sd262144) begin
            integral_next = -19'sd262144;
        end else begin
            integral_next = integral_sum[18:0];
        end

        if (proportional_step > 31'sd16777215) begin
            proportional_next = 25'sd16777215;
        end else if (proportional_step < -31'sd16777216) begin
            proportional_next = -25'sd16777216;
        end else begin
            proportional_next = proportional_step[24:0];
        end
    end

    // A peer's integrator never leaves the 19-bit range, so its upper bits carry only the sign
    always_ff @(posedge gated_clock) begin
        if (clear) begin
            integrator <= '0;
        end else if (follow) begin
            integrator <= peer_frequency[18:0];
        end else if (retry) begin
            integrator <= '0;
        end else if (phase_error_valid) begin
            integrator <= integral_next;
        end
    end

    // Each proportional term and each retry step is applied to exactly one NCO step
    logic signed [24:0] proportional;
    logic               pending;
    logic signed [24:0] proportional_update;
    logic               pending_update;
    logic               jump;
    logic               jump_update;

    always_comb begin
        if (phase_error_valid) begin
            proportional_update = proportional_next;
            pending_update = 1'b1;
        end else begin
            proportional_update = proportional;
            pending_update = pending & ~emit;
        end
    end

    assign jump_update = retry | (jump & ~emit);

    always_ff @(posedge gated_clock) begin
        if (clear) begin
            proportional <= '0;
            pending <= 1'b0;
            jump <= 1'b0;
        end else begin
            proportional <= proportional_update;
            pending <= pending_update;
            jump <= jump_update;
        end
    end

    // NCO correction
    // Registering the sum keeps the adder out of the fifo_pop path, so the integrator acts one cycle later
    logic signed [25:0] loop_sum;

    assign loop_sum = pending_update ? 26'(integrator) + 26'(proportional_update) : 26'(integrator);

    // A retry takes one sample (half a symbol) off the correction, which moves the instant later
    always_ff @(posedge gated_clock) begin
        if (clear) begin
            correction <= '0;
        end else if (jump_update) begin
            correction <= 28'(loop_sum) - (28'sd1 <<< FRACTION);
        end else begin
            correction <= 28'(loop_sum);
        end
    end

    assign frequency = 24'(integrator);

endmodule
