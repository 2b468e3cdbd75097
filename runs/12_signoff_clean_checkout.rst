Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 208d558 with an empty build folder, which is how a release is
signed off: the clean step, the whole flow to the hand-off views, the sign-off command, then the project's own
checks. It took 60 minutes at four layout threads and four sign-off jobs, on a machine that other work shared.

The layout came out the same as the one recorded before (same RTL and scripts), and the sign-off ended as that one
did::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN ibaneta_lq (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults

The record check found every figure within 2% of ``runs/signoff.csv``, so the flow repeats from a clean tree. The
lock check had nothing to compare in a clone outside the project folder. The project's own checks that follow all
passed:

========================  ==============================================================
Check                     Result
========================  ==============================================================
Cell count                45,518 synthesized cells
SLVT share                0% of the final netlist's standard cells
Floorplan and scan        36 passed, 0 failed
Scan shift                8 chains, 6,364 flops, no mismatch
Four-state reset run      BENCH PASS
========================  ==============================================================

The block is not signed off. The mutants check stays open, and the clock insertion delay misses its target, as
``signoff/pending`` lists.
