# Scan shift mode

# Shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name bx_clk -period 40.0 [get_ports bx_clk]
set_clock_uncertainty -setup 0.22 [get_clocks bx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# The chains shift with every clock gate open and the reset synchronizers bypassed by the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released while the chains shift, so no register is cleared from the ports here.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports bx_rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Core chains
set core_outside [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# Bunch chain
set bunch_outside [at_mean_arrival bx_clk]
set_input_delay {*}$bunch_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$bunch_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bunch_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$bunch_outside -min 0.0 [get_ports {scan_out[8]}]

# Streams and frame
set stream_ports [get_ports {stream*_valid stream*_data[*]}]
set_input_delay {*}$core_outside -max 10.0 $stream_ports
set_input_delay {*}$core_outside -min 0.0 $stream_ports
set frame_ports [get_ports {frame_valid frame_data[*]}]
set_output_delay {*}$core_outside -max 10.0 $frame_ports
set_output_delay {*}$core_outside -min 0.0 $frame_ports

# Layout only: hold repair margin at the ports, as in the functional mode
# (flow/settings.tcl, PORT_HOLD_MARGIN). The frame registers meet hold at
# their pins most narrowly in this mode, against its own mean arrival.
if {[info exists ::port_hold_credit]} {
    set_input_delay {*}$core_outside -min $::port_hold_credit $stream_ports
    set_output_delay {*}$core_outside -min $::port_hold_credit $frame_ports
}

# Downlink
set_input_delay {*}$bunch_outside -max 10.0 [get_ports {downlink_data[*]}]
set_input_delay {*}$bunch_outside -min 0.0 [get_ports {downlink_data[*]}]
