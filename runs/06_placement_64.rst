Placement at 64 entries
=======================

This is the placed baseline of the design as set, ENTRIES_PER_THREAD = 64 (RTL of commit 326a3d7), through ``make
synth`` and the floorplan and placement stages at 4 threads. A second placement from the same floorplan database gave a
DEF with the same SHA-256, so the stages repeat exactly at that thread count. The picture runs/layout_placed.png was
drawn from this run's DEF by flow/image.tcl.

Floorplan
---------

Synthesis gave 42,820 cells. Counted with each flop at its scan flop's size, the cells and the 12 macros take
7,406 um2, so the core is 126.9 um square at 46.0%. The cells between the macros and the first register on either side
take 1,130 um2, which sets the west strip to 17.8 um at 50% density. The two macro columns stand east of it with
8.01 um channels.

Timing
------

Timing is read in the functional mode at the slow corner, with ideal clocks and placement parasitics
(flow/place_report.tcl)::

    setup_wns_ns -0.0000
    setup_tns_ns 0.000
    hold_wns_ns -0.0063

The zero WNS belongs to the clock-gate latches, which borrow up to 141 ps into the gating check. The worst register
end has 40 ps to spare, on the clear select of thread 0::

    Startpoint: g_thread[0].u_slice.hit_upper[56]$_SDFF_PP0_
    Endpoint: g_thread[0].u_thread.cl_cause_q[0]$_SDFFE_PP0P_
                           40.1   slack (MET)     27 cells, 1006.7 ps arrival

The bank write data from the port registers (116 ps to spare) and the ECC correction behind the macro read (170 ps)
follow. Hold is repaired after the clock tree, so the -6.3 ps here is not a finding.

Congestion and density
----------------------

Global routing on M2 to M7 ended with no overflow. Its tightest place is the west edge of the second macro column,
where the macro pins are::

    [INFO GRT-9011] Tightest area (42.2, 118.8) (44.5, 121.0) um: 120% of what detailed routing can fill; 2.0% of the die is above 100%.

The floorplan check passed all 35 items. Region densities were 47.3% (west strip), 50.3% (macro columns), 48.7%
(south select band), 49.8% and 48.8% (thread slices).

==============================  =================================
Figure                          Value
==============================  =================================
Cells after repair              47,296 (1,894 buffers), 3,519 taps
Cell area after repair          7,879 um2, 49.1% of the core
Scan chains                     7 of 895 or 896 flops on clk, 1 of 47 on rp_clk
SLVT cells                      0 (not offered to repair)
==============================  =================================

What was not checked
--------------------

No clock tree, routing or extraction has run on this database. The slack after the tree, with real clock arrivals at
the latches and the macros, is the next measurement. The 120% spot at the macro pins is a global-route estimate, and
detailed routing may still fail there.
