// Bad case for the breakdown by module: modules.v with one cell name that
// has an empty part between its dots, so it gives no module
module modules_top (scan_clk, test_mode, scan_en, a, b, y, scan_in, scan_out);
 input scan_clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire a_n;
 wire enable;
 wire gated_clock;
 wire next_count;
 wire held_count;
 wire count_n;
 wire merged;
 wire rank_n;
 wire \u_pack.word_d ;
 wire word_n;

 INVx1_ASAP7_75t_R _13_ (.A(a), .Y(a_n));
 AND2x2_ASAP7_75t_R _10_ (.A(a_n), .B(count_n), .Y(enable));
 ICGx1_ASAP7_75t_R \clockgate$_1 (.CLK(scan_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
 XOR2xp5_ASAP7_75t_R _11_ (.A(b), .B(count_n), .Y(next_count));
 BUFx2_ASAP7_75t_R hold1 (.A(next_count), .Y(held_count));
 SDFHx1_ASAP7_75t_R \u_walk.count_q$_DFF_P_ (.CLK(scan_clk), .D(held_count), .SE(scan_en), .SI(scan_in[0]), .QN(count_n));
 AO32x1_ASAP7_75t_R _12_ (.A1(count_n), .A2(a), .A3(a), .B1(b), .B2(word_n), .Y(merged));
 SDFHx1_ASAP7_75t_R \u_walk.g_entry[1].rank_q$_DFF_P_ (.CLK(scan_clk), .D(merged), .SE(scan_en), .SI(count_n), .QN(rank_n));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(rank_n), .Y(\u_pack.word_d ));
 SDFHx1_ASAP7_75t_R \u_pack.word_q$_DFF_P_ (.CLK(gated_clock), .D(\u_pack.word_d ), .SE(scan_en), .SI(rank_n), .QN(word_n));
 SDFHx1_ASAP7_75t_R r_top (.CLK(scan_clk), .D(a_n), .SE(scan_en), .SI(word_n), .QN(scan_out[0]));
 AND2x2_ASAP7_75t_R \u_pack..out  (.A(rank_n), .B(word_n), .Y(y));
endmodule
