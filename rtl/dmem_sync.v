// ============================================================================
// dmem_sync.v                           Two-flop synchronizer
// ============================================================================
`default_nettype none

module dmem_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire reset_n,
    input  wire data_in,
    output wire data_out
);

    // The first stage has no reset, so the foreign signal is its only input.
    // The second stage holds RESET_VALUE during reset and afterwards shows
    // only values that were sampled through the first stage.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= data_in;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            second_stage <= RESET_VALUE;
        end else begin
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

endmodule

`default_nettype wire
