Reprojection engine
===================

``reproj`` warps camera rows into display rows for one eye of a headset. Camera
pixels enter on the west edge, wait in a staging FIFO and are written into a
strip buffer that holds the most recent camera rows. For each display row a
coordinate generator maps every display pixel through the homography of the
current slice to a source position. The gather stage reads the 2x2
neighbourhood of that position from four strip macros in one cycle, and a
bilinear filter forms the output pixel, which leaves on the east edge. Head
pose arrives on the north edge once per slice of 16 display rows. The camera
intrinsics, the depth plane and the status counters are held in a register
ring on its own slow clock.

The block is built in the ASAP7 kit as one level: setup is timed at the SS
corner (0.63 V, 100 C), hold at FF and power at TT. The SoC instantiates two
engines, one per eye. About 50,000 cells and 22 macros fit one flat run.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - top module
     - ``reproj``
   * - clocks
     - ``clk`` (core, 943 ps), ``ring_clk`` (ring, 10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), both active low and asynchronous at the pin
   * - modes
     - ``func``, and ``shift`` with both clocks at 5 ns, ``scan_en`` = 1 and ``test_mode`` = 1
   * - port prefixes
     - ``isp_`` west, ``pose_`` and ``ring_`` north, ``comp_`` east, ``scan_`` and ``test_mode`` south
   * - sizing parameter
     - ``STRIP_ROWS``, 20 (even values from 16 to 22 are accepted), equal to the number of strip macros

The guaranteed row offset between capture and scanout is ``STRIP_ROWS`` - 4
rows, 16 for the planned depth.

Ports
-----

The protocols and cycle rules are given in Interface. This table gives each
port's side and its budget in ``func``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - clock
     - edge
     - budget in ``func``
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - south, centre
     -
   * - ``isp_valid``, ``isp_row_start``, ``isp_frame_start``
     - in
     - 1
     - ``clk``
     - west
     - 425 ps input
   * - ``isp_pixel``
     - in
     - 36
     - ``clk``
     - west
     - 425 ps input
   * - ``pose_valid``, ``pose_last``, ``pose_data``
     - in
     - 1, 1, 32
     - ``clk``
     - north
     - 377 ps input
   * - ``pose_ready``
     - out
     - 1
     - ``clk``
     - north
     - 377 ps output
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - north
     -
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - north
     - 5 ns input
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - north
     - 5 ns output
   * - ``comp_line_start``, ``comp_frame_start``
     - in
     - 1
     - ``clk``
     - east
     - 613 ps input
   * - ``comp_pixel_valid``, ``comp_pixel``
     - out
     - 1, 36
     - ``clk``
     - east
     - 613 ps output
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - case analysis
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``clk`` (chains 0 to 5), ``ring_clk`` (chains 6 and 7)
     - south
     - ``shift`` only

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. A
budget counts from the mean clock arrival at the port registers, and sign-off
holds every port register within 5% of the period of that mean. The budgets in
``shift`` are derived in Shift-mode port budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - camera ingest
     - ``isp_ingest``
     - marker and length checks, running row count, packing of three pixels per
       128-bit staging word across row boundaries, with the lane count, the
       row starts and the slot and lap of the first lane
   * - staging FIFO
     - ``staging_fifo``
     - two 256x128 macros used as one FIFO of 512 words, words alternating between them
   * - strip drain
     - ``strip_drain``
     - unpacks staging words and writes the even and odd macro of a row in the
       same cycle, only outside read windows, and keeps the slot tags
   * - strip buffer
     - ``strip_buffer``
     - ``STRIP_ROWS`` macro wrappers, each with its address and control registers placed beside the macro
   * - register ring
     - ``ring_chain``
     - serial frame, configuration registers, status copy
   * - ring crossings
     - ``ring_sync``
     - four-phase handshakes for the configuration (ring to core) and the status (core to ring)
   * - slice setup
     - ``slice_setup``, ``setup_mult``
     - pose port, operation sequencer on one pipelined 32x32 signed multiplier,
       double-buffered homography
   * - coordinate generator
     - ``coord_gen``, ``proj_divide``
     - numerator stepping, reciprocal seed and Newton iterations, scaling
       multiplies, hold of the next row's first coordinates
   * - range check
     - ``range_check``
     - served rows, edge clamp, border flag, miss count
   * - gather
     - ``gather``
     - macro selection, read addresses, window multiplexer (four 10:1 of 36 bits, then the parity swap)
   * - bilinear filter
     - ``bilinear``
     - two horizontal and one vertical interpolation per channel, rounding
   * - compositor port
     - ``comp_port``
     - line-start capture, row sequencing, output register bank
   * - wrappers
     - ``sram_strip``, ``sram_staging``, ``clock_gate``, ``bit_sync``, ``reset_sync``
     - one kit cell or macro each

The signals between units and their cycle timing are fixed in
Microarchitecture.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - use
   * - ``u_strip.g_bank[m]``
     - ``fakeram7_2048x39``
     - 20
     - camera rows by slot
   * - ``u_staging.g_bank[b]``
     - ``fakeram_256x128``
     - 2
     - staging FIFO words

Camera row r of the running row count is kept in slot q = r mod
``STRIP_ROWS``. Pixel x of that row is stored in macro m = 2 (q mod
(``STRIP_ROWS`` / 2)) + (x mod 2), at word (q div (``STRIP_ROWS`` / 2)) *
1,024 + x div 2. Bits 35:0 hold the pixel and bits 38:36 are written zero.
Because r never restarts with a frame, rows y and y + 1 of a frame, and the
last row of one frame and the first of the next, always fall in different
macros. Columns x and x + 1 differ in parity, so the four pixels of a 2x2
window are read from four different macros. The drain keeps two tag bits for
each slot: the lap of the row last started in the slot, (r div
``STRIP_ROWS``) mod 2, and a complete flag that is set when that row's
column 2,047 is written. The range check serves a row only if its slot is
complete and holds the expected lap.

FIFO word i is kept in staging macro i mod 2 at word (i div 2) mod 256. The
packer fills the three 36-bit lanes of a word (108 bits) in arrival order
across row boundaries, and closes a word early only at the 2,048th pixel of
a row. A word also holds the number of lanes in use, a row start flag for
each lane, and the slot and lap of the row of lane 0. The slots of the other
lanes follow from their row start flags. Frame starts stay in the ingest and
are not stored. The FIFO holds 512 words, or 1,536 pixels. Because the words
are packed across rows, short rows at the legal pixel rate cannot fill it
during a read window. Pixel path, Staging words gives the bit layout.

The kit's memory models are typical-only. Every timing figure that involves a
macro is an estimate, and the read path carries a 10% derate on the macro's
clock-to-output.

Operation
---------

Ingest and strip
~~~~~~~~~~~~~~~~

The camera delivers at most one pixel every two cycles, so a row of 2,048
pixels takes at least 4,096 cycles. A read window lasts from an accepted line
start until the last gather read of that row, about 2,070 cycles. The strip is
written only outside read windows, so it does not change while a row is read,
and pixels that arrive during a window wait in staging. At one pixel every two
cycles, at most 1,035 pixels arrive during a window, which with the partly
filled packing word gives a backlog of about 1,040 pixels against the
capacity of 1,536. The drain writes two pixels per cycle and empties that
backlog in about 700 cycles of the gap of at least 2,000 cycles before the
next window. Staging never fills in legal traffic.

Camera rows
~~~~~~~~~~~

Camera rows are numbered from 0 by the running row count r, which advances at
each accepted row start and never restarts with a frame. A row counts as
ended at its 2,048th accepted pixel. A short row ends at the next accepted row
start, which is then its end time. The number of ended rows R is therefore r +
1 once the latest started row has 2,048 accepted pixels, and r before that.

A row is valid if exactly 2,048 of its pixels were accepted, none was dropped
at a full staging FIFO, and no further pixel was accepted. Pixels past the
2,048th are dropped and are not counted as staging drops. Invalid rows are
never served, and the running count still advances over them.

After ``rst_n`` the strip holds no valid row, and camera pixels and row starts
are ignored until the first accepted ``isp_frame_start``.

Served rows
~~~~~~~~~~~

The served rows are fixed at E0 of each accepted line start (the edge that
samples ``comp_line_start``, see Microarchitecture), from the camera events
sampled at or before E0. The newest served row N is R - 1 if row R - 1 ended
at least 3,072 cycles before E0, and R - 2 otherwise. Rows N - (``STRIP_ROWS``
- 4) to N are served, each only if it is valid and its last pixel has been
written in the strip by E3. For ``STRIP_ROWS`` = 20 these are 17 rows, or 16
pairs of adjacent rows.

The 3,072 cycles cover the drain of a row at the legal pixel rate, so a
valid row that ended that long before E0 is always written. While every
camera row has 2,048 pixels, row R - 2 ended at least 4,096 cycles before row
R - 1, and every row from N down is therefore written. Short rows can bring a
young row into the range. For example, a valid row A that ends at E0 - 10,
followed by short rows that start at E0 - 8 and E0 - 6, makes A the row N
while its last pixels may still wait in staging. Such a row is served only
if the drain has finished it, and otherwise its samples are misses. Which of
the two happens depends on the drain and is not fixed at the ports. An
assertion in the range check checks that every row from N down is written
whenever row R - 1 ended at least 3,072 cycles before E0.

Frame binding
~~~~~~~~~~~~~

At every accepted line start with ``comp_frame_start`` the display binds to
the camera frame in progress, which is the frame of the latest
``isp_frame_start`` accepted at or before E0. Source row y of a display frame
is row y of its bound camera frame. Those rows stay served after the camera's
next frame has started, until they leave the served window. A display frame
whose ``comp_frame_start`` comes before the first camera frame start after a
core reset binds to no camera frame, and every sample in it is a miss.
After a core reset the display is bound to no camera frame until the first
accepted line start with ``comp_frame_start``.

Edges and misses
~~~~~~~~~~~~~~~~

A source position (x, y) has the integer part (x0, y0). The right and lower
neighbours are clamped to the image at x0 = 2,047 and at y0 = ``cam_rows`` -
1, so an identity pose passes every pixel of the frame. A sample is served
when it lies inside the image and both its rows are served rows of the bound
camera frame. Any other sample gives the border colour from the ring and
increments ``miss_count``. The exact conditions are given in Arithmetic,
Sample position and range.
From release 1.1 a sample left or right of the image takes the image's edge
column instead (Arithmetic, Column clamp from release 1.1).

Slices and pose
~~~~~~~~~~~~~~~

A slice is 16 display rows, and slice k starts at row 16k. The last slice of
a frame is short when ``disp_rows`` is not a multiple of 16. A pose is 12
words, the rotation R row by row and then the translation t, accepted with
``pose_valid`` and ``pose_ready``. The pose is complete at the edge that
accepts its twelfth word with ``pose_last``. Slice setup then evaluates H =
K (R - t n\ :sup:`T`) K\ :sup:`-1` on its one multiplier, with K and n from the
ring, in under 1,500 cycles.

The deadline of a slice is the accepted line start of the row two before its
first row, and for slice 0 it is row ``disp_rows`` - 2 of the frame before.
The deadline takes effect at the E3 edge of that line start, so a pose
completed at E3 or later is after the deadline. The switch of a slice takes
place at the edge at which the coordinate generator begins the slice's first
row. That edge is ``SWITCH_OFFSET`` cycles after E0 of the line start that
answered the previous row. ``SWITCH_OFFSET`` is fixed by the coordinate
generator at 2,052, the first edge after the last
coordinate of a row leaves the generator (E2051). After a core reset, row 0
begins at the first edge out of reset.

At a switch, a pose whose setup has finished is switched in. Otherwise the
slice keeps the previous homography and ``late_pose_count`` increments. This
also holds before the first pose after a reset, when the homography is the
identity, and in particular for row 0 that begins at the first edge out of
reset, so ``late_pose_count`` is 1 shortly after every core reset.

A pose completed while another pose is in setup, or has finished setup and is
not yet switched in, replaces it. Setup restarts and
``replaced_pose_count`` increments. A pose completed after a deadline and
before the switch of that slice waits. ``pose_ready`` is low from the edge
after its last word until the edge after the switch, and its setup starts at
the switch. If a sync error restarts the generator, or the core's copy of
``disp_rows`` changes, before that switch, the next switch takes its place.
The switch is taken first, so a pose completed at the switch edge starts its
setup at once.

After a core reset, the words are discarded up to and including the next
``pose_last``. A ``pose_last`` at a word count other than twelve, or a twelfth
word without ``pose_last``, makes the words up to and including the next
``pose_last`` discarded. ``discarded_pose_words`` counts each discarded word.

Coordinates and latency
~~~~~~~~~~~~~~~~~~~~~~~

The coordinate generator runs one row ahead. After issuing the last
coordinate of a row it begins the next row, computes its first coordinates
and holds them at the end of its pipeline, so the projective divide is not in
the line-start latency. The latency from E0 to the output register that
drives the first pixel is 16 cycles, against the bound of 30, and the 2,048
pixels of a row leave in 2,048 consecutive cycles.

.. list-table::
   :header-rows: 1

   * - stage after the line start
     - cycles
   * - east capture, acceptance check, transport to the spine
     - 3
   * - release of the held coordinate, range check and macro select
     - 2
   * - per-macro address register, macro read
     - 2
   * - window register
     - 1
   * - bilinear filter
     - 5
   * - transport east, output register
     - 3

The display row count v is held by the coordinate generator. A line start
with ``comp_frame_start`` answers row 0, and any other line start answers
v + 1 (12 bits). The answered row becomes v. The generator prepares the row
after the answered one, which is row 0 after the last row of a frame
(``disp_rows`` - 1) and after a core reset. Its first coordinates are held
``PREPARE_CYCLES`` cycles after the row begins. The coordinate generator
fixes this constant at 25 and the switch offset at 2,052 cycles after E0.

A line start whose answered row differs from the prepared row, or that comes
before the prepared row's first coordinates are held, is a sync error. It is
answered on time with a whole row of border colour (``coord_border``),
``sync_error_count`` increments, and the generator restarts by preparing the
row after the answered one (row 0 if the answered row is ``disp_rows`` - 1 or
beyond). Border rows from sync errors do not count as misses. After a core
reset v reads 4,095, so the first line start answers row 0 with or without
``comp_frame_start``.

The testbench prints the measured latency as ``FIGURE line_latency_cycles``
and the longest span from the first to the last pixel of a row as ``FIGURE
row_span_cycles``.

Interfaces in error
~~~~~~~~~~~~~~~~~~~

A line start while a row is being sent, or less than 4,096 cycles after the
previous accepted one, is ignored and increments ``ignored_line_starts``. Line
starts are ignored without counting while the core is in reset. Camera rows
with a wrong length are invalid, as above, and a pixel that finds the staging
FIFO full is dropped and counted in ``dropped_pixels``.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The host writes the configuration into the ring, and the ring hands it to the
core over the configuration handshake. The ring keeps an update-pending flag
in its own domain, set by ``ring_update`` and cleared only by the core's
acknowledgement of a transfer of the current configuration, or by
``ring_rst_n``. While the flag is set and the ring sees the core out of reset,
the ring sends its current configuration, again if needed. An update that the
ring accepted therefore always reaches the core, also when it was made while
``rst_n`` was low, in the ring cycles just after ``rst_n`` rose, or when its
transfer was cut by ``rst_n``.

The core loads a configuration copy only in a cycle in which ``setup_busy``
and ``row_active`` are both low, and holds the handshake until then. Each
homography and each display row is therefore computed from one
configuration. A transfer held by a busy core can carry a configuration
older than the last update. That one is loaded first, and the newest follows
in a later free cycle. Interface, Register ring gives the bound after which
the copy holds the newest configuration.

Counters
~~~~~~~~

The eight status counters are saturating and are cleared by ``rst_n`` only.
The core hands a snapshot of all eight to the ring whenever the previous
transfer has completed, so a captured value is at most one status transfer
old. Interface gives the edge at which each counter increments.

Resets
~~~~~~

Each reset pin is synchronized in each domain that it reaches by two
``DFFASRHQNx1`` flops, which assert at once and release on their own clock.
These synchronizers are the only flops without scan. Each synchronizer output
passes through two plain flops before it drives synchronous resets and clock
gate enables, so the assertion of a pin reaches control logic only on a clock
edge. Only the immediate synchronizer output blocks the ports. Control and
valid registers take a synchronous reset, datapath registers take none, and
every clock gate is enabled while its domain is in reset, so every register
with a reset sees a clock edge. From release 1.2 the macros have clock gates
of their own, which stay closed in reset because a macro holds no register
(Clock trees, Macro clock gates from release 1.2).

``rst_n`` alone clears the core's control state and the counters, cuts the
row being sent, discards the pose words up to the next ``pose_last``, returns
the homography to the identity, clears the complete flags of the strip's
slots, and keeps the core's configuration copy. ``ring_rst_n`` alone returns
the ring's configuration and the core's copy to their defaults, which give
the identity warp and a zero border, and leaves the counters and the core's
control state alone. Each side of a handshake sees the other side's reset through a
synchronizer and returns to idle, and a transfer cut by a reset is dropped on
both sides. No port accepts a transfer while the logic behind it is in reset.

Each reset lasts at least six ``ring_clk`` periods, 60 ns or 64 ``clk``
cycles. Two synchronizer flops and two plain flops on the 10 ns clock take 40
ns. A configuration or status transfer cut by the reset needs the rest, so
that neither side leaves reset before the other has seen its handshake
return to idle. The port-level timing of both resets is given in Interface.

Clocks, test and power
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - design
   * - ``clk`` tree
     - built by the tree builder from the south-centre pin over about 7,000
       flops and the 22 macro clock pins, insertion target 300 ps at SS. The
       macro clock pins are taken about 50 ps ahead of the registers that feed
       them, so their 50 ps hold needs no delay chains and the read path gains
       the same.
   * - clock gating
     - ICG cells through ``clock_gate`` at the stage enables of the ring chain,
       the staging packer, the coordinate stages, the bilinear filter and the
       slice setup sequencer. Port registers, per-macro registers and the
       window register are never behind a gate. ``scan_en`` drives the test
       enable of every gate. From release 1.2 each macro clock pin is also
       behind a gate, open in the cycles with the macro's ``ce_in`` (Clock
       trees, Macro clock gates from release 1.2).
   * - ``ring_clk`` tree
     - a small tree over the ring chain at the north centre
   * - scan
     - every flop except the reset synchronizers is a scan flop, in 6 chains on
       ``clk`` and 2 on ``ring_clk``, stitched by location after global
       placement. Each clock's chains are within 10% of each other, and no
       chain crosses clocks, so no lockup latch is needed. No chain ends on the
       first stage of a synchronizer.
   * - resets in test
     - ``test_mode`` selects each reset pin in place of its synchronizer output
   * - power grid
     - M1 and M2 rails, straps on M5 over the macros' M4 rails, on M6 and on
       M7. Straps on M8 and M9 carry chip power and hold the block's supply
       pins. Sign-off feeds each rail at stated bump points on M9, not at
       every strap.
   * - threshold voltage
     - flops and clock cells LVT, SLVT only on paths that need it and on at most
       32% of cells, RVT for leakage where slack allows

The macros take about 26 mW at TT (20 strip macros at 1.2 mW and 2 staging
macros at 0.8 mW). The logic is estimated at 30 mW, to be replaced by the
power of the sustained workload run.

Floorplan
---------

The outline is a portrait rectangle near 1.3:1. Utilization is cell area plus
macro area over core area, 52% at the first placement. The macros take
70,549 um\ :sup:`2` (20 strip macros of 20.33 x 166.60 um and 2 staging macros
of 16.72 x 84.00 um), and the cells about 6,500 um\ :sup:`2`. The core area is
then (70,549 + 6,500) / 0.52 = 148,171 um\ :sup:`2`, and a 1.3:1 rectangle of
that area is 337.6 um wide and 438.9 um tall, so the core is about 337 x 439
um. The outline is fixed at RTL freeze from the measured cell area (RTL
freeze).

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - north row
     - slot groups 0 to 4 (q mod 10) of both parities, ten macros flush with
       the north core edge. The even and odd macro of a slot group face each
       other across a 16 um pin channel, with their read-data pins at the
       spine end (orientations R0 and MY).
   * - south row
     - slot groups 5 to 9, mirrored (MX and R180) so that their read-data
       pins also face the spine
   * - spine
     - a band of about 105 um between the rows. The west end holds the ISP
       port, the ingest, both staging macros and the drain. The centre holds
       the range check, the gather and window multiplexer and the coordinate
       generator, with slice setup on its north side. The east end holds the
       bilinear filter and the compositor port.
   * - channels
     - the address and control registers of each macro, beside its pins
   * - north edge
     - pose and ring pins at the centre, with their port registers at the
       north end of the middle pin channel
   * - east edge
     - compositor pins at the spine, with the output register bank against the edge

Two rows of macros 166.6 um tall and a spine of 105 um take 438.2 um of the
439 um core height. Ten macros 20.33 um wide with five 16 um pin channels
take 283.3 um of the 337 um width. The read-data pins lie in the spine half
of each macro, so the farthest macro is about 230 um of route from the window
multiplexer. The macros' M4 rails stay horizontal in all four orientations
and meet the M5 straps.

Timing budgets
--------------

Functional ports and the read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - derivation (ps)
     - left (ps)
   * - macro read to window register
     - 943 period - 28 uncertainty - 240 derated clock-to-output - 25 setup
       - 30 skew - 30 OCV on route and multiplexer
     - 590 for route and multiplexer
   * - compositor output
     - 943 - 613 output delay - 28
     - 302 for clock-to-output, skew and route
   * - line-start input
     - 943 - 613 input delay - 28
     - 302 for route, skew and setup
   * - ISP input
     - 943 - 425 - 28
     - 490
   * - pose input and output
     - 943 - 377 - 28
     - 538

The read path needs about 350 ps of route and multiplexer for the farthest
macro, inside its 590 ps.

Shift-mode port budgets
~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` both clocks run at 5 ns, so the ring's functional budget of 5 ns
cannot be kept: it would leave 5,000 - 5,000 - 28 = -28 ps. Every port, the
ring's included, gets an input and output delay of 2.0 ns in ``shift``,
which is 40% of the period. The neighbouring block keeps 2.0 ns for its
launch and route, and the block keeps 5,000 - 2,000 - 28 = 2,972 ps for the
route between the pin and its port register. That is more than five times
the 538 ps that the widest ``clk`` port keeps in ``func``, and the ring ports
keep 2,972 ps against 4,972 ps in ``func``, so ports placed for ``func`` also
meet ``shift``. The minimum input and output delay is 0 in
both modes. The project's sign-off configuration states these budgets.

Stage margins
~~~~~~~~~~~~~

Each stage of the layout must close with a margin that covers what later
stages can still lose.

.. list-table::
   :header-rows: 1

   * - stage
     - losses still to come (ps)
     - margin (ps)
   * - placement
     - 30 skew + 20 OCV + 38 RC difference (4% of the period)
     - 100
   * - after the clock tree
     - 20 OCV + 38 RC difference
     - 65
   * - after global routing
     - 20 OCV + 38 RC difference
     - 65

The routing margin applies where the route stage repairs setup, on the
estimate from the global routes. Sign-off extracts the detailed routes, so
the RC difference is still to come there, as it is after the tree. The
frozen flow applies 25 ps at global routing (``route_setup_margin``), which
leaves that term out, and is kept so that its database is rebuilt unchanged.
On its layout no endpoint has less than 108 ps of setup slack on the global
routes, so setup repair finds nothing to do at either margin.

The margins are revised from the measured loss between each stage and
sign-off on the worst 1,000 endpoints. On the frozen layout and its whole
sign-off run (run record Route margin at the global-route estimate), the
worst loss is 97.4 ps from placement, 55.6 ps from the tree and 59.2 ps from
the global routes, so the margins stand. These losses are estimates, because
the macros have a typical timing view only. Two losses that the table does
not list are held down by the flow. Repair after placement changes only the
cells of failing paths, so slack that paths had at placement is not given
away for area, and before the tree each clock gate enable is held to the
period less the 110 ps by which the tree clocks the gates early, from the
``clk`` registers and input ports.

Fixed-point formats
-------------------

Every number in the homography setup, the numerators, the projective divide,
the range check and the bilinear filter is defined bit for bit in
Arithmetic. The RTL and the reference model compute the same integers, so
every output pixel is compared exactly.

Cell count
----------

The plan's estimates stand beside the counts of the synthesis of the frozen
RTL (``make synth``, unit report ``unit_cells.txt``) and, for the buffers, of
the routed layout of the run record First full pass.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (cells)
     - measured (cells)
   * - camera ingest
     - 2,500
     - 674
   * - staging FIFO
     - 800
     - 206
   * - strip drain
     - 1,200
     - 910
   * - strip buffer
     - 2,000
     - 1,015
   * - register ring
     - 2,000
     - 2,148
   * - ring crossings
     - 1,200
     - 1,402
   * - slice setup, with its multiplier
     - 7,000
     - 9,055
   * - coordinate generator, with the divide
     - 15,000
     - 14,800
   * - range check
     - 900
     - 1,458
   * - gather
     - 3,500
     - 1,422
   * - bilinear filter
     - 6,000
     - 5,656
   * - compositor port
     - 700
     - 379
   * - reset synchronizers and top-level logic
     -
     - 774
   * - repair, tree and hold buffers
     - 10,000
     - 8,502
   * - total
     - 53,000
     - 48,401

The pixel path came out smaller than planned, because the gather needs no
separate address logic beyond the per-macro registers and the ingest packs
three pixels a word with little control. Slice setup is larger, since its
pipelined 32x32 multiplier alone takes about 4,000 cells at the slow corner.
The macro clock pins are taken ahead of the registers that feed them, so the
hold buffers at the macro inputs stayed far below the 6,000 allowed for.
``STRIP_ROWS`` moves the macro count, not the cell count.

RTL freeze
----------

The RTL is frozen at commit c70a58f. Synthesis of it gives 39,899 cells of
5,124.7 um\ :sup:`2` (75,673.2 um\ :sup:`2` with the macros), or
6,414.5 um\ :sup:`2` of cells once every flop is counted as its scan twin.
With 70,548.5 um\ :sup:`2` of macros at 52% utilization and an aspect of 1.3,
the outline is fixed as follows.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um\ :sup:`2`)
   * - core
     - 337.392
     - 438.750
     - 148,030.7
   * - die
     - 339.552
     - 440.904
     - 149,709.8

A later change of the RTL needs a reason from a report, a review or a failing
test.

Reference model
---------------

The reference model is the SystemVerilog package ``reproj_model_pkg``. It
runs in Verilator and in the project's simulator, uses no DPI and writes no
files. The package functions ``homography``, ``bilinear``, ``mul`` and
``wrap`` and the method ``project`` compute the arithmetic of Arithmetic.
The class ``reproj_model`` predicts what the ports show:

.. list-table::
   :header-rows: 1

   * - call
     - use
   * - ``new(strip_rows = 20)``
     - one model per testbench
   * - ``clk_edge(rst_n, ring_rst_n, isp_valid, isp_row_start, isp_frame_start, isp_pixel, pose_valid, pose_last, pose_data, pose_ready, comp_line_start, comp_frame_start)``
     - once per rising ``clk`` edge, with the values present just before the edge
   * - ``ring_edge(ring_rst_n, rst_n, ring_in, ring_shift, ring_update, ring_capture, ring_out)``
     - once per rising ``ring_clk`` edge, likewise, in time order with ``clk_edge``
   * - ``rows_pending()``, ``next_row()``
     - expected display rows in line-start order, each a ``reproj_row``
   * - ``status()``, ``status_exact()``, ``status_settled()``, ``check_status(seen)``
     - expected counters, which of them are known, whether a capture now
       returns them, and a comparison that reports each mismatch
   * - ``pose_ready_expected()``
     - ``pose_ready`` at the next edge if ``rst_n`` stays high
   * - ``ring_out_known()``, ``ring_out_expected()``
     - ``ring_out`` at the next ``ring_clk`` edge
   * - ``config_settled()``, ``ring_config()``, ``core_in_reset()``
     - whether the core's copy is known to equal the ring's configuration, and reset state
   * - ``cycle``, ``ring_cycle``
     - the number of ``clk_edge`` and ``ring_edge`` calls so far
   * - ``errors``, ``stimulus_errors``
     - mismatches found by the model itself (``pose_ready``, ``ring_out``,
       ``check_status``), and stimulus outside this specification, such as a
       reset shorter than its minimum

Each change's bench patch brings the model to its release. From release 1.3
the model keeps slice 0's deadline pending through the switch of a one-row
last slice (Verification, Release 1.3 bench).

A ``reproj_row`` is one expected display row. The model of release 1.1 is
patched with that release's testbench. It computes every sample with the
column clamp (Arithmetic, Column clamp from release 1.1) and adds the fields
that let the testbench count the checked pixels by the side of the image
that their source lies on, and the border pixels by cause. It adds no call.
Release 1.2 changes no model or testbench file and uses the model of release
1.1.

.. list-table::
   :header-rows: 1

   * - field
     - content
     - from
   * - ``line_cycle``
     - the ``clk_edge`` count at E0
     - release 1.0
   * - ``display_row``
     - the display row that the line start answers
     - release 1.0
   * - ``sync_error``
     - the line start is a sync error, and the row is all border
     - release 1.0
   * - ``misses``
     - the row's increment of ``miss_count`` (0 in a row with a sync error)
     - release 1.0
   * - ``pixel[2048]``, ``known[2048]``
     - expected pixels, and whether each is known
     - release 1.0
   * - ``cut``
     - a core reset came before the row could have finished, and only a
       prefix of the row is expected
     - release 1.0
   * - ``border[2048]``
     - the pixel is given the border colour, as a miss or in a row with a
       sync error
     - release 1.1
   * - ``far[2048]``, ``x8[2048]``, ``y8[2048]``
     - the projection of each pixel: whether it is far, and the source
       position in 1/256 pixel before the column clamp
     - release 1.1
   * - ``cam_rows``
     - the camera row count of the configuration that the row was computed
       with
     - release 1.1

In a row with a sync error only ``border`` of the release 1.1 fields is set.

The model predicts every value that follows from the ports. Where the ports
leave a value open, the model marks it unknown instead of guessing: a pixel
or counter that depends on a configuration still in transfer, on a staging
FIFO that pixels faster than one every two cycles may have filled, or on a
setup that may or may not have finished at a switch reached early through
sync errors. It uses bounds for these cases (16 ``ring_clk`` periods after
both an update and the last busy cycle for the copy to hold the newest
configuration, 1,500 cycles of setup, 30 cycles of latency, 8,192 quiet
cycles after pixels closer than two cycles, 40 ``ring_clk`` periods for a
status snapshot to settle), which decide only what is known, never a value.

Chapters
--------

.. toctree::
   :maxdepth: 2

   interface
   arithmetic
   microarchitecture
   units_pixel_path
   units_coordinates
   units_ring
   integration
   design_review
