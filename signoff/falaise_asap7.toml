# Falaise-TCR sign-off, ASAP7

include = "signoff/falaise_asap7.limits.toml"
design = "designs/falaise_asap7.json"

# The layout under judgement; a copy elsewhere is named with -D layout=DIR
[vars]
layout = "build/falaise_asap7"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL's scan outputs are tied low; scan_en and test_mode are 0 in functional mode"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters each domain through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode holds both resets inactive behind the synchronizers while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_hrst_to_clk.u_sync.sync_first"]
reason = "hresetn enters the clk domain through its own two-flop synchronizer; in the hclk domain it is a synchronous reset, timed as an AHB-Lite input"

# Configuration and counter handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.snapshot_request", "u_cdc.snapshot_acknowledge"]
reason = "each handshake toggle of csr_cdc enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_held"]
to = ["u_cdc.working_config"]
reason = "the configuration set is held while request equals acknowledge, and the core takes it only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_held"]
to = ["u_cdc.windows_register", "u_cdc.records_register", "u_cdc.dropped_register", "u_cdc.clones_register",
      "u_cdc.sweep_limited_register"]
reason = "the counter snapshot is held while request equals acknowledge, and the registers take it only on the synchronized request toggle"

# Unused and reserved bits
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]",
         "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
         "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]",
         "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the slave ignores haddr[1:0], htrans[1] alone tells a transfer from IDLE and BUSY, no register holds a bit above 15, and record bits 63:59 are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "result bits 31:27 are reserved and 0 at seven slots per row"

[power]
workload = "+test=workload +hclk_ns=2.5"

# Coverage
[[coverage.exclude]]
module = "window_ctrl"
text = ["default: begin"]
reason = "phase is written only with the five codes of phase_t, so codes 5 to 7 never occur and no input reaches the default item"

# Release 2.1: the 1.2 GHz speed grade of release 2.0's block. The grade is the period of clk
# in the functional mode, and the block stays the same cycle for cycle: the bench's window
# period and latencies equal release 2.0's (137 cycles a window at 7 slots, 19 to 24 cycles of
# latency), where the locked bench holds the period only to its budget.
[[goal]]
figure = "period_clk_ns"
max = 0.8334

[[goal]]
figure = "bench_min_window_cycles"
min = 137
max = 137

[[goal]]
figure = "bench_max_window_cycles"
min = 137
max = 137

[[goal]]
figure = "bench_min_latency_cycles"
min = 19
max = 19

[[goal]]
figure = "bench_max_latency_cycles"
min = 24
max = 24
