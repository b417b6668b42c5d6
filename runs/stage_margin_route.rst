Route margin at the global-route estimate
=========================================

The route stage repairs setup on the estimate from the global routes
(``flow/global_route.tcl``), and no later stage repairs setup. The margin
check timed that stage on ``final.odb`` with the layout tool's own
extraction of the detailed routes, so it compared two extractions of the
same wires and never saw what the global-route estimate leaves out. The
specification's routing margin of 25 ps likewise counted only the OCV
difference to sign-off. The capacitance half of the layer RC check judged
the signed median of the per-net errors, which shows only the bias and can
be zero at any scatter.

The route stage of ``check_margins.tcl`` now reads ``9_global_route.odb``
and times it with the estimate from its global routes, the routing margin
is 65 ps (20 OCV + 38 RC difference, as after the tree), and ``check_rc.py``
judges the median of the absolute capacitance errors (commits cdb6e51 and
7216dfc). The frozen flow is unchanged and still repairs with 25 ps.

Runs
----

The checks read the build folder of a whole ``make signoff`` at commit
a413980: the frozen layout and its sign-off run, and the layouts of release
1.1 and 1.2 with theirs. The recipe lines of ``make check-margins`` and
``make check-rc`` were run by hand on that folder, the layout tool pinned to
three CPUs, and wrote into a separate check folder. ``$BUILD`` and
``$SIGNOFF`` stand for a layout's build folder and its sign-off output
folder::

    CHECK_LAYOUT=$BUILD/9_global_route.odb CHECK_STAGE=route CHECK_OUTPUT=margins/route.txt \
      PNR scripts/check_margins.tcl
    python3 scripts/check_margins.py $SIGNOFF/timing/func/SS/sta.tsv \
      placement:100:margins/placement.txt tree:65:margins/tree.txt route:65:margins/route.txt
    CHECK_LAYOUT=$BUILD/final.odb CHECK_OUT=rc CHECK_SPEF=$SIGNOFF/parasitics/SS.spef PNR scripts/check_rc.tcl
    python3 scripts/check_rc.py rc 943

The route stage took about 5 s. Its worst slack, 108.2 ps at
``u_coord.u_divide.y_part_13[56]``, is the figure that the detailed routing
stage prints for the same database before it starts. The layout tool keeps
the global routes in its own part of the database that it writes. Read
without that part, it rebuilds them from the route guides alone, which gave
the same 108.2 ps, and with the guides removed too it stopped with an error
(Log excerpts, Global routes of a saved database). The check therefore
requires the guides of every net that needs a route. On ``8_cts.odb`` it
fails::

    FAIL 47557 nets of $BUILD/8_cts.odb have no global route, first _0001_ _0002_ _0003_

Route-stage loss
----------------

On the frozen layout::

    sign-off: 16950 endpoints, worst 69.5 ps, 1000th 211.7 ps
    stage       margin  matched   median      95%    worst  over  worst endpoint
    placement      100     1000     21.4     46.9     97.4     0  u_gather.top_left[20]$_DFF_P_/D
    tree            65     1000      5.6     22.3     55.6     0  u_coord.u_divide.y_part_13[56]$_DFF_P_/D
    route           65     1000     12.1     32.2     59.2     0  u_gather.top_left[20]$_DFF_P_/D
    check_margins: PASS

.. list-table::
   :header-rows: 1

   * - route stage of the check
     - margin (ps)
     - median loss (ps)
     - worst loss (ps)
     - over 25 ps
     - over 65 ps
   * - ``final.odb``, the layout tool's extraction (before)
     - 25
     - -7.2
     - 17.2 at ``u_setup.discard_taken[2]``
     - 0
     - 0
   * - ``9_global_route.odb``, global-route estimate (after)
     - 65
     - 12.1
     - 59.2 at ``u_gather.top_left[20]``
     - 101
     - 0

The endpoints that lose most are window registers of the gather and
registers of the slice setup and the strip control. The estimate from the
global routes is optimistic on them by 45 to 59 ps, while the layout tool's
extraction of the detailed routes gives them 8 to 20 ps less slack than
sign-off's:

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off slack (ps)
     - global routes (ps)
     - loss (ps)
     - loss, before (ps)
   * - ``u_gather.top_left[20]``
     - 196.5
     - 255.8
     - 59.2
     - -16.1
   * - ``u_gather.top_left[5]``
     - 210.0
     - 263.6
     - 53.6
     - -19.9
   * - ``u_setup.slot[15]``
     - 190.1
     - 239.0
     - 48.9
     - -8.3
   * - ``u_strip.g_bank[9].enable``
     - 206.4
     - 253.5
     - 47.0
     - -7.9
   * - ``u_setup.base[18]``
     - 137.9
     - 183.2
     - 45.4
     - -12.4

The loss is within the derived 65 ps, and one endpoint is above the bare
sum of 57.7 ps. It exceeds the 25 ps that the frozen flow repairs with at
101 of the 1,000 endpoints, but setup repair on the global routes found no
endpoint below either margin on this layout, so the 25 ps setting cost
nothing here. The figures rest on the typical-only SRAM views and are
estimates.

Capacitance error
-----------------

On the frozen layout::

    4098 nets over 20 um: median absolute capacitance error 19.1% (estimated against extracted), signed median +9.3%
    FAIL median absolute capacitance error 19.1% is over 10%, 2991 of 4098 nets are off by more
    worst 1000 endpoints: slack difference median +5.5 ps, largest +51.2 ps at u_gather.top_left[20]$_DFF_P_/D, limit 37.7 ps
    FAIL 4 of 1000 endpoints differ by more than 37.7 ps

.. list-table::
   :header-rows: 1

   * - layout
     - nets over 20 um
     - signed median, judged before
     - absolute median, judged after
     - nets off by more than 10%
     - capacitance half
   * - frozen
     - 4,098
     - +9.3%
     - 19.1%
     - 2,991
     - missed
   * - release 1.1
     - 4,097
     - +9.3%
     - 19.1%
     - 2,992
     - missed
   * - release 1.2
     - 4,116
     - +9.5%
     - 19.2%
     - 3,015
     - missed

The slack half is unchanged, with 4, 4 and 3 endpoints over 37.7 ps. The
capacitance half now fails at every level and joins the slack half in the
layer RC row of ``signoff/pending``. No layout run was made at it, because
the layer fit itself, which knows each net's routed length on every layer,
has a median absolute error of 12.6% (flow library, Wire RC, Present fit).

Not checked
-----------

The make targets themselves were not run, and neither was the whole of
``make check-cases``. Its margin, route-stage, RC, RC scatter and change
stage cases were run from their recipe lines, and each failed with its
expected line::

    margin_route_unrouted: fails as it must
      FAIL 47557 nets of $BUILD/8_cts.odb have no global route, first _0001_ _0002_ _0003_
    rc_scatter: fails as it must
      FAIL median absolute capacitance error 20.0% is over 10%, 4 of 5 nets are off by more

The RC scatter case passes the check as it stood before, whose signed
median there is +2.0%. No layout was built with ``route_setup_margin`` at
65 ps. The route stage was timed in ``func`` at SS only, and the changes
keep their own placement-round stage, which was not run again.
