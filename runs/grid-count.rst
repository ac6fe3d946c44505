M5 strap count of both levels
=============================

Release 1.2 takes one M5 strap rule for both levels: the smallest count of strap sets a macro pair period that keeps
the flow's own drop stage at the timer's default activity within 1.8% on both rails of both levels, chosen on complete
layouts on which every flow result and own check passes. Release 1.0's base had 20 sets (2.02% on VSS, route-8) and
release 1.1's derivative 40 (1.25%, seg16-4). The M8 and M9 mesh of each level stays as released.

What was run
------------

- route-9 and seg16-5: both levels from synthesis to the final database at 30 sets (commit 220e61e with the setting
  changed, 7 threads each), then ``make ir`` and ``make own-checks``.
- ``make grid-trials`` on both: the grid taken off the final database and built again in place by the flow's own grid
  script at 22 to 30 sets, then the flow's drop analysis on the routed layout's parasitics (scripts/grid_trials.sh,
  grid_ripup.tcl, grid_trial_drop.tcl).
- route-10 and seg16-6 (commit 8f33fd6), route-11 and seg16-7 (commit c383723) and seg16-8 (commit 176deda), complete
  layouts at 25 sets with the respin's other changes, each followed by ``make ir``, ``make own-checks``,
  ``make check-floorplan`` and ``make check-floorplan-unchained``.

Grid rebuilt in place
---------------------

The rebuild at 30 sets gave the stage's own figures on both layouts to the tenth of a mV, so the trials measure the
grid alone:

======= ============ ============ ============ ============
M5 sets route-9 VDD  route-9 VSS  seg16-5 VDD  seg16-5 VSS
======= ============ ============ ============ ============
22      1.84%        1.95%        1.70%        1.93%
24      1.65%        1.82%        1.56%        1.79%
25      1.66%        1.75%        1.54%        1.71%
26      1.62%        1.70%        1.63%        1.66%
27      1.49%        1.65%        1.48%        1.64%
28      1.52%        1.62%        1.44%        1.59%
30      1.39%        1.50%        1.37%        1.44%
======= ============ ============ ============ ============

At 24 sets the base's VSS reads 1.82%, over 1.8%, and at 25 both levels are within it. The figures do not fall
evenly with the count, because the straps' offset from the channel centres, and so their place against the worst
cluster of cells, moves with the pitch.

Complete layouts at 25 sets
---------------------------

============ ============ ============ ====== ======= ====== ====== ======== ======== ==========
Layout       VDD          VSS          Setup  Hold FF SLVT   RC     RC slack Stage    Own checks
                                       (ps)   (ps)                           margins
============ ============ ============ ====== ======= ====== ====== ======== ======== ==========
route-11     1.67%        1.76%        +46.9  +12.3   23.5%  +0.7%  +16.0    +71.8    7 of 8
seg16-7      1.54%        1.42%        +32.0  +14.7   18.0%  -0.5%  -14.2    +18.2    8 of 8
seg16-8      1.53%        1.52%        +39.3  +12.3   18.8%  -0.8%  -19.0    -10.0    8 of 8
============ ============ ============ ====== ======= ====== ====== ======== ======== ==========

Setup and hold are the flow's figures after the ECO, at SS and FF. SLVT is the share without taps. route-10 and
seg16-6 left the spare flops' clock pins open, and the insertion and scan checks failed on them, as they must; their
other figures were close to route-11's and seg16-7's. route-11 failed the stage margins at synthesis, on paths that
the base's synthesis and floorplan margins now cover (tech/README.rst, section Stage margins). seg16-8 adds the
derivative's clock gate lead (runs/clock-gate-trace.rst).

::

    ir: VDD worst drop 11.7 mV, 1.67% against 2.0%          (route-11)
    ir: VSS worst drop 12.3 mV, 1.76% against 2.0%
    ir: VDD worst drop 10.7 mV, 1.53% against 2.0%          (seg16-8)
    ir: VSS worst drop 10.7 mV, 1.52% against 2.0%

The count is 25 sets, a pitch of 1.806 um on both levels.

M5 use
------

On the final layouts, from their DEF (straps as drawn, over the macros too; signal wire as routed, against the die's M5
track length at the 48 nm pitch):

============ ======== ============== ========================= =============================
Layout       M5 sets  Straps, area   Tracks the straps block   Signal wire, share of tracks
============ ======== ============== ========================= =============================
route-8      20       8.3%           about 15%                 9.8%
seg16-4      40       15.7%          about 30%                 10.5%
route-11     25       9.8%           about 19%                 9.4%
seg16-8      25       10.2%          about 19%                 11.1%
============ ======== ============== ========================= =============================

A set of two 0.12 um straps 0.072 um apart blocks about seven tracks of the pitch, 37.6 tracks at 25 sets and 23.5 at
40. The derivative gives back about a third of the M5 that its 40 sets took.

Not checked
-----------

- Each setting was drawn once. The drop moved between 1.58% and 2.17% over three layouts on one grid in release 1.1,
  and route-11 reads 0.08 points more on VSS than the trial on route-9's placement at the same count.
- The trials rebuild the grid over a placement made for 30 sets, and their drop does not include the signal wires'
  move off the straps.
