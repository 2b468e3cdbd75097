Flow checks on the placed 64-entry design
==========================================

This run put the CI checks that follow placement through the 64-entry design for the first time, and then tried the
clock tree and routing stages. The RTL was the working tree of 15:13 UTC on 2026-12-20, copied by the synthesis
stage, with the Makefile's stages in ``build/flowa/t64``.

Placement checks
----------------

``make place-checks`` found no gap in the constraints (unconstrained endpoints, unclocked or multiply clocked
registers, loops, outputs without a delay), no constraint that names nothing, a legal placement with every macro
fixed inside the die, and both supply nets connected. The first attempt, on the 96-entry placement, failed with
8,322 unconstrained scan-enable pins, because scan_en then had only a ``set_max_delay`` in the flow mode, which the
timer does not count as a constraint. scan_en now has an input delay against clk in the flow mode, a false hold path
and a one-cycle bound into the rp_clk flops. The functional report of the placement reads::

    setup_wns_ns 0.0587
    setup_tns_ns 0.000
    hold_wns_ns -0.0061

Equivalence
-----------

``make equiv`` proved the placed scan netlist equal to the RTL copy in about a minute. A first attempt read the
reference from the working tree, which had changed since synthesis, and failed on 4,229 points. Synthesis and the
check now read the same copy of the sources. To see that the job catches a real fault, one NAND2 of the placed
netlist was turned into a NOR2 by hand in a copy. The job then failed after seven minutes::

    diagnosis: suspect: cl0_valid (pin) net cl0_valid
    Verdict: NOT-EQUIVALENT (exit 1)

Early sign-off
--------------

``signoff run --early`` on ``3_place.def`` ended in SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing, in six minutes. The first early run on the 96-entry placement had failed sdc because the
scan ports and the shift mode's functional ports had no budget in the configuration, so the configuration now gives
scan ports half their clock's period and the shift mode the functional budgets. The note below stays, since the
resets are asynchronous inputs::

    note: timed by set_max_delay alone, with no port budget: rp_rst_n, rst_n

Clock tree and routing
----------------------

The clock tree stage met setup (the clock-gate latches borrow, so the worst slack reads 0) and held hold at +10 ps
after 1,656 hold buffers, most of them on scan paths. Detailed routing then stopped at the first macro pin::

    [ERROR DRT-0073] No access point for u_datapath.g_thread\[0\].g_bank\[1\].u_bank.u_line.u_macro/rdata_out[0]
    (fakeregfile_32x46). 1812 pins have none

M4 tracks lie at 212 + 48k database units, and the macros were placed at positions that leave their pins between
tracks. The floorplan has to put each macro's pins on the track grid before routing can go on. No routed figure
exists yet.
