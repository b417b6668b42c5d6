Register ring map
=================

The ring is a shift register of 492 bits on ``ring_clk``. Bit 0 drives
``ring_out``. On each rising edge of ``ring_clk`` exactly one of these
actions takes place, in this order of priority:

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

The host therefore writes a frame by shifting its bit 0 in first, and reads a
captured frame from ``ring_out`` with bit 0 first. Status bits written by the
host are ignored.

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

The counters live in the core and are cleared by ``rst_n`` alone. The core
hands a snapshot of all eight to the ring over the status handshake whenever
the previous transfer has completed, so a captured value is at most one
transfer old (under 20 ``ring_clk`` periods).
