Pixel path
==========

The pixel path takes camera pixels from the west port into the staging FIFO
and on into the strip buffer, and it turns each display sample into an output
pixel on the east port. It consists of eight units: ``isp_ingest``,
``staging_fifo``, ``strip_drain``, ``strip_buffer``, ``range_check``,
``gather``, ``bilinear`` and ``comp_port``. The display side follows the edges
of Microarchitecture, Line-start timing. The rules that the units implement
are those of Reprojection engine, Operation, and of Arithmetic.

Camera ingest
-------------

``isp_valid``, ``isp_row_start``, ``isp_frame_start`` and ``isp_pixel`` are
sampled by port registers that have no reset and no clock gate. The D input
of the ``isp_valid`` register is cleared by ``port_block``, so a sample taken
at an edge that finds ``rst_n`` low is never seen. A sample is processed in
the cycle after the edge that took it, and there ``core_reset`` delayed by
one flop blocks it as well. The sample taken at R4 is therefore ignored and
the one taken at R5 is the first accepted, as Interface, Resets at the ports
requires. ``port_block`` reaches nothing else in the ingest, so the
asynchronous assertion of ``rst_n`` never meets a clock-gate enable or a
control register. Before the first accepted
``isp_frame_start`` after a core reset, every sample is ignored.

An accepted sample with ``isp_frame_start`` or ``isp_row_start`` begins a row.
The ingest counts the accepted pixels of the current row up to 2,048 and keeps
the state below, all of which is cleared by ``core_reset``.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - content
   * - ``column``
     - 12
     - accepted pixels of the current row, held at 2,048
   * - ``row_bad``
     - 1
     - the current row is known to be invalid and has been counted
   * - ``slot``, ``lap``
     - 5, 1
     - r mod ``STRIP_ROWS`` and (r div ``STRIP_ROWS``) mod 2 of the current row
   * - ``since_end``
     - 12
     - cycles since the latest row end, held at 3,072
   * - ``frame_rows_ended``
     - 12
     - rows of the current camera frame that have ended, held at 4,095
   * - ``ended_valid``
     - ``STRIP_ROWS`` - 2
     - bit k is set if row R - 1 - k is valid
   * - ``newest_slot``, ``newest_lap``
     - 5, 1
     - slot and lap of row R - 1

A row ends with its 2,048th pixel, or as a short row at the next row start.
Each end shifts the row's validity into ``ended_valid``. A pixel past the
2,048th clears bit 0, because the row that it extends is then row R - 1.
``invalid_rows`` counts a row at its first dropped pixel, at its first pixel
past the 2,048th, or at the row start that ends it short, whichever comes
first. A dropped first pixel of a row and the short end of the row before it
fall in one cycle, so the counter can step by two.

Staging words
-------------

The packer fills three 36-bit lanes in arrival order and writes the word when
its third lane is filled or when the pixel is the 2,048th of its row. Words
are packed across row boundaries, and each lane carries its own row start.
With one word per row, a stream of short rows at the legal pixel rate would
fill the FIFO during a read window. Packed across rows, the 512 words always
hold 1,536 pixels, which is more than can arrive in one window.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 35:0, 71:36, 107:72
     - pixels of lanes 0, 1 and 2
   * - 109:108
     - number of lanes in use, 1 to 3
   * - 112:110
     - row start of lanes 0, 1 and 2
   * - 117:113
     - slot of the row of lane 0
   * - 118
     - lap of the row of lane 0
   * - 127:119
     - zero

The first pixel of a row that is stored carries the row start, even when the
true first pixel was dropped. A lane after a row start belongs to the next
slot, and the lap changes where the slot returns to 0. The lap tells a
slot's row from the one ``STRIP_ROWS`` rows before it.

A pixel that would open a new word is dropped if 512 words are held or
reserved. A word is reserved when its first lane is filled and released when
the drain reads it. Pixels that join an open word are never dropped. Drops
therefore depend on the drain and occur only when pixels come closer than two
cycles, as Interface, Camera stream states.

Word i of the FIFO is kept in ``u_staging.g_bank[i mod 2]`` at address
(i div 2) mod 256. A write goes to its bank in the cycle after the packer
completes the word. A read that meets a write on the same bank waits one
cycle.

Drain
-----

``comp_port`` raises ``read_window`` at E1 of each accepted line start and
lowers it at E2054. The drain samples it into a register of its own and
writes in no cycle in which that copy is high. A write decided in cycle c is
registered beside its macros at c + 1 and written at c + 2, so the last write
before a row reaches the macros at E3 and the first write after it at E2057.
The gather stage reads from E7 to E2054, so a read and a write never meet on
a macro.

The drain holds two words, a head and the next one. In each cycle outside the
window it writes pixel a, the next pixel of the head, at an even column x into
the even macro of its slot group, and the pixel after it at x + 1 into the
odd macro, if that pixel continues the row. A pixel that starts a row resets
x to 0. A row of odd length leaves its last pixel until the following word
shows whether the row goes on, so it is written alone as soon as the next row
begins. From release 1.3, the pixel after it is written with it, as its odd
pixel, if that pixel is a row of one pixel, which the drain sees when the
pixel after that one is held and starts a row too. Both rows have an odd
length and are never served. Valid rows have 2,048 pixels and never wait.
The drain reads a word from staging only if at most one word will be held
when it arrives, two edges later. In steady flow of full rows it writes two
pixels per cycle. The read decision leaves the pair of a row of one pixel
out, which keeps the look-ahead off the staging read path, so a head that
only such a pair ends delays the next read by a cycle. Rows of one pixel,
like rows of three, drain at 1.5 pixels per cycle, and rows of any length
need at most two writes for three pixels (rows of three pixels, or rows of
two and one pixel in turn). The 2,048 pixels that can arrive in a line
period of 4,096 cycles therefore drain in the 2,042 cycles outside its read
window. Releases 1.0 to 1.2 wrote every pixel that starts a row alone, so
rows of one pixel drained one per cycle and filled staging.

The drain keeps a tag for each slot: the lap of the row that it last started
in the slot, and a complete flag that is cleared when the first pixel of
that row is written, also when it is the odd pixel of a pair, and set when
column 2,047 is written. The flags are
cleared by a core reset. The last write of a read window's gap is decided in
the cycle before E2, so the tags are final from E2, and the range check
reads them in the cycle before E4 for the row of that line start.

Strip buffer
------------

The address map is that of Reprojection engine, Memories. For slot q the
group is q mod (``STRIP_ROWS`` / 2) and the half is q div (``STRIP_ROWS`` /
2). Each macro ``u_strip.g_bank[m].u_ram`` has its own enable, write and
address registers, which have no clock gate and are placed beside it. They
take the gather stage's read address at E6, or the drain's write address
outside read windows. The write data of the even and the odd macros come from
two shared 36-bit registers behind one clock gate. Bits 38:36 of every word
are written zero and never read.

Served rows
-----------

The range check holds the served rows of the current display row in a window
indexed by depth d, where row N - d has depth d and d runs from 0 to
``STRIP_ROWS`` - 4. The ingest signals are registered once at the spine, so
that the registers of the range check hold every camera event sampled up to
E0 at E3.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - t
     - camera sample at the west port register
   * - t + 1
     - ingest state updated
   * - t + 2
     - ingest state registered at the spine
   * - E2
     - ``line_accepted`` and ``line_frame`` reach the range check
   * - E3
     - bound frame updated, snapshot of ``newest_aged``, ``newest_slot``,
       ``newest_lap`` and ``ended_valid``
   * - E4
     - window of served rows registered
   * - E5
     - first sample registered

A line start with ``comp_frame_start`` binds the display to the camera frame
in progress. ``bound_rows`` then takes ``frame_rows_ended`` and counts every
later row end, held at 4,095, so it always equals R minus the bound frame's
first row. The first camera frame start after the binding records the bound
frame's length in ``frame_rows``. A binding before any camera frame since the
core reset serves no row.

At E4 the range check computes

- ``newest_rows`` = ``bound_rows`` - 1 if row R - 1 ended at least 3,072
  cycles before E0, and ``bound_rows`` - 2 otherwise, which is N less the
  bound frame's first row,
- the slot of row N,
- ``single_ok[d]``, set if row N - d is valid, once the bound frame has
  ended lies inside it, and its slot tag shows it complete with the lap of
  row N - d, and
- ``pair_ok[d]``, set if ``single_ok[d]`` and ``single_ok[d - 1]`` are both set.

For a sample with y8 >= 0 and y0 <= ``cam_rows`` - 1 the depth is
``newest_rows`` - y0. Its rows are served if the depth lies in the window and
``pair_ok`` is set at the depth, or ``single_ok`` where y0 = ``cam_rows`` - 1
clamps the lower neighbour onto the same row. The slot of row y0 is the slot
of N less the depth, modulo ``STRIP_ROWS``, and the lower row lies in the next
slot.

The tag test only matters for a row that ended less than 3,072 cycles before
E0, which only short rows just before E0 can bring into the range. The
assertion ``a_served_rows_written`` checks, in the cycle before E4, that
every row that passes the other tests is complete in its slot whenever row
R - 1 ended at least 3,072 cycles before E0.

Gather
------

.. list-table::
   :header-rows: 1

   * - edge
     - registers
   * - E5
     - range check: one-hot slot groups of the upper and the lower row, zero
       for a sample that is not served, their halves, the even and odd word
       addresses, the parity of x0 and of x1, the weights and the border flag
   * - E6
     - per-macro enable and address in ``strip_buffer``, selects in ``gather``
   * - E7
     - macro read, and the selects again, beside the window mux
   * - E8
     - window register of 144 bits, never behind a clock gate

A macro is read when its group holds the upper or the lower row of the
sample. The window mux has four outputs of 36 bits: upper even, upper odd,
lower even and lower odd. Each is a flat AND-OR of the ten macros of one
parity under a one-hot select, so a macro that was not read is never
selected. A 2:1 parity swap then places the even or the odd word on the left
and right pixels, and the window register follows. At x0 = 2,047 both the left
and the right pixel come from the odd macro.

In trial synthesis at the slow corner the read path from the macro clock to
the window register takes 240 ps of derated clock-to-output and 186 ps of mux
before wires, which leaves about 400 ps of the 590 ps budget for the route.
These figures rest on the typical-only macro model and are estimates.

Filter stages
-------------

Each channel is filtered in five stages, each behind a clock gate that opens
on the valid of the stage before. The weights are split into nibbles (w = 16
w\ :sub:`h` + w\ :sub:`l`), so that each multiply is spread over two stages.
The integers are those of Arithmetic, Bilinear filter, bit for bit.

.. list-table::
   :header-rows: 1

   * - edge
     - result
   * - E9
     - dt = p01 - p00 and db = p11 - p10 (13 bits, signed), and their products
       with wx\ :sub:`l`
   * - E10
     - top = 256 p00 + dt wx and bot = 256 p10 + db wx (20 bits)
   * - E11
     - dv = bot - top (21 bits, signed), and its product with wy\ :sub:`l`
   * - E12
     - (256 top + dv wy + 2\ :sup:`15`) >> 16 (12 bits)
   * - E13
     - the pixel, or ``cfg_border`` for a miss or a border row

Compositor port
---------------

``comp_line_start`` and ``comp_frame_start`` are sampled at E0 by port
registers. As on the camera side, ``port_block`` clears the D input of the
``comp_line_start`` register, and ``core_reset`` delayed by one flop blocks
the acceptance in the cycle after E0. ``row_active`` and the acceptance
therefore never see ``port_block``. ``since_line`` counts the cycles since
the last accepted line start and rests at 4,096, its value after a core
reset. A line start is accepted if the count stands at 4,096 and ignored
otherwise, and the ignored ones are counted in ``ignored_line_starts``. A row is sent
within 2,064 cycles, so the spacing rule also covers line starts during a
row.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E0
     - port registers, acceptance in the following cycle
   * - E1
     - acceptance registered, ``read_window`` raised
   * - E2
     - ``line_accepted``, ``line_frame`` towards the spine
   * - E3
     - ``row_start``, ``row_frame`` at the spine
   * - E14, E15
     - pixel transport towards the east edge
   * - E16
     - output registers
   * - E2054
     - ``read_window`` lowered
   * - E2064
     - ``row_active`` lowered

``row_active`` is high from the cycle after E0 of an accepted line start, by
the acceptance itself, until E2064, the edge that samples the last pixel.
The 37 output registers drive ``comp_pixel_valid`` and ``comp_pixel`` with no
logic after them. ``port_block`` clears the D input of the valid register, so
``comp_pixel_valid`` is low from the first edge after ``rst_n`` is asserted.
``comp_pixel`` holds its last value while ``comp_pixel_valid`` is low, except
at the edges from the first that samples ``rst_n`` low to R7.

Clock gates and counters
------------------------

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open on
   * - ``u_ingest.g_lane[k].u_gate``
     - packer lane k, and with lane 0 the slot and lap of the word
     - a pixel stored in lane k
   * - ``u_drain.u_head_gate``, ``u_drain.u_next_gate``
     - the two words of the drain
     - a word loaded
   * - ``u_strip.u_data_gate``
     - write data of the even and the odd macros
     - a drain write
   * - ``u_filter.g_stage[s].u_gate``
     - filter stage E9 + s
     - the valid of the stage before

Every gate is also open while ``core_reset`` is asserted, and ``scan_en``
drives its test enable.

.. list-table::
   :header-rows: 1

   * - counter
     - unit
     - bits
   * - ``dropped_pixels``
     - ``isp_ingest``
     - 16
   * - ``invalid_rows``
     - ``isp_ingest``
     - 16
   * - ``miss_count``
     - ``range_check``, at E6 of each sample
     - 32
   * - ``ignored_line_starts``
     - ``comp_port``, at E1
     - 16
