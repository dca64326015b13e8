/* Bond pad of the platform, a view without function */
library (bondpad_70x70) {
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;

  /* The pin is an input as in the platform's LEF, and its load stands in the I/O cell's own view. */
  cell (bondpad_70x70) {
    area : 4900;
    dont_use : true;
    dont_touch : true;
    pad_cell : true;
    pin (pad) {
      direction : input;
      is_pad : true;
      capacitance : 0;
    }
  }
}
