// ============================================================================
// dmem_bank.v                           Bank channel: queue, arbiter, SRAM
// ============================================================================
`default_nettype none

module dmem_bank #(
    parameter BANK_INDEX       = 0,
    parameter BANK_QUEUE_DEPTH = 4
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire [7:0]  lane0_row,
    input  wire [3:0]  lane0_rob,
    input  wire [7:0]  lane1_row,
    input  wire [3:0]  lane1_rob,
    input  wire [7:0]  lane2_row,
    input  wire [63:0] lane2_data,
    input  wire [7:0]  lane2_be,
    input  wire [7:0]  lane3_row,
    input  wire [63:0] lane3_data,
    input  wire [7:0]  lane3_be,
    input  wire        grant_valid,
    input  wire [1:0]  grant_lane,

    output wire        credit_return,
    output wire        result_valid,
    output wire        result_more,
    output wire        result_incoming,
    output wire [3:0]  result_rob,
    output wire [63:0] result_data,
    input  wire        result_release,

    input  wire        dma_valid,
    input  wire [3:0]  dma_bank,
    input  wire        dma_write,
    input  wire [7:0]  dma_row,
    input  wire [63:0] dma_wdata,
    input  wire [7:0]  dma_be,
    output wire        dma_taken,
    output wire        dma_read_valid,
    output wire [63:0] dma_read_data
);

    // ------------------------------------------------------------------------
    // Operation format
    // ------------------------------------------------------------------------
    // A load keeps its ROB index in the low bits of the data field.
    localparam OP_WIDTH   = 82;
    localparam OP_WRITE   = 81;
    localparam OP_PARTIAL = 80;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    wire        lane_is_drain = grant_lane[1];
    wire [7:0]  load_row      = grant_lane[0] ? lane1_row : lane0_row;
    wire [3:0]  load_rob      = grant_lane[0] ? lane1_rob : lane0_rob;
    wire [7:0]  drain_row     = grant_lane[0] ? lane3_row : lane2_row;
    wire [63:0] drain_data    = grant_lane[0] ? lane3_data : lane2_data;
    wire [7:0]  drain_be      = grant_lane[0] ? lane3_be : lane2_be;

    reg         input_valid;
    reg         input_write;
    reg         input_partial;
    reg  [7:0]  input_row;
    reg  [7:0]  input_be;
    reg  [63:0] input_data;

    wire        queue_full;
    wire        pop;

    // Credits leave room for the held operation, so no grant arrives then
    wire input_held = input_valid & queue_full & !pop;

    always @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= grant_valid | input_held;
        end
    end

    always @(posedge clk) begin
        if (grant_valid) begin
            input_write   <= lane_is_drain;
            input_partial <= lane_is_drain & (drain_be != 8'hFF);
            input_row     <= lane_is_drain ? drain_row : load_row;
            input_be      <= drain_be;
            input_data    <= lane_is_drain ? drain_data : {60'd0, load_rob};
        end
    end

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------
    wire                head_valid;
    wire [OP_WIDTH-1:0] head_op;

    dmem_bank_queue #(
        .DEPTH (BANK_QUEUE_DEPTH),
        .WIDTH (OP_WIDTH)
    ) queue (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .push_valid (input_valid),
        .push_data  ({input_write, input_partial, input_row, input_be, input_data}),
        .pop        (pop),
        .head_valid (head_valid),
        .head_data  (head_op),
        .full       (queue_full)
    );

    wire        head_write   = head_op[OP_WRITE];
    wire        head_partial = head_op[OP_PARTIAL];
    wire [7:0]  head_row     = head_op[79:72];
    wire [7:0]  head_be      = head_op[71:64];
    wire [63:0] head_data    = head_op[63:0];

    // ------------------------------------------------------------------------
    // Result slot occupancy
    // ------------------------------------------------------------------------
    reg         slot0_valid;
    reg  [3:0]  slot0_rob;
    reg  [63:0] slot0_data;
    reg         slot1_valid;
    reg  [3:0]  slot1_rob;
    reg  [63:0] slot1_data;
    reg         slot2_valid;
    reg  [3:0]  slot2_rob;
    reg  [63:0] slot2_data;
    reg         read_in_flight;
    reg  [3:0]  read_rob;

    // The release comes straight from a centre flop and frees the head in
    // this cycle, so a read may be issued against it at once
    wire       release_head = result_release & slot0_valid;
    wire [2:0] slots_busy   = {2'd0, slot0_valid} + {2'd0, slot1_valid} + {2'd0, slot2_valid} + {2'd0, read_in_flight} - {2'd0, release_head};
    wire       slot_free    = (slots_busy <= 3'd2);

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------
    reg  rmw_active;
    reg  rmw_dma;
    reg  dma_taken_reg;
    reg  dma_read_reg;
    reg  credit_reg;

    wire core_issue  = !rmw_active & head_valid & (head_write | slot_free);
    wire dma_partial = dma_write & (dma_be != 8'hFF);
    wire dma_hit     = dma_valid & (dma_bank == BANK_INDEX) & !dma_taken_reg;
    wire dma_issue   = !rmw_active & !head_valid & dma_hit & !(dma_partial & grant_valid);

    assign pop = (core_issue & !head_partial) | (rmw_active & !rmw_dma);

    always @(posedge clk) begin
        if (!reset_n) begin
            rmw_active     <= 1'b0;
            rmw_dma        <= 1'b0;
            dma_taken_reg  <= 1'b0;
            dma_read_reg   <= 1'b0;
            read_in_flight <= 1'b0;
            credit_reg     <= 1'b0;
        end else begin
            rmw_active     <= (core_issue & head_partial) | (dma_issue & dma_partial);
            rmw_dma        <= dma_issue & dma_partial;
            dma_taken_reg  <= dma_issue;
            dma_read_reg   <= dma_issue & !dma_write;
            read_in_flight <= core_issue & !head_write;
            credit_reg     <= pop;
        end
    end

    always @(posedge clk) begin
        read_rob <= head_data[3:0];
    end

    // ------------------------------------------------------------------------
    // SRAM pins
    // ------------------------------------------------------------------------
    wire [63:0] read_data;

    wire        use_dma     = rmw_active ? rmw_dma : !head_valid;
    wire [7:0]  source_row  = use_dma ? dma_row : head_row;
    wire [7:0]  source_be   = use_dma ? dma_be : head_be;
    wire [63:0] source_data = use_dma ? dma_wdata : head_data;

    // Second cycle of a read-modify-write keeps the unwritten bytes
    wire [63:0] merge_mask;
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : lane
            assign merge_mask[8*b +: 8] = {8{rmw_active & !source_be[b]}};
        end
    endgenerate

    wire [63:0] write_data   = (merge_mask & read_data) | (~merge_mask & source_data);
    wire        chip_enable  = core_issue | dma_issue | rmw_active;
    wire        write_enable = rmw_active | (core_issue & head_write & !head_partial) | (dma_issue & dma_write & !dma_partial);

    dmem_sram sram (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (source_row),
        .write_data   (write_data),
        .read_data    (read_data)
    );

    // ------------------------------------------------------------------------
    // Result slots
    // ------------------------------------------------------------------------
    // slot0 is the head. A release moves the others up, and a read arriving
    // from the SRAM fills the first slot that is free after the move.
    wire kept0 = release_head ? slot1_valid : slot0_valid;
    wire kept1 = release_head ? slot2_valid : slot1_valid;
    wire kept2 = !release_head & slot2_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
            slot2_valid <= 1'b0;
        end else begin
            slot0_valid <= kept0 | read_in_flight;
            slot1_valid <= kept1 | (kept0 & read_in_flight);
            slot2_valid <= kept2 | (kept1 & read_in_flight);
        end
    end

    always @(posedge clk) begin
        if (release_head) begin
            slot0_rob  <= slot1_rob;
            slot0_data <= slot1_data;
            slot1_rob  <= slot2_rob;
            slot1_data <= slot2_data;
        end
        if (read_in_flight & !kept0) begin
            slot0_rob  <= read_rob;
            slot0_data <= read_data;
        end
        if (read_in_flight & kept0 & !kept1) begin
            slot1_rob  <= read_rob;
            slot1_data <= read_data;
        end
        if (read_in_flight & kept1 & !kept2) begin
            slot2_rob  <= read_rob;
            slot2_data <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign credit_return   = credit_reg;
    assign result_valid    = slot0_valid;
    assign result_more     = slot1_valid;
    assign result_incoming = read_in_flight;
    assign result_rob      = slot0_rob;
    assign result_data     = slot0_data;
    assign dma_taken       = dma_taken_reg;
    assign dma_read_valid  = dma_read_reg;
    assign dma_read_data   = read_data & {64{dma_read_reg}};

endmodule

`default_nettype wire
