First whole sign-off runs
=========================

``make signoff`` empties the build folder, runs the flow from synthesis to the
hand-off views, then the sign-off command on ``signoff/conc.toml`` and our
clock check (``scripts/clock_report.tcl``) on that same build. Three runs
went to the end. The RTL changed between them, so each has its own netlist.
One more, between the first and the second, was stopped a few minutes after
the command started: its netlist had routed at -0.05 ns of setup, and the
routed repair got its setup margin first (``runs/routing.rst``).

Results
-------

The three runs ended in SIGNOFF FAIL. In the final run no check fails on the
design: every FAIL below comes from a row of ``signoff/pending`` under which
nothing fails any more, which the command reports as a failure of its own, and
``record`` waits for a whole run that passes.

===========  ==================================  =====================  ==============
Check        first run                           second run             final run
===========  ==================================  =====================  ==============
bench        ERROR, the testbench did not build  pass                   pass
coverage     open, no bench                      pending row only       pending row only
mutants      open, no bench                      pending row only       pending row only
gatesim      open, no bench                      pending row only       pending row only
power, ir    open, no bench                      pending row only       pending row only
goals        open, no bench                      pending row only       pending row only
electrical   fail, 74 ports without a buffer     pending row only       pending row only
drc          fail, NW.b1 at 260 places           pending row only       pending row only
clocks       pending row only                    fail, clock slew       pending row only
                                                 177 ps at typical
slack        pending row only                    pending row only       pending row only
lvs          pending row only                    pending row only       pending row only
routing      pending row only                    pending row only       pending row only
record       open                                open                   open
===========  ==================================  =====================  ==============

The other checks (equiv, rtl, structure, crossings, placement, macros, grid,
antenna, corners, parasitics, sdc, constrained, exceptions) had only their
pending row to fail in all three runs, and lock, design and size passed. The
three design faults that the runs found, and their fixes:

* ``electrical``: ``bx_rst_n``, the downlink inputs and the frame outputs met
  logic with no buffer. The clock tree stage now buffers the outputs and every
  input that still meets logic after the hold repair.
* ``drc``: rule NW.b1 (1.8 um of p-well between n-wells of different nets)
  under the lowest SRAM, where the top row of the stream gap stood 2.18 um
  below it. The row halo above and below the SRAMs is now 2.5 um, which drops
  that row::

      fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (696.00, 333.92) in conc, ...

* ``clocks``: see ``runs/clock_tree.rst``, section Clock slew in the stream
  gap.

Figures
-------

================================  ============  ============  ============
Figure                            first run     second run    final run
================================  ============  ============  ============
Setup slack, func, slow           +0.867 ns     +0.729 ns     +0.953 ns
Setup slack, func, typical        not kept      +2.860 ns     +2.840 ns
Setup slack, func, fast           not kept      +3.356 ns     +3.353 ns
Hold slack, func, slow            not kept      +0.240 ns     +0.208 ns
Hold slack, func, fast            +0.052 ns     +0.045 ns     +0.058 ns
Hold slack, shift, fast           not kept      +0.045 ns     +0.058 ns
Clock latency, slow (mean)        not kept      1.815 ns      1.912 ns
Clock skew (sign-off's figure)    not kept      0.276 ns      0.436 ns
Port skew                         not kept      0.133 ns      0.154 ns
Clock slew, typical               passed        176.7 ps      119.5 ps
Router violations                 0             0             0
DRC markers                       260           0             0
Power, workload                   not run       59.6 mW       57.9 mW
Static IR drop                    not run       0.16%         0.13%
Utilization                       not kept      50.2%         50.0%
Wire length                       2.86 m        2.79 m        2.73 m
Run time of make signoff          45 min        54 min        54 min
================================  ============  ============  ============

Our clock check on the final build, over all 4,828 sinks of ``clk``::

    corner  insertion   earliest     skew  latest sink / earliest sink
    slow        2.014      1.662    0.352  g_chip[5].u_port.read_word[60]$_DFF_P_/CLK / u_stub_pipe.final_marker$_DFF_PP0_/CLK
    slow   SRAM clock pins 1.736 to 1.803 ns
    typ         1.302      1.063    0.240  g_chip[5].u_port.read_word[60]$_DFF_P_/CLK / u_control.u_fifo.read_data[5]$_DFFE_PP_/CLK
    fast        0.875      0.714    0.161  g_chip[5].u_port.read_word[60]$_DFF_P_/CLK / u_control.u_fifo.read_data[4]$_DFFE_PP_/CLK
    PASS: insertion delay within 2.70 ns and skew within 0.60 ns at every corner

It takes the mean of each pin's early and late arrival, so the 5% derates drop
out. The sign-off command's skew figure (0.436 ns) is larger, as it keeps
them in. The check was seen to fail on the same build with a skew limit of
0.2 ns given on the command line (``make clock-report CLOCK_MAX_SKEW=0.2``),
on all three corners, and it stops with an error where a SPEF file or an
arrival is missing.

Recorded run
------------

With every item of the final run passing, the pending list was emptied and
the sign-off command ran once more on the same build with ``--record``
(``signoff run -j 12 signoff/conc.toml --record``, 40 minutes). It wrote
``runs/signoff.csv``, which later runs are held to. Its verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 102 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  bench        14 of 14 items passed, 119 s
    PASS  macros       7 of 7 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  crossings    6 of 6 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  corners      12 of 12 items passed, 203 s
    PASS  gatesim      20 of 20 items passed, 275 s
    PASS  rtl          6 of 6 items passed, 315 s
    PASS  constrained  19 of 19 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 360 s
    PASS  sdc          23 of 23 items passed, 361 s
    PASS  power        4 of 4 items passed, 457 s
    PASS  routing      6 of 6 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  ir           2 of 2 items passed, 546 s
    PASS  lvs          10 of 10 items passed, 827 s
    PASS  drc          3 of 3 items passed, 2371 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of the final run above: setup +0.953 ns and hold
+0.058 ns at their worst corners, 57.9 mW on the workload, 31,342 cells after
synthesis and 3.00 cycles per bunch.

Not checked
-----------

* Density rules: the runs did not ask for them, and no metal fill is drawn.
* Inside the SRAMs: the kit's macros are black boxes to DRC and LVS.
* Each corner's SPEF in the hand-off views is the same nominal extraction,
  since the kit has one set of rules.


Data-flow placement, clock trunk and the ECO
============================================

After the placement by data flow, the decoupling cells and the clock trunk
(``runs/placement_dataflow.rst``, ``runs/clock_trunk.rst``), a whole sign-off
run on the data-flow placement with the earlier tree failed one check::

    FAIL  electrical   17 of 19 items passed, 259 s
            fail slew/func/slow_1p08V_125C: 16 pins over; worst g_chip[3].u_port.buffer_data[34]$_SDFF_PP0_/SCE 2.628 ns (at most 2.507), ...

Every failing pin was a scan enable. A 20% margin on the design-rule repair
made it worse (66 pins, up to 3.04 ns): the nets of ``scan_en`` and
``test_mode`` are constants by case analysis in both modes, so the repair
had never touched them, and the placer had left a scan enable inverter in
the stream gap under the column driving registers in channel 1, 900 um
north round the SRAMs. With the case analysis lifted for the repair (and the
margin kept), electrical, slack and clocks passed on the next layout
(``--only electrical,slack,clocks``: setup +0.83 ns, hold +0.061 ns).

Runs ``signoff-base`` and ``signoff-eco``
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran from an empty build folder
at commit 15333fa in 99 minutes: both revisions' flows, views, sign-off runs
and own checks. Both sign-off runs gave SIGNOFF PASS and were recorded in
``runs/signoff.csv``; the ECO's run is described in ``runs/eco.rst``. The
base revision's verdict lines (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  crossings    6 of 6 items passed, 135 s
    PASS  bench        15 of 15 items passed, 150 s
    PASS  macros       7 of 7 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 214 s
    PASS  electrical   19 of 19 items passed, 215 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  corners      12 of 12 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  gatesim      22 of 22 items passed, 309 s
    PASS  rtl          6 of 6 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 424 s
    PASS  constrained  19 of 19 items passed, 432 s
    PASS  exceptions   3 of 3 items passed, 446 s
    PASS  sdc          23 of 23 items passed, 461 s
    PASS  power        4 of 4 items passed, 462 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  routing      6 of 6 items passed, 834 s
    PASS  lvs          10 of 10 items passed, 933 s
    PASS  drc          3 of 3 items passed, 2627 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks on the base revision passed: the floorplan and scan-chain
check on the routed DEF, the scan shift through all nine chains, the
four-state reset check and the latency check (8 of 9 cycles). The clock
check, over all 4,828 sinks of ``clk``, with the mean of each pin's early and
late arrival::

    Clock clk, 4828 sinks, SPEF of build/conc/views
    corner  insertion   earliest     skew  latest sink / earliest sink
    slow        1.982      1.566    0.416  g_chip[5].u_port.buffer_data[49]$_SDFF_PP0_/CLK / u_stub_pipe.u_filter.boundary_class[1]$_DFF_P_/CLK
    slow   SRAM clock pins 1.629 to 1.729 ns
    typ         1.268      1.014    0.255  g_chip[5].u_port.buffer_data[42]$_SDFF_PP0_/CLK / u_stub_pipe.u_filter.boundary_class[1]$_DFF_P_/CLK
    typ    SRAM clock pins 1.043 to 1.101 ns
    fast        0.853      0.693    0.160  g_chip[5].u_port.buffer_data[42]$_SDFF_PP0_/CLK / u_stub_pipe.u_filter.boundary_class[1]$_DFF_P_/CLK
    fast   SRAM clock pins 0.720 to 0.755 ns

The skew at the slow corner, 0.42 ns, is above the plan's aim of 0.4 ns and
inside the specification's 0.6 ns; the sign-off command's own skew figure,
with derates, is 0.39 ns.

The port groups' worst slack on the run's layout and parasitics
(``make port-slack``), with the base constraints and, as a preview outside
the signed configuration, with the ECO's::

    == constraints/conc_func.sdc
    corner           group              setup ns    hold ns
    slow_1p08V_125C  stream inputs         3.166      0.311
    slow_1p08V_125C  frame outputs         3.436      0.392
    slow_1p08V_125C  downlink inputs      13.331      0.356
    == constraints/conc_func.sdc
    corner           group              setup ns    hold ns
    fast_1p32V_m40C  stream inputs         3.941      0.099
    fast_1p32V_m40C  frame outputs         3.835      0.144
    fast_1p32V_m40C  downlink inputs      13.917      0.099
    == eco/conc_func.sdc
    corner           group              setup ns    hold ns
    slow_1p08V_125C  stream inputs         2.166      0.311
    slow_1p08V_125C  frame outputs         2.736      0.392
    slow_1p08V_125C  downlink inputs      13.331      0.356
    == eco/conc_func.sdc
    corner           group              setup ns    hold ns
    fast_1p32V_m40C  stream inputs         2.941      0.099
    fast_1p32V_m40C  frame outputs         3.135      0.144
    fast_1p32V_m40C  downlink inputs      13.917      0.099

=================================  ==============  ==============
Figure                             signoff-final   signoff-base
                                   (column)        (data flow)
=================================  ==============  ==============
Setup slack, func, slow            +0.953 ns       +0.828 ns
Hold slack, func, fast             +0.058 ns       +0.061 ns
Clock latency, slow (mean)         1.912 ns        1.908 ns
Clock skew (sign-off's figure)     0.436 ns        0.392 ns
Clock power, workload              5.92 mW         6.36 mW
Static IR drop, VDD / VSS          0.13%           0.25% / 0.13%
Power, workload                    57.9 mW         58.7 mW
Wire length                        2.73 m          3.35 m
Decoupling                         none            886 pF
Global-route overflow (route)      2,420           1,385
Router markers (all at notch)      264             264
=================================  ==============  ==============

The data-flow layout has 0.6 m more wire and 0.13 ns less setup slack. Its
worst setup path in our own routed timing runs inside the alignment unit
(``u_align.placed_count[37]`` to ``u_align.leader[9]``); the wire was not
broken down by unit.


Release runs
------------

With both recorded runs passing, the sign-off command ran once more on each
configuration with ``--release`` (``signoff run -j 10 signoff/conc.toml
--release`` and the same for ``signoff/conc_eco.toml``), on the same builds
of commit 15333fa, so that their figures are also held to
``runs/signoff.csv``. Their verdict lines:

``signoff/conc.toml``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  bench        15 of 15 items passed, 176 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  macros       7 of 7 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  crossings    6 of 6 items passed, 204 s
    PASS  electrical   19 of 19 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 215 s
    PASS  slack        36 of 36 items passed, 221 s
    PASS  antenna      1 of 1 items passed, 224 s
    PASS  corners      12 of 12 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  gatesim      22 of 22 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  constrained  19 of 19 items passed, 427 s
    PASS  clocks       16 of 16 items passed, 427 s
    PASS  sdc          23 of 23 items passed, 432 s
    PASS  power        4 of 4 items passed, 433 s
    PASS  routing      6 of 6 items passed, 999 s
    PASS  mutants      2 of 2 items passed, 1009 s
    PASS  ir           2 of 2 items passed, 1074 s
    PASS  lvs          10 of 10 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/conc_eco.toml``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  bench        15 of 15 items passed, 234 s
    PASS  grid         7 of 7 items passed, 283 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  antenna      1 of 1 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 297 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  crossings    6 of 6 items passed, 307 s
    PASS  macros       7 of 7 items passed, 308 s
    PASS  corners      12 of 12 items passed, 310 s
    PASS  gatesim      22 of 22 items passed, 435 s
    PASS  exceptions   3 of 3 items passed, 512 s
    PASS  clocks       16 of 16 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 518 s
    PASS  sdc          23 of 23 items passed, 530 s
    PASS  rtl          6 of 6 items passed, 567 s
    PASS  frozen       8 of 8 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  power        4 of 4 items passed, 639 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  routing      6 of 6 items passed, 1155 s
    PASS  lvs          10 of 10 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1399 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults
