Release 1.2
===========

Release 1.2 is commit 0246ba8. It adds ECO 1 (``CTRL[4]``, re-read every load) to both sizes as a scripted edit of
release 1.1's routed databases, beside the two released levels, which it leaves unchanged. Every step below ran in
one fresh clone of that commit, with ``build`` linked to an empty folder outside the checkout, on a machine with 15
cores and 47 GB. Layout ran at four threads throughout (``THREADS=4``).

Commands
--------

.. code-block:: text

    HOME= bash .ci/run
    make signoff SIGNOFF_JOBS=6 THREADS=4
    make SIZE=96 signoff SIGNOFF_JOBS=6 THREADS=4
    make ECO=1 signoff SIGNOFF_JOBS=4 THREADS=4
    make SIZE=96 ECO=1 signoff SIGNOFF_JOBS=4 THREADS=4
    signoff run signoff/ibaneta_lq.toml --release -j 4 --out build/signoff/release64
    signoff run signoff/ibaneta_lq_96.toml --release -j 4 --out build/signoff/release96
    signoff run signoff/ibaneta_lq_eco1.toml --release -j 4 --out build/signoff/release64_eco1
    signoff run signoff/ibaneta_lq_96_eco1.toml --release -j 4 --out build/signoff/release96_eco1

``.ci/run`` ran alone. The two ``make signoff`` calls of the released levels then started together. Each ECO level's
call started once its size's released layout was built, and each release run once its level's ``make signoff`` had
printed its verdict. At most four of these ran side by side; the second run of the ECO edit (below) ran beside
them for a few minutes. No run was given ``--record``, so the record check of
every run compared its figures with ``runs/signoff.csv`` as committed.

======================================  ========  ========
Run                                     Start     Minutes
======================================  ========  ========
``.ci/run``                             13:37     12.8
``make signoff``                        13:53     38
``make SIZE=96 signoff``                13:53     55
``make ECO=1 signoff``                  14:00     47
``make SIZE=96 ECO=1 signoff``          14:31     63
Release run, 64 entries                 14:31     34
Release run, 96 entries                 14:48     43
Release run, 64 entries, ECO 1          14:48     32
Release run, 96 entries, ECO 1          15:21     38
======================================  ========  ========

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed 27 of 27 checks in 12 minutes 48 seconds, the ECO levels' lock, design and
bench on the patched copy included; nothing moved out of it::

    ci: sign-off lock, design and bench of ECO 1 at 64 entries passed (0 s)
    ci: running sign-off lock, design and bench of ECO 1 at 96 entries
    PASS  bench        16 of 16 items passed, 57 s
    ci: sign-off lock, design and bench of ECO 1 at 96 entries passed (0 s)
    27 passed, 0 failed

Whole sign-off
--------------

All four ``make signoff`` calls ended with exit status 0, in SIGNOFF PASS, with every project check passing::

    released-check: PASS, build/flow/6_final.odb is release 1.1's
    SIGNOFF PASS ibaneta_lq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    released-check: PASS, build/flow96/6_final.odb is release 1.1's
    SIGNOFF PASS ibaneta_lq_96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ibaneta_lq_96_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    equiv_released: PASS, equivalent with CTRL[4] held at 0      (64 entries, 23 s; 96 entries, 21 s)

The record check passed in each (24 of 24 figures at the released levels, 25 of 25 at the ECO levels), so every
figure is within 2% of the one recorded from the working checkout. The figures, from each release run's
``report.json`` (the whole sign-off's are the same, apart from mutants):

==========================================  ============  ============  ============  ============
Figure                                      64            96            64, ECO 1     96, ECO 1
==========================================  ============  ============  ============  ============
Setup, worst, slow corner                   30.2 ps       29.3 ps       21.3 ps       21.9 ps
Hold, worst, fast corner (slow corner)      10.0 (30.9)   10.7 (32.1)   10.3 (29.9)   9.3 (28.0)
Clock skew, sign-off                        20.5 ps       13.0 ps       20.5 ps       12.9 ps
Clock latency, sign-off                     190.9 ps      207.9 ps      191.1 ps      208.0 ps
Static drop                                 2.05%         1.70%         1.66%         1.44%
Power on the workload window (estimate)     63.5 mW       82.8 mW       51.0 mW       68.9 mW
Die area                                    18,102.6 um2  25,077.9 um2  18,102.6 um2  25,077.9 um2
Cells after synthesis (sign-off's count)    45,518        63,052        45,849        65,807
Cells placed, with buffers, ties and taps   52,866        73,682        53,080        73,912
Utilization after routing                   50.5%         50.6%         50.7%         50.7%
Router and DRC violations                   0 and 0       0 and 0       0 and 0       0 and 0
Cells added, removed, moved                 -             -             214, 0, 0     230, 0, 0
Nets rerouted (goal at most)                -             -             355 (610)     552 (640)
Loads retired per 1,000 cycles, ``0x17``    -             -             200           200
Coverage, lines and branches                100%, 100%    100%, 100%    100%, 100%    100%, 100%
Mutants with the extra bench, control       29/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20
Mutants, main bench alone, control          25/30, 20/20  27/30, 20/20  25/30, 20/20  27/30, 20/20
==========================================  ============  ============  ============  ============

The ECO levels' power and drop are lower because their workload run ends with a part of loads alone, under
``CTRL[4]``, which lengthens the window (the measurement note's section "ECO 1 levels").

Project checks of the same calls:

======================================  ==============  ==============  ==============  ==============
Check                                   64              96              64, ECO 1       96, ECO 1
======================================  ==============  ==============  ==============  ==============
Cell count (``scripts/cell_count.py``)  45,530          63,070          45,861          65,825
SLVT share                              0.33%           0.37%           0.33%           0.37%
Floorplan and scan                      36 of 36        36 of 36        36 of 36        36 of 36
Scan shift                              8 of 8 chains   8 of 8 chains   8 of 8 chains   8 of 8 chains
Four-state reset run and 4 bad cases    pass, each bad  pass, each bad  pass, each bad  pass, each bad
                                        case fails      case fails      case fails      case fails
Idle ratio                              3.65%           3.12%           3.67%           3.13%
Views check                             12 of 12        12 of 12        12 of 12        12 of 12
Hold report by class, fast corner       11.0 ps         10.7 ps         11.2 ps         9.8 ps
Bank paths report                       written         written         written         written
Released database's SHA-256             release 1.1's   release 1.1's   release 1.1's   release 1.1's
Equal to released with ``CTRL[4]`` = 0  -               -               proved          proved
======================================  ==============  ==============  ==============  ==============

The ECO levels' scan chains are those of the record "ECO 1": chains 1, 3 and 5 at 64 entries hold 903 flops, chains
0 and 3 at 96 hold 1,217 and 1,218, and chain 7 holds 48 at both.

Databases
---------

=============  =================================  ================================================================
Level          File                               SHA-256
=============  =================================  ================================================================
64             ``build/flow/6_final.odb``         b02839ba9edeae956849f5d4daf3b5f1bec189557dccaca6877ed4787f65024d
96             ``build/flow96/6_final.odb``       53e3cf6c48ca2b26125b8a61ae390cb4fffebb285e75cc6c4ffac6a0c9548382
64, ECO 1      ``build/eco1/flow/6_final.odb``    4161e5ccfba1bd30d6cb2c78670eab6ee24abbf1d3740ba4528ced589591da50
64, ECO 1      ``build/eco1/flow/6_final.def``    e43f3e1bb754a8b676ac1bc04473cbade310cbc586e38494feb66b0149858a17
96, ECO 1      ``build/eco1/flow96/6_final.odb``  fe68a4e9eec0c07444afe74d53c7ebc4dc72ab99d2d1a70a47c62e52ca875186
96, ECO 1      ``build/eco1/flow96/6_final.def``  8500678a90c0dc6aab5bccc490a6eb7ab7a236b89154b13ef215fe271a8a5cc0
=============  =================================  ================================================================

The released databases are release 1.1's byte for byte. The ECO edit was run a second time, in a second clone of the
same commit given a copy of this clone's released flow folders (``make ECO=1 finish`` and ``make SIZE=96 ECO=1
finish``, four threads), and gave the same ODB, DEF and final netlist bytes at both sizes. The GDS files were not
compared.

Release bars
------------

The release runs count the main bench alone and allow nothing open::

    SIGNOFF FAIL ibaneta_lq (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
      levels, faults
    SIGNOFF PASS ibaneta_lq_96: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ibaneta_lq_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt,
      levels, faults
    SIGNOFF PASS ibaneta_lq_96_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 64 entries, with and without the ECO, the main bench catches 25 of 30 mutants against 26 (``fail all: 83.333 %
(at least 85), 25 of 30 caught``) and 20 of 20 in control logic. The survivors are those of release 1.1: 7, 9, 10
and 22 hold a gate enable open or add a bank read, and 8 is bit 22 of a clear counter::

    note: survivor 8 (all): rtl/lq_register_file.sv:64: u_register_port.u_register_file.counter[182] stuck at 0
    note: survivor 22 (all): rtl/lq_datapath.sv:441: g_thread[1].u_thread.inflight_pos_q[0] stuck at 0 in
      'target_bank[t] == SELECT_BITS'(b)', in the logic of u_datapath.bank_read_enable

(At the ECO level the files are those of the patched copy in ``build/eco1/src``, at lines 66 and 454.) At 96 entries
the main bench catches 27 of 30 and 20 of 20 in control logic, at both levels, against 19 of 20 in release 1.1.
Survivor 105 of release 1.1's 96-entry control draw is now caught, by the ordering run's split sweep of commit
88778a2::

    105,control,caught,"test=ordering,seed=3","rtl/lq_compare_slice.sv:329: 'wb_write[p] && wb_index[p] == 7'(i)'
      stuck at 1 as the condition of 'if (wb_write[p] && wb_index[p] == 7'(i)) begin', in the logic of
      g_thread[0].u_slice.split"

The ECO level at 96 entries draws from the patched copy, so its mutant 105 is another change (``accept[2]``
inverted), caught by the latency run.

What failed or went unchecked
-----------------------------

* The 64-entry block and its ECO level fail the mutants bar of the main bench at the release (25 of 30 against 26),
  as in releases 1.0 and 1.1, with the same five survivors.
* The clock insertion delay stays pending at all four levels (213.6, 231.1, 213.9 and 231.1 ps against 150 ps).
* ``tools/equiv.sh`` was not run on the ECO netlists here; it did not decide them in the record "ECO 1". Sign-off's
  equiv and rtl checks passed at every level.
* The wrong-edit case of the proof against the released netlist is not part of ``make signoff``. It ran in the same
  clone after the release runs (``make ECO=1 eco-equiv-released-bad`` and ``make SIZE=96 ECO=1
  eco-equiv-released-bad``, four threads, side by side with a CI run in another clone): the checker found the
  wrong edit different in 128 s at 64 entries and in 2,144 s at 96, of its 2,700 s budget there::

    equiv_released: the checker ended with exit 1 after 2144 s
    equiv_released: PASS, the difference was found as expected
* The DRC deck read a share of the die's windows, as the command chose, as in release 1.1.
