// Convolutional LLR deinterleaver. Branch k writes each valid beat at wp and
// reads the beat D(k) writes older at wp - D(k), one register file per branch.
// A beat is released as valid only once every branch has been filled since the
// last reset or DELAY write.
module deint (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         llr_in_valid,
  input  logic [239:0] llr_in_data,
  input  logic [3:0][6:0] delay,
  input  logic         delay_restart,
  output logic         llr_valid,
  output logic [239:0] llr_data
);

  // The LLR bus runs from the demapper's slices along the band to the
  // register files at its north end, so it is registered at both ends.
  logic         in_valid;
  logic [239:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= llr_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= llr_in_data;
  end

  logic [6:0] write_pointer;
  logic [6:0] beat_count;
  logic [6:0] beat_index;
  logic       filled;
  logic       read_valid;
  logic [63:0] read_data [4];

  // The register block sits at the far end of the band, so we take DELAY
  // and its restart into local registers before any logic uses them.
  logic [3:0][6:0] delay_local;
  logic            restart_local;

  always_ff @(posedge clk) begin
    delay_local <= delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_local <= 1'b0;
    end else begin
      restart_local <= delay_restart;
    end
  end

  // the beat counter starts again in the first cycle the new DELAY is seen
  assign beat_index = restart_local ? 7'd0 : beat_count;

  always_comb begin
    filled = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (beat_index < delay_local[k]) begin
        filled = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      beat_count <= 7'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid && filled;
      if (in_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (in_valid && beat_index != 7'd127) begin
        beat_count <= beat_index + 7'd1;
      end else begin
        beat_count <= beat_index;
      end
    end
  end

  // branches
  for (genvar k = 0; k < 4; k++) begin : g_branch
    logic [6:0] read_address;

    assign read_address = write_pointer - delay_local[k];

    llr_rf_128x64 u_rf (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .wen       (in_valid),
      .waddr     (write_pointer),
      .wdata     ({4'b0000, in_data[60*k +: 60]}),
      .ren       (in_valid),
      .raddr     (read_address),
      .rdata     (read_data[k])
    );

    // read and write never share an address in one cycle
    address_check : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> read_address != write_pointer);
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      llr_data[60*k +: 60] <= read_data[k][59:0];
    end
  end

endmodule
