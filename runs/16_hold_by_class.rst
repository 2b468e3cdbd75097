Hold at the fast corner by class
================================

The block's clock passes 19 clock gates. The two thread slice gates and the three writeback port gates sit near the
root, so most registers are gated, and only 216 clk registers and the 51 rp_clk registers run free. This run sorts
every hold endpoint of the final layout by where its two clock pins hang in that tree, to see which branch the fast
corner's hold rests on.

``flow/hold_report.tcl`` does the sorting. It loads the fast libraries alone, as sign-off does, reads the final
database and the parasitics that the finishing stage extracted from it, reads the SDC after them, and times one mode
in each session. Each endpoint's worst hold path is put in a class from its two ends and from the first clock gate
above each clock pin. An input port launches at the register that the SDC takes as the mean clock arrival (the
reference pin), so that register's gate counts as the launching one. The report lists the classes, the clock pins
below each gate with their early and late arrivals, and the 20 worst paths with their arrivals, gates and leaf
buffers, and it writes every endpoint to a table for comparison. The layout tool runs it like the other stage
scripts, once with ``SIGNOFF_MODE=func`` and once with ``SIGNOFF_MODE=shift``, and it stops with an error on any other
mode or when the final parasitics are missing. The reports are ``build/flow/reports/6_hold_MODE_fast.rpt`` and
``.tsv``. A mode takes about five seconds.

Classes on the final layout
---------------------------

The layout is the shared build of 860022d, whose DEF is byte for byte the one of the last full sign-off in the
shared build folder. Slacks and arrivals are in ps. Launch is the early arrival at the launching clock pin and capture
the late arrival at the capturing one, both of the worst path in the class:

=========================  =========  ========  =====  ======  =======  ==============================================
Class                      Endpoints  In the    Worst  Launch  Capture  Gates of the worst path
                                      worst 20
=========================  =========  ========  =====  ======  =======  ==============================================
Input port                 1,333      20        5.4    116.5   139.7    thread 1 slice gate to port 0 gate
Scan shift (SI pins)       6,364      0         10.4   116.5   141.5    thread 1 slice gate to thread 0 slice gate
Free-running               129        0         21.8   61.9    70.9     none (rp_clk)
Gated, two gates           118        0         23.3   119.6   139.2    snoop gate to thread 0 slice gate
Register file inputs       684        0         31.2   120.3   141.0    port 1 gate to a thread 1 bank write gate
Free-running to gated      122        0         32.4   120.9   139.1    none to the register file counter gate
Gated, one gate            4,677      0         36.1   118.3   138.5    check gate
Output port                171        0         43.6   119.0   138.9    check gate to thread 1 slice gate
Gated to free-running      5          0         102.4  119.3   141.8    check gate to none
=========================  =========  ========  =====  ======  =======  ==============================================

Shift mode gives the same table to 0.1 ps. The scan mux is inside the flop cell, so the case value of scan_en
reaches no timing arc outside the clock gates, and both modes time the same D and SI checks. The SI checks are
counted as scan shift in both modes.

Against the sign-off of the same DEF, endpoint by endpoint, the worst slack is 5.39 ps here and 5.40 ps there. Of the
825 endpoints under 20 ps in either, 764 agree within 1 ps, 54 within 3 ps, and 7 input ports read 8 to 10 ps lower
here (``wb1_tag``, ``wb2_tag`` and ``fl*_pos`` into their registers). Output ports read 12 ps lower here on average,
which was not looked into, since that class is 43 ps clear.

Cause
-----

The gated and free-running registers arrive within 5 ps of each other at the fast corner (early means 116.7 and 121.4
ps in the finishing stage's clock report), and no path between them comes within 32 ps, so the risk that the
requirements name is not what binds here. Hold binds on input ports, and among those on four branches. Of the 171
input endpoints under 10 ps, 157 are captured behind the three writeback port gates (57, 44 and 38) and the check gate
(18):

===============================  =====  ===========  =========  ===========
Gate                             Pins   Early mean   Late mean  Worst hold
===============================  =====  ===========  =========  ===========
thread 0 slice                   2,273  115.5        137.3      10.4
thread 1 slice                   2,273  115.1        137.0      13.7
writeback port 0                 312    122.8        143.8      5.4
writeback port 1                 312    120.8        141.5      6.0
writeback port 2                 312    121.4        142.1      5.7
check                            285    119.6        139.8      6.4
===============================  =====  ===========  =========  ===========

The slice gates hold 4,546 of the 6,400 clk pins, so the mean clock arrival, and with it the reference pin
(``g_thread[1].u_slice.allocated[30]``, 116.5 ps), lies in their branches. The port and check gates are ICGx3 cells
hung from ``clkbuf_leaf_1_clk`` and ``clkbuf_leaf_2_clk``, one buffer below the slice gates, and their outputs switch
at 77 to 78 ps against 64 to 67 ps for the slice gates. Their registers arrive 5 to 8 ps after the reference, so an
input into them sees that much more skew than an input into an average register. Hold repair padded these paths,
and the padding stopped at 5.4 ps because of a second cause in the flow.

The tree, global-route, routed-repair and finishing stages read the SDC before the parasitics of their own wires.
The port budgets' reference pin is the register nearest the mean arrival when the SDC is read, so the finishing
stage took ``u_search_input.search_st_pos[0]``, chosen on unextracted wires, which came 122.3 ps at the fast corner
against the 116.8 ps of the register nearest the mean on extracted wires. The routed repair read the SDC in the same
order. Input hold read 5.8 ps better in the flow than at sign-off: the routed repair and the finishing report saw
11.2 ps where sign-off sees 5.4 ps, and the repair's 10 ps margin was not kept. In a session that loads both corners
and reads the SDC again after the parasitics, the worst hold is 5.7 ps, so loading both corners is not the cause.

Fixes tried
-----------

Each trial started from the shared build's placement with the flow of 860022d, in a trial folder of its own outside
the checkout. A control run with no change gave the shared build's DEF byte for byte. Hold is the
fast corner's worst from ``flow/hold_report.tcl``, and sign-off's figures are from ``signoff run --only slack`` on the
trial's DEF (for the control, the full sign-off of the same DEF). Insertion is the latest clk pin at the slow corner
in the finishing stage's clock report:

===============================  ====  =========  ==========  =======  =======  =========  =====
Trial                            Hold  Sign-off   Sign-off    Hold     Clock    Insertion  Area
                                 (ps)  hold (ps)  setup (ps)  buffers  buffers  (ps)       (um2)
===============================  ====  =========  ==========  =======  =======  =========  =====
Control                          5.4   5.40       28.8        2,215    205      238.3      8,485
Port and check gates to ICGx8DC  4.8   -          -           -        -        -          -
Their leaf buffers to BUFx24     2.0   -          -           -        -        -          -
Tree skew bound 10 or 20 ps      10.3  -          -           1,958    304      273.1      8,475
SDC read again in routed repair  9.8   8.55       28.8        2,302    205      238.3      8,493
Also in global-route repair      8.2   8.78       28.3        2,211    205      237.9      8,493
===============================  ====  =========  ==========  =======  =======  =========  =====

The two resizing trials changed the cells of the routed database and were timed on its old wires. A larger gate
moved its registers 1 ps earlier and the worst path by 0.3 ps, while another path fell to 4.8 ps. Larger leaf
buffers loaded the buffer above them and made the branch later. Neither was taken further.

The tree's skew bound of 30 ps lets the builder leave the port branches 5 to 8 ps after the slice branches. A bound
of 10 or 20 ps gave the same tree, with every gate's registers within 7 ps of each other, 10.3 ps of hold and 257
fewer hold buffers. It costs 35 ps of insertion delay at the slow corner, which is already over the specification's
150 ps, and 1.1 ps of the flow's setup slack. It is not proposed for that reason.

The routed repair now reads the SDC again after each extraction, so it times input hold from the register that
sign-off takes. It found 157 endpoints under its 10 ps margin, where it had found one, and added 88 hold buffers. The
detailed router left no violation, setup and the clock tree did not change, and sign-off's fast-corner hold rose from
5.40 to 8.55 ps in both modes::

    PASS  slack        42 of 42 items passed, 681 s
    figures: period_ns=1.111 setup_slack_ns=0.028821 hold_slack_ns=0.00855

The worst path at sign-off is then ``scan_in[1]`` into the SI pin of ``g_thread[0].u_slice.mask[255]`` at 8.55 ps,
which this report reads as 10.4 ps. The difference is mostly the reference pin. Sign-off's own extraction puts it at
``g_thread[0].u_slice.line[695]`` (117.9 ps), and this report's reading of the finishing stage's parasitics at
``allocated[30]`` (116.5 ps). The input port class is at 9.4 ps and above at sign-off.

Reading the SDC again after the global-route estimate as well lets the earlier repair pad the right paths. The
routed repair then found 5 endpoints under its margin and added 2 buffers, and the layout ends with 4 fewer hold
buffers than the control, 8.78 ps of hold at sign-off and 0.6 ps less setup slack. Here both readings name the same
worst path (``wb2_data[22]`` into ``u_datapath.g_port[2].payload_q[68]``, 8.18 ps in this report and 8.78 ps at
sign-off), and of the 703 endpoints under 20 ps, 637 agree within 1 ps and 3 differ by more than 3 ps. Estimating the
wires before the tree stage reads the SDC again changed nothing in the layout. That trial also read the SDC again in
the finishing stage, whose hold figure then became 9.5 ps, 0.7 ps from sign-off's.

Open points
-----------

Only the routed repair reads the SDC again in the committed flow. The global-route stage still counts input hold from
a reference pin chosen before its estimate, and the finishing stage's hold figure is still 5.8 ps better than
sign-off's on the control layout, for the same reason. Placement is not affected, because the budgets have no
reference pin before the tree. The input ports and output ports that this report reads lower than sign-off were not
traced to their wires. The register file's clock pins are counted with the gates above them, and only the first gate
above a pin names its branch. The port branches stay 5 to 8 ps after the slice branches. No change to the tree was
found that evens them without more insertion delay.
