Release 1.2: power recovery on the sustained workload, rebuilt and signed off
=============================================================================

This record covers ``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder at commit 416fcbf (runs ``signoff-base-1.2`` and
``signoff-eco-1.2``) and the release runs that followed on the same builds.
The whole ``make signoff`` took 99 minutes: the flow's own steps about 4,
each recorded sign-off run about 46, which its DRC check takes nearly
whole, and our own checks the rest; each release run took about
21 minutes.

Release 1.1 (commit a54b14e, runs ``signoff-base-1.1`` and
``signoff-eco-1.1``) took 58.79 mW on the sustained workload. The locked
limits of this release add a goal of at most 52.9 mW (10% below release 1.1)
on both revisions, with the testbench locked, so the workload whose
activity gives the power, and every functional test, are release 1.1's. The
outline, the pins of both revisions, the clock targets, the port budgets,
the spare-cell plan and the ECO's script and rules are release 1.1's; the
base revision was rebuilt and the ECO revision made again from it by the
same script.

Release 1.2 takes 51.39 mW on the base revision and 51.42 mW on the ECO
revision, 12.6% below release 1.1, with SIGNOFF PASS on both.

Where the power went
--------------------

``scripts/power_budget.py`` (``make power-budget``) splits a sign-off run's
per-instance power (``power/instances.tsv``, typical corner, workload
activity) by kind of cell and by unit. On release 1.1's layout, rebuilt from
commit a54b14e in a folder of its own and run through sign-off's ``power``
and ``clocks`` checks alone (run ``rebuild-1.1``: 58.787 mW, the figure of
run ``signoff-base-1.1`` to the last digit), against run
``signoff-base-1.2``:

========================  ==========  =========  ==========  =========  ==========
Kind                      1.1 cells   1.1 mW     1.2 cells   1.2 mW     Change mW
========================  ==========  =========  ==========  =========  ==========
SRAMs                     8           31.240     8           31.218     -0.02
Flip-flops, gated         3,615       8.072      4,605       10.117     +2.05
Flip-flops, every edge    1,250       9.238      260         1.754      -7.48
Clock gates               55          0.304      118         0.543      +0.24
Clock buffers             993         6.072      1,087       4.712      -1.36
Repair buffers            9,946       2.388      9,127       1.424      -0.96
Hold cells                1,304       0.529      1,513       0.619      +0.09
Other logic               20,795      0.906      20,186      0.961      +0.06
Leakage only              110,212     0.038      108,900     0.038      0.00
Block                                 58.787                 51.387     -7.40
========================  ==========  =========  ==========  =========  ==========

Clock buffers are every buffer, inverter and delay cell on a clock path;
repair buffers are the other buffers and inverters; hold cells the other
delay cells. "Leakage only" holds the decap, fill, tie and antenna cells and
the spare cells. The flip-flops at every edge of release 1.2 are those
behind no gate: state and flag registers that may change at any edge (the
receivers' run states and valid flags, the ports' write, enable and pending
flags, the alignment's leader, read pointer and per-chip flags), the
synchronizers and reset stages, and the downlink FIFO and capture registers
on the bunch clock (per instance in ``build/conc/reports/power_flops.tsv``;
``make power-budget`` counts 215 of the 4,977 flip-flop cells, spares
included, at every core clock edge, against 1,205 in release 1.1; the rest
of the 260 run on the bunch clock).

By unit, in mW (release 1.2, run ``signoff-base-1.2``):

==========================  =======  =======  ========  =======  =======  =======  =======  =======
Unit                        Block    SRAM     FF gated  FF edge  Clock    Repair   Hold     Logic
==========================  =======  =======  ========  =======  =======  =======  =======  =======
SRAM ports (eight)          35.153   31.218   3.016     0.292    \-       0.357    0.029    0.240
Clock network               5.256    \-       \-        \-       5.256    \-       \-       \-
Receivers (eight)           4.496    \-       3.271     0.479    \-       0.340    0.357    0.049
Alignment                   1.381    \-       0.433     0.590    \-       0.144    0.001    0.212
Cluster and stub finders    0.992    \-       0.915     \-       \-       0.016    \-       0.062
Final selection             0.901    \-       0.737     \-       \-       0.096    \-       0.068
Duplicate filter            0.874    \-       0.788     \-       \-       0.033    \-       0.052
Group selection             0.938    \-       0.655     \-       \-       0.174    \-       0.108
Ports' own cells            0.561    \-       \-        \-       \-       0.205    0.229    0.128
Frame output                0.339    \-       0.279     \-       \-       0.034    \-       0.026
Control and the rest        0.497    \-       0.023     0.393    \-       0.025    0.003    0.015
==========================  =======  =======  ========  =======  =======  =======  =======  =======

The clock network's column holds its gates (0.543 mW) and buffers
(4.712 mW). Group selection is the group selectors and the last group; control
and the rest is the downlink capture, FIFO, decoder and configuration, the
reset synchronizers and the stub pipeline's own registers, and the physical
cells' leakage (0.038 mW, in the block column alone). In release 1.1 the
SRAM ports took 35.744 mW and the receivers 7.592 mW (run ``rebuild-1.1``).

What changed
------------

Each change was measured by a partial sign-off run (``--only`` power and
slack, some with clocks or electrical too) on a layout rebuilt from
synthesis; the specification's Power section gives the expected and
measured saving of each and ``runs/runs.csv`` the runs.

* Clock gates at the enables (runs ``power-gating``, ``power-frame``). The
  registers that loaded on an enable through a multiplexer in front of the
  scan flip-flop, clocked at every edge, now sit behind ``conc_clock_gate``
  cells, one for each enable that a group of registers shares: the alignment
  unit's first and placed counts per chip, its read position and result
  registers, each port's address and written count, the configuration's
  counters and reply register, the frame output register and the SRAM
  clear counter. A gate is open during reset where its registers have a
  reset value, and takes ``scan_en`` as before. Synthesis gives 118 gates
  (55 before). The flip-flops at every edge fell from 1,250 to 260 and
  from 9.24 to 1.75 mW; the gated ones took 990 more flip-flops and
  2.05 mW more. A count register that drew 5 to 8 uW at every edge now
  draws 0.3 to 2 uW behind a gate that opens in 0.4 to 61% of the cycles.
* Pin registers (runs ``pin-valid``, ``pin-halves``). Each receiver's
  32-bit pin register loaded the stream pins at every edge, idle noise
  included (0.93 toggles a bit a beat, 12.7 uW a flip-flop in release 1.1),
  and fed a low-half register. It is now two registers, one for each half
  of a word, each behind its own gate: the low half loads a valid beat after
  an idle edge, the high half the beat after a first beat, and the word
  takes both; the low-half register is gone. The word register's content
  and its edge are those of release 1.1. The receivers went from 7.59 mW
  (release 1.1, run ``rebuild-1.1``) to 4.50 mW. A new assertion compares
  both halves with the pins two edges and one edge before a word loads; it
  failed on a copy whose high half loads a beat late.
* Clock tree (runs ``clock-plan``, ``gate-matching``): below.
* Repair margin and power recovery: below and ``runs/power_recovery.rst``.
* Layout constraints. The stream valid inputs now reach clock-gate enables
  through two gates, so the ECO's 3.6 ns stream budget binds a path that
  the base's 2.6 ns left loose. With the base constraints the ECO's stream
  setup on the base layout read +0.16 ns at the slow corner (run
  ``recover-rules``); the layout stages now read the ECO's functional
  constraints, which hold the base's, and it reads +0.75 ns (run
  ``eco-budgets``, then +0.746 ns in the ECO revision). Sign-off and
  the hand-off views keep each revision's own constraints.

The RTL change comes after RTL freeze; its reason is the power report, and
it has row P1 in the design review. Port behaviour, the latency of 8 cycles
(``make latency``), one bunch per three cycles and the interface
specification's rules stay; the model and the testbench are release 1.1's.

Clock tree
----------

The tree keeps release 1.1's trunk, taps and targets. What changed, in the
order of the flow (``flow/clock_tree.tcl``, ``flow/clock_balance.tcl``,
``flow/clock_gates.tcl``, ``flow/clock_leaves.tcl``):

* every clock gate, the new ones included, is placed at the centroid of the
  clock pins that it drives before the tree is built;
* each tap is sized down to the smallest buffer that keeps 0.2 ns of slew at
  its loads and does not pass its target (``CTS_TAP_SIZES``), so that early
  taps need fewer pads;
* early taps are padded with ``sg13g2_dlygate4sd1_1`` first and
  ``sg13g2_buf_1`` for the rest, each kept only if it brings the tap nearer
  to its target, in place of ``sg13g2_buf_2`` pads;
* after the builder, leaf buffers are sized down to 0.17 ns of slew at their
  loads (``CTS_LEAF_SLEW``);
* a gated branch whose registers arrive more than 0.35 ns before the latest
  register gets delay pads between the gate and its tree
  (``CTS_GATE_SPREAD``), where they switch only while the gate is open. The
  builder balances a tap's tree to its gates' clock pins, not to the
  registers behind them, and without these pads the routed skew was 0.62 ns
  (run ``clock-plan``).

Clock cells by master and their power on the workload
(``make power-budget``, runs ``rebuild-1.1`` and ``signoff-base-1.2``):

========================  =========  =========  =========  =========
Master                    1.1 cells  1.1 mW     1.2 cells  1.2 mW
========================  =========  =========  =========  =========
``sg13g2_buf_16``         43         1.282      9          0.330
``sg13g2_buf_8``          80         0.708      53         0.663
``sg13g2_buf_4``          203        1.321      190        1.283
``sg13g2_buf_2``          667        2.761      696        2.044
``sg13g2_buf_1``          0          0.000      5          0.013
``sg13g2_dlygate4sd1_1``  0          0.000      134        0.380
``sg13g2_slgcp_1``        55         0.304      118        0.543
Clock network             1,048      6.376      1,205      5.256
========================  =========  =========  =========  =========

The buffers rose from 993 to 1,087. The pads are now 134 delay cells and
5 ``sg13g2_buf_1`` (some of them after gates) where release 1.1 had 96
``sg13g2_buf_2``, and the 63 new gates each bring a small tree of their own;
the large taps and trunk buffers fell from 43 to 9 ``sg13g2_buf_16``. The largest
fanout of a clock cell is 8 in both, the Liberty's limit; the cells that
drive sinks number 658 with 7.41 loads each in release 1.1 and 700 with
6.96 in release 1.2, since the 118 gates split the leaves. Insertion delay
and skew at the slow corner, in our clock report (``make clock-report`` on
the slow view's SPEF) 2.457 and 0.451 ns against release 1.1's 2.065 and
0.381 ns, and in sign-off's ``clocks`` check a mean latency of 2.245 ns and
a skew of 0.447 ns against 1.852 and 0.379 ns, within the specification's
2.7 and 0.6 ns. The mean latency grew by 0.39 ns: most registers now sit
behind a clock gate (0.28 to 0.29 ns at the slow corner in sign-off's paths)
with a tree of its own below it, and the gated branches that arrive early
are padded to the rest.

Repair margin and recovery
--------------------------

Our routed setup slack at the slow corner read above sign-off's by
0.172 ns in release 1.0 and 0.152 ns in 1.1. The margin that repair on
global routes and on the routed layout aims past is now the specification's
floor of 0.35 ns plus that gap, 0.52 ns (``SIGNOFF_SETUP_FLOOR``,
``SIGNOFF_SETUP_GAP``). The recovery stage (``make recover``, report
``build/conc/reports/10_recover.rpt``) times each corner with sign-off's
capacitance factors, holds the clock trees, the spares, the SRAM input
drivers, the port paths and the registers, downsizes cells off the critical
paths towards 0.40 ns or the worst slack that it finds, repairs design
rules at the corners' capacitance and routes the touched nets. In this
build it read the worst slow-corner setup at 0.457 ns before and 0.395 ns
after, resized 502 cells (most of them one size down) and added 95 in its
design-rule and hold repair after the downsizing; by its own power report
(``make recovery-power`` on the workload activity of run
``signoff-base-1.2``) it saved 3 uW (47.082 against 47.079 mW; that timer reads 4.3 mW under
sign-off on the same layout, so only the difference counts). As on release
1.1's layout, the cells off the critical paths are mostly at their smallest
size already, and their power is their wires'. Sign-off reads +0.425 ns of
setup at the slow corner on both revisions, above the floor.

The worst path at that corner, in both revisions, runs from the core reset
synchronizer's last stage through the core reset net, which repair has built
into a chain of about 25 buffers (5.2 ns at the slow corner), and one
``sg13g2_nand2_1`` to the enable of ``g_chip[0].u_port.u_address_gate``.
The gates open during reset so that their registers load their reset
values, so the reset now reaches 118 gate enables, whose clock arrives
earlier than the registers' (1.65 ns of latency at that gate, against a
mean of 2.25 ns at the registers) and which need their setup before the
edge. The same chain feeds the registers' reset pins, whose recovery check
keeps +0.563 ns at the slow corner, where release 1.1 kept +2.25 ns.
Our timer read the worst slow-corner setup at 0.578 ns after the repair on
global routes, which aims at 0.52 ns, at 0.457 ns on the routed layout with
sign-off's capacitance factors before the recovery and at 0.395 ns after
it; sign-off reads 0.425 ns.

Decoupling
----------

The charge at a clock edge, derived again from this release's powers
(the charge table of ``make power-budget``, run ``signoff-base-1.2``): the clock
network 5.26 mW (31.9 pC a cycle at 1.2 V), the flip-flops' clock alone
4.17 mW (25.3 pC), 57.1 pC near the leaves against 74.8 pC in the derivation
that set the targets, 23.6 pC an SRAM, 246 pC for the block against 264 pC.
The decap is placed as in release 1.1 with the same targets: lower targets
would place the same cells, because the whitespace bins fill before the
block's target and the leaf areas hold less than even a lower leaf target
(specification, Decoupling). The block holds at least 2.33 nF (1,707.3 pF of
decap in 50,210 cells, 357.7 pF of the cells' own, 260.7 pF of the SRAMs'
bit cells), so the derivation gives a droop of at most 246 pC / 2.33 nF =
106 mV at the average edge, against release 1.1's 115 mV.

Trials not kept
---------------

* Stream data masked with valid by AND gates ahead of the pin registers
  (run ``and-isolation``): +0.28 mW against the same build without them.
  The gates' own power and the load that they add to the stream wires were
  not separated.
* Clock trees of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone: insertion
  delay 2.77 ns at the slow corner, past the 2.7 ns target.
* Every level of the builder's tree sized down like the leaves: 5.79 against
  5.90 mW of clock power on placement estimates, but 0.53 ns of skew and
  2.26 ns of insertion.
* Pads of ``sg13g2_buf_1`` alone (0.196 mW, skew 0.336 ns) or delay cells
  alone (0.151 mW, skew 0.428 ns, steps too coarse for the SRAM taps), on
  placement estimates, against the mix kept (0.180 mW, 0.327 ns).
* Clock leaves down to ``sg13g2_buf_1`` (run ``leaves-buf1``): no gain.
* The whole receivers in the stream region, beside their pins, so that the
  pin registers' wires are short (run ``receivers-in-stream``): global route
  overflowed by 20,248 tracks and the routed layout had 1,785 shorts.
* Buffer removal and the repair margin at the tree stage
  (``runs/power_recovery.rst``).
* Tying the SRAMs' ``A_REN`` low in idle cycles: reasoned, not built. By the
  macro's counted energies it saves about 0.13 mW, but it changes the state
  in which sign-off prices every idle cycle (specification, Power).

Sign-off verdicts
-----------------

The first recorded rebuild of the gated RTL (run ``record-1``, commit
6199ad0) failed sign-off's ``electrical`` check on one read register's net,
which the power recovery had downsized (``runs/power_recovery.rst``); the
recovery has held the registers since (commit 32da68b). A second
``make signoff SIGNOFF_FLAGS=--record`` at commit 416fcbf (run
``record-2``) passed on the base revision, with the figures below to the
last digit; its ECO run was stopped, because a power report started beside
it rebuilt the base layout in the same build folder at another thread count
while the ECO's sign-off read that folder. The whole ``make signoff`` was
then run again from an empty build folder at the same commit: runs
``signoff-base-1.2`` and ``signoff-eco-1.2`` (``signoff run -j 10 --record``
on each configuration, the ECO's with ``-D base=build/conc -D
eco=build/conc_eco``), which wrote their figures to ``runs/signoff.csv``.
With both passing, the sign-off command ran once more on each with
``--release`` (``signoff run -j 10 --release signoff/conc.toml``, then
``signoff/conc_eco.toml`` with the same ``-D`` entries) on the same builds;
the release runs' ``record`` check compared their figures with
``runs/signoff.csv``, and each run's ``goals`` check holds the power goal.
Verdict lines, in the order printed:

Run ``signoff-base-1.2``, ``signoff/conc.toml --record``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  placement    3 of 3 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  crossings    6 of 6 items passed, 136 s
    PASS  macros       7 of 7 items passed, 159 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  electrical   19 of 19 items passed, 245 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  corners      12 of 12 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  gatesim      22 of 22 items passed, 309 s
    PASS  rtl          6 of 6 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 456 s
    PASS  constrained  19 of 19 items passed, 456 s
    PASS  exceptions   3 of 3 items passed, 457 s
    PASS  sdc          23 of 23 items passed, 463 s
    PASS  power        4 of 4 items passed, 463 s
    PASS  ir           2 of 2 items passed, 684 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  lvs          10 of 10 items passed, 1042 s
    PASS  routing      6 of 6 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 2757 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run, ``signoff/conc.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  crossings    6 of 6 items passed, 155 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  macros       7 of 7 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 214 s
    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  corners      12 of 12 items passed, 225 s
    PASS  gatesim      22 of 22 items passed, 353 s
    PASS  rtl          6 of 6 items passed, 388 s
    PASS  constrained  19 of 19 items passed, 393 s
    PASS  clocks       16 of 16 items passed, 393 s
    PASS  exceptions   3 of 3 items passed, 394 s
    PASS  sdc          23 of 23 items passed, 395 s
    PASS  power        4 of 4 items passed, 496 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  lvs          10 of 10 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1134 s
    PASS  routing      6 of 6 items passed, 1242 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run ``signoff-eco-1.2``, ``signoff/conc_eco.toml --record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  bench        15 of 15 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  crossings    6 of 6 items passed, 149 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  macros       7 of 7 items passed, 179 s
    PASS  parasitics   3 of 3 items passed, 215 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  corners      12 of 12 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  frozen       8 of 8 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 354 s
    PASS  constrained  19 of 19 items passed, 354 s
    PASS  exceptions   3 of 3 items passed, 355 s
    PASS  sdc          23 of 23 items passed, 357 s
    PASS  gatesim      22 of 22 items passed, 386 s
    PASS  rtl          6 of 6 items passed, 402 s
    PASS  power        4 of 4 items passed, 506 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  lvs          10 of 10 items passed, 1010 s
    PASS  routing      6 of 6 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 2608 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release run, ``signoff/conc_eco.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  placement    3 of 3 items passed, 83 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 136 s
    PASS  bench        15 of 15 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  macros       7 of 7 items passed, 162 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   19 of 19 items passed, 202 s
    PASS  slack        36 of 36 items passed, 205 s
    PASS  corners      12 of 12 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  rtl          6 of 6 items passed, 300 s
    PASS  gatesim      22 of 22 items passed, 300 s
    PASS  frozen       8 of 8 items passed, 316 s
    PASS  constrained  19 of 19 items passed, 358 s
    PASS  clocks       16 of 16 items passed, 358 s
    PASS  exceptions   3 of 3 items passed, 358 s
    PASS  sdc          23 of 23 items passed, 361 s
    PASS  power        4 of 4 items passed, 361 s
    PASS  ir           2 of 2 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  lvs          10 of 10 items passed, 968 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  routing      6 of 6 items passed, 1082 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults

Our own checks on the same builds all passed: port slack and view arcs of
both revisions, the power budget and its four damaged reports (a missing,
a truncated, an unparsed and an incomplete one, each failing as it must),
the clock reports (insertion 2.457 ns, skew 0.451 ns at the slow corner in
the base revision, 0.440 ns in the ECO's), the floorplan, scan-chain and
spare-cell check on both routed DEFs (1,064 spare cells, 112 of them
flip-flops, on no chain), the scan shift simulation of all nine chains on
both netlists, the four-state checks, the latency check (8 cycles), the
ECO's disturbance count (65 added of 40,243, 0.16%), its clock tree
comparison (1,205 cells and 1,207 nets unchanged) and port budgets
(3.6 ns), and each ECO check on its damaged copy, where it failed as it
must.

Before and after
----------------

Release 1.1 figures come from runs ``signoff-base-1.1`` and
``signoff-eco-1.1`` (``runs/release_1_1.rst``), the power by kind and the
clock cells from run ``rebuild-1.1`` of the same commit. Release 1.2 figures
come from runs ``signoff-base-1.2`` and ``signoff-eco-1.2`` and our own
checks on the same builds. Slack in ns; the port groups give setup at the
slow corner and hold at the fast one, each revision with its own
constraints (``make port-slack``, ``make eco-port-slack``).

====================================  =============  =============  =============  =============
Figure                                Base 1.1       Base 1.2       ECO 1.1        ECO 1.2
====================================  =============  =============  =============  =============
Setup, func, slow                     +0.698         +0.425         +0.698         +0.425
Setup, func, typical                  +2.599         +2.550         +2.599         +1.866
Setup, func, fast                     +3.225         +3.187         +2.937         +2.473
Hold, func, slow                      +0.282         +0.291         +0.282         +0.291
Hold, func, typical                   +0.181         +0.160         +0.181         +0.160
Hold, func, fast                      +0.089         +0.083         +0.089         +0.083
Stream inputs, setup / hold           3.012/0.097    1.746/0.103    2.012/0.097    0.746/0.103
Frame outputs, setup / hold           3.407/0.143    3.115/0.140    2.387/0.204    2.224/0.178
Downlink inputs, setup / hold         13.423/0.093   13.160/0.131   13.423/0.093   13.160/0.131
Clock latency, slow, mean (sign-off)  1.852 ns       2.245 ns       1.852 ns       2.245 ns
Clock skew, slow (sign-off)           0.379 ns       0.447 ns       0.379 ns       0.435 ns
Clock insertion / skew, slow (ours)   2.065/0.381    2.457/0.451    2.065/0.381    2.457/0.440
Power, workload                       58.79 mW       51.39 mW       58.82 mW       51.42 mW
Clock power                           6.38 mW        5.26 mW        6.38 mW        5.26 mW
Leakage power                         47 uW          48 uW          47 uW          48 uW
Static drop, VDD / VSS                0.12/0.13%     0.10/0.05%     0.12/0.13%     0.10/0.05%
Global-route overflow, last / final   1,511/1,328    3,030/2,885    unchanged      unchanged
Decap cells placed                    1,686.6 pF     1,707.3 pF     unchanged      unchanged
Supply capacitance counted            2,301.2 pF     2,325.7 pF     unchanged      unchanged
Cell area (sign-off)                  646,962 um2    641,312 um2    647,552 um2    641,902 um2
Wire length                           3.363 m        3.821 m        3.371 m        3.829 m
Spare cells                           1,064          1,064          1,064          1,064
Flip-flops                            4,865          4,865          4,865          4,865
Clock gates                           55             118            55             118
Buffers                               5,333          4,988          5,398          5,053
Inverters                             5,606          5,092          5,606          5,092
Delay cells                           1,304          1,647          1,304          1,647
Tie cells                             2,266          2,258          2,266          2,258
Antenna diodes                        16             17             16             17
Other logic                           20,795         20,186         20,795         20,186
Decap cells                           49,565         50,210         49,565         50,210
Filler cells                          57,301         55,351         57,352         55,411
Flip-flops behind a gate / not        3,615/1,250    4,605/260      3,615/1,250    4,605/260
ECO: cells added, moved or removed    \-             \-             65 of 41,312   65 of 40,243
ECO: clock cells / nets unchanged     \-             \-             1,048/1,050    1,205/1,207
====================================  =============  =============  =============  =============

The flow repeats exactly at its fixed thread count (four threads): the
layout of run ``eco-budgets``, built from the same commit, gave the same
slack, power and clock figures as run ``signoff-base-1.2``. Between layouts
that differ, setup has moved by up to 0.05 ns and clock latency by a few
tens of ps in the earlier runs of ``runs/runs.csv``, and clock power by
about 0.15 mW.

The cells by kind come from ``scripts/cell_kinds.py`` on each final DEF,
the spare cells counted apart from the kinds below them; the flip-flops
behind a gate from ``make power-budget``. The global-route overflow is the
last iteration's figure and the figure after the final incremental pass,
from the route log.

What moved by more than that:

* Power, -7.40 mW on the base revision: by kind in the tables above. The
  flip-flops at every edge fell by 7.48 mW and the gated ones rose by
  2.05 mW as 990 of them moved behind gates and the pin registers were
  split; the clock network fell by 1.12 mW (its buffers by 1.36 mW, its
  gates up by 0.24 mW); the repair buffers fell by 0.96 mW, 0.66 mW of it in
  the receivers (0.997 against 0.340 mW), whose pin registers' long output
  nets now switch half as often and carry each half once a word. The SRAMs'
  figure is unchanged.
* Setup at the slow corner, -0.273 ns. The worst path is now the core reset
  into a clock gate's enable (Repair margin and recovery, above), and
  repair aims at the floor plus the gap, 0.52 ns, where release 1.1's
  layout kept 0.85 ns by our timer. The next worst, at +0.470 ns,
  ends at a finder's ``edge_hit`` register; release 1.1's worst path, the
  alignment unit's leader choice, is not among the five worst paths of the
  core clock in sign-off's report (the fifth has +0.525 ns). The recovery
  gave up 0.062 ns of our own figure.
* Recovery at the slow corner (the reset pins), +2.25 to +0.563 ns. The
  core reset net now also reaches the gates' enables, and its buffers form
  a chain of about 25 cells on the way to them and to the reset pins beyond
  (Repair margin and recovery, above). Release 1.1's reset tree was not
  read cell by cell for comparison.
* Stream inputs, -1.266 ns of setup (base constraints). The stream valid
  inputs now reach the pin registers' gate enables through an inverter and
  a ``sg13g2_nor2_1`` whose wire to the gate takes 0.76 ns at the slow
  corner (``stream2_valid`` to ``g_chip[2].u_receiver.u_pin_low_gate``),
  where release 1.1's worst stream path ended at a register after one gate.
  The gate's clock arrives at 1.40 ns, and the budget counts from the
  register nearest the mean arrival, 0.41 ns later than in release 1.1.
* Frame outputs, -0.292 ns of setup: the path from a frame register to its
  pin arrives 0.705 ns later (the register's clock through its gate and the
  gate's tree at 2.12 against 1.99 ns, and the output driver a delay cell of
  0.80 ns where release 1.1 had a ``sg13g2_buf_1`` of 0.25 ns), and the
  budget's reference 0.413 ns later. Hold repair put delay cells at 47 of
  the 65 frame outputs, because the frame registers are now the tree's
  earliest sinks (2.007 ns at slow in our clock report) and the output hold
  check counts from the later reference.
* Downlink inputs, -0.263 ns of setup, of 13 ns to spare: the capture
  registers stand farther from their pins, so the input buffer takes 0.48
  against 0.31 ns and the register's setup time grows with the slower slew.
* ECO revision, setup at the typical and fast corners, -0.733 and
  -0.464 ns: its 3.6 ns stream budget, which does not scale with the
  corner, now binds the stream valid inputs' paths to the pin gates
  (+0.746 ns at slow), as in the base revision's stream figure above. Its
  frame outputs lost 0.163 ns of setup for the base revision's reasons.
* Clock latency and skew: Clock tree, above.
* Hold at the typical corner, -0.021 ns, and at the fast corner, -0.006 ns:
  a different set of hold cells (1,513 against 1,304, 47 of them now the
  frame outputs' drivers).
* Static drop, 0.12 to 0.10% on VDD and 0.13 to 0.05% on VSS. The worst VDD
  node is again a clock leaf buffer by the east edge
  (``clkbuf_leaf_3__00552_``, 1.18 mV). The block draws 7.4 mW less, most of
  it in the logic; we did not trace the VSS change further.
* Global-route overflow, 1,511 to 3,030 tracks at the last iteration and
  1,328 to 2,885 after the final pass. The split pin registers give each
  receiver 64 long nets from the stream region, where it had 32, and the
  congestion report's worst edges, at x = 763 um south of the channel
  mouths, list the ``pin_low`` and ``pin_high`` nets with the stream data.
  The report also says that every such edge still has free tracks, and
  detailed routing ends with no marker but the 264 at the notch, as before.
* Wire length, +0.458 m (+14%): the same doubled long nets take part of it;
  a count by net class with the layout database's own wire lengths did not
  add up to sign-off's figure, so the share of each cause is not
  established.
* Cells: 1,031 fewer after synthesis (30,311), as the enable multiplexers
  went and the low-half registers with them; 63 more clock gates; buffers
  -345, inverters -514, delay cells +343 (134 of them clock pads, 209 more
  hold cells); cell area -5,650 um2.
* Decap +20.7 pF and fill -1,950 cells: the tree's new leaves took decap
  room around them, and the whitespace bins filled less (Decoupling).

What was not checked
--------------------

* The SRAMs' power: sign-off prices the macro's conditional energies as if
  its enables were independent, 27.6 pJ a cycle a macro; counted from the
  design's access pattern they give 35.3 pJ, about 38.9 mW for the eight
  against sign-off's 31.2 mW (specification, Power). The release's goal is
  judged on sign-off's figure.
* Glitch power: sign-off's activity comes from a simulation without cell
  delays.
* Metal density and fill, the inside of the SRAMs, corner extraction, the
  SRAMs' and wells' supply capacitance and droop in time, as in release 1.1
  (``runs/release_1_1.rst``).
* A metal-only fix was not tried on this release.
* The worst path's cause above is read from sign-off's path report; no run
  took the reset out of the gate enables to measure it.
