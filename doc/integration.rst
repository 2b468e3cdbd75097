============================
Ibaneta-LQ integration guide
============================

Ibaneta-LQ keeps total store order for the loads of both threads only if its
neighbours keep the rules below. Each rule is stated with the failure that it
prevents. The ports and their formats are in the Ibaneta-LQ interface
document.

Rename
======

You allocate at most two loads a thread a cycle, and only with a credit. Each
thread starts with ``ENTRIES_PER_THREAD`` credits, spends one for each
allocated load, and gets back ``crT_count`` credits in every cycle. Rename
never adjusts the count by itself, and the queue never has fewer free entries
than rename has credits.

Rename keeps its own copy of each thread's tail and flush generation and
gives every load its tag ``{gen, wrap, index}``. At a flush the copy of the
tail becomes ``flT_pos`` and the generation advances by one (modulo 4). An
allocation at the same edge as a flush must already use the new tail and
generation, because the queue applies the flush first.

Load pipe
=========

Tags and flushes
----------------

Write every load back exactly once, with the tag that rename gave it, on any
of the three ports, and no earlier than the edge after its allocation. Cancel
every load that a flush frees before its writeback. Withdraw a waiting
writeback whose load a flush frees. The queue drops a writeback whose
generation is stale, but the generation has only two bits, so a writeback
that survives four flushes would land on an unrelated load.

Store-queue search at writeback
-------------------------------

Present a writeback in the cycle in which the load searches the store queue,
and search again in every cycle in which ``wbP_ready`` holds the writeback
off. A store check accepted at E sees only writebacks accepted at or before
E. A store that executes while the writeback waits would otherwise be missed
by both searches.

When that search finds an executed older store of the load's own thread to
the load's bytes whose value the load did not take, replay the load instead
of writing it back. The queue never sees such a store again, because its
check has already passed.

The snooped flag
----------------

Set ``wbP_snooped`` when a transfer on ``sn_`` to the load's line (either
value of ``sn_local``, evictions included) was accepted after the edge at
which the load read its data, up to and including the edge at which the
writeback is accepted. Such a load is marked even if it has become the
oldest. Without the flag, a load whose writeback is held back reads stale
data, an older load reads newer data and retires, and the stale load is then
accepted as the oldest and is never marked.

Reorder buffer
==============

Retirement
----------

Retire loads in order from the head, one or two a cycle. While ``rtT_ready``
is low, hold ``rtT_valid`` and ``rtT_two`` stable, because the next value of
ready is computed from the waiting request. Do not assume that a load
retires at any particular edge. The queue holds back a load that is marked,
that a store hit, or that was written back fewer than four cycles before.

Retire a store no earlier than four cycles after its check was accepted on
``stS_``. A retirement at R honours every search accepted at or before R-4,
so this gap ensures that the store's hits are registered before any younger
load can retire.

Clears
------

``clT_ready`` must never wait on retirement. The queue holds back the load
that a clear names until the flush, so a reorder buffer that waited for that
load to retire before it took the clear would deadlock.

After taking a clear, flush the thread from the named load: ``flT_pos`` is
the ``{wrap, index}`` of the clear's tag. The load is then executed again.
Drop a clear whose tag is not the tag of a load that you still hold, because
a flush at the edge of its transfer has already removed its load.

Flushes
-------

``flT_pos`` must lie between the head and the tail, after any retirement at
the same edge. A flush never names a load that retires at the same edge.

L1 data cache
=============

Local stores
------------

Present every store write into the L1 on ``sn_`` with ``sn_local`` = 1 and
the storing thread in ``sn_thread``. A store of the sibling thread becomes
visible to a load only when it is written into the L1, and this transfer
marks the other thread's executed loads to that line. Store checks on
``stS_`` search their own thread only.

Snoop timing
------------

Present a snoop, or a local store write, so that it is accepted on ``sn_``
exactly at the edge at which loads change from the old data to the new. Both
bounds matter:

- It is accepted no later than the edge from which any load can read the new
  data. Otherwise an older load could read the new data and retire before
  the snoop arrives, and the younger load that read the old data would then
  be the oldest, which a snoop does not mark.
- No load reads the old data from the edge at which it is accepted onward.
  Otherwise a load could read stale data after the search has passed it,
  and neither the search nor the snooped flag would see it.

A load that reads in a gap between the two is outside this rule and is not
protected.

Evictions
---------

Present every line that the L1 loses, evictions included, on ``sn_`` with
``sn_local`` = 0, before another core can write the line without the L1
seeing a snoop for it. The load pipe counts these transfers for the snooped
flag too. Without this, a load that read a line which was then evicted and
written elsewhere would never be marked.

Re-reads
--------

Take ``rrq`` and answer on ``rrs`` with the same thread and tag and the
64 bits that the load would read now. For a split load that stays in one
4 KB page, return the bytes from both lines. A split load whose first line is
the last line of its page (``rrq_line[5:0]`` = ``6'h3f``) still gets an
answer, but its data are ignored and the load is cleared, so the L1 never has
to translate the next page.

Answer every request that you take exactly once, and answer the requests
of one thread in the order in which you took them. The two threads' answers
may be interleaved in any order. Never drop a request that you took, even
when its load is flushed. ``rrq_valid`` can fall without a transfer one cycle
after a flush frees the load, and the request can still be taken in that
cycle. Such a request is answered like any other.

The queue follows the handshake on ``rrq``, so it knows which of the
requests that you took belong to cancelled re-reads, and it drops their
answers whatever their tags. While such an answer is owed, the thread
presents no new request, so your answer must not wait for a later request
of the same thread to be taken.

Re-read every load
==================

Release 1.2 adds ``CTRL[4]``, with which every load is re-read from the L1
before it retires, whether or not it was marked. It is meant for bring-up,
when you do not yet trust the marks. Write ``CTRL`` = ``0x17`` to turn it on
and ``0x07`` to turn it off. The field marks nothing while ``CTRL[2]`` is 0.
``CTRL`` still resets to ``0x7``, so the block behaves as release 1.1 until
you set the field.

Each load then waits for its own re-read, and one re-read a thread is in
flight at a time. With an L1 that answers in the cycle after it takes the
request, a thread retires at most one load in 10 cycles, and each further
cycle of L1 response time adds one cycle a load. The testbench measured 200
loads in 1,000 cycles for both threads together (bench run test=workload).

A load whose re-read always fails (a split load at the end of a page, or a
stored word with two bad bits) is cleared at most twice before it retires,
because the replay that is allocated into the emptied queue is exempt. This
holds when the reorder buffer asks to retire a written-back head without
waiting for the load behind it. Do not hold back a completed head to retire
it together with a younger load, or the replay of a failed younger load is
re-read and cleared again for as long as you do.

Loads that the field marked stay marked when you clear the field or
``CTRL[2]``. With ``CTRL[2]`` still 1 they are re-read, and with ``CTRL[2]``
at 0 each one is cleared with cause 1 when its retirement is requested.
Write ``0x07`` rather than ``0x13`` to leave the mode without such clears.

Store checks
============

Present each store on the store port at its execution, with ``stS_pos`` set
to the position of the first load of its thread that is younger than the
store. A store that crosses an 8-byte chunk sets ``stS_wide``. A store that
crosses a line is presented once for each line.

Chip integration
================

The block's supply pins are its M8 straps, and the core's M9 grid must cross
them every 40 um for each net. The block's static drop is held to 2.5% of the
supply wherever those M9 lines fall, and the drop in the core's grid adds to
it.

``clk`` and ``rp_clk`` enter at the east edge. The specification's target
for the insertion delay of ``clk`` is 150 ps at the slow corner, which the
layout misses. Balance the block against its neighbours with the insertion
delay of its timing models, which "Hard macro hand-off" gives for each
corner. Hold ``scan_en`` low in functional
operation. ``rst_n`` and ``rp_rst_n`` can be asserted independently, and the
outcome of each is given in the interface document.

Hard macro hand-off
===================

You receive the block as a hard macro at one of two sizes, built from the
same RTL, and the 96-entry size also as a 1,000 MHz grade (``GRADE=1000``).
The 64-entry block is the default, and the 96-entry derivative takes
``design_96.json`` when you give ``SIZE=96``. ECO 1 is an engineering
change on each size's base layout, which adds ``CTRL[4]``, and you give
``ECO=1`` for it. Each level has its own flow folder and views folder:

.. list-table::
   :header-rows: 1

   * - Entries a thread
     - Write the views
     - Read them back
     - Flow folder
     - Views folder
   * - 64
     - ``make views``
     - ``make views-check``
     - ``build/flow``
     - ``build/views``
   * - 96
     - ``make SIZE=96 views``
     - ``make SIZE=96 views-check``
     - ``build/flow96``
     - ``build/views96``
   * - 64, ECO 1
     - ``make ECO=1 views``
     - ``make ECO=1 views-check``
     - ``build/eco1/flow``
     - ``build/eco1/views``
   * - 96, ECO 1
     - ``make SIZE=96 ECO=1 views``
     - ``make SIZE=96 ECO=1 views-check``
     - ``build/eco1/flow96``
     - ``build/eco1/views96``
   * - 96 at 1,000 MHz
     - ``make SIZE=96 GRADE=1000 views``
     - ``make SIZE=96 GRADE=1000 views-check``
     - ``build/flow96_1000``
     - ``build/views96_1000``

``make views`` builds the layout first if the flow folder does not hold it
yet, and then writes the views from the final layout. With ``ECO=1`` it
builds the base layout of the size first, then the patched copy, its
synthesis and the edit. ``make views-check``
reads them back as you will and compares the slow timing model with the
block's own timing. The views are rebuilt from a checkout and are never
committed. ``build.txt`` in the views folder names the commit of the views
and the SHA-256 of the database, DEF and GDS that they come from.

The current layouts carry the RTL repairs of runs record "RTL repairs and
new layouts", are built from the high-effort synthesis of runs record
"High-effort synthesis and new layouts" and replace release 1.5's. They have
not been released. Their final databases, built with four layout threads
(``THREADS=4``), are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Views folder
     - Final database's SHA-256 begins
   * - 64 entries
     - ``build/views``
     - ``5daa1407``
   * - 96 entries
     - ``build/views96``
     - ``681db8fd``
   * - 64 entries, ECO 1
     - ``build/eco1/views``
     - ``12743dfa``
   * - 96 entries, ECO 1
     - ``build/eco1/views96``
     - ``a72e4b25``
   * - 96 entries, 1,000 MHz
     - ``build/views96_1000``
     - ``421d399e``

Both sizes keep the outline, pins and pin order of release 1.4, so a block
of either size, ECO level or grade takes the same slot. The base layouts
carry spare cells (the specification's floorplan section, subsection "Spare
cells"). The ECO levels are edits of the base layouts and keep their ports,
pins, outline and clock tree. Their written constraints name another
register's clock pin as the port delays' reference. The 1,000 MHz grade's
timing models, netlist, parasitics, GDS and constraints are its own: take
the models of the grade that the core runs, and meet the grade's outside
budgets in "Port budgets". Its static drop is judged with 2.22 mW in each
register file.

ECO 2, a metal-only edit of release 1.5's layouts in which a counter write
keeps the events of its edge, is not part of the current layouts. Its
scripts run at commit 0cf644e.

The register files have a typical timing view only, so every timing through
a register file is an estimate at each corner, in the models as in the
block's own timing. The static drop is an estimate as well, because it takes
2 mW in each register file, as the specification sets.

The file names are the same at both sizes, and so are the names of the
cell, the abstract's macro and the libraries' cell (``ibaneta_lq``). Keep
the views of each size in their own folder, and check ``build.txt`` to tell
them apart.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ibaneta_lq.gds``
     - Layout, with the kit's cell layouts merged, moved to put the die's
       corner at the origin. The register-file macros
       (``fakeregfile_32x46``, 12 at 64 entries and 18 at 96) are empty
       cells, because the kit has no layout for them.
   * - ``ibaneta_lq.lef``
     - Abstract: outline, pins, supply straps and obstructions.
   * - ``ibaneta_lq_SS.lib``, ``ibaneta_lq_TT.lib``, ``ibaneta_lq_FF.lib``
     - Timing models at the slow, typical and fast corners, in the
       functional mode (``scan_en`` low). Each is written in a session
       that holds only its own corner.
   * - ``ibaneta_lq.v``
     - Final netlist.
   * - ``ibaneta_lq_nominal.spef``
     - Parasitics of the block's nets. The kit's extraction rules hold a
       single model, so this file serves every corner.
   * - ``ibaneta_lq_func.sdc``, ``ibaneta_lq_shift.sdc``
     - The block's constraints in each mode, as sign-off reads them, with
       the port delays tied to a register clock pin of the block.

Outline and pins
----------------

The outline is the die of the layout, 134.492 um by 134.600 um at 64 entries
and 158.360 um square at 96 entries. At both sizes the layout places that die
at (0.038, 0.200) um, so the abstract and the GDS of the views are both moved
to put its corner at the origin, and the abstract's ``FOREIGN`` statement
has no offset. Every position in this section is in the abstract's
coordinates. The block's DEF, the flow's own GDS and the feed point list of
the drop analysis keep the layout's coordinates.

Every edge carries the same ports at both sizes, on the same two layers,
but the pins stand in other places:

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Pins on each layer, 64 entries
     - Span, 64 entries (um)
     - Pins on each layer, 96 entries
     - Span, 96 entries (um)
   * - West
     - ``wb0_``, ``wb1_``, ``wb2_``, ``rrq_``, ``rrs_``
     - 600
     - M4 308, M6 292
     - 36.2 to 104.4
     - M4 411, M6 189
     - 44.6 to 126.1
   * - North
     - ``sn_``, ``st0_``, ``st1_``
     - 86
     - M5 67, M7 19
     - 59.7 to 120.4
     - M5 72, M7 14
     - 109.2 to 146.1
   * - South
     - ``al0_``, ``al1_``, ``rt0_``, ``rt1_``, ``fl0_``, ``fl1_``,
       ``cr0_``, ``cr1_``, ``cl0_``, ``cl1_``
     - 76
     - M5 60, M7 16
     - 62.3 to 81.9
     - M5 61, M7 15
     - 54.0 to 98.9
   * - East
     - ``clk``, ``rst_n``, ``rp_clk``, ``rp_rst_n``, ``rp_``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 94
     - M4 91, M6 3
     - 5.1 to 67.3
     - M4 59, M6 35
     - 5.1 to 77.3

Each span runs from the centre of the first pin to the centre of the last,
counted along its edge from the outline's south-west corner. At 64 entries the
spans and the clock and reset pins are the same as in release 1.0.
``flow/floorplan.tcl`` sizes the die, and ``flow/pins.tcl`` puts each port on
its edge (``pin_edges`` and the pin layers in ``flow/settings.tcl``), keeps
the bits of every bus in index order, keeps the pins 5 um from the corners and
lets the pin placer choose the positions. The buses of one edge interleave, so
take each pin's position from the abstract of the size that you build.

Supply and drop
---------------

``VDD`` and ``VSS`` are the block's M8 straps, 1.6 um wide and 10 um apart
for each net. The ``VDD`` straps are centred at y = 7.1 um and every 10 um
above, the ``VSS`` straps at y = 4.5 um and every 10 um above. The drop
analysis fed the block where M9 lines cross them, with the ``VDD`` lines
10 um and the ``VSS`` lines 30 um east of the core's west edge and then every
40 um. Your M9 grid must cross the straps in the same way.

.. list-table::
   :header-rows: 1

   * - Supply
     - 64 entries
     - 96 entries
   * - Straps, from x = 2.5 um to
     - 132.0 um
     - 155.9 um
   * - ``VDD`` straps, centres (um)
     - 13, y = 7.1 to 127.1
     - 15, y = 7.1 to 147.1
   * - ``VSS`` straps, centres (um)
     - 13, y = 4.5 to 124.5
     - 16, y = 4.5 to 154.5
   * - ``VDD`` feed lines (um)
     - x = 12.5, 52.5 and 92.5
     - x = 12.5, 52.5, 92.5 and 132.5
   * - ``VSS`` feed lines (um)
     - x = 32.5, 72.5 and 112.5
     - x = 32.5, 72.5, 112.5 and 152.5
   * - Feed points, ``VDD`` and ``VSS``
     - 39 and 39
     - 60 and 64
   * - Static drop, share of the supply
     - 2.05%, 14.4 mV (runs record "Release 1.1")
     - 1.70%, 11.9 mV (runs record "Release 1.1")

The feed points are listed in ``signoff/ibaneta_lq.power.toml`` at 64 entries
and in ``signoff/ibaneta_lq_96.power.toml`` at 96, which
``scripts/power_sources.py`` writes from the list of the grid stage. They are
in the layout's coordinates (0.038 um and 0.200 um more than the abstract's).
Each point lies on a strap of its own net. The block's share of the static
drop is 2.5% of the supply on each net, with 2 mW in each register file, and
the drop in your grid down to the M9 crossings adds to it.

Clocks and resets
-----------------

The clocks and resets enter at the east edge. Note that ``clk``, ``rp_clk``
and ``rp_rst_n`` are on other layers at 96 entries than at 64.

Keep ``clk`` running while ``rst_n`` is low. The ``clk`` side of the register
port is cleared only at ``clk`` edges, so with ``clk`` stopped ``rp_ack`` can
rise while the ``clk`` domain is still in reset, with read data from before
the reset or for a write that the reset has undone.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer, 64 entries
     - Centre, 64 entries (um)
     - Layer, 96 entries
     - Centre, 96 entries (um)
   * - ``clk``
     - M4
     - 51.900
     - M6
     - 51.536
   * - ``rp_clk``
     - M6
     - 50.384
     - M4
     - 14.556
   * - ``rst_n``
     - M4
     - 36.348
     - M4
     - 36.636
   * - ``rp_rst_n``
     - M6
     - 34.768
     - M4
     - 16.092
   * - ``scan_en``
     - M4
     - 67.260
     - M4
     - 77.340

Each centre is counted from the outline's south-east corner, up the east
edge.

The insertion delay below is the clock tree path of each timing model, from
the clock pin to the block's flops, on the rising edge at an input slew of
20 ps. It contains no derate, so your timer applies its own. Balance your tree
against these figures. The clock tree is built of SLVT buffers at both sizes,
and at 64 entries it is faster than release 1.0's LVT tree, whose slow model
gave 189.3 to 221.0 ps (runs record "Hand-off views"). The slow corner still
exceeds the specification's 150 ps target for ``clk``, which is listed as
pending at both sizes.

.. list-table:: Insertion delay from the timing models (ps)
   :header-rows: 1

   * - Corner
     - ``clk``, 64 entries
     - ``clk``, 96 entries
     - ``rp_clk``, 64 entries
     - ``rp_clk``, 96 entries
   * - Slow
     - 167.8 to 197.7
     - 191.4 to 214.2
     - 85.3 to 90.3
     - 90.3 to 96.2
   * - Typical
     - 130.3 to 156.4
     - 149.9 to 169.6
     - 68.8 to 73.0
     - 73.2 to 78.2
   * - Fast
     - 110.5 to 134.2
     - 126.8 to 145.6
     - 59.7 to 63.7
     - 63.8 to 68.5

Each figure runs from the earliest flop to the latest. The register files'
clock pins are not part of the clock tree path. In the block's own timing at
the slow corner, with derates and the assumed driver, ``clk`` reaches its
latest pin, a register, 213.6 ps after the port at 64 entries and 231.1 ps
at 96 entries. The latest register-file clock pin is reached at 211.1 ps and
230.4 ps.

Port budgets
------------

The block assumes that ``BUFx4_ASAP7_75t_R`` drives every input and that
every output drives 4 fF, as the specification's "Port budgets" sets out and
sign-off applies. Your logic may take the outside delay below, which counts
from the mean clock arrival at the block's registers. An input may change no
earlier than that arrival (a minimum outside delay of 0). The budgets are the
same at both sizes. The 1,000 MHz grade has budgets of its own, in the same
shares of its period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay at 900 MHz (ps)
     - Outside delay in the 1,000 MHz grade (ps)
   * - West
     - ``clk``
     - 445
     - 400
   * - North
     - ``clk``
     - 500
     - 450
   * - South
     - ``clk``
     - 555
     - 500
   * - ``rp_``
     - ``rp_clk``
     - 5,000
     - 5,000
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - half its period
     - half its period

With the 1,000 MHz grade, these budgets are requirements on the neighbours:
each must close its own share at the faster clock, because the block's
inside budgets (567 ps west, 517 ps north and 467 ps south, against 633, 578
and 523 ps at 900 MHz) leave it no time to give back. The south edge keeps the
largest share, 50%, for the distance to the reorder buffer. That wire does not
shrink with the period, so the reorder buffer's own logic on ``rt``, ``fl``,
``al``, ``cr`` and ``cl`` must fit 500 ps less its wire, 55 ps less than at
900 MHz. The stores' and snoops' sources must launch within 450 ps, and the
writeback and re-read ports within 400 ps. Scan shift stays at 100 MHz, and
the register port keeps 5 ns against ``rp_clk``.

The timing models give the same paths as arcs. Their setup checks already
contain the block's 5% derates and no clock uncertainty. Their clock-to-output
and clock tree delays contain no derate. Each output pin carries the
capacitance of the block's own wire to it, which your timer adds to your
load. That capacitance is 0.20 to 1.90 fF at 64 entries and 0.19 to 1.34 fF
at 96. The models hold ``scan_en`` low, so it has no arc and the scan ports
have their functional arcs only. The shift constraints are in
``ibaneta_lq_shift.sdc``.

Scan
----

Hold ``scan_en`` high to shift, with both clocks at 10 ns or slower. The clock
gates pass the clock while ``scan_en`` is high. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]`` and is stitched in one clock domain. The
flow folder's ``scan_chains.txt`` lists the flops of each chain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, 64 entries
     - ``scan_out``, 64 entries
     - Flops, 96 entries
     - ``scan_out``, 96 entries
   * - 0
     - ``clk``
     - 902
     - upright
     - 1,216
     - upright
   * - 1
     - ``clk``
     - 902
     - upright
     - 1,217
     - inverted
   * - 2
     - ``clk``
     - 903
     - inverted
     - 1,217
     - inverted
   * - 3
     - ``clk``
     - 902
     - upright
     - 1,216
     - upright
   * - 4
     - ``clk``
     - 903
     - inverted
     - 1,217
     - inverted
   * - 5
     - ``clk``
     - 902
     - upright
     - 1,217
     - inverted
   * - 6
     - ``clk``
     - 903
     - inverted
     - 1,217
     - inverted
   * - 7
     - ``rp_clk``
     - 47
     - inverted
     - 47
     - inverted

The scan flop has only a QN output, so every stage inverts its scan data,
and a chain with an odd number of flops inverts the pattern that passes
through it (the specification's "Scan"). The ``scan_out`` columns tell
whether a chain returns the pattern on its ``scan_in`` upright or
inverted.

Keep-outs
---------

The abstract obstructs M1 to M8 and the threshold-voltage implant layers over
the whole outline. Route over the block on M9 only, place none of your cells
inside the outline, and reach each signal pin from outside the outline on the
pin's own layer. The west edge carries 600 pins on M4 and M6, along 68 um at
64 entries and 82 um at 96, so leave the channel west of the block to their
wires. The abstract has no antenna figures for its pins.
