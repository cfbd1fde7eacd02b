// ============================================================================
// dmem_return_xbar.v                    Result select and DMA read path
// ============================================================================
`default_nettype none

module dmem_return_xbar (
    input  wire          clk,
    input  wire          reset_n,

    input  wire [15:0]   result_valid,
    input  wire [15:0]   result_more,
    input  wire [15:0]   result_incoming,
    input  wire [63:0]   result_rob,
    input  wire [1023:0] result_data,
    output wire [15:0]   result_release,

    output wire          return0_valid,
    output wire [3:0]    return0_rob,
    output wire [63:0]   return0_data,
    output wire          return1_valid,
    output wire [3:0]    return1_rob,
    output wire [63:0]   return1_data,

    input  wire [15:0]   dma_read_valid,
    input  wire [1023:0] dma_read_data,
    output wire          read_valid,
    output wire [63:0]   read_data
);

    genvar s;
    genvar i;
    integer k;

    // ------------------------------------------------------------------------
    // Heads available next cycle
    // ------------------------------------------------------------------------
    // The select is made one cycle ahead and registered. The registered
    // select steers the data and is the release, so a bank with a result
    // waiting behind a released head can return one result every cycle.
    reg  [15:0] select0;
    reg  [15:0] select1;
    reg  [15:0] release_reg;
    reg  [1:0]  lane_valid;
    reg  [3:0]  rotation;

    wire [15:0] available = result_more | result_incoming | (result_valid & ~release_reg);

    // ------------------------------------------------------------------------
    // Two of sixteen, rotating priority
    // ------------------------------------------------------------------------
    // Banks from the rotation pointer upward come first, then the banks below
    // it. The pointer advances every cycle, so no bank waits more than
    // sixteen cycles.
    wire [15:0] at_or_above = {16{1'b1}} << rotation;
    wire [31:0] order       = {available & ~at_or_above, available & at_or_above};

    // Prefix of (at least one, at least two) over the order, Kogge-Stone
    wire [31:0] one_seen [0:5];
    wire [31:0] two_seen [0:5];

    assign one_seen[0] = order;
    assign two_seen[0] = 32'd0;

    generate
        for (s = 0; s < 5; s = s + 1) begin : prefix
            for (i = 0; i < 32; i = i + 1) begin : node
                if (i >= (1 << s)) begin : combine
                    assign one_seen[s+1][i] = one_seen[s][i] | one_seen[s][i - (1 << s)];
                    assign two_seen[s+1][i] = two_seen[s][i] | two_seen[s][i - (1 << s)]
                                            | (one_seen[s][i] & one_seen[s][i - (1 << s)]);
                end else begin : pass
                    assign one_seen[s+1][i] = one_seen[s][i];
                    assign two_seen[s+1][i] = two_seen[s][i];
                end
            end
        end
    endgenerate

    wire [31:0] one_before = {one_seen[5][30:0], 1'b0};
    wire [31:0] two_before = {two_seen[5][30:0], 1'b0};
    wire [31:0] pick0      = order & ~one_before;
    wire [31:0] pick1      = order & one_before & ~two_before;

    wire [15:0] next_select0 = pick0[15:0] | pick0[31:16];
    wire [15:0] next_select1 = pick1[15:0] | pick1[31:16];

    always @(posedge clk) begin
        if (!reset_n) begin
            select0     <= 16'd0;
            select1     <= 16'd0;
            release_reg <= 16'd0;
            lane_valid  <= 2'b00;
            rotation    <= 4'd0;
        end else begin
            select0     <= next_select0;
            select1     <= next_select1;
            release_reg <= next_select0 | next_select1;
            lane_valid  <= {|next_select1, |next_select0};
            rotation    <= rotation + 4'd1;
        end
    end

    assign result_release = release_reg;

    // ------------------------------------------------------------------------
    // Return lanes
    // ------------------------------------------------------------------------
    reg  [3:0]  rob0;
    reg  [63:0] data0;
    reg  [3:0]  rob1;
    reg  [63:0] data1;

    always @* begin
        rob0  = 4'd0;
        data0 = 64'd0;
        rob1  = 4'd0;
        data1 = 64'd0;
        for (k = 0; k < 16; k = k + 1) begin
            rob0  = rob0 | ({4{select0[k]}} & result_rob[4*k +: 4]);
            data0 = data0 | ({64{select0[k]}} & result_data[64*k +: 64]);
            rob1  = rob1 | ({4{select1[k]}} & result_rob[4*k +: 4]);
            data1 = data1 | ({64{select1[k]}} & result_data[64*k +: 64]);
        end
    end

    assign return0_valid = lane_valid[0];
    assign return0_rob   = rob0;
    assign return0_data  = data0;
    assign return1_valid = lane_valid[1];
    assign return1_rob   = rob1;
    assign return1_data  = data1;

    // ------------------------------------------------------------------------
    // DMA read data, one of sixteen
    // ------------------------------------------------------------------------
    // Banks drive zero when not valid. Each channel merges its own eight
    // banks, so one 64-bit bus per channel crosses the inner SRAM column, and
    // the merged bus is registered here.
    reg  [63:0] channel1_data;
    reg  [63:0] channel2_data;
    reg         dma_valid_reg;
    reg  [63:0] dma_data_reg;

    always @* begin
        channel1_data = 64'd0;
        channel2_data = 64'd0;
        for (k = 0; k < 8; k = k + 1) begin
            channel1_data = channel1_data | dma_read_data[64*k +: 64];
            channel2_data = channel2_data | dma_read_data[64*(k + 8) +: 64];
        end
    end

    wire channel1_valid = |dma_read_valid[7:0];
    wire channel2_valid = |dma_read_valid[15:8];

    always @(posedge clk) begin
        if (!reset_n) begin
            dma_valid_reg <= 1'b0;
        end else begin
            dma_valid_reg <= channel1_valid | channel2_valid;
        end
    end

    always @(posedge clk) begin
        dma_data_reg <= channel1_data | channel2_data;
    end

    assign read_valid = dma_valid_reg;
    assign read_data  = dma_data_reg;

endmodule

`default_nettype wire
