ECO 2
=====

ECO 2 makes a clearing write keep the events of its edge, as a metal-only change of release 1.5's base layouts with
their spare cells. The specification, section "ECO 2: a clearing write keeps the events of its edge", gives the
logic, the edit table and the method. The figures below come from ``make ECO=2 signoff`` and ``make SIZE=96 ECO=2
signoff`` with ``--record`` in the working checkout at commit bf8e262, whose sign-off configurations, flow and
patched bench are those of commit 0cf644e, and from the edit's own reports in ``build/eco2/flow*/reports``. Both
levels end in SIGNOFF PASS, 29 checks passed each, and every project check passed at both sizes (idle ratio 4.92% and
4.30%).

Edit table
----------

The function search over 8,192 patterns found every net that the terms need except a write condition apart from
the reset and the sum of the two corrected-error flags, at both sizes. The planner then chose 18 gates at each size:

========================  =================================  =================================
Counter                   64 entries                         96 entries
========================  =================================  =================================
0 to 5, bit 0             NOR2 or AND2, then AO21 or AO22    NOR2, then AO21 or AO22
``ECC_CORRECTED``         AND2, NAND2, OA21, NOR2, 2 AO21    AND2, NAND2, OA21, NOR2, 2 AO22
Spares used               18 in spare_r2c4 and spare_r1c4    18 in spare_r0c0 and spare_r1c0
Largest cluster distance  16.8 um                            18.6 um
Nets named by the edit    51                                 52
========================  =================================  =================================

Each of the nets named is one of the 18 new nets on a spare output, the eight released D nets and the eight tie
nets whose used inputs were taken off them (the 16 nets unrouted first), or one of the 17 nets (18 at 96) that
gained a load and kept its wires::

    eco2: spares used 18, nets rerouted 51, of them unrouted first 16
    eco2: counter 0: nor2x1 spare_r2c4_nor2x1_10 (NOR2x1_ASAP7_75t_R) inputs A net3572, B _01232_, output eco2_spare_r2c4_nor2x1_10
    eco2: counter 0: ao21x1 spare_r2c4_ao21x1_19 (AO21x1_ASAP7_75t_R) inputs A1 eco2_spare_r2c4_nor2x1_10, A2 _19743_, B _19756_, output eco2_spare_r2c4_ao21x1_19

The edit's log lifts and sets ``dont_touch`` for each used spare and the tie nets of its inputs, 36 lines each way at
each size, for example::

    eco2: dont_touch lifted from spare_r2c4_nor2x1_10
    eco2: dont_touch lifted from net spare_r2c4_low1
    eco2: dont_touch set on spare_r2c4_nor2x1_10
    eco2: dont_touch set on net spare_r2c4_low1

Routing
-------

The first routing, incremental on the released database with the layers set to M2 to M4, rerouted whole nets that
gained a load, moved M5 to M7 wires of several of them and moved three neighbouring nets (59 nets changed). Two
trials on the released database without that limit did no better: detailed routing alone changed 20 nets that the
edit does not name, and an incremental route with the new nets held to M2 to M4 changed two, with wires from V4 to
M7 in both. The edit therefore routes in a scratch design in which every
other wire is a fixed special wire, and each net that gains loads is joined on one of its own M2 to M4 segments.
The router's own check of the joined wiring then found no violation, and neither did the antenna check::

    eco2: drc_markers 0
    eco2: antenna_violations 0
    eco2_routes: nets: 54128, 51 changed, 0 of them not named by the edit
    eco2_routes: PASS

Two joins at 96 entries first left an overlap where the router had laid a tap along the joined segment and past its
end; the join now keeps only the part of such a wire beyond the segment, and the check is clean at both sizes. The
edit repeats byte for byte at four threads: two runs at 64 entries gave the same final database (``947a45e5``), DEF
and netlist, and ``make signoff`` rebuilt the same database again at both sizes (``43bcc226`` at 96).

Timing
------

Slack at the eight D pins, from the edit's flow timing on the released and the edited extracted wires:

==============================  ==========================  ==========================
Figure                          64 entries                  96 entries
==============================  ==========================  ==========================
Least setup slack of the eight  394.0 to 313.5 ps           474.7 to 280.6 ps
Least hold slack of the eight   49.7 to 60.4 ps             35.1 to 50.1 ps
Worst setup slack (flow)        21.1 to 18.1 ps             12.9 to 13.3 ps
Worst hold slack (flow)         8.1 to 9.3 ps               10.2 to 10.2 ps
Setup slack, sign-off           21.7 ps (release 1.5 21.8)  13.5 ps (release 1.5 13.7)
Hold slack, sign-off            8.5 ps (release 1.5 8.5)    9.3 ps (release 1.5 9.3)
==============================  ==========================  ==========================

The first edit took its counters from clusters up to 30 um away and put a 30 um tap on the inverter that drives
counter 5's carry chain, which lost 25 ps on that chain and missed setup by 3.7 ps at 64 entries. The AO22 stand-in
keeps every term in the nearest clusters, and each role's net is picked by its distance from the spare.

Checks
------

Sign-off's frozen check found no cell added, removed, moved or resized, and 51 and 52 nets rerouted, each the
goal's bound. The mask comparison at 64 entries::

    mask_report: pass held layers: 37 layers held, every one the same
    mask_report: pass texts: every text the same on every layer
    mask_report: pass edit layers: M2 drawing 20/0 (175 polygons, 1.24880 um2), V1 drawing 21/0 (150 polygons, 0.04860 um2), V2 drawing 25/0 (245 polygons, 0.07938 um2), M3 drawing 30/0 (174 polygons, 5.05820 um2), V3 drawing 35/0 (128 polygons, 0.05530 um2), M4 drawing 40/0 (60 polygons, 1.70242 um2) changed

The spare check with the edit's list::

    spare_check: pass used spares: 18 listed in 2 clusters (spare_r1c4 spare_r2c4), every input off the tie nets and every output on a net with other pins
    spare_check: pass inputs tied: 1876 of 1876 inputs of unused spares on a tie net of their cluster
    spare_check: pass radius: largest distance 24.08 um from the site at (52.893, 132.165) um to spare_r4c1, limit 40 um
    spare_check: largest distance to a complete cluster 48.49 um, from the site at (132.003, 54.675) um to spare_r3c4, over the 23 of 25 clusters with no cell used, beyond the spare radius of 40 um

The last line is printed and not judged. After the edit the sites in the die's east corner lie up to 48.49 um from a
cluster that still has every cell of the plan (47.30 um at 96 entries), beyond the 40 um radius, so a later fix
there would reach farther or use the cells that the two used clusters still hold.

The proof against the released netlist passed at both sizes, and its three cases on edits in new cells gave their
answers::

    equiv_eco2: PASS, equal to the reference everywhere, and to the released netlist but at the changed next states

The patched bench's counter write run passed all 57 cases on the edited netlist in four-state simulation at both
sizes, and under the released rule failed in exactly the eight changed cases (``make ECO=2 eco2-netlist`` and
``eco2-netlist-released-rule``). Release 1.5's bench, all 12 runs, passes on the edited netlist
in four-state simulation at both sizes (``tb/run_bench.py --four-state --netlist`` of the released tree, 12 of 12 in
33.5 s at 64 entries), and on the ECO 2 RTL, since none of its runs writes a counter at an event's edge. The cases
in which the released rule fails are therefore those of the counter write run above, exactly the eight whose outcome
changed: ``at_event`` of each of the seven counters and ``two_errors`` of ``ECC_CORRECTED``.

.. image:: layout_eco2.png
   :alt: Routed layout at 64 entries, ECO 2, the used spares marked
   :width: 360px

.. image:: layout_96_eco2.png
   :alt: Routed layout at 96 entries, ECO 2, the used spares marked
   :width: 360px

Open
----

- The counter write run is not in the design description's list of runs, which sign-off caps at twelve, so sign-off's
  gate simulation does not run it. It runs in the ECO 2 levels' extra bench, in CI on the RTL, and in ``make ECO=2
  signoff`` on the edited netlist.
- A reset that does not win is not visible at the ports, because the reset lasts more than one edge and also clears
  the event flops; only the proof against the released netlist sees it.
- The AO22 stand-in takes four of the eight AO21 places at each size, which the plan names as one AO21 a bit.
