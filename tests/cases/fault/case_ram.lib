/* A one-bit SRAM seen only at its pins */
library (case_ram) {
  cell (case_ram) {
    memory () {
      type : ram;
      address_width : 1;
      word_width : 1;
    }
    pin (clk) {
      direction : input;
    }
    pin (ce) {
      direction : input;
    }
    pin (addr) {
      direction : input;
    }
    pin (rdata) {
      direction : output;
    }
  }
}
