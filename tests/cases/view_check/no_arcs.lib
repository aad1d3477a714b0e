/* The same view with its pins and no timing group, as the FF view of slice ECO 6 came out: the check fails. */
library (case_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("case") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("data_in") {
      direction : input;
      capacitance : 1.0;
    }
  }
}
