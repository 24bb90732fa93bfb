# Scan chain list to testbench probes, e.g. tclsh scripts/scan_probes.tcl CHAINS.txt PROBES.sv
# Fails on any line that is neither a chain header nor an indented flip-flop name.

if {$argc != 2} {
    puts stderr "usage: scan_probes.tcl CHAIN_LIST PROBE_SOURCE"
    exit 2
}
lassign $argv chain_file probe_file

# Expected chains
# Chains 0 to 7 are clocked by clk and chain 8 by bx_clk, and scan_in[k] feeds chain k.
set expected_clocks {clk clk clk clk clk clk clk clk bx_clk}

# Chain list
set input [open $chain_file r]
set line_number 0
set chain -1
set chains {}
while {[gets $input line] >= 0} {
    incr line_number
    if {[regexp {^chain ([0-9]+) ([A-Za-z_][A-Za-z0-9_]*)$} $line -> number clock]} {
        if {$number != [llength $chains]} {
            error "$chain_file:$line_number: chain $number out of order"
        }
        if {$clock ne [lindex $expected_clocks $number]} {
            error "$chain_file:$line_number: chain $number is clocked by $clock"
        }
        set chain $number
        lappend chains {}
    } elseif {[regexp {^  (\S+)$} $line -> escaped]} {
        if {$chain < 0} {
            error "$chain_file:$line_number: flip-flop before the first chain"
        }
        # The list escapes brackets for Tcl, the netlist only in its escaped identifiers
        set name [string map {\\\[ \[ \\\] \] \\\\ \\} $escaped]
        if {[string first \\ $name] >= 0 || [string match {*[ ;]*} $name]} {
            error "$chain_file:$line_number: cannot read flip-flop name '$escaped'"
        }
        lset chains $chain [concat [lindex $chains $chain] [list $name]]
    } else {
        error "$chain_file:$line_number: cannot read '$line'"
    }
}
close $input

if {[llength $chains] != [llength $expected_clocks]} {
    error "$chain_file: [llength $chains] chains, [llength $expected_clocks] expected"
}
foreach flops $chains {
    if {[llength $flops] == 0} {
        error "$chain_file: a chain without flip-flops"
    }
}

# Probe module
set lengths {}
set starts {}
set total 0
foreach flops $chains {
    lappend starts $total
    lappend lengths [llength $flops]
    incr total [llength $flops]
}

set output [open $probe_file w]
puts $output "package scan_chains;"
puts $output "  localparam int CHAIN_COUNT = [llength $chains];"
puts $output "  localparam int FLOP_COUNT = $total;"
puts $output "  localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $output "  localparam int CHAIN_START \[CHAIN_COUNT\] = '{[join $starts {, }]};"
puts $output "  localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
puts $output "endpackage"
puts $output ""
puts $output "module scan_chain_state (output wire \[$total-1:0\] state);"
set index 0
foreach flops $chains {
    foreach name $flops {
        puts $output "  assign state\[$index\] = scan_tb.dut.\\$name .Q;"
        incr index
    }
}
puts $output "endmodule"
close $output

puts "[llength $chains] chains, $total flip-flops, lengths [join $lengths { }]"
