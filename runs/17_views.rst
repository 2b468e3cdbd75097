Hand-off views
==============

``make views`` writes the views that chip integration takes from the final layout, and ``make views-check`` reads
them back as the integrator will. The figures below come from the views of the final database in ``build/flow``
whose SHA-256 begins ``b8f1064e``, which the flow of commit f8466d2 built (its stage stamps match that commit's
scripts). The views were written by the scripts of commit 0a23beb, from a copy of that database. Two earlier layouts
were checked as well, at the end of this record.

=====================================  ============================  ==========================================
View                                   Session                       Source
=====================================  ============================  ==========================================
``ibaneta_lq.gds``                     none                          ``6_final.gds`` moved onto the die
``ibaneta_lq_nominal.spef``            layout                        the kit's one extraction model
``ibaneta_lq.lef``, ``ibaneta_lq.v``   layout                        abstract moved onto the die, netlist
``ibaneta_lq_{SS,TT,FF}.lib``          one a corner                  functional constraints without drivers
``ibaneta_lq_{func,shift}.sdc``        one a mode, slow libraries    the constraints of the mode, as read
``build.txt``                          none                          commit and SHA-256 of database, DEF, GDS
=====================================  ============================  ==========================================

The kit's extraction rules (``rcx_patterns.rules``) hold a single model, so there is one SPEF, named ``nominal``,
and every corner reads it. The functional session also writes a report of every port's worst path at the slow corner
and the clock latency, into the flow's report folder, for the check.

Abstract outline
----------------

Run on the abstract as the layout tool writes it, the check failed::

    check_views: die 134.492 x 134.600 um at (0.038, 0.200), abstract 134.530 x 134.800 um
    check_views: size: FAIL, 1 problem(s)
      SIZE 134.53 BY 134.8 differs from the die, 134.492 by 134.600
    check_views: edge: FAIL, 676 problem(s)
      al0_ready: on no edge, the interface gives south
    check_views: obstruction: FAIL, 7 problem(s)
      M1: the obstructions leave part of the outline open

The floorplan's die starts at (0.038, 0.200) um, and the abstract writer sizes the macro from the origin, so every
west and south pin (676) stood 38 nm or 200 nm inside the outline, and the outline held a strip along the west and
south edges that the die does not, without obstructions.
``flow/views.tcl`` now moves every shape of the abstract by the die's corner and sizes it as the die.

The first version left the GDS in the layout's coordinates and put the offset into ``FOREIGN`` (-0.038 -0.2), as the
offset of the GDS cell's origin from the macro's. The check then places the block in a one-instance parent DEF and
reads it with KLayout's LEF and DEF reader, the GDS standing in for the macro, as a GDS merge does. The reader applied
the offset with the opposite sign::

    check_views: merge: FAIL, 1 problem(s)
      placed at (10.0, 20.0), the GDS spans (10.076, 20.400) to (144.568, 155.000), not the outline's (144.492, 154.600)

Since readers differ in that sign, ``make views`` now moves the GDS by the die's corner too, with KLayout, and the
abstract keeps ``FOREIGN`` at the origin. The check compares the GDS's extent and pin labels with the abstract, and
repeats the placement::

    check_views: size: pass, 134.492 x 134.600 um, FOREIGN at the origin
    check_views: ports: pass, 856 signal pins, as the interface lists them
    check_views: edge: pass, 600 west, 94 east, 86 north, 76 south
    check_views: layer: pass, west M4 and M6, east M4 and M6, north M5 and M7, south M5 and M7
    check_views: supply: pass, VDD and VSS on M8, 26 straps
    check_views: obstruction: pass, obstructions over the whole outline on M1, M2, M3, M4, M5, M6, M7, M8
    check_views: gds: pass, GDS extent is the outline, and every one of 858 pins has its GDS label inside its abstract shape
    check_views: merge: pass, placed at (10.0, 20.0) through the abstract, the GDS covers the outline exactly

The check takes the pins and their edges from the port tables of the interface document (856 pins, the letters P, S
and T expanded) and the layers from the pin rule of the specification. It was seen to fail on
``tests/cases/views_bad``, a 110-line copy of the abstract with six pins, in which the size, a pin's edge, a pin's
layer, a pin's direction, the layer of ``VDD`` and the M3 and M5 obstructions were edited. ``--expect-fail`` names
the checks that must fail, and the run passes only if each of them did::

    check_views: edge: FAIL, 1 problem(s)
      wb0_valid: on no edge, the interface gives west
    check_views: layer: FAIL, 1 problem(s)
      al0_valid: on M4, the south edge takes M5 and M7
    check_views: supply: FAIL, 1 problem(s)
      VDD: on M7, expected M8 alone
    check_views: obstruction: FAIL, 2 problem(s)
      M3: no obstruction
      M5: the obstructions leave part of the outline open
    check_views: PASS, the bad case failed size, ports, edge, layer, supply, obstruction as expected

Port drivers
------------

The constraints put ``BUFx4_ASAP7_75t_R`` on every input, the clocks included, and have no mode or variable that
leaves the drivers out. The timing-model sessions therefore read them with ``set_driving_cell`` made a no-op, and
every other line as sign-off reads it. The constraints, and so every timing that sign-off sees, are unchanged. With
this layout tool the drivers made no difference: the slow model written with them was byte for byte the one written
without them. OpenROAD's model writer, run on the DEF of the same layout with the same SPEF, did count them:

==============================  ===============  ============  ==========
Slow model, 20 ps clock slew    Without drivers  With drivers  Difference
(ps)
==============================  ===============  ============  ==========
``clk`` clock tree, earliest    182.9            192.6         9.7
``clk`` clock tree, latest      215.6            227.0         11.4
``rp_clk`` clock tree, latest   99.3             110.9         11.6
``wb0_ready`` clock to output   642.3            653.7         11.4
``rp_ack`` clock to output      308.1            319.7         11.6
==============================  ===============  ============  ==========

So the drivers stay out, in case the views are written by another tool.

Timing model against the block's own timing
--------------------------------------------

The check compares every port's arc in the slow model with the worst path of that port in the block's own timing,
which has the sign-off constraints with their drivers, at the slow corner on the extracted SPEF. It reads the model
at the slews of that path and at an output load of 4 fF plus the model pin's capacitance. The ports with the largest
figures on each edge, for each check and clock, in ps (``rp_`` and ``scan_in[7]`` on ``rp_clk``, the rest on
``clk``):

=====  ===============  ================  ==========  ======  =====  =========  ==========
Edge   Check            Port              Own timing  Driver  Model  Predicted  Difference
=====  ===============  ================  ==========  ======  =====  =========  ==========
West   setup            ``rrq_ready``     320.6       4.2     324.3  320.1      0.5
West   setup            ``wb2_valid``     278.1       4.2     282.6  278.4      -0.3
West   clock to output  ``wb0_ready``     678.6       5.8     641.4  679.3      -0.7
West   clock to output  ``wb2_ready``     673.4       5.8     636.2  673.8      -0.4
North  setup            ``st0_valid``     209.0       4.2     213.6  209.4      -0.4
North  setup            ``sn_valid``      190.8       4.2     194.5  190.3      0.4
North  clock to output  ``sn_ready``      674.0       5.8     637.0  674.7      -0.7
North  clock to output  ``st0_ready``     646.6       5.8     610.9  647.2      -0.6
South  setup            ``rt1_valid``     270.3       4.2     274.1  269.9      0.3
South  setup            ``fl0_pos[0]``    269.0       4.2     273.7  269.5      -0.5
South  clock to output  ``cl0_valid``     589.6       5.8     556.5  590.1      -0.5
South  clock to output  ``rt1_ready``     584.4       5.8     551.6  585.0      -0.6
East   setup            ``rp_addr[3]``    36.4        4.3     41.3   37.0       -0.6
East   setup            ``scan_in[7]``    69.3        4.3     73.5   69.2       0.1
East   setup            ``scan_in[0]``    25.0        4.2     29.1   25.0       0.1
East   clock to output  ``rp_rdata[26]``  483.3       6.0     454.9  483.6      -0.3
East   clock to output  ``scan_out[1]``   545.7       5.8     514.6  546.2      -0.5
=====  ===============  ================  ==========  ======  =====  =========  ==========

Setup is how long before the clock edge at the clock pin a change must reach the port, and clock to output is the
latest arrival at the port after that edge. The prediction is the block's own figure as the model gives it, and the
difference is the own figure less the prediction. The two differ in three ways, which the prediction undoes:

* The block's own timing adds the clock port's assumed driver (4.2 ps to the capture clock, 5.8 ps to the launch
  clock with the late derate), which the model leaves out.
* The model's setup checks contain the block's 5% derates, but its delays contain none, since the timer that reads
  it derates them as it derates the parent's cells. The prediction multiplies a delay by the late derate of 1.05.
* An output pin of the model carries the capacitance of the block's own wire to the pin (0.18 to 1.67 fF), which the
  parent's timer adds to the outside load. Read at 4 fF alone, the prediction fell short by up to 4.8 ps.

Over all 823 ports with a path, the block's own timing less the prediction lay between -1.0 and 0.6 ps, against a
tolerance of 3 ps::

    check_views: west setup: 521 ports, own less predicted from -0.4 to 0.5 ps
    check_views: west output: 79 ports, own less predicted from -0.7 to -0.2 ps
    check_views: east setup: 20 ports, own less predicted from -1.0 to 0.6 ps
    check_views: east output: 41 ports, own less predicted from -0.6 to -0.2 ps
    check_views: north setup: 83 ports, own less predicted from -0.4 to 0.4 ps
    check_views: north output: 3 ports, own less predicted from -0.7 to -0.6 ps
    check_views: south setup: 28 ports, own less predicted from -0.5 to 0.5 ps
    check_views: south output: 48 ports, own less predicted from -0.6 to -0.2 ps
    check_views: clk insertion at 18.3 ps slew: model 188.8 to 220.5 ps, own timing 183.4 to 237.9 ps with derates and the driver's 4.2 ps
    check_views: model: pass, 823 ports within 3.0 ps of the block's own timing

The insertion delay of ``clk`` differs for other reasons. The model's clock tree path runs to the flops, without
derate or driver. The block's own timing applies the early derate of 0.95 to the earliest arrival and the late derate
to the latest, adds the driver, and finds its latest clock pin at a register file's ``rclk``, which the model's path
leaves out. On the layout ``ce888e13`` below, a trial without derates read 192.6 to
227.0 ps for the same pins, with the driver's 4.4 ps, which brings its earliest arrival to that model's 188.3 ps. The
models give these insertion delays at a clock slew of 20 ps:

========  =====================  ====================
Corner    ``clk`` (ps)           ``rp_clk`` (ps)
========  =====================  ====================
SS        189.3 to 221.0         100.3 to 105.6
TT        143.6 to 167.7         78.3 to 82.8
FF        117.8 to 139.7         65.2 to 69.4
========  =====================  ====================

Every one of the 171 outputs is faster at each faster corner in the three models. The check demands this because a
model written with several corners loaded takes the slow corner's clock-to-output. Both constraint files hold their
mode's ``clk`` period (1,111 ps and 10 ns), the case of ``scan_en`` (0 and 1) and the port drivers.

Other layouts and a clean checkout
----------------------------------

The abstract's fault, the first version with the ``FOREIGN`` offset and the trials with and without drivers were run
on the layout ``ce888e13`` of "Sign-off from a clean checkout", which ``build/flow`` held earlier. A clone of commit
8073b4e rebuilt that same database from an empty flow folder (its GDS differed only in the dates of its library and
structure records), and its views passed the checks of that version. A clone of commit 0a23beb, whose routed repair
reads the constraints again, rebuilt the layout from an empty flow folder with ``make gds``, ``make views`` and
``make views-check`` in 4.5 minutes at three layout threads, and gave the database ``f75b4538``. The views check
passed on all three layouts:

==========  ============  ===============  =====================  ==================================
Database    Scripts       Checks           ``clk`` insertion, SS  Own timing less prediction
==========  ============  ===============  =====================  ==================================
ce888e13    0a23beb       12 passed        188.8 to 221.4 ps      -1.7 to 0.9 ps
f75b4538    0a23beb       12 passed        188.8 to 221.4 ps      -1.7 to 0.9 ps
b8f1064e    0a23beb       12 passed        189.3 to 221.0 ps      -1.0 to 0.6 ps
==========  ============  ===============  =====================  ==================================

From the clone of 0a23beb::

    check_views: views of commit 0a23beb
    check_views: views of f75b453882699a58fca2f6c7784f894f7528d0cf28b42df61ab42aaa84342b46  6_final.odb
    check_views: merge: pass, placed at (10.0, 20.0) through the abstract, the GDS covers the outline exactly
    check_views: model: pass, 823 ports within 3.0 ps of the block's own timing
    check_views: PASS, 12 checks

``make views`` alone takes about 80 seconds. The port figures move by up to 50 ps between these layouts (``st0_valid``
setup 154.4 ps on ``ce888e13`` and 209.0 ps on ``b8f1064e``), so the port table above belongs to ``b8f1064e`` only.

Not checked
-----------

* No parent design read the views beyond the check's one-instance DEF in KLayout. The parent's own place and route
  and its timer were not tried on them.
* Only the slow model was compared with the block's own timing, and only its setup and clock-to-output arcs. Hold
  arcs, the typical and fast models (beyond the order of their clock-to-output) and the minimum clock tree path at
  other corners were not compared.
* The models are of the functional mode only. The shift mode's port timing is only in ``ibaneta_lq_shift.sdc``.
* The model writer warns that it leaves out exceptions with ``-through`` or ``-to``. The constraints' exceptions of
  that kind lie between the block's own registers, so no port arc should depend on them, but this was not traced.
* The SPEF of the views was not compared with the parasitics that sign-off extracts for itself.
* The written constraints tie the port delays to the register nearest the mean arrival at the slow corner. Sign-off
  chooses that register in each corner's own session, so at the typical and fast corners it can be another one.
* The abstract has no antenna figures, and the register files are empty cells in the GDS.
