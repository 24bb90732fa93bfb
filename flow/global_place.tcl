# Timing-driven global placement, with the checks that gate CI

source [file join [file dirname [info script]] read_kit.tcl]
read_db $BUILD_DIR/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# Constraints
# Every object that the SDC names must exist: a pattern that matches nothing
# only warns in STA, so its messages are collected and counted here.
with_output_to_variable sdc_messages {
    read_sdc $LAYOUT_SDC_FILE
}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|is empty} $line]} {
        lappend problems "constraint: $line"
    }
}

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Placement
set placement_options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
    lappend placement_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
    lappend placement_options -routability_driven
}
cell_snapshot 4a_netlist

# Registers at double drive
set double_drive 0
lassign $double_drive_masters single_master double_master
set double_master [[ord::get_db] findMaster $double_master]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] ne $single_master} {
        continue
    }
    foreach pattern $double_drive_registers {
        if {[string match $pattern $name]} {
            $inst swapMaster $double_master
            incr double_drive
            break
        }
    }
}
puts "registers at double drive: $double_drive"
cell_snapshot 4b_double_drive

global_placement {*}$placement_options
cell_snapshot 4c_global_place

# Read registers
# The SRAM's clock-to-output leaves about 1 ns to its read registers at the
# slow corner. The placer pulls some of them toward the finders, out of the
# channel or round the SRAM's far end, so each one outside its channel goes
# back to the channel row next to its data-out pin, and detailed placement
# legalizes it there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_registers 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set box [$sram getBBox]
    set pins_up [expr {[$sram getOrient] eq "MX"}]
    set pin_edge [expr {$pins_up ? [$box yMax] : [$box yMin]}]
    set channel_low [expr {$pins_up ? $pin_edge : $pin_edge - $sram_channel_rows * $row_height}]
    set channel_high [expr {$pins_up ? $pin_edge + $sram_channel_rows * $row_height : $pin_edge}]
    foreach iterm [$sram getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set target_y [expr {$pins_up ? $pin_edge + 3 * $row_height : $pin_edge - 4 * $row_height}]
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $sram || ![$load isInputSignal]} {
                    continue
                }
                # The placer's buffers on the way count with the register
                if {[string match sg13g2_buf* [[$cell getMaster] getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {[$cell findITerm SCD] eq "NULL"} {
                    continue
                }
                lassign [$cell getLocation] x y
                if {$x < [$box xMax] && $y >= $channel_low && $y < $channel_high} {
                    continue
                }
                $cell setLocation $target_x $target_y
                incr moved_registers
            }
        }
    }
}
puts "read registers and buffers moved back to their channel: $moved_registers"

# Buffers that the placer added inside a unit join its region
join_regions

# Unconstrained endpoints
with_output_to_variable setup_messages {
    check_setup -unconstrained_endpoints
}
puts -nonewline $setup_messages
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_messages -> count] && $count > 0} {
    lappend problems "timing: $count unconstrained endpoints"
}

# Macros
# Inside the L-shaped core, clear of each other, on the manufacturing grid
# and the site grid, and with the pin edge on a row boundary.
set core [$block getCoreArea]
set notch_x [expr {round(($notch_width + $core_margin_x) * $dbu)}]
set notch_y [expr {round(($notch_height + $core_margin_y) * $dbu)}]
set grid [[$block getTech] getManufacturingGrid]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend problems "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || ([$box xMin] < $notch_x && [$box yMin] < $notch_y)} {
        lappend problems "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend problems "macro $name is off the site grid"
    }
    set pin_edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    if {($pin_edge - [$core yMin]) % $row_height} {
        lappend problems "macro $name has its pin edge off the rows"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# The grid is traced with the fixed instances only: cells are not yet on rows.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
        lappend problems "supply net $net is not connected throughout"
    }
}

# Placed timing
# Setup binds at the slow corner and hold at the fast one.
estimate_parasitics -placement
report_tns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_design_area

if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "ERROR: $problem"
    }
    error "global placement fails [llength $problems] checks"
}

write_db $BUILD_DIR/4_global_place.odb
write_def $BUILD_DIR/4_global_place.def
