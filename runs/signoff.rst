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
