# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach net [list $vdd $vss] {
  $net setSpecial
  set wire($net) [odb::dbSWire_create $net ROUTED]
}

proc shape {net layer x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set coordinates {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend coordinates [expr {round($value * $dbu / 10.0) * 10}]
  }
  odb::dbSBox_create $::wire($net) [[ord::get_db_tech] findLayer $layer] {*}$coordinates STRIPE
}

proc via_array {net x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cut [expr {round(0.42 * $dbu)}]
  set pitch [expr {2 * $cut}]
  set enclosure [expr {round(0.61 * $dbu)}]
  set columns [expr {int((round(($x2 - $x1) * $dbu) - 2 * $enclosure + $cut) / $pitch)}]
  set rows [expr {int((round(($y2 - $y1) * $dbu) - 2 * $enclosure + $cut) / $pitch)}]
  set name via_topvia1_${rows}x$columns
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set tech [ord::get_db_tech]
    set params [odb::dbViaParams]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setTopLayer [$tech findLayer TopMetal1]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $cut
    $params setYCutSpacing $cut
    $params setXBottomEnclosure [expr {round(0.1 * $dbu)}]
    $params setYBottomEnclosure [expr {round(0.1 * $dbu)}]
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create [ord::get_db_block] $name]
    $via setViaParams $params
  }
  set x [expr {round(($x1 + $x2) / 2 * $dbu / 10.0) * 10}]
  set y [expr {round(($y1 + $y2) / 2 * $dbu / 10.0) * 10}]
  odb::dbSBox_create $::wire($net) $via $x $y STRIPE
}

# core grid: rails and TopMetal1 straps north to south
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid: Metal5 across the Metal4 supply pins of every SRAM
define_pdn_grid -name sram -macro -cells [list $bank_master $cal_master] -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $row_strap_width -pitch $row_strap_pitch \
  -spacing [expr {$row_strap_pitch / 2 - $row_strap_width}] -offset [expr {$row_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -skip_trim

# Metal5 over the channels. Each strap is centred on a rail of its own net, so
# it clears the other net's via stacks and joins TopMetal1 through its own.
set core_right [expr {$core_x + $core_width}]
foreach row {1 3} {
  set bottom [expr {$slot_bottom($row) + $slot_height + $macro_halo}]
  set top [expr {$bottom + $channel_height - 2 * $macro_halo}]
  set first_rail [expr {int(ceil(($bottom - $core_y) / $row_height))}]
  if {$first_rail % 2 == 0} {
    incr first_rail
  }
  set y [expr {$core_y + $first_rail * $row_height}]
  while {$y + $channel_strap_pitch / 2 + $channel_strap_width <= $top} {
    set y2 [expr {$y + $channel_strap_pitch / 2}]
    shape $vdd Metal5 $core_x [expr {$y - $channel_strap_width / 2}] $core_right [expr {$y + $channel_strap_width / 2}]
    shape $vss Metal5 $core_x [expr {$y2 - $channel_strap_width / 2}] $core_right [expr {$y2 + $channel_strap_width / 2}]
    set y [expr {$y + $channel_strap_pitch}]
  }
}

# Edge buses. North has VDD outside and VSS inside, south the reverse. The
# outer rail's straps stop short of the inner bus and pass under it on
# Metal5, joined at both ends by TopVia1 arrays.
set north_outer [expr {$die_height - $bus_edge_gap - $bus_width}]
set north_inner [expr {$north_outer - $bus_spacing - $bus_width}]
set south_outer $bus_edge_gap
set south_inner [expr {$south_outer + $bus_width + $bus_spacing}]
shape $vdd TopMetal1 $core_x $north_outer $core_right [expr {$north_outer + $bus_width}]
shape $vss TopMetal1 $core_x $north_inner $core_right [expr {$north_inner + $bus_width}]
shape $vss TopMetal1 $core_x $south_outer $core_right [expr {$south_outer + $bus_width}]
shape $vdd TopMetal1 $core_x $south_inner $core_right [expr {$south_inner + $bus_width}]

set core_top [expr {$core_y + $core_height}]
set jog_clearance 5.0
foreach net [list $vdd $vss] {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < $core_height * $dbu / 2} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  foreach strap $straps {
    lassign $strap x1 x2
    if {$net eq $vdd} {
      set north_end [expr {$north_inner - $jog_clearance}]
      shape $vdd TopMetal1 $x1 $core_top $x2 $north_end
      shape $vdd Metal5 $x1 [expr {$north_end - $jog_overlap}] $x2 [expr {$north_outer + $bus_width}]
      via_array $vdd $x1 [expr {$north_end - $jog_overlap}] $x2 $north_end
      via_array $vdd $x1 $north_outer $x2 [expr {$north_outer + $bus_width}]
      shape $vdd TopMetal1 $x1 $core_y $x2 $south_inner
    } else {
      shape $vss TopMetal1 $x1 $core_top $x2 [expr {$north_inner + $bus_width}]
      set south_end [expr {$south_inner + $bus_width + $jog_clearance}]
      shape $vss TopMetal1 $x1 $south_end $x2 $core_y
      shape $vss Metal5 $x1 $south_outer $x2 [expr {$south_end + $jog_overlap}]
      via_array $vss $x1 $south_end $x2 [expr {$south_end + $jog_overlap}]
      via_array $vss $x1 $south_outer $x2 [expr {$south_outer + $bus_width}]
    }
  }
}

# taps: where the chip grid feeds each rail, as block pins
set channel [open $out/taps.txt w]
puts $channel "# net layer x_um y_um"
foreach net [list $vdd $vss] {
  set pin_term [odb::dbBTerm_create $net [$net getName]]
  $pin_term setIoType INOUT
  $pin_term setSigType [$net getSigType]
  foreach sixth {1 3 5} {
    set x [expr {$core_x + round($core_width * $sixth / 6 / 0.01) * 0.01}]
    foreach bus [expr {$net eq $vdd ? [list $north_outer $south_inner] : [list $north_inner $south_outer]}] {
      set y [expr {$bus + $bus_width / 2}]
      set half [expr {$bus_width / 2}]
      set pin [odb::dbBPin_create $pin_term]
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal1] \
        [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
        [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
      $pin setPlacementStatus FIRM
      puts $channel [format "%s TopMetal1 %.2f %.2f" [$net getName] $x $y]
    }
  }
}
close $channel
