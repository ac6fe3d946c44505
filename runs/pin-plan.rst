Pin plan of the base, rebuilt against route-8
=============================================

Each level's signal pins come from a committed plan (flow/README.rst, section Pin plan). The base's plan,
flow/pins_color_corrector.tsv, was written from route-8's DEF. Applied to the base, it must give route-8's layout
again, or the base keeps release 1.0's pin step.

First attempt
-------------

- Floorplan alone on route-8's netlist, in a scratch folder: with release 1.0's pin step the floorplan DEF and
  database are byte-identical to route-8's (the flow's level settings change nothing for the base). With the plan,
  255 lines differed: every signal pin was FIXED in place of PLACED, and ``clk`` stood at x = 179.052 um, the M5 track
  nearest the first channel's centre (179.036 um), in place of 178.620 um.
- Global placement from route-8's own scan-swapped database gives a byte-identical DEF, so placement repeats. With
  ``clk`` forced to 178.620 um and the pins left FIXED, the DEFs through global placement differed from route-8's only
  in the 255 status words, so the status word alone does not move the placement.
- ``make BUILD=/var/cache/barwon-icc/pins_base THREADS=8 final`` with that plan, from an empty build folder (9 minutes
  37 seconds): the 0.432 um move of ``clk`` changes the placement from global placement on.

================================= ============= =============
Figure                            Rebuild       route-8
================================= ============= =============
setup WNS after the ECO, SS       +21.4 ps      +30.0 ps
hold WNS after the ECO, FF        +8.2 ps       +8.0 ps
instances                         132,588       132,333
SLVT share without taps           18.3%         19.5%
================================= ============= =============

Of 115,035 logic cells in both, 114,946 moved and 17,802 had another master.

Cause and fix
-------------

Release 1.0's pin step gave ``clk`` a 1 um window centred on the first channel, and the pin placer took the first of
its pin slots there. Every pin of route-8 lies on an odd M5 or M4 track (104 of 104 on the south edge, 150 of 150 on
the others): the placer's slots are every second track from the layer's first. 178.620 um is the first odd track at or
east of 178.536 um. The floorplan now puts ``clk`` on the first pin slot of that window, found from the placed macros
and the track grid, and marks the planned pins PLACED.

Result
------

``make BUILD=/var/cache/barwon-icc/base_plan THREADS=8 final`` with the plan applied, from an empty build folder on
the flow of this commit: the DEF of every stage, floorplan, pdn, scan_swap, global_place, scan_stitch, place, cts,
grt, route, eco and final, is byte-identical to route-8's, the GDS equal in every cell and shape (KLayout's
layout comparison; the files differ only in their dates), and the ECO reports the same figures (setup +30.0 ps, hold
+8.0 ps at FF, 132,333 instances). The base takes its pins from its plan and its layout is still route-8, the layout
of sign-off run signoff-5.
