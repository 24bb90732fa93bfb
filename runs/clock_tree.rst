Clock tree: a balanced core tree and hold in both modes
=======================================================

This record covers the clock tree stage (``flow/clock_tree.tcl``) on the
placed design of the current RTL (4,897 flip-flops, 55 clock gates and the
eight SRAMs on ``clk``, 45 flip-flops on ``bx_clk``). Latencies and skews come
from ``scripts/clock_report.tcl``, which takes every register and SRAM clock
pin of ``clk`` and the mean of the early and late arrival, so the 5% derates
drop out. Before routing it runs on placement estimates.

First tree: timing-driven
-------------------------

The tree builder was first run with a skew bound of 0.4 ns and the data paths
in view (run ``cts-timing``). It used the bound on purpose: it clocked the
SRAMs early, which helps both the read path and the hold at the SRAM inputs,
and left the flip-flops 0.29 ns apart among themselves. Over all sinks the
tree then came to 0.52 ns at the slow corner, above the plan's aim of 0.4 ns
and close to the specification's 0.6 ns before any routing::

    corner  insertion   earliest     skew  latest sink / earliest sink
    slow        1.835      1.318    0.517  g_chip[0].u_receiver.word[2]$_DFF_P_/CLK / g_chip[7].u_port.u_sram.u_macro/A_CLK
    typ         1.224      0.878    0.346  g_chip[3].u_port.read_word[56]$_DFF_P_/CLK / g_chip[7].u_port.u_sram.u_macro/A_CLK
    fast        0.891      0.627    0.264  g_chip[3].u_port.read_word[56]$_DFF_P_/CLK / g_chip[7].u_port.u_sram.u_macro/A_CLK

A tighter bound of 0.25 ns with timing still in view gave 0.44 ns, again with
the SRAMs first. We now build the tree for balance alone and leave the SRAM
timing to the repair (run ``cts-balanced``). The skew at the slow corner fell
to 0.25 ns, with the SRAM pins inside the flip-flops' spread, at the price of
450 more hold cells at the SRAM inputs::

    slow        2.037      1.792    0.245  g_chip[0].u_receiver.pin_data[10]$_DFF_P_/CLK / g_chip[7].u_port.read_capture$_DFF_PP0_/CLK
    slow   SRAM clock pins 1.792 to 1.906 ns

The tree has 944 buffers on ``clk`` in up to ten levels, every leaf net drives
at most eight sinks, and ``bx_clk`` has its own tree of nine buffers (0.48 ns,
9 ps of skew). The tree builder chose the topology itself. Its root stands
next to the south-edge pin at (1258, 49) um, the next levels run north-west
to the column's east flank (around x = 850 um, at y = 1085 and 1444 um), and
293 of the buffers lie in the column, almost all of them in the channels.

Hold in shift mode
------------------

With only the functional constraints in the flow, the balanced tree passed
hold there, but shift mode failed by 0.98 ns at the slow corner. In shift
mode both clocks run at 25 MHz with no exception between them, so the
downlink FIFO's crossing paths are timed for hold, and the ``bx_clk`` tree
(0.46 ns) is 1.6 ns shorter than the core tree::

    u_control.u_fifo.u_write_pointer_sync.stage1[0]$_DFF_PP0_/D    1.82    0.84   -0.98 (VIOLATED)
    u_control.u_fifo.read_data[0]$_DFFE_PP_/D                      1.78    1.28   -0.51 (VIOLATED)

The stage now reads both modes (``flow/read_modes.tcl``) as four scenes, and
the hold repair covers shift mode too. It added delay on ten crossing paths,
which the functional mode bounds at 6 ns with ``set_max_delay``, so setup is
unaffected.

Clock slew in the stream gap
----------------------------

A later whole sign-off run failed the clock check at the typical corner::

    fail slew/func/typ_1p20V_25C: 176.66 ps (at most 150), g_chip[1].u_receiver.pin_data[28]$_DFF_P_/CLK; 10 of 4865 pins over

All ten pins are stream registers of chips 0 to 3 in the gap under the lowest
SRAM. Their leaf buffers stood in channel 3, at y = 457 to 469 um, above that
SRAM, and each leaf net ran round the SRAM's east end down to its registers
at y = 276 to 321 um, since no wire crosses an SRAM north to south. The
stream register region covered the whole gap, and no cell outside a region
may be placed in it. Two changes followed: the region now takes only the
lowest 11 of the gap's 15 rows, so that the leaf buffers and hold cells of
those registers sit right above them, and the tree stage gives the clock
paths a slew limit of 0.2 ns at the slow corner, which the tree builder aims
at. The largest slew at a register fell from 274 to 156 ps at the slow
corner, and the final sign-off run read 119.5 ps at the worst clock pin at
the typical corner.

Before and after
----------------

==========================  ================  ================  ==================
Figure                      cts-timing        cts-balanced      cts-balanced-shift
==========================  ================  ================  ==================
Skew, slow / typ / fast     0.52 / 0.35 /     0.25 / 0.18 /     0.25 / 0.18 /
(placement estimate, ns)    0.26              0.15              0.15
Insertion delay, slow       1.84 ns           2.04 ns           2.04 ns
Setup WNS, slow             +1.09 ns          +0.88 ns          +0.88 ns
Hold WNS, func              +0.10 ns          +0.10 ns          +0.10 ns
Hold WNS, shift             not timed         -0.98 ns          +0.10 ns
Hold cells                  1,031             1,487             1,570
Cell and SRAM area          1,366,412 um2     1,372,134 um2     1,373,310 um2
==========================  ================  ================  ==================

Of the 1,570 hold cells, 1,117 drive SRAM data inputs (about two a pin, most
of them ``sg13g2_dlygate4sd3_1``) and sit in the channels. Setup repair after
the tree rebuilt 152 cones of logic in the first run. It now keeps pins and
logic as they are (``-skip_pin_swap``), and met setup with sizing and buffers
alone.

Open
----

* Routing widens the tree's skew. In the final run the core tree reads
  2.01 ns of insertion delay and 0.35 ns of skew at the slow corner (0.24 ns
  typical, 0.16 ns fast), against 0.20 ns before routing. That is inside the
  plan's aim of 0.4 ns and the specification's 0.6 ns, but the first netlist
  routed to 0.42 ns and one intermediate netlist to 0.49 ns.
* The tree's topology was left to the tree builder. The trunk up the column's
  flank that replaced it is recorded in ``runs/clock_trunk.rst``.
