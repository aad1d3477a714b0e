/* A partition view cut down to one clock pin and one input: the case that the view check passes. */
library (case_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("case") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("150.0"); }
        cell_fall (scalar) { values ("160.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("200.0"); }
        cell_fall (scalar) { values ("210.0"); }
      }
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
