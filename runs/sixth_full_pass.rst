Sixth full pass
===============

The frozen layout and the column-clamp change made from it were built and
signed off by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 50d08fe with an empty build folder. The layout inputs of the frozen
design are those of commit 03f2c76. The run wrote ``runs/signoff.csv`` for
both levels. This record covers the frozen layout, and Column clamp ECO the
change. The RTL is that of the freeze, commit c70a58f.

Changes since Fifth full pass
-----------------------------

Each change comes from a run recorded in Layer RC at the compositor, where
the build of this layout is the candidate (trial exp13, whose ``final.def``
has the same SHA-256 as this one).

- The compositor's output registers are held in a strip along their pins,
  and its inputs keep a buffer of drive 6 at the pin. Timing repair may no
  longer take out a port buffer, which it had done to ``ring_rst_n`` on one
  placement, so sign-off's port-buffer check holds on every placement.
- A logic gate that drives a net over 60 um gets the strongest drive of its
  function up to 6, and the drive step runs again after hold repair on the
  global routes.
- Rail ends in the macro channels more than half a strap pitch from their
  net's nearest strap get an M5 strap of their own (Floorplan, Power grid).
  The VSS drop fell from 2.28% to 1.20%.

The refit of the layer RC on a newer layout (run rc7) was not kept, because
it made the placement estimate lower everywhere and cost the placement
margin.

Sign-off
--------

The frozen layout's whole run ended::

    SIGNOFF PASS reproj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv``. The RTL check left 922 of
24,873 compare points to random cycles (927 on Fifth full pass).

Power and drop rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - Fifth full pass
     - Sixth full pass
   * - setup WNS, functional, SS (ps)
     - +70.6
     - +69.5
   * - hold WNS, FF (ps)
     - +11.0
     - +10.9
   * - setup WNS, shift, SS (ps)
     - +780.0
     - +739.1
   * - mean ``clk`` arrival, SS (ps)
     - 295.2
     - 308.4
   * - clock skew, port skew, clock pin slew (ps)
     - 24.9, 14.3, 32.2
     - 39.8, 23.6, 44.1
   * - IR drop, worst rail
     - 2.28% (VSS, 16.0 mV)
     - 1.20% (VSS, 8.4 mV)
   * - power (mW)
     - 100.3
     - 100.3
   * - cells synthesized, placed
     - 39,806, 46,818
     - 39,806, 47,144
   * - DRC violations beyond the stock markers
     - 0
     - 0
   * - worst stage loss: placement, tree, route (ps)
     - 92.7, 31.6, 8.1
     - 97.4, 55.6, 17.2
   * - layer RC endpoints over 37.7 ps
     - 1 (-42.3 ps)
     - 4 (+51.2 ps)

The clock skew, port skew and clock pin slew rose with this placement's
tree and stay within their limits (the port registers within 47.2 ps of the
mean arrival, the clock pins within 60 ps of slew). The drop on VSS now
peaks at a clock buffer of the south-west macro tree at the end of a row
2.6 um from its strap.

Own checks
----------

``make signoff`` then ran the hand-off views and the project's own checks on
the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hand-off views
     - pass, 10 files, 140 ports, 3 timing views
   * - scan shift through all eight chains
     - pass, 1,080 flops on each ``clk`` chain, 672 on each ``ring_clk``
       chain
   * - SLVT share
     - pass, 1.37%
   * - barred cells, clock cells, outline
     - pass; ``clk`` 392 nets and 6,506 clock pins, ``ring_clk`` 95 nets and
       1,348 clock pins; utilization 53.0% with taps
   * - stage margins
     - pass, 97.4, 55.6 and 17.2 ps against 100, 65 and 25 ps
   * - layer RC against extraction
     - fail, 4 of 1,000 endpoints over 37.7 ps (+51.2 ps at
       ``u_gather.top_left[20]``), median capacitance +9.3% (met)
   * - four-state reset
     - pass

The same ``make signoff`` then made the change and signed it off (run record
Column clamp ECO). Its hand-off step ran the layout rules with the change's
folder as the build folder, where the frozen stages found no stamps of their
own, rebuilt the frozen design there from synthesis and overwrote the
changed layout after its sign-off run had finished. The change's views and
own checks of that run were therefore made on a copy of the frozen layout.
The frozen stages are now left out for the change's folder
(``flow/flow.mk``). In the same clone the change's layout was built again
by ``make eco-layout``, its ``final.def`` had the SHA-256 that the change's
sign-off run had recorded (``12db0438…``), and its views and own checks were
made again on it. ``make check-cases`` was then run on the same build, and
every check failed its bad input as it must, the three checks of the change
among them.

Not checked
-----------

The layer RC target is missed as recorded in Layer RC at the compositor, and
stays in ``signoff/pending``. The macro clock leads and the mean insertion
come from this one placement; the lead of the north row rose from 3 to
18 ps on Fifth full pass to 38 to 52 ps here without a change aimed at it.
