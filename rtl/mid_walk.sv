// Middle-layer rank walker.
// Two slots each walk one sequence of 16 bottom types, and they take
// turns on the table so that it is read every cycle. A position spends one
// cycle on the read, whose data land in the slot's entry register, and one
// on the accumulate, which adds the count to the rank and drives the next
// address {next_state, type} straight from the entry register. The final
// rank is checked against its width one cycle later and offered to the
// rank store.
module mid_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  load,
  input  logic [31:0] load_types,
  input  logic [4:0]  load_class,
  input  logic [3:0]  load_index,
  input  logic        load_parity,
  output logic [1:0]  slot_free,
  input  logic        table_ce,
  input  logic        table_we,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_wdata,
  output logic [63:0] table_rdata,
  output logic [7:0]  result_enable,
  output logic [31:0] result_rank,
  output logic [4:0]  result_width,
  output logic        result_invalid,
  output logic        result_parity
);

  logic phase;

  // slot state
  logic [1:0]       walking;
  logic [1:0][3:0]  position;
  logic [1:0][31:0] types;
  logic [1:0][5:0]  start_state;
  logic [1:0]       class_invalid;
  logic [1:0][3:0]  index;
  logic [1:0]       parity;

  // read, accumulate and result stages
  logic [1:0]       issued;
  logic [1:0]       issued_first;
  logic [1:0]       issued_last;
  logic [1:0]       accumulate;
  logic [1:0]       accumulate_first;
  logic [1:0]       accumulate_last;
  logic [1:0]       finish;

  logic [1:0][31:0] entry_count;
  logic [1:0][5:0]  entry_next;
  logic [1:0][4:0]  entry_width;
  logic [1:0]       entry_valid;

  logic [1:0][31:0] rank;
  logic [1:0][4:0]  width;
  logic [1:0]       invalid;
  logic [1:0][3:0]  walk_index;
  logic [1:0]       walk_parity;

  // table port
  logic [1:0][7:0] slot_address;
  logic            walk_ce;
  logic [7:0]      ram_address;

  for (genvar slot = 0; slot < 2; slot++) begin : g_address
    assign slot_address[slot] = {(position[slot] == 4'd0) ? start_state[slot] : entry_next[slot],
                                 types[slot][1:0]};
    assign slot_free[slot] = !walking[slot] || (position[slot] == 4'd15);
  end

  assign walk_ce = walking[phase];
  assign ram_address = table_ce ? table_address : slot_address[phase];

  table_ram_256x64 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (table_ce || walk_ce),
    .we        (table_ce && table_we),
    .addr      (ram_address),
    .wdata     (table_wdata),
    .rdata     (table_rdata)
  );

  // address cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      walking <= '0;
      position <= '0;
      issued <= '0;
    end else begin
      phase <= !phase;
      for (int slot = 0; slot < 2; slot++) begin
        issued[slot] <= walking[slot] && (phase == slot[0]);
        if (walking[slot] && (phase == slot[0])) begin
          position[slot] <= position[slot] + 4'd1;
          if (position[slot] == 4'd15) begin
            walking[slot] <= 1'b0;
          end
        end
        if (load[slot]) begin
          walking[slot] <= 1'b1;
          position[slot] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      issued_first[slot] <= position[slot] == 4'd0;
      issued_last[slot] <= position[slot] == 4'd15;
      if (load[slot]) begin
        types[slot] <= load_types;
        start_state[slot] <= {1'b0, load_class};
        class_invalid[slot] <= load_class > 5'd3;
        index[slot] <= load_index;
        parity[slot] <= load_parity;
      end else if (walking[slot] && (phase == slot[0])) begin
        types[slot] <= {2'b00, types[slot][31:2]};
      end
    end
  end

  // read capture
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic        entry_clock;
    logic [31:0] count;
    logic [5:0]  next_state;
    logic [4:0]  rank_width;
    logic        valid;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (issued[slot]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      count <= table_rdata[31:0];
      next_state <= table_rdata[37:32];
      rank_width <= table_rdata[44:40];
      valid <= table_rdata[63];
    end

    assign entry_count[slot] = count;
    assign entry_next[slot] = next_state;
    assign entry_width[slot] = rank_width;
    assign entry_valid[slot] = valid;
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= '0;
      finish <= '0;
    end else begin
      accumulate <= issued;
      finish <= accumulate & accumulate_last;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_first <= issued_first;
    accumulate_last <= issued_last;
    for (int slot = 0; slot < 2; slot++) begin
      if (accumulate[slot]) begin
        rank[slot] <= (accumulate_first[slot] ? 32'd0 : rank[slot]) + entry_count[slot];
        invalid[slot] <= (accumulate_first[slot] ? class_invalid[slot] : invalid[slot]) || !entry_valid[slot];
        if (accumulate_first[slot]) begin
          width[slot] <= entry_width[slot];
          walk_index[slot] <= index[slot];
          walk_parity[slot] <= parity[slot];
        end
      end
    end
  end

  // width check and result
  logic        done_slot;
  logic [31:0] width_mask;
  logic        overflow;

  assign done_slot = finish[1];
  assign width_mask = 32'((33'd1 << width[done_slot]) - 33'd1);
  assign overflow = |(rank[done_slot] & ~width_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_enable <= '0;
    end else begin
      result_enable <= (|finish) ? (8'd1 << walk_index[done_slot][3:1]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (|finish) begin
      result_rank <= rank[done_slot];
      result_width <= width[done_slot];
      result_invalid <= invalid[done_slot] || overflow;
      result_parity <= walk_parity[done_slot];
    end
  end

  // checks
  port_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(table_ce && walk_ce))
    else $error("mid_walk: ring access and walk read in one cycle");

  load_check : assert property (@(posedge clk) disable iff (!rst_n)
    !((load[0] && !slot_free[0]) || (load[1] && !slot_free[1])))
    else $error("mid_walk: sequence loaded into a busy slot");

  finish_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(&finish))
    else $error("mid_walk: both slots finished in one cycle");

endmodule
