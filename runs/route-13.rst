Corrective layouts: route-12, route-13, seg16-9 and seg16-10
============================================================

Release 1.2.1 lays out both levels again with the spare islands' production masters, swapped in place on the routed
layout by the spare swap stage, with 30 M5 strap sets a pair period on both levels and the derivative's M9 mesh on the
base (runs/landings.rst). Each layout was built from synthesis to the final database at 8 threads, beside the other
level, and followed by ``make ir``, ``make landing-trials`` and the own checks.

============ ========= ======= ====== ====== ============ ============ ===============================================
Layout       Commit    M5 sets M9     Setup  Hold FF      Drop at the  Use
                               sets   (ps)   (ps)         landings
============ ========= ======= ====== ====== ============ ============ ===============================================
route-12     3937a7a   25      8      n/a    n/a          1.72 / 1.91  VSS over 1.8% on a new draw; not kept
seg16-9      3937a7a   25      8      +39.3  +12.3        1.61 / 1.62  seg16-8 with the spares swapped; not kept
route-13     398ff82   30      8      +30.4  +12.2        1.72 / 1.60  release 1.2.1, base
seg16-10     398ff82   30      8      +29.2  +12.3        1.47 / 1.54  release 1.2.1, derivative
============ ========= ======= ====== ====== ============ ============ ===============================================

Setup and hold are the flow's figures after the ECO at SS and FF, and the drop is the flow's stage at the landings
chosen for the release (34 um, 13.3 um stripes), VDD / VSS, except for route-12 and seg16-9, which were read at 22 um.
seg16-9's final database up to the ECO is byte for byte seg16-8's, so the swap changed only the spares and their tie
nets. route-12 differs from route-11 from the clock tree stage on: the M9 mesh changes no signal layer, but the tree
stage's placement came out different. route-13 differs from the global placement on, whose routing estimate reads the
M5 straps (runs/clock-trace-route-13.rst). route-12 was not timed further once its drop missed (runs/landings.rst).
route-13 and seg16-10 are the layouts of commit 4321c00, which ``make signoff`` rebuilt from an empty folder with
the same final DEFs.

Spare swap
----------

The stage swaps every listed NAND3xp33, NOR2xp33, NOR3xp33 and INVx3 for NAND3x1, NOR2xp67, NOR3x1 and INVx4, and
makes each DFFHQNx1 spare again as an SDFHx1 under its own name, with CLK, D, SE and SI on its tie net. It moves only
the spares, to the nearest free sites, and routes only their tie nets again. On route-13::

    spare_swap: 952 spare cells swapped, 272 tie nets
    spare_swap: 1035 spare cells moved, 2.11 um at most
    spare_swap: 0 router violations
    spare_swap: 0 antenna violations

On seg16-10 1,029 cells were swapped and 1,138 moved by 2.92 um at most, with no router or antenna violation. On
route-11's ECO database the stage swapped 952 cells and moved 1,041 by 2.32 um at most, and of the 141,704 nets 431
changed their wires: the 272 tie nets and 159 signal nets whose wires the router moved beside them.

Before and after
----------------

============================== ========================== ========================== ========================== ==========================
Figure                         route-11 (1.2)             route-13                   seg16-8 (1.2)              seg16-10
============================== ========================== ========================== ========================== ==========================
flow setup / hold FF           +46.9 / +12.3 ps           +30.4 / +12.2 ps           +39.3 / +12.3 ps           +29.2 / +12.3 ps
``clk`` insertion, latest      254.6 ps                   271.5 ps                   269.5 ps                   287.5 ps
``clk`` insertion, mean        237.7 ps                   257.7 ps                   256.1 ps                   266.6 ps
SLVT share                     23.5%                      21.5%                      18.8%                      17.9%
utilization                    53.7%                      53.9%                      52.8%                      53.0%
RC: wire capacitance           +0.7%                      -0.1%                      -0.8%                      -1.2%
RC: slack at worst             +16.0 ps                   -14.8 ps                   -19.0 ps                   -13.9 ps
stage margins, most optimistic +16.8 ps (synthesis)       -0.4 ps (place)            -10.0 ps (route)           +2.6 ps (place)
drop, every M9 strap (flow)    1.67% / 1.76%              1.56% / 1.46%              1.53% / 1.52%              1.33% / 1.34%
drop, landings (flow)          n/a                        1.72% / 1.60%              n/a                        1.47% / 1.54%
instances, routed              137,217                    137,800                    169,174                    170,216
spare cells                    2,720 in 136 islands,      2,720 in 136 islands,      2,940 in 147 islands,      2,940 in 147 islands,
                               280 um2                    331 um2                    302 um2                    358 um2
cell list                      fails, 408 xp33 spares     passes                     fails, 441 xp33 spares     passes
============================== ========================== ========================== ========================== ==========================

The RC slack and stage margin rows give the worst endpoint of the 200 that the checks compare, a negative value
meaning the estimate read that much pessimistic. Instances leave out fill and decap and count taps and spares. The
cell list rows of the 1.2 layouts are the check run on their databases.

The 30-set straps take M5 tracks from the signal wires, and both levels close with less setup slack after the ECO
than at 25 sets (16.5 and 10.1 ps less), still above the route stage's 10 ps margin. The derivative's RC slack part,
-19.0 ps on seg16-8 against the 20 ps limit, reads -13.9 ps, and no stage reads more than 2.6 ps optimistic. The base's
insertion delay rose by 17 ps and the derivative's by 18 ps, within the 350 ps limit. runs/clock-trace-route-13.rst
traces both rises to another top of the tree on the placement that the straps shift and to the root net's trunk
routed over a strap set.

Not run
-------

- route-12 was not taken to sign-off or the own checks.
- The base at 32 sets was built through the drop stage only (runs/landings.rst).
