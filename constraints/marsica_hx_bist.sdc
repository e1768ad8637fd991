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

# memory test runs at speed with scan off, so reset synchronizers and clock gates work as in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The memory test mode differs from the functional one only in what the synchronized bist_mode
# selects inside the block, so bist_mode is left free here too. The functional side runs at speed
# until that mode arrives and again once the collars release the SRAMs, on the same paths and period
# as in functional mode, and the collars' paths are timed in every mode.

# edge budgets
set link_delay 3.3
set cand_delay 4.5
set seg_delay 3.7
set ahb_delay 10.0

source [file join [file dirname [info script]] marsica_hx_ports.sdc]
