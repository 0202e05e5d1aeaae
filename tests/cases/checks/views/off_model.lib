/* Cut down from a model of make views: three pins, tables of two points. */
library (eqs_top_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.3797,5.76,46.08");
  }
  cell (eqs_top) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.7425;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 1.0690;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("208.19,202.77",\
                 "220.66,215.24");
        }
        fall_constraint(constraint_2x2) {
          values("204.57,199.26",\
                 "217.04,211.74");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-135.15,-129.16",\
                 "-146.43,-140.43");
        }
        fall_constraint(constraint_2x2) {
          values("-121.22,-115.36",\
                 "-132.5,-126.63");
        }
      }
    }
    pin("eg_valid") {
      direction : output;
      capacitance : 0.3797;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x3) {
          values("408.46,423.75,528.95",\
                 "435.36,450.65,555.85");
        }
        cell_fall(delay_2x3) {
          values("408.14,420.78,508.14",\
                 "435.04,447.68,535.04");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
          values("427.86,443.11,548.31",\
                 "454.73,469.98,575.17");
        }
        cell_fall(delay_2x3) {
          values("427.16,439.8,527.15",\
                 "454.03,466.67,554.02");
        }
      }
    }
  }
}
