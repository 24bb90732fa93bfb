Clock pads: taps delayed by a lane in place of delay-cell pads
==============================================================

One attempt (run ``clock-lanes``) to replace the delay-cell pads that
``flow/clock_balance.tcl`` puts ahead of the early taps on the trunk. The
idea was to delay those taps by where they hang on the trunk instead. The
change meets the limits and removes most of the clock network's delay cells,
but the base revision's mean arrival at the slow corner did not fall, so it
was not committed (Judgement). The patch stays out of the flow.

Where the delay cells were
--------------------------

This comes from our rebuild of release 1.4's flow at e2d9561 (``make gds
views clock-report``, 4 threads), which gave the recorded figures again: 54
delay cells, a mean of 2.068 ns, 2.329 ns of insertion and 0.519 ns of skew.
In ``build/conc/7_cts.odb`` the 54 ``sg13g2_dlygate4sd1_1`` are split like this:

* 33 are pads of register and gate taps. The four west register taps need
  about 1.07 ns after their segment driver and take five each. The east
  register taps take two or three, and the gate taps one.
* 16 are pads of the four SRAM taps, four each (0.87 ns).
* 5 are gate pads.

Each pad gives 0.20 to 0.24 ns. Every tap had a chain of its own, even where
five taps at the same branch height needed nearly the same delay.

Wire alone cannot give that delay. Moved 100, 200 and 400 um further from
its feed, ``clock_tap_west_channel3_srams`` came 0.12, 0.26 and 0.52 ns later
at its SRAMs. But its sink slew rose to 0.19, 0.25 and 0.38 ns, against the
0.2 ns aim, and most of that delay came from the weak pad driving the wire.
Hung from a ``sg13g2_buf_16`` segment driver, a wire buys far less.

What was tried
--------------

Each branch height gets a *lane*: a chain of small buffers in the trunk's
lane. It starts at the segment net of the first tap that needs it. The stages
stand ``CTS_LANE_STEP`` = 50 um above and below the branch height in turn.
Each stage therefore drives 100 um of wire to the next stage and 50 um to
each tap hung from it, and that wire adds to the stage's delay.

A tap that is short of its target moves one stage further along its lane. It
keeps the move only if it lands nearer its target and no more than
``CTS_LANE_PASS`` = 0.03 ns past it. Taps at one height share the stages, and
a stage is added only when the last one is not late enough. Stages are
``sg13g2_buf_2``, made ``sg13g2_buf_4`` where a hung tap would pass the
0.2 ns slew limit. A tap still short at the end takes ``sg13g2_buf_1`` pads
as before. The register, gate and SRAM taps go through the lane. The frame
tap, the pin tap and the gate pads are as before.

Two earlier settings failed on the placement estimate:

* ``sg13g2_buf_1`` stages (about 0.2 ns each) overshot the gate taps. The
  latest register moved from 2.346 to 2.406 ns, and the gate matching then
  padded 33 gates (it padded 5 before). The SRAM taps of channels 3 and 2 also
  stayed early, because the shared weak stages were over the slew limit.
* ``sg13g2_buf_2`` stages with no limit on overshoot still padded 33 gates.

The limit on overshoot, with the ``sg13g2_buf_1`` pads finishing the match,
kept the latest register at 2.347 ns and the gate pads at 9. That setting was
built through to the end. It gave 23 lane stages in four lanes at the base
level and 24 in the grade.

Results
-------

Each pair of columns comes from the same flow at the same thread count:
e2d9561 against e2d9561 with the lanes. The clock figures are ``make
clock-report`` on the hand-off views' SPEF, with the mean over the 4,820
register clock pins. Setup and hold are the ``report_worst_slack`` lines: the
clock tree stage's last, the route stage's last (after detailed routing) and
the ECO stage's last.

=========================================  ===============  ===============  ===============  ===============
Figure                                     Base, 1.4 flow   Base, lanes      Grade, 1.4 flow  Grade, lanes
=========================================  ===============  ===============  ===============  ===============
Delay cells in the clock network           54               9                77               18
Clock network cells, all                   1,164            1,146            1,181            1,150
Mean arrival, slow / typ / fast (ns)       2.068/1.294/     2.069/1.292/     2.263/1.412/     2.253/1.403/
                                           0.856            0.852            0.929            0.921
Insertion, slow / typ / fast (ns)          2.329/1.450/     2.288/1.422/     2.545/1.592/     2.544/1.588/
                                           0.950            0.932            1.046            1.042
Skew, slow / typ / fast (ns)               0.519/0.316/     0.484/0.301/     0.566/0.375/     0.565/0.372/
                                           0.216            0.200            0.262            0.259
SRAM clock pins, slow (ns)                 1.810-1.836      1.804-1.851      2.033-2.080      1.991-2.089
Setup / hold, clock tree stage (ns)        +0.83/+0.10      +0.74/+0.10      +0.20/+0.10      +0.24/+0.10
Setup / hold, routed (ns)                  +0.84/+0.06      +0.81/+0.06      +0.30/+0.03      +0.29/+0.07
Setup / hold, ECO stage (ns)               +0.84/+0.06      +0.81/+0.06      +0.41/+0.05      +0.42/+0.07
Frame pins driven by a delay cell          not run          not run          25 (fails)       0 (passes)
Stream pins through a delay cell           not run          not run          3                20
=========================================  ===============  ===============  ===============  ===============

The delay cells that remain with the lanes are the gate pads: 9 at the base
level and 18 in the grade. No tap on the trunk has a delay cell. The grade
ran ``make LEVEL=conc_150 gds views clock-report port-cells``. Its
``port-cells`` fails on the 1.4 flow (25 frame pins, as in the release
record) and passes with the lanes. There the frame registers take
``sg13g2_buf_1`` drivers at all 65 pins, but 20 stream pins take a hold delay
cell (the limit is 26), and the worst stream hold is +0.082 ns against
+0.136 ns.

Judgement
---------

The brief keeps the change only if both the clock network's delay cells and
the mean arrival fall, with skew within 0.6 ns at every corner and insertion
at most 2.7 ns.

* Delay cells fell at both levels, from 54 to 9 and from 77 to 18.
* Skew and insertion stay inside their limits and improve slightly.
* In the grade, the mean fell by 0.010 ns at the slow corner.
* At the base level, the mean at the slow corner rose by 0.001 ns (2.068 to
  2.069), though it fell by 0.002 and 0.004 ns at the typical and fast
  corners.
* Routed setup at the base level fell by 0.03 ns.

The mean hardly moves because the lanes change how taps reach their target,
not the target itself, which is still the latest register or gate tap as
built. The change therefore fails the rule at the base level and was not
committed.

Two side effects would need a look before any second attempt. On the good
side, the grade loses its 25 frame-pin delay cells. On the bad side, its
stream pins with a delay cell rise from 3 to 20, although the stream
registers' latest clock arrival at the fast corner barely moves (0.891 ns
against 0.889 ns). The cause was not examined.
Lowering the mean would need a lower target, for example register and gate
taps aimed under the latest tap. That is a different change and was not
tried here.
