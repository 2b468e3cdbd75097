Power grid drop estimate
========================

The grid was sized with an estimate of the static drop on the placed 96-entry design, run in the place-and-route
session at the typical corner with a uniform activity of 0.2 for every net and the macros' own Liberty power (about
5 mW each, against the 2 mW that sign-off adds). The sources were the planned feed points, where the core's M9 straps
cross the block's M8 straps every 40 um for each rail. These figures are estimates for the grid design only and are
not the sign-off figure.

Cause
-----

The first grid (M7 straps 0.544 um wide at 10.8 um, M8 straps 1.6 um wide at 20 um) dropped 19% at a few rail ends in
the macro channels, where the rows between the macro halos and the west strip run past their last M5 strap::

    PHY_EDGE_ROW_262_1_Right_1797,VDD,M1,28.2420,73.7100,0.566378

Fix
---

Rail ends are now fed by short straps (pdngen -feed_rail_ends), and the M8 straps were brought to a 10 um pitch, which
costs no signal tracks because signals stop at M7. The worst remaining cells are the two slice clock-gate AND gates,
which drive about 3,200 clock pins each before the clock tree exists.

==============================  ===================  ==================  ==================  ==================
Grid (M7 pitch, M8 pitch)       10.8 um, 20 um       10.8 um, 20 um      10.8 um, 10 um      5.4 um, 10 um
Rail ends fed                   no                   yes                 yes                 yes
==============================  ===================  ==================  ==================  ==================
Worst drop, VDD                 19.1%                9.4%                8.7%                8.3%
Average drop, VDD               0.63%                0.64%               0.35%               0.26%
Worst macro pin, VDD            not read             3.7%                2.9%                2.4%
==============================  ===================  ==================  ==================  ==================

The third column was kept. The fourth costs a fifth of the M7 tracks for 0.5 points at the macros.

What was not checked
--------------------

No drop was computed with the workload's activity or behind a clock tree. Sign-off's drop analysis, with 2 mW a macro
and the bench's activity, is the measurement, and it has not run yet.
