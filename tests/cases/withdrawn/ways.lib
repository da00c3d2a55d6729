library (bank_ways) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (fakeram_256x128) {
    area : 1003.2;
    pin (clk) {
      direction : input;
      capacitance : 1.0;
    }
  }
}
