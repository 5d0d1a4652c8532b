  // output scoreboard
  localparam real RISK_NS = 3000.0;

  bit have_last [SLOTS];
  logic [15:0] last_seq [SLOTS];
  logic signed [15:0] last_rate [SLOTS];
  longint last_load [SLOTS];
  longint first_output_cycle [SLOTS];
  longint slot_outputs [SLOTS];
  int rate_limit_lsb [SLOTS];
  int slew_lsb [SLOTS];
  longint disabled_from [SLOTS];
  longint taken_cells = 0;
  longint taken_from [2] = '{0, 0};
  int gaps = 0;
  int allowed_gaps = 0;
  int unexplained_gaps [2] = '{0, 0};
  bit explain_by_outside = 1'b0;
  int last_plane [SLOTS];
  bit strict_gaps = 1'b1;
  longint rate_sum = 0;
  longint rate_count = 0;
  int rate_peak [SLOTS];

  // out_rate_adj of each slot summed over the cells taken since a run cleared the sums
  longint slot_rate_sum [SLOTS];
  int slot_rate_count [SLOTS];

  // the oldest sequence that a slot may still play, bit 16 set while it holds
  logic [16:0] play_floor [SLOTS];

  // the plane that one chosen cell was taken from, -1 until it is taken
  int watch_slot = -1;
  logic [15:0] watch_seq = 16'd0;
  int watch_plane = -1;

  // plane checks
  int forbidden_plane = -1;
  longint forbidden_from = 0;
  bit sticky_switch = 1'b1;
  int reverts = 0;
  longint fault_edge [2] = '{-1000, -1000};
  int latest_faulted_take = -1;
  real fault_seen_ns [2] = '{-1.0e9, -1.0e9};

  // output register content, to know when each cell was loaded
  logic [511:0] shown_data = 512'd0;
  bit shown_valid = 1'b0;
  bit shown_taken = 1'b0;
  longint shown_since = 0;
  int core_reset_edges = 0;

  // out_ready, changed 0.3 ns after each edge
  int ready_mode = 0;
  int ready_percent = 97;

  always @(posedge core_clk) begin
    #0.3;
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = $urandom_range(99) < ready_percent;
      default: ;
    endcase
  end

  task automatic forget_slots();
    for (int s = 0; s < SLOTS; s++) begin
      have_last[s] = 1'b0;
      last_plane[s] = -1;
      rate_peak[s] = 0;
      play_floor[s] = 17'd0;
    end
  endtask

  function automatic int slots_on(input int plane);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (last_plane[s] == plane)
        count++;
    return count;
  endfunction

  task automatic default_slot_limits();
    for (int s = 0; s < SLOTS; s++) begin
      rate_limit_lsb[s] = 8 * 250;
      slew_lsb[s] = 16;
      disabled_from[s] = -1;
      slot_outputs[s] = 0;
    end
  endtask

  real link_impaired_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};

  // a link fault also makes the copies that its plane already holds unusable
  function automatic bit copy_may_be_lost(input int plane, input int slot, input logic [15:0] seq);
    return !strict_gaps || at_risk(plane, slot, seq) || plane_fault[plane] || $realtime - fault_seen_ns[plane] < RISK_NS
           || $realtime - link_impaired_ns[2 * plane + slot % 2] < RISK_NS;
  endfunction

  function automatic int tag_plane(input logic [7:0] tag);
    if (tag == plane_tag(0))
      return 0;
    if (tag == plane_tag(1))
      return 1;
    return -1;
  endfunction

  function automatic bit was_sent(input int slot, input logic [15:0] seq);
    int unsigned count;
    int unsigned sent;
    int number;
    sent = 0;
    for (int plane = 0; plane < 2; plane++) begin
      count = (next_index[2 * plane + slot % 2] + 63 - slot / 2) / 64;
      if (count > sent)
        sent = count;
    end
    if (own_cell_sent(slot, seq))
      return 1'b1;
    number = int'(16'(seq - seq_base[slot]));

    // after a step back a sequence may stand for a cell before the step or after it
    if (jump_size[slot][15]) begin
      if (number < int'(jump_from[slot]) && number < int'(sent))
        return 1'b1;
      number = int'(16'(seq - seq_base[slot] - jump_size[slot]));
      return number >= int'(jump_from[slot]) && number < int'(sent);
    end
    if (jump_size[slot] != 16'd0 && number >= int'(jump_from[slot])) begin
      if (number < int'(jump_from[slot]) + int'(jump_size[slot]))
        return 1'b0;
      number -= int'(jump_size[slot]);
    end
    return number < int'(sent);
  endfunction

  task automatic check_taken();
    int plane;
    int slot;
    logic [15:0] seq;
    logic [15:0] missing;
    int distance;
    int rate;
    int step;
    int turns;
    int magnitude;
    plane = tag_plane(out_data[511:504]);
    slot = int'(out_data[503:496]);
    seq = out_data[495:480];
    taken_cells++;
    if (plane < 0 || slot >= SLOTS) begin
      fail($sformatf("unknown payload, tag 0x%02x slot %0d", out_data[511:504], slot));
      return;
    end
    taken_from[plane]++;
    slot_outputs[slot]++;
    if (slot == watch_slot && seq == watch_seq)
      watch_plane = plane;
    last_plane[slot] = plane;
    if (out_data !== payload_of(plane, slot, seq))
      fail($sformatf("payload of slot %0d sequence 0x%04x differs from the cell sent", slot, seq));
    if (int'(out_slot) != slot)
      fail($sformatf("out_slot %0d with a cell of slot %0d", out_slot, slot));
    if (traffic_on && !was_sent(slot, seq))
      fail($sformatf("slot %0d sequence 0x%04x was never sent", slot, seq));
    if (disabled_from[slot] >= 0 && shown_since > disabled_from[slot] + TURN_CYCLES + 8)
      fail($sformatf("slot %0d played after it was disabled", slot));
    if (play_floor[slot][16] && 16'(seq - play_floor[slot][15:0]) >= 16'h8000) begin
      fail($sformatf("slot %0d sequence 0x%04x played, behind 0x%04x, the first sequence that its acquisition can play",
                     slot, seq, play_floor[slot][15:0]));
      return;
    end

    // switchover bound while the fault lasts, and no way back afterwards unless the survivor lacks a cell
    if (forbidden_plane == plane && cycle >= forbidden_from) begin
      if (plane_fault[plane])
        fail($sformatf("slot %0d sequence 0x%04x taken from plane %0d at edge E%0d of its fault", slot, seq, plane,
                       cycle - fault_edge[plane]));
      else
        reverts++;
    end
    if (plane_fault[plane] && !plane_fault[1 - plane] && cycle - fault_edge[plane] < 64
        && int'(cycle - fault_edge[plane]) > latest_faulted_take)
      latest_faulted_take = int'(cycle - fault_edge[plane]);

    // rate adjustment
    rate = int'($signed(out_rate_adj));
    magnitude = rate < 0 ? -rate : rate;
    if (magnitude > rate_peak[slot])
      rate_peak[slot] = magnitude;
    rate_sum += rate;
    rate_count++;
    slot_rate_sum[slot] += rate;
    slot_rate_count[slot]++;
    if (magnitude > rate_limit_lsb[slot] && !(have_last[slot] && magnitude <= (last_rate[slot] < 0 ? -last_rate[slot] : last_rate[slot])))
      fail($sformatf("slot %0d rate adjustment %0d beyond its limit %0d", slot, rate, rate_limit_lsb[slot]));

    // order, duplicates and slips
    if (!have_last[slot]) begin
      have_last[slot] = 1'b1;
      first_output_cycle[slot] = cycle;
    end else begin
      distance = int'($signed(16'(seq - last_seq[slot] - 16'd1)));
      if (distance < 0)
        fail($sformatf("slot %0d sequence 0x%04x after 0x%04x, a cell twice or out of order", slot, seq, last_seq[slot]));
      for (int k = 0; k < distance && k < 64; k++) begin
        missing = last_seq[slot] + 16'(k + 1);
        gaps++;
        if (copy_may_be_lost(0, slot, missing) && copy_may_be_lost(1, slot, missing))
          allowed_gaps++;
        else if (explain_by_outside)
          for (int p = 0; p < 2; p++)
            unexplained_gaps[p] += copy_may_be_lost(p, slot, missing) ? 0 : 1;
        else
          fail($sformatf("slot %0d sequence 0x%04x skipped while a healthy plane held it", slot, missing));
      end
      step = rate - int'(last_rate[slot]);
      step = step < 0 ? -step : step;
      turns = int'((shown_since - last_load[slot]) / TURN_CYCLES) + 3;
      if (step > slew_lsb[slot] * turns)
        fail($sformatf("slot %0d rate adjustment moved by %0d in at most %0d turns", slot, step, turns));
    end
    last_seq[slot] = seq;
    last_rate[slot] = 16'(rate);
    last_load[slot] = shown_since;
  endtask

  always @(posedge core_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 2 && out_valid)
      fail("out_valid during core reset");
    for (int p = 0; p < 2; p++)
      if (plane_fault[p])
        fault_seen_ns[p] = $realtime;
    for (int n = 0; n < 4; n++)
      if (link_impaired(n))
        link_impaired_ns[n] = $realtime;
    if (out_valid && (!shown_valid || shown_taken || out_data != shown_data))
      shown_since = cycle;
    shown_valid = out_valid;
    shown_data = out_data;
    shown_taken = out_valid && out_ready;
    if (core_rst_n && out_valid && out_ready)
      check_taken();
  end

  // plane_fault changes 0.52 ns after an edge, so the next edge (E0) registers it
  task automatic set_plane_fault(input logic [1:0] value);
    @(posedge core_clk);
    #0.52;
    for (int p = 0; p < 2; p++) begin
      if (value[p] && !plane_fault[p]) begin
        fault_edge[p] = cycle;
        forbidden_plane = value[1 - p] ? -1 : p;
        forbidden_from = cycle + 6;
      end
      if (!value[p] && plane_fault[p] && forbidden_plane == p && !sticky_switch)
        forbidden_plane = -1;
    end
    plane_fault = value;
  endtask
