/* A three-pin lane view at the fast corner, written for the view check's fault case. */
library (xtc_lane_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.32;
  cell ("xtc_lane") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin("bc_valid") {
      direction : input;
      capacitance : 0.01;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.2");
        }
        fall_constraint(scalar) {
          values("0.2");
        }
      }
    }
    pin("rt_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.40");
        }
        cell_fall(scalar) {
          values("0.40");
        }
        rise_transition(scalar) {
          values("0.1");
        }
        fall_transition(scalar) {
          values("0.1");
        }
      }
    }
  }
}
