// One dimension of the demapper. With P = g*|y|, the near-side metrics n(a) =
// c(a) - (2a+1)*P and the far-side metrics u(a) = c(a) + (2a+1)*P, every LLR
// is the difference of two minima, so it takes the form T + m*P with T a
// shared prior difference and m an even multiple picked by comparisons of P
// against shared bounds. We compare first, then form the three LLRs with one
// adder each, and shift and saturate last.
module demap_slice (
  input  logic             clk,
  input  logic [7:0]       sample,
  input  logic [7:0]       gain,
  input  logic [5:0][16:0] difference,
  input  logic [5:0][14:0] bound,
  input  logic [3:0]       llr_shift,
  output logic [14:0]      llr
);

  // Shift as one-hot groups, decoded in every slice because each decoded bit
  // drives all three LLRs of the last stage. Bit t of the mask marks LLR bit
  // t + 4 as lying above the output field.
  logic [3:0]  shift_coarse;
  logic [3:0]  shift_fine;
  logic [14:0] over_mask;

  always_ff @(posedge clk) begin
    for (int step = 0; step < 4; step++) begin
      shift_coarse[step] <= llr_shift[3:2] == 2'(step);
      shift_fine[step] <= llr_shift[1:0] == 2'(step);
    end
    for (int t = 0; t < 15; t++) begin
      over_mask[t] <= 5'(t) >= 5'(llr_shift);
    end
  end

  localparam int P01 = 0;
  localparam int P02 = 1;
  localparam int P03 = 2;
  localparam int P12 = 3;
  localparam int P13 = 4;
  localparam int P23 = 5;

  // magnitude, 128 only for y = -128
  logic [7:0] magnitude_1;
  logic       negative_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= sample[7] ? 8'(-sample) : sample;
    negative_1 <= sample[7];
  end

  // We register the gain here, next to the multiplier, because the register
  // block can be the length of the band away. A write then applies one
  // cycle later.
  logic [7:0] gain_local;

  always_ff @(posedge clk) begin
    gain_local <= gain;
  end

  // product P, at most 255 * 128
  logic [14:0] product_2;
  logic        negative_2;

  always_ff @(posedge clk) begin
    product_2 <= magnitude_1[7] ? {gain_local, 7'd0} : 15'(gain_local * magnitude_1[6:0]);
    negative_2 <= negative_1;
  end

  // We compare with a plain borrow chain to keep the six comparators small.
  // They have most of the stage to themselves.
  function automatic logic not_above(input logic [14:0] value, input logic [14:0] limit);
    logic borrow;
    borrow = 1'b0;
    for (int k = 0; k < 15; k++) begin
      borrow = (!limit[k] && value[k]) || (!(limit[k] ^ value[k]) && borrow);
    end
    return !borrow;
  endfunction

  // comparisons and minimum indices
  logic [5:0] below;
  logic [5:0] near_first;
  logic [5:0] far_first;
  logic [1:0] near_index;
  logic [1:0] far_index;

  // the bound's side is the sign of the difference
  logic [5:0] flip;

  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      flip[pair] = difference[pair][16];
      below[pair] = not_above(product_2, bound[pair]);
      near_first[pair] = !flip[pair] && below[pair];
      far_first[pair] = !(flip[pair] && below[pair]);
    end
  end

  // ties go to the lower index, which gives the same minimum
  always_comb begin
    if (near_first[P01] && near_first[P02] && near_first[P03]) begin
      near_index = 2'd0;
    end else if (!near_first[P01] && near_first[P12] && near_first[P13]) begin
      near_index = 2'd1;
    end else if (!near_first[P02] && !near_first[P12] && near_first[P23]) begin
      near_index = 2'd2;
    end else begin
      near_index = 2'd3;
    end
    if (far_first[P01] && far_first[P02] && far_first[P03]) begin
      far_index = 2'd0;
    end else if (!far_first[P01] && far_first[P12] && far_first[P13]) begin
      far_index = 2'd1;
    end else if (!far_first[P02] && !far_first[P12] && far_first[P23]) begin
      far_index = 2'd2;
    end else begin
      far_index = 2'd3;
    end
  end

  // one-hot selections
  logic [3:0] select_1;
  logic [3:0] select_2;
  logic [5:0] select_0;
  logic [2:0] factor_0;

  always_comb begin
    // bit 1 pairs (i, j) = (2, 0), (2, 1), (3, 0), (3, 1)
    select_1[0] = near_first[P23] && near_first[P01];
    select_1[1] = near_first[P23] && !near_first[P01];
    select_1[2] = !near_first[P23] && near_first[P01];
    select_1[3] = !near_first[P23] && !near_first[P01];
    // bit 2 pairs (i, j) = (1, 0), (2, 0), (1, 3), (2, 3)
    select_2[0] = near_first[P12] && near_first[P03];
    select_2[1] = !near_first[P12] && near_first[P03];
    select_2[2] = near_first[P12] && !near_first[P03];
    select_2[3] = !near_first[P12] && !near_first[P03];
    // bit 0 pairs (far, near) = 01, 02, 03, 12, 13, 23, none when equal
    select_0[P01] = far_index == 2'd0 && near_index == 2'd1;
    select_0[P02] = far_index == 2'd0 && near_index == 2'd2;
    select_0[P03] = far_index == 2'd0 && near_index == 2'd3;
    select_0[P12] = far_index == 2'd1 && near_index == 2'd2;
    select_0[P13] = far_index == 2'd1 && near_index == 2'd3;
    select_0[P23] = far_index == 2'd2 && near_index == 2'd3;
    factor_0 = 3'(far_index) + 3'(near_index) + 3'd1;
  end

  logic [14:0] product_3;
  logic [16:0] triple_3;
  logic [3:0]  select_1_3;
  logic [3:0]  select_2_3;
  logic [5:0]  select_0_3;
  logic [3:1]  low_factor_0_3;
  logic        high_factor_0_3;
  logic        negative_3;

  always_ff @(posedge clk) begin
    product_3 <= product_2;
    triple_3 <= 17'(product_2) + 17'({product_2, 1'b0});
    select_1_3 <= select_1;
    select_2_3 <= select_2;
    select_0_3 <= select_0;
    low_factor_0_3[1] <= factor_0[1:0] == 2'd1;
    low_factor_0_3[2] <= factor_0[1:0] == 2'd2;
    low_factor_0_3[3] <= factor_0[1:0] == 2'd3;
    high_factor_0_3 <= factor_0[2];
    negative_3 <= negative_2;
  end

  // multiples of P
  logic [17:0] twice;
  logic [17:0] four_times;
  logic [17:0] six_times;
  logic [17:0] eight_times;

  assign twice = {2'b00, product_3, 1'b0};
  assign four_times = {1'b0, product_3, 2'b00};
  assign six_times = {triple_3, 1'b0};
  assign eight_times = {product_3, 3'b000};

  function automatic logic [16:0] pick_term(input logic [5:0][16:0] term, input logic [5:0] select);
    pick_term = '0;
    for (int pair = 0; pair < 6; pair++) begin
      pick_term |= term[pair] & {17{select[pair]}};
    end
  endfunction

  function automatic logic [17:0] pick_slope(input logic [2:0][17:0] slope, input logic [2:0] select);
    pick_slope = '0;
    for (int k = 0; k < 3; k++) begin
      pick_slope |= slope[k] & {18{select[k]}};
    end
  endfunction

  // bit 1: min(n2, n3) - min(n0, n1)
  logic signed [16:0] term_1;
  logic [17:0]        slope_1;

  assign term_1 = pick_term({difference[P13], 17'd0, difference[P03], difference[P12], 17'd0, difference[P02]},
                            {select_1_3[3], 1'b0, select_1_3[2], select_1_3[1], 1'b0, select_1_3[0]});
  assign slope_1 = pick_slope({six_times, four_times, twice}, {select_1_3[2], select_1_3[0] || select_1_3[3], select_1_3[1]});

  // bit 2: min(n1, n2) - min(n0, n3), negated when n3 is the lower minimum
  logic signed [16:0] term_2;
  logic [17:0]        slope_2;
  logic               invert_2;

  assign term_2 = pick_term({difference[P23], difference[P13], 17'd0, 17'd0, difference[P02], difference[P01]},
                            {select_2_3[3], select_2_3[2], 2'b00, select_2_3[1], select_2_3[0]});
  assign slope_2 = pick_slope({six_times, four_times, twice}, {1'b0, select_2_3[1] || select_2_3[2], select_2_3[0] || select_2_3[3]});
  assign invert_2 = select_2_3[2] || select_2_3[3];

  // Bit 0 is min(u) - min(n) = -(T - 2*(i+j+1)*P) for the far minimum i and
  // the near minimum j, and i <= j always holds. We form T - 2*(i+j+1)*P,
  // which is the bit's value for y < 0.
  logic signed [16:0] term_0;
  logic [17:0]        slope_0_high;
  logic [17:0]        slope_0_low;
  logic               invert_0;

  assign term_0 = pick_term(difference, select_0_3);
  assign slope_0_high = eight_times & {18{high_factor_0_3}};
  assign slope_0_low = pick_slope({six_times, four_times, twice}, low_factor_0_3);
  assign invert_0 = !negative_3;

  // A negated LLR only subtracts one here and inverts its five bits at the
  // end, because floor(-M / 2^s) = ~floor((M - 1) / 2^s) and sat5 commutes
  // with ~.
  logic signed [19:0] value_0_4;
  logic signed [18:0] value_1_4;
  logic signed [18:0] value_2_4;
  logic               invert_0_4;
  logic               invert_2_4;

  always_ff @(posedge clk) begin
    value_0_4 <= 20'(term_0) - 20'(slope_0_high) - 20'(slope_0_low) - 20'(invert_0);
    value_1_4 <= 19'(term_1) - 19'(slope_1);
    value_2_4 <= 19'(term_2) - 19'(slope_2) - 19'(invert_2);
    invert_0_4 <= invert_0;
    invert_2_4 <= invert_2;
  end

  // shift by one-hot groups of four and one, then saturate
  function automatic logic [4:0] limit(input logic signed [19:0] value, input logic [3:0] coarse, input logic [3:0] fine,
                                       input logic [14:0] mask);
    logic [7:0] by_four;
    logic [4:0] by_one;
    logic       over;
    by_four = '0;
    by_one = '0;
    for (int step = 0; step < 4; step++) begin
      by_four |= value[4*step +: 8] & {8{coarse[step]}};
    end
    for (int step = 0; step < 4; step++) begin
      by_one |= by_four[step +: 5] & {5{fine[step]}};
    end
    over = |((value[18:4] ^ {15{value[19]}}) & mask);
    if (over) begin
      return {value[19], {4{!value[19]}}};
    end
    return by_one;
  endfunction

  always_ff @(posedge clk) begin
    llr[4:0] <= limit(value_0_4, shift_coarse, shift_fine, over_mask) ^ {5{invert_0_4}};
    llr[9:5] <= limit(20'(value_1_4), shift_coarse, shift_fine, over_mask);
    llr[14:10] <= limit(20'(value_2_4), shift_coarse, shift_fine, over_mask) ^ {5{invert_2_4}};
  end

endmodule
