High-effort synthesis and new layouts
=====================================

At medium effort the 1,000 MHz grade filled 47.1% of its core at the start,
against 46% with 1% either way, because synthesis built the compare slices'
field writes in their larger form (runs record "Grade utilization"). Each
size keeps its locked outline, so the build was changed instead: from commit
61b7fd8 on, ``tools/synth.tcl`` builds at high effort, which also builds at
medium effort and keeps the better of the two. Every level that make builds
was laid out again: both sizes, the grade, and ECO 1 at both sizes as an
edit of the new bases.

Synthesis and floorplan
-----------------------

The floorplan check (``make floorplan-check``, part of ``make signoff``)
passes 37 of 37 items at each base level:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis, medium effort (d87b125)
     - Cells after synthesis, high effort
     - Utilization at the start, medium
     - Utilization at the start, high
   * - 64 entries
     - 45,493
     - 44,004
     - 45.8%
     - 45.1%
   * - 96 entries
     - 65,828
     - 63,253
     - 46.9%
     - 46.2%
   * - 1,000 MHz grade
     - 66,355
     - 64,019
     - 47.1%
     - 46.6%

Cells are those of sign-off's count, without the macros. At high effort
synthesis kept its high-effort build at both sizes and the grade (FLOW-047:
the medium build rates 6.2%, 1.9% and 1.1% worse), and kept the medium
build of the 64-entry ECO 1 copy, whose count, 45,193, is the one of the
earlier layouts.

Two fixes
---------

The first ``make signoff`` at 64 entries ended in SIGNOFF PASS, but the
project's views check failed on one port::

    check_views: model: FAIL, 1 problem(s)
      rp_write: setup 49.2 ps in the block's own timing, 52.2 ps from the model

The JSON timing report that the views step writes gives times to four
significant figures. The inputs of ``rp_clk`` carry an external delay of
5 ns, so their arrivals read to 1 ps only (``5.122e-09`` for 5,121.53 ps),
and the check's own figure for ``rp_write`` was 0.8 ps short. Its true
difference is -2.2 ps, within the tolerance of 3 ps. From commit baf6f76
the views step writes each input's first and last arrival again from the
timer's own figures, and the check takes them from there, after it has
matched their pins and values with the JSON path. ``make views-check-bad``
spoils three copies of the report (no precise arrivals, a port arrival
moved by 1 ps, a misnamed endpoint), and the check stops on each::

    check_views: ERROR, al0_two: no precise arrivals in the timing report
    check_views: ERROR, al0_two: precise arrival 764.895 ps at al0_two against 763.900 ps in the JSON path
    check_views: ERROR, al0_two: precise arrivals at al0_two, elsewhere/D, the JSON path runs from al0_two to g_thread[0].u_thread.pending_two$_SDFF_PP0_/D
    views-check-bad: PASS, 3 spoiled reports stopped the check

The views, views check and its bad cases were then run again on the
64-entry and 96-entry layouts at baf6f76, in the working checkout whose
``runs/signoff.csv`` held the uncommitted records of the two calls, and both
checks passed (own less predicted
from -2.2 to 0.6 ps at 64 entries, -0.4 to 0.1 ps at 96).

The first ECO 1 edit at 64 entries stopped::

    Error: eco1.tcl, 564 eco1: wb0_snooped reaches 2 pins, 1 expected

The new netlist ties the snooped input to pins A2 and A3 of one AO32. From
commit 4baf2d0 the edit moves every pin of that one cell to the new gate,
and stops if the input reaches more than one cell. At 96 entries the input
reaches one pin, and the edit is unchanged.

The first 96-entry ECO 1 sign-off failed its goal on added cells::

    fail cells_added: 233 (at most 232)

The goals follow the table of the edit in the specification, section "ECO 1:
re-read every load", and its register-port row no longer matched the edit.
The edit copies the base's hold buffers in front of ``write_data_q[3]`` for
bit 4, and the new bases hold none at 64 entries and one at 96, where the
row gave three and two. The row did not list the inverter of the read
data's load enable that the 96-entry edit has added since commit 5696b9f,
and it gave the read-back as one part where the edit builds three gates.
Counted by name from the edited databases, the parts are
4 flops, 7 and 9 register-port cells, 113 and 129 cells of the exemption
flags and 91 at the west ports, so the table and the goals became 215 and
233 in commit fab637a. The 64-entry ECO 1 sign-off ran at 4baf2d0 with its
goal at 217, and ``signoff run --only frozen,size,bench,placement,goals`` at
fab637a passed its goals with 215 of 215.

Layouts
-------

Each level's figures come from ``make signoff`` with ``--record``: both
sizes in the working checkout at commit cd8b874 (views and views check run
again at baf6f76), the grade in a fresh clone of cd8b874, the 64-entry ECO
1 level in a fresh clone of 4baf2d0 and the 96-entry ECO 1 level in a fresh
clone of fab637a. Slacks in ps at the slow (setup) and fast (hold) corner,
insertion delay from the project's clock report.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup
     - Hold
     - Skew
     - Insertion
     - IR drop
     - Idle ratio
     - Final database
   * - ``ibaneta_lq``
     - SIGNOFF PASS, 28 passed
     - 22.0
     - 9.3
     - 19.0
     - 220.5
     - 2.05%
     - 5.18%
     - ``5daa1407``
   * - ``ibaneta_lq_96``
     - SIGNOFF PASS, 28 passed
     - 28.8
     - 9.6
     - 20.2
     - 232.2
     - 1.69%
     - 4.84%
     - ``681db8fd``
   * - ``ibaneta_lq_eco1``
     - SIGNOFF PASS, 29 passed
     - 20.8
     - 9.3
     - 19.2
     - 220.8
     - 1.69%
     - 5.18%
     - ``12743dfa``
   * - ``ibaneta_lq_96_eco1``
     - SIGNOFF PASS, 29 passed
     - 19.0
     - 9.1
     - 20.2
     - 232.3
     - 1.45%
     - 4.84%
     - ``a72e4b25``
   * - ``ibaneta_lq_96_1000``
     - SIGNOFF PASS, 29 passed
     - 18.8
     - 9.4
     - 34.0
     - 248.3
     - 1.89%
     - 4.66%
     - ``421d399e``

The sign-off lines of the five calls::

    SIGNOFF PASS ibaneta_lq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_96: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_96_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibaneta_lq_96_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check of ``make signoff`` passed at every level, the 64-entry
views check after the fix above. The grade's views check, run in its call
with the earlier check, was run again at fab637a with the fix and its bad
cases, and passed (own less predicted from -1.0 to 0.1 ps). The grade's
hold slack rose from 1.0 to 9.4 ps and its skew fell from 40.6 to 34.0 ps:
the clock tree stage now finds one free-running register whose input path
misses setup after the tree, where it found 17 on the earlier layout, and
gives it a clock buffer of its own. The skew stays above 30 ps and the
insertion delay above 150 ps at every level (``signoff/pending``).

The base databases' SHA-256 begin ``5daa1407`` (64 entries) and ``681db8fd``
(96), recorded in ``eco/base_layouts.sha256`` in commit cd8b874 and rebuilt
byte for byte by every ``make signoff`` (base-check), in the working checkout
and in each clone.

The calls took 46 minutes (64 entries), 59 (96) and 56 (grade) side by side
with ``-j 4``, and 45 (64-entry ECO 1) and 49 (96-entry ECO 1). The first 96-entry ECO 1 call ended in SIGNOFF FAIL on its
cell goal alone. Its second call was started in the same clone while the
first call's own checks still ran there, and the two wrote into one build
folder, so it was stopped. The figures come from a third call in a fresh
clone of fab637a, alone with ``-j 8`` beside CI and a release run.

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
     - 27 of 30, 5 set aside and redrawn
     - 20 of 20
     - 8, 9, 10
   * - ``ibaneta_lq_96_eco1``
     - SIGNOFF PASS, 30 passed
     - 27 of 30, 5 set aside and redrawn
     - 20 of 20
     - 8, 9, 10
   * - ``ibaneta_lq_96_1000``
     - SIGNOFF PASS, 30 passed
     - 27 of 30, 5 set aside and redrawn
     - 20 of 20
     - 8, 9, 10

The 64-entry release run is also the retry of the ``tool:`` row on the
main bench's mutants: the command again set none of 7, 9 and 27 aside at 64
entries, with the same lines as before (``survivor 7 (all):
rtl/lq_clock_gate.sv:10: u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.enable
stuck at 1 at pin ENA``). The first release run of the grade was killed by
the kernel for memory while four runs shared the machine, and was run
again alone beside two others.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit fab637a passed 54
of 54 checks in 27 minutes 4 seconds, beside the third 96-entry ECO 1 call
and the 64-entry ECO 1 release run. The later commits change only the
documents, the runs record, the layout pictures and the sign-off figures.

Open
----

- Clock insertion delay at every level (220.5 to 248.3 ps against 150 ps)
  and the grade's skew (34.0 ps against 30 ps) stay in
  ``signoff/pending``, with these figures.
- Both 64-entry levels fail the release bar on mutants of the main bench
  (25 of 30), the ``tool:`` row of the README.
- No single fresh clone built all five levels, so the layouts are not a
  release.
- The ECO 1 cell goals follow the edit's table counted on the new bases
  (215 and 233). The 96-entry goal is one cell above the table's earlier
  232, and the 64-entry goal two below its earlier 217.
- Cell counts still depend on the build of the compare slices' field
  writes; the high-effort build keeps every level in band but does not
  remove that dependence (runs record "Grade utilization").
