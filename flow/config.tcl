# design and kit
set design marsica_hx
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $platform_dir/lib/sg13g2_stdcell_$corner.lib
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set cal_master RM_IHPSG13_1P_512x16_c2_bm_bist
set macro_lefs {}
set macro_libs {}
foreach master [list $bank_master $cal_master] {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend macro_libs $sram_dir/lib/${master}_$corner.lib
}

# synthesis
set clock_period_ps 8316
# ABC's own delay-driven mapping: the area script of the flow scripts buffers
# and upsizes inside ABC, which gave 98,700 logic cells and 113,000 buffers
# against 78,300 and 4,800 here (run r08)
set abc_script {}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# floorplan
set site CoreSite
set target_utilization 0.52
# scan adds 11 to 13% of cell area, clock tree and repair another 15 to 20%
set cell_growth 1.30
set spine_width 180.0
set macro_halo 10.0
# Between each bank and its calibration RAM. Abutted with 0.43 um between
# them (r17), their wells broke NW.b1, NBL.c and NBL.d (3.2 um of PWell
# between nBuLay regions); the spine gaps give up the width.
set macro_gap 4.8
set row_pair_gap 10.0
set edge_margin_x 10.0
set edge_margin_y 78.0
set min_channel 120.0
# The outline from the routed design of run r15 (make outline): 2,251,585 um2
# of cells and 1,567,676 um2 of SRAM, no fill, over 52% of a core
# 2,024.64 um wide gives channels of 1,364.58 um (51.93%). It replaces the
# growth estimate above, which gave 53.5% routed.
set outline_channel_height 1364.58
set tie_separation 5.0

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# power grid
set rail_width 0.44
set top_strap_width 10.0
set top_strap_pitch 60.0
set row_strap_width 3.0
set row_strap_pitch 50.0
set channel_strap_width 2.5
# a multiple of two rows, with the nets an odd number of rows apart
set channel_strap_pitch 22.68
set bus_width 24.0
set bus_spacing 6.0
set bus_edge_gap 4.0
set jog_overlap 14.0

# placement
set place_density 0.60
set timing_driven 0
# repair strings sg13g2_buf_1 up to nine deep on large fanouts, so it starts at the 2x buffer
set place_dont_use {sg13g2_buf_1}
# long wires split for slew, such as the BIST address bus across the SRAM rows
set max_wire_length 800
# Tie cells are shared after global placement, at most tie_fanout pins on one
# (the kit's fanout limit) within a square of tie_span um. A static net needs
# no drive, and at this span a tie net holds far less metal than the
# antenna rule allows a single flip-flop reset gate (about 300 um of Metal2).
set tie_fanout 8
set tie_span 40.0
set setup_margin 0.05
set repair_passes 10
set routing_layers Metal2-TopMetal1
set modes {func shift bist}

# reports
set density_bin 100.0
