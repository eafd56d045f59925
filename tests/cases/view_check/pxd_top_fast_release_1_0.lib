/* View check case: the fast view of release 1.0. Its clk pin carries the
   clock-tree path of pxd_top_fast.lib as run release_1_0 wrote it
   (minimum 259.84183 and 273.63474 ps, maximum 175.03413 and 191.21666 ps),
   typed by hand; the input and output are those of the good case
   (pxd_top_fast.lib). Release 1.0 had no earliest-arrival twin, so the
   case gives this file as both views. */
library (pxd_top_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  cell ("pxd_top") {
    pin("clk") {
      direction : input;
      max_transition : 320;
      clock : true;
      capacitance : 5.9566;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("259.84183");
        }
        cell_fall(scalar) {
          values("273.63474");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("175.03413");
        }
        cell_fall(scalar) {
          values("191.21666");
        }
      }
    }
    pin("credit_return") {
      direction : input;
      max_transition : 320;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("30.00000");
        }
        fall_constraint(scalar) {
          values("31.50000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.50000");
        }
        fall_constraint(scalar) {
          values("-18.25000");
        }
      }
    }
    pin("scan_enable") {
      direction : input;
      max_transition : 320;
      capacitance : 1.1;
    }
    pin("warp_valid") {
      direction : output;
      max_capacitance : 89.87;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("300.00000,302.00000,306.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("7.00000,10.00000,18.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("301.00000,303.00000,307.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("6.00000,9.00000,15.00000");
        }
      }
    }
  }
}
