/* Bad early view: its cell is named apart from the late model's */
library (block_early) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1;
  nom_voltage : 1.6;
  nom_temperature : 100;
  lu_table_template (load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.1");
  }
  cell (block_early) {
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (q) {
      direction : output;
      capacitance : 0.001;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load) { index_1 ("0.001, 0.1"); values ("0.5, 1.0"); }
        cell_fall (load) { index_1 ("0.001, 0.1"); values ("0.6, 1.1"); }
        rise_transition (load) { index_1 ("0.001, 0.1"); values ("0.05, 0.5"); }
        fall_transition (load) { index_1 ("0.001, 0.1"); values ("0.05, 0.5"); }
      }
    }
  }
}
