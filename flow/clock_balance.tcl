# Tap latencies matched with buffers ahead of the early taps

# Register and SRAM clock pins below a net
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set passes 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [sta::is_clock [get_pins [$inst getName]/[[$output getMTerm] getName]]]} {
                    lappend pending [$output getNet]
                    set passes 1
                }
            }
            if {!$passes} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Middle of the late arrivals at the sinks of each tap
proc tap_arrivals {tap_sinks} {
    estimate_parasitics -placement
    set middles [dict create]
    dict for {net sinks} $tap_sinks {
        set earliest 1e9
        set latest -1e9
        foreach pin $sinks {
            set arrival [get_property $pin arrival_max_rise]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        dict set middles $net [expr {($earliest + $latest) / 2.0}]
    }
    return $middles
}

# Worst slew at the loads of a net, slow corner
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}

# Taps and their sinks
# The trunk's nets are opened again, since buffers now go in ahead of taps.
foreach net $trunk_nets {
    unset_dont_touch [get_nets [$net getName]]
}
set tap_sinks [dict create]
foreach net $tap_nets {
    dict set tap_sinks $net [clock_sinks $net]
}

# Tap sizes
# A tap short of its target first takes the smallest size that keeps its
# loads within the slew limit and does not pass the target. The delay of a
# smaller tap costs nothing, where a pad costs a cell at every edge.
proc size_taps {targets} {
    global tap_sinks CTS_TAP_SIZES CTS_TAP_SLEW
    set arrivals [tap_arrivals $tap_sinks]
    dict for {net target} $targets {
        if {[dict get $arrivals $net] >= $target} {
            continue
        }
        set tap [[$net getFirstOutput] getInst]
        set built [[$tap getMaster] getName]
        foreach master $CTS_TAP_SIZES {
            if {$master eq $built} {
                break
            }
            replace_cell [get_cells [$tap getName]] $master
            set arrival [dict get [tap_arrivals [dict create $net [dict get $tap_sinks $net]]] $net]
            if {[worst_load_slew $net] <= $CTS_TAP_SLEW && $arrival <= $target} {
                break
            }
            replace_cell [get_cells [$tap getName]] $built
        }
    }
}

# Matching
# The tap furthest short of its target gets one more pad at its input, and
# keeps it only if that brings the middle of its sinks' arrivals nearer to the
# target. Pads are tried slowest first, so a long shortfall takes few cells
# and a short one still finds a pad that fits. Targets stay fixed, or every
# tap would chase the last overshoot.
proc match_taps {targets {pad_buffers ""}} {
    global tap_sinks block CTS_PAD_BUFFERS pads
    if {$pad_buffers eq ""} {
        set pad_buffers $CTS_PAD_BUFFERS
    }
    size_taps $targets
    set settled {}
    set arrivals [tap_arrivals $tap_sinks]
    while {1} {
        set lagging ""
        set largest 0.0
        dict for {net target} $targets {
            set shortfall [expr {$target - [dict get $arrivals $net]}]
            if {$net ni $settled && $shortfall > $largest} {
                set lagging $net
                set largest $shortfall
            }
        }
        if {$lagging eq ""} {
            return
        }

        set tap [[$lagging getFirstOutput] getInst]
        set tap_input [$tap findITerm A]
        set feed [$tap_input getNet]
        lassign [$tap getLocation] x y
        set kept 0
        foreach master $pad_buffers {
            incr pads
            set pad_net [add_buffer clock_pad_$pads $master $feed [microns $x] [microns $y]]
            $tap_input disconnect
            $tap_input connect $pad_net
            set arrivals [tap_arrivals $tap_sinks]
            if {abs([dict get $targets $lagging] - [dict get $arrivals $lagging]) < $largest} {
                set kept 1
                break
            }
            set pad [$block findInst clock_pad_$pads]
            $tap_input disconnect
            $tap_input connect $feed
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            incr pads -1
        }
        if {!$kept} {
            lappend settled $lagging
            set arrivals [tap_arrivals $tap_sinks]
        }
    }
}

# The tree builder balances the sinks below one tap, not the taps against
# each other: a tap of two SRAM clock pins ends a nanosecond before one with
# gated branches. The register and gate taps aim at the latest of them as
# built.
proc tap_kind {net} {
    return [lindex [split [[[$net getFirstOutput] getInst] getName] _] end]
}

set pads 0
set arrivals [tap_arrivals $tap_sinks]
set latest 0.0
dict for {net arrival} $arrivals {
    puts [format "clock tap %-34s as built, middle arrival %.3f ns" \
        [[[$net getFirstOutput] getInst] getName] $arrival]
    if {[tap_kind $net] ni {srams pins}} {
        set latest [expr {max($latest, $arrival)}]
    }
}
set targets [dict create]
foreach net $tap_nets {
    if {[tap_kind $net] in {gates registers}} {
        dict set targets $net $latest
    }
}
match_taps $targets

# Gate matching
# The builder balances a tap's tree to the clock pins of its gates, not to
# the registers behind them, so one gated branch can end 0.6 ns before
# another below the same tap. A gate whose registers all arrive more than
# CTS_GATE_SPREAD before the latest register takes pads between its output
# and its tree, where they switch only while the gate is open. A pad that
# would drive registers past the clock slew limit is not kept.
proc add_gate_pad {gate master} {
    global block pads
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [$gate getLocation] x y
    incr pads
    set pad_net [add_buffer clock_pad_$pads $master $gated [microns $x] [microns $y]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $pad_net
    }
    return [$block findInst clock_pad_$pads]
}

proc remove_gate_pad {gate pad} {
    global pads
    set gated [[$gate findITerm GCLK] getNet]
    set pad_net [[$pad findITerm X] getNet]
    set loads {}
    foreach iterm [$pad_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    incr pads -1
}

proc arrival_range {pins} {
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}

proc match_gates {pins spread pad_buffers} {
    global block tap_sinks CTS_CLOCK_SLEW CTS_PIN_REGISTERS
    # The stream pin gates and their registers are matched among themselves,
    # the rest among the other taps' registers.
    set registers {}
    dict for {net sinks} $tap_sinks {
        set kind [tap_kind $net]
        if {$pins ? $kind eq "pins" : $kind ni {srams pins}} {
            lappend registers {*}$sinks
        }
    }
    set gates {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match $CTS_PIN_REGISTERS [$inst getName]] == $pins} {
            lappend gates [list $inst [clock_sinks [$output getNet]]]
        }
    }
    estimate_parasitics -placement
    set latest [lindex [arrival_range $registers] 1]
    set floor [expr {$latest - $spread}]
    set added 0
    foreach entry $gates {
        lassign $entry gate sinks
        while {1} {
            lassign [arrival_range $sinks] earliest gate_latest
            if {$earliest >= $floor} {
                break
            }
            set kept 0
            foreach master $pad_buffers {
                set pad [add_gate_pad $gate $master]
                estimate_parasitics -placement
                lassign [arrival_range $sinks] padded_earliest padded_latest
                set slew [worst_load_slew [[$pad findITerm X] getNet]]
                if {$padded_latest <= $latest && $padded_earliest > $earliest && $slew <= $CTS_CLOCK_SLEW} {
                    set kept 1
                    incr added
                    break
                }
                remove_gate_pad $gate $pad
            }
            if {!$kept} {
                break
            }
        }
    }
    estimate_parasitics -placement
    lassign [arrival_range $registers] earliest latest
    puts [format "clock gate pads%s: %d, register arrivals %.3f to %.3f ns" [expr {$pins ? " of the stream pin gates" : ""}] \
        $added $earliest $latest]
}
match_gates 0 $CTS_GATE_SPREAD $CTS_PAD_BUFFERS

# Frame tap
# The frame outputs' budgets count from the registers' mean clock arrival,
# with a minimum of zero. The frame registers therefore aim at that mean:
# any later lengthens the clock-to-output arc that the top sees, and much
# earlier their hold needs delay cells at the pins. Routed, the tap's long
# branch to the north-east corner ends about 0.1 ns earlier than estimated
# here, while the mean moves little, which leaves the registers about 0.1 ns
# ahead of it. Its pads are buffers, as for the stream pins below, which
# follow the mean from corner to corner. The hold check of an output counts
# from the reference register's late arrival, which at the fast corner stood
# 0.1 to 0.16 ns after the frame registers' early one, the 5% derates acting
# on branches that part at the trunk. With only clock to output and a buffer
# (about 0.2 ns) in the path, the 150 MHz grade's frame registers at the mean
# took a delay cell at 38 of the 65 pins, so they aim CTS_FRAME_DELAY after
# it.
set registers {}
dict for {net sinks} $tap_sinks {
    if {![string match *_srams [[[$net getFirstOutput] getInst] getName]]} {
        lappend registers {*}$sinks
    }
}
estimate_parasitics -placement
set sum 0.0
foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean_arrival [expr {$sum / [llength $registers]}]
set frame_target [expr {$mean_arrival + $CTS_FRAME_DELAY}]
set targets [dict create]
foreach net $tap_nets {
    if {[tap_kind $net] eq "frame"} {
        dict set targets $net $frame_target
    }
}
puts [format "frame tap target: %.3f ns, %.3f ns after the mean register arrival" $frame_target $CTS_FRAME_DELAY]
match_taps $targets $CTS_PORT_PAD_BUFFERS

# Stream pin tap
# The stream budgets count from the same mean. The pin registers aim
# CTS_PIN_ADVANCE ahead of it, so that the wire from each pin holds them
# without a delay cell; their gates' enables from the valid ports lose the
# same time. The pin gates are first matched among themselves to within
# CTS_PIN_SPREAD, so that no pin register falls more than 0.3 ns before the
# mean, which sign-off allows registers on port paths. The tap, fed from the
# root, arrives early and takes buffers as pads, which follow the trees' buffers from corner to corner more closely
# than delay cells do, since the hold that the pads buy is needed at the fast
# corner.
set pin_target [expr {$mean_arrival - $CTS_PIN_ADVANCE}]
set targets [dict create]
foreach net $tap_nets {
    if {[tap_kind $net] eq "pins"} {
        dict set targets $net $pin_target
    }
}
puts [format "stream pin tap target: %.3f ns" $pin_target]
match_gates 1 $CTS_PIN_SPREAD $CTS_PORT_PAD_BUFFERS
match_taps $targets $CTS_PORT_PAD_BUFFERS

# SRAM taps aim CTS_SRAM_SPREAD ahead of the latest register, so that the
# SRAM clock pins stay inside the skew limit with the registers. A macro
# clocked before the registers that write it needs fewer hold cells at its
# inputs, and its read path gains the same time.
estimate_parasitics -placement
set latest -1e9
dict for {net sinks} $tap_sinks {
    if {[tap_kind $net] ne "srams"} {
        foreach pin $sinks {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
}
set sram_target [expr {$latest - $CTS_SRAM_SPREAD}]
puts [format "SRAM tap target: %.3f ns, %.3f ns ahead of the latest register at %.3f ns" $sram_target $CTS_SRAM_SPREAD $latest]
set targets [dict create]
foreach net $tap_nets {
    if {[tap_kind $net] eq "srams"} {
        dict set targets $net $sram_target
    }
}
match_taps $targets
global_connect

set arrivals [tap_arrivals $tap_sinks]
dict for {net arrival} $arrivals {
    set tap [[$net getFirstOutput] getInst]
    puts [format "clock tap %-34s %4d sinks, middle arrival %.3f ns, %s" [$tap getName] \
        [llength [dict get $tap_sinks $net]] $arrival [[$tap getMaster] getName]]
}
puts "clock pads: $pads"

# Repairs leave the cells of the trunk as they stand
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|feed_|trunk|segment_|tap_|pad_)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
