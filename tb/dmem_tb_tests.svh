// ============================================================================
// dmem_tb_tests.svh                     Testbench runs and their sequences
// ============================================================================

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit          traffic_stop;
  bit          traffic_running;
  int          dma_rate_percent;
  bit          csr_background_stop;
  bit          csr_background_running;
  int          core_release_cycle;

  // Even picosecond offset after a core rising edge
  function automatic real core_offset(input int percent);
    return 0.002 * $rtoi(core_period_ns * 5.0 * percent);
  endfunction

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_offset(random_range(20, 40)));
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic power_on_reset(input bit register_first);
    core_rst_n = 1'b0;
    csr_rst_n  = 1'b0;
    wait_core_cycles(8);
    if (!register_first)
      release_core_reset();
    while (csr_cycle < 4)
      @(posedge csr_clk);
    #(2.0);
    csr_rst_n = 1'b1;
    if (register_first) begin
      wait_core_cycles(20);
      release_core_reset();
    end
    wait_csr_cycles(CSR_BOUND_CYCLES + 4);
  endtask

  // Core-domain reset at a random point of a cycle; cycles = 0 gives a pulse
  // shorter than one cycle, with no rising edge while it is low.
  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    if (cycles == 0)
      #(core_offset(random_range(8, 14)));
    else
      #(core_offset(chance(50) ? random_range(10, 40) : random_range(60, 90)));
    core_rst_n = 1'b0;
    traffic_stop = 1'b1;
    core_queue.delete();
    dma_queue.delete();
    if (cycles == 0) begin
      #(core_offset(20));
      core_rst_n = 1'b1;
      core_release_cycle = core_cycle;
    end else begin
      repeat (cycles - 1) @(posedge core_clk);
      release_core_reset();
    end
  endtask

  task automatic csr_reset_pulse(input int cycles);
    @(posedge csr_clk);
    #(cycles == 0 ? 1.0 : (chance(50) ? 2.2 : 6.6));
    csr_reset_now(cycles);
  endtask

  task automatic csr_reset_now(input int cycles);
    csr_rst_n = 1'b0;
    if (cycles == 0) begin
      #(2.0);
    end else begin
      repeat (cycles) @(posedge csr_clk);
      #(3.4);
    end
    csr_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  task automatic traffic_thread(input int packets, input bit with_dma);
    int sent;
    sent = 0;
    traffic_running = 1'b1;
    while (!traffic_stop && (packets < 0 || sent < packets)) begin
      if (core_queue.size() < 6) begin
        push_random_packet();
        sent = sent + 1;
      end
      if (with_dma && dma_queue.size() < 3 && chance(dma_rate_percent))
        push_random_dma();
      @(negedge core_clk);
    end
    traffic_running = 1'b0;
  endtask

  task automatic dma_thread();
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      if (dma_queue.size() < 4 && chance(dma_rate_percent))
        push_random_dma();
      @(negedge core_clk);
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(input int packets, input bit with_dma);
    while (traffic_running)
      @(negedge core_clk);
    traffic_stop = 1'b0;
    fork
      traffic_thread(packets, with_dma);
    join_none
    @(negedge core_clk);
  endtask

  task automatic start_dma_traffic();
    while (traffic_running)
      @(negedge core_clk);
    traffic_stop = 1'b0;
    fork
      dma_thread();
    join_none
    @(negedge core_clk);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(negedge core_clk);
  endtask

  task automatic wait_traffic();
    while (traffic_running)
      @(negedge core_clk);
  endtask

  // Register reads of every counter in a loop, with watermark writes
  task automatic csr_background_thread(input bit write_watermark, input bit load_count_only);
    logic [31:0] value;
    logic [5:0]  addr;
    csr_background_running = 1'b1;
    while (!csr_background_stop) begin
      if (load_count_only)
        csr_read_check(REG_LOAD_COUNT, value);
      else if (write_watermark && chance(15))
        set_watermark(chance(10) ? 32'hFFFF_FFFF : random_below(40));
      else begin
        addr = chance(85) ? 6'(random_range(2, 7)) : 6'(random32() % 64);
        csr_read_check(addr, value);
      end
      if (!load_count_only && chance(30))
        wait_csr_cycles(random_range(1, 4));
    end
    csr_background_running = 1'b0;
  endtask

  task automatic start_csr_background(input bit write_watermark);
    csr_background_stop = 1'b0;
    fork
      csr_background_thread(write_watermark, 1'b0);
    join_none
    @(posedge csr_clk);
  endtask

  task automatic start_load_count_reads();
    csr_background_stop = 1'b0;
    fork
      csr_background_thread(1'b0, 1'b1);
    join_none
    @(posedge csr_clk);
  endtask

  task automatic stop_csr_background();
    csr_background_stop = 1'b1;
    while (csr_background_running)
      @(posedge csr_clk);
  endtask

  // ==========================================================================
  // Measurements
  // ==========================================================================

  task automatic arm_measure(input int skip, input int length);
    measure_armed  = 1'b1;
    measure_first  = -1;
    measure_skip   = skip;
    measure_length = length;
    measure_count  = 0;
  endtask

  function automatic real measured_rate();
    return real'(measure_count) / real'(measure_length);
  endfunction

  // Read every counter after a quiet period; each must equal the true count
  task automatic check_counters_quiet();
    logic [31:0] value;
    wait_core_idle();
    wait_dma_idle();
    wait_csr_cycles(CSR_BOUND_CYCLES + 2);
    for (int addr = REG_LOAD_COUNT; addr <= REG_DMA_COUNT; addr++)
      csr_read_check(6'(addr), value);
  endtask

  // One load alone, with no conflict: it must return in cycle 7
  task automatic isolated_load(input logic [11:0] dw);
    wait_core_idle();
    push(load_slot(dw, random_load_be(), random32() % 2 == 0, FLAG_EXACT_LATENCY), no_slot());
    wait_core_idle();
  endtask

  // Ten loads to one bank in ten cycles, for each bank: one operation a
  // cycle is no conflict, so every load returns in cycle 7
  task automatic bank_streams();
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_core_idle();
      for (int i = 0; i < 10; i++)
        push(load_slot(make_dw(bank, 100 + i), random_load_be(), random32() % 2 == 0, FLAG_EXACT_LATENCY),
             no_slot());
    end
    wait_core_idle();
  endtask

  // ==========================================================================
  // Watermark probe
  // ==========================================================================

  // A load every cycle to bank 9, the first packets also carrying a store to
  // that bank. While the buffer occupancy stays below the watermark the loads
  // keep the bank and no load is later than in the run without stores; once
  // it reaches the watermark a drain takes the bank and delays a load.
  int          probe_base [$];
  int          probe_row;

  task automatic probe_run(input int stores, input int loads, output int latencies [$]);
    wait_core_idle();
    wait_core_cycles(48);
    probe_latency.delete();
    for (int i = 0; i < loads; i++)
      push(load_slot(make_dw(9, 40 + i), 8'hFF, 1'b0, FLAG_PROBE),
           i < stores ? store_slot(make_dw(9, 160 + (probe_row + i) % 60), random64(), 8'hFF) : no_slot());
    probe_row = probe_row + stores;
    wait_core_idle();
    latencies = probe_latency;
  endtask

  task automatic probe_delayed(input int stores, output bit delayed);
    int latencies [$];
    probe_run(stores, stores + 16, latencies);
    delayed = 1'b0;
    for (int i = 0; i < latencies.size(); i++)
      if (latencies[i] > probe_base[i])
        delayed = 1'b1;
  endtask

  task automatic expect_watermark_in_use(input int watermark, input string when);
    bit delayed_6;
    bit delayed_12;
    if (probe_base.size() == 0)
      probe_run(0, 28, probe_base);
    probe_delayed(6, delayed_6);
    probe_delayed(12, delayed_12);
    $display("watermark probe %s: drains win over loads with 6 buffered %0d, with 12 buffered %0d (watermark %0d expected)",
             when, delayed_6, delayed_12, watermark);
    if (delayed_6 != (watermark <= 6) || delayed_12 != (watermark <= 12))
      fail($sformatf("%s: drain priority with 6 and 12 buffered stores is %0d and %0d, which does not match watermark %0d",
                     when, delayed_6, delayed_12, watermark));
  endtask

  // ==========================================================================
  // Store buffer jam
  // ==========================================================================

  // Fourteen partial stores to one bank hold it for two cycles each and give
  // their credit back only after the write, so with at most seven credits a
  // store queued behind them is still buffered 16 cycles after the first one
  // is accepted, and is not in its SRAM before cycle 19.
  localparam int JAM_STORES    = 14;
  localparam int JAM_HOLD      = 18;

  task automatic jam_store_buffer(input int bank);
    for (int i = 0; i < JAM_STORES / 2; i++)
      push(store_slot(make_dw(bank, 64 + 2 * i), random64(), 8'h5A),
           store_slot(make_dw(bank, 65 + 2 * i), random64(), 8'h3C));
    core_queue[core_queue.size() - JAM_STORES / 2].slot0.flags = FLAG_MARK;
    mark_cycle = -1;
  endtask

  // ==========================================================================
  // Final sweep
  // ==========================================================================

  task automatic final_sweep();
    int    sweep [$];
    slot_t first;
    stop_traffic();
    settle();
    for (int dw = 0; dw < DOUBLEWORDS; dw++)
      if (model_known[dw] != 8'h00 && !uncertain[dw])
        sweep.push_back(dw);
    for (int i = 0; i < sweep.size(); i += 2) begin
      first = load_slot(sweep[i][11:0], 8'hFF, 1'b0, 0);
      push(first, i + 1 < sweep.size() ? load_slot(sweep[i + 1][11:0], 8'hFF, 1'b1, 0) : no_slot());
      if (core_queue.size() > 64)
        wait_core_cycles(16);
    end
    for (int i = 0; i < 48 && sweep.size() > 0; i++)
      dma_queue.push_back(dma_request(1'b0, sweep[random_below(sweep.size())][11:0], 64'h0, 8'h00));
    wait_core_idle();
    wait_dma_idle();
    check_counters_quiet();
  endtask

  // ==========================================================================
  // workload: conflict-free stream with background DMA
  // ==========================================================================

  task automatic stream_packets(input int packets, input int load_percent, input logic [15:0] banks);
    int    bank_list [$];
    int    recent_store [$];
    int    position;
    slot_t slots [2];
    for (int bank = 0; bank < BANKS; bank++)
      if (banks[bank])
        bank_list.push_back(bank);
    position = 0;
    for (int k = 0; k < packets; k++) begin
      for (int s = 0; s < 2; s++) begin
        logic [11:0] dw;
        bit          busy;
        int          bank;
        bank = bank_list[position % bank_list.size()];
        position = position + 1;
        if (chance(load_percent)) begin
          do begin
            dw = make_dw(bank, random_range(0, CORE_ROW_LAST));
            busy = 1'b0;
            foreach (recent_store[i])
              if (recent_store[i] == int'(dw))
                busy = 1'b1;
          end while (busy);
          slots[s] = load_slot(dw, random_load_be(), random32() % 2 == 0, FLAG_MEASURE | FLAG_EXACT_LATENCY);
        end else begin
          dw = make_dw(bank, random_range(0, CORE_ROW_LAST));
          recent_store.push_back(int'(dw));
          if (recent_store.size() > 96)
            void'(recent_store.pop_front());
          slots[s] = store_slot(dw, random64(), 8'hFF);
        end
      end
      push(slots[0], slots[1]);
    end
  endtask

  task automatic test_workload();
    real rate;

    // Lone loads first: cycle 7 exactly
    for (int bank = 0; bank < 8; bank++)
      isolated_load(make_dw(bank, random_range(0, CORE_ROW_LAST)));

    // Two banks, one load each a cycle: the result slots keep up
    wait_core_cycles(20);
    arm_measure(0, 64);
    for (int k = 0; k < 64; k++)
      push(load_slot(make_dw(0, k), 8'hFF, 1'b0, FLAG_EXACT_LATENCY),
           load_slot(make_dw(1, k), 8'hFF, 1'b0, FLAG_EXACT_LATENCY));
    wait_core_idle();
    measure_armed = 1'b0;
    if (measure_count != 128)
      fail($sformatf("two-bank load stream: %0d loads accepted in the first 64 cycles, expected 128", measure_count));

    // Stream over banks 0 to 7, DMA reads and writes in banks 8 to 15
    dma_banks         = 16'hFF00;
    dma_read_row_low  = 0;
    dma_read_row_high = ROWS - 1;
    dma_write_percent = 30;
    dma_rate_percent  = 100;
    dma_ready_percent = 90;
    start_dma_traffic();
    wait_core_cycles(20);
    worst_latency = 0;
    arm_measure(100, 1200);
    stream_packets(1500, 70, 16'h00FF);
    wait_core_idle();
    measure_armed = 1'b0;
    stop_traffic();
    wait_dma_idle();

    rate = measured_rate();
    $display("stream: %0d accesses accepted in %0d cycles, %0d DMA reads checked",
             measure_count, measure_length, dma_reads_checked);
    $display("FIGURE stream_accesses_per_cycle %0.3f", rate);
    $display("FIGURE load_latency_cycles %0d", worst_latency);
    if (rate < 2.0)
      fail($sformatf("conflict-free stream sustained %0.3f accesses per cycle, below 2", rate));
  endtask

  // ==========================================================================
  // hazards: same-doubleword packets, forwarding and holds
  // ==========================================================================

  function automatic logic [7:0] pick_be(input int index);
    logic [7:0] choices [8];
    choices = '{8'hFF, 8'h0F, 8'hF0, 8'h3C, 8'h81, 8'h01, 8'h80, 8'h00};
    return choices[index % 8];
  endfunction

  // Both slot orders, full and partial cover, no stores buffered before
  task automatic same_packet_cases();
    logic [11:0] dw;
    for (int i = 0; i < 64; i++) begin
      dw = make_dw(random_below(BANKS), random_range(0, 7));
      case (i % 4)
        0: push(store_slot(dw, random64(), pick_be(i / 4)),
                load_slot(dw, pick_be(i / 4 + i / 32), random32() % 2 == 0, 0));
        1: push(load_slot(dw, pick_be(i / 4), random32() % 2 == 0, 0),
                store_slot(dw, random64(), pick_be(i / 4 + 3)));
        2: push(store_slot(dw, random64(), pick_be(i / 4)),
                store_slot(dw, random64(), pick_be(i / 4 + 1)));
        3: push(load_slot(dw, pick_be(i / 4), 1'b1, 0),
                load_slot(dw, pick_be(i / 4 + 2), 1'b0, 0));
      endcase
      push(load_slot(dw, 8'hFF, 1'b0, 0), chance(50) ? load_slot(dw, random_load_be(), 1'b1, 0) : no_slot());
      if (i % 8 == 7)
        wait_core_idle();
      else if (chance(50))
        push_bubbles(random_range(0, 3));
    end
    wait_core_idle();
  endtask

  // Forward and hold counts across one directed case, read in quiet periods
  int          forward_before;
  int          hold_before;

  task automatic read_forward_hold(output int forward, output int hold);
    logic [31:0] value;
    wait_core_idle();
    wait_csr_cycles(CSR_BOUND_CYCLES + 2);
    csr_read_check(REG_FORWARD_COUNT, value);
    forward = value;
    csr_read_check(REG_HOLD_CYCLES, value);
    hold = value;
  endtask

  task automatic expect_forward_hold(input string name, input int forwarded, input int hold_min, input int hold_max);
    int forward_after;
    int hold_after;
    read_forward_hold(forward_after, hold_after);
    $display("%s: FORWARD_COUNT +%0d, HOLD_CYCLES +%0d", name, forward_after - forward_before,
             hold_after - hold_before);
    if (forwarded >= 0 && forward_after - forward_before != forwarded)
      fail($sformatf("%s: FORWARD_COUNT rose by %0d, expected %0d", name, forward_after - forward_before, forwarded));
    if (hold_after - hold_before < hold_min || hold_after - hold_before > hold_max)
      fail($sformatf("%s: HOLD_CYCLES rose by %0d, expected %0d to %0d", name, hold_after - hold_before,
                     hold_min, hold_max));
    forward_before = forward_after;
    hold_before    = hold_after;
  endtask

  task automatic wait_mark();
    while (mark_cycle < 0)
      @(negedge core_clk);
  endtask

  // Stores behind a jam are still buffered when the loads below are checked
  task automatic buffered_store_cases();
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] z;
    logic [11:0] w;
    dma_t        probe;

    read_forward_hold(forward_before, hold_before);

    // Full cover from one store and from two, youngest store wins per lane
    settle();
    x = make_dw(3, 20);
    y = make_dw(4, 20);
    z = make_dw(5, 20);
    probe = dma_request(1'b0, x, 64'h0, 8'h00);
    probe.expected = current_version(x);
    jam_store_buffer(0);
    push(store_slot(x, random64(), 8'hFF), store_slot(x, random64(), 8'h0F));
    push(store_slot(y, random64(), 8'h0F), store_slot(y, random64(), 8'hF0));
    push_bubbles(5);
    push(load_slot(x, 8'hFF, 1'b0, FLAG_FORWARD_LATENCY), no_slot());
    push(load_slot(y, 8'hFF, 1'b0, 0), load_slot(x, 8'h01, 1'b1, 0));
    push(load_slot(y, 8'h0C, 1'b1, 0), load_slot(z, 8'hFF, 1'b0, 0));
    wait_mark();
    probe.exact_until = mark_cycle + JAM_HOLD;
    dma_queue.push_back(probe);
    wait_core_idle();
    wait_dma_idle();
    expect_forward_hold("forwarded loads", 4, 0, 0);

    // A store with no byte enable, and a store on other lanes, cover nothing
    settle();
    w = make_dw(6, 21);
    x = make_dw(7, 21);
    jam_store_buffer(1);
    push(store_slot(w, random64(), 8'h00), store_slot(x, random64(), 8'h0F));
    push(load_slot(w, 8'hFF, 1'b0, 0), no_slot());
    push(load_slot(x, 8'h30, 1'b1, 0), load_slot(x, 8'h00, 1'b1, 0));
    wait_core_idle();
    expect_forward_hold("uncovered loads", 0, 0, 0);

    // Slot-0 load held by an older partial store, slot-1 store to the same doubleword
    settle();
    x = make_dw(8, 22);
    jam_store_buffer(2);
    push(store_slot(x, random64(), 8'h0F), no_slot());
    push(load_slot(x, 8'hFF, 1'b1, 0), store_slot(x, random64(), 8'hFF));
    push(load_slot(x, 8'hFF, 1'b0, 0), no_slot());
    wait_core_idle();
    expect_forward_hold("held slot-0 load", -1, 1, 1000);
  endtask

  // Each lane forwarded from an older store, after a younger store to the
  // same doubleword that leaves that lane out has entered in slot 0, in
  // slot 1, beside the older store in one packet, or ahead of the load in
  // its own packet. One load is checked in the cycle after the younger store
  // entered, and one alone, with the intake empty, returning in cycle 3.
  task automatic forward_lane_cases();
    logic [11:0] x;
    logic [7:0]  others;
    read_forward_hold(forward_before, hold_before);
    for (int lane = 0; lane < 8; lane++)
      for (int variant = 0; variant < 4; variant++) begin
        wait_core_idle();
        wait_core_cycles(48);
        x = make_dw(4 + (lane + variant) % 8, 40 + 4 * lane + variant);
        others = ~(8'h01 << lane);
        jam_store_buffer(0);
        case (variant)
          0: begin
            push(store_slot(x, random64(), 8'hFF), no_slot());
            push(store_slot(x, random64(), others), no_slot());
            push(load_slot(x, 8'h01 << lane, 1'b1, 0), no_slot());
          end
          1: begin
            push(store_slot(x, random64(), 8'hFF), no_slot());
            push(no_slot(), store_slot(x, random64(), others));
            push(load_slot(x, 8'h01 << lane, 1'b0, 0), no_slot());
          end
          2: begin
            push(store_slot(x, random64(), 8'hFF), store_slot(x, random64(), others));
            push(load_slot(x, 8'h01 << lane, 1'b1, 0), no_slot());
          end
          default: begin
            push(store_slot(x, random64(), 8'hFF), no_slot());
            push(store_slot(x, random64(), others), load_slot(x, 8'h01 << lane, 1'b0, 0));
          end
        endcase
        push_bubbles(5);
        push(load_slot(x, 8'h01 << lane, random32() % 2 == 0, FLAG_FORWARD_LATENCY), no_slot());
        push(load_slot(x, 8'hFF, 1'b0, 0), no_slot());
      end
    wait_core_idle();
    expect_forward_hold("lanes forwarded past a younger store", 96, 0, 0);
  endtask

  // Loads forwarded in the cycle in which two bank loads reach the ROB
  task automatic forward_with_returns();
    logic [11:0] d;
    logic [11:0] e;
    for (int offset = 0; offset < 6; offset++) begin
      settle();
      d = make_dw(10, 30 + offset);
      e = make_dw(11, 30 + offset);
      jam_store_buffer(12);
      push(store_slot(d, random64(), 8'hFF), store_slot(e, random64(), 8'hFF));
      push(load_slot(make_dw(13, 30 + offset), 8'hFF, 1'b0, 0), load_slot(make_dw(14, 30 + offset), 8'hF0, 1'b1, 0));
      push_bubbles(offset);
      push(load_slot(d, 8'hFF, 1'b0, 0), load_slot(e, 8'h0F, 1'b1, 0));
      push(load_slot(make_dw(15, 30 + offset), 8'hFF, 1'b0, 0), load_slot(d, 8'hC0, 1'b0, 0));
      wait_core_idle();
    end
  endtask

  // Slot-1 store to the bank of the slot-0 load, at watermark 0: the load
  // keeps its bank and returns within the limit
  task automatic store_behind_load_cases();
    logic [11:0] a;
    logic [11:0] b;
    set_watermark(0);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    for (int i = 0; i < 6; i++) begin
      wait_core_idle();
      wait_core_cycles(40);
      a = make_dw(i, 10);
      b = make_dw(i, 11);
      push(load_slot(b, 8'hFF, 1'b0, FLAG_LATENCY_LIMIT), store_slot(a, random64(), i < 3 ? 8'hFF : 8'h0F));
      wait_core_idle();
      push(load_slot(a, 8'hFF, 1'b0, 0), no_slot());
    end
    wait_core_idle();
    set_watermark(WATERMARK_RESET);
    wait_csr_cycles(CSR_BOUND_CYCLES);
  endtask

  task automatic test_hazards();
    settle();
    store_behind_load_cases();
    same_packet_cases();
    buffered_store_cases();
    forward_lane_cases();
    forward_with_returns();

    // Random traffic on few doublewords
    traffic_defaults();
    traffic_row_high      = 3;
    traffic_reuse_percent = 45;
    start_traffic(5000, 1'b0);
    wait_traffic();
    wait_core_idle();
  endtask

  // ==========================================================================
  // conflicts: bank conflicts, read-modify-write, result bursts, R4
  // ==========================================================================

  task automatic dma_fill(input int bank, input int count, input bit partial_only);
    for (int i = 0; i < count; i++)
      dma_queue.push_back(dma_request(partial_only || chance(50) ? 1'b1 : 1'b0,
                                      make_dw(bank, random_range(DMA_ROW_FIRST, ROWS - 1)),
                                      random64(), partial_only ? random_partial_be() | 8'h02 : 8'hFF));
  endtask

  // DMA partial writes in the bank of each lone load, at every offset
  task automatic dma_against_loads();
    int base [$];
    int loaded [$];

    for (int i = 0; i < 36; i++) begin
      wait_core_idle();
      wait_dma_idle();
      wait_core_cycles(4);
      dma_fill(6, 1 + i % 3, 1'b1);
      push_bubbles(i % 12);
      push(load_slot(make_dw(6, random_range(0, CORE_ROW_LAST)), random_load_be(), 1'b0,
                     FLAG_EXACT_LATENCY), no_slot());
    end
    wait_core_idle();
    wait_dma_idle();

    // Bank kept busy with DMA partial writes, lone loads at random times
    dma_gap_percent = 0;
    for (int i = 0; i < 40; i++) begin
      wait_core_idle();
      if (dma_queue.size() < 6)
        dma_fill(6, 6, 1'b1);
      push_bubbles(random_range(0, 5));
      push(load_slot(make_dw(6, random_range(0, CORE_ROW_LAST)), random_load_be(), 1'b1,
                     FLAG_EXACT_LATENCY), no_slot());
    end
    wait_core_idle();
    wait_dma_idle();

    // A load every cycle to the bank, without and with DMA writes behind it
    probe_latency.delete();
    for (int i = 0; i < 24; i++)
      push(load_slot(make_dw(6, 100 + i), 8'hFF, 1'b0, FLAG_PROBE), no_slot());
    wait_core_idle();
    base = probe_latency;
    wait_core_cycles(16);
    dma_fill(6, 12, 1'b1);
    wait_core_cycles(6);
    probe_latency.delete();
    for (int i = 0; i < 24; i++)
      push(load_slot(make_dw(6, 100 + i), 8'hFF, 1'b0, FLAG_PROBE), no_slot());
    wait_core_idle();
    loaded = probe_latency;
    for (int i = 0; i < 24; i++)
      if (loaded[i] != base[i])
        fail($sformatf("load %0d of a one-bank stream returned in cycle %0d with DMA partial writes in its bank, %0d without",
                       i, loaded[i], base[i]));
    wait_dma_idle();
  endtask

  // Partial stores hold some banks while others complete, so that more than
  // two banks finish reads in one cycle
  task automatic result_bursts();
    for (int offset = 0; offset < 6; offset++) begin
      wait_core_idle();
      wait_core_cycles(30);
      push(store_slot(make_dw(0, 40), random64(), 8'h0F), store_slot(make_dw(1, 40), random64(), 8'hF0));
      push(store_slot(make_dw(2, 40), random64(), 8'h01), store_slot(make_dw(3, 40), random64(), 8'h80));
      if (offset % 2 == 1)
        push(store_slot(make_dw(0, 41), random64(), 8'h3C), store_slot(make_dw(1, 41), random64(), 8'h3C));
      push_bubbles(offset / 2);
      for (int repeat_index = 0; repeat_index < 3; repeat_index++)
        for (int pair = 0; pair < 8; pair++)
          push(load_slot(make_dw((2 * pair) % 16, 42 + repeat_index), random_load_be(), 1'b1, 0),
               load_slot(make_dw((2 * pair + 1) % 16, 42 + repeat_index), random_load_be(), 1'b0, 0));
    end
    wait_core_idle();

    // Several loads queued behind partial stores in each of eight banks
    for (int bank = 0; bank < 8; bank++)
      push(store_slot(make_dw(bank, 50), random64(), 8'h11), store_slot(make_dw(bank, 51), random64(), 8'h22));
    for (int repeat_index = 0; repeat_index < 4; repeat_index++)
      for (int bank = 0; bank < 16; bank += 2)
        push(load_slot(make_dw(bank, 52 + repeat_index), random_load_be(), 1'b0, 0),
             load_slot(make_dw(bank + 1, 52 + repeat_index), random_load_be(), 1'b1, 0));
    wait_core_idle();
  endtask

  // Three partial stores take three credits of a bank, which come back one
  // at a time with the bank otherwise idle; a burst then uses every credit
  task automatic credit_bursts();
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_core_idle();
      wait_core_cycles(24);
      push(store_slot(make_dw(bank, 140), random64(), 8'h0F), store_slot(make_dw(bank, 141), random64(), 8'hF0));
      push(store_slot(make_dw(bank, 142), random64(), 8'h33), no_slot());
      push_bubbles(20);
      for (int i = 0; i < 6; i++)
        push(store_slot(make_dw(bank, 143 + i), random64(), 8'h5A),
             load_slot(make_dw(bank, 140 + (i + 1) % 3), random_load_be(), 1'b1, 0));
      push(load_slot(make_dw(bank, 143), 8'hFF, 1'b0, 0), load_slot(make_dw(bank, 148), 8'hFF, 1'b0, 0));
    end
    wait_core_idle();
  endtask

  // Mixed packets while a full store buffer frees one entry every two cycles
  task automatic full_buffer_mix();
    logic [11:0] dw;
    for (int round = 0; round < 6; round++) begin
      wait_core_idle();
      wait_core_cycles(40);
      for (int i = 0; i < 8; i++)
        push(store_slot(make_dw(5, 100 + 2 * i), random64(), 8'h0F),
             store_slot(make_dw(5, 101 + 2 * i), random64(), 8'hF0));
      for (int i = 0; i < 16; i++) begin
        dw = make_dw(8 + i % 8, 110 + round);
        case (random_below(6))
          0: push(store_slot(dw, random64(), random_partial_be()), load_slot(make_dw(9, 120 + i), random_load_be(), 1'b1, 0));
          1: push(load_slot(make_dw(9, 120 + i), random_load_be(), 1'b0, 0), store_slot(dw, random64(), 8'hFF));
          2: push(store_slot(dw, random64(), 8'hFF), store_slot(make_dw(3, 110 + i), random64(), random_partial_be()));
          3: push(store_slot(dw, random64(), random_partial_be()), no_slot());
          4: push(no_slot(), store_slot(dw, random64(), 8'hFF));
          default: push(load_slot(dw, random_load_be(), 1'b1, 0), load_slot(make_dw(3, 110 + i), 8'hFF, 1'b0, 0));
        endcase
      end
    end
    wait_core_idle();
  endtask

  // Banks held by partial stores while loads pile up behind them, then
  // released together, so that results wait in every slot of a bank
  task automatic result_pileup();
    int banks;
    for (int variant = 0; variant < 4; variant++) begin
      wait_core_idle();
      wait_core_cycles(40);
      banks = 6 + 2 * (variant % 2);
      for (int bank = 0; bank < banks; bank++)
        push(store_slot(make_dw(bank, 130), random64(), 8'h0F), store_slot(make_dw(bank, 131), random64(), 8'h3C));
      push_bubbles(variant / 2);
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < banks; bank += 2)
          push(load_slot(make_dw(bank, 132 + k), random_load_be(), 1'b0, 0),
               load_slot(make_dw(bank + 1, 132 + k), random_load_be(), 1'b1, 0));
    end
    wait_core_idle();
  endtask

  task automatic test_conflicts();
    settle();
    for (int bank = 0; bank < BANKS; bank++)
      isolated_load(make_dw(bank, random_range(0, CORE_ROW_LAST)));

    dma_against_loads();
    result_bursts();

    // Partial stores to one bank fill the store buffer
    for (int i = 0; i < 24; i++)
      push(store_slot(make_dw(2, 60 + i % 8), random64(), random_partial_be()),
           i % 3 == 0 ? load_slot(make_dw(2, 60 + (i + 3) % 8), random_load_be(), 1'b0, 0) :
                        store_slot(make_dw(2, 70 + i % 4), random64(), random_partial_be()));
    for (int i = 0; i < 8; i++)
      push(load_slot(make_dw(2, 60 + i), 8'hFF, 1'b0, 0), load_slot(make_dw(3, 60 + i), 8'hFF, 1'b0, 0));
    wait_core_idle();

    full_buffer_mix();
    result_pileup();
    credit_bursts();

    // Random traffic on three neighbouring banks at a time, many loads
    // covered by buffered stores
    for (int window = 0; window < 8; window++) begin
      traffic_defaults();
      traffic_banks           = 16'h0007 << (2 * window) | 16'h0007 >> (16 - 2 * window);
      traffic_row_high        = window % 2 == 0 ? 3 : 31;
      traffic_partial_percent = 45;
      traffic_load_percent    = 50;
      traffic_empty_percent   = 5;
      traffic_bubble_percent  = 5;
      traffic_reuse_percent   = window % 2 == 0 ? 50 : 15;
      start_traffic(600, 1'b0);
      wait_traffic();
    end
    wait_core_idle();

    // Same again over all banks with short bursts
    traffic_banks = 16'hFFFF;
    start_traffic(3000, 1'b0);
    wait_traffic();
    wait_core_idle();
  endtask

  // ==========================================================================
  // dma: DMA contention, R3
  // ==========================================================================

  task automatic load_stream_with_dma(input int ready_percent, input string name);
    real rate;
    dma_banks         = 16'hFFFF;
    dma_read_row_low  = 0;
    dma_read_row_high = CORE_ROW_LAST;
    dma_write_percent = 0;
    dma_rate_percent  = 100;
    dma_ready_percent = ready_percent;
    start_dma_traffic();
    wait_core_cycles(30);
    worst_latency = 0;
    arm_measure(100, 800);
    stream_packets(1000, 100, 16'h00FF);
    wait_core_idle();
    measure_armed = 1'b0;
    stop_traffic();
    dma_ready_percent = 100;
    wait_dma_idle();
    rate = measured_rate();
    $display("load stream with DMA reads, %s: %0.3f accesses per cycle, worst latency %0d",
             name, rate, worst_latency);
    if (rate < 2.0)
      fail($sformatf("conflict-free load stream with DMA reads (%s) sustained %0.3f accesses per cycle",
                     name, rate));
  endtask

  task automatic test_dma();
    logic [11:0] dw;
    dma_t        probe;
    settle();

    // Reads in every bank beside a two-load stream, fabric taking responses or not
    load_stream_with_dma(100, "responses taken");
    load_stream_with_dma(10, "responses held back");

    // Ordering among DMA requests to one doubleword
    dma_gap_percent = 0;
    for (int i = 0; i < 24; i++) begin
      dw = make_dw(random_below(BANKS), random_range(DMA_ROW_FIRST, ROWS - 1));
      dma_queue.push_back(dma_request(1'b1, dw, random64(), pick_be(i)));
      dma_queue.push_back(dma_request(1'b0, dw, 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b1, dw, random64(), pick_be(i + 3)));
      dma_queue.push_back(dma_request(1'b1, dw, random64(), pick_be(i + 5)));
      dma_queue.push_back(dma_request(1'b0, dw, 64'h0, 8'h00));
    end
    wait_dma_idle();

    // A read of a doubleword whose store is still buffered sees the bank
    for (int i = 0; i < 4; i++) begin
      settle();
      dw = make_dw(5 + i, 90);
      probe = dma_request(1'b0, dw, 64'h0, 8'h00);
      probe.expected = current_version(dw);
      jam_store_buffer(i);
      push(store_slot(dw, random64(), 8'hFF), no_slot());
      wait_mark();
      probe.exact_until = mark_cycle + JAM_HOLD;
      dma_queue.push_back(probe);
      wait_core_idle();
      wait_dma_idle();
    end
    $display("DMA reads answered while the store was buffered: %0d", dma_stale_exact);
    if (dma_stale_exact == 0)
      fail("no DMA read was answered while its store was still buffered");

    // Core and DMA traffic on shared doublewords
    settle();
    traffic_defaults();
    dma_banks         = 16'hFFFF;
    dma_read_row_low  = 0;
    dma_read_row_high = 15;
    dma_write_percent = 40;
    dma_rate_percent  = 70;
    dma_gap_percent   = 20;
    start_csr_background(1'b0);
    for (int phase = 0; phase < 4; phase++) begin
      dma_ready_percent = phase == 1 ? 5 : 30 + 25 * phase;
      start_traffic(1500, 1'b1);
      wait_traffic();
    end
    stop_csr_background();
    dma_ready_percent = 100;
    dma_gap_percent   = 0;
    wait_core_idle();
    wait_dma_idle();
  endtask

  // ==========================================================================
  // csr_watermark: register port, watermark, counters, R6
  // ==========================================================================

  task automatic r6_stream(input int watermark);
    real rate;
    set_watermark(watermark);
    wait_csr_cycles(CSR_BOUND_CYCLES + 2);
    wait_core_idle();
    wait_core_cycles(40);
    arm_measure(50, 500);
    for (int k = 0; k < 600; k++) begin
      logic [11:0] load_dw;
      logic [11:0] store_dw;
      load_dw  = make_dw(k % 16, k / 16);
      store_dw = load_dw + 12'h011 + 12'h800;
      push(load_slot(load_dw, random_load_be(), 1'b0, 0), store_slot(store_dw, random64(), 8'hFF));
    end
    wait_core_idle();
    measure_armed = 1'b0;
    rate = measured_rate();
    $display("watermark %0d: stream of {load x, store x+0x88} at %0.3f accesses per cycle", watermark, rate);
    if (rate < 2.0)
      fail($sformatf("stream of {load x, store x+0x88} at watermark %0d sustained %0.3f accesses per cycle",
                     watermark, rate));
  endtask

  task automatic test_csr_watermark();
    logic [31:0] value;
    logic [31:0] writes [12];

    // Identity, reset value, unmapped and read-only registers
    csr_read_check(REG_ID, value);
    csr_read_check(REG_WATERMARK, value);
    csr_read_check(6'h08, value);
    csr_read_check(6'h2A, value);
    csr_read_check(6'h3F, value);
    csr_write_register(REG_ID, 32'h1234_5678);
    csr_write_register(REG_LOAD_COUNT, 32'h0000_4000);
    csr_write_register(REG_DMA_COUNT, 32'hFFFF_FFFF);
    csr_write_register(6'h3F, 32'hFFFF_FFFF);
    csr_read_check(REG_ID, value);
    csr_read_check(6'h3F, value);
    check_counters_quiet();

    // Watermark values and the clamp at 16
    writes = '{32'd0, 32'd1, 32'd5, 32'd15, 32'd16, 32'd17, 32'd31, 32'h20, 32'h3F, 32'hFFFF_FFFF, 32'h0001_0003, 32'd8};
    foreach (writes[i]) begin
      set_watermark(writes[i]);
      csr_read_check(REG_WATERMARK, value);
    end

    // Counters read under traffic, then in a quiet period
    settle();
    traffic_defaults();
    dma_write_percent = 40;
    dma_rate_percent  = 50;
    start_csr_background(1'b0);
    start_traffic(3000, 1'b1);
    wait_traffic();
    stop_csr_background();
    check_counters_quiet();

    // Drain priority at the reset value, at 0 and at 16
    expect_watermark_in_use(WATERMARK_RESET, "at reset value");
    set_watermark(0);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    expect_watermark_in_use(0, "after writing 0");
    set_watermark(32'd40);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    expect_watermark_in_use(WATERMARK_MAX, "after writing 40");

    // Sixteen partial stores to one bank at watermark 16, then a store that
    // needs an entry and a load to the same bank
    set_watermark(32'd31);
    csr_read_check(REG_WATERMARK, value);
    set_watermark(32'd17);
    csr_read_check(REG_WATERMARK, value);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    wait_core_idle();
    wait_core_cycles(40);
    for (int i = 0; i < 8; i++)
      push(store_slot(make_dw(0, 0), random64(), 8'h0F), store_slot(make_dw(0, 0), random64(), 8'hF0));
    push(store_slot(make_dw(0, 0), random64(), 8'hFF), load_slot(make_dw(0, 1), 8'hFF, 1'b0, 0));
    push(load_slot(make_dw(0, 0), 8'hFF, 1'b0, 0), no_slot());
    wait_core_idle();

    // Throughput at both ends of the watermark range
    r6_stream(0);
    r6_stream(WATERMARK_MAX);
    check_counters_quiet();
  endtask

  // ==========================================================================
  // core_reset: core-domain reset alone in mid-traffic
  // ==========================================================================

  // First packet and DMA request after a reset, on doublewords that no
  // traffic touched since the last settle point
  task automatic first_access_after_core_reset();
    logic [11:0] load_dw;
    logic [11:0] store_dw;
    logic [11:0] dma_dw;
    int          rise_cycle;
    do
      load_dw = make_dw(random_below(BANKS), random_range(200, CORE_ROW_LAST));
    while (changed[load_dw] || uncertain[load_dw]);
    do
      store_dw = make_dw(random_below(BANKS), random_range(200, CORE_ROW_LAST));
    while (changed[store_dw] || uncertain[store_dw] || store_dw == load_dw);
    do
      dma_dw = make_dw(random_below(BANKS), random_range(DMA_ROW_FIRST, ROWS - 1));
    while (changed[dma_dw] || uncertain[dma_dw]);
    first_accept_wait    = -1;
    first_access_latency = -1;
    push(load_slot(load_dw, random_load_be(), 1'b1, FLAG_FIRST), store_slot(store_dw, random64(), random_partial_be()));
    dma_queue.push_back(dma_request(1'b0, dma_dw, 64'h0, 8'h00));
    rise_cycle = core_release_cycle;
    wait_core_idle();
    wait_dma_idle();
    $display("first packet after core reset accepted %0d edges after core_rst_n rose, load returned in cycle %0d",
             first_accept_wait - rise_cycle + 1, first_access_latency);
  endtask

  // Core resets of about four register cycles, their starts swept over a
  // handshake round one core cycle apart, while the register port reads
  // LOAD_COUNT back to back
  task automatic reset_sweep();
    int hold_cycles;
    hold_cycles = $rtoi(40.0 / core_period_ns) + 1;
    settle();
    traffic_defaults();
    traffic_load_percent   = 100;
    traffic_bubble_percent = 0;
    start_load_count_reads();
    for (int step = 0; step < 87; step++) begin
      start_traffic(-1, 1'b0);
      wait_core_cycles(120 + step);
      core_reset_pulse(hold_cycles);
      wait_core_cycles(8);
    end
    stop_csr_background();
    wait_core_idle();
    check_counters_quiet();
  endtask

  task automatic test_core_reset();
    int widths [5];
    widths = '{0, 3, 12, 40, 1};

    set_watermark(0);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    expect_watermark_in_use(0, "before core resets");

    for (int round = 0; round < 5; round++) begin
      settle();
      traffic_defaults();
      dma_write_percent = 40;
      dma_rate_percent  = 60;
      dma_ready_percent = 80;
      start_csr_background(1'b0);
      start_traffic(-1, 1'b1);
      wait_core_cycles(random_range(150, 400));
      core_reset_pulse(widths[round]);
      first_access_after_core_reset();
      dma_ready_percent = 100;
      stop_csr_background();
      resolve_uncertain();
      settle();

      // The core copy of WATERMARK follows the register within the bound
      wait_csr_cycles(CSR_BOUND_CYCLES);
      expect_watermark_in_use(0, $sformatf("after core reset %0d", round));
      bank_streams();
      check_counters_quiet();
    end
    reset_sweep();
    bank_streams();
  endtask

  // ==========================================================================
  // csr_reset: register-domain reset alone in mid-traffic
  // ==========================================================================

  logic [31:0] held_value;
  bit          held_done;
  int          held_latency;

  task automatic held_transfer(input logic write, input logic [5:0] addr, input logic [31:0] wdata);
    csr_transfer(write, addr, wdata, held_value, held_latency);
    held_done = 1'b1;
  endtask

  task automatic test_csr_reset();
    logic [31:0] value;
    int          normal_latency;
    int          widths [4];
    widths = '{0, 1, 6, 30};

    // Register domain released first at power-on; no load counted yet
    csr_read_check(REG_LOAD_COUNT, value);
    if (value !== 32'h0)
      fail($sformatf("first LOAD_COUNT read %0d, expected 0", value));

    set_watermark(32'd31);
    csr_read_check(REG_WATERMARK, value);
    normal_latency = watermark_write_latency;

    // Reset in the cycle after a write, a new write in the first cycle
    // after the release: the old round must not carry the new value
    set_watermark(WATERMARK_MAX);
    #(2.2);
    csr_reset_now(2);
    expected_watermark = WATERMARK_RESET;
    set_watermark(0);
    csr_read_check(REG_WATERMARK, value);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    expect_watermark_in_use(0, "after a write in the first cycle after a register reset");
    set_watermark(32'd31);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    expect_watermark_in_use(WATERMARK_MAX, "before register resets");

    for (int round = 0; round < 4; round++) begin
      traffic_defaults();
      dma_write_percent = 30;
      dma_rate_percent  = 40;
      start_traffic(-1, 1'b1);
      wait_core_cycles(random_range(50, 200));

      // A counter read on the port when the reset asserts is held across it
      held_done = 1'b0;
      fork
        held_transfer(1'b0, 6'(REG_LOAD_COUNT + round % 3), 32'h0);
      join_none
      wait (csr_active == 1'b1);
      #(1.3);
      csr_reset_now(widths[round]);
      expected_watermark = WATERMARK_RESET;
      while (!held_done)
        @(posedge csr_clk);
      check_counter(6'(REG_LOAD_COUNT + round % 3), held_value, csr_ack_cycle);
      $display("counter read held across register reset %0d acknowledged %0d cycles after csr_rst_n rose",
               round, csr_ack_cycle - csr_release_cycle);
      csr_read_check(REG_WATERMARK, value);
      stop_traffic();
      wait_core_idle();

      // The core copy returns to 8 within the bound
      wait_csr_cycles(CSR_BOUND_CYCLES);
      expect_watermark_in_use(WATERMARK_RESET, $sformatf("after register reset %0d", round));

      // A write of WATERMARK after the reset is acknowledged at once
      set_watermark(round % 2 == 0 ? 0 : WATERMARK_MAX);
      if (watermark_write_latency > normal_latency)
        fail($sformatf("WATERMARK write after register reset took %0d cycles, %0d before it",
                       watermark_write_latency, normal_latency));
      wait_csr_cycles(CSR_BOUND_CYCLES);
      expect_watermark_in_use(expected_watermark, $sformatf("after writing %0d", expected_watermark));
      check_counters_quiet();
    end

    // Requests dropped by a requester reset with the domain, then a write in
    // the first cycle after the release
    csr_drop_on_reset = 1'b1;
    start_traffic(-1, 1'b1);
    held_done = 1'b0;
    fork
      held_transfer(1'b0, REG_STORE_COUNT, 32'h0);
    join_none
    csr_reset_pulse(2);
    while (!held_done)
      @(posedge csr_clk);
    csr_drop_on_reset = 1'b0;
    expected_watermark = WATERMARK_RESET;
    set_watermark(5);
    $display("WATERMARK write presented at the register reset release acknowledged after %0d cycles",
             watermark_write_latency);
    if (watermark_write_latency > normal_latency + 3)
      fail($sformatf("WATERMARK write in the first cycle after register reset took %0d cycles", watermark_write_latency));
    csr_read_check(REG_WATERMARK, value);
    stop_traffic();

    // Both domains reset, the register domain released last
    settle();
    start_traffic(-1, 1'b1);
    wait_core_cycles(100);
    fork
      core_reset_pulse(20);
      csr_reset_pulse(4);
    join
    expected_watermark = WATERMARK_RESET;
    first_access_after_core_reset();
    resolve_uncertain();
    settle();
    wait_csr_cycles(CSR_BOUND_CYCLES);
    csr_read_check(REG_WATERMARK, value);
    expect_watermark_in_use(WATERMARK_RESET, "after both resets");
    bank_streams();
    check_counters_quiet();
  endtask

  // ==========================================================================
  // random: everything at once
  // ==========================================================================

  task automatic test_random();
    settle();
    dma_banks         = 16'hFFFF;
    dma_read_row_low  = 0;
    dma_read_row_high = 31;
    start_csr_background(1'b1);
    for (int phase = 0; phase < 10; phase++) begin
      traffic_defaults();
      traffic_banks           = phase % 3 == 0 ? 16'h0F0F : 16'hFFFF;
      traffic_row_high        = phase % 2 == 0 ? 31 : 3;
      traffic_load_percent    = random_range(30, 70);
      traffic_partial_percent = random_range(10, 60);
      traffic_bubble_percent  = random_range(0, 30);
      traffic_empty_percent   = random_range(0, 30);
      traffic_reuse_percent   = random_range(10, 50);
      dma_write_percent       = random_range(10, 60);
      dma_rate_percent        = random_range(10, 90);
      dma_gap_percent         = random_range(0, 40);
      dma_ready_percent       = random_range(20, 100);
      start_traffic(2000, 1'b1);
      wait_traffic();
    end
    stop_csr_background();
    dma_ready_percent = 100;
    dma_gap_percent   = 0;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic run_test();
    case (test_name)
      "workload":      test_workload();
      "hazards":       test_hazards();
      "conflicts":     test_conflicts();
      "dma":           test_dma();
      "csr_watermark": test_csr_watermark();
      "core_reset":    test_core_reset();
      "csr_reset":     test_csr_reset();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
