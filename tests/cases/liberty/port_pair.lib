/* Timing model of port_pair.v under port_pair.sdc at SS, in the form of the
   block's models. The values are OpenSTA's timing of the netlist. Setup and
   hold hold the SDC's derates, and the clock-to-output arcs none. Early times
   stand in the groups with an sdf_cond. */
library (port_pair_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.63;
  nom_temperature : 100.0;

  lu_table_template(load_3) {
    variable_1 : total_output_net_capacitance;
    index_1("1,4,16");
  }

  cell ("port_pair") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.84");
        }
        fall_constraint(scalar) {
          values("2.55");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("5.18");
        }
        fall_constraint(scalar) {
          values("24.40");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(load_3) {
          values("114.31,126.09,164.75");
        }
        cell_fall(load_3) {
          values("112.23,121.64,151.22");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_3) {
          values("119.12,131.50,170.26");
        }
        cell_fall(load_3) {
          values("116.78,126.83,156.67");
        }
      }
    }
  }
}
