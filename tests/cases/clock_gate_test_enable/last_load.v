// Two gates of synthesis on two tie-low cells. tie_gate drives only the SE of
// clockgate$_1, so it has no load after the rewiring and must go with its
// wire. tie_shared also drives a data input and must stay.
module tiny (clk, scan_en, e0, e1, g0, g1, y);
  input clk;
  input scan_en;
  input e0;
  input e1;
  output g0;
  output g1;
  output y;
  wire gate_low, shared_low;
  TIELOx1_ASAP7_75t_R tie_gate (.L(gate_low));
  TIELOx1_ASAP7_75t_R tie_shared (.L(shared_low));
  ICGx1_ASAP7_75t_R clockgate$_1 (.GCLK(g0), .CLK(clk), .ENA(e0), .SE(gate_low));
  ICGx1_ASAP7_75t_R clockgate$_2 (.GCLK(g1), .CLK(clk), .ENA(e1), .SE(shared_low));
  AND2x2_ASAP7_75t_R u_and (.A(e0), .B(shared_low), .Y(y));
endmodule
