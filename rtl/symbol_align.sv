// Symbol alignment of the four channels
//
// Each channel writes its interpolants into a queue of eight, and a vector is released when every
// locked channel's queue holds one, or when any queue holds one while no channel is locked. A
// locked channel gives its oldest entry. A channel that is not locked does the same while it holds
// at most two, and otherwise gives its newest and drops the rest, so that a channel that slipped
// while acquiring does not stay symbols behind.
module symbol_align (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        setting_enable,
    input  logic [3:0]  symbol_valid,
    input  logic [31:0] symbol_sample,
    input  logic [3:0]  locked,
    output logic        vector_valid,
    output logic [31:0] vector_sample,
    output logic [3:0]  vector_lane_valid,
    output logic [3:0]  queue_overflow
);

    logic       clear;
    logic [7:0] entry [4][8];
    logic [2:0] write_pointer [4];
    logic [2:0] read_pointer [4];
    logic [3:0] count [4];
    logic [3:0] nonempty;
    logic [3:0] full;
    logic [3:0] take;
    logic [3:0] behind;
    logic [3:0] take_newest;
    logic [3:0] overflow;
    logic       release_vector;
    logic [7:0] oldest [4];
    logic [7:0] newest [4];

    assign clear = ~reset_n | ~setting_enable;

    // Release decision
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            nonempty[c] = count[c] != 4'd0;
            full[c] = count[c][3];
            behind[c] = count[c] > 4'd2;
        end
    end

    assign release_vector = (|locked) ? &(nonempty | ~locked) : |nonempty;
    assign take = {4{release_vector}} & nonempty;
    // Two entries of slack let a channel whose instants sit on a word boundary move between words
    // without dropping a symbol.
    assign take_newest = take & ~locked & behind;
    assign overflow = symbol_valid & full & ~take;

    // Queues
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            oldest[c] = entry[c][read_pointer[c]];
            newest[c] = entry[c][write_pointer[c] - 3'd1];
        end
    end

    always_ff @(posedge clock) begin
        for (int c = 0; c < 4; c++) begin
            if (clear) begin
                write_pointer[c] <= '0;
                read_pointer[c] <= '0;
                count[c] <= '0;
            end else begin
                if (symbol_valid[c]) begin
                    write_pointer[c] <= write_pointer[c] + 3'd1;
                end

                if (take_newest[c]) begin
                    read_pointer[c] <= write_pointer[c];
                    count[c] <= {3'd0, symbol_valid[c]};
                end else if (take[c] | overflow[c]) begin
                    read_pointer[c] <= read_pointer[c] + 3'd1;
                    count[c] <= count[c] - {3'd0, take[c]} + {3'd0, symbol_valid[c] & take[c]};
                end else begin
                    count[c] <= count[c] + {3'd0, symbol_valid[c]};
                end
            end
        end
    end

    // Queue storage needs no reset, because count guards every read
    always_ff @(posedge clock) begin
        for (int c = 0; c < 4; c++) begin
            if (symbol_valid[c]) begin
                entry[c][write_pointer[c]] <= symbol_sample[8*c +: 8];
            end
        end
    end

    // Vector register
    always_ff @(posedge clock) begin
        if (clear) begin
            vector_valid <= 1'b0;
            vector_sample <= '0;
            vector_lane_valid <= '0;
            queue_overflow <= '0;
        end else begin
            vector_valid <= release_vector;
            vector_lane_valid <= take;
            queue_overflow <= overflow;
            for (int c = 0; c < 4; c++) begin
                if (take_newest[c]) begin
                    vector_sample[8*c +: 8] <= newest[c];
                end else if (take[c]) begin
                    vector_sample[8*c +: 8] <= oldest[c];
                end else if (release_vector) begin
                    vector_sample[8*c +: 8] <= '0;
                end
            end
        end
    end

endmodule
