library (partition_block) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1 ;
  nom_voltage : 1.08 ;
  nom_temperature : 125 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_upper_threshold_pct_fall : 80 ;

  cell (partition_block) {
    area : 1219.28 ;
    is_macro_cell : true ;
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.01 ;
    }
  }
}
