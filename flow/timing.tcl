source flow/config.tcl
set_thread_count $threads
set mode $::env(MODE)
set out $::env(OUT)

read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers

# constraints of the mode; any STA message while reading means a name matched nothing
tee -file $out/sdc_$mode.log [list read_sdc $::env(SDC)]
set findings {}
set channel [open $out/sdc_$mode.log]
foreach line [split [read $channel] "\n"] {
  if {[regexp {(WARNING|ERROR) STA-\d+} $line]} {
    lappend findings $line
  }
}
close $channel

estimate_parasitics -placement

# unconstrained endpoints
tee -file $out/unconstrained_$mode.log {check_setup -verbose -unconstrained_endpoints}
set channel [open $out/unconstrained_$mode.log]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} {
  foreach line [lrange [split $unconstrained \n] 0 20] {
    lappend findings "unconstrained: $line"
  }
}

# reports
set report $out/timing_$mode.rpt
tee -file $report {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -append -file $report {report_checks -path_delay min -group_path_count 1 -digits 3}
tee -append -file $report {report_wns -digits 3}
tee -append -file $report {report_tns -digits 3}
tee -append -file $report {report_worst_slack -min -digits 3}
tee -append -file $report {report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 20}
puts "unconstrained endpoints: [expr {$unconstrained eq {} ? 0 : [llength [split $unconstrained \n]]}] lines"

set channel [open $out/summary_$mode.txt w]
puts $channel "wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $channel "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $channel "hold [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $channel "findings [llength $findings]"
foreach finding $findings {
  puts $channel "  $finding"
}
close $channel

if {$findings ne {} && [info exists ::env(STRICT)] && $::env(STRICT)} {
  utl::error FLW 40 "mode $mode: [llength $findings] constraint findings, see $out/summary_$mode.txt"
}
