// ============================================================================
// dmem_bank_queue.v                     Bank request queue
// ============================================================================
`default_nettype none

module dmem_bank_queue #(
    parameter DEPTH = 4,
    parameter WIDTH = 82
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire             push_valid,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire             full
);

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------
    localparam                   INDEX_WIDTH = (DEPTH > 4) ? 3 : 2;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX  = DEPTH[INDEX_WIDTH-1:0] - 1'b1;
    localparam [2:0]             FULL_COUNT  = DEPTH[2:0];

    reg  [INDEX_WIDTH-1:0] head_index;
    reg  [INDEX_WIDTH-1:0] tail_index;
    reg  [2:0]             count;

    wire empty = (count == 3'd0);

    assign full = (count == FULL_COUNT);

    // An operation arriving at an empty queue may leave in the same cycle
    wire bypass     = empty & push_valid & pop;
    wire push_taken = push_valid & (!full | pop);
    wire store      = push_taken & !bypass;
    wire remove     = pop & !empty;

    wire [INDEX_WIDTH-1:0] head_next = (head_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : head_index + 1'b1;
    wire [INDEX_WIDTH-1:0] tail_next = (tail_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : tail_index + 1'b1;

    always @(posedge clk) begin
        if (!reset_n) begin
            head_index <= {INDEX_WIDTH{1'b0}};
            tail_index <= {INDEX_WIDTH{1'b0}};
            count      <= 3'd0;
        end else begin
            if (remove) begin
                head_index <= head_next;
            end
            if (store) begin
                tail_index <= tail_next;
            end
            if (store & !remove) begin
                count <= count + 3'd1;
            end else if (remove & !store) begin
                count <= count - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries, one clock gate each
    // ------------------------------------------------------------------------
    wire [WIDTH*DEPTH-1:0] entries;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire             entry_clk;
            reg  [WIDTH-1:0] entry_data;

            dmem_clock_gate gate (
                .clk       (clk),
                .enable    (store & (tail_index == i)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= push_data;
            end

            assign entries[i*WIDTH +: WIDTH] = entry_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head with bypass
    // ------------------------------------------------------------------------
    wire [WIDTH-1:0] stored_head = entries[head_index*WIDTH +: WIDTH];

    assign head_valid = !empty | push_valid;
    assign head_data  = empty ? push_data : stored_head;

endmodule

`default_nettype wire
