# Clock paths of port registers, for the ECO: which registers sit on port
# paths, which of them are clocked late against the mean clock arrival that
# the port budgets count from (the sign-off's SDC helper, sourced by the SDC),
# and the buffers on a register's clock path below its clock gate. Sourced by
# flow/eco.tcl, and by flow/clock_balance.tcl for the port registers clocked
# early.

proc port_registers {} {
  set names [dict create]
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[sta::Pin_is_top_level_port $pin]} continue
    dict set names [get_full_name [sta::Pin_instance $pin]] 1
  }
  return $names
}
proc late_port_registers {threshold} {
  global clock_ports
  set registers [port_registers]
  set late {}
  foreach clock $clock_ports {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means slow]} {
      utl::error FLW 93 "no mean clock arrival of $clock at the slow corner"
    }
    set mean [dict get $means slow]
    set worst -1.0
    dict for {pin corners} $pins {
      set inst_name [get_full_name [sta::Pin_instance $pin]]
      if {![dict exists $registers $inst_name]} continue
      set offset [expr {([dict get $corners slow] - $mean) * 1e9}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > $threshold} {
        lappend late $pin
      }
    }
    puts [format "port registers of %s: latest %.3f ns after the mean at the slow corner" $clock $worst]
  }
  return $late
}
proc clock_path_buffers {clock_pin} {
  set buffers {}
  set iterm [lindex [sta::sta_to_db_pin $clock_pin] 0]
  while {1} {
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq {}} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend buffers $inst
    set iterm [$inst findITerm A]
  }
  return $buffers
}

# Repeaters that a late register's leaf buffer skips. The gate copies' trunks
# get a repeater every 300 um of wire (repair_clock_nets in the tree stage),
# so a leaf at the far end of a long trunk sits behind several repeaters in
# series. Each one on a lightly loaded net costs 0.11 to 0.12 ns at the slow
# corner that is nearly all intrinsic delay, which full drive does not
# shorten (r23, r24). The leaf's input moves up the chain to the net that
# feeds the repeater `count` steps above it, so that it skips that many
# repeaters, and never onto a net whose fanout would pass max_fanout or onto
# the net of the gate copy itself. A repeater left without a load is
# removed. Returns the names of the leaves moved.
proc skip_clock_repeaters {pin count max_fanout} {
  set buffers [clock_path_buffers $pin]
  # leaf first, the gate copy's driver last; repeaters between them
  if {[llength $buffers] < 3} {
    return {}
  }
  set leaf [lindex $buffers 0]
  set repeaters [lrange $buffers 1 end-1]
  set skip [expr {min($count, [llength $repeaters])}]
  set target {}
  while {$skip > 0} {
    set net [[[lindex $repeaters [expr {$skip - 1}]] findITerm A] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + 1 <= $max_fanout} {
      set target $net
      break
    }
    incr skip -1
  }
  if {$target eq {}} {
    return {}
  }
  set input [$leaf findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $target
  puts [format "port register clock: %s moved from %s to %s, %d repeaters skipped" \
    [$leaf getName] [$old getName] [$target getName] $skip]
  # repeaters that drive nothing now, from the leaf upwards
  foreach repeater [lrange $repeaters 0 [expr {$skip - 1}]] {
    set output [$repeater findITerm X]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      break
    }
    puts "port register clock: repeater [$repeater getName] removed, no load left"
    foreach iterm [$repeater getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $repeater
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  return [list [$leaf getName]]
}

# Every register clock pin's arrival at the slow corner (s), by the pin's
# full name, from the sign-off's SDC helper.
proc clock_arrivals {} {
  global clock_ports
  set arrivals [dict create]
  foreach clock $clock_ports {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        utl::error FLW 95 "no slow-corner clock arrival at [get_full_name $pin]"
      }
      dict set arrivals [get_full_name $pin] [list $pin [dict get $corners slow]]
    }
  }
  if {[dict size $arrivals] == 0} {
    utl::error FLW 96 "no register clock arrivals measured"
  }
  return $arrivals
}
# Pins whose arrival differs by more than threshold (ns) between two
# clock_arrivals results, or that are in only one of them.
proc changed_clock_pins {before after threshold} {
  set changed {}
  dict for {name entry} $after {
    lassign $entry pin time
    if {![dict exists $before $name]
        || abs($time - [lindex [dict get $before $name] 1]) * 1e9 > $threshold} {
      lappend changed $pin
    }
  }
  return $changed
}
# The hold uncertainty that an SDC sets on its clocks: one value for all of
# them, else an error.
proc sdc_hold_uncertainty {sdc} {
  set channel [open $sdc]
  set values [lsort -unique [lmap {line value} \
    [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} [read $channel]] \
    {set value}]]
  close $channel
  if {[llength $values] != 1} {
    utl::error FLW 97 "$sdc: expected one hold uncertainty on its clocks, read '$values'"
  }
  return [lindex $values 0]
}
