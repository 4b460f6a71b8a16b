// Top register block behind the ring node
module top_regs
  import palatka_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           cfg_req,
  input  logic           cfg_write,
  input  logic [11:0]    cfg_addr,
  input  logic [63:0]    cfg_wdata,
  output logic           cfg_done,
  output logic           cfg_err,
  output logic [63:0]    cfg_rdata,
  input  logic [63:0]    deal_count,
  input  logic [3:0]     deal_status,
  output logic [3:0]     enable,
  output logic [3:0]     llr_shift,
  output logic [7:0]     gain_x,
  output logic [7:0]     gain_y,
  output logic [63:0]    prior_x,
  output logic [63:0]    prior_y,
  output logic [3:0][6:0] delay,
  output logic           delay_restart
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_DEMAP_CFG = 12'h002;
  localparam logic [11:0] ADDR_PRIOR_X = 12'h003;
  localparam logic [11:0] ADDR_PRIOR_Y = 12'h004;
  localparam logic [11:0] ADDR_DELAY = 12'h005;
  localparam logic [11:0] ADDR_DEAL_COUNT = 12'h006;
  localparam logic [11:0] ADDR_DEAL_STATUS = 12'h007;

  // decode
  logic        mapped;
  logic        read_only;
  logic        delay_zero;
  logic        refuse;
  logic        write_strobe;
  logic [63:0] read_value;

  assign mapped = cfg_addr <= ADDR_DEAL_STATUS;
  assign read_only = cfg_addr == ADDR_ID || cfg_addr == ADDR_DEAL_COUNT || cfg_addr == ADDR_DEAL_STATUS;
  assign delay_zero = cfg_wdata[6:0] == 7'd0 || cfg_wdata[14:8] == 7'd0 || cfg_wdata[22:16] == 7'd0 || cfg_wdata[30:24] == 7'd0;
  assign refuse = !mapped || (cfg_write && read_only) || (cfg_write && cfg_addr == ADDR_DELAY && delay_zero);
  assign write_strobe = cfg_req && cfg_write && !refuse;

  // configuration bank, loaded only by ring writes
  logic bank_clk;
  logic bank_load;

  assign bank_load = write_strobe || !rst_n;

  clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (bank_load),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      enable <= 4'd0;
      llr_shift <= 4'd6;
      gain_x <= 8'h20;
      gain_y <= 8'h20;
      prior_x <= 64'd0;
      prior_y <= 64'd0;
      delay <= {7'h61, 7'h41, 7'h21, 7'h01};
    end else begin
      if (cfg_addr == ADDR_ENABLE) begin
        enable <= cfg_wdata[3:0];
      end
      if (cfg_addr == ADDR_DEMAP_CFG) begin
        llr_shift <= cfg_wdata[3:0];
        gain_x <= cfg_wdata[15:8];
        gain_y <= cfg_wdata[23:16];
      end
      if (cfg_addr == ADDR_PRIOR_X) begin
        prior_x <= cfg_wdata;
      end
      if (cfg_addr == ADDR_PRIOR_Y) begin
        prior_y <= cfg_wdata;
      end
      if (cfg_addr == ADDR_DELAY) begin
        delay <= {cfg_wdata[30:24], cfg_wdata[22:16], cfg_wdata[14:8], cfg_wdata[6:0]};
      end
    end
  end

  // read mux
  always_comb begin
    case (cfg_addr)
      ADDR_ID:          read_value = TOP_ID;
      ADDR_ENABLE:      read_value = {60'd0, enable};
      ADDR_DEMAP_CFG:   read_value = {40'd0, gain_y, gain_x, 4'd0, llr_shift};
      ADDR_PRIOR_X:     read_value = prior_x;
      ADDR_PRIOR_Y:     read_value = prior_y;
      ADDR_DELAY:       read_value = {32'd0, 1'b0, delay[3], 1'b0, delay[2], 1'b0, delay[1], 1'b0, delay[0]};
      ADDR_DEAL_COUNT:  read_value = deal_count;
      ADDR_DEAL_STATUS: read_value = {60'd0, deal_status};
      default:          read_value = 64'd0;
    endcase
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 64'd0;
      delay_restart <= 1'b0;
    end else begin
      cfg_done <= cfg_req;
      delay_restart <= write_strobe && cfg_addr == ADDR_DELAY;
      if (cfg_req) begin
        cfg_err <= refuse;
        cfg_rdata <= cfg_write ? 64'd0 : read_value;
      end
    end
  end

endmodule
