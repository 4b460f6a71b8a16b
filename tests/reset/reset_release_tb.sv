`timescale 1ns / 1ps

// Release edge of every reset synchronizer and reset stage of one level
module reset_release_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int   round = 1;
  logic report = 1'b0;

  reset_harness harness (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n)
  );

  // Core edges fall on x.5 ns and ring edges on x5.25 ns, so the two clocks
  // never share a time step and no reset moves at an edge of its own clock.
  always #0.5ns clk = ~clk;

  initial begin
    #0.25ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  `include "probes.svh"

  task automatic end_round();
    #1ns report = 1'b1;
    #1ns report = 1'b0;
    round++;
  endtask

  initial begin
    // Both resets fall shortly after time 0, because a level held from time 0
    // gives Verilator no edge to start the asynchronous reset with.
    #0.1ns rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // release from power-up
    #20.1ns rst_n = 1'b1;
    #10.8ns ring_rst_n = 1'b1;
    #60ns end_round();

    // both resets in mid-traffic, released at other phases
    #27.3ns rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30.6ns rst_n = 1'b1;
    #12.1ns ring_rst_n = 1'b1;
    #70ns end_round();

    // a core reset pulse shorter than a ring cycle
    #17.8ns rst_n = 1'b0;
    #3ns rst_n = 1'b1;
    #60ns end_round();

    // the ring reset alone
    #17.1ns ring_rst_n = 1'b0;
    #17.6ns ring_rst_n = 1'b1;
    #60ns end_round();

    summary();
    $finish;
  end

  // Every probe must have passed in each of its rounds, and at least twice.
  task automatic summary();
    int passed = 0;
    int failed = 0;
    for (int index = 0; index < PROBES; index++) begin
      passed += probe_passed[index];
      failed += probe_failed[index];
      if (probe_passed[index] < 2) begin
        failed++;
        $display("FAIL probe %0d passed %0d rounds", index, probe_passed[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (passed > 0 && failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endtask

endmodule
