# Root gates beside the clock root. Each clock's root is on the spine's
# centre line, level with the middle of the gates that the clock reaches, so
# core_clk's lies in the spine gap through rows B and C. Every root gate
# stands in a table there, on a row of its own with its drive buffer, the
# cells of its enable and its enable register, all fixed before the tree is
# built. The half of the groups whose gates lie furthest west take the west
# column, the others the east one, and each column runs from north to south
# in the order of the groups' centres, so that every subtree leaves the table
# on its own side. Slot rows are two cell rows apart, and the free row above each
# slot takes the delay cells of the balancing step.
#
# Each port feeds two buffers in the table's middle: one for the root gates
# and one that spreads the ungated clock to the tied-on and candidate-port
# copies and the enable registers. Sourced by cts.tcl after gate_clone.tcl.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set slot_pitch [expr {round($root_slot_rows * [[[lindex [$block getRows] 0] getSite] getHeight])}]
set channel_half [expr {round($root_channel_width * $dbu / 2)}]
set cell_gap [expr {round($root_cell_gap * $dbu)}]

proc row_at {x y} {
  set best {}
  set best_distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 57 [format "no row at %.1f %.1f um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return $best
}

# places an instance with its lower-left corner on the site at or left of x
proc place_fixed {inst x y status} {
  set row [row_at $x $y]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus $status
}

proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each subtree splits at the root into the gates north of it and those
# south of it, with a buffer at the centre of each part, so that TritonCTS
# builds every tree inside one channel: trees built from the root across
# rows B and C took detours round the SRAMs and spread one group's clock
# over 0.9 ns. Registers on the net, the enable registers at the root, form
# a third part. Returns the parts' nets that need a tree.
proc split_regions {net root_y name} {
  global root_buffer spine_x
  set block [ord::get_db_block]
  set parts [dict create]
  foreach iterm [gate_loads $net] {
    set inst [$iterm getInst]
    set y [lindex [$inst getLocation] 1]
    dict lappend parts [expr {![is_gate $inst] ? "root" : $y > $root_y ? "north" : "south"}] $iterm
  }
  set nets {}
  dict for {part iterms} $parts {
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    # The part's buffer stands in the spine gap, level with the part's
    # centre, so that its feed from the root runs down the gap. In run r27
    # the spread net's southern buffer stood at its copies' centre, 390 um
    # west of the gap, and the repeated feed to it crossed row C there and
    # was routed round the SRAMs: 0.34 pF, 0.54 ns at the fast corner and
    # hold -0.41 ns at the link ports' registers once routed globally.
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set buffer [place_new $root_buffer ${name}_$part $spine_x $y]
    set part_net [new_clock_net ${name}_$part]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $part_net
    move_sinks $iterms $part_net
    if {[llength $iterms] > 1} {
      lappend nets $part_net
    }
  }
  return $nets
}

set tree_nets {}
set root_cells {}
set root_points [dict create]
set root_port [dict create]
foreach port_name $clock_ports {
  set port_net [[$block findBTerm $port_name] getNet]
  set roots {}
  foreach gate $root_gates {
    if {[[$gate findITerm CLK] getNet] eq $port_net} {
      lappend roots $gate
      dict set root_port [$gate getName] $port_name
    }
  }

  # root: spine centre line, middle of the gates this clock reaches
  set ys {}
  foreach iterm [gate_loads $port_net] {
    set inst [$iterm getInst]
    if {$inst in $roots} {
      foreach leaf [gate_loads [[$inst findITerm GCLK] getNet]] {
        lappend ys [lindex [[$leaf getInst] getLocation] 1]
      }
    } elseif {[is_gate $inst]} {
      lappend ys [lindex [$inst getLocation] 1]
    }
  }
  set root_x $spine_x
  set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  dict set root_points $port_name [list $root_x $root_y]
  puts [format "%s root at %.1f %.1f um, %d root gates" $port_name \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $roots]]

  # the two buffers at the root
  set root_master [[ord::get_db] findMaster $root_buffer]
  set width [$root_master getWidth]
  set gates_buffer [odb::dbInst_create $block $root_master ${port_name}_root_gates]
  set spread_buffer [odb::dbInst_create $block $root_master ${port_name}_root_spread]
  place_fixed $gates_buffer [expr {$root_x - $width - $cell_gap / 2}] $root_y FIRM
  place_fixed $spread_buffer [expr {$root_x + $cell_gap / 2}] $root_y FIRM
  set gates_net [new_clock_net ${port_name}_root_gates]
  set spread_net [new_clock_net ${port_name}_root_spread]
  set loads [gate_loads $port_net]
  [$gates_buffer findITerm A] connect $port_net
  [$gates_buffer findITerm X] connect $gates_net
  [$spread_buffer findITerm A] connect $port_net
  [$spread_buffer findITerm X] connect $spread_net
  foreach iterm $loads {
    move_sinks [list $iterm] [expr {[$iterm getInst] in $roots ? $gates_net : $spread_net}]
  }
  lappend root_cells $gates_buffer $spread_buffer
  lappend tree_nets {*}[split_regions $spread_net $root_y ${port_name}_root_spread]
  if {[llength $roots] > 1} {
    lappend tree_nets $gates_net
  }

  # columns: the half of the groups whose centres lie furthest west, and the rest
  set centres {}
  foreach gate $roots {
    set xs {}
    set ys {}
    foreach leaf [gate_loads [[$gate findITerm GCLK] getNet]] {
      lassign [[$leaf getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set centre_x [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}]
    set centre_y [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}]
    lappend centres [list $gate $centre_x $centre_y]
  }
  set centres [lsort -integer -index 1 $centres]
  set half [expr {[llength $centres] / 2}]
  set columns [dict create \
    west [lmap entry [lrange $centres 0 [expr {$half - 1}]] {list [lindex $entry 0] [lindex $entry 2]}] \
    east [lmap entry [lrange $centres $half end] {list [lindex $entry 0] [lindex $entry 2]}]]

  dict for {side entries} $columns {
    set entries [lsort -integer -decreasing -index 1 $entries]
    set count [llength $entries]
    set direction [expr {$side eq "west" ? -1 : 1}]
    set index 0
    foreach entry $entries {
      set gate [lindex $entry 0]
      set y [expr {$root_y + round(($count - 1) / 2.0 - $index) * $slot_pitch}]
      lassign [dict get $enable_registers [$gate getName]] register path

      # drive buffer between the root gate and its subtree
      set drive [odb::dbInst_create $block $root_master "[$gate getName]_drive"]
      # TritonCTS reads -clk_nets as a Tcl list, which loses the escapes of
      # bracketed names, so the subtree's nets are named without them
      set name [regsub -all {[][\\]} [$gate getName] ""]
      set tree_net [new_clock_net ${name}_tree]
      set leaves [gate_loads [[$gate findITerm GCLK] getNet]]
      [$drive findITerm A] connect [[$gate findITerm GCLK] getNet]
      [$drive findITerm X] connect $tree_net
      move_sinks $leaves $tree_net
      lappend tree_nets {*}[split_regions $tree_net $root_y $name]

      # root gate, drive buffer, enable cells and register, outward from the middle
      set cursor [expr {$root_x + $direction * $channel_half}]
      foreach inst [list $gate $drive {*}$path $register] {
        set width [[$inst getMaster] getWidth]
        set x [expr {$direction > 0 ? $cursor : $cursor - $width}]
        place_fixed $inst $x $y [expr {$inst in $path ? "PLACED" : "FIRM"}]
        set cursor [expr {$cursor + $direction * ($width + $cell_gap)}]
      }
      lappend root_cells $gate $drive $register
      puts [format "  %s column, row %d: %s, %d gates, enable register %s" $side $index \
        [$gate getName] [llength $leaves] [$register getName]]
      incr index
    }
  }
}
detailed_placement
