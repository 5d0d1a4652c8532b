`timescale 1ns / 1ps

// read data against core_clk
module psw_top_memory_edges #(
  parameter int WIDTH = 64
) (
  input logic clock,
  input logic [WIDTH-1:0] data
);

  bit started = 1'b0;

  always @(posedge clock)
    started <= 1'b1;

  always @(data)
    if (started && !clock)
      psw_top_tb.fail($sformatf("%m: read data changed while core_clk was low"));

endmodule

// The macros rise with core_clk, so their read data must hold through its low
// phase. A macro clocked on the falling edge can pass unseen at the ports: the
// configuration memory's reads are taken in its idle phase, where early data
// wait unchanged. The design's own bench may not reach inside the design, so
// only an extra bench compiles these binds.
bind fakeram7_128x64 psw_top_memory_edges #(.WIDTH(64)) u_edges (.clock(psw_top_tb.core_clk), .data(rd_out));
bind fakeregfile_128x64 psw_top_memory_edges #(.WIDTH(64)) u_edges (.clock(psw_top_tb.core_clk), .data(rdata_out));
bind fakeram7_256x256 psw_top_memory_edges #(.WIDTH(256)) u_edges (.clock(psw_top_tb.core_clk), .data(rd_out));
