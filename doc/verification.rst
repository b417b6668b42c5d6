Verification
============

The block is verified at its ports by one self-checking testbench,
``reproj_tb``, which drives all four interfaces of ``reproj`` at once and
compares what the ports show with the reference model. The testbench is
written from the specification alone. It reaches no signal inside the
design, overrides no parameter, uses no DPI and writes no files, so it runs
unchanged on the RTL and on every netlist, in Verilator and in the project's
four-state simulator.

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
dropped pixels are checked only as a non-zero count. A row that overlaps
``ring_rst_n`` is undefined, so the random runs place that reset between
rows. The one in the ring run that cuts a row leaves the row and, from then
on, ``miss_count`` unchecked. A counter that the model cannot follow through
one event stays unchecked until the next ``rst_n``, because its value
accumulates. The rows are predicted again from the line start after the
first one at which every ``disp_rows`` that the core's copy may hold prepares
the same next row.
``dropped_pixels``, ``invalid_rows`` and ``miss_count`` are not driven to
their limits. Scan is not exercised here.
