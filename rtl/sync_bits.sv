// Two-flop synchronizer, one per bit
module sync_bits #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage_first;
    logic [WIDTH-1:0] stage_second;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage_first <= '0;
            stage_second <= '0;
        end else begin
            stage_first <= async_in;
            stage_second <= stage_first;
        end
    end

    assign sync_out = stage_second;

endmodule
