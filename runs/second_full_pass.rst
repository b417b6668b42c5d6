Second full pass
================

The layout of commit f678dff, built by ``make final`` after the reset bound
of each mode was set to that mode's clk period, was copied aside and signed
off whole with ``signoff run signoff/reproj.toml -D
layout=build/reproj_snap --record --out build/signoff/reproj``. The RTL is
that of the freeze, commit c70a58f. The run took 47 minutes with eight jobs
and ended::

    SIGNOFF PASS reproj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv``. The supplies were then fed
at the bumps of ``signoff/reproj.power.toml`` in place of their pins, and the
power and drop checks run alone on the same layout
(``--only power,ir --out build/signoff/ir_bumps``) passed with a drop of
1.71% (12.0 mV) against 0.99% from the pins. Both figures rest on the
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - second full pass
   * - setup WNS, functional mode, SS
     - +64.9 ps
     - +67.0 ps
   * - setup WNS, shift mode, SS
     - -1,429 ps
     - +757.8 ps
   * - hold WNS, worst mode and corner
     - +6.6 ps
     - +6.7 ps
   * - port-register skew
     - 18.7 ps
     - 18.4 ps
   * - static IR drop
     - 0.99% (pins)
     - 1.71% (bumps)
   * - DRC violations
     - 0
     - 0

The project's own checks then ran on this layout and this sign-off output
(``make own-checks``). Scan shift, SLVT share (1.28% of logic cells),
barred cells, clock cells, outline and the four-state reset check passed.
The stage-margin and layer-RC checks failed, and stand in
``signoff/pending``::

    FAIL route: 46 of 1000 endpoints lose more than the 25 ps margin, worst 455.6 ps at u_comp.line_in$_SDFF_PP0_/D
    FAIL median capacitance error +35.4% is outside 10%
    FAIL 515 of 1000 endpoints differ by more than 37.7 ps

The median loss between stages is small (47.7 ps from placement, -12.1 ps
from routing), so the failures come from a few endpoints, the worst at the
compositor's line-start port register, and from the layer RC of the
technology set-up, whose estimate lies 35% above the extracted capacitance.
Neither was diagnosed in this run.
