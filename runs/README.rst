Runs
====

Each row is a run that decided something. Slacks are at the slow corner in ns, from the stage's own report unless the
record says otherwise. Synthesis slacks assume ideal clocks and fan-out wire loads, with no repair, so they are only
a guide to the paths that placement will meet. A dash marks a figure that the stage does not produce.

=====================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
Run                    Stage       EPT          WNS      TNS      Hold WNS  DRC  Overflow         Area (cells, um2)
=====================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
01_first_synthesis     synthesis   64           -0.253   -22.0    -         -    -                42,695 cells, 6,702
01_first_synthesis     synthesis   96           -0.169   -36.2    -         -    -                60,652 cells, 9,581
01_first_synthesis     synthesis   128          -0.617   -79.1    -         -    -                82,226 cells, 12,688
02_region_blockages    floorplan   -            -        -        -         -    -                stand-in netlist
03_first_placement_96  placement   96           0.000    0.000    -         -    0                11,263 um2
04_grid_drop_estimate  grid        96           -        -        -         -    -                11,263 um2
05_floorplan_64_128    floorplan   64, 96, 128  -        -        -         -    -                core 128.0 to 173.2 um
06_placement_64        placement   64           0.000    0.000    -0.006    -    0                47,296 cells, 7,879
07_scan_shift_64       scan shift  64           -        -        -         -    -                8 chains, 6,318 flops
08_flow_checks_64      placement   64           0.059    0.000    -0.006    -    -                8,097 um2, 49%
09_first_signoff_64    sign-off    64           0.036    0.000    0.009     0    -                7,141 um2, 51%
10_route_64            routing     64           0.021    0.000    0.011     0    0                52,885 cells, 8,485
11_signoff_open_64     sign-off    64           0.029    0.000    0.005     0    -                7,155 um2, 51%
12_signoff_clean       sign-off    64           0.029    0.000    0.005     0    -                7,155 um2, 51%
13_rtl_freeze          RTL freeze  64           0.029    0.000    0.005     0    -                45,518 cells at 5b5d19e
14_idle_ratio          power       64           -        -        -         -    -                idle ratio 3.69%
15_clock_tree_trunk    clock tree  64           -0.005   -0.005   -0.022    -    -                insertion 237.6 ps, not adopted
16_hold_by_class       hold        64           0.029    0.000    0.009     0    -                88 hold buffers in routed repair
17_views               views       64           -        -        -         -    -                die 134.5 x 134.6 um
18_release_1_0         sign-off    64           0.028    0.000    0.009     0    -                7,163 um2, 51%
19_floorplan_96        final       96           0.027    0.000    0.011     0    3 gcells         11,895 um2, 51%
20_clock_tree_96       clock tree  96           0.033    -        -0.030    -    -                insertion 243.2 ps, adopted
21_mutant_proofs       mutants     64, 96       -        -        -         -    -                25 of 30 at 64, release
22_release_1_1         sign-off    64           0.030    0.000    0.010     0    -                7,144 um2, 50%
22_release_1_1         sign-off    96           0.029    0.000    0.011     0    -                9,913 um2, 51%
23_eco1                sign-off    64           0.021    0.000    0.010     0    -                214 cells added
23_eco1                sign-off    96           0.022    0.000    0.009     0    -                230 cells added
24_release_1_2         sign-off    64           0.030    0.000    0.010     0    -                7,144 um2, 50%
24_release_1_2         sign-off    96           0.029    0.000    0.011     0    -                9,913 um2, 51%
24_release_1_2         sign-off    64, ECO 1    0.021    0.000    0.010     0    -                7,173 um2, 51%
24_release_1_2         sign-off    96, ECO 1    0.022    0.000    0.009     0    -                9,943 um2, 51%
25_speed_grade         timing      96, 1 GHz    -0.076   -8.537   -         -    -                released layout at 1.000 ns
25_speed_grade         final       96, 1 GHz    0.003    0.000    0.010     0    not read         first layout, 32.2% LVT
25_speed_grade         final       96, 1 GHz    0.011    0.000    0.011     0    1 gcell          20 ps margin, 35.6% LVT
25_speed_grade         sign-off    96, 1 GHz    0.013    0.000    0.010     0    -                9,969 um2, 51%
26_release_1_3         sign-off    96, 1 GHz    0.013    0.000    0.010     0    -                9,969 um2, 51%
27_testbench           bench       64, 96       -        -        -         -    -                27 of 30 at the grade
28_release_1_4         sign-off    all five     -        -        -         -    -                release bars at 3 of 5
29_regfile_model       bench       all five     -        -        -         -    -                four-state 12 of 12 each
=====================  ==========  ===========  =======  =======  ========  ===  ===============  ======================
