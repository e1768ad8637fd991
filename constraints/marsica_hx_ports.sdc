# clocks are propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# hit links, west
set link_in [get_ports {link*_valid link*_data*}]
set_input_delay {*}$core_outside -max $link_delay $link_in
set_input_delay {*}$core_outside -min 0.0 $link_in
set link_out [get_ports {link*_ready}]
set_output_delay {*}$core_outside -max $link_delay $link_out
set_output_delay {*}$core_outside -min 0.0 $link_out

# candidates, north
set cand_in [get_ports {cand_valid cand_data*}]
set_input_delay {*}$core_outside -max $cand_delay $cand_in
set_input_delay {*}$core_outside -min 0.0 $cand_in
set cand_out [get_ports {cand_ready}]
set_output_delay {*}$core_outside -max $cand_delay $cand_out
set_output_delay {*}$core_outside -min 0.0 $cand_out

# segment streams, east
set seg_in [get_ports {seg*_ready}]
set_input_delay {*}$core_outside -max $seg_delay $seg_in
set_input_delay {*}$core_outside -min 0.0 $seg_in
set seg_out [get_ports {seg*_valid seg*_data*}]
set_output_delay {*}$core_outside -max $seg_delay $seg_out
set_output_delay {*}$core_outside -min 0.0 $seg_out

# ahb-lite, south
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$hclk_outside -max $ahb_delay $ahb_in
set_input_delay {*}$hclk_outside -min 0.0 $ahb_in
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$hclk_outside -max $ahb_delay $ahb_out
set_output_delay {*}$hclk_outside -min 0.0 $ahb_out

# test pins and core reset on core_clk, half the period
set core_half [expr {$core_period / 2}]
set core_test_in [get_ports {core_rst_n test_mode scan_en bist_mode bist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $core_half $core_test_in
set_input_delay {*}$core_outside -min 0.0 $core_test_in
set core_test_out [get_ports {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $core_half $core_test_out
set_output_delay {*}$core_outside -min 0.0 $core_test_out

# hclk scan chain and ahb reset, half the period
set hclk_half [expr {$hclk_period / 2}]
set hclk_test_in [get_ports {hresetn scan_in[7]}]
set_input_delay {*}$hclk_outside -max $hclk_half $hclk_test_in
set_input_delay {*}$hclk_outside -min 0.0 $hclk_test_in
set hclk_test_out [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -max $hclk_half $hclk_test_out
set_output_delay {*}$hclk_outside -min 0.0 $hclk_test_out

# The input delays of asynchronous inputs count from the mean clock arrival once the tree is built, so
# their bounds below do too. That leaves each the same half period inside the block as before the tree.
proc latest_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest 0.0
    dict for {corner time} $means {
        set latest [expr {max($latest, [sta::time_sta_ui $time])}]
    }
    return $latest
}
set core_async_bound [expr {$core_period + [latest_mean_arrival core_clk]}]
set hclk_async_bound [expr {$hclk_period + [latest_mean_arrival hclk]}]

# Resets are asserted at any time and enter their domain through a reset synchronizer, or directly with
# test_mode high. Bound them to one period of their clock, input delay included, to keep the reset tree short.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_async_bound
# no removal or hold check: the synchronizer takes any arrival, and in test mode the tester holds the reset
set_false_path -hold -from [get_ports core_rst_n]
# as for core_rst_n, in the hclk domain
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_async_bound
# as for core_rst_n, in the hclk domain
set_false_path -hold -from [get_ports hresetn]

# bist_start and bist_mode are sampled through a two-flop synchronizer in mbist_ctrl, so only their delay is bounded
set_max_delay -ignore_clock_latency -from [get_ports {bist_start bist_mode}] $core_async_bound
# no hold relation for a synchronized input
set_false_path -hold -from [get_ports {bist_start bist_mode}]

# The cdc_bridge passes each request and acknowledge through a two-flop synchronizer and holds the data
# steady until the far side has taken it. Bound every crossing to one core_clk period so that held data
# settles before the strobe that samples it leaves its synchronizer.
set crossing_bound [expr {min($core_period, $hclk_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $crossing_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# core_clk to hclk crossings, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $crossing_bound
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
