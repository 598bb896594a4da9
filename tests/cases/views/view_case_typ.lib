library (view_case_typ) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("view_case") {
    area : 1050.0;
    is_macro_cell : true;
    pg_pin ("VDD") {
      pg_type : primary_power;
    }
    pg_pin ("VSS") {
      pg_type : primary_ground;
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin ("rst_n") {
      direction : input;
      capacitance : 0.6;
    }
    pin ("sync_in") {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("22");
        }
      }
    }
    bus ("data_in") {
      bus_type : data_in;
      direction : input;
      capacitance : 0.5;
    }
    bus ("data_out") {
      bus_type : data_out;
      direction : output;
      pin ("data_out[3:0]") {
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) {
            values ("80");
          }
          cell_fall (scalar) {
            values ("85");
          }
        }
      }
    }
    pin ("valid") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("75");
        }
        cell_fall (scalar) {
          values ("78");
        }
      }
    }
  }
}
