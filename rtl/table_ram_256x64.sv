// Single-port 256x64 table with a test bypass
module table_ram_256x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic [63:0] macro_rdata;
  logic        macro_ce;
  logic        macro_we;
  logic        bypass_clk;
  logic [63:0] bypass_reg;

  // the macro stays idle in test, where the bypass stands in for it
  assign macro_ce = ce & ~test_mode;
  assign macro_we = we & ~test_mode;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // test bypass
  clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (test_mode),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_reg <= wdata ^ {54'b0, ce, we, addr};
  end

  assign rdata = test_mode ? bypass_reg : macro_rdata;

endmodule
