`timescale 1ns / 1ps

// Four-state reset check of the top level with its four partitions
module xcheck_palatka_tb;

  import palatka_pkg::*;

  localparam string CASES = "tests/cases/";
  localparam int RESET_CYCLES = 100;
  localparam int RESET_ENTRY = 40;
  localparam int SETTLE_CYCLES = 40;
  localparam int SYMBOL_BEATS = 300;
  localparam int FRAME_WORDS = 23;
  localparam int CASE_FRAMES = 240;
  localparam int CASE_SYMBOLS = 2048;
  localparam int FRAME_START = 800;
  localparam int PACKETS = 6;
  localparam int PACKET_SPACING = 30;
  localparam int TAIL_CYCLES = 1000;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         sym_valid = 1'b0;
  logic [127:0] sym_data = '0;
  logic         fec_valid = 1'b0;
  logic         fec_first = 1'b0;
  logic [31:0]  fec_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;

  wire                      llr_valid;
  wire [239:0]              llr_data;
  wire                      out_valid;
  wire                      out_first;
  wire                      out_last;
  wire                      out_error;
  wire [63:0]               out_data;
  wire                      ring_out_valid;
  wire [15:0]               ring_out_data;
  wire [TOP_SCAN_PORTS-1:0] scan_out;

  palatka dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk0      (1'b0),
    .scan_clk1      (1'b0),
    .scan_clk2      (1'b0),
    .scan_clk3      (1'b0),
    .scan_clk4      (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .fec_valid      (fec_valid),
    .fec_first      (fec_first),
    .fec_data       (fec_data),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_error      (out_error),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // the ring clock is offset so that its edges never meet the core clock's
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Tables survive reset and are loaded over the ring in use. We load them
  // here through the macro models instead, which takes no simulated time.
  logic [31:0]  frame_beats [0:CASE_FRAMES*FRAME_BEATS-1];
  logic [63:0]  frame_words [0:CASE_FRAMES*FRAME_WORDS-1];
  logic [127:0] symbols [0:CASE_SYMBOLS-1];

  for (genvar lane = 0; lane < BOTTOM_LANES; lane++) begin : g_bottom_load
    initial begin
      $readmemh({CASES, "bottom_table.hex"}, dut.u_dematch0.g_lane[lane].u_lane.u_table.u_ram.mem);
      $readmemh({CASES, "bottom_table.hex"}, dut.u_dematch1.g_lane[lane].u_lane.u_table.u_ram.mem);
      $readmemh({CASES, "bottom_table.hex"}, dut.u_dematch2.g_lane[lane].u_lane.u_table.u_ram.mem);
      $readmemh({CASES, "bottom_table.hex"}, dut.u_dematch3.g_lane[lane].u_lane.u_table.u_ram.mem);
    end
  end

  for (genvar walker = 0; walker < 2; walker++) begin : g_middle_load
    initial begin
      $readmemh({CASES, "middle_table.hex"}, dut.u_dematch0.g_walker[walker].u_walk.u_table.u_ram.mem);
      $readmemh({CASES, "middle_table.hex"}, dut.u_dematch1.g_walker[walker].u_walk.u_table.u_ram.mem);
      $readmemh({CASES, "middle_table.hex"}, dut.u_dematch2.g_walker[walker].u_walk.u_table.u_ram.mem);
      $readmemh({CASES, "middle_table.hex"}, dut.u_dematch3.g_walker[walker].u_walk.u_table.u_ram.mem);
    end
  end

  initial begin
    $readmemh({CASES, "top_table.hex"}, dut.u_dematch0.u_top_walk.u_table.u_ram.mem);
    $readmemh({CASES, "top_table.hex"}, dut.u_dematch1.u_top_walk.u_table.u_ram.mem);
    $readmemh({CASES, "top_table.hex"}, dut.u_dematch2.u_top_walk.u_table.u_ram.mem);
    $readmemh({CASES, "top_table.hex"}, dut.u_dematch3.u_top_walk.u_table.u_ram.mem);
    $readmemh({CASES, "frames.hex"}, frame_beats);
    $readmemh({CASES, "words.hex"}, frame_words);
    $readmemh({CASES, "symbols.hex"}, symbols);
  end

  // checker
  bit     checking = 1'b0;
  bit     in_reset = 1'b0;
  int     passed = 0;
  int     failed = 0;
  int     checked_cycles = 0;
  int     llr_beats_seen = 0;
  int     words_seen = 0;
  int     words_wrong = 0;
  int     ring_beats_seen = 0;
  longint cycle = 0;

  function automatic void known(input string name, input logic [239:0] value, input int width);
    logic [239:0] mask = width == 240 ? '1 : (240'd1 << width) - 1;
    if (!$isunknown(value & mask)) begin
      passed++;
      return;
    end
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d (%0t): %s is unknown (%0h)", cycle, $time, name, value & mask);
    end
  endfunction

  function automatic void low(input string name, input logic value);
    if (value === 1'b0) begin
      passed++;
      return;
    end
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d (%0t): %s is %b in reset", cycle, $time, name, value);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;

    // no output is valid while both resets are low
    if (in_reset) begin
      low("llr_valid", llr_valid);
      low("out_valid", out_valid);
      low("ring_out_valid", ring_out_valid);
    end

    if (checking) begin
      checked_cycles++;
      known("llr_valid", 240'(llr_valid), 1);
      known("out_valid", 240'(out_valid), 1);
      known("out_first", 240'(out_first), 1);
      known("out_last", 240'(out_last), 1);
      known("out_error", 240'(out_error), 1);
      known("ring_out_valid", 240'(ring_out_valid), 1);
      known("scan_out", 240'(scan_out), TOP_SCAN_PORTS);
      if (llr_valid === 1'b1) begin
        known("llr_data", llr_data, 240);
        llr_beats_seen++;
      end
      if (out_valid === 1'b1) begin
        known("out_data", 240'(out_data), 64);
        if (out_data !== frame_words[words_seen % FRAME_WORDS]) begin
          words_wrong++;
        end
        words_seen++;
      end
      if (ring_out_valid === 1'b1) begin
        known("ring_out_data", 240'(ring_out_data), 16);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_beats_seen++;
    end
  end

  // one ring packet, then idle beats
  task automatic ring_packet(input bit write, input int hop, input logic [11:0] address, input logic [63:0] data);
    logic [15:0] beats [RING_PACKET_BEATS];
    beats[0] = {1'b0, write, 1'b0, 3'(hop), 10'd0};
    beats[1] = {4'd0, address};
    for (int i = 0; i < 4; i++) begin
      beats[2 + i] = write ? data[16*i +: 16] : 16'd0;
    end
    beats[6] = '0;
    for (int i = 0; i < RING_PACKET_BEATS; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = beats[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (PACKET_SPACING) @(negedge ring_clk);
  endtask

  // symbols back to back
  task automatic symbol_stream();
    for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      sym_data = symbols[beat];
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_data = '0;
  endtask

  // one frame, dealt once the enable write has been performed
  task automatic frame();
    repeat (FRAME_START) @(negedge clk);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      @(negedge clk);
      fec_valid = 1'b1;
      fec_first = beat == 0;
      fec_data = frame_beats[beat];
    end
    @(negedge clk);
    fec_valid = 1'b0;
    fec_first = 1'b0;
    fec_data = '0;
  endtask

  initial begin
    // both resets together, clocks running, every input defined
    repeat (RESET_ENTRY) @(negedge clk);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - RESET_ENTRY) @(negedge clk);
    in_reset = 1'b0;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;

    fork
      symbol_stream();
      frame();
      begin
        ring_packet(1'b1, 0, 12'h001, 64'hf);
        ring_packet(1'b0, 0, 12'h000, '0);
        ring_packet(1'b0, 4, 12'h000, '0);
        ring_packet(1'b1, 0, 12'h003, 64'h0123_4567_89ab_cdef);
        ring_packet(1'b0, 0, 12'h003, '0);
        ring_packet(1'b0, 2, 12'h002, '0);
      end
    join
    repeat (TAIL_CYCLES) @(negedge clk);

    if (llr_beats_seen == 0) begin
      failed++;
      $display("FAIL no LLR beat seen");
    end
    if (words_seen != FRAME_WORDS || words_wrong != 0) begin
      failed++;
      $display("FAIL %0d words seen, %0d of them wrong, %0d expected", words_seen, words_wrong, FRAME_WORDS);
    end
    if (ring_beats_seen != PACKETS * RING_PACKET_BEATS) begin
      failed++;
      $display("FAIL %0d ring beats seen, %0d expected", ring_beats_seen, PACKETS * RING_PACKET_BEATS);
    end
    $display("%0d cycles checked, %0d LLR beats, %0d words, %0d ring beats", checked_cycles, llr_beats_seen,
             words_seen, ring_beats_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "xcheck_palatka_tb failed");
  end

endmodule
