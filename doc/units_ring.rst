Register ring, crossings and resets
===================================

The register ring runs on ``ring_clk`` and holds the configuration that the
host writes and the status that the core reports. ``ring_chain`` contains the
shift frame, the configuration registers, the status copy and the
update-pending flag. ``ring_sync`` carries the configuration to the core and
the status to the ring over two four-phase handshakes. The bit fields and the
host operations are given in Interface, Register ring map.

Ring chain
----------

The frame, the configuration registers and the status copy each sit behind a
``clock_gate``. The frame gate is open on ``ring_shift``, ``ring_capture`` or
the ring reset, the configuration gate on an update or the ring reset, and
the status gate on a status load or the ring reset. ``scan_en`` opens all
three. ``ring_out`` is driven by frame bit 0 with no logic after the flop.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - set or loaded by
     - after ``ring_rst_n``
   * - ``frame``
     - 492
     - shift, capture
     - a capture of the default configuration and a zero status
   * - ``configuration``
     - 348
     - update
     - the defaults of Interface, Register ring map
   * - ``status_copy``
     - 144
     - status handshake
     - zero
   * - ``update_pending``
     - 1
     - set by an update, cleared by the acknowledge of a current transfer
     - clear
   * - ``transfer_current``
     - 1
     - set at a transfer start, cleared by an update
     - clear

The frame captures in every cycle of the ring reset, so ``ring_out`` is known
from the first cycle after it. The ring reset is released four ``ring_clk``
edges after ``ring_rst_n`` rises (two synchronizer stages and two plain
flops), so the first operation that takes effect is the one sampled on the
fifth rising edge after the release.

Host operations are ignored from the first edge that samples ``ring_rst_n``
low. ``ring_reset`` arrives two edges later, so the operations are also
blocked by ``ring_block``, the inverse of the immediate output of
``u_ring_rst_sync``. As with ``port_block`` in the core, ``ring_block`` acts
only on D inputs and never on a clock-gate enable. A blocked shift or capture
opens the frame gate and the frame captures, which is not seen because
``ring_out`` is undefined while ``ring_rst_n`` is low. A blocked update opens
the configuration gate and loads the defaults, which the reset loads two
edges later in any case, and it leaves ``update_pending`` unchanged.

Configuration handshake
-----------------------

An update sets ``update_pending``. While the flag is set, the handshake is
idle and the ring sees the core out of reset, the ring copies
``configuration`` into ``snapshot`` and raises ``config_request`` in the same
cycle. The core sees the request through a two-stage synchronizer and waits
for a cycle in which ``setup_busy`` and ``row_active`` are both low. In that
cycle it loads its copy from ``snapshot`` and raises ``config_ack``. The ring
sees the acknowledge through its own synchronizer, drops the request, and
clears ``update_pending`` if no update came after the snapshot was taken. The
core drops its acknowledge when it sees the request low, and the ring starts
the next transfer only after it sees the acknowledge low.

``transfer_current`` records that the transfer in flight carries the newest
configuration. An update in the cycle of the snapshot, or at any time before
the acknowledge is seen, clears it, so the flag stays set and the newer
configuration is sent at once after the four phases complete. The core
therefore always ends with the last configuration that the ring accepted.

Note that the newer configuration does not overtake a transfer that a busy
core is holding. The core loads the older snapshot in its first free cycle,
and the newer one arrives about six ``ring_clk`` periods later and is loaded
in the next free cycle. A setup that starts in between uses the older
configuration.

The snapshot does not change from the rising request until the acknowledge is
seen, which is why the core can sample it without a synchronizer.

.. list-table::
   :header-rows: 1

   * - step
     - time, when the core is free
   * - update sampled on ``ring_clk`` edge U
     - ``update_pending`` set at U
   * - snapshot and request
     - edge U + 1
   * - core copy loaded
     - two or three ``clk`` cycles after the request reaches the core
   * - pending flag cleared
     - two or three ``ring_clk`` edges after the load
   * - handshake idle again
     - about six ``ring_clk`` periods after U

The core copy is presented to the other units as ``cfg_fx`` to
``cfg_border``, one signal per field. It keeps its value through ``rst_n``
and returns to the defaults only on ``ring_rst_n``.

Status handshake
----------------

The core side raises ``status_request`` whenever its handshake is idle and
copies the eight counters into ``status_hold`` in the same cycle. The ring
loads ``status_copy`` from ``status_hold`` on the first ``ring_clk`` edge on
which it sees the request, and raises ``status_ack``. The core drops the
request when it sees the acknowledge, and the ring drops the acknowledge when
it sees the request low. A transfer takes about six ``ring_clk`` periods, so a
captured status is well within the 20 periods allowed by Interface, Register
ring map.

``status_hold`` has no reset and no clock gate. It changes only when the core
side starts a transfer, so it stays still through a core reset while the ring
may still be loading from it.

Resets
------

.. list-table::
   :header-rows: 1

   * - synchronizer
     - pin
     - clock
     - after two plain flops
     - used for
   * - ``u_core_rst_sync``
     - ``rst_n``
     - ``clk``
     - ``core_reset``
     - core control state and the core side of both handshakes, while the
       synchronizer output itself is ``port_block``
   * - ``u_cfg_rst_sync``
     - ``ring_rst_n``
     - ``clk``
     - ``cfg_reset``
     - core configuration copy, core side of both handshakes
   * - ``u_ring_rst_sync``
     - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_reset``
     - ring chain, ring side of both handshakes, while the synchronizer
       output itself is ``ring_block``
   * - ``u_ring_core_rst_sync``
     - ``rst_n``
     - ``ring_clk``
     - ``ring_core_reset``
     - ring side of both handshakes

Each side of a handshake returns to idle while it sees either reset, and a
transfer cut by a reset is dropped on both sides. The pending flag is cleared
only by ``ring_rst_n`` or by the acknowledge of a current transfer, so an
update made while ``rst_n`` is asserted, just after it is released, or cut by
it, is sent once the ring sees the core out of reset. An acknowledge that
reaches the ring before ``ring_core_reset`` does still completes the
transfer, because the core raises it only after it has loaded its copy.

``ring_rst_n`` reaches the ring more than one ``ring_clk`` period after it
reaches the core copy, because ``ring_clk`` is slower. The snapshot reloads
during the ring reset, but by then ``cfg_reset`` holds the core copy at its
defaults.

The minimum reset length of six ``ring_clk`` periods covers a cut transfer.
After the pin falls, the core side drops its request and acknowledge within
three ``clk`` cycles and the ring side within three ``ring_clk`` periods. Both
levels have passed the far synchronizers about 35 ns after the pin falls,
while neither side leaves reset earlier than 60 ns plus three ``clk`` cycles
after it.

Crossings
---------

Every signal between ``clk`` and ``ring_clk`` is listed here, with the paths
on which the asserting edge of a reset pin reaches a register other than a
synchronizer. ``test_mode`` and ``scan_en`` are static in functional mode.

A register behind ``port_block`` or ``ring_block`` can go metastable when the
pin falls close to a clock edge. It feeds only state that the delayed reset
of its domain clears or overwrites two edges later, before a status snapshot
or the core's configuration copy can take it. Only ``comp_pixel_valid``
itself can show such a value, in the one cycle after an edge that meets the
assertion of ``rst_n``.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``rst_n``
     - ``u_core_rst_sync``, ``u_ring_core_rst_sync``
     - reset
   * - ``ring_rst_n``
     - ``u_cfg_rst_sync``, ``u_ring_rst_sync``
     - reset
   * - ``rst_n``, through ``port_block``
     - D inputs of ``u_ingest.valid_in``, ``u_comp.line_in`` and
       ``u_comp.valid_out``
     - immediate port block, cleared after it by ``core_reset``
   * - ``ring_rst_n``, through ``ring_block``
     - D inputs of ``u_ring.frame``, ``u_ring.configuration``,
       ``u_ring.update_pending`` and ``u_ring.transfer_current``
     - immediate block of the host operations, overwritten after it by
       ``ring_reset``
   * - ``u_ring_sync.config_request`` (``ring_clk``)
     - ``u_ring_sync.u_config_request_sync`` (``clk``)
     - synchronizer
   * - ``u_ring_sync.config_ack`` (``clk``)
     - ``u_ring_sync.u_config_ack_sync`` (``ring_clk``)
     - synchronizer
   * - ``u_ring_sync.status_request`` (``clk``)
     - ``u_ring_sync.u_status_request_sync`` (``ring_clk``)
     - synchronizer
   * - ``u_ring_sync.status_ack`` (``ring_clk``)
     - ``u_ring_sync.u_status_ack_sync`` (``clk``)
     - synchronizer
   * - ``u_ring_sync.snapshot`` (``ring_clk``)
     - ``u_ring_sync.config_copy`` (``clk``)
     - qualified by ``u_config_request_sync``, through the copy's clock gate
   * - ``u_ring_sync.status_hold`` (``clk``)
     - ``u_ring.status_copy`` (``ring_clk``)
     - qualified by ``u_status_request_sync``, through the status clock gate
