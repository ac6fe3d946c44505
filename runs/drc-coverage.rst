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

Release 1.2.1
-------------

Both levels' release GDS, rebuilt from an empty build folder on the release commit c786b90 (runs/release-1.2.1.rst),
got ten further draws each, seeds 2 to 11, ``signoff run signoff/LEVEL.toml --only drc --seed N -j 3 --out DIR``, each
in a folder of its own outside the build folder, two to five side by side, two of them beside the release runs. Seed 1
is the release run's own draw. The base's GDS has SHA-256 0adaf520..., the derivative's 45fe6663..., the files of
release-5 and release-6. A base draw checks 157 of 782 windows and a derivative draw 180 of 900.

Base, route-13:

====== ============================== ============== ============================================= =======
Seed   Run                            Verdict        Markers not judged (rules that stock blocks   Seconds
                                                     break too)
====== ============================== ============== ============================================= =======
1      release-5                      PASS, 0        165,217 in 13 rules                           1739
2      own folder                     PASS, 0        164,201 in 13 rules                           1622
3      own folder                     PASS, 0        163,262 in 12 rules                           1615
4      own folder                     PASS, 0        167,687 in 12 rules                           1614
5      own folder                     PASS, 0        168,422 in 13 rules                           1598
6      own folder                     PASS, 0        162,515 in 13 rules                           1557
7      own folder                     PASS, 0        159,994 in 12 rules                           1644
8      own folder                     PASS, 0        168,640 in 13 rules                           1710
9      own folder                     PASS, 0        164,606 in 12 rules                           1680
10     own folder                     PASS, 0        165,827 in 12 rules                           1718
11     own folder                     PASS, 0        167,910 in 13 rules                           1704
====== ============================== ============== ============================================= =======

Derivative, seg16-10:

====== ============================== ============== ============================================= =======
Seed   Run                            Verdict        Markers not judged (rules that stock blocks   Seconds
                                                     break too)
====== ============================== ============== ============================================= =======
1      release-6                      PASS, 0        199,116 in 13 rules                           2132
2      own folder                     PASS, 0        199,664 in 13 rules                           2072
3      own folder                     PASS, 0        200,495 in 13 rules                           2092
4      own folder                     PASS, 0        193,836 in 12 rules                           2067
5      own folder                     PASS, 0        199,365 in 13 rules                           2078
6      own folder                     PASS, 0        198,172 in 13 rules                           1981
7      own folder                     PASS, 0        198,115 in 13 rules                           1997
8      own folder                     PASS, 0        196,913 in 13 rules                           1876
9      own folder                     PASS, 0        201,040 in 13 rules                           1900
10     own folder                     PASS, 0        200,149 in 12 rules                           1976
11     own folder                     PASS, 0        199,148 in 13 rules                           1959
====== ============================== ============== ============================================= =======

Each draw found no judged marker, and the GDS and the database agreed in wires, vias, pins and cells every time. The
seconds are each run's time for the check, on 3 cores beside the other runs (the release runs' on 8 jobs). The GDS
files were the same at the end of the draws as at the start (SHA-256 checked). By the estimate above, about 66 of the
base's 782 windows and about 77 of the derivative's 900 are missed by all eleven draws, which are taken as unchecked
by the deck. signoff-12 and signoff-13 drew seed 1 on the GDS files of commit 4321c00, which were not compared byte
for byte with these, and counted the same stock markers (165,217 and 199,116). Ten further base draws on that GDS
(seeds 2 to 11) also passed, but their reports were lost with the machine that ran them, so they are not counted here.

Release 1.3
-----------

The changed GDS of each level (eco1-route-13 and eco1-seg16-10, runs/eco1.rst) got further draws, ``make -o final
drc-draws`` with the change's configuration, each seed in a folder of its own, two or three side by side beside the
sign-off runs. The base's changed GDS has SHA-256 dd69087f... in the folder of the draws, and 5f775b24... with its
dates masked, the same masked hash as the GDS of signoff-14 and release-7. The derivative's draws ran on the GDS of
commit dd12b21's patch, 79c7d5fd... raw and 48de2a60... with its dates masked, the same masked hash as the GDS of
signoff-16 and release-8. Two draws on the derivative's first patch, which signoff-15 failed, were removed. A base draw checks 157 of 782 windows and a derivative draw 180 of 900, the windows of the same seeds on release
1.2.1's GDS.

Base, eco1-route-13:

====== ============================== ============== ============================================= =======
Seed   Run                            Verdict        Markers not judged (rules that stock blocks   Seconds
                                                     break too)
====== ============================== ============== ============================================= =======
1      release-7                      PASS, 0        165,228 in 13 rules                           3052
2      own folder                     PASS, 0        164,206 in 13 rules                           1986
3      own folder                     PASS, 0        163,264 in 12 rules                           1974
4      own folder                     PASS, 0        167,695 in 12 rules                           1903
5      own folder                     PASS, 0        168,327 in 13 rules                           1909
6      own folder                     PASS, 0        162,519 in 13 rules                           1929
7      own folder                     PASS, 0        159,993 in 12 rules                           1613
8      own folder                     PASS, 0        168,645 in 13 rules                           2029
9      own folder, rebuilt            PASS, 0        164,612 in 12 rules                           4820
10     own folder, rebuilt            PASS, 0        165,839 in 12 rules                           4851
11     own folder, rebuilt            PASS, 0        167,911 in 13 rules                           4882
====== ============================== ============== ============================================= =======

Derivative, eco1-seg16-10:

====== ============================== ============== ============================================= =======
Seed   Run                            Verdict        Markers not judged (rules that stock blocks   Seconds
                                                     break too)
====== ============================== ============== ============================================= =======
1      release-8                      PASS, 0        199,147 in 13 rules                           2644
2      own folder                     PASS, 0        199,695 in 13 rules                           2281
3      own folder                     PASS, 0        200,511 in 13 rules                           2296
4      own folder                     PASS, 0        193,853 in 12 rules                           2266
5      own folder, rebuilt            PASS, 0        199,378 in 13 rules                           5085
6      own folder, rebuilt            PASS, 0        198,172 in 13 rules                           5171
7      own folder, rebuilt            PASS, 0        198,134 in 13 rules                           4462
8      own folder, rebuilt            PASS, 0        196,936 in 13 rules                           4430
9      own folder, rebuilt            PASS, 0        201,054 in 13 rules                           4465
10     own folder, rebuilt            PASS, 0        200,165 in 12 rules                           3235
11     own folder, rebuilt            PASS, 0        199,158 in 13 rules                           3213
====== ============================== ============== ============================================= =======

Seeds 9 to 11 of the base and 5 to 11 of the derivative were drawn after release, on a replaced machine, in a clone of
commit 442e89d whose build folder started empty. ``make final`` rebuilt release 1.2.1's final DEFs with their recorded
hashes, and ``make -o final eco1-layout`` made the change again on each level: the changed DEFs have SHA-256
96062ad5... and 7a9087e2..., as in runs/eco1.rst, and the GDS files b101587d... and a1355521... raw and 5f775b24...
and 48de2a60... with their dates masked, the masked hashes of the release. The draws ran two or three side by side,
beside layout and sign-off runs of release 1.4, which is why they took longer. Each changed GDS has now passed eleven
draws with no judged marker, as each release 1.2.1 GDS did.

Release 1.4
-----------

The GDS of release 1.4's layouts, route-14 (SHA-256 7ef11eb1...) and seg16-11 (63f3ca0b...), got the same draws,
``make drc-draws`` with ``DRC_PARALLEL`` 3 (base) and 5 (derivative), in the clone of signoff-19 and signoff-20 on the
GDS that those runs judged. The base's draws ran beside signoff-19 and signoff-20, three at a time, and the
derivative's after signoff-20, five at a time beside the base's last draw.

Base, route-14:

====== ============================== ============== ============================================= =======
Seed   Run                            Verdict        Markers not judged (rules that stock blocks   Seconds
                                                     break too)
====== ============================== ============== ============================================= =======
1      signoff-17 and signoff-20      PASS, 0        166,295 in 13 rules                           n/a
2      own folder                     PASS, 0        167,178 in 12 rules                           3075
3      own folder                     PASS, 0        163,735 in 12 rules                           3031
4      own folder                     PASS, 0        168,901 in 13 rules                           3108
5      own folder                     PASS, 0        169,973 in 13 rules                           3772
6      own folder                     PASS, 0        165,163 in 12 rules                           3740
7      own folder                     PASS, 0        162,416 in 14 rules                           3652
8      own folder                     PASS, 0        170,020 in 13 rules                           3680
9      own folder                     PASS, 0        165,601 in 13 rules                           3610
10     own folder                     PASS, 0        168,218 in 12 rules                           3701
11     own folder                     PASS, 0        171,466 in 14 rules                           4031
====== ============================== ============== ============================================= =======

Derivative, seg16-11:

====== ============================== ============== ============================================= =======
Seed   Run                            Verdict        Markers not judged (rules that stock blocks   Seconds
                                                     break too)
====== ============================== ============== ============================================= =======
1      signoff-19                     PASS, 0        197,658 in 13 rules                           n/a
2      own folder                     PASS, 0        198,464 in 13 rules                           4920
3      own folder                     PASS, 0        199,280 in 13 rules                           4888
4      own folder                     PASS, 0        194,973 in 13 rules                           4784
5      own folder                     PASS, 0        197,358 in 13 rules                           4883
6      own folder                     PASS, 0        200,386 in 13 rules                           4898
7      own folder                     PASS, 0        198,223 in 13 rules                           4718
8      own folder                     PASS, 0        198,041 in 13 rules                           4566
9      own folder                     PASS, 0        199,806 in 13 rules                           4684
10     own folder                     PASS, 0        202,954 in 13 rules                           4714
11     own folder                     PASS, 0        199,142 in 13 rules                           4664
====== ============================== ============== ============================================= =======

A base draw checks 157 of 782 windows and a derivative draw 180 of 900. Seed 1 ran inside the whole sign-off runs,
whose report gives no time of the drc check alone. The derivative's draws 2 to 6 took longer than the base's because
five ran at once beside the base's last, on more threads than the machine has cores. Each GDS had the same SHA-256
after its draws as before. On release 1.4 each level's GDS has passed eleven draws with no judged marker.
