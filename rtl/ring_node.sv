// Register ring node. Every beat runs through a 16-stage delay line, so the
// latency is fixed whatever the traffic. A packet for this node is recognised
// when its seven beats sit in stages 1 to 7 with idle beats on both sides, the
// access is handed to the core domain by a four-phase handshake, and the answer
// is written into the packet as its beats pass stage 12.
module ring_node
  import palatka_pkg::*;
#(
  parameter bit PARTITION = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  // rst_n also resets the core-alive synchronizer asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_err,
  input  logic [63:0] cfg_rdata
);

  localparam int DEPTH = RING_NODE_LATENCY;
  localparam int HEADER_STAGE = 7;
  localparam int ANSWER_STAGE = 12;

  // handshake states
  typedef enum logic [1:0] {
    HS_IDLE,
    HS_REQUEST,
    HS_RELEASE
  } handshake_state_t;

  //--------------------------------------------------------------------------
  // ring domain
  //--------------------------------------------------------------------------

  logic             valid_line [DEPTH];
  logic [15:0]      data_line [DEPTH];
  logic [15:0]      header_edit;
  logic [15:0]      answer_edit;
  logic             core_alive;
  logic             ack_ring;

  // packet detection
  logic             packet_seen;
  logic [15:0]      header;
  logic             header_resp;
  logic             header_write;
  logic             header_bcast;
  logic [2:0]       header_hop;
  logic             for_this_node;
  logic             hop_pass;
  logic             bcast_refused;

  always_comb begin
    packet_seen = !valid_line[0] && !valid_line[HEADER_STAGE + 1];
    for (int i = 1; i <= HEADER_STAGE; i++) begin
      packet_seen = packet_seen && valid_line[i];
    end
  end

  assign header = data_line[HEADER_STAGE];
  assign header_resp = header[15];
  assign header_write = header[14];
  assign header_bcast = header[13];
  assign header_hop = header[12:10];

  // the top's node passes a broadcast on untouched
  assign for_this_node = packet_seen && ((!header_resp && !header_bcast && header_hop == 3'd0) || (PARTITION && header_bcast));
  assign hop_pass = packet_seen && !header_resp && !header_bcast && header_hop != 3'd0;
  assign bcast_refused = header_bcast && !header_write;

  always_comb begin
    header_edit = header;
    if (for_this_node) begin
      header_edit[15] = 1'b1;
    end else if (hop_pass) begin
      header_edit[12:10] = header_hop - 3'd1;
    end
  end

  // packet context
  logic             access_try;
  logic             access_read;
  logic             reset_seen;
  logic [3:0]       packet_age;
  logic             request_pending;
  logic             request_write;
  logic [11:0]      request_addr;
  logic [63:0]      request_wdata;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_try <= 1'b0;
      access_read <= 1'b0;
      reset_seen <= 1'b0;
      packet_age <= 4'd0;
    end else if (for_this_node) begin
      access_try <= !bcast_refused && core_alive;
      access_read <= !header_write;
      reset_seen <= !core_alive;
      packet_age <= 4'd1;
    end else begin
      reset_seen <= reset_seen || !core_alive;
      if (packet_age != 4'hf) begin
        packet_age <= packet_age + 4'd1;
      end
    end
  end

  // request words, held for the whole handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_write <= 1'b0;
      request_addr <= 12'd0;
      request_wdata <= 64'd0;
    end else if (for_this_node && !bcast_refused && core_alive) begin
      request_write <= header_write;
      request_addr <= data_line[HEADER_STAGE - 1][11:0];
      request_wdata <= {data_line[HEADER_STAGE - 5], data_line[HEADER_STAGE - 4], data_line[HEADER_STAGE - 3], data_line[HEADER_STAGE - 2]};
    end
  end

  // handshake, ring side
  handshake_state_t handshake_state;
  logic             handshake_free;
  logic             request_start;
  logic             request_line;
  logic             answered;
  logic             answer_err;
  logic [63:0]      answer_data;
  logic             core_answer_err;
  logic [63:0]      core_answer_data;

  // A new request may only rise once the core has dropped its acknowledge, or a
  // stale acknowledge would be taken as the answer.
  assign handshake_free = (handshake_state == HS_IDLE || handshake_state == HS_RELEASE) && !ack_ring;

  // The request must rise within a cycle of detection. Later, its answer could
  // miss the answer stage, so the access is refused without being sent.
  assign request_start = handshake_free && ((for_this_node && !bcast_refused && core_alive) || (request_pending && packet_age == 4'd1));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_pending <= 1'b0;
    end else if (request_start) begin
      request_pending <= 1'b0;
    end else if (for_this_node) begin
      request_pending <= !bcast_refused && core_alive;
    end else if (packet_age != 4'd0) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      handshake_state <= HS_IDLE;
      request_line <= 1'b0;
    end else begin
      case (handshake_state)
        HS_IDLE: begin
          if (request_start) begin
            handshake_state <= HS_REQUEST;
            request_line <= 1'b1;
          end
        end
        HS_REQUEST: begin
          // give up at the last cycle that still meets the answer stage
          if (ack_ring || packet_age == 4'd6) begin
            handshake_state <= HS_RELEASE;
            request_line <= 1'b0;
          end
        end
        default: begin
          if (request_start) begin
            handshake_state <= HS_REQUEST;
            request_line <= 1'b1;
          end else if (!ack_ring) begin
            handshake_state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // The core's answer registers hold still from its acknowledge until the next
  // request, so they are sampled here without a second synchronizer.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answered <= 1'b0;
      answer_err <= 1'b0;
      answer_data <= 64'd0;
    end else if (for_this_node) begin
      answered <= 1'b0;
    end else if (handshake_state == HS_REQUEST && ack_ring) begin
      answered <= 1'b1;
      answer_err <= core_answer_err;
      answer_data <= core_answer_data;
    end
  end

  // answer edit
  logic [ANSWER_STAGE:2] tail_mark;
  logic                  edit_read;
  logic                  edit_err;
  logic                  first_ok;

  assign first_ok = access_try && answered && !answer_err && !reset_seen && core_alive;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tail_mark <= '0;
      edit_read <= 1'b0;
      edit_err <= 1'b0;
    end else begin
      tail_mark <= {tail_mark[ANSWER_STAGE-1:2], for_this_node};
      if (tail_mark[ANSWER_STAGE - 4]) begin
        edit_read <= first_ok && access_read;
        edit_err <= !first_ok;
      end else begin
        edit_err <= edit_err || !core_alive;
      end
    end
  end

  // With the tail at stage ANSWER_STAGE - 6 + j, beat j sits at ANSWER_STAGE.
  always_comb begin
    answer_edit = data_line[ANSWER_STAGE];
    if (tail_mark[ANSWER_STAGE - 4]) begin
      if (first_ok && access_read) begin
        answer_edit = answer_data[15:0];
      end
    end
    for (int j = 3; j <= 5; j++) begin
      if (tail_mark[ANSWER_STAGE - 6 + j] && edit_read) begin
        answer_edit = answer_data[16*(j-2) +: 16];
      end
    end
    if (tail_mark[ANSWER_STAGE]) begin
      answer_edit[0] = answer_edit[0] || edit_err || !core_alive;
      answer_edit[1] = 1'b1;
    end
  end

  // delay line
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        valid_line[i] <= 1'b0;
      end
    end else begin
      valid_line[0] <= ring_in_valid;
      for (int i = 1; i < DEPTH; i++) begin
        valid_line[i] <= valid_line[i-1];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        data_line[i] <= 16'd0;
      end
    end else begin
      data_line[0] <= ring_in_data;
      for (int i = 1; i < DEPTH; i++) begin
        if (i == HEADER_STAGE + 1) begin
          data_line[i] <= header_edit;
        end else if (i == ANSWER_STAGE + 1) begin
          data_line[i] <= answer_edit;
        end else begin
          data_line[i] <= data_line[i-1];
        end
      end
    end
  end

  assign ring_out_valid = valid_line[DEPTH-1];
  assign ring_out_data = data_line[DEPTH-1];

  // The core reset is taken into the ring domain by a reset synchronizer, so a
  // pulse shorter than a ring cycle still holds core_alive low for two cycles.
  reset_sync u_core_alive_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_alive)
  );

  //--------------------------------------------------------------------------
  // core domain
  //--------------------------------------------------------------------------

  logic request_core;
  logic armed;
  logic busy;
  logic ack;

  sync_bit #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request_line),
    .q   (request_core)
  );

  // After a core reset no request is served until the request line has been
  // seen low, so an access that straddles the reset is never done twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= 1'b0;
      if (!request_core) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end
      if (request_core && armed && !busy && !ack) begin
        armed <= 1'b0;
        busy <= 1'b1;
        cfg_req <= 1'b1;
      end
      if (busy && cfg_done) begin
        busy <= 1'b0;
        ack <= request_core;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_answer_err <= 1'b0;
      core_answer_data <= 64'd0;
    end else if (busy && cfg_done) begin
      core_answer_err <= cfg_err;
      core_answer_data <= cfg_rdata;
    end
  end

  // quasi-static: held by the ring side from request to acknowledge
  assign cfg_write = request_write;
  assign cfg_addr = request_addr;
  assign cfg_wdata = request_wdata;

  sync_bit #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

endmodule
