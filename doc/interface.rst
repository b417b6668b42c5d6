Interface
=========

This chapter gives everything that can be seen at the ports of ``reproj``: the
ports, the protocol and cycle rules of each interface, the register ring, the
status counters and the outcome wherever two requests meet. The functional
rules behind them (served rows, frame binding, slices, sync errors) are given
in Reprojection engine, Operation.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``isp_valid``
     - in
     - 1
     - a camera pixel is present
   * - ``isp_row_start``
     - in
     - 1
     - the pixel is the first of a row, read only with ``isp_valid``
   * - ``isp_frame_start``
     - in
     - 1
     - the pixel is the first of a frame, read only with ``isp_valid``
   * - ``isp_pixel``
     - in
     - 36
     - red in 35:24, green in 23:12, blue in 11:0
   * - ``pose_valid``
     - in
     - 1
     - a pose word is offered
   * - ``pose_last``
     - in
     - 1
     - the word is the twelfth of a pose, read only with ``pose_valid``
   * - ``pose_data``
     - in
     - 32
     - pose word
   * - ``pose_ready``
     - out
     - 1
     - the block takes the offered word at this edge
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``ring_in``
     - in
     - 1
     - serial data into frame bit 491
   * - ``ring_shift``
     - in
     - 1
     - shift the frame by one bit
   * - ``ring_update``
     - in
     - 1
     - load the configuration from the frame
   * - ``ring_capture``
     - in
     - 1
     - load the frame from the configuration and the status
   * - ``ring_out``
     - out
     - 1
     - frame bit 0
   * - ``comp_line_start``
     - in
     - 1
     - the compositor asks for a display row
   * - ``comp_frame_start``
     - in
     - 1
     - the asked row is row 0 of a frame, read only with ``comp_line_start``
   * - ``comp_pixel_valid``
     - out
     - 1
     - a display pixel is present
   * - ``comp_pixel``
     - out
     - 36
     - display pixel, channels as ``isp_pixel``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains 0 to 5 on ``clk`` and chains 6 and 7 on ``ring_clk``

Edges
-----

Every rule is stated in rising edges of the clock of its interface. An input
is sampled at an edge, and the value of an output at an edge is the value
present just before it, which is what a receiver samples there. A transfer
is accepted at the edge that samples it. E0 is the ``clk`` edge that samples
``comp_line_start`` high, and the edges after it are E1, E2 and so on, as in
Microarchitecture, Line-start timing. A reference to a time in cycles counts
``clk`` edges.

Resets at the ports
-------------------

A domain is in reset at every edge of its clock that samples its reset pin
low, and at the first four edges that sample the pin high after that (two
synchronizer flops and two plain flops). Calling the edges that sample the pin
high after a reset R1, R2 and so on, R5 is the first edge at which the domain
accepts a transfer on its inputs that need no handshake (camera pixels, line
starts and ring operations). The pose port, whose ready is registered, takes
its first word at R6. For the core domain the pin is ``rst_n``. For the ring
domain it is ``ring_rst_n``, and ``ring_rst_n`` also resets the core's
configuration copy at ``clk`` edges counted in the same way.

While the core is in reset, camera pixels and markers, pose words and line
starts are ignored, and ``comp_pixel_valid`` is low from the first ``clk``
edge after ``rst_n`` is asserted. ``pose_ready`` falls as
soon as ``rst_n`` is asserted, without waiting for an edge, and is low at R1
to R5. While the ring is in reset, ``ring_shift``, ``ring_update`` and
``ring_capture`` are ignored.

Each reset must last at least six ``ring_clk`` periods (60 ns, 64 ``clk``
cycles). A pulse of 60 ns spans 63 or 64 ``clk`` edges and 5 or 6
``ring_clk`` edges. Both reset pins may be asserted and released in any
order, in any cycle, and together. The outcome of each is given in
Reprojection engine, Resets, and the events that meet a reset are listed
under Collisions.

Camera stream
-------------

The camera stream has no back-pressure. A pixel is accepted at every edge
out of core reset that samples ``isp_valid`` high, except before the first
``isp_frame_start`` after a core reset, when pixels and row starts are
ignored without counting. Pixels must be at least two cycles apart. An
accepted pixel with ``isp_frame_start`` starts a new frame and a new row,
whatever ``isp_row_start`` is. An accepted pixel with ``isp_row_start``
starts a new row. Any other accepted pixel is the next pixel of the current
row, in column order from 0.

A row ends at the edge of its 2,048th accepted pixel. A row that is short
when the next row starts ends at that row start. A row is valid if it ended
with exactly 2,048 accepted pixels, none was dropped at a full staging FIFO,
and no later pixel was accepted for it at or before the E0 in question.
Pixels past the 2,048th are discarded. The rows that a line start serves, and
the camera frame that it binds, follow from the camera events sampled at or
before its E0 (Reprojection engine, Camera rows, Served rows and Frame
binding). The one exception is a valid row that ended less than 3,072 cycles
before E0, which is served only if the drain has already written it.

Pixels closer than two cycles are outside this specification. The staging
FIFO may then fill, and which pixels are dropped depends on the drain.

Pose port
---------

A word is accepted at an edge that samples ``pose_valid`` and ``pose_ready``
high. The words of a pose are, in order, ``R[0][0]`` to ``R[2][2]`` row by row
(s30) and ``t[0]`` to ``t[2]`` (s24, metres), with ``pose_last`` on the
twelfth. The pose is complete at the edge that accepts its twelfth word with
``pose_last``.

``pose_ready`` is low while ``rst_n`` is asserted and at R1 to R5. Out of
reset it is high, except while a pose waits: a pose completed at or after the
E3 edge of a slice's deadline and before that slice's switch makes
``pose_ready`` low from the next edge up to and including the switch edge,
and high again at the edge after it. If a sync error restarts the generator,
or the core's copy of ``disp_rows`` changes, before that switch, the next
switch takes its place.

After a core reset the port discards words up to and including the first
accepted word with ``pose_last``. A sender that restarts with a fresh pose
after a reset therefore loses that pose. It can send a single word with
``pose_last`` first, which is discarded and counted and ends the discard. A
word with ``pose_last`` at a position other than the twelfth is discarded
together with the words of its pose before it. A twelfth word without
``pose_last`` is discarded with the eleven before it, and so are all words
after it up to and including the next word with ``pose_last``.

The pose is used as described in Reprojection engine, Slices and pose. The
switch edge is ``SWITCH_OFFSET`` cycles after E0 of the line start that
answered the row before the slice's first row, and the first edge out of
reset for row 0 after a core reset.

Compositor port
---------------

Every edge that samples ``comp_line_start`` high is a line start. A line
start is accepted if the core is out of reset at E0 and no line start accepted
since the last core reset came less than 4,096 cycles before it. Otherwise it
is ignored, and it is counted in ``ignored_line_starts`` if the core was out of
reset. Because a row is sent within 2,064 cycles of its line start, the
4,096-cycle rule also ignores every line start that comes while a row is being
sent.

Each accepted line start is answered by one row of 2,048 pixels in 2,048
consecutive cycles, with ``comp_pixel_valid`` high for each and column 0
first. The output register drives the first pixel from E16, so the first
pixel is sampled at E17 and the last at E2064. The row answered, the
homography and the served rows follow Reprojection engine, Coordinates and
latency. A sync error gives a row of the border colour at the same time.

A core reset lowers ``comp_pixel_valid`` at the first ``clk`` edge after its
assertion and ends the row being sent. The valid leaves a register with no
gate after it, because the compositor budget leaves no room for one.
No row is sent for a line start ignored in reset.

Register ring
-------------

The host shifts a whole frame of 492 bits to write it, bit 0 first, and then
gives one ``ring_update``. To read, it gives one ``ring_capture`` and then
reads ``ring_out`` at each of the next 492 edges, shifting after each read,
so bit 0 comes first. Writing and reading can be combined: a capture followed
by 492 shifts reads the old frame while the new one is shifted in.

The core loads its copy of the configuration only at free ``clk`` edges. An
edge is busy if the core is in reset at it, if it is one of E1 to E2064 of an
accepted line start, or if a homography setup runs at it, and free
otherwise. When the core is free, an update reaches the copy within two
``ring_clk`` periods of its ``ring_update`` edge.

While the core is busy, the handshake can hold a transfer of a configuration
older than the last update. The core loads that older configuration at its
first free edge, and the newest follows about six ``ring_clk`` periods later
and is loaded at the next free edge. The copy holds the last configuration
that the ring accepted at every free edge that lies at least 16 ``ring_clk``
periods after both the ``ring_update`` edge and the last busy edge. A row or
setup that begins before the first such edge uses the previous
configuration, the newest, or one accepted in between, and keeps it
throughout. An update made while
``rst_n`` is asserted is sent once the ring sees ``rst_n`` released.

Register ring map
~~~~~~~~~~~~~~~~~

The ring is a shift register of 492 bits on ``ring_clk``. Bit 0 drives
``ring_out``. On each rising edge of ``ring_clk`` out of ring reset, at most
one of these actions takes place, in this order of priority:

.. list-table::
   :header-rows: 1

   * - input high
     - action
   * - ``ring_shift``
     - ``frame <= {ring_in, frame[491:1]}``
   * - ``ring_capture``
     - ``frame[347:0] <=`` the configuration, ``frame[491:348] <=`` the status copy
   * - ``ring_update``
     - the configuration ``<= frame[347:0]``

Status bits written by the host are ignored. ``ring_out`` is undefined while
``ring_rst_n`` is low. The frame captures the default configuration and a
zero status during the ring reset, so ``ring_out`` shows them from R1 on.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - default after ``ring_rst_n``
   * - 31:0
     - ``fx``
     - signed, s16
     - 1,024.0
   * - 63:32
     - ``fy``
     - signed, s16
     - 1,024.0
   * - 95:64
     - ``cx``
     - signed, s16
     - 1,024.0
   * - 127:96
     - ``cy``
     - signed, s16
     - 540.0
   * - 159:128
     - ``inv_fx``
     - signed, s38
     - 2\ :sup:`28` (1/1,024)
   * - 191:160
     - ``inv_fy``
     - signed, s38
     - 2\ :sup:`28`
   * - 223:192
     - ``plane_x``
     - signed, s24
     - 0
   * - 255:224
     - ``plane_y``
     - signed, s24
     - 0
   * - 287:256
     - ``plane_z``
     - signed, s24
     - 0
   * - 299:288
     - ``cam_rows``
     - unsigned, 1 to 2,048
     - 1,080
   * - 311:300
     - ``disp_rows``
     - unsigned, 16 to 2,048
     - 1,080
   * - 347:312
     - ``border``
     - pixel, red in 35:24
     - 0
   * - 379:348
     - ``miss_count``
     - unsigned, saturating
     - 0
   * - 395:380
     - ``late_pose_count``
     - unsigned, saturating
     - 0
   * - 411:396
     - ``replaced_pose_count``
     - unsigned, saturating
     - 0
   * - 427:412
     - ``discarded_pose_words``
     - unsigned, saturating
     - 0
   * - 443:428
     - ``sync_error_count``
     - unsigned, saturating
     - 0
   * - 459:444
     - ``ignored_line_starts``
     - unsigned, saturating
     - 0
   * - 475:460
     - ``dropped_pixels``
     - unsigned, saturating
     - 0
   * - 491:476
     - ``invalid_rows``
     - unsigned, saturating
     - 0

Values of ``cam_rows`` and ``disp_rows`` outside their ranges give undefined
rows. The counters live in the core and are cleared by ``rst_n`` alone. The
core hands a snapshot of all eight to the ring over the status handshake
whenever the previous transfer has completed, so a captured value is at most
one transfer old (under 20 ``ring_clk`` periods). A capture 40 ``ring_clk``
periods or more after the last change of any counter returns the current
values. While ``rst_n`` is asserted, a capture returns the last snapshot taken
before it, and after ``ring_rst_n`` a zero status until the first new
snapshot reaches the ring. The 40 periods also count from the end of each
reset.

Status counters
---------------

.. list-table::
   :header-rows: 1

   * - counter
     - bits
     - increments
   * - ``miss_count``
     - 32
     - by the number of missed samples of each row answered without a sync
       error, all included once the row's last pixel has left
   * - ``late_pose_count``
     - 16
     - at each switch at which no pose has finished setup, the switch of row 0
       at the first edge out of a core reset included
   * - ``replaced_pose_count``
     - 16
     - when a pose starts setup while another pose is in setup or has finished
       and is not switched in, at the edge of its completion or, for a
       waiting pose, at the switch
   * - ``discarded_pose_words``
     - 16
     - by one for each word discarded in the discard after a reset, and by the
       number of words of a misframed pose at the edge that finds it misframed
   * - ``sync_error_count``
     - 16
     - at each accepted line start answered with a border row
   * - ``ignored_line_starts``
     - 16
     - at each line start ignored while the core is out of reset
   * - ``dropped_pixels``
     - 16
     - at each accepted pixel that finds the staging FIFO full
   * - ``invalid_rows``
     - 16
     - once for each invalid row, at its first dropped pixel, at its first
       pixel past the 2,048th, or for a short row at the next row start,
       whichever comes first

Every counter stops at its maximum value and is cleared only by ``rst_n``.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a drain write and a gather read on one strip macro
     - cannot happen: the drain writes only outside read windows, and a window
       lasts from E0 to the last gather read of the row
   * - an ingest write and a drain read on one staging macro
     - the write goes first and the read follows in the next cycle; nothing is
       seen at the ports, and the order of the words is kept
   * - a pose completed while another is in setup
     - the new pose replaces it, setup restarts, ``replaced_pose_count`` increments
   * - a pose completed while another has finished setup and waits for its switch
     - the new pose replaces it, as above
   * - a pose completed while a homography is in use
     - the homography in use is kept until the next switch
   * - a pose completed at a switch edge
     - the switch is taken first, then the pose starts setup
   * - a pose completed at the E3 edge of a deadline
     - the pose is after the deadline and waits
   * - a ring update during a transfer of the configuration to the core
     - the core completes the load of the earlier configuration, and the
       newer one is sent after the handshake returns to idle, so the core
       ends with the last configuration accepted
   * - a ring update at the edge at which the core loads its copy
     - as above
   * - ``ring_update`` together with ``ring_shift`` or ``ring_capture``
     - the shift or the capture is taken, and the update is not
   * - a status capture during a counter increment
     - the capture returns the last snapshot handed to the ring, in which all
       eight counters come from one ``clk`` cycle
   * - a status capture at the edge at which the ring loads a new snapshot
     - the capture returns the older snapshot
   * - a line start while a row is being sent
     - ignored and counted in ``ignored_line_starts``
   * - a camera row end or frame start at E0
     - counts for that line start
   * - a configuration load and a line start at the same edge
     - the row uses the loaded configuration
   * - ``isp_frame_start`` without ``isp_row_start``
     - a new frame and a new row
   * - ``isp_row_start`` or ``isp_frame_start`` without ``isp_valid``
     - ignored
   * - ``comp_frame_start`` without ``comp_line_start``
     - ignored
   * - ``comp_frame_start`` when the prepared row is not row 0
     - sync error, border row, the generator restarts at row 1
   * - a line start without ``comp_frame_start`` after row ``disp_rows`` - 1
     - answers row ``disp_rows``, sync error, the generator restarts at row 0
   * - ``rst_n`` during a row
     - ``comp_pixel_valid`` falls at the next ``clk`` edge, and the rest of the
       row is not sent
   * - ``rst_n`` during a pose
     - the accepted words are lost, and the words after the reset are
       discarded up to the next ``pose_last``
   * - ``rst_n`` during a camera row
     - the row is lost, and the camera is ignored until the next ``isp_frame_start``
   * - ``rst_n`` during a configuration or status transfer
     - the transfer is dropped on both sides, and an accepted configuration
       is sent again after the reset
   * - ``rst_n`` at the edge of a counter increment
     - the counter is cleared
   * - ``ring_rst_n`` alone
     - the ring and the core's copy return to the defaults, a pending update
       is lost, and the counters and the core's control state are kept. A
       row or a setup that is running while the core's copy is reset has an
       undefined result, and the rows and setups that begin after R5 use the
       defaults. The row after such a row may follow either ``disp_rows``.
   * - ``rst_n`` and ``ring_rst_n`` together, in either order
     - both outcomes apply, each reset at its own length of at least 60 ns
   * - a reset shorter than six ``ring_clk`` periods
     - outside this specification
