// Two chain flops and a spare cluster, one of whose spares a fix has used
module spares_top (scan_clk, test_mode, scan_en, a, b, y, scan_in, scan_out);
 input scan_clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire first_n;
 wire spare_n;
 wire sum;
 wire gated_b;
 wire fix_n;
 wire fix;
 wire spare00_low0;
 wire spare00_low1;

 SDFHx1_ASAP7_75t_R r_first (.CLK(scan_clk), .D(sum), .SE(scan_en), .SI(scan_in[0]), .QN(first_n));
 SDFHx1_ASAP7_75t_R spare00_flop (.CLK(scan_clk), .D(spare00_low1), .SE(scan_en), .SI(first_n), .QN(spare_n));
 SDFHx1_ASAP7_75t_R r_last (.CLK(scan_clk), .D(fix), .SE(scan_en), .SI(spare_n), .QN(scan_out[0]));
 XOR2xp5_ASAP7_75t_R u_sum (.A(a), .B(first_n), .Y(sum));
 AND2x2_ASAP7_75t_R u_enable (.A(test_mode), .B(b), .Y(gated_b));
 INVx1_ASAP7_75t_R spare01_inv0 (.A(gated_b), .Y(fix_n));
 NAND2xp33_ASAP7_75t_R u_fix (.A(fix_n), .B(first_n), .Y(fix));
 AND2x2_ASAP7_75t_R u_out (.A(first_n), .B(b), .Y(y));
 TIELOx1_ASAP7_75t_R spare00_tie0 (.L(spare00_low0));
 TIELOx1_ASAP7_75t_R spare00_tie1 (.L(spare00_low1));
 INVx1_ASAP7_75t_R spare00_inv0 (.A(spare00_low0));
 NAND2xp33_ASAP7_75t_R spare00_nand2_0 (.A(spare00_low1), .B(spare00_low0));
endmodule
