// Dematch partition.
// A frame's beats are held in amp_buf, its blocks are ranked by the bottom
// lanes, its sequences by the two middle walkers and the top walker, and
// the packer returns the payload as 64-bit words during the merger's
// grant. Every data port is registered here, and the ring node reaches
// the registers and tables through dematch_regs.
module dematch
  import palatka_pkg::*;
#(
  parameter int LANES = BOTTOM_LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  // scan_in is only used once the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DEMATCH_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DEMATCH_CHAINS-1:0] scan_out,
  input  logic                      deal_enable,
  input  logic                      amp_valid,
  input  logic                      amp_first,
  input  logic                      amp_abort,
  input  logic [31:0]               amp_data,
  output logic                      word_valid,
  output logic                      word_first,
  output logic                      word_last,
  output logic                      word_error,
  output logic [63:0]               word_data,
  input  logic                      word_ready,
  input  logic                      ring_in_valid,
  input  logic [15:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [15:0]               ring_out_data
);

  assign scan_out = '0;

  // clocks and resets
  logic core_clock;
  logic ring_clock;
  logic core_rst_n;
  logic ring_reset_n;

  clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ring node and registers
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [63:0] cfg_wdata;
  logic        cfg_done;
  logic        cfg_err;
  logic [63:0] cfg_rdata;

  ring_node #(
    .PARTITION (1'b1)
  ) u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata)
  );

  logic                  idle;
  logic                  frame_done;
  logic                  frame_bad;
  logic [11:0]           payload_bits;
  logic [LANES-1:0]      bottom_ce;
  logic [1:0]            middle_ce;
  logic                  top_ce;
  logic                  table_we;
  logic [7:0]            table_address;
  logic [63:0]           table_wdata;
  logic [LANES-1:0][31:0] bottom_rdata;
  logic [1:0][63:0]      middle_rdata;
  logic [63:0]           top_rdata;

  dematch_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .idle          (idle),
    .frame_done    (frame_done),
    .frame_bad     (frame_bad),
    .payload_bits  (payload_bits),
    .bottom_ce     (bottom_ce),
    .middle_ce     (middle_ce),
    .top_ce        (top_ce),
    .table_we      (table_we),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .bottom_rdata  (bottom_rdata),
    .middle_rdata  (middle_rdata),
    .top_rdata     (top_rdata)
  );

  // port registers
  logic        amp_valid_q;
  logic        amp_first_q;
  logic        amp_abort_q;
  logic [31:0] amp_data_q;
  logic        deal_enable_q;
  logic        word_ready_q;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      amp_valid_q <= 1'b0;
      amp_first_q <= 1'b0;
      amp_abort_q <= 1'b0;
      deal_enable_q <= 1'b0;
      word_ready_q <= 1'b0;
    end else begin
      amp_valid_q <= amp_valid;
      amp_first_q <= amp_first;
      amp_abort_q <= amp_abort;
      deal_enable_q <= deal_enable;
      word_ready_q <= word_ready;
    end
  end

  always_ff @(posedge core_clock) begin
    amp_data_q <= amp_data;
  end

  // frames held and idle
  // A frame is held from its first beat until its last word has left.
  logic [2:0] frames_held;
  logic       frame_start;

  assign frame_start = amp_valid_q && amp_first_q;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      frames_held <= '0;
      idle <= 1'b1;
    end else begin
      frames_held <= frames_held + 3'(frame_start) - 3'(frame_done);
      idle <= !deal_enable_q && !amp_valid_q && (frames_held == 3'd0);
    end
  end

  // amplitude buffer
  logic                 issue_allow;
  logic                 types_allow;
  logic                 bottom_allow;
  logic                 group_valid;
  logic [8*LANES-1:0]   group_blocks;
  logic [LANES-1:0]     group_mask;
  logic [7:0]           group_position;
  logic                 group_last;
  logic                 group_aborted;
  logic                 group_parity;

  assign issue_allow = types_allow && bottom_allow;

  amp_buf #(
    .LANES (LANES)
  ) u_amp_buf (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .beat_valid     (amp_valid_q),
    .beat_first     (amp_first_q),
    .beat_abort     (amp_abort_q),
    .beat_data      (amp_data_q),
    .issue_allow    (issue_allow),
    .group_valid    (group_valid),
    .group_blocks   (group_blocks),
    .group_mask     (group_mask),
    .group_position (group_position),
    .group_last     (group_last),
    .group_aborted  (group_aborted),
    .group_parity   (group_parity)
  );

  // bottom lanes
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_ok;
  logic [2*LANES-1:0]   lane_type;
  logic [8*LANES-1:0]   lane_rank;
  logic [4*LANES-1:0]   lane_width;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bottom_lane u_lane (
      .clk            (core_clock),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .lookup_valid   (group_valid && group_mask[lane]),
      .lookup_address (group_blocks[8*lane +: 8]),
      .table_ce       (bottom_ce[lane]),
      .table_we       (table_we),
      .table_address  (table_address),
      .table_wdata    (table_wdata[31:0]),
      .table_rdata    (bottom_rdata[lane]),
      .result_valid   (lane_valid[lane]),
      .result_ok      (lane_ok[lane]),
      .result_type    (lane_type[2*lane +: 2]),
      .result_rank    (lane_rank[8*lane +: 8]),
      .result_width   (lane_width[4*lane +: 4])
    );
  end

  // group tags, aligned with the lane results
  logic [1:0]       tag_valid;
  logic [1:0][7:0]  tag_position;
  logic [1:0]       tag_last;
  logic [1:0]       tag_aborted;
  logic [1:0]       tag_parity;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], group_valid};
    end
  end

  always_ff @(posedge core_clock) begin
    tag_position <= {tag_position[0], group_position};
    tag_last <= {tag_last[0], group_last};
    tag_aborted <= {tag_aborted[0], group_aborted};
    tag_parity <= {tag_parity[0], group_parity};
  end

  // type store and dispatch
  logic [3:0]  walker_free;
  logic [3:0]  walker_load;
  logic [31:0] load_types;
  logic [4:0]  load_class;
  logic [3:0]  load_index;
  logic        load_parity;
  logic [15:0] rank_reserved;
  logic        class_valid;
  logic [4:0]  class_value;
  logic        class_pop;

  seq_store #(
    .LANES (LANES)
  ) u_seq_store (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (group_valid),
    .issue_mask      (group_mask),
    .issue_position  (group_position),
    .issue_allow     (types_allow),
    .result_position (tag_position[1]),
    .result_valid    (lane_valid),
    .result_types    (lane_type),
    .walker_free     (walker_free),
    .walker_load     (walker_load),
    .load_types      (load_types),
    .load_class      (load_class),
    .load_index      (load_index),
    .load_parity     (load_parity),
    .rank_reserved   (rank_reserved),
    .class_valid     (class_valid),
    .class_value     (class_value),
    .class_pop       (class_pop)
  );

  // middle walkers
  // Sequence j goes to walker j mod 2 and to that walker's slot (j / 2) mod 2.
  logic [1:0][1:0]  slot_free;
  logic [1:0][7:0]  result_enable;
  logic [1:0][31:0] result_rank;
  logic [1:0][4:0]  result_width;
  logic [1:0]       result_invalid;
  logic [1:0]       result_parity;

  assign walker_free = {slot_free[1][1], slot_free[0][1], slot_free[1][0], slot_free[0][0]};

  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    mid_walk u_walk (
      .clk            (core_clock),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .load           ({walker_load[2 + walker], walker_load[walker]}),
      .load_types     (load_types),
      .load_class     (load_class),
      .load_index     (load_index),
      .load_parity    (load_parity),
      .slot_free      (slot_free[walker]),
      .table_ce       (middle_ce[walker]),
      .table_we       (table_we),
      .table_address  (table_address),
      .table_wdata    (table_wdata),
      .table_rdata    (middle_rdata[walker]),
      .result_enable  (result_enable[walker]),
      .result_rank    (result_rank[walker]),
      .result_width   (result_width[walker]),
      .result_invalid (result_invalid[walker]),
      .result_parity  (result_parity[walker])
    );
  end

  // held middle ranks
  logic              middle_consume;
  logic [3:0]        middle_index;
  logic [15:0]       middle_held;
  logic [15:0]       middle_parity;
  logic [15:0][31:0] middle_rank;
  logic [15:0][4:0]  middle_width;
  logic [15:0]       middle_invalid;

  rank_store u_rank_store (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .walker_load    (walker_load),
    .load_index     (load_index),
    .result_enable  (result_enable),
    .result_rank    (result_rank),
    .result_width   (result_width),
    .result_invalid (result_invalid),
    .result_parity  (result_parity),
    .consume        (middle_consume),
    .consume_index  (middle_index),
    .reserved       (rank_reserved),
    .held           (middle_held),
    .held_parity    (middle_parity),
    .held_rank      (middle_rank),
    .held_width     (middle_width),
    .held_invalid   (middle_invalid)
  );

  // top walker
  logic [1:0]       top_valid;
  logic [1:0][31:0] top_rank;
  logic [1:0][4:0]  top_width;
  logic [1:0]       top_invalid;
  logic [1:0]       top_consume;

  top_walk u_top_walk (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .class_valid   (class_valid),
    .class_value   (class_value),
    .class_pop     (class_pop),
    .table_ce      (top_ce),
    .table_we      (table_we),
    .table_address (table_address[6:0]),
    .table_wdata   (table_wdata),
    .table_rdata   (top_rdata),
    .top_valid     (top_valid),
    .top_rank      (top_rank),
    .top_width     (top_width),
    .top_invalid   (top_invalid),
    .top_consume   (top_consume)
  );

  // packer
  packer #(
    .LANES (LANES)
  ) u_packer (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bottom_valid   (tag_valid[1]),
    .bottom_last    (tag_last[1]),
    .bottom_aborted (tag_aborted[1]),
    .bottom_parity  (tag_parity[1]),
    .bottom_present (lane_valid),
    .bottom_ok      (lane_ok),
    .bottom_rank    (lane_rank),
    .bottom_width   (lane_width),
    .bottom_allow   (bottom_allow),
    .middle_held    (middle_held),
    .middle_parity  (middle_parity),
    .middle_rank    (middle_rank),
    .middle_width   (middle_width),
    .middle_invalid (middle_invalid),
    .middle_consume (middle_consume),
    .middle_index   (middle_index),
    .top_valid      (top_valid),
    .top_rank       (top_rank),
    .top_width      (top_width),
    .top_invalid    (top_invalid),
    .top_consume    (top_consume),
    .payload_bits   (payload_bits),
    .word_ready     (word_ready_q),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_error     (word_error),
    .word_data      (word_data),
    .frame_done     (frame_done),
    .frame_bad      (frame_bad)
  );

endmodule
