# Functional mode after the ECO

source constraints/conc_func.sdc

# Revised port budgets
# The top's final budgets for the streams and the frame replace the base
# revision's 2.6 and 2.9 ns. The same clock and reference as in the base
# constraints are given again, so each call replaces the earlier delay.
set_input_delay {*}$core_outside -max 3.6 $stream_ports
set_input_delay {*}$core_outside -min 0.0 $stream_ports
set_output_delay {*}$core_outside -max 3.6 $frame_ports
set_output_delay {*}$core_outside -min 0.0 $frame_ports

# Layout only: hold repair margin at the ports
# The layout's hold repairs keep their margin on internal paths and a smaller
# one on the stream and frame ports (flow/settings.tcl, PORT_HOLD_MARGIN), by
# raising the minimum port delays by the difference while they run. Sign-off
# and the hand-off views never set ::port_hold_credit and keep 0 ns.
if {[info exists ::port_hold_credit]} {
    set_input_delay {*}$core_outside -min $::port_hold_credit $stream_ports
    set_output_delay {*}$core_outside -min $::port_hold_credit $frame_ports
}
