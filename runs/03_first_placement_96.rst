First placement at 96 entries
=============================

The first placement of the real netlist ran at ENTRIES_PER_THREAD = 96 (60,652 cells from synthesis, 18 macros), through
floorplan, scan replacement, pins, grid, timing-driven global placement, scan stitching, repair and legalization at
the slow corner, with the flow-mode constraints (scan_en free).

Failures and fixes
------------------

Stitching stopped on the first try because the clock of a gated register was traced only through buffers and kit
clock gates, while the design gates clocks with a latch and an AND gate::

    Error: place.tcl, 40 scan_stitch: 8071 scan flops have no known clock, first g_thread\[0\].u_slice.allocated\[0\]$_SDFF_PP0_ ()

Stitching now takes each flop's clock from the timer, and the floorplan check follows a clock pin back through any gate
to the single clock port behind it. The register-port reset flag synchronizer (u_rp_flag_sync) was then named among the
reset synchronizers that stay off the chains.

The flow mode timed scan_en, whose input delay was set only against clk, into the SE pins of the 47 rp_clk scan flops
as a crossing with a 1 ps window, and repair spent its effort there::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_register_port.rdata_q[27]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rp_clk)
                         -811.8   slack (VIOLATED)

The constraints now bound scan_en into the rp_clk domain in the flow mode. In the functional mode, where scan_en is
held low, the same placement had no failing end.

=================================  ===================  ===================
Figure (slow corner, ideal clock)  Flow mode            Functional mode
=================================  ===================  ===================
WNS                                -0.812 ns            0.000 ns
Worst register-to-register end     not read             +0.026 ns
TNS                                -37.9 ns             0.000 ns
Cell area after repair             11,263 um2 (49%)     same database
Global-route overflow              not run              0
=================================  ===================  ===================

The functional WNS of 0.000 ns comes from the clock-gate latches, which borrow time into the gating check.

What was not checked
--------------------

This netlist is no longer the design: the parameter was set to 64 afterwards. Its placement was not repeated once the
constraints were fixed.
