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
every load that a flush frees before its writeback. The queue drops a writeback whose generation is stale, but the
generation has only two bits, so a writeback that survives four flushes would
land on an unrelated load.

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
Drop a clear whose generation is older than the thread's current one,
because a flush at the edge of its transfer has already removed its load.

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

``rrq_valid`` can fall without a transfer one cycle after a flush frees the
load, and the request can still be taken in that cycle. A response to a
cancelled re-read is dropped, so you can either cancel an accepted re-read
when its load is flushed or answer it. Answer it before its thread has been
flushed four more times, because the generation in the tag then comes round
again and the response could match a live load.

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

You receive the block as a hard macro. ``make views`` writes its views from
the final layout into ``build/views`` once ``make gds`` has run, and
``make views-check`` reads them back as you will. The views are rebuilt from
a checkout and are never committed. The figures in this section come from
the views of the final database whose SHA-256 begins ``b8f1064e``, which the
flow of commit f8466d2 built, written by the scripts of commit 0a23beb (runs
record "Hand-off views"). ``build.txt`` in the views folder names the commit
and the database of the views that you hold.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ibaneta_lq.gds``
     - Layout, with the kit's cell layouts merged, moved to put the die's
       corner at the origin. The register-file macros
       (``fakeregfile_32x46``) are empty cells, because the kit has no
       layout for them.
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

The outline is 134.492 um by 134.600 um, which is the die of the layout.
The layout places that die at (0.038, 0.200) um, so the abstract and the GDS
of the views are both moved to put its corner at the origin, and the
abstract's ``FOREIGN`` statement has no offset. Every position in this
section is in the abstract's coordinates. The block's DEF, the flow's own GDS
and the feed point list of the drop analysis keep the layout's coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Signal pins
     - Span (um)
     - Ports
   * - West
     - M4, M6
     - 600
     - 36.2 to 104.4
     - ``wb0_``, ``wb1_``, ``wb2_``, ``rrq_``, ``rrs_``
   * - North
     - M5, M7
     - 86
     - 59.7 to 120.4
     - ``sn_``, ``st0_``, ``st1_``
   * - South
     - M5, M7
     - 76
     - 62.3 to 81.9
     - ``al0_``, ``al1_``, ``rt0_``, ``rt1_``, ``fl0_``, ``fl1_``,
       ``cr0_``, ``cr1_``, ``cl0_``, ``cl1_``
   * - East
     - M4, M6
     - 94
     - 5.1 to 67.3
     - ``clk``, ``rst_n``, ``rp_clk``, ``rp_rst_n``, ``rp_``, ``scan_en``,
       ``scan_in``, ``scan_out``

Each span counts along its edge from the outline's south-west corner.
``flow/floorplan.tcl`` sizes the die, and ``flow/pins.tcl`` puts each port on
its edge (``pin_edges`` and the pin layers in ``flow/settings.tcl``), keeps
the bits of every bus in index order, keeps the pins 5 um from the corners and
lets the pin placer choose the positions. The buses of one edge interleave,
so take each pin's position from the abstract.

Supply and drop
---------------

``VDD`` and ``VSS`` are the block's M8 straps, 1.6 um wide and 10 um apart for
each net, 13 of each, running from x = 2.5 um to 132.0 um. The ``VDD`` straps
are centred at y = 7.1 um and every 10 um above, the ``VSS`` straps at
y = 4.5 um and every 10 um above.

Your M9 grid must cross the straps. The drop analysis fed the block where M9
lines cross them, with ``VDD`` lines at x = 12.5, 52.5 and 92.5 um and
``VSS`` lines at x = 32.5, 72.5 and 112.5 um, which is 39 points on each net.
These are the points of ``signoff/ibaneta_lq.power.toml``, which
``scripts/power_sources.py`` writes from the list of the grid stage, in the
layout's coordinates (0.038 um and 0.200 um more than the abstract's). The
block's share of the static drop is 2.5% of the supply on each net, and
sign-off measured 2.05% (runs record "Sign-off open on mutants alone"). The
drop in your grid down to the M9 crossings adds to it.

Clocks and resets
-----------------

The clocks and resets enter at the east edge:

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Centre, from the south corner (um)
   * - ``clk``
     - M4
     - 51.900
   * - ``rp_clk``
     - M6
     - 50.384
   * - ``rst_n``
     - M4
     - 36.348
   * - ``rp_rst_n``
     - M6
     - 34.768
   * - ``scan_en``
     - M4
     - 67.260

The insertion delay below is the clock tree path of each timing model, from
the clock pin to the block's flops, at an input slew of 20 ps. It contains no
derate, so your timer applies its own. Balance your tree against these
figures. The slow corner exceeds the specification's 150 ps target for
``clk``, which is listed as pending. The register files' clock pins are not
part of the clock tree path. In the block's own timing at the slow corner, with
derates and the assumed driver, the latest clock pin is a register file's, at
237.9 ps.

.. list-table:: Insertion delay from the timing models (ps)
   :header-rows: 1

   * - Corner
     - ``clk``, earliest to latest flop
     - ``rp_clk``, earliest to latest flop
   * - Slow
     - 189.3 to 221.0
     - 100.3 to 105.6
   * - Typical
     - 143.6 to 167.7
     - 78.3 to 82.8
   * - Fast
     - 117.8 to 139.7
     - 65.2 to 69.4

Port budgets
------------

The block assumes that ``BUFx4_ASAP7_75t_R`` drives every input and that
every output drives 4 fF, as the specification's "Port budgets" sets out and
sign-off applies. Your logic may take the outside delay below, which counts
from the mean clock arrival at the block's registers. An input may change no
earlier than that arrival (a minimum outside delay of 0).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (ps)
   * - West
     - ``clk``
     - 445
   * - North
     - ``clk``
     - 500
   * - South
     - ``clk``
     - 555
   * - ``rp_``
     - ``rp_clk``
     - 5,000
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - half its period

The timing models give the same paths as arcs. Their setup checks already
contain the block's 5% derates and no clock uncertainty. Their clock-to-output
and clock tree delays contain no derate. Each output pin carries the
capacitance of the block's own wire to it (0.18 to 1.67 fF), which your timer
adds to your load. The models hold ``scan_en`` low, so it has no arc and the
scan ports have their functional arcs only. The shift constraints are in
``ibaneta_lq_shift.sdc``.

Scan
----

Hold ``scan_en`` high to shift, with both clocks at 10 ns or slower. The clock
gates pass the clock while ``scan_en`` is high. Each chain is stitched in one
clock domain, from ``build/flow/scan_chains.txt``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 5
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 902 each
     - upright
   * - 2, 4, 6
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 903 each
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``rp_clk``
     - 47
     - inverted

The scan flop has only a QN output, so every stage inverts its scan data,
and a chain with an odd number of flops inverts the pattern that passes
through it (the specification's "Scan").

Keep-outs
---------

The abstract obstructs M1 to M8 and the threshold-voltage implant layers over
the whole outline. Route over the block on M9 only, place none of your cells
inside the outline, and reach each signal pin from outside the outline on the
pin's own layer. The west edge carries 600 pins on M4 and M6 along 68 um, so
leave the channel west of the block to their wires. The abstract has no
antenna figures for its pins.
