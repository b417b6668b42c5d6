Layer RC at the compositor
==========================

Release 1.0 met every check but the slack part of the layer RC target. One
of the worst 1,000 endpoints, ``u_comp.frame_in``, differed by -42.3 ps
between the placement estimate and the sign-off extraction, against a limit
of 37.7 ps (run record Release 1.0). This record reads that endpoint on the
release layout, and gives the two runs made at its cause and the build that
followed them. The RTL is unchanged.

The endpoint
------------

``scripts/rc_paths.tcl`` was run on the release layout (trial build exp10,
identical to it) with the SS extraction of its sign-off run. The path comes
in on ``comp_frame_start``. The port's net runs 145 um from the east pin to a
BUFx4 that timing repair had put in place of the port buffer, and that
buffer drives 71 um, mostly on M6, to a hold buffer beside the register.
The register sits in the spine with its loads, 217 um from its pin.

.. csv-table::
   :header: stage, estimate (ps), extraction (ps), estimate less extraction (ps)

   reference clock of the port budget, 314.1, 315.6, -1.5
   outside driver at the port, 24.2, 18.0, +6.2
   "port net, 145 um", 27.1, 13.6, +13.5
   "BUFx4 ``rebuffer1`` (input slew 107 / 67 ps)", 83.0, 69.6, +13.4
   "``net1``, 71 um", 7.7, 6.2, +1.5
   hold buffer ``hold8529``, 39.6, 38.1, +1.5
   capture clock at the register, 262.9, 270.5, -7.7

The data arrive 34.6 ps later in the estimate and the capture clock 7.7 ps
earlier, which gives the -42.3 ps.

The port net is driven by the neighbouring block's buffer, which the
constraints model as a BUFx4 outside the block. Its estimated load gives a
slow slew, which the next buffer turns into a further 13 ps. So most of the
difference is a long net left to a weak driver.

The register positions, by the distance from each compositor port to the
register that it meets:

.. csv-table::
   :header: port, register, distance to pin (um)

   ``comp_frame_start``, ``u_comp.frame_in``, 217
   ``comp_line_start``, ``u_comp.line_in``, 174
   ``comp_pixel_valid``, ``u_comp.valid_out``, 120
   ``comp_pixel[*]``, ``u_comp.comp_pixel[*]``, 38 to 52

The two input registers and the valid register stand in the spine. The 36
pixel registers stand about 40 um from their pins, at the east end of the
logic. The compositor and pose endpoints nearest the limit on the release
layout were all compositor ones, and no pose endpoint was among the worst
1,000:

.. csv-table::
   :header: endpoint, difference (ps)

   ``u_comp.frame_in``, -42.3
   ``u_comp.line_in``, -28.6
   ``comp_pixel[35]``, -20.9
   ``comp_pixel[31]``, -20.2
   ``comp_pixel[25]``, -19.3
   ``comp_pixel[26]``, -19.1
   ``comp_pixel[3]``, -18.4
   ``comp_pixel[0]``, -18.1
   ``comp_pixel[34]``, -16.4
   ``comp_pixel[7]``, -15.9

Runs
----

Each run was built from synthesis to the routed layout, timed by sign-off
(``--only slack,clocks,electrical``) and checked with ``make check-rc`` and
``make check-margins``.

Run rc6 held all compositor port registers and the gates between them and
their pins in a strip 10 um deep along the east pins (``edge_registers``,
a region found from the pin positions). It also ran the long-net drive step
again after hold repair on the global routes. The compositor endpoints fell
to -13.3 ps at worst, and ``u_comp.frame_in`` left the list. But a register
at its pin needs hold delay on the port path, because the port budget counts
from a reference register that is clocked 33 ps earlier at FF. Hold repair
put three buffers (116 ps at SS) there, which the placement stage cannot
see, so ``u_comp.frame_in`` lost 132.7 ps and ``u_comp.line_in`` 104.9 ps
between placement and sign-off, against the margin of 100 ps. Two strip
enables, which had been just outside the worst 1,000 on the release layout
at -30 ps, came inside them at -49.3 and -48.4 ps. Their paths launch
28 ps later than before through a clock gate, and an AND3x2 and an AND2x2
drive 50 and 66 um on them.

Run rc7 kept the output registers in the strip and left the input registers
with their loads. Each compositor input keeps its port buffer at the pin, at
drive 6, and timing repair may no longer replace it. The long-net drive step
now also gives a logic gate on a net over 60 um the strongest drive of its
function up to 6. The layer RC was refitted (``make layer-rc``) on the
layout of rc6, because the fit dated from the second pass, before long nets
were routed at double spacing. M3 and M5 to M7 came out 12 to 19% lower. The
compositor endpoints stayed within -30 ps and the strip enables left the
list. But the lower estimate made slice setup more optimistic, and
``u_setup.slot[132]`` came out at +38.0 ps. The placement estimate was also
lower everywhere, and the clock-gate enable ``u_ring_sync.u_copy_gate``
lost 109.9 ps from placement. Timing repair at placement had also taken out
the port buffer of ``ring_rst_n``, which sign-off's electrical check fails.

.. csv-table::
   :header: build, median cap error, endpoints over 37.7 ps, largest difference, worst placement loss, setup (ps)

   release 1.0 (exp10), +9.3%, 1, -42.3 ps (``u_comp.frame_in``), 92.7, +70.6
   rc6 (exp11), +9.7%, 2, -49.3 ps (``u_strip.g_bank[9].enable``), 132.7, +45.8
   rc7 (exp12), +3.6%, 1, +38.0 ps (``u_setup.slot[132]``), 109.9, +43.7
   candidate (exp13), +9.3%, 4, +51.2 ps (``u_gather.top_left[20]``), 97.4, +69.5

Both runs missed. The best figure is that of rc7, one endpoint 0.3 ps over
the limit.

The candidate build
-------------------

The flow kept for the block takes the changes of rc7 that serve the other
targets and leaves out the refit, which cost the placement margin. Its
layout is that of Sixth full pass, which ``make signoff`` rebuilt with the
same ``final.def``. Every
port buffer is held (``set_dont_touch``) once the drive step has sized it,
so sign-off's check of port buffers holds on every placement. The build
(exp13) also has the rail-end straps of the power grid (Floorplan, Power
grid). On it the compositor endpoints are within -22.2 ps (``frame_in``)
and -19.9 ps (``line_in``), and every stage keeps its margin. But four
other endpoints are over the limit: two gather registers in the densest
part of the spine (+51.2 and +40.0 ps), and the enables of strip banks 9
and 8 (-41.8 and -37.8 ps) across the macro channels.

What limits the estimate
------------------------

The compositor endpoint was a long net left to a weak driver, and that is
mended. What is left is the spread of one capacitance figure per um over
two kinds of wire. Long nets across the macro channels have few neighbours
and extract at about 0.10 fF/um. Nets in the dense spine extract at up to
0.16 fF/um (run record Layer RC paths). The figure sits between them, so the
channel paths read pessimistic and the spine paths optimistic, each by
0.1 to 0.15 ps per um of path. Which endpoints of either kind fall among the
worst 1,000 changes from one placement to the next, and the largest
difference moved between 38 and 51 ps over the three builds above. A
placement estimate that knows the local density, or per-region figures,
would be needed to hold it within 37.7 ps on every build. The check's
method and limit are unchanged, so the target stays open in signoff/pending.
