library (bharani_typ) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  nom_process                    : 1.0;
  nom_temperature                : 25.0;
  nom_voltage                    : 1.20;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02000,  0.10000");
  }

  cell ("bharani") {
    is_macro_cell : true;
    pin("ahb_hsel") {
      direction : input;
      timing() {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.12611");
        }
        fall_constraint(scalar) {
          values("0.16277");
        }
      }
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.12875");
        }
        fall_constraint(scalar) {
          values("0.10950");
        }
      }
    }
    pin("bist_done") {
      direction : output;
      timing() {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("2.17300,2.22950,2.46100");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("0.04077,0.10100,0.41200");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("2.03400,2.09000,2.27600");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("0.03445,0.08300,0.31100");
        }
      }
    }
    pin("bist_start") {
      direction : input;
      timing() {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.70120");
        }
        fall_constraint(scalar) {
          values("0.64780");
        }
      }
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.48402");
        }
        fall_constraint(scalar) {
          values("-0.45611");
        }
      }
    }
    pin("clk_fab") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.09000");
        }
      }
    }
    pin("irq") {
      direction : output;
      timing() {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("2.15400,2.21100,2.45300");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("0.03980,0.10000,0.41000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("2.28100,2.33800,2.55900");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02000,  0.10000");
          values("0.03347,0.08200,0.30900");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
  }
}
