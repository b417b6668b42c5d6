Slice setup and coordinate generator
====================================

Slice setup turns each pose into the homography of a slice, and the
coordinate generator maps every display pixel through the active homography
to a source position. ``slice_setup`` contains the pose port, the pose
buffers, the operation sequencer and both homography registers, and computes
on one ``setup_mult``. ``coord_gen`` contains the row control, the numerator
steppers and ``proj_divide``. The arithmetic that both carry out is defined in
Arithmetic, and every result is exact to the bit.

Coordinate pipeline
-------------------

The coordinate pipeline is one numerator stage followed by the sixteen stages
of the divide. All of it sits behind one ``clock_gate``, whose enable is high
while a row is sent and whenever the last stage holds no valid sample, so the
pipeline stops as soon as the first coordinate of a prepared row reaches the
last stage. That stage is the output register (``coord_x``, ``coord_y``,
``coord_far``), so the held coordinate leaves without any further logic.

.. list-table::
   :header-rows: 1

   * - stage
     - operation
   * - numerator
     - W stepped by H20 per column, and X and Y by H00 and H10 twelve
       columns behind W
   * - 1
     - far test on W, normalization of W by 32 and 16
   * - 2
     - normalization by 8, 4 and 2
   * - 3
     - normalization by 1 gives m, seed r0 = T[m[22:17]], k - 20
   * - 4
     - m r0 in byte products, as far as the low 40 bits need
   * - 5
     - g = (2\ :sup:`46` - m r0) >>> 22, so that e0 = 2\ :sup:`24` + g
   * - 6
     - r0 g in three 6-bit parts of g
   * - 7
     - (r0 g) >>> 24
   * - 8
     - r1 = r0 + ((r0 g) >>> 24), which equals (r0 e0) >> 24
   * - 9
     - m r1 in byte products, as far as the low 32 bits need
   * - 10
     - f = (2\ :sup:`46` - m r1) >> 22, so that e1 = 2\ :sup:`24` + f
   * - 11
     - r1 f in two halves of f
   * - 12
     - r2 = (r1 2\ :sup:`24` + r1 f) >> 24
   * - 13
     - Xs r2 and Ys r2 in byte products of r2, 32-bit test of Xs and Ys
   * - 14
     - the products P
   * - 15
     - Q = P >>> (k - 20), which must fit 23 bits
   * - 16
     - x8 = (Q + 1) >>> 1 and y8 alike, range test, output register

Stages 5 and 10 rest on two bounds that hold for every m from 2\ :sup:`23` to
2\ :sup:`24` - 1, found by evaluating all of them: 2\ :sup:`46` - m r0 lies
within ±2\ :sup:`39`, and 2\ :sup:`46` - m r1 lies in [0, 2\ :sup:`32`). The
low 40 and 32 bits of the products therefore give e0 and e1 exactly, and
e1 - 2\ :sup:`24` never exceeds 1,010, so r1 e1 needs only a 23 x 10
multiply. Stage 16 uses (P + 2\ :sup:`k-20`) >>> (k - 19) = ((P >>> (k - 20))
+ 1) >>> 1. The seed table T is a constant of ``proj_divide``, computed by a
constant function from its formula.

The numerator registers also build the first column of a row. Step 0 of a
preparation loads the new homography, and W = H21 v + (H22 << 22) is formed
by Horner's rule over the 11 bits of the row in steps 1 to 12. X and Y are
formed the same way in steps 13 to 24, twelve steps later, because they meet
their sample at stage 13 of the divide.

Row timing
----------

Edges are counted from E0 as in Microarchitecture, Line-start timing. The
switch edge B of a row's preparation is E0 + ``SWITCH_OFFSET`` of the line
start that answered the previous row, and the first edge out of reset after a
core reset.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E2
     - ``line_accepted`` is registered, and the deadline is decided in the
       cycle after it
   * - E3
     - ``row_start`` is registered, and the answered row and the sync check
       are decided in the cycle after it
   * - E4
     - ``coord_valid`` rises with column 0 in the output register
   * - E5 to E2051
     - columns 1 to 2,047, one per cycle
   * - E2051
     - ``slice_switch`` is high in the cycle after this edge when the
       prepared row starts a slice
   * - E2052 (B)
     - switch edge, at which ``coord_valid`` falls, the active homography is
       loaded and preparation step 0 clears the pipeline
   * - B + 12
     - W of column 0 in the numerator stage
   * - B + 24
     - X and Y of column 0 in their numerator registers
   * - B + 28
     - column 0 held in the output register

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``SWITCH_OFFSET``
     - 2,052
     - switch edge after E0 of the line start that answered the previous row
   * - ``PREPARE_CYCLES``
     - 25
     - a line start finds its row held if its E0 is at least this many cycles
       after the switch edge of that row's preparation

Rows and sync errors
~~~~~~~~~~~~~~~~~~~~

The generator keeps the display row count v (12 bits, 4,095 after a core
reset) and the prepared row p (0 after a core reset). A line start with
``row_frame`` answers row 0, any other answers v + 1 modulo 4,096, and the
answered row a becomes v. The row is sent with coordinates if a equals p and
column 0 is held at E3. Otherwise the whole row is sent with
``coord_border`` and ``sync_error_count`` increments. In both cases p becomes
a + 1, or 0 if a + 1 is ``cfg_disp_rows`` or more, and p is prepared from the
next switch edge. The samples of a row answered with border keep flowing
through the pipeline and are cleared at step 0.

``slice_deadline`` is high in the cycle after E2 of a line start without
``line_frame`` whose answered row a satisfies a + 2 = ``cfg_disp_rows``, or
a + 2 < ``cfg_disp_rows`` with a + 2 a multiple of 16. ``slice_switch`` is
high in the cycle before a switch edge whose prepared row is a multiple of
16, which includes row 0. It is also high while ``core_reset`` is asserted,
which slice setup takes as the switch at the first edge out of reset. From
release 1.3, ``single_row_switch`` is high with ``slice_switch`` when the
prepared row is ``cfg_disp_rows`` - 1, which makes it the switch of a last
slice of one row (``cfg_disp_rows`` = 16k + 1).

Slice setup
-----------

Pose port
~~~~~~~~~

``pose_data`` is captured in a port register at every edge, and the framing
is decoded at the accepting edge from ``pose_valid``, ``pose_last`` and the
word count. A word of a well-formed pose is shifted into the input pose
buffer at the next edge. Every accepted word that does not end up in a
complete pose is counted in ``discarded_pose_words``, so a misplaced
``pose_last`` counts the words of its pose, and a twelfth word without
``pose_last`` counts its pose and every word up to the next ``pose_last``.
Words after a core reset are discarded up to and including the first
``pose_last``.

``pose_ready`` is the register ``ready`` ANDed with the inverse of
``port_block``, so it falls as soon as ``rst_n`` is asserted. ``ready`` falls
at the edge that completes a waiting pose and rises at the switch edge that
ends the wait, so the sender sees ``pose_ready`` low from the edge after the
last word up to and including the switch edge. No word is accepted while a
pose waits, and the input buffer keeps it in place.

The framing, the pose buffer gate and the sequencer take the acceptance as
``pose_valid`` and ``ready``, without ``port_block``, so the asynchronous
assertion of ``rst_n`` reaches no clock-gate enable or control register. The
two differ only at the two edges before ``core_reset`` is asserted, and
``core_reset`` then clears all the state that those edges changed. A counter
that they step is cleared before a status snapshot can take it.

Sequencer
~~~~~~~~~

Setup starts at the edge that completes an on-time pose, or at the switch
edge for a waiting pose. Two edges later the twelve words are loaded into
the working slots, R[0][0] to R[2][2] in slots 0 to 8 and t in slots 9 to 11.
The 35 operations then run one at a time in the order of Arithmetic,
Homography. Each takes six cycles: one to select the operands, four in
``setup_mult`` and one to add the product to its base and write the result.
Intermediate values overwrite slots whose contents are no longer needed.

.. list-table::
   :header-rows: 1

   * - operations
     - result
     - slots written
   * - 0 to 8
     - M[i][j]
     - 0 to 8, over R
   * - 9, 10
     - UCX, UCY
     - 9, 10, over t[0] and t[1]
   * - 11 to 16
     - A[i]
     - 2, 5, 8, over M[i][2]
   * - 17 to 24
     - B0[j], B1[j]
     - 0, 1, 3, 4, over M[0][j] and M[1][j]
   * - 25 to 34
     - H00, H01, H10, H11, H02, H12, H20, H21
     - next homography

The next homography is a chain of eight registers behind its own gate, which
takes the final H00, H01, H10, H11, H02, H12, H20 and H21 in that order. The
first products of H02 and H12 stay in the running sum alone. H22 is A[2] and
stays in slot 8 until the next pose is loaded. A setup
finishes 212 edges after it starts, and ``setup_busy`` is high from the start
edge until then. The configuration is read only while ``setup_busy`` is
high.

Homography and slice rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

The active homography is loaded from the next homography at a switch edge if
setup had finished at the edge before, so a pose completed at edge A is
switched in at a switch edge of A + 213 or later. At any other switch edge
the active homography stays and ``late_pose_count`` increments. A core reset
loads the identity.

.. list-table::
   :header-rows: 1

   * - event at an edge
     - outcome
   * - pose completed before the deadline, or with no deadline pending
     - setup starts, and ``replaced_pose_count`` increments if another pose is
       in setup or has finished and is not switched in
   * - pose completed at or after the E3 edge of a deadline and before the
       switch
     - the pose waits, and its setup starts at the switch edge, replacing a
       pose still in setup
   * - pose completed at a switch edge
     - the switch is taken first, then setup starts, unless a deadline stays
       pending through that switch
   * - switch edge
     - switch-in or late count as above, the pending deadline is cleared, and a
       waiting pose starts setup
   * - switch edge of a last slice of one row (release 1.3)
     - switch-in or late count as above; the deadline of slice 0, which came
       before this switch, stays pending, and a waiting pose starts setup only
       if it was already waiting when that deadline came

With ``disp_rows`` = 16k + 1 the last slice has one row, and the deadline of
slice 0 (row ``disp_rows`` - 2) comes before the last slice's switch. From
release 1.3, ``after_deadline`` stays set through that switch, and
``waiting_for_last`` marks a pose that was already waiting when slice 0's
deadline came, which missed only the last slice's deadline. Any later pose
waits for the switch of slice 0, so it is used from slice 1. Releases 1.0 to
1.2 cleared the deadline at every switch, and such a pose started setup at the
last slice's switch.

Clock gates
-----------

Every gate has ``scan_en`` as its test enable and is open while
``core_reset`` is asserted. The port registers, the framing state, the
counters and the row control run on ``clk``.

.. list-table::
   :header-rows: 1

   * - gate
     - open when
     - registers behind it
   * - ``u_pipe_gate`` (``coord_gen``)
     - a row is sent, or the last stage holds no valid sample
     - numerators, preparation steps, every stage of ``proj_divide``
   * - ``u_buffer_gate`` (``slice_setup``)
     - a word was accepted at the previous edge
     - input pose buffer
   * - ``u_setup_gate`` (``slice_setup``)
     - setup starts or is busy
     - sequencer, working slots, ``setup_mult``, base and running sum
   * - ``u_next_gate`` (``slice_setup``)
     - a final result of H00 to H21 is written
     - next homography
   * - ``u_active_gate`` (``slice_setup``)
     - a switch-in
     - active homography

Ports
-----

.. list-table:: ``coord_gen``
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``, ``core_reset``, ``scan_en``
     - in
     - 1
     - core clock, synchronous reset, clock-gate test enable
   * - ``line_accepted``, ``line_frame``
     - in
     - 1
     - accepted line start at E2 and its ``comp_frame_start``
   * - ``row_start``, ``row_frame``
     - in
     - 1
     - the same at E3
   * - ``cfg_disp_rows``
     - in
     - 12
     - display height
   * - ``h00`` to ``h12``
     - in
     - 40
     - active H00, H01, H02, H10, H11, H12
   * - ``h20``, ``h21``
     - in
     - 48
     - active H20, H21
   * - ``h22``
     - in
     - 32
     - active H22
   * - ``slice_deadline``
     - out
     - 1
     - deadline, high in the cycle after E2
   * - ``slice_switch``
     - out
     - 1
     - high in the cycle before a switch edge
   * - ``single_row_switch``
     - out
     - 1
     - with ``slice_switch`` for a last slice of one row (release 1.3)
   * - ``coord_valid``
     - out
     - 1
     - 2,048 cycles from E4 for each ``row_start``
   * - ``coord_border``
     - out
     - 1
     - with ``coord_valid``, the row is a sync error
   * - ``coord_far``
     - out
     - 1
     - the sample is far
   * - ``coord_x``, ``coord_y``
     - out
     - 21
     - x8 and y8, signed, eight fractional bits
   * - ``sync_error_count``
     - out
     - 16
     - saturating counter

.. list-table:: ``slice_setup``
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``, ``core_reset``, ``scan_en``
     - in
     - 1
     - core clock, synchronous reset, clock-gate test enable
   * - ``port_block``
     - in
     - 1
     - immediate reset from the synchronizer, holds ``pose_ready`` low and
       reaches nothing else
   * - ``pose_valid``, ``pose_last``
     - in
     - 1
     - pose port
   * - ``pose_data``
     - in
     - 32
     - pose port
   * - ``pose_ready``
     - out
     - 1
     - pose port
   * - ``cfg_fx``, ``cfg_fy``, ``cfg_cx``, ``cfg_cy``, ``cfg_inv_fx``,
       ``cfg_inv_fy``, ``cfg_plane_x``, ``cfg_plane_y``, ``cfg_plane_z``
     - in
     - 32
     - configuration copy
   * - ``slice_deadline``, ``slice_switch``, ``single_row_switch``
     - in
     - 1
     - from ``coord_gen``
   * - ``h00`` to ``h22``
     - out
     - 40, 48, 32
     - active homography, to ``coord_gen``
   * - ``setup_busy``
     - out
     - 1
     - setup in progress
   * - ``late_pose_count``, ``replaced_pose_count``, ``discarded_pose_words``
     - out
     - 16
     - saturating counters
