// Bottom-layer lookup lane
module bottom_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_address,
  input  logic        table_ce,
  input  logic        table_we,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  output logic        result_valid,
  output logic        result_ok,
  output logic [1:0]  result_type,
  output logic [7:0]  result_rank,
  output logic [3:0]  result_width
);

  logic       read_pending;
  logic [7:0] ram_address;
  logic [3:0] entry_width;
  logic [3:0] clamped_width;
  logic [7:0] rank_mask;

  // ring access owns the port while the partition is idle
  assign ram_address = table_ce ? table_address : lookup_address;

  table_ram_256x32 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (table_ce || lookup_valid),
    .we        (table_ce && table_we),
    .addr      (ram_address),
    .wdata     (table_wdata),
    .rdata     (table_rdata)
  );

  // entry decode
  // A width above 8 or a rank that does not fit its width is outside the
  // code, so the block is flagged, and the width is clamped to keep the
  // packer's field sizes.
  assign entry_width = table_rdata[11:8];
  assign clamped_width = (entry_width > 4'd8) ? 4'd8 : entry_width;
  assign rank_mask = 8'((9'd1 << clamped_width) - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_pending <= lookup_valid;
      result_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      result_ok <= table_rdata[31] && (entry_width <= 4'd8) && ((table_rdata[7:0] & ~rank_mask) == 8'd0);
      result_type <= table_rdata[13:12];
      result_rank <= table_rdata[7:0] & rank_mask;
      result_width <= clamped_width;
    end
  end

  port_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(table_ce && lookup_valid))
    else $error("bottom_lane: ring access and lookup in one cycle");

endmodule
