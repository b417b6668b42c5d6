Fifth full pass
===============

The layout of commit 3bb2d3a was built and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1a7c447, which differs
from it in run records only, with an empty build folder. The run wrote
``runs/signoff.csv``. The RTL is that of the freeze, commit c70a58f. The
changes since Fourth full pass follow, each with the trial runs that led to
it (rows of ``runs/runs.csv``).

Scan split
----------

The chains were split six on ``clk`` and two on ``ring_clk``, in place of
seven and one, so that no chain is 1.45 times the others. The stitch gives
1,080 flops to each ``clk`` chain and 672 to each ring chain. The floorplan
check now tests the balance of each clock's chains, and ``make
check-cases`` sees it fail on settings that claim five and three.

Clock-gate enables before the tree
----------------------------------

Before the tree every enable was held to 833 ps from any source. From the
ring ports that bound replaced the 5 ns port budget, so placement reported
-4.3 ns at ``u_ring.u_config_gate`` and repair chased it. Taken from the
``clk`` registers alone (run rc2), the bound missed the pose port, and the
slice-setup gate lost 204.7 ps from placement to sign-off. The bound now
starts at the ``clk`` registers and the ``clk`` input ports.

Layer RC and stage margins
--------------------------

Three attempts on the slack part of the layer RC target and two later
changes for the stage margins are recorded in Layer RC paths. They left
placement at a density of 0.50 with at most 24 loads a net, inverters and
buffers of drive 6 or more on nets over 60 um, nets over 100 um and the
reset nets at double spacing, and repair that no longer cuts the reset and
macro-input nets into weak buffer runs.

Hold on the extracted layout
----------------------------

With the reset nets left alone (run rc5), sign-off read hold at the fast
corner 0.7 ps short, with 175 ends under 5 ps, all but a few of them scan
paths between units. Hold on the global routes had been repaired to 8 ps
against estimated clock wires, and the extracted tree differed from the
estimate by up to 15 ps between the branches of such a pair::

    global routes    u_setup.h01[39] -> u_coord.coord_valid/SI   hold +14.3 ps
    sign-off FF      u_setup.h01[39] -> u_coord.coord_valid/SI   hold  -0.7 ps

A 14 ps margin on the global routes (run hold14) changed nothing, since
these ends already met it there. A scripted ECO stage (``flow/eco_hold.tcl``)
now extracts the routed layout, pads the ends under its margin, places only
the new and resized cells, and routes their nets again. The layout tool's
extraction read hold about 6 ps better than sign-off's, so the margin is
12 ps (runs eco10 and eco12).

Clock tree
----------

The insertion and its trials are recorded in Clock insertion. The builder's
own clusters gave 295 or 374 ps on two neighbouring placements. At most 30
sinks a cluster gave about 290 ps on both, and is kept.

Sign-off
--------

``make signoff`` took 23 minutes on 15 CPUs from the empty build folder,
the sign-off run about 19 of them. The run ended::

    SIGNOFF PASS reproj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv``. Power and drop rest on
the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - Fourth full pass
     - Fifth full pass
   * - setup WNS, functional, SS (ps)
     - +59.8
     - +70.6
   * - hold WNS, FF (ps)
     - +6.2
     - +11.0
   * - setup WNS, shift, SS (ps)
     - +768.6
     - +780.0
   * - mean ``clk`` arrival, SS (ps)
     - 360
     - 295.2
   * - clock skew, port skew, clock pin slew (ps)
     - 28.1, 13.1, 35.9
     - 24.9, 14.3, 32.2
   * - IR drop, worst rail
     - 1.98%
     - 2.28% (VSS, 16.0 mV)
   * - power (mW)
     - 100.2
     - 100.3
   * - cells synthesized, placed
     - 40,088, 46,982
     - 39,806, 46,818
   * - DRC violations beyond the stock markers
     - 0
     - 0
   * - worst stage loss: placement, tree, route (ps)
     - 95.1, 44.5, 20.9
     - 92.7, 31.6, 8.1
   * - layer RC endpoints over 37.7 ps
     - 10 (-47.2 ps)
     - 1 (-42.3 ps)

The drop on VSS peaks at the root buffer of the north-west macro clock
group (``macro_clock_north_west_root``). Its cause was not examined.

Own checks
----------

The hand-off views were built and checked (10 files, 140 ports, supplies
VDD and VSS on M8 and M9). The scan, SLVT, barred cell, clock cell, outline,
stage margin and four-state reset checks passed, with the figures in the
project checks chapter. The layer RC check failed on one endpoint::

    4041 nets over 20 um: median capacitance error +9.3% (estimated against extracted), median absolute error 18.7%
    worst 1000 endpoints: slack difference median +6.4 ps, largest -42.3 ps at u_comp.frame_in$_DFF_P_/D, limit 37.7 ps
    FAIL 1 of 1000 endpoints differ by more than 37.7 ps

That endpoint lies behind the input buffer of ``comp_frame_start``, a BUFx4
on a net of 71 um, 81% of it on M6. Hold repair on the global routes works
after the long-net step and leaves a port buffer small where the port's
hold needs the delay, and the estimate reads such a net's wire delay 15 ps
slow. The row stays in ``signoff/pending``.

Open and unchecked
------------------

The north half rows of the strip macros are clocked only 3 to 18 ps ahead
of their registers at the tree stage, against the 50 ps planned, because
their feed from the ``clk`` port is slower than the shortened register tree
(Clocking, Macro clocks). Their hold is met by delay cells. The chip-level
comparison of the hand-off views was not rerun by ``make signoff``.
