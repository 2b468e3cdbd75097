Grade utilization
=================

After the RTL repairs (runs record "RTL repairs and new layouts") the
1,000 MHz grade starts at 47.1% of the released 96-entry core, outside the
floorplan check's 46% with 1% either way, and the 96-entry base at 46.9%.
This record traces the 2,700 extra cells at 96 entries to their source and
gives three attempts to bring the grade back into its band. None of them
lands: the two that mend the source take the 64-entry base below its band,
and the one that keeps every level in band leaves the source as it is. No
RTL, constraint, setting or layout of the build changed, and the grade stays
pending.

Every synthesis below is ``tools/trials/synth_trial.sh`` (96 entries and ``constraints/ibaneta_lq.sdc`` unless the row says
otherwise), on the RTL of commit 9e155a0 (before the repairs) or f126c8c
(after them, the current RTL), with the figure of its last note (cells,
registers and the register-file macros included; the README counts cells
without the macros, 18 fewer at 96 entries and 12 at 64). The figures were
taken with a scratch copy of that script before it was committed in
065b53d; the committed script gives the same 65,846 cells for f126c8c. The
same inputs give the same netlist at any thread count.

Where the cells went
--------------------

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Synthesis
     - 9e155a0
     - f126c8c
   * - As built by the flow
     - 63,156
     - 65,846
   * - Seeds 1, 2 and 3 of the build command
     - 62,865 to 63,090
     - 66,040 to 66,301
   * - Constraints without the register file's check derate
     - not run
     - 66,416

So the growth is neither seed variance nor the check derate. Each repair was
then put alone into the old RTL, file by file (seeds 0 and 1):

.. list-table::
   :header-rows: 1
   :widths: 55 30

   * - RTL of 9e155a0 with
     - Cells
   * - The ready repair (``lq_thread.sv``)
     - 63,239 and 63,229
   * - The re-read repair (``lq_datapath.sv``)
     - 64,139 and 64,006
   * - The ``rp_ack`` repair (``lq_register_port.sv``)
     - 64,278 and 63,914
   * - Only ``rp_flag_n`` taken out of ``rdata_q``'s load enable
     - 64,094
   * - Only ``rp_flag_n`` taken out of the ``rp_ack`` gate
     - 63,103
   * - A comment added; two operands of one AND swapped (two places)
     - 63,156; 63,156 and 63,044

One term dropped from a 32-bit enable of the register port, a register on
``rp_clk`` with no path into the queue, adds 940 cells. A tighter or looser
clock on the old RTL moves the count by less than the repairs do and in no
order (1,090 to 1,150 ps: 62,319 to 63,469), so the growth is no response to
timing either.

With ``set_keep_hierarchy -all -across`` (logic still optimized across the
borders, cells grouped by module), 9e155a0 gives 62,958 cells and f126c8c
66,334. The two compare slices take 3,021 of the 3,376 more (23,246 to
24,488 and 21,772 to 23,551), and no other module moves by more than 122,
though the slice's text is the same in both commits. The word stage of the
build is nearly the same in both (8,427 against 8,453 AND operators, 2,149
against 2,157 compares), and the bit stage is not: 171,019 against 177,611
generic gates. ``runs/36_grade_utilization/slice_cones.py`` counts the
gates of that stage behind each field of the slices:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bit stage of
     - Thread 0 ``line``
     - Thread 1 ``line``
     - Thread 0 ``mask``
     - Thread 1 ``mask``
   * - 9e155a0
     - 16,473
     - 19,572
     - 11,796
     - 14,231
   * - 9e155a0 without ``rp_flag_n`` in ``rdata_q``'s enable
     - 19,240
     - 18,086
     - 14,464
     - 12,739
   * - f126c8c
     - 19,053
     - 20,363
     - 13,897
     - 15,007
   * - f126c8c with attempt 2 below
     - 15,101
     - 15,098
     - 11,870
     - 11,867

The source is the write of a slice entry's compare fields (``line``,
``chunk``, ``mask``, ``wide``, ``split`` in ``lq_compare_slice.sv``): a row
of three writes, one a writeback port, the last port first, each selected by
``wb_write[p] && wb_index[p] == i``. Synthesis builds that row in forms that
differ by up to 3,100 generic gates a slice (1,200 to 1,800 cells), and the
form that each of the two identical slices gets follows from the text of the
whole design, not from the slice, the clock or the seed. Before the repairs
thread 0's slice had the small form and thread 1's the large one; after
them both have the large one.

Why the form moves is read from the build's developer notes alone
(``tools/logs/slice_build_profile.txt``), which is an inference: their lines
for the piece that holds the slices change in the gates picked for values
that may be unknown (17,890 against 11,783, and 3,023 against 10,583 in the
next line), while the other three pieces move by 3 to 616 gates. The row's
selects read the writeback port's tag and thread, which have no reset, and
the old RTL holds an entry when a select is unknown. The build's rule on
unknown values (gates as known as the text) is in force in this design
whatever the option says: with it set to ignore, keep, steps or proved the
netlists are the same, and the tool notes that the text keeps out what
comes from another clock. The tool's options that name late rows and
collapsed logic, and a build that follows the operator choices of the old
run (48 of 54 operators followed), left the count unchanged.

Attempts
--------

Each attempt is a patch applied to a work tree of commit f126c8c, whose
RTL, constraints and flow later commits of this record leave as they are;
``make floorplan-check`` ran at 64 entries, 96 entries and the grade.
``runs/36_grade_utilization/attempt.sh PATCH WORK`` repeats that on the
commit that it is run at and prints each utilization line. The figures
of this record need commit 710f047 or earlier: from commit 61b7fd8 on,
``tools/synth.tcl`` builds at high effort, so the RTL patches are then
synthesized at high effort and the effort patch no longer applies. Synthesis cells are those
of the work tree's flow.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Attempt
     - Cells (64 / 96 / grade)
     - 64 entries
     - 96 entries
     - Grade
   * - None (current RTL)
     - 45,505 / 65,846 / 66,373
     - 45.8% pass
     - 46.9% pass
     - 47.1% FAIL
   * - 1. Tag and thread of each writeback port known from reset
       (``A1_tag_reset.patch``)
     - 43,338 / 60,843 / 60,675
     - 44.7% FAIL
     - 45.3% pass
     - 45.1% pass
   * - 2. Field write as an AND-OR of one-hot port selects, the last port
       first (``A2_field_write.patch``)
     - 43,078 / 60,812 / 60,785
     - 44.6% FAIL
     - 45.1% pass
     - 45.1% pass
   * - 3. The build command at high effort
       (``tools/trials/effort_high.patch``)
     - 44,016 / 63,271 / 64,037
     - 45.1% pass
     - 46.2% pass
     - 46.6% pass

Attempt 1 resets ``thread_q`` and ``tag_q`` of each writeback port and opens
the port's clock gate while ``rst_n`` is asserted, so that the reset reaches
them; the thread 1 slice still gets the larger field cones (18,158 against
15,033 generic gates), so an unknown tag is not the whole of the source.
Attempt 2 gives the row one form: the two slices build alike, and the old
RTL, the ``rdata_q`` enable variant and the current RTL give 60,471, 60,268
and 60,812 cells with it. Both take 4% to 5% off both sizes, and the
released 64-entry outline, sized at 46% from a netlist that held part of
that logic, then starts at 44.6% to 44.7%. Attempt 3 keeps every level in
band but does not mend the source: at high effort the old RTL, the
``rdata_q`` variant and the current RTL still give 61,427, 62,323 and 63,271
cells. ``attempt.sh`` was run once more on attempt 2 to check the script: it
printed the same three lines (44.6% FAIL, 45.1%, 45.1%) and exited 1.
``tools/trials/synth_trial.sh`` exits non-zero on a commit that does not
exist, and ``slice_cones.py`` on a file without slice registers.

The floorplan check passed its other 36 items at every level of every
attempt, and no attempt went past placement: none was routed, timed or
signed off.

Release run of the 64-entry level, tried again
----------------------------------------------

The open mutant row of both 64-entry levels starts with 'tool:', so the
release run was tried again with the same sign-off command (version 1.6d)
in a fresh clone of commit f126c8c, after ``make views`` and ``make
base-check`` (PASS: the routed database is the recorded ``a706ec2d``):
``signoff run signoff/ibaneta_lq.toml --release -j 4`` with its own
``--out`` ended ``SIGNOFF FAIL ibaneta_lq (not signed off): 27 passed;
failed: mutants``, 25 of 30 caught, with survivors 7, 8, 9, 10 and 27 and
none set aside, as before::

    note: survivor 7 (all): rtl/lq_clock_gate.sv:10: u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.enable
      stuck at 1 at pin ENA of u_datapath.g_thread[0].g_bank[1].u_bank.u_read_gate.u_cell

The 64-entry ECO 1 level was not tried again.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit ea739bb passed 54
of 54 checks in 22 minutes 57 seconds. The later commits of this record
change only this file.

What stays open
---------------

- The grade starts at 47.1% and is not signed off with every project check
  (pending row ``floorplan_utilization_96_1000``).
- A mend of the source makes both sizes 4% to 5% smaller than the netlists
  that sized their outlines, and the 64-entry outline, which the die area
  limits hold, then misses its band on the low side.
- The size of both slices' field writes, and with it every level's cell
  count, can move by 1,200 to 1,800 cells a slice with any change of the
  RTL, also one outside the slices.
