// One dimension of the demapper. With P = g*|y| and n(a) = c(a) - a*P, u(a) =
// c(a) + a*P, each label bit's LLR is one difference of these, so we first
// pick the minima by comparison and only then form the three differences.
// The sign bit's difference is negated when y < 0.
module demap_slice (
  input  logic        clk,
  input  logic [7:0]  sample,
  input  logic [7:0]  gain,
  input  logic [63:0] prior,
  input  logic [3:0]  llr_shift,
  output logic [14:0] llr
);

  logic [15:0] cost [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      cost[a] = prior[16*a +: 16];
    end
  end

  // magnitude
  logic [7:0] magnitude_1;
  logic       negative_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= sample[7] ? 8'(-sample) : sample;
    negative_1 <= sample[7];
  end

  // product, at most 255 * 128
  logic [14:0] product_2;
  logic        negative_2;

  always_ff @(posedge clk) begin
    product_2 <= 15'(gain * magnitude_1);
    negative_2 <= negative_1;
  end

  // pairwise comparisons
  logic signed [21:0] step [4];
  logic signed [21:0] cost_delta [4][4];
  logic               n_first [4][4];
  logic               u_first [4][4];
  logic [1:0]         n_min_index;
  logic [1:0]         u_min_index;

  assign step[1] = 22'(product_2) <<< 1;
  assign step[2] = 22'(product_2) <<< 2;
  assign step[3] = (22'(product_2) <<< 1) + (22'(product_2) <<< 2);
  assign step[0] = 22'sd0;

  // For a < b, n(a) <= n(b) when c(a) - c(b) + (b-a)*P <= 0, and u(a) <= u(b)
  // when c(a) - c(b) - (b-a)*P <= 0. Each (b-a)*P is 2P, 4P or 6P.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        cost_delta[a][b] = 22'(cost[a]) - 22'(cost[b]);
        n_first[a][b] = 1'b0;
        u_first[a][b] = 1'b0;
      end
    end
    for (int a = 0; a < 3; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        n_first[a][b] = cost_delta[a][b] + step[b-a] <= 22'sd0;
        u_first[a][b] = cost_delta[a][b] - step[b-a] <= 22'sd0;
      end
    end
  end

  // ties go to the lower index, which gives the same minimum
  always_comb begin
    if (n_first[0][1] && n_first[0][2] && n_first[0][3]) begin
      n_min_index = 2'd0;
    end else if (n_first[1][2] && n_first[1][3] && !n_first[0][1]) begin
      n_min_index = 2'd1;
    end else if (n_first[2][3] && !n_first[0][2] && !n_first[1][2]) begin
      n_min_index = 2'd2;
    end else begin
      n_min_index = 2'd3;
    end
    if (u_first[0][1] && u_first[0][2] && u_first[0][3]) begin
      u_min_index = 2'd0;
    end else if (u_first[1][2] && u_first[1][3] && !u_first[0][1]) begin
      u_min_index = 2'd1;
    end else if (u_first[2][3] && !u_first[0][2] && !u_first[1][2]) begin
      u_min_index = 2'd2;
    end else begin
      u_min_index = 2'd3;
    end
  end

  logic [14:0] product_3;
  logic [16:0] product_x3_3;
  logic [17:0] product_x5_3;
  logic [17:0] product_x7_3;
  logic        negative_3;
  logic [1:0]  n_min_index_3;
  logic [1:0]  u_min_index_3;
  logic        bit1_high_index_3;
  logic        bit1_low_index_3;
  logic        bit2_high_index_3;
  logic        bit2_low_index_3;

  always_ff @(posedge clk) begin
    product_3 <= product_2;
    product_x3_3 <= 17'(product_2) + 17'({product_2, 1'b0});
    product_x5_3 <= 18'(product_2) + 18'({product_2, 2'b00});
    product_x7_3 <= 18'({product_2, 3'b000}) - 18'(product_2);
    negative_3 <= negative_2;
    n_min_index_3 <= n_min_index;
    u_min_index_3 <= u_min_index;
    // bit 1: min(n5, n7) - min(n1, n3); bit 2: min(n3, n5) - min(n1, n7)
    bit1_high_index_3 <= !n_first[2][3];
    bit1_low_index_3 <= !n_first[0][1];
    bit2_high_index_3 <= !n_first[1][2];
    bit2_low_index_3 <= !n_first[0][3];
  end

  // differences of the chosen minima
  logic signed [20:0] multiple [4];
  logic signed [20:0] cost_wide [4];
  logic [1:0]         bit1_high;
  logic [1:0]         bit1_low;
  logic [1:0]         bit2_high;
  logic [1:0]         bit2_low;
  logic [18:0]        llr0_magnitude_4;
  logic signed [20:0] llr1_4;
  logic signed [20:0] llr2_4;
  logic               negative_4;

  always_comb begin
    multiple[0] = 21'(product_3);
    multiple[1] = 21'(product_x3_3);
    multiple[2] = 21'(product_x5_3);
    multiple[3] = 21'(product_x7_3);
    for (int a = 0; a < 4; a++) begin
      cost_wide[a] = 21'(cost[a]);
    end
  end

  assign bit1_high = bit1_high_index_3 ? 2'd3 : 2'd2;
  assign bit1_low = bit1_low_index_3 ? 2'd1 : 2'd0;
  assign bit2_high = bit2_high_index_3 ? 2'd2 : 2'd1;
  assign bit2_low = bit2_low_index_3 ? 2'd3 : 2'd0;

  // min(u) - min(n) is never negative and stays below 2^19
  always_ff @(posedge clk) begin
    llr0_magnitude_4 <= 19'(cost_wide[u_min_index_3] + multiple[u_min_index_3] - cost_wide[n_min_index_3] + multiple[n_min_index_3]);
    llr1_4 <= cost_wide[bit1_high] - multiple[bit1_high] - cost_wide[bit1_low] + multiple[bit1_low];
    llr2_4 <= cost_wide[bit2_high] - multiple[bit2_high] - cost_wide[bit2_low] + multiple[bit2_low];
    negative_4 <= negative_3;
  end

  // shift and saturate
  logic signed [20:0] llr_full [3];
  logic signed [20:0] llr_shifted [3];
  logic [4:0]         llr_saturated [3];

  assign llr_full[0] = negative_4 ? -21'(llr0_magnitude_4) : 21'(llr0_magnitude_4);
  assign llr_full[1] = llr1_4;
  assign llr_full[2] = llr2_4;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      llr_shifted[k] = llr_full[k] >>> llr_shift;
      if (llr_shifted[k] > 21'sd15) begin
        llr_saturated[k] = 5'd15;
      end else if (llr_shifted[k] < -21'sd16) begin
        llr_saturated[k] = 5'h10;
      end else begin
        llr_saturated[k] = llr_shifted[k][4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    llr <= {llr_saturated[2], llr_saturated[1], llr_saturated[0]};
  end

endmodule
