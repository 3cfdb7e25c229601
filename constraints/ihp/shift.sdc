# Falaise-TCR scan shift mode

set constraints [file dirname [info script]]

# Clocks
set clk_period 20.0
set hclk_period 20.0
source [file join $constraints clocks.sdc]

# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode high holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Ports, at 40% of the shift period
set segment_budget [expr {0.4 * $clk_period}]
set result_budget [expr {0.4 * $clk_period}]
set ahb_budget [expr {0.4 * $hclk_period}]
source [file join $constraints ports.sdc]

source [file join $constraints crossings.sdc]
