library (pectolite_bond_pad) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1pW" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1.0 ;
  nom_temperature : 25.0 ;
  nom_voltage : 1.2 ;
  input_threshold_pct_rise : 50.0 ;
  input_threshold_pct_fall : 50.0 ;
  output_threshold_pct_rise : 50.0 ;
  output_threshold_pct_fall : 50.0 ;
  slew_lower_threshold_pct_rise : 20.0 ;
  slew_lower_threshold_pct_fall : 20.0 ;
  slew_upper_threshold_pct_rise : 80.0 ;
  slew_upper_threshold_pct_fall : 80.0 ;

  cell (pectolite_bond_pad) {
    pad_cell : true ;
    area : 5390.0 ;
    dont_use : true ;
    dont_touch : true ;
    pin (pad) {
      direction : inout ;
      is_pad : true ;
      capacitance : 0.0 ;
    }
  }
}
