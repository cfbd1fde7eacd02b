// ============================================================================
// dmem_intake.v                         Request intake queue and stall
// ============================================================================
`default_nettype none

module dmem_intake (
    input  wire        clk,
    input  wire        port_reset_n,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        req0_valid,
    input  wire [31:0] req0_addr,
    input  wire [1:0]  req0_op,
    input  wire [63:0] req0_wdata,
    input  wire [7:0]  req0_be,
    input  wire [5:0]  req0_tag,
    input  wire        req1_valid,
    input  wire [31:0] req1_addr,
    input  wire [1:0]  req1_op,
    input  wire [63:0] req1_wdata,
    input  wire [7:0]  req1_be,
    input  wire [5:0]  req1_tag,
    output wire        issue_stall,

    output wire [1:0]  check_pending,
    output wire [1:0]  check_store,
    output wire [1:0]  check_sign,
    output wire [11:0] check_addr0,
    output wire [11:0] check_addr1,
    output wire [15:0] check_bank0,
    output wire [15:0] check_bank1,
    output wire [63:0] check_data0,
    output wire [63:0] check_data1,
    output wire [7:0]  check_be0,
    output wire [7:0]  check_be1,
    output wire [5:0]  check_tag0,
    output wire [5:0]  check_tag1,
    output wire        check_split,
    output wire        check_same,
    input  wire [1:0]  dispatch,

    output wire [1:0]  load_event,
    output wire [1:0]  store_event,
    output wire        stall_event
);

    // ------------------------------------------------------------------------
    // Packet format
    // ------------------------------------------------------------------------
    localparam SLOT_WIDTH   = 93;
    localparam PACKET_WIDTH = 2 * SLOT_WIDTH + 2;

    // Slot fields: valid, store, sign, addr[11:0], be, tag, data
    localparam VALID_BIT = 92;
    localparam STORE_BIT = 91;
    localparam SIGN_BIT  = 90;
    localparam ADDR_LSB  = 78;
    localparam BE_LSB    = 70;
    localparam TAG_LSB   = 64;
    localparam SPLIT_BIT = 2 * SLOT_WIDTH + 1;
    localparam SAME_BIT  = 2 * SLOT_WIDTH;

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------
    reg  stall_reg;

    wire accept      = !stall_reg;
    wire take0       = req0_valid & accept;
    wire take1       = req1_valid & accept;
    wire port_packet = take0 | take1;

    // Load and store of one doubleword must dispatch in separate cycles
    wire same_doubleword = take0 & take1 & (req0_addr[14:3] == req1_addr[14:3]);
    wire split           = same_doubleword & (req0_op[0] != req1_op[0]);

    wire [SLOT_WIDTH-1:0] port_slot0 = {take0, req0_op[0], req0_op[1], req0_addr[14:3], req0_be, req0_tag, req0_wdata};
    wire [SLOT_WIDTH-1:0] port_slot1 = {take1, req1_op[0], req1_op[1], req1_addr[14:3], req1_be, req1_tag, req1_wdata};

    wire [PACKET_WIDTH-1:0] port_value = {split, same_doubleword, port_slot1, port_slot0};

    // ------------------------------------------------------------------------
    // Queue behind the check register
    // ------------------------------------------------------------------------
    reg  [PACKET_WIDTH-1:0] queue0;
    reg  [PACKET_WIDTH-1:0] queue1;
    reg  [PACKET_WIDTH-1:0] queue2;
    reg  [1:0]              write_index;
    reg  [1:0]              read_index;
    reg  [1:0]              queue_count;

    wire queue_empty = (queue_count == 2'd0);

    always @(posedge clk) begin
        if (port_packet & (write_index == 2'd0)) begin
            queue0 <= port_value;
        end
        if (port_packet & (write_index == 2'd1)) begin
            queue1 <= port_value;
        end
        if (port_packet & (write_index == 2'd2)) begin
            queue2 <= port_value;
        end
    end

    wire [PACKET_WIDTH-1:0] queue_head = (read_index == 2'd0) ? queue0 :
                                         (read_index == 2'd1) ? queue1 : queue2;

    // ------------------------------------------------------------------------
    // Check register
    // ------------------------------------------------------------------------
    reg  [1:0] pending;

    wire [1:0] pending_after = pending & ~dispatch;
    wire       advance       = (pending_after == 2'b00);
    wire       next_present  = !queue_empty | port_packet;
    wire       load_check    = advance & next_present;
    wire       queue_pop     = advance & !queue_empty;
    wire       queue_push    = port_packet & !(advance & queue_empty);

    wire [PACKET_WIDTH-1:0] next_packet = queue_empty ? port_value : queue_head;

    // Dispatch decides advance late in the cycle, so the wide check register
    // is loaded through a clock gate instead of a select on every flop.
    wire check_clk;

    dmem_clock_gate check_gate (
        .clk       (clk),
        .enable    (load_check),
        .scan_en   (scan_en),
        .gated_clk (check_clk)
    );

    reg  [PACKET_WIDTH-1:0] check_packet;
    reg  [15:0]             bank0_onehot;
    reg  [15:0]             bank1_onehot;

    always @(posedge check_clk) begin
        check_packet <= next_packet;
        bank0_onehot <= 16'd1 << next_packet[ADDR_LSB +: 4];
        bank1_onehot <= 16'd1 << next_packet[SLOT_WIDTH + ADDR_LSB +: 4];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            pending <= 2'b00;
        end else if (advance) begin
            pending <= next_present ? {next_packet[SLOT_WIDTH + VALID_BIT], next_packet[VALID_BIT]} : 2'b00;
        end else begin
            pending <= pending_after;
        end
    end

    // ------------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------------
    wire [1:0] write_next = (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
    wire [1:0] read_next  = (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_index <= 2'd0;
            read_index  <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (queue_push) begin
                write_index <= write_next;
            end
            if (queue_pop) begin
                read_index <= read_next;
            end
            if (queue_push & !queue_pop) begin
                queue_count <= queue_count + 2'd1;
            end else if (queue_pop & !queue_push) begin
                queue_count <= queue_count - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stall
    // ------------------------------------------------------------------------
    // Occupancy counts the check register and the queue, before this cycle's
    // dispatch, plus the packet accepted now.
    wire       check_busy  = (pending != 2'b00);
    wire [2:0] occupancy   = {2'd0, check_busy} + {1'b0, queue_count} + {2'd0, port_packet};
    wire       intake_full = (occupancy >= 3'd4);

    // The port reset leads the logic reset by one edge at both ends, so no
    // packet is taken at an edge at which the queue is in reset.
    always @(posedge clk) begin
        if (!port_reset_n) begin
            stall_reg <= 1'b1;
        end else begin
            stall_reg <= intake_full;
        end
    end

    assign issue_stall = stall_reg;

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------
    reg  [1:0] load_count;
    reg  [1:0] store_count;
    reg        stall_count;

    wire load0  = take0 & !req0_op[0];
    wire load1  = take1 & !req1_op[0];
    wire store0 = take0 & req0_op[0];
    wire store1 = take1 & req1_op[0];

    always @(posedge clk) begin
        if (!reset_n) begin
            load_count  <= 2'd0;
            store_count <= 2'd0;
            stall_count <= 1'b0;
        end else begin
            load_count  <= {1'b0, load0} + {1'b0, load1};
            store_count <= {1'b0, store0} + {1'b0, store1};
            stall_count <= intake_full;
        end
    end

    assign load_event  = load_count;
    assign store_event = store_count;
    assign stall_event = stall_count;

    // ------------------------------------------------------------------------
    // Packet in check
    // ------------------------------------------------------------------------
    assign check_pending = pending;
    assign check_store   = {check_packet[SLOT_WIDTH + STORE_BIT], check_packet[STORE_BIT]};
    assign check_sign    = {check_packet[SLOT_WIDTH + SIGN_BIT], check_packet[SIGN_BIT]};
    assign check_addr0   = check_packet[ADDR_LSB +: 12];
    assign check_addr1   = check_packet[SLOT_WIDTH + ADDR_LSB +: 12];
    assign check_bank0   = bank0_onehot;
    assign check_bank1   = bank1_onehot;
    assign check_data0   = check_packet[0 +: 64];
    assign check_data1   = check_packet[SLOT_WIDTH +: 64];
    assign check_be0     = check_packet[BE_LSB +: 8];
    assign check_be1     = check_packet[SLOT_WIDTH + BE_LSB +: 8];
    assign check_tag0    = check_packet[TAG_LSB +: 6];
    assign check_tag1    = check_packet[SLOT_WIDTH + TAG_LSB +: 6];
    assign check_split   = check_packet[SPLIT_BIT];
    assign check_same    = check_packet[SAME_BIT];

endmodule

`default_nettype wire
