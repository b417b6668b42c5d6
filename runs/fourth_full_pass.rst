Fourth full pass
================

The layout of commit 8175755, built by ``make final`` from an empty build
folder, was copied aside and signed off whole with ``signoff run
signoff/reproj.toml -D layout=build/reproj_s3 -j 8 --record --out
build/signoff/record3``. It differs from the third full pass in the hold
repair on the global routes alone.

Hold repair at global route
---------------------------

In the third full pass the hold repair on the global routes added 2,050
delay cells, though it found only 6 ends that missed its 3 ps margin. The
layout tool's repair also keeps slack in hand at ends that meet the margin,
and so padded about 2,000 scan paths that the tree stage had padded
already. Two trials changed only that stage:

.. list-table::
   :header-rows: 1

   * - run
     - hold repair at global route
     - delay cells added there
     - sign-off setup (ps)
     - sign-off hold (ps)
   * - third full pass
     - 3 ps margin, slack kept in hand
     - 2,050
     - +50.4
     - +6.7
   * - hmo
     - 3 ps margin, misses only
     - 21
     - +59.7
     - +3.5
   * - hmo8
     - 8 ps margin, misses only
     - 206
     - +59.8
     - +6.2

Two more trials gained nothing. A 10 ps margin at the tree stage (in place
of 5 ps) added 314 more delay cells there and 267 fewer at global route.
Padding only the misses at the tree stage as well added 1,871 cells there
and 1,000 at global route, 76 fewer in all than hmo8, with the same area.
The 8 ps margin on the misses alone at global route was kept
(``-hold_missed_only`` in ``tools/layout_options.tcl``). It keeps about 6 ps
of hold at the routed block, room for the few ps by which flat timing at
the chip level can read hold inside a block worse than the block alone, and
gives back the setup that the extra delay cells had cost.

Sign-off
--------

The whole run took 39 minutes with eight jobs and ended::

    SIGNOFF PASS reproj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv``. Power and drop rest on
the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - third full pass
     - fourth full pass
   * - setup WNS, functional mode, SS
     - +50.4 ps
     - +59.8 ps
   * - setup WNS, shift mode, SS
     - +767.4 ps
     - +768.6 ps
   * - hold WNS, worst mode and corner
     - +6.7 ps
     - +6.2 ps
   * - mean clock arrival of ``clk`` at SS
     - 361 ps
     - 360 ps
   * - clock skew, port-register skew
     - 26.0 ps, 12.7 ps
     - 28.1 ps, 13.1 ps
   * - static IR drop, fed at the bumps
     - 1.98%
     - 1.98% (13.9 mV)
   * - power at TT
     - 100.3 mW
     - 100.2 mW
   * - cells placed, standard-cell area
     - 48,826, 7,300 um2
     - 46,982, 7,143 um2
   * - DRC violations
     - 0
     - 0

The project's own checks ran on the same layout and sign-off output
(``BUILD=build/reproj_s3 SIGNOFF_OUT=build/signoff/record3``). Scan shift,
SLVT share (4.31% of logic cells), barred cells, clock cells, outline, the
four-state reset check and the stage margins (worst loss 95.1, 44.5 and
20.9 ps) passed. The layer-RC check failed on its slack part as before::

    3512 nets over 20 um: median capacitance error +5.6% (estimated against extracted), median absolute error 19.1%
    worst 1000 endpoints: slack difference median +3.5 ps, largest -47.2 ps at u_strip.g_bank[1].enable$_DFF_P_/D, limit 37.7 ps
    FAIL 10 of 1000 endpoints differ by more than 37.7 ps

The hand-off views were built on the same layout (``make handoff
handoff-compare``), and their comparison with the flat block is in the
integration notes. The route-stage loss rose from 2.9 to 20.9 ps, at
``u_strip.g_bank[3].address[3]``, still within its 25 ps margin. Its cause
was not analysed.
