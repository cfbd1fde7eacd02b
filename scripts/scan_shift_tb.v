// ============================================================================
// scan_shift_tb.v                       Chain flush in shift mode
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 8;
    localparam HALF_NS    = 5;
    localparam MAX_CYCLES = 65536;
    localparam SEGMENTS   = 6;

    reg              clock;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];

    integer expected_length [0:CHAINS-1];
    integer expected_parity [0:CHAINS-1];

    // ------------------------------------------------------------------------
    // Netlist in shift
    // ------------------------------------------------------------------------

    // Both clocks run at the shift clock. Resets stay released, since in
    // scan_mode the synchronized resets follow their ports.
    dmem dut (
        .core_clk      (clock),
        .core_rst_n    (1'b1),
        .req0_valid    (1'b0),
        .req1_valid    (1'b0),
        .req0_addr     (32'd0),
        .req1_addr     (32'd0),
        .req0_op       (2'd0),
        .req1_op       (2'd0),
        .req0_wdata    (64'd0),
        .req1_wdata    (64'd0),
        .req0_be       (8'd0),
        .req1_be       (8'd0),
        .req0_tag      (6'd0),
        .req1_tag      (6'd0),
        .issue_stall   (),
        .ret0_valid    (),
        .ret1_valid    (),
        .ret0_tag      (),
        .ret1_tag      (),
        .ret0_data     (),
        .ret1_data     (),
        .dma_req_valid (1'b0),
        .dma_req_write (1'b0),
        .dma_req_addr  (12'd0),
        .dma_req_wdata (64'd0),
        .dma_req_be    (8'd0),
        .dma_req_ready (),
        .dma_rsp_valid (),
        .dma_rsp_data  (),
        .dma_rsp_ready (1'b0),
        .csr_clk       (clock),
        .csr_rst_n     (1'b1),
        .csr_req       (1'b0),
        .csr_write     (1'b0),
        .csr_addr      (6'd0),
        .csr_wdata     (32'd0),
        .csr_ack       (),
        .csr_rdata     (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    integer file;
    integer fields;
    integer chain;
    integer length;
    integer parity;
    integer window;
    integer cycles;
    integer cycle;
    integer position;
    integer offset;
    integer found;
    integer errors;
    integer failures;
    reg [15:0] lfsr;
    reg [1023:0] chains_file;

    initial begin
        failures = 0;

        // --------------------------------------------------------------------
        // Chains as stitched in the database
        // --------------------------------------------------------------------

        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("SCAN SHIFT FAIL: no +chains=FILE");
            $finish;
        end
        file = $fopen(chains_file, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot read %0s", chains_file);
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected_length[chain] = -1;
        end
        window = 0;
        while (!$feof(file)) begin
            fields = $fscanf(file, "%d %d %d\n", chain, length, parity);
            if (fields == 3 && chain >= 0 && chain < CHAINS) begin
                expected_length[chain] = length;
                expected_parity[chain] = parity;
                if (length > window) begin
                    window = length;
                end
            end
        end
        $fclose(file);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (expected_length[chain] < 0) begin
                $display("SCAN SHIFT FAIL: %0s has no line for chain %0d", chains_file, chain);
                $finish;
            end
        end

        // The window holds the longest chain with room for the walking-one
        // offsets and a few flops more than the database shows.
        window = window + 8 * CHAINS + 64;
        cycles = SEGMENTS * window;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // --------------------------------------------------------------------
        // Stimulus: zeros, walking one, ones, checkerboard, pseudo-random, zeros
        // --------------------------------------------------------------------

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr = 16'hACE1 ^ (chain * 16'h1F35);
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                position = cycle % window;
                case (cycle / window)
                    0: stimulus[cycle][chain] = 1'b0;
                    1: stimulus[cycle][chain] = (position == 8 * chain);
                    2: stimulus[cycle][chain] = 1'b1;
                    3: stimulus[cycle][chain] = (position + chain) % 2;
                    4: begin
                        stimulus[cycle][chain] = lfsr[0];
                        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                    end
                    default: stimulus[cycle][chain] = 1'b0;
                endcase
            end
        end

        // --------------------------------------------------------------------
        // Shift
        // --------------------------------------------------------------------

        // observed[k] is scan_out just before rising edge k, and stimulus[k]
        // is taken at that edge, so a chain of N flops with parity P gives
        // observed[k] = stimulus[k - N] ^ P.
        clock = 1'b0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #(HALF_NS);
            observed[cycle] = scan_out;
            clock = 1'b1;
            #(HALF_NS);
            clock = 1'b0;
        end
        $display("shifted %0d cycles at %0d ns, window %0d", cycles, 2 * HALF_NS, window);

        // --------------------------------------------------------------------
        // Length, parity and pattern of each chain
        // --------------------------------------------------------------------

        $display("chain  length  database  parity  database  errors  result");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            offset = window + 8 * chain;
            parity = observed[window - 1][chain];
            found = -1;
            for (cycle = offset; cycle < 2 * window && found < 0; cycle = cycle + 1) begin
                if (observed[cycle][chain] != parity) begin
                    found = cycle;
                end
            end
            errors = 0;
            if (found < 0) begin
                length = -1;
            end else begin
                length = found - offset;
                for (cycle = length; cycle < cycles; cycle = cycle + 1) begin
                    if (observed[cycle][chain] != (stimulus[cycle - length][chain] ^ parity)) begin
                        errors = errors + 1;
                    end
                end
            end
            if (length < 0 || length != expected_length[chain] || parity != expected_parity[chain] || errors != 0) begin
                failures = failures + 1;
                $display("%5d  %6d  %8d  %6d  %8d  %6d  FAIL", chain, length, expected_length[chain], parity,
                         expected_parity[chain], errors);
                if (length < 0) begin
                    $display("FAIL chain %0d: the walking one did not reach scan_out[%0d]", chain, chain);
                end else if (length != expected_length[chain] || parity != expected_parity[chain]) begin
                    $display("FAIL chain %0d: %0d flops of parity %0d shifted, the database stitches %0d of parity %0d",
                             chain, length, parity, expected_length[chain], expected_parity[chain]);
                end
                if (errors != 0) begin
                    $display("FAIL chain %0d: %0d of %0d cycles differ from the pattern", chain, errors, cycles - length);
                end
            end else begin
                $display("%5d  %6d  %8d  %6d  %8d  %6d  pass", chain, length, expected_length[chain], parity,
                         expected_parity[chain], errors);
            end
        end

        if (failures != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
