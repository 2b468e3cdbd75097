Release 1.6
===========

Release 1.6 is commit 0cf644e. It adds ECO 2 at both sizes, the metal-only change of release 1.5's base layouts in
which a counter write keeps the events of its edge (runs record "ECO 2"). The ECO 1 levels and the 1,000 MHz grade are
separate products and stay release 1.5's databases, and make rebuilds them, and both bases, from this commit. Every step
runs in one fresh clone of that commit, with ``build`` linked to an empty folder outside the checkout, on a machine
with 15 cores and 47 GB, with layout at four threads (``THREADS=4``). The ECO 2 levels' figures had been recorded in
the working checkout (runs record "ECO 2"), so every call compares with ``runs/signoff.csv`` as committed.

This record is written while the release runs, and gives the verdicts that had ended at the time of writing. The
rows marked "running" or "not started" are open.

Commands
--------

.. code-block:: text

    HOME= bash .ci/run
    make ECO=2 signoff
    make SIZE=96 ECO=2 signoff
    signoff run signoff/NAME.toml --release --out build/signoff/release_NAME -j 8     (each level)
    make signoff
    make SIZE=96 signoff
    make ECO=1 signoff
    make SIZE=96 ECO=1 signoff
    make SIZE=96 GRADE=1000 signoff

``.ci/run`` ran alone. At most two of the other calls run at once. The ECO 2 levels go first and build the base
layouts that they start from; the base levels' ``make signoff`` cleans and rebuilds those layouts, so it runs with
nothing else, and the ECO 1 levels and the grade follow it.

=========================================  =====  =======  ===========
Run                                        Start  Minutes  Exit status
=========================================  =====  =======  ===========
``.ci/run``                                21:27  31.6     0
``make ECO=2 signoff``                     21:59  61.0     0
``make SIZE=96 ECO=2 signoff``             21:59  81.9     0
Release run of ``ibaneta_lq_eco2``         23:21  27.3     1
Release run of ``ibaneta_lq_96_eco2``      23:21  33.6     0
``make signoff``                           23:55  running
``make SIZE=96 signoff``                   23:55  running
Release runs of the five other levels      -      not started
ECO 1 and grade ``make signoff``           -      not started
=========================================  =====  =======  ===========

Continuous integration passed 58 of 58 checks with an empty ``HOME``. It took 31.6 minutes, against 11.5 at release
1.5, because both ECO 2 levels' sign-off in the working checkout ran on the same machine during it.

ECO 2 levels
------------

``make ECO=2 signoff`` ended in SIGNOFF PASS (29 passed; not applicable: lock, antenna, rebuilt, levels, faults),
and every project check passed: the released-database check, the proof against the released netlist and its wrong
edits, the mask comparison and its bad copies, the spare checks with the edit's list, the counter write run on the
edited netlist under both rules, the idle ratio (4.92%) and the rest. The lock check has nothing to judge in a clone
outside the project's own folder, as in CI. The final database is byte for byte the one of the working checkout
(SHA-256 ``947a45e5``), on the base of release 1.5 (``596175a4``).

``make SIZE=96 ECO=2 signoff`` ended in SIGNOFF PASS as well (29 passed; the same five not applicable), with every
project check passing (idle ratio 4.30%). Its final database and DEF are the working checkout's (``43bcc226`` and
``4653d68c``), on the base of release 1.5 (``91055555``).

Release runs of the ECO 2 levels
--------------------------------

At the release bars, which count the main bench alone for mutants and allow nothing open, the 96-entry ECO 2 level
passes (27 of 30 mutants, 20 of 20 in control logic) and the 64-entry one fails on the mutants bar alone (25 of 30
against 26, 20 of 20 in control logic)::

    SIGNOFF FAIL ibaneta_lq_eco2 (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_96_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The survivors are release 1.5's at each size, with the same lines: 7, 8, 9, 10 and 27 at 64 entries, and 8, 9 and
10 at 96. The change of ECO 2 reaches none of them. The README's open rows for 7, 9 and 27 (tool:) and for 8 and 10
apply to the 64-entry ECO 2 level as they do to the base level.

Base levels
-----------

In ``make signoff`` and ``make SIZE=96 signoff`` the sign-off command itself ended in SIGNOFF PASS at both base
levels (28 passed each; not applicable: lock, frozen, antenna, rebuilt, levels, faults), on databases that the
released-database check compares with release 1.5's. Their project checks, the ECO 1 levels, the grade and the release
runs of those five levels had not ended when this record was last written, at 00:48.
