Speed grade
===========

The 1,000 MHz grade (``ibaneta_lq_96_1000``) is the 96-entry block of release 1.1 for ``clk`` at 1.000 ns, in the
outline and with the pins of the released 96-entry layout. Its budgets and plan are in the specification's section
"Speed grade: 1,000 MHz". Every layout run below used four layout threads; figures are in ps at the slow corner
unless named otherwise.

The released layout at 1.000 ns
-------------------------------

``make SIZE=96 GRADE=1000 released-timing`` times the released 96-entry routed database (SHA-256 ``53e3cf6c``, with
its own SPEF) under the grade's constraints, with the slow corner alone as sign-off loads it, and sorts the worst
setup path of every endpoint by class (``flow/grade_timing.tcl``). Excerpt of ``grade_timing_classes.rpt``, commit
6255474::

    # worst slack -75.9 ps, 454 failing endpoints of 18650 timed
    class                   endpoints    failing   worst_slack_ps
    internal                    15606        270            -75.9
    input west                    640          8            -38.7
    output west                    79          0            180.7
    input north                    80          0             46.8
    output north                    3          0             49.8
    input south                   988         20            -17.1
    output south                   48          0             79.8
    input east                     26          0            226.8
    output east                    41          0             71.7
    register file read             92         63            -49.6
    register file write          1026         88            -39.4
    clock gate enable              21          5            -31.2

The worst path of each failing class, from ``grade_timing_paths.rpt`` and ``grade_timing_endpoints.tsv``:

=====================  =======  ==========================================================================
Class                  Slack    Worst path
=====================  =======  ==========================================================================
Internal               -75.9    ``g_thread[1].u_slice.hit_use_upper`` to ``g_thread[1].u_thread.cl_pos_q[6]``
                                and ``[7]``: the slice's hit select through the oldest-hit choice to the
                                clear position
West inputs            -38.7    ``wb2_tag[5]`` to ``u_datapath.g_port[2].bank_q[1]``, the bank select of a
                                writeback port
South inputs           -17.1    ``fl1_pos[0]`` to ``g_thread[1].u_thread.cr_count_q[6]``, a flush into the
                                credit count
Register file read     -49.6    ``g_thread[0].g_bank[0]`` data-high macro ``rdata_out[16]`` to
                                ``u_datapath.corrected_data[49]``, the check-bit correction
Register file write    -39.4    ``u_datapath.g_port[0].tag_q[1]`` to the ``wdata_in`` pins of bank 1 of
                                thread 1
Clock gate enables     -31.2    ``u_datapath.g_port[0].tag_q[1]`` to the write gate of bank 0 of thread 0
=====================  =======  ==========================================================================

Of the 270 failing internal endpoints, 144 are slice entries (``mask`` 77, ``line`` 67) loaded from the writeback
ports, and 32 are the clear and in-flight positions of the threads. The miss is about 76 ps, near the plan's 82 ps,
and the bank read paths miss by about 50 ps, as the plan foresaw. No path fails by more than a tenth of the period,
so no class needs a change of RTL, and the plan's order stands: threshold voltage first.

First layout of the grade
-------------------------

Commit 61e6860, ``make SIZE=96 GRADE=1000 gds``, the released flow with the grade's constraints and settings.

* Synthesis for 1.000 ns: 63,598 cells (63,052 in the released synthesis), 16.4% LVT and no SLVT (11.5% LVT in the
  released synthesis). Its ideal-clock estimate was -253.7 ps, against -242.1 ps for the released synthesis, whose
  layout met 900 MHz with 29 ps to spare, so the estimate decides nothing here.
* Floorplan and pins: the core came out 153.36 um square with 568 rows of 2,840 sites, the west strip 18.40 um and
  every macro at its released place; the PINS section of the pin stage's DEF equals the released one line for line.
* Placement: setup repair changed the threshold voltage of 42,987 cells and ended at +24.3 ps, with 33.5% LVT.
* Global routing: +4.1 ps setup, +10.0 ps hold at the fast corner. Routed and extracted: +2.8 ps setup (both corners
  loaded, as the flow does), +10.4 ps hold, no router violation, so the routed repair stage had nothing to mend.
* A sign-off run of frozen, parasitics, electrical, slack, corners and clocks on it passed all six: setup +7.8 ps,
  hold +10.2 ps, ports, pins, pin order and outline equal to the released layout's.
* Idle ratio 3.16% (0.893 mW of standard-cell power idle against 28.248 mW on the workload window of 1,000 ns).
  LVT 32.2%, SLVT 0.35% (the clock tree's buffers). Insertion delay 235.6 ps, spread 20.1 ps.

Setup margin
------------

The first layout kept 2.8 ps on the routed wires, where the released levels kept 27 to 30 ps. The worst paths of
both layouts end at the same slice and thread registers, and repair before routing stopped at zero slack. The idle
ratio left room for more LVT, so the grade's settings give every setup repair before routing a margin of 20 ps
(``set setup_repair_options [list -setup_margin 20]`` in ``flow/settings_1000.tcl``; the released levels pass no
option). Judged in a trial folder (commit 6255474, ``FLOW_DIR=build/trial96_1000``), then rebuilt in the grade's
own folder with a byte-identical database:

============================  ==============  ==================
Figure                        First layout    With the margin
============================  ==============  ==================
Setup after placement         +24.3           +22.6
Setup after global routing    +4.1            +9.3
Setup on the routed wires     +2.8            +11.0 (10.8 alone)
Hold at the fast corner       +10.4           +11.0
LVT share of the final cells  32.2%           35.6%
Router violations             0               0
============================  ==============  ==================

On the adopted layout the routed repair stage (``flow/eco.tcl``, the scripted ECO on the routed database) found
hold at 9.8 ps against its margin of 10 ps, added 2 hold buffers, unrouted and rerouted the 4 nets around them with
no violation, and ended at +11.0 ps setup and +11.0 ps hold.

The repair after the clock tree ended at +2.8 ps against its aim of 20 ps, held by paths whose capture register's
clock arrives early: the worst routed path, ``fl0_pos[5]`` to ``g_thread[0].u_thread.cl_cause_q[0]`` (+10.8 ps),
carries two hold buffers (67 ps) for the fast corner, and its register's clock arrives 32 ps before the mean that the
port budget counts from. Global routing ended with one gcell edge one track over on M6 (119% demand at (57.0, 72.0)
um, beside the macro columns), which the detailed router resolved with no violation, as at release 1.1.

Timing by class of the grade's layout, ``make SIZE=96 GRADE=1000 grade-timing``, commit 6255474::

    # worst slack 10.8 ps, 0 failing endpoints of 18650 timed
    class                   endpoints    failing   worst_slack_ps
    internal                    15161          0             48.4
    input west                    642          0             16.2
    output west                    79          0            182.0
    input north                    80          0            127.1
    output north                    3          0            185.5
    input south                  1519          0             10.8
    output south                   48          0             94.6
    input east                     26          0            200.7
    output east                    41          0            131.2
    register file read              4          0             87.0
    register file write          1026          0             40.7
    clock gate enable              21          0             49.0

Every class meets, and the port paths now bind: south inputs at 10.8 ps and west inputs at 16.2 ps, against 48.4 ps
for the internal paths. The ``rt`` path into ``head_q``, named by review finding G2, has +53.9 ps (thread 0, from
``rt0_valid``) and +46.9 ps (thread 1, from ``rt1_two``) in the grade, against -0.2 and -1.2 ps in the released
layout under the grade's 500 ps south budget (an ad hoc query of the same databases, ``find_timing_paths -from
rt*_* -to head_q*/D``).

Clock tree
----------

The tree is built by the released stage on the grade's placement. ``flow/cts_trials.tcl`` built three trees on the
grade's placement (commit 6255474 with the trial settings, three threads each) and timed each before repair:

=============================  =========  ======  ========  =======  =======
Tree                           Insertion  Spread  Setup SS  Hold FF  Buffers
=============================  =========  ======  ========  =======  =======
Stage's own, skew bound 30 ps  238.6      13.1    -4.0      -29.2    272
Skew bound 20 ps               259.6      8.8     -7.2      -33.4    322
Skew bound 40 ps               238.6      13.2    -4.1      -29.1    272
=============================  =========  ======  ========  =======  =======

The bound of 30 ps does not bind (40 ps builds the same tree), and 20 ps costs 21 ps of insertion delay, 50 buffers
and 3 ps of setup, so the stage's tree stands. On the routed layout it reaches its latest pin 235.2 ps after the
port with 18.7 ps of spread (``6_final_clock.rpt``), and the insertion delay stays pending
(``clock_insertion_delay_96_1000``), as review finding G1 planned.

Sign-off
--------

``make SIZE=96 GRADE=1000 SIGNOFF_FLAGS=--record signoff`` at commit 6255474, in the working checkout with the
released 96-entry layout in ``build/flow96`` (47 minutes, the flow itself about 5 of them). Its database, DEF and
netlist were byte for byte those of the trial folder, and a fresh clone of commit c40bdc9 built the released 96-entry
layout and then the grade from an empty build folder (``make SIZE=96 GRADE=1000 views``, 11 minutes) to the same
database (SHA-256 ``2d6cb067``) and the same abstract. The verdict::

    SIGNOFF PASS ibaneta_lq_96_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures, from ``report.json``: setup +12.7 ps at the slow corner, hold +9.5 ps at the fast corner, skew 15.8 ps,
clock slew 34.6 ps, port skew 9.9 ps; drop 1.90% on VDD and 1.79% on VSS with 2.22 mW in each macro; power 92.3 mW on
the workload run; coverage 100% of 614 lines and 197 branches; mutants 28 of 30 (26 of 30 by the main bench alone,
which binds at a release) and 20 of 20 in control logic. The frozen check found no change of ports, pins, pin order
or outline against the released 96-entry routed layout, and counted 8,148 cells added, 7,352 removed, 48,660 resized
and 66,328 moved, since the cells inside are the grade's own. The workload window ran from 523 to 1,523 ns.

The command drew the grade's own mutants. Its survivors are mutant 8, bit 22 of a clear counter, as at every level,
and mutant 24, the write condition of one thread 0 entry's byte mask inverted for one writeback port
(``rtl/lq_compare_slice.sv``, line 329); the extra bench's gate checks catch mutants 9 and 10, which hold a bank's
write enable and a slice enable open. No run of the locked bench shows mutant 24, and the bench may not change for
this release, so it stays a listed weakness.

The project's checks in the same call all passed: cell count (63,580 after synthesis, 74,496 in the final netlist),
SLVT share 0.37% (LVT 35.6%), floorplan and scan 36 of 36, scan shift through all eight chains, the four-state reset
run and its four bad cases, idle ratio 3.35% (0.939 mW idle against 28.011 mW on the workload window), views check 12
of 12, hold by class (worst 11.0 ps, a scan shift path inside thread 1's slice; input ports 15.3 ps), the bank paths
report (every bank's worst path toward the re-read pins at +433 ps or more and toward the clears at +63 ps or more),
and the released 96-entry database's SHA-256. The abstract ``ibaneta_lq.lef`` of ``build/views96_1000`` is byte for
byte that of ``build/views96``.

The picture shows the grade's routed layout from this call (database ``2d6cb067``), which releases 1.3 and 1.4
rebuilt byte for byte.

.. image:: layout_96_1000.png
   :alt: Routed layout of the 1,000 MHz grade, 96 entries a thread
   :width: 340px

The views check now takes the functional period from the level (``--func-period``, 1,111 ps by default). Run on the
grade's views with the 900 MHz period, it failed as it should::

    check_views: constraints: FAIL, 1 problem(s)
      func: clk period 1000.0000, expected 1111.0
    check_views: FAIL, constraints

The released levels were rebuilt by the flow scripts of commit 6255474 in a fresh clone: ``make gds`` and ``make
SIZE=96 gds`` gave release 1.1's databases byte for byte (``make released-check`` PASS at both sizes), since the
grade's settings and the repair margin apply only under ``GRADE=1000``.

``.ci/run`` with an empty HOME in a fresh clone of commit c40bdc9: 30 of 30 checks in 18 minutes 14 seconds, under the
load of this sign-off and two flow runs beside it.
