/* ============================================================================ */
/* views_case_fast.lib  Timing model of the views check case, cut short */
/* ============================================================================ */
library (views_case_fast) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1uA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : -40.0;
  nom_voltage                    : 1.32;

  cell (views_case) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0030;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.30");
        }
        cell_fall(scalar) {
          values("0.30");
        }
