First synthesis
===============

The first synthesis of the whole block sets the sizing parameter. The RTL was the working tree of 14:38 UTC on
2026-12-20 (the last RTL commit then was 618d332, and the datapath was not yet functionally complete), synthesized
with ``make synth`` at the slow corner with RVT and LVT cells and the functional constraints, once for each legal value
of ENTRIES_PER_THREAD. The value was overridden for synthesis only.

======  ========  =======  =====  ======================  ======  ==========  ======  ========================
EPT     Cells     Buffers  Ties   Without buffers, ties   Flops   Inverters   Macros  Area (um2)
======  ========  =======  =====  ======================  ======  ==========  ======  ========================
64      42,695    94       2      42,599                  6,208   7,582       12      6,702
96      60,652    294      2      60,356                  8,328   10,474      18      9,581
128     82,226    507      2      81,717                  10,440  13,400      24      12,688
======  ========  =======  =====  ======================  ======  ==========  ======  ========================

The planned size is about 48,000 cells. At 96 entries a thread the block comes out 26% over it and at 64 entries 11%
under it, so 64 is the nearest legal value. About one inverter comes with every flop: the kit's flops drive only QN,
and synthesis keeps each register in the polarity of the RTL so that sign-off can pair it by name, so the value is
inverted back after the flop.

Timing
------

Synthesis's own layout estimate calls the 1111 ps clock met at every size (14 ps to spare at 96). The plain timing
report, with ideal clocks and wire loads by fan-out and no repair, is worse::

    worst slack -169.2612          (EPT 96)
    total negative slack -36194.3985

    Endpoint u_datapath.g_thread[0].g_bank[0].u_bank.u_line.u_macro/raddr_in[0], slack -169.2612
    Startpoint g_thread[0].u_thread.rd_start_q$_SDFF_PP0_/CLK, rising edge of clk

The worst groups at 96 are the bank read address from the re-read start (-169 ps, 45 macro pins), the flush inputs
into the credit count and tail (-149 ps) and the entry field writes from the writeback index (-129 ps, 300 ends). At
64 and 128 the worst end is the D pin of a bank read clock-gate latch from the same re-read start (-253 ps and
-617 ps), which grows with the bank count. These are the first paths to shorten in the RTL. The estimate's latest path at 128 is
the synchronized reset gating cl1_valid after its flop.

What was not checked
--------------------

These counts come from RTL that was still changing. They are to be repeated once the datapath is complete and before
the parameter is frozen. No placement was run on these netlists.
