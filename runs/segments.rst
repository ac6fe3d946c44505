Segments per curve at the first synthesis
=========================================

The first synthesis of the full RTL, with 16 segments per curve as planned, gave 127,782 instances (27,392 registers)
against the 50,000 that the plan expected. An ASAP7 flop with a positive output is a QN flop and an inverter, so every
register counts as about two cells. The cells by unit, from ``make units`` on that netlist:

======================= ========== ====================================================
Unit                    Instances  Note
======================= ========== ====================================================
key and secondary       12,374     per lane
3D-LUT interpolator     10,561     per lane, with the read registers of eight banks
segment curve           8,218      per curve evaluator, two per lane
balance matrix          5,108      per lane
shadow registers        20,303     ring side, tables included
active curve tables     12,684     shared by the lanes
======================= ========== ====================================================

Every segment adds flops to the shadow and the active tables and inputs to the segment select of all 12 evaluators, so
the count moves most with ``SEGMENTS``. The specification accepts 8 to 32. We set ``SEGMENTS`` to 8, the count nearest 50,000
instances, and synthesized again (run synth-2, commit 118ba2a):

============ ============ ========== ==========
SEGMENTS     Instances    Registers  Area (um2)
============ ============ ========== ==========
16 (synth-1) 127,782      27,392     not kept
8 (synth-2)  109,328      21,044     36,640
============ ============ ========== ==========

The area includes the 16 macros (22,472 um2). The price is curve accuracy in the gamma direction near black, given in
doc/plan.rst, section Curve accuracy. The design stays 2.2 times the planned size, and the sign-off ceiling of 1.5
times 100,000 synthesized instances holds. Sign-off memory grows with the instance count (about 36 GB at 90,000 cells on
this kit), so the size is still an open item.
