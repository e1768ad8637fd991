source flow/config.tcl
source flow/config_backend.tcl
set_thread_count $threads
set out $::env(OUT)
file mkdir $out

# libraries at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
read_sdc $::env(SDC)
unset_case_analysis [get_ports $test_ports]
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
# repair strings sg13g2_buf_1 dozens deep on side paths, as in placement
set_dont_use [concat $dont_use $place_dont_use]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The spine blockages keep logic out through placement. They become soft
# here, for the clock root, the trunk and the repeaters that the spine carries.
set core [$block getCoreArea]
set margin [expr {round(100 * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] > [$core xMin] + $margin && [$box xMax] < [$core xMax] - $margin} {
    set soft [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $soft setSoft
    odb::dbBlockage_destroy $blockage
  }
}

# SRAM clock pins off the tree. They are later fed from above the clock
# gates, which is only right while they sit on the ungated clock.
set core_clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_terms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] ne $core_clock_net} {
      utl::error FLW 52 "[$inst getName]/$pin_name is on [[$iterm getNet] getName], not on the ungated core_clk"
    }
    lappend sram_clock_terms $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins held off the tree: [llength $sram_clock_terms]"

source flow/gate_clone.tcl
source flow/root_gates.tcl

# Clock trees: from each root's buffers to the root gates and to the ungated
# copies, and from each root gate to its leaf copies. The root gates are
# fixed, which keeps TritonCTS from cloning them.
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance
# the trunk from the south pin up the spine to the root at the die centre
repair_clock_nets -max_wire_length $clock_trunk_repeater_distance
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# clock root: the trunk's last repeater
foreach port_name $clock_ports {
  set trunk [[[$block findInst ${port_name}_root_gates] findITerm A] getNet]
  foreach iterm [$trunk getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts [format "%s trunk ends at %s (%s) at %.1f %.1f um" $port_name [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

source flow/clock_balance.tcl
latency_table "after balancing"

# The SRAM clock pins are clocked early at the slow corner to cover their long
# input hold. Each SRAM gets its own buffer beside its clock pins, fed by a
# repeated wire from the point of the register tree whose arrival best fits.
proc pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return 0.0
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc cell_term {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  utl::error FLW 50 "[$inst getName] has no $direction pin"
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set core_sinks [all_registers -clock_pins -clock core_clk]
set register_latency 0.0
foreach pin $core_sinks {
  set register_latency [expr {$register_latency + [get_property $pin arrival_max_rise]}]
}
set register_latency [expr {$register_latency / [llength $core_sinks]}]
set sram_target [expr {$register_latency - $sram_clock_early}]
puts [format "core_clk mean register latency %.3f ns, SRAM clock target %.3f ns" $register_latency $sram_target]

# Taps: the nets of core_clk's trunk, up to the root's buffers. Taps in the
# balanced trees below them (r26's way) slowed the branches that they loaded:
# a tied-on register's clock went from 5.08 to 6.03 ns in a trial.
set taps {}
set frontier [list $core_clock_net]
while {$frontier ne {}} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[string match core_clk_root_* [$inst getName]]} continue
      set output [cell_term $inst OUTPUT]
      # dummy loads from latency balancing drive nothing
      if {[$output getNet] eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend taps [list [$output getNet] [pin_arrival $output] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      lappend next [$output getNet]
    }
  }
  set frontier $next
}
puts "core_clk taps above the clock gates: [llength $taps]"

set sram_terms_by_inst {}
foreach iterm $sram_clock_terms {
  dict lappend sram_terms_by_inst [[$iterm getInst] getName] $iterm
}

set sram_index 0
set sram_report {}
dict for {inst_name iterms} $sram_terms_by_inst {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set pin_y [lindex $ys 0]
  # the pins face the channel, so the buffer goes just outside the macro edge
  set inst [[lindex $iterms 0] getInst]
  set macro_box [$inst getBBox]
  set macro_bottom [expr {[$macro_box yMin] / double($dbu)}]
  set buffer_y [expr {abs($pin_y - $macro_bottom) < 5.0 ? $pin_y - 6.0 : $pin_y + 2.0}]

  # best tap by estimated arrival
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $buffer_y)}]
    set repeaters [expr {int($distance / $sram_clock_repeater_distance)}]
    set estimate [expr {$arrival + ($repeaters + 1) * $sram_clock_buffer_delay + $distance * $sram_clock_wire_delay}]
    set cost [expr {abs($estimate - $sram_target + $sram_clock_aim) + ($estimate > $sram_target ? 0.5 : 0.0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $x $y $distance $repeaters]
    }
  }
  lassign $best tap_net tap_x tap_y distance repeaters

  # repeaters along an L from the tap to the SRAM, then the SRAM's own buffer
  set name sram_clock_$sram_index
  set input_net $tap_net
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {$step * $distance / ($repeaters + 1)}]
    set run_x [expr {abs($pin_x - $tap_x)}]
    if {$along <= $run_x} {
      set x [expr {$tap_x + ($pin_x > $tap_x ? $along : -$along)}]
      set y $tap_y
    } else {
      set x $pin_x
      set y [expr {$tap_y + ($buffer_y > $tap_y ? 1 : -1) * ($along - $run_x)}]
    }
    set repeater [add_cell $sram_clock_repeater ${name}_repeater_$step $x $y]
    [cell_term $repeater INPUT] connect $input_net
    set input_net [clock_net ${name}_wire_$step]
    [cell_term $repeater OUTPUT] connect $input_net
  }
  set buffer [add_cell $sram_clock_buffer ${name}_buffer $pin_x $buffer_y]
  [cell_term $buffer INPUT] connect $input_net
  set sram_net [clock_net $name]
  [cell_term $buffer OUTPUT] connect $sram_net
  foreach iterm $iterms {
    $iterm connect $sram_net
  }
  dict set sram_report $inst_name [list $buffer $input_net $pin_x $buffer_y $name]
  incr sram_index
}
detailed_placement
estimate_parasitics -placement

# delay cells ahead of each SRAM buffer that arrives too early, one round at a time
for {set round 1} {$round <= $sram_clock_max_delays} {incr round} {
  set added 0
  dict for {inst_name entry} $sram_report {
    lassign $entry buffer feed_net x y name
    set clock_term [lindex [dict get $sram_terms_by_inst $inst_name] 0]
    set shortfall [expr {$sram_target - [pin_arrival $clock_term]}]
    if {$shortfall <= $sram_clock_tolerance} continue
    set delay_cell [lindex $sram_clock_delays 0]
    foreach {cell least} $sram_clock_delays {
      if {$shortfall > $least} {
        set delay_cell $cell
      }
    }
    set delay [add_cell $delay_cell ${name}_delay_$round $x [expr {$y - 3.0}]]
    set delayed_net [clock_net ${name}_delayed_$round]
    [cell_term $buffer INPUT] disconnect
    [cell_term $delay INPUT] connect $feed_net
    [cell_term $delay OUTPUT] connect $delayed_net
    [cell_term $buffer INPUT] connect $delayed_net
    dict set sram_report $inst_name [list $buffer $delayed_net $x $y $name]
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
dict for {inst_name entry} $sram_report {
  set arrival [pin_arrival [lindex [dict get $sram_terms_by_inst $inst_name] 0]]
  puts [format "SRAM %s clock %.3f ns, %.3f ns before the registers" \
    $inst_name $arrival [expr {$register_latency - $arrival}]]
  if {$arrival > $sram_target + $sram_clock_tolerance} {
    utl::warn FLW 51 [format "%s: SRAM clock arrives %.3f ns later than planned" $inst_name [expr {$arrival - $sram_target}]]
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks core_clk -digits 3

# Port budgets count from the registers' mean clock arrival, which the SDC
# finds only once the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement

# Timing repair at both corners. Slew and capacitance are repaired to half
# the Liberty limits (2.5 ns and 300 fF at the slow corner), since the routed
# wires run about 1.5 times the placed length (r15) and weak drivers took up
# to 3.8 ns once routed. On the tree of the r18 trial this alone took WNS
# from -1.64 to -0.80 ns.
repair_design -slew_margin $tree_slew_margin -cap_margin $tree_cap_margin

# Setup repair sees the functional mode only, since scan_en and the reset
# bypass are static in every mode. Hold repair sees them free, for the shift
# paths from each flip-flop to the next one's scan input.
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns $setup_repair_tns \
  -max_passes $setup_repair_passes -max_utilization $repair_max_utilization

# Setup repair strings rebuffer cells one behind another (flow/chains.tcl).
# On the tree database of r15, removing them took func TNS from -590 to
# -237 ns, and a second repair to -92 ns with 155 new ones strung, which go too.
source flow/chains.tcl
remove_buffer_chains "after setup repair"
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns $setup_repair_tns \
  -max_passes $setup_repair_passes -max_utilization $repair_max_utilization
remove_buffer_chains "after the second repair"
unset_case_analysis [get_ports $test_ports]
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_design_area
set_case_analysis 0 [get_ports $test_ports]
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis [get_ports $test_ports]
report_worst_slack -min -digits 3
latency_table "after repair"

# slowest register clock pin, at the slow corner
set worst_slew 0.0
set worst_pin {}
foreach family [balance_families] {
  foreach iterm [lindex $family 2] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "register clock-pin slew at most %.3f ns at the slow corner (%s)" $worst_slew $worst_pin]
write_db $out/$design.odb
