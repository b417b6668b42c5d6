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

The macro rows are flush with a core edge 1.088 um inside the die. That
margin is the one near four rows at which the M4 pins of the flipped south
macros lie on the M4 tracks (offset 0.012 um, pitch 0.048 um), because the
router reaches no macro pin between tracks. The rows of cells start on the
row and track grid just outside that edge, at 1.08 um. The north macros come
down from the top row by the least distance that puts their pins on tracks,
and the die ends 1.088 um above them. The figures below are those of the
placement in the run record First full pass.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area, 20 x (20.33 x 166.60) + 2 x (16.72 x 84.00)
     - 70,548.5 um\ :sup:`2`
   * - cell area with scan flops
     - 6,414.5 um\ :sup:`2`
   * - core area, (70,548.5 + 6,414.5) / 0.52
     - 148,006 um\ :sup:`2`
   * - rows, after rounding to sites and rows
     - 337.392 x 438.750 um
   * - die
     - 339.552 x 440.904 um
   * - core edge of the macro rows, 1.088 um inside the die
     - 337.376 x 438.728 um
   * - utilization at global placement, taps included
     - 52.6%

The outline was derived from each netlist until RTL freeze. The measured
width and height now stand in ``core_size``, so the outline no longer moves.

Macro rows
----------

Strip macro m belongs to slot group g = m / 2 with column parity p = m mod 2.
Groups 0 to 4 form the north row and groups 5 to 9 the south row, each from
west to east. The two macros of a group face each other across a pin channel
of at least 16.038 um (16 um rounded up to the site grid), and the groups
stand back to back, 0.082 um apart. The macros' obstructions cover all of M1
to M4, so two groups need the wide-metal spacing of M4 (0.072 um) between
them, and each macro takes a pitch of 20.412 um (its width and that spacing,
rounded up to the site grid). The fakeram pins lie on the left edge of the R0 view, with read data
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
     - top edge on the core edge, y = 273.216 to 439.816 um
   * - south, groups 5 to 9
     - R180
     - MX
     - bottom edge on the core edge, y = 1.088 to 167.688 um

A group is 2 x 20.412 + 16.038 = 56.862 um wide, so the five groups of a row
take 284.31 um and leave 26.5 um on each side for logic next to the west and
east ports. The pin channel inside a group is 16.120 um. Group columns start
at x = 27.648, 84.510, 141.372, 198.234 and 255.096 um. The middle channel of each row (groups 2 and 7) is centred on the
die, under the north and south pins.

Spine
-----

The rows leave 273.216 - 167.688 = 105.528 um of spine. The two staging
macros stand at its west end, centred in height and brought down onto the M4
track grid (y = 178.464 to 262.464 um), at the same x as the first strip
group, bank 0 in MY and bank 1 in R0, so that their pins also face each other
across a 16.058 um channel. The ingest logic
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
     - the spine less 12 um at each end, y = 179.7 to 261.2 um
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
the kit.

The rows stop at the macro channels wherever the macro columns put them,
which the strap pattern does not follow. A rail end more than half a strap
pitch (2.7 um) from the nearest M5 strap of its net gets a strap of its own,
0.4 um inside the row and at least 0.6 um from the regular straps, so the
grid has 15 more M5 straps. Without them the VSS rails of the north-west
channel ran 4.6 um past their last via stack, and the macro clock root
buffer of the north-west half row, which stands at that end, set the
block's VSS drop at 2.28% (release 1.0). With them Sixth full pass gave 1.20% on
VSS, at a clock buffer of the south-west macro tree 2.6 um from its strap,
and 0.68% on VDD. Both are estimates, since the macro power is assumed.

The chip feeds the block through bumps on M9. ``flow/bumps.py`` writes the
feed points for the sign-off configuration from the final DEF: each rail
has bumps on a 43.2 um square grid (two strap pitches), every bump centred
on an M9 strap of its own net, the VSS grid offset by half a pitch in y and
onto the nearest VSS strap in x. Each bump is a 16 um pad and feeds its
strap at three points 7 um apart. The technology set-up gives M8 and M9 the
resistance of the kit's extraction rules, which the flow's own drop analysis
needs. Signals route on M2 to M7 and clocks on M4 to M7, so M8 and M9 carry
only the grid.

Scan
----

After the floorplan every flop except the reset synchronizer stages
(``DFFASRHQNx1``) is replaced by the LVT scan flop of the same drive
(``DFFHQNx1`` to ``SDFHx1`` and so on). Both have only a QN output with the
same polarity, so the logic is unchanged. The scan enable of every scan flop
is tied to ``scan_en``, and placement repair builds its buffer tree.

The chains are stitched after global placement. Flops are sorted into their
root clock through clock gates and clock buffers. The flops of each clock
are split into stripes of equal count from west to east, six for ``clk`` and
two for ``ring_clk``. Each chain runs up the west half of its stripe and down
the east half, snaking across bands of 10 um, so both of its ends lie near
the south pins. A synchronizer's first stage, found as a flop whose data come
from a flop of the other clock, is moved away from the end of its chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 5
     - ``clk``
     - 1,080
   * - 6 and 7
     - ``ring_clk``
     - 672

The split follows the flop count of each domain. The ``clk`` domain has 6,480
scan flops and the ring domain 1,344 (the 492-bit shift frame, the 348-bit
configuration, the 348-bit snapshot that stays still during a transfer to the
core, and the 144-bit status copy). With seven ``clk`` chains and one ring
chain, the ring chain was 1.45 times as long as the others and set the shift
time of every pattern. Six and two give a longest chain of 1,080 flops, and
no chain crosses clocks, so no lockup latch is needed. The figures are from
the scan stitch of the fifth full pass.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.50. The logic needs under 10% of the free area, and at 0.62 the divider
and slice setup were packed to a local density of 0.65 to 0.70, where wires
took detours of up to 1.27 and 55 to 72% of their capacitance was coupling.
The placement estimate read those paths up to 48 ps fast (run record Layer
RC paths).

Placement repair puts a buffer at every port, since sign-off wants one
between each switching port and its logic, fixes slew, capacitance and
fanout (at most 24 loads a net), then repairs setup toward the 100 ps stage
margin of the specification (section Timing budgets). SLVT cells are barred
during repair, so that the SLVT share of the synthesized netlist is left for
the clock tree and routing stages. After electrical repair, at placement and
again at global routing, every inverter or buffer that drives a net of more
than 60 um gets at least drive 6 (``flow/long_nets.tcl``). The nets that
cross the channels between macros extract at about 0.10 fF/um, against 0.14
in the spine and in the estimate, and a weak driver turned that into up to
47 ps of error over a crossing.
``scripts/check_floorplan.py`` holds each placed design to the numbers above.

Routing
-------

Signals route on M2 to M7 and the clock trees on M4 to M7. Nets of more
than 100 um route at double spacing. The strip address nets run side by side
on M6 and M7 across the channels, and there coupling made up to 78% of their
capacitance, which neither the placement estimate nor the global routes
see. The nets from the reset pins through their buffers to the asynchronous
set and reset pins of the synchronizers take the same rule, so that a
switching neighbour cannot throw a glitch onto a reset. Repair is told to
leave those nets and the macro inputs as they are, because by default it
cut them into short runs of weak buffers against crosstalk, which made the
reset path to ``pose_ready`` 150 ps slower after placement
(``tools/layout_options.tcl``). Global routing must end with no overflow, or
the stage stops. Timing is then repaired on the
global routes with a 25 ps setup margin, which is below the routing margin
of the specification (section Timing budgets), with hold repaired in the
functional and the shift mode together (8 ps margin). The kit's LEF has no antenna rules, so the antenna
check after global routing finds nothing and adds no diodes; it stops the
stage if the technology set-up ever brings rules that fail. Detailed routing
starts only when setup and hold on the global routes are within 20 ps of
met.

Every gap in the rows is filled with decap and filler cells of all three
threshold flavours before detailed routing, because sign-off wants every row
filled and the router then keeps its wires clear of them. The final stage
writes ``final.odb``, ``final.def`` and ``final.v`` before it extracts,
since extraction drops the router's patches, and then reports timing at both
corners in both modes on the extracted parasitics.

The GDS (``flow/gds.py``, KLayout) reads ``final.def`` with the platform's
layer map and every LEF named in full, because the technology file names
its LEF relative to the DEF's folder and vias would otherwise be lost. Each
standard cell is kept as an instance of its own GDS. Pins are written on
datatype 251. The fakeram macros have no GDS and stay empty cells, which
sign-off treats as black boxes.

.. figure:: images/routed.png
   :width: 90%

   The routed block (``make picture``). Colours are as in the placed
   picture, fill and decap cells are left out, and the black lines are the
   clock tree wires.
