// Bad case for the clock gates' test-enable step: the gate of synthesis has SE
// on a signal net, not on a tie-low cell.
module tiny (clk, scan_en, e0, e1, g0, g1);
  input clk;
  input scan_en;
  input e0;
  input e1;
  output g0;
  output g1;
  wire low;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R u_icg (.GCLK(g0), .CLK(clk), .ENA(e0), .SE(scan_en));
  ICGx1_ASAP7_75t_R clockgate$_1 (.GCLK(g1), .CLK(clk), .ENA(e1), .SE(e0));
endmodule
