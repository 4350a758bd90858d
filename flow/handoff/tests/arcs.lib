/* Hand-written model of two ports for the own test of arc_check.py. */
library(arcs) {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 10.0, 20.0");
  }
  cell(arcs) {
    pin("data_in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("21.0"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("100.0"); }
        fall_constraint(scalar) { values("101.0"); }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 6.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) { values("300.0, 310.0, 320.0"); }
        cell_fall(template_1) { values("290.0, 300.0, 310.0"); }
      }
    }
  }
}
