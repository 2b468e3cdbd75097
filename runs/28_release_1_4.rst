Release 1.4
===========

Release 1.4 is commit 3f1cb32. It changes the testbench, its patches and the bench runner (runs record
"Testbench"), and nothing that the layouts are built from: the RTL is release 1.1's, and every database below was
rebuilt byte for byte. Every step ran in one fresh clone of that commit, with ``build`` linked to an empty folder
outside the checkout, on a machine with 15 cores and 47 GB. Layout ran at four threads throughout (``THREADS=4``).
No run was given ``--record``, so the record check of every sign-off compared its figures with ``runs/signoff.csv``
as committed. Since the bench that every level's sign-off reads changed, the release run of all five levels was
made.

Memory
------

One whole sign-off of the grade (``signoff run signoff/ibaneta_lq_96_1000.toml -j 8``, in the working checkout at
commit bea3dd2, with nothing else of its size running) peaked at 20.5 GB, summed as the proportional set size of
the command and every process below it, sampled every 2 s. The command itself holds about 8 GB throughout, and the
peak comes when several simulations are built at once. Release 1.3's clone had run out of memory with five sign-off
runs side by side, so this clone ran at most three at once, each with ``-j 4``. With that, each call's peak was 12.1
to 21.5 GB, and the machine's memory in use peaked at 41.4 GB (23:50, 6.9 GB still available), sampled every 10 s.
No process was killed. Three coincident peaks of 21.5 GB would not fit, so the margin came from their falling at
different times. Two at a time is what the machine holds with room to spare.

Commands
--------

.. code-block:: text

    HOME= bash .ci/run
    make signoff SIGNOFF_JOBS=4
    make SIZE=96 signoff SIGNOFF_JOBS=4
    make ECO=1 signoff SIGNOFF_JOBS=4
    make SIZE=96 ECO=1 signoff SIGNOFF_JOBS=4
    make SIZE=96 GRADE=1000 signoff SIGNOFF_JOBS=4
    signoff run signoff/NAME.toml --release --out build/signoff/release_NAME -j 4     (each of the five levels)

``.ci/run`` ran alone. The ``make signoff`` calls then started as slots came free, the ECO levels and the grade
after the released layouts and their views had been built, and each release run after its own level's ``make
signoff`` had ended.

=========================================  =====  =======  ============  ==========
Run                                        Start  Minutes  Exit status   Peak
=========================================  =====  =======  ============  ==========
``.ci/run``                                22:54  11.4     0             -
``make signoff``                           23:05  28.2     0             12.9 GB
``make SIZE=96 signoff``                   23:05  38.8     0             16.6 GB
``make ECO=1 signoff``                     23:07  28.3     0             13.1 GB
``make SIZE=96 ECO=1 signoff``             23:33  39.8     0             17.7 GB
``make SIZE=96 GRADE=1000 signoff``        23:36  40.2     0             17.9 GB
Release run of ``ibaneta_lq``              23:44  19.2     1             15.0 GB
Release run of ``ibaneta_lq_96``           00:03  27.5     0             18.0 GB
Release run of ``ibaneta_lq_eco1``         00:13  21.2     1             13.5 GB
Release run of ``ibaneta_lq_96_eco1``      00:16  28.0     0             16.8 GB
Release run of ``ibaneta_lq_96_1000``      00:31  26.7     0             21.5 GB
=========================================  =====  =======  ============  ==========

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed 41 of 41 checks in 11 minutes 22 seconds (682 s). The eleven checks that
this release adds run the reset run at seed 21 at both sizes, the six patches that fail its new checks, the two
patches that fail the late writeback sweep and the patch that fails E1's bound in random traffic::

    ci: ECO 1 bench fails the E1 bound in random traffic on a replay that is not exempt passed (40 s)
    ci: ordering run fails on a byte mask lost to a later writeback passed (1 s)
    ci: ordering run fails on a split bit lost to a later writeback passed (0 s)
    ci: reset run at seed 21 passed (1 s)
    ci: reset run at seed 21 at 96 entries passed (0 s)
    41 passed, 0 failed

Whole sign-off
--------------

All five ``make signoff`` calls ended with exit status 0, in SIGNOFF PASS, with every project check passing::

    released-check: PASS, build/flow/6_final.odb is release 1.1's
    SIGNOFF PASS ibaneta_lq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    released-check: PASS, build/flow96/6_final.odb is release 1.1's
    SIGNOFF PASS ibaneta_lq_96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_96_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_96_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    equiv_released: PASS, equivalent with CTRL[4] held at 0      (both ECO levels)

The record check passed in each (24 of 24 figures at the released levels and the grade, 25 of 25 at the ECO
levels). The figures, from each call's ``report.json``, equal release 1.3's:

==========================================  ============  ============  ============  ============  ============
Figure                                      64            96            64, ECO 1     96, ECO 1     96, 1 GHz
==========================================  ============  ============  ============  ============  ============
Setup, worst, slow corner                   30.2 ps       29.3 ps       21.3 ps       21.9 ps       12.7 ps
Hold, worst, fast corner                    10.0 ps       10.7 ps       10.3 ps       9.3 ps        9.5 ps
Clock skew, sign-off                        20.5 ps       13.0 ps       20.5 ps       12.9 ps       15.8 ps
Clock latency, sign-off                     190.9 ps      207.9 ps      191.1 ps      208.0 ps      210.2 ps
Static drop                                 2.05%         1.70%         1.66%         1.44%         1.90%
Power on the workload run (estimate)        63.5 mW       82.8 mW       51.0 mW       68.9 mW       92.3 mW
Cells after synthesis (sign-off's count)    45,518        63,052        45,849        65,807        63,580
Coverage, lines and branches                100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%
Mutants with the extra bench, control       29/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20
DRC windows read                            40 of 196     52 of 256     40 of 196     52 of 256     52 of 256
==========================================  ============  ============  ============  ============  ============

The grade's count with the extra bench rose from 28 to 29 of 30, since the late writeback sweep catches its mutant
24. Project checks of the same calls:

======================================  ==============  ==============  ==============  ==============  ==============
Check                                   64              96              64, ECO 1       96, ECO 1       96, 1 GHz
======================================  ==============  ==============  ==============  ==============  ==============
Cell count (``scripts/cell_count.py``)  45,530          63,070          45,861          65,825          63,598
SLVT share                              0.33%           0.37%           0.33%           0.37%           0.37%
Floorplan and scan                      36 of 36        36 of 36        36 of 36        36 of 36        36 of 36
Scan shift                              8 of 8 chains   8 of 8 chains   8 of 8 chains   8 of 8 chains   8 of 8 chains
Four-state reset run and 4 bad cases    pass, each bad  pass, each bad  pass, each bad  pass, each bad  pass, each bad
(period)                                case fails      case fails      case fails      case fails      case fails
                                        (1.111 ns)      (1.111 ns)      (1.111 ns)      (1.111 ns)      (1.000 ns)
Idle ratio                              3.65%           3.12%           3.67%           3.13%           3.35%
Views check                             12 of 12        12 of 12        12 of 12        12 of 12        12 of 12
Hold report by class, fast corner       11.0 ps         10.7 ps         11.2 ps         9.8 ps          11.0 ps
Bank paths report                       written         written         written         written         written
Released database's SHA-256             release 1.1's   release 1.1's   release 1.1's   release 1.1's   release 1.1's
Equal to released with ``CTRL[4]`` = 0  -               -               proved          proved          -
======================================  ==============  ==============  ==============  ==============  ==============

The grade's four-state reset run now runs at its own period (``+period_ns=1``), which the bench runner takes from
the design description.

Databases
---------

=============  ====================================  ================================================================
Level          File                                  SHA-256
=============  ====================================  ================================================================
64             ``build/flow/6_final.odb``            b02839ba9edeae956849f5d4daf3b5f1bec189557dccaca6877ed4787f65024d
96             ``build/flow96/6_final.odb``          53e3cf6c48ca2b26125b8a61ae390cb4fffebb285e75cc6c4ffac6a0c9548382
64, ECO 1      ``build/eco1/flow/6_final.odb``       4161e5ccfba1bd30d6cb2c78670eab6ee24abbf1d3740ba4528ced589591da50
96, ECO 1      ``build/eco1/flow96/6_final.odb``     fe68a4e9eec0c07444afe74d53c7ebc4dc72ab99d2d1a70a47c62e52ca875186
96, 1 GHz      ``build/flow96_1000/6_final.odb``     2d6cb067855eb2bd59edec5a27f18c46b2a97963613da2ea81732d3601e37a17
=============  ====================================  ================================================================

Each is release 1.3's byte for byte, as the views check of each call read it.

Release bars
------------

The release runs count the main bench alone for mutants and allow nothing open:

=======================  ==============  ======================  ============  =======================================
Level                    Verdict         Main bench, all         Control       Survivors
=======================  ==============  ======================  ============  =======================================
``ibaneta_lq``           FAIL (mutants)  25 of 30 (83.3%)        20 of 20      7, 8, 9, 10, 22
``ibaneta_lq_96``        PASS            27 of 30 (90.0%)        20 of 20      8, 9, 10
``ibaneta_lq_eco1``      FAIL (mutants)  25 of 30 (83.3%)        20 of 20      7, 8, 9, 10, 22
``ibaneta_lq_96_eco1``   PASS            27 of 30 (90.0%)        20 of 20      8, 9, 10
``ibaneta_lq_96_1000``   PASS            27 of 30 (90.0%)        20 of 20      8, 9, 10
=======================  ==============  ======================  ============  =======================================

::

    SIGNOFF FAIL ibaneta_lq (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
      levels, faults
    SIGNOFF PASS ibaneta_lq_96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ibaneta_lq_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt,
      levels, faults
    SIGNOFF PASS ibaneta_lq_96_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_96_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's main bench catches 27 of 30, against 26 in release 1.3, since the ``ordering`` run now catches its
mutant 24. Both 64-entry levels fail on the mutants bar alone, as in releases 1.1 and 1.2, and every other check
passed there, the record check included::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivor 22 (all): rtl/lq_datapath.sv:441: g_thread[1].u_thread.inflight_pos_q[0] stuck at 0 in
      'target_bank[t] == SELECT_BITS'(b)', in the logic of u_datapath.bank_read_enable

The survivors and their reasons, from the testbench notes, section "Surviving mutants":

======  ================================  ============================================================================
Mutant  Levels                            Reason that the main bench does not catch it
======  ================================  ============================================================================
7       both 64-entry levels              The read gate of thread 0 bank 1 held open clocks only the ``rclk`` pins of
                                          the bank's three macros, which load ``rdata_out`` only with ``ren_in`` high,
                                          the net that opens the gate anyway. No port can show it.
9       all five                          The same for the write gate of thread 0 bank 0, whose macros write only with
                                          ``wen_in`` high. No port can show it.
10      all five                          Thread 0's slice clock held running: an empty slice holds no allocated,
                                          executed, marked or held entry, nothing sets one while the queue is empty,
                                          and the first edge after the restart reloads the search registers that ran
                                          on. No port can show it.
22      both 64-entry levels              Every read launch of thread 1 also reads bank 0, but ``read_bank`` keeps the
                                          unmutated bank for the output multiplexer, and bank 0's output is used only
                                          after a launch to bank 0, which reads it again. No port can show it.
8       all five                          Bit 22 of counter 5 shows only after 2^22 clears of thread 1 with cause 2,
                                          at least 33.6 ms of simulated time, against 40 s for all runs of the bench,
                                          and no port presets a counter.
======  ================================  ============================================================================

The gate checks of the extra bench catch 7, 9, 10 and 22, but a release reads the main bench alone.

After the release
-----------------

``.ci/run`` with an empty ``HOME`` on commit 854ca52 (this record, the specification's note on the grade's bench
period and the design review's E1 row), in another fresh clone: 41 of 41 checks in 11 minutes 19 seconds.

What failed or went unchecked
-----------------------------

* The release runs of ``ibaneta_lq`` and ``ibaneta_lq_eco1`` fail on the mutants bar (25 of 30 against 26). Four of
  their five survivors change no port, and the fifth needs millions of clears.
* The clock insertion delay stays pending at all five levels (213.6, 231.1, 213.9, 231.1 and 235.2 ps against 150
  ps).
* Three sign-off runs side by side left 6.9 GB of the machine's memory at their peak. Two at a time would leave room
  to spare.
* The wrong-edit case of the ECO proof (``make ECO=1 eco-equiv-released-bad``) was not run here; its inputs are
  release 1.2's and it ran in that release's clone.
* The DRC deck read a share of the die's windows, as the command chose.
