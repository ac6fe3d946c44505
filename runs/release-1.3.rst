Release 1.3
===========

Release 1.3 is commit 4af3f90, the metal-only change eco1 of both levels of release 1.2.1, on the changed layouts
eco1-route-13 (base) and eco1-seg16-10 (derivative) (runs/eco1.rst). It is the last commit that changes a build
input: it adds the figures of signoff-14 and signoff-16 to runs/signoff.csv, which the sign-off command's ``record``
check reads, and changes nothing else against dd12b21, on which signoff-16 ran (runs/signoff-14.rst). The commits
after it change documents and records only.

Release runs
------------

The release runs ran in the clone in which signoff-14 and signoff-16 had built both levels from an empty build
folder, brought to 4af3f90, whose build inputs are those of dd12b21. Before them, the base had been built again from
its floorplan on that clone, because a call of ``make`` with another thread count changed the commands that the
stages hash, and the derivative likewise before release-8. The router's thread count is pinned in flow/common.tcl,
so each rebuilt final DEF passed the start check against release 1.2.1's SHA-256, and the changed DEFs were those of
the sign-off runs (base 96062ad5...).

``signoff run signoff/color_corrector_eco1.toml --release -j 6`` and ``signoff run
signoff/color_corrector_seg16_eco1.toml --release -j 6`` ran once each, one after the other, beside CI and other
runs. The verdicts, as printed::

@@RELEASE_LINES@@

Hand-off
--------

``make eco1-handoff`` and ``make LEVEL=color_corrector_seg16 eco1-handoff`` built each level's folder from the changed
database and the change's sign-off run, with the spare list without the used spares (2,713 and 2,932 cells), the
patch table and the mask layers, and ran the view and supply deck checks::

@@HANDOFF_LINES@@
