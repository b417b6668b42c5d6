Third full pass
===============

The layout of commit c484bdd, built by ``make final`` from an empty build
folder, was copied aside and signed off whole with ``signoff run
signoff/reproj.toml -D layout=build/reproj_s2 -j 8 --record --out
build/signoff/record2``. The RTL is that of the freeze, commit c70a58f. This
record covers the work between the second full pass and this run, which
found the causes of the stage-margin and layer-RC misses.

Stage margins
-------------

Two faults of the measurement hid the real losses. The stage slack lists
hold one line for each path group, so an endpoint reached from a port and
from a register kept its largest slack. ``u_comp.line_in`` thus read as a
545 ps loss, while its worst path lost 29 ps. The margin and RC checks now
take the smallest slack of an endpoint. The second fault was a stale
comparison: the sign-off output that the checks read came from a layout
built before the one whose stage databases they timed. A sign-off timing run
on the present layout (``--only slack,clocks --out build/signoff/s2_timing``)
put the worst loss at 161.5 ps (placement) and 115.3 ps (tree), with routing
within its margin.

The remaining losses had two causes. After the tree and on the global
routes, the layout tool's setup repair resized every cell for area as well
as slack. It resized 10,414 instances after the tree, and so gave away
slack that paths had at placement. The same layout lost more than 100 ps on
up to 40 endpoints. With ``-few_cells`` (``tools/layout_options.tcl``) the
repair changes only the cells of failing paths, and the run ``fc`` lost at
most 44.7 ps after the tree. Only two clock gate enables were still over the
placement margin (163 and 207 ps). The tree clocks each gate about 110 ps
ahead of the registers that drive its enable, which ideal clocks cannot
show. A trial that gave the gate clock pins a latency of -110 ps before the
tree (``icg2``) failed. The latency reached the registers behind the gates
and the CTS stage, sign-off setup fell to -18.9 ps and 327 endpoints lost
more than 100 ps. The enables are now held to 833 ps before the tree
instead, and ``flow/cts.tcl`` drops that bound once clocks propagate.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off setup (ps)
     - worst loss, placement / tree / route (ps)
     - endpoints over the margins
   * - s2_timing
     - none (layout of 1a317d2)
     - +65.0
     - 161.5 / 115.3 / 2.0
     - 28 / 23 / 0
   * - s2b
     - fitted layer RC, clock RC from the fit
     - +30.1
     - 206.7 / 69.3 / 8.5
     - 40 / 8 / 0
   * - fc
     - setup repair on failing paths only
     - +67.6
     - 162.6 / 44.7 / -0.4
     - 2 / 0 / 0
   * - icg2
     - gate clock latency -110 ps before the tree
     - -18.9
     - 441.4 / 84.6 / 16.3
     - 327 / 18 / 0
   * - icg3
     - gate enables bounded to 833 ps before the tree
     - +50.4
     - 91.1 / 51.7 / 2.9
     - 0 / 0 / 0

Layer RC
--------

The layer RC was fitted to sign-off's extraction of the layout of s2_timing
(``make layer-rc``, method and figures in ``flow/tech/README.rst``). The
wire capacitance of the rules-derived set-up was 15 to 43% above the
extraction on every layer. The check's 770 unmatched nets had two causes:
the stale SPEF, and nets held constant by case analysis, for which the
estimate writes no parasitics. The check now skips exactly those nets, and
fails on any other missing net. On the layout of icg3 the median
capacitance error is +6.0%, within the 10% target, but 10 of the worst
1,000 endpoints still differ by more than 37.7 ps (largest -49.0 ps at
``u_strip.g_bank[3].enable``). Those endpoints lie at both ends of the
spread: paths to the per-macro registers of the strip rows, whose long nets
run through the sparsely used channels beside the macros, read up to 49 ps
faster after extraction than estimated, and paths in slice setup, in the
densest part of the spine, up to 44 ps slower. A single wire figure for the
placement estimate cannot narrow a spread of 93 ps to the 75 ps window, and
an estimate from the global routes was worse (42 endpoints over, median
+11.9 ps).

Macro clocks
------------

The macro clock roots used to be moved onto a tap of the register tree,
from where a whole row was too slow for the planned 50 ps lead. Each half
row now has its own root fed by a chain of feeder buffers. A trial picked a
tap behind a clock gate, which would have clocked macros only while a unit
was enabled. The tap search now stops at the gates. The leads at the clock
tree stage are 37 to 61 ps against -6 to 77 ps before.

Sign-off
--------

The whole run took 40 minutes with eight jobs and ended::

    SIGNOFF PASS reproj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv``. Power and drop rest on
the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - second full pass
     - third full pass
   * - setup WNS, functional mode, SS
     - +67.0 ps
     - +50.4 ps
   * - setup WNS, shift mode, SS
     - +757.8 ps
     - +767.4 ps
   * - hold WNS, worst mode and corner
     - +6.7 ps
     - +6.7 ps
   * - mean clock arrival of ``clk`` at SS
     - 320 ps
     - 361 ps
   * - clock skew, port-register skew
     - 26.4 ps, 18.4 ps
     - 26.0 ps, 12.7 ps
   * - static IR drop, fed at the bumps
     - 1.71%
     - 1.98% (13.9 mV)
   * - power at TT
     - 100.5 mW
     - 100.3 mW
   * - cells synthesized, placed
     - 39,899, 48,401
     - 40,088, 48,826
   * - DRC violations
     - 0
     - 0

The project's own checks ran on the same layout and sign-off output
(``BUILD=build/reproj_s2 SIGNOFF_OUT=build/signoff/record2``). Scan shift,
SLVT share (4.14% of logic cells), barred cells, clock cells, outline, the
four-state reset check and the stage margins passed. The layer-RC check
failed on its slack part::

    3526 nets over 20 um: median capacitance error +6.0% (estimated against extracted), median absolute error 19.3%
    worst 1000 endpoints: slack difference median +4.7 ps, largest -49.0 ps at u_strip.g_bank[3].enable$_DFF_P_/D, limit 37.7 ps
    FAIL 10 of 1000 endpoints differ by more than 37.7 ps

Setup is 17 ps lower than in the second pass. The fitted layer RC no longer
overstates the wires by a third, so the placement repair keeps less in
hand. The mean clock arrival of 361 ps is 61 ps over the 300 ps of the
plan. Run fc, without the bound on the gate enables, had 320 ps, so the
placement that the bound gives is the likely cause; it was not analysed.
The scan chain balance stays open as before.
