# Nets whose global route runs far beyond the half-perimeter of their pins,
# most often round the SRAM rows. The guide length sums the guides of every
# layer, so it overstates each net; the list ranks them.
read_db $::env(DB)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(DETOUR_UM)] ? $::env(DETOUR_UM) : 300}]

set rows {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {$guides eq {}} continue
  incr routed
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set excess [expr {($length - $hpwl) / 1000.0}]
  if {$excess > $limit} {
    lappend rows [list $excess [expr {$length / 1000.0}] [expr {$hpwl / 1000.0}] \
      [$net getSigType] [llength [$net getITerms]] [$net getName]]
  }
}
if {$routed == 0} {
  utl::error FLW 100 "$::env(DB) holds no global routes"
}

set clock 0
foreach row $rows {
  if {[lindex $row 3] eq "CLOCK"} {
    incr clock
  }
}
set channel [open $::env(OUT) w]
puts $channel "nets routed more than $limit um beyond their half-perimeter: [llength $rows], $clock of them clock nets"
puts $channel [format "%9s %9s %9s %-6s %5s  %s" excess guides hpwl type pins net]
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $channel [format "%9.1f %9.1f %9.1f %-6s %5d  %s" {*}$row]
}
close $channel
puts "detours: [llength $rows] nets, $clock clock nets, in $::env(OUT)"
