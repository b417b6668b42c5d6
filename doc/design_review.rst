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

Macro clock gates of release 1.2
--------------------------------

The macro clock gates (Clock trees, Macro clock gates from release 1.2)
change the clock structure after the freeze and are made as an engineering
change on the routed layout of release 1.1. Each row gives a case that the
change must meet, the fix, and the test or run that covers it. The change's
sign-off run is to be recorded in the run record Macro clock gates, and the
rows that name that record give none of its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A gate drives the macro clock pin. An ``ICGx2`` gives the 25 fF pin
       an 88 ps edge at TT, over the 60 ps limit on clock pins. The gate
       also adds its delay to the macro clock. With the gates in place of
       the leaf buffers and the group trees unchanged, the macros arrived up
       to 9.5 ps later than in release 1.1 (layout stage report), which
       takes that much from the lead that gives them their 50 ps of hold.
     - high
     - The gate is an ``ICGx8DC``, which gives about 24 ps beside its pin.
       Each gate takes the place of its macro's leaf buffer, and the group
       trees are trimmed until every macro is back near its release 1.1
       arrival.
     - Project checks, Macro clocks (``make eco2-macro-clocks``), which
       holds every clock-pin slew under 60 ps and every lead within 8 ps of
       release 1.1 at SS, TT and FF, on both sign-off runs, in the run record
       Macro clock gates: at most 52.5 ps and -4.1 to +6.5 ps (Clock trees,
       Macro clock gates from release 1.2).
   * - The macro allowance counted twice. Sign-off's power already includes
       the allowance that the limits add for each macro. Of the 100.26 mW
       that sign-off gives release 1.1 in a clean build of Sixth full pass,
       65.66 mW are the macros' own views and 25.60 mW the allowance (20 x
       1.2 mW and 2 x 0.8 mW). A power goal that added the allowance to
       sign-off's figure again would count a quarter of the block's power
       twice.
     - medium
     - The change's power goal (50 mW) is set on sign-off's power figure, in
       which the allowance stands once. ``scripts/power_split.py`` splits
       sign-off's per-instance power report into the macros' views, the
       allowance, the clock tree, the clock gates and the other logic, and
       fails when the parts do not add up to sign-off's figure.
     - sign-off's power against the 50 mW goal, with the split, in the run
       record Macro clock gates: 44.21 mW, of which 10.09 mW the views' own
       and 25.60 mW the allowance once.
   * - The bench cannot reach inside the design. A gated macro keeps its
       last read data, where the macro model gives unknown data in every
       cycle without ``ce_in``, so a unit that used a macro's data one cycle
       late would pass every run. A macro clock that runs in a cycle without
       an access shows at no port.
     - high
     - Immediate assertions in the RTL check the gates and the units that
       read the macros (``a_clock_follows_enable``, ``a_read_bank_enabled``,
       ``a_word_with_valid``). Sign-off's bench runs and the four-state reset
       check evaluate them (Verification, Release 1.2 assertions).
     - the fault patches in ``tests/cases``, one for each assertion, each of
       which must fail on its assertion (``make check-eco2-faults``,
       Verification, Release 1.2 assertions). The mutant that inverts a strip gate's test enable fails
       ``a_clock_follows_enable`` in the workload, core reset and random
       runs.
   * - A strip macro enabled in a cycle without an access. Sign-off's
       mutant check leaves survivor 9, the enable register of strip macro 14
       held at 1 outside reset. The macro and its gate then run in every
       cycle, which costs power and shows at no port, and the mutant check
       simulates without assertions.
     - low
     - ``a_enabled_bank_read`` in ``gather``, the converse of
       ``a_read_bank_enabled``: a strip macro enabled without a write must
       have its data selected by a valid sample in the next cycle. The strip
       buffer brings its write enables out as ``bank_write``. Synthesis and
       the layout are unchanged by it (Verification, Release 1.2
       assertions).
     - ``eco2_enable_held.patch`` in ``make check-eco2-faults``, which fails
       on ``a_enabled_bank_read`` in ``g_check[14]`` from 147 ns on
       (Verification, Release 1.2 assertions, Fault runs). The mutant still
       counts as a survivor of sign-off's mutant check.
   * - Hold at the macro inputs. A macro clock that comes later takes hold
       from the macro's inputs, which have 15.1 ps on release 1.1 by the
       layout stage's timing, so up to 9.5 ps later could take them under
       the 8 ps hold goal.
     - high
     - The group trees are trimmed back to the release 1.1 arrivals, hold is
       repaired in both modes to the routed block's 8 ps margin after the
       change, and the change keeps the 8 ps hold goal of release 1.1.
     - sign-off timing of the change in both modes against the 8 ps goal, in
       the run record Macro clock gates: hold +11.0 ps, as in release 1.1.
       On its own extraction the layout stage reports 11.0 ps for the block
       and 15.2 ps at the macro inputs.
