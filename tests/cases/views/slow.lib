library (ranging_modem_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : 1pW;
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map ("VDD", 1.08);
  voltage_map ("VSS", 0.00);
  type ("frame_in") { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  type ("frame_out") { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  cell ("ranging_modem") {
    is_macro_cell : true;
    pg_pin ("VDD") { pg_type : primary_power; voltage_name : "VDD"; }
    pg_pin ("VSS") { pg_type : primary_ground; voltage_name : "VSS"; }
    pin ("clk_core") { direction : input; clock : true; capacitance : 0.013; timing () { related_pin : "clk_core"; timing_type : minimum_period; rise_constraint (scalar) { values ("7.06"); } fall_constraint (scalar) { values ("7.06"); } } timing () { timing_type : max_clock_tree_path; timing_sense : positive_unate; cell_rise (scalar) { values ("2.26"); } cell_fall (scalar) { values ("2.26"); } } }
    pin ("clk_fabric") { direction : input; clock : true; capacitance : 0.027; timing () { related_pin : "clk_fabric"; timing_type : minimum_period; rise_constraint (scalar) { values ("5.01"); } fall_constraint (scalar) { values ("5.01"); } } timing () { timing_type : max_clock_tree_path; timing_sense : positive_unate; cell_rise (scalar) { values ("0.43"); } cell_fall (scalar) { values ("0.43"); } } }
    pin ("rst_fabric_n") { direction : input; capacitance : 0.01; timing () { related_pin : "clk_fabric"; timing_type : setup_rising; rise_constraint (scalar) { values ("0.22"); } fall_constraint (scalar) { values ("0.22"); } } }
    pin ("link_in_ready") { direction : output; timing () { related_pin : "clk_fabric"; timing_type : rising_edge; cell_rise (scalar) { values ("2.13"); } cell_fall (scalar) { values ("2.12"); } rise_transition (scalar) { values ("0.3"); } fall_transition (scalar) { values ("0.3"); } } }
    bus ("frame_in") {
      bus_type : frame_in;
      direction : input;
      pin ("frame_in[0]") { direction : input; capacitance : 0.049; timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-1.2"); } fall_constraint (scalar) { values ("-1.2"); } } timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("1.7"); } fall_constraint (scalar) { values ("1.7"); } } }
      pin ("frame_in[1]") { direction : input; capacitance : 0.049; timing () { related_pin : "clk_core"; timing_type : setup_rising; rise_constraint (scalar) { values ("-1.2"); } fall_constraint (scalar) { values ("-1.2"); } } timing () { related_pin : "clk_core"; timing_type : hold_rising; rise_constraint (scalar) { values ("1.7"); } fall_constraint (scalar) { values ("1.7"); } } }
    }
    bus ("frame_out") {
      bus_type : frame_out;
      direction : output;
      pin ("frame_out[0]") { direction : output; timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("3.25"); } cell_fall (scalar) { values ("3.2"); } rise_transition (scalar) { values ("0.3"); } fall_transition (scalar) { values ("0.3"); } } }
      pin ("frame_out[1]") { direction : output; timing () { related_pin : "clk_core"; timing_type : rising_edge; cell_rise (scalar) { values ("3.21"); } cell_fall (scalar) { values ("3.18"); } rise_transition (scalar) { values ("0.3"); } fall_transition (scalar) { values ("0.3"); } } }
    }
  }
}
