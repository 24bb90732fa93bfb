Release 1.1: spare cells, decoupling, corner views, rebuilt and signed off
==========================================================================

This record covers ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder at commit 68bd375 (runs ``signoff-base-1.1`` and
``signoff-eco-1.1``) and the release runs that followed on the same builds.
The flow's own steps took about 3 minutes, each recorded sign-off run about
30 and each release run about 11.
The RTL, the clock targets, the outline, both revisions' pins and the ECO's
script are those of release 1.0 (runs ``signoff-base`` and ``signoff-eco``,
commit 15333fa). The base layout was rebuilt with the changes below, and the ECO
revision was made again from it by the same script.

What changed
------------

Spare cells. Detailed placement now adds 56 groups of spare cells before
the clock tree (specification, Spare cells): 31 shared out by unit, 4
outside the channel mouths and 21 more until every register had a group
within 200 um. They hold 1,064 cells, 784 spares and the 280 tie cells that
hold their inputs low. The tree, the repair and the router worked around
them; the spare flip-flops are on no chain and no clock net (our floorplan
check on the routed DEF), and none of the sign-off checks names them.

Decoupling. The routing stage now counts the supply capacitance that the
cells (353.9 pF, clock network left out) and the SRAMs (at least 260.7 pF,
bit cells alone) already hold, from ``flow/supply_capacitance.csv``, and
places the shortfall in the whitespace after the clock leaves and the
channels: 24,271 more decap cells, 833.5 pF, in the 142 bins of 50 um whose
cells filled under a quarter. The block holds at least 2.30 nF of its
4.4 nF target. The first rebuild (below) counted the SRAM at 45.5 pF,
a figure that came from an operating point at which every bit cell sat
between the rails (119 mA idle); the bit-cell bound replaced it (commit
8ecf7ef). Rerun on that rebuild's clock-tree database, the routing and
repair stages gave the same final DEF with either figure, because the
whitespace bins fill up before the shortfall is met.

Extraction. Our layer settings give the four lower via layers 2 ohms a cut,
the kit platform's value for estimates, and the extraction of the routing,
repair and view steps took that too, where the sign-off command extracts
with the technology LEF's 20 ohms. The clock trunk's longest net read
468 ohms in our SPEF and 830 ohms in sign-off's. The extraction now takes
the LEF's value (``extract_routed`` in ``flow/read_kit.tcl``); the
estimates keep 2 ohms.

The first rebuild (run ``rebuild-cuts-20``, commit b2f94ef) took 20 ohms
into the estimates as well. Placed timing then read more pessimistic, and
the setup repair after the clock tree, which aims past zero for the wires
to come, removed 946 buffers, resized 1,773 cells and inserted 442. Among
them it took the scan enable tree that design-rule repair had built at
placement down to chains of rebuffer cells. Sign-off failed its slew check
on 22 pins of that tree at the slow corner (``rebuffer840/A`` 3.19 ns
against 2.51 ns); the rest passed, with setup +0.816 ns and hold
+0.005 ns. A trial with the test control trees held dont_touch through the
repair (``hold_test_trees`` in ``flow/regions.tcl``) passed the slew check
but let the repair rebuild the core reset tree into a chain of 25 buffers,
and recovery slack fell to +0.43 ns (``--only electrical,slack,clocks``).
The layout tool's timer has no recovery checks and times no slew on a net
that case analysis holds constant, so its repair cannot see either harm.
The release therefore keeps the estimates of release 1.0 and the held test
trees, and only the extraction changes.

Views. Each corner's SPEF and Liberty now carry that corner's RC, the
sign-off corners' capacitance factor in the SPEF's unit line (1.12 at slow,
0.88 at fast), where release 1.0 wrote the nominal extraction at every
corner. ``make view-arcs`` and ``make eco-view-arcs`` compare the port slack
through each view with flat timing of the sign-off run.

Views against flat timing
-------------------------

``make view-arcs`` and ``make eco-view-arcs`` time the worst setup path of
the stream inputs and of the frame outputs twice at each corner: through
that corner's Liberty model of the block, and flat on the sign-off run's
layout, parasitics and Liberty, both with the views' model SDC (the
functional constraints without driving cells, every budget counted from the
clock port). The frame outputs' figure is their clock-to-output arc against
the budget, the ECO revision's with its longer wires to the north edge.
Slack in ns; a positive difference means the view is optimistic.

Release 1.1, runs ``signoff-base-1.1`` and ``signoff-eco-1.1``:

=========  ==============  ========  ========  ===========
Revision   Port group      View      Flat      View - flat
=========  ==============  ========  ========  ===========
Base slow  stream inputs   4.930     4.913     +0.017
Base slow  frame outputs   1.543     1.558     -0.015
Base fast  stream inputs   4.761     4.756     +0.005
Base fast  frame outputs   3.036     3.041     -0.005
ECO slow   stream inputs   3.930     3.913     +0.017
ECO slow   frame outputs   0.518     0.537     -0.019
ECO fast   stream inputs   3.761     3.756     +0.005
ECO fast   frame outputs   2.233     2.239     -0.005
=========  ==============  ========  ========  ===========

For comparison, the release 1.0 method, in which every corner's SPEF held
the same extraction, with nominal capacitance and the 2 ohm cuts of our
estimates: its commit (87c6384) was built again from an empty
folder through both revisions' views, the sign-off command ran on it with
``--only slack,clocks,power,ir,parasitics`` (run ``rebuild-1.0``; its setup
and hold slack, power and drop equal those of runs ``signoff-base`` and
``signoff-eco`` to the last digit), and the same script of this release
compared the old views with that run:

=========  ==============  ========  ========  ===========
Revision   Port group      View      Flat      View - flat
=========  ==============  ========  ========  ===========
Base slow  stream inputs   5.094     5.153     -0.060
Base slow  frame outputs   1.666     1.527     +0.139
Base fast  stream inputs   4.764     4.785     -0.020
Base fast  frame outputs   3.062     3.021     +0.040
ECO slow   stream inputs   4.094     4.153     -0.060
ECO slow   frame outputs   0.718     0.566     +0.152
ECO fast   stream inputs   3.764     3.785     -0.020
ECO fast   frame outputs   2.271     2.247     +0.024
=========  ==============  ========  ========  ===========

The old slow views gave the frame outputs 0.14 to 0.15 ns more slack than
sign-off's timing of the same layout, the ECO revision's longer wires the
most: their capacitance was 12% short and their cuts a tenth of the LEF's
resistance. At the fast corner, where the nominal capacitance is 14% high,
the low cut resistance still left them optimistic by up to 40 ps. The views
at each corner's RC agree with flat timing within 17 ps at both corners; we
did not break that remainder down.

Sign-off verdicts
-----------------

Both recorded runs came from ``make signoff SIGNOFF_FLAGS=--record``
(``signoff run -j 10 --record`` on each configuration, with the ECO's given
``-D base=build/conc -D eco=build/conc_eco``), and wrote their figures to
``runs/signoff.csv``. With both passing, the sign-off command ran once more
on each with ``--release`` (``signoff run -j 10 --release signoff/conc.toml``,
then ``signoff/conc_eco.toml`` with the same ``-D`` entries), on the same
builds; the release runs' ``record`` check compared their figures with
``runs/signoff.csv``. No configuration lists the spare cells: no check
named them. Verdict lines, in the order printed:

Run ``signoff-base-1.1``, ``signoff/conc.toml --record``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  placement    3 of 3 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  bench        15 of 15 items passed, 116 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  crossings    6 of 6 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 166 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  corners      12 of 12 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  macros       7 of 7 items passed, 179 s
    PASS  gatesim      22 of 22 items passed, 242 s
    PASS  rtl          6 of 6 items passed, 281 s
    PASS  exceptions   3 of 3 items passed, 307 s
    PASS  constrained  19 of 19 items passed, 307 s
    PASS  clocks       16 of 16 items passed, 307 s
    PASS  sdc          23 of 23 items passed, 315 s
    PASS  power        4 of 4 items passed, 315 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 536 s
    PASS  lvs          10 of 10 items passed, 657 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  drc          3 of 3 items passed, 1742 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run, ``signoff/conc.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  crossings    6 of 6 items passed, 72 s
    PASS  bench        15 of 15 items passed, 72 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  macros       7 of 7 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  electrical   19 of 19 items passed, 117 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  corners      12 of 12 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  rtl          6 of 6 items passed, 165 s
    PASS  gatesim      22 of 22 items passed, 188 s
    PASS  constrained  19 of 19 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 262 s
    PASS  exceptions   3 of 3 items passed, 264 s
    PASS  power        4 of 4 items passed, 271 s
    PASS  sdc          23 of 23 items passed, 271 s
    PASS  ir           2 of 2 items passed, 404 s
    PASS  mutants      2 of 2 items passed, 584 s
    PASS  routing      6 of 6 items passed, 613 s
    PASS  drc          3 of 3 items passed, 614 s
    PASS  lvs          10 of 10 items passed, 627 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run ``signoff-eco-1.1``, ``signoff/conc_eco.toml --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  placement    3 of 3 items passed, 82 s
    PASS  bench        15 of 15 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  crossings    6 of 6 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  macros       7 of 7 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 145 s
    PASS  corners      12 of 12 items passed, 147 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  gatesim      22 of 22 items passed, 175 s
    PASS  constrained  19 of 19 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  rtl          6 of 6 items passed, 248 s
    PASS  frozen       8 of 8 items passed, 250 s
    PASS  sdc          23 of 23 items passed, 251 s
    PASS  power        4 of 4 items passed, 324 s
    PASS  ir           2 of 2 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  lvs          10 of 10 items passed, 689 s
    PASS  routing      6 of 6 items passed, 696 s
    PASS  drc          3 of 3 items passed, 1681 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release run, ``signoff/conc_eco.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  crossings    6 of 6 items passed, 93 s
    PASS  bench        15 of 15 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  macros       7 of 7 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  corners      12 of 12 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  frozen       8 of 8 items passed, 250 s
    PASS  constrained  19 of 19 items passed, 250 s
    PASS  clocks       16 of 16 items passed, 251 s
    PASS  exceptions   3 of 3 items passed, 251 s
    PASS  gatesim      22 of 22 items passed, 251 s
    PASS  rtl          6 of 6 items passed, 255 s
    PASS  sdc          23 of 23 items passed, 256 s
    PASS  power        4 of 4 items passed, 343 s
    PASS  routing      6 of 6 items passed, 701 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  lvs          10 of 10 items passed, 724 s
    PASS  drc          3 of 3 items passed, 749 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults

Our own checks on the same builds all passed: port slack and view arcs of
both revisions, the clock reports (insertion 2.07 ns, skew 0.38 ns at the
slow corner), the floorplan, scan-chain and spare-cell check on both routed
DEFs (1,064 spare cells, 112 of them flip-flops, on no chain), the scan
shift simulation of all nine chains, the four-state checks, the latency
check (8 cycles), the ECO's disturbance count (65 of 41,312, 0.16%), its
clock tree comparison (1,048 cells and 1,050 nets unchanged) and port
budgets (3.6 ns), and each ECO check on its damaged copy, where it failed as
it must (the spare check on a copy whose spare flip-flop's clock pin was
left open).

Before and after
----------------

Release 1.0 figures come from runs ``signoff-base`` and ``signoff-eco``
(``runs/signoff.rst``, ``runs/eco.rst``), with the typical and fast setup
and hold and the cells by kind from run ``rebuild-1.0`` of the same commit,
whose recorded figures equal theirs. Release 1.1 figures come from runs
``signoff-base-1.1`` and ``signoff-eco-1.1``. Slack in ns; the port groups
give setup at the slow corner and hold at the fast one, each revision with
its own constraints (``make port-slack``, ``make eco-port-slack``).

====================================  =============  =============  =============  =============
Figure                                Base 1.0       Base 1.1       ECO 1.0        ECO 1.1
====================================  =============  =============  =============  =============
Setup, func, slow                     +0.828         +0.698         +0.828         +0.698
Setup, func, typical                  +2.595         +2.599         +2.595         +2.599
Setup, func, fast                     +3.219         +3.225         +2.941         +2.937
Hold, func, slow                      +0.289         +0.282         +0.289         +0.282
Hold, func, typical                   +0.152         +0.181         +0.152         +0.181
Hold, func, fast                      +0.061         +0.089         +0.061         +0.089
Stream inputs, setup / hold           3.166/0.099    3.012/0.097    2.166/0.099    2.012/0.097
Frame outputs, setup / hold           3.436/0.144    3.407/0.143    2.475/0.195    2.387/0.204
Downlink inputs, setup / hold         13.331/0.099   13.423/0.093   13.331/0.099   13.423/0.093
Clock latency, slow, mean (sign-off)  1.909 ns       1.852 ns       1.909 ns       1.852 ns
Clock skew, slow (sign-off)           0.392 ns       0.379 ns       0.392 ns       0.379 ns
Clock insertion / skew, slow (ours)   1.98/0.42      2.065/0.381    1.98/0.42      2.065/0.381
Power, workload                       58.69 mW       58.79 mW       58.72 mW       58.82 mW
Clock power                           6.36 mW        6.38 mW        6.36 mW        6.38 mW
Leakage power                         29 uW          47 uW          29 uW          47 uW
Static drop, VDD / VSS                0.25/0.13%     0.12/0.13%     0.26/0.13%     0.12/0.13%
Global-route overflow, last / final   1,385/1,199    1,511/1,328    unchanged      unchanged
Decap cells placed                    886.5 pF       1,686.6 pF     unchanged      unchanged
Supply capacitance counted            886.5 pF       2,301.2 pF     unchanged      unchanged
Cell area (sign-off)                  631,580 um2    646,962 um2    632,170 um2    647,552 um2
Wire length                           3.351 m        3.363 m        3.360 m        3.371 m
Spare cells                           0              1,064          0              1,064
Flip-flops                            4,865          4,865          4,865          4,865
Clock gates                           55             55             55             55
Buffers                               5,346          5,333          5,411          5,398
Inverters                             5,606          5,606          5,606          5,606
Delay cells                           1,291          1,304          1,291          1,304
Tie cells                             2,266          2,266          2,266          2,266
Antenna diodes                        21             16             21             16
Other logic                           20,795         20,795         20,795         20,795
Decap cells                           26,268         49,565         26,268         49,565
Filler cells                          76,656         57,301         76,708         57,352
ECO: cells added, moved or removed    \-             \-             65 of 40,253   65 of 41,312
ECO: clock cells / nets unchanged     \-             \-             1,047/1,049    1,048/1,050
====================================  =============  =============  =============  =============

The cells by kind come from ``scripts/cell_kinds.py`` on each final DEF;
the spare cells are counted apart from the kinds below them. The global-route
overflow is the last iteration's figure and the figure after the final
incremental pass, from the route log. The run-to-run noise of the flow
itself is nil, since it repeats exactly at its fixed thread count; between
two placements that differ, setup slack has moved by up to 0.05 ns and
clock latency by a few tens of ps in the earlier runs of ``runs/runs.csv``.

What moved by more than that:

* Setup at the slow corner, -0.130 ns. The worst path is in the same cone in
  both releases: the alignment unit's leader choice, from a
  ``u_align.placed_count`` register through about twenty gates to a
  ``u_align.leader`` register (``placed_count[37]`` to ``leader[9]`` in
  release 1.0, ``placed_count[72]`` to ``leader[0]`` in release 1.1). Its
  data delay is 0.19 ns longer in release 1.1 and its capture clock 0.07 ns
  later. In both, the delay gathers where small cells drive long wires: the
  start register drives 106 fF itself in release 1.1 (0.85 ns), where
  release 1.0's drove 49 fF and a buffer the rest (0.93 ns together), and a
  ``sg13g2_nand4_1`` near the end drives 28 fF (0.56 ns) against 43 fF
  (0.76 ns). The placements differ: the spare groups, which stand in the
  alignment unit's region among others, are the only change before the
  tree. We did not place this commit without spares
  to isolate their share. Our own routed timing read 0.85 ns (release 1.0:
  1.00 ns), so repair, which aims at our figure, saw no miss; sign-off's
  timing reads 0.15 to 0.17 ns lower than ours in both releases.
* Hold at the typical and fast corners, +0.03 ns: a different set of
  hold-repair delay cells (1,304 against 1,291).
* Stream inputs, -0.154 ns of setup. The budgets count from the register
  nearest the mean clock arrival, which came 60 ps earlier (1.944 against
  2.004 ns at the slow corner, with the mean latency 57 ps lower). The rest
  is one input, ``stream0_valid``, whose input buffer now drives a
  119 fF wire to its receiver. The ECO revision, with the same stream pins,
  moved the same.
* Frame outputs of the ECO revision, -0.088 ns of setup: the same 60 ps of
  earlier reference, and 28 ps more from a frame register to its pin.
* Our clock report's insertion delay at the slow corner, +85 ps, while
  sign-off's mean latency fell by 57 ps: the report reads the hand-off
  views' SPEF, which release 1.1 writes at the slow corner's RC (capacitance
  times 1.12, the LEF's cut resistance) where release 1.0 wrote the
  nominal extraction with 2 ohm cuts. This is reasoned from the change of
  input; the two effects were not separated by a run.
* Static drop on VDD, halved. Both runs put the worst node at the same clock
  leaf buffer by the east edge (``clkbuf_leaf_10_clock_tap_east_channel0_registers_net``),
  where the whole rail stretch at y = 1,436 um sits at one voltage: 3.0 mV
  down in release 1.0, 1.5 mV in release 1.1. The analysis counts 348,820
  resistors on VDD in release 1.0 and 422,849 in release 1.1, the decap
  cells' pins adding nodes. We did not trace which path feeds that stretch
  in each layout, so the cause of the change is not established; both are
  far inside the specification's 2.5%.
* Leakage, +18 uW: the 23,297 more decap cells at 0.79 nW each (typical
  Liberty), as the specification's Decoupling section estimates.
* Global-route overflow, +126 tracks at the last iteration (+9%), still
  almost all at the four SRAM channels' mouths: the spare groups at the
  mouths and the placement around them. Detailed routing ends with no
  marker but the 264 at the notch, as before.
* Filler cells, -19,355, and decap cells, +23,297: the whitespace decap
  took the room that fill held.

What was not checked
--------------------

* Metal density and fill: the block is delivered without metal fill.
* The inside of the SRAMs: black boxes to DRC and LVS.
* Corner extraction: the kit has nominal extraction rules only, so each
  corner's RC is that extraction with sign-off's capacitance factors; no
  independent corner extraction exists to compare with.
* The SRAMs' supply capacitance beyond their bit cells, and the N-well
  junctions and wiring of the whole block: in no figure of the decoupling.
* Droop in time: the derivation gives a charge-sharing bound at the average
  edge; no transient analysis of the grid and package was run.
* A metal-only fix was not tried on this release: the integration notes say
  what one may touch, and the spare reach and mouth shares come from
  ``scripts/placement_report.tcl``, but no spare was wired in and signed off.
* The clock report's +85 ps and the VDD drop's halving are explained from
  their inputs above, not isolated by runs.
