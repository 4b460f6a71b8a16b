// Two-input clock mux from kit cells (clk_out = select ? clk1 : clk0)
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // select only moves while no clock pulse is in flight, so one AO22 level needs no glitch guard
  AO22x1_ASAP7_75t_R u_clock_and_or (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
