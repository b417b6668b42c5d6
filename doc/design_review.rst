Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again after the first fixes. Each row gives a
fault that was shown with a concrete case, and the fix that the
specification now carries. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Two poses before one deadline. Poses completed in rows 16k + 3 and
       16k + 12 both belong to slice k + 1, but a one-deep buffer made the
       second wait, and every later pose landed one slice late. Letting the
       second enter setup early instead could mix the coefficients of both.
     - high
     - The newest pose completed before the deadline is used. It replaces a
       pose that has not been switched in, which is counted, and setup
       restarts. A pose completed after the deadline waits, and its setup
       starts at the switch.
     - ``+test=slices`` (two and three poses per slice, poses just before and
       after a deadline), ``+test=workload``
   * - Identity pose did not pass through. Column 2,047 gave x0 = 2,047,
       outside x0 <= 2,046, so it was border in every row. A window tied to
       the row in progress never served the last rows of a frame, and lost
       them when the camera's next frame started. Slots indexed by y mod 20
       let a new row 0 overwrite rows still in use when the height was not a
       multiple of 20.
     - high
     - Neighbours are clamped at x0 = 2,047 and at the last camera row
       (``cam_rows`` in the ring). Slots are indexed by a running row count.
       A display frame binds to a camera frame, whose rows stay served until
       they leave the window.
     - ``+test=identity`` (frame heights that are and are not multiples of 20,
       display lagging into the next camera frame, zero misses)
   * - The served window followed the ingest row, not the written rows. Ten
       camera rows of two pixels in 40 cycles moved the window by ten rows,
       while the strip still held the old contents of those slots, which were
       served with no miss.
     - medium
     - Served rows follow the rows ended at the port with a 3,072-cycle rule
       for the newest one. Rows with a length error or a dropped pixel are
       invalid and never served. An assertion checks that every served row is
       complete in the strip.
     - ``+test=camera_errors`` (short, long and back-to-back rows, staging
       overrun), ``+test=random``
   * - Pose framing was lost after a core reset. With five of twelve words
       taken when ``rst_n`` fell, the sender held word 5, and the core took
       words 5 to 11 and 0 to 4 as one pose, shifted for good. The registered
       ``pose_ready`` also took a word at the first edge after the reset pin
       fell.
     - high
     - ``pose_last`` was added to the port. Words after a reset, and words up
       to a misplaced ``pose_last``, are discarded and counted.
       ``pose_ready`` falls with ``rst_n`` at the pin.
     - ``+test=core_reset`` (``rst_n`` at every word position, a misplaced
       ``pose_last``)
   * - The core was unconfigured after ``rst_n``. The core's configuration was
       cleared and reloaded over the handshake in about 45 cycles, so a pose
       in that time gave a homography with K = 0, and a line start in the
       first cycle found no prepared coordinate and a zero border.
     - high
     - The core keeps its configuration through ``rst_n``, and only
       ``ring_rst_n`` returns it to the defaults. A line start before the
       prepared row is ready is answered on time with a border row and
       counted.
     - ``+test=core_reset``, ``+test=config_update`` (a line start and a pose
       word in the first cycle after each reset)
   * - Synchronous resets sat behind closed clock gates. The kit's scan flops
       have no reset pin, so a reset goes through D and needs a clock edge,
       which a gate with a low enable does not pass, and the ring kept its old
       configuration through ``ring_rst_n``. Full scan with a reset on every
       flop could not be built either.
     - high
     - Every clock gate is enabled while its domain is in reset. Control and
       valid registers reset synchronously and datapath registers do not.
       The reset synchronizers are ``DFFASRHQNx1``, the only flops without
       scan.
     - ``+test=reset_sweep`` (each reset at its minimum length from a random
       start state), the four-state reset simulation, the scan shift check
   * - The ring ports failed in ``shift``. With ``ring_clk`` at 5 ns and the
       5 ns port delay kept, ``ring_out`` had -28 ps before any logic.
     - high
     - The ring's 5 ns budgets hold in ``func`` only. Every port gets 2.0 ns
       in ``shift``, derived in Shift-mode port budgets.
     - sign-off timing in ``shift`` at SS and FF
   * - Gated branches broke the port skew. A hand-built trunk with clock gates
       left gated branches 84 ps apart, against the 47 ps (5%) allowed at the
       port registers, and the pose registers sat behind the slice-setup gate.
     - medium
     - The tree is built by the tree builder from the pin. Port registers,
       per-macro registers and the window register are never behind a gate.
     - sign-off clock checks at every corner, the skew report of the port registers
   * - Stage margins were below the losses counted in the plan. At placement,
       30 ps of skew, 20 ps of OCV and the 38 ps of allowed RC error already
       exceeded the 80 ps margin.
     - medium
     - Margins of 100, 65 and 25 ps, revised from the measured loss on the
       worst 1,000 endpoints.
     - stage-margin check on every layout that reaches sign-off
   * - The cell estimate left out the macro hold buffers. The 1,256 macro
       inputs need 50 ps of hold, about five buffers each, over 6,000 cells.
     - low
     - The estimate is 53,000 cells, and the macro clock pins are taken about
       50 ps early so that hold is met without delay chains.
     - cell count per unit at each synthesis and placement, in the run records
   * - Slice deadlines failed at the frame wrap. With 1,080 display rows,
       slice 0 of the next frame had its deadline at row 1,086, which never
       comes, so slice 0 always repeated the old pose.
     - medium
     - The deadline is the line start two rows before the slice's first row,
       counted across the frame wrap, and the last slice of a frame may be
       short.
     - ``+test=slices`` (36 display rows, a pose for every slice, no late pose)
   * - A reset was too short for a cut handshake. At 40 ns the ring's
       handshake register could go idle as late as the cycle in which the
       core left reset, so the core could take a stale acknowledge.
     - medium
     - Each reset lasts at least six ``ring_clk`` periods (60 ns).
     - ``+test=reset_sweep`` (each reset at 60 ns in every cycle of a
       configuration and a status transfer)
   * - A configuration update made while the core was in reset was silently
       lost. The core's reset held the handshake idle, the ring treated the
       update as done, and after the release the core kept the old
       intrinsics.
     - high
     - The ring keeps an update-pending flag that only the acknowledge of a
       current transfer or ``ring_rst_n`` clears, and sends its configuration
       again whenever it sees the core out of reset with the flag set.
     - ``+test=config_update`` (updates while ``rst_n`` is asserted, in the
       ring cycles around its release, and cut by it)
   * - A configuration update during slice setup gave a homography from two
       different K. The products of the first steps used the old ``fx`` and
       ``cx``, and the later steps used the new ones.
     - high
     - The core loads a configuration only in a cycle with ``setup_busy`` and
       ``row_active`` both low, and holds the handshake until then.
     - ``+test=config_update`` (an update during setup and one during a row)
   * - Each short camera row shifted the served window for good. A short row
       never reached 2,048 pixels, so it was never counted as ended, while the
       running row count moved on. Every later line start served rows one
       slot too old.
     - high
     - A short row counts as ended at the next row start. The rows ended
       follow the running row count, as r + 1 or r.
     - ``+test=camera_errors``, ``+test=random``
   * - After a core reset in mid-frame, camera rows got wrong row numbers. The
       ingest numbered the next row after the release as row 0 of a frame,
       so the display took the rest of the frame for its top rows.
     - high
     - After ``rst_n`` the camera is ignored until an ``isp_frame_start``. A
       display frame that starts before the first camera frame after a core
       reset binds to no camera frame, and all its samples are misses.
     - ``+test=core_reset`` (``rst_n`` in mid-frame, the display frame
       around the release)
   * - The asynchronous assertion of a reset drove synchronous logic. A
       synchronizer output that fell in mid-cycle reached load enables within
       their setup window, and could corrupt the configuration copy that the
       core keeps through ``rst_n``.
     - high
     - Each synchronizer output passes through two plain flops before it
       drives synchronous resets and clock-gate enables. Only the immediate
       output blocks the ports.
     - ``+test=reset_sweep``, the four-state reset simulation

After the first full pass
-------------------------

The scan split was reviewed again against the flop counts of the placed
design.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The scan split ignored the measured flop counts. The ring domain holds
       1,344 flops (shift frame, configuration, snapshot and status copy), so
       its one chain was 1.45 times each of the seven ``clk`` chains (925 or
       926 flops) and set the shift time of every pattern.
     - medium
     - Six chains on ``clk`` and two on ``ring_clk``, each clock's chains
       within 10% of each other. The longest chain has 1,080 flops, and no
       chain crosses clocks, so no lockup latch is needed.
     - the floorplan and scan check (chain lengths by clock) and the scan
       shift simulation through all eight chains on the final netlist, fifth
       full pass

Column clamp of release 1.1
---------------------------

The column clamp (Arithmetic, Column clamp from release 1.1) changes a rule
of the pixel path after the freeze and is made as an engineering change on
the routed layout. These faults were shown in the change's plan, each with
its case.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Two directed cases took their border pixels from columns off the side
       of the image: row 17 of the configuration-update run, whose second
       half shows a configuration loaded during the row by its border
       colour, and the border run's case left of the image. Under the clamp
       those pixels repeat the edge column, and a load during the row would
       pass unseen.
     - high
     - Row 17's pose moves the source 1.5 rows down, so its second half
       falls on rows not served or below the image. The left-of-image case
       also lies above the image and keeps its border. Every directed run
       counts the border pixels that it relies on and fails when there are
       none.
     - ``+test=config_update`` (1,024 border pixels in row 17; the mutant
       that loads the configuration during a row is caught),
       ``+test=border``
   * - The bench already has twelve runs, the most that sign-off accepts, so
       a run of its own for the clamp would break the bench check.
     - medium
     - The clamp's cases go into the border, identity and random runs, and
       the change's design description keeps the same twelve runs.
     - the bench check of the change's sign-off configuration
   * - The change has no placement or tree stage, so the frozen design's
       stage margins measure nothing of it, and its own loss was unbounded.
     - medium
     - Its stage margin counts from the end of its own placement round,
       where its new nets are estimated and every other net keeps the frozen
       extraction: 38 ps, the layer RC target's 4% of the period. The frozen
       stages are not applicable to it.
     - ``make eco-own-checks`` (stage ``eco`` of the margin check)
   * - The patched RTL synthesizes with new sizes, Vt choices and mappings in
       about 4,500 cones whose function did not change. A comparison by form
       would copy them all, the multipliers among them, and equivalence of
       the changed layout would no longer be decidable.
     - medium
     - The changed endpoints are found by function: cones of equal form are
       taken as equal, and the rest are simulated and proved equal by SAT
       sweeping, or copied. Only 52 endpoints of the range check are copied.
     - sign-off's equivalence of the changed layout against the patched
       netlist
