/* PLL macro, slow_1p08V_125C */
library (pll130_slow_1p08V_125C) {
  comment : "PLL macro timing view";
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  default_fanout_load : 1;
  default_input_pin_cap : 0.006;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0.006;
  default_max_transition : 2.5074;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  type (pll130_ndiv) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (pll130_mdiv) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  lu_table_template (pll130_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.005, 0.05, 0.1");
  }
  voltage_map (VDDA, 1.08);
  voltage_map (VSSA, 0);

  cell (pll130) {
    area : 32000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 6480000000;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (REF) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (CLK) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (EN) {
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    bus (NDIV) {
      bus_type : pll130_ndiv;
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    bus (MDIV) {
      bus_type : pll130_mdiv;
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      /* LOCK comes from the lock detector's flop on REF, 1.1 ns after the rising edge at 5 fF.
         Its fall when EN is cleared has no arc, since it is asynchronous. */
      timing () {
        related_pin : "REF";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (pll130_load) {
          values ("1.10, 1.25, 1.40");
        }
        cell_fall (pll130_load) {
          values ("1.10, 1.25, 1.40");
        }
        rise_transition (pll130_load) {
          values ("0.10, 0.38, 0.70");
        }
        fall_transition (pll130_load) {
          values ("0.10, 0.38, 0.70");
        }
      }
    }
  }
}
