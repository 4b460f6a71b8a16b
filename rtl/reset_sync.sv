// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_reg <= 2'b00;
    end else begin
      stage_reg <= {stage_reg[0], 1'b1};
    end
  end

  // the tester drives the reset directly in shift and capture
  clock_mux u_test_mux (
    .clk0    (stage_reg[1]),
    .clk1    (rst_n_in),
    .select  (test_mode),
    .clk_out (rst_n_out)
  );

endmodule
