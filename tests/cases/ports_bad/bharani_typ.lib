library (bharani_typ) {
  comment : "Written by tests/cases/ports_bad/make_cases.py with flat_model.py, faults added";
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  voltage_map (VDD, 1.2);
  voltage_map (VSS, 0.0);
  lu_table_template (constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.05, 0.4");
    index_2 ("0.02, 0.2, 0.8");
  }
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.05, 0.4");
    index_2 ("0.002, 0.02, 0.15");
  }
  lu_table_template (tree) {
    variable_1 : input_net_transition;
    index_1 ("0.05, 0.4");
  }
  cell (bharani) {
    area : 10000.000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin ("ahb_hsel") {
      direction : input;
      capacitance : 0.005400;
      timing () {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint (constraint) {
          values ("0.39600, 0.45000, 0.63000", \
            "0.32600, 0.38000, 0.56000");
        }
        fall_constraint (constraint) {
          values ("0.40600, 0.46000, 0.64000", \
            "0.33600, 0.39000, 0.57000");
        }
      }
      timing () {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint (constraint) {
          values ("0.90850, 0.87250, 0.75250", \
            "0.99600, 0.96000, 0.84000");
        }
        fall_constraint (constraint) {
          values ("0.89850, 0.86250, 0.74250", \
            "0.98600, 0.95000, 0.83000");
        }
      }
    }
    pin ("clk_fab") {
      direction : input;
      clock : true;
      capacitance : 0.159200;
      timing () {
        related_pin : "clk_fab";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (tree) {
          values ("1.41500, 1.52000");
        }
        cell_fall (tree) {
          values ("1.31500, 1.42000");
        }
      }
      timing () {
        related_pin : "clk_fab";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (tree) {
          values ("1.27350, 1.36800");
        }
        cell_fall (tree) {
          values ("1.17350, 1.26800");
        }
      }
    }
    pin ("irq") {
      direction : output;
      timing (latest) {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay) {
          values ("2.52300, 2.89500, 3.11500", \
            "2.62800, 2.70000, 3.22000");
        }
        rise_transition (delay) {
          values ("0.04200, 0.15000, 0.93000", \
            "0.04200, 0.15000, 0.93000");
        }
        cell_fall (delay) {
          values ("2.50300, 2.57500, 3.09500", \
            "2.60800, 2.68000, 3.20000");
        }
        fall_transition (delay) {
          values ("0.03360, 0.12000, 0.74400", \
            "0.03360, 0.12000, 0.74400");
        }
      }
      timing (earliest) {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        timing_sense : non_unate;
        sdf_cond : "earliest";
        cell_rise (delay) {
          values ("1.92010, 1.98850, 2.48250", \
            "2.00760, 2.07600, 2.57000");
        }
        rise_transition (delay) {
          values ("0.04200, 0.15000, 0.93000", \
            "0.04200, 0.15000, 0.93000");
        }
        cell_fall (delay) {
          values ("1.90010, 1.96850, 2.46250", \
            "1.98760, 2.05600, 2.55000");
        }
        fall_transition (delay) {
          values ("0.03360, 0.12000, 0.74400", \
            "0.03360, 0.12000, 0.74400");
        }
      }
    }
    pin ("scan_en") {
      direction : input;
      capacitance : 0.031000;
    }
    pin ("scan_mode") {
      direction : input;
      capacitance : 0.000000;
    }
  }
}
