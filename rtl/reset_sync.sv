// Reset synchronizer: asserts and releases on the domain's own clock
module reset_sync (
    input  logic clock,
    input  logic reset_pin_n,
    output logic reset_n
);

    logic stage_first;
    logic stage_second;

    // The pin is sampled as data, so every register behind this sees a synchronous reset
    always_ff @(posedge clock) begin
        stage_first <= reset_pin_n;
        stage_second <= stage_first;
    end

    assign reset_n = stage_second;

endmodule
