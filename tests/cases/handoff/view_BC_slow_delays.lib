library (tiny_BC_slow_delays) {
  time_unit : "1ps";
  cell (mla_head) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("412.5");
        }
      }
    }
  }
}
