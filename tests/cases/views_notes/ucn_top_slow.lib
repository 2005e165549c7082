/* ucn_top_slow.lib of run clean_2t, cut to its clock pins */
library (ucn_top_slow) {
  time_unit : "1ps";
  cell ("ucn_top") {
    pin ("adc_clk") {
      direction : input;
      clock : true;
      capacitance : 14.8918;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("179.69511");
        }
        cell_fall (scalar) {
          values("193.42439");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("340.20428");
        }
        cell_fall (scalar) {
          values("367.53534");
        }
      }
    }
    pin ("chain_rx_clk") {
      direction : input;
      clock : true;
      capacitance : 10.0425;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("135.15311");
        }
        cell_fall (scalar) {
          values("146.13521");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("194.04536");
        }
        cell_fall (scalar) {
          values("208.28661");
        }
      }
    }
    pin ("chain_tx_clk") {
      direction : input;
      clock : true;
      capacitance : 9.3891;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("79.66939");
        }
        cell_fall (scalar) {
          values("85.41923");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("100.26212");
        }
        cell_fall (scalar) {
          values("106.29664");
        }
      }
    }
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 11.6294;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("41.30673");
        }
        cell_fall (scalar) {
          values("43.87996");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("403.83075");
        }
        cell_fall (scalar) {
          values("432.11597");
        }
      }
    }
  }
}
