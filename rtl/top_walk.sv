// Top-layer rank walker.
// The walk takes each middle type from the class queue as soon as it is
// there, so it runs alongside the middle walks and finishes a few cycles
// after the last sequence is dispatched. A position takes three cycles
// (address, read, accumulate) because the next state is held in a register
// while the walk waits for the next type. Each frame's rank is held in one
// of two result slots until the packer takes it.
module top_walk (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            class_valid,
  input  logic [4:0]      class_value,
  output logic            class_pop,
  input  logic            table_ce,
  input  logic            table_we,
  input  logic [6:0]      table_address,
  input  logic [63:0]     table_wdata,
  output logic [63:0]     table_rdata,
  output logic [1:0]      top_valid,
  output logic [1:0][31:0] top_rank,
  output logic [1:0][4:0] top_width,
  output logic [1:0]      top_invalid,
  input  logic [1:0]      top_consume
);

  typedef enum logic [1:0] {
    ADDRESS,
    READ,
    ACCUMULATE,
    RESULT
  } stage_t;

  stage_t      stage;
  logic [3:0]  position;
  logic        parity;
  logic [4:0]  state;
  logic        type_invalid;
  logic [31:0] rank;
  logic [4:0]  width;
  logic        invalid;

  logic [31:0] entry_count;
  logic [4:0]  entry_next;
  logic [4:0]  entry_width;
  logic        entry_valid;

  // table port
  logic       walk_ce;
  logic [6:0] ram_address;

  assign walk_ce = (stage == ADDRESS) && class_valid && !((position == 4'd0) && top_valid[parity]);
  assign class_pop = walk_ce;
  assign ram_address = table_ce ? table_address : {state, class_value[1:0]};

  table_ram_128x64 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (table_ce || walk_ce),
    .we        (table_ce && table_we),
    .addr      (ram_address),
    .wdata     (table_wdata),
    .rdata     (table_rdata)
  );

  // walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= ADDRESS;
      position <= '0;
      parity <= 1'b0;
      state <= '0;
    end else begin
      case (stage)
        ADDRESS: begin
          if (walk_ce) begin
            stage <= READ;
          end
        end
        READ: begin
          stage <= ACCUMULATE;
        end
        ACCUMULATE: begin
          position <= position + 4'd1;
          state <= (position == 4'd15) ? 5'd0 : entry_next;
          stage <= (position == 4'd15) ? RESULT : ADDRESS;
        end
        default: begin
          parity <= !parity;
          stage <= ADDRESS;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_ce) begin
      type_invalid <= class_value > 5'd3;
    end
    if (stage == ACCUMULATE) begin
      rank <= ((position == 4'd0) ? 32'd0 : rank) + entry_count;
      invalid <= ((position == 4'd0) ? 1'b0 : invalid) || type_invalid || !entry_valid;
      if (position == 4'd0) begin
        width <= entry_width;
      end
    end
  end

  // read capture
  logic read_stage;
  logic entry_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= walk_ce;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (read_stage),
    .scan_en (scan_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_count <= table_rdata[31:0];
    entry_next <= table_rdata[36:32];
    entry_width <= table_rdata[44:40];
    entry_valid <= table_rdata[63];
  end

  // held results
  logic [31:0] width_mask;
  logic        overflow;

  assign width_mask = 32'((33'd1 << width) - 33'd1);
  assign overflow = |(rank & ~width_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid <= '0;
    end else begin
      top_valid <= top_valid & ~top_consume;
      if (stage == RESULT) begin
        top_valid[parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage == RESULT) begin
      top_rank[parity] <= rank;
      top_width[parity] <= width;
      top_invalid[parity] <= invalid || overflow;
    end
  end

  // checks
  port_check : assert property (@(posedge clk) disable iff (!rst_n)
    !(table_ce && walk_ce))
    else $error("top_walk: ring access and walk read in one cycle");

endmodule
