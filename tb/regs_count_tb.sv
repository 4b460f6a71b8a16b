`timescale 1ns / 1ps

// Partition STATUS counters at their 16-bit bound, read through the register port
module regs_count_tb;

  import palatka_pkg::*;

  localparam int COUNT_FULL = 65535;
  localparam int PAST_FULL = 1000;
  localparam int MIXED_CYCLES = 300;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam logic [11:0] REG_STATUS = 12'h002;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        idle = 1'b1;
  logic        frame_done = 1'b0;
  logic        frame_bad = 1'b0;
  wire         cfg_done;
  wire         cfg_err;
  wire  [63:0] cfg_rdata;

  dematch_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (1'b0),
    .cfg_addr      (REG_STATUS),
    .cfg_wdata     (64'd0),
    .cfg_done      (cfg_done),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .idle          (idle),
    .frame_done    (frame_done),
    .frame_bad     (frame_bad),
    .payload_bits  (),
    .bottom_ce     (),
    .middle_ce     (),
    .top_ce        (),
    .table_we      (),
    .table_address (),
    .table_wdata   (),
    .bottom_rdata  ('0),
    .middle_rdata  ('0),
    .top_rdata     (64'd0)
  );

  always #0.5 clk = ~clk;

  // run state
  int  errors = 0;
  int  checks = 0;
  bit  finished = 1'b0;
  bit  model_known = 1'b0;
  int  cycle = 0;

  // reference model: raw event counts, and the values that the last read saw
  int  done_events = 0;
  int  bad_events = 0;
  int  done_read = 0;
  int  bad_read = 0;

  // what the port showed
  int  full_reads = 0;
  bit  wrapped = 1'b0;
  logic [15:0] last_done = '0;
  logic [63:0] last_status = '0;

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

  function automatic logic [63:0] status_of(input int done, input int bad, input bit idle_level);
    logic [15:0] bad_field;
    bad_field = (bad > COUNT_FULL) ? 16'hffff : 16'(bad);
    return {16'd0, bad_field, 16'(done), 15'd0, idle_level};
  endfunction

  // A read sampled at a rising edge returns the counters from before that
  // edge with idle at the edge, so the model keeps the counters a cycle.
  // rst_n and the stimulus still hold what the last rising edge sampled.
  function automatic void model_edge();
    if (!rst_n) begin
      model_known = 1'b1;
      done_events = 0;
      bad_events = 0;
      full_reads = 0;
      wrapped = 1'b0;
      last_done = '0;
    end
    if (!model_known) return;

    checks++;
    if (cfg_req) begin
      last_status = status_of(done_read, bad_read, idle);
      if (cfg_rdata !== last_status)
        fail($sformatf("STATUS reads %h after %0d frames, %0d bad, expected %h", cfg_rdata, done_read, bad_read,
                       last_status));
      if (cfg_rdata[47:32] === 16'hffff) full_reads++;
      if (last_done === 16'hffff && cfg_rdata[31:16] === 16'h0000) wrapped = 1'b1;
      last_done = cfg_rdata[31:16];
    end
    if (cfg_done !== (rst_n && cfg_req)) fail($sformatf("cfg_done %b", cfg_done));
    if (rst_n && cfg_req && cfg_err !== 1'b0) fail("STATUS read answered with err");

    if (rst_n && frame_done) begin
      done_events++;
      if (frame_bad) bad_events++;
    end
    done_read = done_events;
    bad_read = bad_events;
  endfunction

  // The model samples what the stimulus drove at the previous falling
  // edge, and the stimulus waits for it before it drives the next cycle.
  event sampled;

  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      model_edge();
    end
    -> sampled;
  end

  // stimulus

  task automatic drive(input bit done, input bit bad, input int cycles);
    repeat (cycles) begin
      @(sampled);
      frame_done = done;
      frame_bad = bad;
      idle = 1'($urandom_range(1));
      cfg_req = 1'b1;
    end
  endtask

  // frame_done every third cycle, frame_bad at multiples of five and seven
  // (mostly without frame_done), and every fourth read left out
  task automatic drive_mixed(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(sampled);
      frame_done = (i % 3 == 0);
      frame_bad = (i % 5 == 0) || (i % 7 == 0);
      idle = 1'($urandom_range(1));
      cfg_req = (i % 4 != 1);
    end
  endtask

  // A setting made after a drive call goes out with that call's last cycle,
  // so the reset is released in a cycle with no frame done.
  task automatic core_reset();
    drive(1'b1, 1'b1, 2);
    rst_n = 1'b0;
    drive(1'b1, 1'b1, 4);
    drive(1'b0, 1'b0, 1);
    rst_n = 1'b1;
    drive(1'b0, 1'b0, 3);
    if (last_status[47:16] !== 32'd0) fail($sformatf("STATUS reads %h after a core reset", last_status));
  endtask

  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    drive(1'b0, 1'b0, 4);
    rst_n = 1'b1;
    drive(1'b0, 1'b0, 3);
    drive_mixed(MIXED_CYCLES);

    // A bad frame done each cycle: frames_bad holds all ones from its
    // 65,535th frame on, while frames_done wraps.
    drive(1'b1, 1'b1, COUNT_FULL + PAST_FULL);
    drive(1'b0, 1'b0, 3);
    if (bad_events - COUNT_FULL < PAST_FULL)
      fail($sformatf("only %0d bad frames past the bound", bad_events - COUNT_FULL));
    if (full_reads < bad_events - COUNT_FULL)
      fail($sformatf("frames_bad read all ones in %0d cycles over %0d frames past the bound", full_reads,
                     bad_events - COUNT_FULL));
    if (last_status[47:32] !== 16'hffff) fail($sformatf("frames_bad reads %h past the bound", last_status[47:32]));
    if (!wrapped) fail("frames_done never went from ffff to 0000");
    if (last_status[31:16] !== 16'(done_events)) fail($sformatf("frames_done reads %h", last_status[31:16]));

    // good frames leave it held, frame_bad alone counts nothing
    drive_mixed(MIXED_CYCLES);
    drive(1'b1, 1'b0, 20);
    drive(1'b0, 1'b1, 20);
    drive(1'b0, 1'b0, 3);
    if (last_status[47:32] !== 16'hffff) fail($sformatf("frames_bad reads %h after good frames", last_status[47:32]));

    // a core reset clears both, in mid-traffic, and they count again
    core_reset();
    drive_mixed(MIXED_CYCLES);
    drive(1'b0, 1'b0, 3);
    if (last_status[47:16] !== {16'd32, 16'd100})
      fail($sformatf("STATUS reads %h after the reset", last_status));
    finish_run();
  end

endmodule
