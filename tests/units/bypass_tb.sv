`timescale 1ns / 1ps

// Test bypass and functional read path of the five SRAM wrappers
module bypass_tb;

  localparam int WRAPPERS = 5;
  localparam int STIMULUS_BITS = 96;
  localparam int FUNCTIONAL_CYCLES = 400;
  localparam int ADDRESS_POOL = 6;

  // Each wrapper reads its inputs from one packed word: the address and enable
  // bits from bit 0 up, the write data above them.
  localparam string NAMES [WRAPPERS] = '{"table_ram_256x32", "table_ram_256x64", "table_ram_128x64",
                                         "buffer_rf_64x64", "llr_rf_128x64"};
  localparam bit    DUAL_PORT [WRAPPERS] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
  localparam int    ADDRESS_BITS [WRAPPERS] = '{8, 8, 7, 6, 7};
  localparam int    DATA_BITS [WRAPPERS] = '{32, 64, 64, 64, 64};

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic [STIMULUS_BITS-1:0] stimulus [WRAPPERS];
  logic [63:0]              rdata [WRAPPERS];
  logic [63:0]              macro_rdata [WRAPPERS];

  int passed = 0;
  int failed = 0;

  always #5 clk = ~clk;

  // wrappers
  table_ram_256x32 u_table_256x32 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (stimulus[0][0]),
    .we        (stimulus[0][1]),
    .addr      (stimulus[0][9:2]),
    .wdata     (stimulus[0][41:10]),
    .rdata     (rdata[0][31:0])
  );

  table_ram_256x64 u_table_256x64 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (stimulus[1][0]),
    .we        (stimulus[1][1]),
    .addr      (stimulus[1][9:2]),
    .wdata     (stimulus[1][73:10]),
    .rdata     (rdata[1])
  );

  table_ram_128x64 u_table_128x64 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (stimulus[2][0]),
    .we        (stimulus[2][1]),
    .addr      (stimulus[2][8:2]),
    .wdata     (stimulus[2][72:9]),
    .rdata     (rdata[2])
  );

  buffer_rf_64x64 u_buffer_rf_64x64 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wen       (stimulus[3][0]),
    .waddr     (stimulus[3][6:1]),
    .ren       (stimulus[3][7]),
    .raddr     (stimulus[3][13:8]),
    .wdata     (stimulus[3][77:14]),
    .rdata     (rdata[3])
  );

  llr_rf_128x64 u_llr_rf_128x64 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wen       (stimulus[4][0]),
    .waddr     (stimulus[4][7:1]),
    .ren       (stimulus[4][8]),
    .raddr     (stimulus[4][15:9]),
    .wdata     (stimulus[4][79:16]),
    .rdata     (rdata[4])
  );

  assign rdata[0][63:32] = '0;
  assign macro_rdata[0] = {32'b0, u_table_256x32.u_ram.rd_out};
  assign macro_rdata[1] = u_table_256x64.u_ram.rd_out;
  assign macro_rdata[2] = u_table_128x64.u_ram.rd_out;
  assign macro_rdata[3] = u_buffer_rf_64x64.u_ram.rdata_out;
  assign macro_rdata[4] = u_llr_rf_128x64.u_ram.rdata_out;

  // stimulus layout
  function automatic int control_bits(input int wrapper);
    return DUAL_PORT[wrapper] ? 2 * (ADDRESS_BITS[wrapper] + 1) : ADDRESS_BITS[wrapper] + 2;
  endfunction

  function automatic string bit_name(input int wrapper, input int index);
    int width = ADDRESS_BITS[wrapper];
    if (index >= control_bits(wrapper)) begin
      return $sformatf("wdata[%0d]", index - control_bits(wrapper));
    end
    if (!DUAL_PORT[wrapper]) begin
      if (index == 0) return "ce";
      if (index == 1) return "we";
      return $sformatf("addr[%0d]", index - 2);
    end
    if (index == 0) return "wen";
    if (index <= width) return $sformatf("waddr[%0d]", index - 1);
    if (index == width + 1) return "ren";
    return $sformatf("raddr[%0d]", index - width - 2);
  endfunction

  function automatic logic [STIMULUS_BITS-1:0] random_stimulus(input int wrapper);
    logic [STIMULUS_BITS-1:0] value;
    for (int i = 0; i < STIMULUS_BITS; i += 32) begin
      value[i +: 32] = $urandom();
    end
    return value & ((STIMULUS_BITS'(1) << (control_bits(wrapper) + DATA_BITS[wrapper])) - 1);
  endfunction

  function automatic logic [63:0] random_word(input int wrapper);
    logic [63:0] word = {$urandom(), $urandom()};
    return DATA_BITS[wrapper] == 64 ? word : {32'b0, word[31:0]};
  endfunction

  // A single-port table reads on every enabled cycle, so a write there is also a read.
  function automatic logic [STIMULUS_BITS-1:0] functional_stimulus(input int wrapper, input bit write,
                                                                   input int write_address, input bit read,
                                                                   input int read_address, input logic [63:0] word);
    logic [STIMULUS_BITS-1:0] value = STIMULUS_BITS'(word) << control_bits(wrapper);
    int width = ADDRESS_BITS[wrapper];
    if (DUAL_PORT[wrapper]) begin
      value |= STIMULUS_BITS'(write);
      value |= STIMULUS_BITS'(write_address) << 1;
      value |= STIMULUS_BITS'(read) << (width + 1);
      value |= STIMULUS_BITS'(read_address) << (width + 2);
    end else begin
      value |= STIMULUS_BITS'(write | read);
      value |= STIMULUS_BITS'(write) << 1;
      value |= STIMULUS_BITS'(write_address) << 2;
    end
    return value;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endfunction

  // one capture of the bypass register
  task automatic capture(input int wrapper, input logic [STIMULUS_BITS-1:0] value, output logic [63:0] captured);
    stimulus[wrapper] = value;
    @(negedge clk);
    captured = rdata[wrapper];
  endtask

  // test mode: every input bit flipped alone must change the captured word
  task automatic test_bypass(input int wrapper);
    logic [STIMULUS_BITS-1:0] base;
    logic [63:0] first;
    logic [63:0] second;
    int total = control_bits(wrapper) + DATA_BITS[wrapper];

    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < total; index++) begin
        base = pattern == 0 ? '0 : random_stimulus(wrapper);
        capture(wrapper, base, first);
        capture(wrapper, base ^ (STIMULUS_BITS'(1) << index), second);
        check(!$isunknown(first) && !$isunknown(second) && first != second,
              $sformatf("%s bypass: %s does not reach the read data (%h, %h)", NAMES[wrapper],
                        bit_name(wrapper, index), first, second));
      end
    end
  endtask

  // functional mode: read data are the macro's, and the macro holds what was written
  task automatic test_functional(input int wrapper);
    logic [63:0] memory [int];
    logic [63:0] expected;
    logic [63:0] word;
    int address [ADDRESS_POOL];
    int width = ADDRESS_BITS[wrapper];
    int write_address;
    int read_address;
    bit write;
    bit read;
    bit expect_read;

    for (int i = 0; i < ADDRESS_POOL; i++) begin
      address[i] = (i * 37 + wrapper * 11) % (1 << width);
    end

    // fill the pool first, so every later read has a defined word
    for (int i = 0; i < ADDRESS_POOL; i++) begin
      word = random_word(wrapper);
      stimulus[wrapper] = functional_stimulus(wrapper, 1'b1, address[i], 1'b0, 0, word);
      memory[address[i]] = word;
      @(negedge clk);
    end

    expect_read = 1'b0;
    expected = '0;
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
      write = $urandom_range(1, 0) == 1;
      read = $urandom_range(1, 0) == 1;
      write_address = address[$urandom_range(ADDRESS_POOL - 1, 0)];
      read_address = address[$urandom_range(ADDRESS_POOL - 1, 0)];
      word = random_word(wrapper);
      if (!DUAL_PORT[wrapper]) begin
        read = write | read;
        read_address = write_address;
      end
      stimulus[wrapper] = functional_stimulus(wrapper, write, write_address, read, read_address, word);

      // a read in the cycle of a write to the same word returns the old word
      if (read) begin
        expected = memory[read_address];
        expect_read = 1'b1;
      end
      if (write) begin
        memory[write_address] = word;
      end
      @(negedge clk);

      if (expect_read) begin
        check(rdata[wrapper] === expected && rdata[wrapper] === macro_rdata[wrapper],
              $sformatf("%s functional: cycle %0d read data %h, macro %h, expected %h", NAMES[wrapper], cycle,
                        rdata[wrapper], macro_rdata[wrapper], expected));
      end
    end
  endtask

  initial begin
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      stimulus[wrapper] = '0;
    end

    repeat (2) @(negedge clk);

    test_mode = 1'b1;
    @(negedge clk);
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      test_bypass(wrapper);
    end

    test_mode = 1'b0;
    @(negedge clk);
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++) begin
      test_functional(wrapper);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "bypass_tb failed");
  end

endmodule
