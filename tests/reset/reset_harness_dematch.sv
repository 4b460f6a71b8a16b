// The dematch partition in functional mode, data inputs held
module reset_harness
  import palatka_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n
);

  dematch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({DEMATCH_CHAINS{1'b0}}),
    .scan_out       (),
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
