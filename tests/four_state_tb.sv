`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.94118;
  localparam real RX_PERIOD_NS = 1.20458;
  localparam real REG_PERIOD_NS = 4.0;

  // minimum reset lengths of the specification, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;

  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0000;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;

  // data inputs stay unknown wherever a qualifier says they are not used
  logic [127:0] rx_data [4];
  logic [1:0] rx_lock [4];
  logic [31:0] tod = 32'bx;
  logic out_ready = 1'b0;
  logic cell_ready = 1'b0;
  logic [1:0] plane_fault = 2'b00;
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [11:0] reg_addr = 12'bx;
  logic [31:0] reg_wdata = 32'bx;

  wire out_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire cell_valid;
  wire link_fault;
  wire link_sync;
  wire bad_crc_pulse;
  wire drop_pulse;
  wire overflow_pulse;

`ifdef FOUR_STATE_TOP
  psw_top dut (
    .rx0_clk(rx_clk[0]), .rx0_rst_n(rx_rst_n[0]), .rx0_data(rx_data[0]), .rx0_lock(rx_lock[0]),
    .rx1_clk(rx_clk[1]), .rx1_rst_n(rx_rst_n[1]), .rx1_data(rx_data[1]), .rx1_lock(rx_lock[1]),
    .rx2_clk(rx_clk[2]), .rx2_rst_n(rx_rst_n[2]), .rx2_data(rx_data[2]), .rx2_lock(rx_lock[2]),
    .rx3_clk(rx_clk[3]), .rx3_rst_n(rx_rst_n[3]), .rx3_data(rx_data[3]), .rx3_lock(rx_lock[3]),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .out_data(), .out_slot(), .out_rate_adj(), .out_valid(out_valid), .out_ready(out_ready),
    .plane_fault(plane_fault), .tod(tod),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(20'bx), .scan_out()
  );
  localparam int LINKS = 4;

  // long enough for slot 5 to acquire from both planes and play its cell
  localparam int CHECK_CYCLES = 2000;
`else
  psw_link dut (
    .rx_clk(rx_clk[0]), .rx_rst_n(rx_rst_n[0]), .rx_data(rx_data[0]), .rx_lock(rx_lock[0]),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .tod(tod),
    .cell_valid(cell_valid), .cell_ready(cell_ready), .cell_payload(), .cell_slot(), .cell_seq(),
    .cell_send_time(), .cell_arrival_time(), .link_fault(link_fault), .link_sync(link_sync),
    .bad_crc_pulse(bad_crc_pulse), .drop_pulse(drop_pulse), .overflow_pulse(overflow_pulse),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(4'bx), .scan_out()
  );
  localparam int LINKS = 1;
  localparam int CHECK_CYCLES = 1000;
`endif

`ifdef FOUR_STATE_PLANT
  // one domain never sees its reset, as if its synchronizer's stage were left out
  initial begin
`ifdef FOUR_STATE_TOP
    force dut.u_clock_root.u_core_reset.sync_stage2 = 1'b1;
`else
    force dut.u_rx_reset_sync.sync_stage2 = 1'b1;
`endif
  end
`endif

`ifdef FOUR_STATE_TOP
  // the top takes each cell's latency from tod into its rate loop, so tod
  // runs there; at the partition it only stamps the cell's arrival time
  always @(posedge core_clk) begin
    #0.3;
    tod = 32'($rtoi($realtime));
  end
`endif

  // clocks at their periods, each with its own phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : rx_clock
    initial begin
      #(0.11 + 0.29 * n);
      forever #(RX_PERIOD_NS / 2.0) rx_clk[n] = ~rx_clk[n];
    end
  end

  // one data cell of the link vectors, sent again and again
  logic [127:0] vectors [13];
  logic [127:0] plain_word [5];

  initial begin
    $readmemh("tests/cases/link_cells.hex", vectors);
    for (int w = 0; w < 5; w++)
      plain_word[w] = vectors[3 + w];
  end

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

  // links 0 and 3 of the top have lost both lanes and carry unknown words;
  // the others, one on each plane, are locked and carry the cell from a zero history
  for (genvar n = 0; n < 4; n++) begin : rx_stimulus
    int word_index = 0;
    logic [127:0] sent = 128'd0;
    initial begin
      rx_lock[n] = (n == 1 || n == 2 || LINKS == 1) ? 2'b11 : 2'b00;
      rx_data[n] = 128'bx;
    end
    always @(posedge rx_clk[n]) begin
      #0.2;
      if (rx_lock[n] == 2'b11) begin
        sent = scramble(plain_word[word_index], sent[42:0]);
        rx_data[n] = sent;
        word_index = word_index == 4 ? 0 : word_index + 1;
      end
    end
  end

  // the scrambler against the vectors' first cell
  initial begin
    logic [127:0] history;
    #0.01;
    history = 128'd0;
    for (int w = 0; w < 5; w++) begin
      history = scramble(plain_word[w], history[42:0]);
      if (history !== vectors[8 + w])
        $display("FOUR STATE FAIL scrambled word %0d differs from the vectors", w);
    end
  end

  // every reset is asserted at power-up and released after its minimum length
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  bit reads_done = 1'b0;
  int failures = 0;
  int core_cycles = 0;
  int reg_cycles = 0;
  int transfers = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    core_checking = 1'b1;
  end

  for (genvar n = 0; n < 4; n++) begin : rx_reset
    initial begin
      repeat (RX_RESET_CYCLES) @(posedge rx_clk[n]);
      #0.3;
      rx_rst_n[n] = 1'b1;
    end
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    reg_checking = 1'b1;
  end

  task automatic unknown(input string name, input string clock, input int count);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FOUR STATE FAIL %s unknown at %s cycle %0d after reset, %0.3f ns", name, clock, count, $realtime);
  endtask

  // control outputs of the core domain
  // out_valid qualifies the output cell, so out_data, out_slot and
  // out_rate_adj are data. At the partition, cell_valid qualifies the cell
  // fields, and the fault, sync and event pulses are status that the top
  // reads in every cycle.
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
`ifdef FOUR_STATE_TOP
      if ($isunknown(out_valid))
        unknown("out_valid", "core", core_cycles);
      if (out_valid === 1'b1 && out_ready === 1'b1)
        transfers++;
`else
      if (cell_valid === 1'b1 && cell_ready === 1'b1)
        transfers++;
      if ($isunknown(cell_valid))
        unknown("cell_valid", "core", core_cycles);
      if ($isunknown(link_fault))
        unknown("link_fault", "core", core_cycles);
      if ($isunknown(link_sync))
        unknown("link_sync", "core", core_cycles);
      if ($isunknown({bad_crc_pulse, drop_pulse, overflow_pulse}))
        unknown("an event pulse", "core", core_cycles);
`endif
    end
  end

  // out_ready and cell_ready are control inputs, so they are always driven
  always @(posedge core_clk) begin
    #0.3;
    out_ready = 1'($urandom);
    cell_ready = 1'($urandom);
  end

`ifdef FOUR_STATE_TOP
  // reg_ack is the register handshake, and reg_rdata counts while it is high after a read
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_cycles++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", "reg", reg_cycles);
      if (reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata))
        unknown($sformatf("reg_rdata of address 0x%03x", reg_addr), "reg", reg_cycles);
    end
  end

  // reads of status, counters and state words written by the initialization sweep
  task automatic reg_read(input logic [11:0] address);
    int waited;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      failures++;
      $display("FOUR STATE FAIL no acknowledge for address 0x%03x", address);
    end else
      $display("FOUR STATE read 0x%03x returns 0x%08x", address, reg_rdata);
    #0.2;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 12'bx;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    wait (reg_checking);
    reg_read(12'h004);
    reg_read(12'h008);

    // every link counter: LINK_ERRORS of links 0 to 3, then LINK_DROPS
    for (int address = 12'h010; address <= 12'h02C; address += 4)
      reg_read(12'(address));
    reg_read(12'h804 + 12'd56);
    reg_read(12'hC00 + 12'd800);
    reg_read(12'h404 + 12'd16);

    // slot 5 after its cell has been played
    wait (core_cycles >= CHECK_CYCLES / 2);
    reg_read(12'h404 + 12'd40);
    reg_read(12'hC04 + 12'd40);
    reg_read(12'h008);
    reg_read(12'h004);
    reads_done = 1'b1;
  end
`else
  initial reads_done = 1'b1;
`endif

  initial begin
    wait (core_checking);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    wait (reads_done);
    $display("FOUR STATE %0d core cycles and %0d reg cycles checked, %0d cells taken", core_cycles, reg_cycles,
             transfers);
    if (transfers == 0) begin
      failures++;
      $display("FOUR STATE FAIL no cell was taken, so the run missed the data path");
    end
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d unknown outputs", failures);
    $finish;
  end

endmodule
