/* ucn_top_fast.lib of run clean_2t, cut to its clock pins, without the
   max_clock_tree_path of chain_tx_clk */
library (ucn_top_fast) {
  time_unit : "1ps";
  cell ("ucn_top") {
    pin ("adc_clk") {
      direction : input;
      clock : true;
      capacitance : 15.3178;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("118.06886");
        }
        cell_fall (scalar) {
          values("123.07800");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("235.08969");
        }
        cell_fall (scalar) {
          values("252.05215");
        }
      }
    }
    pin ("chain_rx_clk") {
      direction : input;
      clock : true;
      capacitance : 10.9566;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("98.31964");
        }
        cell_fall (scalar) {
          values("105.11559");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("150.93451");
        }
        cell_fall (scalar) {
          values("165.33885");
        }
      }
    }
    pin ("chain_tx_clk") {
      direction : input;
      clock : true;
      capacitance : 10.3032;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("50.98443");
        }
        cell_fall (scalar) {
          values("52.55529");
        }
      }
    }
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 12.0864;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("31.24706");
        }
        cell_fall (scalar) {
          values("33.17818");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("279.75653");
        }
        cell_fall (scalar) {
          values("303.02094");
        }
      }
    }
  }
}
