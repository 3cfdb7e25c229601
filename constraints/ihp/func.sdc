# Falaise-TCR functional mode

set constraints [file dirname [info script]]

# Clocks
set clk_period 5.714
set hclk_period 20.0
source [file join $constraints clocks.sdc]

# Functional mode holds scan_en and test_mode low, as the interface requires.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets both resets act.
set_case_analysis 0 [get_ports test_mode]

# Ports
set segment_budget 2.29
set result_budget 2.86
set ahb_budget 10.0
source [file join $constraints ports.sdc]

source [file join $constraints crossings.sdc]
