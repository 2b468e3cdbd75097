Spare cell check
================

This run put the spare cell check through the layouts of commit 8f40c46, the first with the spare stage, at 64 and
96 entries and at the 1,000 MHz grade. Each layout was built in one worktree with ``make gds THREADS=4``, ``make
SIZE=96 gds THREADS=4`` and ``make SIZE=96 GRADE=1000 gds THREADS=4``, which took about 90, 154 and 169 s. The check
and its bad cases change nothing that the layouts are built from.

Results
-------

The 64-entry layout passes every item. Both 96-entry layouts fail the cluster count, because the spare stage
dropped four of the 36 grid points. Its placement log at 96 entries reads::

    spares: grid point 1,1 at (40.87, 41.04) um has no free place within half a pitch
    spares: grid point 2,1 at (40.87, 66.60) um has no free place within half a pitch
    spares: grid point 3,1 at (40.87, 92.16) um has no free place within half a pitch
    spares: grid point 4,1 at (40.87, 117.72) um has no free place within half a pitch
    spares: 6 by 6 grid, pitch 25.55 x 25.56 um, 32 clusters of 34 cells and 6 ties in 5 rows

Column 1 of the grid lies over the three macro columns, and a cluster of 4 um by 5 rows with its clearance finds no
place within half a pitch (12.8 um) that keeps out of every macro halo. The worst sites at 96 entries are in the
macro columns between the dropped points. At the grade the largest distance is 35.26 um against its radius of
35 um, so the grade also fails the radius. The floorplan check fails on the same four clusters at both 96-entry
layouts, since it wants 144 spare flops and finds 128.

.. list-table:: Figures of the spare cell check on the final layouts (standard cells are all cells but macros,
   fill, decap and tap cells, spares included)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Area (um2)
     - Share of all cells
     - Share of standard cells
     - Share of standard-cell area
     - Largest distance (um)
     - Site (um) and cluster
     - Limit (um)
   * - 64 entries
     - 25 of 25
     - 1,000
     - 111.90
     - 0.81%
     - 1.84%
     - 1.54%
     - 28.73
     - (34.317, 132.165), spare_r4c1
     - 40
   * - 96 entries
     - 32 of 36
     - 1,280
     - 143.23
     - 0.72%
     - 1.70%
     - 1.42%
     - 35.15
     - (40.959, 105.165), spare_r4c0
     - 40
   * - 1,000 MHz grade
     - 32 of 36
     - 1,280
     - 143.23
     - 0.74%
     - 1.68%
     - 1.42%
     - 35.26
     - (41.067, 79.245), spare_r2c0
     - 35

On the placed layouts at 64 and 96 entries the distances are the same, and the spares are 1.93% of the standard cells and 1.59% of
their area at 64 entries (51,821 cells, 7,028.89 um2), and 1.77% and 1.46% at 96 entries (72,468 cells,
9,777.30 um2). Every tie, clock and output item passes on each final layout and on the placed layouts at 64 and 96 entries.
The grade's placed layout was not checked.

Bad cases
---------

``make spare-check-bad`` failed as it must on the final layouts of all three levels, and ``make SPARE_STAGE=place
spare-check-bad`` on the placed 64-entry layout. On the 64-entry final layout the removed cluster gives::

    spare_check: FAIL clusters: 24 of 25 on a 5 by 5 grid; 1 missing: spare_r0c0
    spare_check: FAIL radius: largest distance 47.84 um from the site at (2.565, 2.835) um to spare_r1c0, limit 40 um

and the used spares give::

    spare_check: FAIL inputs tied: 1924 of 1925 spare inputs on a tie net of their cluster; spare used: spare_r0c0_nor2x1_8 pin A on net _00002_
    spare_check: FAIL outputs open: 849 of 850 spare outputs open; spare used: spare_r0c0_nand2x1_4 pin Y on net _00001_ with 3 other pins

``make spare-check-items`` failed each of its five copies on its own item (cluster cells twice, placement, tie
nets and flop clocks), on the placed and the final 64-entry layouts and on the grade. ``make
floorplan-check-spare-bad`` failed on the renamed flop alone::

    floorplan_check: FAIL spare flops off the chains: 101 spare flops, 100 planned (5 x 5 clusters of 4); 1 on a chain, first spare_r0c0_sdfhx1_99

The largest distance of the search was compared once with a search of every site against every cluster on the
placed 64-entry layout, and both gave 28.728 um at the same site.

Time
----

.. list-table:: Time of each step, wall clock, including the Makefile's own start
   :header-rows: 1

   * - Step
     - 64 entries
     - 96 entries
     - Grade
   * - ``spare-check`` on the placed layout
     - 2.5 s
     - 2.5 s
     - not run
   * - ``spare-check-bad`` on the placed layout
     - 4.3 to 4.9 s
     - not run
     - not run
   * - ``spare-check-items`` on the placed layout
     - 11.1 s
     - not run
     - not run
   * - ``floorplan-check-spare-bad``
     - 3.9 to 4.4 s
     - not run
     - not run
   * - ``spare-check`` on the final layout
     - 4.5 s
     - 5.5 s
     - 5.9 s
   * - ``spare-check-bad`` on the final layout
     - 11.2 s
     - 15.1 s
     - 15.9 s
   * - ``spare-check-items`` on the final layout
     - 23.6 s
     - not run
     - 32.6 s

Not checked
-----------

The ECO 1 layout could not be built on this base, so ``make ECO=1 spare-check`` did not run. ``make ECO=1 finish``
stopped in the ECO script where it takes the reset from the synchronizer::

    Error: eco1.tcl, 372 invalid command name "NULL": a call before this one found nothing

The base layout now holds a tie cell named ``u_rst_sync.sync_reset_n$_DFF_PN0__5819`` (TIEHIx1, on the
synchronizer's SETN), which matches the ECO script's pattern for register names and can stand in the synchronizer
flop's place, and a tie cell has no QN pin. This was read from the DEF and not tried further. CI's new steps were
run one by one as above and not as a whole CI run. At 96 entries CI's spare cell check will fail until the spare
stage places the four clusters of grid column 1 or the plan changes.
