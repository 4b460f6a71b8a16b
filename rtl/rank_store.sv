// Held middle ranks, one slot per sequence of a frame
module rank_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       walker_load,
  input  logic [3:0]       load_index,
  input  logic [1:0][7:0]  result_enable,
  input  logic [1:0][31:0] result_rank,
  input  logic [1:0][4:0]  result_width,
  input  logic [1:0]       result_invalid,
  input  logic [1:0]       result_parity,
  input  logic             consume,
  input  logic [3:0]       consume_index,
  output logic [15:0]      reserved,
  output logic [15:0]      held,
  output logic [15:0]      held_parity,
  output logic [15:0][31:0] held_rank,
  output logic [15:0][4:0] held_width,
  output logic [15:0]      held_invalid
);

  // A slot is reserved from dispatch until the packer takes its rank, so
  // the next frame's walk of the same sequence cannot overwrite it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      held <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (consume && (consume_index == 4'(slot))) begin
          reserved[slot] <= 1'b0;
          held[slot] <= 1'b0;
        end
        if ((|walker_load) && (load_index == 4'(slot))) begin
          reserved[slot] <= 1'b1;
        end
        if (result_enable[slot % 2][slot / 2]) begin
          held[slot] <= 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        slot_clock;
    logic [31:0] rank;
    logic [4:0]  width;
    logic        invalid;
    logic        parity;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (result_enable[slot % 2][slot / 2]),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      rank <= result_rank[slot % 2];
      width <= result_width[slot % 2];
      invalid <= result_invalid[slot % 2];
      parity <= result_parity[slot % 2];
    end

    assign held_rank[slot] = rank;
    assign held_width[slot] = width;
    assign held_invalid[slot] = invalid;
    assign held_parity[slot] = parity;
  end

  // checks
  hold_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(consume && !held[consume_index]))
    else $error("rank_store: rank taken before it was held");

endmodule
