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

  // Prior terms per polarization, shared by its slices. For amplitudes
  // a < b the difference is T = c(b) - c(a), and n(a) <= n(b) holds when
  // k*P <= T, u(a) <= u(b) when k*P >= -T, with k = 2*(b - a). We keep one
  // unsigned bound per pair, floor(T/k) when T >= 0 and floor((-T - 1)/k)
  // when T < 0, so a slice needs a single comparison P <= bound per pair
  // and the sign of T.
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

  // The slices stand along the band next to their symbol pins, so each half
  // (symbols 0-1 and symbols 2-3) keeps its own copy of the settings and
  // derives its own prior terms. The copies take the register block's outputs
  // straight, and no path that crosses the band does logic on the way.
  logic [5:0][16:0] difference [2][2];
  logic [5:0][14:0] bound [2][2];
  logic [3:0]       shift_local [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [63:0] prior_local [2];

    always_ff @(posedge clk) begin
      prior_local[0] <= prior_x;
      prior_local[1] <= prior_y;
      shift_local[h] <= llr_shift;
    end

    for (genvar p = 0; p < 2; p++) begin : g_prior
      logic [15:0] folded [6];

      always_ff @(posedge clk) begin
        for (int pair = 0; pair < 6; pair++) begin
          difference[h][p][pair] <= 17'(prior_local[p][16*HIGH[pair] +: 16]) - 17'(prior_local[p][16*LOW[pair] +: 16]);
        end
      end

      always_comb begin
        for (int pair = 0; pair < 6; pair++) begin
          folded[pair] = difference[h][p][pair][15:0] ^ {16{difference[h][p][pair][16]}};
        end
      end

      always_ff @(posedge clk) begin
        bound[h][p][0] <= folded[0][15:1];
        bound[h][p][1] <= 15'(folded[1][15:2]);
        bound[h][p][3] <= folded[3][15:1];
        bound[h][p][4] <= 15'(folded[4][15:2]);
        bound[h][p][5] <= folded[5][15:1];
      end

      // The 03 bound divides by 6, half a division per cycle. We register
      // only the upper remainder and let both halves of the division read
      // the current difference, so the bound settles two cycles after the
      // difference. Every beat from the second cycle after a write sees it.
      logic [15:0] half_03;
      logic [9:0]  upper_03;
      logic [1:0]  upper_remainder_03;
      logic [9:0]  lower_03;

      assign half_03 = {1'b0, folded[2][15:1]};
      assign upper_03 = divide_by_three(2'd0, half_03[15:8]);

      always_ff @(posedge clk) begin
        upper_remainder_03 <= upper_03[1:0];
      end

      assign lower_03 = divide_by_three(upper_remainder_03, half_03[7:0]);

      always_ff @(posedge clk) begin
        bound[h][p][2] <= 15'({upper_03[9:2], lower_03} >> 2);
      end
    end

  end

  // slices, dimension d = (s*2 + p)*2 + q
  for (genvar d = 0; d < 16; d++) begin : g_slice
    localparam int POLARIZATION = d / 2 % 2;
    localparam int HALF = d / 8;

    demap_slice u_slice (
      .clk          (clk),
      .sample       (sym_data_q[8*d +: 8]),
      .gain         (POLARIZATION == 1 ? gain_y : gain_x),
      .difference   (difference[HALF][POLARIZATION]),
      .bound        (bound[HALF][POLARIZATION]),
      .llr_shift    (shift_local[HALF]),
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
