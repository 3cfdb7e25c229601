# Falaise-TCR clock-domain crossings

# clk and hclk are asynchronous. The held configuration of csr_cdc, its request
# toggle and the snapshot acknowledge cross from hclk to clk. Bound them to one
# clk period, so that held data settles before the synchronized toggle lets the
# core take it.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# Hold has no meaning between asynchronous clocks, and the bound above keeps
# the crossing timed.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The counter snapshot, its request toggle and the configuration acknowledge
# cross from clk to hclk, as do scan_en and test_mode, which are timed on clk.
# Bound them to one clk period, well inside the two hclk periods that a
# synchronized toggle takes.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hresetn is an AHB-Lite input of the hclk domain and also enters the clk
# reset synchronizer of csr_cdc. Bound that path to one hclk period, which
# leaves it the rest of the cycle after its AHB-Lite budget.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] $hclk_period
# Hold has no meaning for the asynchronous capture in clk.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# rst_n is asynchronous and reaches only the first stages of the reset
# synchronizers of both domains. Bound its wire to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
