`timescale 1ns / 1ps

// One synchronized reset, with the edge of its own clock at which it releases
module release_probe #(
  parameter string NAME = "",
  parameter string CLOCK = "",
  parameter int    EXPECTED = 2
) (
  input  logic clock,
  input  logic source,
  input  logic value,
  input  int   round,
  input  logic report,
  output int   passed,
  output int   failed
);

  int edges = 0;
  int released_edge = -1;
  int late_assertions = 0;
  bit active = 1'b1;

  initial begin
    passed = 0;
    failed = 0;
  end

  always @(posedge clock) begin
    if (source === 1'b1) edges <= edges + 1;
    else edges <= 0;
  end

  // Sampled half a period after the edge, when the netlist has settled.
  always @(negedge clock) begin
    if (source !== 1'b1) released_edge = -1;
    else if (value === 1'b1 && released_edge < 0) released_edge = edges;
  end

  // After power-up the assertion must reach the output without a clock edge.
  always @(negedge source) begin
    active = 1'b1;
    #0.01;
    if (round > 1 && value !== 1'b0) late_assertions++;
  end

  always @(posedge report) begin
    if (active) begin
      if (released_edge == EXPECTED && late_assertions == 0) begin
        passed++;
        $display("release %s round %0d: edge %0d of %s, expected %0d", NAME, round, released_edge, CLOCK, EXPECTED);
      end else begin
        failed++;
        $display("FAIL release %s round %0d: edge %0d of %s, expected %0d, %0d assertions not at once",
                 NAME, round, released_edge, CLOCK, EXPECTED, late_assertions);
      end
    end
    late_assertions = 0;
    active = 1'b0;
  end

endmodule
