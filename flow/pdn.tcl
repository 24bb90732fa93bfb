# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 over the SRAMs

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails run parallel to the Metal5 straps, so they join the TopMetal1
# straps by stacked vias. The Metal5 straps lie mid-row: over a rail they
# would block that rail's stacks, and pdngen stops on the unconnected rail.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross the SRAM's upright Metal4 supply pins. VDD! covers the
# lower third of the SRAM and VDDARRAY! the rest, so the pitch keeps two VDD
# straps over the shorter one in either orientation.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_strap_width -pitch $sram_m5_strap_pitch -offset $sram_m5_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Channels
# The core's Metal5 straps stop at the column's east edge where they cross a
# channel. There they took 2 to 3 of its Metal5 tracks in 17 for the write
# and read data that cross each mouth. The channel's rails keep their stacked
# vias to the TopMetal1 straps.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [[$inst getBBox] yMin] $inst]
    }
}
set srams [lsort -integer -index 0 $srams]
set channel_boxes {}
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
    if {[[lindex $lower 1] getOrient] eq "MX" && [[lindex $upper 1] getOrient] eq "R0"} {
        set lower_box [[lindex $lower 1] getBBox]
        lappend channel_boxes [list [$lower_box xMax] [$lower_box yMax] [[[lindex $upper 1] getBBox] yMin]]
    }
}
set strap_width [expr {round($m5_strap_width * [$block getDbUnitsPerMicron])}]
set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set strap_via [expr {$via ne "NULL" && [string match via5_6_*_${strap_width}_* [$via getName]]}]
            } else {
                set layer [$box getTechLayer]
                set strap_via 0
                if {[$layer getName] ne "Metal5"} {
                    continue
                }
            }
            foreach channel $channel_boxes {
                lassign $channel column_east bottom top
                if {$y <= $bottom || $y >= $top || [$box xMin] >= $column_east} {
                    continue
                }
                if {$strap_via} {
                    odb::dbSBox_destroy $box
                } elseif {![$box isVia] && [$box yMax] - [$box yMin] == $strap_width} {
                    set x_max [$box xMax]
                    set y_min [$box yMin]
                    set y_max [$box yMax]
                    odb::dbSBox_destroy $box
                    odb::dbSBox_create $swire $layer $column_east $y_min $x_max $y_max STRIPE
                    incr cut
                }
            }
        }
    }
}
puts "channel straps cut back: $cut"

# Every supply pin on the grid
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $BUILD_DIR/3_pdn.odb
write_def $BUILD_DIR/3_pdn.def
