// ============================================================================
// reset_cone_gated_d.v                  Reset input gating a flop input
// ============================================================================
// Fails: flops
`default_nettype none

module reset_cone_gated_d (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    input  wire data_in,
    output wire data_out
);

    wire reset_n;

    dmem_reset_sync reset_sync (
        .clk            (clk),
        .async_reset_n  (rst_n),
        .scan_mode      (scan_mode),
        .port_reset_n   (),
        .reset_n        (reset_n),
        .domain_reset_n ()
    );

    // Acceptance gated with the reset input
    reg data_reg;

    always @(posedge clk) begin
        if (!reset_n) begin
            data_reg <= 1'b0;
        end else begin
            data_reg <= data_in & rst_n;
        end
    end

    assign data_out = data_reg;

endmodule

`default_nettype wire
