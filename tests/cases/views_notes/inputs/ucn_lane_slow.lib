/* ucn_lane_slow.lib of run clean_8, cut to its clock pins */
library (ucn_lane) {
  time_unit                      : "1ps";
  cell ("ucn_lane") {
    area : 3073.451 
    is_macro_cell : true;
    pin("adc_clk") {
      direction : input;
      clock : true;
      capacitance : 4.8667;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("101.06491");
        }
        cell_fall(scalar) {
          values("119.46178");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("110.35229");
        }
        cell_fall(scalar) {
          values("128.29115");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 6.6612;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("156.68370");
        }
        cell_fall(scalar) {
          values("179.20737");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("186.49045");
        }
        cell_fall(scalar) {
          values("206.66980");
        }
      }
    }
  }
}
