Column clamp ECO
================

Engineering change 1 gives the block the column clamp of release 1.1
(Arithmetic, Column clamp from release 1.1). The frozen RTL, testbench and
scripts stay as they are, and ``make`` still builds the frozen layout from
them. The RTL, model and testbench changes are patches in ``eco/eco1``,
which ``make eco-src`` applies to copies under ``build/eco1/src``. The
patched RTL is synthesized by the frozen synthesis rule into
``build/eco1/synth.v``, the netlist that sign-off compares the changed
layout with. ``make eco-layout`` makes the change on the routed layout of
``make final`` with the frozen layout's sign-off extraction.

The stage was first written against the layout of Fifth full pass. The
figures below are those of the layout that ``make signoff`` builds now
(Sixth full pass), on which the change was made again by the same script.

Changed endpoints
-----------------

The new synthesis differs from the frozen one far beyond the range check:
Vt choice, sizes and the mapping of 4,551 of the 17,128 endpoint cones
(register, clock-gate and macro inputs and output ports) changed, although
their functions did not. ``scripts/eco_cones.py`` therefore compares
function, not form. Cones of the same form are equal; the others are
simulated on 4,096 random leaf values and then proved equal by SAT sweeping
in ABC. It reported::

    17128 endpoints: 12577 of the same form, 4499 proved equal, 52 changed (22 of them not proved equal)
    cones: 253 gates, 133 leaf nets

Random simulation alone missed the 22 endpoints behind ``served``
(``sample_border``, ``sample_miss``, ``top_group``, ``bottom_group``),
whose difference needs a sample inside the strip's rows and outside the
image's columns at once. The proof did not close on them, and they are
copied.

.. list-table::
   :header-rows: 1

   * - registers
     - bits
   * - ``weight_x``, ``even_word``, ``odd_word``
     - 8, 10, 10
   * - ``left_odd``, ``right_odd``, ``sample_border``, ``sample_miss``
     - 1 each
   * - ``top_group``, ``bottom_group``
     - 10, 10

Layout change
-------------

``flow/eco1.tcl`` copies the 253 gates of these cones, moves each changed
register's data pin (or the head of its hold buffers) to the new cone,
sweeps the gates that no longer drive anything, places the new cells with
every other cell locked, repairs setup and hold in one round, puts the
fillers back where they still fit and reroutes the nets whose pins changed.
The stage takes 16 s, detailed routing included, and the whole of ``make
eco-layout`` about 3 minutes.

.. list-table::
   :header-rows: 1

   * - netlist change
     - count
   * - changed registers (endpoints rewired)
     - 52, all in ``u_range``
   * - cells added
     - 311: the 253 gates of the copied cones and 58 hold buffers
   * - cells removed
     - 159 swept gates, one of them a repair buffer of the frozen layout
   * - cells resized
     - 11 hold buffers of the frozen layout, BUFx2 to BUFx4
   * - cells moved
     - 0
   * - nets rerouted
     - 573 by the stage's count, 733 by sign-off's
   * - fill
     - 316 fillers removed, 666 added; 256,959 kept under their names

The repair of the change aims at 60 ps of setup and may use SLVT. At a
margin of 25 ps on the first layout the routed change missed by 8 ps,
because the placement estimate read its new nets 33 ps optimistic; at 60 ps
without SLVT it still missed by 1 ps. 28 of the new gates are SLVT. No
other endpoint is near that margin, so the repair touches only the change.

.. list-table::
   :header-rows: 1

   * - step
     - setup through the change (ps)
     - hold through the change (ps)
     - parasitics
   * - frozen layout
     - +154.8
     - +12.2
     - frozen sign-off extraction
   * - cones copied and placed
     - -59.9
     - +12.2
     - the same, new nets estimated
   * - after the repair round
     - +60.1
     - +12.1
     - the same
   * - sign-off
     - +37.9 (``bottom_group[2]``, from ``u_coord.u_divide.out_y8[8]``)
     - +11.9 (``top_group[4]``)
     - sign-off extraction of the changed layout

The worst setup path through the change at sign-off of the frozen layout
was +160.4 ps (``bottom_group[7]``). The copied cones repeat the depth
subtractor and the served-row lookup beside the originals, which the
unchanged registers still use, and their new cells stand further from the
divider's output registers, so the change's paths lost about 120 ps and are
now the block's worst. The block's worst hold, +11.0 ps at
``u_range.newest_rows[4]/SI``, is launched from a leaf of the new cones
whose net was rerouted.

Stage margin and goals
----------------------

The change has no placement or tree stage of its own, so the frozen
design's stage check does not apply to it. Its stage is its placement round,
saved after the repair (``eco_placed.odb``). There the new nets are
estimated and every other net keeps the frozen extraction, so the loss to
come is the estimate's error on the new nets, which the layer RC target
bounds at 4% of the period. The margin is therefore 38 ps. ``make
eco-own-checks`` measured a worst loss of 23.5 ps (``bottom_group[2]``),
median -0.3 ps.

The change's own targets are goals of ``signoff/reproj_eco1.toml``:

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - reason
     - result
   * - ``cells_added``
     - at most 400
     - the copied cones have 253 gates; more than 400 cells would mean that
       the copy or the repair reached beyond them
     - 311
   * - ``cells_moved``
     - 0
     - only new cells are placed, every start cell is locked
     - 0
   * - ``nets_rerouted``
     - at most 1,000
     - the nets of the new, removed and resized cells and the fill around
       them; more would mean that the router reached beyond the change
     - 733
   * - ``hold_slack_ns``
     - at least 8 ps
     - the hold margin that the routed frozen block keeps for chip-level
       timing
     - 11.0 ps
   * - ``port_skew_ns``
     - at most 23.6 ps
     - the frozen layout's port skew; the change must not move the port
       registers' clocks
     - 23.5 ps

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder built the frozen layout, signed it off, made the change and signed it
off (run record Sixth full pass). The two whole runs ended::

    SIGNOFF PASS reproj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS reproj_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change's run holds the frozen placement, outline, pins and clock tree
to the frozen layout (``frozen``, with the 159 swept gates as exceptions),
proves the changed layout equal to the patched netlist (``equiv``) and the
patched RTL (``rtl``, with 929 of 24,873 points left to random cycles), runs
the patched bench on the RTL and both netlists (``bench``, ``gatesim``),
and meets its goals::

    PASS  frozen       6 of 6 items passed, 213 s
    PASS  goals        8 of 8 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - frozen layout
     - release 1.1
   * - setup WNS, func SS (ps)
     - +69.5
     - +37.9
   * - hold WNS, FF (ps)
     - +10.9
     - +11.0
   * - mean ``clk`` arrival SS, clock skew, port skew (ps)
     - 308.4, 39.8, 23.6
     - 308.3, 39.8, 23.5
   * - IR drop, worst rail, power (estimates)
     - 1.20%, 100.3 mW
     - 1.20%, 100.3 mW
   * - cells synthesized, placed
     - 39,806, 47,144
     - 39,484, 47,296
   * - coverage, mutants
     - 100% and 99%, 100% and 95%
     - 100% and 99%, 100% and 95%
   * - DRC violations beyond the stock markers
     - 0
     - 0

The change's mutants are drawn from the patched RTL. The one survivor among
the control mutants is the column-reset mutant of ``coord_gen``, as on the
frozen design (Verification).

The change's hand-off views and own checks (``make eco-handoff``, ``make
eco-own-checks``) were made on the same layout, built again in the same clone
after the fault that Sixth full pass describes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hand-off views
     - pass, 10 files, 140 ports, 3 timing views
   * - scan shift through all eight chains
     - pass
   * - SLVT share
     - pass, 1.42%
   * - barred cells, clock cells, outline
     - pass
   * - stage margin of the change
     - pass, worst loss 23.5 ps against 38 ps
   * - layer RC against extraction
     - fail, 4 of 1,000 endpoints over 37.7 ps (+52.4 ps at
       ``u_gather.top_left[20]``), median capacitance +9.3% (met)
   * - four-state reset on the patched RTL
     - pass

Not checked
-----------

The layer RC target is missed on the changed layout as on the frozen one
(4 of the worst 1,000 endpoints over 37.7 ps), and stays in
``signoff/pending``. The copied cones are not merged with the logic that
they repeat, so the change's paths are the block's slowest. The change
report's figures for the whole block after the change repeat those through
the change, because the stage times only the changed paths there; the
block's figures above are sign-off's.
