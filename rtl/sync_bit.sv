// Flop-chain synchronizer, no reset
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage_reg;

  always_ff @(posedge clk) begin
    stage_reg[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage_reg[i] <= stage_reg[i-1];
    end
  end

  assign q = stage_reg[STAGES-1];

endmodule
