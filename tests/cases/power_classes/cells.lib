/* Cells of the small case (a test input, not the kit's views) */
library (tiny) {
  capacitive_load_unit (1, ff);
  cell (BUFx4_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 1.0; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (HB1xp67_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (NAND2xp33_ASAP7_75t_R) {
    pin (A) { direction : input; capacitance : 0.4; }
    pin (B) { direction : input; capacitance : 0.4; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (ENA) { direction : input; capacitance : 0.3; }
    pin (SE) { direction : input; capacitance : 0.3; }
    pin (CLK) { direction : input; capacitance : 1.0; }
    pin (GCLK) { direction : output; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; capacitance : 0.5; }
    pin (D) { direction : input; capacitance : 0.5; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (TIELOx1_ASAP7_75t_R) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (TAPCELL_ASAP7_75t_R) {
  }
}
