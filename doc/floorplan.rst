Floorplan
=========

The block is a portrait rectangle with two rows of strip macros, one flush
with the north core edge and one with the south, and a spine of logic between
them. Camera data enter the spine at its west end, the read data of all twenty
strip macros leave the rows toward the spine, and pixels leave at the east
end. The placement below implements the plan in the specification (section
Floorplan). All sizes follow from the settings in ``flow/config.tcl`` and the
macro LEF views, and the scripts in ``flow/`` find every macro and port by
query.

.. figure:: images/placed.png
   :width: 90%

   The placed block, drawn by ``flow/picture.py`` from the placed DEF
   (``make picture``). Strip and staging macros are blue with their pin edge in
   red, flops orange, other logic green, buffers and inverters violet. Purple
   boxes mark the regions of the per-macro address registers, and the thin
   red and blue lines are the VDD and VSS straps on M8 and M9.

Outline
-------

The core area is the cell area plus the macro area over the utilization
target of 52%. Cell area is that of the synthesized netlist with every flop
counted as its scan twin, since the scan swap comes before the first
placement. Width and height follow from an aspect ratio of 1.3, rounded to
the site width (0.054 um) and the row height (0.27 um).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area, 20 x (20.33 x 166.60) + 2 x (16.72 x 84.00)
     - 70,548.5 um\ :sup:`2`
   * - cell area with scan flops, present netlist
     - 5,717.1 um\ :sup:`2`
   * - core area, (70,548.5 + 5,717.1) / 0.52
     - 146,665 um\ :sup:`2`
   * - core, after rounding to sites and rows
     - 335.880 x 436.590 um
   * - die, with a margin of 1.08 um (four rows) on every side
     - 338.040 x 438.750 um
   * - utilization at global placement, taps included
     - 52.6%

While ``core_size`` is empty the outline is derived again from each netlist.
At RTL freeze the measured width and height are written into ``core_size``,
and the outline no longer moves.

Macro rows
----------

Strip macro m belongs to slot group g = m / 2 with column parity p = m mod 2.
Groups 0 to 4 form the north row and groups 5 to 9 the south row, each from
west to east. The two macros of a group face each other across a pin channel
of 16.038 um (16 um rounded up to the site grid), and the groups stand back
to back. The fakeram pins lie on the left edge of the R0 view, with read data
in its lower 67.5 um, so the orientations below put every pin edge on the
group's channel and every read-data pin at the spine end.

.. list-table::
   :header-rows: 1

   * - row
     - even macro (west)
     - odd macro (east)
     - vertical position
   * - north, groups 0 to 4
     - MY
     - R0
     - top edge on the core edge, y = 271.070 to 437.670 um
   * - south, groups 5 to 9
     - R180
     - MX
     - bottom edge on the core edge, y = 1.080 to 167.680 um

A group is 2 x 20.358 + 16.038 = 56.754 um wide, so the five groups of a row
take 283.77 um and leave 26.1 um on each side for logic next to the west and
east ports. Group columns start at x = 27.108, 83.862, 140.616, 197.370 and
254.124 um. The middle channel of each row (groups 2 and 7) is centred on the
die, under the north and south pins.

Spine
-----

The rows leave 436.590 - 2 x 166.6 = 103.39 um of spine. The two staging
macros stand at its west end, centred in height (y = 177.390 to 261.390 um)
at the same x as the first strip group, bank 0 in MY and bank 1 in R0, so that
their pins also face each other across a 16.038 um channel. The ingest logic
sits between them and the west edge. The rest of the spine is left to the
timing-driven placer, which puts the gather, coordinate generator, slice
setup and filter in the middle of the spine, close to the read-data ends of
all twenty macros.

Keep-outs and channels
----------------------

Rows are cut 1 um from the side of every macro and 2 um from its top and
bottom, so a pin channel holds rows 14.04 um wide. Every piece of row starts
and ends with a tap cell, which keeps the short rows beside the macros within
reach of a tap.

The address, enable and write-enable registers of each strip macro, with the
inverters that drive its pins, are held in a region of 7 um by the height of
those pins plus 4 um, in the macro's own half of the channel. The flow finds
them by tracing each address and control pin back to its register, and leaves
out any register that drives another macro.

Pins
----

Signal pins are on M4 (east and west edges) and M5 (north and south edges).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - range
   * - west
     - ``isp_*``
     - the spine less 12 um at each end, y = 179.7 to 259.1 um
   * - east
     - ``comp_*``
     - the same range as the west edge
   * - north
     - ``pose_*``, ``ring_*``
     - 16 um centred on the die, over the middle pin channel
   * - south
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 16 um centred on the die

Power grid
----------

The grid is one mesh over the whole core. M1 and M2 follow the rows, and the
straps alternate VDD and VSS. The macros' M4 rails run across their full width
in every orientation, so the M5 straps that cross a macro join its rails
directly, and the macros need no straps of their own.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, over the macros' M4 rails
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal straps, block pins
     - 1.6
     - 21.6
   * - M9
     - vertical straps, block pins
     - 1.6
     - 21.6

Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 one of 0.114 um, because the default arrays break the via spacing rules of
the kit. Signals route on M2 to M7 and clocks on M4 to M7, so M8 and M9 carry
only the grid.

Scan
----

After the floorplan every flop except the reset synchronizer stages
(``DFFASRHQNx1``) is replaced by the LVT scan flop of the same drive
(``DFFHQNx1`` to ``SDFHx1`` and so on). Both have only a QN output with the
same polarity, so the logic is unchanged. The scan enable of every scan flop
is tied to ``scan_en``, and placement repair builds its buffer tree.

The chains are stitched after global placement. Flops are sorted into their
root clock through clock gates and clock buffers. The ``clk`` flops are split
into seven stripes of equal count from west to east, and the ``ring_clk``
flops form one chain. Each chain runs up the west half of its stripe and down
the east half, snaking across bands of 10 um, so both of its ends lie near
the south pins. A synchronizer's first stage, found as a flop whose data come
from a flop of the other clock, is moved away from the end of its chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 6
     - ``clk``
     - 907 or 908
   * - 7
     - ``ring_clk``
     - 1,344

The seven ``clk`` chains differ by one flop. The ``ring_clk`` chain is 1.48
times as long, because the ring domain has 1,344 flops and a chain must keep
to one clock without lockup latches, so the 10% balance holds among the
``clk`` chains only.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.62. Placement repair fixes slew, capacitance and fanout, then repairs
setup toward the 100 ps stage margin of the specification (section Timing
budgets). SLVT cells are barred during repair, so that the SLVT share of the
synthesized netlist is left for the clock tree and routing stages.
``scripts/check_floorplan.py`` holds each placed design to the numbers above.
