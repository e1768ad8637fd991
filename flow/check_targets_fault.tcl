source flow/config.tcl
set placed [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/place/$design.odb"}]
set out build/check_targets
file mkdir $out
if {![file exists $placed]} {
  puts "FAIL  check_targets_fault: $placed is missing"
  exit 1
}
read_db $placed
set block [ord::get_db_block]

# northernmost macro turned MX, on the same footprint
set macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$macro eq "" || [[$inst getBBox] yMax] > [[$macro getBBox] yMax]} {
    set macro $inst
  }
}
set box [$macro getBBox]
set left [$box xMin]
set bottom [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient [expr {[$macro getOrient] eq "MX" ? "R0" : "MX"}]
set box [$macro getBBox]
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
$macro setPlacementStatus FIRM

# link0_valid moved from the west edge to the east edge
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findBTerm link0_valid] getBBox]
set die [$block getDieArea]
place_pin -pin_name link0_valid -layer $pin_layer_horizontal -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]] \
  -pin_size [list [expr {double([$pin dx]) / $dbu}] [expr {double([$pin dy]) / $dbu}]]
write_db $out/fault.odb
puts "planted: [$macro getName] turned [$macro getOrient], link0_valid on the east edge"

# both databases through the check
proc failed_items {odb log} {
  set ::env(ODB) $odb
  catch {exec openroad -no_splash -no_init -threads 1 -exit flow/check_targets.tcl > $log 2>@1}
  set channel [open $log]
  set items {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^FAIL\s+(\S+)} $line -> item]} {
      lappend items $item
    }
  }
  close $channel
  return [lsort $items]
}
set clean [failed_items $placed $out/clean.log]
set faulty [failed_items $out/fault.odb $out/fault.log]
set expected [lsort [concat $clean {macro_orientation pin_sides}]]
puts "clean database fails: [expr {[llength $clean] ? [join $clean {, }] : "nothing"}]"
puts "planted database fails: [expr {[llength $faulty] ? [join $faulty {, }] : "nothing"}]"
if {"macro_orientation" in $clean || "pin_sides" in $clean || $faulty ne $expected} {
  puts "FAIL  check_targets_fault: expected the planted database to fail on [join $expected {, }]"
  exit 1
}
puts "PASS  check_targets_fault: the planted macro and pin fail exactly their own items"
exit 0
