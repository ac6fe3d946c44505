Stage-margin miss at the normalizer's input load gate traced
============================================================

On the scratch layout seg16-d55s30 of the derivative (placement density 0.55, 30 M5 strap sets a pair period,
runs/correlation-5.rst) the stage margins failed before the clock tree::

    stage_margins: FAIL most optimistic +107.7 ps at synth (u_core.u_lane1.u_norm.u_input_load_gate.u_icg/ENA),
    limit 20 ps over 200 endpoints; net of margin, by stage: synth +107.7 (2 over), floorplan +107.7 (2 over),
    place +47.1 (2 over), cts -11.2 (0 over), grt +1.6 (0 over), route -10.0 (0 over)

The two endpoints over the limit are the enables of the input load gates of both lanes' normalizers. On seg16-t3 the
slack part of the RC correlation failed at the same gate (runs/correlation-4.rst). This record traces the stage-margin
miss to the clock gates' lead over their registers, which the views before the tree do not see, and tests a mend in
the flow that times that lead before the tree is built.

What was run
------------

- The flow of commit 220e61e on seg16-4's netlist at the settings of three layouts: seg16-d55s30, seg16-4 (density
  0.62, 40 strap sets) and seg16-d62s30 (0.62 and 30 sets, built beside this work), each followed by the check's
  slack views, ``check-stage_margins`` and ``check-rc_correlation``. ``flow/common.tcl`` pins every stage to 8
  threads whatever ``THREADS`` says, so these runs used a copy with the pin at 4, which is not committed. Each final
  DEF came out byte-identical to the 8-thread build of the same layout, so the three layouts below are the ones that
  the check judged.
- ``scripts/gate_trace.tcl`` in each view of the check (synthesis, floorplan, placement, clock tree, global route,
  route and sign-off) on the three layouts, with the sign-off and route SPEF files that the check wrote. It writes the
  worst setup path to every clock gate's enable and to each of the check's 200 endpoints, and the reports of both
  input load gates. ``scripts/gate_trace.py`` sums the files by view::

      CHECK_STAGE=signoff CHECK_DB=build/seg16/flow/final.odb CHECK_SPEF_DIR=build/seg16/checks/slacks \
        CHECK_LIST=build/seg16/checks/slacks/signoff.tsv CHECK_OUT=build/seg16/checks/gate_trace \
        TRACE_GATES=u_core.u_lane1.u_norm.u_input_load_gate.u_icg $PNR_RUN scripts/gate_trace.tcl
      python3 scripts/gate_trace.py build/seg16/checks/gate_trace tech/stage_margins_seg16.tsv ENDPOINT

  with the environment of ``make LEVEL=color_corrector_seg16``, the router's command ``PNR_RUN`` of
  ``tools/tools.mk``, and one run for each view.
- The check's own views (``scripts/endpoint_slacks.tcl`` and ``compare_slacks.py margins``) with the mended flow of
  commit 176deda with the lead set to 88 ps on seg16-d55s30's databases, and the gate trace with it on those of all three layouts.
- The mended flow from the floorplan to the final database at the three settings, at 4 threads in the same way, each
  followed by ``check-stage_margins``, ``check-rc_correlation`` and ``check-clock_insertion`` and the gate trace. A
  first set of these runs took a lead of 89 ps, from a count that took in one ``ring_clk`` gate, and gave FAIL +37.1,
  FAIL +243.5 and PASS +8.8 ps. It is not kept. One run of 220e61e stopped on a full disk in the power grid stage and
  was run again.

The endpoint
------------

The enable is ``token_next | load_now | rst``, with ``token_next = commit_armed & valid_in & sof_in``, so the worst
path starts at the port ``vid_in_tvalid``. Both lanes share the enable net from ``remap20852``. Lines of the sign-off
report and of the synthesis view::

                     34.14    1.49  254.08 ^ u_core.u_tables.g_channel[2].u_gamma.g_segment[11].start[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            425.00  679.08 ^ input external delay
         2   15.72  114.34   51.26  935.89 ^ remap20852/Y (NAND2x2_ASAP7_75t_SL)
                    120.63   14.92  950.81 ^ u_core.u_lane1.u_norm.u_input_load_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
         2    7.84   18.98   20.05 1112.44 ^ clkbuf_leaf_31_clk/Y (BUFx6f_ASAP7_75t_SL)
                     19.20    1.04 1113.48 ^ u_core.u_lane1.u_norm.u_input_load_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
                            -70.60 1012.88   library setup time
                                     62.06   slack (MET)

                            425.00  425.00 ^ input external delay
                     29.03    0.00  524.57 ^ u_core.u_lane1.u_norm.u_input_load_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                                    911.00 ^ u_core.u_lane1.u_norm.u_input_load_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                            -46.71  864.29   library setup time
                                    339.72   slack (MET)

The first line is the reference register's clock pin, from which the port's budget of 425 ps counts.

Of the 277.7 ps lost from synthesis to sign-off, 172.1 ps are data path, 23.9 ps the gate's larger setup time and
81.6 ps the clocks. The launch counts from the reference register's late arrival (254.1 ps) and the capture from the
gate's early arrival (172.5 ps). Both are 0 in the ideal views, and a port path gets no pessimism credit.

The tree builder hung the gate on ``clkbuf_leaf_31_clk``, behind six buffers of the tree, and the gate's own three
leaf buffers clock the 36 ``black`` registers at 263.3 to 270.8 ps late, against the mean register arrival of 261.5
ps. So the registers were balanced to the mean, and the gate leads them by its own delay and one level of leaves. The
clock tree stage also sized the gate up from ICGx2 (LVT) to ICGx8DC (SLVT), as it did 256 of the 617 gates, and at
the 120 ps edge of the enable net that cell needs 70.6 ps of setup.

By view, for lane 1 (net of the margin and less the sign-off slack, as the check takes it):

============ ============ ============= ==============
View         Margin (ps)  Slack (ps)    Optimism (ps)
============ ============ ============= ==============
synthesis    170          +339.72       +107.7
floorplan    170          +339.72       +107.7
placement    100          +209.20       +47.1
clock tree   85           +107.01       -40.1
global route 15           +67.12        -9.9
route        10           +53.26        -18.8
sign-off                  +62.06
============ ============ ============= ==============

Why it shows on seg16-d55s30
----------------------------

At density 0.55 the enable's logic lies far apart. From the port at (0, 113.7) the path runs through the AND gates
at x = 97 um, a NAND2 at (175.8, 120.4) beside lane 0's ``input_sof`` register and the commit logic at the lattice
edge, and back through ``remap20852`` at (106.5, 131.5) to the gates at (53.7, 139.6) and (40.6, 132.6). On seg16-4
the same cells lie at x = 87 and 143 um and the data path takes 219.9 ps against 271.7 ps. The endpoint is in the
check's list only where its sign-off slack falls below the 200th endpoint's:

==================== ================= ================ ==================================
Layout               Gate slack (ps)   200th slack (ps) Optimism at synthesis, unchecked
==================== ================= ================ ==================================
seg16-d55s30         +62.06            +66.96           +107.7 (checked)
seg16-4              +118.18           +71.93           +51.5
seg16-d62s30         +123.91 (lane 0)  +44.13           +45.8
==================== ================= ================ ==================================

On seg16-d55s30 the worst enable paths of four gates start at a port, and these two are the only ones of them that
run through the commit logic. The lead is common to all gates. Of the 186 ``clk`` gates, these were more than 20 ps
optimistic in views that the check would have taken, had their enables been among the 200:

==================== ========================= ========================= ==========================
Layout               Over 20 ps at synthesis   Over 20 ps at placement   Lead, mean (p10 to p90)
==================== ========================= ========================= ==========================
seg16-d55s30         83                        134                       89.3 ps (65.5 to 111.9)
seg16-4              59                        97                        88.2 ps (61.9 to 110.3)
seg16-d62s30         79                        116                       86.6 ps (62.9 to 111.4)
==================== ========================= ========================= ==========================

The lead is the mean register arrival less the gate's early arrival, both at SS with the derates and extracted
wires. From synthesis to sign-off the gates lose a median 107 to 110 ps to clocks and setup, and the check's
registers 8 to 20 ps. The lead grows with the registers behind the gate: on seg16-4 it is 56.7 ps at 1 to 4 of them,
70.8 ps at 5 to 40, 87.3 ps at 41 to 150 and 110.1 ps above 150 (medians).

Cause
-----

Before the tree every clock is ideal, so the views of synthesis, the floorplan and placement put each gate's clock
pin with its registers. The tree builder balances the registers behind a gate and so hangs the gate about 88 ps
ahead of them. The setup margins of those views were set on register paths, which lose 8 to 20 ps to clocks, and
cannot cover the gates' 107 ps. On seg16-d55s30 the port path's long wires pulled lane 1's enable into the 200
worst endpoints, where the check saw the lead for the first time.

Mend
----

The derivative times each gate's clock pin early until the tree is built (commit 176deda, run here with 88 ps):

- ``flow/settings.tcl`` sets ``clock_gate_lead`` to 0 under CLOCK TREE, and ``flow/settings_seg16.tcl`` sets the
  derivative's lead. The runs here took 88 ps, the mean lead of seg16-4's 186 ``clk`` gates rounded to the
  picosecond, and the commit holds 89 ps (section In the respin).
- ``timing_setup`` in ``flow/common.tcl`` puts ``set_clock_latency -88`` on every ``ICG*`` cell's ``CLK`` pin when the
  tree is not built, and 0 on its ``GCLK`` pin. Without the second, the latency carries on to the registers behind the
  gate. In a test on seg16-d55s30's placement 616 of the 617 enables moved, each by exactly the lead, and no register
  slack moved. The last enable is timed by a crossing bound that ignores clock latency.
- ``flow/cts.tcl`` removes both before ``clock_tree_synthesis``. In the same test the setup and hold slacks after the
  removal were identical to those of the flow without the lead, so the tree and everything after it see the gates as
  before.
- The base keeps 0, so neither block runs and its stages are unchanged.

No constraint file, margin, RTL or pin plan changed, and synthesis gives the same netlist. The lead is set by the
layout flow's timing set-up, so the floorplan, global placement, placement and the clock tree stage up to the tree see
it, and so do the check's synthesis, floorplan and placement views.

Before and after on the same databases
--------------------------------------

With the mended flow the check's views of seg16-d55s30's databases give::

    stage_margins: PASS most optimistic +19.7 ps at synth (u_core.u_lane1.u_norm.u_input_load_gate.u_icg/ENA),
    limit 20 ps over 200 endpoints; net of margin, by stage: synth +19.7 (0 over), floorplan +19.7 (0 over),
    place -6.8 (0 over), cts -11.2 (0 over), grt +1.6 (0 over), route -10.0 (0 over)

Only the two enables differ, in the three views before the tree. Lane 1's enable by view:

============ ================== ================== =================== ===================
View         Slack before (ps)  Slack after (ps)   Optimism before     Optimism after
============ ================== ================== =================== ===================
synthesis    +339.72            +251.72            +107.7              +19.7
floorplan    +339.72            +251.72            +107.7              +19.7
placement    +209.20            +121.20            +47.1               -40.9
clock tree   +107.01            +107.01            -40.1               -40.1
global route +67.12             +67.12             -9.9                -9.9
route        +53.26             +53.26             -18.8               -18.8
sign-off     +62.06             +62.06
============ ================== ================== =================== ===================

The 19.7 ps left at synthesis are the path's data growth and setup time, 196.0 ps against the 170 ps margin, less the
6.4 ps by which the 88 ps taken exceed this path's clock loss of 81.6 ps. The ``clk`` gates over 20 ps fall at
synthesis from 83, 59 and 79 to 23, 13 and 20 on the three layouts, and at placement from 134, 97 and 116 to 21, 2
and 14. Those left have enables with large wire growth, such as the table load gates of ``u_tables``, and 268 ps or
more of slack.

Rebuilt layouts
---------------

With the lead, global placement weighs the enables by their real slack, so every layout from it on is a new draw.
The rebuilt layouts, named for the lead (g) and their settings:

============== ========================================== ==========================================
Settings       Flow of 220e61e                            Flow of 176deda, lead at 88 ps
============== ========================================== ==========================================
0.55, 30 sets  seg16-d55s30: FAIL +107.7 at synthesis,    seg16-g55s30: FAIL +39.0 at synthesis,
               lane 1's enable (2 over)                   lane 1's enable (2 over), and +20.4 at
                                                          route (3 over)
0.62, 40 sets  seg16-4: PASS +19.2 at route               seg16-g62s40: FAIL +39.1 at route,
                                                          ``u_lane0.u_gamma.u_eval_g.offset_1[1]``
                                                          (3 over)
0.62, 30 sets  seg16-d62s30: PASS +19.0 at route          seg16-g62s30: PASS +11.6 at placement
============== ========================================== ==========================================

================ ========== ========= ====== ========== ==================== ==========================
Layout           Setup      Hold FF   SLVT   Instances  RC correlation       Lane 1 enable, sign-off
================ ========== ========= ====== ========== ==================== ==========================
seg16-d55s30     +27.4      +12.7     20.8%  168,618    -5.5%, +16.6 ps      +62.06 ps
seg16-g55s30     +21.3      +14.8     19.9%  171,888    -5.7%, +16.7 ps      +42.74 ps
seg16-4          +28.7      +15.0     16.1%  172,442    -7.2%, -9.9 ps       +118.18 ps
seg16-g62s40     +17.7      +14.9     16.1%  171,396    -7.1%, -18.2 ps      +133.48 ps
seg16-d62s30     +22.3      +15.0     15.4%  170,658    -6.0%, +12.2 ps      +148.24 ps
seg16-g62s30     +24.9      +14.8     15.0%  171,541    -6.0%, +10.3 ps      +124.68 ps
================ ========== ========= ====== ========== ==================== ==========================

Setup and hold are the flow's figures after the ECO, SLVT the share without taps, and the RC correlation gives the
wire capacitance and the slack part at worst (limits 5% and 20 ps).

On seg16-g55s30 the enable is in the list again, with 42.74 ps in sign-off. There the gate leads by 110.2 ps, 22 ps
above the lead that the flow takes, and its data path grows by 179.4 ps, so it stays 39.0 ps optimistic at
synthesis. At placement it is -12.1 ps. The route-stage misses of both rebuilt layouts are ``offset_1`` registers of
the curve evaluators (the linearizer's on seg16-g55s30, the gamma's on seg16-g62s40), the family of seg16-4's worst
route endpoint (+19.2 ps). Between the route view and sign-off only the ECO's hold repair changes the layout (4,364
and 4,301 cells added or changed). They were not traced further.

The mend takes the mean lead out of every view before the tree and clears the miss on seg16-d55s30's own layout. It
does not cover a gate that leads by more than the mean, or a port path whose wires outgrow the synthesis margin, and
on a layout at density 0.55 lane 1's enable has both. Of the three rebuilt layouts one passes the check, against
two of the three layouts of 220e61e. The derivative's flow with the lead no longer builds seg16-4, so a layout
built with it needs a sign-off of its own.

Not checked
-----------

- No sign-off ran on any of these layouts, and of the own checks only the stage margins, the RC correlation and the
  insertion delay (which passed on all six) ran on the rebuilt ones. The floorplan view of the rebuilt layouts was not
  traced, because their floorplan databases were removed for disk space; it equals the synthesis view in every layout
  traced.
- The base was not rebuilt. With ``clock_gate_lead`` at 0 its scripts skip both blocks, but no base run shows it.
- Each setting was drawn once with the lead. The spread between draws was not measured, so the result of one pass in
  three is not separated from it.
- The lead is one value for every gate. A lead by the number of registers behind the gate was not tried; for lane 1's
  gate, with 36 registers, it would be about 71 ps and would not help.
- The ``ring_clk`` gates take the same lead. Their enables have thousands of ps to spare, and their own lead was not
  measured.
- The lead also adds 88 ps of hold slack at every enable before the tree. No stage repairs hold before the tree, so
  nothing acts on it, and this was not checked further.
- seg16-t3 is not on disk, so its RC correlation miss at this gate was not traced. The mend does not act on the global
  route and extracted views, which that check compares.
- The route-stage misses of seg16-g55s30 and seg16-g62s40, and those of the first set at 89 ps (the key's ``delta``
  registers behind skewed gate subtrees, with hold buffers from the clock tree stage, and
  ``u_loader_core.result_rdata[27]``, 83 ps slower routed than globally routed), were not traced further.
- CI was not run on the commit.

In the respin
-------------

The respin's derivative takes a lead of 89 ps (commit 176deda), the mean over seg16-4's 187 gates before one
``ring_clk`` gate was taken out of the count, 1 ps more than the mean of the 186 ``clk`` gates. Its layout seg16-8,
with the respin's layer values, 25 strap sets and spares, passed every own check, the stage margins at -10.0 ps at
worst (route), with no clock gate enable among the 200 worst endpoints and every view before the tree pessimistic
net of its margin (synthesis -53.6 ps, placement -14.5 ps). seg16-7, the same layout flow without the lead, had
passed at +18.2 ps (runs/route-11.rst). The base keeps its gates ideal: on route-11 no gate enable is among the 200
worst endpoints either.
