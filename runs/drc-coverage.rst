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

Release 1.2
-----------

The respin's GDS files got the same treatment, ``make drc-draws`` in effect (``signoff run ... --only drc --seed N -j 3
--out DIR``, two draws side by side and then four for the derivative, each folder of its own), in the clone of
signoff-8 and signoff-9 on the GDS that those runs judged. The base's GDS is route-11's (SHA-256 6bba2ac9...), the
derivative's seg16-8's (7065f78b...). A base draw checks 157 of 782 windows and a derivative draw 180 of 900.

Base, route-11:

====== ============================== ============== =============================================
Seed   Run                            Verdict        Markers not judged (rules that stock blocks
                                                     break too)
====== ============================== ============== =============================================
1      signoff-8                      PASS, 0        141,435 in 13 rules
2      own folder                     PASS, 0        140,967 in 14 rules
3      own folder                     PASS, 0        139,323 in 14 rules
4      own folder                     PASS, 0        142,243 in 13 rules
5      own folder                     PASS, 0        142,431 in 13 rules
6      own folder                     PASS, 0        138,259 in 13 rules
7      own folder                     PASS, 0        135,963 in 13 rules
8      own folder                     PASS, 0        144,185 in 13 rules
9      own folder                     PASS, 0        139,275 in 14 rules
10     own folder                     PASS, 0        142,122 in 13 rules
11     own folder                     PASS, 0        142,794 in 13 rules
====== ============================== ============== =============================================

Derivative, seg16-8:

====== ============================== ============== =============================================
Seed   Run                            Verdict        Markers not judged (rules that stock blocks
                                                     break too)
====== ============================== ============== =============================================
1      signoff-9                      PASS, 0        168,412 in 14 rules
2      own folder                     PASS, 0        169,408 in 14 rules
3      own folder                     PASS, 0        171,313 in 14 rules
4      own folder                     PASS, 0        164,426 in 13 rules
5      own folder                     PASS, 0        167,696 in 14 rules
6      own folder                     PASS, 0        169,916 in 14 rules
7      own folder                     PASS, 0        168,470 in 14 rules
8      own folder                     PASS, 0        169,116 in 14 rules
9      own folder                     PASS, 0        170,333 in 14 rules
10     own folder                     PASS, 0        169,566 in 13 rules
11     own folder                     PASS, 0        170,115 in 14 rules
====== ============================== ============== =============================================

The GDS of both levels was the same file at the end of the draws as at the start (SHA-256 checked).

Each draw found no judged marker, and the GDS and the database agreed in wires, vias, pins and cells every time. A
base draw took 25 to 30 minutes on 3 cores beside the others, a derivative draw 29 to 31 minutes. By the same estimate as
above, about 66 of the base's 782 windows and about 77 of the derivative's 900 are missed by all eleven draws, about a
twelfth of each die, which are taken as unchecked by the deck.
