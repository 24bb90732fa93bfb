# Floorplan: L outline, SRAM column, pins and scan flip-flops

source [file join [file dirname [info script]] read_kit.tcl]

# Netlist
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline, rows and tracks
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAMs by chip
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {g_chip\\?\[(\d+)\\?\]} [$inst getName] -> chip]} {
        error "SRAM [$inst getName] has no chip index"
    }
    dict set srams $chip $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
    error "expected the SRAMs of chips 0 to 7, found chips [lsort -integer [dict keys $srams]]"
}

# SRAM column
# Pair p holds chips 2p (R0, pins down) and 2p+1 (MX, pins up) around a
# channel whose edges lie on row boundaries. Pair 3 is the lowest.
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set column_x $core_margin_x
set column_east [expr {$column_x + $sram_width}]
set notch_core_y [expr {$notch_height + $core_margin_y}]

for {set pair 0} {$pair < 4} {incr pair} {
    set channel_bottom [expr {$notch_core_y + ($sram_stream_rows + (3 - $pair) * $sram_pair_rows) * $row_height}]
    set channel_top [expr {$channel_bottom + $sram_channel_rows * $row_height}]
    dict set channels $pair [list $channel_bottom $channel_top]
    place_macro -macro_name [[dict get $srams [expr {2 * $pair}]] getName] \
        -location [list $column_x $channel_top] -orientation R0 -exact
    place_macro -macro_name [[dict get $srams [expr {2 * $pair + 1}]] getName] \
        -location [list $column_x [expr {$channel_bottom - $sram_height}]] -orientation MX -exact
}

dict for {chip inst} $srams {
    $inst setPlacementStatus FIRM
}

# Rows around the column
# One row is dropped beside every pin edge, so that no rail runs into the
# SRAM's Metal1 obstruction and the Metal2 pins stay open from the channel.
cut_rows -halo_width_x $sram_flank_halo -halo_width_y $sram_pin_halo

# Back-to-back blockages
for {set pair 0} {$pair < 3} {incr pair} {
    set lower_edge [expr {[lindex [dict get $channels [expr {$pair + 1}]] 1] + $sram_height}]
    set upper_edge [expr {[lindex [dict get $channels $pair] 0] - $sram_height}]
    if {$upper_edge - $lower_edge < $sram_pair_blockage} {
        error "pairs $pair and [expr {$pair + 1}] stand [expr {$upper_edge - $lower_edge}] um apart"
    }
    odb::dbBlockage_create $block \
        [expr {round($column_x * $dbu)}] [expr {round($lower_edge * $dbu)}] \
        [expr {round(($column_east + $sram_flank_halo) * $dbu)}] [expr {round($upper_edge * $dbu)}]
}

# Pins
# Each call places a row of ports, in the order given, from a start point in
# steps along an edge. Positions snap to the tracks of the pin layer.
proc place_pin_row {ports layer x y step_x step_y} {
    set size [expr {$step_x != 0 ? [list 0.24 $::pin_depth] : [list $::pin_depth 0.24]}]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set half_depth [expr {$pin_depth / 2.0}]
set vertical_step [expr {$stream_pin_pitch * $track_pitch_x}]
set horizontal_step [expr {$stream_east_pin_pitch * $track_pitch_y}]

# Streams, chips 0 to 3 west to east on the notch's north edge
set stream_north {}
foreach chip {0 1 2 3} {
    lappend stream_north stream${chip}_valid
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        lappend stream_north "stream${chip}_data\[$bit\]"
    }
}
set start_x [snap [expr {$notch_width - $pin_corner_keepout - ([llength $stream_north] - 1) * $vertical_step}] $track_pitch_x]
place_pin_row $stream_north $IO_PLACER_V $start_x [expr {$notch_height + $half_depth}] $vertical_step 0

# Streams, chips 4 to 7 north to south on the notch's east edge
set stream_east {}
foreach chip {4 5 6 7} {
    lappend stream_east stream${chip}_valid
    for {set bit 31} {$bit >= 0} {incr bit -1} {
        lappend stream_east "stream${chip}_data\[$bit\]"
    }
}
set span [expr {([llength $stream_east] - 1) * $horizontal_step}]
set start_y [snap [expr {($notch_height + $span) / 2.0}] $track_pitch_y]
place_pin_row $stream_east $IO_PLACER_H [expr {$notch_width + $half_depth}] $start_y 0 -$horizontal_step

# Frame, bit order from the north end of the east edge, or on the north edge
# from its east end westward, at the ECO revision's positions: frame_valid
# nearest the north-east corner, then frame_data[63] down to [0].
set frame {frame_valid}
for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend frame "frame_data\[$bit\]"
}
if {$FRAME_PIN_EDGE eq "east"} {
    set start_y [snap [expr {$die_height - $pin_corner_keepout}] $track_pitch_y]
    place_pin_row $frame $IO_PLACER_H [expr {$die_width - $half_depth}] $start_y 0 [expr {-$frame_pin_pitch * $track_pitch_y}]
} elseif {$FRAME_PIN_EDGE eq "north"} {
    set start_x [snap [expr {$die_width - $pin_corner_keepout}] $track_pitch_x]
    set frame_step [expr {$frame_pin_pitch * $track_pitch_x}]
    if {$start_x - ([llength $frame] - 1) * $frame_step <= $die_width / 2.0} {
        error "frame pins reach past the middle of the north edge"
    }
    place_pin_row $frame $IO_PLACER_V $start_x [expr {$die_height - $half_depth}] -$frame_step 0
} else {
    error "FRAME_PIN_EDGE is $FRAME_PIN_EDGE, not east or north"
}

# Downlink, north edge at the east end of its west half, just east of the column
# The north edge's east half is kept free for the frame pins of the ECO.
set downlink {bx_clk bx_rst_n}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend downlink "downlink_data\[$bit\]"
}
set downlink_step [expr {$downlink_pin_pitch * $track_pitch_x}]
set start_x [snap [expr {$column_east + $downlink_column_offset}] $track_pitch_x]
set end_x [expr {$start_x + ([llength $downlink] - 1) * $downlink_step}]
if {$end_x >= $die_width / 2.0} {
    error "downlink pins reach x = $end_x, past the middle of the north edge"
}
place_pin_row $downlink $IO_PLACER_V $start_x [expr {$die_height - $half_depth}] $downlink_step 0

# Core clock and reset, south edge at the centre of the part east of the notch
set control_step [expr {$control_pin_pitch * $track_pitch_x}]
set centre_x [snap [expr {($notch_width + $die_width) / 2.0}] $track_pitch_x]
place_pin_row {clk rst_n} $IO_PLACER_V $centre_x $half_depth $control_step 0

# Test ports, south edge east of the clock
set test {scan_en test_mode}
for {set chain 0} {$chain <= 8} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $test $IO_PLACER_V [expr {$centre_x + $test_pin_offset}] $half_depth $control_step 0

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# Scan flip-flops
# Each flip-flop is rebuilt as its scan twin under the same name and nets.
# SCE joins scan_en, and SCD is tied low until the chains are stitched.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set tie_cell [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_cell findITerm L_LO] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    [$scan_inst findITerm SCD] connect $tie_net
    incr swapped
}
puts "scan flip-flops: $swapped"

foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

# Constant nets
# Nets of tie cells stay whole through global placement: buffered there, the
# thousands of tied resets and scan inputs took trees that crossed every
# channel mouth. Detailed placement gives their loads local tie cells.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

# Stream register region
# The registers that take the streams at the pins keep to a strip along the
# notch's east edge, for all eight chips. The rest of each receiver has a
# region at its channel's mouth: moving whole receivers to the notch doubled
# the wires up the column's flank.
#
# The stream gap under the column carries only the 132 stream wires of chips
# 0 to 3 east to the strip. With their pin registers in the gap, each wire
# became two, one for each half of the word, and the 264 pin register
# outputs overflowed the gap's east end by 5 to 9 tracks in every row.
set gap_top [expr {[lindex [dict get $channels 3] 0] - $sram_height}]
set region [odb::dbRegion_create $block stream_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {round(($notch_width + $core_margin_x) * $dbu)}] [expr {round($core_margin_y * $dbu)}] \
    [expr {round(($notch_width + $core_margin_x + $stream_region_width) * $dbu)}] [expr {round($gap_top * $dbu)}]
set group [odb::dbGroup_create $region stream_registers]
foreach inst [$block getInsts] {
    if {[string match $stream_register_pattern [$inst getName]]} {
        $group addInst $inst
    }
}
puts "stream register region: [llength [$group getInsts]] cells"

# Receiver regions
# The receivers of each pair stand just outside their channel's mouth. Left
# free, the placer drew them into the channels, and the repeaters of the
# stream wires followed them there, on their straight line north across the
# column, so that each such wire crossed the lower channel mouths twice.
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [dict get $channels $pair] channel_bottom channel_top
    set region [odb::dbRegion_create $block receivers$pair]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round(($column_east + $sram_flank_halo) * $dbu)}] [expr {round(($channel_bottom - $receiver_region_overhang) * $dbu)}] \
        [expr {round(($column_east + $sram_flank_halo + $receiver_region_width) * $dbu)}] [expr {round(($channel_top + $receiver_region_overhang) * $dbu)}]
    dict set receiver_groups $pair [odb::dbGroup_create $region receivers$pair]
}
foreach inst [$block getInsts] {
    if {[string match $stream_register_pattern [$inst getName]]} {
        continue
    }
    if {[regexp {^g_chip\\?\[(\d)\\?\]\.u_receiver\.} [$inst getName] -> chip]} {
        [dict get $receiver_groups [expr {$chip / 2}]] addInst $inst
    }
}
dict for {pair group} $receiver_groups {
    puts "receiver region $pair: [llength [$group getInsts]] cells"
}

# Pipeline regions
# Small regions hold the finders at the channel mouths in boundary order, the
# group selectors east of them and the final selector with the frame registers
# in the north-east corner, where the frame pins of both revisions lie. Each is
# sized for about a third of its area, so the rest of the logic stays free.
proc unit_region {name x0 y0 x1 y1 patterns} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                break
            }
        }
    }
    puts [format "region %-12s %4d cells, (%.0f, %.0f) to (%.0f, %.0f) um" $name [llength [$group getInsts]] $x0 $y0 $x1 $y1]
}

proc channel_centre {pair} {
    lassign [dict get $::channels $pair] bottom top
    return [expr {($bottom + $top) / 2.0}]
}

set finder_x [expr {$column_east + $sram_flank_halo + $receiver_region_width + $region_gap}]
for {set boundary 0} {$boundary < 7} {incr boundary} {
    set pair [expr {$boundary / 2}]
    if {$boundary % 2 == 0} {
        set centre [channel_centre $pair]
    } else {
        set centre [expr {([channel_centre $pair] + [channel_centre [expr {$pair + 1}]]) / 2.0}]
    }
    dict set finder_centres $boundary $centre
    unit_region finder$boundary $finder_x [expr {$centre - $finder_region_height / 2.0}] \
        [expr {$finder_x + $finder_region_width}] [expr {$centre + $finder_region_height / 2.0}] \
        [list [format {u_stub_pipe.g_finder\[%d\].u_finder.*} $boundary]]
}

set group_x [expr {$finder_x + $finder_region_width + $region_gap}]
for {set group 0} {$group < 4} {incr group} {
    set first [dict get $finder_centres [expr {2 * $group}]]
    set centre [expr {$group < 3 ? ($first + [dict get $finder_centres [expr {2 * $group + 1}]]) / 2.0 : $first}]
    set pattern [expr {$group < 3 ? [format {u_stub_pipe.g_group\[%d\].u_group.*} $group] : "u_stub_pipe.u_last_group.*"}]
    unit_region group$group $group_x [expr {$centre - $group_region_height / 2.0}] \
        [expr {$group_x + $group_region_width}] [expr {$centre + $group_region_height / 2.0}] [list $pattern]
}

set core_east [expr {$die_width - $core_margin_x}]
set core_north [expr {$die_height - $core_margin_y}]
unit_region final [expr {$core_east - $final_region_size}] [expr {$core_north - $final_region_size}] \
    $core_east $core_north {u_stub_pipe.u_final.* u_stub_pipe.u_output.*}

# Channel blockages
# The middle rows of each channel stay empty. The rows along both pin edges
# keep the SRAM ports, their read registers, the write path and its delay
# cells, and the placer cannot draw other logic into the channel.
dict for {pair span} $channels {
    lassign $span bottom top
    set low [expr {$bottom + $channel_open_rows * $row_height}]
    set high [expr {$top - $channel_open_rows * $row_height}]
    if {$high <= $low} {
        continue
    }
    odb::dbBlockage_create $block \
        [expr {round($column_x * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($column_east * $dbu)}] [expr {round($high * $dbu)}]
}

# Utilization over the L-shaped core
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y) - $notch_width * $notch_height}]
puts [format "cells and SRAMs %.0f um2 in the L-shaped core of %.0f um2: %.1f%%" $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]

# Constraints
read_sdc $SDC_FILE

write_db $BUILD_DIR/2_floorplan.odb
write_def $BUILD_DIR/2_floorplan.def
