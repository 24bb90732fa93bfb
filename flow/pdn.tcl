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
