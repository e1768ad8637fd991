source flow/config.tcl
set_thread_count $threads
set out build/floorplan
file mkdir $out

# libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# buffers from abc, tie fanout
# Each tie pin gets its own tie cell here, since nothing is placed yet. Global
# placement puts each one beside its pin, and the tie cells are then shared
# by placement before legalization.
remove_buffers
repair_tie_fanout -separation $tie_separation [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation $tie_separation [get_lib_pins */[join $tie_high /]]

# core size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set bank [[ord::get_db] findMaster $bank_master]
set cal [[ord::get_db] findMaster $cal_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set cal_width [expr {[$cal getWidth] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# The row width is set by the macros and the spine gap. Each macro row is a
# slot of whole cell rows, and the two channels take the height that brings
# cells, after scan and repair growth, and macros to the target utilization.
set core_width [snap_up [expr {2 * ($bank_width + $cal_width) + $spine_width}] $site_width]
set slot_height [snap_up $bank_height $row_height]
set pair_gap [snap_up $row_pair_gap $row_height]
set final_cell_area [expr {$cell_area * $cell_growth}]
set core_area_needed [expr {($macro_area + $final_cell_area) / $target_utilization}]
set channel_height [expr {($core_area_needed / $core_width - 4 * $slot_height - $pair_gap) / 2}]
# once a routed design has set the outline, it holds
if {[info exists outline_channel_height]} {
  set channel_height $outline_channel_height
}
if {$channel_height < $min_channel} {
  utl::warn FLW 1 "channel height [format %.1f $channel_height] um is below the minimum, using $min_channel um"
  set channel_height $min_channel
}
set channel_height [snap_up $channel_height $row_height]
set core_height [expr {4 * $slot_height + $pair_gap + 2 * $channel_height}]
set core_x [snap_up $edge_margin_x $site_width]
set core_y [snap_up $edge_margin_y $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
set utilization [expr {($macro_area + $final_cell_area) / ($core_width * $core_height)}]

set channel [open $out/core_size.txt w]
puts $channel [format "cell_area_um2 %.0f" $cell_area]
puts $channel [format "cell_area_grown_um2 %.0f" $final_cell_area]
puts $channel [format "macro_area_um2 %.0f" $macro_area]
puts $channel [format "core_width_um %.2f" $core_width]
puts $channel [format "core_height_um %.2f" $core_height]
puts $channel [format "channel_height_um %.2f" $channel_height]
puts $channel [format "spine_gap_um %.2f" [expr {$core_width - 2 * ($bank_width + $cal_width)}]]
puts $channel [format "die_um %.2f %.2f" $die_width $die_height]
puts $channel [format "utilization_now %.3f" [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]]
puts $channel [format "utilization_grown %.3f" $utilization]
close $channel
puts [read [set channel [open $out/core_size.txt]]][close $channel]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source flow/macros.tcl
# Rows under the SRAMs and their halos go, so that no Metal1 rail runs across
# an SRAM: in r15 the rails crossed every SRAM and touched its inner Metal1
# at 514,744 points in the sign-off's LVS.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pins.tcl

# scan flops must be in before the grid
scan_replace

# Until the chains are stitched, each scan flop feeds its own scan input and
# takes scan_en, so that the scan pins are timed and none is left floating.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL"} continue
  set output [$inst findITerm Q]
  if {[set output_net [$output getNet]] eq "NULL"} {
    set output_net [odb::dbNet_create $block [$inst getName]_q]
    $output connect $output_net
  }
  $scan_data connect $output_net
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

source flow/pdn.tcl

write_db $out/$design.odb
write_def $out/$design.def
