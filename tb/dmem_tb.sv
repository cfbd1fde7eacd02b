// ============================================================================
// dmem_tb.sv                            Rothesay-DMEM top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module dmem_tb;

  import dmem_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real         core_period_ns;
  real         core_half_ns;
  logic        core_clk;
  logic        csr_clk;
  logic        core_rst_n;
  logic        csr_rst_n;

  logic        req0_valid;
  logic        req1_valid;
  logic [31:0] req0_addr;
  logic [31:0] req1_addr;
  logic [1:0]  req0_op;
  logic [1:0]  req1_op;
  logic [63:0] req0_wdata;
  logic [63:0] req1_wdata;
  logic [7:0]  req0_be;
  logic [7:0]  req1_be;
  logic [5:0]  req0_tag;
  logic [5:0]  req1_tag;
  logic        issue_stall;
  logic        ret0_valid;
  logic        ret1_valid;
  logic [5:0]  ret0_tag;
  logic [5:0]  ret1_tag;
  logic [63:0] ret0_data;
  logic [63:0] ret1_data;
  logic        dma_req_valid;
  logic        dma_req_write;
  logic [11:0] dma_req_addr;
  logic [63:0] dma_req_wdata;
  logic [7:0]  dma_req_be;
  logic        dma_req_ready;
  logic        dma_rsp_valid;
  logic [63:0] dma_rsp_data;
  logic        dma_rsp_ready;
  logic        csr_req;
  logic        csr_write;
  logic [5:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dmem dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .req0_valid    (req0_valid),
    .req1_valid    (req1_valid),
    .req0_addr     (req0_addr),
    .req1_addr     (req1_addr),
    .req0_op       (req0_op),
    .req1_op       (req1_op),
    .req0_wdata    (req0_wdata),
    .req1_wdata    (req1_wdata),
    .req0_be       (req0_be),
    .req1_be       (req1_be),
    .req0_tag      (req0_tag),
    .req1_tag      (req1_tag),
    .issue_stall   (issue_stall),
    .ret0_valid    (ret0_valid),
    .ret1_valid    (ret1_valid),
    .ret0_tag      (ret0_tag),
    .ret1_tag      (ret1_tag),
    .ret0_data     (ret0_data),
    .ret1_data     (ret1_data),
    .dma_req_valid (dma_req_valid),
    .dma_req_write (dma_req_write),
    .dma_req_addr  (dma_req_addr),
    .dma_req_wdata (dma_req_wdata),
    .dma_req_be    (dma_req_be),
    .dma_req_ready (dma_req_ready),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_data  (dma_rsp_data),
    .dma_rsp_ready (dma_rsp_ready),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  int          seed;
  logic [63:0] rng_state;
  bit          finished;
  int          loads_checked;
  int          dma_reads_checked;
  int          csr_reads_checked;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (core cycle %0d, csr cycle %0d, time %0t)",
               test_name, message, core_cycle, csr_cycle, $realtime);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own xorshift generator, so that the traffic depends only on +seed
  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic logic [63:0] random64();
    logic [31:0] upper;
    upper = random32();
    return {upper, random32()};
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Core edges fall on even picoseconds and register-port edges on odd ones,
  // so that no two edges of the two domains ever coincide.
  // Both clocks keep their power-up value until after time 0, so that no
  // edge reaches the bench before it is initialised.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.156;
    core_half_ns = 0.002 * $rtoi(core_period_ns * 250.0 + 0.5);
    #(core_half_ns);
    core_clk = 1'b0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #(3.701);
    csr_clk = 1'b0;
    forever #(5.0) csr_clk = ~csr_clk;
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int  core_cycle;
  int  csr_cycle;
  int  core_edges_since_fall;
  int  csr_edges_since_fall;
  bit  core_in_reset;
  bit  csr_in_reset;
  int  core_edges_after_rise;
  int  csr_edges_after_rise;
  bit  core_checks_on;
  bit  csr_checks_on;
  int  core_epoch;
  int  core_release_csr_cycle;
  int  core_fall_csr_cycle;
  int  csr_release_cycle;
  bit  csr_drop_on_reset;
  bit  core_fall_close;
  bit  core_rise_close;
  bit  csr_fall_close;
  bit  csr_rise_close;
  bit  core_drop_pending;
  bit  csr_drop_pending;
  bit  core_open_check_pending;

  // Rising edges of csr_clk come at 8.701 ns and every 10 ns after it
  localparam longint CSR_FIRST_EDGE_PS = 8701;
  localparam longint CSR_PERIOD_PS     = 10000;

  // The time goes through a real variable, since Verilator takes $realtime
  // in a product as whole nanoseconds
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  function automatic longint core_period_ps();
    return 2 * longint'($rtoi(core_half_ns * 1000.0 + 0.5));
  endfunction

  function automatic bit at_core_edge();
    return now_ps() > 0 && now_ps() % core_period_ps() == 0;
  endfunction

  function automatic bit at_csr_edge();
    return now_ps() >= CSR_FIRST_EDGE_PS && (now_ps() - CSR_FIRST_EDGE_PS) % CSR_PERIOD_PS == 0;
  endfunction

  // A reset input that changes within the window before an edge may be seen
  // one edge later
  function automatic bit close_to_core_edge();
    longint to_edge;
    to_edge = core_period_ps() - now_ps() % core_period_ps();
    return to_edge * 100 < core_period_ps() * RESET_WINDOW_PERCENT;
  endfunction

  function automatic bit close_to_csr_edge();
    longint to_edge;
    to_edge = CSR_PERIOD_PS - ((now_ps() - CSR_FIRST_EDGE_PS) % CSR_PERIOD_PS + CSR_PERIOD_PS) % CSR_PERIOD_PS;
    return to_edge * 100 < CSR_PERIOD_PS * RESET_WINDOW_PERCENT;
  endfunction

  // Edges are counted from the fall and from the rise of each reset input
  always @(negedge core_rst_n) begin
    core_edges_after_rise = 0;
    core_edges_since_fall = 0;
    core_fall_close       = close_to_core_edge();
    core_fall_csr_cycle   = csr_cycle;
    core_drop_pending     = 1'b1;
  end

  always @(negedge csr_rst_n) begin
    csr_edges_after_rise = 0;
    csr_edges_since_fall = 0;
    csr_fall_close       = close_to_csr_edge();
    csr_drop_pending     = 1'b1;
  end

  always @(posedge core_rst_n) begin
    core_release_csr_cycle  = csr_cycle;
    core_rise_close         = close_to_core_edge();
    core_open_check_pending = 1'b1;
  end

  always @(posedge csr_rst_n) begin
    csr_release_cycle = csr_cycle;
    csr_rise_close    = close_to_csr_edge();
  end

  // Edge at which the core logic enters reset, one after the ports close
  function automatic int core_drop_edge();
    return CORE_PORT_CLOSE_EDGE + core_fall_close + 1;
  endfunction

  function automatic int core_open_edge();
    return CORE_PORT_OPEN_EDGE + core_rise_close;
  endfunction

  function automatic int csr_drop_edge();
    return CSR_ACK_CLOSE_EDGE + csr_fall_close + 1;
  endfunction

  // Ports closed from the close edge after the fall until the open edge
  // after the rise
  function automatic bit core_ports_closed();
    return core_edges_since_fall >= core_drop_edge() - 1 &&
           (!core_rst_n || core_edges_after_rise < CORE_PORT_OPEN_EDGE);
  endfunction

  function automatic bit csr_ack_closed();
    return csr_edges_since_fall >= csr_drop_edge() - 1 &&
           (!csr_rst_n || csr_edges_after_rise < CSR_ACK_OPEN_EDGE);
  endfunction

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================

  // The handshake outputs come straight from flops and change only at a
  // rising edge of their clock. A change between edges is reported a
  // picosecond later, so that a reset that moved between edges (own
  // simulation probes) is named first.
  always @(issue_stall or ret0_valid or ret1_valid or dma_req_ready or dma_rsp_valid)
    if (core_checks_on && !at_core_edge()) begin
      #(0.001);
      fail($sformatf("core-domain handshake output changed between core_clk edges (issue_stall %b, ret0_valid %b, ret1_valid %b, dma_req_ready %b, dma_rsp_valid %b)",
                     issue_stall, ret0_valid, ret1_valid, dma_req_ready, dma_rsp_valid));
    end

  always @(csr_ack)
    if (csr_checks_on && !at_csr_edge()) begin
      #(0.001);
      fail($sformatf("csr_ack went %b between csr_clk edges", csr_ack));
    end

  // ==========================================================================
  // Own simulation probes
  // ==========================================================================

  // The own simulation binds probes into this bench that look inside the
  // design. They set probes_present, count DMA takes beside a result
  // backlog, take stores off bounded_stores once their SRAM holds them,
  // count the stores that reach the head age limit, and count the cycles in
  // which a load in the check stage is covered on some of its lanes.
  // The sign-off bench keeps to the ports and runs without them.
  bit             probes_present    = 1'b0;
  int             backlog_takes     = 0;
  int             bounded_worst     = 0;
  int             bounded_checked   = 0;
  bounded_store_t bounded_stores [$];
  int             aged_stores       = 0;
  int             aged_contested    = 0;
  int             head_cycles_worst = 0;
  int             held_cycles       = 0;
  int             held_beside_load  = 0;
  int             held_behind_store = 0;

  // ==========================================================================
  // Reference memory
  // ==========================================================================

  // Program-order value of every doubleword, updated when an operation is
  // accepted. Bytes never written hold the unknown power-up content, which is
  // learnt from the first read of each byte.
  logic [63:0] model_value [DOUBLEWORDS];
  logic [7:0]  model_known [DOUBLEWORDS];
  logic [63:0] power_up_value [DOUBLEWORDS];
  logic [7:0]  power_up_known [DOUBLEWORDS];

  // Every value held since the last settle point (candidates for DMA reads)
  version_t    history [DOUBLEWORDS][$];
  bit          changed [DOUBLEWORDS];
  int          changed_list [$];
  bit          core_written [DOUBLEWORDS];

  // Doublewords whose content is one of several after a core-domain reset
  bit          uncertain [DOUBLEWORDS];
  version_t    candidates [DOUBLEWORDS][$];
  int          uncertain_list [$];

  // DMA writes are confirmed by a later DMA read response
  int          dma_write_seq;
  int          dma_confirmed_seq;
  int          dma_last_write [DOUBLEWORDS];

  function automatic version_t current_version(input logic [11:0] dw);
    version_t version;
    version.value = model_value[dw];
    version.known = model_known[dw];
    return version;
  endfunction

  function automatic void record_change(input logic [11:0] dw);
    history[dw].push_back(current_version(dw));
    if (!changed[dw]) begin
      changed[dw] = 1'b1;
      changed_list.push_back(int'(dw));
    end
  endfunction

  function automatic void init_model();
    for (int dw = 0; dw < DOUBLEWORDS; dw++) begin
      model_value[dw]    = '0;
      model_known[dw]    = '0;
      power_up_value[dw] = '0;
      power_up_known[dw] = '0;
      history[dw].delete();
      history[dw].push_back(current_version(dw[11:0]));
      changed[dw]        = 1'b0;
      core_written[dw]   = 1'b0;
      uncertain[dw]      = 1'b0;
      candidates[dw].delete();
      dma_last_write[dw] = 0;
    end
    changed_list.delete();
    uncertain_list.delete();
    dma_write_seq     = 0;
    dma_confirmed_seq = 0;
  endfunction

  // Fill bytes of a version that still hold power-up content
  function automatic version_t with_power_up(input logic [11:0] dw, input version_t version);
    version_t result;
    result = version;
    for (int i = 0; i < 8; i++)
      if (!result.known[i] && power_up_known[dw][i]) begin
        result.value[8*i +: 8] = power_up_value[dw][8*i +: 8];
        result.known[i]        = 1'b1;
      end
    return result;
  endfunction

  function automatic void learn_power_up(input logic [11:0] dw, input int lane, input logic [7:0] value);
    power_up_value[dw][8*lane +: 8] = value;
    power_up_known[dw][lane]        = 1'b1;
    if (!model_known[dw][lane]) begin
      model_value[dw][8*lane +: 8] = value;
      model_known[dw][lane]        = 1'b1;
    end
  endfunction

  function automatic bit version_matches(input logic [11:0] dw, input version_t version,
                                         input logic [63:0] data);
    version_t full;
    full = with_power_up(dw, version);
    for (int i = 0; i < 8; i++)
      if (full.known[i] && full.value[8*i +: 8] != data[8*i +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void apply_write(input logic [11:0] dw, input logic [63:0] wdata,
                                      input logic [7:0] be);
    model_value[dw] = merge_bytes(model_value[dw], wdata, be);
    model_known[dw] = model_known[dw] | be;
    record_change(dw);
  endfunction

  // Accepted stores are known to be in the banks once the port has been idle
  // for a while, so the candidate lists start again from the present values.
  function automatic void settle_history();
    foreach (changed_list[i]) begin
      int dw;
      dw = changed_list[i];
      if (changed[dw] && !uncertain[dw]) begin
        history[dw].delete();
        history[dw].push_back(current_version(dw[11:0]));
        changed[dw]      = 1'b0;
        core_written[dw] = 1'b0;
      end
    end
    changed_list.delete();
    for (int dw = 0; dw < DOUBLEWORDS; dw++)
      if (changed[dw])
        changed_list.push_back(dw);
  endfunction

  // A core-domain reset leaves each changed doubleword at one of the values
  // it held since the last settle point.
  function automatic void mark_uncertain();
    foreach (changed_list[i]) begin
      int dw;
      dw = changed_list[i];
      if (changed[dw] && !uncertain[dw] && history[dw].size() > 1) begin
        uncertain[dw] = 1'b1;
        candidates[dw] = history[dw];
        uncertain_list.push_back(dw);
      end
    end
  endfunction

  function automatic bit core_usable(input logic [11:0] dw);
    return !uncertain[dw] && (dma_last_write[dw] <= dma_confirmed_seq);
  endfunction

  // ==========================================================================
  // Counter truth
  // ==========================================================================

  int          true_loads;
  int          true_stores;
  int          true_dma;
  int          true_stall_low;
  int          true_stall_high;
  int          true_cycles;

  localparam int SAMPLE_DEPTH = 4096;

  // Counts one core cycle back, since every count includes its event one
  // cycle after it
  int          lagged_loads;
  int          lagged_stores;
  int          lagged_dma;
  int          lagged_stall_low;

  int          sample_loads_low   [SAMPLE_DEPTH];
  int          sample_loads       [SAMPLE_DEPTH];
  int          sample_stores_low  [SAMPLE_DEPTH];
  int          sample_stores      [SAMPLE_DEPTH];
  int          sample_dma_low     [SAMPLE_DEPTH];
  int          sample_dma         [SAMPLE_DEPTH];
  int          sample_stall_low   [SAMPLE_DEPTH];
  int          sample_stall_high  [SAMPLE_DEPTH];
  int          sample_cycles      [SAMPLE_DEPTH];

  // Largest count of each counter before any core reset
  int          max_final_loads;
  int          max_final_stores;
  int          max_final_dma;
  int          max_final_stall;
  int          max_final_cycles;

  always @(posedge csr_clk) begin
    int slot;
    csr_cycle = csr_cycle + 1;
    slot = csr_cycle % SAMPLE_DEPTH;
    sample_loads_low[slot]  = lagged_loads;
    sample_loads[slot]      = true_loads;
    sample_stores_low[slot] = lagged_stores;
    sample_stores[slot]     = true_stores;
    sample_dma_low[slot]    = lagged_dma;
    sample_dma[slot]        = true_dma;
    sample_stall_low[slot]  = lagged_stall_low;
    sample_stall_high[slot] = true_stall_high;
    sample_cycles[slot]     = true_cycles;
  end

  // ==========================================================================
  // Core port driver and model
  // ==========================================================================

  packet_t     core_queue [$];
  packet_t     core_presented;
  bit          core_accept_pending;
  bit          core_stall_seen;
  load_t       load_queue [$];
  int          load_serial;
  int          accepted_packets;
  int          last_accept_cycle;
  int          last_return_cycle;
  int          mark_cycle;

  // Throughput window
  bit          measure_armed;
  int          measure_first;
  int          measure_skip;
  int          measure_length;
  int          measure_count;
  int          worst_latency;
  int          probe_latency [$];
  int          first_access_latency;
  int          first_accept_wait;

  function automatic logic [31:0] address_of(input logic [11:0] dw);
    logic [31:0] upper;
    upper = random32();
    return {upper[16:0], dw, upper[19:17]};
  endfunction

  function automatic slot_t junk_slot();
    slot_t slot;
    logic [11:0] dw;
    dw = make_dw(random_below(BANKS), random_below(16));
    slot.valid = random32() % 2 == 0;
    slot.op    = random32() % 4;
    slot.addr  = address_of(dw);
    slot.wdata = random64();
    slot.be    = random32() % 256;
    slot.tag   = random32() % 64;
    slot.flags = 0;
    return slot;
  endfunction

  function automatic void drive_slots(input slot_t slot0, input slot_t slot1);
    req0_valid = slot0.valid;
    req0_op    = slot0.op;
    req0_addr  = slot0.addr;
    req0_wdata = slot0.wdata;
    req0_be    = slot0.be;
    req0_tag   = slot0.tag;
    req1_valid = slot1.valid;
    req1_op    = slot1.op;
    req1_addr  = slot1.addr;
    req1_wdata = slot1.wdata;
    req1_be    = slot1.be;
    req1_tag   = slot1.tag;
  endfunction

  function automatic void drive_idle();
    slot_t slot0;
    slot_t slot1;
    slot0 = junk_slot();
    slot1 = junk_slot();
    slot0.valid = 1'b0;
    slot1.valid = 1'b0;
    drive_slots(slot0, slot1);
  endfunction

  task automatic accept_slot(input slot_t slot, input int accept_cycle);
    logic [11:0] dw;
    load_t       entry;
    dw = doubleword_of(slot.addr);
    if (slot.op[0]) begin
      if (uncertain[dw] || !core_usable(dw))
        fail($sformatf("testbench sent a store to doubleword %03h that is not settled", dw));
      true_stores = true_stores + 1;
      if ((slot.flags & FLAG_WRITE_BOUND) != 0)
        bounded_stores.push_back('{dw: dw, wdata: slot.wdata, be: slot.be, accept_cycle: accept_cycle});
      if (slot.be != 8'h00) begin
        core_written[dw] = 1'b1;
        apply_write(dw, slot.wdata, slot.be);
      end
    end else begin
      if ((uncertain[dw] && (slot.flags & FLAG_RESOLVE) == 0) || !core_usable(dw) && !uncertain[dw])
        fail($sformatf("testbench sent a load to doubleword %03h that is not settled", dw));
      true_loads = true_loads + 1;
      entry.tag          = slot.tag;
      entry.dw           = dw;
      entry.be           = slot.be;
      entry.sign         = slot.op[1];
      entry.snap         = current_version(dw);
      entry.accept_cycle = accept_cycle;
      entry.flags        = slot.flags;
      entry.serial       = load_serial;
      load_serial        = load_serial + 1;
      load_queue.push_back(entry);
    end
  endtask

  task automatic accept_packet(input packet_t packet, input int accept_cycle);
    int count;
    count = 0;
    if (packet.slot0.valid) begin
      accept_slot(packet.slot0, accept_cycle);
      count = count + 1;
    end
    if (packet.slot1.valid) begin
      accept_slot(packet.slot1, accept_cycle);
      count = count + 1;
    end
    if (count > 0) begin
      accepted_packets  = accepted_packets + 1;
      last_accept_cycle = accept_cycle;
    end
    if (((packet.slot0.flags | packet.slot1.flags) & FLAG_FIRST) != 0)
      first_accept_wait = accept_cycle;
    if (((packet.slot0.flags | packet.slot1.flags) & FLAG_MARK) != 0)
      mark_cycle = accept_cycle;
    if (measure_armed && count > 0) begin
      if (measure_first < 0)
        measure_first = accept_cycle;
      if (accept_cycle >= measure_first + measure_skip &&
          accept_cycle < measure_first + measure_skip + measure_length)
        measure_count = measure_count + count;
    end
  endtask

  // --------------------------------------------------------------------------
  // Load returns
  // --------------------------------------------------------------------------

  task automatic check_return(input int lane, input logic [5:0] tag, input logic [63:0] data);
    load_t       entry;
    version_t    snap;
    logic [63:0] expected;
    int          latency;
    int          lo;
    bit          found;
    if (load_queue.size() == 0)
      fail($sformatf("ret%0d_valid high with no load outstanding (tag %0d, data %s)",
                     lane, tag, hex64(data)));
    entry = load_queue.pop_front();
    latency = core_cycle - entry.accept_cycle;
    last_return_cycle = core_cycle;
    if (tag != entry.tag)
      fail($sformatf("ret%0d tag of load %0d (doubleword %03h, accepted in cycle %0d): expected %0d, got %0d",
                     lane, entry.serial, entry.dw, entry.accept_cycle, entry.tag, tag));

    // Loads after a core-domain reset that pick one of the candidates
    if ((entry.flags & FLAG_RESOLVE) != 0) begin
      found = 1'b0;
      foreach (candidates[entry.dw][i])
        if (version_matches(entry.dw, candidates[entry.dw][i], data))
          found = 1'b1;
      if (!found)
        fail($sformatf("doubleword %03h after core reset: got %s, which it never held since the last settle point",
                       entry.dw, hex64(data)));
      model_value[entry.dw] = data;
      model_known[entry.dw] = 8'hFF;
      uncertain[entry.dw]   = 1'b0;
      candidates[entry.dw].delete();
      history[entry.dw].delete();
      history[entry.dw].push_back(current_version(entry.dw));
      changed[entry.dw]      = 1'b0;
      core_written[entry.dw] = 1'b0;
    end else begin
      snap = with_power_up(entry.dw, entry.snap);
      lo = lowest_set(entry.be);
      for (int i = 0; i < 8; i++)
        if (entry.be[i] && !snap.known[i]) begin
          learn_power_up(entry.dw, i, data[8*(i-lo) +: 8]);
          snap.value[8*i +: 8] = data[8*(i-lo) +: 8];
          snap.known[i] = 1'b1;
        end
      expected = load_result(snap.value, entry.be, entry.sign);
      if (data !== expected)
        fail($sformatf("ret%0d data of load %0d (tag %0d, doubleword %03h, be %02h, sign %0d, accepted in cycle %0d): expected %s, got %s",
                       lane, entry.serial, entry.tag, entry.dw, entry.be, entry.sign,
                       entry.accept_cycle, hex64(expected), hex64(data)));
    end
    loads_checked = loads_checked + 1;

    // Latency
    if ((entry.flags & FLAG_EXACT_LATENCY) != 0 && latency != CONFLICT_FREE_LATENCY)
      fail($sformatf("load %0d to bank %0d row %0d accepted in cycle %0d with no conflict returned in cycle %0d, expected %0d",
                     entry.serial, bank_of(entry.dw), row_of(entry.dw), entry.accept_cycle,
                     latency, CONFLICT_FREE_LATENCY));
    if ((entry.flags & FLAG_FORWARD_LATENCY) != 0 && latency != FORWARD_LATENCY)
      fail($sformatf("forwarded load %0d to doubleword %03h with no older load outstanding, accepted in cycle %0d, returned in cycle %0d, expected %0d",
                     entry.serial, entry.dw, entry.accept_cycle, latency, FORWARD_LATENCY));
    if ((entry.flags & FLAG_LATENCY_LIMIT) != 0 && latency > LATENCY_LIMIT)
      fail($sformatf("load %0d to doubleword %03h accepted in cycle %0d returned in cycle %0d, beyond the limit of %0d",
                     entry.serial, entry.dw, entry.accept_cycle, latency, LATENCY_LIMIT));
    if ((entry.flags & FLAG_MEASURE) != 0 && latency > worst_latency)
      worst_latency = latency;
    if ((entry.flags & FLAG_PROBE) != 0)
      probe_latency.push_back(latency);
    if ((entry.flags & FLAG_FIRST) != 0)
      first_access_latency = latency;
  endtask

  // ==========================================================================
  // DMA port driver and model
  // ==========================================================================

  dma_t        dma_queue [$];
  dma_t        dma_presented;
  bit          dma_accept_pending;
  int          dma_gap_percent;
  int          dma_ready_percent;
  dma_read_t   dma_read_queue [$];
  bit          dma_rsp_pending;
  logic [63:0] dma_rsp_pending_data;
  bit          dma_rsp_held;
  logic [63:0] dma_rsp_held_data;
  int          last_dma_response_cycle;
  int          dma_stale_exact;
  int          dma_first_accept;

  function automatic void dma_drive_junk();
    logic [11:0] dw;
    dw = make_dw(random_below(BANKS), random_range(DMA_ROW_FIRST, ROWS - 1));
    dma_req_valid = random32() % 2 == 0;
    dma_req_write = random32() % 2 == 0;
    dma_req_addr  = dw;
    dma_req_wdata = random64();
    dma_req_be    = random32() % 256;
  endfunction

  task automatic accept_dma(input dma_t request, input int accept_cycle);
    dma_read_t entry;
    true_dma = true_dma + 1;
    if (request.write) begin
      if (core_written[request.dw] || uncertain[request.dw])
        fail($sformatf("testbench sent a DMA write to doubleword %03h in core use", request.dw));
      dma_write_seq = dma_write_seq + 1;
      dma_last_write[request.dw] = dma_write_seq;
      if (request.be != 8'h00)
        apply_write(request.dw, request.wdata, request.be);
    end else begin
      entry.dw           = request.dw;
      entry.snap         = current_version(request.dw);
      entry.write_seq    = dma_write_seq;
      entry.accept_cycle = accept_cycle;
      entry.exact_until  = request.exact_until;
      entry.fresh        = request.fresh;
      if (request.exact_until >= 0 || request.fresh)
        entry.snap = request.expected;
      dma_read_queue.push_back(entry);
    end
  endtask

  task automatic check_dma_response(input logic [63:0] data);
    dma_read_t entry;
    version_t  snap;
    bit        found;
    if (dma_read_queue.size() == 0)
      fail($sformatf("DMA response %s with no read outstanding", hex64(data)));
    entry = dma_read_queue.pop_front();
    last_dma_response_cycle = core_cycle;
    if (entry.write_seq > dma_confirmed_seq)
      dma_confirmed_seq = entry.write_seq;

    // A store past its write bound is always seen
    if (entry.fresh) begin
      if (!version_matches(entry.dw, entry.snap, data))
        fail($sformatf("DMA read of doubleword %03h (accepted in cycle %0d, after the write bound of its store) returned %s, expected %s",
                       entry.dw, entry.accept_cycle, hex64(data), hex64(entry.snap.value)));
    end

    // A store still buffered when the read reached its bank is never seen
    else if (entry.exact_until >= 0 && core_cycle <= entry.exact_until) begin
      if (!version_matches(entry.dw, entry.snap, data))
        fail($sformatf("DMA read of doubleword %03h (accepted in cycle %0d) returned %s, expected %s from the bank while the store was still buffered",
                       entry.dw, entry.accept_cycle, hex64(data), hex64(entry.snap.value)));
      dma_stale_exact = dma_stale_exact + 1;
    end else if (uncertain[entry.dw]) begin
      found = 1'b0;
      foreach (candidates[entry.dw][i])
        if (version_matches(entry.dw, candidates[entry.dw][i], data))
          found = 1'b1;
      if (!found)
        fail($sformatf("DMA read of doubleword %03h returned %s, which it never held", entry.dw, hex64(data)));
    end else if (core_written[entry.dw]) begin
      found = 1'b0;
      foreach (history[entry.dw][i])
        if (version_matches(entry.dw, history[entry.dw][i], data))
          found = 1'b1;
      if (!found)
        fail($sformatf("DMA read of doubleword %03h (accepted in cycle %0d) returned %s, which it did not hold between request and response (now %s)",
                       entry.dw, entry.accept_cycle, hex64(data), hex64(model_value[entry.dw])));
    end else begin
      snap = with_power_up(entry.dw, entry.snap);
      for (int i = 0; i < 8; i++)
        if (!snap.known[i]) begin
          learn_power_up(entry.dw, i, data[8*i +: 8]);
          snap.value[8*i +: 8] = data[8*i +: 8];
        end
      if (data !== snap.value)
        fail($sformatf("DMA read of doubleword %03h (accepted in cycle %0d): expected %s, got %s",
                       entry.dw, entry.accept_cycle, hex64(snap.value), hex64(data)));
    end
    dma_reads_checked = dma_reads_checked + 1;
  endtask

  // ==========================================================================
  // Core clock: acceptance at the rising edge
  // ==========================================================================

  always @(posedge core_clk) begin
    lagged_loads     = true_loads;
    lagged_stores    = true_stores;
    lagged_dma       = true_dma;
    lagged_stall_low = true_stall_low;
    core_cycle = core_cycle + 1;
    if (!core_rst_n)
      core_edges_after_rise = 0;
    else if (core_edges_after_rise < 1000000)
      core_edges_after_rise = core_edges_after_rise + 1;
    if (core_edges_since_fall < 1000000)
      core_edges_since_fall = core_edges_since_fall + 1;
    if (!core_rst_n && core_edges_since_fall >= 2)
      core_checks_on = 1'b1;
    if (core_in_reset && core_rst_n && core_edges_after_rise >= core_open_edge())
      core_in_reset = 1'b0;
    if (!core_in_reset)
      true_cycles = true_cycles + 1;

    // Stall count, one edge either side of the reset release allowed
    if (core_stall_seen && core_edges_after_rise >= 2)
      true_stall_high = true_stall_high + 1;
    if (core_stall_seen && core_edges_after_rise >= core_open_edge() + 1)
      true_stall_low = true_stall_low + 1;

    // Transfers follow the ports
    if (core_accept_pending) begin
      core_accept_pending = 1'b0;
      if (core_queue.size() > 0) begin
        void'(core_queue.pop_front());
        accept_packet(core_presented, core_cycle - 1);
      end
    end

    if (dma_accept_pending) begin
      dma_accept_pending = 1'b0;
      if (dma_queue.size() > 0) begin
        void'(dma_queue.pop_front());
        if (dma_first_accept < 0)
          dma_first_accept = core_cycle - 1;
        accept_dma(dma_presented, core_cycle - 1);
      end
    end

    if (dma_rsp_pending) begin
      dma_rsp_pending = 1'b0;
      check_dma_response(dma_rsp_pending_data);
    end

    // The logic enters reset one edge after the ports close
    if (core_drop_pending && core_edges_since_fall >= core_drop_edge()) begin
      core_drop_pending = 1'b0;
      core_in_reset     = 1'b1;
      core_reset_acts();
    end
  end

  // Edge at which the core logic enters reset: everything in flight is
  // dropped, and packets not yet presented are not sent
  task automatic core_reset_acts();
    if (true_loads > max_final_loads)
      max_final_loads = true_loads;
    if (true_stores > max_final_stores)
      max_final_stores = true_stores;
    if (true_dma > max_final_dma)
      max_final_dma = true_dma;
    if (true_stall_high > max_final_stall)
      max_final_stall = true_stall_high;
    if (true_cycles > max_final_cycles)
      max_final_cycles = true_cycles;
    core_epoch = core_epoch + 1;
    core_queue.delete();
    dma_queue.delete();
    load_queue.delete();
    bounded_stores.delete();
    dma_read_queue.delete();
    dma_rsp_held = 1'b0;
    dma_confirmed_seq = dma_write_seq;
    mark_uncertain();
    true_loads      = 0;
    true_stores     = 0;
    true_dma        = 0;
    true_stall_low  = 0;
    true_stall_high = 0;
    true_cycles     = 0;
    last_return_cycle = core_cycle;
    last_dma_response_cycle = core_cycle;
  endtask

  // ==========================================================================
  // Core clock: checks and drive at the falling edge
  // ==========================================================================

  always @(negedge core_clk) begin
    if (core_checks_on && !finished) begin

      // Ports closed from the second edge after core_rst_n falls (third when
      // the fall is close to the first edge) until the fourth edge after it
      // rises, and open at that edge (fifth when the rise is close)
      if (core_ports_closed() &&
          (issue_stall !== 1'b1 || dma_req_ready !== 1'b0 || ret0_valid !== 1'b0 ||
           ret1_valid !== 1'b0 || dma_rsp_valid !== 1'b0))
        fail($sformatf("core ports open %0d edges after core_rst_n fell and %0d after it rose: issue_stall %b, ret0_valid %b, ret1_valid %b, dma_req_ready %b, dma_rsp_valid %b",
                       core_edges_since_fall, core_edges_after_rise, issue_stall, ret0_valid, ret1_valid,
                       dma_req_ready, dma_rsp_valid));
      if (core_open_check_pending && core_rst_n && core_edges_after_rise >= core_open_edge()) begin
        core_open_check_pending = 1'b0;
        if (issue_stall !== 1'b0 || dma_req_ready !== 1'b1)
          fail($sformatf("core ports still closed %0d edges after core_rst_n rose: issue_stall %b, dma_req_ready %b",
                         core_edges_after_rise, issue_stall, dma_req_ready));
      end

      // Returns
      if (ret0_valid === 1'bx || ret1_valid === 1'bx || issue_stall === 1'bx ||
          dma_req_ready === 1'bx || dma_rsp_valid === 1'bx)
        fail("unknown value on a core-domain valid, ready or stall output");
      if (ret1_valid && !ret0_valid)
        fail("ret1_valid high without ret0_valid");
      if (ret0_valid)
        check_return(0, ret0_tag, ret0_data);
      if (ret1_valid)
        check_return(1, ret1_tag, ret1_data);

      // DMA response, no earlier than cycle 4 after its read, held until it
      // transfers
      if (dma_rsp_valid && !dma_rsp_held && dma_read_queue.size() > 0 &&
          core_cycle < dma_read_queue[0].accept_cycle + 4)
        fail($sformatf("DMA response in cycle %0d after its read, expected 4 at the earliest",
                       core_cycle - dma_read_queue[0].accept_cycle));
      if (dma_rsp_valid && dma_rsp_held && dma_rsp_data !== dma_rsp_held_data)
        fail($sformatf("dma_rsp_data changed from %s to %s while dma_rsp_valid was held",
                       hex64(dma_rsp_held_data), hex64(dma_rsp_data)));
      if (!dma_rsp_valid && dma_rsp_held &&
          !(core_edges_since_fall >= CORE_PORT_CLOSE_EDGE && (!core_rst_n || core_edges_after_rise < core_open_edge())))
        fail("dma_rsp_valid fell before the response transferred");
    end

    // Response ready for this cycle
    dma_rsp_ready = chance(dma_ready_percent);
    dma_rsp_held  = 1'b0;
    if (core_checks_on && dma_rsp_valid === 1'b1) begin
      if (dma_rsp_ready) begin
        dma_rsp_pending      = 1'b1;
        dma_rsp_pending_data = dma_rsp_data;
      end else begin
        dma_rsp_held      = 1'b1;
        dma_rsp_held_data = dma_rsp_data;
      end
    end

    // Core request for this cycle; junk while stalled is never accepted
    core_stall_seen = issue_stall === 1'b1;
    core_accept_pending = 1'b0;
    if (issue_stall !== 1'b0 || !core_checks_on) begin
      drive_slots(junk_slot(), junk_slot());
      if (core_queue.size() > 0 && core_queue[0].bubble)
        void'(core_queue.pop_front());
    end else if (core_queue.size() > 0 && core_queue[0].bubble) begin
      void'(core_queue.pop_front());
      drive_idle();
    end else if (core_queue.size() > 0) begin
      core_presented = core_queue[0];
      drive_slots(core_presented.slot0, core_presented.slot1);
      core_accept_pending = 1'b1;
    end else begin
      drive_idle();
    end

    // DMA request for this cycle
    dma_accept_pending = 1'b0;
    if (dma_req_ready !== 1'b1 || !core_checks_on) begin
      dma_drive_junk();
    end else if (dma_queue.size() > 0 && !chance(dma_gap_percent)) begin
      dma_presented = dma_queue[0];
      dma_req_valid = 1'b1;
      dma_req_write = dma_presented.write;
      dma_req_addr  = dma_presented.dw;
      dma_req_wdata = dma_presented.write ? dma_presented.wdata : random64();
      dma_req_be    = dma_presented.write ? dma_presented.be : random32() % 256;
      dma_accept_pending = 1'b1;
    end else begin
      dma_drive_junk();
      dma_req_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  bit          csr_busy;
  bit          csr_pending;
  csr_t        csr_next;
  bit          csr_active;
  bit          csr_complete;
  bit          csr_aborted;
  bit          csr_ack_previous;
  logic [31:0] csr_result;
  int          csr_start_cycle;
  int          csr_ack_cycle;
  int          csr_wait_cycles;
  int          csr_ack_edges_after_rise;
  int          csr_ack_epoch;
  bit          csr_ack_core_held;
  bit          csr_ack_before_drop;
  int          csr_ack_watermark;

  always @(posedge csr_clk) begin
    if (!csr_rst_n)
      csr_edges_after_rise = 0;
    else if (csr_edges_after_rise < 1000000)
      csr_edges_after_rise = csr_edges_after_rise + 1;
    if (csr_edges_since_fall < 1000000)
      csr_edges_since_fall = csr_edges_since_fall + 1;
    if (!csr_rst_n && csr_edges_since_fall >= 2)
      csr_checks_on = 1'b1;
    csr_in_reset = csr_edges_after_rise < CSR_ACK_OPEN_EDGE;

    // The register logic enters reset one edge after csr_ack closes
    if (csr_drop_pending && csr_edges_since_fall >= csr_drop_edge()) begin
      csr_drop_pending   = 1'b0;
      expected_watermark = WATERMARK_RESET;
    end
  end

  function automatic string transfer_kind();
    return csr_next.write ? "write" : "read";
  endfunction

  always @(negedge csr_clk) begin
    bit hold_now;
    hold_now = 1'b0;
    if (csr_checks_on && !finished) begin
      if (csr_ack === 1'bx)
        fail("csr_ack unknown");

      // csr_ack low from the second edge after csr_rst_n falls (third when
      // close) until the open edge after it rises
      if (csr_ack_closed() && csr_ack !== 1'b0)
        fail($sformatf("csr_ack high %0d csr_clk edges after csr_rst_n fell and %0d after it rose",
                       csr_edges_since_fall, csr_edges_after_rise));

      if (csr_ack === 1'b1) begin
        if (csr_ack_previous)
          fail("csr_ack high in two cycles in a row");
        if (!csr_active)
          fail("csr_ack high with no request");
        csr_result    = csr_rdata;
        csr_ack_cycle = csr_cycle;
        csr_ack_edges_after_rise = csr_rst_n ? csr_edges_after_rise : -1;
        csr_ack_epoch     = core_epoch;
        csr_ack_core_held = !core_rst_n && csr_cycle > core_fall_csr_cycle + CORE_RESET_ACK_CYCLES;
        csr_ack_watermark = expected_watermark;
        csr_ack_before_drop = csr_drop_pending;
        if (csr_next.write && csr_next.addr == REG_WATERMARK)
          expected_watermark = csr_next.wdata > WATERMARK_MAX ? WATERMARK_MAX : int'(csr_next.wdata);
        csr_active    = 1'b0;
        csr_complete  = 1'b1;
        hold_now      = 1'b1;
      end

      // While the core domain is held in reset, a transfer is acknowledged
      // within K cycles of the fall and in the cycle after its request.
      // Out of reset it is acknowledged at once, or within the bound after
      // the later reset release.
      if (csr_active && !core_rst_n && csr_rst_n && !csr_in_reset &&
          csr_cycle > core_fall_csr_cycle + CORE_RESET_ACK_CYCLES &&
          csr_cycle > csr_start_cycle + CORE_HELD_ACK_CYCLES)
        fail($sformatf("register %s of index %0d requested in register cycle %0d not acknowledged in cycle %0d, core_rst_n low since cycle %0d",
                       transfer_kind(), csr_next.addr, csr_start_cycle, csr_cycle, core_fall_csr_cycle));
      if (csr_active && core_rst_n && csr_rst_n && !csr_in_reset &&
          csr_cycle > csr_start_cycle + CSR_ACK_CYCLES &&
          csr_cycle > csr_release_cycle + CSR_BOUND_CYCLES &&
          csr_cycle > core_release_csr_cycle + CSR_BOUND_CYCLES)
        fail($sformatf("register %s of index %0d requested in register cycle %0d not acknowledged in cycle %0d, resets released in cycles %0d and %0d",
                       transfer_kind(), csr_next.addr, csr_start_cycle, csr_cycle, core_release_csr_cycle,
                       csr_release_cycle));
    end
    csr_ack_previous = csr_ack === 1'b1;

    // A requester reset with the register domain drops its request
    if (csr_active && csr_drop_on_reset && (csr_in_reset || !csr_rst_n)) begin
      csr_active   = 1'b0;
      csr_aborted  = 1'b1;
      csr_complete = 1'b1;
    end

    if (csr_active && !csr_in_reset && csr_rst_n)
      csr_wait_cycles = csr_wait_cycles + 1;
    if (csr_active && csr_wait_cycles > 400)
      fail($sformatf("register transfer to index %0d not acknowledged after 400 cycles", csr_next.addr));

    if (!csr_active && !hold_now) begin
      if (csr_pending && !(csr_drop_on_reset && (csr_in_reset || !csr_rst_n))) begin
        csr_req         = 1'b1;
        csr_write       = csr_next.write;
        csr_addr        = csr_next.addr;
        csr_wdata       = csr_next.wdata;
        csr_active      = 1'b1;
        csr_pending     = 1'b0;
        csr_start_cycle = csr_cycle;
        csr_wait_cycles = 0;
      end else begin
        csr_req   = 1'b0;
        csr_write = random32() % 2 == 0;
        csr_addr  = random32() % 64;
        csr_wdata = random32();
      end
    end
  end

  task automatic csr_transfer(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int latency);
    while (csr_busy)
      @(posedge csr_clk);
    csr_busy       = 1'b1;
    csr_next.write = write;
    csr_next.addr  = addr;
    csr_next.wdata = wdata;
    csr_complete   = 1'b0;
    csr_aborted    = 1'b0;
    csr_pending    = 1'b1;
    while (!csr_complete)
      @(posedge csr_clk);
    rdata    = csr_result;
    latency  = csr_ack_cycle - csr_start_cycle;
    csr_busy = 1'b0;
  endtask

  task automatic csr_write_register(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int          latency;
    csr_transfer(1'b1, addr, wdata, rdata, latency);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  int          expected_watermark;
  int          watermark_write_latency;
  int          last_forward;
  int          last_hold;
  int          last_forward_epoch;
  int          last_hold_epoch;
  int          zero_epoch [64];

  function automatic int max_final_of(input logic [5:0] addr);
    case (addr)
      REG_LOAD_COUNT:   return max_final_loads;
      REG_STORE_COUNT:  return max_final_stores;
      REG_DMA_COUNT:    return max_final_dma;
      REG_STALL_CYCLES: return max_final_stall;
      REG_HOLD_CYCLES:  return max_final_cycles;
      default:          return max_final_loads;
    endcase
  endfunction

  function automatic int sample_of(input int index, input logic [5:0] addr, input bit high);
    int slot;
    slot = index % SAMPLE_DEPTH;
    case (addr)
      REG_LOAD_COUNT:   return high ? sample_loads[slot] : sample_loads_low[slot];
      REG_STORE_COUNT:  return high ? sample_stores[slot] : sample_stores_low[slot];
      REG_DMA_COUNT:    return high ? sample_dma[slot] : sample_dma_low[slot];
      REG_STALL_CYCLES: return high ? sample_stall_high[slot] : sample_stall_low[slot];
      REG_HOLD_CYCLES:  return sample_cycles[slot];
      default:          return sample_loads[slot];
    endcase
  endfunction

  // A counter read returns a snapshot taken no earlier than 24 register
  // cycles before the acknowledge, and after the last register-domain reset
  // that the register logic entered before the acknowledge.
  // Until 24 cycles after a core reset is released it may also return a
  // snapshot from any time before that reset asserted.
  task automatic check_counter(input logic [5:0] addr, input logic [31:0] value, input int ack_cycle);
    int  earliest;
    int  low;
    int  high;
    bit  upper_only;
    bit  found;
    bit  settled;
    settled    = core_rst_n && ack_cycle - core_release_csr_cycle > CSR_BOUND_CYCLES;
    upper_only = addr == REG_FORWARD_COUNT || addr == REG_HOLD_CYCLES;
    high       = sample_of(ack_cycle, addr, 1'b1);
    earliest   = ack_cycle - CSR_BOUND_CYCLES;
    if (csr_release_cycle > earliest && csr_release_cycle < ack_cycle && !csr_ack_before_drop)
      earliest = csr_release_cycle;
    if (earliest < 1)
      earliest = 1;
    low = sample_of(earliest, addr, 1'b0);
    if (settled)
      found = upper_only ? value <= high : value >= low && value <= high;
    else
      found = value <= high || value <= max_final_of(addr);
    if (!found)
      fail($sformatf("register %0d read %0d at register cycle %0d, outside the true count %0d to %0d of the last %0d cycles",
                     addr, value, ack_cycle, low, high, ack_cycle - earliest));

    // While the core domain is held in reset the counters read their reset
    // value, and once a counter has read 0 no count from before the reset
    // comes back
    if (csr_ack_core_held && value != 0)
      fail($sformatf("register %0d read %0d at register cycle %0d, with core_rst_n low since cycle %0d",
                     addr, value, ack_cycle, core_fall_csr_cycle));
    if (value == 0)
      zero_epoch[addr] = csr_ack_epoch;
    else if (zero_epoch[addr] == csr_ack_epoch && value > high)
      fail($sformatf("register %0d read %0d at register cycle %0d after it read 0, above the count %0d since the core reset",
                     addr, value, ack_cycle, high));

    // Forward and hold counts only grow between reads of one reset epoch,
    // once no snapshot from before a core reset can be returned
    if (settled && addr == REG_FORWARD_COUNT) begin
      if (last_forward_epoch == core_epoch && value < last_forward)
        fail($sformatf("FORWARD_COUNT went down from %0d to %0d", last_forward, value));
      last_forward       = value;
      last_forward_epoch = core_epoch;
    end
    if (settled && addr == REG_HOLD_CYCLES) begin
      if (last_hold_epoch == core_epoch && value < last_hold)
        fail($sformatf("HOLD_CYCLES went down from %0d to %0d", last_hold, value));
      last_hold       = value;
      last_hold_epoch = core_epoch;
    end
  endtask

  task automatic csr_read_check(input logic [5:0] addr, output logic [31:0] value);
    int latency;
    csr_transfer(1'b0, addr, 32'h0, value, latency);
    if (csr_aborted)
      return;
    csr_reads_checked = csr_reads_checked + 1;
    case (addr)
      REG_ID:
        if (value !== ID_VALUE)
          fail($sformatf("ID read %08h, expected %08h", value, ID_VALUE));
      REG_WATERMARK:
        if (value !== csr_ack_watermark)
          fail($sformatf("WATERMARK read %08h, expected %0d", value, csr_ack_watermark));
      REG_LOAD_COUNT, REG_STORE_COUNT, REG_DMA_COUNT, REG_STALL_CYCLES,
      REG_FORWARD_COUNT, REG_HOLD_CYCLES:
        check_counter(addr, value, csr_ack_cycle);
      default:
        if (value !== 32'h0)
          fail($sformatf("unmapped register %0d read %08h, expected 0", addr, value));
    endcase
  endtask

  task automatic set_watermark(input logic [31:0] value);
    logic [31:0] rdata;
    int          latency;
    csr_transfer(1'b1, REG_WATERMARK, value, rdata, latency);
    if (csr_aborted)
      return;
    watermark_write_latency = latency;
  endtask

  task automatic wait_csr_cycles(input int count);
    repeat (count) @(posedge csr_clk);
  endtask

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  function automatic slot_t no_slot();
    slot_t slot;
    slot = junk_slot();
    slot.valid = 1'b0;
    return slot;
  endfunction

  function automatic slot_t load_slot(input logic [11:0] dw, input logic [7:0] be,
                                      input logic sign, input int flags);
    slot_t slot;
    slot.valid = 1'b1;
    slot.op    = {sign, 1'b0};
    slot.addr  = address_of(dw);
    slot.wdata = random64();
    slot.be    = be;
    slot.tag   = random32() % 64;
    slot.flags = flags;
    return slot;
  endfunction

  function automatic slot_t store_slot(input logic [11:0] dw, input logic [63:0] wdata,
                                       input logic [7:0] be);
    slot_t slot;
    slot.valid = 1'b1;
    slot.op    = {random32() % 2 == 0, 1'b1};
    slot.addr  = address_of(dw);
    slot.wdata = wdata;
    slot.be    = be;
    slot.tag   = random32() % 64;
    slot.flags = 0;
    return slot;
  endfunction

  function automatic packet_t make_packet(input slot_t slot0, input slot_t slot1);
    packet_t packet;
    packet.slot0  = slot0;
    packet.slot1  = slot1;
    packet.bubble = 1'b0;
    return packet;
  endfunction

  function automatic void push(input slot_t slot0, input slot_t slot1);
    core_queue.push_back(make_packet(slot0, slot1));
  endfunction

  function automatic void push_bubbles(input int count);
    packet_t packet;
    packet = make_packet(no_slot(), no_slot());
    packet.bubble = 1'b1;
    repeat (count)
      core_queue.push_back(packet);
  endfunction

  function automatic logic [7:0] random_load_be();
    int pick;
    pick = random_below(100);
    if (pick < 35)
      return 8'hFF;
    if (pick < 50)
      return 8'h01 << random_below(8);
    if (pick < 62)
      return 8'h03 << (2 * random_below(4));
    if (pick < 74)
      return 8'h0F << (4 * random_below(2));
    if (pick < 96)
      return random32() % 256;
    return 8'h00;
  endfunction

  function automatic logic [7:0] random_partial_be();
    logic [7:0] be;
    int         pick;
    pick = random_below(100);
    if (pick < 3)
      return 8'h00;
    if (pick < 40)
      be = 8'h0F << (4 * random_below(2));
    else if (pick < 60)
      be = 8'h01 << random_below(8);
    else
      be = random32() % 256;
    if (be == 8'hFF)
      be = 8'h7F;
    return be;
  endfunction

  // Random traffic shape
  int          traffic_load_percent;
  int          traffic_partial_percent;
  int          traffic_empty_percent;
  int          traffic_bubble_percent;
  int          traffic_reuse_percent;
  int          traffic_row_low;
  int          traffic_row_high;
  logic [15:0] traffic_banks;
  int          recent_dw [$];

  function automatic logic [11:0] random_core_dw();
    logic [11:0] dw;
    int          bank;
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (recent_dw.size() > 0 && chance(traffic_reuse_percent))
        dw = recent_dw[random_below(recent_dw.size())];
      else begin
        do
          bank = random_below(BANKS);
        while (!traffic_banks[bank]);
        dw = make_dw(bank, random_range(traffic_row_low, traffic_row_high));
      end
      if (core_usable(dw))
        return dw;
    end
    return make_dw(0, 0);
  endfunction

  function automatic slot_t random_core_slot();
    logic [11:0] dw;
    slot_t       slot;
    if (chance(traffic_empty_percent))
      return no_slot();
    dw = random_core_dw();
    recent_dw.push_back(int'(dw));
    if (recent_dw.size() > 12)
      void'(recent_dw.pop_front());
    if (chance(traffic_load_percent))
      slot = load_slot(dw, random_load_be(), random32() % 2 == 0, 0);
    else if (chance(traffic_partial_percent))
      slot = store_slot(dw, random64(), random_partial_be());
    else
      slot = store_slot(dw, random64(), 8'hFF);
    return slot;
  endfunction

  function automatic void push_random_packet();
    if (chance(traffic_bubble_percent))
      push_bubbles(1);
    else
      push(random_core_slot(), random_core_slot());
  endfunction

  function automatic void traffic_defaults();
    traffic_load_percent    = 55;
    traffic_partial_percent = 35;
    traffic_empty_percent   = 10;
    traffic_bubble_percent  = 15;
    traffic_reuse_percent   = 25;
    traffic_row_low         = 0;
    traffic_row_high        = 15;
    traffic_banks           = 16'hFFFF;
  endfunction

  // DMA traffic shape
  int          dma_write_percent;
  int          dma_read_row_low;
  int          dma_read_row_high;
  logic [15:0] dma_banks;

  function automatic dma_t dma_request(input logic write, input logic [11:0] dw,
                                       input logic [63:0] wdata, input logic [7:0] be);
    dma_t request;
    request.write       = write;
    request.dw          = dw;
    request.wdata       = wdata;
    request.be          = be;
    request.exact_until = -1;
    request.fresh       = 1'b0;
    request.expected    = '0;
    return request;
  endfunction

  function automatic int random_dma_bank();
    int bank;
    do
      bank = random_below(BANKS);
    while (!dma_banks[bank]);
    return bank;
  endfunction

  function automatic void push_random_dma();
    logic [11:0] dw;
    logic [7:0]  be;
    if (chance(dma_write_percent)) begin
      dw = make_dw(random_dma_bank(), random_range(DMA_ROW_FIRST, ROWS - 1));
      be = chance(50) ? 8'hFF : random_partial_be();
      dma_queue.push_back(dma_request(1'b1, dw, random64(), be));
    end else begin
      for (int attempt = 0; attempt < 16; attempt++) begin
        if (chance(50))
          dw = make_dw(random_dma_bank(), random_range(DMA_ROW_FIRST, ROWS - 1));
        else
          dw = make_dw(random_dma_bank(), random_range(dma_read_row_low, dma_read_row_high));
        if (!uncertain[dw])
          break;
      end
      if (!uncertain[dw])
        dma_queue.push_back(dma_request(1'b0, dw, 64'h0, 8'h00));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_core_idle();
    while (core_queue.size() > 0 || load_queue.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic dma_fence();
    if (dma_confirmed_seq < dma_write_seq)
      dma_queue.push_back(dma_request(1'b0, make_dw(0, DMA_ROW_FIRST), 64'h0, 8'h00));
  endtask

  task automatic wait_dma_idle();
    dma_fence();
    while (dma_queue.size() > 0 || dma_read_queue.size() > 0)
      @(negedge core_clk);
  endtask

  // Quiet ports long enough for every accepted store to reach its bank
  task automatic settle();
    wait_core_idle();
    wait_dma_idle();
    wait_core_cycles(64);
    settle_history();
  endtask

  // One load of each doubleword left uncertain by a core-domain reset
  task automatic resolve_uncertain();
    slot_t pending_slot;
    bit    have;
    have = 1'b0;
    while (uncertain_list.size() > 0) begin
      int dw;
      dw = uncertain_list.pop_front();
      if (!uncertain[dw])
        continue;
      if (!have) begin
        pending_slot = load_slot(dw[11:0], 8'hFF, 1'b0, FLAG_RESOLVE);
        have = 1'b1;
      end else begin
        push(pending_slot, load_slot(dw[11:0], 8'hFF, 1'b0, FLAG_RESOLVE));
        have = 1'b0;
      end
    end
    if (have)
      push(pending_slot, no_slot());
    wait_core_idle();
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int          watchdog_cycles;

  always @(negedge core_clk) begin
    if (!finished && core_checks_on && !core_in_reset) begin
      if (load_queue.size() > 0 && core_cycle - last_return_cycle > 3000)
        fail($sformatf("no load returned for 3000 cycles with %0d outstanding", load_queue.size()));
      if (core_queue.size() > 0 && core_cycle - last_accept_cycle > 3000 && core_edges_after_rise > 3000)
        fail("no packet accepted for 3000 cycles");
      if (dma_read_queue.size() > 0 && core_cycle - last_dma_response_cycle > 20000 &&
          core_cycle - dma_read_queue[0].accept_cycle > 20000)
        fail($sformatf("no DMA response for 20000 cycles with %0d reads outstanding", dma_read_queue.size()));
    end
    if (!finished && core_cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_cycles));
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "dmem_tb_tests.svh"

  initial begin
    finished           = 1'b0;
    traffic_stop       = 1'b1;
    traffic_running    = 1'b0;
    csr_background_stop    = 1'b1;
    csr_background_running = 1'b0;
    dma_rate_percent   = 50;
    probe_row          = 0;
    core_release_cycle = 0;
    core_cycle         = 0;
    csr_cycle          = 0;
    core_rst_n         = 1'b0;
    csr_rst_n          = 1'b0;
    core_edges_since_fall = 0;
    csr_edges_since_fall  = 0;
    core_in_reset      = 1'b0;
    csr_in_reset       = 1'b0;
    core_checks_on     = 1'b0;
    csr_checks_on      = 1'b0;
    core_edges_after_rise = 0;
    csr_edges_after_rise  = 0;
    core_epoch         = 0;
    core_release_csr_cycle     = -1000;
    core_fall_csr_cycle        = 0;
    csr_release_cycle  = -1000;
    core_fall_close    = 1'b0;
    core_rise_close    = 1'b0;
    csr_fall_close     = 1'b0;
    csr_rise_close     = 1'b0;
    core_drop_pending  = 1'b1;
    csr_drop_pending   = 1'b1;
    core_open_check_pending = 1'b0;
    csr_ack_edges_after_rise = -1;
    csr_ack_epoch      = 0;
    csr_ack_core_held  = 1'b0;
    csr_ack_before_drop = 1'b0;
    csr_ack_watermark  = WATERMARK_RESET;
    csr_drop_on_reset  = 1'b0;
    scan_en            = 1'b0;
    scan_mode          = 1'b0;
    scan_in            = 8'h00;
    core_accept_pending = 1'b0;
    core_stall_seen    = 1'b0;
    dma_accept_pending = 1'b0;
    dma_rsp_pending    = 1'b0;
    dma_rsp_held       = 1'b0;
    dma_rsp_ready      = 1'b0;
    dma_gap_percent    = 0;
    dma_ready_percent  = 100;
    dma_stale_exact    = 0;
    dma_first_accept   = 0;
    csr_busy           = 1'b0;
    csr_pending        = 1'b0;
    csr_active         = 1'b0;
    csr_complete       = 1'b0;
    csr_aborted        = 1'b0;
    csr_ack_previous   = 1'b0;
    csr_req            = 1'b0;
    csr_write          = 1'b0;
    csr_addr           = 6'h00;
    csr_wdata          = 32'h0;
    load_serial        = 0;
    accepted_packets   = 0;
    last_accept_cycle  = 0;
    last_return_cycle  = 0;
    last_dma_response_cycle = 0;
    mark_cycle         = -1;
    measure_armed      = 1'b0;
    measure_first      = -1;
    measure_skip       = 0;
    measure_length     = 1;
    measure_count      = 0;
    worst_latency      = 0;
    first_access_latency = -1;
    first_accept_wait  = -1;
    loads_checked      = 0;
    dma_reads_checked  = 0;
    csr_reads_checked  = 0;
    true_loads         = 0;
    true_stores        = 0;
    true_dma           = 0;
    true_stall_low     = 0;
    true_stall_high    = 0;
    true_cycles        = 0;
    last_forward       = 0;
    last_hold          = 0;
    last_forward_epoch = -1;
    last_hold_epoch    = -1;
    foreach (zero_epoch[i])
      zero_epoch[i] = -1;
    expected_watermark = WATERMARK_RESET;
    watermark_write_latency = 0;
    watchdog_cycles    = 400000;
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      sample_loads_low[i]  = 0;
      sample_loads[i]      = 0;
      sample_stores_low[i] = 0;
      sample_stores[i]     = 0;
      sample_dma_low[i]    = 0;
      sample_dma[i]        = 0;
      sample_stall_low[i]  = 0;
      sample_stall_high[i] = 0;
      sample_cycles[i]     = 0;
    end
    max_final_loads  = 0;
    max_final_stores = 0;
    max_final_dma    = 0;
    max_final_stall  = 0;
    max_final_cycles = 0;
    lagged_loads     = 0;
    lagged_stores    = 0;
    lagged_dma       = 0;
    lagged_stall_low = 0;
    drive_idle();
    dma_req_valid = 1'b0;
    dma_req_write = 1'b0;
    dma_req_addr  = '0;
    dma_req_wdata = '0;
    dma_req_be    = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 64'h0)
      rng_state = 64'h1;
    traffic_defaults();
    dma_write_percent = 40;
    dma_read_row_low  = 0;
    dma_read_row_high = 15;
    dma_banks         = 16'hFFFF;
    init_model();

    power_on_reset(test_name == "csr_reset");
    run_test();
    final_sweep();
    if (probes_present) begin
      $display("FIGURE age_limit_stores %0d", aged_stores);
      $display("FIGURE age_limit_contested_cycles %0d", aged_contested);
      $display("FIGURE head_store_cycles %0d", head_cycles_worst);
    end else
      $display("head age limit: not checked, this build has no probes");
    $display("loads checked %0d, DMA reads checked %0d, register reads checked %0d, core cycles %0d",
             loads_checked, dma_reads_checked, csr_reads_checked, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
