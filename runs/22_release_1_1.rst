Release 1.1
===========

Release 1.1 is commit 298bc65. It adds the 96-entry derivative beside the 64-entry block, both built from the same
RTL, and changes the flow of both (SLVT clock tree, port buffers kept). Every step below ran in one fresh clone of
that commit, a fresh clone with ``build`` linked to an empty folder outside the checkout, on a machine with 15
cores and 47 GB. The runs of the two levels went side by side, six jobs each.

Commands
--------

.. code-block:: text

    HOME= bash .ci/run
    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6
    make SIZE=96 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6
    signoff run signoff/ibaneta_lq.toml --release -j 6 --out build/signoff/release64
    signoff run signoff/ibaneta_lq_96.toml --release -j 6 --out build/signoff/release96

Each release run started once its level's ``make signoff`` had printed its verdict, so that it read the figures
that the ``--record`` run had just written. ``runs/signoff.csv`` of this commit's successor is that file.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed 24 of 24 checks in 22 minutes 25 seconds::

    ci: sign-off early at 96 entries passed (342 s)
    ci: floorplan and scan check at 96 entries passed (10 s)
    ci: sign-off lock, design, bench, coverage and mutants passed (0 s)
    ci: sign-off lock, design and bench at 96 entries passed (0 s)
    24 passed, 0 failed

Whole sign-off
--------------

Both ``make signoff`` runs ended in SIGNOFF PASS, with every project check passing::

    SIGNOFF PASS ibaneta_lq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ===========================  ===========================
Figure                                      64 entries                   96 entries
==========================================  ===========================  ===========================
Setup, worst, slow corner                   30.2 ps                      29.3 ps
Hold, worst, fast corner (slow corner)      10.0 ps (30.9 ps)            10.7 ps (32.1 ps)
Clock skew, sign-off                        20.5 ps                      13.0 ps
Clock latency, sign-off                     190.9 ps                     207.9 ps
Insertion delay, the project's report       213.6 ps                     231.1 ps
Static drop                                 2.05% (14.4 mV)              1.70% (11.9 mV)
Power on the workload window (estimate)     63.5 mW                      82.8 mW
Die area                                    18,102.6 um2                 25,077.9 um2
Cells after synthesis (sign-off's count)    45,518                       63,052
Cells placed, with buffers, ties and taps   52,866                       73,682
Utilization after routing                   50.5%                        50.6%
Router and DRC violations                   0 and 0                      0 and 0
Coverage, lines and branches                100% and 100%                100% and 100%
Mutants, with the extra bench               29 of 30, 20 of 20           29 of 30, 20 of 20
Mutants, main bench alone                   25 of 30 (83.3%)             27 of 30 (90.0%)
==========================================  ===========================  ===========================

Project checks of the same runs:

======================================  ==============================  ==============================
Check                                   64 entries                      96 entries
======================================  ==============================  ==============================
Cell count (``scripts/cell_count.py``)  45,530 cells                    63,070 cells
SLVT share                              0.33%                           0.37%
Floorplan and scan                      36 of 36                        36 of 36
Scan shift                              8 of 8 chains                   8 of 8 chains
Four-state reset run and 4 bad cases    pass, each bad case fails       pass, each bad case fails
Idle ratio                              3.65%                           3.12%
Views check                             12 of 12                        12 of 12
Hold report by class, fast corner       11.0 ps in both modes           10.7 ps in both modes
Bank paths report                       written                         written
======================================  ==============================  ==============================

The final databases are those that the hand-off section of the integration guide describes: ``6_final.odb`` SHA-256
``b02839ba...`` at 64 entries and ``53e3cf6c...`` at 96, equal to the work builds of the same scripts at four
threads. The SHA-256 of the GDS files differ from the work builds', and their bytes were not compared further.

The pictures show the routed layouts of these two databases, at 64 entries and at 96. They were committed after the
release commit, from this clone, and every later release rebuilt both databases byte for byte.

.. image:: layout.png
   :alt: Routed layout of release 1.1 at 64 entries a thread
   :width: 300px

.. image:: layout_96.png
   :alt: Routed layout of release 1.1 at 96 entries a thread
   :width: 340px

Release bars
------------

The release runs count the main bench alone and allow nothing open::

    SIGNOFF FAIL ibaneta_lq (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
      levels, faults
    SIGNOFF PASS ibaneta_lq_96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At 64 entries the main bench catches 25 of 30 mutants against 26 (``fail all: 83.333 % (at least 85), 25 of 30
caught``), with 20 of 20 in control logic. The survivors are 7, 9, 10 and 22, which hold a gate enable open or add
a bank read, and 8, bit 22 of a clear counter. At 96 entries the draw differs, and the main bench catches 27 of 30
and 19 of 20 in control logic, so the derivative is signed off at the release bars. Runs record "Mutant proofs at
the release bars" gives what each survivor's proofs did. The record check passed at both sizes (24 of 24 figures
within 2% of the figures that ``--record`` had just written).

What failed or went unchecked
-----------------------------

* The 64-entry release run fails the mutants bar of the main bench, as release 1.0 did.
* Survivor 105 of the 96-entry control draw (the write condition of ``split`` for one entry of thread 0 and one
  writeback port stuck at 1) shows at a port and had no main-bench test in this release. Commit 88778a2 adds one
  after the release (runs record "Mutant proofs at the release bars").
* The clock insertion delay stays pending at both sizes (213.6 and 231.1 ps against 150 ps).
* The DRC deck read 40 of the die's 196 windows at 64 entries and 52 of 256 at 96, as the command chose. The rtl
  check rests 132 of 20,553 compare points (64) and 148 of 27,793 (96) on random cycles.
* CI covers the 96-entry derivative through placement and the early sign-off. Its coverage, mutants and four-state
  runs at 96 ran only in ``make SIZE=96 signoff``.
* Global routing at 96 entries left three gcells one track over capacity, which the router resolved (runs record
  "Floorplan at 96 entries").
