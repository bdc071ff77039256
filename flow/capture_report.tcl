source [file dirname [info script]]/setup.tcl

# CAPTURE TIMING AT ONE CORNER
# Tree insertions from the fabric_clk pin, the worst hold endpoints between the trees and at the scan enables, and
# the worst setup, on a routed database with that corner's extracted parasitics and the capture constraints.
set corner $::env(CAPTURE_CORNER)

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
read_db $::env(CAPTURE_ODB)
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {[llength [get_clocks -quiet clk_scan]] == 0} {
  fail "[file tail $::env(SDC)] defines no clk_scan"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file dirname [info script]]/clock_latency.tcl

# SOURCES
# Walked back from a pin through buffers, inverters, delay cells and clock gates to the first other driver. On the
# routed database the clock and scan_en nets carry tree and repair buffers.
set block [ord::get_db_block]
proc source_of {iterm} {
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate\w*|s?lgcp)_} $master]} {
      set iterm [$inst findITerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]]
      continue
    }
    return [string map {\\ {}} [$inst getName]]
  }
  return ""
}

# TREE OF EACH REGISTER
set tree_roots {
  core   u_core.u_clock_reset.u_core_clock_mux.u_cell
  spi    u_core.u_clock_reset.u_spi_clock_mux.u_cell
  fabric u_pad_fabric_clk
}
set trees {core fabric spi}
foreach tree $trees {
  set clock_pins($tree) {}
  set cells($tree) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match *lgcp* [get_property $cell ref_name]] || [get_full_name $cell] eq "u_pll"} {
    continue
  }
  set root [source_of [sta::sta_to_db_pin $pin]]
  set tree ""
  foreach {candidate root_name} $tree_roots {
    if {$root eq $root_name} {
      set tree $candidate
    }
  }
  if {$tree eq ""} {
    fail "$name is clocked from '$root', which is no tree root"
  }
  lappend clock_pins($tree) $pin
  lappend cells($tree) $cell
}

# INSERTION FROM THE FABRIC_CLK PIN
# Arrivals are taken midway between early and late, so that the derates cancel, and count from the pad's outer pin,
# which leaves out the board driver's own delay.
proc scan_latency {pin} {
  set latencies [clock_latencies $pin]
  if {![dict exists $latencies clk_scan]} {
    return ""
  }
  return [dict get $latencies clk_scan]
}
set pad_arrival [scan_latency [get_pins u_pad_fabric_clk/pad]]
if {$pad_arrival eq ""} {
  fail "fabric_clk carries no clk_scan arrival"
}
puts [format "insertion %s pad: clk_scan at u_pad_fabric_clk/pad %.3f ns after the source" $corner $pad_arrival]
foreach tree $trees {
  set latencies {}
  foreach pin $clock_pins($tree) {
    set latency [scan_latency $pin]
    if {$latency ne ""} {
      lappend latencies [expr {$latency - $pad_arrival}]
    }
  }
  if {[llength $latencies] == 0} {
    fail "no register of the $tree tree has a clk_scan arrival"
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}]
  set insertion_mean($tree) $mean
  puts [format "insertion %s %s: %d registers, min %.3f, mean %.3f, max %.3f ns" $corner $tree [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
}

# BYPASS LINE AND FABRIC ROOT
# The core tree starts at the core clock mux, which the bypass line feeds from the pad. The fabric tree hangs below
# its root buffer, behind the delay chain that holds shift's port skew.
set first_bypass [get_pins -quiet clock_bypass_0/A]
set mux [get_cells u_core.u_clock_reset.u_core_clock_mux.u_cell]
set mux_input ""
foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
  if {[string match clock_bypass_* [source_of [sta::sta_to_db_pin $pin]]] ||
      [source_of [sta::sta_to_db_pin $pin]] eq "u_pad_fabric_clk"} {
    set mux_input $pin
  }
}
if {$mux_input eq "" || [llength $first_bypass] == 0} {
  fail "no bypass line from fabric_clk to the core clock mux"
}
set bypass_stages 0
while {[llength [get_cells -quiet clock_bypass_$bypass_stages]]} {
  incr bypass_stages
}
set mux_output [get_pins -of_objects $mux -filter "direction == output"]
set line_start [expr {[scan_latency $first_bypass] - $pad_arrival}]
set line_end [expr {[scan_latency $mux_input] - $pad_arrival}]
set mux_out [expr {[scan_latency $mux_output] - $pad_arrival}]
puts [format "bypass %s: %d buffers, %.3f ns at the first, %.3f ns at the mux input %s, %.3f ns at its output, line %.3f ns" \
  $corner $bypass_stages $line_start $line_end [get_full_name $mux_input] $mux_out [expr {$line_end - $line_start}]]
puts [format "bypass %s: core registers %.3f ns after the mux output" $corner [expr {$insertion_mean(core) - $mux_out}]]
set fabric_root [get_pins -quiet clock_fabric_root/X]
if {[llength $fabric_root]} {
  puts [format "bypass %s: fabric root buffer output %.3f ns, fabric registers %.3f ns after it" $corner \
    [expr {[scan_latency $fabric_root] - $pad_arrival}] [expr {$insertion_mean(fabric) - [scan_latency $fabric_root] + $pad_arrival}]]
}

# WORST ENDPOINTS
# A group's line gives the endpoints below zero, the worst slack and their sum, then the worst endpoints one a line.
set endpoint_count [expr {[info exists ::env(CAPTURE_ENDPOINTS)] ? $::env(CAPTURE_ENDPOINTS) : 10}]
proc report_group {label min_max args} {
  global endpoint_count
  set all [find_timing_paths -path_delay $min_max {*}$args -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 0.0]
  set total 0.0
  foreach path_end $all {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  set worst [find_timing_paths -path_delay $min_max {*}$args -group_path_count $endpoint_count -endpoint_path_count 1 \
    -sort_by_slack]
  set worst [lrange $worst 0 [expr {$endpoint_count - 1}]]
  if {[llength $worst] == 0} {
    puts "$label: no path"
    return
  }
  puts [format "%s: %d endpoints below 0, worst %.3f ns, sum %.3f ns" $label [llength $all] \
    [get_property [lindex $worst 0] slack] $total]
  foreach path_end $worst {
    puts [format "%s   %8.3f  %s -> %s" $label [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# HOLD BETWEEN TREES
foreach launch $trees {
  foreach capture $trees {
    if {$launch ne $capture} {
      report_group "hold $corner $launch->$capture" min -from $clock_pins($launch) -to $cells($capture)
    }
  }
}

# SCAN ENABLE
# Inferred clock gates take their test enable from scan_en, the RTL's own gates from test_mode.
set scan_enable_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCE"]
set gate_enable_pins {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set pin [get_pins [get_full_name $cell]/SCE]
  if {[source_of [sta::sta_to_db_pin $pin]] eq "u_pad_scan_en"} {
    lappend gate_enable_pins $pin
  }
}
puts "scan_en $corner: [llength $scan_enable_pins] flop SCE pins, [llength $gate_enable_pins] inferred gate SCE pins"
report_group "hold $corner scan_en->SCE" min -from [get_ports scan_en] -to $scan_enable_pins
report_group "setup $corner scan_en->SCE" max -from [get_ports scan_en] -to $scan_enable_pins
report_group "hold $corner scan_en->gate" min -from [get_ports scan_en] -to $gate_enable_pins
report_group "setup $corner scan_en->gate" max -from [get_ports scan_en] -to $gate_enable_pins

# WHOLE MODE
report_group "hold $corner" min
report_group "setup $corner" max
