DRC coverage of the release GDS
===============================

The sign-off command runs the kit's DRC deck on 157 of the die's 782 windows, drawn by seed, and a whole run draws
seed 1. Further draws, ``signoff run signoff/color_corrector.toml --only drc --seed N -j 3 --out DIR``, each in a folder
of its own and two to four side by side, ran on the GDS of route-8, the release layout:

====== ============================== ============== =============================================
Seed   Run                            Verdict        Markers not judged (rules that stock blocks
                                                     break too)
====== ============================== ============== =============================================
1      signoff-5 and the release run  PASS, 0        119,096 in 12 rules
2      own folder                     PASS, 0        119,138 in 11 rules
3      own folder                     PASS, 0        117,026 in 12 rules
4      own folder                     PASS, 0        120,683 in 12 rules
5      own folder                     PASS, 0        118,760 in 12 rules
6      own folder                     PASS, 0        114,830 in 12 rules
7      own folder                     PASS, 0        114,865 in 13 rules
8      own folder                     PASS, 0        121,085 in 12 rules
9      own folder                     PASS, 0        119,346 in 12 rules
10     own folder                     PASS, 0        122,294 in 12 rules
11     own folder                     PASS, 0        118,541 in 11 rules
====== ============================== ============== =============================================

Each draw checked 157 windows and found no judged marker, and the GDS and the database agreed in wires, vias, pins
and cells every time. A draw took 62 to 75 minutes on 3 cores beside the others.

The report names the number of windows but not which ones, so the windows that no draw reached are not known. If
each draw were an independent, even sample of 157 windows, 782 x (1 - 157/782)^n windows would be missed by all n
draws: about 66 after 11. That many windows, about a twelfth of the die, are taken as unchecked by the deck. The
router's own check found 0 violations on the whole die, and the 157-window draws of route-6 (seeds 1 to 4, signoff-4)
passed too, on a layout that differs from route-8 in its cells and wires.
