/* ============================================================================ */
/* views_case_typ.lib  Timing model of the views check case */
/* ============================================================================ */
library (views_case_typ) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1uA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 25.0;
  nom_voltage                    : 1.20;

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
          values("0.41");
        }
        cell_fall(scalar) {
          values("0.41");
        }
        rise_transition(scalar) {
          values("0.05");
        }
        fall_transition(scalar) {
          values("0.05");
        }
      }
    }
    pin("a") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.08");
        }
        fall_constraint(scalar) {
          values("0.08");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
