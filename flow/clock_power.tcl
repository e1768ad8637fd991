# Clock-network power of a tree database at the sign-off's power corner, on
# the clock activity of a sign-off power run. Only the clock is annotated:
# each gate's output toggles as its output did in that run (a gate that the
# run's netlist lacks, such as a new root gate, as the busiest gate below
# it), the tree above every gate at the port's rate, and data nets not at
# all. The figures are the clock cells (buffers, delay cells and gates,
# their output nets included, which carry the registers' clock-pin load) on
# placement estimates, and the internal power of registers that sit on no
# gate, none of which is the sign-off's figure.

source flow/config.tcl
source flow/config_backend.tcl
set_thread_count $threads
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
estimate_parasitics -placement
set_power_activity -global -activity 0 -duty 0.5
set block [ord::get_db_block]

# output toggle rate (1/s) of every gate and clock port in a run
proc read_rates {file} {
  if {![file readable $file]} {
    utl::error FLW 59 "activity file $file cannot be read"
  }
  set rates [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\.GCLK\)" \{(\S+) } $line -> name rate]
        || [regexp {^set "::so::activity\(([a-z_]+)\)" \{(\S+) } $line -> name rate]} {
      dict set rates $name $rate
    }
  }
  close $channel
  return $rates
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc clock_output {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
  }
  return {}
}

proc gate_rate {gate rates} {
  set name [regsub {_copy_\d+$} [$gate getName] ""]
  if {[dict exists $rates $name]} {
    return [dict get $rates $name]
  }
  set busiest {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {$frontier ne {}} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
          set rate [gate_rate $inst $rates]
          set busiest [expr {$busiest eq {} ? $rate : max($busiest, $rate)}]
        } elseif {[set output [clock_output $inst]] ne {} && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  if {$busiest eq {}} {
    utl::error FLW 60 "no rate for [$gate getName] in the activity file"
  }
  return $busiest
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Walks the clock network from a net at a rate: the pins at each rate, the
# clock cells with their part (ungated above every gate, else gated), and
# the registers on no gate.
proc walk {net rate part rates} {
  global pins cells free_registers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    dict lappend pins $rate [sta_pin $iterm]
    set output [clock_output $inst]
    if {$output eq {}} {
      if {$part eq "ungated"} {
        lappend free_registers $inst
      }
      continue
    }
    set below $rate
    set below_part $part
    if {[is_gate $inst]} {
      set below [gate_rate $inst $rates]
      set below_part gated
    }
    dict lappend cells $part $inst
    if {[$output getNet] eq "NULL"} continue
    dict lappend pins $below [sta_pin $output]
    walk [$output getNet] $below $below_part $rates
  }
}

proc power_sum {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]}]
  }
  return $sum
}

set report {}
foreach entry $::env(ACTIVITY) {
  lassign [split $entry =] workload file
  set rates [read_rates $file]
  set pins [dict create]
  set cells [dict create ungated {} gated {}]
  set free_registers {}
  foreach port_name $clock_ports {
    if {![dict exists $rates $port_name]} {
      utl::error FLW 61 "no rate for $port_name in $file"
    }
    walk [[$block findBTerm $port_name] getNet] [dict get $rates $port_name] ungated $rates
  }
  dict for {rate group} $pins {
    set_power_activity -pins $group -density [expr {$rate * 1e-9}] -duty 0.5
  }
  set ungated [power_sum [dict get $cells ungated]]
  set gated [power_sum [dict get $cells gated]]
  set free [power_sum $free_registers]
  set line [format "%-6s clock network %.3f mW (above the gates %.3f mW in %d cells, below %.3f mW in %d cells), registers on no gate %.3f mW (%d)" \
    $workload [expr {($ungated + $gated) * 1e3}] [expr {$ungated * 1e3}] [llength [dict get $cells ungated]] \
    [expr {$gated * 1e3}] [llength [dict get $cells gated]] [expr {$free * 1e3}] [llength $free_registers]]
  puts $line
  lappend report $line
}
set channel [open $::env(OUT) w]
puts $channel [join $report \n]
close $channel
