# Layout settings of conc, by stage

# Design and run
set DESIGN_NAME conc
set BUILD_DIR [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/conc"}]
set THREADS [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set SDC_FILE [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/conc_func.sdc"}]
set SHIFT_SDC_FILE [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/conc_shift.sdc"}]
# The layout stages place and repair to the ECO's final port budgets (3.6 ns
# for the streams and the frame), which hold the base revision's 2.6 and
# 2.9 ns, so that a stream pin's path to its clock gate closes in both
# revisions. Sign-off and the hand-off views keep each revision's own.
set LAYOUT_SDC_FILE [expr {[info exists ::env(LAYOUT_SDC_FILE)] ? $::env(LAYOUT_SDC_FILE) : "eco/conc_func.sdc"}]
# Frame pins: on the east edge (the base revision, moved north by its ECO), or
# on the north edge's east half where the ECO put them (the 150 MHz grade).
set FRAME_PIN_EDGE [expr {[info exists ::env(FRAME_PIN_EDGE)] ? $::env(FRAME_PIN_EDGE) : "east"}]
set SYNTH_NETLIST [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$BUILD_DIR/1_synth.v"}]

# Kit
# The views that sign-off reads: the flow platform's copies of the kit's LEF
# and Liberty. Its technology LEF names the via rules that the DEF carries.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $flow_home/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set TECH_LEF $kit/lef/sg13g2_tech.lef
set SC_LEF $kit/lef/sg13g2_stdcell.lef
set ADDITIONAL_LEFS [list $kit/lef/$sram_master.lef]
set SLOW_LIB_FILES [list \
    $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/lib/${sram_master}_slow_1p08V_125C.lib]
set FAST_LIB_FILES [list \
    $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/lib/${sram_master}_fast_1p32V_m55C.lib]
set TYP_LIB_FILES [list \
    $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/lib/${sram_master}_typ_1p20V_25C.lib]
set RCX_RULES $kit/rcx_patterns.rules
set PLACE_SITE CoreSite
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# Outline
# All figures are in microns, on the site grid (0.48 x 3.78). The core is inset
# from the die by 21 sites and 3 rows on every side, the notch's two inner edges
# included.
#
# Height. The notch keeps the plan's 260 um (69 rows). Above it, a 48-row band
# holds the lowest SRAM plus the stream gap under the column (62.66 um) where the
# stream registers of chips 0 to 3 sit and their 132 wires run east on Metal3
# and Metal5. The column itself is 3 pair pitches of 91 rows plus one channel of
# 24 rows plus the top SRAM (32 rows, 2.18 um left over): 377 rows above the
# notch. Die height = 11.34 + 260.82 + 377 x 3.78 + 11.34 = 1708.56.
#
# Notch width. The SRAM column (784.48) plus a 25 um lane along its east flank
# for the stream wires and the clock trunk, so that the notch's east inner edge
# lines up with the first logic east of the column: 809.28 (1686 sites).
#
# Width. Standard cells and SRAMs fill 52% of the L-shaped core:
#   cells = standard cells of 1_synth.v, every flip-flop counted as its scan twin
#   core  = (die_width - 20.16) x (1708.56 - 22.68) - 809.28 x 260.82
#   die_width = ((cells + 8 x 93180.5) / 0.52 + 211076.4) / 1685.88 + 20.16
# The synthesis of the current RTL has 4,897 flip-flops and 566,068 um2 of
# cells with the scan twins, which gives 1641.42, rounded up to 1641.60
# (3420 sites). The floorplan stage prints the figure to compare with.
set CORE_UTILIZATION 52
set die_width 1641.60
set die_height 1708.56
set notch_width 809.28
set notch_height 260.82
set core_margin_x 10.08
set core_margin_y 11.34
set DIE_AREA [list \
    $notch_width 0  $die_width 0  $die_width $die_height \
    0 $die_height  0 $notch_height  $notch_width $notch_height]
set CORE_AREA [list \
    [expr {$notch_width + $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$notch_height + $core_margin_y}] \
    [expr {$notch_width + $core_margin_x}] [expr {$notch_height + $core_margin_y}]]

# Tracks
# Metal1 to Metal5 on the cells' own grid, the top metals on the LEF's
set track_pitch_x 0.48
set track_pitch_y 0.42
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# SRAM column
# Rows counted from the notch's core edge. Pin edges lie on row boundaries.
# The row halo above and below an SRAM is 2.5 um: the top row of the stream
# gap ended 2.18 um under the lowest SRAM, and its cells' n-well then stood
# 1.79 um from the SRAM's (rule NW.b1 asks for 1.8 um).
set sram_stream_rows 48
set sram_channel_rows 24
set sram_pair_rows 91
set sram_flank_halo 4.0
set sram_pin_halo 2.5
set sram_pair_blockage 15.0

# Receiver regions
set receiver_region_width 150.0
set receiver_region_overhang 30.0

# Stream register region
# 200 um wide, the strip holds the 520 pin registers of the eight chips,
# their gates and hold cells at about half its area.
set stream_register_pattern {g_chip*.u_receiver.*pin_*}
set stream_region_width 200.0

# Pipeline regions
# Sizes in um. Each region holds its unit at about a third of its area.
set region_gap 10.0
set finder_region_width 100.0
set finder_region_height 105.0
set group_region_width 90.0
set group_region_height 100.0
set final_region_size 260.0

# Channel blockages
# Rows kept open along each pin edge of a channel; the rows between are blocked.
set channel_open_rows 9

# Pins
# Vertical layer on the north, south and notch-north edges, horizontal layer on
# the east and notch-east edges. Pitches are in tracks of the pin layer.
set IO_PLACER_V Metal2
set IO_PLACER_H Metal3
set pin_depth 1.0
set pin_corner_keepout 20.0
set stream_pin_pitch 8
set stream_east_pin_pitch 4
set frame_pin_pitch 4
set control_pin_pitch 8
set downlink_pin_pitch 4
set downlink_column_offset 5.0
set test_pin_offset 40.0

# Power grid
# The TopMetal1 straps are the block's supply pins: 17 VSS and 16 VDD, the
# outer two 4.32 um inside the core's east and west edges. The Metal5 core
# straps run mid-row (2.5 rows above a row boundary), one pair every 20 rows.
set rail_width 0.44
set tm1_strap_width 4.0
set tm1_strap_pitch 100.8
set tm1_strap_offset 4.32
set m5_strap_width 2.0
set m5_strap_pitch 75.6
set m5_strap_offset 9.45
set sram_m5_strap_width 3.0
set sram_m5_strap_pitch 18.0
set sram_m5_strap_offset 3.0

# Global placement
# Metal2 and Metal3 give more of their tracks to cell pins and supply stacks.
# The placer reads these adjustments too, for its congestion estimate.
set PLACE_DENSITY 0.50
set ROUTING_LAYER_ADJUSTMENTS {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.2}
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# Registers at double drive
# The read registers drive the finders out of their channel, and the
# receivers' word registers the write buffers in it. At single drive their
# nets passed the data transition limit, and the repair at global placement
# buffered them in the channel mouths (release 1.5: 174 buffers on the word
# nets there and 237 on the read nets).
set double_drive_registers {g_chip*.u_port.read_word* g_chip*.u_receiver.word*}
set double_drive_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Scan
# Each flip-flop takes the scan twin of equal drive.
set scan_swap {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_core_chains 8
set scan_core_clock clk
set scan_bunch_clock bx_clk
set scan_bunch_chain 8
set scan_first_stage_pattern {*.stage1*}

# Detailed placement
set DETAIL_PLACE_MAX_DISPLACEMENT {500 100}

# Design rules
# Slew and capacitance are repaired to this share (percent) under the limits.
set DESIGN_RULE_MARGIN 20

# Spare cells
# Groups of spare gates and flip-flops for metal-only fixes, placed with the
# logic before the clock tree (doc/spec.rst, Spare cells). Each unit gets
# groups in proportion to its cells times its weight; units where late fixes
# are likeliest weigh double. One more group stands outside each channel
# mouth, the offset (um) east of the column. A unit whose registers lie
# farther than the reach (um) from their nearest group gets more groups,
# distances taken between cell centres. A group's cells stand up to about
# 20 um either side of its centre, and legalization moves them a little
# further. The check on the routed layout (make spare-reach) allows 181 um
# to the nearest spare of each kind.
set spare_groups 32
set spare_reach 155.0
set spare_mix {
    sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_inv_2 2  sg13g2_buf_2 1
    sg13g2_mux2_1 1  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_a22oi_1 1
    sg13g2_sdfrbpq_1 2  sg13g2_tiehi 1
}
set spare_tie_cell {sg13g2_tielo L_LO}
set spare_tie_fanout 8
set spare_register_pin SCD
set spare_mouth_offset 40.0
set spare_units {
    receivers 2 {g_chip*.u_receiver.*}
    ports     1 {g_chip*.u_port.*}
    finders   1 {u_stub_pipe.g_finder*}
    filter    1 {u_stub_pipe.u_filter.*}
    groups    1 {u_stub_pipe.g_group* u_stub_pipe.u_last_group.*}
    final     2 {u_stub_pipe.u_final.* u_stub_pipe.u_output.*}
    pipeline  1 {u_stub_pipe.*}
    align     1 {u_align.*}
    decoder   2 {u_control.u_decoder.*}
    control   1 {u_control.* u_core_reset.*}
}

# Reset trees
# Each synchronizer (instance path, then a short name) gets a tree of buffers
# with at most RESET_TREE_FANOUT loads each, the kit's fanout limit. Leaves
# take sg13g2_buf_4 and the levels above, whose loads lie further apart,
# sg13g2_buf_8. A buffer keeps RESET_TREE_MACRO_HALO (um) from an SRAM.
set RESET_SYNCHRONIZERS {u_core_reset core u_control.u_bunch_reset_sync bunch}
set RESET_TREE_FANOUT 8
set RESET_TREE_LEAF_BUFFER sg13g2_buf_4
set RESET_TREE_BUFFER sg13g2_buf_8
set RESET_TREE_MACRO_HALO 5.0
# The scan enable tree has the same form, with smaller leaves for its light
# SCE loads.
set SCAN_TREE_LEAF_BUFFER sg13g2_buf_2
set SCAN_TREE_BUFFER sg13g2_buf_8

# Clock tree
# IHP's fanout limit of 8 holds on clock nets too, so a leaf cluster takes
# at most 8 sinks. The skew bound is the plan's aim, inside the specification's
# 0.6 ns, so that the builder does not spend skew on data paths.
set CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.4
# Clock slew at the slow corner, where it runs about 1.5 times the typical
set CTS_CLOCK_SLEW 0.2
# Leaves are sized down after the builder up to this slew at their loads,
# about 115 ps at the typical corner against sign-off's 150 ps.
set CTS_LEAF_SLEW 0.17

# Clock trunk
# The feed from the pin to the lane gets a buffer every 700 um: unbuffered,
# its 1,320 um reached 0.24 ns of slew at the slow corner.
set CTS_TRUNK_BUFFER sg13g2_buf_16
# Taps are built large and sized down once the tree below them stands.
set CTS_TAP_BUFFER sg13g2_buf_16
set CTS_TAP_SIZES {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set CTS_TAP_SLEW 0.2
# Pads, slowest first. A delay cell only ever drives a tap, so its slow edge
# is rebuffered before any register sees it.
set CTS_PAD_BUFFERS {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
# Spread of the registers' arrivals that the gate matching leaves, at the
# placement estimate. Routing added about 0.07 ns to the skew.
set CTS_GATE_SPREAD 0.35
set CTS_TRUNK_SPACING 700.0
# The frame output registers, which take a tap of their own, aimed this far
# (ns, slow corner) after the registers' mean arrival
set CTS_FRAME_REGISTERS {u_stub_pipe.u_output.*}
set CTS_FRAME_DELAY 0.1
# The gates of the stream pin registers take a tap of their own too, aimed
# this far (ns, slow corner, placement estimate) ahead of the registers' mean
# arrival, which the stream budgets count from. Behind the pads of the gated
# taps they clocked 0.17 ns after the mean in release 1.3, and 233 of the 264
# stream pins needed a hold delay cell (block specification, The 150 MHz grade).
set CTS_PIN_REGISTERS $stream_register_pattern
# Sign-off holds registers on port paths within 0.3 ns of the mean at every
# corner. The lead is the level's. In the grade at 0.125 ns the pin
# registers clocked at the mean at the fast corner once the routed repair
# timed it with sign-off's capacitance, and 40 stream pins took a delay cell
# (preview run repair-rc-150-b), so it takes 0.175 ns. In the base revision
# 0.175 ns made the earliest pin register the clock's earliest sink, 0.606 ns
# before the latest (run pin-advance-base), and it keeps 0.125 ns.
set CTS_PIN_ADVANCE [expr {[info exists ::env(PIN_ADVANCE)] ? $::env(PIN_ADVANCE) : 0.125}]
set CTS_PIN_SPREAD 0.1
# Pads of the port register taps (stream pins and frame), which must track
# the mean at every corner: buffers, like the trees that set the mean.
set CTS_PORT_PAD_BUFFERS {sg13g2_buf_2 sg13g2_buf_1}
# The SRAM taps aim this far (ns) ahead of the latest register, inside the
# specification's 0.6 ns of skew with room for the routed tree, whose SRAM
# branches came out up to 0.08 ns earlier than estimated and its latest
# register up to 0.05 ns later: the read into read_word gains the
# time, and so does hold at the SRAM inputs, where the address and write paths
# have nanoseconds of setup to spare.
set CTS_SRAM_SPREAD 0.4
set CTS_ROOT_INSET 10.0

# Setup aim and margin against sign-off
# Sign-off keeps a floor of 0.35 ns of setup slack at the slow corner, about
# 5% of the period, for later fixes in the metal layers. The 137.5 MHz
# revisions hold release 1.3's +0.495 ns instead. Until release 1.4 the
# repairs timed the nominal extraction and aimed 0.17 ns past the floor for
# the gap to sign-off, which was up to 0.35 ns on weak gates driving long
# wires. The repairs on global routes and on the routed layout now time each
# corner with sign-off's capacitance. On the preview layouts after that
# change sign-off read the worst setup slack 0.016 ns (base) and 0.002 ns
# (grade) above the routed repair's last timing, and the margin of 0.02 ns
# covers single paths (block specification, Repair margins).
set SIGNOFF_SETUP_AIM [expr {[info exists ::env(SETUP_AIM)] ? $::env(SETUP_AIM) : 0.5}]
set SIGNOFF_SETUP_GAP 0.02

# Timing repair after the tree
# Hold into the SRAMs is 0.4 ns at the fast corner and about 1 ns at the slow
# one. The repair meets it mostly with sg13g2_dlygate4sd3_1, two to a write
# data pin, placed in the channels.
set HOLD_SLACK_MARGIN 0.1
# At the stream and frame ports the repairs keep this hold margin instead.
# The paths there are a port buffer and a register or two, whose estimate
# the extraction matches closely, and the full margin put delay cells on the
# stream pins and on the 150 MHz grade's frame pins, which have a budget
# minimum of zero: at 0.04 ns the grade still took delay cells at 9 frame
# pins whose hold without them read 0.02 to 0.04 ns (preview run
# clock-ports-150-b). The routed repair judges it on the extraction, which
# the hand-off views' SPEF repeats with the sign-off corners' RC.
set PORT_HOLD_MARGIN 0.02
# The placement estimate reads setup lower than sign-off does (0.31 ns after
# this repair in release 1.1, against 0.85 routed and 0.698 at sign-off), so
# the repair here takes no margin. With the gap it upsized 1,478 cells for
# 0.16 ns of routed slack that nothing used.
set SETUP_SLACK_MARGIN 0.0
set port_buffer_cell sg13g2_buf_2

# Routing
# Antenna repair keeps a margin under the kit's ratios, since rerouted long
# nets can break them again. Fill is filler cells alone: the kit's decap
# cells break rule M1.b.
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 30
set DETAILED_ROUTE_END_ITERATION 64
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Setup repair on global routes
set ROUTE_SETUP_SLACK_MARGIN [expr {$SIGNOFF_SETUP_AIM + $SIGNOFF_SETUP_GAP}]

# Decoupling
# Charges (pC) are per clock cycle at 1.2 V, one for the clock network with
# the flip-flops' clock pins and one for each SRAM. Each area's capacitance is
# its charge over the droop (V). Cell capacitances are in fF and lengths in um.
# Every row gap that takes decap cells keeps the spare width free for the
# cells that the routed repair adds.
set decap_droop 0.060
set decap_cells {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set decap_clock_charge 74.8
set decap_sram_charge 23.7
set decap_leaf_halo 10.0
set decap_spare_width 4.8
# The block's charge per cycle (pC) sets its target. Cells and SRAMs hold
# their own supply capacitance, and what remains goes into the bins (um
# square) where cells fill less than the whitespace share.
set decap_block_charge 264.0
set decap_capacitance_file [file join [file dirname [info script]] supply_capacitance.csv]
set decap_bin 50.0
set decap_whitespace_share 0.25
# Rows kept free under the ECO's frame pins (um below the core's north edge,
# and beyond the pin row's west end)
set decap_keepout_depth 15.12
set decap_keepout_margin 20.0

# Timing repair on the routed layout
# Routed, the scan paths between neighbouring read registers lost up to
# 0.17 ns of hold against the placed estimate.
set ECO_ROUNDS 2
set ECO_SETUP_SLACK_MARGIN [expr {$SIGNOFF_SETUP_AIM + $SIGNOFF_SETUP_GAP}]
set ECO_HOLD_SLACK_MARGIN 0.05
# Slew and capacitance on the routed layout, at sign-off's corner
# capacitance: a smaller margin than at placement, where the estimate leaves
# the wires' share open
set ECO_DESIGN_RULE_MARGIN 5
