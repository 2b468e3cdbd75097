Register-file model
===================

The project's model of ``fakeregfile_32x46`` held ``rdata_out`` at a rising ``rclk`` with ``ren_in`` low, where
the kit's own model of the macro gives unknown data (design review, finding H1). The model now does the same as the
kit's, and keeps its masked write, since the kit's model ORs the write data into the word. All runs below were made
in the working checkout of branch ``h1-model`` from commit d2a07f0 onward, on a machine shared with other jobs, at
two to four threads.

Cause and fix
-------------

With the new model and the RTL of release 1.1, the ``gating`` run fails in four-state simulation at every size, at 64 entries with::

    ERROR edge 3753 (4169.0 ns): unknown rrq field while rrq_valid is high: thread 1 tag 0000000111 offset xxxxxx size xx rob xxxxxxxxx
    ERROR edge 3753 (4169.0 ns): rrq tag 007 fields line xxxxxxxxxxxx offset x size x rob xxx, expected 079cab192d4d 31 0 008
    BENCH FAIL 26 errors, first: unknown rrq field while rrq_valid is high: thread 1 tag 0000000111 offset xxxxxx size xx rob xxxxxxxxx

Under the gating override every bank read clock runs at every edge. A re-read read its bank once, at the launch, and
the ``rrq`` register took the word from ``rdata_out`` when the register came free. When the register was busy at
the edge after the read (the L1 had not yet taken the last request, or the other thread's request went first), the
bank's clock had risen again with ``ren_in`` low, and the word was gone. With the
kit's macro the same would happen on silicon under ``CTRL[3]`` or ``scan_en``. The datapath now keeps the bank read
enable high while the thread's check waits for the ``rrq`` register (``bank_read_enable = (read_launch | candidate)
&& target_bank == b``), so the word that the register takes always comes from the read at the edge before.

The runs of the main bench that set ``CTRL[3]`` are ``capacity`` (the second lap sweep), ``ecc_registers`` (the
register sweep writes ``ffffffff`` and ``a5a55a5a`` to ``CTRL``), ``reset`` (the acknowledge sweep and the reset of
both domains together write ``0xf``) and ``gating`` (its second pass). The bench holds ``scan_en`` low in every run.

``tests/cases/read_once.patch`` takes ``lq_datapath`` back to the RTL of release 1.1 (``git diff HEAD d8c9a97 --
rtl/lq_datapath.sv``). With it and the new model, in four-state simulation:

=========  ===================  ===============================================================================
Level      Runs that fail       First error
=========  ===================  ===============================================================================
64         ``gating`` (9)       Edge 3753, ``unknown rrq field while rrq_valid is high``, 26 errors
96         ``gating`` (9)       Edge 3892, ``unknown rrq field while rrq_valid is high``, 26 errors
Grade      ``gating`` (9)       Edge 3919, ``unknown rrq field while rrq_valid is high``, 26 errors
Grade      ``reset`` (8)        Edge 4011, ``unknown rrq field while rrq_valid is high``, 2 errors
=========  ===================  ===============================================================================

The other runs pass on that RTL, 11 of 12 at 64 and 96 entries and 10 of 12 at the grade. ``make
bench-four-state-bad`` runs the gating run on the patch and expects the first error above.

Four-state runs
---------------

``make bench-four-state`` (with ``SIZE=96``, ``SIZE=96 GRADE=1000``, ``ECO=1`` and ``SIZE=96 ECO=1``) runs every run
at its own seed in four-state simulation with the RTL of the branch. The grade's runs print ``clk period 1.000 ns``,
which the runner takes from ``design_96_1000.json``. Times are wall time of each simulator call, compile included:

======================  ============  ============  ============  ============  ============
Run                     64            96            Grade         64, ECO 1     96, ECO 1
======================  ============  ============  ============  ============  ============
``random`` (1)          PASS 0.8 s    PASS 0.9 s    PASS 0.9 s    PASS 0.6 s    PASS 0.9 s
``conflict`` (2)        PASS 0.3 s    PASS 0.5 s    PASS 0.5 s    PASS 0.4 s    PASS 0.5 s
``ordering`` (3)        PASS 0.3 s    PASS 0.4 s    PASS 0.5 s    PASS 0.3 s    PASS 0.4 s
``retire`` (4)          PASS 0.1 s    PASS 0.1 s    PASS 0.1 s    PASS 0.2 s    PASS 0.2 s
``flush`` (5)           PASS 0.4 s    PASS 0.6 s    PASS 0.7 s    PASS 0.4 s    PASS 0.6 s
``capacity`` (6)        PASS 0.2 s    PASS 0.2 s    PASS 0.2 s    PASS 0.2 s    PASS 0.3 s
``ecc_registers`` (7)   PASS 0.6 s    PASS 0.7 s    PASS 0.7 s    PASS 0.5 s    PASS 0.6 s
``reset`` (8)           PASS 0.5 s    PASS 0.6 s    PASS 0.7 s    PASS 0.5 s    PASS 0.6 s
``gating`` (9)          PASS 0.5 s    PASS 0.7 s    PASS 0.8 s    PASS 0.5 s    PASS 0.6 s
``latency`` (10)        PASS 0.1 s    PASS 0.1 s    PASS 0.1 s    PASS 0.1 s    PASS 0.1 s
``workload`` (11)       PASS 0.2 s    PASS 0.3 s    PASS 0.3 s    PASS 0.3 s    PASS 0.3 s
``idle`` (12)           PASS 0.1 s    PASS 0.1 s    PASS 0.1 s    PASS 0.1 s    PASS 0.1 s
All twelve              12, 4.1 s     12, 5.2 s     12, 5.6 s     12, 4.1 s     12, 5.2 s
======================  ============  ============  ============  ============  ============

In two-state simulation ``make ECO=1 bench`` passed 12 of 12 runs in 4.2 s of simulation and ``make SIZE=96 ECO=1
bench`` 12 of 12 in 12.6 s, both on Verilator builds at two jobs.

``make ECO=1 eco-source`` applies every ECO 1 patch to the tree. The hunks of ``eco1_tb.patch`` in the testbench
notes applied 7 and 61 lines off, because those notes gained text, so that file's part of the patch was written again
from the patched copy. Its content is unchanged, and it now applies with no offset or fuzz.

Gate-level runs
---------------

``make bench-netlist`` runs the same set on a netlist, from X, with the kit's cell models (the RVT files of the
platform, with copies renamed for the LVT cells), the project's clock gate model in place of the kit's, and the
simulator's ``-nospecify``. The netlists are the synthesized ones of the branch's RTL (``make synth``, ``make SIZE=96
synth`` and ``make SIZE=96 GRADE=1000 synth``), which hold RVT and LVT cells only:

======================  ============  ============  ============
Run                     64            96            Grade
======================  ============  ============  ============
``random`` (1)          PASS 13.9 s   PASS 17.1 s   PASS 15.9 s
``conflict`` (2)        PASS 5.2 s    PASS 6.4 s    PASS 5.8 s
``ordering`` (3)        PASS 1.5 s    PASS 2.0 s    PASS 2.0 s
``retire`` (4)          PASS 0.4 s    PASS 0.4 s    PASS 0.4 s
``flush`` (5)           PASS 6.5 s    PASS 7.2 s    PASS 6.9 s
``capacity`` (6)        PASS 1.2 s    PASS 1.6 s    PASS 1.4 s
``ecc_registers`` (7)   PASS 2.0 s    PASS 2.7 s    PASS 2.7 s
``reset`` (8)           PASS 4.6 s    PASS 4.4 s    PASS 4.0 s
``gating`` (9)          PASS 6.6 s    PASS 7.2 s    PASS 7.1 s
``latency`` (10)        PASS 0.3 s    PASS 0.3 s    PASS 0.3 s
``workload`` (11)       PASS 3.4 s    PASS 4.2 s    PASS 3.6 s
``idle`` (12)           PASS 0.3 s    PASS 0.4 s    PASS 0.3 s
All twelve              12, 45.9 s    12, 53.9 s    12, 50.4 s
======================  ============  ============  ============

The netlist of the RTL of release 1.1 (synthesized from a copy of the tree with ``read_once.patch`` applied) fails
the gating run at the same edge as its RTL, ``ERROR edge 3753 (4169.0 ns): unknown rrq field while rrq_valid is
high``, so the netlist runs see the fault. No netlist run found an unknown that the RTL resolves.

The final netlists of the layouts of release 1.5 were run later, after the bench runner gave the physical cells of
a routed netlist (tap, fill and decap cells, which have no model) empty stubs (commit 349b61c). They were the
netlists built in the working checkout by the scripts of commit 559d598, whose databases the release clone rebuilds:
``make bench-netlist NETLIST=...`` at each level, from X with the kit's cell models.

==============  =================  =================
Level           Runs passed        Simulated in
==============  =================  =================
64              12 of 12           17.1 s
96              12 of 12           21.6 s
64, ECO 1       12 of 12           16.7 s
96, ECO 1       12 of 12           22.2 s
96, 1 GHz       12 of 12           22.2 s
==============  =================  =================

Gate checks
-----------

The extra bench now allows a bank read to repeat at every edge while its request waits, and requires the ``rrq``
request to be loaded at the edge after the last read (testbench notes, "Clock gate checks"). Its four runs pass at
64 entries in Verilator and at 64 and 96 entries in four-state simulation. The gate check of commit d2a07f0 fails
the latency, reset and gating runs on the branch's RTL in four-state simulation at 64 entries, the latency run with
``gate check at edge 66 (73.3 ns): thread 0 bank 0 read again at edge 66 before a request for its read at edge 65``.
With the new check, ``read_once.patch`` fails the same three runs, the latency run with::

    BENCH FAIL gate check at edge 67 (73.9 ns): rrq request of thread 0 tag 102 loaded at edge 66, but bank 0 was last read at edge 65

``make gate-check-cases`` and ``make SIZE=96 gate-check-cases`` each caught every one of the 12 cases, each run
passed with nothing broken, and each of the four guard patches and ``read_once.patch`` failed as expected. At 96
entries the ``read_once`` case failed first with ``rrq request of thread 0 tag 103 loaded at edge 70, but bank 0 was
last read at edge 69``.

Survivors 7 and 9
-----------------

Both mutants were made as RTL edits (``tests/cases/mutant7_read_gate_open.patch`` and
``mutant9_write_gate_open.patch``) and compared with the RTL at every output, at each falling edge of ``clk`` and
``rp_clk``, in all twelve runs (``tb/mutant_lockstep.py --patch``, testbench notes, "Gates held open"):

=======  =========  ======================  ============================  ============================
Mutant   Level      Period                  Four-state, from X            Two-state (Verilator)
=======  =========  ======================  ============================  ============================
7        64         1.111 ns                0 mismatches, 122,874 edges   0 mismatches, 122,875 edges
7        96         1.111 ns                0 mismatches, 125,585 edges   Not run
7        Grade      1.000 ns                0 mismatches, 132,292 edges   Not run
9        64         1.111 ns                0 mismatches, 122,874 edges   0 mismatches, 122,875 edges
9        96         1.111 ns                0 mismatches, 125,585 edges   Not counted, see below
9        Grade      1.000 ns                0 mismatches, 132,292 edges   Not run
=======  =========  ======================  ============================  ============================

Every counted run passed the bench. Mutant 7 is in the 64-entry draw only, and at 96 entries the patch opens the
read gate of thread 0 bank 1 all the same.

At 96 entries the two-state form is not sound. The bench fails 8 of the 12 runs (the first ``random`` error is
``ERROR edge 99 (109.4 ns): wb1_ready 1, crossbar reference 0``) with both copies equal at every edge compared,
and it fails the same way on a patch that changes only a comment, while the RTL alone passes all twelve runs at 96
entries in Verilator. The cause lies in the two-copy Verilator build and was not found, so that row is not counted.

With ``read_once.patch`` the same comparison differs in the gating run alone, first at ``LOCKSTEP 4168.370 ns rp_clk
rrq_line mutant xxxxxxxxxxxx reference 079cab192d4d`` in four-state simulation, and at the same edge with ``mutant
000000000000`` in Verilator, where the lost word reads as zero.

Not run
-------

- No sign-off command was run, and no mutant draw was made with the new model. Mutants 8, 10 and 22 were not run
  again, and their reasons were not read again for the new model.
- The two-state main bench at 64 entries was not run on its own. The lockstep runs above ran it there with each
  mutant driving the ports, every output equal to the RTL's. At 96 entries it passed 12 of 12 in 10.4 s of
  simulation (``python3 tb/run_bench.py --design design_96.json``). The grade was not run in two states.
- The gate checks at the grade, and the two-state lockstep form at 96 entries (see above).
