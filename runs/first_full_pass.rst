First full pass
===============

The first layout to go through clock trees, routing, fill and the GDS merge,
and the first whole sign-off run on it. The layout was built by
``make final`` at commit 6358b7c and signed off with
``signoff run signoff/reproj.toml --out build/signoff/full``.

Stages
------

Setup figures are those of the functional mode at the slow corner, hold
figures the worst of both modes and both corners. Up to global routing they
rest on estimated wires, and after routing on the extraction of the final
stage. Area is that of cells, taps and macros, and the cell count (macros
included) leaves out taps and fill. In ``runs.csv`` the sign-off row gives
the sign-off's own area, without taps, and the worst setup of either mode.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
     - area (um\ :sup:`2`)
     - cells
   * - synthesis
     - 37
     -
     -
     -
     -
     -
     -
   * - floorplan to placement
     - 43
     - 131.5 (ideal clocks)
     -
     -
     -
     - 77,990
     - 43,325
   * - clock trees and repair
     - 53
     - 81.7
     - 6.6
     -
     -
     - 78,280
     - 46,482
   * - global route and repair
     - 24
     - 53.6
     - 8.5
     - 0
     -
     - 78,437
     - 48,423
   * - fill and detailed route
     - 18
     -
     -
     -
     - 0
     -
     -
   * - final views, extracted
     - 11
     - 62.7
     - 7.7
     - 0
     - 0
     - 78,437
     - 48,423
   * - GDS merge
     - 20
     -
     -
     -
     -
     -
     -

TNS was 0 at every stage. Global routing used 3.6% of the routing
resources, and its tightest gcell was filled to 84% of what detailed
routing can take. The detailed router cleared its 2,990 first-pass
violations in five rounds (6 s on eight threads).

Before the run
--------------

Three faults were found and fixed in the flow before the whole run, from
the router and from a sign-off run limited to slack, clocks and electrical
checks (``build/signoff/pd_check1``).

The router found no access to any of the 2,294 macro pins. The macros were
placed flush with the core edge without regard to the M4 tracks, and with
the rows on the 0.27 um grid no flush position puts the flipped south
macros' pins on a track. The core edge of the macro rows now lies 1.088 um
inside the die, the rows start on the grid just outside it, and the north
row and the staging pair are brought onto the track grid (Floorplan, section
Outline). The router then left 8 spacing violations on M4 where two groups
stand back to back 0.028 um apart, under the wide-metal spacing of 0.072 um
that the macros' full obstructions need. The macro pitch now includes that
spacing.

The limited sign-off run reported::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: isp_valid, pose_ready, scan_in[0], scan_in[3], scan_in[6]
    fail hold/shift/SS: -0.060609 ns (at least 0), scan_in[6] to u_strip.g_bank[16].address[1]$_DFF_P_/SI; 3 of 16904 endpoints miss

Placement repair now puts a buffer at every port. The scan-in paths are
cut in the functional constraints, so no repair had seen them. The stages
from the clock trees on load the shift mode as a second pair of scenes and
repair hold in both modes.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - unreachable macro pins
     - 2,294
     - 0
   * - router violations left
     - 8
     - 0
   * - ports without a buffer
     - 5
     - 0
   * - shift-mode hold at SS
     - -60.6 ps
     - met

Sign-off
--------

The whole run took 73 minutes with four jobs, most of them in the DRC deck
on 306 windows of 10 um. It ended::

    SIGNOFF FAIL reproj (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

and failed on these items::

    fail output_setup/shift/SS: -1.4292 ns (at least 0), rst_n to pose_ready; 1 of 47 endpoints miss, by 1.429 ns in all
    fail output_setup/shift/TT: -1.3264 ns (at least 0), rst_n to pose_ready; 1 of 47 endpoints miss, by 1.326 ns in all
    fail output_setup/shift/FF: -1.2677 ns (at least 0), rst_n to pose_ready; 1 of 47 endpoints miss, by 1.268 ns in all
    error run: runs/signoff.csv has no row for reproj: run once with --record, and commit it

The shift-mode miss is one path of the constraints, not of the layout. The
reset ports are bounded to one core period (943 ps), and in the shift mode
``pose_ready`` has an output budget of 2 ns, so the path from ``rst_n`` has
a required time of -1,057 ps whatever its delay (372 ps here). The same path
meets its bound in the functional mode with 194 ps to spare. It needs a
bound in the shift constraints that fits that mode's budgets, with its
reason, and no change of the layout. The record item fails because
``runs/signoff.csv`` did not exist yet. It was written afterwards by a run
with ``--record`` on the placement and timing groups
(``build/signoff/record1``).

Every other check passed. The main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, SS / TT / FF
     - 64.9 / 129.3 / 161.5 ps
   * - hold slack, both modes, SS / TT / FF
     - 20.9 / 12.5 / 6.6 ps
   * - clock latency of ``clk`` at SS, skew, port skew
     - 320 ps, 27.7 ps, 18.7 ps
   * - slowest clock edge at a register (TT)
     - 34.3 ps
   * - router violations, DRC violations, LVS
     - 0, 0, passed
   * - static IR drop, VDD / VSS
     - 0.87% / 0.99% (6.9 mV)
   * - power at TT on the workload, of which macros
     - 100.5 mW, 91.3 mW
   * - placed cells, cell area, utilization
     - 48,401, 7,219.5 um\ :sup:`2`, 53.0%
   * - wire length, vias
     - 418,080 um, 436,631

Setup slack after routing is 65 ps at SS against the 62.7 ps that the flow's
own extraction gave, so the flow's figure held within 2.2 ps. Every path
that touches a fakeram rests on its typical-only view, so the slack figures
are estimates there.

After the run
-------------

The constraints now bound the reset pins by the ``clk`` period of each
mode. The layout was rebuilt from synthesis with that change and the
frozen outline, and the slack, clocks and electrical groups run again
(``build/signoff/after_fix``). All three pass.

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - after the constraint change
   * - shift-mode setup at SS, ``rst_n`` to ``pose_ready`` the worst
     - -1,429.2 ps
     - +761.0 ps
   * - functional setup at SS
     - 64.9 ps
     - 65.0 ps
   * - hold, worst of both modes
     - 6.6 ps
     - 7.7 ps
   * - clock latency, skew, port skew
     - 320, 27.7, 18.7 ps
     - 317, 24.1, 13.2 ps

The other groups were not run again on the rebuilt layout.

Not checked or open
-------------------

The DRC deck ran on 306 of the 1,530 windows of the die, and 141,166 markers
in 17 rules that stock blocks also break were not judged. The macros are
black boxes in DRC and LVS. The IR drop was computed with the supply fed at
all of its M8 and M9 block pins, since the configuration names no bump
points yet; a bump plan on M9 is proposed to the configuration's owner
(section Power feed below). The macro clocks lead their registers by 12 to
43 ps rather than the 50 ps planned (Clock trees, section Macro clocks), and
the ``clk`` insertion is about 320 ps against 300 planned.

Power feed
----------

The grid carries the supply on M8 and M9 straps 1.6 um wide at a pitch of
21.6 um for each net, VDD and VSS alternating every 10.8 um on M9. The
bump plan put to the configuration (``flow/bumps.py``) gives each rail a
square grid of bumps at a pitch of 43.2 um, two strap pitches, every bump
centred on an M9 strap of its own net. The VSS grid is offset by half a
pitch in y and onto the nearest VSS strap in x, 32.4 um from the VDD
columns. A bump is taken as a 16 um pad that feeds its strap at three points
7 um apart. On this layout that is 80 VDD and 70 VSS bumps. A run of the ir
check with these sources in a copy of the configuration
(``build/signoff/ir_bumps``) gave:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
   * - all M8 and M9 block pins (whole run)
     - 0.87%
     - 0.99%
   * - bumps at 43.2 um, three points each
     - 1.01%
     - 1.71% (12.0 mV)

Both stay within the 3% of the specification. VSS drops more because its
grid has one column fewer and its outer columns stand 30 to 50 um from the
east and west edges.
