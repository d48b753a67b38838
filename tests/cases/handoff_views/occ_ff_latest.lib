/* Written by tests/cases/handoff_views/make_cases.py. */
library (occ_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_voltage : 0.77;
  nom_temperature : 0;
  lu_table_template(load_table) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5, 5, 20, 50");
  }
  lu_table_template(check_table) {
    variable_1 : related_pin_transition;
    index_1("20");
  }
  cell (occ) {
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin("clk_core") {
      direction : input;
      capacitance : 1.0000;
      clock : true;
    }
    pin("clk_reg") {
      direction : input;
      capacitance : 1.0000;
      clock : true;
    }
    pin("m_axis_tready") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_table) {
          values ("70.00");
        }
        fall_constraint(check_table) {
          values ("70.00");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check_table) {
          values ("-40.00");
        }
        fall_constraint(check_table) {
          values ("-40.00");
        }
      }
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check_table) {
          values ("-60.00");
        }
        fall_constraint(check_table) {
          values ("-60.00");
        }
      }
    }
    pin("s_axis_tready") {
      direction : output;
      capacitance : 0.3000;
      max_capacitance : 60.0;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_table) {
          values ("230.30, 233.00, 242.00, 260.00");
        }
        rise_transition(load_table) {
          values ("10.50, 15.00, 30.00, 60.00");
        }
        cell_fall(load_table) {
          values ("228.30, 231.00, 240.00, 258.00");
        }
        fall_transition(load_table) {
          values ("10.50, 15.00, 30.00, 60.00");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      capacitance : 0.3000;
      max_capacitance : 60.0;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_table) {
          values ("200.30, 203.00, 212.00, 230.00");
        }
        rise_transition(load_table) {
          values ("10.50, 15.00, 30.00, 60.00");
        }
        cell_fall(load_table) {
          values ("198.30, 201.00, 210.00, 228.00");
        }
        fall_transition(load_table) {
          values ("10.50, 15.00, 30.00, 60.00");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 0.3000;
      max_capacitance : 60.0;
      timing() {
        related_pin : "clk_reg";
        timing_type : rising_edge;
        cell_rise(load_table) {
          values ("70.30, 73.00, 82.00, 100.00");
        }
        rise_transition(load_table) {
          values ("10.50, 15.00, 30.00, 60.00");
        }
        cell_fall(load_table) {
          values ("68.30, 71.00, 80.00, 98.00");
        }
        fall_transition(load_table) {
          values ("10.50, 15.00, 30.00, 60.00");
        }
      }
    }
  }
}
