Runs
====

Each row is a run that decided something. Slacks are at the slow corner in ns, from the stage's own report unless the
record says otherwise. Synthesis slacks assume ideal clocks and fan-out wire loads, with no repair, so they are only
a guide to the paths that placement will meet. A dash marks a figure that the stage does not produce.

======================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
Run                     Stage       EPT          WNS      TNS      Hold WNS  DRC  Overflow         Area (cells, um2)
======================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
01_first_synthesis      synthesis   64           -0.253   -22.0    -         -    -                42,695 cells, 6,702
01_first_synthesis      synthesis   96           -0.169   -36.2    -         -    -                60,652 cells, 9,581
01_first_synthesis      synthesis   128          -0.617   -79.1    -         -    -                82,226 cells, 12,688
02_region_blockages     floorplan   -            -        -        -         -    -                stand-in netlist
03_first_placement_96   placement   96           0.000    0.000    -         -    0                11,263 um2
04_grid_drop_estimate   grid        96           -        -        -         -    -                11,263 um2
05_floorplan_64_128     floorplan   64, 96, 128  -        -        -         -    -                core 128.0 to 173.2 um
06_placement_64         placement   64           0.000    0.000    -0.006    -    0                47,296 cells, 7,879
07_scan_shift_64        scan shift  64           -        -        -         -    -                8 chains, 6,318 flops
08_flow_checks_64       placement   64           0.059    0.000    -0.006    -    -                8,097 um2, 49%
09_first_signoff_64     sign-off    64           0.036    0.000    0.009     0    -                7,141 um2, 51%
10_route_64             routing     64           0.021    0.000    0.011     0    0                52,885 cells, 8,485
11_signoff_open_64      sign-off    64           0.029    0.000    0.005     0    -                7,155 um2, 51%
12_signoff_clean        sign-off    64           0.029    0.000    0.005     0    -                7,155 um2, 51%
13_rtl_freeze           RTL freeze  64           0.029    0.000    0.005     0    -                45,518 cells at 5b5d19e
14_idle_ratio           power       64           -        -        -         -    -                idle ratio 3.69%
15_clock_tree_trunk     clock tree  64           -0.005   -0.005   -0.022    -    -                insertion 237.6 ps, not adopted
16_hold_by_class        hold        64           0.029    0.000    0.009     0    -                88 hold buffers in routed repair
17_views                views       64           -        -        -         -    -                die 134.5 x 134.6 um
18_release_1_0          sign-off    64           0.028    0.000    0.009     0    -                7,163 um2, 51%
19_floorplan_96         final       96           0.027    0.000    0.011     0    3 gcells         11,895 um2, 51%
20_clock_tree_96        clock tree  96           0.033    -        -0.030    -    -                insertion 243.2 ps, adopted
21_mutant_proofs        mutants     64, 96       -        -        -         -    -                25 of 30 at 64, release
22_release_1_1          sign-off    64           0.030    0.000    0.010     0    -                7,144 um2, 50%
22_release_1_1          sign-off    96           0.029    0.000    0.011     0    -                9,913 um2, 51%
23_eco1                 sign-off    64           0.021    0.000    0.010     0    -                214 cells added
23_eco1                 sign-off    96           0.022    0.000    0.009     0    -                230 cells added
24_release_1_2          sign-off    64           0.030    0.000    0.010     0    -                7,144 um2, 50%
24_release_1_2          sign-off    96           0.029    0.000    0.011     0    -                9,913 um2, 51%
24_release_1_2          sign-off    64, ECO 1    0.021    0.000    0.010     0    -                7,173 um2, 51%
24_release_1_2          sign-off    96, ECO 1    0.022    0.000    0.009     0    -                9,943 um2, 51%
25_speed_grade          timing      96, 1 GHz    -0.076   -8.537   -         -    -                released layout at 1.000 ns
25_speed_grade          final       96, 1 GHz    0.003    0.000    0.010     0    not read         first layout, 32.2% LVT
25_speed_grade          final       96, 1 GHz    0.011    0.000    0.011     0    1 gcell          20 ps margin, 35.6% LVT
25_speed_grade          sign-off    96, 1 GHz    0.013    0.000    0.010     0    -                9,969 um2, 51%
26_release_1_3          sign-off    96, 1 GHz    0.013    0.000    0.010     0    -                9,969 um2, 51%
27_testbench            bench       64, 96       -        -        -         -    -                27 of 30 at the grade
28_release_1_4          sign-off    all five     -        -        -         -    -                release bars at 3 of 5
29_spare_check          spares      64, 96       -        -        -         -    -                clusters 25/25, 32/36
30_regfile_model        bench       all five     -        -        -         -    -                four-state 12 of 12 each
31_spare_cells          sign-off    64, 96       0.022    0.000    0.009     0    -                1,000 and 1,440 spares
32_release_1_5          sign-off    all five     -        -        -         -    -                release bars at 3 of 5
33_eco2                 sign-off    64, ECO 2    0.022    0.000    0.009     0    -                18 spares, 51 nets
33_eco2                 sign-off    96, ECO 2    0.013    0.000    0.009     0    -                18 spares, 52 nets
35_rtl_repairs          sign-off    64           0.021    0.000    0.011     0    -                7,303 um2, 51%
35_rtl_repairs          sign-off    96           0.033    0.000    0.010     0    -                10,370 um2, 53%
35_rtl_repairs          sign-off    64, ECO 1    0.014    0.000    0.012     0    -                45,193 cells
35_rtl_repairs          sign-off    96, ECO 1    0.031    0.000    0.010     0    -                64,654 cells
35_rtl_repairs          sign-off    96, 1 GHz    0.023    0.000    0.001     0    -                10,424 um2, 53%
36_grade_utilization    synthesis   96           -        -        -         -    -                65,846 against 63,156 cells
36_grade_utilization    floorplan   all three    -        -        -         -    -                3 attempts, none lands
37_high_effort_layouts  synthesis   all three    -        -        -         -    -                44,004 to 64,019 cells
37_high_effort_layouts  sign-off    64           0.022    0.000    0.009     0    -                7,240 um2, 51%
37_high_effort_layouts  sign-off    96           0.029    0.000    0.010     0    -                10,162 um2, 52%
37_high_effort_layouts  sign-off    64, ECO 1    0.021    0.000    0.009     0    -                215 cells added
37_high_effort_layouts  sign-off    96, ECO 1    0.019    0.000    0.009     0    -                233 cells added
37_high_effort_layouts  sign-off    96, 1 GHz    0.019    0.000    0.009     0    -                10,286 um2, 52%
======================  ==========  ===========  =======  =======  ========  ===  ===============  ======================

Releases
--------

Releases are named by their commits, because the repository holds no tags. Each was built and signed off in one fresh
clone of its commit, and its runs record gives the commands, times and verdicts. A release run counts the main bench
alone for mutants and allows nothing open.

=======  =======  ============  =========================================  ==========  ==================================
Release  Commit   Runs record   Contents                                   CI          Release runs
=======  =======  ============  =========================================  ==========  ==================================
1.0      d3d10ce  Release 1.0   the 64-entry block alone                   15 of 15    FAIL at 64 (mutants)
                                                                           in 12 min
1.1      298bc65  Release 1.1   the 96-entry derivative beside the block   24 of 24    PASS at 96, FAIL at 64 (mutants)
                                                                           in 22.4
                                                                           min
1.2      0246ba8  Release 1.2   ECO 1 (``CTRL[4]``) on both sizes          27 of 27    PASS at both 96-entry levels, FAIL
                                                                           in 12.8     at both 64-entry levels (mutants)
                                                                           min
1.3      762329c  Release 1.3   the 1,000 MHz grade of the 96-entry block  30 of 30    PASS at the grade, release 1.2's
                                                                           in 16.4     verdicts stand for the others
                                                                           min
1.4      3f1cb32  Release 1.4   the testbench alone                        41 of 41    PASS at both 96-entry levels and
                                                                           in 11.4     the grade, FAIL at both 64-entry
                                                                           min         levels (mutants)
1.5      ba92004  Release 1.5   spare cells in both bases, the kit's read  50 of 50    PASS at both 96-entry levels and
                                behaviour in the register-file model and   in 11.5     the grade, FAIL at both 64-entry
                                its RTL fix, ECO 1 and the grade again     min         levels (mutants)
=======  =======  ============  =========================================  ==========  ==================================

Every whole sign-off of a release (``make signoff`` and its variants) ended in SIGNOFF PASS with every project check
passing, apart from release 1.0's views check. Every release leaves the clock insertion delay open at each of its levels. Each failing release run fails on
the mutants bar alone, with the main bench at 25 of 30 mutants against 26.

Release 1.0 is the 64-entry block alone. Its whole sign-off was SIGNOFF PASS, and its views check failed in the release clone on its own path handling, which
commit bd208e1 fixed. It left open the mutants bar of the main bench (25 of 30 against 26) and the clock insertion
delay (238 ps against 150 ps).

Release 1.1 adds the 96-entry derivative and signs it off at the release bars. Survivor 105 of its 96-entry control
draw shows at a port and had no main-bench test in this release. ``runs/signoff.csv``, the layout pictures
``layout.png`` and ``layout_96.png`` and the figures of the measurement note were committed after that commit, from the
same clone. The hand-off views are built by ``make views`` and are never committed.

Release 1.2 adds ECO 1 on both sizes beside the released levels of release 1.1, which it leaves unchanged. The
released databases are release 1.1's byte for byte, and the ECO databases' SHA-256 begin ``4161e5cc`` (64 entries)
and ``fe68a4e9`` (96 entries). Survivor 105 of release 1.1's 96-entry control draw is caught by the ordering run.

Release 1.3 adds the 1,000 MHz grade (``ibaneta_lq_96_1000``) beside the four levels of release 1.2. The grade's main
bench caught 26 of its 30 mutants, the least that the bar allows, and 20 of 20 in control logic. The four earlier
levels' databases were rebuilt byte for byte (SHA-256 ``b02839ba``, ``53e3cf6c``, ``4161e5cc`` and ``fe68a4e9``), and
nothing that their sign-off reads changed, so their release runs were not repeated. The grade's database's SHA-256
begins ``2d6cb067``. In that clone the kernel killed two of five sign-off runs that shared the machine's memory, and
both were run again there.

Release 1.4 changes the testbench of runs record "Testbench" (the reset run's first accesses, the late writeback
sweep, the survivors' reasons and E1's bound in random traffic), with the RTL of release 1.1 and every database of
release 1.3 byte for byte. Since the bench that every level's sign-off reads changed, the release runs of all five
levels were made. The main bench caught 27 of 30 mutants and 20 of 20 in control logic at the 96-entry levels and the
grade, whose survivor 24 the late writeback sweep now catches, and 25 of 30 and 20 of 20 at both 64-entry levels.
Their survivors are 7 and 9 (a bank's read or write gate held open), 10 (thread 0's slice clock held running) and 22
(an extra bank read), which no port can show, and 8 (bit 22 of a clear counter), which needs about four million
clears. At most three sign-off runs ran side by side, and their peak left 6.9 GB of the machine's 47 GB free.

Release 1.5 adds spare cells to both base layouts, with the outline and pins of release 1.4, makes the
register-file model give unknown data at a read clock edge with ``ren_in`` low, as the kit's model does, and keeps
the bank read enable high until the ``rrq`` register takes the word, which is the RTL fix that the new model called
for. ECO 1 and the grade were derived again from the new bases, the ECO script with five fixes and the grade with
clock buffers ahead of its late input registers, whose skew of 41.2 ps is pending against 30 ps. Every whole
sign-off passed, the release runs passed at both 96-entry levels and the grade, and both 64-entry levels failed on
the mutants bar alone, with survivors 7, 8, 9, 10 and 27, of which 7, 9 and 27 lie in the classes that the command
sets aside for a kit RAM. At most two sign-off runs ran side by side.
