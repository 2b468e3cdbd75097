Scan shift on the placed netlist
================================

The stitched netlist of the 64-entry placement (runs/06_placement_64.rst) was simulated in shift mode by
scripts/scan_shift.py: both clocks at 10 ns, scan_en high, resets released, and a pseudo-random stream into every
scan_in at once. Cell models come from the kit's typical Liberty, the register-file macros and taps are stubs, and the
simulator is Verilator in two-state with random start values.

Each chain must return at scan_out what went in its length earlier, inverted once per flop, since every scan flop
drives only QN. The comparison starts once a chain is full.

=====  ========  =====  ==============  ===========
Chain  Clock     Flops  Bits compared   Mismatches
=====  ========  =====  ==============  ===========
0      clk       895    257             0
1-6    clk       896    256 each        0
7      rp_clk    47     1,105           0
=====  ========  =====  ==============  ===========

With ``--bad-chain 0`` the bench expects chain 0 to be one flop longer than the stitch step wrote, and that chain
then failed with 137 mismatches in 256 bits, as it must. Building the simulation took most of the five minutes of each
run.

What was not checked
--------------------

The shift was simulated without timing, so hold on the chains is not covered here. It belongs to sign-off's shift
mode after the clock tree. Capture cycles and the macros were not simulated.
