Region density without placement blockages
==========================================

The floorplan was first built with a partial placement blockage over each of the five regions that the floorplan check
measures (west strip, macro columns, south select band and the two thread slices), each capped at 55%. This run used a
synthesized netlist with the same 18 macro instance names and about 38,000 cells, made before the RTL elaborated, so its
timing figures say nothing about the design and are left out.

Cause
-----

Together the five blockages cover the whole core, and the resizer then finds no buffer at all. Repair stopped at once::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 855, moved 1, removed 0 buffers behind them.
    [ERROR RSZ-0022] no buffers found.

The same session lists every buffer when any one region is left without a blockage, and when the floorplan has no
blockages. The global placer also counted the blockages as 45% filled: with them the free area fell from about
14,900 to 7,064 um2, and the placer raised its target density to 0.83 of what was left.

Fix
---

The floorplan now draws no blockages. It prints the region boxes, and the density cap is held by the placer's uniform
target density of 0.50, which is below the 55% cap with room for the overflow of 10% at which global placement stops.
The floorplan check measures every region after placement and fails above 55%.

=========================  ==============================  ==================================
Figure                     Five partial blockages          Density target only
=========================  ==============================  ==================================
Repair after placement     stopped (RSZ-0022)              ran
Free area seen by placer   7,064 um2                       about 14,900 um2
Highest region density     not reached                     52.7% (macro columns)
=========================  ==============================  ==================================

What was not checked
--------------------

Blockages over fewer than all five regions were not tried as a flow setting, because the placer would then pack the
uncovered region to its full target.
