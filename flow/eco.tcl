# ECO on the routed database, judged on its own extraction: full drive on the
# clock paths of port registers clocked late against the mean, a buffer after
# each driver over the slew or capacitance limit, then setup and hold repair;
# then the changed nets routed again. Global routing restarts from the routes
# in the database and reroutes only what the repairs and the legalizer
# touched; detailed routing keeps every net that is still whole.
source flow/config.tcl
source flow/config_backend.tcl
source flow/guides.tcl
set_thread_count $threads
set out $::env(OUT)
file mkdir $out

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports $test_ports]
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use [concat $dont_use $place_dont_use]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The second pass (ECO_PASS=2) works on the first one's database and its
# extraction after routing, with the settings of that pass below.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass ni {1 2}} {
  utl::error FLW 98 "ECO_PASS $eco_pass: 1 or 2"
}
if {$eco_pass == 2} {
  set eco_slow_stage_cap $eco_second_slow_stage_cap
}
puts "eco pass $eco_pass"

source flow/extract.tcl
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  extract_all_corners $out/${design}_before.spef
  exit 0
}

proc report_state {label} {
  global test_ports
  set_case_analysis 0 [get_ports $test_ports]
  set setup [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  unset_case_analysis [get_ports $test_ports]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup wns %.3f tns %.1f, hold wns %.3f (ns)" $label \
    [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
  puts [format "eco %s: pins over the slew limit %d, over the capacitance limit %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Incremental global routing starts from the guides in the database and
# routes again only the nets that the repairs and the legalizer touch.
global_route -start_incremental

# The repairs work on the extracted parasitics, read into both corners, so
# that they see what sign-off sees; a net that a repair changes gets a
# placement estimate until the extraction after the ECO's routing checks it.
# The extraction runs in a session of its own (ECO_PHASE=extract), and this
# one reads its files: after an extraction in the same session, detailed
# routing stopped on wires it read as non-orthogonal (DRT-1010 on nets at the
# east edge and the SRAM rows that no repair had touched, in r23's first ECO),
# where the same ECO on a read extraction routed.
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(ECO_SPEF)_$scene.spef
}
# Reading the extraction sets the source to detailed routing, which
# rebuffering treats as global routes (RSZ-0074 at b_addr[49], "found route
# to 1 pins, expected 3", in a trial on r22's routed database). Placement
# estimates (Steiner trees) stand for the nets that the repairs change; every
# other net keeps its extracted parasitics.
est::set_parasitics_src placement
report_state extracted

# Each instance's cell, place and nets before the repairs. A net that the
# repairs split, join or move a pin of keeps its old wire, which detailed
# routing then rejects as a non-orthogonal segment (DRT-1010, 59 nets at the
# SRAM pins in the first ECO of r15), so such a net is routed again in full.
set block [ord::get_db_block]
proc inst_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
  }]
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_state $inst]
}

# Port registers clocked late. Sign-off holds each register on a port path
# to within 0.5 ns of the mean clock arrival of all registers (with macros).
# The clock gate above a late family takes its clock from higher up the tree
# (flow/eco_port_clock.tcl); then, for registers still late, their leaf
# buffer skips one repeater at a time (flow/port_clock.tcl). Full drive on
# the buffers below the gate, which this step did up to r29, moved r29's
# latest port register from 0.702 to 0.701 ns and cost 102 buffers of
# sg13g2_buf_16.
# The port paths are those of the functional mode, as sign-off counts them:
# with the test ports free, scan_en reaches every scan register, and r29's
# port steps sized the clock buffers of gate copies (the crossing bridge's,
# the candidate port's) under which sign-off counts no port register.
source flow/port_clock.tcl
source flow/eco_port_clock.tcl
set arrivals_before [clock_arrivals]
set_case_analysis 0 [get_ports $test_ports]
set late [late_port_registers [expr {$port_skew_limit - $port_skew_margin}]]
set gates_moved [eco_move_late_port_gates [expr {$port_skew_limit - $port_skew_margin}] \
  $port_gate_aim $gate_leaf_fanout]
puts "port registers late: [llength $late], clock gates moved up the tree: $gates_moved"
# Full drive left r23's and r24's far leaf at the same arrival: the repeaters
# above it are slow for their intrinsic delay, not their load. A still-late
# register's leaf skips one repeater per step. The registers so clocked
# earlier are timed by the setup and hold repairs below.
set moved 0
for {set step 1} {$step <= $port_skip_steps} {incr step} {
  set late [late_port_registers [expr {$port_skew_limit - $port_skew_margin}]]
  set leaves [dict create]
  foreach pin $late {
    set buffers [clock_path_buffers $pin]
    if {[llength $buffers] < 3} continue
    dict set leaves [[lindex $buffers 0] getName] $pin
  }
  if {[dict size $leaves] == 0} break
  set changed 0
  dict for {name pin} $leaves {
    if {[skip_clock_repeaters $pin 1 $gate_leaf_fanout] ne {}} {
      incr changed
    }
  }
  incr moved $changed
  if {$changed == 0} break
}
puts "port register leaf buffers moved up their chain of repeaters: $moved"
late_port_registers [expr {$port_skew_limit - $port_skew_margin}]
unset_case_analysis [get_ports $test_ports]
# Registers whose clock arrival these steps changed: their clock nets are
# timed on placement estimates from here on, which in r25 read one such
# register's clock (u_road_gen.head_word_q[22], on the net that three moved
# leaves joined) 0.05 ns earlier at the fast corner than the extraction after
# the ECO. The hold repair keeps a larger margin on them (below).
set clock_changed [changed_clock_pins $arrivals_before [clock_arrivals] 0.001]
puts "registers whose clock arrival the port steps changed: [llength $clock_changed]"

# Constant nets over the fanout limit. The clock balance gates' enable tie
# (core_clk_balance_tie) reached 22 gate copies across the core on one net;
# r30's ECO buffered it for slew, its antenna rounds then put 80 diodes on
# it, and sign-off read 110 pins over the slew limit there (4.18 ns against
# 2.51 ns). Each load cell of such a net gets a tie cell of its own beside
# it; the diodes, buffers and tie cell left without a load are removed.
proc split_constant_nets {max_loads diode} {
  set block [ord::get_db_block]
  set split 0
  # candidates first: the nets of a split chain are destroyed on the way
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getBTerms] ne {}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $max_loads} {
      lappend names [$net getName]
    }
  }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq {}} continue
    # the tie cell at the root, through buffers
    set root [$driver getInst]
    set chain {}
    while {[string match sg13g2_buf_* [[$root getMaster] getName]]} {
      lappend chain $root
      set above [[$root findITerm A] getNet]
      set root {}
      if {$above eq "NULL"} break
      foreach iterm [$above getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set root [$iterm getInst]
        }
      }
      if {$root eq {}} break
    }
    if {$root eq {} || ![string match sg13g2_tie* [[$root getMaster] getName]]} continue
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $diode} {
        lappend diodes [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_loads} continue
    set tie_iterm [lindex [lmap iterm [$root getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
      set iterm
    }] 0]
    set master [$root getMaster]
    set output [[$tie_iterm getMTerm] getName]
    set name [$net getName]
    set cells [dict create]
    foreach iterm $loads {
      dict lappend cells [[$iterm getInst] getName] $iterm
    }
    set index 0
    dict for {cell_name iterms} $cells {
      incr index
      set inst [[lindex $iterms 0] getInst]
      set tie [odb::dbInst_create $block $master ${name}_tie_$index]
      lassign [$inst getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_tie_net_$index]
      [$tie findITerm $output] connect $tie_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    foreach cell $diodes {
      odb::dbInst_destroy $cell
    }
    # the net, its buffers and the root tie, from the load side up
    set net_now $net
    foreach cell [concat $chain [list $root]] {
      set input [$cell findITerm A]
      set above [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net_now
      set net_now $above
      if {$net_now eq "NULL"} break
      if {[llength [$net_now getITerms]] > 1} break
    }
    puts [format "constant net %s: %d cells given a tie cell each, %d diodes and %d buffers removed" \
      $name [dict size $cells] [llength $diodes] [llength $chain]]
    incr split
  }
  return $split
}
puts "constant nets split: [split_constant_nets $gate_leaf_fanout $antenna_diode]"

# Slew and capacitance on the extracted wires. r22's sign-off misses (13
# pins over the slew limit, 6 over the capacitance limit at the slow corner)
# lay on 8 nets, most of them driven by one-drive cells across the middle
# SRAM rows, which the repair on the global routes had seen shorter. Each
# such net gets a strong buffer right after its driver, which then drives
# only the buffer's input; the buffer takes the routed wire. This is judged
# on the extracted wires, before any repair changes a net, and taken to the
# nets within eco_electrical_margin percent of a limit, since the ECO's own
# routing can lengthen a net that it reroutes.
proc electrical_violator_nets {report margin pins} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -max_count $pins
  sta::redirect_file_end
  set block [ord::get_db_block]
  set nets [dict create]
  set channel [open $report]
  set read 0
  set near 0
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line \
            -> inst_name pin_name limit value slack verdict]} continue
    incr read
    if {$verdict eq "MET" && $slack >= $limit * $margin / 100.0} continue
    if {$verdict eq "MET"} {
      incr near
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # the database keeps bus brackets in names escaped
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 91 "electrical pin $inst_name/$pin_name: no such instance"
    }
    set net [[$inst findITerm $pin_name] getNet]
    dict set nets [$net getName] $net
  }
  close $channel
  if {$read == 0} {
    utl::error FLW 92 "no slew or capacitance check read from $report"
  }
  puts "electrical pins read: $read, within $margin% of a limit: $near"
  return [dict values $nets]
}
set buffered 0
foreach net [electrical_violator_nets $out/electrical_before.rpt $eco_electrical_margin \
                 $eco_electrical_pins] {
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1 || [$net getBTerms] ne {}} {
    puts "electrical violator net [$net getName]: not driven by one cell alone, left to repair_design"
    continue
  }
  set driver [lindex $drivers 0]
  # named here: without names, insert_buffer stopped with a segmentation
  # fault while making one (trial on r22's routed database)
  incr buffered
  insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets [$net getName]] \
    -buffer_name eco_electrical_$buffered -net_name eco_electrical_net_$buffered
  puts "electrical violator net [$net getName]: $eco_electrical_buffer after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
puts "nets buffered for slew and capacitance: $buffered"

# Slow stages on failing setup paths, on the extracted wires. In r25 the
# worst path ran through a one-drive NAND driving a 476 um wire of 0.124 pF
# to its single sink (1.41 ns on that stage), the same in the routed
# database before the ECO and after it: the setup repair, which times on
# placement estimates once it starts, saw that wire far lighter and left it.
# Each driver of such a stage, of at most double drive, gets the same strong
# buffer after it as the slew and capacitance violators, or, if it is a
# buffer itself, is sized to that buffer.
proc slow_stage_nets {report paths min_delay min_cap} {
  global test_ports
  set_case_analysis 0 [get_ports $test_ports]
  sta::redirect_file_begin $report
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -slack_max 0 -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  unset_case_analysis [get_ports $test_ports]
  set block [ord::get_db_block]
  set nets [dict create]
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+\d+\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} \
            $line -> cap delay inst_name pin_name cell]} continue
    if {$delay < $min_delay || $cap < $min_cap} continue
    if {![regexp {_[12]$} $cell]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 94 "slow stage $inst_name/$pin_name: no such instance"
    }
    set net [[$inst findITerm $pin_name] getNet]
    dict set nets [$net getName] [list $net $inst_name/$pin_name $cell $cap $delay $inst]
  }
  close $channel
  return [dict values $nets]
}
set slow 0
foreach entry [slow_stage_nets $out/slow_stages_before.rpt $eco_slow_stage_paths \
                 $eco_slow_stage_delay $eco_slow_stage_cap] {
  lassign $entry net driver cell cap delay inst
  if {[$net getBTerms] ne {} || [$net isDoNotTouch]} {
    puts "slow stage $driver ($cell): net [$net getName] on a port or kept, left alone"
    continue
  }
  incr slow
  if {[string match sg13g2_buf_* $cell]} {
    # a weak buffer (most are repair_design's fanout buffers) is sized up
    # instead, which leaves its nets as they are
    $inst swapMaster [[ord::get_db] findMaster $eco_electrical_buffer]
    puts "slow stage $driver ($cell, $cap pF, $delay ns): sized to $eco_electrical_buffer"
    continue
  }
  insert_buffer -buffer_cell $eco_electrical_buffer -net [get_nets [$net getName]] \
    -buffer_name eco_slow_stage_$slow -net_name eco_slow_stage_net_$slow
  puts "slow stage $driver ($cell, $cap pF, $delay ns): $eco_electrical_buffer after it"
}
puts "nets buffered after slow stages on failing paths: $slow"

# Then repair_design for what is left. The nets that carry antenna diodes
# are left alone here: repair_design counts the diodes as fanout against the
# Liberty limit of 8 (sign-off leaves diodes out of fanout), and buffered 111
# such nets at the SRAM pins in a trial on r15.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sinks 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      incr diodes
    }
  }
  if {$diodes > 0 && $sinks > 8 && ![$net isDoNotTouch]} {
    lappend diode_nets $net
    $net setDoNotTouch 1
  }
}
puts "nets with antenna diodes kept from repair_design: [llength $diode_nets]"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
  -max_utilization $repair_max_utilization
foreach net $diode_nets {
  $net setDoNotTouch 0
}
report_state "after the electrical repair"

# Setup repair, in the functional mode as after the tree, only where the
# routed design misses; hold repair with the test ports free, for the shift
# paths, and kept from spending setup slack.
# No buffer is removed here: with incremental global routing active, the
# router joins the routes of the two nets that a removed buffer drove and
# was driven by, and stopped where a route had no segment at the buffer's pin
# (GRT-0703 at the start of setup repair in a trial on r22's routed
# database). So no unbuffering by repair_timing and no removal of rebuffer
# chains, which the stages before do.
# In the second pass the setup repair does not rebuffer: a second round of
# rebuffering on a first round's result stopped on RSZ-0074 (trial t27).
set setup_sequence [expr {$eco_pass == 2 ? [list -sequence $eco_second_setup_sequence] : {}}]
set_case_analysis 0 [get_ports $test_ports]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns \
    -max_passes $eco_repair_passes -max_utilization $repair_max_utilization \
    -skip_buffer_removal {*}$setup_sequence
}
unset_case_analysis [get_ports $test_ports]
report_state repaired

# Rebuffer cells that this repair strung one behind another, each driving
# only the next nearby (r29: 45 sg13g2_buf_2 within 20 um on one net of
# u_road_gen's s1 to s2 centre path, which sign-off read at -1.122 ns where
# it was -0.185 ns before the ECO), are removed: the next one in the chain
# takes the removed one's input net. Only cells that this ECO made are
# touched, so every net concerned is new or is routed again in full below.
proc remove_new_rebuffer_chains {before max_hop} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match rebuffer* $name]} {
      lappend names $name
    }
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set input [$inst findITerm A]
      set output [$inst findITerm X]
      if {$input eq "NULL" || $output eq "NULL"} continue
      set in_net [$input getNet]
      set out_net [$output getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getBTerms] ne {}} continue
      set sinks {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1} continue
      set sink [lindex $sinks 0]
      set next [$sink getInst]
      if {[dict exists $before [$next getName]] || ![string match rebuffer* [$next getName]]} continue
      lassign [$inst getLocation] x0 y0
      lassign [$next getLocation] x1 y1
      if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $max_hop} continue
      $sink disconnect
      $sink connect $in_net
      $input disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
      set changed 1
    }
  }
  return $removed
}
puts "rebuffer chain cells of this repair removed: [remove_new_rebuffer_chains $before $eco_chain_hop]"
report_state "rebuffer chains removed"
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repair"} {
  # trials only: judge the repairs before legalization and routing
  exit 0
}

# Only new and resized cells move in legalization: every other cell is
# locked around it. Unlocked, it moved enough cells in r15 that 4,578 nets
# had to be routed again, and incremental global routing stalled on them.
# The cells that move are reported by their displacement: a buffer that the
# repair put where there is no room (over a macro, in a full row) lands
# away from the nets it was sized for.
proc legalize_changed {before label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  set free [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    } else {
      dict set free $name [$inst getLocation]
    }
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  set moves {}
  dict for {name location} $free {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign $location x0 y0
    lappend moves [list [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] $name]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set far 0
  foreach move $moves {
    if {[lindex $move 0] >= 20.0} {
      incr far
    }
  }
  puts [format "eco %s: %d cells legalized, %d moved 20 um or more" $label [llength $moves] $far]
  foreach move [lrange $moves 0 4] {
    puts [format "eco %s: %s moved %.1f um" $label [lindex $move 1] [lindex $move 0]]
  }
}
legalize_changed $before legalized
report_state legalized
# Sizing only on the legalized cells' estimates, where the legalizer's moves
# cost setup: no new cell, so the few resized ones are legalized again.
set_case_analysis 0 [get_ports $test_ports]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns \
    -max_passes $eco_repair_passes -sequence sizeup,swap -skip_buffer_removal
  unset_case_analysis [get_ports $test_ports]
  legalize_changed $before "legalized after sizing"
  report_state "legalized after sizing"
} else {
  unset_case_analysis [get_ports $test_ports]
}
# the worst setup paths as the ECO's estimates leave them, for the record
set_case_analysis 0 [get_ports $test_ports]
sta::redirect_file_begin $out/setup_legalized.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3
sta::redirect_file_end
unset_case_analysis [get_ports $test_ports]
# Hold repair last, after the sizing, which speeds paths up (in r25 it came
# before the sizing, and the extraction after the ECO read -0.004 ns on an
# input port path to the road generator's head word at the fast corner).
# The registers whose clock the port steps changed get a hold uncertainty
# raised by eco_clock_changed_hold_margin over the SDC's for this repair
# only: a pin's uncertainty replaces its clock's.
if {[llength $clock_changed] > 0} {
  set sdc_hold_uncertainty [sdc_hold_uncertainty $::env(SDC)]
  set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $eco_clock_changed_hold_margin}] \
    $clock_changed
  puts [format "hold uncertainty on %d registers with a changed clock: %.3f ns" \
    [llength $clock_changed] [expr {$sdc_hold_uncertainty + $eco_clock_changed_hold_margin}]]
  report_state "clock-changed registers' hold margin set"
}
# The hold repair keeps the setup margin of the setup repair, and puts no
# delay cell on the net of an input port or of its input buffer: in r29 one
# (hold36805, sg13g2_dlygate4sd3_1) went ahead of link3_valid's whole fanout,
# drove 312.8 fF with a 1.96 ns slew once legalized 30 um away, and set 41
# setup endpoints down to -1.704 ns at sign-off. Those nets are marked
# do-not-touch for the repair, which then buffers nearer each endpoint; a
# net with one load stays free (in trial t34, marked too, the scan input of
# one chain kept a hold miss of 0.007 ns at its first register).
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
# The nets of an input are its port's net and those of the buffers that
# repeat it (the input buffer, repair_design's wire and fanout buffers; r29's
# delay cell sat behind the input buffer and a wire repeater).
set input_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"
      || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set queue [list $net]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend input_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}
set input_nets [lmap net $input_nets {
  if {[$net isDoNotTouch] || [input_loads $net] < 2} continue
  $net setDoNotTouch 1
  set net
}]
puts "input port nets kept from the hold repair: [llength $input_nets]"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent -max_utilization $repair_max_utilization
foreach net $input_nets {
  $net setDoNotTouch 0
}
if {[llength $clock_changed] > 0} {
  unset_clock_uncertainty -hold $clock_changed
}
set on_inputs 0
foreach net $input_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
      incr on_inputs
    }
  }
}
puts "cells of this ECO on input port nets after the hold repair: $on_inputs"
legalize_changed $before "legalized after hold repair"
report_state "legalized after hold repair"
# Sizing again where the hold cells' legalized places cost setup (r29: the
# estimate went from -0.074 to -1.143 ns with the hold cells legalized).
set_case_analysis 0 [get_ports $test_ports]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns \
    -max_passes $eco_repair_passes -sequence sizeup,swap -skip_buffer_removal
  unset_case_analysis [get_ports $test_ports]
  legalize_changed $before "legalized after the sizing after hold repair"
  report_state "legalized after the sizing after hold repair"
} else {
  unset_case_analysis [get_ports $test_ports]
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "legalized"} {
  # trials only: judge the legalized repairs before routing
  exit 0
}
check_placement -verbose
global_connect

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [inst_state $inst]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    dict unset before $name
    if {$was eq $now} continue
    if {[lrange $was 0 2] eq [lrange $now 0 2]} {
      # same cell in the same place: only the nets that a pin changed to or from
      foreach old_net [lindex $was end] new_net [lindex $now end] {
        if {$old_net ne $new_net} {
          dict set touched $old_net 1
          dict set touched $new_net 1
        }
      }
      continue
    }
    foreach net_name [lindex $was end] {
      dict set touched $net_name 1
    }
  }
  foreach net_name [lindex $now end] {
    dict set touched $net_name 1
  }
}
# instances that the repairs removed
dict for {name was} $before {
  foreach net_name [lindex $was end] {
    dict set touched $net_name 1
  }
}
set unrouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "nets routed again in full after the ECO: $unrouted"
# congestion left here is judged by detailed routing, which reports it as violations
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
check_antennas -report_file $out/antenna_global.rpt

# Detailed routing on a routed database stopped at DRT-1231 on a pin of the
# south row's RAMs (r28: g_bank[7] SRAM A_DIN[5]), whose outer edge lies on a
# gcell line (302.4 um, 42 gcells of 7.2 um). A worker whose box starts on
# that line takes the pin but none of its access points. The gcell grid moves
# up by half a gcell while the ECO routes in detail (the same r28 database,
# routed again in detail that way, ended with 0 violations after four
# iterations) and is put back before the database is written.
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
proc set_gcell_grid {grid xs ys shift} {
  $grid resetGrid
  $grid addGridPatternX [lindex $xs 0] [llength $xs] [expr {[lindex $xs 1] - [lindex $xs 0]}]
  $grid addGridPatternY [expr {[lindex $ys 0] + $shift}] [llength $ys] [expr {[lindex $ys 1] - [lindex $ys 0]}]
}
set_gcell_grid $gcell_grid $grid_x $grid_y [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / 2}]
unmark_congested_guides

detailed_route -output_drc $out/drc.rpt -droute_end_iter $droute_end_iteration -verbose 1

# Diodes placed before global routing leave some nets over the antenna ratio
# once they are routed in detail (101 nets in r15): a diode beside each
# offending pin, and the changed nets routed again, a few rounds at most.
set round 0
while {[check_antennas] && $round < $eco_antenna_rounds} {
  incr round
  puts "antenna repair round $round after detailed routing"
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  unmark_congested_guides
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
}
check_antennas -report_file $out/antenna.rpt
set_gcell_grid $gcell_grid $grid_x $grid_y 0
set markers 0
if {[file exists $out/drc.rpt]} {
  set channel [open $out/drc.rpt]
  set markers [llength [regexp -all -inline -line {^violation type.*$} [read $channel]]]
  close $channel
}
puts "detailed route violations after the ECO: $markers"

# saved before the extraction, which is read here only for the report
write_db $out/$design.odb
extract_all_corners $out/${design}_after.spef
report_state "extracted after the ECO"
