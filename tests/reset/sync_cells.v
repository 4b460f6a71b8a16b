// The reset synchronizer as the layout builds it from kit cells
module sync_cells (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  wire high;
  wire stage0_n;
  wire stage1_d;
  wire stage1_n;
  wire stage1_q;
  wire select_n;

  TIEHIx1_ASAP7_75t_R u_tie (.H (high));

  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (high),
    .QN     (stage0_n),
    .RESETN (rst_n_in),
    .SETN   (high)
  );

  INVx1_ASAP7_75t_R u_stage1_d (.A (stage0_n), .Y (stage1_d));

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage1_d),
    .QN     (stage1_n),
    .RESETN (rst_n_in),
    .SETN   (high)
  );

  INVx1_ASAP7_75t_R u_stage1_q (.A (stage1_n), .Y (stage1_q));
  INVx1_ASAP7_75t_R u_select_inv (.A (test_mode), .Y (select_n));

  AO22x1_ASAP7_75t_R u_test_mux (
    .A1 (rst_n_in),
    .A2 (test_mode),
    .B1 (stage1_q),
    .B2 (select_n),
    .Y  (rst_n_out)
  );

endmodule
