module palatka (clk, rst_n);
  input clk, rst_n;
endmodule
