# CLOCKS
create_clock -name clk_scan -period 40.0 [get_ports fabric_clk]
create_clock -name clk_ref -period 51.44 [get_ports ref_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.6 [get_clocks {clk_scan clk_ref}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan capture: both bypass muxes pass fabric_clk, so clk_scan reaches the core, fabric and SPI trees alike. scan_en
# is left free and timed as a scan input, so its setup and hold are checked at every SCE pin and at the inferred
# clock gates' test enables, for the change into capture and back into shift.
set_case_analysis 1 [get_ports test_mode]

# The timer carries no constant through a pad cell, so the pad's core-side pin is held as well.
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The PLL supply pads have a typical view alone, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_cells {u_pad_vddpll u_pad_vsspll}]
set_timing_derate -late 1.10 -cell_delay [get_cells {u_pad_vddpll u_pad_vsspll}]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# PORTS
# Port budgets count from the clock at its pin, so the delays name the clock alone and no reference register.
# In test mode rst_n bypasses the reset synchronizers and reaches every flop's reset pin. The tester drives it on the
# scan clock, so it stays a scan input, with recovery and removal checked at every flop, rather than a crossing.
set scan_inputs [all_inputs -no_clocks]
set scan_outputs [all_outputs]
set_input_delay -clock clk_scan -max 9.0 $scan_inputs
set_input_delay -clock clk_scan -min 2.0 $scan_inputs
set_output_delay -clock clk_scan -max 8.0 $scan_outputs
set_output_delay -clock clk_scan -min 0.0 $scan_outputs

# CLOCK CROSSINGS
# The PLL keeps its reference while it is bypassed, and its lock flag enters the lock synchronizer and the pll_lock
# pad asynchronously. One scan period bounds the wire in place of a setup check, and hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_scan]
