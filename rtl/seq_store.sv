// Type store and middle-sequence dispatch.
// Bottom types are written into eight sequence slots as the lanes return
// them, and each slot counts its type-3 blocks. A complete sequence is
// handed to walker j mod 2, slot (j / 2) mod 2, together with its class,
// and the class is queued for the top walk at the same time. The issue
// credit keeps the lanes from running more than six sequences ahead.
module seq_store #(
  parameter int LANES = palatka_pkg::BOTTOM_LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue_valid,
  input  logic [LANES-1:0]   issue_mask,
  input  logic [7:0]         issue_position,
  output logic               issue_allow,
  input  logic [7:0]         result_position,
  input  logic [LANES-1:0]   result_valid,
  input  logic [2*LANES-1:0] result_types,
  input  logic [3:0]         walker_free,
  output logic [3:0]         walker_load,
  output logic [31:0]        load_types,
  output logic [4:0]         load_class,
  output logic [3:0]         load_index,
  output logic               load_parity,
  input  logic [15:0]        rank_reserved,
  output logic               class_valid,
  output logic [4:0]         class_value,
  input  logic               class_pop
);

  localparam int SLOTS = 8;
  localparam int AHEAD = 6;

  // staging
  logic [LANES-1:0]      stage_valid;
  logic [LANES-1:0][6:0] stage_block;
  logic [LANES-1:0][1:0] stage_type;
  logic [SLOTS-1:0]      slot_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      slot_enable <= '0;
    end else begin
      stage_valid <= result_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_enable[slot] <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_valid[lane] && (3'((result_position + 8'(lane)) >> 4) == 3'(slot))) begin
            slot_enable[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage_block[lane] <= 7'(result_position + 8'(lane));
      stage_type[lane] <= result_types[2*lane +: 2];
    end
  end

  // type slots
  logic [SLOTS-1:0][31:0] type_bits;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clock;
    logic [31:0] bits;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_enable[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    // Index the part-select by constants only. With a variable index the
    // elaborated netlist selects from a negative base, which Verilator reads
    // as base zero. Lanes never share a block, so their types can be ORed.
    always_ff @(posedge slot_clock) begin
      for (int position = 0; position < 16; position++) begin
        logic       hit;
        logic [1:0] value;

        hit = 1'b0;
        value = 2'b00;
        for (int lane = 0; lane < LANES; lane++) begin
          if (stage_valid[lane] && (stage_block[lane] == {3'(slot), 4'(position)})) begin
            hit = 1'b1;
            value = value | stage_type[lane];
          end
        end
        if (hit) begin
          bits[2*position +: 2] <= value;
        end
      end
    end

    assign type_bits[slot] = bits;
  end

  // class counts and completion
  logic [SLOTS-1:0][4:0] class_count;
  logic [SLOTS-1:0]      complete;
  logic [4:0]            dispatch_count;
  logic [2:0]            dispatch_slot;
  logic                  dispatch;
  logic                  fifo_space;

  assign dispatch_slot = dispatch_count[2:0];
  assign dispatch = complete[dispatch_slot]
                 && walker_free[dispatch_count[1:0]]
                 && !rank_reserved[dispatch_count[3:0]]
                 && fifo_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_count <= '0;
      complete <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [4:0] count;
        count = (dispatch && (dispatch_slot == 3'(slot))) ? 5'd0 : class_count[slot];
        for (int lane = 0; lane < LANES; lane++) begin
          if (stage_valid[lane] && (stage_block[lane][6:4] == 3'(slot)) && (stage_type[lane] == 2'd3)) begin
            count = count + 5'd1;
          end
        end
        class_count[slot] <= count;
        if (dispatch && (dispatch_slot == 3'(slot))) begin
          complete[slot] <= 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (stage_valid[lane] && (stage_block[lane] == {3'(slot), 4'd15})) begin
            complete[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // dispatch to walkers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_count <= '0;
      walker_load <= '0;
    end else begin
      walker_load <= dispatch ? (4'd1 << dispatch_count[1:0]) : 4'd0;
      if (dispatch) begin
        dispatch_count <= dispatch_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      load_types <= type_bits[dispatch_slot];
      load_class <= class_count[dispatch_slot];
      load_index <= dispatch_count[3:0];
      load_parity <= dispatch_count[4];
    end
  end

  // class queue for the top walk
  logic [3:0][4:0] class_queue;
  logic [2:0]      queue_write;
  logic [2:0]      queue_read;

  assign fifo_space = (queue_write - queue_read) != 3'd4;
  assign class_valid = queue_write != queue_read;
  assign class_value = class_queue[queue_read[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (dispatch) begin
        queue_write <= queue_write + 3'd1;
      end
      if (class_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      class_queue[queue_write[1:0]] <= class_count[dispatch_slot];
    end
  end

  // issue credit
  logic [4:0] start_count;
  logic       issue_starts;

  always_comb begin
    issue_starts = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_mask[lane] && (4'(issue_position + 8'(lane)) == 4'd0)) begin
        issue_starts = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
      issue_allow <= 1'b0;
    end else begin
      if (issue_valid && issue_starts) begin
        start_count <= start_count + 5'd1;
      end
      issue_allow <= (start_count - dispatch_count) <= 5'(AHEAD);
    end
  end

  // checks
  pop_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(class_pop && !class_valid))
    else $error("seq_store: class queue read while empty");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    slot_check : assert property (@(posedge clk) disable iff (!rst_n)
      !(stage_valid[lane] && complete[stage_block[lane][6:4]]))
      else $error("seq_store: type written into a slot not yet dispatched");
  end

endmodule
