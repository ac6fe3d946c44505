Supply landings: the stripe pitch and the grid under it
=======================================================

Release 1.2.1 feeds each rail at the block's landings, where horizontal pad-layer stripes of that rail cross its M9
straps, and the flow's drop stage must stay within 1.8% on both rails of both levels at the timer's default activity
(doc/plan.rst, section Supply landings). The stripe pitch is the coarsest that keeps that rule. We took every pitch
with the widest stripe that the pad layer's rules allow there (2 um of spacing, 3 um between stripes of 12 um and
more, 20 to 80% density in each 100 um window), since a wider stripe feeds more of each strap.

What was run
------------

- ``scripts/landing_trials.tcl`` on copies of the final databases: the flow's drop analysis with the drop stage's
  extraction, fed at every M9 strap and then at the landings of each pitch from ``scripts/landings.py``.
- On route-11 and seg16-8 (release 1.2) as built, with narrow stripes (an eighth of the pitch, 25% density) and with
  the widest legal stripes.
- On route-11 with the grid taken off and built again in place by the flow's grid script (``scripts/grid_ripup.tcl``,
  ``flow/pdn.tcl``) with 8 M9 sets a pair period, the derivative's mesh.
- The base laid out again with that mesh at 25 M5 sets (route-12, commit 3937a7a), its drop stage, and the grid
  rebuilt in place on it at 25, 28, 30 and 32 sets.
- Both levels laid out at 30 sets (route-13 and seg16-10, commit 398ff82 with the spare swap), and the base also at 32
  sets in a scratch build; then ``make ir`` and ``make landing-trials`` on route-13 and seg16-10.

All figures are the drop stage's worst drop at TT in percent of 0.7 V, VDD / VSS.

Release 1.2's grid
------------------

========================== =============== =============== =============== ===============
Feed                       route-11        route-11, 8 M9  seg16-8         Stripes
========================== =============== =============== =============== ===============
every M9 strap             1.67 / 1.76     1.61 / 1.71     1.53 / 1.52
12 um pitch                1.78 / 1.88     1.68 / 1.78     1.61 / 1.58     1.5 um
24 um pitch                2.01 / 2.20     1.82 / 1.99     1.68 / 1.77     3 um
48 um pitch                2.61 / 2.93     2.19 / 2.47     2.16 / 2.12     6 um
10 um pitch                1.70 / 1.81     1.63 / 1.73     1.57 / 1.55     3 um, widest
20 um pitch                1.78 / 1.88     1.66 / 1.79     1.61 / 1.57     8 um, widest
22 um pitch                                1.69 / 1.77     1.61 / 1.62     8.7 um, widest
24 um pitch                                1.71 / 1.86     1.60 / 1.66     9.5 um, widest
32 um pitch                                1.79 / 1.94     1.63 / 1.64     12.6 um, widest
40 um pitch                                1.85 / 1.84     1.72 / 1.76     16 um, widest
========================== =============== =============== =============== ===============

On release 1.2's grid the base misses 1.8% at every legal stripe: the best, 3 um stripes at a 10 um pitch, reads
1.81% on VSS, since the grid itself reads 1.76% fed along every strap. The derivative
passes up to 40 um. The base's own mesh has 4 M9 sets a pair period, half the derivative's; with 8, route-11 passes
up to 22 um with the widest stripes. M9 carries no signal, so the base took the derivative's mesh (commit 3937a7a).

The base laid out again
-----------------------

route-12, the base with the new mesh and everything else as route-11, read 1.61% and 1.87% fed along every strap and
1.72% and 1.91% at 22 um, against 1.61% and 1.71% and 1.69% and 1.77% for route-11 with the same grid rebuilt in
place. The CTS stage's placement differs between the two, and every stage after it. The worst VSS nodes lie at x = 129
to 134 um, y = 100 to 102 um, in the band between the macro rows, and read 13.1 mV of the 13.4 fed along every strap,
so the drop is in the rails and the M5 straps and their stacks to M8, not in the mesh or the landings. The spread
between two draws of one grid, 0.16 points, is larger than the margin that 25 sets leave. The grid rebuilt in place
on route-12:

======= ============== ============== ============== ==============
M5 sets every strap    20 um pitch    22 um pitch    32 um pitch
======= ============== ============== ============== ==============
25      1.61 / 1.87    1.71 / 1.95    1.72 / 1.91    1.81 / 2.12
28      1.48 / 1.70    1.57 / 1.76    1.59 / 1.75    1.66 / 1.94
30      1.42 / 1.62    1.48 / 1.67    1.54 / 1.66    1.58 / 1.85
32      1.36 / 1.54    1.41 / 1.60    1.48 / 1.59    1.51 / 1.78
======= ============== ============== ============== ==============

Both levels took 30 sets, which leave about 0.15 points below the rule at 22 um on this draw (commit 398ff82). A
complete base layout at 32 sets read 1.35% and 1.36% along every strap and 1.43% and 1.46% at 22 um; it was not taken,
since 30 sets meet the rule on complete layouts of both levels.

The pitch on the final layouts
------------------------------

``make landing-trials`` on route-13 and seg16-10, the widest stripes at each pitch:

========= ======= ============== ==============
Pitch     Stripe  route-13       seg16-10
========= ======= ============== ==============
every M9          1.56 / 1.46    1.33 / 1.34
12 um     4 um    1.60 / 1.50    1.35 / 1.36
16 um     6 um    1.58 / 1.52    1.34 / 1.38
20 um     8 um    1.67 / 1.50    1.38 / 1.38
22 um     8.7 um  1.61 / 1.56    1.38 / 1.38
24 um     9.5 um  1.70 / 1.58    1.40 / 1.46
26 um     10.3 um 1.70 / 1.54    1.40 / 1.41
28 um     11.1 um 1.65 / 1.65    1.44 / 1.39
30 um     11.9 um 1.76 / 1.67    1.45 / 1.50
32 um     12.6 um 1.74 / 1.66    1.42 / 1.48
34 um     13.3 um 1.72 / 1.60    1.47 / 1.54
36 um     14.3 um 1.83 / 1.75    1.53 / 1.57
40 um     16 um   1.86 / 1.61    1.49 / 1.51
========= ======= ============== ==============

The base's VDD reads 1.83% at 36 um, so the landings take 34 um with 13.3 um stripes, 77.8 to 79.7% of each window.
Every finer pitch tried passes on both levels. The figures do not rise evenly with the pitch, because the stripes' place
against the worst cluster of cells moves with it, so a pitch between those tried is not judged by them. At 34 um the
base keeps 0.08 points below the rule on VDD, less than the spread seen between two draws of one grid, so a new draw of
the base must be judged again before release.

The flow's stage on route-13 and seg16-10 at 34 um, in ``make ir``::

    ir: VDD fed at its landings, worst drop 12.1 mV, 1.72% against 1.8%
    ir: VSS fed at its landings, worst drop 11.2 mV, 1.60% against 1.8%
    ir: VDD fed at its landings, worst drop 10.3 mV, 1.47% against 1.8%
    ir: VSS fed at its landings, worst drop 10.8 mV, 1.54% against 1.8%

Not run
-------

- Pitches between those in the tables, and stripes narrower than the widest at the chosen pitch.
- The derivative at 32 sets, and either level at 28 sets as a complete layout.
- The trials in the first table are on release 1.2's layouts, whose spare islands still held the old masters; the
  swap moves no cell but the spares.
