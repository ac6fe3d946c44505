Bump plan: the drop fed from the router's default bump model
===========================================================

The router's default bump model feeds a block from 70 um bumps on a 140 um grid. Release 1.2 read that model as the
chip's feed, with one bump in three carrying each supply net, and sign-off judged the drop fed from it. No requirement
gives a bump plan, so that reading is withdrawn: release 1.2.1 judges the drop at the block's own landings
(runs/landings.rst), and the figures below stay only as a sensitivity of the drop to that model, judged by nothing.
Until release 1.2, sign-off held every M9 strap at the supply along its whole length, and the flow's drop stage did
the same, as shown below. Each level had a bump plan, written by ``scripts/bump_plan.py`` from the die and the M9
supply pins of the level's final DEF. Sign-off read its points from ``signoff/<top>.bumps.toml``, which each
configuration took as a second include, and the flow's stage read the drop again fed from the same points,
``flow/bumps_<top>_VDD.csv`` and ``flow/bumps_<top>_VSS.csv``. Both files are gone from release 1.2.1 and are
written again by::

    python3 scripts/bump_plan.py build/flow/final.def route-8
    python3 scripts/bump_plan.py build/seg16/flow/final.def seg16-4

The plan
--------

- Bump centres lie at 70 um plus a multiple of 140 um from the die's south-west corner, in x and in y. A bump is kept
  while its centre lies on the die, and its square is cut at the die's edge.
- A bump at column c and row r feeds VDD where c + r is a multiple of 3, VSS where it is one more, and neither net
  otherwise.
- A strap is fed where the bump covers any part of its width. Its feed points lie on the strap's centre line, evenly
  spaced from edge to edge of the bump and at most 2 um apart. The flow gives the router each point as a 0.1 um
  square.

The plan reads nothing below M9, so a change of the M5 straps leaves it as it is. We did not rerun the generator on
such a layout.

========== ============ =============== ====== ======== ============
Level      Bump (c, r)  Centre (um)     Net    Straps   Points
========== ============ =============== ====== ======== ============
base       (0, 0)       70, 70          VDD    6        216
base       (1, 0)       210, 70         VSS    7        252
base       (0, 1)       70, 210         VSS    6        156
base       (1, 1)       210, 210        none
derivative (0, 0)       70, 70          VDD    13       468
derivative (1, 0)       210, 70         VSS    13       468
derivative (2, 0)       350, 70         none
derivative (0, 1)       70, 210         VSS    13       442
derivative (1, 1)       210, 210        none
derivative (2, 1)       350, 210        VDD    7        238
========== ============ =============== ====== ======== ============

The base's die is 337.878 x 225.990 um (route-8) and the derivative's 359.424 x 240.300 um (seg16-4). The bumps of
row 1 reach past the north edge, and the derivative's column 2 past the east edge.

How the router's model was matched
----------------------------------

All runs below were made on copies of the released final databases, with ``flow/ir_drop.tcl``'s extraction, macro
power and activity. The trials also wrote each net's network as a SPICE deck (``write_pg_spice``), so that every
source node could be read.

- The flow's stage, as released, never used the bump model. The supply nets have block pins, the M9 straps, and the
  router fed every M9 node of them, 4,698 on VDD and 4,860 on VSS on the base. ``-source_type BUMPS``, ``FULL`` and
  ``STRAPS``, and other bump sizes, pitches and intervals, all gave the same figures (1.92% and 2.02% on route-8), and
  the decks that we read listed the same sources. The flow's figures until now therefore came from an all-strap feed,
  as sign-off's did.
- With the pins removed from a scratch copy, the router took its bump model. Its sources at the default settings, and
  at pitches of 50 um with intervals of 1, 2 and 3, gave the rules of the plan for the grid, the cut at the die and
  the straps under a bump. The router fed both nets from the same bumps, those where c + r is a multiple of the
  interval, which makes one bump on the base, at (70, 70), and two on the derivative, at (70, 70) and (350, 210).
- That model, given back as 70 um squares by ``-vsrc`` on the database with its pins, listed the same source nodes and
  gave every pin's voltage within 1 uV of the pinless run, on both levels.
- A bump carries one net, so the plan keeps the router's VDD bumps and puts VSS on the next third. The plan's VDD
  therefore equals the router's model exactly, and its VSS differs.
- The plan's points read within 0.01 percentage points of the plan's bumps given as 70 um squares (base 26.46% and
  9.70% against 26.45% and 9.69%; derivative 12.32% and 6.88% against 12.32% and 6.87%).

Results
-------

Flow figures are from ``flow/ir_drop.tcl`` at TT with the timer's default activity. Sign-off figures are from
``signoff run signoff/<level>.toml --only power,ir -j 4`` on the released layouts, with the files of this plan's
commits, and the all-strap rows from the release records.

Base, route-8:

============================================ ============ ============ ==========
Analysis and feed                            VDD          VSS          Power
============================================ ============ ============ ==========
flow, M9 pins as released                    1.92%        2.02%        266 mW
flow, router's bump model without pins       26.45%       26.72%       266 mW
flow, bump plan                              26.46%       9.70%        266 mW
sign-off, all M9 straps (signoff-6)          0.44%        0.43%        100.8 mW
sign-off, bump plan                          18.48%       6.36%        100.8 mW
============================================ ============ ============ ==========

Derivative, seg16-4:

============================================ ============ ============ ==========
Analysis and feed                            VDD          VSS          Power
============================================ ============ ============ ==========
flow, M9 pins as released                    1.14%        1.25%        279 mW
flow, router's bump model without pins       12.32%       12.23%       279 mW
flow, bump plan                              12.32%       6.88%        279 mW
sign-off, all M9 straps (signoff-7)          0.43%        0.43%        99.0 mW
sign-off, bump plan                          6.76%        5.95%        99.0 mW
============================================ ============ ============ ==========

The flow's stage with the plan::

    ir: VDD worst drop 185.0 mV, 26.46% against 2.0%      (base)
    ir: VSS worst drop 67.9 mV, 9.70% against 2.0%
    ir: VDD worst drop 86.3 mV, 12.32% against 2.0%       (derivative)
    ir: VSS worst drop 48.2 mV, 6.88% against 2.0%

Sign-off with the plan, base and then derivative::

    FAIL  ir           0 of 2 items passed, 764 s
            fail drop/VDD: 18.477 % (at most 2), 129 mV at u_lane0.u_lut.g_bank[7].u_bank.u_ram (328.418, 183)
            fail drop/VSS: 6.3576 % (at most 2), 44.5 mV at u_lane0.u_lut.g_bank[7].u_bank.u_ram (328.418, 183)
            note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 408 points of power.sources
    FAIL  ir           0 of 2 items passed, 994 s
            fail drop/VDD: 6.7619 % (at most 2), 47.3 mV at u_core.u_lane1.u_lut.g_bank[6].u_bank.u_ram (322.262, 43.008)
            fail drop/VSS: 5.9503 % (at most 2), 41.7 mV at u_core.u_lane0.u_lut.g_bank[7].u_bank.u_ram (349.964, 197.304)

The power group passed on both levels at the released figures (100.79 and 99.00 mW).

Cause
-----

Fed from the chip's bumps, both levels fail the 2% limit on both rails, in sign-off and in the flow's second
reading. The base has a
single VDD bump, in its south-west corner, while the lattice macros, which take 79.8 mW of the workload's 100.8 mW,
fill the east 180 um of the die. Their current travels about 260 um east and 110 um north through the M8 and M9 mesh,
and the worst drop lies at the far macro of the north row. The derivative's second VDD bump stands over the east end
of the north row, which brings its VDD drop to about a third of the base's. Its VSS bumps stand at (210, 70) and
(70, 210) um, the first over the west end of the south row, and its worst VSS drop lies at the macro under that VDD
bump. The grids were not
changed here, so neither level passes sign-off's ``ir`` check with these configurations, and the miss stands in
signoff/pending for both levels. The earlier SIGNOFF PASS of each level holds for the all-strap feed only.

The respin's layouts
--------------------

signoff-8 judged route-11 fed from the plan, and both levels' flow stage reads it beside the pin-fed figure:

=============================== ============ ============ ============ ============
Analysis and feed               route-11 VDD route-11 VSS seg16-8 VDD  seg16-8 VSS
=============================== ============ ============ ============ ============
flow, M9 pins (judged)          1.67%        1.76%        1.53%        1.52%
flow, bump plan                 25.78%       9.65%        12.94%       6.91%
sign-off, M9 pins               0.44%        0.43%        0.43%        0.43%
sign-off, bump plan             18.30%       6.24%        6.92%        6.16%
=============================== ============ ============ ============ ============

The sign-off rows on the M9 pins ran ``--only power,ir`` on the sign-off builds with the configuration's second
include taken out.

Attempts
--------

The drop lies in the M8 and M9 mesh between the bumps and the lattice. The first two attempts widen that mesh, with
the grid built again in place on the final layouts by the flow's own grid script and a plan written for the new
straps (``scripts/bump_plan.py`` on the changed DEF), then ``signoff run --only power,ir -j 2``. M8 and M9 carry no
signals, so no wire moved. The deck allows M8 and M9 straps of at most 2 um, at least 1 um apart:

================================================ ============ ============
Mesh, first registration (bump at 70, 70 um)     VDD          VSS
================================================ ============ ============
route-11 as built (M9 4 sets a period, 1.6 um)   18.30%       6.24%
route-11, M9 at 8 sets (the derivative's mesh)   16.02%       4.80%
route-11, M9 at 8 sets and M8 and M9 1.8 um      13.80%       4.29%
seg16-8 as built (M9 8 sets, 1.6 um)             6.92%        6.16%
seg16-8, M8 and M9 1.8 um                        5.02%        5.48%
================================================ ============ ============

The 1.8 um straps with 1 um between them fill each pitch that the deck leaves: a set of two straps on the M9 pitch of
5.643 um and the M8 pitch of 5.6 um. Even a mesh that covers two thirds of M8 and M9 with metal leaves over 13% on
the base's VDD, because its single VDD bump feeds the whole die from the south-west corner.

The third attempt moves the bumps instead. The router's registration, the first bump half a pitch in from the die's
corner, was the plan's assumption and nothing more, and where the chip puts each copy on its bump grid is the chip's
choice. The lattice draws 79.8 mW of the base's 100.8 mW and lies in the east 180 um, in two macro rows whose centres
are 140 um apart (y = 43 and 183 um on the base). We therefore put the bump rows on the macro rows and two bump
columns over the lattice, 140 um apart, which leaves a third column over the front end. The third of the grid whose
two bumps both lie over the lattice feeds VDD. Of the other two thirds, each holds one bump over the lattice and one
over the front end, and VSS takes the one whose two bumps lie in opposite corners, so that no macro is more than
about 140 um from a VSS bump. ``scripts/bump_plan.py`` now takes the registration as options::

    python3 scripts/bump_plan.py build/flow/final.def route-11 --origin 40 43 --thirds 2 0
    python3 scripts/bump_plan.py build/seg16/flow/final.def seg16-8 --origin 60 50 --thirds 2 0

========== ============ =============== ====== ======== ============
Level      Bump (c, r)  Centre (um)     Net    Straps   Points
========== ============ =============== ====== ======== ============
base       (0, 0)       40, 43          VSS    7        252
base       (1, 0)       180, 43         none
base       (2, 0)       320, 43         VDD    4        144
base       (0, 1)       40, 183         none
base       (1, 1)       180, 183        VDD    7        252
base       (2, 1)       320, 183        VSS    5        180
derivative (0, 0)       60, 50          VSS    12       432
derivative (1, 0)       200, 50         none
derivative (2, 0)       340, 50         VDD    9        324
derivative (0, 1)       60, 190         none
derivative (1, 1)       200, 190        VDD    13       468
derivative (2, 1)       340, 190        VSS    10       360
========== ============ =============== ====== ======== ============

Sign-off, ``--only power,ir -j 2``, on the released layouts and on the densest mesh built in place as above:

================================================ ============ ============
Mesh and registration                            VDD          VSS
================================================ ============ ============
route-11 as built, bumps over the lattice        4.26%        8.01%
route-11 densest mesh, bumps over the lattice    2.36%        5.22%
seg16-8 as built, bumps over the lattice         2.85%        5.70%
seg16-8 densest mesh, bumps over the lattice     2.42%        5.10%
================================================ ============ ============

::

    base_reg:   fail drop/VDD: 4.262 % (at most 2), 29.8 mV at u_lane1.u_lut.g_bank[0].u_bank.u_ram (165.176, 43.008)
    base_reg:   fail drop/VSS: 8.0103 % (at most 2), 56.1 mV at u_lane1.u_lut.g_bank[6].u_bank.u_ram (300.716, 43.008)
    seg16_reg:  fail drop/VDD: 2.8476 % (at most 2), 19.9 mV at u_core.u_lane1.u_lut.g_bank[1].u_bank.u_ram (214.424, 43.008)
    seg16_reg:  fail drop/VSS: 5.6961 % (at most 2), 39.9 mV at u_core.u_lane1.u_lut.g_bank[6].u_bank.u_ram (322.262, 43.008)

The registration cuts VDD by a factor of four on the base and by more than two on the derivative. VSS gets worse on
the base, from 6.24% to 8.01%, and a little better on the derivative. Its worst point is the south row's east end
in both, 140 um from the north-east VSS bump, with the other VSS bump over the front end. In a grid of two rows and
three columns, each third holds one bump of each row, so only one third can have both of its bumps over the
lattice's two columns, and the other net gets one. No registration of this grid therefore brings both rails within
2%, and no mesh within the deck's rules does either. The best reading, the densest mesh with the bumps over the
lattice, leaves 5.22% and 5.10% on VSS.

VSS on the remaining third, whose bumps lie at (180, 43) and (40, 183) um on the base and at (200, 50) and (60, 190) um
on the derivative, one of them over the lattice's west end and the other over the front end, reads worse, 9.05% on the
base and 7.38% on the derivative, at the far macro of the north row (as built, ``--thirds 2 1``).

The sign-off configurations now take the registered plan (commit 00c9ed5), on the grids as built. The densest mesh
was not taken into the layouts: it still misses on VSS, it would need a new layout, sign-off and DRC draws of each
level, and its 1.8 um straps have not been through the DRC deck. The flow's stage at the timer's default activity,
which puts about 11 times the workload's power into the front end's logic, reads the registered plan worse on VSS
than the first one, because a VSS bump now lies over the lattice instead of the front end:

=============================== ============ ============ ============ ============
Flow stage, bump plan           route-11 VDD route-11 VSS seg16-8 VDD  seg16-8 VSS
=============================== ============ ============ ============ ============
first registration              25.78%       9.65%        12.94%       6.91%
bumps over the lattice          17.61%       19.20%       11.91%       12.90%
=============================== ============ ============ ============ ============

The drop stays open on both levels in signoff/pending with these figures, after three attempts each: on the base the
two meshes and the registration, on the derivative the mesh, the registration and both together. Within 2% it needs a
denser feed from the chip: bumps for both rails over the lattice at a closer pitch than one in three of a 140 um
grid, or a grid above M9 that lands on the block's straps across the die. The chip also has to place every copy at
the registration above. The one-in-three pattern repeats on the shifts that 420 um in x and 140 um in x with 280 um
in y span, so the copies can stand in rows 420 um apart in x, each row 280 um above the last and 140 um further east.

Not checked
-----------

- Where the chip puts each of its 16 copies on its bump grid is not known here. The plan asks for the registration
  above. Other registrations than the two in this record were not run.
- The bumps' own resistance and the chip's grid above M9 are not modelled. Both analyses take the feed points as ideal
  supplies.
- Only sign-off's power and ir groups ran on the released layouts, one level at a time. The all-strap sign-off figures
  were not rerun and are taken from runs/signoff-6.rst and runs/signoff-7.rst.
- Sign-off takes feed points only, so it was not compared with bumps given as squares. The router's comparison of
  points against squares stands in for it.
- Current density was not judged.
- The generator stops on a die of 120 x 120 um, a copy of route-8's DEF with its die cut down, because no bump of the
  grid then feeds VSS (``bump_plan: no bump of the grid over the die feeds VSS``, exit 1). The flow's stage stops when
  the level has no plan file.
- The flow's stage with the plan as shown above ran as the stage's only reading on copies of the released databases.
  The stage as committed judges the pin-fed figures and prints the plan's beside them.
