// Test clocking and reset synchronizers of the top
module test_ctrl (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic [4:0] scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       core_clock,
  output logic       ring_clock,
  output logic [3:0] dematch_scan_clk,
  output logic       core_rst_n,
  output logic       ring_rst_n_sync
);

  // core and ring clocks, scan_clk0 in test
  clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk[0]),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk[0]),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // Each partition shifts on its own group clock, and in capture every group
  // takes the single pulse on scan_clk0.
  clock_mux u_scan_clock_mux0 (
    .clk0    (scan_clk[0]),
    .clk1    (scan_clk[1]),
    .select  (scan_en),
    .clk_out (dematch_scan_clk[0])
  );

  clock_mux u_scan_clock_mux1 (
    .clk0    (scan_clk[0]),
    .clk1    (scan_clk[2]),
    .select  (scan_en),
    .clk_out (dematch_scan_clk[1])
  );

  clock_mux u_scan_clock_mux2 (
    .clk0    (scan_clk[0]),
    .clk1    (scan_clk[3]),
    .select  (scan_en),
    .clk_out (dematch_scan_clk[2])
  );

  clock_mux u_scan_clock_mux3 (
    .clk0    (scan_clk[0]),
    .clk1    (scan_clk[4]),
    .select  (scan_en),
    .clk_out (dematch_scan_clk[3])
  );

  // resets
  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

endmodule
