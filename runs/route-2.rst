First routed layout
===================

Run route-2 took the RTL of commit fb599a6 from synthesis to GDS and views: clock trees, repair after the tree with the
constraints read again, global and detailed routing on M1 to M7, antenna repair, fill, the GDS merge and the views of
each corner. It was the first run with every stage of the flow, and run route-1, a few changes earlier, had served the
first sign-off timing run and the correlation (correlation-1.rst). Both ran from a copy of the constraints that named 12
``clk`` chains, because the reworked RTL has 15,058 ``clk`` flops and 4,200 ``ring_clk`` flops; the committed
constraints said 13 until commit 8cd355d.

============ ========== ========== ============ ================================ ===========
Stage        WNS (ps)   TNS (ps)   Hold FF (ps) Note                             Instances
============ ========== ========== ============ ================================ ===========
place        +57.2      0          n/a          ideal clocks                     121,581
cts          +13.9      0          +8.9         clocks propagated                127,847
grt          +26.0      0          +8.9         -85.6 before repair, no overflow 130,219
route        +30.0      0          +6.6         0 router and antenna violations  130,219
============ ========== ========== ============ ================================ ===========

Instances leave out fill and decap. The SLVT share is 15.1% after routing. ``clk`` reaches its flops within 297 ps at SS
with the late derate (258 ps on routed wires), and the 16 macro clock pins at 226 to 251 ps, 27 to 51 ps ahead of their
input registers. Static IR drop, with the timer's default activity at TT and each macro at 2.0 mW, is 1.25% on VDD and
1.09% on VSS.

Sign-off timing (``signoff run --only timing`` on the final layout) gave setup +35.5 ps at SS against the flow's
+30.0, and hold +2.4 ps at FF at a macro's write data input against the flow's +6.6. Clocks, electrical, SDC and
parasitics passed. The only failures were ``scan_in[12]`` and ``scan_out[12]`` in shift mode (-4.4 ns), because the
committed constraints still named 13 ``clk`` chains.

What the earlier runs of this session found, and what changed:

- The first sign-off timing run failed 15 ports without a buffer (``ring_in_data[19]`` and others). The placement now
  buffers the ports before repair.
- The same run had one pin at 339 ps of slew against the 320 ps limit, on a 44 um net of 33 fF after a detour. The route
  stage now repairs slew and capacitance on extracted wires and reroutes what it changed. The final run had no such
  miss, so that step has not acted yet.
- A macro clock pin (25 fF) hung straight on a leaf net pushed a register's clock to 408 ps. Each macro now has its own
  BUFx8 on the tree.
- The power grid had M8 straps over the lattice only. Over four trials on an older placement the drop went from 5.4% to
  3.95%, 2.17% and 1.90% as M8 and then M5 straps were added over the whole core. Full via arrays over the macros gave
  91 M6 shorts, and stacks of two cuts gave none.
- The floorplan check stopped at the first buffer on a chain. It now traces through buffers and inverters, and it found
  4 chains that ended on a synchronizer's first stage behind an inverter, so the stitch traces through inverters too.

Open after this run: about 30 of the 51 mm of clock wire are leaf nets on M2 to M4, because the layer setting for clock
nets covers only nets that reach no register; hold at the macro inputs is thin at FF (+2.4 ps in sign-off); the clock
tree stage ends below its margins (setup -11.1 ps, hold -1.1 ps net of margin) and recovers at global routing. The IR
figure rests on default activity, and the macro is an empty cell in the GDS, because the kit has no drawn view of it.
