/* ucn_lane_fast.lib of run clean_8, cut to its clock pins */
library (ucn_lane) {
  time_unit                      : "1ps";
  cell ("ucn_lane") {
    area : 3073.451 
    is_macro_cell : true;
    pin("adc_clk") {
      direction : input;
      clock : true;
      capacitance : 5.2884;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("57.95313");
        }
        cell_fall(scalar) {
          values("60.67058");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("65.66374");
        }
        cell_fall(scalar) {
          values("68.41949");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 7.0829;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("93.08223");
        }
        cell_fall(scalar) {
          values("97.12042");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("113.56645");
        }
        cell_fall(scalar) {
          values("117.86871");
        }
      }
    }
  }
}
