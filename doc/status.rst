=================
Ibaneta-LQ status
=================

This document gives the state of the five sign-off levels that make
builds. Section "Current layouts" gives the state of the current layouts,
from runs records "RTL repairs and new layouts" and "High-effort synthesis
and new layouts". Section "ECO 2" gives the state
of the two ECO 2 levels at commit 0cf644e, which make no longer builds.
Section "Release 1.5" gives the state at release 1.5, commit ba92004, and
the sections after it keep the state at release 1.4, commit 3f1cb32, for
reference. The README carries a short table of the current layouts.

Levels
======

The block and the derivative are built from one RTL. The block has 64 loads
a thread, 12 register-file macros and about 44,000 cells, the size whose
first synthesis came nearest the cell estimate. The derivative has the 96
loads a thread of the plan in three banks of 32, 18 register-file macros and
about 63,000 cells, and is built from ``design_96.json``.

Release 1.2 adds a register field, ``CTRL[4]`` (re-read every load), to both
sizes as ECO 1. It is a scripted edit of each released routed database, and
the RTL and testbench changes are kept as patches in ``eco/``. Its levels are
``ibaneta_lq_eco1`` and ``ibaneta_lq_96_eco1``.

Release 1.3 adds a speed grade, ``ibaneta_lq_96_1000``. It is the 96-entry
block built from the RTL of release 1.1 for ``clk`` at 1,000 MHz, in the
outline and with the pins and pin order of the released 96-entry layout, so
both grades share one abstract. Its outside budgets are the same shares of
its period (400, 450 and 500 ps).

Release 1.4 changes the testbench alone, and every database of release 1.3
was rebuilt byte for byte.

Release 1.5 rebuilds both base layouts with spare cells for metal-only
fixes, with the outline, pins and pin order of release 1.4, and derives the
ECO 1 levels and the grade from them again. Its register-file model gives
unknown data after a read clock edge with ``ren_in`` low, as the kit's model
does, and the RTL fix that this showed keeps a bank's read enable high until
the ``rrq`` register takes the word (design review finding H1).

.. list-table::
   :header-rows: 1

   * - Level
     - Entries a thread
     - ``clk``
     - Built by
   * - ``ibaneta_lq``
     - 64
     - 900 MHz
     - ``make signoff``
   * - ``ibaneta_lq_96``
     - 96
     - 900 MHz
     - ``make SIZE=96 signoff``
   * - ``ibaneta_lq_eco1``
     - 64
     - 900 MHz
     - ``make ECO=1 signoff``
   * - ``ibaneta_lq_96_eco1``
     - 96
     - 900 MHz
     - ``make SIZE=96 ECO=1 signoff``
   * - ``ibaneta_lq_96_1000``
     - 96
     - 1,000 MHz
     - ``make SIZE=96 GRADE=1000 signoff``

The current layouts carry three RTL repairs and the register file's check
margin, and every level was laid out again from that RTL.

ECO 2 makes a register write at an edge at which its counter counts leave
that edge's increment, as a metal-only change of release 1.5's base layouts
with their spare cells (levels ``ibaneta_lq_eco2`` and
``ibaneta_lq_96_eco2``). It runs at commit 0cf644e and is not part of the
current layouts.

Current layouts
===============

The RTL repairs ``rtT_ready`` at the edge after a flush, the use of answers
to cancelled re-reads, and ``rp_ack`` at a reset of ``clk`` alone, and both
SDCs give the register file's checks their 10% margin. Each repair has
directed cases in the main bench and a bad case that must fail. Synthesis
builds at high effort, which keeps every level inside 46% with 1% either way
of its locked core at the start (45.1% at 64 entries, 46.2% at 96 entries
and 46.6% for the grade).

All five levels end in SIGNOFF PASS with every project check passing.

.. list-table:: Current layouts, from runs record "High-effort synthesis and new layouts"
   :header-rows: 1

   * - Level
     - Sign-off
     - Project checks
     - Setup
     - Hold
     - Final database
   * - ``ibaneta_lq``
     - SIGNOFF PASS, 28 passed
     - all pass
     - 22.0 ps
     - 9.3 ps
     - ``5daa1407``
   * - ``ibaneta_lq_96``
     - SIGNOFF PASS, 28 passed
     - all pass
     - 28.8 ps
     - 9.6 ps
     - ``681db8fd``
   * - ``ibaneta_lq_eco1``
     - SIGNOFF PASS, 29 passed
     - all pass
     - 20.8 ps
     - 9.3 ps
     - ``12743dfa``
   * - ``ibaneta_lq_96_eco1``
     - SIGNOFF PASS, 29 passed
     - all pass
     - 19.0 ps
     - 9.1 ps
     - ``a72e4b25``
   * - ``ibaneta_lq_96_1000``
     - SIGNOFF PASS, 29 passed
     - all pass
     - 18.8 ps
     - 9.4 ps
     - ``421d399e``

These stay open or were not judged:

- No single fresh clone built all five levels. At the release bars the
  96-entry level, its ECO 1 level and the grade pass (27 of 30 mutants, 20 of 20 in
  control logic), and both 64-entry levels fail on the mutants bar alone
  (25 of 30, survivors 7, 8, 9, 10 and 27).
- The grade's skew is 34.0 ps against 30 ps, and the insertion delay is
  220.5 to 248.3 ps against 150 ps at every level (``signoff/pending``).
- The Murphi pipeline model computes ready without the flush of its own
  edge, and its reorder buffer cannot present a request at the edge after a
  flush, so it does not reach the first repair's cases. The message model
  never frees a load with a re-read in flight, so it does not reach the
  second repair's.
- The flush run's older case ``stale_response`` can write the flushed load
  back a second time before its flush, which the bench passes and the trace
  check of the reference model reports.

ECO 2
=====

The figures of this section are those of commit 0cf644e and its base,
release 1.5.


Both ECO 2 levels end in SIGNOFF PASS with 29 checks passed in ``make
ECO=2 signoff`` and ``make SIZE=96 ECO=2 signoff`` with ``--record`` in the
working checkout (runs record "ECO 2"), and every project check passed at
both sizes. No cell is added, removed, moved or resized, 51 and 52 nets
are rerouted (the goals' bounds), and the mask comparison finds M2 to M4
and V1 to V3 changed and every other layer, M1 included, the same. The
proof against release 1.5's netlist passes at both sizes, and the patched
bench's 57 counter write cases pass on the edited netlists in four-state
simulation and fail under the released rule in exactly the eight changed
cases.

These stay open or were not judged:

- In the fresh clone of release 1.6 (commit 0cf644e) both ECO 2 levels
  pass the whole sign-off with every project check. At the release bars the
  96-entry level passes and the 64-entry one fails on the mutants bar alone
  (25 of 30 against 26, release 1.5's survivors 7, 8, 9, 10 and 27). The
  five other levels of that clone were still running when this was written.
- The clock insertion delay of both ECO 2 levels is their base's (213.1
  and 233.3 ps against 150 ps), since a metal-only change keeps the tree.
- After the edit the east corner of each die lies up to 48.49 um (64) and
  47.30 um (96) from a cluster that still has every cell of the plan, beyond
  the 40 um radius. The spare check prints that figure and does not judge
  it.
- Four of the eight terms at each size use an AO22 with both B inputs on the
  released next state in place of an AO21, because the nearest clusters hold
  two AO21 cells each.
- The counter write run is outside the design description's twelve runs,
  so sign-off's gate simulation does not run it; ``make ECO=2 signoff`` runs
  it on the edited netlist.

Release 1.5
===========

All five levels are signed off by the whole sign-off. In one fresh clone of
release 1.5, commit ba92004, ``make signoff``, ``make SIZE=96 signoff``,
``make ECO=1 signoff``, ``make SIZE=96 ECO=1 signoff`` and ``make SIZE=96
GRADE=1000 signoff`` each ended in SIGNOFF PASS with every project check
passing (runs record "Release 1.5"). The project's own checks now include
the spare cell check, its bad and item cases, and the floorplan check's
count of spare flops off the chains. Both base databases are release 1.5's
byte for byte as ``eco/released_1_5.sha256`` gives them, and both abstracts
are release 1.4's byte for byte.

.. list-table:: Release 1.5, from runs record "Release 1.5"
   :header-rows: 1

   * - Figure
     - 64 entries
     - 96 entries
     - 64, ECO 1
     - 96, ECO 1
     - 96, 1 GHz
   * - Setup, worst, slow corner
     - 21.8 ps
     - 13.7 ps
     - 21.7 ps
     - 11.9 ps
     - 14.2 ps
   * - Hold, worst, fast corner
     - 8.5 ps
     - 9.3 ps
     - 9.3 ps
     - 9.3 ps
     - 9.2 ps
   * - Clock skew, sign-off
     - 16.6 ps
     - 16.8 ps
     - 16.0 ps
     - 16.7 ps
     - 41.2 ps, missed and pending
   * - Insertion delay, latest clock pin
     - 213.1 ps, pending
     - 233.3 ps, pending
     - 213.2 ps, pending
     - 233.5 ps, pending
     - 263.0 ps, pending
   * - Static drop
     - 2.04%
     - 1.71%
     - 1.68%
     - 1.46%
     - 1.88%
   * - Idle ratio
     - 4.92%
     - 4.30%
     - 4.92%
     - 4.30%
     - 4.70%
   * - Cells after synthesis
     - 45,593
     - 63,028
     - 45,645
     - 65,611
     - 63,544
   * - Spare cells, largest distance to a cluster
     - 1,000, 24.1 um
     - 1,440, 23.3 um
     - 1,000, 24.1 um
     - 1,440, 23.3 um
     - 1,440, 23.3 um (radius 35 um)
   * - ECO 1 edit (added, removed, resized, moved)
     - -
     - -
     - 217, 0, 3, 0
     - 232, 0, 5, 0
     - -

The figures that release 1.4 had and that moved, and their causes, are in
runs records "Spare cells" and "Release 1.5". In short, the spares and the
RTL fix moved the placement, so every slack moved: hold at 64 entries fell
from 10.0 to 8.5 ps and setup at 96 entries from 29.3 to 13.7 ps. The spare
flops' clock pins on the ungated tree raised the idle ratio by 1.2 to 1.4
points at every level. The grade closes setup only with clock
buffers ahead of its late input registers, which raised its skew to 41.2 ps
against the target of 30 ps. That target is pending
(``clock_skew_96_1000``), as is the insertion delay at every level.

At the release bars, where the main bench alone counts for mutants and
nothing may be open, the release runs of release 1.5 pass at both 96-entry
levels and the grade (27 of 30 mutants and 20 of 20 in control logic at
each, survivors 8, 9 and 10) and fail at both 64-entry levels on the
mutants bar alone (25 of 30 against 26, survivors 7, 8, 9, 10 and 27). The
read fix moved the line of survivor 22 of earlier draws, which the draw now
numbers 27.

Survivors 7, 9 and 27 lie in the classes that the sign-off command sets
aside for a kit RAM (design review finding H3), and their open row's reason
starts with 'tool:'. The release run printed, for example::

    survivor 7 (all): rtl/lq_clock_gate.sv:10: u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.enable stuck
      at 1 at pin ENA of u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.u_cell
    survivor 9 (all): rtl/lq_bank.sv:22: u_datapath.g_thread[0].g_bank[0].u_bank.u_data_high.write_enable stuck
      at 1 in 'write_enable | clock_override', in the logic of u_datapath.g_thread[0].g_bank[0].u_bank.u_write_gate.enable
    survivor 27 (all): rtl/lq_datapath.sv:443: g_thread[1].u_thread.inflight_pos_q[0] stuck at 0 in
      'target_bank[t] == SELECT_BITS'(b)', in the logic of u_datapath.bank_read_enable

and set none of them aside. Mutants 7 and 9 clock a register file's read or
write pins with its enable low, and 27 adds a read of bank 0 that no output
uses (testbench notes, section "Surviving mutants"). The command sets such
mutants aside only for macros with fakeram, OpenRAM and IHP pin names, and
``fakeregfile_32x46`` has none of them. ``tb/mutant_lockstep.py`` stands in:
on release 1.5's 64-entry mutant netlists it found every port of 7, 8, 9,
10 and 27 equal to the reference at every edge of all twelve runs. Survivor
8 needs about four million clears of one thread and cause, and 10 holds a
slice clock running, so neither lies in those classes and both keep their
reasons.

Other limits at release 1.5: the DRC deck read 40 of the die's 196 windows
at 64 entries and 52 of 256 at 96, as the command chooses, and the rtl
check rests 132 compare points of 20,553 (64 entries) and of 27,793 (96
entries) on random cycles. The weaknesses of the ECO levels listed below
still hold. The ECO script now also swaps the threshold voltage of base
cells on late paths (3 at 64 entries, 5 at 96), so the edit is no longer
confined to new cells and their nets.


Release 1.4
===========

Targets
-------

The figures of the 900 MHz levels were measured by ``make signoff`` and
``make SIZE=96 signoff`` and then the release run of each level in one fresh
clone of release 1.2, commit 0246ba8 (runs record "Release 1.2"). The
released databases there are release 1.1's byte for byte, and every figure
equals release 1.1's, apart from the 96-entry control mutants of the main
bench (20 of 20, against 19 of 20, for the split sweep of commit 88778a2).

The column of the 1,000 MHz grade comes from ``make SIZE=96 GRADE=1000
signoff`` in the working checkout at commit 6255474, whose sign-off figures
are recorded in ``runs/signoff.csv`` (runs record "Speed grade"). The same
call in the fresh clone of release 1.3, commit 762329c, gave them again with
the same database (runs record "Release 1.3"). Its limits are the grade's
where they differ.

The fresh clone of release 1.4, commit 3f1cb32, gave every figure of the
table again (runs record "Release 1.4"), and the grade's mutants are those
of release 1.4 as its column states. A row that names another run gives a
figure that the sign-off does not measure. Paths and power through the
register files rest on their typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 64 entries
     - 96 entries
     - 96 entries at 1,000 MHz
   * - Core clock ``clk`` and register port clock ``rp_clk``, with the
       uncertainty and the port budgets below
     - 1.111 ns (900 MHz) and 10 ns, both 10 ns in scan shift, and ``clk``
       at 1.000 ns (1,000 MHz) for the grade
     - met in both modes at every corner, worst setup slack 30 ps at the
       slow corner and worst hold slack 10 ps at the fast corner
     - met in both modes at every corner, 29 ps and 11 ps
     - met in both modes at every corner, 13 ps and 10 ps
   * - Clock uncertainty and variation
     - 33 ps setup, 8 ps hold, 5% derates (10% on the register files)
     - applied in every timing run and checked by sign-off
     - as at 64 entries
     - as at 64 entries
   * - Port budgets (outside delay, from the mean clock arrival)
     - west 445 ps, north 500 ps, south 555 ps, register port 5 ns, and the
       grade's in its own column
     - met, with a buffer at every switching port
     - met, with a buffer at every switching port
     - met at the grade's budgets of west 400 ps, north 450 ps, south
       500 ps and register port 5 ns (40%, 45% and 50% of 1.000 ns)
   * - Clock skew of ``clk``
     - at most 30 ps (the specification's derived target)
     - 20 ps (sign-off)
     - 13 ps (sign-off)
     - 16 ps (sign-off)
   * - Insertion delay of ``clk``
     - at most 150 ps at the slow corner (the specification's derived
       target)
     - 214 ps to the latest clock pin (the project's clock report), missed
       and pending
     - 231 ps, missed and pending (runs record "Clock tree at 96 entries")
     - 235 ps, missed and pending (runs record "Speed grade")
   * - SLVT share
     - at most 28% of cells
     - 0.33% (the clock tree's buffers alone)
     - 0.37%
     - 0.37% (LVT 35.6%)
   * - Die area, at 46% starting utilization
     - 17,900 to 18,300 um2 at 64 entries, 24,800 to 25,350 um2 at 96
     - 18,102.6 um2 (134.5 by 134.6 um)
     - 25,077.9 um2 (158.4 um square)
     - 25,077.9 um2, the released 96-entry outline
   * - Static IR drop
     - at most 2.5% on each rail, with 2 mW in each macro (2.22 mW for the
       grade)
     - 2.05% (14.4 mV)
     - 1.70% (11.9 mV)
     - 1.90% (13.3 mV), with 2.22 mW in each macro
   * - Store to clear, without contention
     - at most 5 cycles
     - 4 cycles in each of the 4 banks (the bench's latency run)
     - 4 cycles in each of the 6 banks
     - 4 cycles in each of the 6 banks
   * - Marked load's retirement to re-read request, any bank
     - at most 5 cycles
     - 4 cycles in each of the 4 banks (the bench's latency run)
     - 4 cycles in each of the 6 banks
     - 4 cycles in each of the 6 banks
   * - Idle ratio of standard-cell power
     - at most 15%
     - 3.65%, 0.653 mW idle against 17.858 mW on the workload window (the
       project's idle ratio script)
     - 3.12% (0.767 mW against 24.543 mW)
     - 3.35% (0.939 mW against 28.011 mW, at 1,000 MHz)
   * - Throughput on the sustained workload, per 1,000 cycles
     - 3,000 writebacks, 2,000 store checks, 1,000 snoops
     - 3,000, 2,000 and 1,000 (the bench's workload run)
     - 3,000, 2,000 and 1,000
     - 3,000, 2,000 and 1,000
   * - Cell count
     - nearest 48,000 of the legal sizes, at most 96,000
     - 45,518 after synthesis, 52,866 in the final netlist
     - 63,052 after synthesis, 73,682 in the final netlist
     - 63,580 after synthesis, 74,496 in the final netlist
   * - Signal routing layers
     - M1 to M7
     - M2 to M7, no router violation
     - M2 to M7, no router violation
     - M2 to M7, no router violation
   * - Coverage and mutants
     - 90% of lines and branches, 26 of 30 mutants and 14 of 20 more in
       control logic
     - 100% and 100%, 29 of 30 and 20 of 20 with the extra bench, and 25 of
       30 with the main bench alone, which is what a release counts
     - 100% and 100%, 29 of 30 and 20 of 20 with the extra bench, and 27 of
       30 and 20 of 20 with the main bench alone
     - 100% and 100%, 29 of 30 and 20 of 20 with the extra bench, and 27 of
       30 and 20 of 20 with the main bench alone (the grade's own draw in
       release 1.4, against 28 and 26 of 30 in release 1.3)

ECO 1 levels
~~~~~~~~~~~~

These figures come from ``make ECO=1 signoff`` and ``make SIZE=96 ECO=1
signoff`` and the release run of each level in the same fresh clone of
release 1.2, commit 0246ba8 (runs record "Release 1.2"). They equal the
figures of the working checkout's runs in the record "ECO 1", within the
record check's 2%. Every limit of the table above applies unchanged, and the
rows that the edit does not move (die area, port budgets, layers, latency,
throughput) read as at release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 64 entries, ECO 1
     - 96 entries, ECO 1
   * - Timing in both modes at every corner
     - as above
     - met, setup 21 ps and hold 10 ps
     - met, setup 22 ps and hold 9 ps
   * - Clock skew and insertion delay of ``clk``
     - 30 ps and 150 ps
     - 20 ps and 214 ps, insertion missed and pending
     - 13 ps and 231 ps, insertion missed and pending
   * - Static IR drop
     - at most 2.5%
     - 1.66% (on a workload run that now ends with loads alone)
     - 1.44%
   * - Idle ratio
     - at most 15%
     - 3.67%
     - 3.13%
   * - SLVT share
     - at most 28%
     - 0.33%
     - 0.37%
   * - Retirement with every load re-read (``CTRL`` = ``0x17``), both
       threads, L1 answering at once
     - 200 loads in 1,000 cycles (the specification's bound)
     - 200
     - 200
   * - Cells added, removed, moved
     - 214 and 230 (the edit's count), 0, 0
     - 214, 0, 0
     - 230, 0, 0
   * - Nets rerouted
     - at most twice the nets that the edit unroutes (610 and 640)
     - 355
     - 552
   * - Released database unchanged
     - SHA-256 of release 1.1
     - ``b02839ba``, rebuilt byte for byte
     - ``53e3cf6c``, rebuilt byte for byte
   * - Equal to the released netlist with ``CTRL[4]`` at 0
     - proved
     - proved in 23 s, and a wrong edit found different in 128 s
     - proved in 21 s, and the wrong edit found different only with a
       longer search (2,144 s)
   * - Coverage and mutants
     - as above
     - 100% and 100%, 29 of 30 and 20 of 20, and 25 of 30 with the main
       bench alone
     - 100% and 100%, 29 of 30 and 20 of 20, and 27 of 30 and 20 of 20 with
       the main bench alone

Sign-off
--------

All five levels are signed off by the whole sign-off. In one fresh clone of
release 1.4, commit 3f1cb32, ``make signoff``, ``make SIZE=96 signoff``,
``make ECO=1 signoff``, ``make SIZE=96 ECO=1 signoff`` and ``make SIZE=96
GRADE=1000 signoff`` each ended in SIGNOFF PASS, as they did in the clone of
release 1.3, commit 762329c. Function (bench, coverage, gate simulation,
mutants), logic (size, equivalence, rtl, structure, crossings), timing in
both modes at every corner, layout (placement, macros, grid, routing, power,
drop), DRC, LVS, goals, the lock and the record all pass, and at the ECO
levels and the grade the frozen check passes too.

The project's own checks pass at all five levels. They are the cell count,
the SLVT share, floorplan and scan (36 items), scan shift through all eight
chains (at their new lengths at the ECO levels), the four-state reset run
and its four bad cases, the idle ratio, the views check, the hold report by
class and the bank paths report. At the ECO levels they also include the
released databases' SHA-256 and the proof against the released netlist with
``CTRL[4]`` held at 0 (runs records "Release 1.3" and "Release 1.4").

Release bars
------------

A release run counts the main bench alone for mutants and allows nothing
open. The release runs of release 1.4 pass at both 96-entry levels and the
1,000 MHz grade (SIGNOFF PASS, 27 of 30 mutants and 20 of 20 in control
logic at each). They fail at both 64-entry levels on the mutants bar alone,
because the main bench catches 25 of 30 mutants against a bar of 26, with
survivors 7, 8, 9, 10 and 22 (runs record "Release 1.4").

The testbench was opened again after release 1.3 for these survivors (runs
record "Testbench"). Four of the five hold a clock gate enable open or add a
bank read that no output uses. The macros' own enable pins keep their
state, so no port can show them, and only the gate checks of the extra
bench, which read the gate enables inside the design, catch them. The
command's proofs, which would replace such power-saving enables, stopped at
fixed CPU limits that patience does not change (runs record "Mutant proofs
at the release bars"). The fifth is bit 22 of a clear counter, which needs
about four million clears of one thread and cause to show. The testbench
notes, section "Surviving mutants", give each reason from the RTL, and
``tb/mutant_lockstep.py`` found every output of each survivor's netlist equal
to the netlist with every mutant off.

The same work added the late writeback sweep, which catches survivor 24 of
the grade's draw and a split load that loses its split bit, and fixed the
reset run's failure at seed 21, which was the bench's.

Pending targets
---------------

One target stays open at each level, in ``signoff/pending``. It is the
clock insertion delay, ``clock_insertion_delay`` and
``clock_insertion_delay_96`` at 213.6 ps at 64 entries and 231.1 ps at 96,
against the specification's 150 ps. The ECO levels keep the released tree,
so ``clock_insertion_delay_eco1`` and ``clock_insertion_delay_96_eco1`` stay
open at 213.9 and 231.1 ps, and the 1,000 MHz grade's
``clock_insertion_delay_96_1000`` stays open at 235.2 ps.

The clock tree is now built of SLVT buffers, which took 24 to 33 ps off, and
neither the trees tried at 96 entries nor the nine kinds tried at 64 came
nearer. A register behind a slice gate sits seven stages of 23 to 42 ps
below the east pin, because the gate clocks thousands of registers. Timing
closes with the tree as it is.

Other limits
------------

The DRC deck read 40 of the die's 196 windows at 64 entries and 52 of 256 at
96, as the command chooses. The rtl check rests 132 of 20,553 compare points
(64 entries) and 148 of 27,793 (96 entries) on random cycles. The design is
flat, so flat timing across a hierarchy has nothing to cover.

RTL freeze is declared at commit 5b5d19e. The only change since is that the
top and the bench take the size from the design description, and the
64-entry netlist is byte for byte that of release 1.0. Every finding of the
design review is fixed in the design or in the specification, with the test
or run that covers it.

1,000 MHz grade
---------------

The grade was first signed off by the whole sign-off in the working
checkout. ``make SIZE=96 GRADE=1000 signoff`` at commit 6255474 ended in
``SIGNOFF PASS ibaneta_lq_96_1000: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with its figures written to
``runs/signoff.csv`` (``--record``). Every project check passed: cell count,
SLVT share, floorplan and scan (36 items), scan shift through all eight
chains, the four-state reset run and its four bad cases, the idle ratio, the
views check, the hold report by class and the bank paths report, and the
released 96-entry database's SHA-256.

Its frozen check holds ports, pins, pin order and outline to the released
96-entry routed layout with no change, and its abstract (``ibaneta_lq.lef``)
is byte for byte the released 96-entry abstract. The grade's layout took its
time from the threshold voltage (35.6% LVT against 14.3% in the released
96-entry layout) and a repair margin of 20 ps. The released layout timed at
1.000 ns had 454 failing endpoints and -75.9 ps (runs record "Speed grade").
In the fresh clone of release 1.3 the same call passed again, and the
grade's release run ended in SIGNOFF PASS with 30 checks passed (runs record
"Release 1.3").

Weaknesses of the grade:

* Its insertion delay, 235.2 ps against 150 ps, stays pending
  (``clock_insertion_delay_96_1000``), as design review finding G1 planned.
* In release 1.3 its main bench caught 26 of its own 30 mutants, the least
  that the bar of 85% allows. Survivor 24 of its draw, the write condition
  of one thread 0 entry's byte mask inverted for one port, is now caught by
  the late writeback sweep of the ``ordering`` run. The main bench catches
  27 of 30 in sign-off's bench and mutants run at commit 12ecd05 and in the
  release run of release 1.4 (runs records "Testbench" and "Release 1.4").
  Survivors 8, 9 and 10 stay, with the reasons of the testbench notes,
  section "Surviving mutants".
* Setup slack is 12.7 ps at sign-off, against 29 ps at 900 MHz, and the
  south and west input paths bind (10.8 and 16.2 ps in the flow's timing
  table). The neighbours' own shares at 1,000 MHz are requirements in the
  integration guide, and nothing in the block gives them back.
* In release 1.3 the project's own bench runner ran ``make four-state`` at
  its own period of 1.111 ns. It now takes the level's period from the
  design description, so the grade's four-state reset run is at 1.000 ns.

ECO 1 weaknesses
----------------

Weaknesses of the ECO levels, and a check that did not pass there:

* The project's own equivalence script in ``tools/`` did not decide the ECO
  netlist against the patched RTL at either size (inconclusive after about
  15 minutes, runs record "ECO 1"). Sign-off's equiv and rtl checks pass,
  and the proof against the released netlist with ``CTRL[4]`` at 0 passes.
* The bound of design review finding E1, at most two clears of a load whose
  re-read always fails, holds only with a reorder buffer that retires a
  written-back head without waiting for the load behind it, as the
  interface states. The pipeline model gives a counterexample without it.
* The wrong-edit case of that proof needs 2,144 s at 96 entries in the
  release 1.2 clone (2,423 s in the record "ECO 1") of a 2,700 s budget, and
  runs outside ``make signoff``. It was not run again in the clones of
  release 1.3 and 1.4, whose inputs to it are release 1.2's.
* The register sweep of the patched bench's ``ecc_registers`` run writes
  ``0xffffffff`` to ``CTRL`` and now expects ``0x1f`` back, so that part
  sets the field, and the bench of release 1.1 fails that run on the
  release 1.2 RTL. The other release 1.1 parts run unchanged with the field
  at 0.
* E1's bound is judged in random traffic only for the loads where the
  bench's reorder buffer met the interface's condition, and a clear with
  cause 1 without a re-read is not judged. The testbench notes of the
  patched copy, section "Re-read every load", list the bench's other
  limits.
* The reset run's failure at seed 21 was the bench's, and the run now
  presents an access in the first cycle after every release (runs record
  "Testbench").
* The ECO level's floorplan check at 64 entries takes the region density
  from the released global placement, since the routed macro columns read
  56.1% against 55% (55.6% in the released routed layout).
