Change eco1 on route-13 and seg16-10
====================================

The change eco1 of release 1.3 was made on commit 931d872 on each level's final database of release 1.2.1, route-13
and seg16-10, giving the changed layouts eco1-route-13 and eco1-seg16-10 (doc/plan.rst, section Metal-only change
eco1). ERRORS now takes writes while the shadow registers are frozen, and ID reads revision 2. Both levels took spare
gates alone, 7 on the base and 8 on the derivative, and no spare flop.

Patch
-----

Each gate is a spare of the nearest island to the cells on its nets, chosen by eco/derive_spares.py on the start
database. The distance is the Manhattan distance from the spare to the mean place of those cells. The committed
tables are eco/eco1/patch_color_corrector.tsv and patch_color_corrector_seg16.tsv.

Base, eco1-route-13:

============= ============================================ =================== ====== ============= ===========================================
Gate          Function                                     Spare cell          Island Distance (um) Nets joined
============= ============================================ =================== ====== ============= ===========================================
write_word    write word, from its inverse                 ``spare_065_inv1b`` 65     13.74         ``_079705_`` to ``eco1_write_word``
frozen_n      NAND of frozen and address not ERRORS        ``spare_065_nand2`` 65     5.13          ``_058207_``, ``_098577_`` to
                                                                                                    ``eco1_frozen_n``
id_read       read word, address ID, no ring reset         ``spare_065_nor3``  65     7.96          ``_079711_``, ``_079650_``, ``_033909_``
                                                                                                    to ``eco1_id_read``
out_data0_n   read data bit 0, inverted                    ``spare_038_inv1b`` 38     8.34          ``net5460`` to ``eco1_out_data0_n``
out_data0     bit 0 and not ``id_read``                    ``spare_049_nor2``  49     8.19          ``eco1_out_data0_n``, ``eco1_id_read`` to
                                                                                                    ``eco1_out_data0``
out_data1_n   bit 1 or ``id_read``, inverted               ``spare_065_nor2``  65     18.04         ``_118453_``, ``eco1_id_read`` to
                                                                                                    ``eco1_out_data1_n``
out_data1     bit 1 or ``id_read``                         ``spare_049_inv1a`` 49     8.10          ``eco1_out_data1_n`` to ``eco1_out_data1``
============= ============================================ =================== ====== ============= ===========================================

Derivative, eco1-seg16-10:

==================== ===================================== =================== ====== ============= ===========================================
Gate                 Function                              Spare cell          Island Distance (um) Nets joined
==================== ===================================== =================== ====== ============= ===========================================
write_word_n         write word, inverted                  ``spare_055_inv1a`` 55     6.43          ``_099964_`` to ``eco1_write_word_n``
write_refused_word   refused-write term, from its inverse  ``spare_072_inv1a`` 72     3.28          ``_126676_`` to ``eco1_write_refused_word``
write_refused_word_n NAND of the refused-write term and    ``spare_072_nand2`` 72     9.41          ``eco1_write_refused_word``, ``_100928_``
                     address not ERRORS                                                             to ``eco1_write_refused_word_n``
id_read              read word, address ID, no ring reset  ``spare_072_nor3``  72     4.64          ``_099965_``, ``_100900_``, ``_047740_``
                                                                                                    to ``eco1_id_read``
out_data0_n          read data bit 0, inverted             ``spare_043_inv1a`` 43     8.37          ``_144999_`` to ``eco1_out_data0_n``
out_data0            bit 0 and not ``id_read``             ``spare_055_nor2``  55     12.83         ``eco1_out_data0_n``, ``eco1_id_read`` to
                                                                                                    ``eco1_out_data0``
out_data1_n          bit 1 or ``id_read``, inverted        ``spare_043_nor2``  43     18.36         ``_143098_``, ``eco1_id_read`` to
                                                                                                    ``eco1_out_data1_n``
out_data1            bit 1 or ``id_read``                  ``spare_043_inv1b`` 43     10.26         ``eco1_out_data1_n`` to ``eco1_out_data1``
==================== ===================================== =================== ====== ============= ===========================================

The derivative's ``write_word_n`` is placed next to the write word's driver, the NOR5xp2 ``_208277_`` (the fourth
column of eco/eco1/gates_color_corrector_seg16.tsv), rather than nearest the mean of its logic. Taken first from island
72, 17.8 um from that driver, it lengthened the weak driver's net so far that sign-off run signoff-15 failed the
electrical check: ``slew/func/SS: 4 pins over; worst spare_072_inv1a/A 0.3248 ns (at most 0.32)``, on the driver's
four pins. The flow's extraction read 317 ps there against 111 ps before the change. At island 55, 6.4 um from the
driver, it reads 226 ps.

The masters are INVx1, NAND2xp5, NOR2xp67 and NOR3x1 (``_ASAP7_75t_L``). Synthesis shaped the ring node differently
on the two levels. On the base the ERRORS clear enable is an AND2 of the address compare and ``reg_write``, and the
refused-write term is formed at two gates that take the frozen state from the inverter ``_153015_``. On the derivative
the clear enable is a NOR2 of address-not-ERRORS and not-``reg_write``, and the refused-write word is one net,
``_126676_``, inverted, with four loads, which the change makes again with the address compare in it. The ID patch is
the same on both: ``out_data[0]`` takes D and not ``id_read`` and ``out_data[1]`` takes D or ``id_read``, so a read of
ID returns revision 2 in place of 1.

Rewired pins
~~~~~~~~~~~~

========== ============================================= ============== ============ ======================================
Level      Instance                                      Master         Pins         New net
========== ============================================= ============== ============ ======================================
base       ``_203276_``, ERRORS clear enable (7 flags)   AND2x2         B            ``eco1_write_word``
base       ``_201695_``, refused-write term              OR4x1          B            ``eco1_frozen_n``
base       ``_204370_``, refused-write term              OAI22xp5       B1           ``eco1_frozen_n``
base       ``u_ring.out_data[0]$_SDFF_PP0_``             SDFHx1         D            ``eco1_out_data0``
base       ``u_ring.out_data[1]$_SDFF_PP0_``             SDFHx2         D            ``eco1_out_data1``
derivative ``_230352_``, ERRORS clear enable             NOR2xp67       B            ``eco1_write_word_n``
derivative ``_230353_``, load of the refused-write word  AOI322xp5      A1, B1, C1   ``eco1_write_refused_word_n``
derivative ``_230373_``, load of the refused-write word  AOI221xp5      B2           ``eco1_write_refused_word_n``
derivative ``u_core.u_ring.out_data[0]$_SDFF_PP0_``      SDFHx1         D            ``eco1_out_data0``
derivative ``u_core.u_ring.out_data[1]$_SDFF_PP0_``      SDFHx1         D            ``eco1_out_data1``
========== ============================================= ============== ============ ======================================

On the base the frozen inverter ``_153015_`` is left driving no load, since both its loads moved to
``eco1_frozen_n``. The connection step printed::

    base:
    eco connect: 7 spare cells taken, 24 pins connected
    eco connect: 22 nets changed, 7 of them new, 15 with wires removed

    derivative:
    eco connect: 8 spare cells taken, 28 pins connected
    eco connect: 23 nets changed, 8 of them new, 15 with wires removed

Changed nets and mask layers
----------------------------

The changed nets, 22 on the base and 23 on the derivative, are the nets the gates tap, the nets the rewired pins leave, the new nets and the
tie nets of the spares taken. They are the ``except`` list of the change configuration:

- base: ``_033909_ _058207_ _058208_ _079650_ _079705_ _079711_ _098577_ _116704_ _118453_ eco1_frozen_n eco1_id_read
  eco1_out_data0 eco1_out_data0_n eco1_out_data1 eco1_out_data1_n eco1_write_word net5460 spare_038_low0
  spare_049_low0 spare_049_low1 spare_065_low0 spare_065_low1``
- derivative: ``_047740_ _099964_ _099965_ _100900_ _100928_ _126676_ _143098_ _144999_ eco1_id_read eco1_out_data0
  eco1_out_data0_n eco1_out_data1 eco1_out_data1_n eco1_write_refused_word eco1_write_refused_word_n
  eco1_write_word_n net6539 spare_043_low0 spare_043_low1 spare_055_low0 spare_055_low1 spare_072_low0
  spare_072_low1``

Their wires before and after the change lie on M1 to M7 and V1 to V6 on both levels (eco/splice_def.py). M8, V7, V8
and M9 carry none of them.

Route of the changed nets
-------------------------

Every other net was held as special wiring with its own shapes, and global and detailed routing ran on the changed
nets alone, in about 10 s a level::

    base:
    eco route: 142275 nets held as special wiring, 2324522 shapes
    eco route: 0 router violations
    eco finish: 2713 spare cells left, 7 used (spare_038_inv1b, spare_049_inv1a, spare_049_nor2, spare_065_inv1b,
      spare_065_nand2, spare_065_nor2, spare_065_nor3)
    eco finish: 0 antenna violations

    derivative:
    eco route: 174551 nets held as special wiring, 3011228 shapes
    eco route: 0 router violations
    eco finish: 2932 spare cells left, 8 used (spare_043_inv1a, spare_043_inv1b, spare_043_nor2, spare_055_inv1a,
      spare_055_nor2, spare_072_inv1a, spare_072_nand2, spare_072_nor3)
    eco finish: 0 antenna violations

Start check
-----------

eco/eco1/start.tsv holds each level's release DEF SHA-256 (36d77428... on the base, df75099f... on the derivative)
and its GDS SHA-256 with the BGNLIB and BGNSTR dates masked (9a0dfce8... over 274 dated records on the base,
495a1b5d... over 271 on the derivative). Both levels' rebuilt databases matched. Two merges of the same base DEF gave
raw GDS hashes f27860ce... and 01e8795d..., and equal masked ones, which is why the dates are masked.

``make eco1-start-fault`` gives the check the release DEF with ``DIEAREA ( 0 0 )`` made ``( 1 0 )``, one byte, and it
stops::

    eco start: FAIL color_corrector is not the database of release 1.2.1 (route-13): DEF 08aee2f5... against 36d77428...

Frozen check
------------

``signoff run signoff/color_corrector_eco1.toml --only frozen`` on eco1-route-13 passed 25 of 25 items in 214 s. Its
notes count the changes that the ``except`` list allows on each layer:

===== === === === === === === === === === === === === ===
Layer M1  V1  M2  V2  M3  V3  M4  V4  M5  V5  M6  V6  M7
===== === === === === === === === === === === === === ===
Base  21  21  22  22  22  21  21  20  20  10  10  3   3
===== === === === === === === === === === === === === ===

On eco1-seg16-10 the frozen check gave PASS, 25 of 25 items (in signoff-16); its notes allow 23 changes on M1 to V3 and M4, 22 on V4 and M5, 12 on V5 and M6 and 6 on V6 and M7.

The fault of each change configuration, ``rerouted_neighbour``, is ``make eco1-fault-reroute``: it routes one net
beside the change again alone, ``_118542_`` on the base and ``_126677_`` on the derivative, and splices it into the
changed DEF. On the base that net's DEF block went from 41 to 63 lines. The frozen check must fail on it, and gave
"rerouted_neighbour caught by frozen:layer/M1: 1 changes: _118542_ (VIA12 new at 120.663 113.823)" (signoff-14) on the base and "rerouted_neighbour caught by frozen:layer/M1: 1 changes: _126677_ (VIA12 new at 157.707 99.441)" (signoff-16) on the derivative.

Endpoint timing
---------------

``make eco1-timing`` traced every endpoint in the fan-out of a changed net through combinational cells of both
netlists, 892 on the base and 1,061 on the derivative, and timed each on the start and the changed database with
extracted wires. All were timed in both modes, and none fell below the route stage's 10 ps of setup at SS or 12 ps of
hold at FF::

    base:
    eco margins: func setup at SS, 892 of 892 endpoints timed,
      worst +687.0 ps at u_loader_ring.read_valid$_DFFE_PP_/D (was 687.0), 0 below 10 ps
    eco margins: func hold at FF, 892 of 892 endpoints timed,
      worst +24.9 ps at u_ring.length[6]$_DFFE_PP_/D (was 24.8), 0 below 12 ps
    eco margins: PASS every endpoint meets 10 ps of setup at SS and 12 ps of hold at FF in both modes

    derivative:
    eco margins: func setup at SS, 1061 of 1061 endpoints timed,
      worst +602.6 ps at u_core.u_loader_ring.read_valid$_DFFE_PP_/D (was 603.0), 0 below 10 ps
    eco margins: func hold at FF, 1061 of 1061 endpoints timed,
      worst +24.4 ps at u_core.u_ring.write_refused$_DFFE_PP_/D (was 24.4), 0 below 12 ps
    eco margins: PASS every endpoint meets 10 ps of setup at SS and 12 ps of hold at FF in both modes

The shift mode gave the same worst endpoints and figures as the functional mode on both levels. The ten endpoints
behind the new gates and rewired pins, before and after the change, in ps (the same in both modes):

========================================== ================== ================== ================== ==================
Endpoint (D pin)                           Base setup at SS   Base hold at FF    Deriv. setup at SS Deriv. hold at FF
========================================== ================== ================== ================== ==================
``u_ring.out_data[0]``                     4299.1 -> 4179.9   68.1 -> 103.6      4311.7 -> 4171.8   65.9 -> 119.9
``u_ring.out_data[1]``                     4318.7 -> 4190.3   61.7 -> 103.5      4220.6 -> 4160.0   66.5 -> 85.7
``u_ring.write_refused``                   4491.5 -> 4492.5   37.8 -> 37.8       4453.4 -> 4352.8   24.4 -> 24.4
``u_shadow.errors[0]``                     4402.3 -> 4410.3   44.0 -> 43.9       4330.4 -> 4331.9   35.8 -> 36.0
``u_shadow.errors[1]``                     4413.1 -> 4514.4   31.2 -> 31.2       4331.5 -> 4343.2   31.0 -> 30.9
``u_shadow.errors[2]``                     758.6 -> 758.7     40.2 -> 40.4       720.9 -> 720.1     36.6 -> 36.6
``u_shadow.errors[3]``                     774.9 -> 774.7     29.1 -> 29.2       781.9 -> 781.7     37.7 -> 37.6
``u_shadow.errors[4]``                     4414.8 -> 4500.7   36.0 -> 36.0       4330.2 -> 4344.1   37.6 -> 37.6
``u_shadow.errors[5]``                     4353.9 -> 4368.3   43.4 -> 43.4       4234.5 -> 4234.9   41.9 -> 41.9
``u_shadow.errors[6]``                     4416.1 -> 4535.4   47.7 -> 47.7       4330.3 -> 4344.3   36.4 -> 37.1
========================================== ================== ================== ================== ==================

The derivative's names carry ``u_core.``, and its ``write_refused`` flop is ``$_DFFE_PP_`` where the base's is
``$_SDFFE_PP0P_``. The two read data bits lose 60 to 139 ps of setup to the new gates and gain 19 to 54 ps of hold,
and the derivative's ``write_refused`` loses 100.6 ps behind the two gates that make the refused-write word again.
Every one keeps more than 4 ns of setup but ``errors[2]`` and ``errors[3]``, which keep 720 to 782 ps, and no hold
figure among them fell by more than 0.1 ps.

Proof and bench
---------------

The equivalence checker proved each level's changed netlist, with its unused spares stripped, equal to the patched
RTL with ``scan_en`` at 0, in 39 s a level.

On the patched copy the bench passed 10 of 10 runs on the base and 12 of 12 on the derivative, and the model's tests
77 of 77 on each copy. The changed runs fail on the release RTL as they must (``make eco1-bench-unpatched``), with the
first errors:

- ``ring``: "data 43430001, expected 43430002" on the base, and 43431001 against 43431002 on the derivative;
- ``commits``: "ring program 51: data 00000002, expected 00000000" (a frozen ERRORS write answered refused), "ring
  program 65: data 00000053, expected 00000042" (ERRORS not cleared) and "ring program 259: data 00000003, expected
  00000001" (a clear while the defaults are pending refused).

The new ``commits`` cases write a 33-word packet from ERRORS through CONTROL and NORM_BLACK[0] to [2] at a pending
commit (the ERRORS bits clear, the later words are refused, status 0x3), write NORM_BLACK[2], MATRIX[2] and a
SEG_SLOPE, each one address bit from ERRORS, while frozen (all refused), and clear ERRORS while the defaults are pending
(status 0x1) with a LIFT write in the last frozen word (refused). The release's ``commits`` program wrote LIFT three
words long after a ring reset with only the first word inside the frozen window. The model called the other two
refused and the RTL took them, and nothing read LIFT before it was rewritten, so the release's runs passed. The
change's programs replace that write.

``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on both change configurations passed every item:
mutants 30 of 30 and 20 of 20 on each level, coverage 99.64% of lines and 99.71% of branches, with
rtl/commit_core.sv line 110 uncovered.

``make eco1-bench-netlist`` ran the two changed runs on each level's changed netlist in the four-state simulator with
the kit's cell models: ``ring`` passed in 3 s and ``commits`` in 5 s on the base, and in 9 s and 15 s on the
derivative.

Own checks
----------

``make eco1-own-checks`` on eco1-route-13 passed all 10 checks: ``scan_chains`` 19,262 flops on 16 chains with 272
unused spare flops left out, ``scan_flush`` 16 of 16 chains, ``reset_x`` 6 of 6 runs on the patched RTL and the changed
netlist, ``clock_insertion`` 271.5 ps latest and 257.8 ps mean, ``utilization`` 53.9%, ``vt_mix`` 21.5%,
``cell_list``, ``rc_correlation`` -0.1% and -14.8 ps, ``stage_margins`` -0.4 ps at place, and ``route_equivalence``.
The RC check's pre-route estimate is the start database's, because the changed database is read from its DEF and
keeps no global route. The two differ only in the changed ring nets.

Figures against route-13 and seg16-10
-------------------------------------

The release columns are signoff-12 and signoff-13 and their own checks (runs/signoff-12.rst), and the DRC draws of
runs/drc-coverage.rst. The change's sign-off figures come from signoff-14 and signoff-16, and the base's own-check
figures from ``make eco1-own-checks`` above.

============================== ================== ================== ================== ==================
Figure                         route-13           eco1-route-13      seg16-10           eco1-seg16-10
============================== ================== ================== ================== ==================
sign-off setup at SS           +39.4 ps           +39.4 ps           +37.6 ps           +37.6 ps
sign-off hold at FF            +11.0 ps           +10.4 ps           +12.8 ps           +12.8 ps
``clk`` insertion, latest      271.5 ps           271.5 ps           287.5 ps           287.5 ps
``clk`` insertion, mean        257.7 ps           257.8 ps           266.6 ps           266.6 ps
sign-off drop, VDD / VSS       0.46% / 0.47%      0.46% / 0.47%      0.47% / 0.47%      0.47% / 0.47%
SLVT share                     21.5%              21.5%              17.9%              17.9%
utilization                    53.9%              53.9%              53.0%              53.0%
RC: wire capacitance           -0.1%              -0.1%              -1.2%              -1.3%
RC: slack at worst             -14.8 ps           -14.8 ps           -13.9 ps           -13.8 ps
stage margins, most optimistic -0.4 ps (place)    -0.4 ps (place)    +2.6 ps (place)    +2.6 ps (place)
DRC draws                      11 of 11 pass      11 of 11 pass      11 of 11 pass      11 of 11 pass
============================== ================== ================== ================== ==================

Not checked
-----------

- The changed netlists ran the two changed runs only; the other runs of the bench ran on the patched RTL and, in
  sign-off's gate simulation, on the changed netlist.
- An ERRORS clear in the same cycle as an event while frozen is not in the bench. The events that can fall on a
  payload cycle arrive through synchronizers, at a cycle the model cannot predict.
- rtl/commit_core.sv line 110 stays uncovered.
- The antenna check passes because the kit's LEF has no antenna rules, so it checks nothing.
- No flat chip timing and no check of the hand-off views of the changed layouts (``make eco1-handoff``) is in this
  record.
