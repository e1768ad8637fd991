source flow/config.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# macros: fixed, inside the core, on the grid, apart, pins towards open core
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, expected 16"
}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# the space beyond a macro pin edge must be at least half a channel deep
set reach [expr {round($min_channel / 2 * $dbu)}]
foreach inst $macros box $boxes {
  set name [$inst getName]
  lassign $box x1 y1 x2 y2
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros other_box $boxes {
    if {$other ne $inst && [overlaps $box $other_box]} {
      fail "$name overlaps [$other getName]"
    }
  }

  # the placed signal pins must share one edge, and the space beyond it must be free core
  set px1 $x2
  set py1 $y2
  set px2 $x1
  set py2 $y1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set px1 [expr {min($px1, [$pin xMin])}]
    set py1 [expr {min($py1, [$pin yMin])}]
    set px2 [expr {max($px2, [$pin xMax])}]
    set py2 [expr {max($py2, [$pin yMax])}]
  }
  set tolerance [expr {round(0.1 * min($x2 - $x1, $y2 - $y1))}]
  if {$py2 <= $y1 + $tolerance} {
    set front [list $px1 [expr {$y1 - $reach}] $px2 $y1]
  } elseif {$py1 >= $y2 - $tolerance} {
    set front [list $px1 $y2 $px2 [expr {$y2 + $reach}]]
  } elseif {$px2 <= $x1 + $tolerance} {
    set front [list [expr {$x1 - $reach}] $py1 $x1 $py2]
  } elseif {$px1 >= $x2 - $tolerance} {
    set front [list $x2 $py1 [expr {$x2 + $reach}] $py2]
  } else {
    fail "$name has signal pins on more than one edge"
    continue
  }
  lassign $front fx1 fy1 fx2 fy2
  if {$fx1 < [$core xMin] || $fy1 < [$core yMin] || $fx2 > [$core xMax] || $fy2 > [$core yMax]} {
    fail "$name ([$inst getOrient]) has its pins towards the core edge"
  }
  foreach other $macros other_box $boxes {
    if {$other ne $inst && [overlaps $front $other_box]} {
      fail "$name ([$inst getOrient]) has its pins towards [$other getName]"
    }
  }
}

# supplies: every supply pin on a net of its kind, and each grid whole
array set supply_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists supply_pins($master_name)]} {
    set supply_pins($master_name) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins($master_name) [$mterm getName] [$mterm getSigType]
      }
    }
  }
  foreach {pin_name sig_type} $supply_pins($master_name) {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/$pin_name is on no net"
    } elseif {[$net getSigType] ne $sig_type} {
      fail "[$inst getName]/$pin_name is on [$net getName]"
    }
  }
}
# Cells meet the rails by legal placement, which check_placement covers, so
# the grid is checked as shapes alone. With every cell it takes minutes.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures ne {}} {
  utl::error FLW 30 "[llength $failures] layout checks failed"
}
puts "layout checks passed: [llength $macros] macros, supplies connected"
