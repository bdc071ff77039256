library (clkmul_pll_typ_1p20V_25C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.005;
  default_input_pin_cap : 0.005;
  default_output_pin_cap : 0;
  default_max_transition : 0.4;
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
  nom_temperature : 25;
  nom_voltage : 1.20;
  voltage_map (VDDPLL, 1.20);
  voltage_map (VSSPLL, 0);
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.20;
  }
  default_operating_conditions : typ_1p20V_25C;

  lu_table_template (load_2) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.1");
  }

  cell (clkmul_pll) {
    area : 62500;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The supply draws a steady 4 mA, so it is given as leakage on VDDPLL. */
    cell_leakage_power : 4800000000;
    leakage_power () {
      related_pg_pin : VDDPLL;
      value : 4800000000;
    }

    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : VDDPLL;
    }
    pg_pin (VSSPLL) {
      pg_type : primary_ground;
      voltage_name : VSSPLL;
    }

    pin (REF_CLK) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 0.4;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* A clock source, so no arc from REF_CLK. */
    pin (CLK_OUT) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* The lock detector sets LOCK on a reference edge, which gives it an arrival. It is asynchronous to every
       other clock, and a lock loss drops it without a reference edge. */
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "REF_CLK";
        timing_type : rising_edge;
        cell_rise (load_2) {
          values ("0.750, 0.900");
        }
        cell_fall (load_2) {
          values ("0.750, 0.900");
        }
        rise_transition (load_2) {
          values ("0.038, 0.262");
        }
        fall_transition (load_2) {
          values ("0.038, 0.262");
        }
      }
    }
  }
}
