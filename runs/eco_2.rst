Macro clock gates
=================

Engineering change 2 gives each of the 22 SRAM macros a clock gate of its
own, open exactly in the cycles in which the macro's ``ce_in`` is high
(Clock trees, Macro clock gates from release 1.2). It is release 1.2. The
fakeram views charge 1.345 pJ at every clock edge whatever ``ce_in`` holds,
so on the workload the macros took 65.7 mW of their own on top of the
chip's allowance of 25.6 mW, most of it in cycles without an access.

The frozen sources and release 1.1 stay as they are and keep building. The
RTL change is ``eco/eco2/rtl.patch``, which ``make eco2-src`` applies after
the column clamp's patches to copies under ``build/eco2/src``. Synthesis of
the patched RTL gives ``build/eco2/synth.v``, the netlist that sign-off
compares the changed layout with. ``make eco2-layout`` makes the change on
the routed layout of release 1.1 (``build/eco1``) with that layout's
sign-off extraction.

Layout change
-------------

``scripts/eco2_gates.py`` reads the 22 gates from the synthesized netlist
and fails unless each gate clocks one macro, takes ``clk`` and ``scan_en``
and is enabled by the net on its macro's ``ce_in``. ``flow/eco2.tcl`` then
replaces the leaf buffer that drove each macro clock pin by the gate,
connects the gate's enable to the macro's ``ce_in`` net and its test enable
to the scan enable net of the nearest scan flop, and places it beside the
pin. The rows beside the pins hold each macro's own address and control
registers, which the frozen placement keeps, so the legalizer put 20 gates
on the sites that their leaf buffers had freed, about 30 um from the pins.
By the placement estimate, the macros of strip banks 0 and 10 then came
out well behind the rest of their groups, so their gates were tried at
points toward the group roots and placed 66 and 56 um nearer them, where
each came within 1 ps of its group's median.

Each group tree is then trimmed until its macros come back to their clock
arrivals of release 1.1 at SS and FF by the placement estimate, within
4 ps: a root or delay buffer is removed or a buffer sized one step, and a
feeder is removed only where no such step helps. The first feeder of a
group keeps its size, because its input loads a register tree net.

.. list-table::
   :header-rows: 1

   * - group
     - later than release 1.1 with the gates in, estimate at SS (ps)
     - trim
   * - staging pair
     - +5.1
     - none
   * - north, west half
     - -2.2 to +7.4
     - root BUFx12f to BUFx16f
   * - north, east half
     - -0.3 to +9.5
     - feeder ``macro_clock_north_east_feed2`` removed
   * - south, west half
     - -2.2 to +4.7
     - root BUFx12f to BUFx16f
   * - south, east half
     - -0.3 to +8.1
     - ``feed1`` to BUFx16f, ``delay1`` BUFx4 to BUFx6f

The north-east half is fed from the ``clk`` port, so it has no earlier tap,
and its root does not fit a larger cell in its place. Its feeders stand
90 um apart, the spacing chosen at the tree stage, and one of five could go.

Start nets that gained or lost pins are renamed, so that the start
extraction, which lacks those pins, is not read for them, and they keep
their non-default rules. A first run renamed them without their rules. The
south-east group net was then routed beside ``clknet_5_0__f_clk``, whose
capacitance rose from 12.9 to 16.7 fF, and the port skew rose from 23.5 to
27.7 ps. The signal nets that the gates join are routed with double spacing
(``long_net_spacing``) for the same reason. A second run sized the first
feeders of three groups, which moved the mean register arrival by 0.7 ps and
gave 24.0 ps of port skew, so the first feeders now keep their size.

Setup is repaired only where the change makes it fail (margin 0), so the
paths of the column clamp keep their cells, and hold in both modes to the
flow's 8 ps. The test ports are freed while the design is repaired, as in
the placement stages, so that the test enable nets that the gates joined
are buffered; with the scan enable held at 0 the repair saw no load on them,
and a trial left 598 ps of slew on gate test enables.

.. list-table::
   :header-rows: 1

   * - netlist change
     - count
   * - cells added
     - 22, the gates (no repair cell was needed)
   * - cells removed
     - 23: the 22 leaf buffers and one north-east feeder
   * - cells resized
     - 4 buffers of the group trees
   * - cells moved
     - 0
   * - nets rerouted
     - 71 by the stage's count, 147 by sign-off's
   * - fill
     - 67 fillers removed, 76 added

The stage takes 23 s, detailed routing included.

Timing through the gates
------------------------

The stage reports the worst slack at the gate enables, on the macro read
paths (from the macros) and at the macro inputs, in the functional mode at
SS for setup and FF for hold. The first two rows read release 1.1's sign-off
extraction, with the nets of the change estimated in the second; the last
row reads the stage's own extraction of the routed change::

    release 1.1 layout     setup gate enables       - ps, macro read paths   308.6 ps, macro inputs   318.0 ps, block    37.6 ps
    release 1.1 layout     hold  gate enables       - ps, macro read paths   121.1 ps, macro inputs    15.1 ps, block    11.0 ps
    gates in               setup gate enables   240.4 ps, macro read paths   305.3 ps, macro inputs   313.2 ps, block    37.6 ps
    gates in               hold  gate enables   111.0 ps, macro read paths   124.4 ps, macro inputs    11.4 ps, block    11.0 ps
    routed                 hold  gate enables   110.6 ps, macro read paths   122.5 ps, macro inputs    15.2 ps, block    11.0 ps

The gate enables leave 240 ps of setup, because the enable that a macro
samples on ``ce_in`` is launched a cycle ahead. At sign-off the block's
worst setup is still the column clamp's path, +37.9 ps at
``u_range.bottom_group[2]``, and its worst hold +11.0 ps, both as in
release 1.1.

Macro clock leads
-----------------

``make eco2-macro-clocks`` measures, on both routed layouts with their
sign-off extraction, each macro's clock arrival, the mean arrival at the
registers that feed it, and the slew at its clock pin, at SS, TT and FF in a
session of its own for each corner. It fails when a lead moves more than
8 ps from release 1.1 or a pin slew exceeds 60 ps.

The leads of the whole sign-off runs of both releases, as ``make signoff``
measured them (the release 1.1 lead is the reference of each change):

.. list-table::
   :header-rows: 1

   * - group
     - lead change at SS / TT / FF (ps)
     - lead at SS in release 1.2 (ps)
     - largest clock-pin slew, release 1.1 to 1.2 (ps)
   * - staging pair
     - -4.1 to -3.7 / -1.2 to -0.7 / +0.5 to +1.0
     - 50.0 to 50.5
     - 21.4 to 32.7
   * - north, west half
     - -4.1 to +2.1 / -2.6 to +3.7 / -2.5 to +3.5
     - 46.2 to 58.0
     - 37.0 to 52.5
   * - north, east half
     - +1.5 to +6.3 / +2.0 to +6.5 / +1.9 to +6.1
     - 57.9 to 69.0
     - 37.4 to 49.0
   * - south, west half
     - -0.6 to +2.8 / +0.2 to +3.8 / +0.1 to +3.3
     - 49.6 to 59.3
     - 37.8 to 50.9
   * - south, east half
     - -2.0 to +1.2 / +0.5 to +4.0 / +0.7 to +4.5
     - 50.3 to 57.7
     - 40.3 to 48.8

::

    22 macros at 3 corners, slew at most 52.5 ps (limit 60 ps), lead change -4.1 to +6.5 ps (tolerance 8 ps)
    macro_clocks: PASS

A positive change is a larger lead, that is, an earlier macro clock. The
gates drive the pins from the old leaf-buffer sites, about 30 um away, so
the pin slews rose by 8 to 18 ps and stay under 60 ps. The leads rest on the
typical-only macro views and are estimates.

Power
-----

Sign-off's power run simulates the workload (``+test=workload``) on the
final netlist with its extraction, the same run and bench for both
releases. ``scripts/power_split.py`` splits its per-instance report by kind
of instance, and counts the allowance that sign-off adds for each macro
(1.2 mW for each 2048x39 macro and 0.8 mW for each 256x128 macro) once.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - release 1.1
     - release 1.2
   * - macros, their own views
     - 65.66
     - 10.09
   * - of which clock pins and access (internal)
     - 62.71
     - 7.16
   * - of which leakage
     - 2.84
     - 2.84
   * - of which pins switching
     - 0.12
     - 0.10
   * - macros, the chip's allowance, counted once
     - 25.60
     - 25.60
   * - clock tree buffers
     - 2.84
     - 2.30
   * - clock gates
     - 0.02
     - 0.09
   * - other logic
     - 6.14
     - 6.13
   * - block (sign-off ``power_mw``)
     - 100.26
     - 44.21

Only the views' share is compared with the allowance. It fell from 65.7 to
10.1 mW against the 25.6 mW that the chip planned for the macros. What
remains is the macros' leakage (0.129 mW each, 2.84 mW in all, which gating
does not touch) and the clock energy of the cycles that do access a macro:
each strip macro draws 0.31 mW of internal power and each staging macro
0.46 mW, against 2.85 mW before, so the strip macros are clocked in about
one cycle in nine and the staging macros in one in six. The clock tree lost
the 22 leaf buffers. The static drop fell with the power:

.. list-table::
   :header-rows: 1

   * - rail
     - release 1.1
     - release 1.2
   * - VDD
     - 0.68% (4.76 mV)
     - 0.50% (3.51 mV)
   * - VSS
     - 1.20% (8.41 mV)
     - 0.67% (4.68 mV)

Power and drop rest on the typical-only macro views and are estimates.

Stage margin and goals
----------------------

The change's stage is its placement round (``eco_placed.odb``), as for the
first change: the new nets are estimated and every other net keeps the
extraction of release 1.1, so the margin is again 38 ps.

``make eco2-own-checks`` measured a worst loss of 3.7 ps
(``u_comp.frame_in``), median -0.4 ps. The change's own targets are goals
of ``signoff/reproj_eco2.toml``:

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - reason
     - result
   * - ``power_mw``
     - at most 50 mW
     - the specification planned 56 mW for the block; the logic takes about
       9 mW and the allowance 25.6 mW, so 50 mW holds the views' own macro
       power to about 15 mW, against about 11 mW expected from gating at the
       workload's activity
     - 44.21 mW
   * - ``cells_added``
     - at most 150
     - the 22 gates and the repair buffers that the change may need; more
       than 150 would mean that the repair reached beyond the macro clocks
     - 22
   * - ``cells_moved``
     - 0
     - only new cells are placed, and a tree buffer is sized up only where
       the larger cell fits in its place
     - 0
   * - ``nets_rerouted``
     - at most 400
     - the nets of the gates, the group trees, the enable and test enable
       nets that the gates join, and the fill around them
     - 147
   * - ``hold_slack_ns``
     - at least 8 ps
     - the hold margin that the routed block keeps for chip-level timing,
       as for the first change
     - 11.0 ps
   * - ``port_skew_ns``
     - at most 23.6 ps
     - release 1.1's port skew to the 0.1 ps of its record; the change must
       not move the port registers' clocks
     - 23.54 ps

The port skew reads 23.54 ps against 23.50 ps in release 1.1, 0.04 ps more,
at the same register (``u_strip.g_bank[19].address[7]``). It is within the
bound, which gives release 1.1's figure to 0.1 ps, but it is not strictly
equal to release 1.1's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder, at commit b24b6ca, built the frozen layout, signed it off, made the
column clamp, signed it off, made this change and signed it off. The three
whole runs ended::

    SIGNOFF PASS reproj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS reproj_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS reproj_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen and release 1.1 figures equal those already in
``runs/signoff.csv``, and the release 1.2 layout has the same ``final.def``
(SHA-256 ``6ca940cc0b89…``) as a build of the same sources made before it.
The change's run holds outline, pins, pin order, the register trees and
every start cell's place to release 1.1 (``frozen``, with the removed and
resized tree buffers, the rewired feeder, the new gates and their macros as
exceptions), proves the layout equal to the patched netlist and RTL
(``equiv``, ``rtl``), runs the locked bench's twelve runs on the RTL and
both netlists (``bench``, ``gatesim``), and meets its goals::

    PASS  frozen       6 of 6 items passed, 198 s
    PASS  goals        9 of 9 items passed, 0 s

The project's own checks pass on the change's layout but the layer RC
target, whose slack part is missed on all three layouts (3 endpoints of the
worst 1,000 over 37.7 ps on release 1.2, 4 on the other two) and stands in
``signoff/pending``. The RTL assertions fail on their fault patches
(``make check-eco2-faults``, Verification).

Not done or not checked: the gates stand about 30 um from the pins, not
beside them; the strip macro 14 enable mutant, which keeps one macro
clocked, survives sign-off's mutant check, since no port shows it (see
Strip enable check below); power, drop and every macro path rest on the
typical-only views.

Strip enable check
------------------

The enable mutant of strip macro 14 (survivor 9) now fails an assertion of
its own. ``a_enabled_bank_read`` in ``gather`` is the converse of
``a_read_bank_enabled``: a strip macro enabled without a write must have its
data selected by a valid sample in the next cycle. The strip buffer brings
its write enables out as ``bank_write`` for it (commit 3318fef).

Synthesis drops the assertion and the two new ports, which drive nothing
else. At 3318fef synthesis wrote a ``build/eco2/synth.v`` equal byte for
byte to release 1.2's, and the layout stage, forced to run again, wrote the
same ``11_eco.def`` and ``final.def``::

    46ead0ff4b8da8d83b04bc639c6b831cd1397070d36e24442bbfd945899b1ea6  build/eco2/synth.v
    6ca940cc0b89bacff581b88458a4530d45df8a5dc2b243de7f311330356ab6e1  build/eco2/final.def

The GDS differs only in its time stamps, and KLayout's layout comparison
finds its content equal. The sign-off runs above therefore stand for the RTL
with the new assertion. The whole sign-off was also run again on it, from an
empty build folder (see Whole sign-off with the strip enable check below).

``make check-eco2-faults`` at 756eb19 applied survivor 9's change as
``tests/cases/eco2_enable_held.patch``::

    none: passes the workload run in 40 s
    enable_held: fails the workload run on a_enabled_bank_read in 36 s
      [147000] %Error: gather.sv:95: Assertion failed in reproj_tb.dut.u_gather.g_check[14].a_enabled_bank_read: 'assert' failed.

Every earlier fault patch still failed on its own assertion at its recorded
time. Sign-off's design, bench, coverage and mutant groups on the RTL with
the new assertion (``--only lock,design,bench,coverage,mutants``, sign-off
1.6d) ended::

    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 222 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 RTL
     - with ``a_enabled_bank_read``
   * - lines covered
     - 887 of 887
     - 890 of 890
   * - branches covered
     - 392 of 396
     - 394 of 398
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20

The mutant check simulates without assertions, so survivor 9 still counts
as a survivor there, and ``a_enabled_bank_read`` in the fault run above is
the check that sees it. The four-state reset check passes on the new RTL
with 510 samples, none unknown.

Whole sign-off with the strip enable check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit 3eb1835, on a new machine with an empty build
folder (92 minutes on 15 CPUs), built all three levels again from the
committed files and ended::

    SIGNOFF PASS reproj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reproj_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS reproj_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release 1.2 level of that run includes the rtl group (7 of 7) and the
mutant group on the RTL with ``a_enabled_bank_read``. Its figures are those
of the table above: lines 890 of 890, branches 394 of 398, mutants 28 of 30
and 19 of 20, survivors 9, 16 and 102. Its ``build/eco2/synth.v`` and
``final.def`` have the SHA-256 sums given above. Its power (44.21 mW), setup
slack (+37.9 ps) and hold slack (+11.0 ps) equal those in
``runs/signoff.csv``. The hand-off views were made again at all three levels.
Of the own checks, only check-rc failed, as before: 4, 4 and 3 of the worst
1,000 endpoints are over 37.7 ps, the largest +52.4 ps at
``u_gather.top_left[20]`` on release 1.1 and 1.2. So ``make signoff`` exited
non-zero. The run was made without ``--record``, and ``runs/signoff.csv`` is
unchanged. Its record group therefore ran and passed at each level (17 of 17
items at the frozen level), comparing the figures with that file. That group
is the one more passed than in the record runs above, where it is not
applicable.

``make check-cases`` on the same build (4 minutes) saw each of its 15 bad
inputs fail as it must, the double-spaced net estimate of ``no_such_net``
included, and each of the five fault patches of ``make check-eco2-faults``
fail on its own assertion, while the copy without a fault passed. No layout
stage was redone.
