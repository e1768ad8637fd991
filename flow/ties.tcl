# Groups are grown from the westmost free pin: the nearest free pins east of
# it join while the group stays within a square of the span's side.
proc tie_groups {points} {
  global tie_fanout tie_span
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  set free {}
  foreach point $points {
    lassign $point x y
    set key [expr {int(floor($x / $tie_span))}],[expr {int(floor($y / $tie_span))}]
    lappend bins($key) $point
    dict set free [lindex $point 2] 1
  }
  set groups {}
  foreach seed $points {
    lassign $seed x0 y0 iterm
    if {![dict exists $free $iterm]} continue
    set column [expr {int(floor($x0 / $tie_span))}]
    set row [expr {int(floor($y0 / $tie_span))}]
    set candidates {}
    foreach key [list $column,[expr {$row - 1}] $column,$row $column,[expr {$row + 1}] \
                   [expr {$column + 1}],[expr {$row - 1}] [expr {$column + 1}],$row [expr {$column + 1}],[expr {$row + 1}]] {
      if {![info exists bins($key)]} continue
      foreach point $bins($key) {
        lassign $point x y other
        if {[dict exists $free $other] && $x >= $x0 && $x - $x0 <= $tie_span && abs($y - $y0) <= $tie_span / 2.0} {
          lappend candidates [list [expr {$x - $x0 + abs($y - $y0)}] $point]
        }
      }
    }
    set group {}
    set low $y0
    set high $y0
    foreach candidate [lsort -real -index 0 $candidates] {
      set point [lindex $candidate 1]
      set y [lindex $point 1]
      if {max($high, $y) - min($low, $y) > $tie_span} continue
      lappend group $point
      dict unset free [lindex $point 2]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
      if {[llength $group] == $tie_fanout} break
    }
    lappend groups $group
  }
  return $groups
}

proc share_ties {master_name port_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # tie cells with one load, as repair_tie_fanout leaves them, ports aside
  set points {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set load $iterm
      }
    }
    set box [$load getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $load]
    lappend ties $inst
  }
  if {![llength $points]} return

  # one tie cell for each group, at the centre of its pins
  set master [[ord::get_db] findMaster $master_name]
  set kept 0
  set largest 0
  set farthest 0.0
  foreach group [tie_groups $points] {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set net [[lindex $group 0 2] getNet]
    foreach point $group {
      set iterm [lindex $point 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      set farthest [expr {max($farthest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    set tie [[$net getFirstOutput] getInst]
    $tie setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    incr kept
    set largest [expr {max($largest, [llength $group])}]
  }

  # tie cells left without a load
  set removed 0
  foreach inst $ties {
    set output [$inst findITerm $port_name]
    set net [$output getNet]
    if {[llength [$net getITerms]] > 1} continue
    $output disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
  }
  puts [format "tie cells %s: %d pins on %d cells (%d removed), up to %d pins a cell, the farthest %.1f um from its cell" \
    $master_name [llength $points] $kept $removed $largest $farthest]
}

share_ties {*}$tie_low
share_ties {*}$tie_high
