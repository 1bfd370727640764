library (mcp_SS) {
  comment : "An excerpt of the SS model whose div_sync rise setup is 25 ps over STA's figure, as a driving cell counted into the arc would make it.";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  time_unit : "1ps";
  voltage_unit : "1v";
  type ("flexo_tap_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("mcp") {
    area : 42396.307;
    cell_leakage_power : 4439370706.7;
    is_macro_cell : true;
    pin("clk_1g") {
      direction : input;
      clock : true;
      capacitance : 0.6078;
    }
    pin("div_sync") {
      direction : input;
      capacitance : 0.6395;
      timing() {
        related_pin : "clk_1g";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("300.71000");
        }
        fall_constraint(scalar) {
          values("333.86100");
        }
      }
      timing() {
        related_pin : "clk_1g";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-163.98600");
        }
        fall_constraint(scalar) {
          values("-162.71700");
        }
      }
    }
    bus("flexo_tap_data") {
      bus_type : flexo_tap_data;
      direction : input;
    pin("flexo_tap_data[0]") {
      direction : input;
      capacitance : 1.8911;
      timing() {
        related_pin : "clk_1g";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("311.95800");
        }
        fall_constraint(scalar) {
          values("292.00000");
        }
      }
      timing() {
        related_pin : "clk_1g";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-212.84100");
        }
        fall_constraint(scalar) {
          values("-184.53300");
        }
      }
    }
    }
  }
}
