Release 1.2
===========

Release 1.2 is commit 1e1eaa7: release 1.1 with a clock gate in front of
every SRAM macro, made as an engineering change on the routed layout of
release 1.1 (run record Macro clock gates). Its layouts were built from an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone at commit b24b6ca. The commits from there to 1e1eaa7 changed a
document of the tools and ``runs/signoff.csv``, which the record run had
written, so the build folder stood for 1e1eaa7. The release run was then
made in the same clone::

    signoff run signoff/reproj_eco2.toml --release --out build/signoff/release_1_2

It ended::

    PASS  frozen       6 of 6 items passed, 210 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reproj_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found the main figures within 2% of ``runs/signoff.csv``.
The release runs of the frozen layout and of release 1.1 were not repeated.
Their whole runs in the same ``make signoff`` ended in SIGNOFF PASS, 28 and
29 passed, with the figures already recorded for them.

The hand-off views of release 1.2 were made in the same clone at 1e1eaa7
(``make eco2-handoff``), checked (``check-handoff``) and compared with the
flat block (``make handoff-compare``), which agree within 6.1 ps on every
port group (Integration notes, Comparison with sign-off). ``make
check-cases`` on the same build folder saw every own check fail on its bad
input and every release 1.2 assertion fail on its fault patch.

What is signed off and what is not
----------------------------------

Sign-off passes at every check it makes on all three levels, and each
change meets its goals. The block is not signed off, because the slack part
of the layer RC target is missed on all three layouts and stands in
``signoff/pending`` with its cause (run record Layer RC at the compositor).
The port skew of release 1.2, 23.54 ps, is within its goal of 23.6 ps but
0.04 ps above release 1.1's 23.50 ps. Power, IR drop, the macro clock leads
and every path through a macro rest on the typical-only SRAM views and are
estimates.
