// Set-reset flop of the kit, for netlist runs in Verilator
// Version 5.046 of Verilator turns the kit's table for this cell into blocking
// writes in one clocked block, so a flop on the same edge can read the new
// state and a two-flop synchronizer releases one edge early. This model keeps
// the update nonblocking. SETN is tied high in every use here, so its rise
// while RESETN is low is not modelled. The layout may swap the cell to its
// LVT or SLVT flavour, whose generated aliases copy the kit's model, so each
// flavour is given here.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule
