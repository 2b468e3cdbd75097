Idle power ratio
================

``scripts/idle_ratio.py`` measured the idle ratio on the recorded layout of "Sign-off from a clean checkout" (frozen
RTL of 5b5d19e, the layout in ``build/flowa/full``). It has sign-off's power check run twice on the final netlist with
its extracted parasitics, once on the workload run over its 1,000-cycle window and once on the idle run over its
window, and takes standard-cell power as the total less the register files' power::

    idle_ratio: workload 65.098 mW in all, 17.690 mW in standard cells, over 1111 ns
    idle_ratio: idle 26.200 mW in all, 0.653 mW in standard cells, over 2333 ns
    FIGURE idle_ratio_pct 3.69
    idle_ratio: PASS, 3.69% is at most 15%

=========================  =================  ==================  ==========
Run                        Window             Standard cells      All
=========================  =================  ==================  ==========
test=workload, seed 11     579 to 1,690 ns    17.690 mW           65.098 mW
test=idle, seed 12         156 to 2,489 ns    0.653 mW            26.200 mW
=========================  =================  ==================  ==========

The idle queue holds every thread slice, bank, pipe and the retire check behind a closed gate, so what remains is the
clock tree up to the gates, the free-running port and control registers, and leakage. The register files' power is
the 2 mW a macro that the specification sets for the drop analysis, plus what their typical-only Liberty states, so
the totals are estimates. The workload figure differs from the sign-off's 63.3 mW because that one counts the whole
run, not the window. Power is at the typical corner, without glitches, as the command measures it.

The script was seen to fail on ``tests/cases/idle_ratio_bad``, two hand-written reports with a 50% ratio, which CI
checks at every landing. The first attempt of the script named the runs in a form the command does not take and
failed with "power.workload is plusargs, or one of the bench's runs"; it exits 1 on a missing figure.
