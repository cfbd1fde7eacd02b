// ============================================================================
// dmem_store_buffer.v                   Store buffer and check stage
// ============================================================================
`default_nettype none

module dmem_store_buffer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire [1:0]  check_pending,
    input  wire [1:0]  check_store,
    input  wire [11:0] check_addr0,
    input  wire [11:0] check_addr1,
    input  wire [15:0] check_bank0,
    input  wire [15:0] check_bank1,
    input  wire [63:0] check_data0,
    input  wire [63:0] check_data1,
    input  wire [7:0]  check_be0,
    input  wire [7:0]  check_be1,
    input  wire        check_split,
    input  wire        check_same,
    output wire [1:0]  dispatch,

    input  wire [4:0]  watermark,
    input  wire [3:0]  rob_tail,
    input  wire        rob_free1,
    input  wire        rob_free2,

    output wire [3:0]  lane_request,
    output wire [15:0] lane0_bank,
    output wire [15:0] lane1_bank,
    output wire [15:0] lane2_bank,
    output wire [15:0] lane3_bank,
    output wire        lane1_after0,
    output wire        lane2_after0,
    output wire        drain_first,
    input  wire [3:0]  lane_grant,
    output wire [3:0]  lane_cancel,

    output wire [7:0]  lane0_row,
    output wire [3:0]  lane0_rob,
    output wire [7:0]  lane1_row,
    output wire [3:0]  lane1_rob,
    output wire [7:0]  lane2_row,
    output wire [63:0] lane2_data,
    output wire [7:0]  lane2_be,
    output wire [7:0]  lane3_row,
    output wire [63:0] lane3_data,
    output wire [7:0]  lane3_be,

    output wire [1:0]  rob_write,
    output wire        rob_offset1,
    output wire [1:0]  rob_allocate,
    output wire [1:0]  rob_forward,
    output wire [63:0] forward_data0,
    output wire [63:0] forward_data1,

    output wire [1:0]  forward_event,
    output wire        hold_event
);

    // Cycles a store may stay at the head before the drains take priority
    localparam       AGE_LIMIT = 8;
    localparam [3:0] AGE_LAST  = AGE_LIMIT - 1;

    genvar e;
    integer i;

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------
    reg  [15:0]    valid;
    reg  [3:0]     head;
    reg  [3:0]     tail;
    reg  [4:0]     count;
    reg  [15:0]    drain_bank0;
    reg  [15:0]    drain_bank1;
    reg            drain_valid0;
    reg            drain_valid1;
    reg            hold_state;
    reg            hold_oldest;
    reg  [3:0]     head_wait;
    reg            head_old;

    wire [11:0]    entry_addr [0:15];
    wire [63:0]    entry_data [0:15];
    wire [7:0]     entry_be   [0:15];
    reg  [7:0]     shadow     [0:15];

    wire [15:0]    head_onehot  = 16'd1 << head;
    wire [15:0]    head1_onehot = {head_onehot[14:0], head_onehot[15]};
    wire [15:0]    tail_onehot  = 16'd1 << tail;
    wire [15:0]    tail1_onehot = {tail_onehot[14:0], tail_onehot[15]};

    wire           empty     = !drain_valid0;
    wire           buf_free1 = !count[4];
    wire           buf_free2 = !count[4] & (count[3:0] != 4'd15);

    // ------------------------------------------------------------------------
    // Eligibility from flops
    // ------------------------------------------------------------------------
    wire load0  = check_pending[0] & !check_store[0];
    wire load1  = check_pending[1] & !check_store[1];
    wire store0 = check_pending[0] & check_store[0];
    wire store1 = check_pending[1] & check_store[1];

    wire ready_load0  = load0 & rob_free1;
    wire ready_store0 = store0 & buf_free1;

    // Slot 1 goes after slot 0, never with it when they share a doubleword
    wire turn1 = !check_pending[0] | (!check_split & (!check_store[0] | ready_store0));

    wire ready_load1  = load1 & turn1 & (load0 ? rob_free2 : rob_free1);
    wire ready_store1 = store1 & turn1 & (store0 ? buf_free2 : buf_free1);

    // ------------------------------------------------------------------------
    // Lane requests
    // ------------------------------------------------------------------------
    // An empty buffer lets the packet's own stores drain in their check cycle
    assign lane_request[0] = ready_load0;
    assign lane_request[1] = ready_load1;
    assign lane_request[2] = empty ? (store0 ? ready_store0 : ready_store1) : drain_valid0;
    assign lane_request[3] = empty ? (store0 & ready_store1) : drain_valid1;

    assign lane0_bank = check_bank0;
    assign lane1_bank = check_bank1;
    assign lane2_bank = empty ? (store0 ? check_bank0 : check_bank1) : drain_bank0;
    assign lane3_bank = empty ? check_bank1 : drain_bank1;

    assign lane1_after0 = load0;
    assign lane2_after0 = empty & !store0 & load0;

    wire occupancy_high = (count >= watermark);

    assign drain_first = !empty & (hold_state | occupancy_high | head_old);

    // ------------------------------------------------------------------------
    // Compare against every entry
    // ------------------------------------------------------------------------
    wire [15:0] match0;
    wire [15:0] match1;
    wire [7:0]  hit0 [0:15];
    wire [7:0]  hit1 [0:15];

    generate
        for (e = 0; e < 16; e = e + 1) begin : compare
            assign match0[e] = valid[e] & (entry_addr[e] == check_addr0);
            assign match1[e] = valid[e] & (entry_addr[e] == check_addr1);
            assign hit0[e]   = {8{match0[e]}} & entry_be[e] & check_be0;
            assign hit1[e]   = {8{match1[e]}} & entry_be[e] & check_be1;
        end
    endgenerate

    reg  [7:0] cover0;
    reg  [7:0] cover1;

    always @* begin
        cover0 = 8'd0;
        cover1 = 8'd0;
        for (i = 0; i < 16; i = i + 1) begin
            cover0 = cover0 | hit0[i];
            cover1 = cover1 | hit1[i];
        end
    end

    wire any0  = |cover0;
    wire any1  = |cover1;
    wire full0 = &(cover0 | ~check_be0);
    wire full1 = &(cover1 | ~check_be1);
    wire hold0 = any0 & !full0;
    wire hold1 = any1 & !full1;

    // ------------------------------------------------------------------------
    // Youngest older store per byte lane
    // ------------------------------------------------------------------------
    // A lane of an entry is shadowed once a younger buffered store to the same
    // doubleword writes it, so at most one unshadowed entry hits each lane and
    // the select is a plain AND-OR. The marks of the stores that entered last
    // cycle are applied here as well as into the shadow flops.
    reg  [15:0] mark_match0;
    reg  [15:0] mark_match1;
    reg  [7:0]  mark_be0;
    reg  [7:0]  mark_be1;
    reg         mark_enter0;
    reg         mark_enter1;

    wire [7:0]  shadow_now [0:15];

    generate
        for (e = 0; e < 16; e = e + 1) begin : shadowing
            assign shadow_now[e] = shadow[e]
                                 | ({8{mark_enter0 & mark_match0[e]}} & mark_be0)
                                 | ({8{mark_enter1 & mark_match1[e]}} & mark_be1);
        end
    endgenerate

    reg  [63:0] forward0;
    reg  [63:0] forward1;

    always @* begin
        forward0 = 64'd0;
        forward1 = 64'd0;
        for (i = 0; i < 16; i = i + 1) begin
            forward0 = forward0 | (entry_data[i] & expand(hit0[i] & ~shadow_now[i]));
            forward1 = forward1 | (entry_data[i] & expand(hit1[i] & ~shadow_now[i]));
        end
    end

    function [63:0] expand;
        input [7:0] mask;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                expand[8*k +: 8] = {8{mask[k]}};
            end
        end
    endfunction

    assign forward_data0 = forward0;
    assign forward_data1 = forward1;

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------
    // A granted lane goes to its bank only if the compare found no hit. Loads
    // with hits are forwarded or held, and their grants are cancelled here.
    wire grant0 = lane_grant[0];
    wire grant1 = lane_grant[1];
    wire grant2 = lane_grant[2];
    wire grant3 = lane_grant[3];

    wire slot0_go  = store0 ? ready_store0 : (grant0 & !hold0);

    // Of two stores draining at once from an empty buffer, the second waits
    // unless both drain, so entering stores stay contiguous.
    wire split_drain = empty & store0 & grant2 & !grant3;

    wire slot1_load_go  = grant1 & !hold1 & !(load0 & hold0);
    wire slot1_store_go = ready_store1 & (!load0 | (grant0 & !hold0)) & !split_drain;
    wire slot1_go       = store1 ? slot1_store_go : slot1_load_go;

    assign dispatch[0] = check_pending[0] & slot0_go;
    assign dispatch[1] = check_pending[1] & slot1_go;

    assign lane_cancel[0] = any0;
    assign lane_cancel[1] = any1 | (load0 & hold0);
    assign lane_cancel[2] = 1'b0;
    assign lane_cancel[3] = 1'b0;

    // ------------------------------------------------------------------------
    // Reorder buffer allocation
    // ------------------------------------------------------------------------
    assign rob_write[0]    = ready_load0;
    assign rob_write[1]    = ready_load1;
    assign rob_offset1     = load0;
    assign rob_allocate[0] = load0 & dispatch[0];
    assign rob_allocate[1] = load1 & dispatch[1];
    assign rob_forward[0]  = rob_allocate[0] & full0 & any0;
    assign rob_forward[1]  = rob_allocate[1] & full1 & any1;

    // ------------------------------------------------------------------------
    // Entry movement
    // ------------------------------------------------------------------------
    wire drained0 = empty & store0 & grant2;
    wire drained1 = empty & store1 & (store0 ? grant3 : grant2);
    wire enter0   = store0 & dispatch[0] & !drained0;
    wire enter1   = store1 & dispatch[1] & !drained1;

    wire [1:0] entering = {1'b0, enter0} + {1'b0, enter1};
    wire [1:0] draining = empty ? 2'd0 : ({1'b0, grant2} + {1'b0, grant3});

    wire [4:0] count_next = count - {3'd0, draining} + {3'd0, entering};

    // Store data goes into the free tail entries every cycle. Only the valid
    // bits and the tail pointer wait for the dispatch decision.
    wire write_first  = (store0 | store1) & buf_free1;
    wire write_second = store0 & store1 & buf_free2;

    wire [63:0] first_data = store0 ? check_data0 : check_data1;
    wire [11:0] first_addr = store0 ? check_addr0 : check_addr1;
    wire [7:0]  first_be   = store0 ? check_be0 : check_be1;
    wire [15:0] first_bank = store0 ? check_bank0 : check_bank1;

    wire [15:0] entry_write = (tail_onehot & {16{write_first}}) | (tail1_onehot & {16{write_second}});

    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
            wire        entry_clk;
            reg  [11:0] addr_reg;
            reg  [63:0] data_reg;
            reg  [7:0]  be_reg;

            dmem_clock_gate gate (
                .clk       (clk),
                .enable    (entry_write[e]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                addr_reg <= tail_onehot[e] ? first_addr : check_addr1;
                data_reg <= tail_onehot[e] ? first_data : check_data1;
                be_reg   <= tail_onehot[e] ? first_be : check_be1;
            end

            assign entry_addr[e] = addr_reg;
            assign entry_data[e] = data_reg;
            assign entry_be[e]   = be_reg;
        end
    endgenerate

    wire [15:0] drain_clear = empty ? 16'd0 : ((head_onehot & {16{grant2}}) | (head1_onehot & {16{grant3}}));
    wire [15:0] valid_set   = (tail_onehot & {16{entering != 2'd0}}) | (tail1_onehot & {16{entering == 2'd2}});

    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 16'd0;
            head  <= 4'd0;
            tail  <= 4'd0;
            count <= 5'd0;
        end else begin
            valid <= (valid & ~drain_clear) | valid_set;
            head  <= head + {2'd0, draining};
            tail  <= tail + {2'd0, entering};
            count <= count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Head age
    // ------------------------------------------------------------------------
    // The age is compared here and registered, so that the drain priority
    // stays a function of flops in the grant cycle.
    wire head_waits = !empty & !grant2;
    wire head_due   = (head_wait == AGE_LAST);

    always @(posedge clk) begin
        if (!reset_n) begin
            head_wait <= 4'd0;
            head_old  <= 1'b0;
        end else begin
            head_wait <= head_waits ? head_wait + {3'd0, !head_due} : 4'd0;
            head_old  <= head_waits & (head_old | head_due);
        end
    end

    // ------------------------------------------------------------------------
    // Shadow marks
    // ------------------------------------------------------------------------
    // A store marks the older entries it matched one cycle after it entered.
    // Slot 1 also marks the slot 0 entry written beside it.
    always @(posedge clk) begin
        if (!reset_n) begin
            mark_enter0 <= 1'b0;
            mark_enter1 <= 1'b0;
        end else begin
            mark_enter0 <= enter0;
            mark_enter1 <= enter1;
        end
    end

    always @(posedge clk) begin
        mark_match0 <= match0;
        mark_match1 <= match1 | (tail_onehot & {16{check_same & store0}});
        mark_be0    <= check_be0;
        mark_be1    <= check_be1;
    end

    always @(posedge clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (entry_write[i]) begin
                shadow[i] <= 8'd0;
            end else begin
                shadow[i] <= shadow_now[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drain lanes
    // ------------------------------------------------------------------------
    // The banks of the next two entries at the head are staged in flops, so
    // the drain requests reach the grant logic without a 16:1 select.
    wire [15:0] next_entry_bank [0:15];

    generate
        for (e = 0; e < 16; e = e + 1) begin : next_bank
            assign next_entry_bank[e] = (tail_onehot[e] & write_first) ? first_bank :
                                        (tail1_onehot[e] & write_second) ? check_bank1 :
                                        (16'd1 << entry_addr[e][3:0]);
        end
    endgenerate

    reg  [15:0] candidate0;
    reg  [15:0] candidate1;
    reg  [15:0] candidate2;
    reg  [15:0] candidate3;

    always @* begin
        candidate0 = 16'd0;
        candidate1 = 16'd0;
        candidate2 = 16'd0;
        candidate3 = 16'd0;
        for (i = 0; i < 16; i = i + 1) begin
            candidate0 = candidate0 | ({16{head == i[3:0]}} & next_entry_bank[i]);
            candidate1 = candidate1 | ({16{head + 4'd1 == i[3:0]}} & next_entry_bank[i]);
            candidate2 = candidate2 | ({16{head + 4'd2 == i[3:0]}} & next_entry_bank[i]);
            candidate3 = candidate3 | ({16{head + 4'd3 == i[3:0]}} & next_entry_bank[i]);
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            drain_valid0 <= 1'b0;
            drain_valid1 <= 1'b0;
        end else begin
            drain_valid0 <= (count_next != 5'd0);
            drain_valid1 <= (count_next > 5'd1);
        end
    end

    always @(posedge clk) begin
        case (draining)
            2'd1: begin
                drain_bank0 <= candidate1;
                drain_bank1 <= candidate2;
            end
            2'd2: begin
                drain_bank0 <= candidate2;
                drain_bank1 <= candidate3;
            end
            default: begin
                drain_bank0 <= candidate0;
                drain_bank1 <= candidate1;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Lane fields
    // ------------------------------------------------------------------------
    reg  [11:0] head_addr;
    reg  [63:0] head_data;
    reg  [7:0]  head_be;
    reg  [11:0] head1_addr;
    reg  [63:0] head1_data;
    reg  [7:0]  head1_be;

    always @* begin
        head_addr  = 12'd0;
        head_data  = 64'd0;
        head_be    = 8'd0;
        head1_addr = 12'd0;
        head1_data = 64'd0;
        head1_be   = 8'd0;
        for (i = 0; i < 16; i = i + 1) begin
            head_addr  = head_addr | ({12{head_onehot[i]}} & entry_addr[i]);
            head_data  = head_data | ({64{head_onehot[i]}} & entry_data[i]);
            head_be    = head_be | ({8{head_onehot[i]}} & entry_be[i]);
            head1_addr = head1_addr | ({12{head1_onehot[i]}} & entry_addr[i]);
            head1_data = head1_data | ({64{head1_onehot[i]}} & entry_data[i]);
            head1_be   = head1_be | ({8{head1_onehot[i]}} & entry_be[i]);
        end
    end

    assign lane0_row  = check_addr0[11:4];
    assign lane0_rob  = rob_tail;
    assign lane1_row  = check_addr1[11:4];
    assign lane1_rob  = rob_tail + {3'd0, load0};
    assign lane2_row  = empty ? first_addr[11:4] : head_addr[11:4];
    assign lane2_data = empty ? first_data : head_data;
    assign lane2_be   = empty ? first_be : head_be;
    assign lane3_row  = empty ? check_addr1[11:4] : head1_addr[11:4];
    assign lane3_data = empty ? check_data1 : head1_data;
    assign lane3_be   = empty ? check_be1 : head1_be;

    // ------------------------------------------------------------------------
    // Hold state and counter events
    // ------------------------------------------------------------------------
    // held0 and held1 give the drains priority (Ports and Registers 3.3).
    // HOLD_CYCLES counts the cycles in which the oldest load in the check
    // stage is covered on some but not all of its lanes: the slot-0 load if
    // there is one, else the slot-1 load, whether or not it has its turn.
    wire held0 = load0 & hold0;
    wire held1 = load1 & hold1 & turn1 & (!load0 | (grant0 & !hold0));
    wire oldest_held = load0 ? hold0 : (load1 & hold1);

    reg  [1:0] forward_count;

    always @(posedge clk) begin
        if (!reset_n) begin
            hold_state    <= 1'b0;
            hold_oldest   <= 1'b0;
            forward_count <= 2'd0;
        end else begin
            hold_state    <= held0 | held1;
            hold_oldest   <= oldest_held;
            forward_count <= {1'b0, rob_forward[0]} + {1'b0, rob_forward[1]};
        end
    end

    assign forward_event = forward_count;
    assign hold_event    = hold_oldest;

endmodule

`default_nettype wire
