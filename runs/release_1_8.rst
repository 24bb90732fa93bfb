Release 1.8: the forced read after a chip_enable write, and a new layout
========================================================================

This record covers the sign-off of commit 61d3287. Release 1.8 repairs one
fault of release 1.7's RTL against the interface specification (Bunch
alignment) and lays out every level again from the new RTL: the base
revision, the ECO on the new base (frame pins on the north edge, 3.6 ns
budgets, the same disturbance and frozen-clock-tree limits) and the 150 MHz
grade. The limits are release 1.7's. The build folder started empty on a
new machine; the base revision and the grade were laid out side by side at
4 threads each (``make views``, ``make LEVEL=conc_150 views``), the ECO ran on
the new base (``make eco-views``), and then ``make signoff-base``,
``make signoff-eco`` and ``make LEVEL=conc_150 signoff-base`` ran side by
side on those builds with ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_JOBS=5``. The three release runs (``signoff run --release``, own
output folders) ran side by side on the same builds afterwards.

Verdicts
--------

======================  =====================================================================
Run                     Verdict line
======================  =====================================================================
``signoff-base-1.8``    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
``signoff-eco-1.8``     SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
``signoff-150-1.8``     SIGNOFF PASS conc_150: 30 passed; not applicable: rebuilt, levels, faults, record
``release-base-1.8``    SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults
``release-eco-1.8``     SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults
``release-150-1.8``     SIGNOFF PASS conc_150: 31 passed; not applicable: rebuilt, levels, faults
======================  =====================================================================

Every own check of ``make signoff-base`` (both levels) and
``make signoff-eco`` passed on the same builds, and each check with a
damaged input failed on it as it must. The power goals stay open in
``tb/pending`` with their 'tool:' reasons (Not checked, below); each run
notes that nothing fails under the power row, since sign-off's own pricing
meets the goal.

The output of run ``signoff-base-1.8``, figures line left out:

::

    signoff 1.6d: conc (block, ihp-sg13g2); logs in build/signoff/conc
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
            note: the design has 30951 of the 62000 cells planned
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  crossings    6 of 6 items passed, 70 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 74 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 231 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  corners      12 of 12 items passed, 231 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  constrained  19 of 19 items passed, 298 s
            note: timed by set_max_delay alone, with no port budget: bx_rst_n, rst_n
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  sdc          23 of 23 items passed, 299 s
    PASS  power        4 of 4 items passed, 393 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 553 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        16 of 16 items passed, 553 s
    PASS  macros       7 of 7 items passed, 556 s
    PASS  lvs          10 of 10 items passed, 784 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  coverage     3 of 3 items passed, 828 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    PASS  rtl          6 of 6 items passed, 842 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  ir           2 of 2 items passed, 844 s
            note: static, with ideal supplies: VDD over its 16 pin shapes on TopMetal1; VSS over its 17 pin shapes on TopMetal1
    PASS  gatesim      24 of 24 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 1263 s
            note: survivor 7 (all): rtl/conc_align.sv:49: bit 1 of a constant inverted in 'difference < 12'h800', in the logic of u_align.reached (Yosys's $lt, pin B, bit 1 of 12)
            note: survivor 101 (control): rtl/conc_sram_port.sv:77: 'store || pending' stuck at 1, in the logic of g_chip[1].u_port.pending
    PASS  drc          3 of 3 items passed, 1458 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
            note: nothing fails under the pending row conc:goals:power_mw in signoff 1.6d: remove the row if its fault is mended
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The pictures ``runs/layout.png`` and ``runs/layout_150.png`` show the routed
layouts of runs ``signoff-base-1.8`` and ``signoff-150-1.8``.

The RTL repair
--------------

Release 1.7 loaded the leader register at each edge from the chips that the
``chip_enable`` value after the edge enables, and kept its old value where
none of them was placed and not lost. A write that left every chip of the
new value lost or unplaced, with one of them placed again at W, then got a
read decided at W+1 that the kept leader of the disabled chips forced. In
the scene of design review row M1 (``read_depth`` 1, chips 1 and 6 leading,
chips 0 and 5 two bunches behind, a write of 0x35) the read of r was sampled
at W+3, found chips 0 and 5 not ready, made them lost and left an empty
frame.

The read decision now requires ``started``, the flag that is high after
every edge at which a word opened the count or some chip enabled after the
edge was placed and not lost, and low after a resync edge, after which no
chip is placed and no read is issued anyway. Placement uses the leader only
while ``started`` is high, so the kept register has no other use. The
interface specification already stated the rule; its text is unchanged.

Bench test ``enable_lost``: 80 write timings of the M1 scene. Every trial
in which chips 0 and 5 were lost for the read sampled at W and placed at W
is judged: the next read must wait until chip 0 or 5 leads (sampled at
least six edges after their word of r + 1 completed) and its frame must
hold both chips' stubs of r. Runs of the simulator (four-state) on both RTLs:

===================================  ======  ========================  ======================  ======================
Run                                  Judged  Old-value leader r + 1    Release 1.7's RTL       Release 1.8's RTL
                                             at W-1
===================================  ======  ========================  ======================  ======================
``cut_restart,enable_lost``          21      11                        11 early, 11 missing    pass
``enable_lost +period_ns=6.6667``    22      6                         6 early, 6 missing      pass
``enable_read,enable_lost``          26      9                         9 early, 9 missing      pass
(seed 7, 6.6667 ns)
``enable_lost +seed=3``              24      10                        10 early, 10 missing    pass
===================================  ======  ========================  ======================  ======================

Release 1.7's RTL fails exactly the trials in which the leader under the
old value was already r + 1 at W-1, and passes every other bench run. The
new RTL passes all twelve bench runs of the configuration and the extra
seeds and periods above. ``enable_lost`` runs in the comma list after
``cut_restart``, so the bench stays within twelve runs and the 20,000-cycle
watchdog of a run.

The new scene reached three faults of the scoreboard, seen on both RTLs and
mended in the same commit: a word placed at the edge of a read that makes
its chip lost is placed before the loss, so only a later word ends the
model's doubt about that chip; a count that an opening the model cannot tell
may have skipped is now read both with every chip ready and by the usual
rule; and a chip's latest placement from the unplaced state now counts as
at or below the read pointer once the pointer has reached it, as the
interface specification says, which a chip placed 2,048 counts earlier
needs. The mutation check's survivors are unchanged (mutants 7 and 101,
``tb/pending``).

Layout
------

The layouts repeat exactly at 4 threads: release 1.7 rebuilt at 96c0170 on
this machine (run ``rebuild-1.7``) gave the same global-route overflow as its
record (2,855 / 2,789 and 2,381 / 2,394). The new RTL was laid out once with
release 1.7's flow and settings, and the recorded runs are on those builds.
Its synthesis has 6 more cells in the base revision and 46 fewer in the
grade (sign-off's count), yet the global route came out differently:

=========================  ==============  ==============  ==============  ==============
Run                        Base overflow   Base setup      Grade overflow  Grade setup
=========================  ==============  ==============  ==============  ==============
``signoff-base-1.7``       2,855 / 2,789   +0.788          2,381 / 2,394   +0.351
``signoff-base-1.8``       3,344 / 3,357   +0.698          2,960 / 2,920   +0.371
=========================  ==============  ==============  ==============  ==============

Overflow is given for the last iteration and the final pass of the route
log, setup from sign-off. The overflow lies in the mouths of channels 1 to
3, as in every release, and detailed routing ends with the 264 markers at
the notch's stream pins only. No setting was changed to chase it: release
1.7 saw the overflow move by up to a factor of two between layouts with
small changes, and the change here is one gate on the read decision.

=================================  =================================
Release 1.7, base                  Release 1.8, base
=================================  =================================
.. image:: congestion_1_7.png      .. image:: congestion_1_8.png
=================================  =================================

=================================  =================================
Release 1.7, grade                 Release 1.8, grade
=================================  =================================
.. image:: congestion_1_7_150.png  .. image:: congestion_1_8_150.png
=================================  =================================

The worst setup endpoints
-------------------------

From ``make setup-gap`` (sign-off's timing at the slow corner, mode func):

* Base: SRAM reads into ``g_chip[5].u_port.read_word[1]`` at +0.697 ns,
  then reads into chips 4, 5 and 0; the alignment's leader register follows
  at +0.829 ns (sixth).
* Grade: the enable of chip 3's receiver clock gate at +0.371 ns.

Release 1.7 against 1.8
-----------------------

========================================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                                    Base 1.7         Base 1.8         ECO 1.7          ECO 1.8          Grade 1.7        Grade 1.8
========================================  ===============  ===============  ===============  ===============  ===============  ===============
Cells at synthesis                        32,747           32,753           32,747           32,753           32,759           32,713
Cell area (um2)                           694,033          693,426          694,623          694,015          702,608          709,472
Setup, slow (ns)                          +0.788           +0.698           +0.746           +0.698           +0.351           +0.371
Hold, slow / fast (ns)                    0.221 / 0.089    0.157 / 0.052    0.221 / 0.089    0.157 / 0.052    0.192 / 0.085    0.241 / 0.092
Core reset recovery / removal (ns)        3.805 / 0.654    4.244 / 0.430    3.805 / 0.654    4.244 / 0.430    3.413 / 0.638    3.243 / 0.579
Stream in, setup / hold (ns)              1.746 / 0.089    1.894 / 0.052    0.746 / 0.089    0.894 / 0.052    0.451 / 0.085    0.371 / 0.103
Frame out, setup / hold (ns)              3.371 / 0.123    3.327 / 0.145    2.348 / 0.182    2.334 / 0.185    2.075 / 0.117    2.102 / 0.178
Downlink, setup / hold (ns)               13.030 / 0.171   12.998 / 0.158   the same         the same         13.098 / 0.185   13.050 / 0.193
Frame through slow view (ns)              +1.312           +1.306           +0.288           +0.313           +0.040           +0.117
Stream / frame pins with a delay cell     0 / 0            0 / 0            0 / 0            0 / 0            0 / 0            0 / 0
Clock mean arrival, slow (ns)             2.041            1.998            2.041            1.998            2.021            1.973
Clock insertion / skew, slow (ns)         2.35 / 0.53      2.28 / 0.54      2.35 / 0.53      2.28 / 0.54      2.29 / 0.51      2.25 / 0.51
Delay cells in the clock network          45               44               45               44               44               42
Worst data slew, slow (ns)                0.800            0.866            0.800            0.866            0.934            0.945
Power, sign-off (mW)                      52.31            52.21            52.34            52.24            56.55            56.86
Power, access-pattern count (mW)          59.76            59.66            \-               \-               64.79            65.11
Static IR drop                            0.13%            0.11%            0.13%            0.11%            0.11%            0.15%
Overflow, last iteration / final pass     2,855 / 2,789    3,344 / 3,357    unchanged        unchanged        2,381 / 2,394    2,960 / 2,920
Spare reach (um)                          161.2            172.6            161.2            172.6            174.4            164.3
ECO cells added or moved                  \-               \-               65 (0.14%)       65 (0.14%)       \-               \-
========================================  ===============  ===============  ===============  ===============  ===============  ===============

Sources: sign-off's report.json (cells, area, setup, hold, mean arrival,
power, IR), ``make port-slack``, ``make view-arcs``, ``make reset-report``,
``make port-cells``, ``make clock-report``, ``make data-slews``,
``make power-budget``, ``make spare-reach``, ``make eco-disturbance`` and the
route log, all on the builds of the recorded runs. Latency (8 cycles) and
throughput (3.0 cycles a bunch) are unchanged, from the bench in every run.
The ECO's clock tree is unchanged (``make eco-clock-tree``).

Targets missed
--------------

* Cell area: over release 1.4's 640,162 / 640,752 / 645,698 um2 at every
  level; the grade is 6,864 um2 over release 1.7.
* Overflow: base 3,344 / 3,357 and grade 2,960 / 2,920 tracks, against
  release 1.4's aims of about 1,400.

Figures that moved the wrong way
--------------------------------

All stay inside their limits.

* Setup of the 137.5 MHz revisions +0.788 to +0.698 ns (base) and +0.746 to
  +0.698 ns (ECO); both stay above the aim of +0.495 ns.
* Hold at the fast corner 0.089 to 0.052 ns in the 137.5 MHz revisions, at
  the stream inputs.
* Core reset removal 0.654 to 0.430 ns (base) and 0.638 to 0.579 ns (grade),
  and the grade's recovery 3.413 to 3.243 ns.
* Stream setup of the grade 0.451 to 0.371 ns, and frame setup of the base
  and ECO by 0.04 and 0.01 ns.
* Worst data slew 0.800 to 0.866 ns (base, ECO) and 0.934 to 0.945 ns
  (grade), under the 1.0 ns limit.
* The 137.5 MHz revisions' spare reach 161.2 to 172.6 um, under 181 um.
* The grade's cell area (+6,864 um2), power by sign-off (+0.31 mW) and IR
  drop (0.11 to 0.15%), and the overflow of both levels (Layout, above).

Not checked
-----------

The power goals stay open in ``tb/pending`` for every level: the count from
the access pattern gives 59.66 mW at 137.5 MHz (goal 52.9 mW) and 65.11 mW
in the grade (goal 57.7 mW), where sign-off's pricing meets them. The
'tool:' rows were tried again with sign-off 1.6d on the rebuilt release 1.7
base revision (``signoff run --only power``): 52.31 mW with 31.38 mW in the
SRAMs, the same pricing as before, so the rows stand. The edge probe
``edge_random`` draws offsets 0 only. Density and fill, the inside of the
SRAMs and glitch power are not checked, as in earlier releases. No ECO
script or metal-change patch of earlier releases became unneeded with this
layout: ``eco/eco.tcl`` runs unchanged on the new base.
