Release 1.0
===========

Release 1.0 was built as a new user would build it. A fresh clone of commit d3d10ce, with its build folder empty,
ran ``bash .ci/run`` with an empty HOME, then ``make signoff SIGNOFF_FLAGS=--record``, then
``signoff run signoff/ibaneta_lq.toml --release --out build/signoff/release`` on the same build. The clone stood
beside the project folder, so the lock check compared the limits with the locked copy. The layout tool ran at four
threads and the sign-off at eight jobs.

=========================================  ========================  ================================================
Step                                       Time                      Result
=========================================  ========================  ================================================
``bash .ci/run``                           21:30 to 21:42 (12 min)   15 of 15 checks passed
``make signoff SIGNOFF_FLAGS=--record``    21:42 to 22:43 (61 min)   SIGNOFF PASS, and every project check passed
                                                                     but the views check, which failed on its own
                                                                     path handling
``signoff run ... --release``              22:43 to 23:19 (36 min)   SIGNOFF FAIL on mutants alone
``make views-check`` at bd208e1            23:22, same build         PASS, 12 checks
=========================================  ========================  ================================================

Sign-off
--------

The whole sign-off passes. It wrote its figures to ``runs/signoff.csv``, which is committed with this record::

    PASS  mutants      2 of 2 items passed, 1405 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ibaneta_lq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the extra bench the mutants check caught 29 of 30 (97%) and 20 of 20 in control logic. The survivor is bit 22
of a clear counter. The release bars count only the main bench, which does not reach inside the design, and there
the mutants check fails by one mutant. Every other check of the release run passed, and its record check found every
figure within 2% of the one just written::

    FAIL  mutants      1 of 2 items passed, 1624 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 7 (all): rtl/lq_clock_gate.sv:10: u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.enable stuck at 1
            note: survivor 10 (all): rtl/lq_clock_control.sv:21: g_thread[0].u_slice.slice_enable stuck at 1
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL ibaneta_lq (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
      levels, faults

Survivors 7, 9 and 10 hold a bank read gate, a bank write gate and a thread slice gate open, and 22 adds a bank
read that nothing uses. None of them changes a port, so only the gate checks of the extra bench, which read the gate
enables inside the design, catch them. The command's proof of such power-saving enables did not settle them in its
time. Survivor 8 needs about four million clears.

=====================  ==================  ==========================================================
Figure                 Release 1.0         Previous record ("Sign-off from a clean checkout")
=====================  ==================  ==========================================================
Setup slack, SS        28.3 ps             28.8 ps
Hold slack, FF         8.8 ps              5.4 ps
Hold slack, SS         33.6 ps             37 ps
Clock skew, clk        15.3 ps             18 ps
Static IR drop         2.05% (14.4 mV)     2.05%
Power, workload run    63.4 mW             63.3 mW
Cell area              7,163.0 um2         7,155.3 um2
Placed cells           52,881              52,897
Die area               18,102.6 um2        18,102.6 um2
Mutants, all           29 of 30            25 of 30
=====================  ==================  ==========================================================

The hold gain comes from reading the constraints again after each extraction in the routed stages, runs record
"Hold at the fast corner by class", which cost 88 hold buffers. The layout's database is byte for byte the one whose
views "Hand-off views" records (SHA-256 beginning ``b8f1064e``).

Project checks
--------------

=======================================  ====================================================================
Check                                    Result
=======================================  ====================================================================
Cell count                               45,530 cells in the synthesized netlist, 45,315 logic cells
SLVT share                               0.00% (3,175 LVT, 49,706 RVT)
Floorplan and scan                       36 passed, 0 failed
Scan shift                               8 chains, 6,364 flops, 0 mismatches
Four-state reset run                     BENCH PASS, with 35 releases of rst_n and 3 of rp_rst_n
Four-state reset run, bad patch          failed as it must (26 errors, first at edge 9: cl valid unknown)
Idle ratio                               3.68%: 0.652 mW idle against 17.745 mW on the workload window
Views check                              failed at d3d10ce, passed at bd208e1 on the same views (12 checks)
Hold report by class                     worst hold 8.2 ps at FF in func and in shift
Clock insertion delay (clock report)     237.9 ps to the latest pin at SS, target 150 ps, pending
=======================================  ====================================================================

The views check failed on its merge step: it handed KLayout the Makefile's relative paths of the abstract and the
GDS, which the reader takes from the folder of its temporary DEF, so the block was read as an empty cell. The check
had only been run with absolute view folders before. Commit bd208e1 gives it absolute paths. It changes nothing that
the flow or the sign-off reads, and the check then passed on the release build's views.

Repeat at 34ec694
-----------------

A second fresh clone, of commit 34ec694 (the release commit's tree with the views check fixed and this record),
ran ``bash .ci/run`` (15 of 15 checks, 12 minutes) and then ``make signoff`` without ``--record`` (54 minutes). The
sign-off's record check compared every figure with the ``runs/signoff.csv`` that release 1.0 wrote, and the target
exited 0, so every project check passed in the same run::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ibaneta_lq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    idle_ratio: PASS, 3.68% is at most 15%
    check_views: PASS, 12 checks
    hold_report: func mode, fast corner, worst hold slack 8.2 ps

The cell count, SLVT share (0.00%), floorplan and scan (36 passed), scan shift (8 passed) and four-state runs gave
the same results as the release build.

Open and unchecked
------------------

Release 1.0 is not signed off at the release bars, because the main bench alone catches 25 of 30 mutants. The clock
insertion delay misses the specification's 150 ps and stays in ``signoff/pending``. The DRC deck read 40 of the
die's 196 windows, and the rtl check rests 132 of its 20,553 compare points on random cycles. Paths and power through
the register files rest on their typical-only view and are estimates. The layout picture ``runs/layout.png`` was
drawn from this build's final DEF.
