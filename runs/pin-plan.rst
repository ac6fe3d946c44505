Pin plan of the base, rebuilt against route-8
=============================================

Each level's signal pins come from a committed plan (flow/README.rst, section Pin plan). The base's plan,
flow/pins_color_corrector.tsv, was written from route-8's DEF. Applied to the base, it must give route-8's layout
again, or the base keeps release 1.0's pin step.

What was run
------------

- Floorplan alone on route-8's netlist, in a scratch folder: with release 1.0's pin step the floorplan DEF and
  database are byte-identical to route-8's (the flow's level settings change nothing for the base). With the plan,
  255 lines differ: every signal pin is FIXED in place of PLACED, and ``clk`` stands at x = 179.052 um in place of
  178.620 um.
- Global placement from route-8's own scan-swapped database gives a byte-identical DEF, so placement repeats.
- Plan with ``clk`` forced to 178.620 um and its pins left FIXED: the DEFs through global placement differ from
  route-8's only in the 255 status words, so the status word alone does not move the placement.
- ``make BUILD=/var/cache/barwon-icc/pins_base THREADS=8 final`` with the plan applied, from an empty build folder,
  9 minutes 37 seconds.

Result
------

The synthesized netlist and the technology files are byte-identical to route-8's. From the floorplan on, the rebuild
differs in ``clk`` and the status words, and from global placement on in the whole placement:

================================= ============= =============
Figure                            Rebuild       route-8
================================= ============= =============
setup WNS after the ECO, SS       +21.4 ps      +30.0 ps
hold WNS after the ECO, FF        +8.2 ps       +8.0 ps
instances                         132,588       132,333
SLVT share without taps           18.3%         19.5%
================================= ============= =============

Of 115,035 logic cells in both, 114,946 moved and 17,802 have another master; the 16 macros and 9,937 taps and
end caps stand where they stood, and the rows, tracks and supply nets are identical.

Cause
-----

``place_pins`` put ``clk`` within its 1 um window around the first channel's centre (179.036 um) at 178.620 um, the
second M5 track of the window, which no rule of the plan reproduces; the plan puts it on the track nearest the
centre, 179.052 um. The 0.432 um move changes the clock net's first wire and, through the timing-driven global
placement, every cell after it.

Decision
--------

The base keeps release 1.0's pin step (``apply_pin_plan`` 0 in flow/settings.tcl), so its layout stays route-8, the
layout of sign-off run signoff-5. Its plan stays committed as the map of those pins. The derivative applies its plan
(``apply_pin_plan`` 1), written from its first layout, seg16-1.
