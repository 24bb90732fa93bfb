# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of each scan flip-flop
# The clock pin is traced back through clock gates and buffers to a port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set source [$iterm getNet]
                break
            }
        }
        if {$source eq ""} {
            return ""
        }
        set net $source
    }
    return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni [list $scan_core_clock $scan_bunch_clock]} {
        error "scan flip-flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# Order by location
# Flip-flops are walked in bands of eight rows, west to east and back, and
# each domain's walk is cut into chains of equal length.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc walk_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band_index [expr {$y / $band}]
        set along [expr {$band_index % 2 ? -$x : $x}]
        lappend keyed [list $band_index $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set chains [dict create]
set core_flops [walk_order [dict get $domains $scan_core_clock] $band]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    dict set chains $chain [lrange $core_flops $first $last]
}
dict set chains $scan_bunch_chain [walk_order [dict get $domains $scan_bunch_clock] $band]

# Chain ends
# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable. The loop moves such a flip-flop to the head of its chain.
dict for {chain flops} $chains {
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match $scan_first_stage_pattern [[lindex $flops $end] getName]]} {
        set flops [lreplace $flops [expr {$end - 1}] $end [lindex $flops $end] [lindex $flops [expr {$end - 1}]]]
        incr end -1
    }
    if {[string match $scan_first_stage_pattern [[lindex $flops end] getName]]} {
        error "chain $chain ends on [[lindex $flops end] getName]"
    }
    dict set chains $chain $flops
}

# Constant nets
# Tie nets were kept whole through global placement. From here on they may be
# rewired and repaired.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
}

# Stitching
# SCD leaves the tie net for the scan input or the previous Q. A scan output
# port takes the last Q through the buffer that drove it low.
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set tie_net [$block findNet scan_tie_low]
set report [open $BUILD_DIR/5_scan_chains.txt w]
set total_length 0.0

dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set length 0.0
    set last_x [[$scan_in getBBox] xMin]
    set last_y [[$scan_in getBBox] yMin]
    puts $report "chain $chain [expr {$chain == $scan_bunch_chain ? $scan_bunch_clock : $scan_core_clock}]"
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        lassign [$inst getLocation] x y
        set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        set last_x $x
        set last_y $y
        set previous [output_net $inst]
        puts $report "  [$inst getName]"
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
    }
    puts [format "chain %d: %d flip-flops, %.0f um" $chain [llength $flops] $length]
    set total_length [expr {$total_length + $length}]
}
close $report
puts [format "scan wire by location: %.0f um" $total_length]

if {[llength [$tie_net getITerms]] > 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] pins are still tied low"
}

# Cells that now drive nothing
# The scan tie cell and the low drivers of the scan outputs.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tielo sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            continue
        }
        set output [expr {$master eq "sg13g2_tielo" ? [$inst findITerm L_LO] : [$inst findITerm X]}]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

cell_snapshot 5_scan
write_db $BUILD_DIR/5_scan.odb
write_def $BUILD_DIR/5_scan.def
