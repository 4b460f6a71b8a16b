// Register file 128x64, one write and one read port, with a test bypass
module llr_rf_128x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          wen,
  input  logic [6:0]    waddr,
  input  logic [63:0]   wdata,
  input  logic          ren,
  input  logic [6:0]    raddr,
  output logic [63:0]   rdata
);

  logic [63:0] macro_rdata;
  logic        macro_wen;
  logic        macro_ren;
  logic        bypass_clk;
  logic [63:0] bypass_reg;

  // the macro stays idle in test, where the bypass stands in for it
  assign macro_wen = wen & ~test_mode;
  assign macro_ren = ren & ~test_mode;

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  // test bypass
  clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (test_mode),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_reg <= wdata ^ {48'b0, ren, raddr, wen, waddr};
  end

  assign rdata = test_mode ? bypass_reg : macro_rdata;

endmodule
