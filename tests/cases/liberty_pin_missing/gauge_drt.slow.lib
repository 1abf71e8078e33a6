library (gauge_drt_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  nom_voltage : 0.63;

  cell (gauge_drt) {
    pin (clk) {
      direction : input;
      capacitance : 1.2;
    }
  }
}
