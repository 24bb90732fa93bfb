# Functional mode

# Core clock
create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Bunch clock
create_clock -name bx_clk -period 25.0 [get_ports bx_clk]
set_clock_uncertainty -setup 0.75 [get_clocks bx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks bx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan stays off in this mode: the scan multiplexers pass functional data, the clock gates follow
# their enables and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data transition
# A slow edge costs its stage far more than the setup margin allows for, in
# the capturing register's setup and in the driver's own delay, so data
# slews are held well under the Liberty's limits (block specification,
# Repair margins). Clock nets stay under 0.2 ns by their own targets.
set_max_transition -data_path 1.0 [all_clocks]

source /opt/signoff/sdc.tcl

# Streams
set stream_ports [get_ports {stream*_valid stream*_data[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 2.6 $stream_ports
set_input_delay {*}$core_outside -min 0.0 $stream_ports

# Frame
set frame_ports [get_ports {frame_valid frame_data[*]}]
set_output_delay {*}$core_outside -max 2.9 $frame_ports
set_output_delay {*}$core_outside -min 0.0 $frame_ports

# Downlink
set bunch_outside [at_mean_arrival bx_clk]
set_input_delay {*}$bunch_outside -max 10.0 [get_ports {downlink_data[*]}]
set_input_delay {*}$bunch_outside -min 0.0 [get_ports {downlink_data[*]}]

# Scan ports
# With scan_en held low the chains carry nothing. The scan ports still get the streams' and the
# frame's budgets, so that no port is left untimed in this mode.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2.6 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.9 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$bunch_outside -max 2.6 [get_ports {scan_in[8]}]
set_input_delay {*}$bunch_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bunch_outside -max 2.9 [get_ports {scan_out[8]}]
set_output_delay {*}$bunch_outside -min 0.0 [get_ports {scan_out[8]}]

# Resets
# Both reset ports are asynchronous: each reaches only reset synchronizers, whose release is retimed
# to its clock, so the port path needs a bound but no hold check.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_n bx_rst_n}]
set_false_path -hold -from [get_ports {rst_n bx_rst_n}]

# Downlink FIFO, bx_clk to clk
# The Gray write pointer enters a three-flop synchronizer. The bound keeps its bits within one clk
# period of each other, so the read side never sees a pointer that skips an entry.
set_max_delay -ignore_clock_latency 6.0 -from [get_cells {u_control.u_fifo.write_gray*}] -to [get_cells {u_control.u_fifo.u_write_pointer_sync.stage1*}]
set_false_path -hold -from [get_cells {u_control.u_fifo.write_gray*}] -to [get_cells {u_control.u_fifo.u_write_pointer_sync.stage1*}]

# The words are read only once the synchronized pointer shows them written, two or more clk cycles
# after the write; the bound keeps them settled well before that.
set_max_delay -ignore_clock_latency 6.0 -from [get_cells {u_control.u_fifo.entries*}] -to [get_cells {u_control.u_fifo.read_data*}]
set_false_path -hold -from [get_cells {u_control.u_fifo.entries*}] -to [get_cells {u_control.u_fifo.read_data*}]

# Bunch reset, bx_clk to clk
# The core sees the bunch-domain reset as a level through a two-flop synchronizer.
set_max_delay -ignore_clock_latency 6.0 -from [get_cells {u_control.u_bunch_reset_sync.stage2*}] -to [get_cells {u_control.u_bunch_reset_core_sync.stage1*}]
set_false_path -hold -from [get_cells {u_control.u_bunch_reset_sync.stage2*}] -to [get_cells {u_control.u_bunch_reset_core_sync.stage1*}]
