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

  // Core-domain reset falling fall_percent of a period after an edge and
  // rising rise_percent after the edge that comes cycles edges later;
  // cycles = 0 gives a pulse with no rising edge while it is low. Returns
  // once the logic has entered reset and core_rst_n has risen.
  task automatic core_reset_at(input int cycles, input int fall_percent, input int rise_percent);
    @(posedge core_clk);
    #(core_offset(fall_percent));
    core_rst_n = 1'b0;
    traffic_stop = 1'b1;
    if (cycles == 0) begin
      #(core_offset(rise_percent) - core_offset(fall_percent));
    end else begin
      repeat (cycles) @(posedge core_clk);
      #(core_offset(rise_percent));
    end
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    while (core_drop_pending)
      @(negedge core_clk);
  endtask

  function automatic string close_note(input bit close);
    return close ? " close to an edge" : "";
  endfunction

  task automatic core_reset_pulse(input int cycles);
    if (cycles == 0)
      core_reset_at(0, random_range(8, 14), random_range(28, 34));
    else
      core_reset_at(cycles, chance(50) ? random_range(10, 40) : random_range(60, 90), random_range(20, 40));
  endtask

  // Core-domain reset held for a number of register cycles
  task automatic core_reset_hold(input int csr_cycles);
    @(posedge core_clk);
    #(core_offset(random_range(10, 90)));
    core_rst_n = 1'b0;
    traffic_stop = 1'b1;
    wait_csr_cycles(csr_cycles);
    @(posedge core_clk);
    #(core_offset(random_range(20, 40)));
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  // Register-domain reset falling fall_ps after a csr_clk edge and rising
  // rise_ps after the edge that comes cycles edges later; even picoseconds
  // keep every edge of the two clocks apart
  task automatic csr_reset_at(input int cycles, input int fall_ps, input int rise_ps);
    @(posedge csr_clk);
    #(0.001 * fall_ps);
    csr_rst_n = 1'b0;
    if (cycles == 0) begin
      #(0.001 * (rise_ps - fall_ps));
    end else begin
      repeat (cycles) @(posedge csr_clk);
      #(0.001 * rise_ps);
    end
    csr_rst_n = 1'b1;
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

  // Packets {load, store} and {store, store}, all to bank 9, alternate. A
  // load wins the bank below the watermark and its store enters the buffer,
  // and in the next cycle the head drains while two stores enter, so the
  // occupancy in the check cycle of the load of packet i is i. At or above
  // the watermark the drain takes the bank and delays that load, compared
  // with the run in which bubbles take the place of the stores. The head
  // never waits more than a cycle, so the age limit plays no part.
  int          probe_base [$];
  int          probe_row;

  function automatic slot_t probe_store();
    probe_row = (probe_row + 1) % 60;
    return store_slot(make_dw(9, 160 + probe_row), random64(), 8'hFF);
  endfunction

  task automatic probe_run(input int cycles, input bit with_stores, output int latencies [$]);
    wait_core_idle();
    wait_core_cycles(48);
    probe_latency.delete();
    for (int i = 0; i < cycles; i++)
      if (i % 2 == 0)
        push(load_slot(make_dw(9, 40 + i / 2), 8'hFF, 1'b0, FLAG_PROBE), with_stores ? probe_store() : no_slot());
      else if (with_stores)
        push(probe_store(), probe_store());
      else
        push_bubbles(1);
    wait_core_idle();
    latencies = probe_latency;
  endtask

  task automatic probe_delayed(input int occupancy, output bit delayed);
    int latencies [$];
    probe_run(occupancy + 1, 1'b1, latencies);
    delayed = 1'b0;
    foreach (latencies[i])
      if (latencies[i] > probe_base[i])
        delayed = 1'b1;
  endtask

  task automatic expect_watermark_in_use(input int watermark, input string when);
    bit delayed_6;
    bit delayed_12;
    if (probe_base.size() == 0)
      probe_run(13, 1'b0, probe_base);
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

  // An older full store and a younger slot-0 store of half the lanes, then a
  // load of all eight lanes. Each round enters an odd number of stores, so
  // over sixteen rounds the older store takes every buffer entry.
  task automatic shadow_entry_cases();
    logic [11:0] x;
    for (int round = 0; round < 16; round++)
      for (int half = 0; half < 2; half++) begin
        wait_core_idle();
        wait_core_cycles(40);
        x = make_dw(4 + (round + half) % 8, 160 + 2 * round + half);
        jam_store_buffer(0);
        if (half == 0)
          push(store_slot(make_dw(13, 160 + round), random64(), 8'hFF), no_slot());
        push(store_slot(x, random64(), 8'hFF), no_slot());
        push(store_slot(x, random64(), half == 0 ? 8'h0F : 8'hF0), no_slot());
        push_bubbles(2);
        push(load_slot(x, 8'hFF, random32() % 2 == 0, 0), no_slot());
        push(load_slot(x, half == 0 ? 8'hF0 : 8'h0F, 1'b0, 0), no_slot());
      end
    wait_core_idle();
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
    shadow_entry_cases();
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

  // Sixteen partial stores to one bank, for every bank. The bank writes one
  // every two cycles while the drains ask every cycle, so its credit count
  // reaches zero again and again as single credits come back.
  task automatic credit_overrun();
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_core_idle();
      wait_core_cycles(24);
      for (int i = 0; i < 8; i++)
        push(store_slot(make_dw(bank, 170 + 2 * i), random64(), random_partial_be() | 8'h01),
             store_slot(make_dw(bank, 171 + 2 * i), random64(), random_partial_be() | 8'h80));
      push_bubbles(40);
      for (int i = 0; i < 8; i++)
        push(load_slot(make_dw(bank, 170 + 2 * i), 8'hFF, 1'b0, 0), load_slot(make_dw(bank, 171 + 2 * i), 8'hFF, 1'b1, 0));
    end
    wait_core_idle();
  endtask

  // Two partial stores in each of banks T-2, T-1 and T, then loads to each,
  // so that all three read back to back in the same cycles. Banks T-2 and
  // T-1 come before T in the return order for 14 of the 16 rotation steps,
  // so T keeps three results waiting. The start is swept over the rotation,
  // and every fourth start sends six loads to T-2 and T-1 and eight to T.
  int          backlog_row [BANKS];

  function automatic slot_t backlog_load(input int bank);
    backlog_row[bank] = backlog_row[bank] + 1;
    return load_slot(make_dw(bank, 187 + backlog_row[bank]), 8'hFF, random32() % 2 == 0, 0);
  endfunction

  task automatic third_slot_cases();
    int banks [3];
    int loads;
    for (int target = 0; target < BANKS; target++)
      for (int phase = 0; phase < 16; phase++) begin
        banks  = '{(target + 14) % BANKS, (target + 15) % BANKS, target};
        loads  = phase % 4 == 3 ? 18 : 9;
        foreach (backlog_row[i])
          backlog_row[i] = 0;
        wait_core_idle();
        wait_core_cycles(12);
        while (core_cycle % 16 != phase)
          @(negedge core_clk);
        push(store_slot(make_dw(banks[0], 186), random64(), 8'h0F), store_slot(make_dw(banks[1], 186), random64(), 8'hF0));
        push(store_slot(make_dw(banks[2], 186), random64(), 8'h3C), store_slot(make_dw(banks[0], 187), random64(), 8'hC3));
        push(store_slot(make_dw(banks[1], 187), random64(), 8'h5A), store_slot(make_dw(banks[2], 187), random64(), 8'hA5));
        for (int i = 0; i < loads; i += 2)
          push(backlog_load(banks[i % 3]), i + 1 < loads ? backlog_load(banks[(i + 1) % 3]) : no_slot());
        for (int i = 0; i < 2 && loads > 9; i++)
          push(backlog_load(banks[2]), no_slot());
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

  // Bank 2 with three results waiting, its head load held, and its queue
  // and input register filling behind it. A bank-15 load stream holds a
  // store at the buffer head while partial stores to banks 0 and 1 queue
  // behind it, until the buffer reaches the drain watermark (8 from reset).
  // Released together, they delay loads in banks 0 and 1, whose results
  // then fill both return lanes ahead of bank 2 for five cycles. The start
  // is swept over the rotation.
  task automatic queue_full_cases();
    for (int phase = 0; phase < 16; phase++) begin
      wait_core_idle();
      wait_core_cycles(24);
      while (core_cycle % 16 != phase)
        @(negedge core_clk);

      // Held head store, then the stores behind it
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b0, 0), store_slot(make_dw(15, 201), random64(), 8'hFF));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b1, 0), store_slot(make_dw(14, 201), random64(), 8'hFF));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b0, 0), store_slot(make_dw(0, 201), random64(), 8'h0F));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b1, 0), store_slot(make_dw(1, 201), random64(), 8'h0F));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b0, 0), store_slot(make_dw(0, 202), random64(), 8'hF0));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b1, 0), store_slot(make_dw(1, 202), random64(), 8'hF0));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b0, 0), store_slot(make_dw(0, 203), random64(), 8'hFF));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b1, 0), store_slot(make_dw(2, 201), random64(), 8'hFF));
      push(load_slot(make_dw(15, 200), 8'hFF, 1'b0, 0), no_slot());
      push_bubbles(2);

      // Loads behind the partial stores in banks 0 and 1
      push(load_slot(make_dw(0, 200), 8'hFF, 1'b0, 0), load_slot(make_dw(1, 200), 8'hFF, 1'b1, 0));
      push(load_slot(make_dw(0, 200), 8'hFF, 1'b1, 0), load_slot(make_dw(1, 200), 8'hFF, 1'b0, 0));

      // Four loads to bank 2, then three more operations for its queue
      for (int i = 0; i < 4; i++)
        push(load_slot(make_dw(8 + i, 200), 8'hFF, 1'b0, 0), load_slot(make_dw(2, 200), 8'hFF, i % 2 == 1, 0));
      push(load_slot(make_dw(12, 200), 8'hFF, 1'b1, 0), load_slot(make_dw(13, 200), 8'hFF, 1'b0, 0));
      push(store_slot(make_dw(2, 203), random64(), 8'hFF), no_slot());
      push(store_slot(make_dw(2, 205), random64(), 8'hFF), no_slot());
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
    credit_overrun();
    third_slot_cases();
    queue_full_cases();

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

  // Two partial stores hold bank 3 while two loads queue behind them, and a
  // stream of two loads a cycle to banks 8 to 15 follows at once. The bank 3
  // reads then meet the stream at the return select, and when the rotating
  // pointer favours the stream banks, bank 3 keeps two results waiting. The
  // packets start at every phase of the pointer. DMA reads of bank 3 then
  // bank 4, then of banks 3, 5, 3, 6, 7 and 3, wait on the broadcast behind
  // the core operations of bank 3.
  task automatic dma_beside_result_backlog();
    int    takes_before;
    int    takes;
    int    row;
    slot_t first;
    settle();
    for (int bank = 3; bank < 8; bank++)
      for (int r = DMA_ROW_FIRST; r < DMA_ROW_FIRST + 4; r++)
        dma_queue.push_back(dma_request(1'b1, make_dw(bank, r), random64(), 8'hFF));
    push(store_slot(make_dw(3, 60), random64(), 8'hFF), store_slot(make_dw(3, 61), random64(), 8'hFF));
    settle();
    takes_before = backlog_takes;
    for (int start = 0; start < 32; start++) begin
      wait_core_idle();
      wait_dma_idle();
      wait_core_cycles(20);
      while (core_cycle % 16 != start % 16)
        @(negedge core_clk);
      mark_cycle = -1;
      first = store_slot(make_dw(3, 40), random64(), 8'h0F);
      first.flags = FLAG_MARK;
      push(first, load_slot(make_dw(8, 70), random_load_be(), 1'b0, 0));
      push(store_slot(make_dw(3, 41), random64(), 8'hF0), load_slot(make_dw(9, 70), random_load_be(), 1'b0, 0));
      push(load_slot(make_dw(3, 60), random_load_be(), 1'b0, 0), load_slot(make_dw(10, 70), random_load_be(), 1'b1, 0));
      push(load_slot(make_dw(3, 61), random_load_be(), 1'b1, 0), load_slot(make_dw(11, 70), random_load_be(), 1'b0, 0));
      for (int k = 0; k < 30; k++)
        push(load_slot(make_dw(8 + k % 8, 72 + k / 8), random_load_be(), 1'b0, 0),
             load_slot(make_dw(8 + (k + 4) % 8, 76 + k / 8), random_load_be(), 1'b1, 0));
      wait_mark();
      wait_core_cycles(1 + 3 * (start / 16));
      row = DMA_ROW_FIRST + start % 4;
      dma_queue.push_back(dma_request(1'b0, make_dw(3, row), 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b0, make_dw(4, row), 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b0, make_dw(3, DMA_ROW_FIRST + (start + 1) % 4), 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b0, make_dw(5, row), 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b0, make_dw(3, DMA_ROW_FIRST + (start + 2) % 4), 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b0, make_dw(6, row), 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b0, make_dw(7, row), 64'h0, 8'h00));
      dma_queue.push_back(dma_request(1'b0, make_dw(3, DMA_ROW_FIRST + (start + 3) % 4), 64'h0, 8'h00));
      wait_core_idle();
      wait_dma_idle();
    end
    takes = backlog_takes - takes_before;
    if (!probes_present)
      $display("DMA reads taken by bank 3 beside a result backlog: not counted, this build has no probes");
    else begin
      $display("DMA reads taken by bank 3 with two core results waiting in it: %0d", takes);
      if (takes == 0)
        fail("no DMA read of bank 3 was taken while two core results waited in bank 3");
    end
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

    // DMA read data and order with core results waiting in the bank
    dma_beside_result_backlog();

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

  // --------------------------------------------------------------------------
  // Hold cycles
  // --------------------------------------------------------------------------

  // The rise of HOLD_CYCLES over one case is read in quiet periods on both
  // sides. Where the probes are bound, it must also equal their count of
  // cycles in which the oldest load in check is partly covered.
  int          held_before;
  int          beside_before;
  int          behind_before;

  task automatic start_hold_case(input int watermark);
    set_watermark(watermark);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    read_forward_hold(forward_before, hold_before);
    wait_core_cycles(48);
    held_before   = held_cycles;
    beside_before = held_beside_load;
    behind_before = held_behind_store;
  endtask

  task automatic expect_hold_cycles(input string name, input int expected);
    int forward_after;
    int hold_after;
    int held;
    read_forward_hold(forward_after, hold_after);
    held = held_cycles - held_before;
    if (probes_present)
      $display("%s: HOLD_CYCLES +%0d, oldest load in check partly covered in %0d cycles, expected %0d",
               name, hold_after - hold_before, held, expected);
    else
      $display("%s: HOLD_CYCLES +%0d, expected %0d", name, hold_after - hold_before, expected);
    if (hold_after - hold_before != (probes_present ? held : expected))
      fail($sformatf("HOLD_CYCLES rose by %0d over %s, expected %0d", hold_after - hold_before, name,
                     probes_present ? held : expected));
    if (probes_present && held != expected)
      fail($sformatf("%s: the oldest load in check was partly covered in %0d cycles, expected %0d",
                     name, held, expected));
    forward_before = forward_after;
    hold_before    = hold_after;
  endtask

  // Packet A {load Y, store Z} leaves its store in the buffer, since A's load
  // takes bank 2, and packet B {load V, load Z} follows in the next cycle.
  // In B's first check cycle V dispatches while Z, covered on lanes 0 to 3,
  // is held behind it, which is not a hold cycle. Below the watermark the
  // drain waits for the hold flag, so Z is then held alone for one cycle. At
  // watermark 0 and 1 the store drains beside V and Z is never held alone.
  task automatic held_beside_load_case(input int watermark, input int expected);
    logic [11:0] y;
    logic [11:0] z;
    logic [11:0] v;
    y = make_dw(2, 130 + watermark);
    z = make_dw(2, 150 + watermark);
    v = make_dw(7, 130 + watermark);
    start_hold_case(watermark);
    push(load_slot(y, 8'hFF, 1'b0, 0), store_slot(z, random64(), 8'h0F));
    push(load_slot(v, 8'hFF, 1'b0, 0), load_slot(z, 8'hFF, 1'b1, 0));
    wait_core_idle();
    expect_hold_cycles($sformatf("slot-1 load held beside a slot-0 load at watermark %0d", watermark), expected);
    if (probes_present && held_beside_load - beside_before != 1)
      fail($sformatf("watermark %0d: the slot-1 load was held beside the slot-0 load in %0d cycles, expected 1",
                     watermark, held_beside_load - beside_before));
  endtask

  // Thirty partial stores to bank 10 fill the buffer, since the bank writes
  // them at half rate, and S then writes lanes 0 to 3 of Z in bank 3. Q's
  // store takes the entry that the last drain freed, so in P's first check
  // cycle the buffer holds 16 stores and P's store waits for an entry while
  // P's load of Z, the oldest load in check, is held by S. Every cycle until
  // S drains is a hold cycle, the one behind the waiting store included.
  // The buffer then holds 14 stores of bank 10 ahead of S, which leave one
  // every two cycles from P's first check cycle, and S drains beside the last
  // of them, so the hold lasts 27 cycles. The store count is that of the
  // default BANK_QUEUE_DEPTH of 3. Each further queue entry takes two more
  // stores before the buffer fills, so depth 6 needs 36 for the same figure.
  localparam int FULL_BUFFER_STORES = 30;
  localparam int FULL_BUFFER_HOLD   = 27;

  task automatic held_behind_full_buffer_case();
    logic [11:0] z;
    z = make_dw(3, 150);
    start_hold_case(WATERMARK_MAX);
    for (int i = 0; i < FULL_BUFFER_STORES / 2; i++)
      push(store_slot(make_dw(10, 100 + 2 * i), random64(), 8'h5A),
           store_slot(make_dw(10, 101 + 2 * i), random64(), 8'h3C));
    push(store_slot(z, random64(), 8'h0F), no_slot());
    push(store_slot(make_dw(13, 150), random64(), 8'hFF), load_slot(make_dw(12, 150), 8'hFF, 1'b0, 0));
    push(store_slot(make_dw(12, 151), random64(), 8'hFF), load_slot(z, 8'hFF, 1'b0, 0));
    wait_core_idle();
    expect_hold_cycles("load held behind a store waiting for a full buffer", FULL_BUFFER_HOLD);
    if (probes_present && held_behind_store - behind_before != 1)
      fail($sformatf("full buffer: the slot-1 load was held behind a slot-0 store waiting for an entry in %0d cycles, expected 1",
                     held_behind_store - behind_before));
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

    // Hold cycles of the oldest load in check
    held_behind_full_buffer_case();
    held_beside_load_case(WATERMARK_RESET, 1);
    held_beside_load_case(0, 0);
    held_beside_load_case(1, 0);

    // Throughput at both ends of the watermark range
    r6_stream(0);
    r6_stream(WATERMARK_MAX);
    check_counters_quiet();
  endtask

  // ==========================================================================
  // core_reset: core-domain reset alone in mid-traffic
  // ==========================================================================

  // First packet and DMA request after a reset, on doublewords that no
  // traffic touched since the last settle point. Both are presented in the
  // first cycle in which their port is open and are accepted at the edge
  // after the open edge.
  task automatic first_access_after_core_reset();
    logic [11:0] load_dw;
    logic [11:0] store_dw;
    logic [11:0] dma_dw;
    int          rise_cycle;
    int          packet_edge;
    int          dma_edge;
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
    dma_first_accept     = -1;
    push(load_slot(load_dw, random_load_be(), 1'b1, FLAG_FIRST), store_slot(store_dw, random64(), random_partial_be()));
    dma_queue.push_back(dma_request(1'b0, dma_dw, 64'h0, 8'h00));
    rise_cycle = core_release_cycle;
    wait_core_idle();
    wait_dma_idle();
    packet_edge = first_accept_wait - rise_cycle + 1;
    dma_edge    = dma_first_accept - rise_cycle + 1;
    $display("first packet and DMA request after core reset accepted %0d and %0d edges after core_rst_n rose%s, load returned in cycle %0d",
             packet_edge, dma_edge, close_note(core_rise_close), first_access_latency);
    if (packet_edge < CORE_PORT_OPEN_EDGE + 1 || packet_edge > core_open_edge() + 1 ||
        dma_edge < CORE_PORT_OPEN_EDGE + 1 || dma_edge > core_open_edge() + 1)
      fail($sformatf("first packet and DMA request after core reset accepted %0d and %0d edges after core_rst_n rose, expected %0d",
                     packet_edge, dma_edge, core_open_edge() + 1));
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

  // ==========================================================================
  // core_reset: core-domain reset held while the register port runs
  // ==========================================================================

  // A core reset A long enough for the register domain to see it, and a
  // second reset B that falls a few register cycles after A is released,
  // while LOAD_COUNT is read back to back. Some read is then waiting for the
  // first snapshot after A when B falls, and must still be acknowledged.
  int          waiting_at_fall;
  int          waiting_worst;

  task automatic reads_across_core_resets();
    int fall_cycle;
    int start_cycle;
    bit waiting;
    settle();
    traffic_defaults();
    traffic_load_percent = 80;
    start_traffic(1200, 1'b1);
    wait_traffic();
    settle();
    wait_csr_cycles(CSR_BOUND_CYCLES + 2);
    waiting_at_fall = 0;
    waiting_worst   = 0;
    for (int delay = 3; delay <= 16; delay++) begin
      core_reset_hold(16);
      start_load_count_reads();
      wait_csr_cycles(delay - 1);
      @(posedge csr_clk);
      #(0.002 * random_range(200, 4000));
      waiting     = csr_active && csr_cycle - csr_start_cycle >= 2;
      start_cycle = csr_start_cycle;
      fork
        core_reset_hold(16);
      join_none
      wait (core_rst_n == 1'b0);
      fall_cycle = csr_cycle;
      if (waiting) begin
        while (csr_active && csr_start_cycle == start_cycle)
          @(negedge csr_clk);
        waiting_at_fall = waiting_at_fall + 1;
        if (csr_ack_cycle - fall_cycle > waiting_worst)
          waiting_worst = csr_ack_cycle - fall_cycle;
      end
      wait (core_rst_n == 1'b1);
      stop_csr_background();
      wait_csr_cycles(CSR_BOUND_CYCLES + 2);
    end
    resolve_uncertain();
    $display("LOAD_COUNT read waiting when core_rst_n fell: %0d of 14 resets, acknowledged at most %0d register cycles after the fall",
             waiting_at_fall, waiting_worst);
    if (waiting_at_fall == 0)
      fail("no LOAD_COUNT read was waiting for a snapshot when core_rst_n fell");
  endtask

  // Every register read, and WATERMARK written, during a core reset of 200
  // register cycles; counters read back through the release
  task automatic long_core_reset();
    logic [31:0] value;
    int          hold_end;
    int          writes [4];
    writes = '{3, 16, 0, 9};
    settle();
    traffic_defaults();
    start_traffic(-1, 1'b1);
    wait_core_cycles(400);
    fork
      core_reset_hold(200);
    join_none
    wait (core_rst_n == 1'b0);
    hold_end = core_fall_csr_cycle + 190;
    wait_csr_cycles(CORE_RESET_ACK_CYCLES + 1);
    for (int pass = 0; csr_cycle < hold_end - 12; pass++) begin
      for (int addr = 0; addr < 8; addr++)
        csr_read_check(6'(addr), value);
      csr_read_check(6'(8 + random_below(56)), value);
      set_watermark(writes[pass % 4]);
      csr_read_check(REG_WATERMARK, value);
    end
    wait (core_rst_n == 1'b1);
    push_bubbles(random_range(0, 4));
    for (int i = 0; i < 12; i++) begin
      logic [11:0] dw;
      do
        dw = make_dw(random_below(BANKS), random_range(0, CORE_ROW_LAST));
      while (uncertain[dw] || !core_usable(dw));
      push(load_slot(dw, random_load_be(), 1'b0, 0), no_slot());
    end
    while (csr_cycle < core_release_csr_cycle + CSR_BOUND_CYCLES + 16)
      for (int addr = REG_LOAD_COUNT; addr <= REG_DMA_COUNT; addr++)
        csr_read_check(6'(addr), value);
    resolve_uncertain();
    settle();
    wait_csr_cycles(CSR_BOUND_CYCLES);
    expect_watermark_in_use(expected_watermark, "after a core reset of 200 register cycles");
    check_counters_quiet();
  endtask

  task automatic test_core_reset();
    int widths [8];
    int falls [8];
    int rises [8];

    // Falls and rises early, mid and late in a cycle, and inside the window
    // before an edge
    widths = '{0, 3, 12, 40, 1, 2, 0, 120};
    falls  = '{5, 50, 98, 88, 99, 30, 60, 70};
    rises  = '{50, 98, 5, 88, 30, 99, 99, 50};

    set_watermark(0);
    wait_csr_cycles(CSR_BOUND_CYCLES);
    expect_watermark_in_use(0, "before core resets");

    for (int round = 0; round < 8; round++) begin
      settle();
      traffic_defaults();
      dma_write_percent = 40;
      dma_rate_percent  = 60;
      dma_ready_percent = 80;
      start_csr_background(1'b0);
      start_traffic(-1, 1'b1);
      wait_core_cycles(random_range(150, 400));
      core_reset_at(widths[round], falls[round], rises[round]);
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
    reads_across_core_resets();
    long_core_reset();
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
    int          held_widths [4];
    int          widths [6];
    int          falls [6];
    int          rises [6];
    held_widths = '{0, 1, 6, 30};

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

      // A counter read presented once csr_ack has closed is held across the
      // reset
      fork
        csr_reset_now(held_widths[round]);
      join_none
      wait (csr_rst_n == 1'b0);
      @(posedge csr_clk);
      while (csr_edges_since_fall < CSR_ACK_CLOSE_EDGE)
        @(posedge csr_clk);
      held_transfer(1'b0, 6'(REG_LOAD_COUNT + round % 3), 32'h0);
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
    $display("WATERMARK write presented at the register reset release acknowledged after %0d cycles, %0d edges after csr_rst_n rose",
             watermark_write_latency, csr_ack_edges_after_rise);
    if (csr_ack_edges_after_rise != CSR_ACK_OPEN_EDGE)
      fail($sformatf("WATERMARK write presented at the register reset release acknowledged %0d edges after csr_rst_n rose, expected %0d",
                     csr_ack_edges_after_rise, CSR_ACK_OPEN_EDGE));
    csr_read_check(REG_WATERMARK, value);
    stop_traffic();

    // Register resets early, mid and late in a cycle and inside the window
    // before an edge, while counters are read, each followed by a
    // WATERMARK write held across a reset, which completes in the first
    // cycle in which csr_ack can be high
    falls  = '{500, 5000, 8800, 9800, 9950, 3000};
    widths = '{0, 2, 1, 3, 0, 5};
    rises  = '{2000, 9900, 400, 5000, 9990, 8800};
    for (int phase = 0; phase < 6; phase++) begin
      traffic_defaults();
      start_traffic(-1, 1'b1);
      start_csr_background(1'b0);
      wait_csr_cycles(random_range(6, 20));
      csr_reset_at(widths[phase], falls[phase], rises[phase]);
      stop_csr_background();
      stop_traffic();
      wait_core_idle();

      fork
        csr_reset_at(4, random_range(500, 4500) * 2, rises[phase]);
      join_none
      wait (csr_rst_n == 1'b0);
      @(posedge csr_clk);
      while (csr_edges_since_fall < CSR_ACK_CLOSE_EDGE)
        @(posedge csr_clk);
      set_watermark(phase % 2 == 0 ? 0 : WATERMARK_MAX);
      $display("WATERMARK write held across register reset %0d acknowledged %0d edges after csr_rst_n rose%s",
               phase, csr_ack_edges_after_rise, close_note(csr_rise_close));
      if (csr_ack_edges_after_rise < CSR_ACK_OPEN_EDGE || csr_ack_edges_after_rise > CSR_ACK_OPEN_EDGE + csr_rise_close)
        fail($sformatf("WATERMARK write held across register reset %0d acknowledged %0d edges after csr_rst_n rose, expected %0d",
                       phase, csr_ack_edges_after_rise, CSR_ACK_OPEN_EDGE));
      csr_read_check(REG_WATERMARK, value);
      wait_csr_cycles(CSR_BOUND_CYCLES);
      expect_watermark_in_use(expected_watermark, $sformatf("after register reset at phase %0d", phase));
    end

    // Both domains reset, the register domain released last
    settle();
    start_traffic(-1, 1'b1);
    wait_core_cycles(100);
    fork
      begin
        core_reset_pulse(20);
        first_access_after_core_reset();
      end
      csr_reset_pulse(4);
    join
    resolve_uncertain();
    settle();
    wait_csr_cycles(CSR_BOUND_CYCLES);
    csr_read_check(REG_WATERMARK, value);
    expect_watermark_in_use(WATERMARK_RESET, "after both resets");
    bank_streams();
    check_counters_quiet();
  endtask

  // ==========================================================================
  // bank_pairs: one load to bank 0 and one to bank 1 in every packet
  // ==========================================================================

  int          pair_stalls;

  task automatic count_pair_stalls();
    while (measure_first < 0)
      @(negedge core_clk);
    while (core_queue.size() > 0) begin
      @(negedge core_clk);
      if (issue_stall === 1'b1 && core_queue.size() > 0)
        pair_stalls = pair_stalls + 1;
    end
  endtask

  task automatic test_bank_pairs();
    real rate;

    // Distinct content in every core row of banks 0 and 1
    for (int row = 0; row <= CORE_ROW_LAST; row++)
      push(store_slot(make_dw(0, row), random64(), 8'hFF), store_slot(make_dw(1, row), random64(), 8'hFF));
    settle();

    // 600 packets with rising rows, the first 50 cycles left out of the rate
    pair_stalls   = 0;
    worst_latency = 0;
    arm_measure(50, 500);
    for (int k = 0; k < 600; k++)
      push(load_slot(make_dw(0, k % (CORE_ROW_LAST + 1)), random_load_be(), random32() % 2 == 0,
                     FLAG_MEASURE | FLAG_EXACT_LATENCY),
           load_slot(make_dw(1, k % (CORE_ROW_LAST + 1)), random_load_be(), random32() % 2 == 0,
                     FLAG_MEASURE | FLAG_EXACT_LATENCY));
    fork
      count_pair_stalls();
    join_none
    wait_core_idle();
    measure_armed = 1'b0;

    rate = measured_rate();
    $display("bank pairs: %0d loads accepted in %0d cycles, %0d stall cycles after the first packet",
             measure_count, measure_length, pair_stalls);
    $display("FIGURE bank_pair_accesses_per_cycle %0.3f", rate);
    $display("FIGURE bank_pair_load_latency_cycles %0d", worst_latency);
    if (rate < 2.0)
      fail($sformatf("stream of {load bank 0, load bank 1} sustained %0.3f accesses per cycle, below 2", rate));
    if (pair_stalls != 0)
      fail($sformatf("issue_stall high in %0d cycles of a stream of {load bank 0, load bank 1}", pair_stalls));
  endtask

  // ==========================================================================
  // drain_age: a buffered store against a stream of loads to its bank
  // ==========================================================================

  // A store to bank 5 enters the buffer, alone behind a load of its bank or
  // at the end of an output block over every bank, and loads to bank 5
  // follow in every packet. The store must reach its SRAM within the bound,
  // and a DMA read issued after the bound returns it once the loads pause.
  // With the probes bound in, the store must also reach the head age limit
  // while loads ask for its bank.
  localparam int KERNEL_PACKETS = STORE_WRITE_BOUND + 200;

  task automatic drain_age_case(input int index, input bit block, input bit both_slots);
    logic [11:0] store_dw;
    slot_t       store;
    slot_t       other;
    dma_t        probe;
    int          order [16];
    order = '{0, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 5};
    wait_core_idle();
    wait_dma_idle();
    wait_core_cycles(20);
    mark_cycle = -1;
    store_dw = make_dw(5, 200 + index);
    store = store_slot(store_dw, random64(), index % 2 == 0 ? 8'hFF : 8'h3C);
    store.flags = FLAG_WRITE_BOUND | FLAG_MARK;
    if (block) begin
      for (int i = 0; i < 14; i += 2) begin
        slot_t first;
        first = store_slot(make_dw(order[i], 200 + index), random64(), 8'hFF);
        other = store_slot(make_dw(order[i + 1], 200 + index), random64(), 8'hFF);
        first.flags = FLAG_WRITE_BOUND;
        other.flags = FLAG_WRITE_BOUND;
        push(first, other);
      end
      other = store_slot(make_dw(order[14], 200 + index), random64(), 8'hFF);
      other.flags = FLAG_WRITE_BOUND;
      push(other, store);
    end else begin
      push(load_slot(make_dw(5, 199), 8'hFF, 1'b0, 0), store);
    end
    for (int k = 0; k < KERNEL_PACKETS; k++)
      push(load_slot(make_dw(5, k % 190), random_load_be(), 1'b0, 0),
           both_slots ? load_slot(make_dw(5, (k + 95) % 190), random_load_be(), 1'b1, 0) : no_slot());

    // DMA read once the bound has passed, while the loads still stream
    wait_mark();
    while (core_cycle < mark_cycle + STORE_WRITE_BOUND + 2)
      @(negedge core_clk);
    probe = dma_request(1'b0, store_dw, 64'h0, 8'h00);
    probe.fresh    = 1'b1;
    probe.expected = current_version(store_dw);
    dma_queue.push_back(probe);
    if (core_queue.size() < 64)
      fail($sformatf("load stream to bank 5 nearly over when the DMA read was issued (%0d packets left)", core_queue.size()));
    wait_core_idle();
    wait_dma_idle();
  endtask

  // A buffered store to bank 5 against a stream of loads of its own
  // doubleword, each forwarded from it. Forwarded loads give their bank
  // cycles back, so the DMA read after the bound reaches the bank while the
  // stream still runs, and sees the store only if the age limit drained it.
  task automatic drain_forward_case(input int index);
    logic [11:0] store_dw;
    logic [7:0]  be;
    slot_t       store;
    dma_t        probe;
    wait_core_idle();
    wait_dma_idle();
    wait_core_cycles(20);
    mark_cycle = -1;
    store_dw = make_dw(5, 200 + index);
    store = store_slot(store_dw, random64(), 8'hFF);
    store.flags = FLAG_WRITE_BOUND | FLAG_MARK;
    push(load_slot(make_dw(5, 199), 8'hFF, 1'b0, 0), store);
    for (int k = 0; k < KERNEL_PACKETS; k++) begin
      be = random_load_be();
      push(load_slot(store_dw, be == 8'h00 ? 8'hFF : be, random32() % 2 == 0, 0), no_slot());
    end
    wait_mark();
    while (core_cycle < mark_cycle + STORE_WRITE_BOUND + 2)
      @(negedge core_clk);
    probe = dma_request(1'b0, store_dw, 64'h0, 8'h00);
    probe.fresh    = 1'b1;
    probe.expected = current_version(store_dw);
    dma_queue.push_back(probe);
    if (core_queue.size() < 64)
      fail($sformatf("forwarded load stream nearly over when the DMA read was issued (%0d packets left)", core_queue.size()));
    wait_core_idle();
    wait_dma_idle();
  endtask

  task automatic test_drain_age();
    int watermarks [2];
    int index;
    watermarks = '{WATERMARK_RESET, WATERMARK_MAX};

    // Known content in the rows of bank 5 that the loads read
    for (int row = 0; row < 190; row += 2)
      push(store_slot(make_dw(5, row), random64(), 8'hFF), store_slot(make_dw(5, row + 1), random64(), 8'hFF));
    push(store_slot(make_dw(5, 199), random64(), 8'hFF), no_slot());
    settle();

    index = 0;
    foreach (watermarks[w]) begin
      set_watermark(watermarks[w]);
      wait_csr_cycles(CSR_BOUND_CYCLES);
      for (int variant = 0; variant < 4; variant++) begin
        drain_age_case(index, variant / 2, variant % 2);
        index = index + 1;
      end
      drain_forward_case(index);
      index = index + 1;
    end
    if (!probes_present)
      $display("stores against the write bound of %0d edges: not checked in their SRAM, this build has no probes",
               STORE_WRITE_BOUND);
    else begin
      $display("stores checked against the write bound of %0d edges: %0d, latest written %0d edges after acceptance",
               STORE_WRITE_BOUND, bounded_checked, bounded_worst);
      $display("FIGURE store_write_cycles %0d", bounded_worst);
      if (aged_stores == 0 || aged_contested == 0)
        fail($sformatf("head age limit not exercised: %0d stores reached it, %0d cycles under it with a load asking for the store's bank",
                       aged_stores, aged_contested));
    end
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

  // Each run starts in a process of its own, so that Verilator builds one
  // function for each run rather than one for all of them, which takes the
  // C++ compiler many times longer
  bit          run_started = 1'b0;
  bit          run_done    = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hazards") begin
      test_hazards();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "conflicts") begin
      test_conflicts();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "dma") begin
      test_dma();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "csr_watermark") begin
      test_csr_watermark();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "csr_reset") begin
      test_csr_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bank_pairs") begin
      test_bank_pairs();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "drain_age") begin
      test_drain_age();
      run_done = 1'b1;
    end
  end

  function automatic bit known_test(input string name);
    case (name)
      "workload":      return 1'b1;
      "hazards":       return 1'b1;
      "conflicts":     return 1'b1;
      "dma":           return 1'b1;
      "csr_watermark": return 1'b1;
      "core_reset":    return 1'b1;
      "csr_reset":     return 1'b1;
      "random":        return 1'b1;
      "bank_pairs":    return 1'b1;
      "drain_age":     return 1'b1;
      default:         return 1'b0;
    endcase
  endfunction

  task automatic run_test();
    if (!known_test(test_name))
      fail($sformatf("unknown test %s", test_name));
    run_started = 1'b1;
    wait (run_done);
  endtask
