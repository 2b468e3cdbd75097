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

``clk`` and ``rp_clk`` enter at the east edge. The insertion delay of
``clk`` is at most 150 ps at the slow corner, and you balance the block
against its neighbours with that figure. Hold ``scan_en`` low in functional
operation. ``rst_n`` and ``rp_rst_n`` can be asserted independently, and the
outcome of each is given in the interface document.
