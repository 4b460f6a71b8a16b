`timescale 1ns / 1ps

// Dealer's DEAL_COUNT fields at their 16-bit bound, one event a cycle
module dealer_count_tb;

  localparam int COUNT_FULL = 65535;
  localparam int PAST_FULL = 1000;
  localparam int FRAME_BEATS = 64;
  localparam real WATCHDOG_NS = 1.0e6;

  localparam int DEALT = 0;
  localparam int DROPPED = 1;
  localparam int STRAY = 2;
  localparam int ABORTED = 3;
  localparam string FIELD_NAMES [4] = '{"frames_dealt", "frames_dropped", "beats_dropped", "frames_aborted"};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fec_valid = 1'b0;
  logic        fec_first = 1'b0;
  logic [31:0] fec_data = '0;
  logic [3:0]  enable = 4'h0;
  logic [3:0]  credit_return = 4'h0;
  logic        order_pop = 1'b0;
  wire         order_empty;
  wire  [1:0]  order_head;
  wire  [3:0]  deal_enable;
  wire  [3:0]  amp_valid;
  wire  [3:0]  amp_first;
  wire  [3:0]  amp_abort;
  wire  [31:0] amp_data;
  wire  [63:0] deal_count;

  dealer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .fec_valid     (fec_valid),
    .fec_first     (fec_first),
    .fec_data      (fec_data),
    .enable        (enable),
    .credit_return (credit_return),
    .order_pop     (order_pop),
    .order_empty   (order_empty),
    .order_head    (order_head),
    .deal_enable   (deal_enable),
    .amp_valid     (amp_valid),
    .amp_first     (amp_first),
    .amp_abort     (amp_abort),
    .amp_data      (amp_data),
    .deal_count    (deal_count)
  );

  always #0.5 clk = ~clk;

  // run state
  int  errors = 0;
  int  checks = 0;
  bit  finished = 1'b0;
  bit  model_known = 1'b0;

  // what was driven a cycle earlier, and the core cycle count
  bit  rst_sent = 1'b0;
  bit  valid_sent = 1'b0;
  bit  first_sent = 1'b0;
  int  cycle = 0;

  // reference model: raw event counts, and the frame that is open
  int  events [4] = '{0, 0, 0, 0};
  bit  frame_open = 1'b0;
  int  frame_beats = 0;

  // what the port showed
  int  full_reads [4] = '{0, 0, 0, 0};
  bit  wrapped = 1'b0;
  logic [15:0] last_dealt = '0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 200) finish_run();
  endfunction

  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%0d checks, %0d errors", checks, errors);
      if (errors == 0 && checks > 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL");
        $error("BENCH FAIL");
        $finish;
      end
    end
  endfunction

  function automatic logic [15:0] expected_field(input int field);
    if (field == DEALT) return 16'(events[DEALT]);
    return (events[field] > COUNT_FULL) ? 16'hffff : 16'(events[field]);
  endfunction

  function automatic void clear_model();
    for (int f = 0; f < 4; f++) begin
      events[f] = 0;
      full_reads[f] = 0;
    end
    frame_open = 1'b0;
    frame_beats = 0;
    wrapped = 1'b0;
    last_dealt = '0;
  endfunction

  // A beat driven at one falling edge is in the port register one rising
  // edge later and is counted at the next, together with its amp_first and
  // amp_abort pulses. A reset at either edge loses the beat. rst_n still
  // holds the level that the last rising edge sampled.
  function automatic void model_edge();
    bit taken;
    bit dealt;
    if (!rst_n) begin
      clear_model();
      model_known = 1'b1;
      return;
    end
    taken = rst_sent && valid_sent;
    dealt = |amp_first;
    if (dealt) events[DEALT]++;
    if (|amp_abort) events[ABORTED]++;
    if (taken && first_sent) begin
      if (!dealt) events[DROPPED]++;
      frame_open = 1'b1;
      frame_beats = 1;
    end else if (taken && frame_open) begin
      frame_beats++;
      if (frame_beats == FRAME_BEATS) frame_open = 1'b0;
    end else if (taken) begin
      events[STRAY]++;
    end
    if (dealt && !(taken && first_sent)) fail("amp_first with no new frame");
  endfunction

  function automatic void check_port();
    logic [15:0] field;
    if (!model_known) return;
    checks++;
    for (int f = 0; f < 4; f++) begin
      field = deal_count[16 * f +: 16];
      if (field !== expected_field(f))
        fail($sformatf("%s reads %h after %0d events, expected %h", FIELD_NAMES[f], field, events[f],
                       expected_field(f)));
      if (field === 16'hffff) full_reads[f]++;
    end
    if (last_dealt === 16'hffff && deal_count[15:0] === 16'h0000) wrapped = 1'b1;
    last_dealt = deal_count[15:0];
  endfunction

  // The model samples what the stimulus drove at the previous falling
  // edge, and the stimulus waits for it before it drives the next cycle.
  event sampled;

  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      model_edge();
      check_port();
      rst_sent = rst_n;
      valid_sent = fec_valid;
      first_sent = fec_first;

      // every credit back and every queue entry taken at once
      credit_return = amp_first;
      order_pop = !order_empty;
    end
    -> sampled;
  end

  // stimulus

  task automatic drive(input bit valid, input bit first, input int cycles);
    repeat (cycles) begin
      @(sampled);
      fec_valid = valid;
      fec_first = valid && first;
      fec_data = $urandom();
    end
  endtask

  task automatic core_reset();
    drive(1'b0, 1'b0, 3);
    rst_n = 1'b0;
    drive(1'b0, 1'b0, 4);
    rst_n = 1'b1;
    drive(1'b0, 1'b0, 3);
    if (deal_count !== 64'd0) fail($sformatf("deal_count reads %h after a core reset", deal_count));
  endtask

  // A saturating field must hold all ones from its 65,535th event through
  // every later one.
  function automatic void check_held(input int field);
    int past;
    past = events[field] - COUNT_FULL;
    if (past < PAST_FULL) fail($sformatf("%s saw only %0d events past the bound", FIELD_NAMES[field], past));
    if (full_reads[field] < past)
      fail($sformatf("%s read all ones in %0d cycles over %0d events past the bound", FIELD_NAMES[field],
                     full_reads[field], past));
    if (deal_count[16 * field +: 16] !== 16'hffff)
      fail($sformatf("%s reads %h past the bound", FIELD_NAMES[field], deal_count[16 * field +: 16]));
  endfunction

  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    // Every partition enabled, and a new frame each cycle. Each new frame
    // is dealt and ends the dealt frame before it early, so frames_aborted
    // and frames_dealt count once a cycle.
    enable = 4'hf;
    drive(1'b0, 1'b0, 4);
    rst_n = 1'b1;
    drive(1'b0, 1'b0, 3);
    drive(1'b1, 1'b1, COUNT_FULL + 1 + PAST_FULL);
    drive(1'b0, 1'b0, 3);
    if (events[DEALT] != COUNT_FULL + 1 + PAST_FULL) fail($sformatf("%0d frames dealt", events[DEALT]));
    check_held(ABORTED);
    if (!wrapped) fail("frames_dealt never went from ffff to 0000");
    if (deal_count[15:0] !== 16'(PAST_FULL))
      fail($sformatf("frames_dealt reads %h past its wrap", deal_count[15:0]));
    core_reset();

    // enables off: each new frame is dropped
    enable = 4'h0;
    drive(1'b0, 1'b0, 2);
    drive(1'b1, 1'b1, COUNT_FULL + PAST_FULL);
    drive(1'b0, 1'b0, 3);
    check_held(DROPPED);
    if (events[DEALT] != 0) fail("a frame was dealt with every enable off");
    core_reset();

    // beats with no frame open are stray
    drive(1'b1, 1'b0, COUNT_FULL + PAST_FULL);
    drive(1'b0, 1'b0, 3);
    check_held(STRAY);
    core_reset();

    // each counts again from zero
    drive(1'b1, 1'b0, 5);
    drive(1'b1, 1'b1, 3);
    drive(1'b0, 1'b0, 2);
    enable = 4'hf;
    drive(1'b0, 1'b0, 2);
    drive(1'b1, 1'b1, 4);
    drive(1'b0, 1'b0, 3);
    if (deal_count !== {16'd3, 16'd5, 16'd3, 16'd4})
      fail($sformatf("deal_count reads %h after the last reset", deal_count));
    finish_run();
  end

endmodule
