  // cells on the four links
  localparam real SPACING_NS = CELL_NS / 64.0;
  localparam real RESYNC_NS = 400.0;

  bit traffic_on = 1'b0;
  real traffic_start_ns = 0.0;
  real plane_delay_ns [2] = '{300.0, 300.0};
  logic [15:0] seq_base [SLOTS];
  int unsigned next_index [4] = '{0, 0, 0, 0};
  logic [31:0] payload_key = 32'h6d2b79f5;

  // impairments
  logic [1:0] lane_down [4] = '{2'b00, 2'b00, 2'b00, 2'b00};
  int corrupt_cells [4] = '{0, 0, 0, 0};
  int bad_crc_sent [4] = '{0, 0, 0, 0};

  // a pattern of cells to corrupt, one bit a cell with bit 0 first
  logic [31:0] corrupt_pattern [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
  int pattern_cells [4] = '{0, 0, 0, 0};

  // the next data cell of this slot is corrupted
  int corrupt_slot [4] = '{-1, -1, -1, -1};

  // slots of the data cells corrupted on each link, newest last
  int corrupted_slot [4][$];

  // send time moved back for one slot on one plane, or on both with plane 2
  int early_send_slot = -1;
  int early_send_plane = 1;
  logic [31:0] early_send_ns = 32'd0;

  // send time of the run's own cells moved back by this much more
  real own_send_lead_ns = 0.0;

  // wire time of each link's newest data cell of a slot
  real wire_ns [4][SLOTS];
  logic [15:0] wire_seq [4][SLOTS];
  logic [31:0] wire_send_time [4][SLOTS];
  real impaired_until_ns [4] = '{0.0, 0.0, 0.0, 0.0};

  // copies that may legitimately be lost, by plane, slot and sequence
  logic [16:0] risk_seq [2][SLOTS][64];

  // sequences skipped on both planes from one cell of a slot on, as if the
  // fabric had lost them before the planes split. A size of 2^15 or more
  // steps the numbering back, so that some sequences are sent twice.
  int unsigned jump_from [SLOTS];
  logic [15:0] jump_size [SLOTS];

  // one chosen cell of one plane, lost or held back
  typedef struct {
    int plane;
    int slot;
    logic [15:0] seq;
    bit hold;
  } chosen_cell_t;
  chosen_cell_t chosen_cells [$];

  // slots that a plane does not carry, its cells replaced by idle cells
  bit slot_off [2][SLOTS];

  // cells that a run sends itself on one link, in order of their due time,
  // ahead of the link's own traffic
  typedef struct {
    int slot;
    logic [15:0] seq;
    real due_ns;
  } sent_cell_t;
  sent_cell_t own_cells [4][$];
  logic [22:0] own_cells_sent [$];

  // a held cell leaves its link once the run sets its release time
  bit held_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [639:0] held_bits [4];
  real held_release_ns [4];
  int held_sent [4] = '{0, 0, 0, 0};

  function automatic logic [31:0] crc32(input logic [607:0] bytes);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 607; i >= 0; i--) begin
      feedback = crc[31] ^ bytes[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // bit 127 goes first, and history[42] is the bit sent 43 bits earlier
  function automatic logic [127:0] scramble(input logic [127:0] plain, input logic [42:0] history);
    logic [127:0] sent;
    logic [42:0] shift;
    shift = history;
    for (int i = 127; i >= 0; i--) begin
      sent[i] = plain[i] ^ shift[42];
      shift = {shift[41:0], sent[i]};
    end
    return sent;
  endfunction

  // the plane tag is the first payload byte, the only difference between the two copies
  function automatic logic [7:0] plane_tag(input int plane);
    return plane == 0 ? 8'hA1 : 8'hB2;
  endfunction

  function automatic logic [511:0] payload_of(input int plane, input int slot, input logic [15:0] seq);
    logic [511:0] payload;
    logic [31:0] state;
    payload[511:504] = plane_tag(plane);
    payload[503:496] = 8'(slot);
    payload[495:480] = seq;
    state = {8'(slot), seq, 8'h5C} ^ payload_key;
    for (int k = 0; k < 15; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      payload[479 - 32 * k -: 32] = state;
    end
    return payload;
  endfunction

  function automatic logic [639:0] build_cell(input bit idle, input int slot, input logic [15:0] seq,
                                              input logic [31:0] send_time, input logic [511:0] payload);
    logic [639:0] cell_bits;
    cell_bits[639:632] = {idle, 7'(slot)};
    cell_bits[631:616] = seq;
    cell_bits[615:584] = send_time;
    cell_bits[583:544] = 40'd0;
    cell_bits[543:32] = payload;
    cell_bits[31:0] = crc32(cell_bits[639:32]);
    return cell_bits;
  endfunction

  function automatic bit link_impaired(input int n);
    return lane_down[n] != 2'b00 || !rx_running[n] || !rx_rst_n[n] || $realtime < impaired_until_ns[n];
  endfunction

  function automatic void mark_risk(input int plane, input int slot, input logic [15:0] seq);
    risk_seq[plane][slot][seq[5:0]] = {1'b1, seq};
  endfunction

  function automatic bit at_risk(input int plane, input int slot, input logic [15:0] seq);
    return risk_seq[plane][slot][seq[5:0]] == {1'b1, seq};
  endfunction

  // sequence of a slot's cell number, after any jump
  function automatic logic [15:0] sequence_of(input int slot, input int unsigned number);
    return seq_base[slot] + 16'(number) + (number >= jump_from[slot] ? jump_size[slot] : 16'd0);
  endfunction

  // a cell of this plane, slot and sequence is lost, or held until released
  task automatic lose_cell(input int plane, input int slot, input logic [15:0] seq);
    chosen_cells.push_back('{plane, slot, seq, 1'b0});
    mark_risk(plane, slot, seq);
  endtask

  task automatic hold_cell(input int plane, input int slot, input logic [15:0] seq);
    chosen_cells.push_back('{plane, slot, seq, 1'b1});
    mark_risk(plane, slot, seq);
  endtask

  // a cell of this slot and sequence leaves link n at due_ns, and the other
  // plane's copy counts as lost
  task automatic send_cell(input int n, input int slot, input logic [15:0] seq, input real due_ns);
    own_cells[n].push_back('{slot, seq, due_ns});
    mark_risk(1 - n / 2, slot, seq);
  endtask

  function automatic bit own_cell_sent(input int slot, input logic [15:0] seq);
    foreach (own_cells_sent[k])
      if (own_cells_sent[k] == {7'(slot), seq})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [639:0] idle_cell();
    logic [639:0] cell_bits;
    cell_bits = build_cell(1'b1, 0, 16'd0, 32'd0, 512'd0);
    cell_bits[639:632] = 8'h80;
    return cell_bits;
  endfunction

  function automatic real origin_ns(input int n, input int unsigned index);
    return traffic_start_ns + index * SPACING_NS + (n % 2) * SPACING_NS / 2.0;
  endfunction

  // the pattern, while it lasts, decides alone which cells are corrupted
  function automatic bit corrupt_next(input int n);
    bit corrupt;
    if (pattern_cells[n] > 0) begin
      corrupt = corrupt_pattern[n][0];
      corrupt_pattern[n] = corrupt_pattern[n] >> 1;
      pattern_cells[n]--;
      return corrupt;
    end
    if (corrupt_cells[n] > 0) begin
      corrupt_cells[n]--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // next cell of link n: a held cell whose time has come, the run's own cell
  // that is due, the oldest cell due, or an idle cell
  function automatic logic [639:0] next_link_cell(input int n);
    int plane;
    int slot;
    logic [15:0] seq;
    logic [31:0] send_time;
    bit corrupt;
    real origin;
    logic [639:0] cell_bits;
    sent_cell_t own;
    plane = n / 2;
    if (held_valid[n] && $realtime >= held_release_ns[n]) begin
      held_valid[n] = 1'b0;
      held_sent[n]++;
      return held_bits[n];
    end
    if (own_cells[n].size() > 0 && own_cells[n][0].due_ns <= $realtime) begin
      own = own_cells[n].pop_front();
      own_cells_sent.push_back({7'(own.slot), own.seq});
      send_time = 32'($rtoi(own.due_ns - plane_delay_ns[plane] - own_send_lead_ns));
      wire_ns[n][own.slot] = $realtime;
      wire_seq[n][own.slot] = own.seq;
      wire_send_time[n][own.slot] = send_time;
      return build_cell(1'b0, own.slot, own.seq, send_time, payload_of(plane, own.slot, own.seq));
    end
    origin = origin_ns(n, next_index[n]);
    if (traffic_on && origin + plane_delay_ns[plane] <= $realtime) begin
      slot = 2 * (next_index[n] % 64) + n % 2;
      seq = sequence_of(slot, next_index[n] / 64);
      send_time = 32'($rtoi(origin));
      if (slot == early_send_slot && (plane == early_send_plane || early_send_plane == 2))
        send_time -= early_send_ns;
      cell_bits = build_cell(1'b0, slot, seq, send_time, payload_of(plane, slot, seq));
      next_index[n]++;
      wire_ns[n][slot] = $realtime;
      wire_seq[n][slot] = seq;
      wire_send_time[n][slot] = send_time;
      if (link_impaired(n) || slot_off[plane][slot])
        mark_risk(plane, slot, seq);
      if (slot_off[plane][slot])
        return idle_cell();
      foreach (chosen_cells[k])
        if (chosen_cells[k].plane == plane && chosen_cells[k].slot == slot && chosen_cells[k].seq == seq) begin
          if (chosen_cells[k].hold) begin
            held_valid[n] = 1'b1;
            held_bits[n] = cell_bits;
            held_release_ns[n] = 1.0e12;
          end
          chosen_cells.delete(k);
          return idle_cell();
        end
      corrupt = corrupt_next(n);
      if (slot == corrupt_slot[n]) begin
        corrupt = 1'b1;
        corrupt_slot[n] = -1;
      end
      if (corrupt) begin
        cell_bits[0] = ~cell_bits[0];
        bad_crc_sent[n]++;
        corrupted_slot[n].push_back(slot);
        mark_risk(plane, slot, seq);
      end
      return cell_bits;
    end
    cell_bits = idle_cell();
    if (corrupt_next(n)) begin
      cell_bits[100] = ~cell_bits[100];
      bad_crc_sent[n]++;
    end
    return cell_bits;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : link
    logic [127:0] data = 128'd0;
    logic [1:0] lock = 2'b00;
    logic [639:0] cell_bits;
    logic [127:0] sent = 128'd0;
    int word_index = 0;

    // the last 43 bits sent are the next word's history
    always @(posedge rx_clk[n]) begin
      if (word_index == 0)
        cell_bits = next_link_cell(n);
      sent = scramble(cell_bits[639 - 128 * word_index -: 128], sent[42:0]);
      data <= sent;
      lock <= ~lane_down[n];
      word_index = word_index == 4 ? 0 : word_index + 1;
    end
  end

  // start of traffic, plane B later than plane A by skew_ns
  task automatic start_traffic(input real skew_ns, input bit random_sequence);
    for (int s = 0; s < SLOTS; s++) begin
      seq_base[s] = random_sequence ? 16'($urandom) : 16'(s * 7);
      jump_from[s] = 32'hFFFFFFFF;
      jump_size[s] = 16'd0;
      slot_off[0][s] = 1'b0;
      slot_off[1][s] = 1'b0;
      for (int k = 0; k < 64; k++) begin
        risk_seq[0][s][k] = 17'd0;
        risk_seq[1][s][k] = 17'd0;
      end
    end
    plane_delay_ns[0] = 300.0 + (skew_ns < 0.0 ? -skew_ns : 0.0);
    plane_delay_ns[1] = 300.0 + (skew_ns > 0.0 ? skew_ns : 0.0);
    traffic_start_ns = $realtime - 300.0;
    for (int n = 0; n < 4; n++) begin
      next_index[n] = 0;
      own_cells[n].delete();
    end
    own_cells_sent.delete();
    traffic_on = 1'b1;
  endtask

  task automatic impair_end(input int n);
    impaired_until_ns[n] = $realtime + RESYNC_NS;
  endtask

  // the builder against the reference model's vectors
  task automatic builder_self_check();
    logic [639:0] cell_bits;
    logic [511:0] payload;
    logic [127:0] sent;
    logic [127:0] expected [5];
    for (int k = 0; k < 64; k++)
      payload[511 - 8 * k -: 8] = 8'(k);
    cell_bits = build_cell(1'b0, 5, 16'h1234, 32'h89ABCDEF, payload);
    if (cell_bits[639:512] != 128'h05123489abcdef000000000000010203 || cell_bits[127:0] != 128'h3435363738393a3b3c3d3e3f79c3b4fc)
      fail("cell_bits builder against the model's example cell_bits");
    expected = '{128'h05123489abcd4d46913579a9a8d324ac, 128'h31301c639d8f2c08807ebfea91011dc4,
                 128'he9473634a08432fdda890e997f9a7302, 128'hf70ad5694877cb71810420d65e0112b7,
                 128'h2efef6156edce5e5fe90e5a3c57c66e0};
    sent = 128'd0;
    for (int w = 0; w < 5; w++) begin
      sent = scramble(cell_bits[639 - 128 * w -: 128], sent[42:0]);
      if (sent != expected[w])
        fail($sformatf("scrambler word %0d against the model", w));
    end
    if (crc_of_text() != 32'h0376E6E7)
      fail("crc check value");
  endtask

  function automatic logic [31:0] crc_of_text();
    logic [31:0] crc;
    logic [71:0] text;
    logic feedback;
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[31] ^ text[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction
