# Picture of a placed or routed layout from its DEF
#   LAYOUT_DEF=build/conc/final.def LAYOUT_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
#       openroad -no_splash -exit scripts/layout_picture.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib $TYP_LIB_FILES {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Colours
# A unit is known by the instance path that its registers start with, where
# [*] stands for any index.
set units {
    #ffd700 "Stream receivers"      {g_chip[*].u_receiver.}
    #00bfff "SRAM ports"            {g_chip[*].u_port.}
    #32cd32 "Boundary finders"      {u_stub_pipe.g_finder[*].u_finder.}
    #ff8c00 "Duplicate filter"      {u_stub_pipe.u_filter.}
    #a064ff "Group selectors"       {u_stub_pipe.g_group[*].u_group. u_stub_pipe.u_last_group.}
    #ff5fb0 "Final select, output"  {u_stub_pipe.u_final. u_stub_pipe.u_output.}
    #4060ff "Control, alignment"    {u_control. u_align.}
}
set clock_colour #ffffff
set other_colour #a0a0a4
set spare_colour #ff0000
set decap_colour #6b5a3a
set pin_groups {
    #ff3030 "Stream pins"              {stream*}
    #b0b0ff "Frame pins"               {frame_*}
    #b0ffb0 "Downlink pins"            {bx_clk bx_rst_n downlink_data*}
    #ffff90 "Clock, reset, test pins"  {clk rst_n scan_en test_mode scan_in* scan_out*}
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc box_in_microns {box} {
    set values {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [expr {$value / $::microns}]
    }
    return $values
}

# Clock tree
# Walk down from the clk port through every cell whose output still carries
# the clock: buffers, inverters and clock gates. A net's depth is 0 at the port.
set port [$block findBTerm clk]
if {$port eq "NULL"} {
    error "no port clk in $::env(LAYOUT_DEF)"
}
create_clock -name clk -period 10 [get_ports clk]
set port_net [$port getNet]
set clock_depth([$port_net getName]) 0
set frontier [get_nets [$port_net getName]]
set depth 0
while {[llength $frontier] > 0} {
    incr depth
    set next {}
    foreach net $frontier {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {![sta::is_clock $output]} {
                    continue
                }
                set driven [get_nets -of_objects $output]
                set name [[sta::sta_to_db_net $driven] getName]
                if {![info exists clock_depth($name)]} {
                    set clock_depth($name) $depth
                    set clock_cell([sta::sta_to_db_inst $inst]) 1
                    lappend next $driven
                }
            }
        }
    }
    set frontier $next
}
if {[array size clock_cell] == 0} {
    error "no clock buffer or gate below port clk"
}
puts "Clock tree: [array size clock_cell] cells, [expr {$depth - 1}] levels"

# Units
# Registers and macros keep the instance path of their unit, while synthesis
# names the logic between them _N_. Such a cell joins the unit of the nearest
# register or macro that it feeds, as in the unit cell report. The walk passes
# through repair buffers but leaves them grey, and stops at the clock tree.
set queue {}
foreach inst [$block getInsts] {
    set path [regsub -all {\[[0-9]+\]} [plain_name $inst] {[*]}]
    foreach {colour label prefixes} $units {
        foreach prefix $prefixes {
            if {[string first $prefix $path] == 0} {
                set unit($inst) $label
            }
        }
    }
    if {![info exists unit($inst)] && [string first . $path] >= 0} {
        set unit($inst) ""
    }
    if {[info exists unit($inst)]} {
        lappend queue $inst
    }
}
while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists clock_depth([$net getName])]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [info exists unit([$driver getInst])]} {
                continue
            }
            set unit([$driver getInst]) $unit($inst)
            lappend next [$driver getInst]
        }
    }
    set queue $next
}

# Scene
# The overlay script paints what the viewer can't colour freely: the unit
# cells, the clock tree, the pins and the legend. Positions are in microns.
set die [$block getDieArea]
set margin [expr {0.025 * ([$die xMax] - [$die xMin]) / $microns}]
set area [list \
    [expr {[$die xMin] / $microns - $margin}] [expr {[$die yMin] / $microns - $margin}] \
    [expr {[$die xMax] / $microns + $margin}] [expr {[$die yMax] / $microns + $margin}]]
set scene [list "area $area"]
set outline {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend outline [expr {[$point getX] / $microns}] [expr {[$point getY] / $microns}]
}
lappend scene "outline $outline"

foreach {colour label prefixes} $units {
    set unit_colour($label) $colour
    set count($label) 0
}
set clock_boxes {}
foreach inst [$block getInsts] {
    if {[info exists clock_cell($inst)]} {
        lappend clock_boxes "clock $clock_colour [box_in_microns [$inst getBBox]]"
        continue
    }
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        lappend scene "cell $decap_colour [box_in_microns [$inst getBBox]]"
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend scene "cell $spare_colour [box_in_microns [$inst getBBox]]"
        continue
    }
    if {![info exists unit($inst)] || $unit($inst) eq "" || [[$inst getMaster] isBlock]} {
        continue
    }
    set label $unit($inst)
    set name [plain_name $inst]
    if {[string first . $name] < 0 && ![regexp {^_\d+_$} $name]} {
        continue
    }
    lappend scene "cell $unit_colour($label) [box_in_microns [$inst getBBox]]"
    incr count($label)
}
foreach {colour label prefixes} $units {
    if {$count($label) == 0} {
        error "unit \"$label\" has no cell in $::env(LAYOUT_DEF)"
    }
    puts [format "%-22s %6d cells" $label $count($label)]
}
lappend scene {*}$clock_boxes

# Clock trunk
# Only a routed layout has wires to show. The trunk is every clock net down to
# this depth, which takes in the first fan-out of the tree.
set trunk_depth [expr {[info exists ::env(LAYOUT_TRUNK_DEPTH)] ? $::env(LAYOUT_TRUNK_DEPTH) : 4}]
set trunk_nets 0
set decoder [odb::dbWireDecoder]
foreach name [lsort [array names clock_depth]] {
    set wire [[$block findNet $name] getWire]
    if {$clock_depth($name) > $trunk_depth || $wire eq "NULL"} {
        continue
    }
    incr trunk_nets
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            set point [lmap value [$decoder getPoint] {expr {$value / $microns}}]
            if {$last ne ""} {
                lappend scene "wire $clock_colour $last $point"
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
}
puts "Clock trunk: $trunk_nets routed nets"

# Pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain_name $bterm]
    set pin_colour ""
    foreach {colour label patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set pin_colour $colour
            }
        }
    }
    if {$pin_colour eq ""} {
        error "port $name is in no pin group"
    }
    lappend scene "pin $pin_colour [box_in_microns [$bterm getBBox]]"
}

# Legend
# The SRAM entry names a point inside a macro instead of a colour, so that the
# legend takes whatever colour the viewer gave it.
foreach {colour label prefixes} $units {
    lappend scene "legend $colour $label"
}
lappend scene "legend $clock_colour Clock tree"
lappend scene "legend $spare_colour Spare cells"
lappend scene "legend $decap_colour Decap cells"
lappend scene "legend $other_colour Other cells"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_in_microns [$inst getBBox]] left bottom right top
        lappend scene "legend [expr {($left + $right) / 2}],[expr {($bottom + $top) / 2}] SRAM macros"
        break
    }
}
foreach {colour label patterns} $pin_groups {
    lappend scene "legend $colour $label"
}

# Drawing
# The viewer runs this proc and closes. It draws the outline, the cells in
# grey, the SRAMs and the blockages. Fill, the grid, wires, tracks and labels
# are left out, which keeps the file small. The SRAMs show through their
# Metal1 obstruction, in grey to keep clear of the unit colours.
proc draw {png} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Layers/Metal1" color "#404040"
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    save_image -area $::area -width $::pixels $png
}

set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 680}]
set png $::env(LAYOUT_PNG)
file delete $png
gui::show [list draw $png] false
if {![file exists $png]} {
    error "no picture written to $png"
}

# Overlay and palette
# A failed step takes the half-made picture with it.
set scene_file [file tempfile scene_name]
puts $scene_file [join $scene "\n"]
close $scene_file
set scripts [file dirname [info script]]
try {
    exec klayout -z -nc -rx -rd png=$png -rd scene=$scene_name -r $scripts/layout_overlay.py
    exec klayout -zz -rd png=$png -r $scripts/png_palette.py
} on error {message} {
    file delete $png
    error $message
} finally {
    file delete $scene_name
}
puts "[file size $png] bytes: $png"
