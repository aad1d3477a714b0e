/* The view with its data arc and no clock_tree_path arc: the check fails when the view follows the tree. */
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
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5.0"); }
        fall_constraint (scalar) { values ("5.0"); }
      }
    }
  }
}
