========================
Ibaneta-LQ specification
========================

Ibaneta-LQ is the load ordering queue of a two-thread core. It holds every
load from allocation to retirement, checks every store and snoop against the
loads that have already executed, and raises a machine clear when a load has
read its data out of order. The block is one flat ASAP7 hard macro clocked at
900 MHz, with 12 register-file macros and about 45,500 standard cells after
synthesis (45,518 in the synthesis of the frozen RTL, runs record "Sign-off
from a clean checkout"). One copy is placed in each core.

You will find the ports, the registers and the outcome of every collision in
the Ibaneta-LQ interface document. The rules that the load pipe, rename, the
reorder buffer and the L1 must keep are in the Ibaneta-LQ integration guide.

Sizes
=====

The parameter ``ENTRIES_PER_THREAD`` sets the depth of each thread's queue to
64, 96 or 128 entries. The value is the one whose first synthesis comes
nearest the planned 48,000 cells, and that is 64: the first synthesis gave
42,695 cells at 64 entries, 60,652 at 96 and 82,226 at 128 (runs record
"First synthesis"). Function is never added or removed to reach a size.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - At 64 entries
   * - Banks per thread
     - ``ENTRIES_PER_THREAD`` / 32
     - 2
   * - Banks
     - 2 x banks per thread
     - 4
   * - Register-file macros
     - 3 per bank
     - 12
   * - Entries searched every cycle
     - 2 x ``ENTRIES_PER_THREAD``
     - 128
   * - Macro columns
     - banks / 2, six macros a column
     - 2

Entry index ``i`` of a thread is stored in bank ``i mod (banks per thread)``
of that thread, at word ``i / (banks per thread)``. The formats of positions,
tags and byte masks are given in the interface document.

Structure
=========

Each thread has its own circular queue, compare slice and oldest-hit select,
as the POWER5 core splits its load reorder queue between its threads
("Characterization of simultaneous multithreading (SMT) efficiency in
POWER5", section "POWER5 SMT design and performance"). The datapath and the
register port are shared.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``g_thread[t].u_thread``
     - ``lq_thread``
     - Head, tail, flush generation and occupancy. Allocation, flush,
       retirement, credits, ``rt`` ready, re-read start and the clear
       register.
   * - ``g_thread[t].u_slice``
     - ``lq_compare_slice``
     - Broadcast registers, the thread's entries in flops, the compare
       logic, the hit registers and the marks.
   * - ``g_thread[t].u_select``
     - ``lq_oldest_select``
     - The oldest hit relative to the head.
   * - ``u_search_input``
     - ``lq_search_input``
     - The north input registers of both store ports and the snoop port.
   * - ``u_datapath``
     - ``lq_datapath``
     - West input registers and one-word buffers, the bank crossbar, the
       banks, the read path, the SEC-DED decoder, the re-read compare and
       the ``rrq`` and ``rrs`` ports.
   * - ``u_register_port``
     - ``lq_register_port``
     - The ``rp_clk`` capture registers, the synchronizers, the registers
       and the counters.
   * - ``u_gating``
     - ``lq_clock_control``
     - The gate enables of the slices, the search pipes and the retire
       checks. The datapath and the counters make their own.
   * - ``u_rst_sync``, ``u_rp_rst_sync``
     - ``lq_reset_sync``
     - The reset synchronizers of ``clk`` and ``rp_clk``.
   * - ``u_rp_flag_sync``
     - ``lq_reset_sync``
     - The flag that clears ``rp_ack`` at the next ``rp_clk`` edge while
       ``clk`` is in reset, cleared by ``rst_n`` and released on ``rp_clk``.

Bank ``b`` of thread ``t`` is ``u_datapath.g_thread[t].g_bank[b].u_bank``
(``lq_bank``). It contains the three ``lq_regfile`` wrappers ``u_line``,
``u_data_low`` and ``u_data_high``, and each of these contains one macro named
``u_macro``. The floorplan script reads the thread, bank and field of every
macro from these names, so they must not change.

Memories, clock gates and synchronizers are always instantiated through their
wrappers: ``lq_regfile``, ``lq_clock_gate``, ``lq_sync`` (two-flop data
synchronizer) and ``lq_reset_sync``.

Entry state
-----------

Each entry keeps its compare fields and its state in 34 flops. The 135
payload bits of the writeback go to the entry's bank.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - allocated
     - 1
     - Set in the cycle after the allocation, together with gen. Cleared by
       retirement, or one edge after a flush. Until then the flushed entries
       are masked out of the writeback check, the retire check and the
       select.
   * - executed
     - 1
     - Set in the cycle after an accepted writeback is kept.
   * - settled
     - 1
     - Executed one cycle later. Only a settled entry can retire, which
       gives the four-cycle writeback rule.
   * - marked
     - 1
     - Set by a snoop hit or by a writeback with ``snooped`` set. Cleared one
       edge after its re-read starts, and set again by a later snoop hit.
   * - held
     - 1
     - Set by a store hit or a failed re-read. The load is held back until
       the flush.
   * - hit
     - 2
     - Registered store hit of either store port, once for every hit and once
       for hits at or after the head, so that the select starts from flops.
   * - wide
     - 1
     - The load's bytes cross an 8-byte chunk.
   * - split
     - 1
     - The load's bytes cross a 64-byte line.
   * - gen
     - 2
     - The thread's flush generation at allocation.
   * - line
     - 12
     - ``line[11:0]`` of the writeback.
   * - chunk
     - 3
     - ``offset[5:3]``.
   * - mask
     - 8
     - Byte mask within the chunk, from ``offset[2:0]`` and ``size``.

Pipeline
========

Search
------

Every cycle the two store ports and the snoop port search all entries of both
threads in parallel. A search that is accepted at edge E passes these stages.

.. list-table::
   :header-rows: 1

   * - Edge
     - Store and snoop
     - Writeback accepted at the same edge
   * - E
     - North input registers are loaded.
     - West input registers are loaded.
   * - E+1
     - Broadcast registers are loaded, one copy for each thread slice.
     - Compare fields are written and executed is set.
   * - E+2
     - The store's range is decoded against the thread's head, every entry
       is compared, and the results are registered. Marks are written.
     - Settled is set.
   * - E+3
     - The oldest hit of each thread is selected and loaded into the clear
       register at the south edge.
     -
   * - E+4
     - The reorder buffer samples the clear.
     -

A search accepted at E therefore sees every writeback accepted at or before
E. There is no bypass from a writeback into a search, because the broadcast
stage at E+1 gives the compare a whole cycle in every entry. The hit
rules are given in the interface document. Hits on entries that were freed or
reallocated after E are dropped at the select.

For each thread the clear names the oldest load among the hits of both store
ports and a re-read mismatch. A held clear is replaced only by one that names
an older load. The store-to-clear latency is 4 cycles (``cl`` valid from E+3,
sampled at E+4), against the bound of 5 cycles. The latency run measures 4 in
every bank of both threads ("Ibaneta-LQ measurements", section "Latency").

Retirement
----------

Retirement takes up to two loads a thread a cycle from the head. ``rt`` ready
is a flop, loaded from registered state, the flush of the current edge and
the waiting request. Its next value is low when any load that would retire
is freed by that flush, is not executed, is marked or
being re-read, is held (hit by a store or failed its re-read), or was written
back fewer than four cycles before. A search accepted at or before R-4 is therefore honoured by a
retirement at R, and a load written back at W retires no earlier than W+4.
These bounds can only be tightened with the ordering models rerun.

Retire check
------------

When ``rt`` valid is seen at edge R with a marked load among the loads that
the waiting request covers, the oldest marked one of them is re-read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - R
     - ``rt`` valid is seen with a marked load, and ``rt`` ready is low.
   * - R+1
     - The re-read starts, and the bank read is decided and registered.
   * - R+2
     - The entry's three macros are read.
   * - R+3
     - The ``rrq`` register at the west edge is loaded, and the macros are
       read again.
   * - R+4
     - The L1 takes the request.

The retirement-to-request latency is 4 cycles from every bank, against the
bound of 5 cycles, and the latency run measures 4 in each ("Ibaneta-LQ
measurements", section "Latency"). A word that is still held in a port register or buffer
delays the read until it is written. One re-read a thread is in flight at a
time, and the ``rrq`` register serves the older request first (thread 0 on a
tie).

The bank read enable stays high from the read until the ``rrq`` register
takes the word, so the macros are read again at every edge while the request
waits for the register, and the word that it takes always comes from the
read at the edge before. This is needed because the macro gives unknown data
after a read clock edge with ``ren_in`` low, and the gating override and
``scan_en`` open every bank read gate. A request that waits one edge for the
other thread makes three reads of the word. A flush that cancels the re-read
ends the reads at its edge.

The response data are compared with the stored data after SEC-DED
correction. The mark is cleared one edge after the re-read starts, so a
search that marks the load during the re-read sets it again. A match then
lets the load retire only if it has not been marked again. A mismatch
or an uncorrectable error raises a clear, and the flush that follows
withdraws the retire request. A split load whose first line is the last line
of a 4 KB page gives a mismatch whatever data return, because the L1 does not
re-read across a page.

Bank crossbar
-------------

Each writeback port has its input register and a one-word buffer. Each bank
takes one write a cycle. Buffered words write first (the oldest, then the
lowest port), and then new words from the input registers (lowest port
first). A new word that loses moves to its port's buffer if the buffer is
empty or drains in this cycle, and otherwise stays in the input register.
``wb`` ready of a port is registered and high only when its buffer will be
empty at the start of the next cycle. No word is lost. Each other port can
hold two older words for the same bank (one buffered, one held in its input
register), so a word that enters a free port waits behind at most four
words. A search of every reachable state of this rule over two banks (the
testbench's crossbar bound search) finds four cycles as the longest wait of
any word, so the bound of four holds and is reached. When three words for one
bank enter ports 0 to 2 at one edge and three more enter at the next, the
last word, on port 2, loses at four edges and is written at the fifth edge
after its acceptance. A re-read of its entry waits for that write.

A writeback that the queue drops (its tag is stale, or a flush at the same
edge frees its entry) is loaded into its input register like any other and
takes part in the arbitration of its first cycle as a new word. It writes
nothing and is discarded at the end of that cycle, whether it won or lost, so
it never enters a buffer and never lowers its own port's ready. When it wins
its bank, a new word for the same bank on a higher port loses exactly as it
would to a kept word. It moves to its buffer, or stays in its input register
while the buffer is full, and that port's ``wb`` ready follows. Buffered
words still go first, so a dropped word never delays a buffered one. For its
one cycle the dropped word also holds back a re-read of the entry with the
same thread and index.

Ordering models
---------------

The ordering rules above are model-checked with two Murphi models, run with
``make model`` outside CI. The message model has two threads with one or two
loads and stores each, lines X and Y, a remote writer, evictions, local store
writes on ``sn_``, marks, re-reads, clears and flushes with a new
generation. It checks total store order, the data that each load returns,
and that every load can still retire. The pipeline model has one thread of
three entries, cycle by cycle, with the edges of the tables above, one store
port, one snoop port and retirement of one or two loads. It checks that no
load retires while a search accepted at or before R-4 still holds it, that
clears name the oldest due load, and that the queue empties.

These points had to be decided while the models were written, and the
design follows them:

- The snooped flag counts a transfer on ``sn_`` of either thread. With the
  other thread's local stores only, a load that read its line before its own
  older store reached the L1 could retire with the old value.
- The load pipe replays a load whose writeback finds an executed older store
  of its thread whose value it did not take.
- A late writeback is dropped by the load pipe before its thread's 2-bit
  generation comes round to its tag again.
- The L1 answers every re-read request that it takes, in the order taken for
  each thread. The queue drops the answer to a request that a flush cancelled
  after the L1 took it, whatever its tag, and offers no new request of that
  thread until that answer is in.

The message model applies the head rule when the snoop is accepted, while
the queue applies it at E+2. That difference is argued, not checked: a load
that becomes the head in between had its value confirmed by its own
writeback or by a re-read that the L1 took before E. Neither model covers
bank conflicts, ECC, two store ports searching at one edge, or a flush at the
same edge as a search.

In the run recorded in "Ibaneta-LQ models of the queue", section "Results",
the message model and the three budgets of the pipeline model found no
error, and each of the ten broken variants gave its counterexample. Three
of the pipeline model's findings while it was written shaped the design:

- A re-read starts only from the registered marks of a request that is
  still waiting. Started from a mark written at the same edge, it ran for a
  load that ready had already let retire.
- A flush from an older load at the edge at which a clear is taken settles
  that clear.
- A mark written while a re-read is in flight survives a matching response,
  because the L1 may have read its data before that search.

Memories
========

A bank is three ``fakeregfile_32x46`` macros from the kit: one read and one
write port, 32 words of 46 bits, 6.08 x 16.8 um, every signal pin on the
left edge on M4, and typical Liberty only. Write masks are tied high.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Contents
   * - ``u_line``
     - 45:0
     - ``line[45:0]``
   * - ``u_data_low``
     - 45:0
     - ``data[45:0]``
   * - ``u_data_high``
     - 17:0
     - ``data[63:46]``
   * -
     - 25:18
     - ``ecc[7:0]``
   * -
     - 31:26
     - ``offset[5:0]``
   * -
     - 33:32
     - ``size[1:0]``
   * -
     - 42:34
     - ``rob[8:0]``
   * -
     - 45:43
     - written as zero

The kit's simulation model of this macro ORs the write data into the
addressed word instead of overwriting it, so the project has its own
(``models/fakeregfile_32x46.v``). It overwrites the addressed word with the
masked bits and registers read data on ``rclk`` when ``ren_in`` is high.
After a rising ``rclk`` with ``ren_in`` low it gives unknown data, as the
kit's model does, so a design that uses ``rdata_out`` later than the edge
after its read fails in four-state simulation whenever the read clock runs.
It gives unknown data on a read of a word written at the same edge, and
starts with every word unknown. The sign-off configuration names this model.

Figures that depend on the macro's timing or power rest on its typical-only
view and are estimates.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Reset
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - ``rst_n``
   * - ``rp_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ``rp_rst_n``

In ``shift`` mode ``scan_en`` is high. Uncertainty is 33 ps for setup and
8 ps for hold in both modes. Setup is timed at the slow corner (SS, 0.63 V,
100 C) and hold at the slow and fast corners, with 5% on-chip variation.

Resets
------

Each reset reaches its domain through ``lq_reset_sync``, which asserts
asynchronously and releases synchronously after two edges of its clock. It is
built from the kit's asynchronous-reset flop and kept off the scan chains.
The logic behind it resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronizer output also gates every ready, output
valid and ``rp_ack`` of its domain after their flops, so a port stops
accepting as soon as its reset is asserted at the pin.

Register port crossing
----------------------

The register port uses a four-phase handshake across the two clocks.
``rp_req``, ``rp_write``, ``rp_addr`` and ``rp_wdata`` are captured in
``rp_clk`` flops at the east edge. ``req`` is synchronized into ``clk``,
where the registers live, and the acknowledge is synchronized back. The read
data are held in a ``clk`` register and captured into ``rp_clk`` flops (not
reset) once the synchronized acknowledge is seen. The address, write flag and
data are stable for at least two cycles of the capturing clock before the
synchronized control that qualifies them is seen.

``rst_n`` also clears asynchronously a flag in the ``rp_clk`` domain. The
``rp_ack`` flop takes the flag at the next ``rp_clk`` edge, so ``rp_ack``
falls at that edge and stays low until both domains are out of reset, and
``rp_ack`` itself is gated by ``rp_rst_n`` alone. The flag is a third
``lq_reset_sync`` and is set again two ``rp_clk`` edges after ``rst_n``
rises.

Timing exceptions
-----------------

Every exception is one of the following. There are no multicycle or false
paths inside one clock.

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Reason
   * - ``rp_clk`` capture flops to the first ``req`` synchronizer flop, and
       the ``clk`` acknowledge flop to the first ``ack`` synchronizer flop
     - Maximum delay of one core cycle (1.111 ns) without clock latency, no hold check
     - Synchronizer inputs. The bound keeps the wire short so that the
       synchronizer keeps its full resolution time.
   * - Qualified buses: ``rp_clk`` address, write flag and data to ``clk``
       registers, and the ``clk`` read-data register to the ``rp_clk``
       read-data flops
     - Maximum delay of one core cycle (1.111 ns) without clock latency, no hold check
     - The bus is stable for two cycles of the capturing clock before its
       synchronized qualifier is seen.
   * - ``rst_n`` and ``rp_rst_n`` to the asynchronous pins of their
       synchronizers, and through them to the gated readies and valids, to
       ``rp_ack`` (``rp_rst_n``) and to the ``rp_ack`` flop (``rst_n``)
     - Maximum delay of one core cycle without clock latency, no hold check
     - Assertion is asynchronous. Release is synchronized, and the
       synchronizer output is timed as ordinary data into the domain's
       synchronous resets.

Clock gating
============

Clocks are gated by whole subunit under hardware control, as the POWER5 chip
does ("Functional verification of the POWER5 microprocessor and POWER5
multiprocessor systems", section "Power savings"). Each subunit has its own
gate, and the gate is placed beside the registers that it feeds, not at the
clock root. The clock tree below each gate is balanced with the free-running
flops, so gated and free-running flops see insertion delays within the skew
target.

.. list-table::
   :header-rows: 1

   * - Subunit
     - Clock runs when
   * - Compare slice of thread t, with its broadcast registers
     - The thread's queue holds a load, or a flush is being applied.
   * - Store input registers, and snoop input registers (one gate each)
     - Either queue holds a load.
   * - Writeback port registers and buffer (one gate for each port)
     - A writeback is presented, or the port holds or buffers a word.
   * - Bank write clock (one for each bank)
     - The bank writes in this cycle.
   * - Bank read clock (one for each bank)
     - The thread's re-read launches its read of the bank, or the thread's
       check holds the word for the ``rrq`` register.
   * - Retire check of thread t
     - The thread's queue holds a load, or a re-read is open.
   * - Re-read registers of the datapath
     - A re-read of either thread is open in the datapath.
   * - Counters
     - A counter counts or a register is written.

A search that arrives while both queues are empty is dropped, which cannot
hide a hit because no load is executed. A thread is idle when its queue is
empty and no re-read is open, and an idle thread stops its slice and its
banks. The gating override (``CTRL[3]``) opens every gate. The gates of
registers that have a reset are also open while their domain is in reset, so
that the synchronous reset reaches the flops.

Most enables come from registered state. The writeback port gates also open
on ``wbP_valid``, so that input must reach its gate before the next rising
edge.

``lq_clock_gate`` instantiates the kit's ICG (``ICGx1_ASAP7_75t_R``), with the
test enable on ``scan_en``. The simulators use the project's own model of
that cell (``models/ICGx1_ASAP7_75t_R.v``). Gating never changes what is seen
at the ports, and the testbench compares the outputs cycle by cycle with and
without the override.

The idle ratio is standard-cell power with the queue empty and the clock
running, divided by standard-cell power on the sustained workload, both on
the final netlist. It must be at most 15%.

Scan
====

Every flop except those of the three reset synchronizers is a mux-D scan
flop (``SDFHx1_ASAP7_75t_R`` and its sizes). The flops are swapped for their
scan twins after the floorplan, and the chains are stitched by location after
the first global placement. ``scan_out`` is tied low in the RTL and is driven
by the chains only in the netlist. The clock gates are not on the chains,
and their test enable keeps every gated clock running during shift.

There are eight chains, each in one clock domain. In the frozen netlist the
47 ``rp_clk`` flops form chain 7, and the other 6,317 scan flops are shared
out over chains 0 to 6 at 902 or 903 each (runs record "Sign-off from a clean
checkout", 6,364 scan flops in all). At the 10 ns shift clock, a full load
takes about 9 us. No chain ends on the first stage of a
synchronizer. The ASAP7 scan flop has only a QN output, so each stage
inverts, and the shift test expects the inverted pattern where the number of
stages is odd.

Floorplan
=========

The core is sized from the frozen netlist (RTL freeze at commit 5b5d19e) at
46% utilization, with the macros counted as placed area. Cell footprints are
taken from the kit's LEF, and every flop is counted at the width of its scan
twin. The floorplan script prints the outline, the strip, the pitches and
the region boxes in its log, and the figures below are those of the layout
that the sign-off from a clean checkout built.

.. list-table:: Outline at 64 entries, from the frozen netlist (runs record "Sign-off from a clean checkout")
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Standard cells (6,370 of them flops)
     - 45,518
     - 6,483.4
   * - Macros
     - 12
     - 1,225.7
   * - Total
     -
     - 7,709.1

At 46% the core needs 16,759 um2, which is 129.46 um square. Rounded up to
whole rows of 0.27 um and whole sites of 0.054 um, this gives 480 rows of
2,398 sites, so the core is 129.492 um wide and 129.600 um tall
(16,782.2 um2) at 45.9% utilization. A margin of 2.5 um on each side gives a
die of 134.492 x 134.600 um, which is 18,102.6 um2. The die area goal of
17,900 to 18,300 um2 lies about 1% either side of this outline.

The netlist holds no hold buffers yet. The routed layout of the same netlist
has 2,215 of them (runs record "Clock tree and routing at 64 entries"), and
its cells and macros fill 50.6% of the core after routing (runs record
"Sign-off open on mutants alone").

Regions
-------

The design runs west to east. Writebacks and re-reads enter at the west edge,
the banks stand in columns east of them, and the two compare slices fill the
east part of the core. Searches enter at the north end of the slices and
hits leave at the south end toward the select and the clear registers.

.. code-block:: text

                     north: st0 st1 sn
     +--------+---------------+-----------------------------+
     | west   | macro columns | store and snoop input       |
     | strip  | 2 x 6,        +--------------+--------------+  east:
     | wb     | pins west     | thread 0     | thread 1     |  clk rst_n
     | rrq    |               | compare      | compare      |  rp_clk rp_*
     | rrs    | channel,      | slice        | slice        |  scan_*
     | xbar   | macros,       |              |              |  register block,
     | ECC    | channel,      +--------------+--------------+  gating control
     |        | macros        | select, allocation, retirement, clear  |
     +--------+---------------+-----------------------------+
                     south: al rt fl cr cl

The west strip contains the writeback registers and buffers, the re-read
registers, the crossbar, the ECC decoder and the re-read compare. It is only
as wide as those cells need at 50% density. The floorplan script counts the
cells between the macro pins and the first register on either side, those
registers included. In the frozen netlist these take 1,133.7 um2, so the
strip is 1,133.7 / 0.5 / 129.6 = 17.50 um wide.

Each macro column is a channel of at least 8 um on the pin side followed by
the 6.08 um macros. The channel contains the 2 um halos, the pin escape, the
part of the crossbar that serves the column, and the hold buffers. Within a
column the macros are stacked at least 4 um apart (two halos), each column
holds the same bank of both threads, and each bank's three macros are
adjacent. Every macro is placed in R0 so that its pins face west, and at a
position that puts the centres of its M4 pins on M4 tracks and on the M5
track phase, because the router reaches such a pin only along a track. The
pitches are therefore rounded up to whole tracks: 14.112 um between columns
(294 M5 tracks) and 20.832 um between macros (434 M4 tracks). This leaves a
channel of 8.036 um in front of the first column and 8.032 um in front of the
second, and gaps of 4.032 um. Six macros stand 5 x 20.832 + 16.8 = 120.96 um
tall, or 124.96 um with the outer halos, which leaves about 2.3 um of rows
above and below the columns in the 129.6 um core.

The floorplan script finds the macros and the bank count by query from the
netlist. It places two columns at 64 entries, three at 96 and four at 128,
each of six macros (runs record "Floorplan at 64 and 128 entries").

At 96 entries (the derivative of ``design_96.json``) the same rules give the
outline that the derivative's limits state. The frozen RTL synthesized at 96
entries has 63,070 cells and 8,979.0 um2 of cells with flops at their scan
twin's size, and its 18 macros take 1,838.6 um2. At 46% the core is 153.36 um
square (568 rows of 2,840 sites), and the die 158.36 um square, 25,077.9 um2,
inside the goal of 24,800 to 25,350 um2. The west strip takes 1,410.7 um2 of
cells over 18.40 um, and three columns hold banks 0, 1 and 2 from west to
east, each with thread 0 above thread 1 (runs record "Floorplan at 96
entries").

East of the macros, the lowest fifth of the core height (96 rows) is the
south band with the select, allocation, retirement and clear logic. The rest
is split down the middle into the thread 0 and thread 1 slices. The table
gives each region in die coordinates.

.. list-table:: Regions at 64 entries, from the frozen netlist (layout of "Sign-off open on mutants alone", which "Sign-off from a clean checkout" rebuilt unchanged)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Density after placement
   * - West strip
     - 2.54 to 20.03
     - 2.70 to 132.30
     - 48.0%
   * - Macro columns
     - 20.03 to 50.26
     - 2.70 to 132.30
     - 51.5%
   * - South band
     - 50.26 to 132.03
     - 2.70 to 28.62
     - 48.9%
   * - Thread 0 slice
     - 50.26 to 91.15
     - 28.62 to 132.30
     - 49.8%
   * - Thread 1 slice
     - 91.15 to 132.03
     - 28.62 to 132.30
     - 48.5%

No region may exceed 55% cell density at global placement, even though the
whole core starts at 46%. The project's floorplan check reports the density
of each region, over the area that the macros and their halos leave free. It
reads the placement after timing repair and legalization, which holds more
cells than global placement, and there every region stays at least
3.5 points under the limit. The first placement at 64 entries, on the RTL of
commit 326a3d7, gave 47.3% to 50.3% (runs record "Placement at 64
entries").

Spare cells
-----------

Both base layouts carry spare cells, so that a fault found after tape-out
can be fixed in the metal layers alone. The spares are meant for fixes that
are not known yet, so their mix follows the kinds of change that a
metal-only fix makes, and each cluster holds one whole fix of 30 gates and
4 flops.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Change
     - Cells
   * - Invert a signal
     - 4 ``INVx2``
   * - Gate or force an enable
     - 4 ``NAND2x1``, 4 ``NOR2x1``, 4 ``AND2x2``, 3 ``OR2x2``, and 2
       ``AO21x1`` and 2 ``OA21x2`` that gate and force in one cell
   * - Select between two sources
     - 4 ``AO22x1``, each with an inverter of the first row for the select
       (the kit has no multiplexer cell)
   * - Add a state bit with reset
     - 4 ``SDFHx1``. The reset is an ``AND2`` on D, as in the design, since
       the kit's scan flop has no reset pin.
   * - Drive a new long net
     - 3 ``BUFx4``
   * - Tie the inputs low
     - 6 ``TIELOx1``, one for six cells

A cluster holds 40 cells with 4.48 um2 of area. Every gate input and the D,
SE and SI pins of each flop are tied low through the cluster's own tie
cells, and every output is left open. The flops' clock pins are on the
ungated ``clk`` from the spare stage on, so the tree builder hangs them on
the tree like any other register, and a fix that uses one finds its clock
in place and balanced, with no new clock wire. A fix that needs a gated or
an ``rp_clk`` flop moves that pin to a leaf of the other tree. The spare
flops are on no scan chain, because they hold no state that a test needs
and a chain would give their outputs loads. A fix that uses one can stitch
it into a chain through its tied SI and SE pins. The 100 spare flops at 64
entries (144 at 96) toggle their clock pins at every edge: with the queue
empty they draw about 0.23 mW at 64 entries and 0.30 mW at 96, which raised
the idle ratio from 3.65% to 4.92% and from 3.12% to 4.30%, against the
limit of 15%.

A fix that puts a spare gate into a path adds the gate and two new wires of
up to the radius R each, one from the old driver and one to the old load.
At the slow corner an x1 gate of the kit drives 6.4 ps per fF (``NAND2x1``,
15 ps with no load), and the router's average signal wire has 32.3 ohm and
0.173 fF per um, so a wire of L um costs about 1.11 L + 0.0028 L\ :sup:`2`
ps. A fix may take a tenth of the period. At 900 MHz that leaves 96 ps for
the two wires after the gate, which gives R = 39.4 um, rounded to 40 um. At
1,000 MHz it leaves 85 ps and R = 35 um, which the grade's settings set.

The clusters stand on a grid over the core, with as many columns and rows as
keep the pitch at most 30 um, spread evenly so that the outer ones stand
half a pitch inside the core: 5 by 5 at 64 entries (a pitch of 25.9 um) and
6 by 6 at 96 and at the grade (25.6 um). In the open, no site is then
farther than one pitch from a cluster. A cluster is 4 um wide in 5 rows. It
keeps 0.5 um clear of every macro halo and of the bands, 4 um deep, where
the port buffers stand along each edge over the span of that edge's pins. A
grid point that falls on a macro or a band takes the nearest free place
within half a pitch, in the usual shape or 2 um wide in 10 rows, which fits
the channels between macro columns. The spare stage of the placement
script (``flow/spares.tcl``) finds the macros, the pins and the core by
query after global placement and scan stitching, and writes
``3_3_spares.odb``. The gates, the tie cells and the tie nets are
``dont_touch`` from that stage on, and the flops from the clock tree on,
because the tree builder stops on a ``dont_touch`` flop. Every spare is
locked after legalization. Repair, the clock tree, routing, the routed
repair stage and fill therefore leave every spare as placed, and ECO 1 uses
none.

At 64 entries the 25 clusters hold 1,000 cells with 111.9 um2, 0.81% of
all cells of the final layout, 1.86% of its 53,658 standard cells (every
cell but macros, fill, decap and taps) and 1.54% of their area. At 96
entries the 36 clusters hold 1,440 cells with 161.1 um2, 0.84% of all
cells, 1.92% of its 75,119 standard cells and 1.60% of their area. The
largest distance from a site to its nearest cluster is 24.1 um at 64 entries
and 23.3 um at 96 (runs record "Spare cells").

The spare cell check reads a placed or routed DEF with the flow settings, a
later settings file over an earlier one, and holds the spares to this plan.
It fails if a point of the grid over the core has no cluster, if a cluster
lacks a planned cell or tie cell, holds an extra one or one of another
master, or if a spare is not fixed. A gate input or a flop's D, SE or SI pin
must be on a tie net of its own cluster, driven by that cluster's tie cell
and loading only spare inputs of that cluster. A spare flop's clock must be
on the clock port's net before the clock tree is built and on a leaf of the
ungated tree after it, reached from the port through buffers and inverters
alone, and each spare output must be open. No site centre of any row may
lie farther from the bounding box of its nearest cluster than the spare
radius, measured as Manhattan distance. Any input that can't be read fails
the check. The floorplan check counts the spare flops apart from the scan
chains: none may be on a chain, and there must be as many as the grid has
clusters times the flops of one cluster.

You run the check with ``make spare-check`` on the final layout of a level,
or with ``SPARE_STAGE=place`` on the placed one, as CI does. It lists each
spare with its master, place and status in ``reports/spare_cells.txt`` of the
flow folder, and prints the largest distance and its site, the number of
clusters, and the spares' count and area with their share of all cells and
of the standard cells (every cell but macros, fill, decap and tap cells). At
the 1,000 MHz grade it also reads that grade's settings. At ECO 1 it reads
the base level's settings, because the change must leave each spare as the
released layout had it. ``make spare-check-bad`` writes one copy of the
layout without a cluster and one in which a spare NAND2 drives a functional
net and a spare NOR2 input sits on one, and the check must fail on those
items by name. ``make spare-check-items`` breaks each other item once (a
wrong master, an extra cell, a cell not fixed, a tie net shared with another
cluster and a flop clock behind a clock gate), and each copy must fail on
its own item. ``make floorplan-check-spare-bad`` renames a chained flop into
a cluster, and the floorplan check must fail on the spare flops.

After a metal-only change the check also takes the change's list of the
spares that it uses (``--used``, one instance name a line, ``#`` starting a
comment). A listed spare must be a gate or flop of the plan. Each of its
inputs must be connected and off the tie nets, and each of its outputs must
drive a net with other pins. Its clock pin is not checked, because a fix may
move it to a leaf of the other tree, and a tie cell whose every load was
used may be left on no net. Every spare that is not listed must be unused
by the rules above. Note that a used flop must have its SE and SI pins
connected too. The radius is still checked over every cluster, since a
metal-only change keeps the cells in place. The check also prints the
number of used spares, the clusters that they touch and the largest
distance from a site to a cluster with none of its cells used. That last
figure is not judged, because a fix that uses a corner cluster leaves the
corner beyond the radius: with one cell of ``spare_r0c0`` and one of
``spare_r1c1`` used, it is 45.2 um at 64 entries and 47.3 um at 96 (the
stand-in edit of ``make spare-check-used`` on release 1.5's final layouts).

``make ECO=2 spare-check`` reads the edit's list from
``reports/eco2_spares.txt``. ``make spare-check-used`` writes a stand-in for
such an edit, in which a spare NAND2 and a spare inverter are put into
functional paths with their tie connections removed, and the check must pass
on it with its list and fail without it. Three wrong edits follow, and each
must fail on its own item: a spare NOR2 used but not listed, a listed NAND2
with one input still tied, and a listed inverter whose output is open. At
ECO 2 the stand-in starts from the released layout.

Metal-only changes
------------------

A metal-only change may redraw the drawing datatype of M1 to M4 and V1 to
V3 alone. The mask comparison reads the GDS of the change and the released
GDS of the same size, flattens every layer and datatype that either file
holds, and compares the merged shapes of each by XOR, in tiles of 20 um on
four threads. It also compares the texts of every layer by string, place and
orientation.

.. list-table:: Layers at a metal-only change
   :header-rows: 1

   * - Layers
     - GDS layer/datatype
     - Change
   * - M1, M2, M3, M4 drawing
     - 19/0, 20/0, 30/0, 40/0
     - may differ
   * - V1, V2, V3 drawing
     - 21/0, 25/0, 35/0
     - may differ
   * - Pin (251) and label (2) datatypes of every metal, M1 to M4 included
     - 19/251, 40/2, 40/251 and so on
     - held
   * - Every other layer: well, fin, gate, diffusion, implants, LIG, LISD,
       V0, SDT, threshold layers, V4, M5 and above, cell boundary and die
     - all others
     - held

The pin and label datatypes of M1 to M4 are held because a metal-only change
adds no port and moves no cell. They carry the block's port shapes and names
on M4 and the kit's pin labels of each cell on M1 and M2, so a difference
there means a moved port or cell. The comparison names the layers that
differ with the count and area of their XOR polygons, writes a table of
every layer, and fails on any difference outside the drawing layers above
and on any text that differs.

You run it with ``make ECO=2 mask-report``, which writes
``reports/mask_report.txt`` in the edit's flow folder. ``make ECO=2
mask-report-bad`` writes three copies of the released GDS, each of which
must fail on the layers that it changes: one with a standard cell moved by
three sites (the base layers, V0 and the cell's pin labels), one with an M5
box and a V4 box added, and one with the M4 pin shape and label of a port
moved by 0.192 um while its M4 drawing stays. ``make ECO=2
mask-report-stand-in`` compares the released GDS with itself, and with a
copy that has one M2 box and one V1 box added, and both must pass. ``make
ECO=2 signoff`` runs the comparison and its bad copies. In those two targets
on release 1.5's GDS, one comparison took 122 to 173 s with at most 0.69 GB
at 64 entries (805,341 instances in the top cell), and 222 to 269 s with at
most 0.86 GB at 96.

Pins
----

Signals use M1 to M7. Pins on the west and east edges are on M4 and M6, and
pins on the north and south edges are on M5 and M7. The bits of each bus
are placed in order, and the buses of one edge are interleaved.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Signal pins
   * - West
     - ``wb0_``, ``wb1_``, ``wb2_``, ``rrq_``, ``rrs_``
     - 600
   * - North
     - ``st0_``, ``st1_``, ``sn_``
     - 86
   * - South
     - ``al0_``, ``al1_``, ``rt0_``, ``rt1_``, ``fl0_``, ``fl1_``, ``cr0_``,
       ``cr1_``, ``cl0_``, ``cl1_``
     - 76
   * - East
     - ``clk``, ``rst_n``, ``rp_clk``, ``rp_rst_n``, ``rp_``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 94

The west edge is the crowded one. The pin placer packs its 600 pins into the
middle 68 um of the 129.6 um edge (y = 36.4 to 104.6 um), 308 on M4 and 292
on M6, with neighbouring pins of one layer on every second track (0.096 um on
M4, 0.128 um on M6). Detailed routing reaches all of them with no violation
(runs record "Clock tree and routing at 64 entries", the same layout).

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54
   * - M5
     - Vertical straps over the cells
     - 0.12
     - 5.4
   * - M5
     - Vertical straps over the macros, across their M4 supply pins
     - 0.12
     - 2.4
   * - M6
     - Horizontal straps
     - 0.288
     - 5.4
   * - M7
     - Vertical straps that join M6 to M8
     - 0.544
     - 10.8
   * - M8
     - Horizontal straps, the block's supply pins
     - 1.6
     - 10

Short straps also feed the ends of the rails in the macro channels, which
would otherwise run past their last M5 strap.

The parent's M9 grid crosses the M8 straps every 40 um for each net, and
these crossings are the feed points of the drop analysis. The grid stage
lists them, with the VDD lines 10 um and the VSS lines 30 um east of the west
core edge and then every 40 um. In the 129.5 um core that is three lines a
net, which cross the net's 13 M8 straps at 39 feed points (runs record
"Sign-off open on mutants alone"). Wherever the parent actually puts its lines,
the drop along the rows changes by little, so the block does not constrain
the parent's grid. The static drop must stay within 2.5% of the supply on
each net (17.5 mV at 0.7 V), with 2 mW in every macro. Because the block sits
inside the core, this 2.5% is its own share, and the drop above it in the
parent adds to it.

The drop is estimated below from 24 mW in the macros and about 13 mW in the
standard cells (estimate), which is 53 mA on each net. The layer resistances
are those of the kit's RC table (M5 0.46, M6 0.38 and M7 0.40 ohm a square).
The kit gives none for M8, so M7's is used.

.. list-table:: Static drop on one net (estimate)
   :header-rows: 1

   * - Part
     - Drop (mV)
   * - M8 and M6 along the rows, worst span between the listed feed points
       (4.3 at the worst placement of the M9 lines)
     - 3.1
   * - Via stacks from M8 to M5
     - 1
   * - M5 straps over a macro (2.86 mA, two or three straps, M6 every 5.4 um)
     - 1
   * - Rails between M5 straps
     - 0.2
   * - Total, against the limit of 17.5
     - 5.3

An estimate in the place-and-route session on the placed 96-entry design
(runs record "Power grid drop estimate", uniform activity and about 5 mW a
macro) led to the short straps and the 10 um M8 pitch. With them, its worst
macro pin dropped 2.9%, and its worst cells, the two slice clock-gate AND
gates that drive about 3,200 clock pins each before the clock tree exists,
dropped 8.7%. Neither is the sign-off figure, which comes from the drop
analysis with the workload's activity. On the frozen netlist that analysis
gives 2.05% (14.4 mV) against the limit of 2.5% (runs record "Sign-off open
on mutants alone"). That is nearly three times the 5.3 mV of the estimate
above, so the estimate is no guide to the margin.

Timing targets
==============

Port budgets
------------

Port delays count from the mean clock arrival at the registers. Inputs have
a minimum delay of 0. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 4 fF. What is left inside the block for each edge is the period less
the setup uncertainty and the outside delay.

.. list-table::
   :header-rows: 1

   * - Edge
     - Outside delay (ps)
     - Inside budget (ps)
   * - West
     - 445
     - 633
   * - North
     - 500
     - 578
   * - South
     - 555
     - 523
   * - East (``rp_``, against ``rp_clk``)
     - 5,000
     - 4,967
   * - East (``scan_in``, ``scan_out``)
     - half the period of the chain's clock
     - half the period, less the uncertainty

Chain 7 and its ports are timed against ``rp_clk`` and the other chains
against ``clk``. The functional ports keep their budgets in the shift mode.
``rst_n`` and ``rp_rst_n`` have no port budget, because they are
asynchronous, and are bounded only by the exceptions above.

Every output is driven from a flop, gated only by its domain's reset, so no
path runs from an input to an output except the reset assertion path. Most
inputs go straight into a flop at their edge. The inputs that are used in the
cycle in which they arrive are the tightest port paths, and all of them are
at the south and west edges:

- ``rt`` valid and two: next ``rt`` ready, the head, and the freed entries
  of the slice,
- ``fl`` valid and pos: the tail, the credit count, and the cancelling of
  a clear or a re-read (the slice frees the flushed entries one edge later,
  from registers),
- ``al`` valid and two: the tail,
- ``cl`` ready: the clear register,
- ``rrq`` ready: the re-read register,
- ``wbP_valid``: the enable of its port's clock gate.

Each must fit its inside budget, including the wire to its flops. The ``rt``
path crosses the slice from the south edge, so it is the longest.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Reason
   * - Skew of ``clk`` over every register and macro clock pin
     - at most 30 ps at every corner
     - Keeps the port registers within 30 ps of the mean arrival, and
       keeps gated and free-running flops close enough that the 8 ps hold
       margin is not used up between them.
   * - Insertion delay of ``clk``
     - at most 150 ps at the slow corner
     - With 5% variation on the unshared part of the tree, this costs at
       most about 15 ps of the period.

Internal paths therefore have about 1,111 - 33 - 30 - 15 = 1,033 ps for
logic and setup at the slow corner.

Hold
----

Every path must hold with 8 ps uncertainty at the slow and fast corners. The
macro inputs need 50 ps of hold, plus 10% because the macro has a typical
view only. With a flop clock-to-output of about 20 ps at the fast corner,
each of the 58 used input pins of a macro needs about 45 ps of added delay.
That is 696 pins and about 1,400 hold buffers (estimate), which are placed
in the channels beside the pins. The routed layout has 2,215 hold buffers in
all: 729 in the macro columns and their channels, 1,112 in the west strip and
374 east of the macros (runs record "Clock tree and routing at 64 entries").

Threshold voltages
------------------

Synthesis uses LVT and RVT cells only. The clock tree is built of SLVT
buffers, which took 30 ps off the insertion delay at 96 entries (runs record
"Clock tree at 96 entries"), and timing repair uses no SLVT cell. The SLVT
share must stay at or below 28% of the cells.

ECO 1: re-read every load
=========================

ECO 1 adds ``CTRL[4]`` to both sizes as an engineering change on the
current base layout of each size, the routed database that make builds
from the base RTL (the function is given in "Ibaneta-LQ interface", section
"Re-read every load"). The base RTL and flow scripts stay as they are. The
RTL, model and testbench changes are patches in
``eco/`` that make applies to a copy of the tree under ``build/eco1``.
Synthesis of that copy gives the netlist that sign-off's equivalence check
compares the edit with. The edit itself is ``flow/eco1.tcl``, which finds
every insertion point in the base database by query and adds the
planned cells. It copies no cone from the new synthesis, because that would
rebuild each entry's tag decode and put a second set of loads on the
writeback broadcast. No entry of the compare array changes.

With ``ECO=1``, make builds the base layout of the size if it is
missing, makes the patched copy of the tree in ``build/eco1/src`` from the
patches in ``eco/``, synthesizes it, runs ``flow/eco1.tcl`` on the base
routed database and signs off the result in ``build/eco1``. ``make ECO=1
signoff`` adds the proof against the base netlist with ``CTRL[4]`` held
at 0 (``make ECO=1 eco-equiv-released``), and ``make ECO=1
eco-equiv-released-bad`` shows that proof failing on a wrong edit. ``make
ECO=1 model`` runs the patched ordering models.

Logic
-----

The change enters at each west port's ``snooped`` path. A writeback is
marked when ``wbP_snooped`` is high or when the forced mark applies, which
is ``CTRL[2]`` and ``CTRL[4]`` and not the exemption of the writeback's
load. The exemption is a compare of the writeback's tag index with the head
of its thread, qualified by that thread's exemption flag. Each thread's flag
is set by an allocation that lands at the head, which is the case exactly
when the next head equals the position at which the allocation lands
(``tail_base``). It is cleared when its load retires or is flushed.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells at 64 entries
     - Cells at 96 entries
     - Contents
   * - Flops
     - 4
     - 4
     - ``write_data_q[4]`` on ``rp_clk``, ``control[4]`` and the two
       threads' ``exempt_q`` on ``clk``, each a scan flop of its sibling's
       master
   * - Register port
     - 7
     - 9
     - Copies of the buffers between ``rp_wdata[3]`` and its flop (the input
       buffer and the base's hold buffers: none at 64 entries, one at 96),
       a copy of the load gate of
       ``CTRL[3]`` (which also resets to 0 and loads under the same write
       enable) with two inverters, the read-back of bit 4 at address 0
       (three gates), and at 96 entries an inverter of the read data's load
       enable
   * - Exemption flags
     - 113
     - 129
     - For each thread, buffered head bits, the next head rebuilt from
       ``head_q`` and the retire inputs, the compare with ``tail_base`` and
       the flag's next state, and one buffer beside the reset synchronizer
       that carries the reset to both flags
   * - West ports
     - 91
     - 91
     - For each port, buffered tag and thread bits, a compare of the tag
       index with each thread's head, and one AO221 gate on the snooped
       path, plus one shared gate for ``CTRL[2]`` and ``CTRL[4]``
   * - Total
     - 215
     - 233
     -

The next head is rebuilt because the D inputs of ``head_q`` settle only 45
to 60 ps before their own flops need them, since retirement reaches them
through the adder. A compare behind them missed setup by 146 to 241 ps. The
rebuilt head works out each bit for both values of the carry into bit 1, so
the late retire inputs only select. The wrap logic is written for the two
legal sizes that have been built, 64 and 96 entries, and the script stops
on any other size. The tag and thread bits of each writeback get their own
buffers, because without them the new loads on the writeback broadcast took
48 ps from the ``wb2_tag`` path to ``bank_q`` and failed it at 96 entries.
These are ``BUFx4`` cells, since with ``BUFx2`` the new path from
``wb2_tag`` to ``snooped_q`` kept only 1.8 ps on the 96-entry base of
release 1.5. The reset reaches the flags through a buffer beside its
synchronizer, because the flags' gates stand far from it, and wired to its
own net they made its path to ``rt1_ready`` 114 ps slower and missed setup
by 11 ps at 64 entries (runs record "Spare cells").

The script works on whatever base layout make has built, so it copies what
the base has put on the paths that it follows: the hold buffers in front of
``write_data_q[3]`` are copied for bit 4, since without them the new flop
missed hold by 2.7 ps at 64 entries. When the edit ends under 10 ps of setup
slack on the extracted wires, the script swaps the threshold voltage of
cells on the late paths (the same footprint and pins, so no cell moves and no
wire changes) and writes the database again. On the bases of release 1.5 it
swapped 3 cells at 64 entries (from -11.6 to +18.0 ps) and 6 at 96, one of
them a new cell (from +6.5 to +7.9 ps), each listed in the script's log
(flow timing of release 1.5's clone).

Placement, clocks and scan
--------------------------

Every start cell is locked while the new cells are legalized, so no start
cell moves. Each new cell starts at the mean of its drivers and loads, and
the legalizer places it in the nearest free site. The west-port cells stand
3.9 to 59.9 um from the west edge at 64 entries and 4.3 to 51.6 um at 96.
The fill is taken out before legalization and put back by the finishing
step.

``write_data_q[4]`` hangs on the clock leaf of ``write_data_q[3]``, and each
``clk`` flop on the nearest leaf of the ungated ``clk`` tree. Each new flop
is stitched into a chain of its own clock right behind its sibling, so that
it drives the scan input of a flop beside it: ``write_data_q[4]`` into chain
7 after ``write_data_q[3]`` (47 to 48 flops), ``CTRL[4]`` after
``CTRL[3]`` and each thread's flag after that thread's ``pending_valid``. At
64 entries these are chain 5 (903 flops) and chain 3 (904), at 96 chains 1
(1,218) and 2 (1,219). At an end of a shortest chain, where the script of
release 1.2 put them, the control flop on the base of release 1.5 drove a
scan path across the die and broke the slew limit by 3 ps. The chains
file of the ECO level gives the new lengths to the scan shift simulation.

Routing and timing
------------------

The nets whose pins changed (305 at 64 entries and 320 at 96) are unrouted
and routed again incrementally. The west ports' outside delay of 445 ps
applies to the snooped path from ``wbP_snooped`` and to the new path from
``wbP_tag`` and ``wbP_thread`` through the exemption compare to
``snooped_q``. The table gives slacks.

.. list-table::
   :header-rows: 1

   * - Figure (flow timing, slow corner)
     - 64 entries, released to ECO
     - 96 entries, released to ECO
   * - Worst setup slack
     - 23.4 to 14.2 ps
     - 26.9 to 15.5 ps
   * - Worst hold slack (fast corner)
     - 11.0 to 11.0 ps
     - 10.7 to 10.0 ps
   * - ``wbP_snooped`` to ``snooped_q``, ports 0, 1 and 2
     - 407, 406, 422 to 361, 361, 372 ps
     - 415, 415, 413 to 353, 345, 353 ps
   * - ``wbP_tag`` and ``wbP_thread`` to ``snooped_q`` (a new path)
     - 119, 109, 120 ps
     - 71, 104, 81 ps
   * - Slack at the D input of ``exempt_q``, threads 0 and 1
     - 44.3 and 18.7 ps
     - 15.5 and 26.0 ps

The gate on the snooped path takes 36 to 70 ps of that path's slack, and the
compare path keeps at least 71 ps. Global routing
estimated -1.2 ps at 64 entries and 0.0 ps at 96, and the extracted routed
wires gave positive slack at both sizes, so no repair was needed.

Frozen goals
------------

The ECO levels' sign-off configurations hold the edit to these goals. Cells
added are the edit's own count. Cells removed and moved are 0, because the
edit removes no cell and every start cell is locked. Nets rerouted may be at
most twice the nets that the edit unroutes (610 and 640), because the router
also moves wires of neighbouring nets while it repairs.

Speed grade: 1,000 MHz
======================

A second speed grade serves cores paired with DDR5-8000 memory at the same
synchronous ratio of one eighth, so ``clk`` runs at 1,000 MHz. The grade is
the 96-entry block: three banks of 32 entries a thread and 18 register-file
macros, built from the base RTL without ECO 1. Its sign-off level is
``ibaneta_lq_96_1000`` and make builds it with ``make SIZE=96 GRADE=1000``.

The grade is built in ``build/flow96_1000`` and ``build/views96_1000`` from
its own constraints (``constraints/ibaneta_lq_1000.sdc``), design description
(``design_96_1000.json``) and settings (``flow/settings_1000.tcl``). It takes
the pins of the released 96-entry layout, so make builds that layout first
if it is missing. ``make SIZE=96 GRADE=1000 released-timing`` times the
released 96-entry layout under the grade's constraints by class, and ``make
SIZE=96 GRADE=1000 grade-timing`` does the same for the grade's own layout.

What stays fixed
----------------

- The RTL and the testbench. The RTL is the base levels' RTL, and the bench
  is theirs too, so the grade is judged by the same twelve runs and the same
  mutants bar as the 96-entry base. A path that no change of
  implementation closes is a finding with its path report, not an RTL
  change.
- The outline, pins and pin order of the released 96-entry layout: a core
  153.36 um square, a die 158.36 um square (25,077.9 um2), the same 856 pins
  on the same layers and in the same places. Chip integration then places
  either grade in the same slot with the same abstract. The floorplan script
  sizes the core and the west strip from the released cell area (8,979.0
  um2) and strip area (1,410.7 um2), which the grade's settings give, so the
  macro columns, channels, regions, rows, taps and power grid come out as in
  the released floorplan. The pin script places every pin as the released
  pin stage did. The grade's configuration holds ports, pins, pin order and
  outline to the released routed layout with a ``[frozen]`` table.
- Scan (eight chains, chain 7 on ``rp_clk``), clock gating, the register-port
  crossing and its exceptions, the corners, OCV, the drivers and loads at the
  ports, and the checks of the released levels.

Budgets
-------

The requirements give the port delays as 40%, 45% and 50% of the 1.111 ns
period. Interface budgets are kept as shares of the period, and each
neighbour closes its own share at the faster clock, so at 1.000 ns they are
400, 450 and 500 ps. The south edge keeps the largest share because the
reorder buffer is far. The integration guide states these budgets as
requirements on the neighbours (section "Port budgets").

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz levels
     - 1,000 MHz grade
   * - ``clk`` in functional mode
     - 1.111 ns
     - 1.000 ns
   * - ``clk`` in scan shift, ``rp_clk``
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 33 and 8 ps
     - 33 and 8 ps (jitter and margin do not shrink with the period)
   * - West outside delay and inside budget
     - 445 and 633 ps
     - 400 and 567 ps
   * - North outside delay and inside budget
     - 500 and 578 ps
     - 450 and 517 ps
   * - South outside delay and inside budget
     - 555 and 523 ps
     - 500 and 467 ps
   * - Register port, against ``rp_clk``
     - 5 ns
     - 5 ns
   * - Register-port crossings and reset wires (maximum delay, no latency)
     - one core cycle, 1.111 ns
     - one core cycle, 1.000 ns
   * - Power of each register file in the drop analysis
     - 2 mW
     - 2.22 mW (dynamic power grows with the clock)

In shift mode the functional ports keep the grade's budgets, as the
released configurations keep theirs. The latency bounds in cycles (at most
5 from a store to its clear and from a marked retirement to its re-read
request), the throughput per 1,000 cycles (3,000 writebacks, 2,000 store
checks, 1,000 snoops), the idle ratio of at most 15%, the SLVT cap of 28% of
the cells, the 2.5% drop a rail, the skew of at most 30 ps and the insertion
delay target of 150 ps are those of the requirements.

The design description of the grade gives ``clk`` 1.000 ns, and sign-off
adds ``+period_ns=1`` to every run of the bench and the extra bench from it
(the first clock's period, added last). The workload window of 1,000 cycles
then lasts 1,000 ns, and the power and drop figures are at 1,000 MHz. The
project's own bench runner takes the period from the same design
description, so ``make SIZE=96 GRADE=1000 four-state`` and ``bench`` also run
at 1.000 ns. Those runs check in cycles, and the grade's power and latency
figures come from the sign-off runs.

With the released tree (231 ps of insertion delay, about 23 ps of OCV on its
unshared part) internal paths have 1,000 - 33 - 30 - 23 = 914 ps at the slow
corner.

Where the time comes from
-------------------------

The released 96-entry routed layout, timed with the grade's constraints at
1.000 ns (``make SIZE=96 GRADE=1000 released-timing``, runs record "Speed
grade"), has 454 failing endpoints and a worst setup slack of -75.9 ps at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ps)
   * - Internal (register to register)
     - 270
     - -75.9
   * - West inputs
     - 8
     - -38.7
   * - South inputs
     - 20
     - -17.1
   * - North inputs, every output, east ports
     - 0
     -
   * - Register file read (into the corrected-data registers)
     - 63
     - -49.6
   * - Register file write (data and address pins)
     - 88
     - -39.4
   * - Clock gate enables
     - 5
     - -31.2

The main source of the missing time is the threshold voltage. In the
released layout 85% of the cells are RVT. LVT has no cap and was about 21%
faster in the clock-tree trials. SLVT counts against the cap of 28% of the
cells and is kept for what LVT does not close.

- Synthesis takes the grade's constraints and may pick RVT or LVT for each
  cell, with the leakier twin priced a little larger, so LVT goes where the
  1.000 ns clock needs it.
- Timing repair after placement, after the clock tree and after global
  routing swaps cells between RVT and LVT by slack. SLVT stays barred from
  the data cells, as in the released flow, unless LVT does not close; the
  clock tree keeps its SLVT buffers.
- The clock tree is rebuilt on the grade's placement for the new period
  with the released builder, buffers and skew bound. Bringing its insertion
  delay to 150 ps would return about 8 ps of OCV, and gate copies made by
  the builder made it worse in the released trials, so the insertion delay
  stays a pending row with the grade's figure.
- Hold is repaired at the fast corner with the released margin of 10 ps,
  after the tree, after global routing and on the routed wires, since LVT
  data cells make the fast paths faster.
- The last violations are repaired by the scripted stage on the routed
  database (``flow/eco.tcl``), as for the released levels.

Leakage grows about tenfold for each threshold step, so the idle ratio is
measured again at 1,000 MHz with the grade's cells.

Result
------

The grade's layout met every setup and hold check at every corner with the
released outline and pins: +12.7 ps of setup at the slow corner and +9.5 ps
of hold at the fast corner in sign-off, with 35.6% LVT and 0.37% SLVT (the
clock tree's buffers) among the final cells. LVT closed it, so no data cell
is SLVT. Every repair before routing aims 20 ps past zero
(``flow/settings_1000.tcl``); without that margin the first layout kept
2.8 ps on the routed wires. The south and west input paths bind (10.8 and
16.2 ps in the flow's timing by class), so the neighbours' shares in the
integration guide are what the grade rests on. The clock tree reaches its
latest pin 235.2 ps after the port with 15.8 ps of skew, and the insertion
delay stays pending. The runs records "Speed grade" and "Release 1.3" give
the runs.

ECO 2: a clearing write keeps the events of its edge
====================================================

ECO 2 changes one rule of the clear counters as a metal-only
engineering change on release 1.5's routed databases of both sizes: a
write to a counter at an edge at which that counter also counts leaves it
at that edge's increment, where the interface's rule leaves 0. The edit
and its checks run at commit 0cf644e. The layouts built from the current
RTL, which replace release 1.5's, do not contain it, and make no longer
builds it. The change is made with the spare cells of release 1.5 and
nothing else. No
cell is added, removed, moved or resized, fill included, and only the
metal and via masks from M1 to M4 and V1 to V3 change. The released RTL,
bench and scripts stay as they are, so that make still rebuilds release
1.5's databases byte for byte. The RTL, model and bench changes are the
patches ``eco/eco2_*.patch``, which make applies to a copy under
``build/eco2``, and synthesis of that copy gives the netlist that
sign-off's equivalence check compares the edit with. ECO 1 is not part of
ECO 2: both start from release 1.5.

With ``ECO=2``, make builds the released layout of the size if it is
missing, makes the patched copy, synthesizes it, and runs the edit in
three steps on the released routed database. ``make ECO=2 signoff`` adds
the proof against the released netlist, the mask comparison and the spare
check of the used spares, each with its bad cases.

Logic
-----

In the RTL the write case of ``lq_register_file`` loads the increment in
place of zero. In the netlist it is a term ORed onto the next state of
bit 0 of each of the seven counters and of bit 1 of ``ECC_CORRECTED``,
eight flops (``counter[0]``, ``[32]``, ``[64]``, ``[96]``, ``[128]``,
``[160]``, ``[192]`` and ``[193]``). Each term is the counter's write
condition with the reset inactive, and the increment bit: the clear event
of the counter's thread and cause, or for ``ECC_CORRECTED`` the sum
(``ecc0 ^ ecc1``, bit 0) and the carry (``ecc0 & ecc1``, bit 1) of the two
corrected-error flags.

Synthesis merged the reset and the write into one gate on each D input
(for example an OA211 that takes the counter bit, the event and the
inverted clear condition), so the netlist holds no write condition apart
from the reset, and no sum bit. The term therefore carries the reset
condition itself, which puts it ahead of the reset gate: with the reset
asserted the term is 0 and the merged gate gives 0, so the reset still
wins. The nets that the terms need are found by their function, not by
name (``scripts/eco2_nets.py``). The script evaluates every gate of the
released netlist over 8,192 patterns of the register states, biased
toward writes to the counters, and lists each net whose value equals a
wanted function or its complement: the reset, each counter's clear
condition (write or reset), each event, and the two corrected-error
flags. It then plans the gates of each term from the spare cluster's
kinds and checks each planned term against the new next state over the
same patterns.

.. list-table:: Gates of each term
   :header-rows: 1

   * - Term
     - Gates
     - Function
   * - Counters 0 to 5, bit 0
     - One NOR2 or AND2 and one AO21
     - The NOR2 (inverted reset and inverted event) or AND2 (reset inactive
       and event) joins two factors, and the AO21 ANDs them with the clear
       condition and ORs the released next state on B
   * - ``ECC_CORRECTED``, both bits
     - One AND2
     - Write condition: clear condition and reset inactive
   * - ``ECC_CORRECTED``, bit 0
     - One NAND2, one OA21 and one AO21
     - Sum of the two flags from their inverted flop outputs, then the term
   * - ``ECC_CORRECTED``, bit 1
     - One NOR2 and one AO21
     - Carry of the two flags from their inverted flop outputs, then the
       term

That is 18 gates at either size, within the count of 8 to about 25 that
the plan gives for a netlist without those nets, and no spare flop. The
clear condition enters the AO21 directly because it is the latest of the
three factors, so a two-gate chain only ever carries the reset and the
event. Where a cluster's two AO21 cells are taken, an AO22 with both B
inputs on the released next state stands in for one, which is the same
function in one gate, so that every term comes from the nearest cluster.

Edit table
----------

The edit takes each counter's spares from the cluster nearest its flops
that still holds every cell of its term, within the plan's radius of
40 um. Distances are from the cluster's centre to the mean of the
counter's flops. The table gives the D net that becomes the AO21's B
input, and the nets that each term reads (release 1.6's edit, flow
reports ``reports/eco2_edit.txt``).

.. list-table:: Edit table at 64 entries a thread
   :header-rows: 1

   * - Register (counter)
     - Released D net
     - Nets read
     - Spares (cluster, distance)
   * - ``counter[0]`` (0)
     - ``_19756_``
     - reset ``net3572``, event ``_01232_``, clear ``_19743_``
     - NOR2 ``nor2x1_10``, AO21 ``ao21x1_19`` (r2c4, 3.9 um)
   * - ``counter[32]`` (1)
     - ``_18201_``
     - reset ``net3556``, event ``net62``, clear ``_18200_``
     - AND2 ``and2x2_12``, AO21 ``ao21x1_20`` (r2c4, 2.3 um)
   * - ``counter[64]`` (2)
     - ``_19762_``
     - reset ``net3556``, event ``_09699_``, clear ``net2004``
     - AND2 ``and2x2_13``, AO22 ``ao22x1_23`` (r2c4, 2.9 um)
   * - ``counter[96]`` (3)
     - ``_18235_``
     - reset ``net3572``, event ``_01235_``, clear ``net1999``
     - NOR2 ``nor2x1_11``, AO22 ``ao22x1_24`` (r2c4, 8.6 um)
   * - ``counter[128]`` (4)
     - ``_18267_``
     - reset ``net3572``, event ``_01236_``, clear ``_18266_``
     - NOR2 ``nor2x1_8``, AO22 ``ao22x1_25`` (r2c4, 10.3 um)
   * - ``counter[160]`` (5)
     - ``_18301_``
     - reset ``net3556``, event ``_09700_``, clear ``_18300_``
     - AND2 ``and2x2_14``, AO22 ``ao22x1_26`` (r2c4, 10.5 um)
   * - ``counter[192]`` and ``[193]`` (6)
     - ``_18334_``, ``_18335_``
     - clear ``_18333_``, reset ``net3556``, flags ``net67`` and
       ``_01239_``
     - AND2 ``and2x2_12``, NAND2 ``nand2x1_4``, OA21 ``oa21x2_21``, AO21
       ``ao21x1_19`` (bit 0), NOR2 ``nor2x1_10``, AO21 ``ao21x1_20``
       (bit 1) (r1c4, 16.8 um)

.. list-table:: Edit table at 96 entries a thread
   :header-rows: 1

   * - Register (counter)
     - Released D net
     - Nets read
     - Spares (cluster, distance)
   * - ``counter[0]`` (0)
     - ``_031456_``
     - reset ``net6098``, event ``_001236_``, clear ``net2469``
     - NOR2 ``nor2x1_10``, AO21 ``ao21x1_19`` (r0c0, 7.0 um)
   * - ``counter[32]`` (1)
     - ``_031519_``
     - reset ``net6098``, event ``_001237_``, clear ``net2470``
     - NOR2 ``nor2x1_11``, AO21 ``ao21x1_20`` (r0c0, 7.1 um)
   * - ``counter[64]`` (2)
     - ``_030315_``
     - reset ``net6098``, event ``_001238_``, clear ``net2449``
     - NOR2 ``nor2x1_8``, AO22 ``ao22x1_23`` (r0c0, 3.9 um)
   * - ``counter[96]`` (3)
     - ``_031488_``
     - reset ``net6098``, event ``_001239_``, clear ``net2515``
     - NOR2 ``nor2x1_9``, AO22 ``ao22x1_24`` (r0c0, 4.2 um)
   * - ``counter[128]`` (4)
     - ``_010427_``
     - reset ``net4210``, event ``_001240_``, clear ``net2451``
     - NOR2 ``nor2x1_10``, AO21 ``ao21x1_19`` (r1c0, 18.6 um)
   * - ``counter[160]`` (5)
     - ``_010677_``
     - reset ``net4210``, event ``_001241_``, clear ``_010675_``
     - NOR2 ``nor2x1_11``, AO21 ``ao21x1_20`` (r1c0, 17.6 um)
   * - ``counter[192]`` and ``[193]`` (6)
     - ``_010728_``, ``_010731_``
     - clear ``net2454``, reset ``net4159``, flags ``_001242_`` and
       ``_001243_``
     - AND2 ``and2x2_12``, NAND2 ``nand2x1_4``, OA21 ``oa21x2_21``, AO22
       ``ao22x1_23`` (bit 0), NOR2 ``nor2x1_8``, AO22 ``ao22x1_24``
       (bit 1) (r1c0, 17.3 um)

Spare names carry the cluster's prefix (``spare_r2c4_nor2x1_10`` and so
on). The reset net of a NOR2 is inverted (reset asserted), that of an AND2
is not, and the events of a NOR2 are the flops' inverted outputs.

Method
------

``flow/eco2.tcl`` reads release 1.5's routed database and checks its
SHA-256 through ``make released-check``. It picks the spares and nets as
above, and makes the connections. The spares, tie cells and tie nets are
``dont_touch`` from the spare stage on, and the database refuses to
connect a pin of either, so the script lifts ``dont_touch`` on each used
spare and the tie nets of its inputs alone, removes the tie connections
of the used inputs, connects them and the output, and sets ``dont_touch``
again. Each step is a line in its log. A flop's D pin moves from the
released next-state net to the new AO21's output, and the released net
now ends on the AO21's B input.

The nets that lost a pin (each flop's released D net and the tie nets) are
unrouted and routed whole. A net that only gains loads keeps its released
wiring, held layers included: its new loads form a net of their own in the
routing step, which ends on one segment of its M2 to M4 wire, the nearest
to them. ``flow/eco2_route.tcl`` reads the edited DEF into a scratch design
and makes every other wire a special wire of its net, which the router takes
as a fixed obstacle, so no other net moves. It routes on M2 to M4 alone.
``scripts/eco2_splice.py`` adds each tap's wire to the wire of its net and
drops the wire that the router lays over the joined segment, which the old
wire already holds. ``flow/eco2_finish.tcl`` reads the joined DEF, restores
``dont_touch`` and locked places from the edited database, counts the
router's rule violations and antenna violations on the joined wiring (both
must be 0), writes the final database, DEF and netlist, and times both
corners on the extracted wires. ``scripts/eco2_routes.py`` then compares the
final DEF with the released one: cells, pins and supply wiring unchanged,
only the nets that the edit names changed, and their changes on M1 to M4
and V1 to V3 alone.

Each step writes its database or DEF (``6_1_eco2_edit.odb``,
``6_2_eco2_route.def``, ``6_3_eco2_joined.def`` and ``6_final.odb``). The
edit repeats byte for byte at four threads (two runs at 64 entries gave
the same final database, DEF and netlist).

Timing
------

Every D pin kept over 280 ps of setup slack, so the two-gate chains have
ample time. Hold at the D pins rose, since the new paths are longer. The
worst slack of the whole layout moved by under 3.1 ps.

.. list-table:: Slack at the eight D pins, released to ECO 2 (flow timing)
   :header-rows: 1

   * - Figure
     - 64 entries
     - 96 entries
   * - Setup at the slow corner, least of the eight
     - 394.0 to 313.5 ps
     - 474.7 to 280.6 ps
   * - Hold at the fast corner, least of the eight
     - 49.7 to 60.4 ps
     - 35.1 to 50.1 ps
   * - Worst setup slack of the layout
     - 21.1 to 18.1 ps
     - 12.9 to 13.3 ps
   * - Worst hold slack of the layout
     - 8.1 to 9.3 ps
     - 10.2 to 10.2 ps

The first edit took its counters from clusters up to 30 um away and
loaded the weak inverter that drives counter 5's carry chain with a long
tap, which cost 25 ps on that chain and missed setup by 3.7 ps at 64
entries. The AO22 stand-in keeps every term in the nearest clusters, and
the nets of each role are picked by distance from the spare.

Frozen goals
------------

The ECO 2 levels' sign-off configurations hold the edit to these goals.
Cells added, removed, moved and resized are 0, because the edit only
connects cells that are there. Nets rerouted may be at most the nets that
the edit names: 51 at 64 entries and 52 at 96 (18 new nets from the spare
outputs, the eight released D nets, the tie nets of the used inputs and
the nets that gain loads). The ``[frozen]`` table keeps ports, pins, pin
order, outline, base layers and clock tree. Its ``layers`` key names the
layers whose wiring must stay as released, which are V4 and every layer
above, so that wiring may change on M1 to M4 and V1 to V3 alone.
