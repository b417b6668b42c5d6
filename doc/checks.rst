Project checks
==============

The sign-off command judges the function, timing, layout and decks of
``reproj``. It does not trace scan chains, count threshold flavours, read the
technology set-up's cell lists, compare the stages of the layout flow with
each other or run the four-state reset testbench. The project's own checks
cover these targets of the specification. ``make own-checks`` runs every one
of them and fails if any fails, and ``make check-cases`` runs each once on a
bad input, which it must fail. Outputs are written under ``build/checks``.

Each check reads the final layout and netlist (``final.v``, ``final.def`` and
``final.odb`` of the build folder). Until the layout flow writes them, the
checks that can run on a placed design read ``placed.v``, ``placed.def`` and
``7_placed.odb`` instead, and say which file they read. A missing or empty
input, a file section that is not found and a line that cannot be parsed all
end the check with a failure, never with a pass or a zero count.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - checks
     - limit
   * - ``check-scan``
     - ``check_scan.py``
     - shift through every chain in the simulator
     - exact chain length and polarity, only synchronizer flops off the chains
   * - ``check-slvt``
     - ``check_slvt.py``
     - SLVT share of the cells in the netlist
     - 32% (Specification, Clocks, test and power)
   * - ``check-dont-use``
     - ``check_dont_use.py``
     - barred cells in the netlist
     - none outside the place that the barred cell list allows
   * - ``check-clock-cells``
     - ``check_clock_cells.tcl``
     - cells on the ``clk`` and ``ring_clk`` networks
     - only the cells of the clock cell list
   * - ``check-outline``
     - ``check_outline.py``
     - outline, core and utilization of the final layout
     - outline of the floorplan, aspect 1.3 within 0.05 (Specification, Floorplan)
   * - ``check-margins``
     - ``check_margins.tcl``, ``check_margins.py``
     - slack lost from each stage to sign-off
     - 100, 65 and 65 ps (Specification, Timing budgets)
   * - ``check-rc``
     - ``check_rc.tcl``, ``check_rc.py``
     - pre-route wire RC against extraction
     - 10% median absolute capacitance error, 4% of the period in slack
   * - ``check-xprop``
     - make rule only
     - ``xcheck_tb`` in the four-state simulator
     - no unknown control output after reset (Verification, Four-state check)
   * - ``macro-clocks``
     - ``macro_clocks.tcl``, ``macro_clocks.py``
     - clock arrival, lead and pin slew of every macro at SS, TT and FF
     - 60 ps slew, lead within 8 ps of a reference layout

Scan shift
----------

``check_scan.py`` follows each chain from ``scan_in[i]`` through the ``SI``
pin of each scan flop and through buffers and inverters to ``scan_out[i]``.
It fails where a chain breaks, forks, reaches a flop twice or ends at another
port. The chain length is the number of flops found, and the polarity is
worked out from the Liberty functions. Every ``SDFH`` stage has only ``QN``,
so each flop inverts, and each inverter between stages inverts again. The
clock of every flop is traced back to its port through buffers, inverters
and clock gates, and chains 0 to 5 must be on ``clk`` and chains 6 and 7 on
``ring_clk`` (Specification, Clocks, test and power). The split is read from
the flow settings.

The script then writes a model of every cell that the netlist uses from the
functions, flip-flop and clock gate groups of the TT Liberty copies into
``build/checks/scan/cells.v``. The kit ships Verilog models of its RVT cells
only, and the netlist also holds LVT and SLVT cells. The macros take the
testbench's own models. A generated testbench holds ``scan_en``,
``test_mode`` and both reset pins high and shifts a pattern 96 bits longer
than its chain into each ``scan_in``. The pattern starts with eight
alternating bits and a walking one and continues at random. The ``clk``
chains shift first with ``ring_clk`` stopped, then the ring chains with
``clk`` stopped, so a flop on the wrong clock breaks its chain. After edge
*k*, ``scan_out[i]`` must equal bit *k* - *L* of its pattern, inverted where
the chain inverts, for every *k* from the chain length *L* on. A chain one
flop longer or shorter therefore fails on about half of the bits. The chains
that are not clocked must hold their outputs.

Every flop that no chain reaches is listed. Only ``DFFASRHQNx1`` flops, the
reset synchronizers, may be among them (Specification, Resets).

Threshold flavours
------------------

``check_slvt.py`` counts the instances of the netlist by the suffix of their
cell name (``_L``, ``_R``, ``_SL``). Tap, fill and decap cells have no logic
function and are counted apart. The share is judged over the logic cells
alone, which is the larger of the two figures, and both are printed. Macros
are counted apart, and any other cell fails the check.

Barred cells
------------

``check_dont_use.py`` reads the barred cell list of the technology set-up in
place and matches every instance of the netlist against each pattern. A
pattern whose place is ``-`` bars the cell everywhere, ``scan`` allows it
after the scan swap, which every layout netlist has passed, and an instance
pattern allows it only in instances of that name. An instance must be
allowed by every pattern that matches its cell.

Clock cells
-----------

``check_clock_cells.tcl`` runs in the layout tool on the final database. It
walks each clock from its port through every net that it reaches. A cell of
the clock cell list passes the clock on from its clock input (``A`` of a
buffer or an inverter, ``CLK`` of the clock gate). A macro pin or the clock
pin of a register, as Liberty tells registers from clock gates, ends the
walk. Any other cell, and a listed cell reached at another pin, is a
failure, and the walk goes on through that cell's outputs so that all of
its fanout is seen.

Outline
-------

``check_floorplan.py`` holds the placed design to the floorplan, including
the utilization at global placement against the 52% that sized the core.
``check_outline.py`` adds what happens after it. The die of the final layout
must equal that of the floorplan, and the core, taken from the rows, must lie
one die margin inside it. The core aspect must be within 0.05 of 1.3, and
once the core size is frozen in the flow settings the core must have that
size within 0.3 um. The utilization of the final layout (cell and macro area
over the core area, with and without taps, fill and decap left out) is
printed for the record. The specification sets utilization only at the
first placement, so no bound is placed on the final figure.

Stage margins
-------------

``check_margins.tcl`` times one stage database in ``func`` at the slow corner
and writes the setup slack of every endpoint. Placement is timed with ideal
clocks and placement estimates, the database after the tree with propagated
clocks and the same estimates, and the global-route database with
propagated clocks and the estimate from its global routes, on which the
route stage repairs setup. The layout tool restores those routes from the
database that the stage writes, and every net that needs a route must have
its route guides there. A database without them, such as the one after the
tree, fails the route stage, so it is never timed on another estimate.
``check_margins.py`` takes the 1,000 worst endpoints of sign-off's setup
timing in ``func`` at SS (the ``slack`` rows of
``timing/func/SS/sta.tsv`` in the sign-off output folder). For each stage the
loss of an endpoint is its stage slack minus its sign-off slack. The largest
loss must not exceed the stage margin, and the number of endpoints over it
is printed.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - margin (ps)
   * - placement
     - ``7_placed.odb``
     - 100
   * - after the clock tree
     - ``8_cts.odb``
     - 65
   * - after global routing
     - ``9_global_route.odb``
     - 65
   * - placement round of an engineering change
     - ``eco_placed.odb``
     - 38

The routing margin is the 65 ps derived in the specification (Timing
budgets, Stage margins). The frozen flow repairs setup on the global routes
with 25 ps (``route_setup_margin``).

The change's stage (``eco``) is timed as the change times it: its new nets
by placement estimate, every other net by the frozen layout's sign-off
extraction (Flow library, Stage margins). ``make eco-own-checks`` runs every
check on the changed layout, with that stage in place of the frozen three,
which do not apply to it. Before the change is signed off, ``make
check-eco-frozen`` writes its ``[frozen]`` table again from the change's
layout stage (``eco_frozen.py``) and fails if the committed
``signoff/reproj_eco1.frozen.toml`` differs from it.

Endpoints that the stage does not time are left out of the comparison. The
check fails if fewer than 900 of the 1,000 are matched, because the flow
leaves some gated registers untimed where sign-off times them.

Layer RC
--------

``check_rc.tcl`` loads the final database with the flow's wire RC and writes
the placement estimate of every net as SPEF, with the slack of every
endpoint. It then reads sign-off's extracted SPEF of the SS corner, or
extracts the layout with the kit's rules where no sign-off run has left one,
and writes the slacks again. The routed length of each net is read from its
wires. ``check_rc.py`` compares the two capacitances of each net longer than
20 um. The error of a net is the estimate minus the extraction, over the
extraction, and the median of the absolute errors must lie within 10%. The
signed median, which shows only the bias, is printed as well. On the 1,000
worst endpoints after extraction, the two slacks must agree within 4% of the
``clk`` period (37.7 ps).

Nets are matched by name with SPEF escapes removed. The placement estimate
leaves out every net whose driver is held constant by case analysis in the
functional mode (the ``scan_en`` and ``test_mode`` trees and the logic that
they fix), so ``check_rc.tcl`` lists these nets and they are not compared.
Every other net longer than 20 um must be in both files, else the check
fails. A SPEF of another layout therefore fails the check, and the SPEF must
come from a sign-off run on exactly the layout being checked.

The layout tool's own extraction reads the same rules but gives about 17%
more capacitance per net than sign-off's, so only a run against sign-off's
SPEF counts for the target.

Four-state reset check
----------------------

``check-xprop`` runs ``xcheck_tb`` on the RTL of the design description with
the testbench's models of the kit cells that the RTL instantiates. It fails
if the simulator reports an error or if the log has no ``XCHECK PASS`` line.
The simulator command stands in ``tools/``.

Macro clocks
------------

``macro_clocks.tcl`` runs in the layout tool on a routed database with
sign-off's SPEF of one corner, and reads the cells of that corner only, so
``make macro-clocks`` starts it once each for SS, TT and FF. The macros'
typical view serves all three. Clocks are propagated, as after the tree. For
each macro it writes one row of a table (``SS.tsv``, ``TT.tsv``, ``FF.tsv``):

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``arrival_ps``
     - rising ``clk`` edge at the macro clock pin, midway between early and
       late
   * - ``register_mean_ps``
     - mean arrival at the ``clk`` registers that start a path to any other
       input of the macro
   * - ``lead_ps``
     - register mean minus the macro arrival
   * - ``slew_ps``
     - the larger of the rising and falling slews at the clock pin
   * - ``registers``
     - number of those registers (49 for a strip macro, 151 for a staging
       macro)

A driver with a load and no parasitics, a macro without a clock arrival or a
feeding register, and a report line in no known form end the run with a
failure, and no table is written. The frozen layout's SPEF on the layout of
release 1.1 fails this way on the 500 drivers that the change added, but a
change that only reroutes nets would not be caught.

Sign-off extracts once with one set of RC rules and writes that SPEF as
``SS.spef``, ``TT.spef`` and ``FF.spef`` in its ``parasitics`` folder, so the
three corners differ only in their cells.

``macro_clocks.py`` reads the three tables and fails on a clock-pin slew over
60 ps at any corner. Sign-off's bar on clock-pin slew is the same 60 ps, at
the typical corner only. Where ``MACRO_CLOCK_REFERENCE`` names the tables of
another layout, it also fails on a lead that differs from that layout's by
more than 8 ps at any corner, and on a corner or macro that either side
lacks. Engineering change 2, which puts a clock gate in front of every macro
clock pin, is held this way to the leads of release 1.1.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``MACRO_CLOCK_LAYOUT``
     - ``final.odb`` of the build folder
   * - ``MACRO_CLOCK_SPEF_DIR``
     - ``parasitics`` of the sign-off output folder
   * - ``MACRO_CLOCK_OUT``
     - ``build/checks/macro_clocks``
   * - ``MACRO_CLOCK_REFERENCE``
     - none, so only the slews are judged

On the frozen layout of Sixth full pass and on that of release 1.1, each with
its own sign-off extraction, every corner took about 4 s:

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - macro clock arrival (ps)
     - lead (ps)
     - slew (ps)
   * - frozen
     - SS
     - 249.8 to 267.5
     - 48.2 to 62.7
     - 20.4 to 40.3
   * - frozen
     - TT
     - 194.1 to 209.9
     - 31.3 to 45.1
     - 15.5 to 36.6
   * - frozen
     - FF
     - 160.5 to 178.9
     - 21.2 to 39.8
     - 13.1 to 34.7
   * - release 1.1
     - SS
     - 249.8 to 267.5
     - 48.7 to 63.0
     - 20.4 to 40.3
   * - release 1.1
     - TT
     - 194.1 to 209.9
     - 31.5 to 45.2
     - 15.5 to 36.6
   * - release 1.1
     - FF
     - 160.5 to 178.8
     - 21.3 to 39.9
     - 13.1 to 34.7

   * - release 1.2
     - SS
     - 245.1 to 267.6
     - 46.2 to 69.0
     - 32.3 to 52.5
   * - release 1.2
     - TT
     - 188.8 to 209.5
     - 28.9 to 51.1
     - 21.5 to 42.5
   * - release 1.2
     - FF
     - 155.8 to 178.4
     - 18.8 to 44.4
     - 15.8 to 37.7

Against the frozen layout, release 1.1 moves no lead by more than 0.5 ps.
Against release 1.1, release 1.2 moves the leads by -4.1 to +6.5 ps, within
the 8 ps allowed, and its largest pin slew is 52.5 ps (run record Macro
clock gates). The release 1.2 rows come from the run of ``make signoff``
recorded there.
The lead shrinks with the clock insertion at the faster corners. Only at SS
is it near the macros' 50 ps hold, and at TT and FF the paths themselves
make up the rest, as sign-off's hold timing shows. On the frozen layout
the register arrivals of these runs agree with sign-off's clock arrivals at
the 6,484 ``clk`` registers within 0.13 ps at every corner.

Results
-------

On the frozen layout and the layouts of releases 1.1 to 1.3, each with the
output of its whole sign-off run, all made by ``make signoff`` in a clean
clone (run record Pose wait and drain mends; the first three columns are
those of Sixth full pass, Column clamp ECO and Macro clock gates again):

.. list-table::
   :header-rows: 1

   * - check
     - frozen layout
     - release 1.1
     - release 1.2
     - release 1.3
   * - scan
     - pass: 1,080 flops on each of the six ``clk`` chains and 672 on each of
       the two ``ring_clk`` chains, none inverting; the 8 synchronizer flops
       off them; every chain shifts without error
     - pass, the same chains
     - pass, the same chains
     - pass: one ``clk`` chain of 1,082 flops with the two new registers
   * - SLVT
     - pass, 1.37% of the logic cells
     - pass, 1.42%
     - pass, 1.42%
     - pass, 2.47%
   * - barred cells
     - pass
     - pass
     - pass
     - pass
   * - clock cells
     - pass: ``clk`` 392 nets and 6,506 clock pins, ``ring_clk`` 95 nets and
       1,348 clock pins, all driven by listed cells
     - pass
     - pass: ``clk`` 391 nets and 6,506 clock pins
     - pass: ``clk`` 391 nets and 6,508 clock pins
   * - outline
     - pass: die 339.552 x 440.904 um, core aspect 1.300, utilization 52.5%
       (53.0% with taps)
     - pass, the same
     - pass, the same
     - pass, the same
   * - margins
     - pass: worst loss 97.4 ps (placement), 55.6 ps (tree), 59.2 ps
       (global routes, run record Route margin at the global-route
       estimate); medians 21.4, 5.6 and 12.1 ps
     - pass: worst loss 23.5 ps in the change's placement round, median
       -0.3 ps
     - pass: worst loss 3.7 ps in the change's placement round, median -0.4 ps
     - pass: worst loss 29.7 ps in the change's placement round, median
       -0.1 ps
   * - RC
     - fail: median absolute capacitance error 19.1% over 4,098 nets, signed
       +9.3% (run record Route margin at the global-route estimate); 4 of
       the worst 1,000 endpoints differ by more than 37.7 ps, +51.2 ps at
       ``u_gather.top_left[20]``
     - fail: 19.1%, signed +9.3%; 4 endpoints, +52.4 ps at the same register
     - fail: 19.2%, signed +9.5%; 3 endpoints, +52.4 ps at the same register
     - fail: 18.9%, signed +9.6%; 3 endpoints, +53.7 ps at the same register
   * - four-state reset
     - pass, 510 samples, none unknown
     - pass on the patched RTL, 510 samples
     - pass on both patches' RTL, 510 samples
     - pass on all three patches' RTL, 510 samples

Failure cases
-------------

``make check-cases`` runs each check on a bad input, made from the files in
``tests/cases`` or by the script there, and fails if any check passes it. It
also runs ``make check-eco2-faults``, which shows each RTL assertion of
release 1.2 failing on a fault of its own (Verification, Release 1.2
assertions), ``make check-eco3-faults``, which shows each release 1.3
test failing when its mend is taken back out (Verification, Release 1.3
bench), and ``make check-directed-faults``, which shows each directed run
failing on a fault of the frozen sources and of release 1.3 (Verification,
Directed bench). Those targets need no layout, so ``make ci`` runs them as
well.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - reported
   * - scan
     - ``placed.v`` with the ``SE`` pin of one scan flop tied low
       (``scan_enable_cut.py``)
     - chain 3 shifted 1,014 bits through 918 flops, 51 wrong
   * - chain split
     - the placed layout against settings that claim five ``clk`` chains and
       three ``ring_clk`` chains
     - ``ring_clk`` chains differ by more than 10%: 672 to 1080
   * - SLVT
     - ``slvt.v``, two SLVT cells among five
     - SLVT share 40.00% is over 32%
   * - barred cells
     - ``dont_use.v``, a ``FAx1`` and a clock gate outside ``u_icg``
     - both instances, with the pattern that bars each
   * - clock cells
     - ``7_placed.odb`` with one clock gate resized to ``ICGx3``
       (``clock_cell_resized.tcl``)
     - the resized gate is not a listed clock cell
   * - outline
     - ``outline.def``, a square die
     - die differs from the floorplan's, core aspect 0.997
   * - margins
     - ``margins/``, one endpoint losing 79 ps after the tree
     - 1 of 4 endpoints loses more than the 65 ps margin
   * - route stage margin
     - the route stage on ``8_cts.odb``, which has no global routes
     - 47,557 nets have no global route
   * - RC
     - ``rc/``, estimates 30% under extraction
     - median absolute capacitance error 30.0%, one endpoint 59 ps apart
   * - RC scatter
     - ``rc_scatter/``, five nets whose estimates are 30% and 20% under, 2%
       over, and 20% and 30% over extraction, with slacks within 5 ps
     - median absolute capacitance error 20.0%, where the signed median is
       +2.0%
   * - double-spaced net estimate
     - ``make ndr-estimate`` on a net that is not in the layout
       (``no_such_net``)
     - no net ``no_such_net`` in ``build/eco2/final.odb``
   * - four-state reset
     - a synchronizer model whose set and clear are not connected
       (``xprop/``)
     - ``pose_ready`` and ``comp_pixel_valid`` unknown after reset
   * - change's frozen table
     - ``eco_change_miscounted.txt``, a change report that counts two swept
       cells and lists one
     - 2 cells removed counted, 1 listed
   * - frozen table up to date
     - ``eco_frozen_stale.toml`` in place of the committed table
     - the table is not that of the layout
   * - change's stage margin
     - the ``eco`` stage without the frozen extraction
     - the stage needs the start layout's extraction
   * - macro clocks
     - ``macro_clocks/changed``, the frozen layout's tables with the
       ``clk`` arrival of one strip macro 20 ps later at SS and a slew of
       64.2 ps at another at TT, against ``macro_clocks/reference``
     - the lead of 42.7 ps against 62.7 ps, and the slew over 60 ps
   * - hand-off views
     - the views of ``make handoff`` with ``ring_out`` taken out of the LEF
       and ``ring_clk`` no longer a clock pin of the FF view
       (``handoff_views.tcl``)
     - the missing LEF pin and the missing clock pin

Limits of the checks
--------------------

The scan check shifts only. Capture and the shift timing are left to
sign-off's ``shift`` mode. The margin and RC checks cannot run until the
layout flow writes the tree, global-route and final databases and a whole
sign-off run has left its timing and SPEF. Until then they fail.
