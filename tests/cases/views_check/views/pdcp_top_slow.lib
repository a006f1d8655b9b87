/* Timing view of the small block, slow corner, for the check cases */
library (pdcp_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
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
  cell (pdcp_top) {
    area : 400;
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (data_in) {
      direction : input;
      capacitance : 0.6;
    }
    pin (data_out) {
      direction : output;
    }
  }
}
