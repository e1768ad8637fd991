# corners
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
# the SRAMs have no fast view at -40 C, so their -55 C view stands in
set sram_fast_corner fast_1p32V_m55C
set typ_corner typ_1p20V_25C
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_$typ_corner.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib]
foreach master [list $bank_master $cal_master] {
  lappend corner_libs(slow) $sram_dir/lib/${master}_$slow_corner.lib
  lappend corner_libs(typ) $sram_dir/lib/${master}_$typ_corner.lib
  lappend corner_libs(fast) $sram_dir/lib/${master}_$sram_fast_corner.lib
}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the Liberty fanout limit of 8 binds the clock tree too
set cts_cluster_size 8
# clock-gate copies: leaf buffers on clusters of registers, and a copy with a
# driver buffer for each group of clusters (extents in um). Without a bound
# on extent, one gate's group across two banks (r18 trial) took 1.3 ns more
# than the rest through repeated wires.
set gate_leaf_size 8
set gate_leaf_extent 100
set gate_leaf_fanout 8
set gate_cluster_extent 300
set gate_driver_buffer sg13g2_buf_8
set gate_leaf_buffer sg13g2_buf_4
set cts_cluster_diameter 60
# at 100 um the tree was 45 buffers deep and 6.4 ns long at the slow corner
set cts_buffer_distance 200
set clock_trunk_repeater_distance 300
# no load below a gate copy further than this (um) along the wire from its
# driver, so that repair_clock_nets puts no repeater there
set gate_trunk_length 250
set clock_ports {core_clk hclk}
set test_ports {test_mode scan_en bist_mode}
# the root table: slot rows apart (cell rows), the middle channel for the
# root buffers and the space between cells (um)
set root_buffer sg13g2_buf_16
set root_slot_rows 5
set root_channel_width 30.0
set root_cell_gap 0.96
# latency balancing (ns): delay cells with their delay at the slow corner
# on a light load, shortest first
set balance_tolerance 0.05
set balance_rounds 10
set balance_delays {sg13g2_buf_2 0.13 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd3_1 0.61}
# registers on port paths clocked more than this before the mean arrival at
# the slow corner (ns) get delay cells up to port_early_keep before it; the
# sign-off limit on either side is 0.5 ns with macros
set port_early_limit 0.2
set port_early_keep 0.05
# Clock buffers of drive 8 and 16 around the root, for the virus run's IR
# drop there: at most this many in a bin of this size (um) within the
# window (um either way). The table's slot pitch of 5 rows (18.9 um) keeps
# its own drive buffers at 3 a column in a bin.
set root_area_window 200.0
set root_area_bin 50.0
set root_area_bin_buffers 4

# SRAM clocks
set sram_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set sram_clock_early 1.1
set sram_clock_tolerance 0.15
# aim early, since delay cells can make up a shortfall but nothing an excess
set sram_clock_aim 0.3
set sram_clock_buffer sg13g2_buf_8
set sram_clock_repeater sg13g2_buf_8
# delay cells, each used once the shortfall exceeds its figure in ns
set sram_clock_delays {sg13g2_dlygate4sd1_1 0.0 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd3_1 0.7}
set sram_clock_repeater_distance 250.0
set sram_clock_buffer_delay 0.2
# late arrival per um of a repeated clock wire at the slow corner
set sram_clock_wire_delay 0.0008
set sram_clock_max_delays 8

# timing repair
set tree_setup_margin 0.05
set tree_hold_margin 0.05
# percent below the Liberty limits
set tree_slew_margin 50
set tree_cap_margin 50
set setup_repair_tns 100
set setup_repair_passes 10
set hold_buffer_percent 20
set repair_max_utilization 70

# global routing
# 0.65 on Metal2 and 0.5 on Metal3 (fast detailed routing) left the tree's
# database of r14 in global-route congestion after 33 rounds
set layer_adjustments {Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set congestion_iterations 100
# Extra options of global_route. Stock routing sends nets that cross the
# middle SRAM rows round them to the spine or the die edge, with TopMetal1
# at 4% of its capacity (r19: a net with pins 635 um apart routed past
# x = 0, 0.16 pF estimated and 0.40 pF routed). Timing-driven routing
# ({-critical_nets_percentage 10 -resistance_aware}) took r20's global-route
# setup from -1.272 / -446.2 ns to -0.800 / -94.6 ns, with TopMetal1 at 28%,
# but its detailed routing stopped converging at about 320 shorts between
# crossing nets and the SRAMs' supply pins in rows B and C (r20). Until a
# routing of it converges, the flow routes with the stock costs.
set global_route_options {}
# passes of setup repair on the global routes (0: none). In trial t24 on
# r21's global routes ten passes took 38 minutes on one thread and setup from
# -1.86 / -389 ns to -0.77 / -6.1 ns, and -1.48 / -40 ns once placed and
# routed again, where the worst path was the link gate enable
set global_repair_passes 10
# With the passes above, slew and capacitance are repaired on the global
# routes as well, in percent below the Liberty limits: r21's signed-off
# misses (11 pins over the slew limit, 16 over 300 fF, all at the slow corner)
# were drivers of nets routed across the middle SRAM rows, which the tree
# stage's repair saw only as placement estimates. A smaller margin than the
# tree stage's, since these wires are the routed ones.
set global_repair_slew_margin 20
set global_repair_cap_margin 20

# antennas
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
# SRAM inputs that get a diode before routing
set sram_antenna_pins *ADDR*
# rounds of diodes and rerouting after detailed routing; r17's two rounds
# took the nets over the ratio from 120 to 5 to 1, so a third round follows
set route_antenna_rounds 3

# detailed routing
set droute_end_iteration 64

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stdcell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds [list $sram_dir/gds/$bank_master.gds $sram_dir/gds/$cal_master.gds]
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set stream_tech $platform_dir/sg13g2.lyt
set stream_map $platform_dir/sg13g2.map

# ECO on the routed database
# Setup margin: nets that the repairs change are timed on placement estimates
# until the ECO's own routing and extraction, which cost r26's ECO 0.265 ns
# (-0.172 ns legalized, -0.437 ns extracted after its routing).
set eco_setup_margin 0.3
# margin kept at the routed stage for the differences between estimate and
# extraction (0.03 ns, from the sign-off tool's closing notes for this kit)
set eco_hold_margin 0.03
set eco_repair_passes 10
# percent below the Liberty limits, on extracted wires
set eco_slew_margin 10
set eco_cap_margin 10
# the buffer put after the driver of each net over a limit at the start
set eco_electrical_buffer sg13g2_buf_8
# ... and of each net within this percent of its slew or capacitance limit
# (r29: _096109_/X at 0.292 pF of wire before the ECO, 0.309 pF after the
# ECO routed the net again, 317 fF with its load against 300 fF)
set eco_electrical_margin 8
# pins read from the extraction's slew and capacitance reports, worst first
set eco_electrical_pins 5000
# rebuffer cells that the ECO's setup repair strings one behind another,
# each driving only the next within this distance (um), are removed (r29: 45
# sg13g2_buf_2 within 20 um on u_road_gen's s1 to s2 centre path, -1.122 ns
# at sign-off where that path read -0.185 ns before the ECO)
set eco_chain_hop 50
# slow stages on failing setup paths: the worst path of each of up to this
# many failing endpoints, stages of at least this delay (ns) and load (pF)
# (r26's first pass at 0.06 pF left a one-drive stage of 0.056 pF and
# 0.75 ns on its worst path, which its second pass took at 0.04 pF)
set eco_slow_stage_paths 200
set eco_slow_stage_delay 0.6
set eco_slow_stage_cap 0.04
# a second pass for trials (ECO=2): the same load threshold and the setup
# repair's moves without rebuffering
set eco_second_slow_stage_cap 0.04
set eco_second_setup_sequence sizeup,swap,split
# port registers: sign-off's limit from the mean clock arrival (ns), with
# macros, and the margin kept from it; a late family's clock gate moves up
# the tree until its latest port register is predicted this far (ns) from
# the mean or less, for the wire to the gate that the move leaves to routing
set port_skew_limit 0.5
set port_skew_margin 0.1
set port_gate_aim 0.25
# steps in which a still-late register's leaf buffer skips one repeater
set port_skip_steps 3
# hold margin (ns) added to the SDC's hold uncertainty, in the ECO's hold
# repair only, on registers whose clock arrival the port steps changed:
# r25's estimate-to-extraction gap of 0.05 ns on one such path, and sign-off's
# extraction 0.014 ns below the flow's
set eco_clock_changed_hold_margin 0.08
set eco_antenna_rounds 3

# extraction: each cut layer's resistance in ohms, as the kit's technology LEF gives it
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# capacitance by corner, as sign-off scales the kit's nominal rules
set corner_cap_factors {slow 1.12 typ 1.0 fast 0.88}
