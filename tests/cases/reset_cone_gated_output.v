// ============================================================================
// reset_cone_gated_output.v             Reset input gating an output port
// ============================================================================
// Fails: outputs
`default_nettype none

module reset_cone_gated_output (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    input  wire data_in,
    output wire data_out
);

    wire port_reset_n;

    dmem_reset_sync reset_sync (
        .clk            (clk),
        .async_reset_n  (rst_n),
        .scan_mode      (scan_mode),
        .port_reset_n   (port_reset_n),
        .reset_n        (),
        .domain_reset_n ()
    );

    reg data_reg;

    always @(posedge clk) begin
        if (!port_reset_n) begin
            data_reg <= 1'b0;
        end else begin
            data_reg <= data_in;
        end
    end

    // Port closed at once by the reset input
    assign data_out = data_reg & rst_n;

endmodule

`default_nettype wire
