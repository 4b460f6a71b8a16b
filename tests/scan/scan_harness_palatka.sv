// The top with its four partitions under scan test, functional inputs held
module scan_harness
  import palatka_pkg::*;
(
  input  logic [4:0]                scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  palatka dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_clk0      (scan_clk[0]),
    .scan_clk1      (scan_clk[1]),
    .scan_clk2      (scan_clk[2]),
    .scan_clk3      (scan_clk[3]),
    .scan_clk4      (scan_clk[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sym_valid      (1'b0),
    .sym_data       (128'd0),
    .llr_valid      (),
    .llr_data       (),
    .fec_valid      (1'b0),
    .fec_first      (1'b0),
    .fec_data       (32'd0),
    .out_valid      (),
    .out_first      (),
    .out_last       (),
    .out_error      (),
    .out_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

endmodule
