Integration notes
=================

``reproj`` is a hard block with one engine per instance. The SoC places two
of them, one per eye, and each has its own camera stream, pose port, ring and
compositor port.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - south edge, centre
     - 943 ps (1.06 GHz)
     - 5 ns
   * - ``ring_clk``
     - north edge, centre
     - 10 ns, asynchronous to ``clk``
     - 5 ns

The block builds its own trees from these pins, with an insertion delay near
300 ps on ``clk`` at SS. Port budgets count from the mean clock arrival at the
port registers, so the chip's clock must arrive at the pin with the latency
that the chip-level timing assumes for the block's Liberty view. The
uncertainty assumed inside the block is 28 ps for setup and 8 ps for hold.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring, both active low and
asserted asynchronously. Each must stay low for at least six ``ring_clk``
periods (60 ns), and they may be asserted and released in any order. The
block synchronizes each pin itself. Transfers sampled on the first four
edges after a release are ignored, so the fifth rising edge of each clock
after a reset pin rises is the first at which that domain takes a transfer.

``rst_n`` keeps the core's configuration copy, so the host needs to write the
ring again only after ``ring_rst_n``. Both pins must be driven from the chip's
reset controller, which asserts them together at power-up. ``test_mode``
bypasses both synchronizers in test.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - ``func`` input and output delay
     - ``shift`` input and output delay
   * - ``isp_*``
     - west
     - 425 ps
     - 2.0 ns
   * - ``pose_*``
     - north
     - 377 ps
     - 2.0 ns
   * - ``ring_*``
     - north
     - 5 ns
     - 2.0 ns
   * - ``comp_*``
     - east
     - 613 ps
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - south
     - not timed
     - 2.0 ns

The minimum delay is 0 in both modes. Every input is assumed to be driven by
a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. The compositor
has no retiming stage, so its wires to the east pins must fit the 613 ps on
its side. ``scan_en`` and ``test_mode`` are static and are set by case
analysis.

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

Hand-off views
--------------

``make handoff`` writes the views of the block under ``BUILD/handoff`` from
the final layout of the same build folder, then checks them
(``check-handoff``). Every view comes from one routed database, and none is
edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - content
     - written by
   * - ``reproj.gds``
     - the merged layout of the flow, standard cells included; the kit has no
       GDS of the SRAM macros, which stay empty cells
     - copy of ``final.gds``
   * - ``reproj.lef``
     - the abstract, 339.552 x 440.904 um: signal pins on M4 and M5 at the
       edges that the floorplan gives them, ``clk`` and ``ring_clk`` marked as
       clocks, one obstruction over the whole block on each of M1 to M7,
       ``VDD`` and ``VSS`` as pins on the M8 and M9 straps, with no
       obstruction on those two layers
     - ``write_abstract_lef -bloat_occupied_layers``, then the obstructions
       above M7 and on the implant layers taken out
   * - ``reproj.v``, ``reproj_pg.v``
     - the routed netlist with scan stitched, taps, fill and decap, without
       and with the supply connections
     - ``write_verilog``
   * - ``reproj_ss.spef``, ``reproj_ff.spef``
     - extracted parasitics of every net
     - ``extract_parasitics`` with the kit's rules
   * - ``reproj_ss.lib``, ``reproj_ff.lib``, ``reproj_tt.lib``
     - timing views in ``func`` at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and
       TT (0.70 V, 25 C)
     - ``write_timing_model``, one session for each corner
   * - ``reproj.sdc``, ``reproj_shift.sdc``
     - the constraints of ``func`` and ``shift``, written flat
     - ``write_sdc`` at SS
   * - ``manifest.txt``
     - the SHA-256 and size of every view
     - ``make``

The commit and the layout (the SHA-256 of ``final.def``, which sign-off also
records) stand on the second line of the LEF, both netlists and both SDC
files, in the ``comment`` of each Liberty library and at the head of the
manifest. SPEF and GDS carry no such line, so the manifest is their record. A
commit with uncommitted changes is marked ``-dirty``.

The kit's extraction rules hold one model, which sign-off also uses at every
corner, so the two SPEF files are the same extraction and the TT view is
written from it too. There is no separate typical SPEF.

Timing views
~~~~~~~~~~~~

Each view is written in a session that loads only its own corner's Liberty
and the macros' typical view. With several corners loaded, the fast view
would take the slow clock-to-output and hide hold misses at the chip level.
The session reads the layout, the parasitics and ``constraints/func.sdc``
with propagated clocks, from a run-time copy without the
``set_driving_cell`` line. A driver on ``clk`` would otherwise be counted
into every arc of the view (about 25 ps), and the chip times its own
drivers. The constraint file itself is unchanged, so sign-off and the layout
flow read it as before.

A view holds setup and hold arcs of every functional input against ``clk``
or ``ring_clk``, clock-to-output arcs of every output, the clock insertion
delay of both clocks, pin capacitances and limits. It leaves out the
following:

- On-chip variation. The delay arcs carry no derate, so the chip must apply
  5% early and late to the block as sign-off does inside it.
- The macros' own 10% derate, which no port path reaches. Paths through the
  SRAMs rest on their typical-only views at every corner, so the minimum
  period in each view is an estimate.
- The ``shift`` mode. ``scan_en`` and ``test_mode`` are held at 0, so the
  scan ports have pins but no arcs. ``reproj_shift.sdc`` gives the shift
  budgets for flat timing.

Constraints
~~~~~~~~~~~

``reproj.sdc`` is written with ``write_sdc`` from a functional session at
SS, not copied from ``constraints/``. The constraint files source the
sign-off command's procedures for the mean clock arrival, which the chip
does not have. The written file holds their result: every port delay refers
to the clock pin of the register that they chose at SS
(``-reference_pin``), and clocks are propagated. It serves flat timing with
``reproj.v`` and the SPEF. Sign-off chooses that register afresh at each
corner, so a flat run at FF can differ from sign-off by a few ps. The file
keeps the driving cells and loads of the specification.

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times the port paths of the SS and FF views in a
chip-level wrapper and, under the same constraints, the flat block from its
netlist and SPEF. The constraints drive every input with
``BUFx4_ASAP7_75t_L``, load every output with 10 fF, apply 5% derates, and
count each budget from a fixed latency after the clock pin. That latency is
the clock latency of the register that sign-off took as the reference of the
port budgets on the same layout, read from the sign-off output by
``flow/reference_latency.py`` (360.5 ps at SS and 239.4 ps at FF in the run
below). Sign-off counts from that register's own early or late arrival
instead, so its slack differs from both chip-level columns by 20 to 30 ps.
The view must be judged against the flat block.

The figures come from the layout recorded in Fourth full pass (``final.def``
SHA-256 ``457dd2aa…``, commit 8175755), with ``make handoff handoff-compare``
run on it against the sign-off output of that run. Slack and arrival are in
ps, and the worst port of each group is shown.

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
     - 883.2
     - 
     - 890.6
   * - ``comp_pixel`` arrival at the port, late
     - SS
     - 
     - 575.8
     - 581.6
   * - ``comp_pixel`` output setup slack
     - SS
     - 116.0
     - 86.7
     - 80.9
   * - ``pose_ready`` output setup slack
     - SS
     - 154.2
     - 212.1
     - 206.3
   * - ``comp_line_start`` setup slack
     - SS
     - 86.6
     - 111.3
     - 108.7
   * - ``comp_frame_start`` setup slack
     - SS
     - 70.5
     - 96.4
     - 96.3
   * - ``isp_*`` setup slack
     - SS
     - 234.0
     - 260.0
     - 264.5
   * - ``pose_*`` input setup slack
     - SS
     - 121.6
     - 147.0
     - 149.8
   * - ``comp_pixel`` arrival at the port, early
     - FF
     - 
     - 290.3
     - 293.3
   * - ``comp_pixel`` output hold slack
     - FF
     - 62.9
     - 42.9
     - 45.9
   * - ``comp_line_start`` hold slack
     - FF
     - 24.2
     - 45.2
     - 45.7
   * - ``comp_frame_start`` hold slack
     - FF
     - 23.9
     - 44.3
     - 44.3
   * - ``isp_*`` hold slack
     - FF
     - 12.3
     - 33.2
     - 29.6
   * - ``pose_*`` input hold slack
     - FF
     - 11.3
     - 33.3
     - 30.1

The views agree with the flat block within 6 ps on every port group, and
the fast view carries the fast arrival at the ports (293.3 ps against
464.4 ps early at SS).

Power
-----

The block's supply pins are straps on M8 and M9, and the chip's grid connects
to them on M9. The pitch and positions of these straps are finalized by the
power-grid script of the flow and are read from the LEF. The block uses M1 to
M7 for signals. Its static IR-drop limit is 3% per rail, to be shared with
the chip level, since the drops add. The macros take about 26 mW at TT, and
the logic is estimated at 30 mW until the sustained workload run gives its
figure.

Test
----

The block has eight scan chains: ``scan_in[6:0]`` and ``scan_out[6:0]`` on
``clk`` and ``scan_in[7]`` and ``scan_out[7]`` on ``ring_clk``. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 5 ns. Every flop is
on a chain except the eight reset synchronizer flops.
