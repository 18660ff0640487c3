// Register port on cfg_clk: the access sequencer, the shadow registers and the status view.
// An access is taken in the cycle after cfg_req is seen and answered one cycle later for the
// cfg_clk registers, or passed to cfg_bridge for the core registers and the memory windows.
// The shadow registers sit behind a clock gate and are reset one cycle after the rest of the
// domain, so that the bridge withdraws a pending apply before the set changes.
module cfg_regs #(
    parameter int DIRECT_TAPS = 3
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic        cfg_err,
    output logic [31:0] cfg_rdata,
    output logic        bridge_start,
    output logic        bridge_write,
    output logic [11:0] bridge_address,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_done,
    input  logic        bridge_error,
    input  logic [31:0] bridge_rdata,
    output logic        apply_start,
    input  logic        apply_pending,
    input  logic        core_ready,
    input  logic        core_fresh,
    output logic        set_unapplied,
    input  logic [3:0]  status_locked,
    input  logic        status_frame_sync,
    input  logic [3:0]  status_fifo_overflow,
    input  logic [3:0]  status_queue_overflow,
    input  logic        status_deskew_error,
    input  logic [3:0]  status_copy_busy,
    output logic [4:0]  shadow_control,
    output logic [16:0] shadow_profile,
    output logic [15:0] shadow_frame_length,
    output logic [8:0]  shadow_preamble_length,
    output logic [7:0]  shadow_loop,
    output logic [11:0] shadow_lms,
    output logic [23:0] shadow_lock
);

    localparam logic [11:0] ADDRESS_ID      = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
    localparam logic [11:0] ADDRESS_PROFILE = 12'h002;
    localparam logic [11:0] ADDRESS_FRAME   = 12'h003;
    localparam logic [11:0] ADDRESS_LOOP    = 12'h004;
    localparam logic [11:0] ADDRESS_LMS     = 12'h005;
    localparam logic [11:0] ADDRESS_LOCK    = 12'h006;
    localparam logic [11:0] ADDRESS_APPLY   = 12'h010;
    localparam logic [11:0] ADDRESS_STATUS  = 12'h011;

    logic        busy;
    logic        stage_valid;
    logic        stage_write;
    logic [11:0] stage_address;
    logic [31:0] stage_wdata;
    logic        waiting;
    logic        accept;
    logic        is_local;
    logic        is_bridge;
    logic        is_shadow;
    logic        local_known;
    logic        local_error;
    logic [31:0] local_rdata;
    logic        shadow_write;
    logic        set_changed;
    logic        shadow_reset_n;
    logic        shadow_clock;
    logic [31:0] status_word;

    // Access sequencer
    assign accept = cfg_req & ~busy & ~cfg_ack;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            busy <= 1'b0;
            stage_valid <= 1'b0;
            waiting <= 1'b0;
        end else begin
            stage_valid <= accept;
            if (accept) begin
                busy <= 1'b1;
            end else if ((stage_valid && !is_bridge) || (waiting && bridge_done)) begin
                busy <= 1'b0;
            end
            if (stage_valid && is_bridge) begin
                waiting <= 1'b1;
            end else if (bridge_done) begin
                waiting <= 1'b0;
            end
        end
    end

    // The registers at the ports stay on the free clock, so no gate lies in the timing of the cfg
    // ports. Gates on them would save under 0.05 mW at cfg_clk.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage_write <= 1'b0;
            stage_address <= '0;
            stage_wdata <= '0;
        end else if (accept) begin
            stage_write <= cfg_write;
            stage_address <= cfg_addr;
            stage_wdata <= cfg_wdata;
        end
    end

    // Address decode
    assign is_local = (stage_address[11:8] == 4'h0);
    assign is_bridge = (stage_address[11:8] == 4'h1) | (stage_address[11:10] == 2'b01) | (stage_address[11:8] == 4'h8) | (stage_address[11:10] == 2'b11);
    assign is_shadow = (stage_address >= ADDRESS_CONTROL) & (stage_address <= ADDRESS_LOCK);

    assign bridge_start = stage_valid & is_bridge;
    assign bridge_write = stage_write;
    assign bridge_address = stage_address;
    assign bridge_wdata = stage_wdata;

    // Status view
    always_comb begin
        status_word = '0;
        status_word[3:0] = status_locked;
        status_word[4] = status_frame_sync;
        status_word[5] = core_ready;
        status_word[6] = apply_pending;
        status_word[11:8] = status_fifo_overflow;
        status_word[15:12] = status_queue_overflow;
        status_word[16] = status_deskew_error;
        status_word[20:17] = status_copy_busy;
        status_word[21] = core_fresh & set_changed;
    end

    // Local registers
    always_comb begin
        local_known = 1'b1;
        local_rdata = '0;
        case (stage_address)
            ADDRESS_ID: begin
                local_rdata = {16'h4B52, 8'h01, 8'(DIRECT_TAPS)};
            end
            ADDRESS_CONTROL: begin
                local_rdata[4:0] = shadow_control;
            end
            ADDRESS_PROFILE: begin
                local_rdata[16:0] = shadow_profile;
            end
            ADDRESS_FRAME: begin
                local_rdata[15:0] = shadow_frame_length;
                local_rdata[24:16] = shadow_preamble_length;
            end
            ADDRESS_LOOP: begin
                local_rdata[7:0] = shadow_loop;
            end
            ADDRESS_LMS: begin
                local_rdata[11:0] = shadow_lms;
            end
            ADDRESS_LOCK: begin
                local_rdata[23:0] = shadow_lock;
            end
            ADDRESS_APPLY: begin
                local_rdata[0] = apply_pending;
            end
            ADDRESS_STATUS: begin
                local_rdata = status_word;
            end
            default: begin
                local_known = 1'b0;
            end
        endcase
    end

    // Writes are refused to read-only registers and to the set while an apply is pending
    always_comb begin
        local_error = ~local_known;
        if (stage_write) begin
            if ((stage_address == ADDRESS_ID) || (stage_address == ADDRESS_STATUS)) begin
                local_error = 1'b1;
            end
            if ((is_shadow || (stage_address == ADDRESS_APPLY)) && apply_pending) begin
                local_error = 1'b1;
            end
        end
    end

    assign apply_start = stage_valid & stage_write & (stage_address == ADDRESS_APPLY) & stage_wdata[0] & ~apply_pending;
    assign shadow_write = stage_valid & stage_write & is_shadow & ~apply_pending;

    // Set written since the last apply request
    // The bridge repeats an apply after a core reset only for a set that the host has committed
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            set_changed <= 1'b0;
        end else if (apply_start) begin
            set_changed <= 1'b0;
        end else if (shadow_write) begin
            set_changed <= 1'b1;
        end
    end

    assign set_unapplied = set_changed | shadow_write;

    // Response
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            cfg_rdata <= '0;
        end else if (stage_valid && !is_bridge) begin
            cfg_ack <= 1'b1;
            cfg_err <= ~is_local | local_error;
            cfg_rdata <= (is_local && !local_error && !stage_write) ? local_rdata : '0;
        end else if (waiting && bridge_done) begin
            cfg_ack <= 1'b1;
            cfg_err <= bridge_error;
            cfg_rdata <= (bridge_error || stage_write) ? '0 : bridge_rdata;
        end else begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            cfg_rdata <= '0;
        end
    end

    // Shadow registers, reset one cycle late
    always_ff @(posedge clock) begin
        shadow_reset_n <= reset_n;
    end

    clock_gate u_shadow_gate (
        .clock       (clock),
        .enable      (shadow_write),
        .reset_active(~shadow_reset_n | ~reset_n),
        .test_enable (scan_enable),
        .gated_clock (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
        if (!shadow_reset_n) begin
            shadow_control <= '0;
            shadow_profile <= '0;
            shadow_frame_length <= 16'd4096;
            shadow_preamble_length <= 9'd64;
            shadow_loop <= {4'd12, 4'd4};
            shadow_lms <= {4'd12, 4'd12, 4'd12};
            shadow_lock <= {8'd64, 8'd16, 8'd56};
        end else if (shadow_write) begin
            case (stage_address)
                ADDRESS_CONTROL: begin
                    shadow_control <= stage_wdata[4:0];
                end
                ADDRESS_PROFILE: begin
                    shadow_profile <= stage_wdata[16:0];
                end
                ADDRESS_FRAME: begin
                    shadow_frame_length <= stage_wdata[15:0];
                    shadow_preamble_length <= stage_wdata[24:16];
                end
                ADDRESS_LOOP: begin
                    shadow_loop <= stage_wdata[7:0];
                end
                ADDRESS_LMS: begin
                    shadow_lms <= stage_wdata[11:0];
                end
                ADDRESS_LOCK: begin
                    shadow_lock <= stage_wdata[23:0];
                end
                default: begin
                end
            endcase
        end
    end

endmodule
