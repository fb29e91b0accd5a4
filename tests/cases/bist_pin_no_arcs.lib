/* bist_pin_no_arcs.lib  Model whose BIST start pin has no timing arc */
library (saumur_vbr_bad) {
  cell (saumur_vbr) {
    pin ("test_bist_en") {
      direction : input;
      capacitance : 0.7914;
    }
    pin ("test_bist_done") {
      direction : output;
      capacitance : 0.2554;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
  }
}
