set channel_range(N) [format "%.2f-%.2f" [expr {$slot_bottom(1) + $slot_height}] $slot_bottom(0)]
set channel_range(S) [format "%.2f-%.2f" [expr {$slot_bottom(3) + $slot_height}] $slot_bottom(2)]
set spine_range [format "%.2f-%.2f" $spine_left $spine_right]

set pin_groups [list \
  left:$channel_range(N) {link0_* link1_*} \
  left:$channel_range(S) {link2_* link3_*} \
  top:$spine_range {cand_*} \
  right:$channel_range(N) {seg0_* seg1_*} \
  right:$channel_range(S) {seg2_* seg3_*} \
  bottom:$spine_range {h* core_clk core_rst_n test_mode scan_* bist_*}]

set placed_ports {}
foreach {region patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    utl::error FLW 20 "no port matches $patterns"
  }
  set_io_pin_constraint -region $region -pin_names $names
  lappend placed_ports {*}$names
}

foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    utl::error FLW 21 "port [get_full_name $port] has no edge"
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
