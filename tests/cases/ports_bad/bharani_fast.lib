library (bharani_fast) {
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
  nom_temperature : -40.0;
  nom_voltage : 1.32;
  voltage_map (VDD, 1.32);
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
      capacitance : 0.003780;
      timing () {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint (constraint) {
          values ("0.27720, 0.31500, 0.44100", \
            "0.22820, 0.26600, 0.39200");
        }
        fall_constraint (constraint) {
          values ("0.28720, 0.32500, 0.45100", \
            "0.23820, 0.27600, 0.40200");
        }
      }
      timing () {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint (constraint) {
          values ("0.63595, 0.61075, 0.52675", \
            "0.69720, 0.67200, 0.58800");
        }
        fall_constraint (constraint) {
          values ("0.62595, 0.60075, 0.51675", \
            "0.68720, 0.66200, 0.57800");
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
          values ("0.99050, 1.06400");
        }
        cell_fall (tree) {
          values ("0.89050, 0.96400");
        }
      }
      timing () {
        related_pin : "clk_fab";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (tree) {
          values ("0.89145, 0.95760");
        }
        cell_fall (tree) {
          values ("0.79145, 0.85760");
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
          values ("1.76610, 1.81650, 2.18050", \
            "1.83960, 1.89000, 2.25400");
        }
        rise_transition (delay) {
          values ("0.02940, 0.10500, 0.65100", \
            "0.02940, 0.10500, 0.65100");
        }
        cell_fall (delay) {
          values ("1.74610, 1.79650, 2.16050", \
            "1.81960, 1.87000, 2.23400");
        }
        fall_transition (delay) {
          values ("0.02352, 0.08400, 0.52080", \
            "0.02352, 0.08400, 0.52080");
        }
      }
      timing (earliest) {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        timing_sense : non_unate;
        sdf_cond : "earliest";
        cell_rise (delay) {
          values ("1.34407, 1.39195, 1.73775", \
            "1.40532, 1.45320, 1.79900");
        }
        rise_transition (delay) {
          values ("0.02940, 0.10500, 0.65100", \
            "0.02940, 0.10500, 0.65100");
        }
        cell_fall (delay) {
          values ("1.32407, 1.37195, 1.71775", \
            "1.38532, 1.43320, 1.77900");
        }
        fall_transition (delay) {
          values ("0.02352, 0.08400, 0.52080", \
            "0.02352, 0.08400, 0.52080");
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
