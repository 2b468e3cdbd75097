Floorplan at 96 entries
=======================

The derivative holds 96 loads a thread in three banks of 32, so the datapath has six banks and 18 register files.
Its synthesis at commit 2abcd4d gave 63,070 cells (8,570 registers) and 8,979.0 um2 of cells with the flops counted
at their scan twins' size, and the 18 macros take 1,838.6 um2. At the specification's 46% starting utilization
``flow/floorplan.tcl`` sizes the core at 153.36 um square, and the die at 158.36 um square (25,077.9 um2), which is
the outline that the 96-entry limits give.

Data flow and placement
-----------------------

Every signal pin of the register file is an M4 pin on its west edge, so the columns face west, toward the pins that
feed them. The writeback, re-read request and re-read response ports enter on the west edge and are registered
there: the three writeback port registers (the crossbar's input stage, with the bank number that each tag selects),
the re-read request registers and the response and corrected-data registers sit in the west strip. The strip is
sized from those cones (1,410.7 um2 of cells at a density of 0.5, 18.4 um wide). From the strip the words go east
into the banks. East of the columns the two compare slices fill the core above the south band, which takes the
select, allocation, retirement and clear logic over the south pins, as in the specification's floorplan.

Three columns hold one bank number each, bank 0 nearest the strip, with thread 0 above thread 1 in every column, so
both slices see their banks at the same distance. The columns are 14.1 um apart with 8.1 um channels between them
for pin escape and hold buffers, and the 4 um gaps between macros put every macro pin on an M4 track.

.. code-block:: text

    floorplan: core 153.360 x 153.360 um, 568 rows of 2840 sites, utilization 46.0%
    floorplan: west strip 1410.7 um2 of cells over 18.40 um, channels 8.00 um (127 um2 of hold buffers a column)
    floorplan: column pitch 14.112 um, macro pitch 20.832 um, channel 8.078 um, gap 4.032 um
    floorplan: 18 macros placed with every signal pin on an M4 track

The layout was built with ``make SIZE=96 gds`` at commit 8bba3c9 into a work copy of the flow folder
(``build/flow96b``). Global routing left three gcells over capacity by one horizontal track, at the mouth of the
gap between the thread 0 and thread 1 macros of the first column (x = 28.5 um, y = 78 to 81 um). The router found
room there and left no violation (``5_2_route_drc.rpt``, 0 markers).

Bank paths
----------

``make SIZE=96 bank-paths`` (``flow/bank_paths.tcl``) walks back from the re-read request pins and the clear pins,
one register stage at a time, and times the worst path from each bank's register files into the stage that they
feed, at the slow corner on the extracted wires. The register files drive no port directly. The request's line,
offset and ROB fields are read from a bank into the request registers of the west strip, one stage from the pins.
The clears come from the thread logic, and a bank reaches them four stages back, through the corrected-data
registers.

=======  ====  ==========  ==========  ====================  ===================
Thread   Bank  East (um)   North (um)  To re-read request    To corrected data
=======  ====  ==========  ==========  ====================  ===================
0        0     26.5        78.7        582.2                 61.4
0        1     40.6        78.7        590.5                 66.1
0        2     54.7        78.7        503.1                 63.7
1        0     26.5        16.2        522.0                 134.6
1        1     40.6        16.2        555.7                 143.7
1        2     54.7        16.2        553.6                 130.7
=======  ====  ==========  ==========  ====================  ===================

Slacks are in ps. The farthest bank from the west pins, thread 0 bank 2, reaches its request register with 503.1 ps
and the request register reaches the pins with 246.7 ps. Toward the south pins the farthest banks are those of
thread 0, 78.7 um up. Their worst path into the corrected data has 61.4 ps. The stage that binds on the way to the
clear pins is the thread logic (35.1 ps into ``g_thread[1].u_thread.cl_pos_q[7]``), and the clear registers reach
the pins with 149.9 ps.

The west inputs that bind are the writeback ports, whose port registers compute the bank from the tag: 27.3 ps at
``u_datapath.g_port[2].bank_q[1]`` (a probe of the same database with ``find_timing_paths``).

Latency of every bank
---------------------

The bench's latency run at 96 entries measures each bank of both threads alone (``python3 tb/run_bench.py --design
design_96.json``)::

    LATENCY thread 0 bank 0 store_clear 4 reread_request 4
    LATENCY thread 0 bank 1 store_clear 4 reread_request 4
    LATENCY thread 0 bank 2 store_clear 4 reread_request 4
    LATENCY thread 1 bank 0 store_clear 4 reread_request 4
    LATENCY thread 1 bank 1 store_clear 4 reread_request 4
    LATENCY thread 1 bank 2 store_clear 4 reread_request 4

Every bank re-reads within 4 cycles of the marked load's retirement, against the limit of 5.

Checks on the placement
-----------------------

``make SIZE=96 floorplan-check`` passed 36 of 36 items (utilization, keep-outs, pin sides, macro orientation, eight
chains, layers), and ``make SIZE=96 early`` passed the early sign-off (lock and placement). ``make SIZE=96
scan-shift`` shifted 256 bits or more through each of the eight chains (seven of 1,216 or 1,217 flops on ``clk`` and
one of 47 on ``rp_clk``) with no mismatch.

What failed or went unchecked
-----------------------------

* The first layout at 96 entries (``build/flow96``, commit 67e6474) failed the sign-off's electrical check, because
  setup repair at placement took out the port buffer of ``fl0_valid``. The port buffers are kept from removal since
  commit 4b9c576.
* On that first layout the views check also found one port, ``fl0_pos[0]``, whose slow model was 9.0 ps more
  optimistic than the block's own timing (230.3 against 221.3 ps of setup, tolerance 3 ps). On the layout with the
  port buffers kept, every one of 823 ports was within 3 ps. The cause of the first difference was not isolated.
* No other arrangement of the 18 macros was built. Every bank path and every port path has positive slack at the
  slow corner, so the record gives no evidence that a different order of the columns would gain anything.
