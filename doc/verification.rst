Verification
============

The block is verified at its ports by one self-checking testbench,
``reproj_tb``, which drives all four interfaces of ``reproj`` at once and
compares what the ports show with the reference model. The testbench is
written from the specification alone. It reaches no signal inside the
design, overrides no parameter, uses no DPI and writes no files, so it runs
unchanged on the RTL and on every netlist, in Verilator and in the project's
four-state simulator. A second testbench of the same kind,
``reproj_directed_tb``, drives two ranges that the first one does not reach
(Directed bench).

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/reproj_tb.sv``
     - clocks, port drivers, the ring host, reset tasks, output checks, the runs
   * - ``tb/reproj_tb_pkg.sv``
     - ring settings for small frames, the camera pixel pattern, pose builders
   * - ``model/reproj_model.sv``
     - the reference model (Reprojection engine, Reference model)
   * - ``tb/reproj_directed_tb.sv``
     - the directed runs ``small_w`` and ``staging_full``, with the drivers,
       ring host and output check of ``reproj_tb``
   * - ``tb/xcheck_tb.sv``
     - the four-state check after reset, outside the sign-off runs

``clk`` runs at the period given by ``+period_ns``, which sign-off appends
to every run. ``ring_clk`` is the testbench's own 10 ns clock, started at a
phase drawn from the seed, so the two clocks drift against each other over a
run. Inputs change on the falling edge of their clock. The ring inputs
therefore arrive 5 ns after the rising edge, which is the ring's input budget.

Traffic is planned ahead in ``clk`` edges. The camera driver takes a list of
rows (first edge, frame, row, markers, pixel count and spacing), the
compositor driver a list of line starts with their frame flag and the number
of cycles that ``comp_line_start`` stays high, and the pose sender a list of
words with the earliest edge for each. The pose sender holds a word until
``pose_ready`` takes it, through a reset as well. A camera pixel is a hash of
the seed, the frame, the row and the column, so that a shift, a row swap or a
stale slot changes almost every output pixel. Idle data inputs carry random
values.

At every rising edge of either clock the testbench passes the values held
just before the edge to the model. The model checks ``pose_ready`` and
``ring_out`` itself and returns one expected row for each accepted line
start. Asynchronous pin changes are moved at least 30 ps clear of both
clocks' edges, so the design and the model sample the same value. Edge
counts are read at falling edges, where they are settled. Idle data comes
from a generator of its own, so a run's plan is the same in both
simulators.

Checks
------

.. list-table::
   :header-rows: 1

   * - what
     - rule
   * - ``comp_pixel_valid``
     - high for exactly the 2,048 pixels of each accepted line start, sampled
       at E17 to E2064, and low at every other edge. A row in flight ends at
       the first ``clk`` edge after ``rst_n`` is asserted.
   * - ``comp_pixel``
     - equal to the model's pixel wherever the model knows it, bit for bit
   * - ``pose_ready``
     - the model's value at every edge after a reset of full length, and low
       1 ps after ``rst_n`` falls and at every falling edge of ``clk`` while
       ``rst_n`` is low
   * - ``comp_pixel_valid`` in reset
     - low from the first ``clk`` edge after ``rst_n`` falls, and the pixel
       sampled at that edge still compared
   * - ``ring_out``
     - the model's value at every ``ring_clk`` edge at which the frame bit
       is known (configuration after a write or capture, status when the
       counters have settled)
   * - status
     - every captured counter that the model knows, read over the ring when no
       row is in flight, 40 ``ring_clk`` periods after the last pixel of the
       last row and after the model's last counter change
   * - stimulus
     - the model reports stimulus outside the specification, such as a reset
       shorter than its minimum, and the run fails on it
   * - coverage of the checks
     - a run fails when a check that it exists for was not made, for example a
       status that could not be predicted or a border row whose value was
       unknown

A run passes when the testbench, the model and the stimulus check report no
error. It then prints ``BENCH PASS`` as its last line, and otherwise ``BENCH
FAIL``. The testbench prints at most 40 of its own error reports, and a
mismatched row shows its first three pixels. Every run has a watchdog on ``clk``
edges and a limit of 20 ms of simulated time.

Camera and display timing
-------------------------

Unless a run says otherwise, camera rows arrive back to back at one pixel
every two cycles (4,096 cycles a row), and the display follows three camera
rows and 1,000 cycles behind, with line starts 4,096 cycles apart. At each
line start the newest ended row is then about 1,000 cycles old, so the newest
served row N is R - 2 and display row v finds camera rows v - 15 to v + 1
served. The identity pose and poses that move the source up by a few rows
therefore miss nothing, while the last display rows of a frame are read after
the camera's next frame has started. Frames are 16 to 36 rows tall and the
first display frame after a core reset is bound to the first camera frame
after it.

Runs
----

Each run is one entry of the bench's plusargs in the design description. The
times are single runs in Verilator on the RTL, one core each, as
sign-off's bench check measured them, 14 s of RTL simulation for all
twelve.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
     - time (s)
   * - ``+test=workload``
     - ring loaded first (24 camera rows, 24 display rows, focal lengths,
       principal point and plane with fractional values), two camera frames
       at one pixel every two cycles, 48 line starts 4,096 cycles apart, a
       pose with roll, tilt and sub-pixel shift for every slice
     - every pixel, status at the end. Prints ``FIGURE line_latency_cycles``
       (worst E0 to the edge at which the output register first drives
       ``comp_pixel_valid``) and ``FIGURE row_span_cycles`` (longest first to
       last pixel of a row, inclusive).
     - throughput, line latency, the activity for power
     - 1.2
   * - ``+test=identity``
     - identity pose over two display frames of 20 rows and one of 23 rows,
       each lagging into the camera's next frame
     - every pixel known and equal, zero misses in the model and over the ring
     - an identity pose passes every pixel, including the last column and the
       last row, with heights that are and are not multiples of 20
     - 1.1
   * - ``+test=border``
     - 20 camera rows against 32 display rows, poses whose W reaches zero near
       column 1,707, that move the source 40 rows below the newest row, and
       that move it off the left edge and above the window, then four line
       starts 3,072, 3,071, 3,070 and 3,069 cycles after the end of the newest
       camera row
     - border pixels and misses, and exactly three rows of misses at the
       served-row boundary
     - far samples, range misses, unserved rows, border fill and the
       3,072-cycle rule
     - 1.2
   * - ``+test=slices``
     - display height 36, two poses before one deadline, three before the
       next, poses completed at E2 of a deadline line start and at E3 and E4
       of three others, one of them the slice 0 deadline across the frame wrap
     - the homography of every row, ``pose_ready`` low while a pose waits,
       late and replaced counts, no late pose in a frame with a pose in time
       for every slice
     - the newest pose before the deadline, replacement, waiting poses, and
       the slice 0 deadline across the frame wrap with a short last slice
     - 1.5
   * - ``+test=core_reset``
     - ``rst_n`` at each of the 13 word positions of a pose, with the word held
       through the reset and ``comp_line_start`` held across the release, a
       ``pose_last`` on the sixth word and twelve words without it, then
       ``rst_n`` in the middle of a display row and a camera row
     - discarded words after every reset, ``pose_ready``, the line start
       accepted at R5, the row cut by the reset, the rows before the next
       camera frame, and the pose sent after the reset in the next frame
     - pose framing across a core reset, an access in the first cycle after
       ``rst_n``, and ``rst_n`` alone in mid-traffic
     - 0.7
   * - ``+test=camera_errors``
     - a short row, a row of 2,050 pixels and ten rows of two pixels in one
       frame, four rows at one pixel per cycle in the next, then clean rows,
       read from slice 16 on through a rolled pose that reaches every depth
       of the served window
     - invalid rows give border, counters after the first frame, dropped
       pixels after the overrun, exact pixels again in the third frame
     - length errors, back-to-back rows and staging overflow
     - 0.7
   * - ``+test=ring``
     - readback after reset, a write and readback, a write, update and capture
       during ``ring_rst_n``, shifting from the first ring cycle after it,
       ``ring_rst_n`` between two rows of running traffic with R5 of the
       core's copy at E0 of the next line start, line starts 4,095 and 4,096
       cycles after an accepted one, updates that come with a shift and with a
       capture, ``comp_line_start`` and ``pose_valid`` held for 70,000
       cycles, then ``ring_rst_n`` in the middle of a display row, and a
       new ``disp_rows`` whose transfer meets the line start of the last row
       of a frame
     - ``ring_out`` bit by bit, the core's copy through border rows, all
       counters, saturation of ``ignored_line_starts`` and
       ``discarded_pose_words``. The row cut by ``ring_rst_n``, the row
       started during the transfer and the frame start after it are left
       unpredicted, and every other row is predicted.
     - the ring map and its priorities, host operations in reset,
       ``ring_rst_n`` alone in mid-traffic and during a row, the line-start
       spacing, saturating counters
     - 2.2
   * - ``+test=config_update``
     - an update written while ``rst_n`` is low, updates on each of the first
       seven ring edges after ``rst_n`` rises, an update right after a pose
       completes (new focal length, principal point and border), and one in
       the middle of a display row whose last pixels are border
     - the border row after each, the homography of the pose from the old
       geometry, the row keeping the border it started with
     - an accepted update always reaches the core, and the core loads only
       when neither setup nor a row is in progress
     - 1.1
   * - ``+test=reset_sweep``
     - 52 resets of 60 ns, each with a configuration update: 32 of ``rst_n``
       alone starting from 12 ns before to 80 ns after the update in steps of
       2.9 ns, 10 of ``ring_rst_n`` and 10 of both in steps of 9.1 ns, from a
       phase drawn from the seed
     - the configuration that the core holds afterwards (the update after
       ``rst_n``, the defaults after ``ring_rst_n``) through a border row, and
       the status read over the ring before the next step
     - the minimum reset length, alone and together, in each cycle of a
       configuration transfer and across the status transfers, and the
       line start 25 cycles after the first edge out of reset
     - 1.1
   * - ``+test=random +seed=1``, ``+seed=3``, ``+seed=5``
     - random intrinsics and plane, camera heights of 16 to 28 rows and
       display heights of 16 to 24, camera rows now and then short or long
       with random gaps, line starts with random gaps, some early and some
       with a wrong frame flag, ten poses at random times, a few with
       ``pose_last`` misplaced, and one reset (``ring_rst_n`` for seed 1,
       ``rst_n`` for seed 3, both for seed 5) followed by a pose, and by a
       line start after ``rst_n``
     - every pixel, ``pose_ready``, status at the end
     - combinations that the directed runs do not reach
     - 0.7, 1.0, 1.1

Each run was also tried against hand-made mutants of the RTL (a missing
clamp, a load during a row or a setup, a missing deadline, a wrong gap or
serving age, a missing count, a wrong rounding constant, drain writes during
a read window, a stuck multiplier operand bit, a stuck configuration bit).
Every one fails at least one run. Sign-off's mutant check, run on this set,
caught 30 of 30 mutants over all modules and 19 of 20 in control logic.

The survivor changes the value that the coordinate generator loads into its
issue column (``column`` in ``coord_gen``) from 0 to 4, both at reset and at
step 12 of the prepare sequence. The issue column only decides when the
divide's input valid falls, so the divide's valid flag is then low on the
last four samples of every row. That flag is read in two places, as the hold
of the coordinate pipeline and in the on-time test of a line start, and both
read it only while no row is being sent, when it belongs to the first sample
of the prepared row. The last samples of a row reach the end of the divide
only while the row is being sent, and the clear at the end of the row
removes them. No input sequence in ``func`` can show the change at a port,
so the mutant is equivalent to the design. It would show only with
``scan_en`` high in ``func``, which keeps the pipeline's clock running through
the hold. That is outside the specification, and in a netlist it shifts the
scan chains.

Four-state check
----------------

``xcheck_tb`` starts the design with every register and both reset pins
unknown, asserts both resets for 60 ns, releases them and runs about 420
``clk`` cycles with idle inputs. It fails if ``pose_ready``,
``comp_pixel_valid``, ``ring_out`` or ``scan_out`` is unknown after the
reset. ``pose_ready`` is checked from the first cycle of the reset, because
the reset pin forces it low. It runs in the four-state simulator (tools/
gives the command), with the RTL files of the design description and the
kit cell models. A copy of the design whose ring configuration register
had lost its reset failed it, with ``ring_out`` unknown from 121 ns on.

What is not checked
-------------------

The model marks a value unknown where the ports leave it open, and the runs
are arranged so that this happens only around the staging overrun, whose
dropped pixels are checked only as a non-zero count. The directed bench
checks an exact count of another overrun (Directed bench). A row that overlaps
``ring_rst_n`` is undefined, so the random runs place that reset between
rows. The one in the ring run that cuts a row leaves the row and, from then
on, ``miss_count`` unchecked. A counter that the model cannot follow through
one event stays unchecked until the next ``rst_n``, because its value
accumulates. The rows are predicted again from the line start after the
first one at which every ``disp_rows`` that the core's copy may hold prepares
the same next row.
``dropped_pixels``, ``invalid_rows`` and ``miss_count`` are not driven to
their limits. Scan is not exercised here.

Directed bench
--------------

``reproj_directed_tb`` has two runs for ranges that the twelve runs of
``reproj_tb`` do not reach: denominators of the projective divide below
2\ :sup:`31`, and an exact count of pixels dropped at a full staging FIFO.
It is a testbench of its own because ``reproj_tb`` is frozen with twelve
runs, the most that sign-off's bench check takes. It keeps the clocks, port
drivers, ring host and output check of ``reproj_tb`` and compares with the
same model. Every sign-off configuration names it as an extra bench, so it
runs in the coverage and mutant checks of each release on that release's
model. Sign-off's bench check runs the design's own bench alone, so ``make
check-directed-faults`` runs the directed bench by itself (Fault runs of the
directed bench).

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
     - time (s)
   * - ``+test=small_w``
     - 16 camera rows and 16 display rows a frame, one slice a frame, five
       frames. Frame 0 keeps the identity of the reset, and each later frame
       gets a pose whose rotation is scaled far below one, sent at row 4 of
       the frame before.
     - every pixel against the model, the homography in use in every row,
       status at the end, and at least 100,000 camera pixels compared with
       W below 2\ :sup:`31`, with at least 500 at each k from 23 to 30
     - the normalization of W for k from 23 to 30 and at 2\ :sup:`31`
     - 1.4
   * - ``+test=staging_full``
     - one camera row of 1,800 pixels at one pixel per cycle, from 40 cycles
       after the first line start, then a camera frame of six legal rows,
       which display rows 0 to 3 of the next display frame read
     - ``dropped_pixels`` and ``invalid_rows`` read over the ring after the
       burst and at the end, and the legal rows pixel for pixel
     - the drop count and the recovery of staging after an overrun
     - 0.4

The times are those of the Verilator runs of ``make check-directed-faults``
at commit 25ebd59.

In ``small_w`` a rotation scaled by s gives the same mapping as the
unscaled one with W scaled by s, at lower precision. The rotation entries
also set the slope of W along a row and move the source by a few steps of
``X >>> 16`` and ``Y >>> 16``, so that it stays on the image.

.. list-table::
   :header-rows: 1

   * - display frame
     - W
     - k
     - camera pixels compared with W below 2\ :sup:`31`
   * - 1
     - 3 x 2\ :sup:`29` at every pixel
     - 30
     - 32,768
   * - 2
     - 2\ :sup:`20` (u + 40)
     - 25 to 31 along a row
     - 31,680 (release 1.3: 32,128)
   * - 3
     - 2\ :sup:`14` (u + 768)
     - 23 to 25
     - 32,768
   * - 4
     - 2\ :sup:`12` (u + 523,264)
     - 30, and 31 from u = 1,024
     - 16,384

The first 28 columns of frame 2 map outside the image's columns. Their
448 pixels are border fill and misses in release 1.0, and the column clamp
of release 1.1 makes them camera pixels, so release 1.3 compares 448 more.

Below k = 23 no output can show a wrong scale. A source position there
is either x8 = y8 = 0, which any scale keeps, or off the image, so the
pixel is border fill at either scale. The run therefore asks for no pixel
with k from 20 to 22.

The figure of ``staging_full`` follows from Pixel path, Staging words and
Drain. The drain writes nothing while its copy of ``read_window`` is high
(E1 to E2054 of the line start, plus its register), and it reads staging
words until it holds two. A pixel that would open a new word is dropped
while 512 words are held or reserved. A dropped pixel fills no lane, so
every later pixel would also open a word. A burst of one row that starts
with staging and drain empty and ends inside the window therefore keeps
(512 + 2) x 3 = 1,542 pixels, and ``dropped_pixels`` must read 1,800 -
1,542 = 258. ``invalid_rows`` must read 1, because the row is counted
once, at its first dropped pixel (Interface, Status counters). The run
checks that the burst lies inside the window. Pixels closer than two cycles
are outside the interface specification, so the model does not predict
these two counters, and the run checks its own figures.

Fault runs of the directed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-directed-faults``, which ``make check-cases`` and ``make ci``
also run, copies the frozen sources and those of release 1.3 and plants
each fault patch of ``tests/cases`` below in a copy of each. It then runs
sign-off's design and bench groups on each copy with the directed bench in
place of the design's own, from the configuration
``tests/cases/directed_faults.toml``. The copies without a fault must pass
both runs, and each fault must fail its run on that run's own check. The
target fails otherwise, which it did once when it was given the wrong run
for a fault. The figures below are from its run at commit 25ebd59.

.. list-table::
   :header-rows: 1

   * - fault patch
     - change
     - run that fails
     - seen
   * - ``divide_shift_lost_bit.patch``
     - ``proj_divide`` normalizes W below 2\ :sup:`31` from ``w[30:1]``
       instead of ``w[30:0]``, so the scale comes out one too small and x8
       and y8 double
     - ``small_w``, from pixel 11 of display row 0 of frame 1
     - 113,218 of the 113,600 camera pixels with W below 2\ :sup:`31`
       wrong (release 1.3: of 114,048), every k from 23 to 30, and none of
       the pixels of frame 4 at or above 2\ :sup:`31`. ``miss_count`` reads
       84,576 against 448 (release 1.3: 20,480 against 0).
       ``staging_full`` passes.
   * - ``drop_count_down.patch``
     - ``isp_ingest`` counts a dropped pixel down instead of up, so the
       counter reads 65,535 from the first drop on
     - ``staging_full``, "dropped_pixels is 65535, expected 258" at both
       reads, in both sets of sources
     - ``small_w`` passes

The locked run ``camera_errors`` passes on both faults. Its overrun comes
from four rows at one pixel per cycle across several read windows, where the
count depends on the drain's timing, so it checks only that the count is
not zero.

Not checked by the directed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

W varies only along a row, because H21 is zero in every pose. Below k = 30
nearly every sample reads camera row 0, and x takes few distinct values.
The poses are scaled matrices, not rotations. ``staging_full`` has one burst
position and length, starts with staging empty and runs at one clock
period, so the timing near the edges of the read window is not probed. The
directed runs were not simulated on a netlist.

Release 1.1 bench
-----------------

Release 1.1 adds the column clamp of Arithmetic, Column clamp from release
1.1. The frozen testbench and model stay as they are. The engineering change
carries a bench patch that ``make eco-src`` applies to copies of them,
together with the RTL patch, and the change's design description names those
copies with the same twelve runs.

In the patched model a sample that is not far takes its column from ``x8``
clamped to 0 to 2,047 x 256, and it is a miss only when it is far, above or
below the image, or on a row that is not served. Each ``reproj_row`` also
holds ``x8``, ``y8``, ``far`` and ``border`` for every pixel, and
``cam_rows``. The testbench sorts every pixel that it has compared by the side
of the image that its source lies on (inside, left, right), and every border
pixel also by its cause (far, above or below the image, rows not served, sync
error row). Each directed case compares its own counts after its rows have
left, and reports an error when none of the pixels that it exists for was
checked, so the run ends with ``BENCH FAIL``.

New cases
~~~~~~~~~

The clamp cases are a part of their own in the border run, between the
release 1.0 frames and the served-row boundary. Camera and display frames are
both 20 rows, so display row v finds camera rows v - 15 to v + 1 served. The
source is scaled by 1.05 about the principal point (a translation of 0.0476 m
towards the plane), which takes about 50 columns past each edge and puts
display rows 1 and 19 on the first and last camera row.

.. list-table::
   :header-rows: 1

   * - case
     - run and rows
     - checked pixels
   * - left and right of the image on served rows
     - border, scaled source, rows 16 to 19 of the first frame and 1 to 15 of
       the second
     - 931 left, 912 right
   * - the four image corners
     - border, scaled source, rows 1 and 19
     - 50, 49, 50, 49
   * - the four image corners
     - identity, every frame
     - 3 each
   * - left of the image and above it
     - border, scaled source, row 0 of the second frame
     - 49 border
   * - left and right of the image on rows not served
     - border, scaled source moved two rows down, rows 16 and 17 of the second
       frame
     - 98 and 96 border
   * - left and right of the image below it
     - border, as above, rows 18 and 19
     - 98 and 96 border
   * - head turn across both edges
     - border, third and fourth frame, a yaw of -0.3, -0.1, 0.1 and 0.3 rad
       slice by slice
     - 6,055 left in the left turn, 2,921 right in the right turn
   * - identity warp unchanged
     - identity, no sample outside the image and no border pixel
     - 129,024
   * - head turns in random traffic
     - random, every pose with a yaw of up to 8,000 x 2\ :sup:`-16` rad and a
       pan of up to 400 pixels
     - 506 right (seed 1), none (seed 3), 1,164 left (seed 5)

The yaw and pan of the random runs come from a generator of their own, so
every other draw of a seed, its reset included, is the same as in release 1.0.

Border pixels
~~~~~~~~~~~~~

Two release 1.0 cases drew their border from columns off the side of the
image. The pose of the configuration-update run that covers row 17 now moves
the source 1.5 rows down instead of one row up, so rows 16 to 19 leave the
served rows right of about column 820 (row 19 goes below the image). The
second update is made about 600 cycles into row 17, and the 1,024 border
pixels of that row's second half are what a load during the row would
change. The border run's case left of the image also lies above the served
window or above the image, so it keeps its border and is now counted as such.

.. list-table::
   :header-rows: 1

   * - run
     - border pixels that the run relies on
     - count
   * - border
     - far samples, below the image, left of the image on rows not served or
       above it, the served-row boundary
     - 7,440, 32,768, 10,800, 6,144
   * - config_update
     - the row after the update during ``rst_n``, the row after each of the
       seven updates after ``rst_n``, the second half of row 17
     - 2,048 each, 1,024
   * - core_reset
     - the row after each of the 13 resets during a pose, the rows after
       ``rst_n`` in mid-traffic
     - 26,624, 20,480
   * - camera_errors
     - rows not served in the frame with row errors
     - 34,667
   * - ring
     - the row after shifting from the first ring cycle, the rows at the
       line-start spacing
     - 2,048, 4,096
   * - reset_sweep
     - exactly one row in each of the 52 steps
     - 106,496

The workload, identity and slices runs rely on no border pixel.

The per-step count of the reset sweep first read 23 pixels a step. The task
that waits for the traffic to end could resume on the edge of the last line
start before the model had taken it, and then returned 40 cycles later,
while the row was still being sent. The rows were all compared, because the
next step waits for the status, but a per-row check made right after the
wait saw only the start of the row. The wait now also holds while
``comp_line_start`` is high.

Results
~~~~~~~

Sign-off's bench check passes all twelve runs on the patched RTL in
15.7 s of RTL simulation. The times below are the simulator's wall times of
the same runs, four at a time on four cores. An error is a wrong pixel or a
report of the testbench, and the miss count is the one read over the ring.

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
     - patched bench on the release 1.0 RTL
   * - ``+test=workload``
     - 1.2
     - fails, 23 errors and the miss count
   * - ``+test=identity``
     - 2.0
     - passes
   * - ``+test=border``
     - 3.8
     - fails, 10,823 errors from row 16 of the scaled source, and the miss
       count (115,884 read, 105,065 expected)
   * - ``+test=slices``
     - 2.3
     - fails, 103 errors and the miss count
   * - ``+test=core_reset``
     - 1.1
     - fails, 4 errors and the miss count
   * - ``+test=camera_errors``
     - 1.4
     - fails, 5 errors
   * - ``+test=ring``
     - 1.3
     - passes
   * - ``+test=config_update``
     - 1.0
     - fails, 39 errors and the miss count
   * - ``+test=reset_sweep``
     - 1.0
     - passes
   * - ``+test=random +seed=1``
     - 1.1
     - fails, 506 errors and the miss count
   * - ``+test=random +seed=3``
     - 0.5
     - passes
   * - ``+test=random +seed=5``
     - 0.9
     - fails, 1,164 errors

On the release 1.0 RTL every pixel that the patched model takes from an edge
column shows the border colour, and the run fails on it. The four runs that
pass there reach no sample off the side of the image.

Four hand-made changes of the clamp were each caught by the border run and
by others: the weight taken from the unclamped position (five runs), the right
edge clamped to column 2,046 (six runs), no left clamp (five runs) and the
two sides swapped (six runs).

A configuration load during a row is still caught. Sign-off's mutant that
inverts ``!row_active`` in the load condition of ``ring_sync`` fails the
configuration-update run, as it did in release 1.0. A copy of the patched RTL
without that term fails the same run with 1,230 wrong pixels, from pixel 818
of row 17 on, which show the new border 0xd0d0d0d0d in place of
0x0c00c00c0. With the release 1.0 pose the same copy compares every pixel
correctly, because row 17 then has no border pixel after the update, and only
the count of those pixels fails the run.

Sign-off's coverage check on the patched RTL reaches 100% of the lines (876
of 876) and 98.98% of the branches (388 of 392), and both arms of the column
clamp are reached. Its mutant check catches 30 of 30 mutants over all modules
and 19 of 20 in control logic. The survivor is the issue-column mutant of
``coord_gen`` that is shown above to be equivalent. No drawn mutant falls in
the clamp itself, which the four hand-made changes cover.

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Random seed 3 reaches no sample off the side of the image on a served row,
seed 1 reaches only the right side and seed 5 only the left. The sample
classes come from the model's own source positions, so the counts show that a
case was reached and compared, not that the model's projection is right. A
source between column 2,047 and 2,048 is served with or without the clamp and
gives the same pixel, so no test can tell whether its weight is clamped. The
sweep turns in four steps of one slice each, and the perspective of the
right turn puts part of the columns right of the image on rows that are not
served or below the image.

Release 1.2 assertions
----------------------

Release 1.2 puts every macro behind a clock gate of its own (Clock trees,
Macro clock gates from release 1.2). The testbench, the model and the bench
patch of release 1.1 stay as they are, and the change's design description
names the same twelve runs. A gated macro keeps its last read data, where
the macro model gives unknown data without ``ce_in``, so a unit that used a
macro's data one cycle late would still pass every run. The testbench cannot
see inside the design, so the gates and the units that read the macros are
checked by immediate assertions in the RTL. Sign-off's bench runs evaluate
them in Verilator, and the four-state reset check evaluates them from an
unknown start.

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - check
   * - ``a_clock_follows_enable``
     - ``sram_strip``, ``sram_staging``
     - while ``clk`` is high, the macro clock is high exactly when ``ce_in``
       or ``scan_en`` was high at the edge, so the clock rises in every
       enabled cycle and in no other. Skipped where that enable is unknown,
       as before the first reset.
   * - ``a_read_bank_enabled``
     - ``gather``
     - a strip macro whose data a valid sample selects after E7 had its
       enable high in the cycle before E7, so the data comes from its access
       at E7. The strip buffer brings its enables out as ``bank_enable`` for
       this check.
   * - ``a_enabled_bank_read``
     - ``gather``
     - the converse: a strip macro enabled without a write in the cycle
       before E7 has its data selected by a valid sample after E7, so no
       macro is read without use. The strip buffer brings its write enables
       out as ``bank_write`` for this check. Cycles in a core reset are not
       checked.
   * - ``a_word_with_valid``
     - ``strip_drain``
     - the head or next word is loaded from ``read_word`` only with
       ``read_valid``. Loads in a core reset, which are discarded, are not
       checked.

The macro clock check runs on the levels of both clocks and reports at the
end of the time step, because the gated edge follows the ``clk`` edge within
the step. Synthesis drops the assertions. The netlist synthesized from the
patched RTL is the same with and without them, cell for cell.

``a_enabled_bank_read`` and the ``bank_write`` outputs that it reads were
added after the release run. At commit 3318fef, synthesis of the patched RTL
wrote a ``build/eco2/synth.v`` equal byte for byte to that of release 1.2
(SHA-256 46ead0ff...), and the change's layout stage, run again on it, wrote
the same ``11_eco.def`` and ``final.def`` (SHA-256 6ca940cc...). The GDS
written from that DEF differs only in the time stamps of its structures, and
KLayout's layout comparison finds its content equal. The layout and sign-off
of release 1.2 therefore stand for the RTL with the new assertion.

On the patched RTL with all four assertions (commit 3318fef), sign-off's
bench check passes all twelve runs, and its coverage check reaches 100% of
the lines (890 of 890) and 98.99% of the branches (394 of 398). The four
branches left are those of release 1.1, and every branch of the new checks
is reached. The four-state reset check passes on the same RTL with 510
samples, none unknown.

Sign-off's mutant check on the same RTL, run as ``signoff run
signoff/reproj_eco2.toml --only lock,design,bench,coverage,mutants`` (sign-off
1.6d, 224 s), catches 28 of 30 mutants over all modules and 19 of 20 in
control logic, as it did on the release 1.2 RTL without
``a_enabled_bank_read``. One more drawn mutant was proved equivalent and
replaced. The coverage figures above are those of the same run. The check
simulates the RTL without its assertions, so a mutant that only an assertion
can see survives it, and survivors 9 and 16 still count as survivors there.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - seen by
   * - 9
     - the enable of strip macro 14 held at 1 (``read_enable[m] ||
       write_here`` in ``strip_buffer``)
     - ``a_enabled_bank_read`` in ``g_check[14]``, in the fault run of
       ``eco2_enable_held.patch`` below. The macro and its gate see the same
       enable, so the macro reads in every cycle, and the gather selects none
       of the extra words.
   * - 16
     - the test enable inverted at the gate of strip macro 1
     - ``a_clock_follows_enable``, in the fault run of
       ``eco2_test_inverted.patch`` below
   * - 102
     - the issue-column constant of ``coord_gen``
     - no check, because the mutant is equivalent (see Runs)

Survivors 9 and 16 keep a macro clock running in cycles without an access.
The macro model then gives unknown data, which no unit selects, so no
port-level test can catch either of them. They only cost power. Survivor 16
is caught by ``a_clock_follows_enable`` and survivor 9 by
``a_enabled_bank_read``, each in a fault run of its own, because sign-off's
mutant check does not evaluate assertions.

Fault runs
~~~~~~~~~~

Each assertion has been seen to fail on a copy of the patched RTL that breaks
its rule. ``make check-eco2-faults``, which ``make check-cases`` also runs,
applies each fault patch of ``tests/cases`` to its own copy of the change's
sources. It then runs sign-off's design and bench groups on the copy with the
workload run alone, from the configuration ``tests/cases/eco2_faults.toml``
and a design description that ``scripts/design_copy.py`` writes for the copy.
The target fails when a faulty copy passes, when its run stops on another
assertion or on none, when a patch does not apply, and when the copy without
a fault fails the same run.

A run stops at the first failed assertion. The figures below are from one
run of the target at commit 756eb19, with all four assertions in the RTL,
and the counts of failures and testbench errors are from the same
simulations repeated with that stop lifted (``+verilator+error+limit``). No
repeated run named a second assertion. The time is that of the whole
sign-off run, including the bench build, and the target took 3 minutes 49
seconds.

.. list-table::
   :header-rows: 1

   * - fault patch
     - change
     - assertion that fails
     - testbench without the assertions
     - time (s)
   * - ``eco2_gate_open.patch``
     - the gate of strip macro 14 enabled in every cycle, with ``ce_in``
       unchanged
     - ``a_clock_follows_enable`` in ``g_bank[14]``, from 0 ns on in every
       cycle without an access (201,961 failures)
     - passes
     - 38
   * - ``eco2_test_inverted.patch``
     - the test enable of the gate of strip macro 1 inverted (survivor 16)
     - ``a_clock_follows_enable`` in ``g_bank[1]``, from 0 ns on in every
       cycle without an access (199,450 failures)
     - passes
     - 38
   * - ``eco2_late_gather.patch``
     - the gather's selects, weights and window register one stage later,
       so the strip data is taken one cycle after its read
     - ``a_read_bank_enabled`` in ``g_check[0]`` at 19.893 us, the end of
       display row 0 (248 failures)
     - fails, 95,972 errors from 17.969 us on
     - 36
   * - ``eco2_late_drain.patch``
     - the drain's head and next words loaded one cycle after
       ``read_valid``, with the extra cycle counted in its read room
     - ``a_word_with_valid`` at 5.417 us (23,324 failures)
     - fails, 91,834 errors from display row 2 (25.702 us) on
     - 39
   * - ``eco2_enable_held.patch``
     - the enable register of strip macro 14 held at 1 outside a core reset
       (survivor 9)
     - ``a_enabled_bank_read`` in ``g_check[14]``, from 147 ns on, after the
       core reset, in every cycle in which the gather does not read the
       macro (201,806 failures)
     - passes
     - 36
   * - none
     - the patched sources
     - none
     - passes
     - 40

The open gates fail from 0 ns because Verilator starts the enable registers
at random values, and the check skips only unknown enables. After the reset
they fail in every cycle in which the macro is idle.

Neither late read can be made without changing what the ports show. The
gather reads the same macros for one sample after another, so by the cycle of
a late read the next access has replaced the data. Its window register also
lies at a fixed distance from the line start, and every row then leaves one
cycle late. In the staging FIFO the bank select moves to the other bank in
the cycle after ``read_valid``, so a late load takes that bank's last word.
The testbench therefore fails on both faults, and on the late gather it fails
first. The assertions still name the fault. ``a_read_bank_enabled`` fails at
the end of the first row, where a macro that was read stays idle in the next
cycle, and ``a_word_with_valid`` fails 20 us before the first wrong pixel.

Release 1.3 bench
-----------------

Release 1.3 mends two faults of the RTL. A pose completed after slice 0's
deadline now waits for slice 0's switch also when the last slice is a single
row (Slice setup and coordinate generator, Homography and slice rules), and
the drain writes a row of one pixel as the odd pixel of a pair, so rows of
every length drain at the legal pixel rate (Pixel path, Drain). The
testbench and model of release 1.1 stay as they are. The change's bench
patch, ``eco/eco3/bench.patch``, is applied by ``make eco3-src`` after the
patches of both earlier changes, and the change's design description names
the same twelve runs.

In the patched model a pose that completes after a deadline waits for the next
switch. With ``disp_rows`` = 16k + 1 the last slice is row ``disp_rows`` - 1
alone, and slice 0's deadline (row ``disp_rows`` - 2) takes effect before that
slice's switch. The model then keeps the deadline pending through the switch
of the one-row slice and ends a wait there only for a pose that was already
waiting when slice 0's deadline took effect. Every other switch clears the
deadline and ends the wait. The model has no rule of its own for the drain,
and it expects no dropped pixel while pixels come at least two cycles apart,
which is the specification's rule.

Cases of release 1.3
~~~~~~~~~~~~~~~~~~~~

Each case is a part of its own at the end of an existing run, after that
run's release 1.0 checks. It checks its outcome at the ports directly and
through the model. A failed check of either case is printed whatever the
number of reports before it.

The pose case runs in the slices run with ``disp_rows`` = 17 and then 33,
and ``cam_rows`` = ``disp_rows`` + 2. The display frames start one camera
frame apart, so the display keeps its lag of three camera rows and 1,000
cycles. Every pose moves the source by whole columns (3, -2, 5, -4 and 1),
so every checked pixel equals one camera pixel. The first pose is completed
in row 3 of the first frame and is switched in at slice 1. Then one pose per
frame is completed late in the frame, and the next frame shows where it was
switched in. With 17 rows the case sends the four poses below in five
frames. With 33 rows it sends the first of them only, in two frames, to keep
the run short.

.. list-table::
   :header-rows: 1

   * - pose
     - twelfth word accepted at
     - wait ends at
   * - before the last slice's switch
     - E0 of row ``disp_rows`` - 2, plus 1,000
     - slice 0's switch
   * - after the last slice's switch
     - E0 of row ``disp_rows`` - 2, plus 2,352
     - slice 0's switch
   * - before slice 0's switch
     - E0 of row ``disp_rows`` - 1, plus 1,052
     - slice 0's switch
   * - before slice 0's deadline
     - E0 of row ``disp_rows`` - 3, plus 1,000
     - the last slice's switch

The first three poses miss slice 0's deadline. The fourth misses only the
last slice's deadline, so it must end its wait at the switch of the one-row
slice and be switched in at slice 0. Each pose is checked in three ways:

- ``pose_ready`` is sampled low at every edge from the one after the
  twelfth word up to the switch edge that ends the wait (E0 of the row
  before that slice, plus 2,052) and high at the edge after it.
- ``late_pose_count``, read over the ring after the last slice's switch and
  again after slice 0's switch, is one higher the second time for the first
  three poses and unchanged for the fourth. Each read must be captured
  between the two switches that it stands for.
- In the next frame, the rows from 16 on equal the camera rows shifted by
  the new pose. Rows 0 to 15 equal them shifted by the pose before for the
  first three poses, and by the new pose for the fourth.

The first line start of the 17-row frames answers row 0 while row 2 is
prepared, because the release 1.0 frames of the run end on row 1. That row
is a sync error, which the model predicts, so slice 0 of the first 17-row
frame is not compared with the camera.

The drain case runs in the camera_errors run. A core reset first clears the
counters of the staging overrun, so the model follows every counter again.
With ``cam_rows`` = 40, ``disp_rows`` = 16 and the identity homography that
the reset loads, the camera sends 223,253 rows of one pixel, one pixel every
two cycles, each with ``isp_row_start``. Line starts come every 4,096 cycles
from 51 cycles after the first pixel, with ``comp_frame_start`` on every
16th. Counted from 0, the last row of one pixel ends 11 cycles before line
start 109, and a camera frame of 24 full rows starts at the next pixel slot.
Line start 112 binds the display to that frame 4,107 cycles after its row 1
ended. ``dropped_pixels`` is read over the ring after the row of line start
111 and after the frame, and must be 0 both times. ``miss_count`` must not
change over the frame's 16 display rows, and pixel u of every display row v
must equal pixel u of camera row v, which also shows that the first full rows
are valid. ``invalid_rows`` saturates at 65,535 during the rows of one pixel,
so it tells nothing about the full rows.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures below are printed by the cases themselves in the runs of ``make
check-eco3-faults`` at commit 929ca2d, whose sources are those of release
1.3. The faulty copies take one mend back out of the change's sources
(``tests/cases/eco3_pose_wait_unmended.patch``
reverts the hunks of ``slice_setup``, ``coord_gen`` and ``reproj``, and
``tests/cases/eco3_drain_unmended.patch`` those of ``strip_drain``). A count
of ``pose_ready`` gives the edges sampled low against the edges from the one
after the twelfth word up to the switch edge that ends the wait, and the late
counts are those read before and after slice 0's switch.

.. list-table::
   :header-rows: 1

   * - case
     - with the mends
     - without the mend
   * - 17 rows, before the last slice's switch
     - low at 5,148 of 5,148, late count 2 and 3
     - low at 1,052 of 5,148, late count 2 and 2
   * - 17 rows, after the last slice's switch
     - low at 3,796 of 3,796, late count 3 and 4
     - low at 0 of 3,796, late count 3 and 3
   * - 17 rows, before slice 0's switch
     - low at 1,000 of 1,000, late count 4 and 5
     - low at 0 of 1,000, late count 4 and 4
   * - 17 rows, before slice 0's deadline
     - low at 5,148 of 5,148, late count 5 and 5
     - the same
   * - 33 rows, before the last slice's switch
     - low at 5,148 of 5,148, late count 8 and 9
     - low at 1,052 of 5,148, late count 8 and 8
   * - pixels compared with the shifted camera rows
     - 141,121 (17 rows) and 102,267 (33 rows), all equal
     - after each pose that misses slice 0's deadline, slice 0 of the next
       frame shows the new pose, with 2,043 to 2,046 pixels of each of its
       16 rows wrong
   * - rows of one pixel
     - ``dropped_pixels`` 0 and 0, no miss, 32,768 pixels equal to the
       camera rows
     - ``dropped_pixels`` 36, display row 0 all border colour and 2,048
       misses, the other 15 rows equal

The fourth pose passes without the mend as well, because the rule before it
also ended every wait at the next switch. It fails a mend that keeps every
wait up to slice 0's switch. Without the pose wait mend the model also fails
the slices run at the 12,988 edges at which ``pose_ready`` is high while a
pose must wait, and without the drain mend it fails the camera_errors run on
row 0 and on both counters. Setup that starts at the switch is seen only
through its effects at the ports, the late count at slice 0 and the new pose
in the next slice. A setup that started a few edges before the switch would
give the same outcome, so the exact start edge is not checked.

.. list-table::
   :header-rows: 1

   * - ``make check-eco3-faults``
     - outcome
     - time (s)
   * - none, slices run
     - passes
     - 56
   * - none, camera_errors run
     - passes
     - 60
   * - ``eco3_pose_wait_unmended.patch``, slices run
     - fails, ``pose_ready low at`` for the three 17-row poses and the 33-row
       pose that miss slice 0's deadline
     - 54
   * - ``eco3_drain_unmended.patch``, camera_errors run
     - fails, ``36 pixels dropped at one pixel every two cycles``
     - 57

The times are those of the whole sign-off run of each copy, including the
bench build. ``make eco3-bench`` at commit d500301 passes all twelve runs,
and ``make eco2-bench`` and ``make eco-bench``, whose sources the patch does
not touch, pass as well. The patch makes the slices run simulate 966 us
instead of 312 us and the camera_errors run 788 us instead of 264 us. Run
one after another on one core, with the same load on the machine, the twelve
runs take 23.3 s with the patch and 17.4 s without it, of which the slices
run takes 5.6 s against 1.2 s and the camera_errors run 3.2 s against 1.0 s.
Sign-off's bench check gave 34.9 s of RTL simulation for the twelve runs on a
machine loaded on every core, against its limit of 40 s. Sign-off's gate-level
runs (``gatesim``) and mutant check have not been run with the patched bench.
They repeat every run, so they take longer by the same measure.
