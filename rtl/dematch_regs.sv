// Partition register block and table access.
// Register accesses are answered in the cycle after cfg_req. A table access
// drives the chosen macros' ports for one cycle and is answered one cycle
// later for a write and two cycles later for a read, always well inside the
// ring node's limit of eight cycles.
module dematch_regs
  import palatka_pkg::*;
#(
  parameter int LANES = BOTTOM_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  input  logic [63:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic                  cfg_err,
  output logic [63:0]           cfg_rdata,
  input  logic                  idle,
  input  logic                  frame_done,
  input  logic                  frame_bad,
  output logic [11:0]           payload_bits,
  output logic [LANES-1:0]      bottom_ce,
  output logic [1:0]            middle_ce,
  output logic                  top_ce,
  output logic                  table_we,
  output logic [7:0]            table_address,
  output logic [63:0]           table_wdata,
  input  logic [LANES-1:0][31:0] bottom_rdata,
  input  logic [1:0][63:0]      middle_rdata,
  input  logic [63:0]           top_rdata
);

  // status counters
  logic [15:0] frames_done;
  logic [15:0] frames_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_done <= '0;
      frames_bad <= '0;
    end else if (frame_done) begin
      frames_done <= frames_done + 16'd1;
      // frames_bad stops at all ones until a core reset
      if (frame_bad && frames_bad != 16'hffff) begin
        frames_bad <= frames_bad + 16'd1;
      end
    end
  end

  // address decode
  logic [3:0]       target;
  logic [7:0]       index;
  logic             register_hit;
  logic             table_hit;
  logic             read_only;
  logic             value_refused;
  logic [63:0]      register_value;
  logic [LANES-1:0] bottom_select;
  logic [1:0]       middle_select;
  logic             top_select;

  assign target = cfg_addr[11:8];
  assign index = cfg_addr[7:0];

  // The word store holds 32 words, so a frame must leave room for the
  // next frame's early words; longer payloads are refused.
  assign value_refused = cfg_write && (cfg_addr == 12'h001) && (cfg_wdata[11:0] > 12'(PAYLOAD_BITS_MAX));

  always_comb begin
    register_hit = 1'b0;
    read_only = 1'b1;
    register_value = '0;
    bottom_select = '0;
    middle_select = '0;
    top_select = 1'b0;

    case (target)
      4'h0: begin
        case (index)
          8'h00: begin
            register_hit = 1'b1;
            register_value = DEMATCH_ID;
          end
          8'h01: begin
            register_hit = 1'b1;
            read_only = 1'b0;
            register_value = 64'(payload_bits);
          end
          8'h02: begin
            register_hit = 1'b1;
            register_value = {16'd0, frames_bad, frames_done, 15'd0, idle};
          end
          8'h03: begin
            register_hit = 1'b1;
            register_value = 64'(LANES);
          end
          default: begin
          end
        endcase
      end
      4'h1: begin
        bottom_select = cfg_write ? '1 : LANES'(1);
      end
      4'h2: begin
        middle_select = cfg_write ? 2'b11 : 2'b01;
      end
      4'h3: begin
        top_select = !index[7];
      end
      4'h8, 4'h9, 4'hA, 4'hB: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (target[1:0] == 2'(lane)) begin
            bottom_select[lane] = 1'b1;
          end
        end
      end
      4'hC, 4'hD: begin
        middle_select[target[0]] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign table_hit = (|bottom_select) || (|middle_select) || top_select;

  // access sequence
  logic       read_wait;
  logic       read_capture;
  logic [1:0] read_source;
  logic [1:0] read_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_bits <= 12'(PAYLOAD_BITS_RESET);
      cfg_done <= 1'b0;
      bottom_ce <= '0;
      middle_ce <= '0;
      top_ce <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      bottom_ce <= '0;
      middle_ce <= '0;
      top_ce <= 1'b0;
      read_capture <= read_wait;
      read_wait <= 1'b0;

      if (cfg_req) begin
        if (register_hit) begin
          cfg_done <= 1'b1;
          if (cfg_write && !read_only && !value_refused) begin
            payload_bits <= cfg_wdata[11:0];
          end
        end else if (table_hit && idle) begin
          bottom_ce <= bottom_select;
          middle_ce <= middle_select;
          top_ce <= top_select;
          read_wait <= !cfg_write;
        end else begin
          cfg_done <= 1'b1;
        end
      end

      if ((|bottom_ce) || (|middle_ce) || top_ce) begin
        cfg_done <= table_we;
      end
      if (read_capture) begin
        cfg_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      table_we <= cfg_write;
      table_address <= index;
      table_wdata <= cfg_wdata;
      cfg_err <= (!(register_hit && !(cfg_write && read_only)) && !(table_hit && idle)) || value_refused;
      cfg_rdata <= register_value;
      read_source <= (|middle_select) ? 2'd1 : top_select ? 2'd2 : 2'd0;
      read_lane <= target[3] ? target[1:0] : 2'd0;
      if (!register_hit && table_hit && idle) begin
        cfg_rdata <= '0;
      end
    end else if (read_capture) begin
      case (read_source)
        2'd1: cfg_rdata <= middle_rdata[read_lane[0]];
        2'd2: cfg_rdata <= top_rdata;
        default: begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (read_lane == 2'(lane)) begin
              cfg_rdata <= 64'(bottom_rdata[lane]);
            end
          end
        end
      endcase
    end
  end

endmodule
