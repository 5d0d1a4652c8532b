`timescale 1ns / 1ps

module psw_link_tb;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam real RX_PERIOD = 1.20458;
  localparam int RX_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RECOVERY_WORDS = 45;
  localparam int SLIP_RECOVERY_WORDS = 80;
  localparam int MAX_ERRORS = 20;
`ifdef PSW_FIFO_DEPTH
  localparam int FIFO_DEPTH = `PSW_FIFO_DEPTH;
`else
  localparam int FIFO_DEPTH = 14;
`endif

  typedef struct {
    int id;
    logic [6:0] slot;
    logic [15:0] seq_number;
    logic [31:0] send_time;
    logic [511:0] payload;
    logic [31:0] last_tod;
    longint last_word;
    bit sent;
    bit lossy;
  } expected_cell_t;

  // ports
  logic rx_clk;
  logic rx_rst_n;
  logic [127:0] rx_data;
  logic [1:0] rx_lock;
  logic core_clk;
  logic core_rst_n;
  logic [31:0] tod;
  logic cell_valid;
  logic cell_ready;
  logic [511:0] cell_payload;
  logic [6:0] cell_slot;
  logic [15:0] cell_seq;
  logic [31:0] cell_send_time;
  logic [31:0] cell_arrival_time;
  logic link_fault;
  logic link_sync;
  logic bad_crc_pulse;
  logic drop_pulse;
  logic overflow_pulse;
  logic scan_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  psw_link dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_lock(rx_lock),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tod(tod),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_payload(cell_payload),
    .cell_slot(cell_slot),
    .cell_seq(cell_seq),
    .cell_send_time(cell_send_time),
    .cell_arrival_time(cell_arrival_time),
    .link_fault(link_fault),
    .link_sync(link_sync),
    .bad_crc_pulse(bad_crc_pulse),
    .drop_pulse(drop_pulse),
    .overflow_pulse(overflow_pulse),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // cell builder and crc

  function automatic logic [31:0] crc_of(input logic [607:0] data, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {data[607 - 8 * i -: 8], 24'h0};
      for (int b = 0; b < 8; b++)
        crc = crc[31] ? (crc << 1) ^ CRC_POLY : crc << 1;
    end
    return crc;
  endfunction

  function automatic logic [639:0] build_cell(input bit idle, input logic [6:0] slot,
                                              input logic [15:0] seq_number,
                                              input logic [31:0] send_time,
                                              input logic [511:0] payload);
    logic [607:0] body;
    body = {idle, slot, seq_number, send_time, 40'h0, payload};
    return {body, crc_of(body, 76)};
  endfunction

  // transmit scrambler, t(n) = d(n) xor t(n-43) with bit 127 sent first
  logic [42:0] tx_history;

  function automatic logic [127:0] scramble(input logic [127:0] plain);
    logic [127:0] out;
    for (int j = 127; j >= 0; j--)
      out[j] = plain[j] ^ (j >= 85 ? tx_history[j - 85] : out[j + 43]);
    tx_history = out[42:0];
    return out;
  endfunction

  // model vectors
  logic [127:0] vectors [13];

  task automatic check_vectors();
    logic [511:0] payload;
    logic [639:0] model_cell;
    logic [127:0] word;
    $readmemh("tests/cases/link_cells.hex", vectors);
    if (crc_of({"123456789", 536'h0}, 9) != vectors[0][31:0])
      fail("crc of 123456789 differs from the model");
    if (crc_of(608'h0, 76) != vectors[1][31:0])
      fail("crc of 76 zero bytes differs from the model");
    if (crc_of({1'b1, 607'h0}, 76) != vectors[2][31:0])
      fail("crc of the idle cell differs from the model");
    for (int k = 0; k < 64; k++)
      payload[511 - 8 * k -: 8] = 8'(k);
    model_cell = build_cell(1'b0, 7'd5, 16'h1234, 32'h89AB_CDEF, payload);
    tx_history = '0;
    for (int w = 0; w < 5; w++) begin
      word = model_cell[639 - 128 * w -: 128];
      if (word != vectors[3 + w])
        fail($sformatf("data cell word %0d differs from the model", w));
      if (scramble(word) != vectors[8 + w])
        fail($sformatf("scrambled word %0d differs from the model", w));
    end
  endtask

  // clocks
  real core_period;
  real rx_period;
  real rx_edge_time;
  real rx_last_rise;
  bit rx_running;
  int glitch_edges;
  bit glitching;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.94118;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    int ppm;
    rx_clk = 1'b0;
    rx_running = 1'b1;
    glitch_edges = 0;
    glitching = 1'b0;
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 0;
    rx_period = RX_PERIOD / (1.0 + ppm * 1.0e-6);
    rx_edge_time = 0.0;
    forever begin
      if (!rx_running && !rx_clk) begin
        wait (rx_running);
        rx_edge_time = $realtime;
      end
      rx_edge_time += rx_period / 2.0;
      #(rx_edge_time - $realtime);
      rx_clk = ~rx_clk;
      if (rx_clk)
        rx_last_rise = $realtime;

      // extra rising edges within the high phase, with no new word behind them
      if (rx_clk && glitch_edges > 0) begin
        repeat (glitch_edges) begin
          #0.08 rx_clk = 1'b0;
          glitching = 1'b1;
          #0.08 rx_clk = 1'b1;
        end
        #0.01 glitching = 1'b0;
        glitch_edges = 0;
      end
    end
  end

  always @(posedge core_clk)
    tod <= tod + 32'd1;

  // transmitter
  expected_cell_t expected [$];
  logic [639:0] tx_cell;
  logic [15:0] slot_sequence [128];
  int tx_word_index;
  longint tx_words;
  int tx_cell_id;
  bit tx_pushed;
  bit tx_corrupt;
  int load_permille;
  int load_credit;
  int corrupt_percent;
  int corrupt_burst;
  int corrupt_run;
  int corrupted_sent;
  bit disturbed;
  longint lossy_until;
  logic [1:0] lane_lost;
  int lane_lost_cycles;
  logic [127:0] upset_mask;
  int upset_cells;
  bit upset_next_cell;

  task automatic start_cell();
    logic [511:0] payload;
    logic [6:0] slot;
    bit idle;
    int flip;
    expected_cell_t entry;
    load_credit += load_permille;
    idle = load_credit < 1000;
    if (!idle)
      load_credit -= 1000;
    for (int k = 0; k < 16; k++)
      payload[32 * k +: 32] = $urandom;
    slot = 7'($urandom);
    tx_cell_id++;
    tx_pushed = 1'b0;
    if (idle) begin
      if ($urandom_range(1) == 0)
        tx_cell = build_cell(1'b1, 7'h0, 16'h0, 32'h0, 512'h0);
      else
        tx_cell = build_cell(1'b1, slot, 16'($urandom), $urandom, payload);
    end else begin
      tx_cell = build_cell(1'b0, slot, slot_sequence[slot], $urandom, payload);
      entry.id = tx_cell_id;
      entry.slot = slot;
      entry.seq_number = slot_sequence[slot];
      entry.send_time = tx_cell[615:584];
      entry.payload = payload;
      entry.last_tod = '0;
      entry.last_word = 0;
      entry.sent = 1'b0;
      entry.lossy = disturbed || tx_words < lossy_until || upset_next_cell;
      slot_sequence[slot] = slot_sequence[slot] + 16'd1;
    end

    // corrupt one bit after the crc, at most corrupt_burst cells in a row
    tx_corrupt = 1'b0;
    if (corrupt_burst > 0) begin
      tx_corrupt = 1'b1;
      corrupt_burst--;
    end else if (corrupt_run < 3 && $urandom_range(99) < corrupt_percent) begin
      tx_corrupt = 1'b1;
    end
    corrupt_run = tx_corrupt ? corrupt_run + 1 : 0;
    if (tx_corrupt) begin
      flip = $urandom_range(639);
      tx_cell[flip] = ~tx_cell[flip];
    end
    if (upset_next_cell) begin
      upset_cells++;
      upset_next_cell = 1'b0;
    end
    if (!idle && !tx_corrupt) begin
      expected.push_back(entry);
      tx_pushed = 1'b1;
    end
  endtask

  task automatic next_word(output logic [127:0] scrambled);
    logic [127:0] word;
    if (tx_word_index == 0)
      start_cell();
    word = tx_cell[639 - 128 * tx_word_index -: 128];
    if (tx_word_index == 4) begin
      if (tx_corrupt)
        corrupted_sent++;
      if (tx_pushed && expected.size() > 0 && expected[expected.size() - 1].id == tx_cell_id) begin
        expected[expected.size() - 1].sent = 1'b1;
        expected[expected.size() - 1].last_tod = tod;
        expected[expected.size() - 1].last_word = tx_words;
      end
    end
    tx_word_index = tx_word_index == 4 ? 0 : tx_word_index + 1;
    tx_words++;
    scrambled = scramble(word);
  endtask

  always @(posedge rx_clk) begin
    logic [127:0] word;
    logic [1:0] lock;
    if (!glitching) begin
      next_word(word);

      // an upset corrupts one scrambled word, which the descrambler spreads 43 bits on
      if (upset_mask != '0) begin
        upset_cells++;
        if (tx_pushed && expected.size() > 0 && expected[expected.size() - 1].id == tx_cell_id)
          expected[expected.size() - 1].lossy = 1'b1;
        if (tx_word_index == 0 && upset_mask[42:0] != '0)
          upset_next_cell = 1'b1;
        word ^= upset_mask;
        upset_mask = '0;
      end
      lock = 2'b11;
      if (lane_lost_cycles > 0) begin
        lock = ~lane_lost;
        if (lane_lost[0])
          word[63:0] = {$urandom, $urandom};
        if (lane_lost[1])
          word[127:64] = {$urandom, $urandom};
        lane_lost_cycles--;
      end
      rx_data <= word;
      rx_lock <= lock;
    end
  end

  // words lost while the recovered clock stands still
  task automatic skip_words(input int count);
    logic [127:0] word;
    repeat (count)
      next_word(word);
  endtask

  // top side ready
  int ready_phase;
  bit ready_skipped;
  bit ready_low;
  bit ready_high;

  always @(posedge core_clk) begin
    bit skip;
    ready_phase <= ready_phase == 2 ? 0 : ready_phase + 1;
    if (ready_low) begin
      cell_ready <= 1'b0;
    end else if (ready_high) begin
      cell_ready <= 1'b1;
    end else if (ready_phase == 0) begin
      skip = !ready_skipped && $urandom_range(3) == 0;
      ready_skipped <= skip;
      cell_ready <= !skip;
    end else begin
      cell_ready <= 1'b0;
    end
  end

  // scoreboard and monitor
  bit reset_seen;
  bit steady;
  int reset_edges;
  int release_edges;
  int cells_out;
  int skipped;
  int bad_pulses;
  int drop_pulses;
  int overflow_pulses;
  bit last_bad_crc;
  bit presented;
  logic [31:0] present_tod;
  logic [6:0] held_slot;
  logic [15:0] held_sequence;
  logic [31:0] held_send_time;
  logic [31:0] held_arrival;
  logic [511:0] held_payload;

  // the read side leaves reset at the third edge and can enter RELEASE there, then the falling
  // request and the falling acknowledge each pass two flops and act one edge later, so more than
  // two rx and two core periods pass before it is back in IDLE
  function automatic int flush_close_edge();
    return 3 + int'($floor((2.0 * rx_period + 2.0 * core_period) / core_period)) + 1;
  endfunction

  task automatic take_cell();
    expected_cell_t entry;
    bit found;
    found = 1'b0;
    while (!found && expected.size() > 0) begin
      entry = expected[0];
      if (entry.slot == cell_slot && entry.seq_number == cell_seq && entry.sent) begin
        found = 1'b1;
      end else if (entry.lossy) begin
        void'(expected.pop_front());
        skipped++;
      end else begin
        fail($sformatf("cell slot %0d sequence %0d out, slot %0d sequence %0d expected first",
                       cell_slot, cell_seq, entry.slot, entry.seq_number));
        void'(expected.pop_front());
      end
    end
    if (!found) begin
      fail($sformatf("cell slot %0d sequence %0d was never sent", cell_slot, cell_seq));
      return;
    end
    void'(expected.pop_front());
    cells_out++;
    if (cell_send_time != entry.send_time)
      fail($sformatf("cell slot %0d sequence %0d send time %h, %h sent",
                     cell_slot, cell_seq, cell_send_time, entry.send_time));
    if (cell_payload != entry.payload)
      fail($sformatf("cell slot %0d sequence %0d payload differs", cell_slot, cell_seq));
    if ($signed(cell_arrival_time - entry.last_tod) < 2)
      fail($sformatf("cell slot %0d sequence %0d arrival %h before its last word (tod %h)",
                     cell_slot, cell_seq, cell_arrival_time, entry.last_tod));
    if ($signed(present_tod - cell_arrival_time) < 1)
      fail($sformatf("cell slot %0d sequence %0d arrival %h not before it was offered (tod %h)",
                     cell_slot, cell_seq, cell_arrival_time, present_tod));
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen = 1'b1;
      reset_edges++;
      release_edges = 0;
      presented = 1'b0;
      if (reset_edges >= 2 && cell_valid)
        fail("cell_valid high during core reset");
      if (reset_edges >= 3 && !link_fault)
        fail("link_fault low during core reset");
      if (reset_edges >= 2 && (bad_crc_pulse || drop_pulse || overflow_pulse))
        fail("event pulse during core reset");
    end else if (reset_seen) begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
      if (release_edges <= 3 && cell_valid)
        fail("cell_valid in the first cycles after core reset");
      if (release_edges <= flush_close_edge() && !link_fault)
        fail("link_fault low before the flush handshake can close");
      if (steady && (link_fault || !link_sync))
        fail($sformatf("link_fault %b link_sync %b in steady traffic", link_fault, link_sync));

      // events
      if (bad_crc_pulse)
        bad_pulses++;
      if (drop_pulse)
        drop_pulses++;
      if (overflow_pulse)
        overflow_pulses++;

      // bad cells are five reads apart, while cut cells and partial cells can follow each other
      if (bad_crc_pulse && last_bad_crc)
        fail("bad_crc_pulse high in two cycles running");
      last_bad_crc = bad_crc_pulse;

      // holding register
      if (cell_valid && !presented) begin
        presented = 1'b1;
        present_tod = tod;
        held_slot = cell_slot;
        held_sequence = cell_seq;
        held_send_time = cell_send_time;
        held_arrival = cell_arrival_time;
        held_payload = cell_payload;
      end else if (cell_valid) begin
        if (cell_slot != held_slot || cell_seq != held_sequence || cell_send_time != held_send_time
            || cell_arrival_time != held_arrival || cell_payload != held_payload)
          fail("cell fields changed while cell_valid waited for cell_ready");
      end else if (presented) begin
        fail("cell_valid fell without a transfer");
        presented = 1'b0;
      end
      if (cell_valid && cell_ready) begin
        take_cell();
        presented = 1'b0;
      end
    end
  end

  // test steps
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sync(input int timeout_cycles, input string what);
    int good;
    good = 0;
    for (int cycle = 0; cycle < timeout_cycles && good < 8; cycle++) begin
      @(posedge core_clk);
      good = link_sync && !link_fault ? good + 1 : 0;
    end
    if (good < 8)
      fail($sformatf("no link_sync within %0d core cycles after %s", timeout_cycles, what));
  endtask

  task automatic expect_fault(input int cycles, input string what);
    int cycle;
    cycle = 0;
    while (!link_fault && cycle < cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    if (!link_fault)
      fail($sformatf("no link_fault within %0d core cycles after %s", cycles, what));
  endtask

  task automatic expect_sync_lost(input int cycles, input string what);
    int cycle;
    cycle = 0;
    while (link_sync && cycle < cycles) begin
      @(posedge core_clk);
      cycle++;
    end
    if (link_sync)
      fail($sformatf("link_sync still high %0d core cycles after %s", cycles, what));
  endtask

  task automatic begin_disturbance();
    steady = 1'b0;
    disturbed = 1'b1;
    foreach (expected[i])
      expected[i].lossy = 1'b1;
  endtask

  task automatic end_disturbance(input int words);
    disturbed = 1'b0;
    lossy_until = tx_words + words;
  endtask

  task automatic settle(input string what);
    wait_sync(600, what);
    wait_core(20);
    steady = 1'b1;
  endtask

  task automatic clear_counts();
    bad_pulses = 0;
    drop_pulses = 0;
    overflow_pulses = 0;
    corrupted_sent = 0;
    upset_cells = 0;
    skipped = 0;
  endtask

  task automatic expect_counts(input int bad_low, input int bad_high, input int drop_high,
                               input int overflow_high, input string what);
    if (bad_pulses < bad_low || bad_pulses > bad_high)
      fail($sformatf("%s: %0d bad_crc_pulse, %0d to %0d expected", what, bad_pulses, bad_low, bad_high));
    if (drop_pulses > drop_high)
      fail($sformatf("%s: %0d drop_pulse, at most %0d expected", what, drop_pulses, drop_high));
    if (overflow_pulses > overflow_high)
      fail($sformatf("%s: %0d overflow_pulse, at most %0d expected", what, overflow_pulses, overflow_high));
  endtask

  // a time away from every rx edge, at a chosen fraction of a core cycle
  task automatic align_core(input real fraction);
    @(posedge core_clk);
    #(fraction * core_period);
    if (rx_edge_time - $realtime < 0.03 || rx_edge_time - $realtime > rx_period / 2.0 - 0.03)
      #0.05;
  endtask

  task automatic align_rx(input int word_index, input real fraction);
    do
      @(posedge rx_clk);
    while (tx_word_index != word_index);
    #(0.03 + fraction * (rx_period - 0.06));
  endtask

  task automatic pulse_rx_reset();
    rx_rst_n = 1'b0;
    #(RX_RESET_CYCLES * rx_period);
    rx_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1'b1;
  endtask

  // every queued cell that is sent and not lossy must have come out
  task automatic expect_drained(input string what);
    foreach (expected[i])
      if (expected[i].sent && !expected[i].lossy) begin
        fail($sformatf("%s: cell slot %0d sequence %0d sent and not out",
                       what, expected[i].slot, expected[i].seq_number));
        break;
      end
  endtask

  // runs

  task automatic run_normal();
    real start_time;
    int start_cells;
    real rate;
    start_time = $realtime;
    start_cells = cells_out;
    #15000;
    rate = (cells_out - start_cells) / ($realtime - start_time) * 1000.0;
    $display("link cells %0d in %0.1f ns, %0.1f M cells/s at FIFO depth %0d", cells_out - start_cells,
             $realtime - start_time, rate, FIFO_DEPTH);
    $display("FIGURE link_cells %0d", cells_out - start_cells);
    expect_counts(0, 0, 0, 0, "normal traffic");
    if (rate < 0.937 * 1000.0 / (5.0 * rx_period) * 0.98)
      fail($sformatf("cell rate %0.1f M cells/s below the offered load", rate));
  endtask

  task automatic run_bad_crc();
    corrupt_percent = 12;
    #4000;
    corrupt_percent = 0;
    #300;
    expect_counts(corrupted_sent, corrupted_sent, 0, 0, "isolated bad cells");
    if (corrupted_sent < 20)
      fail($sformatf("only %0d bad cells sent", corrupted_sent));

    // six bad cells in a row keep sync
    clear_counts();
    corrupt_burst = 6;
    #800;
    expect_counts(6, 6, 0, 0, "six bad cells");

    // seven lose it
    clear_counts();
    align_rx(0, 0.5);
    begin_disturbance();
    corrupt_burst = 7;
    #(36 * rx_period);
    end_disturbance(RECOVERY_WORDS);
    expect_sync_lost(200, "seven bad cells");
    settle("seven bad cells");
    #500;
    if (bad_pulses < 6 || bad_pulses + drop_pulses != 7)
      fail($sformatf("seven bad cells gave %0d bad_crc_pulse and %0d drop_pulse", bad_pulses, drop_pulses));
    if (overflow_pulses != 0)
      fail("overflow_pulse after seven bad cells");
  endtask

  task automatic run_lane_loss();
    int cycles [3] = '{20, 1, 50};
    logic [1:0] lanes [3] = '{2'b01, 2'b10, 2'b11};
    for (int event_index = 0; event_index < 3; event_index++) begin
      #600;
      align_rx(event_index + 1, 0.5);
      begin_disturbance();
      lane_lost = lanes[event_index];
      lane_lost_cycles = cycles[event_index];
      fork
        wait (lane_lost_cycles == 0);
        expect_fault(12, "lane loss");
      join
      expect_sync_lost(12, "lane loss");
      end_disturbance(RECOVERY_WORDS);
      settle("lane recovery");
    end
    #600;
    expect_counts(0, 0, 3, 0, "lane loss");
  endtask

  task automatic measure_stop(input int stop_cycles, input int skipped_words, input bit expect_stop_fault);
    real stopped_at;
    int cycle;
    bit faulted;
    align_rx(2, 0.2);
    @(negedge rx_clk);
    if (expect_stop_fault) begin
      begin_disturbance();
      foreach (expected[i])
        expected[i].lossy = !expected[i].sent || expected[i].last_word > tx_words - 8;
    end
    rx_running = 1'b0;
    @(negedge rx_clk);
    stopped_at = rx_last_rise;
    faulted = 1'b0;
    for (cycle = 0; cycle < stop_cycles; cycle++) begin
      @(posedge core_clk);
      if (link_fault && !faulted) begin
        faulted = 1'b1;
        if (($realtime - stopped_at) / core_period < 56.0)
          fail($sformatf("link_fault %0.1f core cycles after the recovered clock stopped",
                         ($realtime - stopped_at) / core_period));
      end
      if (faulted && cycle == stop_cycles - 1) begin
        expect_drained("stopped clock");
        if (cell_valid)
          fail("cell_valid with the recovered clock stopped and cell_ready high");
      end
      if (!faulted && expect_stop_fault && ($realtime - stopped_at) / core_period > 80.0) begin
        fail("no link_fault 80 core cycles after the recovered clock stopped");
        faulted = 1'b1;
      end
    end
    if (faulted != expect_stop_fault)
      fail($sformatf("link_fault %b after a stop of %0d core cycles", faulted, stop_cycles));
    skip_words(skipped_words);
    rx_running = 1'b1;
  endtask

  task automatic run_clock_stop();
    ready_high = 1'b1;

    // shorter than the heartbeat limit, the link stays up
    #500;
    measure_stop(40, 0, 1'b0);
    #500;

    // the lost words shift the cell boundary, so the link hunts again
    clear_counts();
    measure_stop(320, 249, 1'b1);
    end_disturbance(SLIP_RECOVERY_WORDS);
    #300;
    settle("restart with a shifted boundary");
    #500;
    expect_counts(0, 8, 2, 0, "restart with a shifted boundary");

    // whole cells lost, the boundary holds
    clear_counts();
    measure_stop(320, 250, 1'b1);
    end_disturbance(15);
    settle("restart on the boundary");
    #500;
    expect_counts(0, 2, 1, 0, "restart on the boundary");
    ready_high = 1'b0;
  endtask

  task automatic run_overflow();
    int stalls [10] = '{8, 12, 16, 20, 24, 28, 32, 40, 60, 300};
    int overflow_before;
    load_permille = 1000;
    clear_counts();
    for (int stall = 0; stall < 10; stall++) begin
      #500;
      overflow_before = overflow_pulses;
      @(posedge core_clk);
      disturbed = 1'b1;
      foreach (expected[i])
        expected[i].lossy = 1'b1;
      ready_low = 1'b1;
      wait_core(stalls[stall]);
      ready_low = 1'b0;
      end_disturbance(RECOVERY_WORDS);
      if (stalls[stall] == 300 && overflow_pulses - overflow_before < 30)
        fail($sformatf("%0d cells cut in a stall of 300 core cycles", overflow_pulses - overflow_before));
    end
    #800;
    $display("overflow %0d cells cut, %0d cells missing, %0d dropped incomplete",
             overflow_pulses, skipped, drop_pulses);
    if (overflow_pulses != skipped)
      fail($sformatf("%0d overflow_pulse for %0d missing cells", overflow_pulses, skipped));
    expect_counts(0, 0, overflow_pulses, overflow_pulses, "overflow");
  endtask

  task automatic run_rx_reset();
    for (int index = 0; index < 10; index++) begin
      #($urandom_range(300, 600));
      align_rx(index % 5, 0.1 * (index % 10));
      align_core(0.1 + 0.08 * index);
      if (index % 2 == 0) begin
        ready_low = 1'b1;
        wait_core(10);
      end
      begin_disturbance();
      fork
        pulse_rx_reset();
        expect_fault(10, "rx reset");
      join

      // the first core cycle after the reset takes whatever is held
      ready_low = 1'b0;
      ready_high = 1'b1;
      cell_ready = 1'b1;
      wait_core(2);
      ready_high = 1'b0;
      if (!link_fault)
        fail("link_fault low in the first cycles after an rx reset");
      end_disturbance(RECOVERY_WORDS);
      settle("rx reset");
    end
    #600;
    expect_counts(0, 0, 10, 0, "rx resets");
  endtask

  task automatic run_core_reset();
    for (int index = 0; index < 8; index++) begin
      #($urandom_range(300, 600));
      align_rx(index % 5, 0.125 * index);
      begin_disturbance();
      ready_high = 1'b1;
      pulse_core_reset();
      wait_core(8);
      ready_high = 1'b0;
      end_disturbance(RECOVERY_WORDS);
      settle("core reset");
    end
    #600;
    expect_counts(0, 0, 8, 0, "core resets");
  endtask

  task automatic run_both_reset();
    int offsets [8] = '{0, -5, 3, 60, 140, 146, 152, 165};
    for (int index = 0; index < 8; index++) begin
      #($urandom_range(300, 600));
      align_rx(index % 5, 0.11 * index);
      begin_disturbance();
      ready_high = 1'b1;
      fork
        begin
          if (offsets[index] < 0)
            #(-offsets[index] * core_period);
          pulse_core_reset();
        end
        begin
          if (offsets[index] > 0)
            #(offsets[index] * core_period);
          pulse_rx_reset();
        end
      join
      wait_core(8);
      ready_high = 1'b0;
      end_disturbance(RECOVERY_WORDS);
      settle("core and rx reset");
    end
    #600;
    expect_counts(0, 0, 16, 0, "core and rx resets");
  endtask

  // the rx side regains sync while the core reset still holds the flush request
  task automatic run_rx_reset_in_core_reset();
    int offsets [4] = '{-9, -4, 0, 20};
    int holds [4] = '{60, 90, 150, 250};
    int open_words;
    int sync_edge;
    int clear_edge;
    for (int index = 0; index < 4; index++) begin
      #($urandom_range(300, 600));
      align_rx(index + 1, 0.23 * index);
      begin_disturbance();
      ready_high = 1'b1;
      fork
        begin
          if (offsets[index] < 0)
            #(-offsets[index] * core_period);
          core_rst_n = 1'b0;
        end
        begin
          if (offsets[index] > 0)
            #(offsets[index] * core_period);
          pulse_rx_reset();
        end
      join

      // the delineator reaches SYNC after six cells, 30 words, half the shortest hold
      #(holds[index] * rx_period);
      core_rst_n = 1'b1;

      // the write side leaves ACK within three core and three rx cycles, and later cells are written
      open_words = int'($ceil((3.0 * core_period + 3.0 * rx_period) / rx_period)) + 1;
      end_disturbance(open_words);
      sync_edge = 0;
      clear_edge = 0;
      for (int cycle = 1; cycle <= 200; cycle++) begin
        @(posedge core_clk);
        if (link_sync && sync_edge == 0)
          sync_edge = cycle;
        if (!link_fault && clear_edge == 0)
          clear_edge = cycle;
      end
      ready_high = 1'b0;

      // the rx side is in SYNC, so link_sync waits for the reset synchronizer and link_fault for the flush
      if (sync_edge == 0 || sync_edge > 6)
        fail($sformatf("link_sync high at core cycle %0d after the core reset, the rx side was in SYNC",
                       sync_edge));
      if (clear_edge == 0 || clear_edge > flush_close_edge() + 8)
        fail($sformatf("link_fault low at core cycle %0d after the core reset, only the flush was open",
                       clear_edge));
      settle("rx reset within a core reset");
    end
    #600;
    expect_counts(0, 0, 0, 0, "rx resets within core resets");
  endtask

  task automatic run_upset();
    int positions [5] = '{0, 2, 3, 4, 4};
    for (int index = 0; index < 5; index++) begin
      #600;
      clear_counts();
      align_rx(positions[index], 0.5);
      upset_mask = {$urandom, $urandom, $urandom, $urandom};
      if (index == 3)
        upset_mask[42:0] = '0;
      #200;
      if (bad_pulses != upset_cells)
        fail($sformatf("upset at word %0d: %0d bad_crc_pulse for %0d damaged cells",
                       positions[index], bad_pulses, upset_cells));
      expect_counts(0, 2, 0, 0, "upset");
    end

    // extra clock edges repeat words and shift the boundary, the link must hunt again
    for (int index = 0; index < 2; index++) begin
      #600;
      clear_counts();
      align_rx(index + 1, 0.0);
      begin_disturbance();
      glitch_edges = index == 0 ? 1 : 3;
      @(posedge rx_clk);
      end_disturbance(SLIP_RECOVERY_WORDS);
      expect_sync_lost(250, "clock glitch");
      settle("clock glitch");
      #400;
      expect_counts(0, 8, 2, 0, "clock glitch");
    end
  endtask

  // main sequence
  initial begin
    int seed;
    int watchdog_ns;
    errors = 0;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    rx_data = '0;
    rx_lock = 2'b00;
    tod = 32'hFFFF_C000 + ($urandom & 32'hFFF);
    cell_ready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    tx_history = '0;
    tx_word_index = 0;
    tx_words = 0;
    tx_cell_id = 0;
    tx_pushed = 1'b0;
    tx_corrupt = 1'b0;
    tx_cell = '0;
    load_permille = 937;
    load_credit = 0;
    corrupt_percent = 0;
    corrupt_burst = 0;
    corrupt_run = 0;
    disturbed = 1'b1;
    lossy_until = 0;
    lane_lost = 2'b00;
    lane_lost_cycles = 0;
    upset_mask = '0;
    upset_next_cell = 1'b0;
    ready_phase = 0;
    ready_skipped = 1'b0;
    ready_low = 1'b0;
    ready_high = 1'b0;
    reset_seen = 1'b0;
    steady = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    cells_out = 0;
    last_bad_crc = 1'b0;
    presented = 1'b0;
    present_tod = '0;
    clear_counts();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (slot_sequence[s])
      slot_sequence[s] = 16'($urandom);
    check_vectors();
    tx_history = 43'($urandom);

    watchdog_ns = 40000;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0d ns in %s", watchdog_ns, test_name);
        $finish;
      end
    join_none

    // power-up reset, both domains
    #(10.3 * RX_PERIOD);
    rx_rst_n = 1'b1;
    #(CORE_RESET_CYCLES * core_period);
    core_rst_n = 1'b1;
    settle("power-up reset");
    end_disturbance(5);
    #200;
    clear_counts();
    $display("test %s, link in sync at %0t ps", test_name, $time);

    case (test_name)
      "normal": run_normal();
      "bad_crc": run_bad_crc();
      "lane_loss": run_lane_loss();
      "clock_stop": run_clock_stop();
      "overflow": run_overflow();
      "rx_reset": run_rx_reset();
      "core_reset": run_core_reset();
      "both_reset": run_both_reset();
      "rx_reset_in_core_reset": run_rx_reset_in_core_reset();
      "upset": run_upset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain with idle cells, then every cell that must arrive has
    load_permille = 0;
    corrupt_percent = 0;
    ready_high = 1'b1;
    #400;
    expect_drained("end of run");
    $display("%0d cells out, %0d lost in disturbances", cells_out, skipped);
    if (cells_out < 100)
      fail($sformatf("only %0d cells out", cells_out));
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
