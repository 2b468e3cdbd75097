Testbench
=========

After release 1.3 the testbench was opened again, with the RTL of release 1.1 and every released database left as
they were. Four changes were made, each on its own branch and merged at commit 6d52adb, and ECO 1's bench patch was
then written again on the merged bench (commit c2df38f):

* The ``reset`` run presents an access in the first cycle after every release of a reset and checks when it is
  taken (testbench notes, "Reset run"). Its failure at seed 21 was the bench's.
* The ``ordering`` run ends with the late writeback sweep, in which a byte mask or split bit that a later writeback
  takes shows as a missing or unexplained clear at every entry of both threads ("Late writeback sweep").
* Every survivor of the release runs that no new test catches has its reason from the RTL ("Surviving mutants"),
  and ``tb/mutant_lockstep.py`` compares a mutant netlist's outputs with the same netlist with every mutant off.
* ECO 1's patched bench judges E1's bound in random traffic, where the bench's reorder buffer meets the interface's
  condition, in a new stretch of the ``random`` run at ``CTRL`` = ``0x17`` (patched notes, "Re-read every load").

The bench runner now takes the ``clk`` period from the level's design description, so ``make SIZE=96 GRADE=1000
four-state`` runs at 1.000 ns, and ``make reset-sweep`` runs the ``reset`` run over seeds 1 to 60 on one build.

Reset run at seed 21
--------------------

The bench of release 1.1, and that of release 1.3, failed the ``reset`` run at seed 21 with::

    ERROR edge 633 (702.8 ns): R7: first allocation after reset at edge 633, al ready first seen at 631

The fault is in the bench. With the ports printed at every edge, ``al_ready`` first rises at edge 632 (the third
edge after the first one out of reset, as "Resets" of the interface gives), rename offered no load there, since it
allocated in 60% of the cycles at random, and the queue took the first load offered, at 633. The same bench failed
11 of seeds 1 to 60 at 64 entries this way. The run now presents a load on both ``al`` ports from the first edge
after each of its 34 releases of ``rst_n`` and a register access from the first ``rp_clk`` edge after each of its
two releases of ``rp_rst_n``, and requires ready first at edge 3 and ``rp_ack`` at ``rp_clk`` edge 7. The check of
release 1.1 is kept. Six patches in ``tests/cases`` fail the new checks, three on the design and three on the bench,
and CI runs them with seed 21 at both sizes.

``make reset-sweep`` at commit e74e7ce (Verilator, on a machine shared with other runs):

========================================  =======  ======  ======  =====================
Command                                   Seeds    Passed  Failed  Simulation, all seeds
========================================  =======  ======  ======  =====================
``make reset-sweep``                      1 to 60  60      0       22.7 s
``make SIZE=96 reset-sweep``              1 to 60  60      0       67.2 s
``make SIZE=96 GRADE=1000 reset-sweep``   1 to 60  60      0       77.3 s
========================================  =======  ======  ======  =====================

Seeds 1 to 60 also passed at all three in four-state simulation with the reset run's own commit 48d3ced
(testbench notes, "Reset run").

Survivors
---------

The survivors of the release runs of releases 1.1 to 1.3, by draw. The ECO levels draw the same points from their
patched RTL, which changes none of the gate, slice or bank read logic that they sit in.

======  ==================  ===============================================  ==========================================
Mutant  Draws               Mutated point                                    Answer
======  ==================  ===============================================  ==========================================
24      grade (and 96)      Mask of thread 0 entry 20 loaded from ``wb2``    Caught by ``ordering``, late writeback
                            whenever ``wb2`` does not write the entry        sweep: ``cl0 tag 094 cause 0 has no
                                                                             reason`` at edge 3385
7       64, 64 ECO 1        Read gate of thread 0 bank 1 held open           Survivor: the macros load only with
                                                                             ``ren_in``, the net that opens the gate
9       all five            Write gate of thread 0 bank 0 held open (the     Survivor: the macros write only with
                            data high term)                                  ``wen_in``, the net that opens the gate
10      all five            Thread 0's slice clock held running              Survivor: an empty slice holds no entry
                                                                             state, and the restart edge reloads what
                                                                             ran on
22      64, 64 ECO 1        Thread 1 also reads bank 0 at every read         Survivor: ``read_bank`` keeps the right
                            launch                                           bank, and bank 0's output is read again
                                                                             before it is used
8       all five            Bit 22 of counter 5 (``CLEARS_T1_ECC``) stuck    Survivor: 2^22 clears of thread 1 with
                            at 0                                             cause 2, 37.3 ms of simulated time at
                                                                             1.111 ns, and no port presets a counter
======  ==================  ===============================================  ==========================================

Each survivor that stays passes all twelve runs of the main bench on its release 1.3 mutant netlist, with logs and
traces equal to those with every mutant off, and ``tb/mutant_lockstep.py`` found every output of each equal to the
netlist with every mutant off at every falling edge of both clocks (0 mismatches, over 121,423 compared edges a
mutant at 64 entries, 123,520 at 96 and 130,093 at the grade). The same script, given mutants 1 and 23, which the
main bench catches, failed as it must (``LOCKSTEP 74.437 ns clk rrq_valid mutant 0 reference 1``). On the ECO
levels' mutant netlists of the sign-off runs below, the script found 7, 8, 9, 10 and 22 equal at every output at 64
entries (12 runs each, 688,480 compared edges in all) and 8, 9 and 10 at 96 entries (12 runs each, 425,091 compared
edges in all).

The late writeback sweep also answers the case that the split sweep left open, a split load that loses its split
bit, on ``tests/cases/split_lost_on_port.patch`` and on mutant 105 of release 1.1's 96-entry control draw::

    split loss sweep: no clear for the split load in thread 0 entry 18, after non-split writebacks on every port

Sign-off's function checks
--------------------------

``signoff run CONFIG --only bench,coverage,mutants`` at commit 12ecd05 for the released levels and the grade (its
bench files equal those of commit c2df38f) and at commit c2df38f for the ECO levels. These runs count the extra
bench too, and the command's notes give the main bench's own share, which is what a release reads:

=================  =====  ==========================  ============================  =============  ================
Level              Bench  Mutants, main bench         Mutants with the extra bench  Control draw   Lines, branches
=================  =====  ==========================  ============================  =============  ================
64                 pass   25 of 30 (83.3%)            29 of 30                      20 of 20       100%, 100%
64, ECO 1          pass   25 of 30 (83.3%)            29 of 30                      20 of 20       100%, 100%
96                 pass   27 of 30 (90.0%)            29 of 30                      20 of 20       100%, 100%
96, ECO 1          pass   27 of 30 (90.0%)            29 of 30                      20 of 20       100%, 100%
96, 1 GHz          pass   27 of 30 (90.0%)            29 of 30                      20 of 20       100%, 100%
=================  =====  ==========================  ============================  =============  ================

The grade's main bench rose from 26 to 27 of 30. Both 64-entry levels stay at 25 of 30 against the bar of 26,
because four of their five survivors (7, 9, 10 and 22) change no port and the fifth (8) needs millions of clears.

Bench time
----------

``python3 tb/run_bench.py`` (``make bench``, ``make SIZE=96 bench`` and the ECO levels' ``make ECO=1 bench``), on
a machine shared with other runs, seconds of simulation of all twelve runs:

==========  ==============================  ==============================
Level       Release 1.3 bench (bea3dd2)     This bench (12ecd05, c2df38f)
==========  ==============================  ==============================
64          4.0 s                           3.4 s
96          17.1 s                          10.2 s
64, ECO 1   4.0 s                           3.9 s
96, ECO 1   11.2 s                          11.5 s
==========  ==============================  ==============================

The main bench was timed at commit 12ecd05 and the patched bench at commit c2df38f. The spread comes from the
machine's load more than from the bench (the 96-entry bench of release 1.3 took 17.1 s here beside three builds, and
10.4 to 12.6 s in other calls). The late writeback sweep adds 1,513 edges to the ``ordering`` run at 96 entries, the
reset checks a few hundred to the ``reset`` run, and the E1 stretch 4,077 to the patched ``random`` run. Every level
stays well inside the design description's 40 s.

What failed or went unchecked
-----------------------------

* The 64-entry levels still miss the release bar for mutants (25 of 30 against 26).
* Survivor 8 has no test, and 7, 9, 10 and 22 have no test because no port can show them. Their reasons rest on
  reading the RTL and the netlist and on the runs above, not on a proof.
* On mutant 24 the disjoint store of the mask rounds fires first, so the missing clear of a mask round is seen
  failing on ``tests/cases/mask_lost_on_port.patch`` alone. The rounds do not place each entry's own writeback on
  every port.
* E1's bound is judged only for loads where the bench's reorder buffer met the interface's condition, and clears
  with cause 1 without a re-read (``CTRL[2]`` at 0) are not judged.
* The reset run at time zero has no first-access check, and the register port's edge 7 comes from the RTL's flops,
  since the interface gives no count.
