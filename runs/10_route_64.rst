Clock tree and routing at 64 entries
====================================

This run took the 64-entry design from synthesis to a routed, filled and merged GDS for the first time. The sources
were commit d6cfd6b, exported with ``git archive`` so that no uncommitted edit reached synthesis, and built with
``make FLOW_DIR=build/flowc/r4 THREADS=4 gds`` in about ten minutes. Earlier builds of the same stages
(``build/flowc/r1`` to ``r3``, on 66c6a3b, 6463870 and c4f7696) decided the fixes below.

Macro pins on the track grid
----------------------------

Detailed routing had stopped at every register-file pin::

    [ERROR DRT-0073] No access point for ...u_line.u_macro/rdata_out[0] (fakeregfile_32x46). 1812 pins have none

Each signal pin of the macro is a 24 nm square on M4 at its west edge, with its centre at 108 + 96k nm from the macro
origin. The M4 tracks lie at y = 212 + 48k nm and the M5 tracks at x = 50 + 48k nm, so a pin meets a track only when
the macro origin sits at y = 8 and x = 38 modulo 48 nm. The floorplan placed the macros at whole sites and rows, which
left every pin between two tracks.

The floorplan now reads both track grids and the pin offsets from the database, puts every macro on that phase, and
rounds the column and macro pitches up to whole track pitches (14.112 um and 20.832 um), so the channels stay at
8.05 um and the gaps between macros at 4.03 um. It stops if any macro lands off the grid. The floorplan check gained
the item ``macro pins on tracks``, which passes on this run (12 of 12) and fails on the earlier off-grid placement in
``build/flowa/t64`` (0 of 12). Pin access then found an access point for every pin, and detailed routing ended clean.

Clock tree
----------

The first tree took the register-file clock pins off their nets and hung them back after the tree was built. That
left the macros on the bank gates' own nets, still driven by ICGx1 cells with 85 fF and a 1.3 ns slew::

    u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)  555.1  885.2 ^

The macros were clocked about 600 ps after the flops, hold repair stopped at its buffer limit after 10,811 buffers,
and setup ended at -394 ps. With the macros left on their gates while the tree is built, the builder balances the
gated macro branches with the flops (macro mean 337 ps against 337 ps for the flops), so the stage now does that.

The specification allows 150 ps of insertion delay at the slow corner. Three kinds of tree were built on the same
placement (``build/flowc/r1``, 66c6a3b) and timed before repair:

========================================  ===================  ==========================
Tree                                      Insertion, slow      Spread over all pins, slow
========================================  ===================  ==========================
RVT BUFx12                                343 ps               10 ps
LVT BUFx12                                272 ps               19 ps
SLVT BUFx12                               232 ps               14 ps
LVT BUFx12, BUFx16f and BUFx24 (chosen)   248 ps               19 ps
========================================  ===================  ==========================

Every tree has five or six stages of 30 to 75 ps each at the slow corner, one of them the clock gate, to reach 6,300
sinks spread over a 130 um core from the east edge. The chosen tree keeps the SLVT share at zero for 16 ps more than
the SLVT tree. The 150 ps target is missed, and the miss stands in the pending list.

The skew bound of the tree is 30 ps. In the final layout, on extracted wires, the clock report of
``flow/clock_report.tcl`` reads:

================  ======  ==============  ==============
Group             Pins    Slow mean (ps)  Fast mean (ps)
================  ======  ==============  ==============
Free-running      216     229.6           121.4
Gated             6,103   225.2           116.7
Macro clock pins  24      232.9           120.8
================  ======  ==============  ==============

The spread over every register and macro clock pin is 19.8 ps at the slow corner and 14.6 ps at the fast corner,
inside the 30 ps target. Gated flops arrive 4.4 ps (slow) and 4.7 ps (fast) earlier than free-running ones on average.
The latest pin is at 238.3 ps (slow) and 126.0 ps (fast). Slow figures use the late derate and fast figures the early
one.

Routing
-------

Signals are routed on M2 to M7. The first global route of ``build/flowc/r3`` overflowed on M6 at the west edges of
both macro columns, where M6 is the only horizontal layer over the macros::

    M6              285224        123649           43.35%             1 /  0 / 13
    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

Two edges still overflowed after the repairs. With the M6 and M7 adjustment lowered from 0.25 to 0.10, both global
routes of this run ended with no overflow::

    M6              370870        124664           33.61%             0 /  0 /  0
    Total          2639804        802475           30.40%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (45.6, 123.3) (47.9, 125.6) um: 120% of what detailed routing can fill; 1.2% of the die is above 100%.

Detailed routing took 29 s and ended with no violation, 465,266 um of wire. The technology LEF has no antenna rules,
so the antenna check found nothing and no repair ran. Of the 2,215 hold buffers, 1,112 stand in the west strip and
729 in the macro columns and their channels, in front of the macro inputs, and 374 east of the macros. The picture runs/layout.png shows the cells, macros and routed clock
tree of this run, drawn by flow/image.tcl from its final DEF.

Routed repair
-------------

``flow/eco.tcl`` extracts the routed database, and repairs setup misses and hold ends with less than 10 ps, and
reroutes only the nets of cells that changed. In this run it added one hold buffer and rerouted two nets, again with
no violation. An earlier trial on ``build/flowc/r1`` with a 15 ps hold aim added 184 buffers, rerouted 534 nets in
30 s and ended clean, so the stage also works when it has something to do.

=======================  ============  ============  ============
Stage (flow's report)    Setup WNS     Hold WNS      Overflow
=======================  ============  ============  ============
Placement, ideal clock   +0.050 ns     -             -
Clock tree               +0.034 ns     +0.010 ns     -
Global route             +0.016 ns     +0.010 ns     0
Routed, extracted        +0.021 ns     +0.005 ns     -
After routed repair      +0.021 ns     +0.011 ns     -
=======================  ============  ============  ============

The routed repair times the flow mode, in which scan_en is free. The final report of ``flow/finish.tcl`` times the
functional mode (setup +20.6 ps, hold +11.2 ps). ``signoff run --only slack,electrical`` on ``build/flowc/r3``,
which has the same placement and clock tree, passed both checks (``build/signoff/flowc_se2``)::

    PASS  electrical   13 of 13 items passed, 747 s
    PASS  slack        42 of 42 items passed, 748 s
    figures: period_ns=1.111 setup_slack_ns=0.020877 hold_slack_ns=0.009599

The run before the port buffers (``build/signoff/flowc_se1``, on ``build/flowc/r2``) had failed electrical with
"581 ports meet logic with no buffer or pad between". Placement now buffers every switching port.

============================  =================================
Figure                        Value
============================  =================================
Cells after routing           52,885 and 12 macros, 3,562 taps
Design area                   8,485 um2, 51% of the core
Clock buffers                 199 on clk, 6 on rp_clk
Hold buffers                  2,215
SLVT cells                    0
============================  =================================

Scan shift
----------

``scripts/scan_shift.py`` on this run's final netlist first failed seven of eight chains, every chain on ``clk``::

    scan_shift: chain 0: 902 flops, 257 bits compared, 122 mismatches
    1 passed, 7 failed

The kit's clock-gate cells have no function in their Liberty, so the script had stubbed them with the gated clock
tied low, and every flop behind a gate held still. It now writes a latch-and-AND model for each ICG cell, and all
eight chains shift (``8 passed, 0 failed``). With the first chain declared one flop longer than listed, it fails that
chain as it must.

Sign-off
--------

The whole sign-off of a layout built from the same sources, with the same netlist and final DEF (same SHA-256), is
the run record "Sign-off open on mutants alone". Every layout check passed there, among them slack, clocks, electrical,
routing, drc, lvs and ir (2.05% drop).

What was not checked
--------------------

This run's own GDS was not put through the sign-off decks. The clock tree was not tried with larger clusters or a
hand-built trunk, which might shorten it by a stage.
