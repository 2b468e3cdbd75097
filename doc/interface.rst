====================
Ibaneta-LQ interface
====================

Every data port of Ibaneta-LQ is a valid/ready port on ``clk``. A transfer
happens at a rising edge of ``clk`` at which valid and ready are both high.
The register port is the exception. It uses a four-phase handshake on
``rp_clk``.

Every output is driven from a flop, and the only logic after that flop is the
gate of its domain's reset. Ready therefore never depends on valid in the same
cycle, and no path runs from an input to an output. A sender holds valid and
its fields stable until the transfer, with two exceptions on the west edge.
``wbP_snooped`` is the first. The load pipe raises it while a writeback waits,
and its value at the transfer counts. The second is a waiting writeback whose
load a flush frees, which the load pipe withdraws. The queue withdraws only a
re-read request and a clear, and only when a flush frees its load.

``ENTRIES_PER_THREAD`` is written as ``N`` below. It is 64 in this design,
and 96 and 128 are also legal.

Release 1.2 adds one register field, ``CTRL[4]`` (re-read every load), to
both sizes as an engineering change on the released layouts. This document
describes the release 1.2 block. A release 1.1 block has no such field, and
behaves as release 1.2 does with ``CTRL[4]`` at 0.

Formats
=======

Positions and tags
------------------

A position ``pos[7:0]`` is ``{wrap, index[6:0]}`` with index 0 to N-1. The
position after index N-1 is index 0 with the wrap bit inverted. A thread's
queue is empty when head equals tail, and full when the indices are equal and
the wrap bits differ.

A tag ``tag[9:0]`` is ``{gen[1:0], wrap, index[6:0]}``. ``gen`` is the
thread's flush generation when the load was allocated. It starts at 0 and
advances by 1 (modulo 4) at every flush of the thread.

Load bytes
----------

A load covers ``2^size`` bytes from byte ``offset[5:0]`` of its 64-byte line.

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - ``chunk``
     - ``offset[5:3]``
   * - ``mask[7:0]``
     - Bits ``offset[2:0]`` to ``offset[2:0] + 2^size - 1``. Bits beyond 7
       are dropped.
   * - ``wide``
     - ``offset[2:0] + 2^size > 8``: the bytes cross an 8-byte chunk.
   * - ``split``
     - ``offset[5:0] + 2^size > 64``: the bytes cross the line.

For example, a 4-byte load at offset 6 has chunk 0, mask ``8'b1100_0000``,
and is wide but not split.

ECC code
--------

``wbP_ecc`` is an extended Hamming (72,64) code that the load pipe computes
over ``wbP_data``. Codeword positions 1 to 71 hold ``ecc[k]`` at position
``2^k`` (k = 0 to 6) and ``data[0]`` to ``data[63]`` at the other positions
(3, 5, 6, 7, 9 and so on) in increasing order. ``ecc[k]`` is the XOR of the
data bits whose position has bit k set. ``ecc[7]`` is the XOR of
``data[63:0]`` and ``ecc[6:0]``.

At a re-read the stored word is decoded. The syndrome ``s[6:0]`` is the
recomputed ``ecc[6:0]`` XOR the stored one, and ``p`` is the XOR of all 72
stored bits.

.. list-table::
   :header-rows: 1

   * - s
     - p
     - Outcome
   * - 0
     - 0
     - Clean.
   * - any
     - 1
     - Single error at position s (``ecc[7]`` when s is 0), corrected and
       counted.
   * - not 0
     - 0
     - Double error, uncorrectable.

Ports
=====

``P`` is a writeback port (0 to 2), ``S`` a store port (0 or 1) and ``T`` a
thread (0 or 1).

West edge
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``wbP_valid``
     - in
     - 1
     - Writeback of one load.
   * - ``wbP_ready``
     - out
     - 1
     - Registered. High when the port's buffer will be empty.
   * - ``wbP_thread``
     - in
     - 1
     - Thread of the load.
   * - ``wbP_tag``
     - in
     - 10
     - Tag that rename gave the load.
   * - ``wbP_line``
     - in
     - 46
     - Line address.
   * - ``wbP_data``
     - in
     - 64
     - Data that the load read.
   * - ``wbP_ecc``
     - in
     - 8
     - Check bits of ``wbP_data``.
   * - ``wbP_offset``
     - in
     - 6
     - Byte offset in the line.
   * - ``wbP_size``
     - in
     - 2
     - ``2^size`` bytes.
   * - ``wbP_rob``
     - in
     - 9
     - Reorder-buffer index, returned on ``rrq``.
   * - ``wbP_snooped``
     - in
     - 1
     - A snoop or a local store to the load's line was presented after the
       data read and before this writeback was accepted.
   * - ``rrq_valid``
     - out
     - 1
     - Re-read request.
   * - ``rrq_ready``
     - in
     - 1
     - The L1 takes the request.
   * - ``rrq_thread``, ``rrq_tag``
     - out
     - 1, 10
     - Thread and tag of the load.
   * - ``rrq_line``, ``rrq_offset``, ``rrq_size``, ``rrq_rob``
     - out
     - 46, 6, 2, 9
     - The load's fields as written back.
   * - ``rrs_valid``
     - in
     - 1
     - Re-read response.
   * - ``rrs_ready``
     - out
     - 1
     - Registered. High whenever the domain is out of reset.
   * - ``rrs_thread``, ``rrs_tag``
     - in
     - 1, 10
     - Thread and tag of the request answered.
   * - ``rrs_data``
     - in
     - 64
     - Data that the load reads now.

North edge
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``stS_valid``
     - in
     - 1
     - Check of one store at its execution.
   * - ``stS_ready``
     - out
     - 1
     - Registered. High whenever the domain is out of reset.
   * - ``stS_thread``
     - in
     - 1
     - Thread of the store.
   * - ``stS_pos``
     - in
     - 8
     - Position of the first load younger than the store.
   * - ``stS_line``
     - in
     - 12
     - ``line[11:0]`` of the store.
   * - ``stS_chunk``, ``stS_mask``
     - in
     - 3, 8
     - Chunk and byte mask of the store.
   * - ``stS_wide``
     - in
     - 1
     - The store crosses an 8-byte chunk.
   * - ``sn_valid``
     - in
     - 1
     - Snoop, or a store being written into the L1.
   * - ``sn_ready``
     - out
     - 1
     - Registered. High whenever the domain is out of reset.
   * - ``sn_line``
     - in
     - 12
     - ``line[11:0]``.
   * - ``sn_local``
     - in
     - 1
     - 0 for an outside snoop or an eviction, 1 for a store of ``sn_thread``
       written into the L1.
   * - ``sn_thread``
     - in
     - 1
     - Storing thread when ``sn_local`` is 1.

South edge
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``alT_valid``, ``alT_two``
     - in
     - 1, 1
     - Allocate one load, or two when ``two`` is high.
   * - ``alT_ready``
     - out
     - 1
     - Registered. High whenever the domain is out of reset.
   * - ``rtT_valid``, ``rtT_two``
     - in
     - 1, 1
     - Retire one load from the head, or two when ``two`` is high.
   * - ``rtT_ready``
     - out
     - 1
     - Registered. High when every load that would retire may retire.
   * - ``flT_valid``
     - in
     - 1
     - Flush.
   * - ``flT_ready``
     - out
     - 1
     - Registered. High whenever the domain is out of reset.
   * - ``flT_pos``
     - in
     - 8
     - First position to free.
   * - ``crT_count``
     - out
     - 8
     - Entries freed at the previous edge.
   * - ``clT_valid``
     - out
     - 1
     - Machine clear.
   * - ``clT_ready``
     - in
     - 1
     - The reorder buffer takes the clear.
   * - ``clT_tag``
     - out
     - 10
     - Tag of the load that must be flushed and executed again.
   * - ``clT_cause``
     - out
     - 2
     - 0 store hit, 1 re-read mismatch, 2 uncorrectable ECC error. 3 is not
       used.

East edge
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and its reset, low active, asynchronous assertion.
   * - ``rp_clk``, ``rp_rst_n``
     - in
     - 1, 1
     - Register port clock and its reset, likewise.
   * - ``rp_req``, ``rp_write``
     - in
     - 1, 1
     - Request, and write (1) or read (0).
   * - ``rp_addr``, ``rp_wdata``
     - in
     - 6, 32
     - Register number and write data.
   * - ``rp_ack``
     - out
     - 1
     - Acknowledge.
   * - ``rp_rdata``
     - out
     - 32
     - Read data, valid while ``rp_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs. Low in the RTL, driven by the chains in the netlist.

Operation at the ports
======================

Allocation and credits
----------------------

Rename allocates loads at the tail. At an edge where ``alT_valid`` and
``alT_ready`` are high, one entry (two when ``alT_two`` is high) is allocated
at the tail with the thread's current generation, and the tail advances.
Rename keeps its own copies of the tail and the generation and gives each
load its tag. It starts with N credits for each thread and spends one for
each load.

``crT_count`` returns one credit for every entry that the queue freed at the
previous edge, by retirement or by a flush, and is 0 in every other cycle.

Flush
-----

At an edge where ``flT_valid`` and ``flT_ready`` are high, the entries from
``flT_pos`` to the tail are freed, the tail is set to ``flT_pos``, and the
generation advances. The generation advances even when nothing is freed. The
flush also cancels the thread's clear if it names a freed load, and the
thread's re-read if its load is freed. ``clT_valid`` falls at the flush's
edge, unless a candidate that names an older load replaces the clear at that
edge. ``flT_pos`` must lie between the head (after any retirement at the same
edge) and the tail.

Writeback
---------

At an edge W where ``wbP_valid`` and ``wbP_ready`` are high, the writeback is
accepted. It is kept when the entry at the tag's index in ``wbP_thread``'s
queue is allocated, its tag equals ``wbP_tag``, and no flush at W frees it.
Otherwise it is dropped and changes no entry, although it still takes its
bank's write slot in the next cycle. A kept writeback sets executed and
writes the compare fields at W+1, writes the 135 payload bits into the
entry's bank after at most four cycles of waiting for the bank, and sets
marked when ``wbP_snooped`` is high, even if the load is the oldest by then.
While ``CTRL[2]`` and ``CTRL[4]`` are both 1, a kept writeback sets marked
as if ``wbP_snooped`` were high, as given in "Re-read every load".

``wbP_ready`` is low while the port's buffer holds a word that lost its bank
to another port. With writebacks to three different banks, all three ports
accept every cycle.

Store and snoop checks
----------------------

``stS_ready`` and ``sn_ready`` are high whenever the domain is out of reset,
so one check on each store port and one snoop are accepted every cycle. An
executed entry is hit as follows.

.. list-table::
   :header-rows: 1

   * - Search
     - Entries searched
     - Hit when
     - Effect
   * - Store (``stS_``)
     - ``stS_thread`` only, from ``stS_pos`` to the tail
     - Split, or ``line[11:0]`` equal and one of these: the load is wide,
       the store is wide, or the chunks are equal and the masks overlap
     - Candidate for a clear with cause 0.
   * - Snoop, ``sn_local`` = 0
     - Both threads
     - ``line[11:0]`` equal, or split
     - Marked, unless the entry is its thread's head before any retirement
       at E+2.
   * - Snoop, ``sn_local`` = 1
     - The thread other than ``sn_thread``
     - ``line[11:0]`` equal, or split
     - Marked, unless the entry is its thread's head before any retirement
       at E+2.

A store that crosses a line is checked once for each line. With the store
check disabled (``CTRL[0]`` = 0) a store hits nothing, and with the snoop
check disabled (``CTRL[1]`` = 0) a snoop marks nothing. A new ``CTRL[0]`` or
``CTRL[1]`` applies to every search accepted at or after the ``clk`` edge at
which the access is performed.

Clears
------

For each thread the candidates are the oldest store hit of both store ports
and a re-read result of mismatch or uncorrectable error. The oldest candidate
is loaded into the clear register, and ``clT_valid`` rises. A held clear
(valid high, ready low) is replaced only by a candidate that names an older
load. A candidate that names the same load or a younger one is dropped,
because the flush that the held clear causes also covers it. After a clear has
transferred, candidates that name its load or a younger one are dropped until
a flush frees that load. A load that a store hit, or whose re-read failed,
does not retire before the flush.

A store accepted at E raises ``clT_valid`` from E+3 at the earliest, and the
reorder buffer can sample it at E+4. Every transfer on ``clT`` adds one to
the counter of its thread and cause at the next edge, so a clear transferred
at E is counted at E+1.

Retirement
----------

At an edge R where ``rtT_valid`` and ``rtT_ready`` are high, one load (two
when ``rtT_two`` is high) retires from the head, and its entries are freed.
``rtT_ready`` is registered. Its next value is computed from registered
state, from the flush of the current edge and, when no transfer happens at
the current edge, from the waiting request. An entry that the flush frees
counts as not allocated for that value, even when a load is allocated into
it at the same edge. With no request waiting, or right after a transfer, a
request for two loads is assumed, so a lone load can see ready rise only
after its request for one has been presented. Ready is low when any load
that the request would retire

- is not allocated or not executed,
- is marked, or is being re-read,
- was hit by a store or failed its re-read, or
- was written back fewer than four cycles before (a writeback at W allows
  retirement at W+4 at the earliest).

A search accepted at or before R-4 is therefore honoured by a retirement at
R.

Retire check and re-read
------------------------

When ``rtT_valid`` is seen at R with a marked load among the loads that the
request covers (the head, and the next load when ``rtT_two`` is high), the
oldest marked one is re-read. A mark written at R counts for a request seen at
R, unless ready lets that request retire at R+1. A check that waits for its
thread's re-read in flight starts as if its request were seen at the edge at
which that re-read ends, which is two edges after its response is taken (S+2)
or the edge of the flush that cancels it. ``rrq_valid`` rises at R+3, and an
L1 that is ready takes the request at R+4. The request carries the load's
thread, tag, line, offset, size and rob as they were written back. When both
threads have a request waiting, the older one goes first (thread 0 on a tie).

When a flush at F frees the load of a waiting request, ``rrq_valid`` stays
high until F+1 and then falls without a transfer. This holds too for a
request that enters ``rrq`` at F. A request that the L1 takes at F+1 or
earlier must still be answered, and that answer is dropped, because the
re-read is cancelled.

The re-read reads the load's stored word at R+2. While a word for the same
entry still waits in a writeback port, the read is made at the edge after
that word leaves the port instead. A single-bit error in that word is
counted in ``ECC_CORRECTED`` at this read, whatever happens to the re-read
afterwards. A flush that frees the load before the read edge (at R+1
without a bank wait) cancels the re-read with nothing counted. A flush at
the read edge or later cancels it with the error counted, even when the
request never reaches ``rrq``. The counter takes the count at the second
edge after the read (R+4 without a bank wait), and adds 2 when both threads
read a word with a single-bit error at the same edge.

The L1 answers every request that it takes once, and the requests of a
thread in the order in which it took them. A response on ``rrs`` therefore
answers the oldest request of its thread that was taken and not yet answered.
If that request belongs to a cancelled re-read, the response is dropped,
whatever its tag. A thread that is owed such an answer presents no new
request until it arrives, so the L1 never holds more than one unanswered
request of a thread. A request that waited for that answer raises
``rrq_valid`` at S+2 at the earliest, where S is the edge at which the
answer is taken. Any other response is
used when its thread has a re-read in flight with the same tag, and dropped
when it does not. The stored data are decoded and compared with
``rrs_data``.

.. list-table::
   :header-rows: 1

   * - Result
     - Outcome
   * - Equal (after correcting a single-bit error)
     - The load can retire. Its mark was cleared at R+2. If a search marked
       the load again from R+2 on, the mark stays and the load is re-read
       again, because the L1 may have read its data before that search.
   * - Different
     - Clear with cause 1.
   * - Uncorrectable stored word
     - Clear with cause 2, whatever else applies.
   * - Split load with ``line[5:0]`` = ``6'h3f``
     - Clear with cause 1, whatever data return.

After a match the check repeats while a covered load is still marked. With
the re-read disabled (``CTRL[2]`` = 0), a marked load that would retire
raises a clear with cause 1 and no request is sent. A mismatch or an
uncorrectable word raises ``clT_valid`` two edges after the response is taken
(S+2), and a check with ``CTRL[2]`` at 0 two edges after its request is seen
(R+2).

Re-read every load
------------------

``CTRL[4]`` lets you re-read every load before it retires, whether or not a
search or ``wbP_snooped`` marked it. While ``CTRL[2]`` and ``CTRL[4]`` are
both 1, every writeback presented on a west port is taken as if its
``wbP_snooped`` were high, so a kept writeback marks its load even when the
load is the thread's oldest. A dropped writeback marks nothing, as before.
The retire check of "Retire check and re-read" then applies unchanged. The
mark is cleared at R+2, a search that marks the load from then on causes
another re-read, a match lets the load retire, a mismatch clears it with
cause 1 and an uncorrectable stored word with cause 2.

One load a thread is exempt: a load allocated into its thread's empty queue.
The queue counts as empty after the retirement and the flush of the same
edge, so a load allocated at the edge at which the queue empties is exempt
as well, but of two loads allocated at one edge only the first. The
exemption ends when that load leaves the head, by retirement or by a flush.
Such a load is the oldest from its allocation on, so it has no older load to
be ordered against, and its writeback marks it only when ``wbP_snooped`` is
high. The exemption bounds the clears of a load whose re-read always fails (a
split load with ``line[5:0]`` = ``6'h3f``, or a stored word with two bad
bits). The clear of such a load at the head is followed by a flush from the
head, so its replay is allocated into an empty queue and retires. A load that
fails as the second load of a request needs at most one more clear, so such a
load is cleared at most twice before it retires, apart from clears that
searches or ``wbP_snooped`` cause as they would in release 1.1 (a replay
whose writeback is snooped is marked, exempt or not). This bound holds when the
reorder buffer asks to retire a written-back head without waiting for the
load behind it, as an in-order retirement that retires each load as early as
it can does. A reorder buffer that keeps asking for the exempt head together
with the replay of the failed load behind it, and only for the pair, retires
neither, because the replay is not exempt while the head remains.

With ``CTRL[2]`` at 0 the field marks nothing, because a marked load would
then be cleared at every retirement. Marks set under the field are ordinary
marks. When ``CTRL[4]`` or ``CTRL[2]`` is cleared, they stay until their
loads retire or are flushed, as the following table gives. The block
therefore behaves as release 1.1 from reset with the field at 0, or once no
load marked under the field remains.

.. list-table::
   :header-rows: 1

   * - ``CTRL`` written while marks set under the field remain
     - Outcome for each such load
   * - ``0x07`` (field cleared)
     - Re-read as usual when its retirement is requested.
   * - ``0x13`` (re-read disabled)
     - Cleared with cause 1 when its retirement is requested, and no request
       is sent. The flush that follows the clear frees the younger loads of
       the thread, whose replays the field no longer marks, so each thread
       normally sees one such clear.

Each load then waits for its own re-read, and one re-read a thread is in
flight at a time, so retirement is bounded by the re-read round trip. With a
retirement request seen at R, the L1 takes the re-read at R+4. A response
taken at S lets the load retire at S+4 at the earliest, and the next load's
request is seen one edge later. With an L1 that answers in the cycle after it
takes the request, a thread retires at most one load in 10 cycles (100 loads
in 1,000 cycles), and each further cycle of L1 response time adds one cycle.
The two threads re-read side by side, so the block retires up to 200 loads
in 1,000 cycles in this mode.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Design
     - Bound
   * - Store accepted to clear sampled, without contention
     - 4 cycles
     - 5 cycles
   * - Marked load's retirement seen to re-read request taken, any bank,
       without contention
     - 4 cycles
     - 5 cycles
   * - Writebacks to distinct banks
     - 3 a cycle
     - 3 a cycle
   * - Store checks
     - 2 a cycle
     - 2 a cycle
   * - Snoops
     - 1 a cycle
     - 1 a cycle

Register port
=============

A register access is a four-phase handshake:

1. ``rp_req`` rises, with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable.
2. The block performs the access and raises ``rp_ack``. After a read,
   ``rp_rdata`` is valid from this point.
3. ``rp_req`` falls.
4. ``rp_ack`` falls.

The inputs must stay stable from step 1 to step 3. An access takes a few
cycles of each clock because ``rp_req`` and the acknowledge are each
synchronized.

Call Q the first rising edge of ``rp_clk`` at which ``rp_req`` is high and the
``rp_clk`` domain is out of reset. After a release of ``rp_rst_n`` that is the
third edge at the earliest ("Resets"). The request then passes a two-flop
synchronizer into ``clk``, and the block performs the access at the third
rising edge of ``clk`` after Q. A write takes effect at that edge, and a read
returns the value that the register holds before that edge. When a ``clk``
edge falls within the synchronizer's setup and hold window around Q, the
access comes at the third or the fourth edge. At the specification's clock
periods, ``rp_ack`` rises at the third ``rp_clk`` edge after Q and falls at
the fourth ``rp_clk`` edge at which ``rp_req`` is low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ``CTRL``
     - read, write
     - ``0x7``
     - [0] store check enable, [1] snoop check enable, [2] re-read enable,
       [3] clock-gating override, [4] re-read every load. Other bits read 0.
   * - 1
     - ``STATUS``
     - read only
     - ``0x30000``
     - [7:0] thread 0 occupancy, [15:8] thread 1 occupancy, [16] thread 0
       idle, [17] thread 1 idle.
   * - 2
     - ``CLEARS_T0_STORE``
     - read, write clears
     - 0
     - Clears of thread 0 with cause 0.
   * - 3
     - ``CLEARS_T0_REREAD``
     - read, write clears
     - 0
     - Clears of thread 0 with cause 1.
   * - 4
     - ``CLEARS_T0_ECC``
     - read, write clears
     - 0
     - Clears of thread 0 with cause 2.
   * - 5
     - ``CLEARS_T1_STORE``
     - read, write clears
     - 0
     - Clears of thread 1 with cause 0.
   * - 6
     - ``CLEARS_T1_REREAD``
     - read, write clears
     - 0
     - Clears of thread 1 with cause 1.
   * - 7
     - ``CLEARS_T1_ECC``
     - read, write clears
     - 0
     - Clears of thread 1 with cause 2.
   * - 8
     - ``ECC_CORRECTED``
     - read, write clears
     - 0
     - Single-bit errors found when a re-read reads its stored word, as
       given in "Retire check and re-read".
   * - 9 to 63
     -
     - read 0
     -
     - Writes are ignored.

The counters are 32 bits wide and wrap. Any write to a counter clears it,
whatever the data, and the events that the counter counts at the write's own
edge are lost. Writes to ``STATUS`` are ignored.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests at one edge or on one resource
     - Outcome
   * - Writeback and a flush that frees its entry, at the same edge
     - The writeback is dropped.
   * - Writeback after its entry was flushed and reallocated
     - Dropped, because the generation in its tag differs.
   * - Writeback at the same edge as the allocation of its load
     - Dropped, because the entry counts as allocated from the next edge.
   * - Allocation and flush of one thread, at the same edge
     - The flush is applied first. The allocation lands at the new tail with
       the new generation.
   * - Retirement and flush of one thread, at the same edge
     - Both are applied. ``crT_count`` in the next cycle is the sum.
   * - Search accepted at E and a writeback of a covered load
     - A writeback accepted at or before E is seen. One accepted after E is
       not seen by this search.
   * - Hits of both store ports in one thread
     - The clear names the oldest load among them. Which port hit, and
       whether the hits came at the same edge, does not matter.
   * - Store hit and snoop mark on one entry
     - Both apply.
   * - Store hit on a load that retires at the edge at which the clear would
       be loaded
     - The hit is dropped and the load retires. This can only happen when the
       reorder buffer retires the store earlier than the integration guide
       allows.
   * - Held clear and a newer candidate
     - The held clear is replaced only by a candidate that names an older
       load. Otherwise it stays until ``clT_ready`` is high.
   * - Clear transfer and a flush that frees its load, at the same edge
     - The transfer completes, because valid and ready were high at the
       edge. The reorder buffer drops it, because its tag no longer names a
       live load.
   * - Re-read and a flush that frees its load
     - The re-read is cancelled. A request not yet taken is withdrawn one
       cycle after the flush. The answer to a request that the L1 took at
       F+1 or earlier is dropped when it arrives, and the thread presents no
       new request before that answer.
   * - Re-read response and a flush that frees its load, at the same edge
     - The response is dropped.
   * - Writebacks to one bank at one edge
     - The bank writes one word a cycle: buffered words first (oldest, then
       lowest port), then new words (lowest port). Nothing is lost, and a
       word waits at most four cycles. Four is reached when three words
       for one bank enter at one edge and three more at the next.
   * - Re-read of an entry whose word is still buffered
     - The read waits until the word is written.
   * - Register write and a counter increment, at the same edge
     - The write wins, and the counter reads 0.
   * - ``STATUS`` read and a change of occupancy
     - The value is sampled in the ``clk`` cycle in which the access is
       performed. The order is free.
   * - ``CTRL[4]`` or ``CTRL[2]`` written while writebacks flow
     - The new value applies to every writeback accepted after the ``clk``
       edge at which the access is performed, and the old one to every
       writeback accepted at or before it. A new ``CTRL[2]`` likewise decides
       between re-read and clear for each retire check that starts after
       that edge. A writeback accepted before
       ``rp_req`` rises sees the old value, and one accepted after ``rp_ack``
       rises sees the new one. For those in between the order is free.
   * - ``CTRL[4]`` or ``CTRL[2]`` cleared while loads marked under the field
       remain
     - The marks stay. With ``CTRL[2]`` at 1 each such load is re-read, and
       with ``CTRL[2]`` at 0 it is cleared with cause 1 and no request, as
       given in "Re-read every load".
   * - Allocation into the empty queue and a writeback of that load
     - The exemption holds from the edge after the allocation, which is the
       first edge at which that load's writeback can be kept.
   * - Register access and a reset of ``clk``
     - If ``rp_ack`` is not yet high, it stays low until both domains are
       out of reset. The access is then performed on the reset registers,
       and the handshake completes. If ``rp_ack`` is already high, the access
       was performed before the reset. ``rp_ack`` then falls at an ``rp_clk``
       edge as given in "Resets", and a master that samples it high completes
       the handshake (a read returns the value from before the reset). When
       ``rst_n`` falls near the edge at which ``rp_ack`` rises, either
       outcome can occur. A write can also be performed again on the reset
       registers if ``rst_n`` is released before the ``clk`` side has seen
       ``rp_req`` fall, so repeat a write after the reset to be sure of its
       outcome.
   * - Register access and a reset of ``rp_clk``
     - The handshake is abandoned, and ``rp_ack`` is low. A write is
       performed at its usual ``clk`` edge if ``rp_rst_n`` fell after Q
       (see "Register port"), and is lost if it fell before Q. Around Q
       itself the order is free. Repeat the access after the reset to be
       sure of the outcome.

Resets
======

A port accepts nothing from the moment its domain's reset is asserted at the
pin until the first edge at which its ready is high again after the reset
has ended. Readies and output valids are forced low through the reset
synchronizer's asynchronous path, and ``rp_ack`` is forced low in the same way
by ``rp_rst_n`` alone. In the layout this path is bounded to
one core cycle (1.111 ns), so a transfer is certain to be refused at every
edge that comes at least one cycle after the pin falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Both queues are emptied (head, tail and generation 0), every mark,
       hit, clear, re-read and exemption is discarded, ``CTRL`` returns to
       ``0x7`` (``CTRL[4]`` at 0) and the counters to 0. Every ``clk`` ready and output valid is low and
       ``crT_count`` is 0. ``rst_n`` clears a flag in the ``rp_clk`` domain
       asynchronously, and the flag holds ``rp_ack`` low until both domains
       are out of reset, from the first rising edge of ``rp_clk`` at least
       one core cycle after the pin falls, or from the edge before. ``rp_ack``
       changes only at ``rp_clk`` edges, so an ``rp_ack`` that is high when
       ``rst_n`` falls stays high until one of those edges. A register request
       not yet acknowledged completes after both domains are out of reset.
       Rename restarts with N credits for each thread.
   * - ``rp_rst_n`` alone
     - Only the ``rp_clk`` flops are reset. ``rp_ack`` is low, and
       ``rp_rdata`` keeps its value because its flops are not reset. The
       ``clk`` side returns to idle once it sees the request low. The queue
       and the registers are not affected, so ``CTRL[4]`` keeps its value and
       writebacks go on being marked under it.
   * - Both
     - As for ``rst_n``, and the register port starts idle.

The synchronizer releases its domain two edges after the pin rises, and the
ready flops are loaded at the following edge, except ``wbP_ready``, which is
high from the release. After ``rst_n`` rises, the queue accepts a transfer at
the first edge at which the port's ready is high. No control output is
unknown after reset. Keep ``clk`` running while ``rst_n`` is low.
