RTL repairs and new layouts
===========================

Three faults of the RTL and one constraint were repaired together, and every
level that make builds was laid out again from the repaired RTL: both sizes,
ECO 1 at both sizes as an edit of the new bases, and the 1,000 MHz grade.
ECO 2, a metal-only edit of release 1.5's layouts, is not part of the new
layouts; it runs at commit 0cf644e.

Faults and tests
----------------

Each repair has directed cases in the main bench and a patch in
``tests/cases`` that puts the old RTL back, which a make target runs and
which must fail. The first error on the old RTL at 64 entries:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Fault
     - Bad case
     - First error on the old RTL
   * - ``rtT_ready`` took the retirable bits that the flush of its own edge
       frees, so a load allocated into a freed entry retired unwritten
     - ``make ready-flush-bad``
     - ``rt0 ready one edge after the flush from 82, for a request of 2
       from head 81`` (flush run, edge 2620)
   * - The answer to a cancelled re-read matched a later load of the same
       tag
     - ``make reread-stale-bad``
     - ``rt0 retired marked tag 000 without a re-read (marked at 37)``
       (flush run, edge 50)
   * - ``rp_ack`` fell asynchronously when ``rst_n`` fell
     - ``make rp-ack-between-edges``
     - ``rp_ack moved to 0 between rp_clk edges, 0.70 ns after the edge at
       13773.37 ns`` (reset run, edge 12398)
   * - The register file's setup and hold checks had no margin
     - ``make macro-checks-bad``
     - ``macro_checks: FAIL fast corner, library hold time 50.00 ps against
       the view's 50.00 ps (x1.000, needs x1.10)``

The ready now leaves out every entry from the flush position on among the
four oldest. A thread owes the L1 an answer when a flush cancels a re-read
whose request the L1 took, drops the next answer of that thread whatever its
tag, and offers no new request until it is in. ``rp_ack`` is gated by
``rp_rst_n`` alone. Both SDCs derate the macro's checks by 1.10, which
``flow/macro_checks.tcl`` reads back from the timing report (55.00 ps
against 50.00 ps at both corners, every level).

On release 1.5's routed databases the check derate took 5 ps from the worst
macro input: hold 27.9 to 22.9 ps (64 entries, fast corner) and setup 64.1 to
59.1 ps (slow corner), so no level needed a new repair for it.

Layouts
-------

Every figure is from ``make signoff`` with ``--record`` at commit d87b125
(the grade in a fresh clone of that commit, the others in the working
checkout; the 96-entry ECO 1 level at 5696b9f, whose edit script differs).
The release 1.5 figures are those of runs record "Release 1.5". Slacks in
ps, insertion delay from the project's clock report.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Skew
     - Insertion
     - IR drop
     - Idle ratio
     - Cells after synthesis
   * - 64, release 1.5
     - 21.8
     - 8.5
     - 16.6
     - 213.1
     - 2.04%
     - 4.92%
     - 45,593
   * - 64, new
     - 21.1
     - 10.6
     - 18.5
     - 211.0
     - 2.05%
     - 5.16%
     - 45,493
   * - 96, release 1.5
     - 13.7
     - 9.3
     - 16.8
     - 233.3
     - 1.71%
     - 4.30%
     - 63,028
   * - 96, new
     - 33.3
     - 10.2
     - 23.2
     - 240.7
     - 1.71%
     - 4.38%
     - 65,828
   * - 64 ECO 1, release 1.5
     - 21.7
     - 9.3
     - 16.0
     - 213.2
     - 1.68%
     - 4.92%
     - 45,645
   * - 64 ECO 1, new
     - 13.9
     - 11.6
     - 19.0
     - 211.2
     - 1.69%
     - 5.16%
     - 45,193
   * - 96 ECO 1, release 1.5
     - 11.9
     - 9.3
     - 16.7
     - 233.5
     - 1.46%
     - 4.30%
     - 65,611
   * - 96 ECO 1, new
     - 30.6
     - 10.2
     - 23.9
     - 241.5
     - 1.46%
     - 4.38%
     - 64,654
   * - 1,000 MHz, release 1.5
     - 14.2
     - 9.2
     - 41.2
     - 263.0
     - 1.88%
     - 4.70%
     - 63,544
   * - 1,000 MHz, new
     - 22.7
     - 1.0
     - 40.6
     - 258.9
     - 1.89%
     - 4.36%
     - 66,355

Synthesis of the repaired RTL gave about 2,800 more cells at 96 entries,
base and grade alike, and about 100 fewer at 64. The cell types show a
different mapping (3,489 against 1,855 OA21, 2,720 against 3,513 AO332 at
the grade) rather than new logic. The grade's synthesis with one repair taken
out at a time gave 65,414 cells without the ready repair, 65,273 without the
re-read repair and 64,310 without the ``rp_ack`` repair, against 65,970 with
all three and 62,958 with none (logic cells, without the macros), so no one
repair accounts for the growth. The ``rp_ack`` repair removes logic, yet
taking it out still leaves 1,352 cells more than the old RTL.

The calls took 27 minutes (64), 39 (96), 25 (64 ECO 1), 37 (96 ECO 1) and
52 (grade), at most three side by side with ``-j 8`` or ``-j 4``.

The new base databases' SHA-256 begin ``a706ec2d`` (64 entries) and
``4b949fca`` (96), recorded in ``eco/base_layouts.sha256`` and rebuilt byte
for byte by every ``make signoff`` (base-check).

ECO 1 at 96 entries
-------------------

The first sign-off of the 96-entry ECO 1 level failed in equiv, rtl,
gatesim, power and ir::

    registers: 3493 of 8588 registers' next states differ from the
    synthesised netlist: g_thread[0].u_slice.allocated[0], ...
    final/test=random,seed=1: fails from seed1, seed2, seed3, ones:
    BENCH FAIL 28 errors, first: wb2_ready 1, crossbar reference 0

A comparison of the edited netlist with its base showed the cause: two chain
stitches had moved the inputs of ``rebuffer11742`` and ``load_slew10131``,
buffers that repair had shared between a chain member's scan path and its
functional loads, so those loads took the new flop's output. The stitch now
stops its walk back at a net with other loads. The second sign-off left one
register::

    fail registers: 1 of 8588 registers' next states differ from the
    synthesised netlist: u_register_port.read_data_q[4]

The read-back of ``CTRL[4]`` is ORed into the value that ``read_data_q[4]``
loads. At 64 entries the value shares a product with the load enable, but
the new 96-entry base holds the register with an AO21 of its own output and
the hold enable and takes the value alone, so the term set the bit at every
edge with address 0 and ``CTRL[4]`` high. The edit now finds the enable that
the gate shares with bit 5 and, where it sits with the output, builds the
term as an AO32 with the enable's inverse. Neither change alters the 64-entry
edit, which is byte for byte the same (``79ba5f10``), so its sign-off stands.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the layouts above, each with
its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Mutants, main bench
     - Control mutants
     - Survivors
   * - ``ibaneta_lq``
     - SIGNOFF FAIL (mutants alone)
     - 25 of 30
     - 20 of 20
     - 7, 8, 9, 10, 27
   * - ``ibaneta_lq_eco1``
     - SIGNOFF FAIL (mutants alone)
     - 25 of 30
     - 20 of 20
     - 7, 8, 9, 10, 27
   * - ``ibaneta_lq_96``
     - SIGNOFF PASS, 29 passed
     - 27 of 30, 1 set aside
     - 20 of 20
     - 8, 9, 10
   * - ``ibaneta_lq_96_eco1``
     - SIGNOFF PASS, 30 passed
     - 27 of 30, 1 set aside
     - 20 of 20
     - 8, 9, 10
   * - ``ibaneta_lq_96_1000``
     - SIGNOFF PASS, 29 passed
     - 27 of 30, 1 set aside
     - 20 of 20
     - 8, 9, 10

The 64-entry survivors are release 1.5's, and the command again set none of
7, 9 and 27 aside (``survivor 27 (all): rtl/lq_datapath.sv:447:
g_thread[1].u_thread.inflight_pos_q[0] stuck at 0``). 
CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit 22ddc96 passed 54
of 54 checks in 20 minutes 20 seconds, beside the 64-entry release run. An
earlier CI run of 5696b9f failed one check, the ECO 1 bad case of the E1
bound: at seed 1 the check of a re-read for a load that no snoop could have
marked caught that design first (``rrq tag 105 thread 1 for a load that no
snoop could have marked``). The case now runs at seed 2, where the E1 bound
fires first, as it does at seeds 3 and 4.

Open
----

- The grade's floorplan check fails on utilization: 47.1% of the released
  core at the start against the target of 46% with 1% either way, because its
  synthesis grew by 2,775 cells while its outline is the released one.
  Sign-off itself passed the grade (SIGNOFF PASS, 28 checks).
- The grade's hold slack is 1.0 ps at the fast corner, against 9.2 ps at
  release 1.5.
- Both 64-entry levels fail the mutants bar at the release (25 of 30
  against 26).
- No single fresh clone built all five levels, so the layouts are not a
  release.
