// Max-log demapper, 16 dimension slices
module demap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sym_valid,
  input  logic [127:0] sym_data,
  input  logic [3:0]   llr_shift,
  input  logic [7:0]   gain_x,
  input  logic [7:0]   gain_y,
  input  logic [63:0]  prior_x,
  input  logic [63:0]  prior_y,
  output logic         llr_valid,
  output logic [239:0] llr_data
);

  localparam int STAGES = 5;

  // port registers
  logic         sym_valid_q;
  logic [127:0] sym_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    sym_data_q <= sym_data;
  end

  // slices, dimension d = (s*2 + p)*2 + q
  for (genvar d = 0; d < 16; d++) begin : g_slice
    localparam bit POLARIZATION_Y = d[1];

    demap_slice u_slice (
      .clk       (clk),
      .sample    (sym_data_q[8*d +: 8]),
      .gain      (POLARIZATION_Y ? gain_y : gain_x),
      .prior     (POLARIZATION_Y ? prior_y : prior_x),
      .llr_shift (llr_shift),
      .llr       (llr_data[15*d +: 15])
    );
  end

  // valid alongside
  logic [STAGES-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[STAGES-2:0], sym_valid_q};
    end
  end

  assign llr_valid = valid_line[STAGES-1];

endmodule
