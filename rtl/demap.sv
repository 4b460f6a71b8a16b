// Max-log demapper, 16 dimension slices sharing per-polarization prior terms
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

  // Prior terms per polarization, shared by its 8 slices. For amplitudes
  // a < b the difference is T = c(b) - c(a), and n(a) <= n(b) holds when
  // k*P <= T, u(a) <= u(b) when k*P >= -T, with k = 2*(b - a). We keep one
  // unsigned bound per pair, floor(T/k) when T >= 0 and floor((-T - 1)/k)
  // when T < 0, so a slice needs a single comparison P <= bound per pair.
  localparam int LOW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int HIGH [6] = '{1, 2, 3, 2, 3, 3};

  // radix-4 long division by 3, four digits with a running remainder
  function automatic logic [9:0] divide_by_three(input logic [1:0] carried, input logic [7:0] digits);
    logic [1:0] remainder;
    logic [3:0] partial;
    logic [7:0] quotient;
    remainder = carried;
    for (int digit = 3; digit >= 0; digit--) begin
      partial = {remainder, digits[2*digit +: 2]};
      quotient[2*digit +: 2] = 2'(partial / 4'd3);
      remainder = 2'(partial % 4'd3);
    end
    return {quotient, remainder};
  endfunction

  logic [5:0][16:0] difference [2];
  logic [5:0][14:0] bound [2];
  logic [5:0]       flip [2];

  for (genvar p = 0; p < 2; p++) begin : g_prior
    logic [63:0] prior;
    logic [15:0] folded [6];

    assign prior = p == 1 ? prior_y : prior_x;

    always_ff @(posedge clk) begin
      for (int pair = 0; pair < 6; pair++) begin
        difference[p][pair] <= 17'(prior[16*HIGH[pair] +: 16]) - 17'(prior[16*LOW[pair] +: 16]);
      end
    end

    always_comb begin
      for (int pair = 0; pair < 6; pair++) begin
        folded[pair] = difference[p][pair][15:0] ^ {16{difference[p][pair][16]}};
      end
    end

    always_ff @(posedge clk) begin
      bound[p][0] <= folded[0][15:1];
      bound[p][1] <= 15'(folded[1][15:2]);
      bound[p][3] <= folded[3][15:1];
      bound[p][4] <= 15'(folded[4][15:2]);
      bound[p][5] <= folded[5][15:1];
      for (int pair = 0; pair < 6; pair++) begin
        flip[p][pair] <= difference[p][pair][16];
      end
    end

    // The 03 bound divides by 6, half a division per cycle, so it lands one
    // cycle after the others. That is still in time for the first beat
    // presented after a configuration write.
    logic [15:0] half_03;
    logic [9:0]  upper_03;
    logic [7:0]  upper_quotient_03;
    logic [1:0]  upper_remainder_03;
    logic [7:0]  lower_digits_03;
    logic [9:0]  lower_03;

    assign half_03 = {1'b0, folded[2][15:1]};
    assign upper_03 = divide_by_three(2'd0, half_03[15:8]);

    always_ff @(posedge clk) begin
      upper_quotient_03 <= upper_03[9:2];
      upper_remainder_03 <= upper_03[1:0];
      lower_digits_03 <= half_03[7:0];
    end

    assign lower_03 = divide_by_three(upper_remainder_03, lower_digits_03);

    always_ff @(posedge clk) begin
      bound[p][2] <= 15'({upper_quotient_03, lower_03} >> 2);
    end
  end

  // Shift as one-hot groups. Bit t of the mask marks LLR bit t + 4 as lying
  // above the output field.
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

  // slices, dimension d = (s*2 + p)*2 + q
  for (genvar d = 0; d < 16; d++) begin : g_slice
    localparam int POLARIZATION = d / 2 % 2;

    demap_slice u_slice (
      .clk          (clk),
      .sample       (sym_data_q[8*d +: 8]),
      .gain         (POLARIZATION == 1 ? gain_y : gain_x),
      .difference   (difference[POLARIZATION]),
      .bound        (bound[POLARIZATION]),
      .flip         (flip[POLARIZATION]),
      .shift_coarse (shift_coarse),
      .shift_fine   (shift_fine),
      .over_mask    (over_mask),
      .llr          (llr_data[15*d +: 15])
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
