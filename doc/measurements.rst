=======================
Ibaneta-LQ measurements
=======================

At release 1.5, commit ba92004, the bench measured the same latencies at
every level: 4 cycles from a store to its clear and 4 from a marked
retirement to its re-read request, against bounds of 5. The idle ratio is
4.92% at 64 entries and at its ECO level, 4.30% at 96 entries and at its ECO
level, and 4.70% at the 1,000 MHz grade, against the limit of 15%. It rose
by 1.2 to 1.4 points from release 1.4, because the spare flops of the new
base layouts have their clock pins on the ungated tree (runs records "Spare
cells" and "Release 1.5"). The rest of this note gives the measurements of
the releases that first built each level.

Every figure below was measured on the RTL and layouts of release 1.1, commit
298bc65, at both sizes: the 64-entry block (``design.json``) and the 96-entry
derivative (``design_96.json``). The RTL is the frozen RTL of commit 5b5d19e
with the size taken from the design description, and its 64-entry netlist is
byte for byte that of release 1.0. The testbench counts latency and
throughput in whole ``clk`` cycles on the RTL. Timing, power and drop come
from sign-off on the final netlist, and the figures that rest on the
register file's typical-only view are marked as estimates. The limits are
the specification's.

Latency
=======

The store-to-clear latency counts the edges from the edge E at which a store
check is accepted on ``stS_`` to the edge at which the reorder buffer takes
the clear of the load that it hits on ``clT_``, which is E+4 (specification,
section "Search"). The retirement-to-request latency counts the edges from
the first edge R at which ``rtT_valid`` is seen with a marked load among the
loads that it covers to the edge at which the L1 takes the re-read on
``rrq_``, which is R+4 (specification, section "Retire check").

The latency run measures one store hit and one re-read in each bank of each
thread, with no other traffic and with ``clT_ready`` and ``rrq_ready`` held
high. The figures are those of the sign-off's bench check in ``make
signoff`` and ``make SIZE=96 signoff`` of release 1.1 (runs record "Release
1.1"). You can repeat them with ``python3 tb/run_bench.py --run latency``,
adding ``--design design_96.json`` for the derivative.

.. list-table:: ``+test=latency +seed=10``, release 1.1
   :header-rows: 1

   * - Thread
     - Bank
     - Store to clear, 64 entries (cycles)
     - Re-read request, 64 entries (cycles)
     - Store to clear, 96 entries (cycles)
     - Re-read request, 96 entries (cycles)
   * - 0
     - 0
     - 4
     - 4
     - 4
     - 4
   * - 0
     - 1
     - 4
     - 4
     - 4
     - 4
   * - 0
     - 2
     - -
     - -
     - 4
     - 4
   * - 1
     - 0
     - 4
     - 4
     - 4
     - 4
   * - 1
     - 1
     - 4
     - 4
     - 4
     - 4
   * - 1
     - 2
     - -
     - -
     - 4
     - 4

Each thread has two banks at 64 entries and three at 96.

Throughput
==========

The workload run presents three writebacks to distinct banks, two store
checks and one snoop in every cycle, and counts what the block accepts in a
window of 1,000 cycles, from 579 ns to 1,690 ns. In release 1.1 it printed
the same figures at both sizes::

    FIGURE writebacks_per_kcycle 3000
    FIGURE store_checks_per_kcycle 2000
    FIGURE snoops_per_kcycle 1000

No writeback or store port was idle in the window.

Idle power
==========

The idle ratio is the standard-cell power of an empty queue with the clock
running, divided by the standard-cell power on the sustained workload.
``scripts/idle_ratio.py`` runs sign-off's power check twice on the final
netlist, with the parasitics extracted from its routed layout, at the
typical corner. The activity of each is that of the bench run simulated on
the final netlist without cell delays, counted over the run's window, so
glitch power is left out. Standard-cell power is the total less the register
files' power, which is 2 mW a macro plus what their typical-only Liberty
states, so every power figure below is an estimate. The figures are those
of ``make signoff`` and ``make SIZE=96 signoff`` in the release clone.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Window
     - Standard cells, 64 entries
     - Whole block, 64 entries
     - Standard cells, 96 entries
     - Whole block, 96 entries
   * - ``+test=workload +seed=11``
     - 579 to 1,690 ns (1,000 cycles)
     - 17.858 mW
     - 65.266 mW
     - 24.543 mW
     - 84.865 mW
   * - ``+test=idle +seed=12``
     - 156 to 2,489 ns (2,100 cycles)
     - 0.653 mW
     - 26.199 mW
     - 0.767 mW
     - 39.087 mW

The idle ratio is 3.65% at 64 entries and 3.12% at 96 entries
(estimates). With the queue empty, every thread slice, bank, search pipe and
retire check is behind a closed gate, so what remains is the clock tree up
to the gates, the free-running registers and leakage.

Against the limits
==================

"Release" in the table is ``make signoff`` (64 entries) or ``make SIZE=96
signoff`` (96 entries) in the fresh clone of commit 298bc65, runs record
"Release 1.1", whose sign-off figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 64 entries
     - 96 entries
     - Run
   * - Setup: ``clk`` at 1.111 ns and ``rp_clk`` at 10 ns, 33 ps
       uncertainty, outside delays of 445, 500, 555 and 5,000 ps
     - no negative slack
     - 30 ps at the slow corner (estimate)
     - 29 ps at the slow corner (estimate)
     - Release
   * - Hold, 8 ps uncertainty
     - no negative slack at the slow and fast corners
     - 10 ps at the fast corner, 31 ps at the slow corner (estimate)
     - 11 ps at the fast corner, 32 ps at the slow corner (estimate)
     - Release
   * - Skew of ``clk``
     - at most 30 ps
     - 20 ps (estimate)
     - 13 ps (estimate)
     - Release
   * - Insertion delay of ``clk``
     - at most 150 ps at the slow corner
     - 214 ps (estimate), missed and pending
     - 231 ps (estimate), missed and pending
     - Release, the project's clock report
   * - SLVT share
     - at most 28% of the cells
     - 0.33%, the clock tree's buffers
     - 0.37%, the clock tree's buffers
     - Release, the project's SLVT share script
   * - Store to clear, without contention
     - at most 5 cycles
     - 4 cycles in every bank of both threads
     - 4 cycles in every bank of both threads
     - Release, ``+test=latency``
   * - Retirement to re-read request, any bank
     - at most 5 cycles
     - 4 cycles in every bank of both threads
     - 4 cycles in every bank of both threads
     - Release, ``+test=latency``
   * - Writebacks, store checks and snoops per 1,000 cycles
     - at least 3,000, 2,000 and 1,000
     - 3,000, 2,000 and 1,000
     - 3,000, 2,000 and 1,000
     - Release, ``+test=workload``
   * - Idle ratio of standard-cell power
     - at most 15%
     - 3.65% (estimate)
     - 3.12% (estimate)
     - Release, the project's idle ratio script
   * - Static drop, with 2 mW in every register file
     - at most 2.5% on each net
     - 2.05%, 14.4 mV (estimate)
     - 1.70%, 11.9 mV (estimate)
     - Release
   * - Die area
     - 17,900 to 18,300 um2 (64), 24,800 to 25,350 um2 (96)
     - 18,102.6 um2
     - 25,077.9 um2
     - Release
   * - Cells after synthesis
     - at most 96,000
     - 45,518
     - 63,052
     - Release
   * - Signal routing layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
     - Release

The insertion delay is that of the latest register or macro clock pin at the
slow corner, on the layout that the sign-off judged. It stays open at both
sizes, with its reason, in ``signoff/pending``.

ECO 1 levels
============

The ECO levels ``ibaneta_lq_eco1`` and ``ibaneta_lq_96_eco1`` were measured
by ``make ECO=1 signoff`` and ``make SIZE=96 ECO=1 signoff``, run side by side
in one checkout at the commits of runs record "ECO 1". They take the RTL and
the testbench of the patched copy, so the latency, throughput and coverage
figures are those of the release 1.2 bench, whose twelve runs are those of
release 1.1 with a part for ``CTRL[4]`` appended to nine of them. The same
calls in one fresh clone of release 1.2, commit 0246ba8, gave the figures
below again, within the record check's 2% (runs record "Release 1.2").

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 entries, ECO 1
     - 96 entries, ECO 1
   * - Store to clear, re-read request (latency run)
     - 4 and 4 cycles
     - 4 and 4 cycles
   * - Writebacks, store checks and snoops per 1,000 cycles
     - 3,000, 2,000 and 1,000
     - 3,000, 2,000 and 1,000
   * - Loads retired per 1,000 cycles with ``CTRL`` = ``0x17``, both threads
       (``FIGURE reread_all_retires_per_kcycle``)
     - 200
     - 200
   * - Worst setup slack, slow corner
     - 21.3 ps
     - 21.9 ps
   * - Worst hold slack, fast corner
     - 10.3 ps
     - 9.3 ps
   * - Skew of ``clk`` (sign-off) and insertion delay to its latest pin
       (the finishing step's clock report)
     - 20.5 ps and 213.9 ps
     - 13.0 ps and 231.1 ps
   * - Static drop
     - 1.66%
     - 1.44%
   * - Idle ratio of standard-cell power
     - 3.67%
     - 3.13%
   * - Cells added, removed and moved; nets rerouted
     - 214, 0, 0; 355
     - 230, 0, 0; 552

The rate figure comes from the workload run's part for the field. Rename
allocates whenever it has a credit, the load pipe writes each load back
within two cycles, the reorder buffer asks for one load at a time as soon as
the head has executed, and the L1 model answers each re-read in the cycle
after it takes the request. That is the best case of "Ibaneta-LQ interface",
section "Re-read every load", one load in 10 cycles a thread. A two-load
retirement in this mode was not measured.

The sign-off's power and drop figures are lower than those of release 1.1
(51.0 mW against 63.5 mW at 64 entries), because sign-off takes the whole
workload run, which now ends with the part for the field, a stretch of loads
alone. The idle ratio reads its windows by the run's own figures, which the
ECO part does not move, so it is comparable with release 1.1's 3.65%. Paths
and power through the register files remain estimates.

1,000 MHz grade
===============

The grade ``ibaneta_lq_96_1000`` was measured by ``make SIZE=96 GRADE=1000
signoff`` in the working checkout at commit 6255474 (runs record "Speed
grade"), whose sign-off figures are in ``runs/signoff.csv``. It has the RTL
and the testbench of release 1.1 and 1.2 at 96 entries, so the figures in
cycles are those of a bench that sign-off runs with ``+period_ns=1``: every
run prints a ``clk`` period of 1.000 ns, and the workload window of 1,000
cycles runs from 523 to 1,523 ns, 1,000 ns long (against 1,111 ns at
900 MHz).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1,000 MHz grade
   * - Store to clear, re-read request (latency run, every bank of both
       threads)
     - at most 5 and 5 cycles
     - 4 and 4 cycles
   * - Writebacks, store checks and snoops per 1,000 cycles
     - at least 3,000, 2,000 and 1,000
     - 3,000, 2,000 and 1,000
   * - Worst setup slack, slow corner, ``clk`` at 1.000 ns
     - no negative slack
     - 12.7 ps (estimate where a path touches a register file)
   * - Worst hold slack, fast corner
     - no negative slack
     - 9.5 ps
   * - Skew of ``clk`` (sign-off) and insertion delay to its latest pin
       (the finishing step's clock report)
     - 30 ps and 150 ps
     - 15.8 ps and 235.2 ps (insertion missed, pending)
   * - Power on the workload run, typical corner
     - none
     - 92.3 mW over the whole run (1,603.6 ns), of which 65.4 mW in the
       register files (estimate)
   * - Static drop, with 2.22 mW in every register file
     - at most 2.5% on each net
     - 1.90% on VDD (13.3 mV), 1.79% on VSS (12.5 mV) (estimate)
   * - SLVT and LVT shares of the final cells
     - SLVT at most 28%
     - SLVT 0.37% (the clock tree's buffers), LVT 35.6%
   * - Cells after synthesis and in the final netlist
     - at most 96,000
     - 63,580 and 74,496

Idle power at 1,000 MHz, by the project's idle ratio script on the grade's
final layout (estimates, as in "Idle power" above):

.. list-table::
   :header-rows: 1

   * - Bench run
     - Window
     - Standard cells
     - Whole block
   * - ``+test=workload +seed=11``
     - 523 to 1,523 ns (1,000 cycles)
     - 28.011 mW
     - 94.736 mW
   * - ``+test=idle +seed=12``
     - 154 to 2,254 ns (2,100 cycles)
     - 0.939 mW
     - 43.220 mW

The idle ratio is 3.35%, against 3.12% for the released 96-entry block at
900 MHz. Leakage, which does not scale with the clock, is 2.37 mW of the
workload run in all; the grade's extra LVT cells raise the idle cells'
share a little, and the faster clock raises the workload's switching power
by about the clock ratio. Sign-off's power and drop checks read the whole workload
run: 92.3 mW at 1,000 MHz, against 82.8 mW for the released 96-entry block at
900 MHz (``runs/signoff.csv``), about the ratio of the clocks.
