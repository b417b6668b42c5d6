Layer RC paths
==============

The layer-RC check fails on the layout of the fourth full pass (commit
8175755) against the SS extraction of its whole sign-off run
(``build/signoff/record3``). The check was run again on that layout and
gave the same figures::

    3512 nets over 20 um: median capacitance error +5.6% (estimated against extracted), median absolute error 19.1%
    worst 1000 endpoints: slack difference median +3.5 ps, largest -47.2 ps at u_strip.g_bank[1].enable$_DFF_P_/D, limit 37.7 ps
    FAIL 10 of 1000 endpoints differ by more than 37.7 ps

``scripts/rc_paths.tcl`` reads the ten endpoints that differ most and times
the worst path of each under both parasitics, and each path again under the
other parasitics with the same pins and edges. It writes the routed length,
layers and vias of every net on those paths from the database wires, the
pin bounding box and the cell density around it. ``scripts/rc_paths.py``
adds the capacitance and resistance of each net from both SPEF files, the
coupling share of the extracted capacitance, and the delay of each stage
(the driving cell and its wire) under both::

    CHECK_LAYOUT=build/reproj_s3/final.odb CHECK_SPEF=build/signoff/record3/parasitics/SS.spef \
      CHECK_OUT=DIR $(PNR) scripts/rc_paths.tcl
    python3 scripts/rc_paths.py DIR

Endpoints
---------

A difference is the slack with the estimate minus the slack with the
extraction. The path taken is the estimate's worst where the estimate is
pessimistic and the extraction's where it is optimistic, so its own
difference is at least that of the endpoint. The other columns split the
path's difference into its parts.

.. csv-table::
   :header: endpoint, difference (ps), same path, data, launch clock, capture clock, CRPR, setup

   ``u_strip.g_bank[1].enable``, -47.2, -50.6, -56.9, -4.0, +8.9, +0.6, +0.7
   ``u_strip.g_bank[5].enable``, -45.5, -52.3, -53.2, -4.0, +5.3, +0.6, -1.0
   ``u_setup.base[9]``, +44.1, +49.5, +48.4, -6.0, +6.2, +0.9, 0.0
   ``u_setup.base[21]``, +44.0, +45.2, +46.2, -6.0, +4.5, +0.9, -0.5
   ``u_strip.g_bank[9].enable``, -43.0, -43.0, -43.8, -4.0, +6.4, +0.6, -2.2
   ``u_setup.base[18]``, +41.6, +47.9, +49.3, -6.0, +4.1, +0.9, -0.6
   ``u_strip.g_bank[7].enable``, -40.4, -42.4, -46.0, -4.0, +8.3, +0.6, -1.3
   ``u_strip.g_bank[4].address[10]``, -39.3, -39.3, -42.3, -4.0, +8.0, +0.6, -1.6
   ``u_strip.g_bank[5].address[10]``, -39.3, -39.3, -42.3, -4.0, +8.0, +0.6, -1.6
   ``u_strip.g_bank[8].enable``, -39.0, -39.0, -39.8, -4.0, +5.8, +0.6, -1.7

The difference lies on the data side. The clock tree is estimated 4 to 9 ps
late at the capturing register and 4 to 6 ps late at the launching one, so
the clock adds at most +5 ps, and against the strip paths it works in the
other direction.

Nets
----

The table holds the long stages of the strip paths, two spine nets of the
same length for comparison, and the slice-setup stages. ``path_nets.csv``
in the output folder holds all 109 nets of the twenty paths. Capacitance,
resistance and slew are given as estimate and extraction. The layer figure
is the net's capacitance from its routed length on each layer and its vias,
with the per-layer values of ``flow/tech/layer_rc.tcl``. The stage
difference is the estimated delay of the driving cell and its wire less the
extracted one. Density is the cell area over the free area in the pins'
bounding box.

.. csv-table::
   :header: net, driver, loads, HPWL (um), routed (um), layers, vias, cap (fF), layers (fF), coupling, res (ohm), slew at load (ps), density, stage (ps)

   ``net1326``, INVx2 SLVT, 1, 124.5, 124.5, M5 93%, 8, 17.7 / 10.9, 14.2, 7%, 2364 / 2598, 117 / 79, 0.07, +20.5
   ``net2960``, BUFx3, 1, 89.7, 89.5, M3 100%, 4, 12.8 / 6.8, 8.5, 0%, 1709 / 2871, 76 / 57, 0.00, +14.7
   ``net1327``, INVx3, 3, 83.8, 83.8, M6 52% M3 37%, 17, 11.9 / 11.4, 9.5, 56%, 1625 / 1966, 66 / 60, 0.03, +7.0
   ``net2961``, BUFx3, 1, 113.2, 113.0, M3 100%, 4, 16.1 / 8.6, 10.7, 0%, 2151 / 3605, 94 / 70, 0.00, +16.6
   ``net1329``, INVx2 SLVT, 1, 102.2, 102.2, M7 66% M5 31%, 12, 14.6 / 10.8, 13.6, 1%, 1945 / 1687, 93 / 72, 0.20, +12.6
   ``net1332``, INVx4, 2, 141.6, 141.8, M5 83% M7 16%, 14, 20.2 / 14.5, 17.1, 1%, 2698 / 2771, 112 / 86, 0.00, +17.6
   ``u_strip._0723_``, AND2x2 SLVT, 2, 83.1, 83.1, M6 50% M5 35%, 14, 11.8 / 8.3, 9.8, 17%, 1599 / 1504, 80 / 59, 0.03, +11.6
   ``net3908``, INVx5, 3, 148.9, 149.5, M7 85% M5 14%, 20, 21.2 / 16.5, 20.8, 4%, 2847 / 2298, 106 / 74, 0.01, +16.0
   ``net1309``, INVx2, 2, 103.3, 103.2, M3 98%, 6, 14.7 / 8.8, 9.9, 24%, 1977 / 3316, 124 / 103, 0.03, +19.7
   ``net1310``, INVx2, 1, 91.0, 90.9, M5 93%, 8, 13.0 / 9.2, 10.4, 18%, 1734 / 1935, 95 / 83, 0.33, +14.2
   ``net2995``, BUFx2, 2, 70.3, 70.4, M6 61% M5 37%, 16, 10.0 / 7.7, 8.6, 35%, 1358 / 1273, 77 / 62, 0.04, +10.3
   ``net1334``, INVx3, 1, 93.5, 96.0, M6 49% M4 47%, 30, 13.3 / 15.1, 11.3, 34%, 1782 / 1860, 59 / 68, 0.60, -1.6
   ``net3907``, INVx3, 1, 117.2, 117.1, M6 87% M3 7%, 14, 16.7 / 18.8, 14.0, 44%, 2226 / 1770, 92 / 102, 0.60, +0.5
   ``u_setup._2523_``, OR2x4 SLVT, 38, 49.1, 103.0, M5 44% M3 19% M4 15%, 141, 14.0 / 17.0, 15.8, 53%, 2359 / 4518, 94 / 164, 0.65, -27.3
   ``u_setup._2637_``, OA222x2, 1, 3.2, 3.0, M2 95%, 4, 0.45 / 0.47, 0.48, 26%, 86 / 161, 22 / 23, 0.60, -10.9

Cause
-----

Both ends of the comparison are set by where a net runs, which one figure
per um cannot follow.

The strip paths cross the channels between the strip macros, from the logic
in the spine to the per-macro registers beside the macros. They do it in three
or four stages of 70 to 150 um and one or two of about 30 um, with one to
three loads each. These nets are routed straight (routed length over HPWL
0.99 to 1.02) on one or two layers with few vias, mostly through bins of
density under 0.1, and most have few neighbours (coupling under 25% of the
extracted capacitance, against about 50% in the spine). They extract at
0.076 to 0.136 fF/um, median 0.102 fF/um, against the estimate's
0.142 fF/um. Nets of the same length in the spine (``net1334``,
``net3907``, density 0.60) extract at 0.157 and 0.160 fF/um, and their
stages agree within 2 ps. A least-squares fit of stage difference against
routed length over the 26 strip-path nets with at most three loads gives
+0.148 ps per um and a small negative square term. The error therefore
grows with the channel length that a path crosses, not faster than the
length of each net. The drivers (INVx2 to INVx5 and BUFx2 to BUFx3) turn the
excess capacitance of 0.041 fF/um into 0.148 ps/um, an effective driver
resistance of 3.6 kohm. The ``g_bank[1].enable`` path crosses
354 um of channel in five stages.

The slice-setup paths share one net, ``u_setup._2523_`` (OR2x4 SLVT, 38
loads) in the densest part of the spine. Its routed length is 1.05 times the
estimate's Steiner length, so it takes no detour as a whole. But its routed
tree reaches the loads on these paths last. Summed along the SPEF resistor
tree, the resistance from the driver to ``u_setup._5575_/C2`` is 163 ohm
estimated and 2,472 ohm extracted. For ``u_setup._5677_/C1`` it is 685 and
1,963 ohm, and for ``u_setup._5668_/A2`` 594 and 1,976 ohm. The
first of these pins lies 7.3 um from the driver and is the far end of the
routed tree. The extracted slew at it is 164 ps against 94 ps estimated.
The wire alone is 36 to 41 ps slower, and the next cell is 11 to 16 ps
slower because of its input slew. The whole net has 141 vias (3.6 per load)
and about 30% of its length on M2 and M3, so its extracted resistance is
1.9 times the estimate.

The per-layer values are not the cause. From the routed layers and vias of
each net they give the extracted resistance within 2% on every net of the
paths. The extracted capacitance comes out between 25% low and 30% high. It
is low on the spine nets and high on the empty channels, where the wires
have fewer neighbours than the fit's average. The fit repeated on this layout moves no layer by more
than 4% (signal figures 18.19 ohm/um and 0.1358 fF/um). The check on the
same layout was also run with two other signal figures, and both made it
worse:

.. csv-table::
   :header: signal wire RC, median capacitance error, endpoints over 37.7 ps, largest difference

   "18.77 ohm/um, 0.1424 fF/um (present)", +5.6%, 10, -47.2 ps (``u_strip.g_bank[1].enable``)
   "18.19 ohm/um, 0.1358 fF/um (fit on this layout)", +0.8%, 12, +47.6 ps (``u_setup.base[9]``)
   "18.19 ohm/um, 0.1244 fF/um (nets over 20 um)", -7.3%, 34, +61.7 ps (``u_strip.g_bank[3].address[3]``)

A lower capacitance helps the strip paths and makes the spine optimistic, so
no single figure meets both ends.

Attempts
--------

Three attempts were made, each from the tables of the layout before it
(``scripts/rc_paths.tcl`` on the layout and its sign-off extraction). Each
was built from synthesis to the routed layout and timed by sign-off
(``--only slack,clocks,electrical``), and the check was run on the result
with the same method. All three keep the six-and-two scan split.

1. Fanout limit and strong drivers (run rc1). Placement repair ran with
   ``set_max_fanout 16``. A step after electrical repair at placement and
   at global route gives every inverter or buffer that drives a net of more
   than 60 um (pin bounding box) at least drive 6 of its own flavour
   (``flow/long_nets.tcl``). The channel crossings call for at most
   1.9 kohm of driver resistance, about twice the drive of INVx2 to BUFx3.
   The strip endpoints left the list, and so did the slice-setup ones. But
   the fanout limit put 1,711 buffers into 1,278 nets, many of them INVx1
   and BUFx2 with 9 to 14 loads inside the divider. Each of those stages
   sits in bins of density 0.65 to 0.70 with 55 to 72% coupling and is 3 to
   9 ps optimistic, so the divider's ``x_half_15`` and ``y_half_15``
   registers rose from about +25 ps to +38 to +48.7 ps. This run also
   carried the clustering trial of the clock tree (run record Clock
   insertion), which moved the clock side of these paths by under 5 ps.
2. Fanout limit of 24 and a placement density of 0.50 (run rc2). The fanout
   limit now splits only the few nets far over the 18 loads that agreed
   within 2.5 ps, among them the 38-load net of slice setup. The density
   target falls from 0.62 to 0.50, because the table's optimistic nets all
   sit at a local density of 0.65 or more, with detours of 1.1 to 1.27 and
   most of their capacitance in coupling. The logic needs 9.6% of the free
   area, so 0.50 leaves it room. The long-net step stays. One endpoint is
   left over the limit, the output ``pose_ready`` at -40.7 ps. Its worst
   path in the comparison is the reset path from ``rst_n`` at the south
   edge to ``pose_ready`` at the north edge, across the whole die through
   nine slew buffers, an OA222x2 with 18 fF of load and the output buffer.
   Every stage is 2 to 5 ps pessimistic, and the 157 um net into the output
   buffer 14.7 ps.
3. A maximum wire length of 90 um in placement repair (run rc3), chosen so
   that a wire's own delay, r c L^2 / 2 with the signal layer RC, stays
   under 10 ps. It cut 2,546 buffers into 1,500 nets, most of them BUFx2,
   whose nets then fell under the 60 um of the long-net step. On the reset
   path to ``pose_ready`` five of the nine stages became BUFx2 or BUFx3, and
   the endpoint went to -64.7 ps. Sign-off setup fell from +83.9 to
   +46.2 ps.

.. csv-table::
   :header: run, settings, median capacitance error, endpoints over 37.7 ps, largest difference

   Fourth full pass, "density 0.62, no limits", +5.6%, 10, -47.2 ps (``u_strip.g_bank[1].enable``)
   rc1, "fanout 16, long-net drive 6", +7.6%, 20, +48.7 ps (``u_coord.u_divide.y_half_15[14]``)
   rc2, "fanout 24, long-net drive 6, density 0.50", +4.2%, 1, -40.7 ps (``pose_ready``)
   rc3, "as rc2 with wires of at most 90 um", +7.8%, 1, -64.7 ps (``pose_ready``)

The settings of rc2 are kept.

Later changes
-------------

Two later changes were made for the stage margins, not as attempts on this
check, but both act on the nets that the tables point at, and the check was
run on each layout.

Run rc2b repeated rc2 with the enable bound of the clock gates taken from
the ``clk`` ports as well (constraints). Five endpoints were then over the
limit, the worst +78.6 ps at ``u_strip.g_bank[4].address[0]``. The net
``net2546`` runs 254 um, 88% of it on M7, beside the address nets of the
other banks, and extracts at 59.6 fF against 36.1 fF estimated, 78% of it
coupling. The same endpoints lost 89.9 ps after the tree and 30.8 ps after
routing. In run rc4 every net of more than 100 um routes at double spacing.
The address endpoints left the list, and the stage losses fell within
their margins, but ``pose_ready`` stood at -64.1 ps.

On that reset path, repair after the tree had cut the three BUFx12f
repeaters of placement into ten BUFx2 and BUFx3 stages, as a cure against
crosstalk on nets ahead of asynchronous set and reset pins. In run rc5
repair leaves those nets alone, and they route at double spacing instead.

.. csv-table::
   :header: run, change, median capacitance error, endpoints over 37.7 ps, largest difference

   rc2b, "rc2, enable bound from the clk ports", +5.0%, 5, +78.6 ps (``u_strip.g_bank[4].address[0]``)
   rc4, "nets over 100 um at double spacing", +9.4%, 2, -64.1 ps (``pose_ready``)
   rc5, "reset nets left to spacing, not buffering", +8.9%, 0, -34.6 ps (``u_comp.frame_in``)

The check passes on rc5 and on the layout of Fifth full pass, whose figures
are given in that record.

Not checked
-----------

The paths of the other endpoints of each run were read only where they
rose into the ten that differ most. The clock side was compared on the
fourth full pass only, where it moved no endpoint by more than 9 ps.
