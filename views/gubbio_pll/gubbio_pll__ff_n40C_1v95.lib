/* Gubbio-MBF PLL, corner ff_n40C_1v95 */
library (gubbio_pll__ff_n40C_1v95) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, pf) ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_fall : 80 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  default_max_transition : 1.5 ;

  nom_process : 1 ;
  nom_voltage : 1.95 ;
  nom_temperature : -40 ;
  operating_conditions (ff_n40C_1v95) {
    process : 1 ;
    voltage : 1.95 ;
    temperature : -40 ;
    tree_type : balanced_tree ;
  }
  default_operating_conditions : ff_n40C_1v95 ;

  voltage_map (VDDA, 1.95) ;
  voltage_map (VSSA, 0) ;

  type (trim3) {
    base_type : array ;
    data_type : bit ;
    bit_width : 3 ;
    bit_from : 2 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (band2) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (gubbio_pll) {
    area : 22500 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;

    /* The 3 mA analog supply current is counted as macro power, not here. */
    cell_leakage_power : 0 ;

    pg_pin (VDDA) {
      voltage_name : VDDA ;
      pg_type : primary_power ;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA ;
      pg_type : primary_ground ;
    }

    pin (ref_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.012 ;
      max_transition : 0.5 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
    }

    pin (pll_en) {
      direction : input ;
      capacitance : 0.004 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("2.0") ; }
        fall_constraint (scalar) { values ("2.0") ; }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.5") ; }
        fall_constraint (scalar) { values ("0.5") ; }
      }
    }

    bus (cp_trim) {
      bus_type : trim3 ;
      direction : input ;
      capacitance : 0.004 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("2.0") ; }
        fall_constraint (scalar) { values ("2.0") ; }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.5") ; }
        fall_constraint (scalar) { values ("0.5") ; }
      }
    }

    bus (vco_band) {
      bus_type : band2 ;
      direction : input ;
      capacitance : 0.004 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("2.0") ; }
        fall_constraint (scalar) { values ("2.0") ; }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.5") ; }
        fall_constraint (scalar) { values ("0.5") ; }
      }
    }

    /* The PLL locks its output's rising edge to its reference's at its own
       pins. The arc gives that phase, 0.1 ns at this corner (0.0 at ss to
       0.1 at ff), for core_clk, which the SDC generates from ref_clk. */
    pin (clk_out) {
      direction : output ;
      clock : true ;
      max_capacitance : 0.15 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "ref_clk" ;
        timing_sense : positive_unate ;
        timing_type : combinational ;
        cell_rise (scalar) { values ("0.1") ; }
        cell_fall (scalar) { values ("0.1") ; }
        rise_transition (scalar) { values ("0.1") ; }
        fall_transition (scalar) { values ("0.1") ; }
      }
    }

    /* lock changes after a reference edge and is asynchronous to every
       other clock. The arc only gives the pin a start for its bounds. */
    pin (lock) {
      direction : output ;
      max_capacitance : 0.05 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("0.55") ; }
        cell_fall (scalar) { values ("0.55") ; }
        rise_transition (scalar) { values ("0.15") ; }
        fall_transition (scalar) { values ("0.15") ; }
      }
    }
  }
}
