Placement by data flow, channel blockages and decoupling
=========================================================

This record covers the placement guides that make the layout follow the
pipeline, the trials for the global-route overflow at the channel mouths, and
the decoupling cells. Every run uses the frozen netlist (4,865 flip-flops) and
outline. Placement figures come from ``scripts/placement_report.tcl`` on each
run's ``6_place.def`` (ideal clocks, slow corner, 5% derate; its global route
is an analysis only), routed figures from the logs of the route and routed
repair stages.

Cause
-----

The earlier placement (run ``placed``) drew the logic into one mass in the
upper three quarters of the east half, with the finders 150 to 450 um east of
the channel mouths, the final selector and the frame registers in the middle
of the logic (unit centres at about x = 1070 and 1490, y = 1080 and 1230 um)
and the duplicate filter inside channel 1 (centre x = 658 um). Its analysis
global route on the placed design::

    Channel mouths (column edge at x = 794.56 um)
    channel      nets   tracks   demand hot gcells  worst use
    0             298      414      72%         30       109%
    1             397      414      96%         96       158%
    2             343      420      82%         64       133%
    3             352      420      84%         66       142%
    [INFO GRT-9038] Overflow: 2068 tracks on 1363 gcell edges, 276 edges short of tracks.
    [INFO GRT-9011] Tightest area (763.2, 1137.6) (792.0, 1166.4) um: 131% of what detailed routing can fill; 0.8% of the die is above 100%.

Fix
---

``flow/floorplan.tcl`` now adds, from queries of the SRAMs and the unit
names:

* a region of 100 x 105 um for each finder's registers, at the channel mouth
  of its boundary (finder k between chips k and k+1 faces channel k/2 for
  even k and lies half way between two channels for odd k), just east of the
  receiver regions;
* a region of 90 x 100 um for each group selector's registers, east of its
  two finders;
* a region of 260 x 260 um in the north-east corner for the final selector and
  the frame registers, next to the frame pins of both revisions;
* a placement blockage over the middle six rows of each channel. The nine
  rows along each pin edge keep the SRAM ports, the read registers, the write
  path and its delay cells.

The regions hold the named registers only; the combinational cells of a flat
netlist carry no unit name and follow their registers by connectivity. Each
region is sized for about a third of its area, so the regions close about
10% of the logic area to other cells.

``flow/global_place.tcl`` then puts every read register (and the placer's
buffer in front of it) that lies outside its channel back into the channel
row next to its SRAM's data-out pin. The SRAM's clock-to-output leaves only
about 1 ns for that wire, and the placer had pulled 190 such cells out of the
channels, some round the lowest SRAM's far end into the stream gap
(``g_chip[7].u_port.read_word[19]`` at y = 321 um, 0.08 ns of slack).
Before each legalization, ``flow/regions.tcl`` adds to a region's group every
cell that the tools added (placer buffers, clock buffers, repair and port
buffers) whose connections all lie in that group or that already stands
inside the region: otherwise those cells stood outside, and their wires
crossed the region's edge (466 cells joined after global placement, 65 port
buffers after the tree). The target density went from 0.60 to 0.50.

Trials
------

================================  ==================================================  =========  ========  =========  ==========
Run                               Change                                              Placed     Overflow  Die over   Routed
                                                                                      WNS ns     placed    100%       WNS / GR
================================  ==================================================  =========  ========  =========  ==========
placed (before)                   none                                                +0.60      2,068     0.8%       +0.95 /
                                                                                                                      2,420
regions-blockage-8                regions, middle 8 rows blocked, density 0.60        +0.08      793       0.3%
regions-blockage-6                regions, middle 6 rows blocked, density 0.50        +0.03      428       0.1%       +0.37 / 700
regions-no-blockage               regions, no channel blockage, density 0.50          +0.24      3,462     1.3%
read-registers                    as regions-blockage-6, read registers held          +0.42      677       0.1%       +0.89 /
                                  in their channel                                                                    1,007
final-region-340                  as read-registers, final region 340 um              +0.32      1,113     0.3%
filter-region                     as read-registers and region joining, plus a        -0.21      4,814     1.6%
                                  60 um region for the filter's registers
dataflow (kept)                   read-registers, cells joined to regions,            +0.46      631       0.1%       +0.90 / 886
                                  decoupling cells
================================  ==================================================  =========  ========  =========  ==========

Without the channel blockage the placer filled the channels again (channel
density 36 to 44%, 427 nets across the mouths of channels 1 and 2). With the
filter's registers fenced, its comparators stayed in the channels and pulled
more logic there (420 nets across the mouth of channel 1). A larger final
region spread the frame registers up to 301 um from their pins.

Result
------

In the kept run the finders, group selectors and final selector sit in
boundary order along the column's flank and in the north-east corner (unit
centres from the placement report), and the longest distance from a frame
register to its pin is 112 um for the east-edge pins and 247 um for the ECO's
north-edge pins::

    Frame registers to their pins (Manhattan distance)
    pins                 um  port               register
    base                112  frame_data[22]     u_stub_pipe.u_output.frame_data\[22\]$_DFF_PP0_
    ECO                 247  frame_data[2]      u_stub_pipe.u_output.frame_data\[2\]$_DFF_PP0_

    Channel mouths (column edge at x = 794.56 um)
    channel      nets   tracks   demand hot gcells  worst use
    0             287      414      69%          7       105%
    1             318      414      77%         40       119%
    2             314      420      75%         26       127%
    3             326      420      78%         34       113%
    [INFO GRT-9038] Overflow: 631 tracks on 546 gcell edges, 203 edges short of tracks.

At the route stage, after the tree, the hold cells and the decoupling cells,
global routing still ends at 886 tracks over the adjusted capacity on 668
gcell edges (0.6% of the die above 100%, the tightest area at 113%). Of its
450 congested gcells, 430 are horizontal ones in the last 100 um of the four
channels, where only Metal3 and Metal5 run east, and the rest lie at the
SRAM corners. Detailed routing closes them with no marker but the notch's.
The overflow is listed as open: after the four placement trials above and the
global-route settings tried earlier (``runs/routing.rst``), zero overflow
would take channels with more height, which the frozen outline does not give.

Decoupling
----------

``flow/decap.tcl`` places the kit's decap cells after global routing and
antenna repair, before detailed routing: around each clock leaf (its buffer
and sinks, grown by 10 um) and in each channel, up to the capacitance that the
specification derives (Decoupling), and keeps 4.8 um free in every row gap
for the routed repair. The two rows under the ECO's frame pins are kept free
of them. In the kept run::

    decoupling at 686 clock leaves: 21696 cells, 725.4 pF of 1246.7 pF
    decoupling in channel 0: 1444 cells, 51.1 pF of 790.0 pF
    decoupling in channel 1: 1256 cells, 44.3 pF of 790.0 pF
    decoupling in channel 2: 1233 cells, 43.6 pF of 790.0 pF
    decoupling in channel 3: 1170 cells, 41.3 pF of 790.0 pF
    decoupling in all: 26799 cells, 905.7 pF of 4406.7 pF (20.6%)

Detailed routing took about the same time with them, left the same markers
and the routed setup and hold within 0.02 ns of a run without them.

Not checked
-----------

The placement report's timing uses ideal clocks and placement parasitics.
Metal density and the kit's full DRC deck on the decoupling cells are judged
only by the sign-off run (``runs/signoff.rst``).
