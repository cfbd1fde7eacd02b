// ============================================================================
// dmem_reorder.v                        Reorder buffer and load alignment
// ============================================================================
`default_nettype none

module dmem_reorder (
    input  wire        clk,
    input  wire        port_reset_n,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire [5:0]  check_tag0,
    input  wire [5:0]  check_tag1,
    input  wire [7:0]  check_be0,
    input  wire [7:0]  check_be1,
    input  wire [1:0]  check_sign,

    input  wire [1:0]  rob_write,
    input  wire        rob_offset1,
    input  wire [1:0]  rob_allocate,
    input  wire [1:0]  rob_forward,
    input  wire [63:0] forward_data0,
    input  wire [63:0] forward_data1,

    input  wire        return0_valid,
    input  wire [3:0]  return0_rob,
    input  wire [63:0] return0_data,
    input  wire        return1_valid,
    input  wire [3:0]  return1_rob,
    input  wire [63:0] return1_data,

    output wire [3:0]  rob_tail,
    output wire        rob_free1,
    output wire        rob_free2,

    output wire        ret0_valid,
    output wire [5:0]  ret0_tag,
    output wire [63:0] ret0_data,
    output wire        ret1_valid,
    output wire [5:0]  ret1_tag,
    output wire [63:0] ret1_data
);

    genvar e;
    integer i;

    // ------------------------------------------------------------------------
    // Alignment control
    // ------------------------------------------------------------------------
    // Worked out at allocation so the retire cycle only selects bytes.
    // Fields: tag, sign byte (one-hot, zero for unsigned), fill bytes above
    // the load, enabled bytes after the shift, lowest byte (one-hot).
    localparam CONTROL_WIDTH = 38;

    function [CONTROL_WIDTH-1:0] alignment;
        input [7:0] be;
        input       sign;
        input [5:0] tag;
        reg   [2:0] low;
        reg   [2:0] high;
        reg   [2:0] span;
        reg   [7:0] low_onehot;
        reg   [7:0] sign_onehot;
        reg   [7:0] enabled;
        reg   [7:0] fill;
        integer k;
        begin
            low  = 3'd0;
            high = 3'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (be[k]) begin
                    low = k[2:0];
                end
            end
            for (k = 0; k < 8; k = k + 1) begin
                if (be[k]) begin
                    high = k[2:0];
                end
            end
            span        = high - low;
            low_onehot  = (be == 8'd0) ? 8'd0 : (8'd1 << low);
            sign_onehot = (be == 8'd0 || !sign) ? 8'd0 : (8'd1 << high);
            enabled     = be >> low;
            fill        = 8'hFE << span;
            alignment   = {tag, sign_onehot, fill, enabled, low_onehot};
        end
    endfunction

    wire [CONTROL_WIDTH-1:0] control0 = alignment(check_be0, check_sign[0], check_tag0);
    wire [CONTROL_WIDTH-1:0] control1 = alignment(check_be1, check_sign[1], check_tag1);

    function [63:0] align;
        input [63:0] data;
        input [31:0] control;
        reg   [7:0]  low_onehot;
        reg   [7:0]  enabled;
        reg   [7:0]  fill;
        reg   [7:0]  sign_onehot;
        reg          sign_bit;
        reg   [7:0]  shifted;
        integer k;
        integer n;
        begin
            low_onehot  = control[7:0];
            enabled     = control[15:8];
            fill        = control[23:16];
            sign_onehot = control[31:24];
            sign_bit    = 1'b0;
            for (n = 0; n < 8; n = n + 1) begin
                sign_bit = sign_bit | (sign_onehot[n] & data[8*n + 7]);
            end
            for (k = 0; k < 8; k = k + 1) begin
                shifted = 8'd0;
                for (n = 0; n + k < 8; n = n + 1) begin
                    shifted = shifted | ({8{low_onehot[n]}} & data[8*(n + k) +: 8]);
                end
                align[8*k +: 8] = enabled[k] ? shifted : {8{fill[k] & sign_bit}};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    reg  [3:0]  head;
    reg  [3:0]  tail;
    reg  [4:0]  count;
    reg         free1;
    reg         free2;
    reg  [15:0] done;

    wire [3:0]  index0 = tail;
    wire [3:0]  index1 = tail + {3'd0, rob_offset1};

    wire [15:0] head_onehot  = 16'd1 << head;
    wire [15:0] head1_onehot = {head_onehot[14:0], head_onehot[15]};

    wire retire0 = |(done & head_onehot);
    wire retire1 = retire0 & |(done & head1_onehot);

    wire [1:0] retiring   = {1'b0, retire0} + {1'b0, retire1};
    wire [1:0] allocating = {1'b0, rob_allocate[0]} + {1'b0, rob_allocate[1]};
    wire [4:0] count_next = count + {3'd0, allocating} - {3'd0, retiring};

    always @(posedge clk) begin
        if (!reset_n) begin
            head  <= 4'd0;
            tail  <= 4'd0;
            count <= 5'd0;
            free1 <= 1'b1;
            free2 <= 1'b1;
        end else begin
            head  <= head + {2'd0, retiring};
            tail  <= tail + {2'd0, allocating};
            count <= count_next;
            free1 <= (count_next <= 5'd15);
            free2 <= (count_next <= 5'd14);
        end
    end

    assign rob_tail  = tail;
    assign rob_free1 = free1;
    assign rob_free2 = free2;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    // Allocated entries are written from the check stage (tag, control and
    // forwarded data) and from the two return lanes, up to four a cycle.
    wire [63:0]              entry_data    [0:15];
    wire [CONTROL_WIDTH-1:0] entry_control [0:15];
    wire [15:0]              entry_set;

    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
            wire alloc0   = rob_write[0] & (index0 == e);
            wire alloc1   = rob_write[1] & (index1 == e);
            wire returned0 = return0_valid & (return0_rob == e);
            wire returned1 = return1_valid & (return1_rob == e);
            wire write    = alloc0 | alloc1 | returned0 | returned1;

            wire                     entry_clk;
            reg  [63:0]              data_reg;
            reg  [CONTROL_WIDTH-1:0] control_reg;

            dmem_clock_gate gate (
                .clk       (clk),
                .enable    (write),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_reg <= ({64{alloc0}} & forward_data0) | ({64{alloc1}} & forward_data1)
                          | ({64{returned0}} & return0_data) | ({64{returned1}} & return1_data);
                if (alloc0) begin
                    control_reg <= control0;
                end else if (alloc1) begin
                    control_reg <= control1;
                end
            end

            assign entry_data[e]    = data_reg;
            assign entry_control[e] = control_reg;
            assign entry_set[e]     = returned0 | returned1
                                    | (rob_forward[0] & (index0 == e))
                                    | (rob_forward[1] & (index1 == e));
        end
    endgenerate

    wire [15:0] retire_clear = (head_onehot & {16{retire0}}) | (head1_onehot & {16{retire1}});

    always @(posedge clk) begin
        if (!reset_n) begin
            done <= 16'd0;
        end else begin
            done <= (done & ~retire_clear) | entry_set;
        end
    end

    // ------------------------------------------------------------------------
    // Retirement
    // ------------------------------------------------------------------------
    reg  [63:0]              head_data;
    reg  [CONTROL_WIDTH-1:0] head_control;
    reg  [63:0]              head1_data;
    reg  [CONTROL_WIDTH-1:0] head1_control;

    always @* begin
        head_data     = 64'd0;
        head_control  = {CONTROL_WIDTH{1'b0}};
        head1_data    = 64'd0;
        head1_control = {CONTROL_WIDTH{1'b0}};
        for (i = 0; i < 16; i = i + 1) begin
            head_data     = head_data | ({64{head_onehot[i]}} & entry_data[i]);
            head_control  = head_control | ({CONTROL_WIDTH{head_onehot[i]}} & entry_control[i]);
            head1_data    = head1_data | ({64{head1_onehot[i]}} & entry_data[i]);
            head1_control = head1_control | ({CONTROL_WIDTH{head1_onehot[i]}} & entry_control[i]);
        end
    end

    reg         out0_valid;
    reg  [5:0]  out0_tag;
    reg  [63:0] out0_data;
    reg         out1_valid;
    reg  [5:0]  out1_tag;
    reg  [63:0] out1_data;

    always @(posedge clk) begin
        if (!port_reset_n) begin
            out0_valid <= 1'b0;
            out1_valid <= 1'b0;
        end else begin
            out0_valid <= retire0;
            out1_valid <= retire1;
        end
    end

    always @(posedge clk) begin
        if (retire0) begin
            out0_tag  <= head_control[37:32];
            out0_data <= align(head_data, head_control[31:0]);
        end
        if (retire1) begin
            out1_tag  <= head1_control[37:32];
            out1_data <= align(head1_data, head1_control[31:0]);
        end
    end

    assign ret0_valid = out0_valid;
    assign ret0_tag   = out0_tag;
    assign ret0_data  = out0_data;
    assign ret1_valid = out1_valid;
    assign ret1_tag   = out1_tag;
    assign ret1_data  = out1_data;

endmodule

`default_nettype wire
