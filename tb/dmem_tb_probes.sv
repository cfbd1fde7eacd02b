// ============================================================================
// dmem_tb_probes.sv                     Internal checks of the own runs
// ============================================================================

`timescale 1ns / 1ps

// The sign-off bench keeps to the ports of dmem. The own simulation build
// binds this module into it, so that the checks below can look at the
// reset synchronizers, the logic behind each port and the SRAM models.
module dmem_tb_probes;

  import dmem_tb_pkg::*;

  initial
    #(1.0) dmem_tb.probes_present = 1'b1;

  // ==========================================================================
  // Functional resets
  // ==========================================================================

  // Each domain's functional reset asserts and releases at a rising edge of
  // its clock, never between edges
  always @(dmem_tb.dut.core_reset_sync.reset_n)
    if (dmem_tb.core_checks_on && !dmem_tb.at_core_edge())
      dmem_tb.fail($sformatf("core-domain functional reset (core_reset_sync reset_n) went %b %0d ps after a core_clk edge, with core_rst_n %b",
                             dmem_tb.dut.core_reset_sync.reset_n, dmem_tb.now_ps() % dmem_tb.core_period_ps(),
                             dmem_tb.core_rst_n));

  always @(dmem_tb.dut.csr_reset_sync.reset_n)
    if (dmem_tb.csr_checks_on && !dmem_tb.at_csr_edge())
      dmem_tb.fail($sformatf("register-domain functional reset (csr_reset_sync reset_n) went %b between csr_clk edges, with csr_rst_n %b",
                             dmem_tb.dut.csr_reset_sync.reset_n, dmem_tb.csr_rst_n));

  // ==========================================================================
  // Transfers against the logic behind each port
  // ==========================================================================

  // Each edge records the transfers that the ports showed and the reset of
  // the logic behind them as it stood before the edge
  logic packet_taken;
  logic dma_request_taken;
  logic dma_response_taken;
  logic intake_reset_n;
  logic dma_reset_n;
  logic csr_logic_reset_n;
  logic csr_ack_before;

  always @(posedge dmem_tb.core_clk) begin
    packet_taken       <= dmem_tb.issue_stall === 1'b0 && (dmem_tb.req0_valid || dmem_tb.req1_valid);
    dma_request_taken  <= dmem_tb.dma_req_valid && dmem_tb.dma_req_ready === 1'b1;
    dma_response_taken <= dmem_tb.dma_rsp_valid === 1'b1 && dmem_tb.dma_rsp_ready;
    intake_reset_n     <= dmem_tb.dut.intake.reset_n;
    dma_reset_n        <= dmem_tb.dut.dma.reset_n;
  end

  always @(negedge dmem_tb.core_clk)
    if (dmem_tb.core_checks_on) begin
      if (packet_taken && intake_reset_n !== 1'b1)
        dmem_tb.fail($sformatf("packet accepted at the core_clk edge %0d after core_rst_n fell, with the intake in reset",
                               dmem_tb.core_edges_since_fall));
      if (dma_request_taken && dma_reset_n !== 1'b1)
        dmem_tb.fail($sformatf("DMA request accepted at the core_clk edge %0d after core_rst_n fell, with the DMA unit in reset",
                               dmem_tb.core_edges_since_fall));
      if (dma_response_taken && dma_reset_n !== 1'b1)
        dmem_tb.fail($sformatf("DMA response transferred at the core_clk edge %0d after core_rst_n fell, with the DMA unit in reset",
                               dmem_tb.core_edges_since_fall));
    end

  always @(posedge dmem_tb.csr_clk)
    csr_logic_reset_n <= dmem_tb.dut.csr.csr_reset_n;

  always @(negedge dmem_tb.csr_clk) begin
    if (dmem_tb.csr_checks_on && dmem_tb.csr_ack === 1'b1 && !csr_ack_before && csr_logic_reset_n !== 1'b1)
      dmem_tb.fail($sformatf("csr_ack raised at the csr_clk edge %0d after csr_rst_n fell, with the register logic in reset",
                             dmem_tb.csr_edges_since_fall));
    csr_ack_before = dmem_tb.csr_ack === 1'b1;
  end

  // ==========================================================================
  // SRAM writes during reset
  // ==========================================================================

  // No SRAM is written from the edge after the logic enters reset until the
  // edge after it leaves reset
  logic [BANKS-1:0] sram_write;

  generate
    for (genvar g = 0; g < BANKS; g++) begin : bank_write
      always @(posedge dmem_tb.core_clk)
        sram_write[g] <= dmem_tb.dut.bank[g].channel.sram.ram.ce_in === 1'b1 &&
                         dmem_tb.dut.bank[g].channel.sram.ram.we_in === 1'b1;
    end
  endgenerate

  always @(negedge dmem_tb.core_clk)
    if (dmem_tb.core_checks_on && sram_write != '0 &&
        dmem_tb.core_edges_since_fall >= dmem_tb.core_drop_edge() + 1 &&
        (!dmem_tb.core_rst_n || dmem_tb.core_edges_after_rise <= dmem_tb.core_open_edge() + 1))
      dmem_tb.fail($sformatf("SRAM write enable of banks %04h at the core_clk edge %0d after core_rst_n fell, with the core logic in reset",
                             sram_write, dmem_tb.core_edges_since_fall));

  // ==========================================================================
  // Store write bound
  // ==========================================================================

  function automatic logic [63:0] sram_word(input logic [11:0] dw);
    case (bank_of(dw))
      0:       return dmem_tb.dut.bank[0].channel.sram.ram.mem[row_of(dw)];
      1:       return dmem_tb.dut.bank[1].channel.sram.ram.mem[row_of(dw)];
      2:       return dmem_tb.dut.bank[2].channel.sram.ram.mem[row_of(dw)];
      3:       return dmem_tb.dut.bank[3].channel.sram.ram.mem[row_of(dw)];
      4:       return dmem_tb.dut.bank[4].channel.sram.ram.mem[row_of(dw)];
      5:       return dmem_tb.dut.bank[5].channel.sram.ram.mem[row_of(dw)];
      6:       return dmem_tb.dut.bank[6].channel.sram.ram.mem[row_of(dw)];
      7:       return dmem_tb.dut.bank[7].channel.sram.ram.mem[row_of(dw)];
      8:       return dmem_tb.dut.bank[8].channel.sram.ram.mem[row_of(dw)];
      9:       return dmem_tb.dut.bank[9].channel.sram.ram.mem[row_of(dw)];
      10:      return dmem_tb.dut.bank[10].channel.sram.ram.mem[row_of(dw)];
      11:      return dmem_tb.dut.bank[11].channel.sram.ram.mem[row_of(dw)];
      12:      return dmem_tb.dut.bank[12].channel.sram.ram.mem[row_of(dw)];
      13:      return dmem_tb.dut.bank[13].channel.sram.ram.mem[row_of(dw)];
      14:      return dmem_tb.dut.bank[14].channel.sram.ram.mem[row_of(dw)];
      default: return dmem_tb.dut.bank[15].channel.sram.ram.mem[row_of(dw)];
    endcase
  endfunction

  function automatic bit in_sram(input bounded_store_t store);
    logic [63:0] word;
    word = sram_word(store.dw);
    for (int i = 0; i < 8; i++)
      if (store.be[i] && word[8*i +: 8] !== store.wdata[8*i +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // A marked store must be in its SRAM by STORE_WRITE_BOUND edges after the
  // edge that accepted it
  always @(negedge dmem_tb.core_clk) begin
    bounded_store_t store;
    int             age;
    for (int i = dmem_tb.bounded_stores.size() - 1; i >= 0; i--) begin
      store = dmem_tb.bounded_stores[i];
      age   = dmem_tb.core_cycle - store.accept_cycle - 1;
      if (in_sram(store)) begin
        if (age > dmem_tb.bounded_worst)
          dmem_tb.bounded_worst = age;
        dmem_tb.bounded_checked = dmem_tb.bounded_checked + 1;
        dmem_tb.bounded_stores.delete(i);
      end else if (age >= STORE_WRITE_BOUND) begin
        dmem_tb.fail($sformatf("store to bank %0d row %0d (be %02h) accepted in cycle %0d is not in its SRAM %0d edges after its acceptance",
                               bank_of(store.dw), row_of(store.dw), store.be, store.accept_cycle, age));
        dmem_tb.bounded_stores.delete(i);
      end
    end
  end

  // ==========================================================================
  // Head age limit
  // ==========================================================================

  // The store at the head of the buffer counts the cycles in which drain lane
  // 0 is not granted. From the cycle after AGE_LIMIT of them until it drains,
  // no load lane may take its bank, and drain lane 0 must take the bank in
  // every cycle in which the bank has a credit. The store must be granted
  // within HEAD_CYCLE_BOUND cycles at the head.
  logic [3:0] entry_bank [16];

  generate
    for (genvar g = 0; g < 16; g++) begin : buffer_entry
      assign entry_bank[g] = dmem_tb.dut.store_buffer.entry[g].addr_reg[3:0];
    end
  endgenerate

  int head_waited = 0;

  always @(negedge dmem_tb.core_clk) begin
    logic [3:0]  bank;
    logic [15:0] bank_onehot;
    logic [3:0]  request;
    logic [3:0]  grant;
    logic [1:0]  load_takes;
    bit          contested;
    if (dmem_tb.dut.store_buffer.reset_n !== 1'b1 || dmem_tb.dut.store_buffer.count == 5'd0)
      head_waited = 0;
    else begin
      bank        = entry_bank[dmem_tb.dut.store_buffer.head];
      bank_onehot = 16'd1 << bank;
      request     = dmem_tb.dut.request_xbar.lane_request;
      grant       = dmem_tb.dut.request_xbar.lane_grant;
      load_takes  = {grant[1] && (dmem_tb.dut.request_xbar.lane1_bank & bank_onehot) != '0,
                     grant[0] && (dmem_tb.dut.request_xbar.lane0_bank & bank_onehot) != '0};
      contested   = (request[0] && (dmem_tb.dut.request_xbar.lane0_bank & bank_onehot) != '0) ||
                    (request[1] && (dmem_tb.dut.request_xbar.lane1_bank & bank_onehot) != '0);

      if (head_waited >= AGE_LIMIT) begin
        if (contested)
          dmem_tb.aged_contested = dmem_tb.aged_contested + 1;
        if (load_takes != 2'b00)
          dmem_tb.fail($sformatf("head age limit of %0d cycles: the store at the buffer head (entry %0d, bank %0d) waited %0d cycles without a drain grant, and load lane %0d took its bank",
                                 AGE_LIMIT, dmem_tb.dut.store_buffer.head, bank, head_waited, load_takes[0] ? 0 : 1));
        else if (dmem_tb.dut.request_xbar.has_credit[bank] &&
                 !(grant[2] && dmem_tb.dut.request_xbar.lane2_bank == bank_onehot))
          dmem_tb.fail($sformatf("head age limit of %0d cycles: the store at the buffer head (entry %0d, bank %0d) waited %0d cycles without a drain grant, and drain lane 0 did not take its bank with a credit free",
                                 AGE_LIMIT, dmem_tb.dut.store_buffer.head, bank, head_waited));
      end

      if (grant[2]) begin
        if (head_waited + 1 > dmem_tb.head_cycles_worst)
          dmem_tb.head_cycles_worst = head_waited + 1;
        head_waited = 0;
      end else begin
        head_waited = head_waited + 1;
        if (head_waited == AGE_LIMIT)
          dmem_tb.aged_stores = dmem_tb.aged_stores + 1;
        if (head_waited == HEAD_CYCLE_BOUND)
          dmem_tb.fail($sformatf("the store at the buffer head (entry %0d, bank %0d) has no drain grant after %0d cycles at the head, the most it can spend there",
                                 dmem_tb.dut.store_buffer.head, bank, head_waited));
      end
    end
  end

  // ==========================================================================
  // Held loads in the check stage
  // ==========================================================================

  // The cover of a load in the check stage is formed here from the valid
  // bits, doubleword addresses and byte enables of the buffer entries, apart
  // from the compare of the design. The oldest load in check is the slot-0
  // load while it waits, else the slot-1 load. Two more counts mark a partly
  // covered slot-1 load beside a slot-0 load that is not partly covered,
  // which is no hold cycle, and behind a slot-0 store that waits for an
  // entry of the full buffer, which is one.
  logic [11:0] entry_doubleword [16];
  logic [7:0]  entry_enables    [16];

  generate
    for (genvar g = 0; g < 16; g++) begin : buffer_store
      assign entry_doubleword[g] = dmem_tb.dut.store_buffer.entry[g].addr_reg;
      assign entry_enables[g]    = dmem_tb.dut.store_buffer.entry[g].be_reg;
    end
  endgenerate

  function automatic bit partly_covered(input logic [11:0] dw, input logic [7:0] be);
    logic [7:0] covered;
    covered = 8'h00;
    for (int e = 0; e < 16; e++)
      if (dmem_tb.dut.store_buffer.valid[e] && entry_doubleword[e] == dw)
        covered = covered | (entry_enables[e] & be);
    return covered != 8'h00 && covered != be;
  endfunction

  always @(negedge dmem_tb.core_clk) begin
    logic [1:0] pending;
    logic [1:0] store;
    bit         load0;
    bit         load1;
    bit         held0;
    bit         held1;
    if (dmem_tb.dut.store_buffer.reset_n === 1'b1) begin
      pending = dmem_tb.dut.store_buffer.check_pending;
      store   = dmem_tb.dut.store_buffer.check_store;
      load0   = pending[0] && !store[0];
      load1   = pending[1] && !store[1];
      held0   = load0 && partly_covered(dmem_tb.dut.store_buffer.check_addr0, dmem_tb.dut.store_buffer.check_be0);
      held1   = load1 && partly_covered(dmem_tb.dut.store_buffer.check_addr1, dmem_tb.dut.store_buffer.check_be1);

      if (load0 ? held0 : held1)
        dmem_tb.held_cycles = dmem_tb.held_cycles + 1;
      if (load0 && !held0 && held1)
        dmem_tb.held_beside_load = dmem_tb.held_beside_load + 1;
      if (pending[0] && store[0] && dmem_tb.dut.store_buffer.count == 5'd16 && held1)
        dmem_tb.held_behind_store = dmem_tb.held_behind_store + 1;
    end
  end

  // ==========================================================================
  // DMA service beside a result backlog
  // ==========================================================================

  // Takes of a DMA operation by bank 3 while at least two core results wait
  // in its result slots
  always @(negedge dmem_tb.core_clk)
    if (dmem_tb.dut.dma_taken[3] && dmem_tb.dut.result_valid[3] && dmem_tb.dut.result_more[3])
      dmem_tb.backlog_takes = dmem_tb.backlog_takes + 1;

endmodule

bind dmem_tb dmem_tb_probes probes ();
