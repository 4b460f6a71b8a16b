// Bad case for the clock gates' test-enable step: a tie-low cell connected by
// position, so its output net cannot be read.
module tiny (clk, scan_en, e1, g1);
  input clk;
  input scan_en;
  input e1;
  output g1;
  wire low;
  TIELOx1_ASAP7_75t_R tie (low);
  ICGx1_ASAP7_75t_R clockgate$_1 (.GCLK(g1), .CLK(clk), .ENA(e1), .SE(low));
endmodule
