# brx scan shift: both clock pins at 25 MHz, dividers bypassed

# Clocks
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# scan_mode opens the d2 and d4 root gates through their test enable, so every register
# of the clk_rx family shifts on clk_rx itself and no divided clock is defined here.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free and timed as a port under the 40% budget below, so that its
# tree to every scan enable and unit clock gate is checked in this mode.

# Drive, load and on-chip variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Every port gets up to 40% of the 40 ns period each way, counted from the mean clock
# arrival, with no minimum from outside.
source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival clk_rx]
set hclk_outside [at_mean_arrival hclk]

# West edge and clk_rx chains
set rx_inputs [get_ports {rst_rx_n rx_i[*] rx_q[*] rx_valid scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set rx_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$rx_outside -max 16.0 $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
set_output_delay {*}$rx_outside -max 16.0 $rx_outputs
set_output_delay {*}$rx_outside -min 0.0 $rx_outputs

# East edge and the hclk chain
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] m_axis_tready desc_tready scan_in[7]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] m_axis_tdata[*] m_axis_tvalid m_axis_tlast desc_tdata[*] desc_tvalid desc_tlast scan_out[7]}]
set_input_delay {*}$hclk_outside -max 16.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 16.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# scan_en also reaches the hclk chain, so it is timed against hclk as well.
set_input_delay {*}$hclk_outside -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports scan_en]

# hclk crossings
# No chain mixes the two clocks, so the only paths between them are the functional
# crossings through synchronisers. We keep them bounded by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_rx]
# The synchronisers resolve any arrival, so the crossings have no hold requirement.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_rx]
