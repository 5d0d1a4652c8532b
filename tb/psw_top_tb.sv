`timescale 1ns / 1ps

module psw_top_tb;


  localparam int SLOTS = 128;
  localparam int TURN_CYCLES = 384;
  localparam real CELL_NS = 512.0 / 1.24416;
  localparam real RX_PERIOD_NS = 1.20458;
  localparam real REG_PERIOD_NS = 4.0;
  localparam logic [31:0] ID_VALUE = 32'h50530001;

  // ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rx_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [511:0] out_data;
  logic [6:0] out_slot;
  logic [15:0] out_rate_adj;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [1:0] plane_fault = 2'b00;
  logic [31:0] tod = 32'd0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;

  psw_top dut (
    .rx0_clk(rx_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_data(link[0].data),
    .rx0_lock(link[0].lock),
    .rx1_clk(rx_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_data(link[1].data),
    .rx1_lock(link[1].lock),
    .rx2_clk(rx_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_data(link[2].data),
    .rx2_lock(link[2].lock),
    .rx3_clk(rx_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_data(link[3].data),
    .rx3_lock(link[3].lock),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .out_data(out_data),
    .out_slot(out_slot),
    .out_rate_adj(out_rate_adj),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .plane_fault(plane_fault),
    .tod(tod),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int errors = 0;
  int unsigned seed = 1;
  real core_period_ns = 0.94118;
  real rx_period_ns [4] = '{RX_PERIOD_NS, RX_PERIOD_NS, RX_PERIOD_NS, RX_PERIOD_NS};
  bit rx_running [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s: %s at %0.3f ns, cycle %0d", test_name, message, $realtime, cycle);
  endtask

  // clocks, each edge placed on its own ideal time so that the mean period is exact
  initial begin : core_clock
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : reg_clock
    real edge_ns;
    edge_ns = 0.37;
    forever begin
      #(edge_ns - $realtime);
      reg_clk = ~reg_clk;
      edge_ns += REG_PERIOD_NS / 2.0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : rx_clock
    initial begin
      real edge_ns;
      edge_ns = 0.11 + 0.29 * n;
      forever begin
        #(edge_ns - $realtime);
        if (rx_running[n])
          rx_clk[n] = ~rx_clk[n];
        edge_ns += rx_period_ns[n] / 2.0;
      end
    end
  end

  // time of day in ns
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    tod <= 32'($rtoi($realtime));
  end

  `include "psw_top_link.sv"
  `include "psw_top_registers.sv"
  `include "psw_top_scoreboard.sv"
  `include "psw_top_tests.sv"

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    builder_self_check();
    run_test();
    finish_run();
  end

endmodule
