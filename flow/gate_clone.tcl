# Clock gates split by placement. Each copy takes the gate's clock, enable and
# test enable and drives a two-level tree of its own: a driver buffer beside
# it and a leaf buffer for each cluster of registers. With one gate for a whole
# unit the tree below it spanned a millimetre and took 1.3 to 2.3 ns, so the
# enable missed the gating check by as much. With copies driving seven
# registers each and no buffer (r15), the clock-pin slew reached 548 ps at the
# typical corner and the tree above 2,232 copies kept running in idle.
# Registers on no gate hang on copies with the enable tied high, so that every
# register sits behind the same cells.
#
# A root gate (one whose output clocks other gates) stays whole: its copies
# would only repeat the trunk that it is there to stop. The leaf gates below
# it are copied as above and take its output as their clock. Sourced by
# cts.tcl before the tree is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Splits items {x y payload} into groups of at most size and extent (dbu
# across the longer side) in which no item is further than length (dbu)
# along the wire from a driver at the group's centre, halving across the
# longer side.
proc split_items {items size extent length} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($width, $height) <= $extent && [wire_reach $items] <= $length} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, int(ceil(double([llength $items]) / $size)))}]
  set half [expr {int(ceil(double($groups) / 2)) * [llength $items] / $groups}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $size $extent $length] \
    [split_items [lrange $sorted $half end] $size $extent $length]]
}

# Longest path from the centre in a rectilinear spanning tree (Prim) over
# the items, an estimate of the driver-to-load wire that repair_clock_nets
# holds to its maximum length.
proc wire_reach {items} {
  set centre [centre $items]
  set left [lmap item $items {lrange $item 0 1}]
  set distance [lmap point $left {
    expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}
  }]
  set reach [lmap point $left {expr {0}}]
  set longest 0
  while {$left ne {}} {
    set nearest [lsearch -exact $distance [tcl::mathfunc::min {*}$distance]]
    set point [lindex $left $nearest]
    set path [expr {[lindex $reach $nearest] + [lindex $distance $nearest]}]
    set longest [expr {max($longest, $path)}]
    set left [lreplace $left $nearest $nearest]
    set distance [lreplace $distance $nearest $nearest]
    set reach [lreplace $reach $nearest $nearest]
    set next_distance {}
    set next_reach {}
    foreach other $left old $distance base $reach {
      set step [expr {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1])}]
      if {$step < $old} {
        lappend next_distance $step
        lappend next_reach $path
      } else {
        lappend next_distance $old
        lappend next_reach $base
      }
    }
    set distance $next_distance
    set reach $next_reach
  }
  return $longest
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

proc place_new {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 53 "no clock gate in the netlist"
}
set gate_master [[lindex $gates 0] getMaster]

# root gates, and the register behind each one's enable
set root_gates {}
set leaf_gates {}
set enable_registers [dict create]
foreach gate $gates {
  set gated {}
  set other {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_gate [$iterm getInst]]} {
      lappend gated $iterm
    } else {
      lappend other $iterm
    }
  }
  if {$gated eq {}} {
    lappend leaf_gates $gate
    continue
  }
  if {$other ne {}} {
    utl::error FLW 54 "root gate [$gate getName] clocks [[[lindex $other 0] getInst] getName] as well as gates"
  }
  # the enable may pass an inverter, from a register that sets in reset
  set path {}
  set iterm [$gate findITerm GATE]
  while {1} {
    set driver {}
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq {}} {
      utl::error FLW 55 "[$gate getName]: no register behind the enable"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} break
    if {![regexp {^sg13g2_(inv|buf)_} [$master getName]]} {
      utl::error FLW 56 "[$gate getName]: enable from [$inst getName] ([$master getName]), not a register"
    }
    lappend path $inst
    set iterm [$inst findITerm A]
  }
  lappend root_gates $gate
  dict set enable_registers [$gate getName] [list $inst $path]
  puts [format "root gate %s: %d gates, enable from %s" [$gate getName] [llength $gated] [$inst getName]]
}
set enable_clock_pins [lmap {name entry} $enable_registers {[lindex $entry 0] findITerm CLK}]

# registers on no gate: one tied-on gate per clock port
foreach port_name $clock_ports {
  set port_net [[$block findBTerm $port_name] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || $iterm in $enable_clock_pins} continue
    lappend sinks $iterm
  }
  if {$sinks eq {}} continue
  lassign [centre [lmap iterm $sinks {[$iterm getInst] getLocation}]] x y
  set tie [place_new [lindex $tie_high 0] ${port_name}_balance_tie $x $y]
  set enable [odb::dbNet_create $block ${port_name}_balance_enable]
  [$tie findITerm [lindex $tie_high 1]] connect $enable
  set gate [place_new [$gate_master getName] ${port_name}_balance_gate $x $y]
  [$gate findITerm CLK] connect $port_net
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $enable
  set net [new_clock_net ${port_name}_balance_gclk]
  [$gate findITerm GCLK] connect $net
  move_sinks $sinks $net
  puts [format "%s: %d registers on no clock gate, behind %s" $port_name [llength $sinks] [$gate getName]]
  lappend leaf_gates $gate
}

# Clusters of registers for the leaf buffers first, then groups of clusters
# for the gate copies, so that no driver exceeds the fanout limit. No load
# below a copy is further than one repeater span from its driver: in r26 the
# trunk of a candidate-port copy got three repeaters in series from
# repair_clock_nets, and its far leaves were clocked 0.6 ns after the
# port's other registers.
set leaf_extent [expr {$gate_leaf_extent * $dbu}]
set group_extent [expr {$gate_cluster_extent * $dbu}]
set trunk_length [expr {$gate_trunk_length * $dbu}]
set copies 0
set leaves 0
foreach gate $leaf_gates {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set clusters {}
  foreach cluster [split_items $registers $gate_leaf_size $leaf_extent $trunk_length] {
    lappend clusters [list {*}[centre $cluster] [lmap item $cluster {lindex $item 2}]]
  }
  set groups [split_items $clusters $gate_leaf_fanout $group_extent $trunk_length]

  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect [new_clock_net "[$gate getName]_copy_${index}_gclk"]
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    # driver beside the gate, a leaf buffer at each cluster
    set name [$copy getName]
    set driver [place_new $gate_driver_buffer ${name}_drive [expr {$x + [$gate_master getWidth]}] $y]
    [$driver findITerm A] connect [[$copy findITerm GCLK] getNet]
    set trunk [new_clock_net ${name}_trunk]
    [$driver findITerm X] connect $trunk
    set leaf_index 0
    foreach cluster $group {
      lassign $cluster leaf_x leaf_y iterms
      set leaf [place_new $gate_leaf_buffer ${name}_leaf_$leaf_index $leaf_x $leaf_y]
      [$leaf findITerm A] connect $trunk
      set leaf_net [new_clock_net ${name}_leaf_${leaf_index}_clk]
      [$leaf findITerm X] connect $leaf_net
      move_sinks $iterms $leaf_net
      incr leaf_index
      incr leaves
    }
    incr index
  }
  puts [format "clock gate %s: %d registers, %d clusters, %d copies" [$gate getName] \
    [llength $registers] [llength $clusters] [llength $groups]]
}
puts "clock gate copies added: $copies, leaf buffers: $leaves"
