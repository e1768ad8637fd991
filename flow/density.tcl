source flow/config.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($density_bin * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

# free area of each bin: the bin less its hard blockages, which cover the macros
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {[$core xMin] + $column * $bin}]
    set y1 [expr {[$core yMin] + $row * $bin}]
    set x2 [expr {min($x1 + $bin, [$core xMax])}]
    set y2 [expr {min($y1 + $bin, [$core yMax])}]
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    foreach box $hard {
      set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - double($dx) * $dy}]
      }
    }
    set free($row,$column) $area
    set used($row,$column) 0.0
  }
}

# cell area by bin, by the cell's lower left corner
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $bin}]
  set column [expr {($x - [$core xMin]) / $bin}]
  if {$row < 0 || $column < 0 || $row >= $rows || $column >= $columns} continue
  set used($row,$column) [expr {$used($row,$column) + double([$master getWidth]) * [$master getHeight]}]
}

# map, north at the top, in percent of the free area; dots where nothing may be placed
set channel [open $::env(OUT) w]
puts $channel "# cell density in percent of free area, ${density_bin} um bins, north at the top"
set peak 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    if {$free($row,$column) < 0.05 * $bin * $bin} {
      append line [format %4s .]
    } else {
      set percent [expr {round(100 * $used($row,$column) / $free($row,$column))}]
      set peak [expr {max($peak, $percent)}]
      append line [format %4d $percent]
    }
  }
  puts $channel $line
}
puts $channel "# peak $peak"
close $channel
