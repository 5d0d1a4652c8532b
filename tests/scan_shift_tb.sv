`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int SEARCH = 32;
  localparam real HALF_PERIOD_NS = 5.0;

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // every functional input is held low and every reset inactive
`ifdef SCAN_TOP
  psw_top dut (
    .core_clk(1'b0), .core_rst_n(1'b1), .reg_clk(1'b0), .reg_rst_n(1'b1),
    .rx0_clk(1'b0), .rx0_rst_n(1'b1), .rx0_data(128'd0), .rx0_lock(2'b00),
    .rx1_clk(1'b0), .rx1_rst_n(1'b1), .rx1_data(128'd0), .rx1_lock(2'b00),
    .rx2_clk(1'b0), .rx2_rst_n(1'b1), .rx2_data(128'd0), .rx2_lock(2'b00),
    .rx3_clk(1'b0), .rx3_rst_n(1'b1), .rx3_data(128'd0), .rx3_lock(2'b00),
    .out_data(), .out_rate_adj(), .out_slot(), .out_valid(), .out_ready(1'b0),
    .plane_fault(2'b00), .tod(32'd0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0), .reg_rdata(), .reg_ack(),
    .scan_clk(scan_clock), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  // the partition has no scan clock port, so the scan clock drives both of its trees
  psw_link dut (
    .rx_clk(scan_clock), .rx_rst_n(1'b1), .rx_data(128'd0), .rx_lock(2'b00),
    .core_clk(scan_clock), .core_rst_n(1'b1), .tod(32'd0),
    .cell_valid(), .cell_ready(1'b0), .cell_payload(), .cell_slot(), .cell_seq(), .cell_send_time(),
    .cell_arrival_time(), .link_fault(), .link_sync(), .bad_crc_pulse(), .drop_pulse(), .overflow_pulse(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // bit 31 marks an inverting chain, bits 30:0 give its length
  logic [31:0] table_word [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failures = 0;

  always #(HALF_PERIOD_NS) scan_clock = ~scan_clock;

  // the length and inversion at which a chain's stream matches, if any
  function automatic string search_stream(input int chain);
    bit matched;
    for (int offset = length[chain] - SEARCH; offset <= length[chain] + SEARCH; offset++) begin
      if (offset < 1)
        continue;
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 1'b1;
        for (int cycle = offset; cycle < cycles && matched; cycle++)
          matched = seen[chain][cycle] == (sent[chain][cycle - offset] ^ bit'(polarity));
        if (matched)
          return $sformatf("the stream matches a length of %0d, %0s", offset, polarity ? "inverting" : "not inverting");
      end
    end
    return $sformatf("the stream matches no length within %0d of the expected one", SEARCH);
  endfunction

  initial begin
    string table_path;
    int unsigned seed;
    int longest;
    int mismatches;
    int first_mismatch;
    int compared;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("table=%s", table_path)) begin
      $display("SCAN FAIL no chain table given");
      $finish;
    end
    $readmemh(table_path, table_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(table_word[chain][30:0]);
      inverting[chain] = table_word[chain][31];
      if (length[chain] < 1 || length[chain] > MAX_CYCLES / 2 - SEARCH) begin
        $display("SCAN FAIL chain %0d: length %0d in the table", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // every flop of the longest chain sees twice its length of random bits
    cycles = 2 * longest + SEARCH;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge scan_clock);
    end

    // a bit driven before rising edge k leaves the last flop after edge k + length - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_mismatch = -1;
      compared = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        compared++;
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = cycle;
        end
      end
      if (mismatches == 0)
        $display("SCAN chain %0d: %0d flops, %0s, %0d bits compared", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", compared);
      else begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits differ from cycle %0d, %0s", chain, length[chain],
                 mismatches, compared, first_mismatch, search_stream(chain));
      end
    end
    $display("SCAN cycles %0d", cycles);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
