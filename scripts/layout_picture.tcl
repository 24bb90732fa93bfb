# Picture of a placed layout from its DEF
#   LAYOUT_DEF=build/conc/6_place.def LAYOUT_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
#       openroad -no_splash -exit scripts/layout_picture.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The image is drawn from inside the viewer, which runs the script and closes.
# Cells, SRAMs and blockages show. Fill, the grid, signal pins, tracks and
# labels are left out, which keeps the file small.
set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 560}]

proc draw {png width} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/Metal1" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $width $png
}

gui::show [list draw $::env(LAYOUT_PNG) $pixels] false

if {![file exists $::env(LAYOUT_PNG)]} {
    error "no picture written to $::env(LAYOUT_PNG)"
}

# A palette of 256 colours keeps the file under 200 kB.
exec klayout -zz -rd png=$::env(LAYOUT_PNG) -r [file join [file dirname [info script]] png_palette.py]
puts "[file size $::env(LAYOUT_PNG)] bytes: $::env(LAYOUT_PNG)"
