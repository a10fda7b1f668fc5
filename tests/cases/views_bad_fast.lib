library (lce_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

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
    pin("hw_ready") {
      direction : output;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "mclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("104.27,108.39,127.04,237.14,384.14");
        }
        cell_fall(template_1) {
 values("98.62,101.96,116.25,199.44,310.49");
        }
      }
    }
  }
}
