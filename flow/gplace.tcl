source flow/config.tcl
set_thread_count $threads
set out build/gplace
file mkdir $out

read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db build/floorplan/$design.odb
read_sdc $::env(SDC)

# The test pins are left free here, so that repair sees the scan enable,
# the reset bypass and the BIST paths. Each mode holds them in its own report.
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]

source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use [concat $dont_use $place_dont_use]

# global placement
set placement_args {}
if {$timing_driven} {
  lappend placement_args -timing_driven
}
global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$placement_args

# tie cells shared by placement
source flow/ties.tcl

estimate_parasitics -placement

# electrical repair and port buffers
repair_design
buffer_ports
estimate_parasitics -placement

# legalize
detailed_placement
check_placement -verbose
global_connect

report_design_area
write_db $out/$design.odb
write_def $out/$design.def
