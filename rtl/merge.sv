// Output merger. It grants the partition at the head of the order queue with
// word_ready until that partition's word_last, so frames leave in the order
// they were dealt.
module merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            order_empty,
  input  logic [1:0]      order_head,
  output logic            order_pop,
  input  logic [3:0]      word_valid,
  input  logic [3:0]      word_first,
  input  logic [3:0]      word_last,
  input  logic [3:0]      word_error,
  input  logic [3:0][63:0] word_data,
  output logic [3:0]      word_ready,
  output logic [3:0]      credit_return,
  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output logic            out_error,
  output logic [63:0]     out_data
);

  logic       granting;
  logic [1:0] granted;
  logic       take;
  logic       frame_end;

  assign take = granting && word_valid[granted];
  assign frame_end = take && word_last[granted];
  assign order_pop = !granting && !order_empty;

  // word_ready drops for one cycle after every word_last, so each grant is a
  // fresh rising edge even for the same partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granting <= 1'b0;
      granted <= 2'd0;
      word_ready <= 4'b0000;
    end else if (order_pop) begin
      granting <= 1'b1;
      granted <= order_head;
      word_ready <= 4'b0001 << order_head;
    end else if (frame_end) begin
      granting <= 1'b0;
      word_ready <= 4'b0000;
    end
  end

  always_comb begin
    credit_return = 4'b0000;
    if (frame_end) begin
      credit_return[granted] = 1'b1;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_valid <= take;
      out_first <= take && word_first[granted];
      out_last <= frame_end;
      out_error <= frame_end && word_error[granted];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= word_data[granted];
  end

  // A partition sends only between its grant and its own word_last. It stops
  // by itself after word_last, and ready falls only after that, so the
  // registered ready inside the partition leaves no word outside this window.
  for (genvar k = 0; k < 4; k++) begin : g_grant_check
    grant_check : assert property (@(posedge clk) disable iff (!rst_n) word_valid[k] |-> granting && granted == 2'(k));
  end

endmodule
