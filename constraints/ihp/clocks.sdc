# Falaise-TCR clocks

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AHB-Lite fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Uncertainty
set_clock_uncertainty -setup 0.17 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
