source [file dirname [info script]]/setup.tcl

read_db $build/detail_place.odb
read_kit_liberty
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_flow_dont_use
set block [ord::get_db_block]

proc find_inst {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $path} {
      return $inst
    }
  }
  fail "instance $path not found"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives nothing"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A new clock buffer takes the given loads from their net and is placed at x y; detailed placement legalizes it.
# Its net takes a name of its own, since Verilog allows no net named as an instance.
proc drive_loads {name master iterms x y} {
  set block [ord::get_db_block]
  set source_net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set clock_buffer sg13g2_buf_16
set clock_mux [find_inst u_core.u_clock_reset.u_core_clock_mux.u_cell]
set root_gate [find_inst u_core.u_clock_reset.u_root_gate.u_cell]
set free_net [output_net $clock_mux]
set gated_net [output_net $root_gate]

# The root cells sit in one row beside the keep-out. New cells of that row follow the root gate, fixed.
proc place_after {inst previous} {
  set box [$previous getBBox]
  $inst setOrient [$previous getOrient]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus FIRM
}

# WAKE BRANCH
# The registers ahead of the root gate get a buffer of their own beside the mux, so that the mux drives the root gate
# and that buffer alone.
set wake_loads {}
foreach iterm [loads $free_net] {
  if {[$iterm getInst] ne $root_gate} {
    lappend wake_loads $iterm
  }
}
set wake_net [drive_loads clock_wake_buffer sg13g2_buf_4 $wake_loads {*}[center $clock_mux]]
set wake_buffer [$block findInst clock_wake_buffer]
place_after $wake_buffer $root_gate

# CORE TREE
# Below the tap every sink sees the same cells: two levels of tap buffers, a unit gate, the gate's buffer, a branch
# buffer and a leaf buffer. Registers that no unit gate serves, and each SRAM, get a buffer in the unit gate's place. Clusters come
# from halving the sinks by place across the longer side of their bounding box, until one driver can take them within
# the fanout limit. Halved across x and y in turn, the registers of a group that lies in a strip along the bank column
# kept the strip's height: on route-23 three leaves had four or five sinks each over 0.6 to 1.2 mm of the column's
# east edge and 0.20 to 0.24 pF of wire, and sign-off found six pins over 150 ps of slew at the typical corner, at up
# to 181 ps, all on these leaves.
# A leaf is also halved while its sinks' box is wider and taller than leaf_span together. Halving across the longer
# side alone still left ten leaves over 400 um in run route-24, up to 902 um for six sinks, since the
# registers outside the unit gates are sparse there (spare flops and the queue manager's per-bank registers). A buf_8
# leaf at 400 um of box drives about 0.1 pF of wire, half of what the slow leaves of route-23 had.
set fanout_limit 8
set leaf_span [dbu 400.0]
proc bisect {iterms limit {span 0}} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {center [$iterm getInst]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && ($span == 0 || $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms point $points {list $iterm [lindex $point $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
  return [concat [bisect $low $limit $span] [bisect $high $limit $span]]
}

# One level: each cluster of sinks gets a buffer at its centroid, and the buffers' inputs are returned.
set buffer_count 0
proc cluster_level {iterms master prefix {limit 8} {span 0}} {
  global buffer_count
  set inputs {}
  foreach cluster [bisect $iterms $limit $span] {
    set name ${prefix}_$buffer_count
    drive_loads $name $master $cluster {*}[centroid $cluster]
    lappend inputs [[[ord::get_db_block] findInst $name] findITerm A]
    incr buffer_count
  }
  return $inputs
}

# A unit gate is moved to the middle of its registers, and drives one buffer beside it, since its own drive is weak.
proc subtree {driver} {
  global buffer_count leaf_span
  set leaves [cluster_level [loads [output_net $driver]] sg13g2_buf_8 clock_leaf 8 $leaf_span]
  set branches [cluster_level $leaves sg13g2_buf_16 clock_branch]
  set spot [centroid $branches]
  drive_loads clock_gate_buffer_$buffer_count sg13g2_buf_16 $branches {*}$spot
  incr buffer_count
  $driver setLocation {*}$spot
  $driver setPlacementStatus PLACED
}

# A bank's read flag register joins its SRAM's group, so that both take their clock in the bank's pin rows. Spread
# among the other registers' groups, the flag registers of three to five banks shared one leaf at the column's east
# edge and reached 278 ps of slew at the typical corner on route-21.
proc bank_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [regexp {^bank_pins_(\d+)$} [$group getName] -> index]} {
    return $index
  }
  if {[regexp {u_bank\\?\[(\d+)\\?\]\.u_ram\.u_sram$} [$inst getName] -> index]} {
    return $index
  }
  return ""
}
set sram_loads {}
set register_loads {}
set gate_loads {}
set bank_registers {}
foreach iterm [loads $gated_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend sram_loads $iterm
  } elseif {[string match sg13g2_*lgcp_* [$master getName]]} {
    lappend gate_loads $iterm
  } elseif {[bank_of [$iterm getInst]] ne ""} {
    dict lappend bank_registers [bank_of [$iterm getInst]] $iterm
  } else {
    lappend register_loads $iterm
  }
}

foreach iterm $gate_loads {
  subtree [$iterm getInst]
}
set group_limit [expr {$fanout_limit * $fanout_limit}]
set group_index 0
set sram_groups {}
foreach iterm $sram_loads {
  set index [bank_of [$iterm getInst]]
  if {$index ne "" && [dict exists $bank_registers $index]} {
    lappend sram_groups [concat [list $iterm] [dict get $bank_registers $index]]
    dict unset bank_registers $index
  } else {
    lappend sram_groups [list $iterm]
  }
}
dict for {index iterms} $bank_registers {
  lappend register_loads {*}$iterms
}
set bank_groups {}
foreach group [concat [bisect $register_loads $group_limit] $sram_groups] {
  drive_loads clock_group_$group_index sg13g2_buf_4 $group {*}[centroid $group]
  set index [bank_of [[lindex $group 0] getInst]]
  if {$index ne ""} {
    dict set bank_groups clock_group_$group_index $index
  }
  subtree [$block findInst clock_group_$group_index]
  incr group_index
}

# TRUNK
# A strong buffer beside the root gate drives a line of buffers to the centroid of the core's registers, where the
# last one is the tap of the tree. Buffers are spaced for a sharp edge on the clock wire and kept off the macros.
set trunk_spacing [dbu 450.0]
set tap_loads [loads $gated_net]
set weights {}
foreach iterm $tap_loads {
  set inst [$iterm getInst]
  lappend weights [list {*}[center $inst] [llength [loads [output_net $inst]]]]
}
set total 0
set tap_x 0
set tap_y 0
foreach entry $weights {
  lassign $entry x y weight
  set tap_x [expr {$tap_x + $x * $weight}]
  set tap_y [expr {$tap_y + $y * $weight}]
  incr total $weight
}
set tap_x [expr {$tap_x / $total}]
set tap_y [expr {$tap_y / $total}]
lassign [center $root_gate] root_x root_y

proc inside_macro {x y} {
  global macro_halo
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

set length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
set stages [expr {max(1, int(ceil(double($length) / $trunk_spacing)))}]
set trunk_points {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set x [expr {round($root_x + ($tap_x - $root_x) * $fraction)}]
  set y [expr {round($root_y + ($tap_y - $root_y) * $fraction)}]
  while {[inside_macro $x $y] && $stage > 0} {
    set x [expr {$x + ($tap_x > $root_x ? 1 : -1) * [dbu 10.0]}]
    set y [expr {$y + ($tap_y > $root_y ? 1 : -1) * [dbu 10.0]}]
  }
  lappend trunk_points [list $x $y]
}

# Two levels of tap buffers take the branches first, the upper one in clusters of four, one to a quarter of the region; the tap and each earlier stage are then put in front of them,
# back to the root buffer.
# Each bank's capture gate and SRAM group take a tap buffer of their own in the bank's pin rows. Bisected with the
# rest, the capture gates of three banks shared one tap at the column's east edge on route-21 (332 ps of slew at the
# typical corner).
set bank_taps {}
set other_taps {}
foreach iterm $tap_loads {
  set inst [$iterm getInst]
  set index [bank_of $inst]
  if {$index eq "" && [dict exists $bank_groups [$inst getName]]} {
    set index [dict get $bank_groups [$inst getName]]
  }
  if {$index ne ""} {
    dict lappend bank_taps $index $iterm
  } else {
    lappend other_taps $iterm
  }
}
set second {}
dict for {index iterms} $bank_taps {
  set name clock_tap_$buffer_count
  drive_loads $name $clock_buffer $iterms {*}[centroid $iterms]
  lappend second [[$block findInst $name] findITerm A]
  incr buffer_count
}
set second [concat $second [cluster_level $other_taps $clock_buffer clock_tap]]
cluster_level $second $clock_buffer clock_tap 4
drive_loads clock_tap $clock_buffer [loads $gated_net] {*}[lindex $trunk_points end]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set driver_name [expr {$stage == 0 ? "clock_root_buffer" : "clock_trunk_$stage"}]
  drive_loads $driver_name $clock_buffer [loads $gated_net] {*}[lindex $trunk_points $stage]
}
place_after [$block findInst clock_root_buffer] $wake_buffer
puts "cts: trunk of $stages buffers from ([microns $root_x], [microns $root_y]) to the tap at ([microns $tap_x], [microns $tap_y])"
puts "cts: [llength $gate_loads] unit gates, $group_index register groups and SRAMs, $buffer_count tree buffers"

global_connect

# FABRIC ROOT AND BYPASS LINE
# In shift, clk_scan enters at fabric_clk and reaches the core registers through the bypass input of the core clock
# mux and the whole core tree, and the fabric registers through the fabric tree alone. Sign-off holds every port
# register within 1.2 ns (3% of the 40 ns shift period) of their mean arrival, which the core registers set; in run
# route-3, where the mux hung on a leaf of the fabric tree, the fabric registers arrived 2.28 ns ahead. The mux now
# takes a line of buffers of its own from the pad, down and then across, and the fabric tree hangs below a root
# buffer beside the pad, so that a delay chain ahead of that root (after the trees, below) delays the fabric
# registers and not the mux.
set fabric_pad [find_inst u_pad_fabric_clk]
set fabric_net [[$fabric_pad findITerm p2c] getNet]
set bypass_pin ""
foreach iterm [$clock_mux getITerms] {
  if {[$iterm getNet] eq $fabric_net} {
    set bypass_pin $iterm
  }
}
if {$bypass_pin eq ""} {
  fail "the core clock mux takes no input from the fabric_clk pad"
}
set core_box [$block getCoreArea]
lassign [center $fabric_pad] pad_x pad_y
set start_x [expr {min(max($pad_x, [$core_box xMin] + [dbu 10.0]), [$core_box xMax] - [dbu 10.0])}]
set start_y [expr {min(max($pad_y, [$core_box yMin] + [dbu 10.0]), [$core_box yMax] - [dbu 10.0])}]
lassign [center $clock_mux] mux_x mux_y
set bypass_length [expr {abs($mux_y - $start_y) + abs($mux_x - $start_x)}]
set bypass_stages [expr {max(1, int(ceil(double($bypass_length) / $trunk_spacing)))}]
set bypass_points {}
for {set stage 0} {$stage <= $bypass_stages} {incr stage} {
  set along [expr {double($bypass_length) * $stage / $bypass_stages}]
  set down [expr {abs($mux_y - $start_y)}]
  if {$along <= $down} {
    set x $start_x
    set y [expr {round($start_y + ($mux_y > $start_y ? 1 : -1) * $along)}]
  } else {
    set x [expr {round($start_x + ($mux_x > $start_x ? 1 : -1) * ($along - $down))}]
    set y $mux_y
  }
  while {[inside_macro $x $y]} {
    set x [expr {$x + [dbu 10.0]}]
  }
  lappend bypass_points [list $x $y]
}
set previous_input $bypass_pin
for {set stage $bypass_stages} {$stage >= 0} {incr stage -1} {
  drive_loads clock_bypass_$stage $clock_buffer [list $previous_input] {*}[lindex $bypass_points $stage]
  set previous_input [[$block findInst clock_bypass_$stage] findITerm A]
}
set fabric_loads {}
foreach iterm [loads $fabric_net] {
  if {$iterm ne $previous_input} {
    lappend fabric_loads $iterm
  }
}
set fabric_root_net [drive_loads clock_fabric_root $clock_buffer $fabric_loads $start_x $start_y]
set fabric_root [$block findInst clock_fabric_root]
puts "cts: bypass line of [expr {$bypass_stages + 1}] buffers from ([microns $start_x], [microns $start_y]) to the core clock mux"

# TREES
# The tree builder is given the wake, fabric and SPI roots (the fabric one below its root buffer) and their gates' outputs by name. Without the list it
# would buffer the core tree again.
proc gated_outputs {net} {
  set nets {}
  foreach iterm [loads $net] {
    if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [output_net [$iterm getInst]]
    }
  }
  return $nets
}
set spi_net [output_net [find_inst u_core.u_clock_reset.u_spi_clock_mux.u_cell]]
set clock_nets [concat [list $wake_net $fabric_root_net $spi_net] [gated_outputs $fabric_root_net] [gated_outputs $spi_net]]
set clock_net_names [lmap net $clock_nets {$net getName}]
puts "cts: trees on [llength $clock_net_names] nets"

set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
clock_tree_synthesis -clk_nets [join $clock_net_names " "] -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf $clock_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -no_insertion_delay -apply_ndr none
global_connect
claim_bank_pin_cells
detailed_placement -max_displacement {1500 200}

# BALANCE
# Each branch of the core tree, behind a unit gate, a group buffer or the wake buffer, is measured at the slow corner
# with placement parasitics, and a branch that arrives early gets buffers in front of its root, one step per buffer.
source [file dirname [info script]]/clock_latency.tcl
set_propagated_clock [all_clocks]
set delay_cell sg13g2_buf_2
set delay_step 0.13
set balance_tolerance 0.08
proc branch_root {iterm} {
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && $inst ne $::root_gate} {
      return [$inst findITerm CLK]
    }
    if {[string match clock_group_* $name] || $name eq "clock_wake_buffer"} {
      return [$inst findITerm A]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

set core_sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "lib_pin_name == A_CLK"]] {
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set root [branch_root [sta::sta_to_db_pin $pin]]
  if {$root ne ""} {
    lappend core_sinks [list $pin $root]
  }
}

set delay_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  array unset branch_sum
  array unset branch_count
  foreach entry $core_sinks {
    lassign $entry pin root
    set latencies [clock_latencies $pin]
    if {![dict exists $latencies clk_core]} {
      continue
    }
    set key [$root getId]
    set root_iterm($key) $root
    if {![info exists branch_sum($key)]} {
      set branch_sum($key) 0.0
      set branch_count($key) 0
    }
    set branch_sum($key) [expr {$branch_sum($key) + [dict get $latencies clk_core]}]
    incr branch_count($key)
  }
  set means {}
  foreach key [array names branch_sum] {
    lappend means [list $key [expr {$branch_sum($key) / $branch_count($key)}]]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $means {lindex $entry 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry $means {lindex $entry 1}]]
  puts "cts: balance pass $pass, branch means from [format %.3f $earliest] to [format %.3f $latest] ns"
  set added 0
  foreach entry $means {
    lassign $entry key mean
    set steps [expr {int(($latest - $balance_tolerance - $mean) / $delay_step)}]
    for {set step 0} {$step < $steps} {incr step} {
      set root $root_iterm($key)
      lassign [center [$root getInst]] x y
      drive_loads clock_delay_$delay_count $delay_cell [list $root] $x $y
      incr delay_count
      incr added
    }
  }
  puts "cts: balance pass $pass added $added buffers"
  if {$added == 0} {
    break
  }
}
# FABRIC DELAY
# The core registers' arrival in shift is taken as the fabric clock's arrival at the mux's bypass input plus their
# mean latency from the PLL, which passes the same mux. Buffers go one at a time ahead of the fabric root, each
# followed by a new estimate, until the fabric registers' mean arrival is within fabric_shift_lead of it or would pass
# fabric_insertion_cap, which keeps 0.4 ns of the requirements' 3.5 ns fabric insertion limit for routing. At
# placement the core registers arrived 4.19 ns after the pad in shift, so the cap binds: about 1.1 ns apart, and a
# fabric register then lies about 0.95 ns from the mean of all registers, under sign-off's 1.2 ns.
set fabric_shift_lead 0.5
set fabric_insertion_cap 3.1
proc mean_latency {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set latencies [clock_latencies $pin]
    if {[dict exists $latencies $clock]} {
      set sum [expr {$sum + [dict get $latencies $clock]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no sink of $clock has a latency"
  }
  return [expr {$sum / $count}]
}
set fabric_pins {}
foreach pin [all_registers -clock clk_fabric -clock_pins] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend fabric_pins $pin
  }
}
proc fabric_mean {} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  return [mean_latency $::fabric_pins clk_fabric]
}
set fabric_now [fabric_mean]
set bypass_sta_pin [get_pins "[$clock_mux getName]/[[$bypass_pin getMTerm] getName]"]
set bypass_latencies [clock_latencies $bypass_sta_pin]
if {![dict exists $bypass_latencies clk_fabric]} {
  fail "the fabric clock has no arrival at the core clock mux's bypass input"
}
set bypass_arrival [dict get $bypass_latencies clk_fabric]
set core_mean [mean_latency [lmap entry $core_sinks {lindex $entry 0}] clk_core]
set core_shift [expr {$bypass_arrival + $core_mean}]
puts [format "cts: shift arrival of the core registers %.3f ns (bypass %.3f, core tree %.3f), fabric registers %.3f ns" \
  $core_shift $bypass_arrival $core_mean $fabric_now]
lassign [center $fabric_root] root_x root_y
set fabric_delays 0
while {$fabric_now < $core_shift - $fabric_shift_lead} {
  set name clock_fabric_delay_$fabric_delays
  drive_loads $name $delay_cell [list [$fabric_root findITerm A]] $root_x $root_y
  set fabric_next [fabric_mean]
  if {$fabric_next > $fabric_insertion_cap} {
    set inst [$block findInst $name]
    set out_net [[$inst findITerm X] getNet]
    set in_net [[$inst findITerm A] getNet]
    foreach iterm [loads $out_net] {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set fabric_now [fabric_mean]
    break
  }
  set fabric_now $fabric_next
  incr fabric_delays
}
puts [format "cts: %d delay buffers ahead of the fabric root; fabric registers at %.3f ns, %.3f ns ahead of the core\
  registers in shift" $fabric_delays $fabric_now [expr {$core_shift - $fabric_now}]]

global_connect
claim_bank_pin_cells
detailed_placement -max_displacement {1500 200}
check_placement

write_db $build/cts.odb
