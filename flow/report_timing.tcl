source [file dirname [info script]]/setup.tcl

read_db $::env(TIMING_ODB)
read_kit_liberty
read_constraints $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# PATH CLASSES
# Each class is a set of report_checks filters. A class that finds no path stops the report, because its names no
# longer match the netlist.
proc cells_named {patterns} {
  set cells {}
  foreach pattern $patterns {
    set matched [get_cells -quiet $pattern]
    if {$matched eq ""} {
      fail "no cell matches $pattern"
    }
    lappend cells {*}$matched
  }
  return $cells
}

set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_inputs {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {![string match *CLK [get_property $pin lib_pin_name]]} {
    lappend sram_inputs $pin
  }
}
set port_inputs [get_ports -filter "direction == input" {arr_* dep_* spi_cs_n spi_mosi}]
set port_outputs [get_ports -filter "direction == output" {arr_* dep_* spi_*}]
set read_captures [cells_named {u_core.u_queue_manager.u_state_ram.read_data* u_core.u_queue_manager.u_rate_ram.read_data*}]
set bank_captures [cells_named {u_core.u_queue_manager.u_bank*.u_ram.read_data* u_core.u_queue_manager.bank_read_selected*}]
set stamp_registers [cells_named {u_core.u_sorter.g_broadcast* u_core.u_stamp_unit.now*}]

set classes [list \
  sram_read       [list -through [get_pins -of_objects $sram_cells -filter "direction == output"]] \
  sram_input      [list -to $sram_inputs] \
  sorter_insert   [list -to [cells_named u_core.u_sorter.g_entry*]] \
  stamp_formation [list -to $stamp_registers] \
  state_decode    [list -from $read_captures] \
  bank_decode     [list -from $bank_captures] \
  port_input      [list -from $port_inputs -to [all_registers -data_pins]] \
  port_output     [list -from [all_registers -clock_pins] -to $port_outputs] \
  gate_enable     [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "lib_pin_name == GATE"]]]

proc ns {time} {
  return [format %.3f [sta::time_sta_ui $time]]
}

proc pin_name {path} {
  return [get_full_name [$path pin]]
}

# Stage count, buffers, largest fanout and load, wire delay and worst slew of the data part of a path, read from its report.
proc path_summary {text} {
  set launch 0.0
  set stages 0
  set buffers 0
  set fanout 0
  set load 0.0
  set wire 0.0
  set slew 0.0
  set outputs 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+[\^v]\s+\S+\s+\((\S+)\)} $line -> loads cap line_slew delay cell]} {
      incr outputs
      if {$outputs == 1} {
        set launch $delay
      } else {
        incr stages
        if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
          incr buffers
        }
      }
      set fanout [expr {max($fanout, $loads)}]
      set load [expr {max($load, $cap)}]
      set slew [expr {max($slew, $line_slew)}]
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+\S+\s+[\^v]\s+\S+\s+\(} $line -> line_slew delay]} {
      set wire [expr {$wire + $delay}]
      set slew [expr {max($slew, $line_slew)}]
    }
  }
  return [format "launch %.3f, %d stages (%d buffers), fanout up to %d, load up to %.3f pF, wire %.3f, slew up to %.3f" \
    $launch $stages $buffers $fanout $load $wire $slew]
}

# Worst path, total negative slack and failing endpoints over the path ends that the filters select. The worst path
# is read out before the second search, which frees the path ends of the first.
proc slack_totals {min_max filters} {
  set worst [lindex [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1 {*}$filters] 0]
  if {$worst eq ""} {
    return {}
  }
  set path [$worst path]
  set result [dict create slack [ns [$worst slack]] start [pin_name [$path start_path]] end [pin_name $path]]
  set options {-format full -fields {input_pins fanout cap slew} -digits 3}
  sta::parse_report_path_options report_checks options full 0
  utl::teeStringBegin
  sta::report_path_ends [list $worst]
  dict set result text [string trim [utl::teeStringEnd]]

  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$filters] {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
    incr failing
  }
  dict set result total [format %.3f $total]
  dict set result failing $failing
  return $result
}

set report_file $::env(TIMING_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Design [file tail $::env(TIMING_ODB)], [file tail $::env(SDC)], slow 1.08 V 125 C, ideal clocks, parasitics from placement"

# SLACK BY CLOCK
set paths {}
foreach min_max {max min} title {"SETUP BY CLOCK" "HOLD BY CLOCK (ideal clocks)"} {
  puts $report "\n$title"
  puts $report [format "%-16s %9s %11s %9s  %s" clock "WNS ns" "TNS ns" failing "startpoint -> endpoint"]
  foreach clock {clk_core clk_fabric clk_spi} {
    set result [slack_totals $min_max [list -to [get_clocks $clock]]]
    if {$result eq ""} {
      fail "no $min_max path is captured by $clock"
    }
    puts $report [format "%-16s %9s %11s %9d  %s -> %s" $clock \
      {*}[lmap key {slack total failing start end} {dict get $result $key}]]
    puts $report [format "%-16s %s" "" [path_summary [dict get $result text]]]
    if {$min_max eq "max" && $clock eq "clk_core"} {
      lappend paths $clock [dict get $result text]
    }
  }
}

# WORST PATH BY CLASS
puts $report "\nSETUP BY PATH CLASS"
puts $report [format "%-16s %9s %11s %9s  %s" class "WNS ns" "TNS ns" failing "startpoint -> endpoint"]
foreach {class filters} $classes {
  set result [slack_totals max $filters]
  if {$result eq ""} {
    fail "class $class finds no path"
  }
  puts $report [format "%-16s %9s %11s %9d  %s -> %s" $class \
    {*}[lmap key {slack total failing start end} {dict get $result $key}]]
  puts $report [format "%-16s %s" "" [path_summary [dict get $result text]]]
  lappend paths $class [dict get $result text]
}

# PATHS
foreach {class text} $paths {
  puts $report "\n[string toupper $class]\n[string trim $text]"
}
close $report
