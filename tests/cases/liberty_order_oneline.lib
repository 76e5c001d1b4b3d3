/* Liberty order case, written by hand for make liberty-cases: a pin group on one line, which the script cannot take apart */
library (order_case) {
  time_unit : "1ps";
  cell ("order_case") {
    pin("test_en") {
      direction : input;
      capacitance : 2.0;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("30.0");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
      }
    }
    pin("spare_in") { direction : input; }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50.0");
        }
      }
    }
  }
}
