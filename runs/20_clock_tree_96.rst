Clock tree at 96 entries
========================

The specification allows 150 ps of insertion delay on ``clk`` at the slow corner and 30 ps of skew. The first
layout at 96 entries, built with the tree of release 1.0 (LVT buffers BUFx12, BUFx16f and BUFx24 under a BUFx24
root), ended at 264.2 ps of insertion delay and 19.1 ps of spread (``6_final_clock.rpt`` of ``build/flow96`` at commit
67e6474). That is 26 ps more than at 64 entries, for a core 24 um wider.

Trials
------

``flow/cts_trials.tcl`` builds one tree on the placed database and times it before repair, the same way the clock
tree stage does, without writing a database. Each trial changes one thing that the breakdown of the latest clock
path pointed at. They ran with ``CTS_TRIAL=NAME FLOW_DIR=build/flow96b`` on the 96-entry placement of commit 4b9c576,
three threads each. Figures are in ps, insertion and spread at the slow corner.

==============================================  =========  ======  ========  ==============  =======
Tree                                            Insertion  Spread  Setup SS  Hold FF (min)   Buffers
==============================================  =========  ======  ========  ==============  =======
LVT buffers, as in release 1.0 (``lvt``)        272.9      12.9    +20.5     -31.4           285
SLVT buffers (now the stage's own)              243.2      16.9    +32.6     -29.8           253
Leaves of up to 64 registers over 60 um         275.1      14.3    +22.7     -31.7           237
Buffers 120 um apart, softer slew aim           267.5      17.0    +15.4     -38.2           248
==============================================  =========  ======  ========  ==============  =======

Cells take most of the time, so the fastest threshold voltage gave the most: 30 ps less insertion delay, 12 ps more
setup slack, and hold no worse before repair. Fuller leaves saved 48 buffers but no level, because the slice gates'
branches already end in leaves of about 56 registers. Longer reaches between buffers saved 5 ps of insertion and cost
5 ps of setup and 7 ps of hold.

The SLVT tree was adopted for both sizes at commit 8bba3c9. The SLVT INVBUF views are read by every stage, and the
SLVT cells are on the don't-use list except for the clock buffers while the tree is built, so repair never picks
them. The fill step now has SLVT fillers for the rows beside the tree's cells.

Result
------

==========================  ==================  ==================  ==================  ==================
Final layout                64 entries, LVT     64 entries, SLVT    96 entries, LVT     96 entries, SLVT
==========================  ==================  ==================  ==================  ==================
Insertion delay (ps)        238                 213.6               264.2               231.1
Spread over every pin (ps)  15.3                19.7                19.1                13.7
Setup, flow (ps)            +28.3 (sign-off)    +23.4               +25.4               +26.9
Hold, flow (ps)             +8.8 (sign-off)     +11.0               +10.4               +10.7
SLVT share                  0%                  0.33%               0%                  0.37%
==========================  ==================  ==================  ==================  ==================

The 64-entry LVT column is release 1.0's (runs record "Release 1.0"). The other columns are the flow's own reports
of ``build/flow`` at commit 8bba3c9 and of ``build/flow96`` and ``build/flow96b``.

The latest pin at 96 entries is a register of the thread 0 slice. Its clock passes the port's driver, the root
(BUFx24), one repeater (BUFx16f), the slice gate (ICGx3), and three levels below the gate (BUFx24, BUFx16f and a
BUFx12 leaf of 56 registers), seven stages of 23 to 42 ps each. The slice gate alone clocks 3,369 registers (a count
of the final database), so it needs those three levels. With stages of 25 to 40 ps, 150 ps leaves room for about four stages from the pin,
and no tree built here has come near that. The insertion delay stays pending at both sizes, with 213.6 and 231.1 ps
as the best figures.

What failed or went unchecked
-----------------------------

* The first SLVT build stopped in the fill step (DPL-0050, no fillers for SLVTN) until the SLVT fillers were added.
* The trials were timed before repair only. The SLVT tree alone was carried through routing.
* Copying the slice gates (``-clone_clock_gates``) was not tried again at 96 entries. At 64 entries it gave 246.4 ps
  against 241.6 ps (runs record "Clock tree with a trunk").
