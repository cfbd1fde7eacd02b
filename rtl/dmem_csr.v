// ============================================================================
// dmem_csr.v                            Register port and status counters
// ============================================================================
`default_nettype none

module dmem_csr (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_domain_reset_n,
    input  wire        csr_clk,
    input  wire        csr_port_reset_n,
    input  wire        csr_reset_n,

    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [5:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output wire        csr_ack,
    output wire [31:0] csr_rdata,

    output wire [4:0]  watermark,

    input  wire [1:0]  load_count,
    input  wire [1:0]  store_count,
    input  wire [1:0]  forward_count,
    input  wire        hold_cycle,
    input  wire        stall_cycle,
    input  wire        dma_accepted
);

    localparam [31:0] BLOCK_ID        = 32'h444D_0001;
    localparam [4:0]  WATERMARK_RESET = 5'd8;
    localparam [4:0]  WATERMARK_MAX   = 5'd16;

    // ========================================================================
    // Core domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    reg  [31:0] load_counter;
    reg  [31:0] store_counter;
    reg  [31:0] forward_counter;
    reg  [31:0] hold_counter;
    reg  [31:0] stall_counter;
    reg  [31:0] dma_counter;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            load_counter    <= 32'd0;
            store_counter   <= 32'd0;
            forward_counter <= 32'd0;
            hold_counter    <= 32'd0;
            stall_counter   <= 32'd0;
            dma_counter     <= 32'd0;
        end else begin
            load_counter    <= load_counter + {30'd0, load_count};
            store_counter   <= store_counter + {30'd0, store_count};
            forward_counter <= forward_counter + {30'd0, forward_count};
            hold_counter    <= hold_counter + {31'd0, hold_cycle};
            stall_counter   <= stall_counter + {31'd0, stall_cycle};
            dma_counter     <= dma_counter + {31'd0, dma_accepted};
        end
    end

    // ------------------------------------------------------------------------
    // Counter snapshot, sending side
    // ------------------------------------------------------------------------
    reg          counter_req;
    reg          counter_primed;
    reg          counter_loaded;
    reg  [191:0] counter_hold;
    wire         counter_ack;
    wire         counter_ack_sync;

    dmem_sync #(
        .RESET_VALUE (1'b1)
    ) counter_ack_synchronizer (
        .clk      (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (counter_ack),
        .data_out (counter_ack_sync)
    );

    wire counter_start = !counter_req & !counter_ack_sync;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            counter_req    <= 1'b0;
            counter_primed <= 1'b0;
        end else if (counter_start) begin
            counter_req    <= 1'b1;
            counter_primed <= 1'b1;
        end else if (counter_req & counter_ack_sync) begin
            counter_req    <= 1'b0;
        end
    end

    // A core reset can be too short for the register domain to see the
    // request fall, so it may still capture the old round. The first round
    // after the reset therefore resends the held data unchanged.
    always @(posedge core_clk) begin
        if (core_reset_n & counter_start & counter_primed) begin
            counter_hold <= {dma_counter, stall_counter, hold_counter, forward_counter, store_counter, load_counter};
        end
    end

    // The held data has no reset, so it is marked as loaded by a primed
    // round. Without the mark, a core reset soon after power-on lets the
    // register domain take two unloaded rounds as a valid snapshot.
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            counter_loaded <= 1'b0;
        end else if (counter_start & counter_primed) begin
            counter_loaded <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Watermark, receiving side
    // ------------------------------------------------------------------------
    reg         watermark_ack;
    reg  [4:0]  watermark_core;
    wire        watermark_req;
    wire        watermark_req_sync;
    wire [4:0]  watermark_hold;

    dmem_sync #(
        .RESET_VALUE (1'b1)
    ) watermark_req_synchronizer (
        .clk      (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (watermark_req),
        .data_out (watermark_req_sync)
    );

    // The acknowledge resets high, so a round starts only after a real low
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            watermark_ack  <= 1'b1;
            watermark_core <= WATERMARK_RESET;
        end else if (watermark_req_sync & !watermark_ack) begin
            watermark_ack  <= 1'b1;
            watermark_core <= watermark_hold;
        end else if (!watermark_req_sync & watermark_ack) begin
            watermark_ack  <= 1'b0;
        end
    end

    assign watermark = watermark_core;

    // ========================================================================
    // Register domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Core domain reset state
    // ------------------------------------------------------------------------
    // Taken from the core synchronizer's last stage, ahead of its scan bypass,
    // so the crossing starts at a core_clk flop. The flag resets to 1 (core
    // running), so a counter read just after a register reset waits for a
    // snapshot instead of reading 0.
    wire core_active;

    dmem_sync #(
        .RESET_VALUE (1'b1)
    ) core_reset_synchronizer (
        .clk      (csr_clk),
        .reset_n  (csr_reset_n),
        .data_in  (core_domain_reset_n),
        .data_out (core_active)
    );

    // ------------------------------------------------------------------------
    // Counter snapshot, receiving side
    // ------------------------------------------------------------------------
    reg          counter_ack_reg;
    reg          snapshot_armed;
    reg          snapshot_valid;
    reg  [191:0] snapshot;
    wire         counter_req_sync;

    dmem_sync #(
        .RESET_VALUE (1'b1)
    ) counter_req_synchronizer (
        .clk      (csr_clk),
        .reset_n  (csr_reset_n),
        .data_in  (counter_req),
        .data_out (counter_req_sync)
    );

    wire snapshot_capture = counter_req_sync & !counter_ack_reg;

    // Counter reads wait for the second snapshot after this reset, because
    // the first can be the resent round of a core reset (unset at power-up)
    always @(posedge csr_clk) begin
        if (!csr_reset_n) begin
            counter_ack_reg <= 1'b1;
            snapshot_armed  <= 1'b0;
        end else if (snapshot_capture) begin
            counter_ack_reg <= 1'b1;
            snapshot_armed  <= 1'b1;
        end else if (!counter_req_sync & counter_ack_reg) begin
            counter_ack_reg <= 1'b0;
        end
    end

    // A core reset makes the snapshot stale. Reads after it wait for a
    // round loaded by the core after the reset, so no count from before the
    // reset follows a read of 0.
    always @(posedge csr_clk) begin
        if (!csr_reset_n | !core_active) begin
            snapshot_valid <= 1'b0;
        end else if (snapshot_capture) begin
            snapshot_valid <= snapshot_armed & counter_loaded;
        end
    end

    always @(posedge csr_clk) begin
        if (csr_reset_n & snapshot_capture) begin
            snapshot <= counter_hold;
        end
    end

    assign counter_ack = counter_ack_reg;

    // ------------------------------------------------------------------------
    // Watermark, sending side
    // ------------------------------------------------------------------------
    reg  [4:0]  watermark_value;
    reg         watermark_req_reg;
    reg  [4:0]  watermark_hold_reg;
    wire        watermark_ack_sync;

    dmem_sync #(
        .RESET_VALUE (1'b1)
    ) watermark_ack_synchronizer (
        .clk      (csr_clk),
        .reset_n  (csr_reset_n),
        .data_in  (watermark_ack),
        .data_out (watermark_ack_sync)
    );

    wire watermark_start = !watermark_req_reg & !watermark_ack_sync;

    always @(posedge csr_clk) begin
        if (!csr_reset_n) begin
            watermark_req_reg <= 1'b0;
        end else if (watermark_start) begin
            watermark_req_reg <= 1'b1;
        end else if (watermark_req_reg & watermark_ack_sync) begin
            watermark_req_reg <= 1'b0;
        end
    end

    always @(posedge csr_clk) begin
        if (csr_reset_n & watermark_start) begin
            watermark_hold_reg <= watermark_value;
        end
    end

    assign watermark_req  = watermark_req_reg;
    assign watermark_hold = watermark_hold_reg;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    reg         ack_reg;
    reg  [31:0] rdata_reg;

    // While the core domain is in reset, counters read 0 at once. The
    // synchronized reset is a flop output, so it can hold off the
    // acknowledge at the edge at which the port flop leaves reset.
    wire counter_index   = (csr_addr >= 6'h02) & (csr_addr <= 6'h07);
    wire read_waits      = counter_index & !csr_write & !snapshot_valid & core_active;
    wire respond         = csr_req & !ack_reg & !read_waits & csr_reset_n;
    wire watermark_write = respond & csr_write & (csr_addr == 6'h01);
    wire counter_zero    = counter_index & !core_active;

    reg  [31:0] read_value;
    always @(*) begin
        case (csr_addr)
            6'h00:   read_value = BLOCK_ID;
            6'h01:   read_value = {27'd0, watermark_value};
            6'h02:   read_value = snapshot[31:0];
            6'h03:   read_value = snapshot[63:32];
            6'h04:   read_value = snapshot[95:64];
            6'h05:   read_value = snapshot[127:96];
            6'h06:   read_value = snapshot[159:128];
            6'h07:   read_value = snapshot[191:160];
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge csr_clk) begin
        if (!csr_port_reset_n) begin
            ack_reg <= 1'b0;
        end else begin
            ack_reg <= respond;
        end
    end

    always @(posedge csr_clk) begin
        if (!csr_reset_n) begin
            rdata_reg       <= 32'd0;
            watermark_value <= WATERMARK_RESET;
        end else begin
            if (respond & !csr_write) begin
                rdata_reg <= counter_zero ? 32'd0 : read_value;
            end
            if (watermark_write) begin
                watermark_value <= (csr_wdata > {27'd0, WATERMARK_MAX}) ? WATERMARK_MAX : csr_wdata[4:0];
            end
        end
    end

    assign csr_ack   = ack_reg;
    assign csr_rdata = rdata_reg;

endmodule

`default_nettype wire
