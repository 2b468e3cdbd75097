Clock tree with a trunk
=======================

The specification allows 150 ps of insertion delay on ``clk`` at the slow corner (section "Timing targets", "Clock
tree"). The tree of ``flow/cts.tcl`` gives 241.6 ps right after it is built and 238 ps in the final layout. This run
tried trees built in other ways on the same placed database, the shared build's ``3_place.odb`` at 860022d, copied to
a work folder outside the repository. Each tree was timed before repair with the stage's own steps
(``flow/clock_report.tcl``, slack at the slow corner for setup and the fast corner for hold), and then repaired as the
stage does, to count the hold buffers. None was better on every count, so ``flow/cts.tcl`` is unchanged.

Where the current tree spends its time
--------------------------------------

``clk`` enters at the east edge (134.4, 52.1 um). The latest pin is a port register of ``g_port[0]`` at the far west,
six stages from the port:

====================================  ===================  ================  =========  ==========
Stage                                 Cell                 Place (um)        Cell (ps)  Wire (ps)
====================================  ===================  ================  =========  ==========
Root at the port                      BUFx24_ASAP7_75t_L   130.3, 51.8       30.4       6.8
Repeater across the core              BUFx16f_ASAP7_75t_L  53.4, 57.0        35.0       10.1
Regional buffer                       BUFx16f_ASAP7_75t_L  24.4, 57.2        36.0       6.7
Port clock gate                       ICGx3_ASAP7_75t_L    18.0, 77.5        26.0       4.0
Buffer behind the gate                BUFx24_ASAP7_75t_L   18.7, 77.2        33.6       0.3
Leaf, 49 registers                    BUFx16f_ASAP7_75t_L  9.4, 116.4        39.6       8.3
Register clock pin                    -                    -                 -          4.6
====================================  ===================  ================  =========  ==========

Cells take 201 ps of the 241, and wires and the port's driver (the 6.8 ps at the root's input) take 41. The two slice
gates feed 4,546 of the 6,343 clock pins. Their branch has five stages (root, repeater, slice gate, a level of 4 to 5
buffers, leaves of up to 64 registers) and ends at 228 to 240 ps, and the builder balances every other branch against
it. A tree built with the slice gates left out still reached 227.5 ps, because the port gates each feed 312 registers
spread over 70 by 90 um and need a buffer level below the gate as well.

Attempts
--------

Figures are in ps, before repair unless marked. Spread is over every register and macro clock pin at the slow corner,
and "gated - free" is the difference of the two mean arrivals. Setup and hold are worst slacks, with the failing
endpoints in brackets.

=====================================================  =========  ======  ============  ========  ================  ============  ============
Tree                                                   Insertion  Spread  Gated - free  Setup SS  Hold FF (ends)    Hold buffers  Setup, after
=====================================================  =========  ======  ============  ========  ================  ============  ============
Current tree of ``flow/cts.tcl``                       241.6      12.1    -1.4          +25.8     -22.2 (553)       1,545         +34.3
Builder allowed to copy clock gates (37 copies)        246.4      17.4    -1.2          +21.6     -17.0 (548)       1,543         +34.2
Clusters of 64 registers within 80 um                  249.0      25.3    -0.1          +12.0     -27.7 (584)       1,689         +29.2
Slew aim of 55 ps at the registers                     250.3      15.2    -1.6          +20.7     -23.7 (519)       1,222         +23.1
Trunk: own root, a west tap and a free-running tap     404.2      150.5   +13.0         -63.1     -114.0 (1,005)    6,346         -4.3
Root, north, south and free taps, gates moved          343.2      143.8   +75.5         -34.9     -83.2 (995)       3,079         -20.6
A root for each group at the port                      293.4      109.0   +56.2         -8.1      -88.2 (1,205)     6,359         0.0
Trees below the gates first, then the tree above       243.2      18.1    -1.6          +22.0     -20.8 (500)       1,617         +19.5
Slice gates on their own root at the port              237.6      27.5    -5.7          -4.9      -22.0 (406)       1,283         +26.8
=====================================================  =========  ======  ============  ========  ================  ============  ============

The trunk trees put placed buffers at the port and near the gates, moved each gate to the centroid of its registers,
and had the builder grow trees only on the tap and gate nets. Two things made them slow. First, a buffer that drives
three or more long branches from the east edge lost 45 to 110 ps in wire, against 10 ps for the current root, which
drives one wire to a single repeater. Second, the builder puts a root buffer right behind every net that it is given,
so each gate net cost one more stage until those buffers were taken out again. With one root for each group at the
port, the port's own driver slowed to 22 ps from 7.

The best tree hangs the two slice gates, sized to ICGx8DC and moved to the centroids of their registers, on a second
root buffer at the port, and lets the builder grow the rest of the tree as before. Its report reads::

    group      pins      min     mean      max
    free        216    227.6    231.0    234.8
    gated      6103    210.0    225.3    237.6
    macro        24    231.4    233.5    235.5
    spread over every pin 27.5 ps, insertion delay 237.6 ps at the latest pin

It saves 4 ps of insertion delay and 262 hold buffers. The slice gates are clocked 10 to 19 ps earlier than in the
current tree while the registers that drive their enables are not, so the enable of
``g_thread[0].u_slice.u_clock_gate`` fails setup by 4.9 ps before repair (+25.8 ps worst slack with the current tree).
After repair, setup ends 7.5 ps below the current tree's. The tree is not adopted because its setup is worse and its
gain is smaller than the spread.

What limits the tree
--------------------

A register behind a wide gate sits at least five stages below the port: the root, one repeater across the core, its
clock gate, a buffer level below any gate of a few hundred registers or more, and the leaves. At the slow corner each
stage costs 30 to 50 ps with its wire, so the tree without the slice gates (227.5 ps) is close to what five stages
give here. A tree of four stages would need the slice and port gates to drive their leaves directly, which a single
gate does not do over their spread without copies of the gate, and copies that the builder made added delay. The
150 ps target stays missed.

Not checked
-----------

None of these trees was routed, so every figure comes from placement estimates of the wires. Routing moved the current
tree's latest pin from 241.6 to 238 ps, and may move the others by more. The work-folder scripts that built the trunk
trees are not part of the repository. Gate copies placed by hand were not tried. They would change the gate cell that
clocks each register, which the equivalence check of the final netlist against the synthesized one would then have to
accept. Wider wires for the long runs, SLVT cells in the upper stages and moving the ``clk`` pin, which would change
the pin settings of every stage, were not tried either. Tap positions and gate sizes of the hand-built trees were set
once or twice each and not searched.
