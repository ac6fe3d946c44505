Layer capacitance fitted over all signal nets
=============================================

Releases 1.0 and 1.1 priced each routing layer's wire at the capacitance per routed um of the nets that run at least
90% of their wire on that layer (run route-6). The derivative's estimate read 7.2% light against its extraction on
seg16-4, and runs/correlation-4.rst showed that the single-layer nets of 5 um and more read about 7% light on every
layout, route-8 included. The respin fits the layers over every signal net of its first routed layouts instead.

What was run
------------

- route-9 and seg16-5, the first respin layouts of both levels (commit 220e61e with 30 M5 strap sets a pair period and
  the base's hold margins raised, no spares yet), with the release layer values. ``make own-checks`` on both.
- ``scripts/layer_rc_fit.tcl`` on each final database with the sign-off view's SPEF, which writes every signal net's
  routed length by layer, its vias and its extracted wire capacitance. The two tables are kept, compressed, in
  ``tech/rc_fit/``.
- ``scripts/layer_rc_fit.py`` with three models, each fitted on route-9 alone, seg16-5 alone and both, and the
  global-route estimate of each routed design (``scripts/endpoint_slacks.tcl``, stage ``estimate``) priced with each
  table, compared with the sign-off view by ``scripts/compare_slacks.py rc``.

The fit
-------

Each net's extracted capacitance is the sum over the layers of its routed length there times the layer's value, with a
term per via in the second model. Each net is weighted by the inverse of its length, which keeps the total over all
nets. M1 carries only pin access and is counted with M2.

=============== ======= ======= ======= ======= ======= ======= =========== ===============
Fit             M2      M3      M4      M5      M6      M7      Via (aF)    Layers alone
=============== ======= ======= ======= ======= ======= ======= =========== ===============
release values  0.1527  0.1539  0.1632  0.1675  0.1421  0.1711
layers, base    0.1881  0.1617  0.1703  0.1715  0.1656  0.1672              0.0%
layers, deriv.  0.1959  0.1619  0.1833  0.1738  0.1710  0.1717              0.0%
layers+vias,    0.1716  0.1501  0.1722  0.1704  0.1672  0.1679  7.44        -2.7% / -5.7%
both levels
=============== ======= ======= ======= ======= ======= ======= =========== ===============

Values in fF/um. The last column is the layers' share of the extraction without the via term, on route-9 and seg16-5.
The median error of a single net's fit is 11 to 12% in every model.

The estimate on the same routed designs, wire capacitance against extraction and the slack part (worst difference of
the 200 worst endpoints, estimate less sign-off):

=================== ====================== ======================
Table               route-9                seg16-5
=================== ====================== ======================
release values      -4.4%, -11.3 ps        -6.0%, +12.2 ps
layers, base        +3.3%, -17.1 ps        +1.6%, -22.1 ps (2)
layers, deriv.      +6.6%, -19.6 ps        +4.8%, -27.7 ps (18)
layers, both        +5.2%, -18.5 ps        +3.4%, -25.2 ps (10)
layers+vias, base   -1.3%, -12.2 ps        -3.0%, -13.5 ps
layers+vias, deriv. +1.9%, -13.5 ps        +0.2%, -19.1 ps
layers+vias, both   +0.6%, -13.0 ps        -1.1%, -16.5 ps
=================== ====================== ======================

The number in brackets counts the endpoints beyond 20 ps. Fitted by layer alone, the values carry the vias'
capacitance as if it grew with length. The long nets of the critical paths then read heavy, and with the global-route
trees 3 to 4% longer than the routed wire the slack part turns pessimistic by up to 28 ps. With a term per via, the
layers' values give the wire alone, and the trees' extra length makes up about the vias' share in total.

Outcome
-------

The fit over both levels with a term per via gave the smallest misses on both, so it became the one table for both
levels (tech/layer_capacitance.tsv, commit 8f33fd6). The table is judged on the final layouts by each level's own
``rc_correlation`` check:

============ ==================== ============================= ========================
Layout       Wire capacitance     Slack part, worst             Stage margins, worst
============ ==================== ============================= ========================
route-11     +0.7%                +16.0 ps                      +71.8 ps at synthesis
seg16-7      -0.5%                -14.2 ps                      +18.2 ps at route
seg16-8      -0.8%                -19.0 ps                      -10.0 ps at route
============ ==================== ============================= ========================

route-11's stage margins led to the base's synthesis and floorplan margins of 225 ps (tech/README.rst, section Stage
margins). The derivative's route stage, which read 17.2 to 19.2 ps optimistic with the release values, read +18.2 ps
on seg16-7 and -10.0 ps on seg16-8.

Not checked
-----------

- The fit was made on layouts at 30 M5 strap sets, and the final grid has 25. The change takes 5 of 30 strap pairs
  off M5, and the final layouts were judged with the table as it stands.
- The via term is one value for all cut layers, and the fit has no term for a net's pins.
- The slack part of the derivative stays within 1 to 6 ps of the 20 ps limit on three of the four layouts judged.
