# core_clk
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
set hclk_period 40.0
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# scan shift: reset synchronizers bypassed, every clock gate open and every flip-flop takes its scan input
set_case_analysis 1 [get_ports {test_mode scan_en}]

# memory test held off during shift
set_case_analysis 0 [get_ports bist_mode]

# edge budgets, half the shift period on every port
set link_delay [expr {$core_period / 2}]
set cand_delay [expr {$core_period / 2}]
set seg_delay [expr {$core_period / 2}]
set ahb_delay [expr {$hclk_period / 2}]

source [file join [file dirname [info script]] marsica_hx_ports.sdc]
