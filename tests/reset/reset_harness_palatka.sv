// The top with its four partitions in functional mode, data inputs held
module reset_harness
  import palatka_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n
);

  palatka dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk0      (1'b0),
    .scan_clk1      (1'b0),
    .scan_clk2      (1'b0),
    .scan_clk3      (1'b0),
    .scan_clk4      (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({TOP_SCAN_PORTS{1'b0}}),
    .scan_out       (),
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
