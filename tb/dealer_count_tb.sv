`timescale 1ns / 1ps

// Dealer's DEAL_COUNT fields at and around their 16-bit bound
module dealer_count_tb;

  localparam int COUNT_FULL = 65535;
  localparam int PAST_FULL = 64;
  localparam int FRAME_BEATS = 64;
  localparam real WATCHDOG_NS = 3.0e6;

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
  string phase = "start";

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
    if (errors <= 20) $display("ERROR cycle %0d, %s: %s", cycle, phase, message);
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

  task automatic settle();
    drive(1'b0, 1'b0, 3);
  endtask

  // COUNT events of the field's kind, one every SPACING cycles. Frames are
  // dropped with every enable off, and abort the dealt frame before them
  // with every enable on.
  task automatic send(input int field, input int count, input int spacing);
    repeat (count) begin
      drive(1'b1, field != STRAY, 1);
      drive(1'b0, 1'b0, spacing - 1);
    end
  endtask

  // One event a cycle up to TARGET, then idle. The first frame after a
  // reset aborts nothing, so frames_aborted takes a second pass.
  task automatic count_to(input int field, input int target);
    while (events[field] < target) begin
      send(field, target - events[field], 1);
      settle();
    end
    if (events[field] != target || deal_count[16 * field +: 16] !== 16'(target))
      fail($sformatf("%s reads %h after %0d events, on the way to %h", FIELD_NAMES[field],
                     deal_count[16 * field +: 16], events[field], target));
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

  // From 0xfff0 across the bound, one event every SPACING cycles
  task automatic cross_bound(input int field, input int spacing);
    count_to(field, COUNT_FULL - 15);
    send(field, 15 + PAST_FULL, spacing);
    settle();
    check_held(field);
  endtask

  // Core reset at exactly one clock edge, with events of the field's kind
  // driven in the cycles around it. The reset clears the port register as
  // well, so the event driven in the first cycle after it is counted at the
  // second edge, by which time the flag has loaded the cleared count. The
  // field must then read 1.
  task automatic reset_edge(input int field);
    drive(1'b1, field != STRAY, 1);
    rst_n = 1'b0;
    drive(1'b1, field != STRAY, 1);
    rst_n = 1'b1;
    if (field == ABORTED) send(field, 1, 1);
    settle();
    if (events[field] != 1 || deal_count[16 * field +: 16] !== 16'd1)
      fail($sformatf("%s reads %h after one reset edge and %0d events", FIELD_NAMES[field],
                     deal_count[16 * field +: 16], events[field]));
  endtask

  task automatic counter_cases(input int field);
    enable = (field == ABORTED) ? 4'hf : 4'h0;
    core_reset();

    phase = {FIELD_NAMES[field], ", one event a cycle"};
    cross_bound(field, 1);

    phase = {FIELD_NAMES[field], ", reset edge while saturated"};
    send(field, 4, 1);
    reset_edge(field);

    phase = {FIELD_NAMES[field], ", one event every other cycle"};
    cross_bound(field, 2);
    core_reset();

    phase = {FIELD_NAMES[field], ", reset edge at fffe"};
    count_to(field, COUNT_FULL - 1);
    reset_edge(field);

    phase = {FIELD_NAMES[field], ", reset edge at fffd"};
    count_to(field, COUNT_FULL - 2);
    reset_edge(field);

    phase = {FIELD_NAMES[field], ", to the bound again"};
    cross_bound(field, 1);
    if (field == DROPPED && events[DEALT] != 0) fail("a frame was dealt with every enable off");
    core_reset();
  endtask

`ifdef DEALER_COUNT_FLAGS
  // Full flags inside the dealer. Once a core reset has acted, each
  // flag's join with bit 0 must equal a compare with all ones, and the flag
  // must hold bits 15 to 1 of the count a cycle earlier, reset or not.
  wire [3:0]  count_high = {dut.frames_aborted_high, dut.beats_dropped_high, dut.frames_dropped_high, 1'b0};
  wire [15:0] count_value [4];
  logic [15:0] count_before [4];
  bit  before_known = 1'b0;
  int  stale_high [4] = '{0, 0, 0, 0};
  int  early_high [4] = '{0, 0, 0, 0};

  assign count_value[DEALT] = dut.frames_dealt;
  assign count_value[DROPPED] = dut.frames_dropped;
  assign count_value[STRAY] = dut.beats_dropped;
  assign count_value[ABORTED] = dut.frames_aborted;

  always @(negedge clk) begin
    if (model_known && !finished) begin
      for (int f = DROPPED; f <= ABORTED; f++) begin
        checks++;
        flag_join : assert ((count_high[f] && count_value[f][0]) === (count_value[f] == 16'hffff))
          else fail($sformatf("%s_high is %b at %h", FIELD_NAMES[f], count_high[f], count_value[f]));
        if (before_known)
          flag_lag : assert (count_high[f] === &count_before[f][15:1])
            else fail($sformatf("%s_high is %b a cycle after %h", FIELD_NAMES[f], count_high[f], count_before[f]));
        if (count_high[f] === 1'b1 && count_value[f] == 16'h0000) stale_high[f]++;
        if (count_high[f] === 1'b1 && count_value[f] == 16'hfffe) early_high[f]++;
        count_before[f] = count_value[f];
      end
      before_known = 1'b1;
    end
  end

  // The cases must have left each flag set over a count of 0 (a reset edge
  // from the bound) and over 0xfffe (bit 0 keeps the count open).
  function automatic void check_flag_states();
    for (int f = DROPPED; f <= ABORTED; f++) begin
      $display("%s_high: set at 0000 in %0d cycles, at fffe in %0d", FIELD_NAMES[f], stale_high[f],
               early_high[f]);
      if (stale_high[f] == 0 || early_high[f] == 0) fail($sformatf("%s_high missed a state", FIELD_NAMES[f]));
    end
  endfunction
`endif

  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    counter_cases(DROPPED);
    counter_cases(STRAY);
    counter_cases(ABORTED);

    // frames_dealt counts every frame of the aborted runs and must wrap
    phase = "frames_dealt";
    if (!wrapped) fail("frames_dealt never went from ffff to 0000");

    // each counts again from zero
    phase = "after the last reset";
    enable = 4'h0;
    drive(1'b0, 1'b0, 2);
    drive(1'b1, 1'b0, 5);
    drive(1'b1, 1'b1, 3);
    drive(1'b0, 1'b0, 2);
    enable = 4'hf;
    drive(1'b0, 1'b0, 2);
    drive(1'b1, 1'b1, 4);
    drive(1'b0, 1'b0, 3);
    if (deal_count !== {16'd3, 16'd5, 16'd3, 16'd4})
      fail($sformatf("deal_count reads %h after the last reset", deal_count));

`ifdef DEALER_COUNT_FLAGS
    check_flag_states();
`endif
    finish_run();
  end

endmodule
