# Falaise-TCR constraints for the layout flow

set constraints [file dirname [info script]]

# Clocks, in ps like every time in these files
set clk_period 943
set hclk_period 2500
source [file join $constraints clocks.sdc]

# Leave scan_en and test_mode free, so that the flow repairs shift paths with
# the functional ones.

# Ports
set segment_budget 377
set result_budget 472
set ahb_budget 1250
source [file join $constraints ports.sdc]

source [file join $constraints crossings.sdc]

# scan_en and test_mode keep one value through each mode, and the sign-off
# modes fix them by case analysis. Leave their paths untimed here, because
# the crossing bounds would otherwise make the flow repair paths that never
# switch in any mode.
set_false_path -from [get_ports {scan_en test_mode}]
