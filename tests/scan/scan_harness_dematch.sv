// The dematch partition under scan test, functional inputs held
module scan_harness
  import palatka_pkg::*;
(
  input  logic [4:0]                scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [DEMATCH_CHAINS-1:0] scan_in,
  output logic [DEMATCH_CHAINS-1:0] scan_out
);

  dematch dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .scan_clk       (scan_clk[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .deal_enable    (1'b0),
    .amp_valid      (1'b0),
    .amp_first      (1'b0),
    .amp_abort      (1'b0),
    .amp_data       (32'd0),
    .word_valid     (),
    .word_first     (),
    .word_last      (),
    .word_error     (),
    .word_data      (),
    .word_ready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

endmodule
