Release 1.0
===========

Release 1.0 is commit 29f4a9d. Its layout was built from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone (run
record Fifth full pass). That run was made at commit 1a7c447, and the
commits up to 29f4a9d changed only run records, documents and
``signoff/pending``, so the build folder stood for 29f4a9d as well. The
release run was then made in the same clone at 29f4a9d::

    signoff run signoff/reproj.toml --release --out build/signoff/release

It took 19 minutes on 15 CPUs and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reproj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure but the RTL simulation time equals that of the whole run of
Fifth full pass, and the record check found the main figures within 2% of
``runs/signoff.csv``.

Own checks
----------

``make signoff`` ran the project's own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - hand-off views
     - pass, 10 files, 140 ports, 3 timing views
   * - scan shift through all eight chains
     - pass
   * - SLVT share
     - pass, 1.48%
   * - barred cells, clock cells, outline
     - pass
   * - stage margins
     - pass, 92.7, 31.6 and 8.1 ps against 100, 65 and 25 ps
   * - layer RC against extraction
     - fail, 1 of 1,000 endpoints over 37.7 ps (-42.3 ps at
       ``u_comp.frame_in``), median capacitance +9.3% (met)
   * - four-state reset
     - pass

``make check-cases`` was run afterwards on the same build, and every check
failed its bad input as it must.

What is signed off and what is not
----------------------------------

Sign-off passes at every check it makes. The block is not signed off,
because the slack part of the layer RC target is missed and stands in
``signoff/pending`` with its cause (run record Layer RC paths). The north
strip macros are clocked 3 to 18 ps ahead of their registers, short of the
planned 50 ps (Clocking, Macro clocks). Power, IR drop and every path
through a macro rest on the typical-only SRAM views and are estimates. The
chip-level comparison of the hand-off views is not part of ``make signoff``
and was run separately, as the integration notes state.
