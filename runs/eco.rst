ECO revision: frame pins on the north edge and the final port budgets
=====================================================================

This record covers the ECO run of ``make signoff`` at commit 15333fa (run
``signoff-eco``): ``eco/eco.tcl`` on the final routed database of the base
revision (run ``signoff-base``), its sign-off on ``signoff/conc_eco.toml``
and its own checks. The plan and its review are in the specification (ECO)
and the design review (ECO plan).

What the script did
-------------------

It held the clock tree (every clock net and the cell driving it marked
dont_touch), removed the fill, moved the 65 frame pins to the north edge's
east half in the proposed order (``frame_valid`` at x = 1621.44 um, then
``frame_data[63]`` down to ``[0]`` westward at 1.92 um, on Metal2), and put
a new port buffer (``eco_frame_<port>_buffer``, ``sg13g2_buf_2``) under each
pin in the two rows that the base revision keeps free for them. With every
base cell locked, legalization moved only the new buffers, by at most 4.5 um.
The 65 port nets and the 65 nets from the old port buffers to the new ones
were routed incrementally; the wire from an old buffer on the east edge to
its new buffer spans 128 um on average and 242 um at most
(``frame_data[2]``). Detailed routing ended with the 264 markers at the notch
that every route of this block leaves (``runs/routing.rst``) and no other.
Timing with the ECO's constraints then read +1.00 ns of setup and +0.06 ns of
hold, both positive, so no repair round ran and no other cell was added. The
script takes about 20 s.

Routed timing of the port groups under the revised budgets, from the
script's own extraction (``build/conc_eco/logs/eco.log``)::

    scene      check   stream inputs  frame outputs
    slow       setup           2.275          2.337
    slow       hold            0.245          0.391
    fast       setup           2.951          2.997
    fast       hold            0.089          0.128

Disturbance and clock tree
--------------------------

Both are read from the two final DEFs (``make eco-disturbance`` and ``make
eco-clock-tree``). Fill is left out; decoupling cells count when added,
moved or removed, but not in the base for the limit::

    base cells (fill left out): 66521, of which 26268 decoupling
    ECO cells (fill left out):  66586
    added:                 65  eco_frame_data_0_buffer eco_frame_data_10_buffer ... and 55 more
    removed:                0
    moved:                  0
    resized in place:       0
    added, removed or moved: 65 of 40253 = 0.16%, limit 2% = 805
    PASS: disturbance within the limit

    base clock tree: 1047 clock cells, 1049 clock nets, 5920 pins on them
    ECO clock tree:  1047 clock cells, 1049 clock nets, 5920 pins on them
    PASS: every clock cell keeps its master, place and orientation, and every clock net its driver and sinks

Each check was seen to fail on a damaged copy of the ECO's DEF in the same
run (``make eco-bad-inputs``): a copy with the clock root buffer moved by
10 um failed the clock tree comparison, and a copy with 3% of the logic cells
moved by 10 um failed the count. The ECO's port budget check failed on the
base constraints (stream inputs at 2.6 ns against 3.6) and the floorplan
check with the frame pins expected on the north edge failed on the base
revision's DEF.

Sign-off
--------

The sign-off command's own frozen check on ``signoff/conc_eco.toml``, which
starts from the base revision's final DEF and keeps ports, logic, clock tree,
placement, pins, pin order and outline, with only the 65 frame pins excepted,
passed::

    PASS  frozen       8 of 8 items passed, 369 s
            note: pins: frozen.except allows 65 changes
            note: pin_order: frozen.except allows 65 changes

The locked limits name the stream and frame ports first, with the base
budgets, and the first entry that names a port binds, so the sign-off
command's port check held the ECO's constraints to at least 2.6 and 2.9 ns.
Our own check (``make eco-port-budgets``) holds them to 3.6 ns and passed:
every stream input and frame output has 3.6 ns outside the block in the
timing tool.

The recorded run (``make signoff SIGNOFF_FLAGS=--record``, sign-off part
48 minutes, most of it in DRC) gave SIGNOFF PASS with 30 checks passed,
and wrote its figures to ``runs/signoff.csv`` under ``conc_eco``. Its
figures against the base revision's run on the same commit:

===============================  ==============  ==============
Figure                           signoff-base    signoff-eco
===============================  ==============  ==============
Setup slack, func, slow          +0.828 ns       +0.828 ns
Hold slack, fast                 +0.061 ns       +0.061 ns
Stream inputs, setup slow        +3.166 ns       +2.166 ns
Frame outputs, setup slow        +3.436 ns       +2.475 ns
Frame outputs, hold fast         +0.144 ns       +0.195 ns
Cells added / moved / removed                    65 / 0 / 0
Nets rerouted                                    130
Clock arrival, clk, slow (mean)  1.908 ns        1.909 ns
Static IR drop, VDD              0.253%          0.261%
Power, workload                  58.69 mW        58.72 mW
Wire length                      3.351 m         3.360 m
===============================  ==============  ==============

Its verdict lines (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  placement    3 of 3 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 139 s
    PASS  bench        15 of 15 items passed, 141 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  macros       7 of 7 items passed, 178 s
    PASS  crossings    6 of 6 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 224 s
    PASS  slack        36 of 36 items passed, 228 s
    PASS  corners      12 of 12 items passed, 232 s
    PASS  gatesim      22 of 22 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 345 s
    PASS  frozen       8 of 8 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 417 s
    PASS  constrained  19 of 19 items passed, 417 s
    PASS  clocks       16 of 16 items passed, 417 s
    PASS  sdc          23 of 23 items passed, 420 s
    PASS  power        4 of 4 items passed, 421 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  routing      6 of 6 items passed, 1035 s
    PASS  lvs          10 of 10 items passed, 1229 s
    PASS  drc          3 of 3 items passed, 2873 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS conc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
