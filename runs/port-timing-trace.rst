Port timing against sign-off on reference-register paths
========================================================

The port budgets in ``constraints/color_corrector.sdc`` count from a reference register, the register nearest the clock
tree's mean arrival. The sign-off install's ``at_mean_arrival`` picks it when the constraints are read and hands
``set_input_delay`` and ``set_output_delay`` the words ``-clock CLOCK -reference_pin PIN``, for the register's clock pin
and its rising edge. On route-8 the port table of doc/integration.rst (``make integration-figures``, the router's timer) read up
to 24 ps less slack than sign-off on these paths, while the paths without a reference register (``rst_n`` and the
bounded scan and video ports) agreed within 2.5 ps. Three paths were traced on route-8 in both timers, and a small
flat netlist was timed to see which figure a chip would reproduce.

What was run
------------

- Sign-off's own timing script ``sta.tcl`` of the release run, for func FF, func TT, shift SS and func SS, in a scratch
  folder outside the checkout, with its command line (``openroad -no_splash -no_init -threads 1 -exit sta.tcl``), the
  release database and SPEF, and the constraints of commit bf5ae75, because the release checkout no longer exists. Only
  the folder paths and the last report lines changed. These print ``report_arrival`` at the reference pins and
  ``report_checks -format full_clock_expanded -fields {slew cap input_pins}`` for each path. Sign-off's timer is the
  OpenSTA inside ``openroad`` 26Q2, not the separate ``sta`` binary. The reruns reproduced the release run's slacks on
  these paths.
- The set-up of ``scripts/integration_timing.tcl`` in the router's timer (``-threads 4``) on ``build/flow/final.odb``
  with its own extraction and the same reports, once with the constraints read before the extracted wires, as the script
  did, and once after them, each with reconvergence pessimism removal (CRPR) on and off.
- A flat test of 17 cells at TT without wires. A block holds a launching flop and a reference flop that share three
  buffers of its clock tree, and drives its output into a neighbour flop of the chip. The neighbour's clock branch
  copies the block's path from its clock pin to the reference flop, so the neighbour is clocked exactly at the reference
  flop's arrival, as the budgets require. The chip was timed flat in OpenSTA and in the router's timer, and the block
  alone with ``set_output_delay -reference_pin`` in each.

Neither timer prints the derate in a path report. Both apply the constraints' ``set_timing_derate -early 0.95`` and
``-late 1.05`` to clock and data paths alike, with no ``-clock`` or ``-data`` split. The derate shows in the arcs, for
example ``clkbuf_0_clk`` at FF reads 9.94 ps early and 11.12 ps late in sign-off, and 9.56 and 10.70 ps in ours. Both
timers run on-chip variation with propagated clocks and CRPR enabled (OpenSTA's mode ``same_pin``), and both time from
the rising edge at the reference pin.

Paths
-----

=============================== ====== ====== ============== ==================
Path                            Mode   Corner Sign-off (ps)  Ours, before (ps)
=============================== ====== ====== ============== ==================
hold to ``vid_out_tdata[52]``   func   FF     +53.30         +36.78
hold to ``ring_out_data[17]``   shift  SS     +148.15        +123.95
setup from ``vid_in_tvalid``    func   TT     +216.86        +212.08
=============================== ====== ====== ============== ==================

The reference registers of these runs, with their clock arrival early and late in ps, and the mean of the register
midpoints (sign-off's own mean, and ours from the integration script):

================== ======== ======================================================== =============== =========
Run                Timer    Reference register                                       Arrival (ps)    Mean (ps)
================== ======== ======================================================== =============== =========
func FF, ``clk``   sign-off ``u_lane0.u_gamma.u_eval_g.curve_high_3[16]``            141.20 : 163.34 152.3
func FF, ``clk``   ours     ``u_lane0.u_gamma.u_eval_r.fraction_4[0]``               139.31 : 162.35 150.8
func TT, ``clk``   sign-off ``u_tables.g_channel[0].u_gamma.g_segment[5].slope[11]`` 167.28 : 194.00 180.7
func TT, ``clk``   ours     ``u_lane0.u_lut.g_bank[4].u_bank.node[0]``               167.38 : 193.78 179.2
shift SS, ring_clk sign-off ``u_shadow.g_curve[2].g_segment[6].slope[9]``            168.78 : 199.72 184.2
shift SS, ring_clk ours     ``u_shadow.g_curve[0].g_segment[7].slope[0]``            175.61 : 206.54 183.3
================== ======== ======================================================== =============== =========

The reference clock of the first path, as each timer builds it (the capture side of the report, shortened):

::

    sign-off (OpenSTA)                                        ours (router's timer)
     9.94   12.40 ^ clkbuf_0_clk/Y                            10.70   13.85 ^ clkbuf_0_clk/Y
    14.16   37.38 ^ clkbuf_1_0_0_clk/Y                        15.84   42.24 ^ clkbuf_1_0_0_clk/Y
    ...                                                       ...
     1.51  141.20 ^ ...u_eval_g.curve_high_3[16]$_DFF_P_/CLK   0.37  162.35 ^ ...u_eval_r.fraction_4[0]$_DFF_P_/CLK
     8.00  149.20   clock uncertainty                          8.00  170.35   clock uncertainty
     0.00  149.20   clock reconvergence pessimism             -5.27  165.08   clock reconvergence pessimism
    (arrival at the pin 141.20 early : 163.34 late)           (arrival at the pin 139.31 early : 162.35 late)

The launching register's clock path carries the same early delays in both reports (``clkbuf_0_clk`` 9.94 ps in sign-off,
9.56 ps in ours). Sign-off builds the reference clock with those early delays too, while ours builds it late.

Cause
-----

At an output port the reference register stands for the outside register that captures the data. The two timers take its
clock differently:

- Sign-off's OpenSTA looks up the reference pin's arrival on the data path's own side, early for a hold check and late
  for a setup check, and removes no pessimism, since both clock paths then carry the same derate. At an input this is
  what a launching clock gets. At an output it is the reverse of a capturing clock, so the output slacks gain the
  reference clock's whole early-to-late spread, 22.1 ps at FF and 30.9 ps at SS on these registers. Setup at the outputs
  gains the same way (``vid_out_tdata[52]`` at FF: +463.98 ps with the reference at its late 163.34 ps).
- The router's timer takes the reference clock as a capturing clock at an output (late for hold, early for setup) and as a
  launching clock at an input, as sign-off does there. It then removes the reconvergence pessimism of the tree buffers
  that the launching register and the reference register share, 5.27 ps on the first path (the ``clk`` pin,
  ``clkbuf_0_clk`` and ``clkbuf_1_0_0_clk``) and 8.99 ps on the second. At the inputs it removed none.
- The script read the constraints before the extracted wires, so ``at_mean_arrival`` picked the register on timing
  without wires. On the wires that register lay up to 7.8 ps off the mean (``ring_clk`` at SS). Sign-off and the
  hand-off constraints pick on the wires.

The three paths split as follows (ps, sign-off minus each step in turn):

================================================ ===================== ====================== =====================
Step                                             ``vid_out_tdata[52]`` ``ring_out_data[17]``  ``vid_in_tvalid``
================================================ ===================== ====================== =====================
Sign-off                                         +53.30                +148.15                +216.86
Reference clock late instead of early            -22.14                -30.94                 0
Reconvergence credit in ours                     +5.27                 +8.99                  0
Other reference register                         +0.99                 -6.82                  +0.22
Wires (data path, capture clock, setup time)     -0.64                 +4.57                  -5.00
Ours, before                                     +36.78                +123.95                +212.08
================================================ ===================== ====================== =====================

The input path differs only by the wires. The router's extraction loads the port buffer's net more (27.2 against 26.0 fF on
``input10690/Y``), and the data path reads 3.7 ps slower. It is not a reference-register effect.

Flat timing
-----------

In the flat test both timers gave the same flat slacks. The table takes the neighbour flop's own hold and setup time out
of the flat slack, because an output delay of 0 asks none of the outside register.

========================= ============ ================== =================== ===================
Check at the output       Flat         Block, sign-off's  Block, ours, CRPR   Block, ours, CRPR
                                       timer              on                  off
========================= ============ ================== =================== ===================
hold, data rising         +56.77       +67.14             +64.61              +56.79
hold, data falling        +58.12       +68.50             +65.97              +58.15
setup, data rising        +913.75      +923.93            +921.40             +913.57
setup, data falling       +912.19      +922.37            +919.84             +912.02
========================= ============ ================== =================== ===================

A flat chip times the neighbour's register as any capturing register, late for hold and early for setup, through its own
branch of the chip's tree. Reconvergence credit then comes only from the chip's tree above the block's clock pin, which
the block's figures leave out, and never from the block's own buffers, which the neighbour's clock does not pass
through. The flat slack therefore equals the router's figure with the reference clock as a capturing clock and without
the block's reconvergence credit (within 0.2 ps here). Sign-off's figure is optimistic by the reference clock's spread,
and the script's old figure by the shared buffers' credit. At the input the flat chip and both timers took the same clock edges
with no credit.

Fix
---

``scripts/integration_timing.tcl`` now reads the constraints after the extracted wires, so the reference registers are
the ones nearest the mean on them (at SS the same registers as the hand-off constraints), and turns CRPR off while it
measures the port paths. The clock arrivals, the hold by endpoint kind and the ``scan_en`` tree are measured with CRPR
on, as before. ``make -o final integration-figures THREADS=4`` on route-8 gave (ps, functional mode but for the scan
ports):

=============================== ============ ============ ============ ============ ============ ============
Ports                           Setup at SS  Setup at SS  Setup at SS  Hold at FF   Hold at FF   Hold at FF
                                before       after        sign-off     before       after        sign-off
=============================== ============ ============ ============ ============ ============ ============
``vid_in_*``                    +125.8       +119.0       +124.2       +13.1        +13.1        +14.0
``vid_out_*``                   +340.1       +336.8       +377.0       +36.8        +31.6        +53.3
``ring_in_*``                   +3,263.9     +3,272.3     +3,314.2     +15.4        +16.3        +15.4
``ring_rst_n``                  +4,808.9     +4,817.3     +4,817.3     +23.5        +24.4        +23.8
``ring_out_*``                  +4,662.1     +4,646.0     +4,687.1     +64.5        +55.0        +71.3
``rst_n``                       +848.0       +848.0       +849.3       not timed    not timed    not timed
``scan_in[*]``, shift mode      +4,675.0     +4,668.1     +4,664.6     +7.9         +7.9         +7.8
``scan_out[*]``, shift mode     +4,458.4     +4,455.1     +4,494.8     +72.9        +64.0        +82.8
=============================== ============ ============ ============ ============ ============ ============

The sign-off figures are the worst over each group in the release run's timing facts. The paths above read +31.59,
+123.35 and +212.46 ps after the fix. The outputs now read 16 to 22 ps less than sign-off for hold and about 40 ps less
for setup at SS, which is sign-off's optimism at the outputs. The inputs read within 5.2 ps of sign-off, except the
setup of ``ring_in_*`` at SS, 41.9 ps less on a 1.6 ns data path from ``ring_in_sop``. In the func SS rerun its clock
edges match ours within 1.6 ps, and the data path reads 42.4 ps slower in ours, so the gap is in the wires. The clock
arrivals, the hold by endpoint kind at FF and the ``scan_en`` figures came out as before. In shift at SS and TT the
worst hold on a scan input SI now comes from ``scan_in[0]``, +16.9 and +12.8 ps (+11.7 and +14.4 ps before), because
that path moved with its reference register.

Not checked
-----------

- The flat test is a netlist of 17 cells without wires at one corner. No chip netlist holding the block was timed.
- Sign-off's slack check, the hand-off ``.slacks`` files and the ``view_liberty`` check still time the outputs with
  their timers' own handling of the reference pin. None of them was changed.
- The wire differences on the input paths were not traced further.
- The plain ``make integration-figures THREADS=4`` would have rebuilt the layout from synthesis, because the work tree
  held uncommitted changes to the RTL and the flow scripts and the stage stamps include the thread count. ``-o final``
  kept route-8 as it was, and only the figure sessions ran.
