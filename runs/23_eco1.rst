ECO 1
=====

ECO 1 adds ``CTRL[4]`` (re-read every load) to both sizes by an edit of the released routed databases of release
1.1 (SHA-256 ``b02839ba`` at 64 entries and ``53e3cf6c`` at 96). The edit is ``flow/eco1.tcl``, run by
``make ECO=1 finish`` and ``make SIZE=96 ECO=1 finish`` at commit 5ba5af8 with four layout threads. Two runs of the
script gave byte-identical netlists and DEFs. The function is in the specification's section "ECO 1: re-read every
load", and the figures below are from the script's own report (``reports/eco1_summary.rpt``) unless the sign-off is
named.

First plan and why it changed
-----------------------------

The plan compared the D inputs of the thread's ``head_q`` flops with those of ``tail_start_q`` to find an
allocation that lands at the head. Retirement reaches the ``head_q`` D inputs through the adder, 45 to 60 ps before
their own flops need them, and the compare behind them missed setup by 146 to 241 ps at global routing. The script
now builds the next head again from ``head_q`` and the retire inputs, with each bit worked out for both values of
the carry into bit 1, so the late inputs only select. The rebuilt head was compared with the queue's own advance for
every head value and retire count at both sizes, with no mismatch.

The first edit that hung the new compares straight on the writeback inputs took 48 ps from the existing path from
``wb2_tag`` to ``bank_q`` at 96 entries, which then failed by 21 ps. Each tag and thread bit of a writeback now
drives the new logic through a buffer of its own.

The edit
--------

============================  ============  ============
Part                          64 entries    96 entries
============================  ============  ============
Flops (scan, as sibling)      4             4
Register port and read-back   7             7
Exemption flags               112           128
West ports                    91            91
Cells added                   214           230
Cells removed or moved        0             0
Nets unrouted and rerouted    305           320
Fill removed and put back     65,735 and    95,552 and
                              65,678        95,488
============================  ============  ============

Of the fill put back, 65,300 and 95,094 cells stand where they stood. Sign-off counts no fill as removed.

The new ``clk`` flops went to the scan-in end of chains 1, 3 and 5 at 64 entries (903 flops each) and of chains 0
and 3 at 96 (1,217 and 1,218), and ``write_data_q[4]`` to chain 7 after ``write_data_q[3]`` (48 flops). The router
reported no violation after the incremental detailed route at either size.

.. image:: layout_eco1.png
   :alt: ECO 1 at 64 entries, new cells in red
   :width: 300px

.. image:: layout_96_eco1.png
   :alt: ECO 1 at 96 entries, new cells in red
   :width: 300px

The new cells are marked in red (``make ECO=1 eco-image``). Distances from the west edge, from the script's report:

==================================  ==============  ==============
West-port cells                     64 entries      96 entries
==================================  ==============  ==============
Gates on the snooped paths (AO221)  39.2 to 39.8    24.9 to 25.9
Tag buffers                         3.9 to 54.7     4.7 to 10.8
Tag compares with the heads         36.6 to 59.9    38.7 to 51.6
Forced-mark gates                   39.5 to 39.8    39.4 to 40.6
==================================  ==============  ==============

Each new cell starts at the mean of its drivers and loads, so the compares settle between the west ports and the
thread control east of the macro columns, and the gates on the snooped paths between the compares and the port
registers. The retire decode sits beside the retire inputs at the south edge, and the input buffer of
``rp_wdata[4]`` at the east edge beside its pin.

Timing
------

Slacks at the slow corner (hold at the fast corner), in the flow's own timing of the functional mode:

=========================================  ==================  ==================
Figure                                     64: before, after   96: before, after
=========================================  ==================  ==================
Worst setup slack                          23.4, 14.2 ps       26.9, 15.5 ps
Worst hold slack                           11.0, 11.0 ps       10.7, 10.0 ps
``wbP_snooped`` to ``snooped_q``, worst    406.2, 360.5 ps     412.7, 344.9 ps
``wbP_tag``, ``wbP_thread`` to             none, 108.6 ps      none, 70.7 ps
``snooped_q``, worst
``exempt_q`` D input, worst thread         none, 18.7 ps       none, 15.5 ps
=========================================  ==================  ==================

At global routing, before the detailed route, the worst setup slack was -1.2 ps at 64 entries (at the D input of
thread 1's flag) and 0.0 ps at 96, and the extracted routed wires then gave the positive slacks above, so the script
repaired nothing. The script writes every output and then stops with an error if setup or hold is negative on the
routed wires.

Sign-off
--------

``make ECO=1 signoff`` and ``make SIZE=96 ECO=1 signoff`` ran side by side in the working checkout, started at
commit ac91d91 with the testbench patch of commit f544307, and recorded the figures into ``runs/signoff.csv``
(``SIGNOFF_FLAGS=--record``)::

    SIGNOFF PASS ibaneta_lq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_96_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  goals        11 of 11 items passed

=======================================  ===============  ===============
Sign-off figure                          64 entries       96 entries
=======================================  ===============  ===============
cells_added, cells_removed, cells_moved  214, 0, 0        230, 0, 0
nets_rerouted (goal at most)             355 (610)        552 (640)
Setup slack, released to ECO             30.2 to 21.3 ps  29.3 to 21.9 ps
Hold slack, released to ECO              10.0 to 10.3 ps  10.7 to 9.3 ps
Static drop                              1.66%            1.44%
Mutants with the extra bench, control    29 of 30, 20/20  29 of 30, 20/20
Main bench alone                         25 of 30         27 of 30
=======================================  ===============  ===============

The worst hold path at 96 entries is the new ``rp_wdata[4]`` to ``write_data_q[4]``. The project's checks passed
at both sizes: floorplan and scan (36 of 36), scan shift through all eight chains at their new lengths, the
four-state reset run with its four bad cases, the idle ratio (3.67% and 3.13%), the views check (12 of 12), the hold
report (11.2 and 9.8 ps), the bank paths report, the released databases' SHA-256 and the proof against the released
netlist with ``CTRL[4]`` held at 0 (32 s at 64 entries). Both make calls still ended on an error, a lone backslash
at the end of the recipe that commit 9ea24ab removed, and the four-state runs at 64 entries found no interpreter in
the recipe (commit 620b199) and were run again with ``make ECO=1 four-state``, which passed. The survivor of both
draws is bit 22 of a clear counter, as in release 1.1, so at the release bars the 64-entry level will fail its
mutants as the 64-entry block does.

Checks that did not pass
------------------------

- The project's equivalence script, ``tools/equiv.sh``, did not decide the ECO netlist against the patched RTL at
  either size (inconclusive after about 15 minutes), with or without the reset named. Sign-off's equiv and rtl checks
  pass, and the ECO netlist was proved equal to the synthesized patched copy register by register.
- The floorplan check's region density, which the specification sets at global placement, reads 56.1% in the macro
  columns of the routed ECO layout at 64 entries against 55%, as it reads 55.6% in the released routed layout. The
  ECO level's floorplan check therefore takes the density from the released global placement.
