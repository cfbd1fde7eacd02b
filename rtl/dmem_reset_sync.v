// ============================================================================
// dmem_reset_sync.v                     Reset synchronizer
// ============================================================================
`default_nettype none

module dmem_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    input  wire scan_mode,
    output wire reset_n
);

    // The only flops in the design with an asynchronous reset. Both stay off
    // the scan chains.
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

    // Scan test takes the reset straight from the port
    assign reset_n = scan_mode ? async_reset_n : second_stage;

endmodule

`default_nettype wire
