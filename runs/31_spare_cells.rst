Spare cells
===========

Release 1.5 rebuilds both base layouts with spare cells for metal-only fixes, and derives the ECO 1 levels and
the 1,000 MHz grade from them again. The specification's floorplan section, subsection "Spare cells", gives the
plan. The figures below come from ``make signoff`` and ``make SIZE=96 signoff`` with ``--record`` in the working
checkout at commit 5d91fda (both SIGNOFF PASS with every project check), and from the flow's own logs where named.
Release 1.4's figures are those of runs record "Release 1.4".

Plan against what was built
---------------------------

Each cluster holds 30 gates, 4 flops and 6 tie cells (40 cells, 4.48 um2). The spare stage placed every cluster
of the grid at both sizes, 5 by 5 at 64 entries and 6 by 6 at 96, in the usual shape where there was room and 2 um
wide in the channels between macro columns. The spare cell check (``make spare-check``) passed all 8 of its items
on each final layout:

==============================  ======================  ======================  ======================
Figure                          64 entries              96 entries              96 entries, 1 GHz
==============================  ======================  ======================  ======================
Clusters, planned and placed    25 of 25                36 of 36                36 of 36
Spare cells                     1,000                   1,440                   1,440
Spare area                      111.90 um2              161.14 um2              161.14 um2
Share of standard cells         1.86% of 53,658         1.92% of 75,119         see "Release 1.5"
Share of standard-cell area     1.54% of 7,251.51 um2   1.60% of 10,040.46 um2  see "Release 1.5"
Largest distance to a cluster   24.08 um                23.33 um                23.33 um
Radius of the plan              40 um                   40 um                   35 um
==============================  ======================  ======================  ======================

Standard cells are all cells but macros, fill, decap and tap cells, spares included, as the check counts them. The
largest distance is the Manhattan distance from the centre of a site to the bounding box of the nearest cluster,
over every site of every row::

    spare_check: pass radius: largest distance 24.08 um from the site at (52.893, 132.165) um to spare_r4c1, limit 40 um
    spare_check: pass radius: largest distance 23.33 um from the site at (53.325, 78.975) um to spare_r2c2, limit 40 um

The first stage (commit 8f40c46) tried only the 4 um shape and dropped the four grid points of the second column at
96 entries, which fell on the macro columns (runs record "Spare cell check"). With the 2 um shape, which fits a
channel between macro columns, every grid point has its cluster, and the second column at 64 entries moved from 11
um east of the macros into the channel between them.

.. image:: layout_spares.png
   :alt: Routed layout at 64 entries, every spare cell marked
   :width: 360px

.. image:: layout_spares_96.png
   :alt: Routed layout at 96 entries, every spare cell marked
   :width: 360px

Failing cases of the check
--------------------------

``make signoff`` runs the check on the final layout, then ``make spare-check-bad`` and ``make spare-check-items``,
which write broken copies of the same DEF and must see each fail on its own item. At 64 entries::

    spare_check: FAIL clusters: 24 of 25 on a 5 by 5 grid; 1 missing: spare_r0c0
    spare_check: FAIL radius: largest distance 45.20 um from the site at (2.565, 2.835) um to spare_r0c1, limit 40 um
    spare_check: FAIL inputs tied: 1924 of 1925 spare inputs on a tie net of their cluster; spare used: spare_r0c0_nor2x1_8 pin A on net _00002_
    spare_check: FAIL outputs open: 849 of 850 spare outputs open; spare used: spare_r0c0_nand2x1_4 pin Y on net _00001_ with 3 other pins
    spare_check: FAIL cluster cells: 1 of the wrong master, first spare_r0c0_invx2_0 is INVx3_ASAP7_75t_R, planned INVx2_ASAP7_75t_R
    spare_check: FAIL cluster cells: 1 extra, first spare_r0c0_invx2_99
    spare_check: FAIL spares placed and fixed: 999 of 1000 fixed; 1 not fixed, first spare_r0c0_invx2_0 PLACED

The first case is the database with one cluster removed, and the second the one with a spare used (an output and
an input joined to functional nets). The tie, clock and scan cases fail on their own items in the same way. A
removed corner cluster also fails the radius, 45.20 um against 40 um.

Base layouts before and after
-----------------------------

Both sizes keep release 1.4's outline, west strip, macro columns and pins, and their abstracts were byte for byte
release 1.4's. The first layouts of this release did not: the RTL fix of design review finding H1 changed the
netlist's cell area, and the core sized from it came out one site narrower (18,095.4 um2 against 18,102.6 um2 at
64 entries), with 1,214 pin lines moved. The settings now give each size the areas that sized its first outline,
and the pin stage reads release 1.4's pins (commit fa96470).

============================  ==============  ==============  ==============  ==============
Figure                        64, 1.4         64, 1.5         96, 1.4         96, 1.5
============================  ==============  ==============  ==============  ==============
Setup, slow corner            30.2 ps         21.8 ps         29.3 ps         13.7 ps
Hold, fast corner             10.0 ps         8.5 ps          10.7 ps         9.3 ps
Clock skew                    20.5 ps         16.6 ps         13.0 ps         16.8 ps
Clock latency                 190.9 ps        189.9 ps        207.9 ps        208.3 ps
Static drop                   2.05%           2.04%           1.70%           1.71%
Idle ratio                    3.65%           4.92%           3.12%           4.30%
Cells after synthesis         45,518          45,593          63,052          63,028
Spare cells                   0               1,000           0               1,440
Placed cells                  52,866          53,658          73,682          75,119
Cell area                     7,144.3 um2     7,251.5 um2     9,912.7 um2     10,040.5 um2
Utilization                   50.49%          51.13%          50.58%          51.12%
Die area                      18,102.6 um2    18,102.6 um2    25,077.9 um2    25,077.9 um2
Power on the workload run     63.5 mW         63.5 mW         82.8 mW         83.1 mW
============================  ==============  ==============  ==============  ==============

The causes:

- Cells after synthesis change with the RTL fix alone (75 more at 64 entries, 24 fewer at 96, from the read
  enable that stays high while the rrq register waits). Placed cells add the spares and the repair of the new
  placement. Area and utilization grow by about the spares' area.
- Setup and hold change because the clusters, fixed after global placement, move the logic around them, and the
  repair and the tree follow. Both stay positive.
- The idle ratio rises because the spare flops' clock pins are on the ungated tree: standard-cell power with the
  queue empty went from 0.653 to 0.880 mW at 64 entries and from 0.767 to 1.070 mW at 96, about 2.2 uW a spare
  flop with its share of the tree, while the workload's standard-cell power hardly moved (17.86 to 17.88 mW, 24.54
  to 24.89 mW). The ratio stays far under its limit of 15%.
- Skew and latency move with the new tree, which also balances the spare flops.

ECO 1 and the grade on the new bases
------------------------------------

The ECO script stopped at first on the new base, because a tie cell that the flow adds for the reset
synchronizer's set pin takes the flop's name with a number and displaced the flop in the script's register table.
With registers taken from flops alone, five faults of the edit on the new base were each fixed in the script
(commits aceb905, 0f3060b, 383b29b, 559d598):

- The flags' reset gates on the synchronizer's own net made the reset path to ``rt1_ready`` 114 ps slower (-11.0
  ps). A buffer beside the synchronizer now drives them.
- The new path from ``wb2_tag`` to ``snooped_q`` kept 1.8 ps at 96 entries behind ``BUFx2`` copies of the tag
  bits. The copies are now ``BUFx4`` cells.
- ``write_data_q[4]`` missed hold by 2.7 ps: the base now has two hold buffers behind the input buffer of bit 3,
  and the script copied only the last. It now copies the whole chain from the port.
- The exemption flag of thread 0 missed setup by 11.9 ps on the extracted wires, and the 96-entry edit kept 6.6 ps.
  The script now swaps threshold voltages on paths under 10 ps after extraction: 3 cells at 64 entries (+18.0 ps),
  6 at 96 (+7.9 ps), with no cell moved and no wire changed.
- The control flop, stitched at an end of a shortest chain, drove a scan path across the die and broke the slew
  limit by 3 ps. Each new flop is now stitched behind its sibling.

The edit adds 217 cells at 64 entries and 232 at 96, against 214 and 230 at release 1.4: one reset buffer, and the
base's hold buffers in front of bit 3 (two at 64 entries, one at 96). The goals on ``cells_added`` follow the
edit's table in the specification. No spare is used, and the spare check passes on both edited layouts.

The grade's layout missed setup by 34 ps after the tree and 26 ps after routing, on paths from the south inputs
into the free-running registers of thread 0's clear (``cl_pos_q``, ``cl_cause_q``, ``cl_gen_q``) and
``hit_use_upper``, whose clock arrives about 35 ps before the mean that the port budget counts from. Three
attempts were made: a setup margin of 50 ps before the tree (-15.5 ps at the end), a full routed repair (-15.4 ps),
and one clock buffer ahead of each such register after the tree (commit 1fc167f: 17 registers on 5 leaves), which
closed it at +8.4 ps in the flow and +14.2 ps at sign-off (``--only`` run on the working checkout). Its clock skew
rose from 15.8 to 41.2 ps and its port skew from 9.9 to 33.8 ps, and the clocks check passes.

Not checked here
----------------

The share of standard cells at the grade is given by the release record. The spares were not used in any fix, so
no metal-only change has been made from them yet.
