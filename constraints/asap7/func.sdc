# Falaise-TCR functional mode

set constraints [file dirname [info script]]

# Clocks, in ps like every time in these files
set clk_period 833
set hclk_period 2500
source [file join $constraints clocks.sdc]

# Functional mode holds scan_en and test_mode low, as the interface requires.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets both resets act.
set_case_analysis 0 [get_ports test_mode]

# Ports
set segment_budget 377
set result_budget 472
set ahb_budget 1250
source [file join $constraints ports.sdc]

source [file join $constraints crossings.sdc]
