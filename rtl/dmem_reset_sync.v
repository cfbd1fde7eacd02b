// ============================================================================
// dmem_reset_sync.v                     Reset synchronizer
// ============================================================================
`default_nettype none

module dmem_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    input  wire scan_mode,
    output wire port_reset_n,
    output wire reset_n,
    output wire domain_reset_n
);

    // Release stages, the only flops in the design with an asynchronous
    // reset. Both stay off the scan chains.
    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Assertion stages. The third stage is the only flop that samples the
    // asynchronous clear, so every other flop sees the reset assert and
    // release at clock edges. The port flops reset from the third stage and
    // close their ports one edge before the logic behind them enters reset.
    reg third_stage;
    reg fourth_stage;

    always @(posedge clk) begin
        third_stage  <= second_stage;
        fourth_stage <= third_stage;
    end

    // Scan test takes both resets straight from the port
    assign port_reset_n   = scan_mode ? async_reset_n : third_stage;
    assign reset_n        = scan_mode ? async_reset_n : fourth_stage;
    assign domain_reset_n = fourth_stage;

endmodule

`default_nettype wire
