`timescale 1ns / 1ps

// The RTL reset synchronizer and its kit cells side by side
module sync_race_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  wire  rtl_rst_n;
  wire  cell_rst_n;

  reset_sync u_rtl (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rtl_rst_n)
  );

  sync_cells u_cells (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (cell_rst_n)
  );

  always #5 clk = ~clk;

  int edges = 0;
  int rtl_edge = 0;
  int cell_edge = 0;

  always @(posedge clk) begin
    if (rst_n) edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (rtl_rst_n === 1'b1 && rtl_edge == 0) rtl_edge = edges;
    if (cell_rst_n === 1'b1 && cell_edge == 0) cell_edge = edges;
  end

  // reset released 2 ns before an edge, so the testbench itself is not racing
  initial begin
    #23 rst_n = 1'b1;
    #50;
    $display("reset synchronizer, RTL:       released at edge %0d", rtl_edge);
    $display("reset synchronizer, kit cells: released at edge %0d", cell_edge);
    $finish;
  end

endmodule
