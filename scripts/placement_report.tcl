# Placed timing by pipeline stage, channel density and the routes across the
# channel mouths. Reads REPORT_DEF, by default $BUILD_DIR/6_place.def.

source [file join [file dirname [info script]] .. flow read_kit.tcl]

set def_file [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : "$BUILD_DIR/6_place.def"}]
read_def $def_file
read_sdc $SDC_FILE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Setup slack by pipeline stage, slow corner
# Each stage is named by the registers that capture at its clock edge.
set stages {
    "1 read registers"          {g_chip*.u_port.read_word*}
    "2 clusters, stub decode"   {u_stub_pipe.g_finder*.u_finder.*_cluster* u_stub_pipe.g_finder*.u_finder.corr_aligned* u_stub_pipe.u_filter.decoded_* u_stub_pipe.cluster_*}
    "3 window search"           {u_stub_pipe.g_finder*.u_finder.stub_* u_stub_pipe.u_filter.held_* u_stub_pipe.search_*}
    "4 duplicate filter"        {u_stub_pipe.u_filter.chip_stub_* u_stub_pipe.u_filter.finder_stub_* u_stub_pipe.filter_*}
    "5 group selection"         {u_stub_pipe.g_group*.u_group.* u_stub_pipe.u_last_group.* u_stub_pipe.group_*}
    "6 transit"                 {u_stub_pipe.u_final.entry_* u_stub_pipe.u_final.group_survivors* u_stub_pipe.transit_*}
    "7 final selection"         {u_stub_pipe.u_final.stub* u_stub_pipe.u_final.overflow_* u_stub_pipe.final_*}
    "8 frame output"            {u_stub_pipe.u_output.*}
    "receivers"                 {g_chip*.u_receiver.*}
    "SRAM ports"                {g_chip*.u_port.buffer_* g_chip*.u_port.port_* g_chip*.u_port.pending* g_chip*.u_port.written_* g_chip*.u_port.read_capture*}
    "SRAM inputs"               {g_chip*.u_port.u_sram.u_macro}
    "alignment"                 {u_align.*}
    "control"                   {u_control.*}
}

estimate_parasitics -placement
puts "\nSetup slack by stage (slow corner, ideal clocks, derated)"
puts [format "%-26s %8s  %s" stage "slack ns" "worst path"]
foreach {stage patterns} $stages {
    set endpoints {}
    foreach pattern $patterns {
        foreach pin {D A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
            set endpoints [concat $endpoints [get_pins -quiet $pattern/$pin]]
        }
    }
    if {[llength $endpoints] == 0} {
        puts [format "%-26s %8s  no endpoints" $stage -]
        continue
    }
    set path [lindex [find_timing_paths -to $endpoints -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts [format "%-26s %8s  unconstrained" $stage -]
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-26s %8.3f  %s -> %s" $stage [get_property $path slack] $start $end]
}

# Unit centres
# Mean position of each unit's cells. Repair buffers carry no unit name.
set units [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(g_chip\[\d\]\.u_[a-z]+|u_stub_pipe\.g_[a-z]+\[\d\]\.u_[a-z]+|u_stub_pipe\.u_[a-z_]+|u_[a-z_]+)\.} $name -> unit]} {
        lassign [$inst getLocation] x y
        dict lappend units $unit [list $x $y]
    }
}
puts "\nUnit centres (um)"
puts [format "%-34s %6s %8s %8s" unit cells x y]
foreach unit [lsort -dictionary [dict keys $units]] {
    set points [dict get $units $unit]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    puts [format "%-34s %6d %8.0f %8.0f" $unit $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Frame registers to their pins
# The base revision's pins are read from the layout. The ECO puts them on the
# north edge's east half, frame_valid nearest the corner and frame_data[63] to
# [0] westward, at the frame pin pitch on the vertical pin layer.
set frame_ports [list frame_valid]
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend frame_ports "frame_data\[$bit\]"
}
set eco_step [expr {$frame_pin_pitch * $track_pitch_x}]
set eco_x [expr {round(($die_width - $pin_corner_keepout) / $track_pitch_x) * $track_pitch_x}]
set longest_base {0 -}
set longest_eco {0 -}
foreach port $frame_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "frame port $port is missing"
    }
    set register ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    # Through the port buffer, if there is one, to the register
    if {[$driver findITerm SCD] eq "NULL"} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    lassign [$driver getLocation] x y
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set base [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set eco [expr {abs($x / $dbu - $eco_x) + abs($y / $dbu - $die_height)}]
    if {$base > [lindex $longest_base 0]} {
        set longest_base [list $base $port [$driver getName]]
    }
    if {$eco > [lindex $longest_eco 0]} {
        set longest_eco [list $eco $port [$driver getName]]
    }
    set eco_x [expr {$eco_x - $eco_step}]
}
puts "\nFrame registers to their pins (Manhattan distance)"
puts [format "%-14s %8s  %-18s %s" pins "um" port register]
puts [format "%-14s %8.0f  %-18s %s" base {*}$longest_base]
puts [format "%-14s %8.0f  %-18s %s" ECO {*}$longest_eco]

# Channels
# A channel lies between the facing pin edges of a pair, across the column.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams]
set column_east [[[lindex $srams 0] getBBox] xMax]
set column_west [[[lindex $srams 0] getBBox] xMin]
set channels {}
for {set i 0} {$i < [llength $srams]} {incr i 2} {
    lappend channels [list [[[lindex $srams [expr {$i + 1}]] getBBox] yMax] [[[lindex $srams $i] getBBox] yMin]]
}

puts "\nChannel density (cells over the row area between the pin edges)"
puts [format "%-8s %8s %8s %10s %10s %8s" channel cells flops "cell um2" "row um2" density]
set index 0
foreach channel $channels {
    lassign $channel bottom top
    set cells 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {$x >= $column_west && $x < $column_east && $y >= $bottom && $y < $top && ![[$inst getMaster] isBlock]} {
            incr cells
            if {[$inst findITerm SCD] ne "NULL"} {
                incr flops
            }
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
            set rows [expr {$rows + (min([$box xMax], $column_east) - max([$box xMin], $column_west)) * double([$box dy]) / ($dbu * $dbu)}]
        }
    }
    puts [format "%-8d %8d %8d %10.0f %10.0f %7.1f%%" $index $cells $flops $area $rows [expr {100.0 * $area / $rows}]]
    incr index
}

# Spare cells
# For each unit, the farthest of its registers from the nearest spare of each
# kind (Manhattan distance), and the spares' share of the free row area in
# each channel mouth, 100 um either side of the column's east edge.
source [file join [file dirname [info script]] .. flow spares.tcl]
set spare_kinds {}
foreach {master_name count} [concat $spare_mix [list [lindex $spare_tie_cell 0] 1]] {
    lappend spare_kinds [string map {sg13g2_ ""} $master_name]
}
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind]} {
        lassign [$inst getLocation] x y
        dict lappend spares $kind [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
if {[dict size $spares] == 0} {
    error "the layout has no spare cells"
}
foreach kind $spare_kinds {
    if {![dict exists $spares $kind]} {
        error "the layout has no spare $kind"
    }
}
set unit_registers [dict create]
foreach inst [$block getInsts] {
    set unit [spare_unit [$inst getName]]
    if {$unit ne "" && [$inst findITerm $spare_register_pin] ne "NULL" && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        dict lappend unit_registers $unit [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
puts "\nSpare cells: farthest register of each unit from the nearest spare of a kind (um)"
puts [format "%-10s %9s %s" unit registers [join [lmap kind $spare_kinds {format %10s $kind}] ""]]
foreach {unit weight patterns} $spare_units {
    if {![dict exists $unit_registers $unit]} {
        error "unit $unit has no registers"
    }
    set row {}
    foreach kind $spare_kinds {
        set farthest 0.0
        foreach register [dict get $unit_registers $unit] {
            lassign $register x y
            set nearest Inf
            foreach spare [dict get $spares $kind] {
                lassign $spare sx sy
                set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
        lappend row [format %10.0f $farthest]
    }
    puts [format "%-10s %9d %s" $unit [llength [dict get $unit_registers $unit]] [join $row ""]]
}

set mouth_reach [expr {100.0 * $dbu}]
puts "\nSpare cells in the channel mouths"
puts [format "%-8s %12s %12s %12s %8s" channel "free um2" "spare um2" "spare cells" share]
set index 0
foreach channel $channels {
    lassign $channel bottom top
    set x0 [expr {$column_east - $mouth_reach}]
    set x1 [expr {$column_east + $mouth_reach}]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMax] > $x0 && [$box xMin] < $x1} {
            set rows [expr {$rows + (min([$box xMax], $x1) - max([$box xMin], $x0)) * double([$box dy])}]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $bottom && [$box yMin] < $top} {
            set rows [expr {$rows - (min([$box xMax], $x1) - max([$box xMin], $x0)) * double(min([$box yMax], $top) - max([$box yMin], $bottom))}]
        }
    }
    set spare_area 0.0
    set spare_count 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[string match spare_* [$inst getName]] && $x >= $x0 && $x < $x1 && $y >= $bottom && $y < $top} {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
            incr spare_count
        }
    }
    set free [expr {$rows / ($dbu * $dbu)}]
    puts [format "%-8d %12.0f %12.1f %12d %7.2f%%" $index $free [expr {$spare_area / ($dbu * $dbu)}] $spare_count [expr {100.0 * $spare_area / $rows}]]
    incr index
}

# Channel mouths
# Demand is the nets with pins both inside a channel and outside it, each of
# which must cross the mouth. Capacity is the horizontal tracks there on
# Metal3 and Metal5, less the supply straps. The global route's congested
# gcells are counted in a window from 20 um inside the mouth to 40 um out.
set congestion_file $BUILD_DIR/placement_congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $congestion_file

set gcells {}
set stream [open $congestion_file]
while {[gets $stream line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        continue
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend gcells [list $x0 $y0 $x1 $y1 $capacity $usage]
    }
}
close $stream

# A pin counts by its own shape, so that the SRAM pins on a channel's edges
# count as inside it.
proc inside {iterm x0 y0 x1 y1} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set slack [expr {$::dbu}]
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 - $slack && $y <= $y1 + $slack}]
}

set tech [ord::get_db_tech]
puts "\nChannel mouths (column edge at x = [format %.2f [expr {$column_east / $dbu}]] um)"
puts [format "%-8s %8s %8s %8s %10s %10s" channel nets tracks demand "hot gcells" "worst use"]
set index 0
foreach channel $channels {
    lassign $channel bottom top
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set in 0
        set out [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[inside $iterm $column_west $bottom $column_east $top]} {
                set in 1
            } else {
                set out 1
            }
        }
        if {$in && $out} {
            incr crossing
        }
    }

    set tracks 0
    foreach layer_name {Metal3 Metal5} {
        set layer [$tech findLayer $layer_name]
        incr tracks [expr {int(($top - $bottom) / ($track_pitch_y * $dbu))}]
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] < $column_east && [$wire xMax] > $column_east
                        && [$wire yMin] >= $bottom && [$wire yMax] <= $top} {
                        incr tracks [expr {-int(ceil(([$wire getDY] + $track_pitch_y * $dbu) / ($track_pitch_y * $dbu)))}]
                    }
                }
            }
        }
    }

    set hot 0
    set worst 0.0
    foreach gcell $gcells {
        lassign $gcell x0 y0 x1 y1 capacity usage
        if {$x1 * $dbu > $column_east - 20 * $dbu && $x0 * $dbu < $column_east + 40 * $dbu && $y1 * $dbu > $bottom && $y0 * $dbu < $top} {
            incr hot
            set worst [expr {max($worst, double($usage) / max($capacity, 1))}]
        }
    }
    puts [format "%-8d %8d %8d %7.0f%% %10d %9.0f%%" $index $crossing $tracks [expr {100.0 * $crossing / $tracks}] $hot [expr {100.0 * $worst}]]
    incr index
}
