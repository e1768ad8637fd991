# core_clk
set core_period 8.316
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
set hclk_period 20.0
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# functional mode: scan and shift held off, so reset synchronizers and clock gates are live
set_case_analysis 0 [get_ports {test_mode scan_en}]

# bist_mode reaches only the synchronizer in mbist_ctrl, so it is left free, an asynchronous input
# bounded in the port constraints, for the crossing check to find that synchronizer

# edge budgets
set link_delay 3.3
set cand_delay 4.5
set seg_delay 3.7
set ahb_delay 10.0

source [file join [file dirname [info script]] marsica_hx_ports.sdc]
