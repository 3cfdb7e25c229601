# Falaise-TCR constraints for the layout flow

set constraints [file dirname [info script]]

# Clocks, in ps like every time in these files
set clk_period 833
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

# test_mode keeps one value for a whole test session, and the sign-off modes
# fix it by case analysis. Leave its paths untimed here, because the crossing
# bounds would otherwise make the flow repair paths that never switch.
# scan_en stays timed at its port budget on the core clock, so that its tree
# is built and repaired to a known delay, far inside the shift period.
set_false_path -from [get_ports test_mode]
