Clock insertion and route-stage loss
====================================

This record examines the layout of commit 8175755 (run record Fourth full
pass). The mean ``clk`` arrival at the registers is 360 ps at SS, against
300 ps in the plan, and the route stage loses 20.9 ps at
``u_strip.g_bank[3].address[3]`` against its 25 ps margin. Times come from
``final.odb`` with sign-off's ``SS.spef`` and are midway between early and
late, as the mean arrival is counted, unless a row names another run.
``scripts/clock_levels.tcl`` prints the tree by level::

    LEVELS_LAYOUT=build/reproj_s3/final.odb LEVELS_SPEF=build/signoff/record3/parasitics/SS.spef \
      LEVELS_PAIRS=pairs.txt PNR scripts/clock_levels.tcl

Each line of ``pairs.txt`` holds the launch and capture clock pins of one of
the worst 1,000 setup endpoints in sign-off's ``timing/func/SS/sta.tsv``.

Tree by level
-------------

Every register is eight cells from the port (130 are nine). Cell delays make
up about 270 ps of the 360 ps and wires about 90 ps, two thirds of which lie
ahead of level 3.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - masters
     - wire (ps)
     - cell (ps)
     - latest output (ps)
     - M4 / M5 / M6 / M7 driven (um)
   * - 1 (root)
     - 1
     - BUFx24
     - 24.6
     - 37.0
     - 61.6
     - 0 / 0 / 30 / 123
   * - 2
     - 1
     - BUFx24
     - 19.2
     - 40.1
     - 120.9
     - 1 / 1 / 30 / 137
   * - 3
     - 6
     - 4 BUFx12f, BUFx16f, BUFx4
     - 17.2
     - 31.9
     - 179.8
     - 9 / 107 / 150 / 254
   * - 4
     - 8
     - 5 BUFx12f, 2 BUFx16f, BUFx24
     - 8.7
     - 27.3
     - 224.3
     - 9 / 5 / 329 / 449
   * - 5
     - 13
     - 11 buffers, 1 gate
     - 8.0
     - 27.6
     - 268.1
     - 76 / 127 / 610 / 181
   * - 6
     - 34
     - 25 buffers, 9 gates
     - 5.2
     - 27.3
     - 308.5
     - 102 / 69 / 493 / 170
   * - 7
     - 51
     - 44 buffers, 7 gates
     - 2.7
     - 29.2
     - 332.7
     - 232 / 418 / 1134 / 987
   * - 8
     - 219
     - 76 BUFx4, 61 BUFx12f, 46 BUFx16f, 36 others
     - 4.1
     - 34.7
     - 369.4
     - 2493 / 1388 / 625 / 284
   * - 9
     - 10
     - 5 BUFx8, 5 others
     - 3.7
     - 32.8
     - 354.5
     - 70 / 117 / 162 / 99

Wire and cell delays are means over the level. The level-1 wire includes
13.6 ps of the port's driving cell (BUFx4 in the constraints) and 11 ps of
wire from the south-centre pin to the root. The root BUFx24 drives one
BUFx24 over 153 um of M6 and M7, and that second buffer, with a 66 ps input
slew, takes 40 ps. The first two levels thus take 121 ps to bring the clock
from the pin to the middle of the spine. Levels 3 to 7 branch by only 1.3
to 2.6 each, so most of their buffers repeat a wire rather than divide the
load. Buffers that drive one other buffer over no wire, which the builder
adds to balance branches, cost only 3.8 ps on the mean register path.

Clock gates
-----------

The gates stand at levels 5 to 7 and each costs 21 to 35 ps. The gate of the
coordinate pipeline (1,513 registers) is clocked at 233.9 ps, 127.5 ps ahead
of its registers, with three levels below it. The gates of slice setup and
the ring copy lead by 95 to 107 ps, the filter, ingest and drain gates by 55
to 90 ps. Every register ends at depth 8 whether gated or not, so the gate
takes the place of a buffer level and does not add one. A shorter gate lead
would therefore not shorten the tree by itself.

Macro roots
-----------

The macro groups are tapped at ``clknet_1_0_0_clk`` (level 2, 120.9 ps), the
staging pair at level 3. The feeder chains (BUFx12f) then cost 25 to 45 ps
a stage, and the macros are clocked at 289 ps (depth 6) and 307 ps (depth 7),
53 to 71 ps ahead of the mean register.

.. list-table::
   :header-rows: 1

   * - group
     - tap (ps)
     - feeders and delay buffers
     - root output (ps)
   * - north, west
     - 120.9
     - 2 and 0
     - 236.9
   * - north, east
     - 120.9
     - 2 and 1
     - 261.3
   * - south, west
     - 120.9
     - 3 and 0
     - 255.6
   * - south, east
     - 120.9
     - 3 and 0
     - 251.3
   * - staging pair
     - 174.9
     - 2 and 0
     - 268.7

Shared and unshared tree
------------------------

Of the worst 1,000 sign-off endpoints, 988 have a register or macro at both
ends. The script found the last cell that launch and capture share:

.. list-table::
   :header-rows: 1

   * - last shared level
     - pairs
     - typical unshared delay, each side (ps)
     - 5% of each side (ps)
   * - 2
     - 160
     - 220 to 240
     - 23
   * - 3 to 5
     - 159
     - 95 to 185
     - 9.5 to 18.5
   * - 6 to 8
     - 669
     - up to 75
     - up to 7.5

The mean cost is 9.2 ps and the median 7.0 ps. Most worst paths lie in the
divider behind the coordinate pipeline gate and share the tree down to level
6 or 7, so shortening the trunk buys them no margin. The 160 pairs that split
at level 2 are the strip address and enable registers, launched in the
spine (``u_drain.position[0]``) and captured beside the macro rows. For
these each ps taken out below level 2 returns 0.1 ps. On
``u_strip.g_bank[3].address[3]`` the two sides are 239.2 and 222.3 ps
unshared, 23.1 ps at 5%. The timer's own figure is higher because late slews
grow along the path::

    u_drain.position[0]$_DFFE_PP_/CLK           launch, late    386.0
    u_strip.g_bank[3].address[3]$_DFF_P_/CLK    capture, early  1262.3 - 943 = 319.3
    clock reconvergence pessimism                               15.5

Tree settings tried
-------------------

The register tree was rebuilt on ``7_placed.odb`` of the same layout with
the flow's clock cells, root buffer and 30 ps skew limit, and only the
builder's settings changed. Figures are the builder's and the placement
estimate's at the tree stage, before timing repair. Routed trials of one
setting follow below.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - mean arrival (ps)
     - tree skew (ps)
     - buffers
     - setup WNS (ps)
     - hold WNS (ps)
   * - ct_base
     - as the flow
     - 352.0
     - 17.0
     - 372
     - 67.7
     - -33.7
   * - ct_s64
     - ``-sink_clustering_size 64``
     - 306.3
     - 23.0
     - 415
     - 72.4
     - -28.2
   * - ct_d120
     - ``-sink_clustering_max_diameter 120``
     - 290.7
     - 21.0
     - 333
     - 74.6
     - -26.9
   * - ct_s32d80
     - size 32, diameter 80
     - 288.6
     - 24.2
     - 441
     - 67.1
     - -28.3
   * - ct_s32d120
     - size 32, diameter 120
     - 276.7
     - 25.8
     - 441
     - 79.0
     - -30.6
   * - ct_s32d120b
     - as ct_s32d120, ``-distance_between_buffers 100``
     - 351.3
     - 15.7
     - 426
     - 75.6
     - -39.8
   * - ct_dist200
     - ``-distance_between_buffers 200``
     - 352.0
     - 17.0
     - 372
     - 67.7
     - -33.7
   * - ct_wire_m6
     - ``set_wire_rc -clock -layer M6``
     - 352.0
     - 17.0
     - 372
     - 67.7
     - -33.7

The builder's default clusters are what make the tree deep. With 32 sinks
and 120 um at most a cluster (ct_s32d120) the tree is one level shallower
(depth 7 to 8), and the mean arrival falls by 75 ps. A diameter of 150 um
gave the same tree. A longer buffer distance and the clock wire RC change
nothing, and a shorter one undoes the gain, since the builder prices the trunk by the layers that it will take
and the trunk already runs on M6 and M7, the highest clock layers. The root
is already the largest listed buffer.

Recommendation: build the register tree with ``-sink_clustering_size 32
-sink_clustering_max_diameter 120``, which should bring the mean arrival
near the planned 300 ps (about 285 ps after routing, if routing adds the 8
ps that it adds now). At most 75 ps comes off the unshared part of each
side, which bounds the OCV returned to 7.5 ps on the address paths, and the
divider paths, which share the tree down to level 6, gain little. The risk
is skew: 25.8 ps at the tree stage, where the present tree has 17.0 ps and
ends at 28.1 ps at sign-off. A full build and the clock and slack parts of
sign-off must confirm it before the setting is taken. The level-2 repeater
on the 153 um trunk is the next candidate. It would need a root placed by
the script, as the macro roots are, and was not estimated.

Routed trials
-------------

The setting was built through routing and timed by sign-off twice. In run
rc1, on a placement at density 0.62, the mean ``clk`` arrival at SS was
300.7 ps, setup +52.1 ps and hold +4.0 ps. The register tree was faster,
but the macro half-row trees were not. From the ``clk`` port, a half row of
the north strip row needs about 250 ps through its feeders, root and leaf
buffers, because the feeder stages are bound by their wire (about 60 ps for
150 um of BUFx24 feed, 25 ps for 90 um of BUFx12f). The tap search then took
the port itself for both north half rows, and their macros came only 8 to
28 ps ahead of their registers, against the 50 ps lead.

In run cl50, on the placement at density 0.50 that the layer RC work
settled on, the same setting gave 387.9 ps, skew 27.7 ps and setup +41.4 ps,
against 348.3 ps, 22.8 ps and +83.9 ps with the builder's default clusters
on the same placement (run rc2). The registers there are spread further, so
clusters of at most 120 um come in greater number and the tree grows a
level.

.. csv-table::
   :header: run, placement density, clustering, mean arrival (ps), skew (ps), setup (ps), hold (ps)

   rc1, 0.62, "32 sinks, 120 um", 300.7, 25.8 (tree stage), +52.1, +4.0
   rc2, 0.50, default, 348.3, 22.8, +83.9, +7.0
   cl50, 0.50, "32 sinks, 120 um", 387.9, 27.7, +41.4, +5.6

Default clusters are not stable either. On two placements that differ only
in how repair treated the reset nets (runs rc4 and rc5), the builder's own
clusters gave 279 to 298 ps and 376 to 393 ps at the tree stage. On the
second it let clusters grow to 64 sinks, the leaf slew rose to 63 ps, and
the tree took a ninth level. Sign-off read 294.6 and 374.1 ps. The tree
stage alone was then built on both placements with three settings:

.. csv-table::
   :header: setting, rc4 latency (ps), rc5 latency (ps)

   default, 279.0 to 298.2, 376.3 to 393.2
   "at most 30 sinks a cluster", 289.1 to 305.1, 278.8 to 297.4
   "clusters of at most 80 um", 349.8 to 364.7, 283.5 to 307.3
   "at most 32 sinks and 120 um", 293.5 to 318.5, 316.3 to 338.7

A limit of 30 sinks a cluster gives the same tree depth on both, with leaf
slews of 40 to 45 ps, and is kept (``clock_cluster_size``). The figures on
the final layout are those of Fifth full pass.

The 40 ps by which run fc was earlier than this layout was not traced,
because its database was no longer at hand. Here the depth is set by the
clustering rather than by the gates, so the bound on the gate enables is
not shown to be the cause.

Route-stage loss
----------------

The route stage of the margin check is timed on ``final.odb`` with the
layout tool's own extraction (``scripts/checks.mk``, ``MARGIN_STAGES``),
not on the global routes. The 20.9 ps is thus the difference between two
extractions of the same wires. At ``u_strip.g_bank[3].address[3]`` it comes
from the last three nets of the address path, which run 190 um up M7,
103 um up M5 and 219 um along M6 from the spine to the north row:

.. list-table::
   :header-rows: 1

   * - net
     - routed (um)
     - longest straight run (um)
     - C sign-off / layout (fF)
     - coupling share
     - largest resistor, sign-off / layout (ohm)
     - stage delay, sign-off / layout (ps)
   * - ``net2968``
     - 218 (M7 190, M5 27)
     - 118 on M7
     - 34.9 / 34.2
     - 63% / 59%
     - 1480 / 49
     - 54.0 / 59.2
   * - ``net1149``
     - 102 (M5)
     - 103 on M5
     - 18.6 / 19.3
     - 79% / 72%
     - 1956 / 49
     - 72.8 / 66.8
   * - ``net1144``
     - 265 (M6 219, M7 34, M5 12)
     - 57 on M6
     - 30.0 / 30.7
     - 19% / 16%
     - 679 / 50
     - 101.9 / 81.9

The stage delay is that of the driving cell with the wire ahead of it. Total
resistance (2,139 and 2,134 ohm on ``net1149``) and capacitance agree within
4%, and the coupling share within 7 points, so the loss is neither a detour,
coupling nor a change of layer. Sign-off's extraction keeps each straight
run as one resistor with its capacitance at the ends, while the layout
tool's cuts it into pieces of at most 50 ohm. The lumped run reads slower,
and the slew at ``rebuffer1149/Y`` rises from 93.0 to 110.6 ps. The
data arrival is 19.0 ps later at sign-off and the capture clock 1.9 ps
earlier::

    sign-off SPEF   rebuffer1144/Y   101.9   1017.6   slack 178.7
    layout SPEF     rebuffer1144/Y    81.9    999.2   slack 199.7

On the previous layout this path had no straight run of that length, which
is why the loss was 2.9 ps. Since sign-off is the reference, the loss is
real for the block, and it stays within the margin. Should it grow, the
address and enable nets of the strip could be kept from long unbroken runs
on M5: a repeater at mid-run (``repair_design -max_wire_length 80``), or a
double-width rule on those nets (``create_ndr`` and ``assign_ndr``), which
halves their resistance. Neither was tried.

Timed on ``9_global_route.odb`` with the global-route estimate, as the
stage itself sees it, the same endpoint has 274.5 ps, 95.8 ps more than at
sign-off, because the estimate gives these three nets 29.8, 14.4 and
25.9 fF, 25 to 35% under the extraction. The margin check does not see this,
since its route stage reads the final layout.

Not checked
-----------

Only the clustering setting was routed and signed off (runs rc1 and cl50).
The level-2 repeater was not tried. The pairs cover the setup paths of the
functional mode at SS only.
