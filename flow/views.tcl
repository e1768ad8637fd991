source flow/config.tcl
source flow/config_backend.tcl
set_thread_count $threads
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# The port constraints drive every input from sg13g2_buf_4, clock ports
# included, as sign-off requires. write_timing_model counts a clock port's
# driver into every arc of the model, so this session reads a copy that
# drives the data inputs only. The mode's SDC is copied beside it, since it
# sources the port constraints from its own folder.
set mode_sdc $::env(SDC)
set ports_sdc [file join [file dirname $mode_sdc] ${design}_ports.sdc]
set session_sdc $out/timing_model_$corner
file mkdir $session_sdc
set stream [open $ports_sdc]
set constraints [read $stream]
close $stream
set driven [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$driven != 1} {
  utl::error FLW 72 "$ports_sdc: $driven driving-cell lines on all inputs, expected one"
}
set stream [open $session_sdc/[file tail $ports_sdc] w]
puts -nonewline $stream $constraints
close $stream
file copy -force $mode_sdc $session_sdc

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold at the next level.
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $session_sdc/[file tail $mode_sdc]

# the constraints as read, with no driver left on a clock port
write_sdc -no_timestamp $session_sdc/session.sdc
set stream [open $session_sdc/session.sdc]
set written [read $stream]
close $stream
foreach port_name $clock_ports {
  if {[regexp -line "^set_driving_cell .*\\\[get_ports \\{$port_name\\}\\\]\$" $written]} {
    utl::error FLW 73 "$port_name still has a driving cell in the model's constraints"
  }
}

set rc_corner $corner
source flow/extract.tcl
set spef $out/${design}_$corner.spef
extract_all_corners $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
