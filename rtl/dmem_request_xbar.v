// ============================================================================
// dmem_request_xbar.v                   Bank credits, grants and broadcast
// ============================================================================
`default_nettype none

module dmem_request_xbar #(
    parameter BANK_QUEUE_DEPTH = 4
) (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [3:0]   lane_request,
    input  wire [15:0]  lane0_bank,
    input  wire [15:0]  lane1_bank,
    input  wire [15:0]  lane2_bank,
    input  wire [15:0]  lane3_bank,
    input  wire         lane1_after0,
    input  wire         lane2_after0,
    input  wire         drain_first,
    output wire [3:0]   lane_grant,
    input  wire [3:0]   lane_cancel,

    input  wire [7:0]   lane0_row,
    input  wire [3:0]   lane0_rob,
    input  wire [7:0]   lane1_row,
    input  wire [3:0]   lane1_rob,
    input  wire [7:0]   lane2_row,
    input  wire [63:0]  lane2_data,
    input  wire [7:0]   lane2_be,
    input  wire [7:0]   lane3_row,
    input  wire [63:0]  lane3_data,
    input  wire [7:0]   lane3_be,

    input  wire [15:0]  credit_return,

    output wire [7:0]   bank_lane0_row,
    output wire [3:0]   bank_lane0_rob,
    output wire [7:0]   bank_lane1_row,
    output wire [3:0]   bank_lane1_rob,
    output wire [7:0]   bank_lane2_row,
    output wire [63:0]  bank_lane2_data,
    output wire [7:0]   bank_lane2_be,
    output wire [7:0]   bank_lane3_row,
    output wire [63:0]  bank_lane3_data,
    output wire [7:0]   bank_lane3_be,
    output wire [15:0]  bank_grant_valid,
    output wire [31:0]  bank_grant_lane
);

    // Input register plus queue
    localparam CREDITS = BANK_QUEUE_DEPTH + 1;

    genvar b;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    // Each counter is a thermometer code, so the update after the grant is a
    // single select between two shifted copies.
    reg  [CREDITS-1:0] credit [0:15];
    reg  [15:0]        cancel_return;
    wire [15:0]        has_credit;
    wire [15:0]        bank_taken;

    generate
        for (b = 0; b < 16; b = b + 1) begin : counter
            wire [1:0]         returned  = {1'b0, credit_return[b]} + {1'b0, cancel_return[b]};
            wire [CREDITS-1:0] plus_one  = {credit[b][CREDITS-2:0], 1'b1};
            wire [CREDITS-1:0] plus_two  = {credit[b][CREDITS-3:0], 2'b11};
            wire [CREDITS-1:0] minus_one = {1'b0, credit[b][CREDITS-1:1]};

            wire [CREDITS-1:0] kept  = (returned == 2'd0) ? credit[b] :
                                       (returned == 2'd1) ? plus_one : plus_two;
            wire [CREDITS-1:0] spent = (returned == 2'd0) ? minus_one :
                                       (returned == 2'd1) ? credit[b] : plus_one;

            always @(posedge clk) begin
                if (!reset_n) begin
                    credit[b] <= {CREDITS{1'b1}};
                end else begin
                    credit[b] <= bank_taken[b] ? spent : kept;
                end
            end

            assign has_credit[b] = credit[b][0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane arbitration
    // ------------------------------------------------------------------------
    wire ok0 = lane_request[0] & |(lane0_bank & has_credit);
    wire ok1 = lane_request[1] & |(lane1_bank & has_credit);
    wire ok2 = lane_request[2] & |(lane2_bank & has_credit);
    wire ok3 = lane_request[3] & |(lane3_bank & has_credit);

    wire clash01 = |(lane0_bank & lane1_bank);
    wire clash02 = |(lane0_bank & lane2_bank);
    wire clash03 = |(lane0_bank & lane3_bank);
    wire clash12 = |(lane1_bank & lane2_bank);
    wire clash13 = |(lane1_bank & lane3_bank);
    wire clash23 = |(lane2_bank & lane3_bank);

    // Loads first: lane order 0, 1, 2, 3
    wire load_grant0 = ok0;
    wire load_grant1 = ok1 & (!lane1_after0 | ok0) & !(ok0 & clash01);
    wire load_grant2 = ok2 & (!lane2_after0 | ok0) & !(ok0 & clash02) & !(load_grant1 & clash12);
    wire load_grant3 = ok3 & load_grant2 & !clash23 & !(ok0 & clash03) & !(load_grant1 & clash13);

    // Drains first: lane order 2, 3, 0, 1 (only with a non-empty buffer,
    // where lane 2 never waits for lane 0)
    wire drain_grant2 = ok2;
    wire drain_grant3 = ok3 & ok2 & !clash23;
    wire drain_grant0 = ok0 & !(ok2 & clash02) & !(drain_grant3 & clash03);
    wire drain_grant1 = ok1 & (!lane1_after0 | drain_grant0) & !(drain_grant0 & clash01)
                      & !(ok2 & clash12) & !(drain_grant3 & clash13);

    assign lane_grant = drain_first ? {drain_grant3, drain_grant2, drain_grant1, drain_grant0}
                                    : {load_grant3, load_grant2, load_grant1, load_grant0};

    // ------------------------------------------------------------------------
    // Grants per bank
    // ------------------------------------------------------------------------
    wire [15:0] take0 = lane0_bank & {16{lane_grant[0]}};
    wire [15:0] take1 = lane1_bank & {16{lane_grant[1]}};
    wire [15:0] take2 = lane2_bank & {16{lane_grant[2]}};
    wire [15:0] take3 = lane3_bank & {16{lane_grant[3]}};

    assign bank_taken = take0 | take1 | take2 | take3;

    wire [15:0] keep = (take0 & {16{!lane_cancel[0]}}) | (take1 & {16{!lane_cancel[1]}})
                     | (take2 & {16{!lane_cancel[2]}}) | (take3 & {16{!lane_cancel[3]}});

    // A cancelled grant gives its credit back in the next cycle
    wire [15:0] cancelled = bank_taken & ~keep;

    // ------------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------------
    reg  [15:0] grant_valid;
    reg  [31:0] grant_lane;
    reg  [7:0]  row0;
    reg  [3:0]  rob0;
    reg  [7:0]  row1;
    reg  [3:0]  rob1;
    reg  [7:0]  row2;
    reg  [63:0] data2;
    reg  [7:0]  be2;
    reg  [7:0]  row3;
    reg  [63:0] data3;
    reg  [7:0]  be3;

    always @(posedge clk) begin
        if (!reset_n) begin
            grant_valid   <= 16'd0;
            cancel_return <= 16'd0;
        end else begin
            grant_valid   <= keep;
            cancel_return <= cancelled;
        end
    end

    generate
        for (b = 0; b < 16; b = b + 1) begin : lane_code
            always @(posedge clk) begin
                grant_lane[2*b]     <= take1[b] | take3[b];
                grant_lane[2*b + 1] <= take2[b] | take3[b];
            end
        end
    endgenerate

    // Lane fields are loaded only when their lane asks, to keep the long
    // broadcast wires quiet.
    always @(posedge clk) begin
        if (lane_request[0]) begin
            row0 <= lane0_row;
            rob0 <= lane0_rob;
        end
        if (lane_request[1]) begin
            row1 <= lane1_row;
            rob1 <= lane1_rob;
        end
        if (lane_request[2]) begin
            row2  <= lane2_row;
            data2 <= lane2_data;
            be2   <= lane2_be;
        end
        if (lane_request[3]) begin
            row3  <= lane3_row;
            data3 <= lane3_data;
            be3   <= lane3_be;
        end
    end

    assign bank_lane0_row   = row0;
    assign bank_lane0_rob   = rob0;
    assign bank_lane1_row   = row1;
    assign bank_lane1_rob   = rob1;
    assign bank_lane2_row   = row2;
    assign bank_lane2_data  = data2;
    assign bank_lane2_be    = be2;
    assign bank_lane3_row   = row3;
    assign bank_lane3_data  = data3;
    assign bank_lane3_be    = be3;
    assign bank_grant_valid = grant_valid;
    assign bank_grant_lane  = grant_lane;

endmodule

`default_nettype wire
