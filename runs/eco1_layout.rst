Column clamp on the routed layout
================================

This record covers the layout of engineering change 1, the column clamp of
release 1.2 (Arithmetic, Column clamp from release 1.2), made by ``make
eco-layout`` on the routed layout of Fifth full pass. The frozen RTL,
scripts and layout stay as they are. The patched RTL is synthesized by the
frozen synthesis rule into ``build/eco1/synth.v``, which is also the
netlist that sign-off compares the changed layout with.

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
sweeps the 158 gates that no longer drive anything, places the new cells
with every other cell locked, repairs setup and hold once, puts the fillers
back where they still fit and reroutes the 442 nets whose pins changed. The
stage took 16 to 21 s, detailed routing included.

At a setup margin of 25 ps the repair reached +25.5 ps on the placement
estimate of the new nets, and the routed change missed by 8.0 ps in the
layout tool's extraction. At 60 ps the repair stopped at +31.1 ps and the
routed change missed by 1.1 ps. With SLVT allowed to the repair of the
change as well, it reached +61.6 ps and the routed change +25.4 ps (37 of
the new gates are SLVT, and SLVT stays at 1.55% of the logic cells). No
endpoint outside the change has less than 70 ps at sign-off, so the higher
margin touches no other path. The first new fillers were named outside
``FILLER_*`` and broke the barred-cell list, which allows the one-site
filler only there; they are now ``FILLER_eco1_*``.

.. list-table::
   :header-rows: 1

   * - step
     - setup through the change (ps)
     - hold through the change (ps)
     - parasitics
   * - frozen layout
     - +117.6
     - +11.2
     - sign-off extraction of Fifth full pass
   * - cones copied and placed
     - -105.8
     - +11.2
     - the same, new nets estimated
   * - after repair
     - +61.6
     - +11.2
     - the same
   * - routed
     - +25.4
     - +11.9
     - the layout tool's extraction
   * - sign-off
     - +39.9 (``bottom_group[4]``)
     - +27.6 (``weight_x[7]``)
     - sign-off extraction

``eco_change.txt`` lists the cells: 257 added (253 gates and 4 hold
buffers), 158 removed, none resized or moved, with 257 fillers removed and
489 added.

Sign-off
--------

``signoff run signoff/reproj_eco1.toml --only
frozen,equiv,structure,placement,routing,slack,electrical,size,clocks`` took
27 minutes on four CPUs and passed every check it ran::

    PASS  frozen       6 of 6 items passed, 165 s
            note: placement: frozen.except allows 158 changes
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  routing      6 of 6 items passed, 936 s
    SIGNOFF PARTIAL reproj_eco1 (not signed off): 9 passed

.. list-table::
   :header-rows: 1

   * - figure
     - Fifth full pass
     - change
   * - setup WNS, func SS (ps)
     - +70.6
     - +39.9
   * - hold WNS, func FF (ps)
     - +11.0
     - +8.8
   * - clock skew, port skew (ps)
     - 24.9, 14.3
     - 24.9, 14.3
   * - cells added, removed, resized, moved
     -
     - 257, 158, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 606
   * - router violations
     - 0
     - 0

The worst hold of the block moved to ``u_range.pair_ok[2]/SI`` (+8.8 ps,
+15.7 ps before). It is launched from ``u_coord.u_divide.out_x8[14]``, a
leaf of the new cones whose net was rerouted, and stays above the 8 ps that
the routed block keeps for chip-level timing.

A second run on the same layout with ``--only
rtl,crossings,macros,grid,antenna,drc,lvs,corners,parasitics,sdc,constrained,exceptions``
took 51 minutes, 41 of them in DRC, and passed all eleven checks that apply
(antenna is not applicable on ASAP7). The RTL check compares the layout
with the patched RTL and ended as on the frozen layout::

    note: not a full proof: 923 of 24873 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2448 s
            note: the deck ran on 306 of the die's 1530 windows; --seed draws others

The scan shift check (all eight chains) and the clock-cell check pass on the
changed layout, as do the SLVT share (1.55%) and the barred-cell list.

Not run
-------

The bench, coverage, mutants, gate-level simulation, power and IR drop need
the patched testbench, which is not yet written. DRC covered a fifth of the
die's windows, drawn by sign-off, which need not include every window that
holds new cells. The stage margins and the layer RC check were not run on the changed
layout; ``build/eco1/eco_placed.odb`` is kept for the change's own stage
margin.
