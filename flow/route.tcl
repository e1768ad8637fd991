source flow/config.tcl
source flow/config_backend.tcl
source flow/guides.tcl
set_thread_count $threads
set out $::env(OUT)
file mkdir $out

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
# ROUTE_FROM=global restarts at detailed routing, from the global database
# that an earlier run of this stage saved
set from_global [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) eq "global"}]
read_db [expr {$from_global ? "$out/${design}_global.odb" : $::env(DB)}]
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports $test_ports]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# routing layers and their adjustments, also for the antenna repair's
# incremental routing; LAYER_ADJUSTMENTS replaces the setting for a trial run
set_routing_layers -signal $routing_layers
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  set layer_adjustments $::env(LAYER_ADJUSTMENTS)
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {!$from_global} {
  # Diodes at the SRAM address inputs before routing. check_antennas judges
  # the nets into the SRAMs by their LEFs, but leaves out the ratio that an
  # input already has inside the macro. The address inputs state up to 82
  # there, more than the 60 that the repair's margin keeps under the limit of
  # 200. The other inputs state 24 or less and every output has diffusion, so
  # their nets are left to the repair.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diodes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      if {![string match $sram_antenna_pins [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
        set y [expr {[$macro_box yMin] - round(4 * $dbu)}]
      } else {
        set y [$macro_box yMax]
      }
      set diode [odb::dbInst_create $block $diode_master macro_antenna_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
  puts "antenna diodes at the SRAM address inputs: $diodes"
  detailed_placement
  check_placement -verbose
  global_connect

  # global route
  file delete -force $out/congestion.rpt
  tee -file $out/global_route.log [list global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/congestion.rpt -allow_congestion -verbose {*}$global_route_options]

  # The verdict is the total overflow of the final, layer-assigned routing in
  # the router's own table. The report file also lists the gcells that stayed
  # over capacity in the two-dimensional stage, which layer assignment may
  # still have resolved; they are counted and kept for the record.
  set channel [open $out/global_route.log]
  set text [read $channel]
  close $channel
  set final [string range $text [string first "Final congestion report" $text] end]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $final -> max_h max_v overflow]} {
    utl::error FLW 61 "global route: no final congestion table in $out/global_route.log"
  }
  set markers 0
  if {[file exists $out/congestion.rpt]} {
    set channel [open $out/congestion.rpt]
    set markers [llength [regexp -all -inline -line {^violation type.*$} [read $channel]]]
    close $channel
  }
  puts "global route: final overflow $overflow, two-dimensional markers $markers"
  # Overflow left after global routing makes detailed routing crawl and end
  # with shorts, so the stage stops here instead.
  if {$overflow != 0} {
    utl::error FLW 60 "global route left overflow $overflow, see $out/congestion.rpt"
  }

  # Repair on the global routes. The routes that pass the middle SRAM rows are
  # longer than the placement estimate (r21: 141 of 387 crossing nets ran more
  # than 200 um out of their way), and the tree stage never saw them. Slew and
  # capacitance first, then setup in the functional mode. The resizer routes
  # each net it changes again, which makes this slow. Hold is left to the ECO,
  # which repairs it on the extraction: here r27's hold repair took 1 h 40 min
  # for 884 endpoints from -0.224 to -0.117 ns. It runs before the antenna
  # diodes, which repair_design would count as fanout (see flow/eco.tcl).
  if {$global_repair_passes > 0} {
    estimate_parasitics -global_routing
    set_dont_use [concat $dont_use $place_dont_use]
    repair_design -slew_margin $global_repair_slew_margin -cap_margin $global_repair_cap_margin
    set_case_analysis 0 [get_ports $test_ports]
    repair_timing -setup -setup_margin $tree_setup_margin -repair_tns $setup_repair_tns \
      -max_passes $global_repair_passes -max_utilization $repair_max_utilization
    source flow/chains.tcl
    remove_buffer_chains "after the global-route repair"
    unset_case_analysis [get_ports $test_ports]
    set_dont_use $dont_use
    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
    global_connect
  }

  # Antennas. The incremental routing of the repair above can end with some
  # congestion (GRT-0115), and without -allow_congestion the antenna repair
  # then leaves no routes for estimate_parasitics (EST-0005, in a global-route
  # trial on r26's tree database with the diodes only at the address inputs).
  # Diodes only: in r27 the jumpers (722 on 461 nets) routed those nets again
  # and took setup from -1.077 to -2.305 ns and hold from -0.117 to -1.034 ns.
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin \
    -allow_congestion -diode_only
  check_antennas -report_file $out/antenna_global.rpt
  global_connect

  estimate_parasitics -global_routing
  # setup in the functional mode, hold with the test ports free, as after the tree
  set_case_analysis 0 [get_ports $test_ports]
  report_worst_slack -max -digits 3
  report_tns -digits 3
  unset_case_analysis [get_ports $test_ports]
  report_worst_slack -min -digits 3
  write_db $out/${design}_global.odb
  # ROUTE_STOP=global ends a trial here, to judge it at global route
  if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    exit
  }
}

# detailed route, saved before the antenna rounds, which can stop the stage
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 4 -droute_end_iter $droute_end_iteration -verbose 1
write_db $out/${design}_detailed.odb

# The diodes placed before global routing left 101 nets over the antenna
# ratio once routed in detail (r15): a diode beside each offending pin and
# the changed nets routed again, a few rounds at most.
set round 0
while {[check_antennas] && $round < $route_antenna_rounds} {
  incr round
  puts "antenna repair round $round after detailed routing"
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  unmark_congested_guides
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
}
check_antennas -report_file $out/antenna.rpt

set markers 0
if {[file exists $out/drc.rpt]} {
  set channel [open $out/drc.rpt]
  set markers [llength [regexp -all -inline -line {^violation type.*$} [read $channel]]]
  close $channel
}
puts "detailed route violations: $markers"
write_db $out/$design.odb
