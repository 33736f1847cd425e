library (bharani_slow) {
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
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map (VDD, 1.08);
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
      capacitance : 0.008640;
      timing () {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint (constraint) {
          values ("0.63360, 0.72000, 1.00800", \
            "0.52160, 0.60800, 0.89600");
        }
        fall_constraint (constraint) {
          values ("0.64360, 0.73000, 1.01800", \
            "0.53160, 0.61800, 0.90600");
        }
      }
      timing () {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint (constraint) {
          values ("1.45360, 1.39600, 1.20400", \
            "1.59360, 1.53600, 1.34400");
        }
        fall_constraint (constraint) {
          values ("1.44360, 1.38600, 1.19400", \
            "1.58360, 1.52600, 1.33400");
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
          values ("2.26400, 2.43200");
        }
        cell_fall (tree) {
          values ("2.16400, 2.33200");
        }
      }
      timing () {
        related_pin : "clk_fab";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (tree) {
          values ("2.03760, 2.18880");
        }
        cell_fall (tree) {
          values ("1.93760, 2.08880");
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
          values ("4.03680, 4.15200, 4.98400", \
            "4.20480, 4.32000, 5.15200");
        }
        rise_transition (delay) {
          values ("0.06720, 0.24000, 1.48800", \
            "0.06720, 0.24000, 1.48800");
        }
        cell_fall (delay) {
          values ("4.01680, 4.13200, 4.96400", \
            "4.18480, 4.30000, 5.13200");
        }
        fall_transition (delay) {
          values ("0.05376, 0.19200, 1.19040", \
            "0.05376, 0.19200, 1.19040");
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
