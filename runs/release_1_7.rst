Release 1.7: RTL repairs and a new layout
=========================================

This record covers the sign-off of commit 769e110. Release 1.7 freezes new
RTL, with three faults of release 1.6's RTL against the requirements and the
interface specification repaired, and lays out every level again: the base
revision, the ECO on the new base (frame pins on the north edge, 3.6 ns
budgets, the same disturbance and frozen-clock-tree limits) and the 150 MHz
grade. The limits are release 1.6's. The build folder was emptied
(``make clean``), the base revision and the grade were laid out side by side
at 4 threads each, the ECO ran on the new base, and then
``make signoff-base``, ``make signoff-eco`` and
``make LEVEL=conc_150 signoff-base`` ran side by side with
``SIGNOFF_FLAGS=--record`` and ``SIGNOFF_JOBS=5``. The layouts repeat
exactly: the recorded base and grade have the same DEF as the preview
layouts of run ``scan-tree``.

Verdicts
--------

======================  =====================================================================
Run                     Verdict line
======================  =====================================================================
``signoff-base-1.7``    SIGNOFF PASS conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
``signoff-eco-1.7``     SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
``signoff-150-1.7``     SIGNOFF PASS conc_150: 30 passed; not applicable: rebuilt, levels, faults, record
``release-base-1.7``    SIGNOFF PASS conc: 30 passed; not applicable: frozen, rebuilt, levels, faults
``release-eco-1.7``     SIGNOFF PASS conc_eco: 31 passed; not applicable: rebuilt, levels, faults
``release-150-1.7``     SIGNOFF PASS conc_150: 31 passed; not applicable: rebuilt, levels, faults
======================  =====================================================================

Every own check of ``make signoff-base`` (both levels) and
``make signoff-eco`` passed on the same builds, and each check with a
damaged input failed on it as it must. The three release runs
(``signoff run --release``, own output folders) ran side by side on the
same builds afterwards. The power goals stay open in ``tb/pending`` with
their 'tool:' reasons (Not checked, below), and each of the six runs notes
that nothing fails under the power row, since sign-off's own pricing meets
the goal.

The RTL repairs
---------------

Stubs at chip edges. The finders owned a seed on the far chip only when its
window reached the boundary centre (11), the filter dropped every chip stub
at addresses 250 to 252 or 0 to 2 whose edge seed strip was set, and a
finder stub always replaced the chip stub of the same address. Now:

* a finder owns a seed whose window reaches the other chip, or, where a
  correlation run crosses the edge, the part of it that the seed's chip sees
  (centres 8 to 14);
* a seed across the edge is the finder's alone, and a single strip at the
  edge that does not cross it is a side seed;
* the filter drops a chip stub only when its chip saw it cut: its seed
  continues on the next chip, or its partner (address + bend + the finder's
  offset) is the chip's part of a correlation run across the edge, which the
  finder of that edge reports in seven bits;
* where a finder stub and a chip stub describe one seed, the nearer partner
  stays, the chip's on a tie of equal or lower centre.

The interface specification (Boundary finders, Duplicate filter) gives the
rules and names the cases that the six edge strips cannot decide. The rules
assume that the finders' offsets equal the chips'.

The read after a chip_enable write. The leader register loaded at W from the
enables before W, so the read decided at W+1 followed the counts of the
chips that the write disabled. The leader and the opening test now load at
W from the enables that hold after W.

Frames across resyncs and reopenings. An opening moved the read pointer to
its first word's count and skipped up to 15 counts. Only reads move the
pointer now, and the counts below an opening count are read as empty
frames with every chip ready.

Bench tests, each failing on release 1.6's RTL and passing now:

======================  =====================================================================
Test                    What it shows
======================  =====================================================================
``edge_stubs``          The seven scenes a to d' of the failing cases, three bunches each,
                        judged against the whole-module search and slot by slot. On release
                        1.6's RTL every scene failed.
``edge_random``         400 random bunches at the edges. Over 40 seeds (16,000 bunches) 179
                        differ from the whole-module search, 80 with a chip stub seen cut
                        beside a run the finder cannot see whole and 97 with more matched
                        owned seeds than finder slots, none outside the named cases.
``edge_offsets``        Cut chip stubs, full finder slots and ownership at every boundary
                        and offset; it catches four finder mutants that no run caught.
``enable_read``         40 write timings; 11 to 15 place chip 0 again at r just before W at
                        either period. On release 1.6's RTL 14 reads came early and 11 lost
                        chip 0's word (24 timings).
``frame_numbers``       Four resyncs and four reopenings, frames numbered from each marked
                        frame. On release 1.6's RTL 54 frames were misnumbered.
======================  =====================================================================

Sign-off allows twelve bench runs, so a run can now name several tests
(``+test=boundary,edge_stubs,edge_random,edge_offsets`` and
``+test=inflight,enable_read,frame_numbers``), each from power-up with its
own scoreboard. At the grade's period the scoreboard could not follow
openings that its undecided lost flags hid; the scoreboard's changes are in
commit 6527ec9. The boundary test's sweeps that gave the finders another
offset than the chips now give both the same, as the rules require.

Layouts on the way
------------------

Preview layouts, one change each, from the layouts' own timing after the
routed repair (worst setup) and the global route (overflow of the last
iteration and the final pass):

=====================================================  ==============  ===========  ==============  ===========
Change (run)                                           Base overflow   Base setup   Grade overflow  Grade setup
=====================================================  ==============  ===========  ==============  ===========
Release 1.6 (``signoff-base-1.6``)                     1,432 / 1,345   +0.82        1,295 / 1,335   +0.37
Cut checks in the finders, each chip's stubs routed
to both its finders (``rtl-finder-cuts``)              about 4,100     not routed   \-              \-
Cut checks in the filter (``rtl-filter-cuts``)         2,720 / 2,689   +0.72        4,094 / 4,316   +0.29
Ownership by the other chip or a cut part
(``ownership``)                                        5,448 / 5,388   +0.52        3,136 / 3,121   +0.18
Finders report the runs across their edge
(``finder-flags``)                                     2,943 / 3,216   +0.59        3,619 / 3,742   +0.33
Filter registers in the group regions
(``filter-regions``, not kept)                         4,774 / 4,742   +0.51        5,750 / 5,838   +0.20
Scan enable tree by location (``scan-tree``)           2,855 / 2,789   +0.73        2,381 / 2,394   +0.35
=====================================================  ==============  ===========  ==============  ===========

The overflow lies in the channel mouths, in channels 1 and 2 above all, as in
every release; the new RTL adds 2,378 cells (32,755 against 30,377 at
synthesis), most of them in the filter's cut checks and bend comparisons.
A small change moves the overflow by up to a factor of two between preview
layouts (``ownership`` against ``rtl-filter-cuts``), so only the changes
with a cause were kept. Giving the filter's registers to the group regions
(``filter-regions``) drew more wires to the mouths and was taken back.

The first full sign-off of the new RTL (on the layouts of ``finder-flags``,
not recorded) failed two checks. Its electrical check found three SCE pins
of chip 5's read registers at 2.562 ns of slew against 2.507 ns: the scan
enable tree that design-rule repair had built joined four read registers at
the west end of channel 2 with loads 1,100 um east of them on 1,400 um of
wire. The scan enable now gets a tree of the reset trees' kind after the
chains are stitched (719 buffers for 5,014 loads, against the repair's 874
buffers and inverters). Its bench failed at the grade's period, which the
scoreboard changes above answer.

Congestion
----------

=================================  =================================
Release 1.6, base                  Release 1.7, base
=================================  =================================
.. image:: congestion_1_6.png      .. image:: congestion_1_7.png
=================================  =================================

=================================  =================================
Release 1.6, grade                 Release 1.7, grade
=================================  =================================
.. image:: congestion_1_6_150.png  .. image:: congestion_1_7_150.png
=================================  =================================

Detailed routing ends with the 264 markers at the notch's stream pins only,
as in every release, and sign-off's routing check, DRC and LVS pass.

The worst setup endpoints
-------------------------

From ``make setup-gap`` (sign-off's timing at the slow corner, mode func):

* Base: ``u_stub_pipe.u_filter.boundary_kept[7]`` +0.787 ns (a
  ``sg13g2_nand4_1`` driving 30.8 fF at 0.624 ns of slew; +1.010 ns on the
  nominal extraction), the filter's new bend comparison, then SRAM reads into
  the read registers from +0.802 ns.
* Grade: SRAM reads into ``g_chip[1].u_port.read_word[12]`` and ``[23]`` at
  +0.350 ns, the grade's floor, then reads into chip 7's read registers.

Release 1.6 against 1.7
-----------------------

========================================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                                    Base 1.6         Base 1.7         ECO 1.6          ECO 1.7          Grade 1.6        Grade 1.7
========================================  ===============  ===============  ===============  ===============  ===============  ===============
Cells at synthesis                        30,369           32,747           30,369           32,747           \-               32,759
Cell area (um2)                           662,372          694,033          662,962          694,623          664,769          702,608
Setup, slow (ns)                          +0.822           +0.788           +0.822           +0.746           +0.370           +0.351
Hold, slow / fast (ns)                    0.144 / 0.069    0.221 / 0.089    0.145 / 0.069    0.221 / 0.089    0.250 / 0.062    0.192 / 0.085
Core reset recovery / removal (ns)        4.270 / 0.445    3.805 / 0.654    4.270 / 0.445    3.805 / 0.654    3.678 / 0.506    3.413 / 0.638
Stream in, setup / hold (ns)              1.899 / 0.069    1.746 / 0.089    0.899 / 0.069    0.746 / 0.089    0.370 / 0.111    0.451 / 0.085
Frame out, setup / hold (ns)              3.272 / 0.143    3.371 / 0.123    2.271 / 0.191    2.348 / 0.182    1.805 / 0.181    2.075 / 0.117
Downlink, setup / hold (ns)               13.176 / 0.110   13.030 / 0.171   the same         the same         13.212 / 0.090   13.098 / 0.185
Frame through slow view (ns)              +1.161           +1.312           +0.166           +0.288           -0.181           +0.040
Stream / frame pins with a delay cell     0 / 0            0 / 0            0 / 0            0 / 0            0 / 0            0 / 0
Clock mean arrival, slow (ns)             2.091            2.041            2.091            2.041            1.969            2.021
Clock insertion / skew, slow (ns)         2.39 / 0.56      2.35 / 0.53      2.39 / 0.56      2.35 / 0.53      2.27 / 0.55      2.29 / 0.51
Delay cells in the clock network          69               45               69               45               46               44
Worst data slew, slow (ns)                0.778            0.800            0.778            0.800            0.743            0.934
Power, sign-off (mW)                      51.51            52.31            51.54            52.34            56.07            56.55
Power, access-pattern count (mW)          59.02            59.76            \-               \-               64.38            64.79
Static IR drop                            0.17%            0.13%            0.17%            0.13%            0.09%            0.11%
Overflow, last iteration / final pass     1,432 / 1,345    2,855 / 2,789    unchanged        unchanged        1,295 / 1,335    2,381 / 2,394
Spare reach (um)                          169.7            161.2            169.7            161.2            163.2            174.4
ECO cells added or moved                  \-               \-               65 (0.15%)       65 (0.14%)       \-               \-
========================================  ===============  ===============  ===============  ===============  ===============  ===============

Sources: sign-off's report.json (cells, area, setup, hold, mean arrival,
power, IR), ``make port-slack``, ``make view-arcs``, ``make reset-report``,
``make port-cells``, ``make clock-report``, ``make data-slews``,
``make power-budget``, ``make spare-reach``, ``make eco-disturbance`` and the
route log. Latency (8 cycles) and throughput (3.0 cycles a bunch) are
unchanged, from the bench in every run. The ECO's clock tree is unchanged
(``make eco-clock-tree``).

Targets missed
--------------

* Cell area: over release 1.4's 640,162 / 640,752 / 645,698 um2 at every
  level, and now over release 1.6's by 31,661 / 31,661 / 37,839 um2, which
  the new RTL's 2,378 cells and their repairs take.
* Overflow: base 2,855 / 2,789 and grade 2,381 / 2,394 tracks, about twice
  release 1.6's and release 1.4's aims (Layouts on the way).

Figures that moved the wrong way
--------------------------------

* Setup of the 137.5 MHz revisions +0.822 to +0.788 ns (base) and +0.746 ns
  (ECO), and of the grade +0.370 to +0.351 ns, at its floor. The base's worst
  path is now the filter's bend comparison.
* Core reset recovery 4.270 to 3.805 ns (base) and 3.678 to 3.413 ns
  (grade), and the stream setup of the 137.5 MHz revisions 1.899 to
  1.746 ns and 0.899 to 0.746 ns. All stay inside their limits.
* The grade's worst data slew 0.743 to 0.934 ns, under the 1.0 ns limit.
* The grade's spare reach 163.2 to 174.4 um, under 181 um.
* Power by sign-off +0.80 mW (base) and +0.48 mW (grade), with the new cells.

The base revision's clock now meets both aims (mean arrival 2.041 against
2.055 ns, 45 delay cells against 54), and the grade's frame outputs through
the slow view have positive slack (+0.040 ns).

Not checked
-----------

The power goals stay open in ``tb/pending`` for every level: the count from
the access pattern gives 59.76 mW at 137.5 MHz (goal 52.9 mW) and 64.79 mW
in the grade (goal 57.7 mW), where sign-off's pricing meets them. The edge
probe
``edge_random`` draws offsets 0 only; ``edge_offsets`` covers the other
offsets with directed scenes. Density and fill, the inside of the SRAMs and
glitch power are not checked, as in earlier releases. No ECO script or
metal-change patch of earlier releases became unneeded with this layout:
``eco/eco.tcl`` runs unchanged on the new base.
