# Falaise-TCR port budgets

# Drive every input from a four-strength buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output with 3 fF
set_load 3 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# Segments in
set segment_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_reference -max $segment_budget $segment_inputs
set_input_delay {*}$clk_reference -min 0 $segment_inputs
set_output_delay {*}$clk_reference -max $segment_budget [get_ports s_axis_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports s_axis_tready]

# Results out
set result_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_reference -max $result_budget $result_outputs
set_output_delay {*}$clk_reference -min 0 $result_outputs
set_input_delay {*}$clk_reference -max $result_budget [get_ports m_axis_tready]
set_input_delay {*}$clk_reference -min 0 [get_ports m_axis_tready]

# AHB-Lite, hresetn included
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$hclk_reference -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# Scan chains 0 to 6 on clk
set clk_scan_budget [expr {0.4 * $clk_period}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs

# Scan chain 7 on hclk
set hclk_scan_budget [expr {0.4 * $hclk_period}]
set_input_delay {*}$hclk_reference -max $hclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_reference -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_reference -max $hclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_reference -min 0 [get_ports {scan_out[7]}]

# Time scan_en and test_mode on clk, which holds seven of the eight chains.
# Their paths into the hclk domain are crossings and keep the bound set there.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_reference -max $clk_scan_budget $test_inputs
set_input_delay {*}$clk_reference -min 0 $test_inputs
