Release 1.5
===========

Release 1.5 is commit ba92004. It rebuilds both base layouts with spare cells (runs record "Spare cells"), changes
the register-file model to the kit's read behaviour with the RTL fix of design review finding H1 (runs record
"Register-file model"), and derives the ECO 1 levels and the 1,000 MHz grade from the new bases. Every step ran in one
fresh clone of that commit, with ``build`` linked to an empty folder outside the checkout, on a machine with 15
cores and 47 GB. Layout ran at four threads throughout (``THREADS=4``). The base levels' sign-off figures had been
recorded in the working checkout (commit ba30af8), so their calls compared with ``runs/signoff.csv`` as committed.
The ECO levels and the grade were given ``--record``, because their layouts were first signed off in this clone,
and their release runs compared with the figures that those calls wrote.

A first start of this release at 04:11 stopped within a minute, because the disk was full: CI exited with status 2
and both base calls with status 1 before any stage ran (``tee: build/ci/early96.log: No space left on device``).
Old build folders were removed and the release was started again from an empty folder at 04:17.

Commands
--------

.. code-block:: text

    HOME= bash .ci/run
    make signoff SIGNOFF_JOBS=4
    make SIZE=96 signoff SIGNOFF_JOBS=4
    make ECO=1 signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
    make SIZE=96 ECO=1 signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
    make SIZE=96 GRADE=1000 signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
    signoff run signoff/NAME.toml --release --out build/signoff/release_NAME -j 4     (each of the five levels)

``.ci/run`` ran alone. At most two of the other calls ran at once, the ECO levels and the grade after both base
layouts and their views had been built, and each release run after its own level's ``make signoff`` had ended.

=========================================  =====  =======  ===========  =======
Run                                        Start  Minutes  Exit status  Peak
=========================================  =====  =======  ===========  =======
``.ci/run``                                04:17  11.5     0            -
``make signoff``                           04:29  28.1     0            13.9 GB
``make SIZE=96 signoff``                   04:29  39.0     0            15.8 GB
``make SIZE=96 GRADE=1000 signoff``        04:57  43.0     0            19.1 GB
``make ECO=1 signoff``                     05:08  32.4     0            13.8 GB
``make SIZE=96 ECO=1 signoff``             05:40  45.7     0            16.7 GB
Release run of ``ibaneta_lq``              05:40  22.6     1            14.8 GB
Release run of ``ibaneta_lq_96``           06:03  29.7     0            18.6 GB
Release run of ``ibaneta_lq_96_1000``      06:25  28.1     0            16.6 GB
Release run of ``ibaneta_lq_eco1``         06:32  21.4     1            15.4 GB
Release run of ``ibaneta_lq_96_eco1``      06:53  26.4     0            17.0 GB
=========================================  =====  =======  ===========  =======

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed 50 of 50 checks in 11 minutes 29 seconds (689 s). The nine checks that
this release adds run the main bench in four states at both sizes and the grade, the gating run on the RTL that
reads a bank once a re-read, the spare cell check on the placed layouts at both sizes with its bad cases, and the
floorplan check on a chained flop renamed into a spare cluster::

    ci: four-state main bench, 64 entries passed (4 s)
    ci: four-state main bench, 96 entries passed (5 s)
    ci: four-state main bench, 1,000 MHz grade passed (5 s)
    ci: four-state gating run fails on a single bank read a re-read passed (1 s)
    ci: floorplan and scan check fails on a chained flop renamed into a spare cluster passed (4 s)
    ci: spare cell check passed (2 s)
    ci: spare cell check fails on a removed cluster and on a used spare passed (4 s)
    ci: spare cell check fails on a wrong, extra or loose cell, a shared tie and a gated clock passed (8 s)
    ci: spare cell check at 96 entries passed (3 s)
    50 passed, 0 failed

Memory
------

Each call's peak, summed as the proportional set size of the call and every process below it and sampled every
2 s, is in the table above. The machine's memory in use peaked at 29.6 GB (06:06, 18.7 GB still available),
sampled every 10 s, with two calls at once, and no process was killed.

Whole sign-off
--------------

All five ``make signoff`` calls ended with exit status 0, in SIGNOFF PASS, with every project check passing::

    released-check: PASS, build/flow/6_final.odb is release 1.5's
    SIGNOFF PASS ibaneta_lq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    released-check: PASS, build/flow96/6_final.odb is release 1.5's
    SIGNOFF PASS ibaneta_lq_96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_96_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_96_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    equiv_released: PASS, equivalent with CTRL[4] held at 0      (both ECO levels)

The record check of both base levels compared their figures with ``runs/signoff.csv`` as committed and passed. At
the ECO levels and the grade it wrote them (``--record``). The figures, from each call's ``report.json``:

==========================================  ============  ============  ============  ============  ============
Figure                                      64            96            64, ECO 1     96, ECO 1     96, 1 GHz
==========================================  ============  ============  ============  ============  ============
Setup, worst, slow corner                   21.8 ps       13.7 ps       21.7 ps       11.9 ps       14.2 ps
Hold, worst, fast corner                    8.5 ps        9.3 ps        9.3 ps        9.3 ps        9.2 ps
Clock skew, sign-off                        16.6 ps       16.8 ps       16.0 ps       16.7 ps       41.2 ps
Clock latency, sign-off                     189.9 ps      208.3 ps      189.9 ps      208.6 ps      209.4 ps
Static drop                                 2.04%         1.71%         1.68%         1.46%         1.88%
Power on the workload run (estimate)        63.5 mW       83.1 mW       51.7 mW       69.9 mW       92.4 mW
Cells after synthesis (sign-off's count)    45,593        63,028        45,645        65,611        63,544
Placed cells (sign-off's count)             53,658        75,119        53,875        75,351        75,559
Utilization                                 51.1%         51.1%         51.3%         51.3%         51.4%
Coverage, lines and branches                100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%
Mutants with the extra bench, control       29/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20
DRC windows read                            40 of 196     52 of 256     40 of 196     52 of 256     52 of 256
ECO edit: added, removed, resized, moved    -             -             217, 0, 3, 0  232, 0, 5, 0  -
==========================================  ============  ============  ============  ============  ============

Project checks of the same calls:

======================================  ==============  ==============  ==============  ==============  ==============
Check                                   64              96              64, ECO 1       96, ECO 1       96, 1 GHz
======================================  ==============  ==============  ==============  ==============  ==============
Cell count (``scripts/cell_count.py``)  45,605          63,046          45,657          65,629          63,562
SLVT share                              0.33%           0.33%           0.33%           0.33%           0.36%
Floorplan and scan                      37 of 37        37 of 37        37 of 37        37 of 37        37 of 37
Spare cells, 8 items                    pass            pass            pass            pass            pass
Spare cells, largest distance           24.08 um        23.33 um        24.08 um        23.33 um        23.33 um
Spare bad and item cases                7 of 7 fail     7 of 7 fail     7 of 7 fail     7 of 7 fail     7 of 7 fail
Scan shift                              8 of 8 chains   8 of 8 chains   8 of 8 chains   8 of 8 chains   8 of 8 chains
Four-state reset run and 4 bad cases    pass, each bad  pass, each bad  pass, each bad  pass, each bad  pass, each bad
                                        case fails      case fails      case fails      case fails      case fails
Idle ratio                              4.92%           4.30%           4.92%           4.30%           4.70%
Views check                             12 of 12        12 of 12        12 of 12        12 of 12        12 of 12
Hold report by class, fast corner       9.9 ps          10.2 ps         10.4 ps         10.2 ps         10.1 ps
Bank paths report                       written         written         written         written         written
Base database's SHA-256                 release 1.5's   release 1.5's   release 1.5's   release 1.5's   release 1.5's
Equal to base with ``CTRL[4]`` = 0      -               -               proved          proved          -
======================================  ==============  ==============  ==============  ==============  ==============

Databases
---------

=============  ====================================  ================================================================
Level          File                                  SHA-256
=============  ====================================  ================================================================
64             ``build/flow/6_final.odb``            596175a4311ab213b2da0d927b6576c55f3d17c3da5974f053edf40d6c457e3d
96             ``build/flow96/6_final.odb``          910555549ee4022c84f6970291b120cb80aba502ed86bbe596eda30bb6ed4233
64, ECO 1      ``build/eco1/flow/6_final.odb``       57e0a4c8579594bead107694d8273f495bbe4e41b9360457f1a1c985b625639d
96, ECO 1      ``build/eco1/flow96/6_final.odb``     203537fa6b2ad4ca33620a6bb4755f92d00d0d63dcb9763a6848f9abd7ba9d74
96, 1 GHz      ``build/flow96_1000/6_final.odb``     025825ffa75b455efcf96a1fffd5927efb88b1f9c6688265b489633da41d4085
=============  ====================================  ================================================================

Both base databases are those of the working checkout's sign-off (``eco/released_1_5.sha256``). Every abstract
(``ibaneta_lq.lef`` of each views folder) is byte for byte release 1.4's of its size, the ECO levels' and the
grade's included.

Release bars
------------

The release runs count the main bench alone for mutants and allow nothing open:

=======================  ==============  ======================  ============  =======================================
Level                    Verdict         Main bench, all         Control       Survivors
=======================  ==============  ======================  ============  =======================================
``ibaneta_lq``           FAIL (mutants)  25 of 30 (83.3%)        20 of 20      7, 8, 9, 10, 27
``ibaneta_lq_96``        PASS            27 of 30 (90.0%)        20 of 20      8, 9, 10
``ibaneta_lq_eco1``      FAIL (mutants)  25 of 30 (83.3%)        20 of 20      7, 8, 9, 10, 27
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

The read fix moved the line of the bank compare in ``lq_datapath.sv``, so the draw numbers the point of survivor 22
of earlier releases 27, with the same mutation. The 64-entry release run printed::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivor 7 (all): rtl/lq_clock_gate.sv:10: u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.enable stuck
      at 1 at pin ENA of u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.u_cell
    note: survivor 8 (all): rtl/lq_register_file.sv:64: u_register_port.u_register_file.counter[182] stuck at 0
      (Yosys's $dff, pin Q, bit 22 of 32)
    note: survivor 9 (all): rtl/lq_bank.sv:22: u_datapath.g_thread[0].g_bank[0].u_bank.u_data_high.write_enable stuck
      at 1 in 'write_enable | clock_override', in the logic of u_datapath.g_thread[0].g_bank[0].u_bank.u_write_gate.enable
    note: survivor 10 (all): rtl/lq_clock_control.sv:21: g_thread[0].u_slice.slice_enable stuck at 1
    note: survivor 27 (all): rtl/lq_datapath.sv:443: g_thread[1].u_thread.inflight_pos_q[0] stuck at 0 in
      'target_bank[t] == SELECT_BITS'(b)', in the logic of u_datapath.bank_read_enable

The notes set none of them aside. Survivors 7, 9 and 27 lie in the classes that the command sets aside only for
macros with fakeram, OpenRAM and IHP pin names (design review finding H3), so their open row in the README starts
with 'tool:'. ``tb/mutant_lockstep.py`` stands in for them: run on this release's 64-entry mutant netlists
(``build/signoff/release_ibaneta_lq/mutants``, four jobs, 5 minutes 49 seconds), it found every port of 7, 8, 9, 10
and 27 equal to the reference at every edge of all twelve runs, 60 runs with no mismatch::

    lockstep: mutant 7 matches the reference at the ports
    lockstep: mutant 9 matches the reference at the ports
    lockstep: mutant 27 matches the reference at the ports
    lockstep: mutant 10 matches the reference at the ports
    lockstep: mutant 8 matches the reference at the ports
    lockstep: PASS

Survivors 8 and 10 lie outside those classes and keep their reasons (testbench notes, section "Surviving
mutants").

Figures against release 1.4
---------------------------

Setup fell at both base levels (30.2 to 21.8 ps and 29.3 to 13.7 ps) and at the 96-entry ECO level (21.9 to 11.9
ps), and hold fell by up to 1.5 ps (10.0 to 8.5 ps at 64 entries), because the spare clusters and the read fix moved
the placement (runs record "Spare cells"). Setup at the 64-entry ECO level and the grade rose slightly. The idle ratio rose by 1.2 to 1.4 points
at every level, because the spare flops' clock pins are on the ungated tree. The grade's skew rose from 15.8 to 41.2
ps and its latest clock pin from 235.2 to 263.0 ps, because it closes setup only with one clock buffer ahead of each
of 17 late input registers; the skew target of 30 ps is pending (``clock_skew_96_1000``). The ECO levels add 217
and 232 cells against 214 and 230, with one reset buffer and the base's hold buffers in front of bit 3 copied for
bit 4, and their goals follow the edit's table. Both base databases and every abstract keep release 1.4's outline,
pins and pin order.

Not run here
------------

The wrong-edit proof of the ECO levels (``make ECO=1 eco-equiv-released-bad``) was not run in this clone. The
project's own proof of the ECO netlists against the patched RTL (``tools/equiv.sh``) was not run. The DRC deck read
the share of windows that the command chose.
