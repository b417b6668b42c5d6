Clock trees
===========

The block has two clocks. ``clk`` (943 ps) enters at the south-centre pin
and clocks about 6,500 flops, 21 clock gates and the 22 SRAM macros.
``ring_clk`` (10 ns) enters at the north centre and clocks the register ring,
1,348 flops behind three clock gates of its own. Both trees are built by the
tree builder in ``flow/cts.tcl`` from the listed clock cells
(``flow/tech/clock_cells.txt``), and only those cells drive clock nets; the
stage stops on any other. Port registers, the per-macro address registers and
the window register are not behind clock gates, as the RTL has them.

Estimates before routing take the clock wires at the clock figures of the
fitted layer RC (30.3 ohm/um and 0.250 fF/um of Steiner length), which
include the 1.57 times longer route that clock nets take. The trees are built
with a skew limit of 30 ps, because the builder otherwise spends skew on
timing, and with BUFx24 at the roots.

Register trees
--------------

The macro clock pins are disconnected while the register trees are built.
Left on the clock, the builder would balance them as sinks like the
registers, while the macros want their clock ahead of the registers that feed
them.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - latency at SS (ps)
     - tree skew (ps)
     - slowest edge at a register (ps)
   * - ``clk``
     - 6,484
     - 331
     - 7 to 8
     - 296.1 to 325.8
     - 29.7
     - 55.3
   * - ``ring_clk``
     - 1,348
     - 90
     - 5 to 6
     - 232.3 to 234.8
     - 2.5
     - 27.6

The figures are the tree builder's at the clock tree stage of the frozen
layout recorded in Sixth full pass, as its clean build prints them. The
``clk`` tree uses 29.7 ps of the 30 ps skew limit, and the builder expects
routing to add up to 20.6 ps more. Sign-off reads 39.8 ps of clock skew on
the routed layout of that run.

Sign-off puts the mean ``clk`` arrival at 308.4 ps at SS on that layout
(295.2 ps on Fifth full pass), against the 300 ps planned. It is made of
about 25 ps of port input path (the BUFx4 driving cell of the constraints
and the wire to the root), about 95 ps through the root BUFx24 and the
trunk to the second level, and about 30 to 40 ps for each level below,
where the branches divide only two or three ways and most buffers repeat
a wire. A clock gate takes the place of a buffer level and does not add
one (run record Clock insertion).

Clusters are limited to 30 sinks (``clock_cluster_size``). Left to its own
clusters, the builder let them grow to 64 sinks on one placement and took a
ninth level, which put the mean arrival at 374 ps, against 295 ps on a
placement next to it. Clusters of 30 gave about 290 ps at the tree stage on
both.

A gated clock of ten registers or fewer can be left without a buffer of its
own. The stage checks every gate output after the tree and inserts a buffer
where none stands. No gate of the present netlist needed one.

Macro clocks
------------

Each fakeram needs 50 ps of hold on its address, enable and data pins at
every corner, because its only timing view is typical. The macro clocks are
therefore taken ahead of the registers that feed them, which gives that hold
without delay cells and gives the read path the same time.

Each half of a strip row (five macros) and the staging pair get a tree of
their own, built by the tree builder from a root buffer (BUFx12f) amid their
clock pins. A root is fed from a net of the ``clk`` register tree ahead of
every clock gate, through a chain of feeder buffers (BUFx12f, one every
90 um) from beside the tapped pin to the root, so the register tree takes no
long wire. The candidate nets are those whose arrival, with about 25 ps for
each feeder, comes nearest the target, which is 50 ps (``macro_clock_lead``)
ahead of the mean arrival of the registers that feed the group. Each is
tried, the latest that brings the group no more than 8 ps late is kept, and
single BUFx4 buffers ahead of the root make up an early arrival while each
brings it nearer the target.

.. list-table::
   :header-rows: 1

   * - group
     - own tree at SS (ps)
     - tap
     - feeder and delay buffers
     - lead over the feeding registers at SS (ps)
   * - staging pair
     - 106
     - ``clknet_leaf_0_clk``
     - 1 and 0
     - 51
   * - north, west half
     - 138
     - ``clknet_0_clk``
     - 3 and 0
     - 38 to 47
   * - north, east half
     - 118
     - the ``clk`` port
     - 5 and 0
     - 45 to 52
   * - south, west half
     - 106
     - ``clknet_1_0__f_clk``
     - 2 and 0
     - 43 to 52
   * - south, east half
     - 105
     - ``clknet_0_clk``
     - 2 and 3
     - 47 to 52

These are estimates at the clock tree stage of the layout recorded in Sixth
full pass, and rest on the typical-only macro views. On the layout of Fifth
full pass the north half rows led their registers by only 3 to 18 ps: their
feed from the ``clk`` port to the root amid the macros takes about 250 ps,
because each feeder stage is bound by its wire, and that register tree left
no tap early enough. On Sixth full pass the north-west group found a tap on
the trunk and every group comes within 13 ps of the 50 ps lead, but nothing
in the flow secures that, and hold repair pads the macro inputs wherever the
lead falls short. A whole row from one root took 140 to 175 ps on its own, slower still. The
taps are looked for only ahead of the clock gates, because a macro behind a
gate would be clocked only while its unit is enabled.

On the routed layout of Sixth full pass, with sign-off's extraction, every
macro leads its registers by 2 to 14 ps more at SS than the tree builder
prints (Project checks, Macro clocks). To find where the difference arises,
the tree stage was timed again once all five groups stood and again after
its repair, and the tree and routed databases were timed at SS alone on the
same estimated wires:

.. list-table::
   :header-rows: 1

   * - step
     - change of lead (ps)
   * - feeder chains hung after the register mean was taken
     - +0.9 to +6.7
   * - repair and detailed placement after the tree
     - -1.0 to +0.1
   * - each macro's own registers in place of its group's
     - -2.3 to +2.2
   * - routing and the hold repair after it, on estimated wires
     - -0.1 to +0.1
   * - sign-off's extraction in place of the estimate
     - +0.1 to +6.6

The builder takes the mean of a group's registers before it hangs that
group's feeder chain, and the groups hung later load the register tree too.
Their chains hang on trunk nets (``clknet_0_clk``, ``clknet_1_0__f_clk``) and
on the ``clk`` port itself, so the registers behind those nets move later by
more than the macros do. The printed leads are therefore low by up to 7 ps,
and the lead that the layout keeps is set only once every group stands.

Port registers
--------------

Port budgets count from the mean clock arrival at the registers, so the
registers at the ports must stay near that mean. Sign-off holds them within
5% of the period of it (47.2 ps for ``clk`` in ``func``). The stage reports
the farthest one.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - mean arrival of all registers (ps)
     - farthest port register from it (ps)
   * - ``clk``
     - slow
     - 136
     - 313.8
     - 14.8
   * - ``clk``
     - fast
     - 136
     - 200.5
     - 7.9
   * - ``ring_clk``
     - slow
     - 494
     - 227.3
     - 1.7
   * - ``ring_clk``
     - fast
     - 494
     - 144.6
     - 4.4

These are the tree stage's figures on the frozen layout of Sixth full pass.
On the routed layout sign-off reads 23.6 ps of port skew, against the 47.2 ps
allowed.

Repair after the tree
---------------------

Once the trees stand, ``::clock_tree_built`` is set and the constraints are
read again, so that the port delays follow the tree. Before the tree, each
clock gate enable is held to 833 ps from the ``clk`` registers and the
``clk`` input ports, the period less the 110 ps by which the tree clocks the
gates ahead of the registers. The ring ports are left out, because from them
the bound would replace their 5 ns budget. That bound is dropped here,
because with propagated clocks the gate check itself counts the lead. From
here the functional mode holds scan off as sign-off does, and the shift mode
(``constraints/shift.sdc``) is loaded as a second pair of scenes by
``flow/shift_mode.tcl``. Setup is repaired in the functional mode toward a
65 ps margin, the stage margin of the specification (section Timing
budgets), on the cells of failing paths only, so that slack which paths had
at placement is not given away for area. Hold is then repaired in both
modes at once with a 5 ps margin, which covers the skew that routing adds to
the tree. Most of the hold cells go on scan paths, where a flop's output
runs straight to its neighbour's scan input.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold cells added
   * - clock tree, before repair
     - 73.0
     - -35.9
     - 0
   * - clock tree, after repair
     -
     - 5.8
     - 2,669
   * - global route, before repair
     - 90.2
     - -4.8
     - 0
   * - global route, after repair
     -
     - 8.0
     - 288
   * - routed and extracted, before the hold ECO
     -
     - 2.4
     - 0
   * - routed and extracted, after the hold ECO
     - 63.8
     - 12.0
     - 532, and 40 resized

Setup figures are those of the functional mode at the slow corner, on
estimated wires up to global routing and on the layout tool's extraction
after it, in the layout recorded in Fifth full pass. The hold figures after
repair include the shift mode. At global routing hold is repaired to
an 8 ps margin, which keeps hold at the routed block for the chip level, and
only the ends under that margin are padded. Padding every end that met the
margin as well added about 2,000 delay cells to scan paths that the tree
stage had padded already.

The estimated clock wires differ from the extracted tree by up to 15 ps
between neighbouring branches, which left scan paths between units just
under their hold margin at the fast corner. A last repair
(``flow/eco_hold.tcl``) therefore extracts the routed layout, pads every end
under 12 ps, places only the new and resized cells, and routes their nets
again. The layout tool's extraction reads hold about 6 ps better than
sign-off's, which the 12 ps allow for.

Macro clock gates from release 1.2
----------------------------------

Release 1.2 is release 1.1 with one change, made as an engineering change on
its routed layout. Each of the 22 macros gets a clock gate of its own between
``clk`` and its clock pin, so a macro is clocked only in the cycles in which
it is read or written. The gate is an ``ICGx8DC_ASAP7_75t_L`` in the wrapper
``macro_clock_gate``, instance ``u_gate.u_icg`` of each macro wrapper.

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - enable
   * - ``u_strip.g_bank[m].u_ram.u_gate.u_icg``
     - 20
     - the bank's registered ``enable``, which the macro samples on ``ce_in``
   * - ``u_staging.g_bank[b].u_ram.u_gate.u_icg``
     - 2
     - ``write_here || read_here``, the macro's ``ce_in``

The gate's enable is the macro's ``ce_in`` net itself, so the gate is open
in exactly the cycles whose edge the macro would act on, and the layout can
take the enable from that net at the macro's pin. Each gate drives one
macro clock pin of 25 fF and nothing else. An ``ICGx2`` gives an 88 ps edge
there at TT, over the 60 ps slew limit on clock pins, while the
``ICGx8DC`` gives about 24 ps. Its delay of about 38 ps at SS adds to the
macro's clock arrival behind the macro trees of Macro clocks.

The layout stage of the change (``flow/eco2.tcl``) puts each gate in the
place of the leaf buffer that drove its macro's clock pin. With the gates in
and the group trees as they were, the macros arrived from 2.2 ps earlier to
9.5 ps later than in release 1.1 at SS, by the placement estimate. The stage
then trims each group tree one step at a time. A step takes out the root or
a delay buffer, or sizes one buffer a step up or down, and the step that
leaves the group's worst macro nearest its release 1.1 arrival at SS and FF
is kept. A feeder is taken out only where no such step helps, because the
estimate reads the longer wire that it leaves slower than extraction does.
The first feeder keeps its size, because its input loads a register tree
net, and a buffer is sized up only where the larger cell fits in its
place. The stage stops when every macro of the group is within 4 ps, or
when no step gains 0.5 ps.

The north-east half is fed from the ``clk`` port and its root has no room
for a larger cell. Its feeders stand 90 um apart, a spacing chosen for the
tree stage, and with one of the five taken out the chain is a few
picoseconds faster, which is about what the gates add.

Each gate is first put beside its macro's clock pin, off the macro's halo.
The rows there hold the macro's own address and control registers and the
hold buffers on its inputs, which the frozen placement keeps in place, and
the legalizer found no free site nearer. It put 20 gates on the sites that
the leaf buffers had left, about 30 um from the pins. The gates of strip
banks 0 and 10 were then moved 66 and 56 um toward their group root,
because their macros came out of step with the rest of the group.

.. list-table::
   :header-rows: 1

   * - group
     - change to the group tree
     - lead change at SS / TT / FF (ps)
     - largest clock-pin slew, release 1.1 and 1.2 (ps)
   * - staging pair
     - both leaf buffers removed
     - -4.1 to -3.7 / -1.2 to -0.7 / +0.5 to +1.0
     - 21.4 and 32.7
   * - north, west half
     - five leaf buffers removed, root from BUFx12f to BUFx16f
     - -4.1 to +2.1 / -2.6 to +3.7 / -2.5 to +3.5
     - 37.0 and 52.5
   * - north, east half
     - five leaf buffers and ``macro_clock_north_east_feed2`` removed
     - +1.5 to +6.3 / +2.0 to +6.5 / +1.9 to +6.1
     - 37.4 and 49.0
   * - south, west half
     - five leaf buffers removed, root from BUFx12f to BUFx16f
     - -0.6 to +2.8 / +0.2 to +3.8 / +0.1 to +3.3
     - 37.8 and 50.9
   * - south, east half
     - five leaf buffers removed, ``macro_clock_south_east_feed1`` from
       BUFx12f to BUFx16f, ``macro_clock_south_east_delay1`` from BUFx4 to
       BUFx6f
     - -2.0 to +1.2 / +0.5 to +4.0 / +0.7 to +4.5
     - 40.3 and 48.8

The tree changes come from the layout stage report of release 1.2. The
leads and slews are those of ``make eco2-macro-clocks`` in the whole run of
``make signoff`` recorded in Macro clock gates, on sign-off's extraction of
both layouts. A positive change is a larger lead, that is, an earlier macro
clock. Every change lies within the 8 ps that the check allows, and every
slew is under the 60 ps limit. Most gates drive about 30 um of wire to their
pins, so the slews are above the 24 ps of a gate right beside its pin. The
macro views are typical-only, so every lead here is an estimate.

The gates keep to the clocking rules of the specification (Reprojection
engine, Resets, and Clocks, test and power) as follows.

- Every other gate is open while its domain is in reset, so that every
  register with a reset sees a clock edge. A macro holds no register, so its
  gate follows ``ce_in`` alone and is not opened by ``core_reset``. The strip
  enables are cleared in reset and the staging FIFO neither pushes nor pops,
  so the macro clocks stop during a core reset.
- The per-macro address and control registers, the port registers and the
  window register stay on the ungated clock. Only the macros are behind the
  new gates.
- ``scan_en`` drives the test enable, as for every other gate, so all macro
  clocks run in ``shift``.

A gated macro keeps its last read data until its next access, where the
macro model gives unknown data in every cycle without ``ce_in``. A unit that
used a macro's data one cycle late would therefore pass every testbench run
on the gated design. Assertions in the RTL check the gates and the units that
read the macros (Verification, Release 1.2 assertions).
