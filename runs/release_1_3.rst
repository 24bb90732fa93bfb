Release 1.3: reset out of the gate enables, reset trees, frame outputs on the free clock, less overflow
=======================================================================================================

This record covers ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder at commit cf7615a (runs ``signoff-base-1.3`` and
``signoff-eco-1.3``) and the release runs that followed on the same builds.
The whole ``make signoff`` took 99 minutes; each release run took
about 18 minutes. Release 1.2 (commit 1a008bb, runs
``signoff-base-1.2`` and ``signoff-eco-1.2``, ``runs/release_1_2.rst``) is
the reference. Its layout was also rebuilt from 1a008bb in a folder of its
own through the hand-off views (run ``rebuild-1.2``; the flow repeats exactly
at its thread count, and its global route gave release 1.2's 3,030 tracks),
so that our new reports could read it.

The limits of this release are release 1.2's, with the power goal of
52.9 mW; the testbench is no longer locked. The outline, both revisions'
pins, the port budgets and the ECO's script are release 1.2's.

Release 1.3 takes 51.45 mW on the base revision and 51.49 mW on the ECO
revision, with SIGNOFF PASS on both, recorded and with the release bars.
Two targets are missed and stay open: the frame outputs' clock-to-output arc
is 0.49 ns longer than release 1.1's, against an aim of 0.1 ns, and global
routing still ends with 1,157 tracks of overflow after its final pass,
against none.

Reset out of the clock-gate enables
-----------------------------------

Release 1.2 added ``|| !rst_n`` to the enables of the gates in
``conc_align``, ``conc_config``, ``conc_frame_output`` and
``conc_sram_port``, although every register behind them has a reset pin. The
reason was the bench: it declared both reset ports low at time zero, so the
simulator saw no falling edge, and a register behind a closed gate kept its
power-up value. In silicon the reset pin of ``sg13g2_sdfrbpq_1`` acts on its
level with the clock stopped. The cost, in sign-off's slow-corner report of
both revisions: the worst setup path ran from ``u_core_reset.stage2`` through
a multiplexer and 27 buffers (5.2 ns) into the enable of
``g_chip[0].u_port.u_address_gate`` at +0.425 ns, and the reset pins at the
end of that chain kept +0.563 ns of recovery (release 1.1: +2.25 ns).

Every gate now loses its reset term; no gate needs to stay open during
reset, since no register behind a gate lacks a reset pin and loads during
reset. The bench's power-up holds both reset ports high until both
synchronizers have released (two bunch clock edges), then lowers them before
the scoreboard starts, so every reset pin sees a falling edge. With release
1.2's power-on on this RTL, the sign-off bench (two-state, registers at
random values) failed 10 of its 11 runs, the first on a reply with the
window register at 0 instead of its reset value 2 (run
``bench-power-on-1.2``). The design's assertions are off during the
power-up, where the core runs with unknown state; the four-state simulator
failed every run on them before.

``git diff 1a008bb -- tb/`` gives the bench's changes: the power-up, the
assertion control around it, the run ``+test=cut_restart`` and
``tb/pending``. Every earlier run and check is unchanged.

Checks, on the RTL and the record's builds: the sign-off bench on the RTL
(16 of 16 items) and on both netlists (``gatesim``), coverage, equivalence of
the netlist to the RTL, the four-state reset check (``make xcheck`` on the
RTL and ``make eco-xcheck`` on the ECO's netlist: no control output unknown
after each reset, with the gates closed during reset), and mutants. Mutant
5 of release 1.2 (chip 5's written epoch without its reset) survived because
the open gate loaded the reset value too; with the gate closed it still
survived, since a stale epoch shows only when chip 5's first word after a
reset comes before the read pointer at count 0. ``+test=cut_restart``
restarts the chips at count 0 after a core reset with chip 5 one bunch
behind and kills it (``read of count 0 issued while chip 5 was not ready``).
Mutant 6 of release 1.2 was a mutation of a gate's reset term, and its site
is gone. With the new power-up a mutant that release 1.2's bench caught survived,
98 (``~reply_valid`` inverted in ``reply_ready``). It differs only when a
read marker cuts a write packet while the cut's reply waits behind a stub
frame. The same run sends 32 write packets cut by a read marker while stub
frames leave every third cycle, so that cut replies wait behind frames (25
of the 32 come straight after one), and kills it (``reply kind 0 address 00 data c5, expected kind 3``). Sign-off's
mutants check catches 29 of 30; survivors 6 (an equivalent bound of
``at_least()`` where it feeds ``reached``) and 103 (release 1.2's 104) are in
``tb/pending`` with the reason no port can see them.

Of sign-off's five worst setup paths of ``clk`` at slow (run
``signoff-base-1.3``), four run from SRAM read registers and finder
registers into the finders (+0.495 to +0.538 ns) and one from the read
pointer into a gate's enable (+0.535 ns). No reset path is among them. The recovery checks
form their own group, whose worst is +4.215 ns at slow on the core reset.
The worst hold is +0.037 ns at fast, on the write data into chip 0's SRAM
(release 1.2: +0.083 ns on the same kind of path).

Reset trees
-----------

Each reset net was whatever design-rule and timing repair made of it. The
layout now builds a tree from each synchronizer's output
(``flow/reset_tree.tcl``, in the detailed placement stage): it finds the
root net by query as the output of the cell that the synchronizer's last
stage drives, takes out the buffers that global placement put behind it,
and places a buffer at the centroid of every cluster of at most 8 loads,
the kit's fanout limit, level by level. A reset of N loads thus has
ceil(log8 N) levels (specification, Clocks, resets and modes). The trees are
dont_touch from then on. A first build with 16 loads a buffer failed
sign-off's ``electrical`` on 63 pins over the fanout limit (run
``rtl-1.3``).

``make reset-report`` and ``make eco-reset-report`` read each tree on the
views' parasitics, one corner a session. Release 1.2 (run ``rebuild-1.2``,
the same script, which fails on it: 32 levels where 4 are enough, and
recovery under 2.25 ns) against this release:

=================================  ================  ================  ================
Figure                             Release 1.2       Base 1.3          ECO 1.3
=================================  ================  ================  ================
Core reset: loads                  974               944               944
Core reset: levels (bound)         32 (4)            4 (4)             4 (4)
Core reset: buffers                248               136               136
Core reset: insertion, slow        5.406 ns          1.644 ns          1.644 ns
Core reset: worst slew, slow       0.505 ns          0.459 ns          0.459 ns
Core reset: recovery, slow         +0.539 ns         +4.210 ns         +4.210 ns
Core reset: removal, fast          +0.342 ns         +0.457 ns         +0.457 ns
Bunch reset: loads                 4                 4                 4
Bunch reset: levels (bound)        4 (1)             1 (1)             1 (1)
Bunch reset: insertion, slow       0.884 ns          0.236 ns          0.236 ns
Bunch reset: recovery, slow        +22.268 ns        +23.063 ns        +23.063 ns
Bunch reset: removal, fast         +0.581 ns         +0.331 ns         +0.331 ns
=================================  ================  ================  ================

In release 1.2 the core reset also drove 30 gate enables (974 loads), and
repair had built its 248 buffers into a chain 32 deep. Sign-off's own
figures agree: recovery +4.215 ns at slow on the core reset, removal
+0.329 ns at fast on the bunch reset (run ``signoff-base-1.3``). The bunch
reset's removal margin fell because its tree is now one buffer where repair
had put four.

The report is also seen to fail on a view SPEF without the net
``reset_core_l2_0_net`` and on a recovery minimum of 7 ns (``make
reset-report-bad-inputs``).

Frame outputs back to review row R5
-----------------------------------

Release 1.2 put the frame output register and ``frame_valid`` behind
``u_output_gate``. The 65 output flip-flops are now on the free clock again,
loading a stub frame, a reply or zero every cycle. On a register tap of
their own they first arrived at the tap's matched target, about 0.17 ns
before the registers' mean at slow once routed, and three frame pins still
took delay cells under the repair's 0.05 ns hold margin (run
``gr-channel-straps``). The frame tap now aims at the registers' mean
arrival, since the frame budgets count from it with a minimum of zero.
Standing the tap at its registers in the north-east corner instead spread
their arrivals over 0.24 ns and gave four delay cells (run
``frame-tap-corner``, not kept).

``make port-cells`` lists the driver of each frame pin and fails on a delay
cell there; it fails as it must on a copy of the DEF with one driver made a
delay cell, and on release 1.2's rebuilt layout with 47 failures:

====================================  ================  ================  ================
Frame pin drivers                     Release 1.2       Base 1.3          ECO 1.3
====================================  ================  ================  ================
``sg13g2_buf_1`` / ``sg13g2_buf_2``   18 / 0            65 / 0            0 / 65
Delay cells                           47                0                 0
====================================  ================  ================  ================

The clock-to-output arc. ``make view-arcs`` and ``make eco-view-arcs`` time
the frame outputs through each corner's view with every budget counted from
the clock port. Worst frame setup slack in the slow view, with the arc it
leaves (7.2727 ns less the budget, the 0.22 ns uncertainty and the slack):

==========  ====================  ====================  ====================
Release     Base slack (arc)      ECO slack (arc)       Runs
==========  ====================  ====================  ====================
1.1         1.543 (2.610)         0.518 (2.935)         ``signoff-*-1.1``
1.2         0.842 (3.311)         -0.055 (3.508)        ``signoff-*-1.2``
1.3         1.050 (3.103)         0.030 (3.423)         ``signoff-*-1.3``
==========  ====================  ====================  ====================

The ECO revision's frame outputs keep +0.030 ns through the slow view
(release 1.2: -0.055 ns), so ``make eco-view-arcs`` is at or above zero
for them, with little to spare. The arc is 0.21 ns shorter than release
1.2's but 0.49 ns longer than release 1.1's in both revisions, against a
target of 0.1 ns: missed. Release 1.1's registers
arrived at a mean of 1.852 ns at slow; with most registers behind a gate the
mean is 2.214 ns (sign-off ``clocks``, run ``signoff-base-1.3``), and the
frame registers must clock near that mean, since their budgets count from it
with a minimum of zero: about 0.17 ns earlier, three pins needed delay cells
(run ``gr-channel-straps``). Counted from the mean arrival, the base arc
is 0.889 ns, against release 1.1's 0.758 ns. A shorter arc from the clock
port needs a shallower tree under the gates, or budgets that the top counts
from the clock port with a minimum above zero.

Stream inputs. ``make port-cells`` reads the same way that 233 of the 264
stream pins reach their registers through one delay cell each (release 1.2
rebuilt: 255), 148 of them ``sg13g2_dlygate4sd3_1``. The worst stream hold at
fast is +0.112 ns with them and would be -0.074 ns without the largest delay
cell of each pin. The pin registers clock 0.166 ns after the mean at slow
(sign-off's port skew, ``g_chip[5].u_receiver.pin_high[2]``) and about
0.12 ns after it at fast, behind their gates and the pads that match gated
branches to the latest register. Clocked at the mean, the worst pin would
keep about +0.05 ns of hold without its delay cell, the repair's margin, and
the stream setup at slow (+0.616 ns with the ECO's 3.6 ns) could pay the
earlier clock. So the pin registers' leaves can remove most of these delay
cells, by taking the pads off the pin gates' branches; we have not made that
change in this release.

Global routing
--------------

The congestion map of this release's RTL on release 1.2's floorplan (runs
``rtl-1.3`` and ``frame-tap-latest``) put the worst edges within 40 um of the stream gap's
east end, at x = 763 um, 5 to 9 tracks short in every row of the gap, and
listed the ``pin_low`` and ``pin_high`` nets of chips 0 to 3. Their 264 pin
registers stood in the gap, so each of the 132 stream wires became two
register outputs running east along it. The rest lay inside the four
channel mouths, where the two SRAMs' 128 write data, 128 read data and about
24 address and control wires must all cross. After the attempts below, a cut
across channel 1 near its mouth still offered 258 to 301 tracks over its 14
gcells against 330 to 350 used.

Three attempts, each on the layout of the one before (tracks short at the
last iteration and after the final incremental pass, from the route log):

======================================================  ==========  ==========  ========================
Build                                                   Last        Final       Run
======================================================  ==========  ==========  ========================
Release 1.2, rebuilt                                    3,030       2,879       ``rebuild-1.2``
This release's RTL, release 1.2's floorplan             2,593       2,388       ``frame-tap-latest``
1. Pin registers of all chips in the notch's strip      1,877       1,671       ``gr-strip``
2. And no core Metal5 straps across the channels        1,484       1,277       ``gr-channel-straps``
3. And full Metal3 in the channels' blocked rows        2,083       2,196       ``gr-channel-middles``
Release 1.3 as recorded                                 1,290       1,157       ``signoff-base-1.3``
======================================================  ==========  ==========  ========================

1. The stream register region keeps only its strip along the notch's east
   edge, widened from 150 to 200 um; the gap carries the 132 stream wires
   alone. The gap's overflow is gone (runs/congestion_1_3.png), and the
   split and its power stay. (That build still had reset trees of 16 loads
   a buffer.)
2. The core's Metal5 straps crossed each channel two or three times, each
   taking about six of a gcell's Metal5 tracks. They now stop at the
   column's east edge there, and the channel's rails keep their stacked
   vias to TopMetal1 (``flow/pdn.tcl``). Channel 0's overflow fell from 152
   to 49 tracks, channels 1 and 2 kept most of theirs.
3. A region adjustment gave the blocked rows in the middle of each channel
   Metal3's full capacity, without the reduction for pin access, since no
   cell stands there. The router instead lowered the capacity of the gcell
   rows at the regions' edges from 23 to 14 or 15 tracks, and the mouths'
   overflow grew, so the change was not kept.

What is left lies inside the channel mouths of channels 1 and 2
(runs/congestion_1_3.png, against runs/congestion_1_2.png of release 1.2,
both from ``make congestion-picture``): about 280 wires must cross each
mouth, against about 300 tracks in the router's model after its layer
adjustments, and the placement adds its detours. No overflow would need
taller channels or fewer wires out of each SRAM pair, both outside this
release. Detailed routing closes, as in every release.

Power recovery stage
--------------------

The stage is out of the flow; the routed repair writes the final database
again (``runs/power_recovery.rst`` keeps its record).

Before and after
----------------

Release 1.2 figures come from runs ``signoff-base-1.2`` and
``signoff-eco-1.2`` (``runs/release_1_2.rst``), the reset trees and port
cells from run ``rebuild-1.2``. Release 1.3 figures come from runs
``signoff-base-1.3`` and ``signoff-eco-1.3`` and our own checks on the same
builds. Slack in ns; the port groups give setup at the slow corner and hold
at the fast one, each revision with its own constraints (``make
port-slack``, ``make eco-port-slack``).

====================================  =============  =============  =============  =============
Figure                                Base 1.2       Base 1.3       ECO 1.2        ECO 1.3
====================================  =============  =============  =============  =============
Setup, func, slow                     +0.425         +0.495         +0.425         +0.495
Setup, func, typical                  +2.550         +2.758         +1.866         +1.789
Setup, func, fast                     +3.187         +3.276         +2.473         +2.434
Hold, func, slow                      +0.291         +0.202         +0.291         +0.202
Hold, func, typical                   +0.160         +0.124         +0.160         +0.124
Hold, func, fast                      +0.083         +0.037         +0.083         +0.037
Core reset recovery, slow (ours)      +0.539         +4.210         \-             +4.210
Core reset removal, fast (ours)       +0.342         +0.457         \-             +0.457
Reset tree levels, core / bunch       32 / 4         4 / 1          \-             4 / 1
Reset insertion, slow, core / bunch   5.406/0.884    1.644/0.236    \-             1.644/0.236
Stream inputs, setup / hold           1.746/0.103    1.616/0.071    0.746/0.103    0.616/0.071
Frame outputs, setup / hold           3.115/0.140    3.291/0.156    2.224/0.178    2.267/0.209
Downlink inputs, setup / hold         13.160/0.131   13.169/0.125   13.160/0.131   13.169/0.125
Frame view slack, slow (clock port)   0.842          1.050          -0.055         0.030
Delay cells at frame / stream pins    47 / 255       0 / 233        \-             0 / 233
Clock latency, slow, mean (sign-off)  2.245 ns       2.214 ns       2.245 ns       2.214 ns
Clock skew, slow (sign-off)           0.447 ns       0.369 ns       0.435 ns       0.369 ns
Clock insertion / skew, slow (ours)   2.457/0.451    2.420/0.385    2.457/0.440    2.420/0.385
Power, workload                       51.39 mW       51.45 mW       51.42 mW       51.49 mW
Clock power                           5.26 mW        5.29 mW        5.26 mW        5.29 mW
Leakage power                         48 uW          47 uW          48 uW          47 uW
Static drop, VDD / VSS                0.10/0.05%     0.17/0.08%     0.10/0.05%     0.17/0.08%
Global-route overflow, last / final   3,030/2,885    1,290/1,157    unchanged      unchanged
Decap cells placed                    1,707.3 pF     1,682.8 pF     unchanged      unchanged
Supply capacitance counted            2,325.7 pF     2,304.3 pF     unchanged      unchanged
Cell area (sign-off)                  641,312 um2    644,742 um2    641,902 um2    645,331 um2
Wire length                           3.821 m        3.775 m        3.829 m        3.784 m
Spare cells                           1,064          1,330          1,064          1,330
Flip-flops                            4,865          4,865          4,865          4,865
Clock gates                           118            117            118            117
Buffers                               4,988          4,938          5,053          5,003
Inverters                             5,092          5,037          5,092          5,037
Delay cells                           1,647          1,553          1,647          1,553
Tie cells                             2,258          2,261          2,258          2,261
Antenna diodes                        17             87             17             87
Other logic                           20,186         20,215         20,186         20,215
Decap cells                           50,210         49,479         50,210         49,479
Filler cells                          55,351         55,658         55,411         55,723
Flip-flops behind a gate / not        4,605/260      4,540/325      4,605/260      4,540/325
ECO: cells added, moved or removed    \-             \-             65 of 40,243   65 of 40,411
ECO: clock cells / nets unchanged     \-             \-             1,205/1,207    1,196/1,198
====================================  =============  =============  =============  =============

The cells by kind come from ``scripts/cell_kinds.py`` on each final DEF, the
spare cells counted apart; the flip-flops behind a gate from ``make
power-budget``; the global-route overflow from the route log, the last
iteration and the table after the final incremental pass. Release 1.2's
static drop and overflow are its record's. The flow repeats exactly at its
thread count: the layout of this record gave the same figures as its preview
in a folder of its own wherever the inputs were the same (run
``frame-tap-mean`` had the spare reach of 200 um).

Power by kind, base revision (``make power-budget``):

========================  ==========  =========  ==========  =========  ==========
Kind                      1.2 cells   1.2 mW     1.3 cells   1.3 mW     Change mW
========================  ==========  =========  ==========  =========  ==========
SRAMs                     8           31.218     8           31.322     +0.10
Flip-flops, gated         4,605       10.117     4,540       9.847      -0.27
Flip-flops, every edge    260         1.754      325         2.168      +0.41
Clock gates               118         0.543      117         0.541      0.00
Clock buffers             1,087       4.712      1,079       4.749      +0.04
Repair buffers            9,127       1.424      9,002       1.250      -0.17
Hold cells                1,513       0.619      1,447       0.567      -0.05
Other logic               20,186      0.961      20,215      0.972      +0.01
Leakage only              108,900     0.038      108,815     0.038      0.00
Block                                 51.387                 51.453     +0.07
========================  ==========  =========  ==========  =========  ==========

What moved by more than the noise of a rebuilt layout (about 0.05 ns of
setup and 0.15 mW of clock power):

* Setup at slow, +0.07 ns: the reset path to the gate enables is gone; the
  worst paths are now the finders' (Reset out of the clock-gate enables).
  Hold at fast fell by 0.05 ns, on the write data into an SRAM, a path of
  the same kind as release 1.2's worst; we did not trace why.
* Recovery and removal, reset levels and insertion: the reset trees.
* Power: the 65 frame flip-flops moved from the gated kind to the kind
  clocked at every edge (+0.41 mW there, -0.27 mW among the gated ones),
  and the repair buffers fell by 0.17 mW, the reset chain's 248 buffers
  having given way to the tree's 136; 51.45 mW in all, 1.45 mW under the
  goal.
* Delay cells at the frame pins, 47 to 0, and at the stream pins, 255 to
  233; the frame view slack: the frame tap (Frame outputs).
* Static drop on VDD, 0.10 to 0.17%: the worst point is now a clock trunk
  buffer in the lane beside the column (811.92, 1012.53 um). The core
  straps that crossed the channels now end at the column's edge, so the
  lane is fed from the east alone; we take that as the cause but did not
  analyse it further. The drop stays well inside 2.5%.
* Global-route overflow: Global routing.
* Spare cells, 1,064 to 1,330: 36 groups for reach against 22.
* Antenna diodes, 17 to 87, mostly on the longer stream wires to the strip.
* Clock skew, 0.447 to 0.369 ns in sign-off's figure: the frame
  registers left the early gated branch.


Sign-off
--------

The recorded runs and the release runs, on the same builds (the release runs
with ``--out`` in a folder of their own, so that the recorded runs' reports
stayed for our own checks):

* ``SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
  (recorded run ``signoff-base-1.3``)
* ``SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record``
  (recorded run ``signoff-eco-1.3``)
* ``SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults``
  (``--release``)
* ``SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults``
  (``--release``)

Our own checks on the same builds all passed: port slack and view arcs of
both revisions, the power budget and its four damaged inputs, the clock
reports, the reset reports and their two damaged inputs, the port cells of
both revisions and their damaged DEF, the floorplan checks, scan shift,
the four-state checks on the RTL and on the ECO's netlist, the latency
check (8 cycles), and the ECO's disturbance count (65 added of 40,411,
0.16%), clock tree comparison (1,196 cells and 1,198 nets unchanged) and
port budgets, with each ECO check failing on its damaged copy as it must.

Bench changes
-------------

The output of ``git diff 1a008bb -- tb/`` at the recorded commit; the new
run is also added to the bench's list in ``design.json``::

    diff --git a/tb/conc_tb.sv b/tb/conc_tb.sv
    index 2cecbb0..6fb4514 100644
    --- a/tb/conc_tb.sv
    +++ b/tb/conc_tb.sv
    @@ -17,8 +17,9 @@ module conc_tb;
     
       bit clk = 0;
       bit bx_clk = 0;
    -  logic rst_n = 1'b0;
    -  logic bx_rst_n = 1'b0;
    +  // High from power-up until power-on drives them low
    +  logic rst_n = 1'b1;
    +  logic bx_rst_n = 1'b1;
     
       logic        stream_valid [CHIPS];
       logic [31:0] stream_data [CHIPS];
    @@ -240,13 +241,31 @@ module conc_tb;
         traffic.align(first, phase, early_chip);
       endtask
     
    -  task automatic power_on();
    +  // Power-up: both reset ports high until both synchronizers have released,
    +  // after two bunch clock edges, and then low. Every reset pin thus sees a
    +  // falling edge, in a two-state simulator too, whose registers start at
    +  // random values: the reset pins act on their level, and a register behind
    +  // a closed clock gate takes its reset value only from that edge. The
    +  // scoreboard starts after it, so that it sees the reset low from its
    +  // first edge.
    +  task automatic power_up();
    +    // The design's assertions judge unknown state until the reset falls
    +    $assertoff(0, dut);
         for (int k = 0; k < CHIPS; k++) begin
           stream_valid[k] = 1'b0;
           stream_data[k] = 32'd0;
           stream_bunch[k] = -1;
           stream_tag_ok[k] = 0;
         end
    +    repeat (2) @(posedge bx_clk);
    +    #1;
    +    rst_n = 1'b0;
    +    bx_rst_n = 1'b0;
    +    #1;
    +    $asserton(0, dut);
    +  endtask
    +
    +  task automatic power_on();
         rst_n = 1'b0;
         bx_rst_n = 1'b0;
         wait_cycles(6);
    @@ -1173,6 +1192,96 @@ module conc_tb;
         end
       endtask
     
    +  // Write packets cut by read markers while a stub frame leaves every third
    +  // cycle. The bytes drift against the frames, so some cuts find the output
    +  // register taken by a frame, and their read must wait for the cut's reply.
    +  task automatic cut_reads_among_frames();
    +    int read_address [8] = '{REG_IDENTITY, REG_CHIP_ENABLE, REG_READ_DEPTH, REG_WINDOW, REG_BEND_THRESHOLD,
    +                             REG_OFFSET + 3, REG_PACKET_ERRORS, REG_CONTROL};
    +    int cuts = 0;
    +    int cuts_after_frame = 0;
    +    bit sent = 0;
    +    bit frame_before = 0;
    +    traffic.tracks_high = 4;
    +    traffic.set_lags(2, lag, phase);
    +    traffic.start_chips(9001, lag, phase, 1);
    +    run_slots(30);
    +    fork
    +      run_slots(120);
    +      begin
    +        for (int i = 0; i < 32; i++) begin
    +          traffic.byte_queue.push_back({2'b11, 6'(i % 2 == 0 ? REG_WINDOW : REG_OFFSET + i % 7)});
    +          if (i % 3 == 2)
    +            traffic.byte_queue.push_back({4'b0100, 4'(i)});
    +          traffic.send_read(read_address[i % 8]);
    +        end
    +        wait_downlink();
    +        sent = 1;
    +      end
    +
    +      // Cut replies after a frame
    +      while (!sent) begin
    +        @(negedge clk);
    +        if (frame_valid === 1'b1 && frame_data[63:58] === {4'hF, 2'd3}) begin
    +          cuts++;
    +          cuts_after_frame += frame_before;
    +        end
    +        frame_before = frame_valid === 1'b1 && frame_data[63:60] !== 4'hF;
    +      end
    +    join
    +    $display("BENCH NOTE cut replies: %0d, %0d of them straight after a stub frame", cuts, cuts_after_frame);
    +    if (cuts_after_frame == 0)
    +      board.fail("bench: no cut reply followed a stub frame");
    +    read_counters();
    +  endtask
    +
    +  // Core reset in traffic, then a restart at count 0 with chip 5 behind.
    +  // Chip 5 was placed before the reset, and after it its first word is of
    +  // the bunch before the read pointer (tag 15, count 4095). It then has no
    +  // written count, so the read of count 0 must wait for its next word, and
    +  // a count written before the reset must not stand in for one.
    +  task automatic restart_at_zero();
    +    fork
    +      run_slots(150);
    +      begin
    +        wait_cycles(30);
    +        assert_core_reset(0.4);
    +        wait_cycles(4);
    +        release_core_reset(0.6);
    +        for (int k = 0; k < CHIPS; k++) begin
    +          first[k] = k == 5 ? 9599 : 9600;
    +          phase[k] = k % 3;
    +        end
    +        align_at_e259(first, phase, -1);
    +
    +        // Chip 5 late and paused
    +        traffic.hold_slots[5] = 3;
    +        while (traffic.next_bunch[5] != 9600)
    +          @(negedge clk);
    +        traffic.hold_slots[5] = 3;
    +      end
    +    join
    +    traffic.send_read(REG_LOST_FLAGS);
    +    traffic.send_read(REG_LATE_COUNT + 5);
    +    wait_downlink();
    +
    +    // Loss at read_depth 4
    +    stop_chips();
    +    configure(REG_READ_DEPTH, 8'd4);
    +    resume_chips();
    +    run_slots(30);
    +    traffic.send_read(REG_LOST_FLAGS);
    +    traffic.send_read(REG_LATE_COUNT + 5);
    +    wait_downlink();
    +    stop_chips();
    +    read_counters();
    +  endtask
    +
    +  task automatic test_cut_restart();
    +    cut_reads_among_frames();
    +    restart_at_zero();
    +  endtask
    +
       // ------------------------------------------------------------------
       // Run
     
    @@ -1206,6 +1315,7 @@ module conc_tb;
         for (int i = 0; i < test_name.len(); i++)
           mixed = mixed * 64'd31 + 64'(test_name[i]);
         traffic = new(mixed);
    +    power_up();
         board = new(traffic, BOUNDARY_STUBS, period_ns);
         power_on();
         case (test_name)
    @@ -1219,6 +1329,7 @@ module conc_tb;
           "inflight":    test_inflight();
           "pulse_clear": test_pulse_clear();
           "random":      test_random();
    +      "cut_restart": test_cut_restart();
           default:       board.fail($sformatf("no test named %s", test_name));
         endcase
         finish_run();
    diff --git a/tb/pending b/tb/pending
    index d924427..145f62c 100644
    --- a/tb/pending
    +++ b/tb/pending
    @@ -1,3 +1,2 @@
    -mutant-5     rtl/conc_sram_port.sv:142, written_epoch of chip 5 without its reset, survives the bench: the written-count gate is open during reset and loads the reset epoch at the first edge in reset. A run that would catch it: a core reset of a single edge in test mode (rst_n pulsed between two edges) right after chip 5 stored a word of epoch 1, then a frame of chip 5's first bunch after the reset.
    -mutant-6     rtl/conc_align.sv:313, '!rst_n' inverted in the enable of chip 6's placed-count gate, survives the bench: the count registers then reload the nearest count at every edge, which equals the held one while the chip stays within 8 bunches of the leader. A run that would catch it: chip 6 silent for 9 to 15 bunches at a read depth of 16 while the other chips run, then resuming with consecutive tags, and its stubs checked in the frames of those bunches.
    -mutant-104   rtl/conc_sram_port.sv:77, 'store || pending' stuck at 1 in the pending flag of chip 1, survives the bench: the extra write after each read slot repeats the last write, the buffered word at its own address. The port's assertion that a word never arrives while another waits fails on it 2.0 us into the workload (a simulator run on a copy with the mutant in every port), but mutants run without assertions. We found no run through the ports in functional mode that would catch it.
    +mutant-6     rtl/conc_align.sv:46, the bound 12'h800 of at_least() made 12'h802 where it feeds reached, equivalent wherever the interface orders counts: reached only releases a lost chip's flag, and compares its new count with the read pointer, so it differs only for a count 2048 or 2049 ahead of the pointer. That count lies within 8 behind to 7 ahead of the leader, and the leader stays within read_depth (at most 255) plus 15 of the pointer while tags follow the bunches, because forced reads keep pace with the words. Only a run of about 300 tag errors, each placing a word 7 ahead of the leader, moves the leader half the count range ahead of the pointer, and counts that far apart have no order in the interface. No run can catch it.
    +mutant-103   rtl/conc_sram_port.sv:77, 'store || pending' stuck at 1 in the pending flag of chip 1, survives the bench: the extra write after each read slot repeats the last write, the buffered word at its own address. The port's assertion that a word never arrives while another waits fails on it 2.0 us into the workload (a simulator run on a copy with the mutant in every port), but mutants run without assertions. It shows only after a reset pulse in test mode that spans no clock edge, where its extra write after the clear puts the empty word back into address 0 (+test=pulse_clear passes on it), and the interface leaves that address undefined. We found no run through the ports in functional mode that would catch it.
