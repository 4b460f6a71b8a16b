`timescale 1ns / 1ps

// Gate-level scan tests of one level's layout netlist
module scan_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 5.0ns;
  localparam realtime PULSE = 2.5ns;
  localparam realtime DRIVE = 1.0ns;
  localparam realtime STROBE = 3.0ns;
  localparam realtime STAGGER = 1.0ns;
  localparam int PEEKS = 16;
  localparam int STREAM = 2 * MAX_LENGTH + PEEKS;
  localparam int REPORT_LIMIT = 10;

  logic [4:0]            scan_clk = '0;
  logic                  test_mode = 1'b1;
  logic                  scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  scan_harness harness (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // settings
  string   test = "shift";
  int      seed = 1;
  int      loads = 1;
  realtime scan_en_lead = 2.5ns;
  realtime scan_en_lag = 7.5ns;
  realtime pulse_allowance = 0.0ns;
  bit      aligned = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("loads=%d", loads));
    void'($value$plusargs("scan_en_lead_ns=%f", scan_en_lead));
    void'($value$plusargs("scan_en_lag_ns=%f", scan_en_lag));
    void'($value$plusargs("pulse_allowance_ns=%f", pulse_allowance));
  end

  // pattern
  bit   stimulus [CHAINS][STREAM];
  logic observed [CHAINS][STREAM];
  logic captured [CHAINS];
  int   passed = 0;
  int   failed = 0;
  int   reports = 0;

  function automatic void make_stimulus(input int pattern_seed);
    bit [31:0] state = 32'h9e37_79b9 ^ 32'(pattern_seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < STREAM; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][index] = state[0];
      end
    end
  endfunction

  function automatic string chain_name(input int chain);
    return $sformatf("scan_in[%0d]->scan_out[%0d]", CHAIN_IN[chain], CHAIN_OUT[chain]);
  endfunction

  function automatic void report(input string text);
    reports++;
    if (reports <= REPORT_LIMIT) begin
      $display("FAIL %s", text);
    end
  endfunction

  // protocol monitor
  bit      watching = 1'b0;
  bit      monitoring = 1'b0;
  int      protocol_errors = 0;
  realtime last_edge [5];

  // scan_en window
  // The constraints cut hold from scan_en through the top's scan clock mux
  // selects. That cut holds only while scan_en moves with every scan clock low.
  int scan_en_changes = 0;
  int scan_en_errors = 0;

  always @(scan_en) begin
    if (watching) begin
      scan_en_changes++;
      assert (scan_clk === '0)
      else begin
        scan_en_errors++;
        if (scan_en_errors <= REPORT_LIMIT) begin
          $display("FAIL scan_en window: scan_en changed to %b at %0t with scan clocks %b high", scan_en,
                   $realtime, scan_clk);
        end
      end
    end
  end

  // partition scan clock pins
  // A mux that switches during a pulse cuts it short, so every high and low
  // pulse at a partition's clock pin must last half a shift period or more.
  // The allowance is for the clock trees' rise and fall delays in SDF runs.
  localparam realtime SHORTEST_PULSE = PERIOD / 2;
  int      pin_pulses [CLOCK_PINS];
  int      pin_errors = 0;
  realtime shortest [2] = '{PERIOD, PERIOD};

  function automatic void pin_report(input string text);
    pin_errors++;
    if (pin_errors <= REPORT_LIMIT) begin
      $display("FAIL clock pin %s", text);
    end
  endfunction

  for (genvar pin = 0; pin < CLOCK_PINS; pin++) begin : g_pin
    realtime changed = -1.0ns;
    realtime width;
    bit      high;

    always @(clock_pin[pin]) begin
      if ($isunknown(clock_pin[pin])) begin
        if (watching) begin
          pin_report($sformatf("%s unknown at %0t", clock_pin_name(pin), $realtime));
        end
        changed = -1.0ns;
      end else begin
        if (changed >= 0.0ns) begin
          width = $realtime - changed;
          high = !clock_pin[pin];
          pin_pulses[pin]++;
          if (width < shortest[high]) begin
            shortest[high] = width;
          end
          assert (width >= SHORTEST_PULSE - pulse_allowance)
          else begin
            pin_report($sformatf("%s %s pulse of %0t ending at %0t", clock_pin_name(pin), high ? "high" : "low",
                                 width, $realtime));
          end
        end
        changed = $realtime;
      end
    end
  end

  function automatic void clock_checks();
    int pulses = 0;
    for (int pin = 0; pin < CLOCK_PINS; pin++) begin
      pulses += pin_pulses[pin];
      if (pin_pulses[pin] == 0) begin
        failed++;
        $display("FAIL clock pin %s: no pulse seen", clock_pin_name(pin));
      end
    end
    $display("scan clock pins: %0d pins, %0d pulses, shortest high %0t, shortest low %0t, %0d faults",
             CLOCK_PINS, pulses, shortest[1], shortest[0], pin_errors);
    $display("scan_en: %0d changes, %0d with a scan clock high", scan_en_changes, scan_en_errors);
    if (pin_errors != 0) begin
      failed++;
    end
    if (scan_en_errors != 0) begin
      failed++;
    end
  endfunction

  always @(posedge scan_clk[0]) begin
    if (monitoring && scan_en === 1'b0) begin
      for (int group = 1; group < GROUPS; group++) begin
        if ($realtime - last_edge[group] < PERIOD) begin
          protocol_errors++;
          report($sformatf("capture at %0t only %0t after group %0d's last shift edge", $realtime,
                           $realtime - last_edge[group], group));
        end
      end
    end
  end

  for (genvar group = 1; group < 5; group++) begin : g_held
    always @(posedge scan_clk[group]) begin
      if (monitoring && scan_en !== 1'b1) begin
        protocol_errors++;
        report($sformatf("scan_clk%0d pulsed at %0t while scan_en is low", group, $realtime));
      end
    end
  end

  // flop states along each chain, checked on a few shifts once every chain is full
  int flop_errors [CHAINS];

  function automatic void peek(input int group, input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_GROUP[chain] != group) begin
        continue;
      end
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = stimulus[chain][shift - position] ^ (position % 2 == 0);
        logic actual = flop_qn[CHAIN_FIRST[chain] + position];
        if (actual !== expected) begin
          flop_errors[chain]++;
          report($sformatf("shift %0d: %s position %0d (%s) QN is %b, expected %b", shift, chain_name(chain),
                           position, flop_name(CHAIN_FIRST[chain] + position), actual, expected));
        end
      end
    end
  endfunction

  // one tester cycle of shift
  function automatic realtime offset(input int group);
    return aligned ? 0.0ns : group * STAGGER;
  endfunction

  function automatic void drive(input int group, input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_GROUP[chain] == group) begin
        scan_in[CHAIN_IN[chain]] = shift < STREAM ? stimulus[chain][shift] : 1'b0;
      end
    end
  endfunction

  function automatic void strobe(input int group, input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_GROUP[chain] == group) begin
        observed[chain][shift] = scan_out[CHAIN_OUT[chain]];
      end
    end
    if (test == "shift" && shift >= MAX_LENGTH - 1 && shift < MAX_LENGTH - 1 + PEEKS) begin
      peek(group, shift);
    end
  endfunction

  task automatic shift_cycle(input int shift);
    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int pulsed = group;
        begin
          #(offset(pulsed));
          scan_clk[pulsed] = 1'b1;
          last_edge[pulsed] = $realtime;
          #(DRIVE);
          drive(pulsed, shift + 1);
          #(PULSE - DRIVE);
          scan_clk[pulsed] = 1'b0;
          #(STROBE - PULSE);
          strobe(pulsed, shift);
        end
      join_none
    end
    #(PERIOD);
  endtask

  task automatic shift_cycles(input int count);
    for (int shift = 0; shift < count; shift++) begin
      shift_cycle(shift);
    end
  endtask

  // The first bit of a load goes in a cycle ahead of the first edge. Driven
  // with the edge, it raced the clock, and in the aligned run with routed
  // delays the partitions' chains took the old bit.
  function automatic void drive_first();
    for (int group = 0; group < GROUPS; group++) begin
      drive(group, 0);
    end
  endfunction

  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] states [2][2];

  // Load, pause, capture on scan_clk0 alone, pause, unload. scan_en falls
  // scan_en_lead before the capture edge and rises scan_en_lag after it.
  task automatic load_capture_unload(input bit align, output logic response [CHAINS][MAX_LENGTH]);
    aligned = align;
    scan_en = 1'b1;
    monitoring = 1'b1;
    drive_first();
    #(PERIOD);
    shift_cycles(MAX_LENGTH - 1);
    fork
      #(2 * PERIOD - scan_en_lead) scan_en = 1'b0;
    join_none
    shift_cycle(MAX_LENGTH - 1);
    #(PERIOD);

    loaded = flop_qn;
    states[align][0] = loaded;
    fork
      #(scan_en_lag) scan_en = 1'b1;
    join_none
    scan_clk[0] = 1'b1;
    #(PULSE);
    $display("scan capture, %s: %0d of %0d flops unknown after the load, %0d after the capture, %0d changed",
             aligned ? "aligned" : "staggered", $countbits(loaded, 'x, 'z), FLOPS, $countbits(flop_qn, 'x, 'z),
             $countbits(loaded ^ flop_qn, '1));
    states[align][1] = flop_qn;
    scan_clk[0] = 1'b0;
    #(STROBE - PULSE);
    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain] = scan_out[CHAIN_OUT[chain]];
    end
    drive_first();
    #(PERIOD - STROBE);
    #(PERIOD);

    shift_cycles(MAX_LENGTH - 1);
    #(PERIOD);
    monitoring = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      response[chain][0] = captured[chain];
      for (int bit_index = 1; bit_index < MAX_LENGTH; bit_index++) begin
        response[chain][bit_index] = bit_index < CHAIN_LENGTH[chain] ? observed[chain][bit_index - 1] : 1'b0;
      end
    end
  endtask

  // Shift every chain through twice its length. The output stream must be
  // the input stream delayed by exactly the listed length, inverted when the
  // length is odd, and on the peeked shifts every flop must hold its bit.
  task automatic shift_test();
    int cycles = STREAM;
    drive_first();
    #(PERIOD);
    shift_cycles(cycles);
    #(PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      int errors = stream_errors(chain, length, length % 2);
      if (errors == 0 && flop_errors[chain] == 0) begin
        passed++;
        continue;
      end
      failed++;
      if (errors != 0) begin
        $display("FAIL %s: %0d of %0d output bits wrong for length %0d, %s", chain_name(chain), errors,
                 STREAM - length + 1, length, fitted_length(chain));
      end
      if (flop_errors[chain] != 0) begin
        $display("FAIL %s: %0d flop states wrong over %0d shifts", chain_name(chain), flop_errors[chain], PEEKS);
      end
    end
    $display("scan shift: %0d chains in %0d groups, %0d flops, %0d shift cycles, %0d flop checks",
             CHAINS, GROUPS, FLOPS, cycles, FLOPS * PEEKS);
  endtask

  function automatic int stream_errors(input int chain, input int length, input bit inverted);
    int errors = 0;
    for (int shift = length - 1; shift < STREAM; shift++) begin
      if (observed[chain][shift] !== (stimulus[chain][shift - length + 1] ^ inverted)) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic string fitted_length(input int chain);
    for (int length = 1; length <= STREAM / 2; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (stream_errors(chain, length, inverted) == 0) begin
          return $sformatf("stream fits length %0d%s", length, inverted != length % 2 ? " with the wrong inversion" : "");
        end
      end
    end
    return "stream fits no length";
  endfunction

  // One load of a random pattern from the unknown start, one capture and
  // the unload: every unloaded bit must be 0 or 1.
  task automatic unknown_test();
    logic response [CHAINS][MAX_LENGTH];
    int total = 0;
    load_capture_unload(1'b0, response);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown = 0;
      for (int bit_index = 0; bit_index < CHAIN_LENGTH[chain]; bit_index++) begin
        unknown += $isunknown(response[chain][bit_index]);
      end
      $display("%s: %0d unknown of %0d", chain_name(chain), unknown, CHAIN_LENGTH[chain]);
      total += unknown;
      if (unknown == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s: %0d unknown bits in the unload", chain_name(chain), unknown);
      end
    end
    $display("scan unknowns: %0d chains, %0d flops, %0d unknown bits after one load", CHAINS, FLOPS, total);
  endtask

  // flops that differ between the two runs, by name
  function automatic void compare_states(input string when, input logic [FLOPS-1:0] staggered,
                                         input logic [FLOPS-1:0] together);
    int count = 0;
    for (int index = 0; index < FLOPS; index++) begin
      if (staggered[index] !== together[index]) begin
        count++;
        if (count <= REPORT_LIMIT) begin
          $display("scan capture: %s %s is %b staggered and %b aligned", when, flop_name(index), staggered[index],
                   together[index]);
        end
      end
    end
    if (count != 0) begin
      $display("scan capture: %0d flops differ %s", count, when);
    end
  endfunction

  // The same patterns with the staggered shift clocks and with every group
  // on one clock. Each load has its own seed. Without SDF both runs are
  // zero-delay, so they show the protocol and the clock muxes, and with SDF
  // they also take the routed delays of one corner.
  task automatic capture_test();
    logic staggered [CHAINS][MAX_LENGTH];
    logic together [CHAINS][MAX_LENGTH];
    int total_differing = 0;
    int total_unknown = 0;
    for (int load = 0; load < loads; load++) begin
      int differing = 0;
      int unknown = 0;
      make_stimulus(seed + load);
      load_capture_unload(1'b0, staggered);
      load_capture_unload(1'b1, together);
      compare_states("after the load", states[0][0], states[1][0]);
      compare_states("after the capture", states[0][1], states[1][1]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int chain_differing = 0;
        int chain_unknown = 0;
        for (int bit_index = 0; bit_index < CHAIN_LENGTH[chain]; bit_index++) begin
          chain_differing += staggered[chain][bit_index] !== together[chain][bit_index];
          chain_unknown += $isunknown(staggered[chain][bit_index]) || $isunknown(together[chain][bit_index]);
        end
        differing += chain_differing;
        unknown += chain_unknown;
        if (chain_differing == 0 && chain_unknown == 0) begin
          passed++;
          continue;
        end
        failed++;
        $display("FAIL load %0d %s: %0d captured bits differ, %0d unknown", load, chain_name(chain), chain_differing,
                 chain_unknown);
      end
      $display("scan capture load %0d, seed %0d: %0d bits, %0d differ, %0d unknown", load, seed + load, FLOPS,
               differing, unknown);
      total_differing += differing;
      total_unknown += unknown;
    end
    $display("scan capture: %0d chains, %0d loads, %0d bits staggered against aligned, %0d differ, %0d unknown",
             CHAINS, loads, loads * FLOPS, total_differing, total_unknown);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if ($bits(scan_out) != $bits(harness.scan_out)) begin
      $fatal(1, "chain table has %0d scan ports, the netlist %0d", $bits(scan_out), $bits(harness.scan_out));
    end
    make_stimulus(seed);
    #(PERIOD);
    watching = 1'b1;
    $display("scan start: %0d of %0d scan outputs and %0d of %0d flops unknown", $countbits(scan_out, 'x, 'z),
             SCAN_PORTS, $countbits(flop_qn, 'x, 'z), FLOPS);
    case (test)
      "shift": shift_test();
      "unknown": unknown_test();
      "capture": capture_test();
      default: $fatal(1, "unknown test %s", test);
    endcase

    clock_checks();
    if (protocol_errors != 0) begin
      failed++;
      $display("FAIL %0d protocol errors", protocol_errors);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "scan_tb %s failed", test);
  end

endmodule
