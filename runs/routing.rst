Routing: channel mouths, hold on global routes and port buffers
===============================================================

This record covers ``flow/route.tcl`` and ``flow/eco_fix.tcl`` on the tree of
``runs/clock_tree.rst``. Timing after routing is on the router's own
extraction with the kit's nominal rules, in both modes at the slow and the
fast corner. Router markers are those that detailed routing leaves.

Overflow at the channel mouths
------------------------------

Global routing ends with about 2,000 tracks over the adjusted capacity on
1,200 gcell edges (0.7% of the die). All of it is horizontal (Metal3 and
Metal5), in and at the mouths of the four channels, and the tightest area,
just inside the mouth of channel 1, asks for 134% of what detailed routing
can fill. We counted the nets with pins both in a channel and outside it:

======================  =====  =====  =====  =====
Nets across the mouth   ch 0   ch 1   ch 2   ch 3
======================  =====  =====  =====  =====
placed run              288    417    332    314
======================  =====  =====  =====  =====

About 120 of them per channel are write words from the receivers and 40 to 60
are read words, as planned. Channel 1 carries a hundred more because the
placer drew the duplicate filter into it: 462 cells of ``u_stub_pipe.u_filter``
and its comparators, against 98 to 131 in the other channels. Those
comparators take the finders' boundary addresses into the channel and send
their results back out.

Three placement guides and one change of the global-route settings were tried
on the same netlist. None was kept:

==========================  ==========================================  ========  ================
Run                         Change                                      Overflow  Mouths 0/1/2/3
==========================  ==========================================  ========  ================
placed (kept)               none                                        2,006     288/417/332/314
decode-fence                filter's decode and filter registers of     4,622     280/427/464/339
                            each pair in a 60 um region east of its
                            receivers
filter-stage-fence          only the filter-stage registers so fenced   9,140     373/385/409/419
placer-channel-adjust       Metal3 0.7 and Metal5 0.6 over the          2,794     288/441/339/315
                            channels, for the placer's congestion
                            estimate
gr-adjust                   Metal3 0.1 to 0.3 and Metal5 0 to 0.05 in   77 to     unchanged
                            global routing alone                        976
==========================  ==========================================  ========  ================

Each fence moved other logic into the channels instead: the alignment unit
(101 and 231 cells in channels 1 and 2) after the first, and finders 0 and 1
(748 and 967 cells in channels 0 and 1) after the second. Regions in this
flow are closed to all other cells, so every fence reshapes the whole
placement. Lighter global-route adjustments only moved the number: the
tightest area stayed at 135% of what detailed routing can fill.

Detailed routing nevertheless closes the channels. On the kept placement it
ended with no marker inside the core after six passes, in 48 s. The route
stage therefore goes on from a global route with overflow and lets the
router's check decide. The sign-off routing check later passed on that
layout.

Hold on global routes
---------------------

The first route stage also repaired hold on global-route parasitics. These
read the clock nets up to 0.7 ns later than the placed estimate, which the
routed layout then matched again:

=======================  ==================  ===============
Core clock, slow corner  flip-flops, ns      SRAM pins, ns
=======================  ==================  ===============
placement estimate       1.79 to 2.04        1.78 to 1.90
global routes            1.84 to 2.72        2.00 to 2.42
routed, extracted        1.63 to 2.04        1.68 to 1.83
=======================  ==================  ===============

That repair added 1,745 hold cells that the routed layout did not need (hold
+0.07 ns after routing with them). The route stage now repairs setup alone on
global routes, and the last hold misses are mended on the routed layout.
Routed, the scan paths between neighbouring read registers in channels 1 and
2 missed hold in shift mode by up to 0.07 ns, and two SRAM data inputs by
0.02 ns::

    g_chip[1].u_port.read_word[48]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    0.92    0.85   -0.07 (VIOLATED)
    g_chip[7].u_port.u_sram.u_macro/A_DIN[60] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.18    1.16   -0.02 (VIOLATED)

``flow/eco_fix.tcl`` repairs them on the extracted layout, places the new
cells and routes the nets that they touch, in up to two rounds. The first
whole sign-off run read setup 0.06 ns worse than our own extraction, because
it takes the extracted capacitance 12% up at the slow corner. The stage
therefore keeps 0.1 ns of setup in hand and 0.05 ns of hold. On a later
netlist, after the boundary finder's RTL had changed, the routed layout
came out at -0.89 ns of setup from the configuration offsets
(``u_control.u_config.offsets``) into the ``side_hit`` registers of finder 2,
and the first round took it to +0.12 ns with 491 hold cells and 8 resized
cells.

Port buffers
------------

The first whole sign-off run failed the electrical check on 74 ports that
meet logic with no buffer between (``bx_rst_n``, the eight downlink inputs
and the 65 frame outputs). Buffering every port at the start of the clock
tree stage put 281 buffers beside the stream pins, where each stream input
also takes its hold delay cells. The stream gap then rose to 192% of what
detailed routing can fill, and detailed routing took 13 minutes and started
from 5,391 markers. The stage now buffers the outputs before the tree and,
after the hold repair, only those inputs that still meet logic directly (13
to 22 ports, by netlist). The stream inputs keep their delay cells as their
buffers.

Notch markers
-------------

Every route leaves 264 markers, one at each of the 264 stream pins on the
notch's two inner edges (132 on Metal2, 132 on Metal3). Each is a short of
the pin with an obstruction, a line along the die edge 2 nm wide. The pins
are exact (``stream0_valid`` is Metal2 from (285.96, 260.82) to (286.20,
261.82) um), nothing of ours lies in the notch, and the DEF holds only the
three placement blockages of the column. The router counts the whole area
outside a polygon die as an obstruction with the layer's full spacing: in a
100 x 100 um L with one pin on each inner edge it marked both, with the
outline in any vertex order, with the notch drawn as obstructions on a
rectangular die, on every layer and pin status, and it marked none once the
pins stood 0.21 um inside. OpenROAD's own check of the same routed DEF found
nothing, the sign-off routing check passes and the GDS passes LVS. The pins
must stay on the notch's edges, where the top reaches them, so the markers
are listed as a fault of the router (its messages are in the tools' notes).

The same work showed that the hand-off LEF covered the whole bounding box
with obstructions on every layer, the notch and its pins included, and
TopMetal2 too. ``scripts/write_views.sh`` now cuts the obstructions to the L
outline, adds the outline as an OVERLAP polygon and leaves TopMetal2 free.

Before and after
----------------

The first two columns are the netlist of the first whole sign-off run, the
last is that of the final run, with every fix above and the open rows of the
stream gap (``runs/clock_tree.rst``). Its detailed route ran beside two
sign-off runs of other checks, which slowed it.

===========================  ==============  ==============  ==============
Figure                       route with      route, then     final flow
                             hold on GR      eco_fix
===========================  ==============  ==============  ==============
Global-route overflow        2,006 tracks    2,006 tracks    2,420 tracks
Setup WNS, slow, routed      +0.93 ns        +0.93 ns        +0.96 ns
Hold WNS, routed             +0.07 ns        +0.07 ns        +0.09 ns
Router markers (notch)       264             264             264
Antenna violations           0               0               0
Cell and SRAM area           1,398,891 um2   1,377,033 um2   1,367,653 um2
Detailed route               48 s            21 s + 3 s      75 s + 3 s
===========================  ==============  ==============  ==============

Open
----

* Global routing still overflows the adjusted capacity at the channel mouths.
  A real fix moves the filter's comparators out of channel 1 without fencing
  the rest of the placement, or gives the channels more height.
* Each corner's SPEF is the same nominal extraction, since the kit has one set
  of rules. Sign-off derives its own slow and fast RC from the same rules.
