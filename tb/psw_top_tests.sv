  // runs selected by +test=NAME
  localparam int CORE_RESET_CYCLES = 144;
  localparam int RX_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 128;

  real skew_ns = 200.0;
  real acquisition_worst_ns = 0.0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // the reference model's acquisition bound
  function automatic real acquisition_bound_ns(input real skew);
    real turn_ns;
    turn_ns = TURN_CYCLES * core_period_ns;
    return (CORE_RESET_CYCLES + SWEEP_CYCLES + 5) * core_period_ns + (skew < 0.0 ? -skew : skew)
           + 2.0 * CELL_NS + 4.0 * turn_ns;
  endfunction

  task automatic power_up();
    default_slot_limits();
    forget_slots();
    wait_cycles(CORE_RESET_CYCLES + 20);
    for (int n = 0; n < 4; n++)
      rx_rst_n[n] = 1'b1;
    @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID after power-up");
    expect_register(ADDRESS_STATUS, 32'h400, 32'h400, "STATUS initialization done");
    expect_counters_clear("after power-up");
    wait_ns(600.0);
  endtask

  // every counter reads zero after a core reset, before traffic
  task automatic expect_counters_clear(input string when);
    counters_t counters;
    read_counters(counters);
    if (counters.slips != 32'd0)
      fail($sformatf("SLIPS reads 0x%08x %s", counters.slips, when));
    for (int n = 0; n < 4; n++) begin
      if (counters.errors[n] != 32'd0)
        fail($sformatf("LINK_ERRORS of link %0d reads 0x%08x %s", n, counters.errors[n], when));
      if (counters.drops[n] != 32'd0)
        fail($sformatf("LINK_DROPS of link %0d reads 0x%08x %s", n, counters.drops[n], when));
    end
  endtask

  // every enabled slot plays within the bound
  task automatic check_acquired(input real since_ns, input string when);
    real bound_ns;
    real worst_ns;
    bound_ns = acquisition_bound_ns(skew_ns);
    if ($realtime < since_ns + bound_ns)
      wait_ns(since_ns + bound_ns - $realtime);
    worst_ns = 0.0;
    for (int s = 0; s < SLOTS; s++)
      if (disabled_from[s] < 0) begin
        if (!have_last[s])
          fail($sformatf("slot %0d not played %0.0f ns after %s", s, bound_ns, when));
      end
    for (int s = 0; s < SLOTS; s++)
      if (have_last[s] && first_output_cycle[s] * core_period_ns - since_ns > worst_ns)
        worst_ns = first_output_cycle[s] * core_period_ns - since_ns;
    if (worst_ns > acquisition_worst_ns)
      acquisition_worst_ns = worst_ns;
  endtask

  task automatic start_run(input real skew, input bit random_sequence);
    skew_ns = skew;
    power_up();
    start_traffic(skew, random_sequence);
    check_acquired($realtime, "traffic start");
  endtask

  // a sequence skipped while a plane held it is only possible if that plane dropped it as late
  task automatic expect_no_losses(input counters_t earlier, input counters_t later, input string when);
    int outside [2];
    for (int p = 0; p < 2; p++)
      outside[p] = field_delta(later.drops[2 * p], earlier.drops[2 * p], 1'b1)
                   + field_delta(later.drops[2 * p + 1], earlier.drops[2 * p + 1], 1'b1);
    for (int p = 0; p < 2; p++) begin
      if (unexplained_gaps[p] > outside[p])
        fail($sformatf("%0d sequences skipped %s while plane %0d held them", unexplained_gaps[p], when, p));
      unexplained_gaps[p] = 0;
    end
    if (field_delta(later.slips, earlier.slips, 1'b0) != 0)
      fail($sformatf("%0d slips %s", field_delta(later.slips, earlier.slips, 1'b0), when));
    for (int n = 0; n < 4; n++) begin
      if (field_delta(later.drops[n], earlier.drops[n], 1'b1) != 0)
        fail($sformatf("link %0d dropped %0d cells as late or early %s", n,
                       field_delta(later.drops[n], earlier.drops[n], 1'b1), when));
      if (field_delta(later.drops[n], earlier.drops[n], 1'b0) != 0)
        fail($sformatf("link %0d overflowed %s", n, when));
    end
  endtask

  function automatic void print_drops(input counters_t earlier, input counters_t later, input string name);
    $display("FIGURE %s_slips %0d", name, field_delta(later.slips, earlier.slips, 1'b0));
    $display("FIGURE %s_switches %0d", name, field_delta(later.slips, earlier.slips, 1'b1));
    for (int n = 0; n < 4; n++)
      $display("FIGURE %s_outside_link%0d %0d", name, n, field_delta(later.drops[n], earlier.drops[n], 1'b1));
  endfunction

  // bits 31:16 of SLIPS count switch events: a slot moved at its turn, or
  // every slot of a plane moved at once by a plane fault
  task automatic expect_switches(input counters_t earlier, input counters_t later, input int events, input string when);
    int switches;
    switches = field_delta(later.slips, earlier.slips, 1'b1);
    if (switches < events)
      fail($sformatf("%0d plane switch events counted %s, at least %0d expected", switches, when, events));
  endtask

  // a slot may go back to a plane that faulted only for a cell that the survivor dropped
  task automatic expect_no_reverts(input counters_t earlier, input counters_t later, input int survivor, input string when);
    int outside;
    $display("FIGURE reverts_to_plane%0d %0d", 1 - survivor, reverts);

    // a later survivor may still lack a cell that the faulted plane holds
    if ((survivor == 1 && skew_ns > 0.0) || (survivor == 0 && skew_ns < 0.0)) begin
      reverts = 0;
      return;
    end
    outside = 0;
    for (int n = 2 * survivor; n < 2 * survivor + 2; n++)
      outside += field_delta(later.drops[n], earlier.drops[n], 1'b1);
    if (reverts != 0 && outside == 0)
      fail($sformatf("%0d cells from the faulted plane %s, with no cell missing on plane %0d", reverts, when, survivor));
    reverts = 0;
  endtask

  // entries held on each plane beyond next_seq, for a few slots
  task automatic print_fill();
    logic [31:0] low [2];
    logic [31:0] high [2];
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        reg_read(plane_state_address(p, 32 * s, 1'b0), low[p]);
        reg_read(plane_state_address(p, 32 * s, 1'b1), high[p]);
      end
      $display("FIGURE slot%0d_high_a_ahead %0d", 32 * s, $signed(16'(low[0][31:16] - low[0][15:0])));
      $display("FIGURE slot%0d_high_b_ahead %0d", 32 * s, $signed(16'(low[1][31:16] - low[1][15:0])));
      $display("FIGURE slot%0d_present_a %0d", 32 * s, $countones(high[0][3:0]));
      $display("FIGURE slot%0d_present_b %0d", 32 * s, $countones(high[1][3:0]));
    end
  endtask

  // sustained load at the full slice rate
  task automatic test_workload();
    counters_t earlier;
    counters_t later;
    longint first_cell;
    longint first_cycle;
    int gaps_before;
    ready_mode = 1;
    ready_percent = 97;
    explain_by_outside = 1'b1;
    start_run(800.0, 1'b0);
    wait_ns(3000.0);
    read_counters(earlier);
    gaps_before = gaps;
    first_cell = taken_cells;
    first_cycle = cycle;
    wait_ns(24000.0);
    $display("FIGURE cycles_per_kcell %0d", (cycle - first_cycle) * 1000 / (taken_cells - first_cell));
    $display("FIGURE rate_adj_mean %0d", rate_count == 0 ? 0 : rate_sum / rate_count);
    read_counters(later);
    print_drops(earlier, later, "workload");
    print_fill();
    expect_no_losses(earlier, later, "in steady state");
    if (gaps != gaps_before)
      fail("sequences skipped in steady state");
    for (int n = 0; n < 4; n++)
      if (later.errors[n] != earlier.errors[n])
        fail($sformatf("link %0d counted errors", n));
  endtask

  // the rate loop against a step of its target. The rate target is the
  // position error times 2^11 LSB per cell, and a rate adjustment of 2^11 LSB
  // moves the position by only 2^-13 cell a turn, so one cell less of target
  // raises the rate adjustment by 2^11 LSB, within the nine turns that a slew
  // limit of 255 needs. The mean position lies within one cell of the
  // target, so the mean rate adjustment at the target stays within 2^11 LSB
  // of zero. The slot then goes back to target 2, keeping the wider limits.
  localparam int RATE_STEP_SLOT = 40;
  localparam int RATE_STEP_SLEW = 255;
  localparam int RATE_STEP_LIMIT = 4095;
  localparam int RATE_STEP_SETTLE_TURNS = 10;
  localparam int RATE_STEP_MEAN_TURNS = 16;
  localparam int RATE_STEP_LSB = 2048;
  localparam int RATE_STEP_MARGIN = 1024;

  // mean out_rate_adj of a slot over the next RATE_STEP_MEAN_TURNS turns
  task automatic mean_rate(input int slot, output real mean);
    slot_rate_sum[slot] = 0;
    slot_rate_count[slot] = 0;
    wait_ns(RATE_STEP_MEAN_TURNS * TURN_CYCLES * core_period_ns);
    if (slot_rate_count[slot] < RATE_STEP_MEAN_TURNS / 2) begin
      fail($sformatf("slot %0d played %0d cells in %0d turns", slot, slot_rate_count[slot], RATE_STEP_MEAN_TURNS));
      mean = 0.0;
    end else begin
      mean = real'(slot_rate_sum[slot]) / real'(slot_rate_count[slot]);
    end
  endtask

  task automatic target_step(input int slot, input string when);
    real level [2];
    real rise;
    rate_limit_lsb[slot] = 8 * RATE_STEP_LIMIT;
    slew_lsb[slot] = RATE_STEP_SLEW;
    for (int k = 0; k < 2; k++) begin
      reg_write_word(slot_config_address(slot), slot_config_word(1'b1, 2 - k, RATE_STEP_SLEW, RATE_STEP_LIMIT));
      wait_ns(RATE_STEP_SETTLE_TURNS * TURN_CYCLES * core_period_ns);
      mean_rate(slot, level[k]);
    end
    reg_write_word(slot_config_address(slot), slot_config_word(1'b1, 2, RATE_STEP_SLEW, RATE_STEP_LIMIT));
    rise = level[1] - level[0];
    $display("FIGURE rate_step_%s_target2 %0.0f", when, level[0]);
    $display("FIGURE rate_step_%s_target1 %0.0f", when, level[1]);
    if (level[0] > RATE_STEP_LSB || level[0] < -RATE_STEP_LSB)
      fail($sformatf("slot %0d with %s: mean out_rate_adj %0.0f at target 2, beyond the %0d LSB of one cell of error",
                     slot, when, level[0], RATE_STEP_LSB));
    if (rise < RATE_STEP_LSB - RATE_STEP_MARGIN || rise > RATE_STEP_LSB + RATE_STEP_MARGIN)
      fail($sformatf("slot %0d with %s: target 2 to 1 moved the mean out_rate_adj by %0.0f, %0d +- %0d expected",
                     slot, when, rise, RATE_STEP_LSB, RATE_STEP_MARGIN));
  endtask

  // plane A, then plane B faulted, with the given skew
  task automatic test_switch();
    counters_t earlier;
    counters_t middle;
    counters_t later;
    int moved;
    ready_mode = 1;
    ready_percent = 97;
    explain_by_outside = 1'b1;
    start_run(skew_ns, 1'b0);
    wait_ns(2000.0);
    read_counters(earlier);

    // the rate loop's target step with both planes usable, and on the early
    // plane alone while the late one is faulted: with 800 ns of skew the
    // early plane's high_seq lies 2 or 3 ahead of next_seq
    target_step(RATE_STEP_SLOT, "both_planes");
    reverts = 0;
    moved = slots_on(0);
    set_plane_fault(2'b01);
    wait_ns(4000.0);
    if (skew_ns < 0.0)
      target_step(RATE_STEP_SLOT + 1, "plane_b_alone");
    set_plane_fault(2'b00);
    wait_ns(2500.0);
    read_counters(middle);
    print_drops(earlier, middle, "switch_to_b");
    expect_switches(earlier, middle, (moved > 0) ? 1 : 0, "for a fault of plane A");
    expect_no_reverts(earlier, middle, 1, "after plane A recovered");
    moved = slots_on(1);
    set_plane_fault(2'b10);
    wait_ns(4000.0);
    if (skew_ns > 0.0)
      target_step(RATE_STEP_SLOT + 1, "plane_a_alone");
    set_plane_fault(2'b00);
    wait_ns(2500.0);
    read_counters(later);
    print_drops(middle, later, "switch_to_a");
    expect_switches(middle, later, (moved > 0) ? 1 : 0, "for a fault of plane B");
    expect_no_reverts(middle, later, 0, "after plane B recovered");
    expect_no_losses(earlier, later, "across two switches");
  endtask

  // random start sequences and core resets in mid traffic
  task automatic core_reset_pulse(input real offset_ns, input int length);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    forget_slots();
    default_slot_limits();
    repeat (length) @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic test_acquire();
    logic [31:0] slips_after;
    logic [31:0] slips_later;
    counters_t counters;
    real reset_ns;
    start_run(300.0, 1'b1);
    for (int round = 0; round < 3; round++) begin
      wait_ns(2500.0 + 211.0 * round);
      reset_ns = $realtime;
      core_reset_pulse(0.13 + 0.27 * round, CORE_RESET_CYCLES);
      expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID in the first cycle after a core reset");
      check_acquired(reset_ns, "a core reset");
      reg_read(ADDRESS_SLIPS, slips_after);
      if (slips_after[15:0] > SLOTS)
        fail($sformatf("%0d slips at acquisition, more than one a slot", slips_after[15:0]));
      wait_ns(6000.0);
      reg_read(ADDRESS_SLIPS, slips_later);
      if (slips_later[15:0] != slips_after[15:0])
        fail($sformatf("%0d slips after acquisition", slips_later[15:0] - slips_after[15:0]));
      $display("FIGURE acquisition_slips_%0d %0d", round, slips_after[15:0]);
    end
    $display("FIGURE acquisition_ns %0.0f", acquisition_worst_ns);
    $display("FIGURE acquisition_bound_ns %0.0f", acquisition_bound_ns(skew_ns));
    read_counters(counters);
    for (int n = 0; n < 4; n++)
      $display("FIGURE acquire_outside_link%0d %0d", n, counters.drops[n][31:16]);

    // acquisition on plane B alone, with plane A faulted and plane B early, so that
    // plane B holds cells beyond the first sequence played
    traffic_on = 1'b0;
    set_plane_fault(2'b01);
    wait_ns(500.0);
    skew_ns = -800.0;
    reset_ns = $realtime;
    core_reset_pulse(0.37, CORE_RESET_CYCLES);
    start_traffic(skew_ns, 1'b1);
    check_acquired(reset_ns, "a core reset with plane A faulted");
    reg_read(ADDRESS_SLIPS, slips_after);
    wait_ns(3000.0);
    reg_read(ADDRESS_SLIPS, slips_later);
    if (slips_later[15:0] != slips_after[15:0])
      fail($sformatf("%0d slips after acquisition on plane B", slips_later[15:0] - slips_after[15:0]));
    $display("FIGURE acquisition_slips_plane_b %0d", slips_after[15:0]);
    set_plane_fault(2'b00);
  endtask

  // long and random out_ready stalls
  task automatic test_stalls();
    counters_t earlier;
    counters_t middle;
    counters_t later;
    ready_mode = 0;
    explain_by_outside = 1'b1;
    start_run(0.0, 1'b0);
    wait_ns(2000.0);
    read_counters(earlier);
    for (int stall = 0; stall < 3; stall++) begin
      ready_mode = 2;
      @(posedge core_clk);
      #0.3;
      out_ready = 1'b0;
      wait_cycles(400 + 37 * stall);
      #0.3;
      out_ready = 1'b1;
      ready_mode = 0;
      wait_ns(2000.0);
    end
    // a stall of a round leaves about 130 cells to catch up at 12 % of
    // headroom, which takes about 3 us, so late slots lose cells here; the
    // scoreboard still holds every cell to once and in order
    wait_ns(10000.0);
    read_counters(middle);
    print_drops(earlier, middle, "long_stalls");
    $display("FIGURE long_stalls_skipped %0d", unexplained_gaps[0] + unexplained_gaps[1]);
    for (int p = 0; p < 2; p++)
      unexplained_gaps[p] = 0;

    // takes moved through every phase of the frame, then random stalls
    ready_mode = 2;
    for (int period = 4; period <= 8; period++) begin
      repeat (600) begin
        @(posedge core_clk);
        #0.3;
        out_ready = (cycle % period) != 0;
      end
    end
    ready_mode = 1;
    ready_percent = 80;
    wait_ns(5000.0);
    ready_mode = 0;
    wait_ns(1500.0);
    read_counters(later);
    print_drops(middle, later, "random_stalls");
    expect_no_losses(middle, later, "with random stalls");
  endtask

  // a link fault with plane_fault on the other plane, and both planes out
  task automatic test_faults();
    counters_t earlier;
    counters_t later;
    logic [31:0] status_first [4];
    logic [31:0] status_again [4];
    int gaps_before;
    ready_mode = 0;
    sticky_switch = 1'b0;
    start_run(200.0, 1'b0);
    wait_ns(2000.0);

    // even slots lose plane B's link, then plane A faults
    read_counters(earlier);
    gaps_before = gaps;
    lane_down[2] = 2'b11;
    wait_ns(2000.0);
    set_plane_fault(2'b01);
    wait_ns(4000.0);
    set_plane_fault(2'b00);
    wait_ns(500.0);
    lane_down[2] = 2'b00;
    impair_end(2);
    forbidden_plane = -1;
    wait_ns(4000.0);
    read_counters(later);
    print_drops(earlier, later, "link_and_plane");
    if (field_delta(later.slips, earlier.slips, 1'b0) != gaps - gaps_before)
      fail($sformatf("%0d slips counted for %0d skipped sequences", field_delta(later.slips, earlier.slips, 1'b0),
                     gaps - gaps_before));
    if (gaps == gaps_before)
      fail("no slip while even slots had no healthy plane");

    // both planes faulted: no slot changes plane and rates hold
    read_counters(earlier);
    set_plane_fault(2'b11);
    wait_ns(500.0);
    for (int k = 0; k < 4; k++)
      reg_read(slot_status_address(4 * k + 1), status_first[k]);
    wait_ns(1500.0);
    for (int k = 0; k < 4; k++) begin
      reg_read(slot_status_address(4 * k + 1), status_again[k]);
      if (status_again[k][16] != status_first[k][16] || status_again[k][15:0] != status_first[k][15:0])
        fail($sformatf("slot %0d changed plane or rate with both planes faulted", 4 * k + 1));
    end
    read_counters(later);
    if (field_delta(later.slips, earlier.slips, 1'b1) != 0)
      fail($sformatf("%0d plane switches with both planes faulted", field_delta(later.slips, earlier.slips, 1'b1)));
    set_plane_fault(2'b00);
    forbidden_plane = -1;
    wait_ns(3000.0);

    // one link down on each plane, both carrying the even slots
    read_counters(earlier);
    lane_down[0] = 2'b10;
    lane_down[2] = 2'b01;
    wait_ns(500.0);
    for (int k = 0; k < 4; k++)
      reg_read(slot_status_address(4 * k + 2), status_first[k]);
    wait_ns(1500.0);
    for (int k = 0; k < 4; k++) begin
      reg_read(slot_status_address(4 * k + 2), status_again[k]);
      if (status_again[k][16] != status_first[k][16] || status_again[k][15:0] != status_first[k][15:0])
        fail($sformatf("slot %0d changed plane or rate with no healthy plane", 4 * k + 2));
    end
    read_counters(later);
    if (field_delta(later.slips, earlier.slips, 1'b1) != 0)
      fail($sformatf("%0d plane switches with one link down on each plane", field_delta(later.slips, earlier.slips, 1'b1)));
    lane_down[0] = 2'b00;
    lane_down[2] = 2'b00;
    impair_end(0);
    impair_end(2);
    wait_ns(4000.0);
  endtask

  // short plane_fault pulses move every slot
  task automatic test_pulses();
    counters_t earlier;
    counters_t later;
    logic [31:0] status;
    ready_mode = 0;
    start_run(200.0, 1'b0);
    wait_ns(2000.0);
    read_counters(earlier);
    reverts = 0;
    set_plane_fault(2'b01);
    set_plane_fault(2'b00);
    wait_ns(3000.0);
    for (int k = 0; k < 4; k++) begin
      reg_read(slot_status_address(37 * k + 7), status);
      if (!status[16])
        fail($sformatf("slot %0d left on plane A after a one-cycle pulse", 37 * k + 7));
    end
    read_counters(later);
    expect_switches(earlier, later, 1, "for a one-cycle pulse");
    expect_no_reverts(earlier, later, 1, "after a one-cycle pulse");
    expect_no_losses(earlier, later, "across a one-cycle pulse");

    read_counters(earlier);
    set_plane_fault(2'b10);
    wait_cycles(99);
    set_plane_fault(2'b00);
    wait_ns(3000.0);
    for (int k = 0; k < 4; k++) begin
      reg_read(slot_status_address(37 * k + 8), status);
      if (status[16])
        fail($sformatf("slot %0d left on plane B after a 100-cycle pulse", 37 * k + 8));
    end
    read_counters(later);
    expect_switches(earlier, later, 1, "for a 100-cycle pulse");
    expect_no_reverts(earlier, later, 0, "after a 100-cycle pulse");
    expect_no_losses(earlier, later, "across a 100-cycle pulse");
  endtask

  // a cell waits in the output register across the fault, in each phase of cycle 0
  task automatic test_switchover();
    int plane;
    int phase;
    int release_edge;
    longint edge0;
    int last_edge [3] = '{2, 4, 3};
    int moved = 0;
    counters_t earlier;
    counters_t later;
    sticky_switch = 1'b0;
    explain_by_outside = 1'b1;
    start_run(200.0, 1'b0);
    wait_ns(2000.0);
    read_counters(earlier);
    ready_mode = 2;
    for (int trial = 0; trial < 12; trial++) begin
      plane = trial % 2;
      phase = trial % 3;
      release_edge = 1 + trial / 2;
      @(posedge core_clk);
      #0.3;
      out_ready = 1'b0;
      do
        @(posedge core_clk);
      while (!out_valid);

      // the load edge starts phase 0, and the fault is registered two edges from here
      while ((cycle - shown_since) % 3 != phase)
        @(posedge core_clk);
      if (tag_plane(out_data[511:504]) != plane)
        fail($sformatf("waiting cell is not from plane %0d before its fault", plane));
      moved += slots_on(plane);
      set_plane_fault(plane == 0 ? 2'b01 : 2'b10);
      edge0 = fault_edge[plane];
      while (cycle < edge0 + release_edge - 1)
        @(posedge core_clk);
      #0.3;
      out_ready = 1'b1;
      @(posedge core_clk);
      if (out_valid && tag_plane(out_data[511:504]) == plane && cycle - edge0 > last_edge[phase])
        fail($sformatf("faulted copy taken at E%0d, phase %0d of cycle 0 allows E%0d", cycle - edge0, phase,
                       last_edge[phase]));
      wait_ns(500.0);
      set_plane_fault(2'b00);
      wait_ns(800.0);
    end
    ready_mode = 0;
    wait_ns(2000.0);
    read_counters(later);
    print_drops(earlier, later, "switchover");
    $display("FIGURE switchover_latest_faulted_edge %0d", latest_faulted_take);
    expect_switches(earlier, later, 12, "for 12 faults");
    expect_no_losses(earlier, later, "across the switchover trials");
  endtask

  task automatic rx_reset_pulse(input int n, input real offset_ns, input logic [31:0] pattern = 32'd0,
                                input int pattern_length = 0);
    @(posedge rx_clk[n]);
    #(offset_ns);
    rx_rst_n[n] = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge rx_clk[n]);
    #(offset_ns);
    rx_rst_n[n] = 1'b1;
    corrupt_pattern[n] = pattern;
    pattern_cells[n] = pattern_length;
    impair_end(n);
  endtask

  // an rx reset held long enough to read STATUS while it lasts
  task automatic rx_reset_held(input int n, input real hold_ns);
    logic [31:0] status;
    @(posedge rx_clk[n]);
    #0.3;
    rx_rst_n[n] = 1'b0;
    wait_ns(hold_ns);
    reg_read(ADDRESS_STATUS, status);
    if (!status[n] || status[4 + n])
      fail($sformatf("STATUS 0x%08x during an rx reset of link %0d", status, n));
    @(posedge rx_clk[n]);
    #0.3;
    rx_rst_n[n] = 1'b1;
    impair_end(n);
  endtask

  task automatic reg_reset_pulse(input real offset_ns);
    @(posedge reg_clk);
    #(offset_ns);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(offset_ns);
    reg_rst_n = 1'b1;
  endtask

  // a configuration write left waiting for its slot's turn when reg resets
  task automatic abandoned_write(input int slot, input int delay);
    logic [31:0] data;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = slot_config_address(slot);
    reg_wdata = slot_config_word(1'b1, 2, 16, 125);
    repeat (delay) @(posedge reg_clk);
    reg_reset_pulse(0.2);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_read(ADDRESS_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("first read after a reg reset returned 0x%08x", data));
    reg_read(slot_config_address(slot), data);
    if (data[22:0] != slot_config_word(1'b1, 2, 16, 250) && data[22:0] != slot_config_word(1'b1, 2, 16, 125))
      fail($sformatf("SLOT_CONFIG of slot %0d reads 0x%08x after an abandoned write", slot, data));
    rate_limit_lsb[slot] = 8 * 250;
  endtask

  // a SLOT_CONFIG write cut by a reg reset in cycle `position` after reg_req
  // rises, or left to complete for a negative position. The host drops
  // reg_req with the reset and drives the fields of another write while the
  // reset lasts.
  task automatic cut_write(input int slot, input logic [31:0] data, input int position,
                           input logic [11:0] other_address, input logic [31:0] other_data,
                           output int ack_cycle);
    real edge_ns;
    @(posedge reg_clk);
    edge_ns = $realtime;
    #0.2;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = slot_config_address(slot);
    reg_wdata = data;
    ack_cycle = -1;
    for (int k = 1; k <= position || (position < 0 && (reg_req || reg_ack)); k++) begin
      @(posedge reg_clk);
      edge_ns = $realtime;
      #0.1;
      if (ack_cycle < 0 && reg_ack) begin
        ack_cycle = k;
        #0.1;
        reg_req = 1'b0;
      end
      if (k >= REG_TIMEOUT) begin
        fail($sformatf("write to slot %0d not acknowledged before cycle %0d", slot, k));
        finish_run();
      end
    end
    if (position < 0)
      return;

    #(edge_ns + 0.3 - $realtime);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = other_address;
    reg_wdata = other_data;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
  endtask

  // reg reset in each cycle of a SLOT_CONFIG write, from the cycle in which
  // reg_req rises to the cycle after reg_ack rises, one write for each cycle.
  // A read of the slot ends a fixed time after the slot's turn, so each write
  // starts LEAD_NS ahead of the next turn and waits there for a few cycles.
  localparam int CUT_SLOT = 36;
  localparam int OTHER_SLOT = 37;
  localparam real LEAD_NS = 60.0;

  task automatic reg_reset_sweep();
    counters_t earlier;
    counters_t later;
    logic [31:0] previous;
    logic [31:0] readback;
    logic [31:0] data;
    logic [31:0] other_default;
    logic [31:0] other;
    logic [31:0] other_data;
    int reference;
    int ack_cycle;
    string outcome;
    read_counters(earlier);
    reg_read(slot_config_address(OTHER_SLOT), other_default);
    other_data = slot_config_word(1'b0, 3, 1, 7);

    // the uncut write gives the number of cycles to cover
    reg_read(slot_config_address(CUT_SLOT), previous);
    wait_ns(TURN_CYCLES * core_period_ns - LEAD_NS);
    cut_write(CUT_SLOT, previous, -1, 12'h000, 32'd0, reference);
    $display("FIGURE reg_reset_ack_cycle %0d", reference);
    reg_read(slot_config_address(CUT_SLOT), previous);

    for (int position = 0; position <= reference + 1; position++) begin
      data = slot_config_word(1'b1, 2, 16, 300 + position);
      rate_limit_lsb[CUT_SLOT] = 8 * (300 + position);
      wait_ns(TURN_CYCLES * core_period_ns - LEAD_NS);
      cut_write(CUT_SLOT, data, position, slot_config_address(OTHER_SLOT), other_data, ack_cycle);

      // first cycle after the reset
      reg_read(slot_config_address(OTHER_SLOT), other);
      if (other[22:0] !== other_default[22:0])
        fail($sformatf("reg reset in cycle %0d: first read after it returned 0x%08x for SLOT_CONFIG of slot %0d, 0x%08x expected",
                       position, other, OTHER_SLOT, other_default));

      reg_read(slot_config_address(CUT_SLOT), readback);
      if (readback[22:0] === previous[22:0])
        outcome = "not written";
      else if (readback[22:0] === data[22:0])
        outcome = "written";
      else
        outcome = $sformatf("0x%06x", readback[22:0]);
      $display("reg reset in cycle %0d of the write (acknowledge in cycle %0d): SLOT_CONFIG %0s", position,
               ack_cycle, outcome);

      // the acknowledge returns at least four cycles after the turn that takes
      // the write, so a reset five cycles ahead of the uncut write's acknowledge
      // finds the write still waiting, and the write must not land. A write
      // that was acknowledged must land.
      if (readback[22:0] !== previous[22:0] && readback[22:0] !== data[22:0])
        fail($sformatf("reg reset in cycle %0d: SLOT_CONFIG of slot %0d reads 0x%08x, neither 0x%08x before nor 0x%08x written",
                       position, CUT_SLOT, readback, previous, data));
      else if (position <= reference - 5 && readback[22:0] !== previous[22:0])
        fail($sformatf("reg reset in cycle %0d, before the turn of slot %0d: the waiting write landed", position, CUT_SLOT));
      else if (ack_cycle >= 0 && readback[22:0] !== data[22:0])
        fail($sformatf("reg reset in cycle %0d: the write to slot %0d acknowledged in cycle %0d did not land", position,
                       CUT_SLOT, ack_cycle));
      previous = readback;
      rate_limit_lsb[CUT_SLOT] = 8 * int'(readback[22:11]);
    end

    read_counters(later);
    expect_no_losses(earlier, later, "across reg resets");
    if (field_delta(later.slips, earlier.slips, 1'b1) != 0)
      fail($sformatf("%0d plane switches across reg resets", field_delta(later.slips, earlier.slips, 1'b1)));
    if (!have_last[OTHER_SLOT] || !have_last[CUT_SLOT])
      fail("a slot of the cut writes stopped playing");
  endtask

  task automatic test_reg_reset();
    ready_mode = 0;
    start_run(200.0, 1'b0);
    wait_ns(1000.0);
    reg_reset_sweep();
  endtask

  task automatic test_resets();
    counters_t earlier;
    counters_t later;
    real reset_ns;
    logic [31:0] status;
    ready_mode = 0;
    start_run(200.0, 1'b0);
    wait_ns(2000.0);

    // each rx reset alone, with a cell offered in the first cycle after it
    read_counters(earlier);
    rx_reset_pulse(0, 0.1);
    wait_ns(1500.0);
    rx_reset_pulse(3, 0.5);
    wait_ns(1500.0);

    // link 1 gets 4 bad cells to cover the reset, 6 good ones to reach SYNC, then 7 bad
    // ones, the first of which is the first cell in SYNC, so all 7 are counted
    rx_reset_pulse(1, 0.9, 32'h0001_FC0F, 17);
    wait_ns(1500.0);
    rx_reset_held(2, 300.0);
    wait_ns(2000.0);
    expect_register(ADDRESS_STATUS, 32'hFF, 32'hF0, "STATUS links in SYNC after rx resets");
    read_counters(later);
    expect_no_losses(earlier, later, "across rx resets");
    for (int n = 0; n < 4; n++)
      if (field_delta(later.errors[n], earlier.errors[n], 1'b0) != (n == 1 ? 7 : 0))
        fail($sformatf("link %0d counted %0d bad CRC cells across rx resets, %0d expected", n,
                       field_delta(later.errors[n], earlier.errors[n], 1'b0), n == 1 ? 7 : 0));

    // reg reset alone during a waiting configuration access, at three points of it
    for (int k = 0; k < 3; k++)
      abandoned_write(20 + k, 1 + 2 * k);
    for (int k = 0; k < 3; k++)
      rate_limit_lsb[20 + k] = 8 * 250;
    reg_reset_sweep();

    // core reset alone, at two phases against the other clocks
    for (int round = 0; round < 2; round++) begin
      reset_ns = $realtime;
      core_reset_pulse(0.21 + 0.4 * round, CORE_RESET_CYCLES);
      expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID in the first cycle after a core reset");
      check_acquired(reset_ns, "a core reset");
      wait_ns(1000.0);
    end

    // every reset together, each at its own minimum length
    reset_ns = $realtime;
    fork
      core_reset_pulse(0.3, CORE_RESET_CYCLES);
      rx_reset_pulse(0, 0.2);
      rx_reset_pulse(1, 0.4);
      rx_reset_pulse(2, 0.6);
      rx_reset_pulse(3, 0.8);
      reg_reset_pulse(1.1);
    join
    expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID in the first cycle after every reset");
    check_acquired(reset_ns, "all resets");
    wait_ns(2000.0);
    reg_read(ADDRESS_STATUS, status);
    if (status[10:0] != 11'h4F0)
      fail($sformatf("STATUS 0x%08x after all resets", status));
  endtask

  // link 0's recovered clock pauses while the last word of a data cell is in
  // the partition's rx stages, three edges after the word was sent, when the
  // last word of the cell before has reached the FIFO. The cell is stamped
  // when its last word reaches the assembler, so the latency of its slot is
  // at least the time from its send time to the end of the pause.
  task automatic pause_with_last_word(input real pause_ns, output int margin);
    logic [639:0] cell_bits;
    int slot;
    logic [15:0] seq;
    logic [31:0] send_time;
    logic [31:0] low;
    logic [31:0] high;
    real resume_ns;
    do begin
      @(posedge rx_clk[0]);
      #0.05;
    end while (link[0].word_index != 4 || link[0].cell_bits[639]);
    cell_bits = link[0].cell_bits;
    slot = int'(cell_bits[638:632]);
    seq = cell_bits[631:616];
    send_time = cell_bits[615:584];
    repeat (4) @(posedge rx_clk[0]);
    #0.05;
    rx_running[0] = 1'b0;
    wait_ns(pause_ns);
    rx_running[0] = 1'b1;
    resume_ns = $realtime;
    wait_ns(60.0);
    reg_read(plane_state_address(0, slot, 1'b0), low);
    reg_read(plane_state_address(0, slot, 1'b1), high);
    margin = int'(high[23:8]) - ($rtoi(resume_ns) - int'(send_time));
    if (low[31:16] != seq || high[4])
      fail($sformatf("PLANE_A_LOW 0x%08x and PLANE_A_HIGH 0x%08x of slot %0d after its sequence 0x%04x came from link 0",
                     low, high, slot, seq));
    else if (margin < -2 || margin > 20)
      fail($sformatf("slot %0d latency %0d ns for a cell sent at %0d ns whose last word was held in link 0 until %0.1f ns",
                     slot, high[23:8], send_time, resume_ns));
  endtask

  // bad CRCs, lane loss, a stopped recovered clock, and the ends of the clock tolerance
  task automatic test_links();
    counters_t earlier;
    counters_t later;
    logic [31:0] status;
    logic [31:0] slips_before;
    logic [31:0] slips_after;
    bit lost_cell;
    int margin;
    int margin_low;
    int margin_high;
    rx_period_ns[1] = RX_PERIOD_NS * 1.0002;
    rx_period_ns[2] = RX_PERIOD_NS * 1.0001;
    rx_period_ns[3] = RX_PERIOD_NS * 1.0002;
    ready_mode = 1;
    ready_percent = 95;
    start_run(200.0, 1'b0);
    wait_ns(2000.0);
    read_counters(earlier);

    corrupt_cells[1] = 3;
    corrupt_cells[2] = 2;
    wait_ns(1000.0);
    read_counters(later);
    if (field_delta(later.errors[1], earlier.errors[1], 1'b0) != 3 || field_delta(later.errors[2], earlier.errors[2], 1'b0) != 2)
      fail($sformatf("bad CRC counts %0d and %0d for 3 and 2", field_delta(later.errors[1], earlier.errors[1], 1'b0),
                     field_delta(later.errors[2], earlier.errors[2], 1'b0)));

    // the last slot of the calendar loses one cell on plane A as well
    corrupt_slot[1] = SLOTS - 1;

    // lane loss on link 0
    lane_down[0] = 2'b01;
    wait_ns(300.0);
    reg_read(ADDRESS_STATUS, status);
    if (!status[0] || status[4])
      fail($sformatf("STATUS 0x%08x with a lane of link 0 lost", status));
    lane_down[0] = 2'b00;
    impair_end(0);
    wait_ns(1500.0);

    // a cell lost on plane A moves its own slot to plane B at its turn, and no other odd slot
    if (corrupted_slot[1].size() < 2 || corrupted_slot[1][corrupted_slot[1].size() - 1] != SLOTS - 1)
      fail("data cells not corrupted on link 1 as planned");
    for (int s = 1; s < SLOTS; s += 2) begin
      lost_cell = 1'b0;
      foreach (corrupted_slot[1][k])
        if (corrupted_slot[1][k] == s)
          lost_cell = 1'b1;
      if (last_plane[s] != int'(lost_cell))
        fail($sformatf("slot %0d played from plane %0d, %0s", s, last_plane[s],
                       lost_cell ? "after its cell was lost on plane A" : "though it lost no cell"));
    end
    reg_read(slot_status_address(SLOTS - 1), status);
    if (!status[16])
      fail($sformatf("SLOT_STATUS 0x%08x of slot %0d after its cell was lost on plane A", status, SLOTS - 1));

    // a pause of 45 ns in link 1's recovered clock is shorter than 64 core cycles and no fault
    reg_read(ADDRESS_SLIPS, slips_before);
    rx_running[1] = 1'b0;
    wait_ns(45.0);
    rx_running[1] = 1'b1;
    wait_ns(800.0);
    reg_read(ADDRESS_SLIPS, slips_after);
    if (field_delta(slips_after, slips_before, 1'b1) != 0)
      fail($sformatf("%0d plane switches across a 45 ns pause of link 1's clock", field_delta(slips_after, slips_before, 1'b1)));

    // arrival times after short pauses of link 0's clock, at drifting phases of the core clock
    margin_low = 1000;
    margin_high = -1000;
    for (int trial = 0; trial < 9; trial++) begin
      pause_with_last_word(30.0, margin);
      margin_low = margin < margin_low ? margin : margin_low;
      margin_high = margin > margin_high ? margin : margin_high;
      wait_ns(500.0);
    end
    impair_end(0);
    $display("FIGURE paused_latency_margin_low %0d", margin_low);
    $display("FIGURE paused_latency_margin_high %0d", margin_high);

    // recovered clock of link 3 stopped
    rx_running[3] = 1'b0;
    wait_ns(400.0);
    reg_read(ADDRESS_STATUS, status);
    if (!status[3])
      fail($sformatf("STATUS 0x%08x with the clock of link 3 stopped", status));
    rx_running[3] = 1'b1;
    impair_end(3);
    wait_ns(2000.0);
    reg_read(ADDRESS_STATUS, status);
    if (status[7:0] != 8'hF0)
      fail($sformatf("STATUS 0x%08x after the links recovered", status));
    wait_ns(3000.0);
    read_counters(later);
    print_drops(earlier, later, "links");
    for (int n = 0; n < 4; n++)
      if (field_delta(later.drops[n], earlier.drops[n], 1'b0) != 0)
        fail($sformatf("link %0d overflowed", n));
    if (field_delta(later.slips, earlier.slips, 1'b0) != 0)
      fail("slips while the other plane held every cell");
  endtask

  // register map
  localparam int RO_SLOT = 20;

  // a write that needs no slot's turn is answered once the request and the
  // acknowledge have crossed their synchronizers, in at most 6 reg_clk cycles.
  // A write held for its slot's turn can wait up to 384 core cycles (about 90
  // reg_clk cycles) more.
  localparam int LOCAL_ACK_CYCLES = 8;

  // reg_clk edges from the rise of reg_req to the rise of reg_ack
  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, output int cycles);
    logic [31:0] ignored;
    cycles = 0;
    fork
      reg_access(1'b1, address, data, ignored);
      begin
        wait (reg_req);
        while (!reg_ack) begin
          @(posedge reg_clk);
          #0.1;
          cycles++;
        end
      end
    join
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] config_before [8];
    logic [31:0] status_before [8];
    real status_read_ns [8];
    int slot;
    int index;
    int cycles;
    int local_worst;
    int status_worst;
    int turns;
    int step;
    logic [31:0] low_a;
    logic [31:0] low_b;
    logic [31:0] high_a;
    logic [31:0] high_b;
    int latency_gap;
    int plain_latency [2];
    int expected_latency;
    real enable_ns;
    ready_mode = 0;
    start_run(200.0, 1'b0);
    wait_ns(1000.0);
    expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    reg_write_word(ADDRESS_ID, 32'h12345678);
    expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h7FF, 32'h4F0, "STATUS");
    expect_register(12'h00C, 32'hFFFFFFFF, 32'h0, "reserved address");
    reg_write_word(12'h00C, 32'hFFFFFFFF);
    expect_register(12'h00C, 32'hFFFFFFFF, 32'h0, "reserved address after a write");

    // a write to SLOT_STATUS, then one to a plane state word, are ignored, and
    // the SLOT_CONFIG words of both slots still read their defaults a full
    // round of turns later
    reg_write_word(slot_status_address(RO_SLOT), 32'h5555_5555);
    reg_write_word(plane_state_address(0, RO_SLOT + 1, 1'b0), 32'h5555_5555);
    wait_ns((TURN_CYCLES + 20) * core_period_ns);
    for (int s = RO_SLOT; s <= RO_SLOT + 1; s++)
      expect_register(slot_config_address(s), 32'h7FFFFF, slot_config_word(1'b1, 2, 16, 250),
                      $sformatf("SLOT_CONFIG of slot %0d after writes to read-only words", s));

    // writes to STATUS and to a reserved address
    local_worst = 0;
    for (int k = 0; k < 6; k++) begin
      timed_write(k % 2 == 0 ? 12'h00C : ADDRESS_STATUS, 32'hFFFF_FFFF, cycles);
      if (cycles > local_worst)
        local_worst = cycles;
    end
    $display("FIGURE local_write_ack_cycles %0d", local_worst);
    if (local_worst > LOCAL_ACK_CYCLES)
      fail($sformatf("a write to STATUS or a reserved address acknowledged after %0d reg_clk cycles, %0d allowed",
                     local_worst, LOCAL_ACK_CYCLES));

    // SLOT_STATUS writes to eight slots spread over the calendar, taken in an
    // order that steps 80 slots from the last slot read, so that each slot's
    // turn comes 240 core cycles after the one before and a write held for it
    // would wait most of that time. Each write carries the complement of the
    // slot's SLOT_CONFIG, so a write that landed there would change every field.
    for (int k = 0; k < 8; k++)
      reg_read(slot_config_address(3 + 16 * k), config_before[k]);
    for (int k = 0; k < 8; k++) begin
      reg_read(slot_status_address(3 + 16 * k), status_before[k]);
      status_read_ns[k] = $realtime;
    end
    status_worst = 0;
    for (int n = 0; n < 8; n++) begin
      index = (4 + 5 * n) % 8;
      slot = 3 + 16 * index;
      timed_write(slot_status_address(slot), ~config_before[index], cycles);
      if (cycles > status_worst)
        status_worst = cycles;
      if (cycles > LOCAL_ACK_CYCLES)
        fail($sformatf("write to SLOT_STATUS of slot %0d acknowledged after %0d reg_clk cycles, %0d allowed", slot,
                       cycles, LOCAL_ACK_CYCLES));
    end
    $display("FIGURE slot_status_write_ack_cycles %0d", status_worst);

    // rate_adjust keeps moving, by at most the slew limit at each turn
    for (int k = 0; k < 8; k++) begin
      slot = 3 + 16 * k;
      expect_register(slot_config_address(slot), 32'hFFFFFFFF, config_before[k],
                      $sformatf("SLOT_CONFIG of slot %0d after a write to its SLOT_STATUS", slot));
      reg_read(slot_status_address(slot), data);
      turns = int'(($realtime - status_read_ns[k]) / (TURN_CYCLES * core_period_ns)) + 1;
      step = int'($signed(data[15:0])) - int'($signed(status_before[k][15:0]));
      step = step < 0 ? -step : step;
      if (data[31:16] !== status_before[k][31:16] || step > slew_lsb[slot] * turns)
        fail($sformatf("SLOT_STATUS of slot %0d reads 0x%08x after a write to it, 0x%08x before, %0d turns apart",
                       slot, data, status_before[k], turns));
    end

    set_plane_fault(2'b10);
    wait_cycles(4);
    expect_register(ADDRESS_STATUS, 32'h300, 32'h200, "STATUS plane_fault");
    set_plane_fault(2'b00);
    forbidden_plane = -1;

    expect_register(slot_config_address(9), 32'h7FFFFF, slot_config_word(1'b1, 2, 16, 250), "SLOT_CONFIG default");
    reg_read(slot_status_address(9), data);
    if (data[18] || data[16] || $signed(data[15:0]) > 2000 || $signed(data[15:0]) < -2000)
      fail($sformatf("SLOT_STATUS of slot 9 reads 0x%08x", data));

    // tighter limits on slot 9, with a target of 3 entries that reads the
    // slot as early, so its rate adjustment runs into the negative limit
    reg_write_word(slot_config_address(9), slot_config_word(1'b1, 3, 16, 4));
    slew_lsb[9] = 16;
    rate_limit_lsb[9] = 32;
    expect_register(slot_config_address(9), 32'h7FFFFF, slot_config_word(1'b1, 3, 16, 4), "SLOT_CONFIG written");

    // plane state words of slot 11
    reg_read(plane_state_address(0, 11, 1'b0), low_a);
    reg_read(plane_state_address(0, 11, 1'b1), high_a);
    reg_read(plane_state_address(1, 11, 1'b0), low_b);
    if (int'(16'(low_a[15:0] - last_seq[11])) > 3)
      fail($sformatf("plane A next_seq 0x%04x of slot 11, last played 0x%04x", low_a[15:0], last_seq[11]));
    if (int'(16'(low_b[15:0] - low_a[15:0])) > 1)
      fail($sformatf("next_seq 0x%04x and 0x%04x differ on the planes", low_a[15:0], low_b[15:0]));
    // not acquiring; not anchored, late or starved; carried since acquisition
    if (high_a[5] || high_a[31:24] != 8'h40)
      fail($sformatf("PLANE_A_HIGH of slot 11 reads 0x%08x", high_a));

    // plane B's copies arrive skew_ns after plane A's, and its latency field shows it
    for (int k = 0; k < 3; k++) begin
      reg_read(plane_state_address(0, 11, 1'b1), high_a);
      reg_read(plane_state_address(1, 11, 1'b1), high_b);
      latency_gap = int'(high_b[23:8]) - int'(high_a[23:8]);
      if (k == 0) begin
        $display("FIGURE latency_a %0d", high_a[23:8]);
        $display("FIGURE latency_b %0d", high_b[23:8]);
        plain_latency[0] = int'(high_a[23:8]);
        plain_latency[1] = int'(high_b[23:8]);
      end
      if (latency_gap < $rtoi(skew_ns) - 30 || latency_gap > $rtoi(skew_ns) + 30 || high_b[31:24] != 8'h40)
        fail($sformatf("PLANE_B_HIGH 0x%08x and PLANE_A_HIGH 0x%08x of slot 11, latencies %0d ns apart for a skew of %0.0f ns",
                       high_b, high_a, latency_gap, skew_ns));
    end

    // a send time 2^19 ns back saturates plane B's latency of slot 11 alone
    early_send_slot = 11;
    early_send_plane = 1;
    early_send_ns = 32'h0008_0000;
    wait_ns(1300.0);
    reg_read(plane_state_address(1, 11, 1'b1), high_b);
    reg_read(plane_state_address(0, 11, 1'b1), high_a);
    if (high_b[23:8] != 16'hFFFF || high_a[23:8] == 16'hFFFF)
      fail($sformatf("PLANE_B_HIGH 0x%08x and PLANE_A_HIGH 0x%08x of slot 11 with plane B's send time 2^19 ns back",
                     high_b, high_a));

    // a send time from before tod wrapped to zero gives the true latency, which
    // stays below 2^16 ns here
    early_send_plane = 2;
    early_send_ns = tod + 32'd30000;
    wait_ns(1300.0);
    for (int p = 0; p < 2; p++) begin
      reg_read(plane_state_address(p, 11, 1'b1), data);
      expected_latency = plain_latency[p] + int'(early_send_ns);
      $display("FIGURE wrapped_latency_%0s %0d", p == 0 ? "a" : "b", data[23:8]);
      if (expected_latency > 16'hFFF0)
        fail($sformatf("the run is too long for a latency across the wrap of tod, %0d ns", expected_latency));
      if (int'(data[23:8]) < expected_latency - 30 || int'(data[23:8]) > expected_latency + 30)
        fail($sformatf("PLANE_%0s_HIGH 0x%08x of slot 11 with its send time %0d ns back across the wrap of tod, latency %0d expected",
                       p == 0 ? "A" : "B", data, early_send_ns, expected_latency));
    end
    early_send_slot = -1;
    early_send_plane = 1;

    // disable and enable slot 5
    reg_write_word(slot_config_address(5), slot_config_word(1'b0, 2, 16, 250));
    disabled_from[5] = cycle;
    wait_ns(3000.0);
    reg_write_word(slot_config_address(5), slot_config_word(1'b1, 2, 16, 250));
    disabled_from[5] = -1;
    have_last[5] = 1'b0;
    enable_ns = $realtime;
    wait_ns(acquisition_bound_ns(skew_ns));
    if (!have_last[5])
      fail("slot 5 not played after it was enabled");
    reg_read(slot_status_address(5), data);
    if (data[18])
      fail("slot 5 still acquiring");
    wait_ns(4000.0);
  endtask

  // cells of a slot that link n has sent so far
  function automatic int cells_sent(input int n, input int slot);
    return int'((next_index[n] + 63 - slot / 2) / 64);
  endfunction

  // a cell that only its active plane holds is played from that plane after
  // the plane's link faults, and the slot moves to the healthy plane after it
  task automatic link_fault_keeps_cell();
    int slot;
    logic [15:0] seq;
    logic [31:0] status;
    string planes;
    bit moved;
    real limit_ns;
    slot = 40;
    if (last_plane[slot] != 0)
      fail($sformatf("slot %0d plays from plane %0d before the link fault, plane A expected", slot, last_plane[slot]));
    seq = sequence_of(slot, cells_sent(0, slot) + 2);
    lose_cell(1, slot, seq);
    watch_slot = slot;
    watch_seq = seq;
    watch_plane = -1;

    // link 0 fails after the cell before it was played, so the turn that
    // plays the cell is the first to see the fault
    limit_ns = $realtime + 4000.0;
    while (!(have_last[slot] && last_seq[slot] == seq - 16'd1) && $realtime < limit_ns)
      @(posedge core_clk);
    lane_down[0] = 2'b11;

    // each read of SLOT_STATUS is answered by the slot's next turn, so four
    // reads see four turns in a row. A slot that has moved to plane B stays there.
    planes = "";
    moved = 1'b0;
    for (int turn = 0; turn < 4; turn++) begin
      reg_read(slot_status_address(slot), status);
      planes = {planes, status[16] ? "B" : "A"};
      if (moved && !status[16])
        fail($sformatf("slot %0d went back to plane A, turns saw %s", slot, planes));
      moved |= status[16];
    end
    $display("active plane of slot %0d in the four turns after the link fault: %s", slot, planes);
    wait_ns(500.0);
    lane_down[0] = 2'b00;
    impair_end(0);
    $display("FIGURE link_fault_cell_plane %0d", watch_plane);
    if ($realtime >= limit_ns)
      fail($sformatf("slot %0d did not reach sequence 0x%04x in time", slot, seq - 16'd1));
    if (watch_plane != 0)
      fail($sformatf("slot %0d sequence 0x%04x, held only by plane A when link 0 failed, %0s", slot, seq,
                     watch_plane < 0 ? "was not played" : "came from plane B"));
    if (last_plane[slot] != 1)
      fail($sformatf("slot %0d still plays from plane A after link 0 failed", slot));
    watch_slot = -1;
  endtask

  // a copy that plane B delivers after its cell was played is dropped without
  // setting outside. A jump of both planes then starts an acquisition anchored
  // at the first sequence never sent, and a late copy from behind the anchor
  // that arrives while it runs is dropped as well.
  localparam int JUMP = 6;

  task automatic late_copy_and_reacquisition();
    int slot;
    int number;
    int polls;
    int released;
    logic [15:0] late_seq;
    logic [15:0] previous;
    logic [15:0] anchor;
    logic [31:0] high_b;
    logic [31:0] status;
    real limit_ns;
    counters_t at_start;
    counters_t after_late;
    counters_t at_end;
    slot = 21;
    read_counters(at_start);

    // a late copy while the slot plays normally
    late_seq = sequence_of(slot, cells_sent(1, slot) + 2);
    hold_cell(1, slot, late_seq);
    limit_ns = $realtime + 4000.0;
    while (!(have_last[slot] && int'(16'(last_seq[slot] - late_seq)) < 16'h8000) && $realtime < limit_ns)
      @(posedge core_clk);

    // released just after a regular copy, so the next one is a cell period away
    previous = wire_seq[3][slot];
    while (wire_seq[3][slot] === previous && $realtime < limit_ns)
      @(posedge core_clk);
    released = held_sent[3];
    held_release_ns[3] = $realtime;
    while (held_sent[3] == released && $realtime < limit_ns)
      @(posedge core_clk);
    wait_ns(100.0);
    reg_read(plane_state_address(1, slot, 1'b1), high_b);
    reg_read(slot_status_address(slot), status);
    read_counters(after_late);
    if ($realtime >= limit_ns)
      fail($sformatf("late copy of slot %0d sequence 0x%04x not sent in time", slot, late_seq));
    if (high_b[7])
      fail($sformatf("a late copy of slot %0d set outside on plane B, PLANE_B_HIGH 0x%08x", slot, high_b));
    if (status[18])
      fail($sformatf("a late copy started an acquisition of slot %0d", slot));
    if (field_delta(after_late.drops[3], at_start.drops[3], 1'b1) != 1)
      fail($sformatf("link 3 dropped %0d cells by the window for one late copy",
                     field_delta(after_late.drops[3], at_start.drops[3], 1'b1)));

    // a jump on both planes, plane B's first new cells lost so that the
    // acquisition waits for it, and a copy from behind the anchor held back
    number = cells_sent(1, slot) + 10;
    anchor = sequence_of(slot, number);
    jump_from[slot] = number;
    jump_size[slot] = 16'(JUMP);
    hold_cell(1, slot, sequence_of(slot, number - 8));
    for (int k = 0; k < 5; k++)
      lose_cell(1, slot, sequence_of(slot, number + k));

    // never sent, and the new cells that the acquisition passes over
    for (int k = 0; k < JUMP + 8; k++) begin
      mark_risk(0, slot, anchor + 16'(k));
      mark_risk(1, slot, anchor + 16'(k));
    end

    limit_ns = $realtime + 8000.0;
    while (!(have_last[slot] && last_seq[slot] == anchor - 16'd1) && $realtime < limit_ns)
      @(posedge core_clk);
    polls = 0;
    status = 32'd0;
    while (!status[18] && polls < 8) begin
      reg_read(slot_status_address(slot), status);
      polls++;
    end
    if (!status[18])
      fail($sformatf("slot %0d did not acquire after its sequence jumped to 0x%04x", slot, anchor + 16'(JUMP)));
    released = held_sent[3];
    held_release_ns[3] = $realtime;
    while (held_sent[3] == released && $realtime < limit_ns)
      @(posedge core_clk);
    reg_read(slot_status_address(slot), status);
    if (!status[18])
      fail($sformatf("the copy from behind the anchor reached slot %0d after its acquisition", slot));
    wait_ns(2500.0);
    read_counters(at_end);
    $display("FIGURE reacquired_at %0d", int'(16'(last_seq[slot] - anchor)));
    if (field_delta(at_end.drops[3], after_late.drops[3], 1'b1) != 1)
      fail($sformatf("link 3 dropped %0d cells by the window for one copy behind the anchor",
                     field_delta(at_end.drops[3], after_late.drops[3], 1'b1)));
    if (int'(16'(last_seq[slot] - anchor)) < JUMP || int'(16'(last_seq[slot] - anchor)) >= 16'h8000)
      fail($sformatf("slot %0d last played 0x%04x, not from the sequences after the jump to 0x%04x", slot,
                     last_seq[slot], anchor + 16'(JUMP)));
  endtask

  // calendar from the output register: a turn's cell loads at the edge that
  // ends F+1.2 of the turn, six edges after the edge that begins its F.0
  longint calendar_edge = 0;

  task automatic find_calendar();
    longint seen;
    seen = shown_since;
    do begin
      @(posedge core_clk);
      #0.1;
    end while (shown_since == seen);
    calendar_edge = shown_since - 6 - 3 * longint'(out_slot);
  endtask

  // edge that begins F.0 of the slot's first turn after the given edge
  function automatic longint turn_edge(input int slot, input longint after);
    longint start;
    start = calendar_edge + 3 * slot;
    while (start > after)
      start -= TURN_CYCLES;
    while (start <= after)
      start += TURN_CYCLES;
    return start;
  endfunction

  function automatic real edge_ns(input longint number);
    return (number - 0.5) * core_period_ns;
  endfunction

  task automatic wait_edge(input longint number);
    while (cycle < number) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  task automatic wait_played(input int slot, input real bound_ns);
    real limit_ns;
    limit_ns = $realtime + bound_ns;
    while (!have_last[slot] && $realtime < limit_ns)
      @(posedge core_clk);
    if (!have_last[slot])
      fail($sformatf("slot %0d not played within %0.0f ns", slot, bound_ns));
  endtask

  // each playout case starts from a power-up or a core reset, with the links
  // idle while the reset lasts
  task automatic restart(input real skew);
    skew_ns = skew;
    ready_mode = 0;
    if (!core_rst_n) begin
      power_up();
    end else begin
      traffic_on = 1'b0;
      wait_ns(500.0);
      core_reset_pulse(0.3, CORE_RESET_CYCLES);
      expect_register(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a core reset");
    end
    forbidden_plane = -1;
    watch_slot = -1;
    start_traffic(skew, 1'b0);
  endtask

  // the slot is disabled and enabled again, and the run sends its cells
  // itself from then on. The enable's acknowledge follows the turn that takes
  // it by far less than a turn, so that turn is the last one before it.
  task automatic restart_acquisition(input int slot, output longint start_edge);
    reg_write_word(slot_config_address(slot), slot_config_word(1'b0, 2, 16, 250));
    disabled_from[slot] = cycle;
    slot_off[0][slot] = 1'b1;
    slot_off[1][slot] = 1'b1;
    wait_ns(1000.0);
    reg_write_word(slot_config_address(slot), slot_config_word(1'b1, 2, 16, 250));
    start_edge = turn_edge(slot, cycle - TURN_CYCLES);
    disabled_from[slot] = -1;
    have_last[slot] = 1'b0;
  endtask

  // slot 15 acquires on plane B alone while plane B loses one sequence, then
  // acquires again while plane B's other link delivers a copy four behind
  // the newest cell, and then once on each plane while the plane's other
  // link delivers a copy of the newest cell. The eighth turn of each
  // acquisition ends it half a cell period after an arrival, so its start
  // point is that sequence less one.
  localparam int GAP_SLOT = 15;
  localparam logic [15:0] GAP_FIRST = 16'd32139;
  localparam logic [15:0] GAP_LOST = 16'd32144;
  localparam logic [15:0] COPY_FIRST = 16'd32170;
  localparam logic [15:0] NEWEST_FIRST = 16'd32200;

  // from a cell's due time on the link to its arrival phase in the top, about
  localparam real TRANSIT_NS = 30.0;

  task automatic acquire_gap_case();
    longint start_edge;
    longint outputs;
    real end_ns;
    real limit_ns;
    logic [15:0] seq;
    counters_t earlier;
    counters_t later;
    restart(200.0);
    wait_played(GAP_SLOT, acquisition_bound_ns(skew_ns));
    if (!have_last[GAP_SLOT])
      return;
    wait_ns(1000.0);
    find_calendar();

    // one cell a period in order but for the lost one, the sixth cell half a
    // period ahead of the eighth turn
    read_counters(earlier);
    restart_acquisition(GAP_SLOT, start_edge);
    outputs = slot_outputs[GAP_SLOT];
    end_ns = edge_ns(start_edge + 8 * TURN_CYCLES) - TRANSIT_NS;
    seq = GAP_FIRST;
    for (int k = 0; k < 16; k++) begin
      send_cell(2, GAP_SLOT, seq, end_ns + (k - 5.5) * CELL_NS);
      seq += (seq == GAP_LOST - 16'd1) ? 16'd2 : 16'd1;
    end
    for (seq = GAP_FIRST; seq != GAP_LOST + 16'd1; seq++) begin
      mark_risk(0, GAP_SLOT, seq);
      mark_risk(1, GAP_SLOT, seq);
    end
    play_floor[GAP_SLOT] = {1'b1, GAP_LOST};

    limit_ns = end_ns + 10.0 * CELL_NS;
    while (slot_outputs[GAP_SLOT] < outputs + 4 && $realtime < limit_ns)
      @(posedge core_clk);
    if (slot_outputs[GAP_SLOT] < outputs + 4)
      fail($sformatf("slot %0d played %0d cells after its acquisition on plane B, 4 expected", GAP_SLOT,
                     slot_outputs[GAP_SLOT] - outputs));
    read_counters(later);
    if (field_delta(later.slips, earlier.slips, 1'b0) != 1)
      fail($sformatf("%0d slips across the acquisition of slot %0d, 1 expected for the lost sequence 0x%04x",
                     field_delta(later.slips, earlier.slips, 1'b0), GAP_SLOT, GAP_LOST));

    play_floor[GAP_SLOT] = 17'd0;
    copy_acquisition(2, COPY_FIRST, 1, 1);
    copy_acquisition(2, NEWEST_FIRST, 5, 0);
    copy_acquisition(0, NEWEST_FIRST + 16'd30, 5, 0);
  endtask

  // an acquisition of slot 15 on the plane of the given link alone: six cells
  // in the six periods before the eighth turn, a copy of one of them from the
  // plane's other link half a period ahead of that turn, the rest from half
  // a period after it. A copy four behind the newest cell is dropped by the
  // window; a copy of the newest cell raises nothing and so clears no entry.
  // Either way the four cells from the start point on are played.
  task automatic copy_acquisition(input int link, input logic [15:0] first, input int copy, input int drops);
    longint start_edge;
    longint outputs;
    real end_ns;
    real limit_ns;
    logic [15:0] seq;
    counters_t earlier;
    counters_t later;
    int plane;
    string what;
    plane = link / 2;
    what = $sformatf("the acquisition of slot %0d on plane %s with a copy of 0x%04x from link %0d", GAP_SLOT,
                     plane == 0 ? "A" : "B", first + 16'(copy), link + 1);
    while (own_cells[link].size() > 0 || own_cells[link + 1].size() > 0)
      @(posedge core_clk);
    read_counters(earlier);
    restart_acquisition(GAP_SLOT, start_edge);
    outputs = slot_outputs[GAP_SLOT];
    end_ns = edge_ns(start_edge + 8 * TURN_CYCLES) - TRANSIT_NS;
    for (int k = 0; k < 14; k++)
      send_cell(link, GAP_SLOT, first + 16'(k), end_ns + (k < 6 ? k - 6.0 : k - 5.5) * CELL_NS);
    send_cell(link + 1, GAP_SLOT, first + 16'(copy), end_ns - 0.5 * CELL_NS);
    for (seq = first; seq != first + 16'd4; seq++)
      mark_risk(plane, GAP_SLOT, seq);
    play_floor[GAP_SLOT] = {1'b1, first + 16'd4};

    limit_ns = end_ns + 10.0 * CELL_NS;
    while (slot_outputs[GAP_SLOT] < outputs + 5 && $realtime < limit_ns)
      @(posedge core_clk);
    if (slot_outputs[GAP_SLOT] < outputs + 5)
      fail($sformatf("%0d cells played after %s, 5 expected", slot_outputs[GAP_SLOT] - outputs, what));
    read_counters(later);
    if (field_delta(later.drops[link + 1], earlier.drops[link + 1], 1'b1) != drops)
      fail($sformatf("%0d cells dropped by the window in %s, %0d expected",
                     field_delta(later.drops[link + 1], earlier.drops[link + 1], 1'b1), what, drops));
    if (field_delta(later.slips, earlier.slips, 1'b0) != 0)
      fail($sformatf("%0d slips across %s", field_delta(later.slips, earlier.slips, 1'b0), what));
    play_floor[GAP_SLOT] = 17'd0;
  endtask

  // slot 73 plays from plane B alone, and plane B faults for one cycle,
  // registered in F.1 of a turn that plays a cell
  localparam int FAULT_SLOT = 73;
  localparam logic [15:0] FAULT_BASE = 16'd28788;

  task automatic fault_in_turn_case();
    longint turn;
    longint outputs;
    bit idle_turn;
    logic [15:0] seq;
    logic [31:0] status;
    counters_t earlier;
    counters_t later;
    restart(200.0);
    seq_base[FAULT_SLOT] = FAULT_BASE;
    slot_off[0][FAULT_SLOT] = 1'b1;
    wait_played(FAULT_SLOT, acquisition_bound_ns(skew_ns) + 8.0 * TURN_CYCLES * core_period_ns);
    if (!have_last[FAULT_SLOT])
      return;
    wait_ns(2000.0);
    reg_read(slot_status_address(FAULT_SLOT), status);
    if (!status[16])
      fail($sformatf("slot %0d plays from plane A, though only plane B carries it", FAULT_SLOT));
    read_counters(earlier);
    find_calendar();

    // a turn without a credit leaves the accumulator at 7/8 or more, so each
    // of the next seven turns has a credit
    turn = turn_edge(FAULT_SLOT, cycle);
    idle_turn = 1'b0;
    for (int k = 0; k < 12 && !idle_turn; k++) begin
      outputs = slot_outputs[FAULT_SLOT];
      wait_edge(turn + 8);
      idle_turn = slot_outputs[FAULT_SLOT] == outputs;
      turn += TURN_CYCLES;
    end
    if (!idle_turn) begin
      fail($sformatf("slot %0d played at each of 12 turns", FAULT_SLOT));
      return;
    end
    seq = last_seq[FAULT_SLOT] + 16'd1;
    watch_slot = FAULT_SLOT;
    watch_seq = seq;
    watch_plane = -1;

    // plane_fault is registered at the edge that begins F.1 and cleared at the next
    wait_edge(turn - 1);
    set_plane_fault(2'b10);
    set_plane_fault(2'b00);
    forbidden_plane = -1;
    wait_edge(turn + TURN_CYCLES + 8);
    read_counters(later);
    $display("slot %0d sequence 0x%04x at its turn from edge %0d, plane B faulted in F.1", FAULT_SLOT, seq, turn);
    if (watch_plane != 1)
      fail($sformatf("slot %0d sequence 0x%04x, present on plane B at a turn with a credit, %0s across a one-cycle fault of plane B in F.1 of that turn",
                     FAULT_SLOT, seq, watch_plane < 0 ? "was not played" : "came from plane A"));
    if (field_delta(later.slips, earlier.slips, 1'b0) != 0)
      fail($sformatf("%0d slips across a one-cycle fault of plane B in F.1 of the turn of slot %0d",
                     field_delta(later.slips, earlier.slips, 1'b0), FAULT_SLOT));
    watch_slot = -1;
  endtask

  // slot 102 on plane A alone from a core reset, so plane B's high_seq of the
  // slot stays zero, 8828 ahead of its sequences. The peak of the rate
  // adjustment after an acquisition on one plane depends strongly on the
  // phase of the first arrival against the turn that ends it, so the first
  // cell arrives a fixed time ahead of a turn. That turn lies eight turns or
  // more after the reset, so that it ends the acquisition.
  localparam int STALE_SLOT = 102;
  localparam logic [15:0] STALE_FIRST = 16'd56708;
  localparam int STALE_CELLS = 200;
  localparam int STALE_RATE = 860;
  localparam real STALE_LEAD_NS = 60.0;

  // the slot's own cells on link 0 alone from a core reset, until it plays
  task automatic play_on_plane_a(input int slot, input logic [15:0] first, input int cells, input real skew);
    real first_ns;
    restart(skew);
    slot_off[0][slot] = 1'b1;
    slot_off[1][slot] = 1'b1;
    find_calendar();
    first_ns = edge_ns(turn_edge(slot, cycle + 8 * TURN_CYCLES)) - STALE_LEAD_NS - TRANSIT_NS;
    for (int k = 0; k < cells; k++)
      send_cell(0, slot, first + 16'(k), first_ns + k * CELL_NS);
    wait_played(slot, first_ns - $realtime + 6.0 * TURN_CYCLES * core_period_ns);
  endtask

  task automatic stale_plane_case();
    real limit_ns;
    logic [31:0] slips_before;
    logic [31:0] slips_after;
    play_on_plane_a(STALE_SLOT, STALE_FIRST, STALE_CELLS + 20, 200.0);
    if (!have_last[STALE_SLOT])
      return;
    wait_ns(500.0);
    reg_read(ADDRESS_SLIPS, slips_before);

    limit_ns = $realtime + (STALE_CELLS + 10) * CELL_NS;
    while (slot_outputs[STALE_SLOT] < STALE_CELLS && rate_peak[STALE_SLOT] <= STALE_RATE && $realtime < limit_ns)
      @(posedge core_clk);
    $display("FIGURE stale_plane_rate_peak %0d", rate_peak[STALE_SLOT]);
    if (rate_peak[STALE_SLOT] > STALE_RATE)
      fail($sformatf("slot %0d out_rate_adj reached %0d within %0d cells on plane A alone, at most %0d expected",
                     STALE_SLOT, rate_peak[STALE_SLOT], slot_outputs[STALE_SLOT], STALE_RATE));
    else if (slot_outputs[STALE_SLOT] < STALE_CELLS)
      fail($sformatf("slot %0d played %0d cells, %0d expected", STALE_SLOT, slot_outputs[STALE_SLOT], STALE_CELLS));
    reg_read(ADDRESS_SLIPS, slips_after);
    if (field_delta(slips_after, slips_before, 1'b0) != 0)
      fail($sformatf("%0d slips while slot %0d played on plane A alone", field_delta(slips_after, slips_before, 1'b0),
                     STALE_SLOT));
  endtask

  // slot 27 on plane A alone, with a latency of about 3,690 ns, while plane B
  // carries other slots and never this one. Once it plays, it takes target 1,
  // the widest slew limit and a rate limit of 4095. Plane B tells nothing
  // about the slot, so the rate adjustment follows plane A alone: it stays
  // within two cells of error, and no cell is lost in 300 cell periods.
  localparam int LONE_SLOT = 27;
  localparam logic [15:0] LONE_FIRST = 16'd4200;
  localparam int LONE_CELLS = 300;
  localparam int LONE_RATE = 4096;
  localparam real LONE_SEND_LEAD_NS = 3360.0;

  task automatic lone_plane_case();
    real limit_ns;
    logic [31:0] slips_before;
    logic [31:0] slips_after;
    longint outputs;
    int cells;
    // a longer run with +lone_cells=N
    cells = LONE_CELLS;
    void'($value$plusargs("lone_cells=%d", cells));
    own_send_lead_ns = LONE_SEND_LEAD_NS;
    play_on_plane_a(LONE_SLOT, LONE_FIRST, cells + 40, 0.0);
    if (have_last[LONE_SLOT]) begin
      rate_limit_lsb[LONE_SLOT] = 8 * 4095;
      slew_lsb[LONE_SLOT] = 255;
      reg_write_word(slot_config_address(LONE_SLOT), slot_config_word(1'b1, 1, 255, 4095));
      reg_read(ADDRESS_SLIPS, slips_before);
      rate_peak[LONE_SLOT] = 0;
      outputs = slot_outputs[LONE_SLOT];
      limit_ns = $realtime + (cells + 10) * CELL_NS;
      while (slot_outputs[LONE_SLOT] - outputs < cells && $realtime < limit_ns)
        @(posedge core_clk);
      reg_read(ADDRESS_SLIPS, slips_after);
      $display("FIGURE lone_plane_rate_peak %0d", rate_peak[LONE_SLOT]);
      $display("FIGURE lone_plane_slips %0d", field_delta(slips_after, slips_before, 1'b0));
      if (rate_peak[LONE_SLOT] > LONE_RATE)
        fail($sformatf("slot %0d out_rate_adj reached %0d on plane A alone, at most %0d expected",
                       LONE_SLOT, rate_peak[LONE_SLOT], LONE_RATE));
      if (field_delta(slips_after, slips_before, 1'b0) != 0)
        fail($sformatf("%0d slips while slot %0d played on plane A alone", field_delta(slips_after, slips_before, 1'b0),
                       LONE_SLOT));
      if (slot_outputs[LONE_SLOT] - outputs < cells)
        fail($sformatf("slot %0d played %0d cells, %0d expected", LONE_SLOT, slot_outputs[LONE_SLOT] - outputs,
                       cells));
    end
    own_send_lead_ns = 0.0;
  endtask

  // slot 67 plays from both planes, and its source numbers the cells after
  // 53111 from 53100 on. The slot must play the new numbering again by itself.
  localparam int STEP_SLOT = 67;
  localparam int STEP_CELL = 24;
  localparam logic [15:0] STEP_LAST = 16'd53111;
  localparam int STEP_BACK = 12;
  localparam int STEP_TURNS = 24;

  task automatic step_back_case();
    real limit_ns;
    longint step_edge;
    longint outputs;
    longint deadline;
    longint played_turn;
    int turns;
    bit restarted;
    restart(200.0);
    seq_base[STEP_SLOT] = STEP_LAST + 16'd1 - 16'(STEP_CELL);
    jump_from[STEP_SLOT] = STEP_CELL;
    jump_size[STEP_SLOT] = -16'(STEP_BACK);
    wait_played(STEP_SLOT, acquisition_bound_ns(skew_ns));
    if (!have_last[STEP_SLOT])
      return;

    // the step leaves the wire, and the last cell before it is played
    step_edge = -1;
    restarted = 1'b0;
    limit_ns = $realtime + (STEP_CELL + 4) * CELL_NS;
    while ((step_edge < 0 || !restarted) && $realtime < limit_ns) begin
      @(posedge core_clk);
      #0.1;
      if (step_edge < 0 && (cells_sent(1, STEP_SLOT) > STEP_CELL || cells_sent(3, STEP_SLOT) > STEP_CELL)) begin
        step_edge = cycle;

        // the new numbering up to where a restart's acquisition can begin
        for (int k = 0; k < STEP_TURNS; k++) begin
          mark_risk(0, STEP_SLOT, STEP_LAST + 16'd1 - 16'(STEP_BACK) + 16'(k));
          mark_risk(1, STEP_SLOT, STEP_LAST + 16'd1 - 16'(STEP_BACK) + 16'(k));
        end
      end
      if (!restarted && have_last[STEP_SLOT] && last_seq[STEP_SLOT] == STEP_LAST) begin
        have_last[STEP_SLOT] = 1'b0;
        restarted = 1'b1;
        outputs = slot_outputs[STEP_SLOT];
      end
    end
    if (!restarted) begin
      fail($sformatf("slot %0d did not play sequence 0x%04x before its numbering stepped back", STEP_SLOT, STEP_LAST));
      return;
    end

    // turns are counted from the edge after the step left the wire, a little
    // ahead of its arrival. The scoreboard holds the new numbering to once and in order.
    deadline = step_edge + STEP_TURNS * TURN_CYCLES + 8;
    wait (slot_outputs[STEP_SLOT] > outputs || cycle >= deadline);
    if (slot_outputs[STEP_SLOT] == outputs) begin
      fail($sformatf("slot %0d played no cell within %0d of its turns after its numbering stepped back from 0x%04x to 0x%04x",
                     STEP_SLOT, STEP_TURNS, STEP_LAST, STEP_LAST + 16'd1 - 16'(STEP_BACK)));
      return;
    end
    played_turn = first_output_cycle[STEP_SLOT] - 6;
    turns = int'((played_turn - step_edge - 1) / TURN_CYCLES) + 1;
    $display("FIGURE step_back_turns %0d", turns);
    if (turns > STEP_TURNS)
      fail($sformatf("slot %0d played sequence 0x%04x at its turn %0d after its numbering stepped back, %0d allowed",
                     STEP_SLOT, last_seq[STEP_SLOT], turns, STEP_TURNS));
    outputs = slot_outputs[STEP_SLOT];
    wait_edge(played_turn + 12 * TURN_CYCLES + 8);
    if (slot_outputs[STEP_SLOT] - outputs < 9)
      fail($sformatf("slot %0d played %0d cells in the 12 turns after its first cell of the new numbering",
                     STEP_SLOT, slot_outputs[STEP_SLOT] - outputs));
  endtask

  // playout cases, each from its own core reset
  task automatic test_playout();
    acquire_gap_case();
    fault_in_turn_case();
    stale_plane_case();
    lone_plane_case();
    step_back_case();
  endtask

  // the acquisition bound is checked by other runs, so this one only waits
  // until both slots play
  task automatic test_protocol();
    real limit_ns;
    ready_mode = 0;
    skew_ns = 200.0;
    power_up();
    start_traffic(skew_ns, 1'b0);
    limit_ns = $realtime + acquisition_bound_ns(skew_ns);
    while (!(have_last[21] && have_last[40]) && $realtime < limit_ns)
      @(posedge core_clk);
    wait_ns(500.0);
    link_fault_keeps_cell();
    late_copy_and_reacquisition();
    test_playout();
  endtask

  task automatic run_test();
    void'($value$plusargs("skew_ns=%f", skew_ns));
    case (test_name)
      "workload": test_workload();
      "switch": test_switch();
      "acquire": test_acquire();
      "stalls": test_stalls();
      "faults": test_faults();
      "pulses": test_pulses();
      "switchover": test_switchover();
      "resets": test_resets();
      "links": test_links();
      "registers": test_registers();
      "reg_reset": test_reg_reset();
      "protocol": test_protocol();
      "playout": test_playout();
      "acquire_gap": acquire_gap_case();
      "fault_in_turn": fault_in_turn_case();
      "stale_plane": stale_plane_case();
      "lone_plane": lone_plane_case();
      "step_back": step_back_case();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    $display("FIGURE cells %0d", taken_cells);
    $display("FIGURE skipped_sequences %0d", gaps);
    $display("FIGURE skipped_with_both_copies_at_risk %0d", allowed_gaps);
    $display("FIGURE plane_a_cells %0d", taken_from[0]);
    $display("FIGURE plane_b_cells %0d", taken_from[1]);
    if (errors == 0 && taken_cells == 0)
      fail("no cell came out");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask
