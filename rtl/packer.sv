// Payload packer and word store.
// Each frame in the partition has its own cursor, which appends the block
// ranks, then the 16 middle ranks, then the top rank, LSB first, and hands
// every completed 64-bit word to a 32-word store. Two cursors let the next
// frame's block ranks be packed while this frame still waits for its last
// middle rank. Words leave in order, one per cycle, during a grant, and
// every frame returns exactly its word count whatever its length.
module packer #(
  parameter int LANES = palatka_pkg::BOTTOM_LANES,
  parameter int STORE_WORDS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bottom_valid,
  input  logic               bottom_last,
  input  logic               bottom_aborted,
  input  logic               bottom_parity,
  input  logic [LANES-1:0]   bottom_present,
  input  logic [LANES-1:0]   bottom_ok,
  input  logic [8*LANES-1:0] bottom_rank,
  input  logic [4*LANES-1:0] bottom_width,
  output logic               bottom_allow,
  input  logic [15:0]        middle_held,
  input  logic [15:0]        middle_parity,
  input  logic [15:0][31:0]  middle_rank,
  input  logic [15:0][4:0]   middle_width,
  input  logic [15:0]        middle_invalid,
  output logic               middle_consume,
  output logic [3:0]         middle_index,
  input  logic [1:0]         top_valid,
  input  logic [1:0][31:0]   top_rank,
  input  logic [1:0][4:0]    top_width,
  input  logic [1:0]         top_invalid,
  output logic [1:0]         top_consume,
  input  logic [11:0]        payload_bits,
  input  logic               word_ready,
  output logic               word_valid,
  output logic               word_first,
  output logic               word_last,
  output logic               word_error,
  output logic [63:0]        word_data,
  output logic               frame_done,
  output logic               frame_bad
);

  localparam int SLOT_BITS = $clog2(STORE_WORDS);
  localparam int MARGIN = 6;

  typedef enum logic [2:0] {
    IDLE,
    BOTTOM,
    WAIT,
    TAIL,
    FLUSH
  } phase_t;

  // block ranks of one group, joined
  logic [31:0] join_bits;
  logic [5:0]  join_width;
  logic        join_invalid;

  always_comb begin
    join_bits = '0;
    join_width = '0;
    join_invalid = bottom_last && bottom_aborted;
    for (int lane = 0; lane < LANES; lane++) begin
      if (bottom_present[lane]) begin
        join_bits = join_bits | (32'(bottom_rank[8*lane +: 8]) << join_width);
        join_width = join_width + 6'(bottom_width[4*lane +: 4]);
        join_invalid = join_invalid || !bottom_ok[lane];
      end
    end
  end

  logic        group_valid;
  logic        group_last;
  logic        group_parity;
  logic [31:0] group_bits;
  logic [5:0]  group_width;
  logic        group_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= bottom_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bottom_valid) begin
      group_last <= bottom_last;
      group_parity <= bottom_parity;
      group_bits <= join_bits;
      group_width <= join_width;
      group_invalid <= join_invalid;
    end
  end

  // cursors
  phase_t [1:0]      phase;
  logic [1:0][95:0]  accumulator;
  logic [1:0][6:0]   fill;
  logic [1:0][7:0]   word_index;
  logic [1:0][7:0]   base;
  logic [1:0][6:0]   words;
  logic [1:0][12:0]  length;
  logic [1:0]        bad;
  logic [1:0][11:0]  payload;
  logic [7:0]        next_base;
  logic [7:0]        read_index;
  logic              out_parity;

  logic [1:0]        take_bottom;
  logic [1:0]        take_tail;
  logic [1:0]        in_range;
  logic [1:0]        emit_want;
  logic [1:0]        write_want;
  logic [1:0]        slot_free;
  logic [1:0]        grant;
  logic [1:0]        stall;
  logic [1:0]        emit;
  logic [1:0]        enter_tail;
  logic              priority_cursor;
  logic [6:0]        frame_words;
  logic              send;
  logic              send_last;

  // tail feeder
  logic        tail_active;
  logic        tail_owner;
  logic [4:0]  feed_index;
  logic        tail_valid;
  logic        tail_top;
  logic [31:0] tail_bits;
  logic [5:0]  tail_width;
  logic        tail_invalid;
  logic        feed;

  assign frame_words = (payload_bits == 12'd0) ? 7'd1 : 7'((13'(payload_bits) + 13'd63) >> 6);

  always_comb begin
    if (phase[0] == BOTTOM) begin
      priority_cursor = 1'b0;
    end else if (phase[1] == BOTTOM) begin
      priority_cursor = 1'b1;
    end else begin
      priority_cursor = out_parity;
    end
  end

  for (genvar cursor = 0; cursor < 2; cursor++) begin : g_cursor
    localparam int OTHER = 1 - cursor;

    assign take_bottom[cursor] = group_valid && (group_parity == cursor[0])
                              && ((phase[cursor] == IDLE) || (phase[cursor] == BOTTOM));
    assign take_tail[cursor] = tail_valid && (tail_owner == cursor[0])
                            && (phase[cursor] == TAIL) && !stall[cursor];
    assign in_range[cursor] = (word_index[cursor] - base[cursor]) < {1'b0, words[cursor]};
    assign emit_want[cursor] = fill[cursor][6]
                            || ((phase[cursor] == FLUSH) && ((fill[cursor] != 7'd0) || in_range[cursor]));
    assign write_want[cursor] = emit_want[cursor] && in_range[cursor];
    assign slot_free[cursor] = (word_index[cursor] - read_index) < 8'(STORE_WORDS);
    assign grant[cursor] = write_want[cursor] && slot_free[cursor]
                        && ((priority_cursor == cursor[0]) || !(write_want[OTHER] && slot_free[OTHER]));
    assign stall[cursor] = write_want[cursor] && !grant[cursor];
    assign emit[cursor] = emit_want[cursor] && !stall[cursor];
    assign enter_tail[cursor] = (phase[cursor] == WAIT)
                             && (phase[OTHER] != TAIL) && (phase[OTHER] != FLUSH)
                             && ((cursor == 0) || (phase[OTHER] != WAIT));

    logic [31:0]  in_bits;
    logic [5:0]   in_width;
    logic         in_invalid;
    logic         absorb;
    logic [95:0]  shifted;
    logic [95:0]  kept;
    logic [6:0]   kept_fill;

    assign absorb = take_bottom[cursor] || take_tail[cursor];
    assign in_bits = (phase[cursor] == TAIL) ? tail_bits : group_bits;
    assign in_width = (phase[cursor] == TAIL) ? tail_width : group_width;
    assign in_invalid = (phase[cursor] == TAIL) ? tail_invalid : group_invalid;
    assign shifted = 96'(in_bits) << fill[cursor][5:0];
    assign kept = emit[cursor] ? {64'd0, accumulator[cursor][95:64]} : accumulator[cursor];
    assign kept_fill = emit[cursor] ? (fill[cursor][6] ? {1'b0, fill[cursor][5:0]} : 7'd0) : fill[cursor];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[cursor] <= IDLE;
        accumulator[cursor] <= '0;
        fill[cursor] <= '0;
        word_index[cursor] <= '0;
        base[cursor] <= '0;
        words[cursor] <= 7'd1;
        length[cursor] <= '0;
        bad[cursor] <= 1'b0;
        payload[cursor] <= '0;
      end else begin
        if (!stall[cursor]) begin
          accumulator[cursor] <= absorb ? (kept | shifted) : kept;
          fill[cursor] <= absorb ? kept_fill + 7'(in_width) : kept_fill;
          if (absorb) begin
            length[cursor] <= length[cursor] + 13'(in_width);
            bad[cursor] <= bad[cursor] || in_invalid;
          end
        end

        case (phase[cursor])
          IDLE: begin
            if (take_bottom[cursor]) begin
              phase[cursor] <= group_last ? WAIT : BOTTOM;
              base[cursor] <= next_base;
              word_index[cursor] <= next_base;
              words[cursor] <= frame_words;
              payload[cursor] <= payload_bits;
            end
          end
          BOTTOM: begin
            if (take_bottom[cursor] && group_last) begin
              phase[cursor] <= WAIT;
            end
          end
          WAIT: begin
            if (enter_tail[cursor]) begin
              phase[cursor] <= TAIL;
            end
          end
          TAIL: begin
            if (take_tail[cursor] && tail_top) begin
              phase[cursor] <= FLUSH;
            end
          end
          default: begin
            if (!emit_want[cursor]) begin
              phase[cursor] <= IDLE;
              accumulator[cursor] <= '0;
              length[cursor] <= '0;
              bad[cursor] <= 1'b0;
            end
          end
        endcase

        // Bits past the frame's word count are dropped and only counted in
        // length. The index stops at the frame's end, so a bad frame of any
        // length never reaches the next frame's words or skews the credit.
        if (emit[cursor] && in_range[cursor]) begin
          word_index[cursor] <= word_index[cursor] + 8'd1;
        end
      end
    end

    no_stall_check : assert property (@(posedge clk) disable iff (!rst_n)
      !(take_bottom[cursor] && stall[cursor]))
      else $error("packer: store full under block ranks");

    busy_check : assert property (@(posedge clk) disable iff (!rst_n)
      !(group_valid && (group_parity == cursor[0]) && !take_bottom[cursor]))
      else $error("packer: block ranks for a cursor still busy with its last frame");
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_base <= '0;
    end else if ((take_bottom[0] && (phase[0] == IDLE)) || (take_bottom[1] && (phase[1] == IDLE))) begin
      next_base <= next_base + 8'(frame_words);
    end
  end

  // tail feeder
  logic        source_ready;
  logic [31:0] source_rank;
  logic [4:0]  source_width;
  logic        source_invalid;
  logic [31:0] source_mask;

  always_comb begin
    if (feed_index[4]) begin
      source_ready = top_valid[tail_owner];
      source_rank = top_rank[tail_owner];
      source_width = top_width[tail_owner];
      source_invalid = top_invalid[tail_owner];
    end else begin
      source_ready = middle_held[feed_index[3:0]] && (middle_parity[feed_index[3:0]] == tail_owner);
      source_rank = middle_rank[feed_index[3:0]];
      source_width = middle_width[feed_index[3:0]];
      source_invalid = middle_invalid[feed_index[3:0]];
    end
  end

  assign source_mask = 32'((33'd1 << source_width) - 33'd1);
  assign feed = tail_active && source_ready && (!tail_valid || (|take_tail));
  assign middle_consume = feed && !feed_index[4];
  assign middle_index = feed_index[3:0];
  assign top_consume = (feed && feed_index[4]) ? (tail_owner ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      tail_owner <= 1'b0;
      feed_index <= '0;
      tail_valid <= 1'b0;
    end else begin
      if (|enter_tail) begin
        tail_active <= 1'b1;
        tail_owner <= enter_tail[1];
        feed_index <= '0;
        tail_valid <= 1'b0;
      end else if (feed) begin
        tail_valid <= 1'b1;
        feed_index <= feed_index + 5'd1;
        if (feed_index[4]) begin
          tail_active <= 1'b0;
        end
      end else if (|take_tail) begin
        tail_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed) begin
      tail_bits <= source_rank & source_mask;
      tail_width <= {1'b0, source_width};
      tail_invalid <= source_invalid;
      tail_top <= feed_index[4];
    end
  end

  // frame results
  logic [1:0] complete;
  logic [1:0] error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
      error <= '0;
    end else begin
      for (int cursor = 0; cursor < 2; cursor++) begin
        if ((phase[cursor] == FLUSH) && !emit_want[cursor]) begin
          complete[cursor] <= 1'b1;
          error[cursor] <= bad[cursor] || (length[cursor] != {1'b0, payload[cursor]});
        end
      end
      if (send && send_last) begin
        complete[out_parity] <= 1'b0;
      end
    end
  end

  // word store
  logic [STORE_WORDS-1:0]       write_enable;
  logic [63:0]                  write_data;
  logic [STORE_WORDS-1:0][63:0] store;
  logic [STORE_WORDS-1:0]       ready;
  logic [SLOT_BITS-1:0]         write_slot;

  assign write_slot = grant[1] ? word_index[1][SLOT_BITS-1:0] : word_index[0][SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= (|grant) ? (STORE_WORDS'(1) << write_slot) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      write_data <= grant[1] ? accumulator[1][63:0] : accumulator[0][63:0];
    end
  end

  for (genvar slot = 0; slot < STORE_WORDS; slot++) begin : g_store
    logic        slot_clock;
    logic [63:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_enable[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= write_data;
    end

    assign store[slot] = word;
  end

  // word output
  logic                 granted;
  logic                 ready_before;
  logic                 rise;
  logic [SLOT_BITS-1:0] read_slot;
  logic [7:0]           read_offset;
  logic                 send_first;

  assign read_slot = read_index[SLOT_BITS-1:0];
  assign read_offset = read_index - base[out_parity];
  assign send_first = read_offset == 8'd0;
  assign send_last = read_offset == 8'(words[out_parity] - 7'd1);
  assign rise = word_ready && !ready_before;
  assign send = (granted || rise) && word_ready && ready[read_slot]
             && (!send_last || complete[out_parity]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      read_index <= '0;
      out_parity <= 1'b0;
      granted <= 1'b0;
      ready_before <= 1'b0;
      word_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      ready_before <= word_ready;
      granted <= (send && send_last) ? 1'b0 : (granted || rise);
      word_valid <= send;
      frame_done <= send && send_last;
      ready <= (ready | write_enable) & ~((send ? STORE_WORDS'(1) : '0) << read_slot);
      if (send) begin
        read_index <= read_index + 8'd1;
        if (send_last) begin
          out_parity <= !out_parity;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_error <= 1'b0;
    end else if (send) begin
      word_first <= send_first;
      word_last <= send_last;
      word_error <= send_last && error[out_parity];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      word_data <= store[read_slot];
      frame_bad <= error[out_parity];
    end
  end

  // issue credit for block ranks
  logic [7:0] bottom_index;

  always_comb begin
    if (phase[0] == BOTTOM) begin
      bottom_index = word_index[0];
    end else if (phase[1] == BOTTOM) begin
      bottom_index = word_index[1];
    end else begin
      bottom_index = next_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bottom_allow <= 1'b0;
    end else begin
      bottom_allow <= (bottom_index - read_index) <= 8'(STORE_WORDS - MARGIN);
    end
  end

  // checks
  grant_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(send && !(granted || rise)))
    else $error("packer: word sent outside a grant");

  write_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(|(write_enable & ready)))
    else $error("packer: store word overwritten before it left");

endmodule
