# Port registers clocked late, for the ECO: the clock gate above them takes
# its clock from higher up the tree. In r29 the latest port registers (the
# link 2 and link 3 port gates, 0.65 to 0.72 ns after the mean at the slow
# corner) sat below gate copies that hang one or two repeaters below a
# level-3 buffer of the spread tree, where the other gates of that buffer
# hang on it directly. Full drive on their buffers below the gate gained
# 0.001 ns. Here a late family's gate moves its clock input to the input net
# of a buffer above it, the nearest one whose arrival makes up the lateness,
# and the repeaters left without a load are removed. Sourced by
# flow/eco.tcl after flow/port_clock.tcl.

proc eco_driver_iterm {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      return $other
    }
  }
  return {}
}

proc eco_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the clock gate above a register clock pin (sta pin), through buffers
# only, or {}
proc eco_gate_above {clock_pin} {
  set iterm [lindex [sta::sta_to_db_pin $clock_pin] 0]
  while {1} {
    set driver [eco_driver_iterm $iterm]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[eco_is_buffer $inst]} {
      set iterm [$inst findITerm A]
      continue
    }
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return $inst
    }
    return {}
  }
}

# the latest clock arrival (ns) at an instance pin, at the slow corner
proc eco_pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc eco_input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Moves the gate's clock input up past buffers until its family's latest
# port register is predicted at or below aim (ns after the mean), its
# earliest at or above -aim, and the net taken stays within max_fanout.
# latest and earliest are the family's port register offsets now. Returns
# the number of buffers skipped (0: not moved).
proc eco_move_gate_clock {gate latest earliest aim max_fanout} {
  set clock_iterm [$gate findITerm CLK]
  set now [eco_pin_arrival $gate CLK]
  set candidates {}
  set iterm $clock_iterm
  while {1} {
    set driver [eco_driver_iterm $iterm]
    if {$driver eq {}} break
    set inst [$driver getInst]
    if {![eco_is_buffer $inst]} break
    set iterm [$inst findITerm A]
    lappend candidates [list $inst [$iterm getNet] [expr {$now - [eco_pin_arrival $inst A]}]]
  }
  set chosen {}
  set skipped 0
  foreach candidate $candidates {
    incr skipped
    lassign $candidate inst net saving
    if {[eco_input_loads $net] + 1 > $max_fanout} continue
    if {$earliest - $saving < -$aim} break
    set chosen [list $net $saving $skipped]
    if {$latest - $saving <= $aim} break
  }
  if {$chosen eq {}} {
    puts [format "port register clock gate %s: no buffer above it to take its clock from (latest %.3f ns)" \
      [$gate getName] $latest]
    return 0
  }
  lassign $chosen net saving skipped
  set old [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $net
  puts [format "port register clock gate %s: clock from %s (was %s), %d buffers skipped, %.3f ns earlier by the arrivals before the move, latest %.3f ns predicted" \
    [$gate getName] [$net getName] [$old getName] $skipped $saving [expr {$latest - $saving}]]
  # repeaters left without a load, upwards from the old net
  while {$old ne "NULL" && [eco_input_loads $old] == 0 && [$old getBTerms] eq {}} {
    set driver {}
    foreach other [$old getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq {}} break
    set repeater [$driver getInst]
    if {![eco_is_buffer $repeater]} break
    set above [[$repeater findITerm A] getNet]
    puts "port register clock: repeater [$repeater getName] removed, no load left"
    foreach term [$repeater getITerms] {
      $term disconnect
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $old
    set old $above
  }
  return $skipped
}

# Each clock gate above a port register later than threshold, latest
# family first, moves as above. Returns the number of gates moved.
proc eco_move_late_port_gates {threshold aim max_fanout} {
  global clock_ports
  set registers [port_registers]
  set moved 0
  foreach clock $clock_ports {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means slow]} {
      utl::error FLW 101 "no mean clock arrival of $clock at the slow corner"
    }
    set mean [dict get $means slow]
    # port register offsets by the gate above them
    set families [dict create]
    dict for {pin corners} $pins {
      set inst_name [get_full_name [sta::Pin_instance $pin]]
      if {![dict exists $registers $inst_name]} continue
      set gate [eco_gate_above $pin]
      if {$gate eq {}} continue
      dict lappend families [$gate getName] [expr {([dict get $corners slow] - $mean) * 1e9}]
    }
    set late {}
    dict for {gate_name offsets} $families {
      set latest [tcl::mathfunc::max {*}$offsets]
      if {$latest > $threshold} {
        lappend late [list $gate_name $latest [tcl::mathfunc::min {*}$offsets]]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry gate_name latest earliest
      set gate [[ord::get_db_block] findInst $gate_name]
      if {[eco_move_gate_clock $gate $latest $earliest $aim $max_fanout] > 0} {
        incr moved
      }
    }
  }
  return $moved
}
