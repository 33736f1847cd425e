library (bharani_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0.0);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100, 0.02340, 0.30000");
  }

  cell ("bharani") {
    area : 28000.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin("ahb_hsel") {
      direction : input;
      capacitance : 0.0022;
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.12");
        }
      }
    }
    pin("clk_fab") {
      direction : input;
      capacitance : 0.0750;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.05");
        }
      }
    }
    pin("irq") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.02340, 0.30000");
          values("2.45, 2.52, 3.30");
        }
      }
    }
  }
}
