========================
Ibaneta-LQ design review
========================

The plan was reviewed before any design work, with concrete cases worked
through it step by step. Every finding below was shown with a failing case,
and the plan was then fixed. Tests marked "planned" do not exist yet. Flow
runs are named by their records in ``runs/``, and bench runs by their
plusargs, and model runs by their names in "Ibaneta-LQ models of the queue",
section "Results". In the trace check recorded there (commit 4cd7637), ten of
the twelve bench runs passed and the reference model agreed with all twelve.
The conflict and capacity runs failed on a crossbar wait bound of two
cycles, which was a wrong derivation and is now four (see R9). With that
bound all twelve bench runs pass on the frozen RTL (runs record "RTL
freeze").

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Thread 1 stores X = 1, then Y = 1. Thread 0 loads Y (A, older), then
       X (B). Both store checks come before B executes, B reads X = 0, both
       stores reach the L1 without a snoop, A reads Y = 1, and both loads
       retire. Total store order is broken, because a sibling store marked
       loads at its check, before its data were visible.
     - serious
     - Store checks search their own thread only. The L1 presents every
       store write on ``sn_`` with ``sn_local`` = 1 and the storing thread,
       which marks the other thread's loads.
     - Bench run test=ordering, message-passing case with B's writeback
       before, between and after the two writes. Bench run test=random
       against the total-store-order checker. Model runs messages (no
       error) and messages_sibling_at_check (the old rule's
       counterexample).
   * - R2
     - A (head) and B are executed and unmarked. A snoop to B's line is
       accepted at R-1 or R-2, after ``rt`` ready was loaded, so B retires at
       R without a re-read.
     - serious
     - ``rt`` ready comes from registered marks, store hits, the clear
       register and the writeback age. A load retires no earlier than four
       cycles after its writeback, and a search accepted at or before R-4 is
       honoured. The re-read starts at the first edge at which ``rt`` valid
       meets a marked load.
     - Bench run test=retire, snoop and local store swept from R-6 to R-1
       against one- and two-load retirements with mismatching ``rrs_data``,
       with the bench's retirement check on every run. Model runs
       pipeline_snoops and pipeline_mixed (no error) and pipeline_mark_late
       (counterexample).
   * - R3
     - A store accepted at E hits a younger load L. The clear is sampled at
       E+4 or later when ``cl`` ready is low, while the reorder buffer
       retires the store and L together at E+4.
     - serious
     - A load named by a registered store hit or by the clear register is
       held back until the flush. ``cl`` ready never waits on retirement. The
       reorder buffer retires a store no earlier than four cycles after its
       check.
     - Bench run test=retire with a reorder buffer that retires at the
       earliest allowed edge and ``cl0_ready`` held low for 1 to 6 cycles,
       with the bench's rule that no load retires after a store that hit
       it.
   * - R4
     - The kit's simulation model of ``fakeregfile_32x46`` does not parse,
       ORs each write into the old word, ignores the mask and starts unknown.
       From the second lap every bank word reads back two loads ORed, and a
       marked load is re-read at the wrong line.
     - serious
     - The project has its own model of the macro (overwrite, mask honoured,
       unknown on a read of a word written at the same edge) behind the
       memory wrapper, named in the sign-off configuration.
     - Bench run test=capacity, more than four laps of positions a thread
       with a marked load in every bank on the second lap, with the gating
       override cleared and set.
   * - R5
     - B reads X = 0 and a local store to X is presented. B's writeback is
       held on ``wb2``, A (older) reads the newer data and retires, and B is
       accepted as the oldest, so it is not marked and retires.
     - serious
     - A writeback with ``snooped`` set is always marked.
     - Bench run test=ordering, port 2 held through this sequence. Bench run
       test=conflict, random traffic biased toward bank conflicts. Model run
       messages_no_snooped_mark (counterexample).
   * - R6
     - Load L at {0,15} waits on a miss. A flush to {0,10} and new
       allocations give a new load the same position, and it writes back.
       L's late writeback then overwrites its fields, so a later store to the
       new load's line misses it. A late re-read response after an
       uncorrectable-ECC clear lands the same way.
     - serious
     - A 2-bit flush generation is carried in every tag on ``wb``, ``rrq``,
       ``rrs`` and ``cl``, and the queue drops a mismatch. The load pipe and
       the L1 cancel flushed work. A flush cancels a held clear or a re-read
       whose load it frees.
     - Bench run test=flush, a late writeback before and after the new load
       at its position and a late re-read response with the old generation,
       with the bench's check that every re-read carries its own load's
       fields. Model runs pipeline_no_gen_check and
       messages_keep_late_messages (counterexamples).
   * - R7
     - With a synchronizer that also asserts synchronously, every ready stays
       high for up to three ``clk`` edges after ``rst_n`` falls (30 ns on
       ``rp_clk``), so transfers are accepted and then lost.
     - serious
     - Reset synchronizers assert asynchronously and release synchronously,
       off the scan chains, and their output gates every ready and output
       valid. ``rp_rst_n``'s synchronizer gates ``rp_ack``.
     - Bench run test=reset, each reset alone in mid-traffic with every valid
       held high and the reset asserted and released mid-cycle, the first
       allocation at the first edge with ready, and the bench's reset check
       on every run.
   * - R8
     - The ``clk`` side raises its acknowledge, ``rst_n`` falls 0.5 ns later,
       and ``rp_ack`` rises 20 ns later while ``rst_n`` is still low,
       returning reset data.
     - serious
     - ``rst_n`` clears asynchronously a flag in the ``rp_clk`` domain, which
       clears ``rp_ack`` at the next ``rp_clk`` edge and holds it low until
       both domains are out of reset. The ``rp_clk`` read-data register is
       not reset.
     - Bench run test=reset, ``rst_n`` pulses of 5 ns and 40 ns swept
       across the acknowledge of a register read, and ``rst_n`` asserted at
       eight points of the ``rp_clk`` cycle while ``rp_ack`` is high, with
       the check that ``rp_ack`` moves only at ``rp_clk`` edges.
   * - R9
     - Ports 0 and 1 write thread 0 bank 0 every cycle, and port 2's
       buffered word loses every time under lowest-port-first.
     - serious
     - A buffered word writes before any new word for its bank, so no word is
       starved. A word that enters a free port waits at most four cycles
       (three in every reachable state). The bound of two cycles that was
       first given was a wrong derivation, which the bench's wait check
       showed.
     - Bench run test=conflict, checked against a reference model of the
       crossbar with the longest wait, and bench run test=capacity with
       three-port conflicts on one bank.
   * - R10
     - A west strip at about 29% density and macro channels at about 6% leave
       the two slices, with most of the cells, at about 63% (68% in a
       132.5 um core).
     - minor
     - The west strip and the channels are sized to their cells, the slices
       get the rest, and every region is held to 55% at global placement.
     - Flow run "Placement at 64 entries": regions at 47.3% to 50.3% in the
       floorplan check, and no global-route overflow. On the frozen netlist
       (layout of "Sign-off open on mutants alone") the floorplan check reads
       48.0% to 51.5%, and both global routes end with no overflow (runs
       record "Clock tree and routing at 64 entries").
   * - R11
     - At 128 entries a thread, 24 macros in three columns of eight need
       166 um against a core of about 149 um.
     - minor
     - The macro arrangement follows the bank count, found by query (four
       columns of six at 128 entries).
     - Flow run "Floorplan at 64 and 128 entries": two, three and four
       columns at 64, 96 and 128 entries, every macro inside the core and
       none overlapping. The 128-entry core came out 173.2 um, not the
       149 um of the failing case, so three columns of eight would also have
       fitted there.
   * - R12
     - A load whose bytes cross into the next line is compared on its first
       line only, so a store to the second line is missed.
     - minor
     - Such a load sets split and is hit by every search that applies to it.
       A store that crosses a line is checked once for each line.
     - Bench run test=ordering, a split load against a store to each line and
       a store across two lines.
   * - R13
     - A compare in the cycle after acceptance, with a bypass against the
       three writebacks accepted at the same edge, was estimated near 1.15 ns
       with RVT cells at the slow corner. It is repeated in all 192 entries,
       so meeting it with SLVT cells would break the 28% share.
     - minor
     - A broadcast stage at E+1 removes the bypass and gives the compare a
       whole cycle. The clear is still sampled at E+4.
     - Flow run "Placement at 64 entries": setup met at the slow corner
       with ideal clocks, the worst register end 40 ps to spare, and no SLVT
       cell. Flow run "Sign-off open on mutants alone", on the routed layout
       of the frozen RTL with extracted parasitics: setup met with 29 ps to
       spare at the slow corner and hold with 5 ps at the fast corner, the
       five worst ``clk`` paths end in a counter and in thread registers
       behind ``fl1_pos`` and ``rt0_valid``, none in a compare slice, and the
       final netlist has no SLVT cell. Runs record "Release 1.0", from a
       clean checkout after the routed repair was changed for hold: setup
       met with 28 ps at the slow corner, hold with 9 ps at the fast
       corner, and no SLVT cell. Runs record "Release 1.1", with the clock
       tree built of SLVT buffers: setup met with 30 ps at 64 entries and
       29 ps at 96 entries, where the compare is repeated in all 192
       entries as this finding assumed, hold with 10 and 11 ps, and the
       only SLVT cells are the tree's buffers (0.33% and 0.37% of the
       cells).

Second review
=============

A second pass over the fixed plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 16 20 26

   * - Case
     - Failing case and fix
     - Outcome
     - Where
     - Covered by
   * - 1
     - The L1 rule bounded the snoop on one side only, so a load could read
       the old data after the snoop had been accepted, and neither the search
       nor the snooped flag saw it. The rule now has both bounds: the snoop is
       accepted no later than the edge from which a load can read the new
       data, and no load reads the old data from that edge on.
     - Fixed in the specification
     - Integration guide, section "Snoop timing"
     - The testbench L1 changes its data at the acceptance edge. Bench run
       test=ordering, a snoop at the data change, and a gap that lets an old
       value through, which the order checker must catch. Model run
       messages_late_snoop (counterexample).
   * - 2
     - Three ports write one bank at W and port 2 writes the same bank again
       at W+1. The crossbar did not say where a losing word goes when its
       port's buffer is full. Now a losing word moves to the buffer when it
       is empty or drains in that cycle, and otherwise stays in the input
       register, and ready is high only when the buffer will be empty.
     - Fixed in design
     - Specification, section "Bank crossbar"
     - Bench run test=capacity, three-port conflicts on one bank with the
       re-read fields checked, bench run test=conflict with the longest wait
       checked against four cycles, and the testbench's crossbar bound
       search over every reachable state.
   * - 3
     - A pair retirement with only the second load marked. The re-read
       started only for a marked head, so the pair waited for ever. Now the
       re-read starts for the oldest marked load that the waiting request
       covers.
     - Fixed in design
     - Interface, section "Retire check and re-read"
     - Bench run test=ordering, a pair with only the second load marked.
       Model run pipeline_pair_head_only (counterexample).
   * - 4
     - A line that the L1 evicts gets no more snoops, so another core can
       write it while an executed load holds the old data unmarked. The L1
       now presents every line that it loses on ``sn_`` with ``sn_local`` =
       0, and the load pipe counts these for the snooped flag.
     - Fixed in the specification
     - Integration guide, section "Evictions"
     - Bench run test=ordering, an eviction with and without a later write
       that no snoop announces. Model run messages_silent_eviction
       (counterexample).
   * - 5
     - A split load whose first line is the last line of a 4 KB page would
       need the next page's translation to be re-read. Its re-read result is
       now a mismatch whatever data return.
     - Fixed in design
     - Interface, section "Retire check and re-read"
     - Bench run test=ordering, a page-crossing split load.

ECO 1 review
============

The change that adds ``CTRL[4]`` (re-read every load) was reviewed in the
same way, with the interface of release 1.1 and the plan of the change. Four
faults were found, and the plan was fixed for each before the change was
made. Bench runs are named by their plusargs, and their ECO parts are given
in the testbench notes, section "Re-read every load". They and the model
runs belong to the patched copy that make builds from ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``CTRL`` = ``0x17``, a split load with ``line[5:0]`` =
       ``6'h3f`` is marked by the field and fails its re-read with cause 1
       whatever the data. It is flushed from the head, and its replay at
       the same index is marked and cleared again, for ever. A stored word
       with two bad bits hangs the thread the same way with cause 2. In
       release 1.1 the replay is the head and is never marked.
     - serious
     - A load allocated into its thread's empty queue is exempt (one flag a
       thread), so the replay after a clear at the head retires, and a
       failed second load needs at most one more clear. The bound needs a
       reorder buffer that retires a written-back head without waiting for
       the load behind it, which the interface now states.
     - Bench run test=flush, ECO part: both loads at the head and as the
       second load of a pair, failing when a load is cleared more than
       twice or more than once at the head. Model runs
       pipeline_reread_all_failing (every load retires),
       pipeline_no_exemption (counterexample: a third clear) and
       pipeline_reread_all_paired (counterexample with a reorder buffer
       that only asks for the pair). Bad cases ``eco1_no_exemption`` and
       ``eco1_exemption_stays``. Since release 1.4 also bench run
       test=random, ECO part: the bound judged in random traffic at every
       re-read of such a load where the bench's reorder buffer met the
       condition, with bad case ``eco1_replay_not_exempt``.
   * - E2
     - Release 1.1 keeps no flop for ``rp_wdata[31:4]``, since no register
       takes those bits, so ``CTRL[4]`` has nothing to load from. The plan
       counted one new flop and one new clock sink, and stitching by
       nearest chain end could put a ``clk`` flop on an ``rp_clk`` chain.
     - serious
     - Four flops: ``write_data_q[4]`` on ``rp_clk``, ``CTRL[4]`` and the
       two flags on ``clk``, each a new sink of its own clock and stitched
       into a chain of its own clock. The allowance for write-data bits
       that no register takes narrows to 31:5.
     - The ECO levels' crossings and frozen checks, the floorplan and scan
       check and the scan shift simulation through every chain at its new
       length (``make ECO=1 signoff``).
   * - E3
     - Copying the changed registers' fan-in cones from a new synthesis
       rebuilds each entry's tag decode, generation and flush compares
       beside the locked originals, thousands of cells, and puts a second
       set of loads on the writeback broadcast, the wire-bound path that
       the requirements name as the main risk. Goals taken from two
       syntheses' difference would measure restructuring, not the change.
     - serious
     - The change enters at each west port's snooped path and no entry
       changes. The edit is an explicit change of the routed database found
       by query, proved equal to the patched RTL and, with the field held at
       0, to the released netlist. The goals come from the edit.
     - The ECO levels' equiv, rtl and frozen checks, and
       ``make ECO=1 eco-equiv-released`` with its wrong edit kept in
       ``tests/cases/``.
   * - E4
     - With every executed load marked under ``0x17``, writing ``0x13``
       makes each marked head clear with cause 1 and no request, and writing
       ``0x07`` leaves them to be re-read, so "no effect" and "release 1.1
       cycle for cycle" are both untrue until those marks are gone.
     - minor
     - The interface states that marks set under the field stay until their
       loads retire or are flushed, with both outcomes, and that release 1.1
       behaviour holds from reset or once no such mark remains.
     - Bench run test=retire, ECO part: both writes in mid-traffic, with the
       clears and re-reads of each thread counted against the interface.
       Bad cases ``eco1_field_without_reread`` and
       ``eco1_reread_when_disabled``.

Speed grade review
==================

The plan of the 1,000 MHz grade was reviewed with the requirements, the plan
and the released 96-entry and 64-entry figures, and the grade's budgets were
recomputed. Four faults were found; three changed the plan and one was kept
with its reason. The grade first planned at 64 entries moved to 96 entries
after G3. The specification's section "Speed grade: 1,000 MHz" gives the
grade's budgets and plan, and the runs record "Speed grade" gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan named the clock tree as the second source of the missing
       time, but the OCV on the unshared tree is about 10% of the insertion
       delay, so bringing 231 ps to 150 ps returns about 8 ps of the 82 ps
       that the paths miss at 1.000 ns, and the gate copies that the tree
       builder made in the released trials raised the insertion delay (246
       against 242 ps) and cost 4 ps of setup.
     - serious
     - The tree is only rebuilt for the period and keeps its pending row.
       The threshold voltage is the main source: LVT first, since it has no
       cap, then SLVT counted against 28% of the cells. The first step times
       the released database at 1.000 ns and lists the failing endpoints by
       class.
     - ``make SIZE=96 GRADE=1000 released-timing`` (454 failing endpoints
       by class, worst -75.9 ps), the same table for the grade's own layout
       (``make SIZE=96 GRADE=1000 grade-timing``), and the final SLVT and
       LVT shares from ``scripts/vt_share.py`` in the grade's
       ``make signoff``.
   * - G2
     - The requirements explain the south delay by the distance to the
       reorder buffer. If the outside south delay stays 555 ps at 1.000 ns,
       the inside budget is 412 ps, and the ``rt`` path into ``head_q``,
       which has 45 to 60 ps of slack at 900 MHz, fails by 51 to 66 ps.
     - serious (plan kept)
     - Interface budgets are kept as shares of the period (40%, 45% and
       50%); the south share is already the largest for that distance, and
       the neighbours close their own shares at the faster clock. The
       integration guide states the grade's outside budgets as requirements
       on the neighbours.
     - The integration guide, section "Port budgets"; the port rows of
       every edge in the grade's timing table, and sign-off's slack check
       with the grade's port budgets.
   * - G3
     - At 64 entries the locked testbench catches 25 of 30 mutants against a
       bar of 26, with the same RTL and bench in every release, so a
       64-entry grade fails the release bars whatever its timing.
     - serious
     - The grade is built at 96 entries a thread, the requirements' own
       structure of three banks of 32 entries and 18 macros, whose main
       bench passes the bar (27 of 30, 20 of 20 in control logic).
     - The grade's release run.
   * - G4
     - The bench runs at 1.111 ns unless it is given ``+period_ns``, so the
       workload window of 1,000 cycles lasts 1,111 ns and the power and drop
       figures read about 10% low for 1,000 MHz.
     - minor
     - The grade's design description gives ``clk`` 1.000 ns, from which
       sign-off passes ``+period_ns=1`` to every run.
     - The grade's sign-off: every run prints a period of 1.000 ns, the
       workload window runs from 523 to 1,523 ns (1,000 ns), and the power
       and drop checks read that window with 2.22 mW in each macro.

Testbench review
================

After release 1.3 the testbench was reviewed against the release runs'
surviving mutants and the reset run's known failure. Each surviving mutant
was followed from its mutated point to every flop, macro pin and port that
it reaches, and run with the main bench on the release 1.3 mutant netlist
beside the same netlist with every mutant off. Mutants are named by their
draw (64, 96 or grade) and number, and bench runs by their plusargs. The
testbench notes, sections "Reset run", "Late writeback sweep" and "Surviving
mutants", give the runs and the failing lines, and the runs record
"Testbench" gives the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The reset run failed R7 at seed 21 (first allocation at edge 633,
       ``al`` ready first seen at 631), and at 11 of seeds 1 to 60. The
       queue took the first load that was offered. Rename offered loads at
       random after the release, so no load stood on ``al`` at the first
       edge with ready high.
     - bench fault
     - After every release of ``rst_n`` both ``al`` ports present a load
       from the first edge, and ready must first rise at edge 3. After every
       release of ``rp_rst_n`` a register access waits on ``rp_req``, and
       ``rp_ack`` must answer at the seventh ``rp_clk`` edge with CTRL's
       reset value. The check of release 1.1 is kept.
     - Bench run test=reset (34 ``rst_n`` and 2 ``rp_rst_n`` releases);
       ``make reset-sweep`` over seeds 1 to 60 at 64, 96 and the grade; CI
       runs seed 21 and six patches that fail the new checks.
   * - T2
     - Grade 24: the mask of thread 0 entry 20 is loaded from writeback
       port 2 whenever that port does not write the entry, so the load
       misses stores to its own bytes and is hit by others. Random traffic
       showed it at 1.111 ns (96 draw, conflict run) but not at 1.000 ns.
     - survivor
     - The late writeback sweep of the ordering run: at every entry of both
       threads a 1-byte load is followed by writebacks with other masks on
       every port, a disjoint store must hit nothing and the load's own
       store must clear it by a clear of its own.
     - Bench run test=ordering fails on grade 24 and on 96 24 (``cl0 tag
       094 cause 0 has no reason``), and on
       ``tests/cases/mask_lost_on_port.patch``; CI runs the patch.
   * - T3
     - A split load whose split bit a later non-split writeback on the port
       clears misses the store that only it may hit, and the clear of an
       older split load hides the miss.
     - gap
     - The same sweep with split loads and non-split later writebacks
       requires a clear of its own for every split load.
     - Bench run test=ordering fails on
       ``tests/cases/split_lost_on_port.patch`` and on control mutant 105 of
       the 96 draw; CI runs the patch.
   * - T4
     - 64 7 and all 9: a bank's read or write gate held open.
     - survivor (kept)
     - None possible at a port. The gate clocks only the ``rclk`` or
       ``wclk`` pins of the bank's three macros. An extra ``rclk`` pulse
       with ``ren_in`` low makes the read data unknown, as ``CTRL[3]`` does
       in every bank, and the design uses a word only at the edge after a
       read with ``ren_in`` high (see H1). The macros write only with
       ``wen_in`` high, the net that opens the write gate anyway.
     - Listed survivor. On the release 1.3 netlists with the earlier model,
       every main-bench run passes with identical logs and traces, and
       ``tb/mutant_lockstep.py`` finds every output equal to the netlist
       with every mutant off. With the present model and RTL, the RTL edits
       ``tests/cases/mutant7_read_gate_open.patch`` and
       ``mutant9_write_gate_open.patch`` give every output equal to the RTL
       at every edge of the twelve runs, at 64, 96 and the grade in
       four-state simulation and at 64 in two-state simulation. The
       two-state form fails the bench at 96 even on an unchanged copy, so
       it is not counted there.
   * - T5
     - All 10: thread 0's compare slice clock held running.
     - survivor (kept)
     - None possible at a port: an empty slice holds no allocated, executed,
       marked or held entry, nothing sets one while the queue is empty, and
       the first edge after the restart reloads the search registers that
       ran on.
     - Listed survivor, with the same runs as T4.
   * - T6
     - 64 22: every read launch of thread 1 also reads bank 0.
     - survivor (kept)
     - None possible at a port: ``read_bank`` keeps the unmutated bank for
       the output multiplexer, and bank 0's output is used only after a
       launch to bank 0, which reads it again.
     - Listed survivor, with the same runs as T4 (757 requests of thread 1
       from bank 1 with the same fields and edges).
   * - T7
     - All 8: bit 22 of counter 5 (``CLEARS_T1_ECC``) stuck at 0.
     - survivor (kept)
     - A port shows it only after 2^22 clears of thread 1 with cause 2, at
       8 edges a clear at best (37.3 ms of simulated time at 1.111 ns), far
       beyond the bench's time budget, and no port presets a counter.
     - Listed survivor.

Release 1.5 review
==================

After release 1.4 the deliverables were reviewed against the requirements,
and each finding below was shown with a concrete case. For H1 the project's
register-file model was compared with the kit's own model of
``fakeregfile_32x46``. The testbench notes, section "Clock gate checks", and
the specification, sections "Retire check" and "Memories", give the rules
that H1 changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The project's model held ``rdata_out`` at a rising ``rclk`` with
       ``ren_in`` low, where the kit's model gives unknown data. With
       ``CTRL[3]`` or ``scan_en`` every bank read gate is open, and the
       ``rrq`` fields were taken from the macro output at an edge later than
       the one after the read. With the kit's read behaviour, the gating run
       (seed 9) fails in four-state simulation with 26 errors at 64 and 96
       entries and at the grade, first ``unknown rrq field while rrq_valid
       is high``, and the grade's reset run (seed 8) fails with 2.
     - serious
     - The model gives unknown data after a read clock edge with ``ren_in``
       low and keeps its masked write. The bank read enable stays high while
       the thread's check waits for the ``rrq`` register, so the word that
       the register takes comes from the read at the edge before.
     - ``make bench-four-state`` at 64, 96 and the grade, 12 of 12 runs
       each, and the ECO levels' sets; ``make bench-four-state-bad``, which
       sees the gating run fail on ``tests/cases/read_once.patch``; the
       extra bench's read rule, with that patch failing its latency, reset
       and gating runs; ``make bench-netlist`` on the synthesized netlists
       of the three base levels, 12 of 12 each. CI runs the four-state sets
       and the bad case.
   * - H2
     - The README has three layout pictures and about 540 lines, and its
       table opens with "every figure below comes from release 1.2" and then
       amends it with later releases. The deliverable asks for a short README
       with one small picture and a table of targets against measured
       results.
     - minor
     - A short README whose figures come from the latest release record,
       each row naming its run, with the detail moved to the documents and
       runs records.
     - The README (196 lines, one picture, figures of runs record "Release
       1.4"). The long targets tables, the sign-off state, the pending
       targets and the weaknesses are in the Ibaneta-LQ status document. The
       release history is in "Runs", section "Releases", the
       96-entry and grade pictures are in runs records "Release 1.1" and
       "Speed grade", and how make builds the ECO levels and the grade is in
       the specification, sections "ECO 1: re-read every load" and "Speed
       grade: 1,000 MHz".
   * - H3
     - Survivors 7, 9 and 22 of the 64-entry draw change only a register
       file's pins while it is idle (a read or write gate held open) or add
       a read that no output uses, which are the classes that the sign-off
       command sets aside for a kit RAM. The command applies that rule only
       to macros with fakeram, OpenRAM and IHP pin names, not to the kit's
       ``fakeregfile_32x46``, and the README gave them as misses of the
       bench.
     - minor
     - Where the release runs' notes show exactly such a survivor, the open
       row's reason starts with 'tool:', quotes what the command printed,
       and names ``tb/mutant_lockstep.py`` as the check that stands in.
       Survivors 8 and 10 are outside those classes and keep their reasons.
     - The README's open rows and the Ibaneta-LQ status document, section
       "Release bars", from the notes of the release runs in runs record
       "Release 1.5"; ``tb/mutant_lockstep.py`` (runs records "Testbench"
       and "Register-file model").

ECO 2 review
============

The plan of ECO 2 was reviewed with the requirements, the register file's
RTL, the register port of the interface and the spare plan of the
specification, and cases were worked through the change. The function held
(one event gives 1, two corrected errors give 2, a write alone gives 0, the
reset still wins, the counter clock gate already opens on a write, and scan
shift does not use D). Each finding below was fixed in the plan before the
edit was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The spare gates, tie cells and tie nets are ``dont_touch`` from the
       spare stage on, and the layout database refuses to connect or
       disconnect a pin of a ``dont_touch`` instance or net, so the edit
       would stop at its first spare.
     - serious
     - The edit lifts ``dont_touch`` on the listed spares and their tie
       nets alone, connects, and sets it again.
     - The edit's log at both sizes (``logs/6_1_eco2_edit.log``, lines
       ``dont_touch lifted from`` and ``dont_touch set on``), and the spare
       check of the edited layout with the edit's list, which finds every
       other spare unused (runs record "ECO 2").
   * - I2
     - The 40 um radius allows one spare gate between two wires; an AND2
       and then an OR2 in series cost about 126 ps against the 111 ps that
       the plan allows.
     - minor
     - One AO21 a bit where the nets exist; a chain of two gates shows its
       slack at the slow corner.
     - The slack of the eight D pins before and after, at both corners
       (specification, section "ECO 2", "Timing", and runs record "ECO 2"):
       at least 280.6 ps of setup with the chains.
   * - I3
     - The netlist may hold no write condition apart from the reset and no
       sum bit for ``ECC_CORRECTED``, and the spares have no XOR, so the
       estimate of 16 gates can reach about 25.
     - minor
     - The term enters ahead of the reset gate, and the cells are counted
       from the routed netlist before the edit.
     - The edit table of the specification against the edited layout: 18
       spares at each size, the count that the spare check of the edited
       layout gives.
   * - I4
     - A mask report that accepts layers "at or below the held boundary"
       passes a new V4 via and an M5 jog onto a trunk, where M5 and above
       must be held exactly.
     - minor
     - The allowed set is exactly M1 to M4 and V1 to V3, V4 is held in the
       ``[frozen]`` table, and any other layer that differs fails the
       report.
     - ``make ECO=2 mask-report`` on the edited GDS at both sizes, and
       ``make ECO=2 mask-report-bad``, whose copy with an M5 and a V4 box
       added fails on exactly those two layers.
   * - I5
     - The interface would still say that any write clears a counter and
       give each counter's access as "write clears", while the new rule and
       the patched RTL give 1 for a write at an event's edge.
     - minor
     - Every statement of the old outcome changes, in the interface and in
       the RTL comment of the patch.
     - The interface, sections "Register port" and "Where requests meet", and
       the patched bench's run ``counter_write`` with its cases for all
       seven counters (``make ECO=2 eco2-directed``).
