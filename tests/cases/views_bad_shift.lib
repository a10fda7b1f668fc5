library (lce_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5145,1.44,2.88,23.04,46.08");
  }

  cell ("lce") {
    area : 9654.246;
    pin("mclk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("rclk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_in[1]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_in[2]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_in[3]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_in[4]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_in[5]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_in[6]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_in[7]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "mclk";
        timing_type : setup_rising;
      }
    }
    pin("scan_out[0]") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("290.12,294.30,313.05,423.16,570.20");
        }
        cell_fall(template_1) {
 values("281.40,284.77,299.11,382.30,493.41");
        }
      }
    }
    pin("scan_out[1]") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("290.12,294.30,313.05,423.16,570.20");
        }
        cell_fall(template_1) {
 values("281.40,284.77,299.11,382.30,493.41");
        }
      }
    }
    pin("scan_out[2]") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("290.12,294.30,313.05,423.16,570.20");
        }
        cell_fall(template_1) {
 values("281.40,284.77,299.11,382.30,493.41");
        }
      }
    }
    pin("scan_out[3]") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("290.12,294.30,313.05,423.16,570.20");
        }
        cell_fall(template_1) {
 values("281.40,284.77,299.11,382.30,493.41");
        }
      }
    }
    pin("scan_out[4]") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("290.12,294.30,313.05,423.16,570.20");
        }
        cell_fall(template_1) {
 values("281.40,284.77,299.11,382.30,493.41");
        }
      }
    }
    pin("scan_out[5]") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("290.12,294.30,313.05,423.16,570.20");
        }
        cell_fall(template_1) {
 values("281.40,284.77,299.11,382.30,493.41");
        }
      }
    }
    pin("scan_out[6]") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("290.12,294.30,313.05,423.16,570.20");
        }
        cell_fall(template_1) {
 values("281.40,284.77,299.11,382.30,493.41");
        }
      }
    }
    pin("scan_out[7]") {
      direction : output;
      max_capacitance : 46.08000;
    }
  }
}
