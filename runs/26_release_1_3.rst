Release 1.3
===========

Release 1.3 is commit 762329c. It adds the 1,000 MHz grade of the 96-entry block (``ibaneta_lq_96_1000``) beside
the four levels of release 1.2, which it leaves unchanged. Every step below ran in one fresh clone of that commit,
with ``build`` linked to an empty folder outside the checkout, on a machine with 15 cores and 47 GB. Layout ran at
four threads throughout (``THREADS=4``). No run was given ``--record``, so the record check of every sign-off
compared its figures with ``runs/signoff.csv`` as committed.

Commands
--------

.. code-block:: text

    HOME= bash .ci/run
    make signoff SIGNOFF_JOBS=4
    make SIZE=96 signoff SIGNOFF_JOBS=4
    make ECO=1 signoff SIGNOFF_JOBS=4
    make SIZE=96 ECO=1 signoff SIGNOFF_JOBS=4
    make SIZE=96 GRADE=1000 signoff SIGNOFF_JOBS=4
    signoff run signoff/ibaneta_lq_96_1000.toml --release --out build/signoff/release96_1000 -j 4

``.ci/run`` ran alone. The two released levels' calls then started together, and the two ECO levels' calls and the
grade's started once both released layouts and their views were built. The grade's release run first started
beside them, once the grade's views were built, and was stopped with SIGTERM after 56 s, since six sign-off runs
left under 5 GB of memory free. Five were still too many: at 19:40 and 19:42 the kernel killed the sign-off
command of ``make SIZE=96 GRADE=1000 signoff`` and of ``make SIZE=96 ECO=1 signoff`` (``Out of memory: Killed
process ... (python3)``), after their layouts and views had been built, and both calls failed for it. Each was run
again in the same clone with at most three sign-off runs side by side: ``make SIZE=96 ECO=1 signoff`` at once, the
grade's release run on the layout that its first call had built, and then the grade's ``make signoff``, which cleans
and rebuilds its folders, once the release run had ended.

==========================================  =====  =======  ===============================
Run                                         Start  Minutes  End
==========================================  =====  =======  ===============================
``.ci/run``                                 18:37  16.4     exit 0
``make signoff``                            18:53  60.5     exit 0
``make SIZE=96 signoff``                    18:53  76.5     exit 0
``make ECO=1 signoff``                      18:58  59.3     exit 0
``make SIZE=96 ECO=1 signoff``              18:58  43.6     sign-off command killed, exit 2
``make SIZE=96 GRADE=1000 signoff``         18:58  41.8     sign-off command killed, exit 2
Release run of the grade                    19:08  0.9      stopped with SIGTERM
Release run of the grade, again             19:53  41.4     exit 0
``make SIZE=96 ECO=1 signoff``, again       19:53  56.9     exit 0
``make SIZE=96 GRADE=1000 signoff``, again  20:35  41.6     exit 0
==========================================  =====  =======  ===============================


Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed 30 of 30 checks in 16 minutes 23 seconds (983 s), the grade's lock, design,
bench and synthesis included::

    ci: synthesis of the 1,000 MHz grade passed (13 s)
    ci: cell count of the 1,000 MHz grade passed (2 s)
    ci: sign-off lock, design and bench of the 1,000 MHz grade passed (0 s)
    30 passed, 0 failed

Whole sign-off
--------------

All five ``make signoff`` calls (the two killed ones in their second run) ended with exit status 0, in SIGNOFF PASS,
with every project check passing::

    released-check: PASS, build/flow/6_final.odb is release 1.1's
    SIGNOFF PASS ibaneta_lq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    released-check: PASS, build/flow96/6_final.odb is release 1.1's
    SIGNOFF PASS ibaneta_lq_96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_96_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_96_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    equiv_released: PASS, equivalent with CTRL[4] held at 0      (64 entries, 26 s; 96 entries, 15 s)

The record check passed in each (24 of 24 figures at the released levels and the grade, 25 of 25 at the ECO
levels), so every figure is within 2% of the one recorded from the working checkout; the grade's own figures were
recorded at commit 6255474. The figures, from each call's ``report.json``:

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
Mutants with the extra bench, control       29/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20  28/30, 20/20
DRC windows read                            40 of 196     52 of 256     40 of 196     52 of 256     52 of 256
==========================================  ============  ============  ============  ============  ============

The first four columns equal release 1.2's. The grade's drop is judged with 2.22 mW in each register file and the
others' with 2 mW. Project checks of the same calls:

======================================  ==============  ==============  ==============  ==============  ==============
Check                                   64              96              64, ECO 1       96, ECO 1       96, 1 GHz
======================================  ==============  ==============  ==============  ==============  ==============
Cell count (``scripts/cell_count.py``)  45,530          63,070          45,861          65,825          63,598
SLVT share                              0.33%           0.37%           0.33%           0.37%           0.37%
Floorplan and scan                      36 of 36        36 of 36        36 of 36        36 of 36        36 of 36
Scan shift                              8 of 8 chains   8 of 8 chains   8 of 8 chains   8 of 8 chains   8 of 8 chains
Four-state reset run and 4 bad cases    pass, each bad  pass, each bad  pass, each bad  pass, each bad  pass, each bad
                                        case fails      case fails      case fails      case fails      case fails
Idle ratio                              3.65%           3.12%           3.67%           3.13%           3.35%
Views check                             12 of 12        12 of 12        12 of 12        12 of 12        12 of 12
Hold report by class, fast corner       11.0 ps         10.7 ps         11.2 ps         9.8 ps          11.0 ps
Bank paths report                       written         written         written         written         written
Released database's SHA-256             release 1.1's   release 1.1's   release 1.1's   release 1.1's   release 1.1's
Equal to released with ``CTRL[4]`` = 0  -               -               proved          proved          -
======================================  ==============  ==============  ==============  ==============  ==============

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

The first four are release 1.2's byte for byte. The grade's database was the same in both of its calls here, in the
working checkout and in a second fresh clone (runs record "Speed grade"), and its abstract ``ibaneta_lq.lef`` is byte
for byte the released 96-entry abstract of this clone.

Release bars
------------

The grade's release run counts the main bench alone and allows nothing open::

    SIGNOFF PASS ibaneta_lq_96_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

It passed the record check (24 of 24 figures within 2% of ``runs/signoff.csv``) and the mutants bar with the least
margin that the bar allows: ``pass all: 86.667 % (at least 85), 26 of 30 caught`` and 20 of 20 in control logic.
The survivors of the main bench are 8 (bit 22 of a clear counter), 9 and 10 (a bank's write enable and thread 0's
slice enable held open, which only the extra bench's gate checks see) and 24 (the write condition of one thread 0
entry's byte mask inverted for one writeback port), which no run of the locked bench shows::

    note: survivor 24 (all): rtl/lq_compare_slice.sv:329: 'wb_write[p] && wb_index[p] == 7'(i)' inverted as the
      condition of 'if (wb_write[p] && wb_index[p] == 7'(i)) begin', in the logic of g_thread[0].u_slice.mask

The grade's figures at the release bars equal those of its whole sign-off in this clone and in the working
checkout: setup +12.7 ps, hold +9.5 ps, skew 15.8 ps, drop 1.90%, power 92.3 mW, 63,580 cells after synthesis, die
25,077.9 um2.

No other level's release run was repeated. Between release 1.2 (commit 0246ba8) and this commit nothing that the
four earlier levels' sign-off reads changed: their configurations, limits, feed points, design descriptions,
constraints, RTL, bench, models and ECO patches are the same files (``git diff 0246ba8 762329c`` on them is empty;
``runs/signoff.csv`` only gained the grade's rows and ``signoff/pending`` the grade's row), and their databases
were rebuilt byte for byte (below), so the DEF, GDS and netlists that the sign-off reads are release 1.2's. The flow
scripts that changed (floorplan, pins, placement, clock tree and routing) take the grade's settings only under
``GRADE=1000``. Their release 1.2 verdicts stand: ``ibaneta_lq`` and ``ibaneta_lq_eco1`` FAIL on the mutants bar (25
of 30 against 26), ``ibaneta_lq_96`` and ``ibaneta_lq_96_eco1`` PASS.

After the release
-----------------

``.ci/run`` with an empty ``HOME`` on commit 7788156 (this record and the specification's result of the grade), in
another fresh clone with nothing else running: 30 of 30 checks in 11 minutes 25 seconds.

What failed or went unchecked
-----------------------------

* The first calls of ``make SIZE=96 ECO=1 signoff`` and ``make SIZE=96 GRADE=1000 signoff`` failed because the
  kernel killed their sign-off command for memory, with five sign-off runs on 47 GB; both passed when run again in
  the same clone. At most three sign-off runs of the 96-entry levels fit side by side on such a machine.
* The grade's main bench catches 26 of its 30 mutants, exactly the bar. Survivor 24 has no test, and the bench is
  locked for this release.
* The clock insertion delay stays pending at all five levels (213.6, 231.1, 213.9, 231.1 and 235.2 ps against 150
  ps).
* The 64-entry levels keep release 1.2's verdict at the release bars (mutants, 25 of 30 against 26); their release
  runs were not repeated, for the reason above.
* The wrong-edit case of the ECO proof (``make ECO=1 eco-equiv-released-bad``) was not run here; its inputs are
  release 1.2's and it ran in that release's clone.
* The DRC deck read a share of the die's windows, as the command chose.
