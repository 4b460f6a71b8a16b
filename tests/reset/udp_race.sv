`timescale 1ns / 1ps

// Flop table with an asynchronous clear, as the kit's set-reset flops are built
primitive clear_flop (q, clk, d, clear);
  output q;
  reg q;
  input clk, d, clear;

  table
  // clk  d  clear : q : q+
     ?    ?  1     : ? : 0;
     (01) 0  0     : ? : 0;
     (01) 1  0     : ? : 1;
     (0x) ?  0     : ? : -;
     (1?) ?  0     : ? : -;
     (x0) ?  0     : ? : -;
     ?    *  0     : ? : -;
     ?    ?  (10)  : ? : -;
  endtable
endprimitive

// Two such flops in a chain, once with the clear driven and once tied off
module udp_race_tb;

  logic clk = 1'b0;
  logic clear = 1'b1;
  logic d = 1'b0;
  wire  live_first;
  wire  live_second;
  wire  tied_first;
  wire  tied_second;

  clear_flop u_live_first (live_first, clk, d, clear);
  clear_flop u_live_second (live_second, clk, live_first, clear);
  clear_flop u_tied_first (tied_first, clk, d, 1'b0);
  clear_flop u_tied_second (tied_second, clk, tied_first, 1'b0);

  always #5 clk = ~clk;

  // edges counted from the rise of d, each stage sampled half a period after the edge
  int edges = 0;
  int live_first_edge = 0;
  int live_second_edge = 0;
  int tied_first_edge = 0;
  int tied_second_edge = 0;

  always @(posedge clk) begin
    if (d) edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (live_first === 1'b1 && live_first_edge == 0) live_first_edge = edges;
    if (live_second === 1'b1 && live_second_edge == 0) live_second_edge = edges;
    if (tied_first === 1'b1 && tied_first_edge == 0) tied_first_edge = edges;
    if (tied_second === 1'b1 && tied_second_edge == 0) tied_second_edge = edges;
  end

  initial begin
    #13 clear = 1'b0;
    #10 d = 1'b1;
    #50;
    $display("udp chain, clear driven: first stage at edge %0d, second stage at edge %0d",
             live_first_edge, live_second_edge);
    $display("udp chain, clear tied:   first stage at edge %0d, second stage at edge %0d",
             tied_first_edge, tied_second_edge);
    $finish;
  end

endmodule
