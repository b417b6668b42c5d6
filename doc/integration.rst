Integration notes
=================

``reproj`` is a hard block with one engine per instance. The SoC places two
of them, one per eye, and each has its own camera stream, pose port, ring and
compositor port. The block is timed at SS (0.63 V, 100 C) for setup, at FF
(0.77 V, 0 C) for hold and at TT (0.70 V, 25 C) for power.

Release 1.3 is release 1.2 with two mends of its RTL, the wait of a pose
that misses slice 0's deadline at a one-row last slice and the drain of
camera rows of one pixel (Slice setup and coordinate generator, Homography
and slice rules; Pixel path, Drain), made as a third engineering change on
the routed layout of release 1.2. Its ports, pins, outline, register trees
and port budgets are those of release 1.2, with two more registers on the
``clk`` tree. Release 1.2 is release 1.1 with a clock gate in front of every
SRAM macro (Clock trees, Macro clock gates from release 1.2), made as a
second engineering change on the routed layout of release 1.1. Release 1.1
is the block with the column clamp (Arithmetic, Column clamp from release
1.1), made as an engineering change on the routed layout of the frozen
design. Figures in these notes come from the layout of release 1.1 and its
whole sign-off run (run record Column clamp ECO) and from the hand-off views
built on it, unless a row or paragraph names release 1.2 or 1.3, whose
figures come from their whole sign-off runs (run records Macro clock gates
and Pose wait and drain mends) and their views. The frozen layout that the
first change starts from is recorded in Sixth full pass. The RTL of the
frozen design is that of commit c70a58f, and the first change's RTL is that
commit with the patch ``eco/eco1/rtl.patch``. Release 1.2 adds
``eco/eco2/rtl.patch`` and release 1.3 ``eco/eco3/rtl.patch``.

On release 1.3 the port registers lie within 22.8 ps of the mean clock
arrival (23.5 ps in release 1.2), the worst setup slack at SS is +37.7 ps and
the worst hold slack at FF +10.7 ps, and the power on the workload is
44.2 mW, an estimate. Its hand-off views are built and checked by ``make
eco3-handoff`` under ``build/eco3/handoff``. They were not compared with the
flat block (``make handoff-compare``), which was run for release 1.2 alone.

.. list-table::
   :header-rows: 1

   * - item
     - commit
   * - frozen RTL
     - c70a58f
   * - frozen layout and changed layout of the figures below
     - 03f2c76 for the frozen layout, 5c8f030 for the change (Sixth full pass, Column clamp ECO)
   * - release 1.1
     - b7c2493 (Release 1.1)
   * - release 1.3 and its views
     - layouts built at ed212a3 (Pose wait and drain mends)
   * - release 1.2 and its views
     - 1e1eaa7 (Release 1.2), layouts built at b24b6ca (Macro clock gates)
   * - release 1.0, the frozen design alone
     - 29f4a9d (Release 1.0)

Pins
----

Signal pins are 0.024 x 0.084 um shapes on M4 (east and west edges) and M5
(north and south edges). Positions are in die coordinates with the origin at
the lower left corner of the 339.552 x 440.904 um die. The floorplan script
places each group inside the range below, and the LEF gives every pin's
exact position.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 8 22

   * - edge
     - layer
     - ports
     - pins
     - range (um)
   * - west
     - M4
     - ``isp_valid``, ``isp_row_start``, ``isp_frame_start``,
       ``isp_pixel[35:0]``
     - 39
     - y = 179.7 to 261.2
   * - east
     - M4
     - ``comp_line_start``, ``comp_frame_start``, ``comp_pixel_valid``,
       ``comp_pixel[35:0]``
     - 39
     - y = 179.7 to 261.2
   * - north
     - M5
     - ``pose_valid``, ``pose_last``, ``pose_data[31:0]``, ``pose_ready``,
       ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_capture``, ``ring_out``
     - 42
     - x = 161.8 to 177.8
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     - x = 161.8 to 177.8
   * - whole block
     - M8, M9
     - ``VDD``, ``VSS`` (see Power)
     - straps
     -

The block routes signals on M1 to M7 and leaves no routing resource on those
layers to the chip. M8 and M9 carry only the supply straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - south edge
     - 943 ps (1.06 GHz)
     - 5 ns
   * - ``ring_clk``
     - north edge
     - 10 ns, asynchronous to ``clk``
     - 5 ns

The block builds its own trees from these pins (Clock trees). The chip's
tree must balance to the arrival at the block's registers below, which is
the latency from the clock pin to the register clock pins, midway between
early and late arrival, as sign-off timed it on the extracted layout. The
uncertainty assumed inside the block is 28 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - corner
     - mean arrival (ps)
     - earliest to latest register (ps)
   * - ``clk``
     - 6,484
     - SS
     - 308.3
     - 294.9 to 334.6
   * - ``clk``
     - 6,484
     - TT
     - 237.4
     - 228.5 to 258.9
   * - ``clk``
     - 6,484
     - FF
     - 197.8
     - 189.7 to 216.5
   * - ``ring_clk``
     - 1,348
     - SS
     - 234.2
     - 231.4 to 239.0
   * - ``ring_clk``
     - 1,348
     - TT
     - 180.9
     - 177.9 to 184.8
   * - ``ring_clk``
     - 1,348
     - FF
     - 150.1
     - 146.0 to 154.1

The 22 macro clock pins and the 21 clock gates of ``clk`` are clocked ahead
of the registers and are not in the table. Each group of macros is meant to
be clocked 50 ps ahead of the mean arrival of the registers that feed it,
which covers the macros' 50 ps hold. At the clock tree stage of Sixth full
pass the macro clock pins were reached 249 to 269 ps after the clock pin at
SS. The staging pair led its registers by 51 ps, the south row by 43 to
52 ps and the north row by 38 to 52 ps (Clock trees, Macro clocks). On the
layout of Fifth full pass the north row had led by only 3 to 18 ps, so the
lead moves with the register tree from one layout to the next. These are
estimates on the typical-only macro views and on
estimated wires. Because the sign-off output holds no arrival at the
macro clock pins, the project measures them itself on the routed layout with
sign-off's extraction, at SS, TT and FF (Project checks, Macro clocks). In
release 1.2 each macro clock passes through a gate of its own, and every
macro keeps its release 1.1 lead within 8 ps at the three corners (run
record Macro clock gates).

The timing views also carry a minimum and a maximum clock tree path for each
clock pin. These are the timing model's own figures, not the register
arrivals of the table.

Port budgets
------------

A port budget is the input or output delay that the chip may use outside the
block. It counts from the mean clock arrival at the registers of the port's
clock. The constraints take it from the sign-off command's procedure
``at_mean_arrival``, which names the register whose arrival lies nearest that
mean as the reference (``-reference_pin``). Sign-off also holds every port
register within 5% of the period of the mean (47.2 ps for ``clk`` in
``func``). On the layout of release 1.1 the farthest one was
13.2 ps away in ``func`` and 23.5 ps in ``shift``, where the registers of the
scan ports count as well, and on that of release 1.2 13.8 ps and 23.5 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - ``func`` input and output delay
     - ``shift`` input and output delay
   * - ``isp_*``
     - west
     - ``clk``
     - 425 ps
     - 2.0 ns
   * - ``pose_*``
     - north
     - ``clk``
     - 377 ps
     - 2.0 ns
   * - ``comp_*``
     - east
     - ``clk``
     - 613 ps
     - 2.0 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``,
       ``ring_out``
     - north
     - ``ring_clk``
     - 5 ns
     - 2.0 ns
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - south
     - ``clk``
     - not timed
     - 2.0 ns
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - south
     - ``ring_clk``
     - not timed
     - 2.0 ns

The minimum input and output delay is 0 in both modes. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with
10 fF. The compositor has no retiming stage, so its wires to the east pins
must fit the 613 ps on its side. In ``shift`` each budget is 40% of the 5 ns
period (Reprojection engine, Shift-mode port budgets). ``scan_en`` and
``test_mode`` are static and are set by case analysis, 0 in ``func`` and 1
in ``shift``. ``rst_n`` and ``ring_rst_n`` are asynchronous. Inside the
block their paths are bounded to one ``clk`` period of the mode and have no
hold check.

Resets
------

Both resets are active low and asserted asynchronously. The block
synchronizes each pin in every domain that it reaches and clears its control
registers on clock edges, so both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 18 38 30

   * - pin
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - six ``ring_clk`` periods (60 ns, 64 ``clk`` cycles)
     - the core's control state and the eight status counters, the row being
       sent, the pose words up to the next ``pose_last``, the homography
       (back to the identity), the complete flags of the strip slots, both
       sides of the configuration and status handshakes
     - the ring and the core's configuration copy
   * - ``ring_rst_n``
     - six ``ring_clk`` periods (60 ns, 64 ``clk`` cycles)
     - the ring's frame and configuration, the core's configuration copy
       (both back to the defaults, the identity warp and a zero border), a
       pending update, both sides of the configuration and status handshakes
     - the counters and the core's control state

The minimum length covers two synchronizer flops and two plain flops on the
10 ns clock and a configuration or status transfer cut by the reset
(Reprojection engine, Resets). The pins may be asserted and released in any
order, in any cycle, and together. Counting the edges that sample a pin high
after a reset as R1, R2 and so on, a domain ignores its inputs up to R4. R5
is the first edge that takes camera pixels, line starts and ring operations,
and the pose port takes its first word at R6 (Interface, Resets at the
ports). ``pose_ready`` falls as soon as ``rst_n`` is asserted, and
``comp_pixel_valid`` at the next ``clk`` edge.

At power-up both pins must be asserted, because only ``ring_rst_n`` sets the
core's configuration copy. The host writes the ring again after every
``ring_rst_n``, and need not after ``rst_n`` alone. In ``shift``,
``test_mode`` selects each reset pin in place of its synchronizer output, so
the tester drives the resets directly and holds them still while it shifts.

Programming sequence
--------------------

The host programs each engine over its ring after ``ring_rst_n`` as follows:

#. Wait for five ``ring_clk`` edges after ``ring_rst_n`` rises.
#. Shift the 492-bit frame in with ``ring_shift``, bit 0 first. The
   configuration is in bits 347:0, and the status bits are ignored.
   ``inv_fx`` and ``inv_fy`` are 2\ :sup:`38` / ``fx`` and
   2\ :sup:`38` / ``fy`` with the focal lengths in pixels, which fit for focal
   lengths of 256 pixels and more.
#. Give one ``ring_update`` with ``ring_shift`` and ``ring_capture`` low.
#. Wait 16 ``ring_clk`` periods and one display row before relying on the new
   configuration. Rows and homographies that begin before the core loads it
   use the previous one.
#. To read the status, give one ``ring_capture`` and shift 492 bits out of
   ``ring_out``, bit 0 first.

Change ``cam_rows`` and ``disp_rows`` only between frames. The pose of a slice
must complete before the line start two display rows before the slice's
first row. After a core reset the first word with ``pose_last`` ends a
discard, so the sender starts with one word carrying ``pose_last``, or
accepts that its first pose is discarded. Camera pixels must be at least two
cycles apart, and line starts at least 4,096 cycles apart.

Test
----

Every flop except the eight reset synchronizer flops is a scan flop. The
block has eight chains, six on ``clk`` and two on ``ring_clk``. A chain keeps
to one clock and has no lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops per chain, by count
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     - 1,080
   * - 6 and 7
     - ``scan_in[7:6]``, ``scan_out[7:6]``
     - ``ring_clk``
     - 672

The chains of each clock are stitched by location to within 10% of each
other. The lengths above are those of the layout of Sixth full pass, whose
6,480 ``clk`` and 1,344 ``ring_clk`` scan flops came out in equal chains,
and each chain shifted through without error (Project checks, Scan shift). In
``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 5 ns.
The ``clk`` and ``ring_clk`` chains can be shifted apart, each with the
other clock stopped.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um
wide, horizontal on M8 and vertical on M9 over the whole core (Floorplan,
Power grid). The straps of each net repeat every 21.6 um, with those of the
other net midway between them. The chip's grid lands on them on M9.

Sign-off's static IR-drop check feeds each rail at bumps on M9, written from
the routed layout by ``flow/bumps.py``. Each bump is a 16 um pad centred on
a strap of its own net and feeds that strap at three points 7 um apart. The
bumps of each rail lie on a 43.2 um grid (two strap pitches), and the
``VSS`` grid is offset from the ``VDD`` grid by half a pitch in y and onto
the nearest ``VSS`` strap in x.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - bump columns, x (um)
     - bump rows, y (um)
     - feed points
   * - ``VDD``
     - 80
     - 8, from 17.28 to 319.68
     - 10, from 16.0 to 404.8
     - 240
   * - ``VSS``
     - 70
     - 7, from 49.68 to 308.88
     - 10, from 37.6 to 426.4
     - 210

Sign-off measured the following on the sustained workload run at TT. Both
the power and the drop rest on the typical-only SRAM views and are
estimates. Sign-off adds the specification's 1.2 mW for each 2048x39 macro
and 0.8 mW for each 256x128 macro (25.6 mW in all) to what the macros' own
views give. In release 1.1 the views gave 65.7 mW, nearly all of it the
energy of every clock edge at the macro clock pins. Release 1.2 clocks a
macro only in the cycles in which it is accessed, and its views give
10.1 mW, of which 2.8 mW is leakage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power at TT, ``func``, workload run
     - 100.3 mW
     - 44.2 mW
   * - of which the macros' views and their allowance
     - 65.7 and 25.6 mW
     - 10.1 and 25.6 mW
   * - static IR drop on ``VDD``, fed at the bumps
     - 0.68% (4.76 mV)
     - 0.50% (3.51 mV)
   * - static IR drop on ``VSS``, fed at the bumps
     - 1.20% (8.41 mV)
     - 0.67% (4.68 mV)

The drop inside the block is taken from ideal supplies at the bump points.
The chip's own drop up to those points adds to it, so the chip must hold the
sum of both levels to the 3% per rail of the specification. The chip's
share of each rail is 3% less the block's drop above.

Hand-off views
--------------

``make handoff`` writes the views of the block under ``BUILD/handoff`` from
the final layout of the same build folder, then checks them
(``check-handoff``). Every view comes from one routed database, and none is
edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - file
     - models
     - leaves out
   * - ``reproj.gds``
     - the merged layout of the flow with every standard cell, pins on
       datatype 251; a copy of ``final.gds``
     - the SRAM macros, which stay empty cells because the kit has no GDS of
       them, so the chip's DRC and LVS see them as black boxes
   * - ``reproj.lef``
     - the abstract, 339.552 x 440.904 um; the signal pins of Pins, ``clk``
       and ``ring_clk`` marked as clocks, one obstruction over the whole
       block on each of M1 to M7, ``VDD`` and ``VSS`` as pins on the M8 and
       M9 straps; written by ``write_abstract_lef -bloat_occupied_layers``
     - obstructions on M8, M9 and the implant layers, which are taken out so
       that the chip grid can land on the supply pins; antenna data, since
       the kit's LEF has no antenna rules
   * - ``reproj.v``, ``reproj_pg.v``
     - the routed netlist with scan stitched, taps, fill and decap, without
       and with the supply connections; written by ``write_verilog``
     - the models of the kit cells and the macros, which gate-level
       simulation needs
   * - ``reproj_ss.spef``, ``reproj_ff.spef``
     - parasitics of every net, coupling capacitance included, extracted
       with the kit's rules by ``extract_parasitics``
     - RC corners, because the kit's rules hold one extraction model, which
       sign-off also uses at every corner; the two files are the same
       extraction, and there is no separate typical SPEF
   * - ``reproj_ss.lib``, ``reproj_ff.lib``, ``reproj_tt.lib``
     - timing of ``func`` at SS, FF and TT; written by
       ``write_timing_model``, one session for each corner
     - on-chip variation, the ``shift`` mode and power (see Timing views)
   * - ``reproj.sdc``, ``reproj_shift.sdc``
     - the constraints of ``func`` and ``shift``, written flat by
       ``write_sdc`` at SS
     - the sign-off procedures that chose the reference registers (see
       Constraints)
   * - ``manifest.txt``
     - the SHA-256 and size of every view
     -

The commit and the layout (the SHA-256 of ``final.def``, which sign-off also
records) stand on the second line of the LEF, both netlists and both SDC
files, in the ``comment`` of each Liberty library and at the head of the
manifest. SPEF and GDS carry no such line, so the manifest is their record. A
commit with uncommitted changes is marked ``-dirty``. The views of release
1.1 are those of the changed layout under ``build/eco1/handoff`` (``make
eco-handoff``). They record ``5c8f030ccd71-dirty`` and the layout SHA-256
``12db0438…``, made in the clone of Sixth full pass after the sign-off runs
had written their figures into ``runs/signoff.csv``. The frozen layout's
views under ``build/reproj/handoff`` record the layout SHA-256
``aef5c47f…``. The views of release 1.2 are those of its layout under
``build/eco2/handoff`` (``make eco2-handoff``). They record commit
``1e1eaa7372a3`` and the layout SHA-256 ``6ca940cc…``, made in the clone of
Macro clock gates after the runs' figures had been committed.

Timing views
~~~~~~~~~~~~

Each view is written in a session that loads only its own corner's Liberty
and the macros' typical view. With several corners loaded, the fast view
would take the slow clock-to-output and hide hold misses at the chip level.
The TT view is written from the same extraction as the others. The session
reads the layout, the parasitics and ``constraints/func.sdc`` with
propagated clocks, from a run-time copy without the ``set_driving_cell``
line. A driver on ``clk`` would otherwise be counted into every arc of the
view (about 25 ps), and the chip times its own drivers. The constraint file
itself is unchanged, so sign-off and the layout flow read it as before.

A view holds setup and hold arcs of every functional input against ``clk``
or ``ring_clk``, clock-to-output arcs of every output, the minimum period of
each clock, its minimum and maximum clock tree path, pin capacitances and
limits. It leaves out the following:

- On-chip variation. The delay arcs carry no derate, so the chip must apply
  5% early and 5% late to the block's arcs, as sign-off does inside the
  block.
- The macros' own 10% derate, which no port path reaches. Paths through the
  SRAMs rest on their typical-only views at every corner, so the minimum
  period in each view is an estimate.
- The ``shift`` mode. ``scan_en`` and ``test_mode`` are held at 0, so the
  scan ports have pins but no arcs. ``reproj_shift.sdc`` gives the shift
  budgets for flat timing.
- Power. The views hold no power tables, and the figures of Power stand in
  for them.

Constraints
~~~~~~~~~~~

``reproj.sdc`` is written with ``write_sdc`` from a functional session at
SS, not copied from ``constraints/``. The constraint files source the
sign-off command's procedures for the mean clock arrival, which the chip
does not have. The written file holds their result. Every port delay refers
to the clock pin of the register that they chose in that session
(``-reference_pin``), and clocks are propagated. It serves flat timing with
``reproj.v`` and the SPEF. Sign-off chooses the reference afresh at each
corner. On the layout of release 1.1 the written files name
``u_setup.pose_buffer[32]$_DFF_P_`` and ``u_ring_sync.snapshot[107]$_DFF_P_``,
whose latencies are within 0.6 ps of those of sign-off's references at SS
and FF, so a flat run can differ from sign-off by that much. The file keeps the
driving cells and loads of the specification.

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times the port paths of the SS and FF views in a
chip-level wrapper and, under the same constraints, the flat block from its
netlist and SPEF. The constraints drive every input with
``BUFx4_ASAP7_75t_L``, load every output with 10 fF, apply the 5% derates,
and count each budget from a fixed latency after the clock pin. That latency
is the clock latency of the register that sign-off took as the reference of
the port budgets on the same layout, read from the sign-off output by
``flow/reference_latency.py``. It lies within 0.1 ps of the mean arrival in
the table of Clocks.

Sign-off counts each budget from the reference register's own arrival
instead, late in a setup check and early in a hold check, with the 5%
derate on it. Input paths therefore have less slack in sign-off than at the
chip level and output paths more, by 16 to 38 ps on the ports below. 5% of
the latency accounts for 15 ps of it at SS and 9 ps at FF. The remainder,
7 to 23 ps, was not traced further. The largest difference is the
``comp_pixel`` output setup at SS. The view must be judged against the
flat block, which shares its reference.

On the views of release 1.2 the comparison was run again (``make
handoff-compare BUILD=build/eco2 SIGNOFF_OUT=build/signoff/reproj_eco2``),
with budgets counted from 308.4 ps at SS and 197.9 ps at FF. Slack is in
ps, and the worst port of each group is shown:

.. list-table::
   :header-rows: 1

   * - port group
     - check
     - corner
     - flat block, chip level
     - view, chip level
   * - ``isp_*``
     - setup
     - SS
     - 296.8
     - 300.9
   * - ``pose_*`` inputs
     - setup
     - SS
     - 164.1
     - 167.5
   * - ``pose_ready``
     - setup
     - SS
     - 239.0
     - 232.9
   * - ``comp_line_start``
     - setup
     - SS
     - 130.1
     - 134.2
   * - ``comp_frame_start``
     - setup
     - SS
     - 128.1
     - 127.8
   * - ``comp_pixel``
     - setup
     - SS
     - 145.0
     - 139.4
   * - ``isp_*``
     - hold
     - FF
     - 29.4
     - 25.6
   * - ``pose_*`` inputs
     - hold
     - FF
     - 32.4
     - 29.0
   * - ``pose_ready``
     - hold
     - FF
     - 89.3
     - 92.1
   * - ``comp_line_start``
     - hold
     - FF
     - 32.7
     - 29.0
   * - ``comp_frame_start``
     - hold
     - FF
     - 32.7
     - 32.3
   * - ``comp_pixel``
     - hold
     - FF
     - 26.0
     - 28.9

The views agree with the flat block within 6.1 ps on every port group. The
sign-off column of the table below was not made for release 1.2.

The comparison below was run on the views of Fifth full pass (``final.def``
SHA-256 ``c4ea9007…``) against the sign-off output of that run. It was not
run on the layout of release 1.1, so its figures describe the method and
the size of the difference between sign-off and the chip level. Slack and arrival
are in ps, and the worst port of each group is shown. The sign-off column
gives the worst clocked path of each group. The ``rst_n`` path to
``pose_ready`` (235.6 ps at SS) is a reset bound, not a port budget, and is
left out.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 17 17

   * - figure
     - corner
     - sign-off
     - flat block, chip level
     - view, chip level
   * - ``clk`` minimum period (943 less the worst setup slack), estimate
     - SS
     - 872.4
     -
     - 879.2
   * - ``comp_pixel`` arrival at the port, late
     - SS
     -
     - 518.1
     - 524.3
   * - ``comp_pixel`` output setup slack
     - SS
     - 117.2
     - 79.1
     - 72.9
   * - ``pose_ready`` output setup slack
     - SS
     - 275.0
     - 247.9
     - 241.5
   * - ``comp_line_start`` setup slack
     - SS
     - 102.6
     - 126.0
     - 126.4
   * - ``comp_frame_start`` setup slack
     - SS
     - 82.6
     - 111.2
     - 108.6
   * - ``isp_*`` setup slack
     - SS
     - 228.6
     - 255.1
     - 259.3
   * - ``pose_*`` input setup slack
     - SS
     - 129.2
     - 153.9
     - 157.0
   * - ``comp_pixel`` arrival at the port, early
     - FF
     -
     - 235.2
     - 238.7
   * - ``comp_pixel`` output hold slack
     - FF
     - 54.8
     - 38.6
     - 42.1
   * - ``comp_line_start`` hold slack
     - FF
     - 19.2
     - 38.5
     - 36.7
   * - ``comp_frame_start`` hold slack
     - FF
     - 33.7
     - 49.9
     - 49.9
   * - ``isp_*`` hold slack
     - FF
     - 17.0
     - 34.3
     - 29.8
   * - ``pose_*`` input hold slack
     - FF
     - 13.9
     - 33.4
     - 29.6

The views agree with the flat block within 6.4 ps on every port group. The
fast view carries the fast arrival at the ports, since the SS view gives an
early ``comp_pixel`` arrival of 402.5 ps against the FF figure above.

Hold at the ports rests on the last hold repair of the layout, which runs on
the extracted routed layout (``flow/eco_hold.tcl``) and pads every end under
a 12 ps margin (Clock trees, Repair after the tree). Sign-off reads the
worst hold inside the block as 11.0 ps at FF, on a scan path.
