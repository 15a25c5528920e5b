/* bad_slow.lib : slow view of the small block */
library (bad_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template (delay_1) {
    variable_1 : input_net_transition;
    index_1 ("0.01, 0.5");
  }
  cell (bad) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (a) {
      direction : input;
      capacitance : 0.002;
    }
    pin (b) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_1) {
          values ("0.40, 0.55");
        }
        cell_fall (delay_1) {
          values ("0.38, 0.52");
        }
        rise_transition (delay_1) {
          values ("0.05, 0.10");
        }
        fall_transition (delay_1) {
          values ("0.05, 0.10");
        }
      }
    }
  }
}
