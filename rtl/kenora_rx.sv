// Kenora-RX four-channel PAM4 receiver.
// Each functional clock passes a test multiplexer at its root and has its own reset synchronizer.
// The ADC words cross into the core through four FIFOs, and the register port reaches the core
// through the bridge. Reset flags and status bits cross through two-flop synchronizers.
module kenora_rx #(
    parameter int FFE_DIRECT_TAPS = 3
) (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [63:0] adc_data,
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic [7:0]  dec_data,
    output logic        dec_valid,
    output logic [3:0]  dec_lock,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic        cfg_err,
    output logic [31:0] cfg_rdata,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    // The chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int WORDS = FFE_DIRECT_TAPS + 10;
    localparam int SLICER_WORDS = 7;

    logic core_clock;
    logic adc_clock;
    logic cfg_clock;
    logic core_reset_n;
    logic adc_reset_n;
    logic cfg_reset_n;
    logic adc_reset_seen;
    logic core_reset_seen;
    logic adc_ready_seen;
    logic core_ready_seen;

    // ADC side
    logic [3:0]  fifo_write;
    logic [63:0] fifo_write_data;
    logic [3:0]  fifo_overflow_event;
    logic [3:0]  fifo_empty;
    logic [63:0] fifo_data;
    logic [3:0]  fifo_pop;

    // Datapath
    logic [3:0]          symbol_valid;
    logic [31:0]         symbol_sample;
    logic [27:0]         symbol_instant;
    logic [95:0]         frequency;
    logic [23:0]         peer_frequency;
    logic                peer_valid;
    logic                vector_valid;
    logic [31:0]         vector_sample;
    logic [3:0]          vector_lane_valid;
    logic [3:0]          queue_overflow;
    logic                equalized_valid;
    logic [47:0]         equalized;
    logic [3:0]          equalized_lane_valid;
    logic [4*FFE_DIRECT_TAPS-1:0] regressor_negative;
    logic [4*WORDS*10-1:0] live_coefficient;
    logic [4*SLICER_WORDS*10-1:0] held_coefficient;
    logic [4*SLICER_WORDS-1:0] held_load;
    logic                decision_valid;
    logic [7:0]          decision_level;
    logic [3:0]          decision_lane_valid;
    logic [47:0]         slicer_input;
    logic [31:0]         slicer_input8;
    logic [15:0]         slicer_error4;
    logic                capture_valid;
    logic [3:0]          locked;
    logic [3:0]          window_good;
    logic [3:0]          update_valid;
    logic [4*WORDS-1:0]  update_enable;
    logic [4*WORDS-1:0]  update_direction;
    logic [3:0]          copy_busy;
    logic [3:0]          lock_clear;
    logic [3:0]          lane_placed;
    logic [3:0]          reference_use;
    logic [7:0]          reference_level;
    logic                output_valid;
    logic [7:0]          output_data;
    logic                frame_boundary;
    logic                frame_sync;
    logic                stream_idle;
    logic [11:0]         deskew;
    logic                deskew_error;
    logic [8:0]          capture_next_entry;
    logic                capture_wrapped;
    logic                capture_done;

    // Applied settings
    logic        setting_enable;
    logic        setting_enable_next;
    logic        setting_adapt;
    logic        setting_train;
    logic        setting_capture;
    logic        setting_capture_once;
    logic [15:0] setting_profile;
    logic [15:0] setting_frame_length;
    logic [8:0]  setting_preamble_length;
    logic [3:0]  setting_proportional_shift;
    logic [3:0]  setting_integral_shift;
    logic [3:0]  setting_ffe_step;
    logic [3:0]  setting_dfe_step;
    logic [3:0]  setting_level_step;
    logic [7:0]  setting_lock_limit;
    logic [7:0]  setting_lock_count;
    logic [7:0]  setting_lock_floor;
    logic        apply_strobe;
    logic [3:0]  profile_load;

    // Host bus
    logic         host_write;
    logic [9:0]   host_address;
    logic [31:0]  host_wdata;
    logic [3:0]   coefficient_request;
    logic [3:0]   coefficient_ack;
    logic [127:0] coefficient_rdata;
    logic [3:0]   coefficient_error;
    logic         preamble_request;
    logic         preamble_ack;
    logic [31:0]  preamble_rdata;
    logic         preamble_error;
    logic         capture_request;
    logic         capture_ack;
    logic [31:0]  capture_rdata;
    logic         capture_error;

    // Register port
    logic        bridge_start;
    logic        bridge_write;
    logic [11:0] bridge_address;
    logic [31:0] bridge_wdata;
    logic        bridge_done;
    logic        bridge_error;
    logic [31:0] bridge_rdata;
    logic        apply_start;
    logic        apply_pending;
    logic        core_ready;
    logic        core_fresh;
    logic        set_unapplied;
    logic [3:0]  status_locked;
    logic        status_frame_sync;
    logic [3:0]  status_fifo_overflow;
    logic [3:0]  status_queue_overflow;
    logic        status_deskew_error;
    logic [3:0]  status_copy_busy;
    logic [4:0]  shadow_control;
    logic [16:0] shadow_profile;
    logic [15:0] shadow_frame_length;
    logic [8:0]  shadow_preamble_length;
    logic [7:0]  shadow_loop;
    logic [11:0] shadow_lms;
    logic [23:0] shadow_lock;

    // Clock roots
    clock_mux u_core_clock_mux (
        .functional_clock(core_clk),
        .scan_clock      (scan_clk),
        .test_mode       (test_mode),
        .clock           (core_clock)
    );

    clock_mux u_adc_clock_mux (
        .functional_clock(adc_clk),
        .scan_clock      (scan_clk),
        .test_mode       (test_mode),
        .clock           (adc_clock)
    );

    clock_mux u_cfg_clock_mux (
        .functional_clock(cfg_clk),
        .scan_clock      (scan_clk),
        .test_mode       (test_mode),
        .clock           (cfg_clock)
    );

    // Reset synchronizers
    reset_sync u_core_reset (
        .clock      (core_clock),
        .reset_pin_n(core_rst_n),
        .reset_n    (core_reset_n)
    );

    reset_sync u_adc_reset (
        .clock      (adc_clock),
        .reset_pin_n(adc_rst_n),
        .reset_n    (adc_reset_n)
    );

    reset_sync u_cfg_reset (
        .clock      (cfg_clock),
        .reset_pin_n(cfg_rst_n),
        .reset_n    (cfg_reset_n)
    );

    // Reset flags between the ADC and core domains
    // Each side synchronizes the other's out-of-reset level, so that its own reset leaves the flag at
    // "other side in reset" until the real level has been sampled. With the flag the other way round,
    // a side released first wrote into a FIFO whose other side was still in reset.
    sync_bits #(.WIDTH(1)) u_adc_flag_sync (
        .clock   (core_clock),
        .reset_n (core_reset_n),
        .async_in(adc_reset_n),
        .sync_out(adc_ready_seen)
    );

    sync_bits #(.WIDTH(1)) u_core_flag_sync (
        .clock   (adc_clock),
        .reset_n (adc_reset_n),
        .async_in(core_reset_n),
        .sync_out(core_ready_seen)
    );

    assign adc_reset_seen = ~adc_ready_seen;
    assign core_reset_seen = ~core_ready_seen;

    // ADC capture and FIFOs
    adc_capture u_adc_capture (
        .clock     (adc_clock),
        .reset_n   (adc_reset_n),
        .adc_data  (adc_data),
        .fifo_write(fifo_write),
        .fifo_data (fifo_write_data)
    );

    for (genvar channel = 0; channel < 4; channel++) begin : g_fifo
        cdc_fifo u_fifo (
            .write_clock   (adc_clock),
            .write_reset_n (adc_reset_n),
            .write_clear   (core_reset_seen),
            .write_valid   (fifo_write[channel]),
            .write_data    (fifo_write_data[16 * channel +: 16]),
            .read_clock    (core_clock),
            .read_reset_n  (core_reset_n),
            .read_clear    (adc_reset_seen),
            .read_pop      (fifo_pop[channel]),
            .read_empty    (fifo_empty[channel]),
            .read_data     (fifo_data[16 * channel +: 16]),
            .read_overflow (fifo_overflow_event[channel]),
            .scan_enable   (scan_en)
        );
    end

    // Frequency of the lowest-numbered locked channel
    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            peer_valid <= 1'b0;
            peer_frequency <= '0;
        end else begin
            peer_valid <= |locked;
            peer_frequency <= '0;
            for (int channel = 3; channel >= 0; channel--) begin
                if (locked[channel]) begin
                    peer_frequency <= frequency[24 * channel +: 24];
                end
            end
        end
    end

    // Timing recovery
    for (genvar channel = 0; channel < 4; channel++) begin : g_timing
        timing_recovery u_timing_recovery (
            .clock                     (core_clock),
            .reset_n                   (core_reset_n),
            .setting_enable            (setting_enable),
            .setting_proportional_shift(setting_proportional_shift),
            .setting_integral_shift    (setting_integral_shift),
            .scan_enable               (scan_en),
            .fifo_data                 (fifo_data[16 * channel +: 16]),
            .fifo_empty                (fifo_empty[channel]),
            .fifo_clear                (adc_reset_seen),
            .fifo_pop                  (fifo_pop[channel]),
            .symbol_valid              (symbol_valid[channel]),
            .symbol_sample             (symbol_sample[8 * channel +: 8]),
            .symbol_instant            (symbol_instant[7 * channel +: 7]),
            .feedback_valid            (decision_valid & decision_lane_valid[channel]),
            .feedback_slicer           (slicer_input[12 * channel +: 12]),
            .feedback_level            (decision_level[2 * channel +: 2]),
            .locked                    (locked[channel]),
            .peer_frequency            (peer_frequency),
            .peer_valid                (peer_valid),
            .lock_near                 (window_good[channel]),
            .frequency                 (frequency[24 * channel +: 24])
        );
    end

    // Symbol alignment and equalizers
    symbol_align u_symbol_align (
        .clock            (core_clock),
        .reset_n          (core_reset_n),
        .symbol_valid     (symbol_valid),
        .symbol_sample    (symbol_sample),
        .symbol_instant   (symbol_instant),
        .locked           (locked),
        .setting_enable   (setting_enable),
        .scan_enable      (scan_en),
        .vector_valid     (vector_valid),
        .vector_sample    (vector_sample),
        .vector_lane_valid(vector_lane_valid),
        .queue_overflow   (queue_overflow),
        .lane_placed      (lane_placed)
    );

    mimo_ffe #(.DIRECT_TAPS(FFE_DIRECT_TAPS)) u_mimo_ffe (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .scan_enable         (scan_en),
        .vector_valid        (vector_valid),
        .vector_sample       (vector_sample),
        .vector_lane_valid   (vector_lane_valid),
        .live_coefficient    (live_coefficient),
        .equalized_valid     (equalized_valid),
        .equalized           (equalized),
        .equalized_lane_valid(equalized_lane_valid),
        .regressor_negative  (regressor_negative)
    );

    // An ADC reset drops words on every lane, so every lane reacquires lock, grouping and frame sync.
    // A stopped ADC drops none, but the transmitter runs on, so the frame position and the sampling
    // phase are both lost by the time the words return.
    assign lock_clear = queue_overflow | copy_busy | {4{adc_reset_seen | stream_idle}};

    dfe_slicer #(.DIRECT_TAPS(FFE_DIRECT_TAPS)) u_dfe_slicer (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .setting_enable      (setting_enable),
        .setting_enable_next (setting_enable_next),
        .setting_lock_limit  (setting_lock_limit),
        .setting_lock_count  (setting_lock_count),
        .setting_lock_floor  (setting_lock_floor),
        .scan_enable         (scan_en),
        .equalized_valid     (equalized_valid),
        .equalized           (equalized),
        .equalized_lane_valid(equalized_lane_valid),
        .regressor_negative  (regressor_negative),
        .live_coefficient    (live_coefficient),
        .held_coefficient    (held_coefficient),
        .held_load           (held_load),
        .lock_clear          (lock_clear),
        .lane_placed         (lane_placed),
        .reference_use       (reference_use),
        .reference_level     (reference_level),
        .decision_valid      (decision_valid),
        .decision_level      (decision_level),
        .decision_lane_valid (decision_lane_valid),
        .slicer_input        (slicer_input),
        .slicer_input8       (slicer_input8),
        .slicer_error4       (slicer_error4),
        .capture_valid       (capture_valid),
        .locked              (locked),
        .window_good         (window_good),
        .update_valid        (update_valid),
        .update_enable       (update_enable),
        .update_direction    (update_direction)
    );

    // LMS engines
    for (genvar channel = 0; channel < 4; channel++) begin : g_lms
        lms_engine #(
            .DIRECT_TAPS(FFE_DIRECT_TAPS),
            .CHANNEL    (channel)
        ) u_lms_engine (
            .clock              (core_clock),
            .reset_n            (core_reset_n),
            .setting_enable     (setting_enable),
            .setting_adapt      (setting_adapt),
            .setting_ffe_step   (setting_ffe_step),
            .setting_dfe_step   (setting_dfe_step),
            .setting_level_step (setting_level_step),
            .scan_enable        (scan_en),
            .profile_select     (setting_profile[4 * channel +: 4]),
            .profile_load       (profile_load[channel]),
            .copy_busy          (copy_busy[channel]),
            .update_valid       (update_valid[channel]),
            .update_enable      (update_enable[WORDS * channel +: WORDS]),
            .update_direction   (update_direction[WORDS * channel +: WORDS]),
            .live_coefficient   (live_coefficient[WORDS * 10 * channel +: WORDS * 10]),
            .held_coefficient   (held_coefficient[SLICER_WORDS * 10 * channel +: SLICER_WORDS * 10]),
            .held_load          (held_load[SLICER_WORDS * channel +: SLICER_WORDS]),
            .coefficient_request(coefficient_request[channel]),
            .host_write         (host_write),
            .host_address       (host_address[7:0]),
            .host_wdata         (host_wdata),
            .coefficient_ack    (coefficient_ack[channel]),
            .coefficient_rdata  (coefficient_rdata[32 * channel +: 32]),
            .coefficient_error  (coefficient_error[channel])
        );
    end

    // Training and capture
    training u_training (
        .clock                  (core_clock),
        .reset_n                (core_reset_n),
        .scan_enable            (scan_en),
        .decision_valid         (decision_valid),
        .decision_level         (decision_level),
        .decision_lane_valid    (decision_lane_valid),
        .locked                 (locked),
        .setting_train          (setting_train),
        .setting_frame_length   (setting_frame_length),
        .setting_preamble_length(setting_preamble_length),
        .apply_strobe           (apply_strobe),
        .reference_use          (reference_use),
        .reference_level        (reference_level),
        .output_valid           (output_valid),
        .output_data            (output_data),
        .frame_boundary         (frame_boundary),
        .frame_sync             (frame_sync),
        .deskew                 (deskew),
        .deskew_error           (deskew_error),
        .preamble_request       (preamble_request),
        .host_write             (host_write),
        .host_address           (host_address[7:0]),
        .host_wdata             (host_wdata[15:0]),
        .preamble_ack           (preamble_ack),
        .preamble_rdata         (preamble_rdata),
        .preamble_error         (preamble_error)
    );

    capture_ring u_capture_ring (
        .clock               (core_clock),
        .reset_n             (core_reset_n),
        .scan_enable         (scan_en),
        .capture_valid       (capture_valid),
        .slicer_input8       (slicer_input8),
        .slicer_error4       (slicer_error4),
        .setting_capture     (setting_capture),
        .setting_capture_once(setting_capture_once),
        .apply_strobe        (apply_strobe),
        .next_entry          (capture_next_entry),
        .wrapped             (capture_wrapped),
        .done                (capture_done),
        .capture_request     (capture_request),
        .host_write          (host_write),
        .host_address        (host_address[9:0]),
        .capture_ack         (capture_ack),
        .capture_rdata       (capture_rdata),
        .capture_error       (capture_error)
    );

    // Decision output registers
    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            dec_valid <= 1'b0;
            dec_data <= '0;
            dec_lock <= '0;
        end else begin
            dec_valid <= output_valid;
            dec_data <= output_data;
            dec_lock <= locked;
        end
    end

    // Register port
    cfg_regs #(.DIRECT_TAPS(FFE_DIRECT_TAPS)) u_cfg_regs (
        .clock                 (cfg_clock),
        .reset_n               (cfg_reset_n),
        .scan_enable           (scan_en),
        .cfg_req               (cfg_req),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_ack               (cfg_ack),
        .cfg_err               (cfg_err),
        .cfg_rdata             (cfg_rdata),
        .bridge_start          (bridge_start),
        .bridge_write          (bridge_write),
        .bridge_address        (bridge_address),
        .bridge_wdata          (bridge_wdata),
        .bridge_done           (bridge_done),
        .bridge_error          (bridge_error),
        .bridge_rdata          (bridge_rdata),
        .apply_start           (apply_start),
        .apply_pending         (apply_pending),
        .core_ready            (core_ready),
        .core_fresh            (core_fresh),
        .set_unapplied         (set_unapplied),
        .status_locked         (status_locked),
        .status_frame_sync     (status_frame_sync),
        .status_fifo_overflow  (status_fifo_overflow),
        .status_queue_overflow (status_queue_overflow),
        .status_deskew_error   (status_deskew_error),
        .status_copy_busy      (status_copy_busy),
        .shadow_control        (shadow_control),
        .shadow_profile        (shadow_profile),
        .shadow_frame_length   (shadow_frame_length),
        .shadow_preamble_length(shadow_preamble_length),
        .shadow_loop           (shadow_loop),
        .shadow_lms            (shadow_lms),
        .shadow_lock           (shadow_lock)
    );

    cfg_bridge u_cfg_bridge (
        .cfg_clock                 (cfg_clock),
        .cfg_reset_n               (cfg_reset_n),
        .core_clock                (core_clock),
        .core_reset_n              (core_reset_n),
        .scan_enable               (scan_en),
        .bridge_start              (bridge_start),
        .bridge_write              (bridge_write),
        .bridge_address            (bridge_address),
        .bridge_wdata              (bridge_wdata),
        .bridge_done               (bridge_done),
        .bridge_error              (bridge_error),
        .bridge_rdata              (bridge_rdata),
        .apply_start               (apply_start),
        .apply_pending             (apply_pending),
        .core_ready                (core_ready),
        .set_unapplied             (set_unapplied),
        .status_fresh              (core_fresh),
        .status_locked             (status_locked),
        .status_frame_sync         (status_frame_sync),
        .status_fifo_overflow      (status_fifo_overflow),
        .status_queue_overflow     (status_queue_overflow),
        .status_deskew_error       (status_deskew_error),
        .status_copy_busy          (status_copy_busy),
        .shadow_control            (shadow_control),
        .shadow_profile            (shadow_profile),
        .shadow_frame_length       (shadow_frame_length),
        .shadow_preamble_length    (shadow_preamble_length),
        .shadow_loop               (shadow_loop),
        .shadow_lms                (shadow_lms),
        .shadow_lock               (shadow_lock),
        .frame_boundary            (frame_boundary),
        .decision_valid            (decision_valid),
        .setting_enable            (setting_enable),
        .setting_enable_next       (setting_enable_next),
        .setting_adapt             (setting_adapt),
        .setting_train             (setting_train),
        .setting_capture           (setting_capture),
        .setting_capture_once      (setting_capture_once),
        .setting_profile           (setting_profile),
        .setting_frame_length      (setting_frame_length),
        .setting_preamble_length   (setting_preamble_length),
        .setting_proportional_shift(setting_proportional_shift),
        .setting_integral_shift    (setting_integral_shift),
        .setting_ffe_step          (setting_ffe_step),
        .setting_dfe_step          (setting_dfe_step),
        .setting_level_step        (setting_level_step),
        .setting_lock_limit        (setting_lock_limit),
        .setting_lock_count        (setting_lock_count),
        .setting_lock_floor        (setting_lock_floor),
        .apply_strobe              (apply_strobe),
        .stream_idle               (stream_idle),
        .profile_load              (profile_load),
        .host_write                (host_write),
        .host_address              (host_address),
        .host_wdata                (host_wdata),
        .coefficient_request       (coefficient_request),
        .coefficient_ack           (coefficient_ack),
        .coefficient_rdata         (coefficient_rdata),
        .coefficient_error         (coefficient_error),
        .preamble_request          (preamble_request),
        .preamble_ack              (preamble_ack),
        .preamble_rdata            (preamble_rdata),
        .preamble_error            (preamble_error),
        .capture_request           (capture_request),
        .capture_ack               (capture_ack),
        .capture_rdata             (capture_rdata),
        .capture_error             (capture_error),
        .fifo_overflow_event       (fifo_overflow_event),
        .queue_overflow            (queue_overflow),
        .deskew_error              (deskew_error),
        .deskew                    (deskew),
        .frame_sync                (frame_sync),
        .capture_next_entry        (capture_next_entry),
        .capture_wrapped           (capture_wrapped),
        .capture_done              (capture_done),
        .frequency                 (frequency),
        .locked                    (locked),
        .copy_busy                 (copy_busy)
    );

    assign scan_out = '0;

endmodule
