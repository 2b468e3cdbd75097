Sign-off open on mutants alone
==============================

This whole sign-off ran on a layout built by the Makefile from a clean flow folder, with the RTL of commit 5b5d19e
(``make finish gds FLOW_DIR=build/flowa/full``, 4 minutes 24 seconds from synthesis to GDS, then ``signoff run
signoff/ibaneta_lq.toml -D flow=build/flowa/full --record``, 43 minutes at six jobs). It ended in SIGNOFF OPEN with
27 checks passing and the mutants check the only open item. Its figures are the first rows of ``runs/signoff.csv``.

=====================  ==============================================================================
Figure                 Value
=====================  ==============================================================================
Setup slack            0.029 ns (func, SS); 0.182 ns at TT and 0.261 ns at FF
Hold slack             0.005 ns (func, FF); 0.016 ns at TT and 0.037 ns at SS
Clock tree             skew 0.018 ns, latency 0.209 ns, clock slew 34.5 ps, port skew 0.011 ns
Static drop            2.05% (14.4 mV), limit 2.5%, fed at the grid's 39 points on each rail
Power                  63.3 mW on the sustained workload, 46.3 mW of it in the register files
Area                   die 134.5 um square, cells 7,155 um2, utilization 50.6%
Cells                  45,518 synthesized; 52,897 in the final netlist (5,525 buffers, 570 ties)
SLVT share             0% of the final netlist's 52,885 standard cells (fill, decap and taps left out)
Bench figures          store to clear 4 cycles, retirement to re-read 4 cycles; 3,000 writebacks, 2,000
                       store checks and 1,000 snoops per 1,000 cycles
=====================  ==============================================================================

The two fixes of the first sign-off held: the register port's crossings and the unread write-data bits are listed,
and the placement stage now buffers every switching port, so crossings, structure and electrical pass.

Open and unchecked
------------------

The mutants check caught 24 of 30 drawn mutants, below the 85% bar. Three survivors hold a clock-gate enable at 1,
which changes no output, and three sit in a counter bit, a position compare and a bank read select that no run
reaches. They stand in ``signoff/pending`` until the bench reaches them. The DRC deck saw 40 of the die's 196 windows.
The rtl check rests 132 of its 20,553 compare points on random cycles. Paths and power through the register files
rest on their typical-only view and are estimates.

The record check compares later runs with these figures. A change that moves them by more than 2% (or a slack by
more than 2% of the period) needs a new run with ``--record`` and a new commit of the file.

A CI run from a fresh clone of the same tree (``bash .ci/run`` with an empty HOME) passed all nine of its checks in
about ten minutes, while this sign-off was running beside it.
