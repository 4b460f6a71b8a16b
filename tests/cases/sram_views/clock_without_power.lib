/* An SRAM view whose clock pin carries no energy, which the copy must refuse */
library(test_ram_16x8) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    power_lut_template(test_ram_16x8_energy) {
        variable_1 : input_transition_time;
        index_1 ("0.01, 0.2");
    }
cell(test_ram_16x8) {
    area : 10.0;
    pin(clk) {
        direction : input;
        capacitance : 0.01;
        clock : true;
    }
    pin(ce_in) {
        direction : input;
        capacitance : 0.005;
        internal_power() {
            rise_power(test_ram_16x8_energy) {
                values ("0.01, 0.01");
            }
            fall_power(test_ram_16x8_energy) {
                values ("0.01, 0.01");
            }
        }
    }
    cell_leakage_power : 10.0;
}
}
