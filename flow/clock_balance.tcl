# Latency balancing across the gated groups, and the bound on clock buffers
# around the root. TritonCTS builds each net given to it as a tree of its
# own: the gate cells' clock pins count as register clock pins there, so it
# neither looks below a gate nor balances one tree against another
# (-balance_levels acts on buffers and inverters between trees, and
# -insertion_delay reads only the Liberty clock-tree delays of macros).
# Each group's registers are therefore measured here, and a group that is
# clocked early gets delay cells between its root gate and the gate's drive
# buffer, where they stop with the group in idle. The ungated families on the
# spread net (tied-on and candidate-port copies) get theirs ahead of the
# spread buffer. Sourced by cts.tcl once the trees are built, with the
# names set by gate_clone.tcl and root_gates.tcl.

proc is_clock_cell {inst} {
  return [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]
}

# register clock pins below a net, by the first gate above them
proc clock_families {net family} {
  set families [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    if {[is_gate $inst]} {
      set name [expr {$family ne "" ? $family : [regsub {_copy_\d+$} [$inst getName] ""]}]
      set below [clock_families [[$inst findITerm GCLK] getNet] $name]
    } elseif {[is_clock_cell $inst]} {
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      if {[$output getNet] eq "NULL"} continue
      set below [clock_families [$output getNet] $family]
    } else {
      set below [dict create [expr {$family ne "" ? $family : "enable registers"}] [list $iterm]]
    }
    dict for {name pins} $below {
      dict lappend families $name {*}$pins
    }
  }
  return $families
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc latency_stats {iterms} {
  set times [lmap iterm $iterms {arrival $iterm}]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Families of every clock, each with the input pin ahead of which its delay
# cells go: a root gate's drive buffer, or the spread buffer for the ungated
# families. The enable registers are not balanced.
proc balance_families {} {
  global clock_ports root_gates root_port
  set block [ord::get_db_block]
  set families {}
  foreach port_name $clock_ports {
    set spread [$block findInst ${port_name}_root_spread]
    dict for {name pins} [clock_families [[$spread findITerm X] getNet] ""] {
      set point [expr {$name eq "enable registers" ? "" : [$spread findITerm A]}]
      lappend families [list $port_name "$name ($port_name)" $pins $point]
    }
    foreach gate $root_gates {
      if {[dict get $root_port [$gate getName]] ne $port_name} continue
      set drive [$block findInst "[$gate getName]_drive"]
      set input [$drive findITerm A]
      set name [regsub {\.u_cell$} [$gate getName] ""]
      dict for {family pins} [clock_families [[$drive findITerm X] getNet] $name] {
        lappend families [list $port_name $name $pins $input]
      }
    }
  }
  return $families
}

proc latency_table {title} {
  puts "$title: register clock arrival at the slow corner (ns)"
  puts [format "  %-44s %6s %7s %7s %7s" group registers min mean max]
  foreach family [balance_families] {
    lassign $family port_name name pins
    lassign [latency_stats $pins] count low mean high
    puts [format "  %-44s %6d %7.3f %7.3f %7.3f" $name $count $low $mean $high]
  }
}

# a delay cell between an input pin and its net, placed beside the pin's cell
proc insert_delay {input master_name name} {
  set block [ord::get_db_block]
  set inst [$input getInst]
  lassign [$inst getLocation] x y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $cell setLocation $x [expr {$y + $row_height}]
  $cell setPlacementStatus PLACED
  set net [$input getNet]
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $input connect $delayed
  return $cell
}

# Delay cells, one round at a time, up to the latest family's mean in the
# first round. Each round takes the longest cell whose nominal delay stays
# within the tolerance of the shortfall, so that no group passes the target.
set delay_count 0
set targets {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set families [balance_families]
  set means [dict create]
  foreach family $families {
    lassign $family port_name name pins point
    if {$point eq ""} continue
    lassign [latency_stats $pins] count low mean high
    dict lappend means [list $port_name $point] [list $count $mean]
  }
  # families on one spread buffer share its delay, weighted by registers
  set points [dict create]
  dict for {key entries} $means {
    set registers 0
    set sum 0.0
    foreach entry $entries {
      lassign $entry count mean
      incr registers $count
      set sum [expr {$sum + $count * $mean}]
    }
    dict set points $key [expr {$sum / $registers}]
  }
  if {$targets eq {}} {
    set targets [dict create]
    dict for {key mean} $points {
      set port_name [lindex $key 0]
      if {![dict exists $targets $port_name] || $mean > [dict get $targets $port_name]} {
        dict set targets $port_name $mean
      }
    }
  }
  set added 0
  dict for {key mean} $points {
    lassign $key port_name point
    set shortfall [expr {[dict get $targets $port_name] - $mean}]
    set master {}
    foreach {cell delay} $balance_delays {
      if {$delay <= $shortfall + $balance_tolerance} {
        set master $cell
      }
    }
    if {$master eq {}} continue
    insert_delay $point $master clock_balance_$delay_count
    incr delay_count
    incr added
  }
  puts [format "balance round %d: %d delay cells" $round $added]
  if {$added == 0} break
  estimate_parasitics -placement
}
puts "clock balance delay cells: $delay_count"

# Port registers clocked early, and the root enable registers. Sign-off
# holds every register on a port path to within port_skew_limit of the mean
# clock arrival of all registers (the sign-off's SDC helper, ::clock_arrival::measure, which the port budgets
# count from too), early as well as late. Trial t30's tree broke that two
# ways: the enable registers of the link and road root gates, which take the
# link ports' valid into the group's next-cycle activity, sat on the trunk
# above the gates 1.6 ns before the mean; and the link writers' ready and
# word registers on the spread net's copies came 0.35 ns early, which with the
# link ports' 3.3 ns budget made link0_valid to ready_q the worst setup path
# (-0.727 ns at the slow corner). Each register on a port path clocked more
# than port_early_limit before the mean at the slow corner gets a chain of
# delay cells at its own clock pin, longest first, up to port_early_keep
# before the mean. An enable register so delayed still launches about 6 ns
# before its gate's next clock edge (gating check in the specification).
source flow/port_clock.tcl
set port_delay_count 0
set port_delayed 0
# which registers sit on port paths is taken as in the functional mode, with
# the test ports held at 0 (this stage lifts their case analysis otherwise)
set_case_analysis 0 [get_ports $test_ports]
set port_registers_all [port_registers]
unset_case_analysis [get_ports $test_ports]
# The other root enable registers go to the mean too. On the trunk they
# missed setup by up to 0.69 ns from the synchronized core reset at global
# routing (trial t32), and at the mean their gating check keeps about 5 ns.
dict for {gate entry} $enable_registers {
  dict set port_registers_all [string map {\\ {}} [[lindex $entry 0] getName]] 1
}
foreach port_name $clock_ports {
  lassign [::clock_arrival::measure $port_name] name pins means
  if {![dict exists $means slow]} {
    utl::error FLW 99 "no mean clock arrival of $port_name at the slow corner"
  }
  set mean [expr {[dict get $means slow] * 1e9}]
  dict for {pin corners} $pins {
    set inst_name [get_full_name [sta::Pin_instance $pin]]
    if {![dict exists $port_registers_all $inst_name]} continue
    set arrival [expr {[dict get $corners slow] * 1e9}]
    if {$mean - $arrival <= $port_early_limit} continue
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || [[$iterm getInst] isBlock]} continue
    set shortfall [expr {$mean - $port_early_keep - $arrival}]
    set chain {}
    while {1} {
      set master {}
      foreach {cell delay} $balance_delays {
        if {$delay <= $shortfall + $balance_tolerance} {
          set master $cell
          set step $delay
        }
      }
      if {$master eq {}} break
      insert_delay $iterm $master port_delay_$port_delay_count
      incr port_delay_count
      lappend chain $master
      set shortfall [expr {$shortfall - $step}]
    }
    incr port_delayed
    puts [format "port register %s (%s): %.3f ns before the mean of %.3f, delay cells %s" \
      $inst_name $port_name [expr {$mean - $arrival}] $mean $chain]
  }
}
puts "port registers delayed: $port_delayed with $port_delay_count delay cells"
estimate_parasitics -placement
foreach port_name $clock_ports {
  lassign [::clock_arrival::measure $port_name] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set low 1e9
  set high -1e9
  dict for {pin corners} $pins {
    if {![dict exists $port_registers_all [get_full_name [sta::Pin_instance $pin]]]} continue
    set offset [expr {[dict get $corners slow] * 1e9 - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  puts [format "%s port registers against the mean at the slow corner: %.3f to %.3f ns" $port_name $low $high]
}

# Root area: within root_area_window of a clock root, no square bin of
# root_area_bin holds more than root_area_bin_buffers clock buffers of drive
# 8 or 16. The ones created last in a full bin move to the nearest bin with
# room that is no nearer the root; the table's own cells stay.
proc clock_buffer_bins {root_x root_y window bin} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    if {abs($x - $root_x) > $window || abs($y - $root_y) > $window} continue
    dict lappend bins [list [expr {int(floor(double($x - $root_x) / $bin))}] \
      [expr {int(floor(double($y - $root_y) / $bin))}]] $inst
  }
  return $bins
}

set window [expr {round($root_area_window * $dbu)}]
set bin [expr {round($root_area_bin * $dbu)}]
set moved 0
dict for {port_name point} $root_points {
  lassign $point root_x root_y
  set bins [clock_buffer_bins $root_x $root_y $window $bin]
  set reach [expr {int(ceil(double($window) / $bin))}]
  dict for {key cells} $bins {
    lassign $key bin_x bin_y
    set movable {}
    foreach inst $cells {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend movable $inst
      }
    }
    set excess [expr {[llength $cells] - $root_area_bin_buffers}]
    foreach inst [lrange [lreverse $movable] 0 [expr {$excess - 1}]] {
      set distance [expr {max(abs($bin_x), abs($bin_y))}]
      set found {}
      for {set ring 1} {$ring <= 2 * $reach && $found eq {}} {incr ring} {
        for {set dx -$ring} {$dx <= $ring && $found eq {}} {incr dx} {
          for {set dy -$ring} {$dy <= $ring && $found eq {}} {incr dy} {
            if {max(abs($dx), abs($dy)) != $ring} continue
            set other [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {max(abs([lindex $other 0]), abs([lindex $other 1])) < $distance} continue
            set count [expr {[dict exists $bins $other] ? [llength [dict get $bins $other]] : 0}]
            if {$count < $root_area_bin_buffers} {
              set found $other
            }
          }
        }
      }
      if {$found eq {}} continue
      lassign $found to_x to_y
      $inst setLocation [expr {$root_x + $to_x * $bin + $bin / 2}] [expr {$root_y + $to_y * $bin + $bin / 2}]
      dict lappend bins $found $inst
      dict set bins $key [lsearch -all -inline -not -exact [dict get $bins $key] $inst]
      incr moved
    }
  }
}
puts "clock buffers moved out of full bins around the root: $moved"
detailed_placement
estimate_parasitics -placement
dict for {port_name point} $root_points {
  lassign $point root_x root_y
  dict for {key cells} [clock_buffer_bins $root_x $root_y $window $bin] {
    if {[llength $cells] > $root_area_bin_buffers} {
      utl::warn FLW 58 [format "%s root: bin %s holds %d clock buffers of drive 8 or 16" \
        $port_name $key [llength $cells]]
    }
  }
}

