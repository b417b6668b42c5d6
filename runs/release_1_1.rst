Release 1.1
===========

Release 1.1 is commit b7c2493: the frozen design with the column clamp,
made as an engineering change on its routed layout (run records Sixth full
pass and Column clamp ECO). Its layouts were built from an empty build
folder by ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone. The
change's layout was built again in the same clone after the fault of the
make include that Sixth full pass describes, with the same ``final.def``
SHA-256 (``12db0438…``). The commits up to b7c2493 after that run changed
the make include, run records, documents and ``runs/signoff.csv``, so the
build folder stood for b7c2493. The release run was then made in the same
clone::

    signoff run signoff/reproj_eco1.toml --release --out build/signoff/release_1_1

It ended::

    PASS  frozen       6 of 6 items passed, 209 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reproj_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found the main figures within 2% of ``runs/signoff.csv``.
The frozen layout's own release run was not repeated. Its whole run in
Sixth full pass ended in SIGNOFF PASS, 28 passed.

What is signed off and what is not
----------------------------------

Sign-off passes at every check it makes on both levels, and the change
meets its goals. The block is not signed off, because the slack part of the
layer RC target is missed on both layouts and stands in ``signoff/pending``
with its cause (run record Layer RC at the compositor). Power, IR drop and
every path through a macro rest on the typical-only SRAM views and are
estimates. The chip-level comparison of the hand-off views was not run on
this layout (Integration notes, Comparison with sign-off).
