// Frame dealer. Frame f belongs to partition f mod 4 and is dealt there only
// when that partition is enabled and holds a free frame store (credit);
// otherwise the whole frame is dropped. Each dealt frame's partition is queued
// for the merger, which returns the credit at the frame's last word.
module dealer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            fec_valid,
  input  logic            fec_first,
  input  logic [31:0]     fec_data,
  input  logic [3:0]      enable,
  input  logic [3:0]      credit_return,
  input  logic            order_pop,
  output logic            order_empty,
  output logic [1:0]      order_head,
  output logic [3:0]      deal_enable,
  output logic [3:0]      amp_valid,
  output logic [3:0]      amp_first,
  output logic [3:0]      amp_abort,
  output logic [31:0]     amp_data,
  output logic [63:0]     deal_count
);

  // port registers
  logic        fec_valid_q;
  logic        fec_first_q;
  logic [31:0] fec_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid_q <= 1'b0;
      fec_first_q <= 1'b0;
    end else begin
      fec_valid_q <= fec_valid;
      fec_first_q <= fec_first;
    end
  end

  always_ff @(posedge clk) begin
    fec_data_q <= fec_data;
  end

  // frame state
  logic       frame_open;
  logic       frame_dealt;
  logic [1:0] frame_owner;
  logic [5:0] beat_index;
  logic [1:0] frame_number;
  logic [1:0] credits [4];
  logic [3:0] effective_enable;

  logic       new_frame;
  logic       next_beat;
  logic       stray_beat;
  logic       early_end;
  logic       deal;
  logic [3:0] credit_take;
  logic       frame_open_next;
  logic       frame_dealt_next;
  logic [1:0] frame_owner_next;

  assign new_frame = fec_valid_q && fec_first_q;
  assign next_beat = fec_valid_q && !fec_first_q && frame_open;
  assign stray_beat = fec_valid_q && !fec_first_q && !frame_open;
  assign early_end = new_frame && frame_open;
  assign deal = new_frame && effective_enable[frame_number] && credits[frame_number] != 2'd0;

  always_comb begin
    credit_take = 4'b0000;
    if (deal) begin
      credit_take[frame_number] = 1'b1;
    end
  end

  always_comb begin
    frame_open_next = frame_open;
    frame_dealt_next = frame_dealt;
    frame_owner_next = frame_owner;
    if (new_frame) begin
      frame_open_next = 1'b1;
      frame_dealt_next = deal;
      frame_owner_next = frame_number;
    end else if (next_beat && beat_index == 6'd63) begin
      frame_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_dealt <= 1'b0;
      frame_owner <= 2'd0;
      beat_index <= 6'd0;
      frame_number <= 2'd0;
    end else begin
      frame_open <= frame_open_next;
      frame_dealt <= frame_dealt_next;
      frame_owner <= frame_owner_next;
      if (new_frame) begin
        beat_index <= 6'd1;
        frame_number <= frame_number + 2'd1;
      end else if (next_beat) begin
        beat_index <= beat_index + 6'd1;
      end
    end
  end

  // An enable change reaches a partition only between its frames.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      effective_enable <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!(frame_open_next && frame_dealt_next && frame_owner_next == 2'(k))) begin
          effective_enable[k] <= enable[k];
        end
      end
    end
  end

  assign deal_enable = effective_enable;

  // credits, one per frame store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        credits[k] <= 2'd2;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        credits[k] <= credits[k] - 2'(credit_take[k]) + 2'(credit_return[k]);
      end
    end
  end

  // partition ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amp_valid <= 4'b0000;
      amp_first <= 4'b0000;
      amp_abort <= 4'b0000;
    end else begin
      amp_valid <= 4'b0000;
      amp_first <= 4'b0000;
      amp_abort <= 4'b0000;
      if (deal) begin
        amp_valid[frame_number] <= 1'b1;
        amp_first[frame_number] <= 1'b1;
      end
      if (next_beat && frame_dealt) begin
        amp_valid[frame_owner] <= 1'b1;
      end
      if (early_end && frame_dealt) begin
        amp_abort[frame_owner] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    amp_data <= fec_data_q;
  end

  // order queue, never more than eight frames outstanding
  logic [1:0] order_entry [8];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [3:0] order_count;

  always_ff @(posedge clk) begin
    if (deal) begin
      order_entry[order_write] <= frame_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 3'd0;
      order_read <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (deal) begin
        order_write <= order_write + 3'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + 4'(deal) - 4'(order_pop);
    end
  end

  assign order_empty = order_count == 4'd0;
  assign order_head = order_entry[order_read];

  queue_full_check : assert property (@(posedge clk) disable iff (!rst_n) deal |-> order_count != 4'd8);
  queue_empty_check : assert property (@(posedge clk) disable iff (!rst_n) order_pop |-> !order_empty);

  // counters
  logic        count_clk;
  logic        count_load;
  logic [15:0] frames_dealt;
  logic [15:0] frames_dropped;
  logic [15:0] beats_dropped;
  logic [15:0] frames_aborted;

  assign count_load = new_frame || stray_beat || !rst_n;

  // The error counters stop at all ones until a core reset, since a count
  // that wrapped would read as few errors after many. Bits 15 to 1 are
  // registered every cycle, so the increment sees only that flag and bit 0.
  // After a core reset the flag and bit 0 are both set exactly when the count
  // is all ones, because a count only holds, adds one or clears.
  logic frames_dropped_high;
  logic beats_dropped_high;
  logic frames_aborted_high;
  logic frames_dropped_open;
  logic beats_dropped_open;
  logic frames_aborted_open;

  always_ff @(posedge clk) begin
    frames_dropped_high <= &frames_dropped[15:1];
    beats_dropped_high <= &beats_dropped[15:1];
    frames_aborted_high <= &frames_aborted[15:1];
  end

  assign frames_dropped_open = !(frames_dropped_high && frames_dropped[0]);
  assign beats_dropped_open = !(beats_dropped_high && beats_dropped[0]);
  assign frames_aborted_open = !(frames_aborted_high && frames_aborted[0]);

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_load),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      frames_dealt <= 16'd0;
      frames_dropped <= 16'd0;
      beats_dropped <= 16'd0;
      frames_aborted <= 16'd0;
    end else begin
      frames_dealt <= frames_dealt + 16'(deal);
      frames_dropped <= frames_dropped + 16'((new_frame && frames_dropped_open) && !deal);
      beats_dropped <= beats_dropped + 16'(stray_beat && beats_dropped_open);
      frames_aborted <= frames_aborted + 16'(early_end && frame_dealt && frames_aborted_open);
    end
  end

  assign deal_count = {frames_aborted, beats_dropped, frames_dropped, frames_dealt};

endmodule
