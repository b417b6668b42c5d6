Microarchitecture
=================

This chapter fixes the signals between units, their cycle timing and the
reset and clock-gate structure. Unit internals are free within it.

Resets
------

Four ``reset_sync`` instances, each two ``DFFASRHQNx1`` flops asserted at
once by the pin and released on their own clock. ``test_mode`` selects the
pin in place of the synchronizer output.

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - pin
     - output and use
   * - ``u_core_rst_sync``
     - ``clk``
     - ``rst_n``
     - ``port_block``, its inverse, blocks the core ports: ``pose_ready`` at
       once through one AND gate, and the ``isp_valid`` and
       ``comp_line_start`` port registers and the ``comp_pixel_valid``
       output register through their D inputs
   * - ``u_cfg_rst_sync``
     - ``clk``
     - ``ring_rst_n``
     - ``cfg_rst_n_sync``: returns the core's configuration copy to its
       defaults and idles the core side of both handshakes
   * - ``u_ring_rst_sync``
     - ``ring_clk``
     - ``ring_rst_n``
     - ``ring_block``, its inverse, blocks the host operations through the
       D inputs of the ring registers
   * - ``u_ring_core_rst_sync``
     - ``ring_clk``
     - ``rst_n``
     - ``ring_core_rst_n_sync``: idles the ring side of both handshakes

Each synchronizer output passes through two plain flops before it drives
synchronous resets or clock-gate enables (``core_reset``, ``cfg_reset``,
``ring_reset``, ``ring_core_reset``, all active high). The assertion of a
pin then reaches control logic only on a clock edge, two cycles after the
port is blocked, so no register sees a reset edge inside its setup window.
``port_block`` acts only in the D inputs of port and output registers and in
``pose_ready``. It never reaches a clock-gate enable, a control register or
``row_active``, and the acceptances inside the core are formed without it.
``ring_block`` likewise acts only in the D inputs of the frame, the
configuration registers and ``update_pending``.

Control and valid registers take the synchronous reset. Datapath registers
take none. Every ``clock_gate`` enable is ORed with its domain's reset, so
every reset register sees clock edges while the reset is asserted.
``scan_en`` drives the test enable of every ``clock_gate``.

Line-start timing
-----------------

Edges are numbered from E0, the ``clk`` edge that samples
``comp_line_start`` high at the east port register.

.. list-table::
   :header-rows: 1

   * - edge
     - event
     - unit
   * - E0
     - line start sampled at the port register
     - ``comp_port``
   * - E1, E2
     - acceptance check and transport to the spine
     - ``comp_port``
   * - E3
     - ``row_start`` and ``row_frame`` registered at the spine
     - ``comp_port``
   * - E4
     - first coordinate (``coord_valid``) leaves the held pipeline end
     - ``coord_gen``
   * - E5
     - range check and macro select registered
     - ``range_check``
   * - E6
     - per-macro address registers
     - ``strip_buffer``
   * - E7
     - macro read
     - strip macros
   * - E8
     - window register
     - ``gather``
   * - E9 to E13
     - filter stages
     - ``bilinear``
   * - E14, E15
     - transport east
     - ``comp_port``
   * - E16
     - output register drives ``comp_pixel_valid`` and ``comp_pixel``
     - ``comp_port``

The line latency is 16 cycles, from E0 to E16. Pixels follow on E17 to
E2063, one per cycle.

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``line_accepted``, ``line_frame``
     - ``comp_port`` to ``coord_gen``, ``range_check``
     - one-cycle pulse at E2 for each accepted line start, and its
       ``comp_frame_start`` value
   * - ``row_start``, ``row_frame``
     - ``comp_port`` to ``coord_gen``, ``range_check``
     - the same pulse and value one edge later, at E3
   * - ``row_active``
     - ``comp_port`` to ``ring_sync``
     - from the cycle after E0 of an accepted line start until E2064, the
       edge that samples the last pixel
   * - ``read_window``
     - ``comp_port`` to ``strip_drain``
     - from E1 to E2054 of an accepted line start, no strip writes
   * - ``tag_lap``, ``tag_complete``
     - ``strip_drain`` to ``range_check``
     - lap and complete flag of each slot, final from E2 and read in the
       cycle before E4
   * - ``slice_deadline``
     - ``coord_gen`` to ``slice_setup``
     - high in the cycle after E2 of the line start that is the deadline of
       a slice, so a pose completed at E3 or later waits
   * - ``slice_switch``
     - ``coord_gen`` to ``slice_setup``
     - high in the cycle before a switch edge whose prepared row starts a
       slice, and while ``core_reset`` is asserted
   * - ``single_row_switch``
     - ``coord_gen`` to ``slice_setup``
     - with ``slice_switch`` when the slice is a last slice of one row
       (release 1.3)
   * - ``h00``, ``h01``, ``h02``, ``h10``, ``h11``, ``h12``, ``h20``,
       ``h21``, ``h22``
     - ``slice_setup`` to ``coord_gen``
     - the active homography (40 bits for the first six, 48 for ``h20`` and
       ``h21``, 32 for ``h22``, formats in Arithmetic), loaded only at a
       switch edge at which a setup has finished, and the identity after a
       core reset
   * - ``coord_valid``
     - ``coord_gen`` to ``range_check``
     - high for 2,048 consecutive cycles from E4, once per ``row_start``
   * - ``coord_border``
     - ``coord_gen`` to ``range_check``
     - with ``coord_valid``: the row is answered with border (sync error)
   * - ``coord_x``, ``coord_y``, ``coord_far``
     - ``coord_gen`` to ``range_check``
     - ``x8``, ``y8`` and the far flag of the sample (Arithmetic)
   * - ``setup_busy``
     - ``slice_setup`` to ``ring_sync``
     - slice setup is evaluating a homography
   * - ``cfg_*``
     - ``ring_sync`` to the core
     - the core's configuration copy, one signal per ring field
       (``cfg_fx`` to ``cfg_border``)
   * - ``status``
     - core to ``ring_sync``
     - the eight counters in ring order, 144 bits

The core loads a new configuration copy only in a cycle in which
``setup_busy`` and ``row_active`` are both low. It holds the handshake
until then, so one homography and one row each see one configuration.
