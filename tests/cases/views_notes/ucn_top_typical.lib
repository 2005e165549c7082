/* ucn_top_typical.lib of run clean_2t, cut to its clock pins */
library (ucn_top_typical) {
  time_unit : "1ps";
  cell ("ucn_top") {
    pin ("adc_clk") {
      direction : input;
      clock : true;
      capacitance : 15.0589;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("141.03061");
        }
        cell_fall (scalar) {
          values("148.64110");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("276.01184");
        }
        cell_fall (scalar) {
          values("296.84344");
        }
      }
    }
    pin ("chain_rx_clk") {
      direction : input;
      clock : true;
      capacitance : 10.4062;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("111.01879");
        }
        cell_fall (scalar) {
          values("119.07364");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("165.39946");
        }
        cell_fall (scalar) {
          values("179.32655");
        }
      }
    }
    pin ("chain_tx_clk") {
      direction : input;
      clock : true;
      capacitance : 9.7528;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("60.97956");
        }
        cell_fall (scalar) {
          values("63.82883");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("79.30531");
        }
        cell_fall (scalar) {
          values("83.30503");
        }
      }
    }
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 11.8112;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values("35.05964");
        }
        cell_fall (scalar) {
          values("37.22339");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values("318.15735");
        }
        cell_fall (scalar) {
          values("342.08270");
        }
      }
    }
  }
}
