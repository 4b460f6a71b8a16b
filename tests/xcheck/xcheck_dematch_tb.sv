`timescale 1ns / 1ps

// Four-state reset check of the dematch partition alone
module xcheck_dematch_tb;

  import palatka_pkg::*;

  localparam string CASES = "tests/cases/";
  localparam int RESET_CYCLES = 100;
  localparam int RESET_ENTRY = 40;
  localparam int SETTLE_CYCLES = 40;
  localparam int FRAME_WORDS = 23;
  localparam int CASE_FRAMES = 240;
  localparam int PACKET_SPACING = 30;
  localparam int TAIL_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        deal_enable = 1'b0;
  logic        amp_valid = 1'b0;
  logic        amp_first = 1'b0;
  logic        amp_abort = 1'b0;
  logic [31:0] amp_data = '0;
  logic        word_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  wire                      word_valid;
  wire                      word_first;
  wire                      word_last;
  wire                      word_error;
  wire [63:0]               word_data;
  wire                      ring_out_valid;
  wire [15:0]               ring_out_data;
  wire [DEMATCH_CHAINS-1:0] scan_out;

  dematch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .deal_enable    (deal_enable),
    .amp_valid      (amp_valid),
    .amp_first      (amp_first),
    .amp_abort      (amp_abort),
    .amp_data       (amp_data),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_error     (word_error),
    .word_data      (word_data),
    .word_ready     (word_ready),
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
  logic [31:0] frame_beats [0:CASE_FRAMES*FRAME_BEATS-1];
  logic [63:0] frame_words [0:CASE_FRAMES*FRAME_WORDS-1];

  for (genvar lane = 0; lane < BOTTOM_LANES; lane++) begin : g_bottom_load
    initial $readmemh({CASES, "bottom_table.hex"}, dut.g_lane[lane].u_lane.u_table.u_ram.mem);
  end

  for (genvar walker = 0; walker < 2; walker++) begin : g_middle_load
    initial $readmemh({CASES, "middle_table.hex"}, dut.g_walker[walker].u_walk.u_table.u_ram.mem);
  end

  initial begin
    $readmemh({CASES, "top_table.hex"}, dut.u_top_walk.u_table.u_ram.mem);
    $readmemh({CASES, "frames.hex"}, frame_beats);
    $readmemh({CASES, "words.hex"}, frame_words);
  end

  // checker
  bit     checking = 1'b0;
  bit     in_reset = 1'b0;
  int     passed = 0;
  int     failed = 0;
  int     words_seen = 0;
  int     words_wrong = 0;
  int     ring_beats_seen = 0;
  longint cycle = 0;
  int     checked_cycles = 0;

  function automatic void known(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask = width == 64 ? '1 : (64'd1 << width) - 1;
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
      low("word_valid", word_valid);
      low("ring_out_valid", ring_out_valid);
    end

    if (checking) begin
      checked_cycles++;
      known("word_valid", word_valid, 1);
      known("word_first", word_first, 1);
      known("word_last", word_last, 1);
      known("word_error", word_error, 1);
      known("ring_out_valid", ring_out_valid, 1);
      known("scan_out", 64'(scan_out), DEMATCH_CHAINS);
      if (word_valid === 1'b1) begin
        known("word_data", word_data, 64);
        if (word_data !== frame_words[words_seen % FRAME_WORDS]) begin
          words_wrong++;
        end
        words_seen++;
      end
      if (ring_out_valid === 1'b1) begin
        known("ring_out_data", 64'(ring_out_data), 16);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_beats_seen++;
    end
  end

  // one ring packet, then idle beats
  task automatic ring_packet(input bit write, input logic [11:0] address, input logic [63:0] data);
    logic [15:0] beats [RING_PACKET_BEATS];
    beats[0] = {1'b0, write, 1'b0, 3'd0, 10'd0};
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

  // one frame from the shipped cases, then the grant until its last word
  task automatic frame();
    deal_enable = 1'b1;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      @(negedge clk);
      amp_valid = 1'b1;
      amp_first = beat == 0;
      amp_data = frame_beats[beat];
    end
    @(negedge clk);
    amp_valid = 1'b0;
    amp_first = 1'b0;
    amp_data = '0;
    deal_enable = 1'b0;
    word_ready = 1'b1;
    while (word_last !== 1'b1 || word_valid !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    word_ready = 1'b0;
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
      frame();
      begin
        ring_packet(1'b0, 12'h000, '0);
        ring_packet(1'b1, 12'h001, 64'(PAYLOAD_BITS_RESET));
        ring_packet(1'b0, 12'h001, '0);
        ring_packet(1'b0, 12'h003, '0);
      end
    join
    repeat (TAIL_CYCLES) @(negedge clk);

    if (words_seen != FRAME_WORDS || words_wrong != 0) begin
      failed++;
      $display("FAIL %0d words seen, %0d of them wrong, %0d expected", words_seen, words_wrong, FRAME_WORDS);
    end
    if (ring_beats_seen != 4 * RING_PACKET_BEATS) begin
      failed++;
      $display("FAIL %0d ring beats seen, %0d expected", ring_beats_seen, 4 * RING_PACKET_BEATS);
    end
    $display("%0d cycles checked, %0d words, %0d ring beats", checked_cycles, words_seen, ring_beats_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "xcheck_dematch_tb failed");
  end

endmodule
