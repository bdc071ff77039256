source [file dirname [info script]]/setup.tcl

# CORE CLOCK ROOT GATE
# Place of the root clock gate on the core tree at one corner: arrivals at its input and output, its own delay,
# and the sinks behind it, on the final database with that corner's extracted parasitics.
set corner $::env(GATE_CORNER)
set gate_name {u_core.u_clock_reset.u_root_gate.u_cell}

switch $corner {
  slow_1p08V_125C { set names {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} }
  typ_1p20V_25C { set names {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} }
  fast_1p32V_m40C { set names {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} }
  default { fail "unknown corner $corner" }
}
lassign $names stdcell io sram
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $platform/lib/sg13g2_io_$io.lib
foreach cell $sram_cells {
  read_liberty $sram_views/lib/${cell}_$sram.lib
}
read_liberty [file dirname $::env(PLL_LIB)]/clkmul_pll_$corner.lib
read_db $::env(GATE_ODB)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_worst_slack -max -digits 3

source [file dirname [info script]]/clock_latency.tcl

# SINKS BEHIND THE GATE
# The tree below the gate is walked through buffers, inverters and the local clock gates to the register and SRAM
# clock pins.
set block [ord::get_db_block]
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  fail "root gate $gate_name not found"
}
set frontier [list [[$gate findITerm GCLK] getNet]]
set sinks {}
set tree_cells 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || $master eq "sg13g2_antennanp"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $master] && $pin in {A CLK}} {
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    } elseif {$pin in {CLK A_CLK}} {
      lappend sinks "[$inst getName]/$pin"
    } else {
      fail "the core clock reaches $master pin $pin of [$inst getName], which is neither tree nor sink"
    }
  }
}

set latest 0.0
set total 0.0
foreach sink $sinks {
  set latency [dict get [clock_latencies [get_pins $sink]] clk_core]
  set latest [expr {max($latest, $latency)}]
  set total [expr {$total + $latency}]
}

# FIGURES
set input [dict get [clock_latencies [get_pins $gate_name/CLK]] clk_core]
set output [dict get [clock_latencies [get_pins $gate_name/GCLK]] clk_core]
set delay [expr {$output - $input}]
set count [llength $sinks]
if {$count == 0} {
  fail "no sink found behind the root gate"
}
puts [format "root gate at %s: input %.3f ns, output %.3f ns, gate delay %.3f ns" $corner $input $output $delay]
puts [format "root gate at %s: %d sinks and %d tree cells behind it, mean insertion %.3f ns, latest %.3f ns" \
  $corner $count $tree_cells [expr {$total / $count}] $latest]
puts [format "root gate at %s: gate delay %.1f%% of the latest insertion and %.1f%% of the 3.0 ns limit" \
  $corner [expr {100.0 * $delay / $latest}] [expr {100.0 * $delay / 3.0}]]

# REFERENCE CLOCK AT THE PLL
# The board's edge as the SDC drives the port, through the input pad and the buffer after it.
set ref_pin [get_pins u_pll/REF_CLK]
set pad_pin [get_pins u_pad_ref_clk/pad]
puts [format "reference clock at %s: transition %.3f ns at the pad, %.3f ns rise, %.3f ns fall at u_pll/REF_CLK (limit 0.4 ns)" \
  $corner [get_property $pad_pin slew_max_rise] [get_property $ref_pin slew_max_rise] [get_property $ref_pin slew_max_fall]]

