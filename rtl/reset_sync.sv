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
  assign rst_n_out = test_mode ? rst_n_in : stage_reg[1];

endmodule
