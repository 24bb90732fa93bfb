First placement: receivers, channel density and the channel mouths
==================================================================

This record covers the first placements of the synthesized netlist, from the
floorplan through detailed placement, and the guides that the pictures and
the channel reports asked for. Timing is at the slow corner with scan
flip-flops, clock gates, 5% derate and the clock uncertainties in, and with
ideal clocks. The figures come from ``scripts/placement_report.tcl`` on each
run's ``6_place.def``; its global route is an analysis only.

Cause
-----

Plain timing-driven placement (run ``baseline``) met timing but drew each
pair's receivers into its channel, next to the SRAM ports that take their
words. The repeaters of the stream wires followed: from the stream registers
under the column to receivers in channels 0 to 2, the straight line north
crosses the column, and the only free rows on it are inside the lower
channels, so each such wire entered and left channel 3 or 2 through its mouth.
The tied resets and the SRAM's tied inputs had one tie cell each, and their
buffer trees crossed every mouth too. The report of the lower mouths::

    Channel mouths (column edge at x = 794.56 um)
    channel      nets   tracks   demand hot gcells  worst use
    2             506      420     120%        100       158%
    3             521      420     124%         98       158%
    [INFO GRT-9011] Tightest area (748.8, 532.8) (777.6, 561.6) um: 136% of what detailed routing can fill; 3.0% of the die is above 100%.

Demand counts the nets with pins both inside a channel and outside it, and
tracks are the horizontal Metal3 and Metal5 tracks across the channel's
height, less the supply straps.

Trials
------

These ran on the first synthesized netlist (5,640 flip-flops) and are not
kept in the flow.

======================  ===================================================  ==========  ========
Run                     Change                                               GR overflow  > 100%
======================  ===================================================  ==========  ========
first-plain             plain timing-driven placement                         8,001       2.6%
receivers-at-notch      all receivers fenced at the notch's inner corner      20,365      8.4%
stream-registers        only the pin registers fenced at the notch            6,548       2.1%
local-ties              as above, tie nets kept whole, then local tie cells   5,188       1.6%
port-regions            SRAM ports fenced into their channels                 38,132      18.5%
receivers-at-mouths     receivers fenced just outside their channel mouths    4,346       1.3%
channel-blockage        partial blockage (40%) over each channel              21,562      7.4%
======================  ===================================================  ==========  ========

Receivers at the notch, as first planned, put 512 word bits on the column's
flank instead of 264 stream bits. A region for the SRAM ports holds only
their registers, since a flat netlist keeps no names on combinational cells,
and the placer then stood that logic outside, so that about 870 nets crossed
each mouth. The placer treated the partial blockages as full ones and left
the channels empty.

Fix
---

The flow now has three guides, all made by ``flow/floorplan.tcl`` from
queries:

* a region for the stream pin registers (``g_chip*.u_receiver.pin_*``) over
  the stream gap under the column and a 150 um strip along the notch's east
  edge;
* a region for each pair's receivers, 150 um wide just east of its channel's
  mouth and 30 um taller than the channel at either end;
* tie nets under ``dont_touch`` through global placement, released after
  stitching, after which ``repair_tie_fanout`` gives every load a local tie
  cell and the repair merges neighbours (4,469 tie-high and 1,184 tie-low
  cells inserted, 3,397 merged).

Before and after
----------------

Both runs use the synthesis of the current RTL (4,897 flip-flops) and the
same outline.

==========================  ====================  ====================
Figure                      baseline              placed
==========================  ====================  ====================
Setup WNS, slow corner      +0.56 ns              +0.60 ns
Setup TNS                   0                     0
Hold WNS, fast corner       -0.71 ns              -0.72 ns
Cell and SRAM area          1,345,887 um2         1,342,607 um2
Utilization, L-shaped core  53.4%                 53.2%
Global-route overflow       8,581                 2,240
Die above 100%              3.0%                  0.7%
Channel density 0 / 1       51.1% / 52.1%         41.0% / 43.6%
Channel density 2 / 3       43.7% / 53.2%         43.9% / 39.1%
Mouth demand 0 / 1          58% / 89%             73% / 89%
Mouth demand 2 / 3          120% / 124%           93% / 78%
Hot gcells at mouths        2 / 55 / 100 / 98     38 / 85 / 88 / 55
==========================  ====================  ====================

Channel 0 carries more now, because its receivers' words enter it from the
mouth rather than being paired inside it. ``runs/layout.png`` is the placed
run's picture.

Setup slack by pipeline stage in the placed run, against the target of no
worse than -0.36 ns:

======================  ========  ==============================================================
Stage                   Slack ns  Worst path
======================  ========  ==============================================================
1 read registers         0.773    ``g_chip[5]`` SRAM ``A_DOUT[46]`` to ``read_word[46]``
2 clusters, decode       0.850    ``u_align.read_count[9]`` to finder 4 ``corr_aligned[24]``
3 window search          1.856    finder 1 ``side_hit[2]`` to ``stub_bend[5]``
4 duplicate filter       2.887    ``bend_threshold[3]`` to ``chip_stub_class[19]``
5 group selection        1.659    ``chip_stub_class[22]`` to last group ``pick_valid[3]``
6 transit                5.474    last group ``pick_key[4]`` to ``entry_key[100]``
7 final selection        0.662    ``entry_key[97]`` to ``stub[51]``
8 frame output           4.000    ``final_valid`` to ``frame_data[6]``
receivers                3.535    ``stream0_valid`` to ``pin_idle``
SRAM ports               1.270    ``u_align.clear_write`` to ``port_address[0]``
SRAM inputs              4.367    ``port_enable`` to SRAM ``A_MEN``
alignment                0.748    ``word_valid`` to ``u_align.lost[7]``
control                  0.986    bunch reset copy to ``reply_data[2]``
======================  ========  ==============================================================

The stage runs took 0.6 s (floorplan), 0.5 s (grid), 14 s (global
placement), 0.6 s (stitching) and 5 s (detailed placement) on four threads.
The scan chains hold 606 or 607 flip-flops each in ``clk`` and 45 in
``bx_clk``, with 104 mm of chain wire by location. The floorplan check passes
on both DEFs of the placed run, at 52.4% after global placement and 53.2%
after detailed placement.

Open
----

* Channels 1 and 2 still ask for 89% and 93% of their mouths' tracks, with
  global-route cells at up to 158% of their capacity there. Finder and filter
  logic sits in channels 1 and 2 beside the read registers; a guide for the
  finders at the mouths is the next thing to try if detailed routing fails
  there.
* The final selector and the frame registers settle near (1060, 1080) and
  (1470, 1270) um, not in the north-east corner. Timing does not need them
  there, but the ECO's frame pins on the north edge may.
* Clocks are ideal. The tree's skew (aim 0.4 ns) and hold repair, about 1,200
  delay cells in the channels, are still to come; the worst hold slack before
  repair is -0.72 ns at the fast corner.
* Nothing is routed in detail. The global route here is an estimate with our
  layer adjustments (Metal2 0.5, Metal3 0.4, Metal4 and Metal5 0.2).
* The SRAM timing views are the kit's slow and fast ones; no typical-only
  model is involved.
