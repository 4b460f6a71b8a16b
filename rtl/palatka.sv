// Palatka-PSD top level
module palatka
  import palatka_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_clk0,
  input  logic                      scan_clk1,
  input  logic                      scan_clk2,
  input  logic                      scan_clk3,
  input  logic                      scan_clk4,
  input  logic                      test_mode,
  input  logic                      scan_en,
  // the top's slice of scan_in is left open until chain stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_PORTS-1:0] scan_out,
  input  logic                      sym_valid,
  input  logic [127:0]              sym_data,
  output logic                      llr_valid,
  output logic [239:0]              llr_data,
  input  logic                      fec_valid,
  input  logic                      fec_first,
  input  logic [31:0]               fec_data,
  output logic                      out_valid,
  output logic                      out_first,
  output logic                      out_last,
  output logic                      out_error,
  output logic [63:0]               out_data,
  input  logic                      ring_in_valid,
  input  logic [15:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [15:0]               ring_out_data
);

  // clocks and resets
  logic       core_clock;
  logic       ring_clock;
  logic [3:0] dematch_scan_clk;
  logic       core_rst_n;
  logic       ring_reset_n;

  test_ctrl u_test_ctrl (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_clk         ({scan_clk4, scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_clock       (core_clock),
    .ring_clock       (ring_clock),
    .dematch_scan_clk (dematch_scan_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n_sync  (ring_reset_n)
  );

  // One net from the synchronizer cannot reach every register of the top in
  // a cycle, so each unit takes the core reset from a stage of its own. The
  // stage asserts with the synchronizer and releases one cycle after it.
  logic ring_node_rst_n;
  logic regs_rst_n;
  logic demap_rst_n;
  logic deint_rst_n;
  logic dealer_rst_n;
  logic merge_rst_n;

  reset_stage u_ring_node_reset (.clk (core_clock), .rst_n_in (core_rst_n), .rst_n_out (ring_node_rst_n));
  reset_stage u_regs_reset (.clk (core_clock), .rst_n_in (core_rst_n), .rst_n_out (regs_rst_n));
  reset_stage u_demap_reset (.clk (core_clock), .rst_n_in (core_rst_n), .rst_n_out (demap_rst_n));
  reset_stage u_deint_reset (.clk (core_clock), .rst_n_in (core_rst_n), .rst_n_out (deint_rst_n));
  reset_stage u_dealer_reset (.clk (core_clock), .rst_n_in (core_rst_n), .rst_n_out (dealer_rst_n));
  reset_stage u_merge_reset (.clk (core_clock), .rst_n_in (core_rst_n), .rst_n_out (merge_rst_n));

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // register ring, top node first
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [63:0] cfg_wdata;
  logic        cfg_done;
  logic        cfg_err;
  logic [63:0] cfg_rdata;
  logic        ring_valid [5];
  logic [15:0] ring_data [5];

  ring_node #(
    .PARTITION (1'b0)
  ) u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .clk            (core_clock),
    .rst_n          (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  // registers
  logic [63:0]     deal_count;
  logic [3:0]      deal_enable;
  logic [3:0]      enable;
  logic [3:0]      llr_shift;
  logic [7:0]      gain_x;
  logic [7:0]      gain_y;
  logic [63:0]     prior_x;
  logic [63:0]     prior_y;
  logic [3:0][6:0] delay;
  logic            delay_restart;

  top_regs u_top_regs (
    .clk           (core_clock),
    .rst_n         (regs_rst_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .deal_count    (deal_count),
    .deal_status   (deal_enable),
    .enable        (enable),
    .llr_shift     (llr_shift),
    .gain_x        (gain_x),
    .gain_y        (gain_y),
    .prior_x       (prior_x),
    .prior_y       (prior_y),
    .delay         (delay),
    .delay_restart (delay_restart)
  );

  // demapper and deinterleaver
  logic         demap_valid;
  logic [239:0] demap_data;

  demap u_demap (
    .clk       (core_clock),
    .rst_n     (demap_rst_n),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .llr_shift (llr_shift),
    .gain_x    (gain_x),
    .gain_y    (gain_y),
    .prior_x   (prior_x),
    .prior_y   (prior_y),
    .llr_valid (demap_valid),
    .llr_data  (demap_data)
  );

  deint u_deint (
    .clk           (core_clock),
    .rst_n         (deint_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .llr_in_valid  (demap_valid),
    .llr_in_data   (demap_data),
    .delay         (delay),
    .delay_restart (delay_restart),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data)
  );

  // dealer and merger
  logic [3:0]       credit_return;
  logic             order_pop;
  logic             order_empty;
  logic [1:0]       order_head;
  logic [3:0]       amp_valid;
  logic [3:0]       amp_first;
  logic [3:0]       amp_abort;
  logic [31:0]      amp_data;
  logic [3:0]       word_valid;
  logic [3:0]       word_first;
  logic [3:0]       word_last;
  logic [3:0]       word_error;
  logic [3:0][63:0] word_data;
  logic [3:0]       word_ready;

  dealer u_dealer (
    .clk           (core_clock),
    .rst_n         (dealer_rst_n),
    .scan_en       (scan_en),
    .fec_valid     (fec_valid),
    .fec_first     (fec_first),
    .fec_data      (fec_data),
    .enable        (enable),
    .credit_return (credit_return),
    .order_pop     (order_pop),
    .order_empty   (order_empty),
    .order_head    (order_head),
    .deal_enable   (deal_enable),
    .amp_valid     (amp_valid),
    .amp_first     (amp_first),
    .amp_abort     (amp_abort),
    .amp_data      (amp_data),
    .deal_count    (deal_count)
  );

  merge u_merge (
    .clk           (core_clock),
    .rst_n         (merge_rst_n),
    .order_empty   (order_empty),
    .order_head    (order_head),
    .order_pop     (order_pop),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_error    (word_error),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_error     (out_error),
    .out_data      (out_data)
  );

  // Partitions. Their chains run from and to their own top pins, group k+1 in
  // the slice above the top's chains.
  dematch u_dematch0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (dematch_scan_clk[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .deal_enable    (deal_enable[0]),
    .amp_valid      (amp_valid[0]),
    .amp_first      (amp_first[0]),
    .amp_abort      (amp_abort[0]),
    .amp_data       (amp_data),
    .word_valid     (word_valid[0]),
    .word_first     (word_first[0]),
    .word_last      (word_last[0]),
    .word_error     (word_error[0]),
    .word_data      (word_data[0]),
    .word_ready     (word_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  dematch u_dematch1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (dematch_scan_clk[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .deal_enable    (deal_enable[1]),
    .amp_valid      (amp_valid[1]),
    .amp_first      (amp_first[1]),
    .amp_abort      (amp_abort[1]),
    .amp_data       (amp_data),
    .word_valid     (word_valid[1]),
    .word_first     (word_first[1]),
    .word_last      (word_last[1]),
    .word_error     (word_error[1]),
    .word_data      (word_data[1]),
    .word_ready     (word_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  dematch u_dematch2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (dematch_scan_clk[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .deal_enable    (deal_enable[2]),
    .amp_valid      (amp_valid[2]),
    .amp_first      (amp_first[2]),
    .amp_abort      (amp_abort[2]),
    .amp_data       (amp_data),
    .word_valid     (word_valid[2]),
    .word_first     (word_first[2]),
    .word_last      (word_last[2]),
    .word_error     (word_error[2]),
    .word_data      (word_data[2]),
    .word_ready     (word_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  dematch u_dematch3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (dematch_scan_clk[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3*DEMATCH_CHAINS +: DEMATCH_CHAINS]),
    .deal_enable    (deal_enable[3]),
    .amp_valid      (amp_valid[3]),
    .amp_first      (amp_first[3]),
    .amp_abort      (amp_abort[3]),
    .amp_data       (amp_data),
    .word_valid     (word_valid[3]),
    .word_first     (word_first[3]),
    .word_last      (word_last[3]),
    .word_error     (word_error[3]),
    .word_data      (word_data[3]),
    .word_ready     (word_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

endmodule
