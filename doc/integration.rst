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

The block is delivered with these views, all from one routed database:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the merged layout, macros included
   * - LEF
     - the abstract, with pins, obstructions and the supply pins
   * - Liberty
     - timing at each sign-off corner, written from an SDC without the driving-cell lines
   * - netlist
     - the routed netlist with scan stitched
   * - SPEF
     - parasitics at each corner
   * - SDC
     - the constraints of ``func`` and ``shift``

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
