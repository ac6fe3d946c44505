Clock insertion of release 1.2.1 against release 1.2 traced
===========================================================

Release 1.2.1 took 30 M5 strap sets a macro pair period on both levels, against 25 in release 1.2, and the latest
``clk`` arrival at SS rose from 254.6 ps on route-11 to 271.5 ps on route-13, and from 269.5 ps on seg16-8 to 287.5 ps
on seg16-10 (runs/route-13.rst). That record put it down to the new tree placement without a trace. We traced it on both
levels. No layout, flow file or setting was changed for it.

The straps act twice, and neither way is through the clock wire's length, layers, levels or RC per um:

- The global placer reads the M5 straps in its routing estimate, so 30 sets give another placement from its first
  routing estimate on. The registers move little (0.64 um on average on the base, 0.68 um on the derivative), but the
  tree builder makes another top of the tree from them. On route-13 the buffers of levels 2 to 4 sit further apart and
  their nets are longer, and they add 26.9 ps to the mean sink against route-11, while the levels below give back 6.9
  ps. On the same placement the tree builder makes the same tree under either grid.
- The router dodges the via stacks from the M5 straps to M8. Each strap set carries a stack every 2.8 um, alternately of
  VDD and VSS, with M6 and M7 pads. On route-13 and seg16-10 the root net's M7 trunk runs over a strap set, and the
  router moves it between two tracks at every stack. The trunk then has 56 and 78 vias, where it has 14 and 12 with 25
  sets, and the wire to the second tree level is 4.0 and 6.0 ps slower, with 1.2 and 1.6 ps more in the level-2 buffer
  from its slower input.

With both tree placements routed under both grids, the base's 16.9 ps splits into 10.7 ps from the tree and 6.2 ps from
the trunk, and the derivative's 18.0 ps into 9.3 and 8.7 ps. Release 1.2's trees routed under 30 sets come out within 2
ps of their own figures, so 30 sets do not raise the insertion delay of every tree. The delay still meets the 350 ps
limit with 62.5 ps to spare on seg16-10.

What was run
------------

- Route-11 rebuilt from synthesis in a checkout of commit c383723 (``make final``, ``THREADS=8``, 4.2 minutes). Its
  final DEF has route-11's SHA-256 (1a9b119c..., runs/signoff-10.rst). Its GDS does not, since the GDS writer stores the
  date. The ECO stage printed route-11's figures (+46.9 ps setup and +12.3 ps hold at FF).
- Seg16-8 rebuilt the same way in a checkout of commit 176deda (``make LEVEL=color_corrector_seg16 final``). That
  checkout's ``flow/common.tcl`` and synthesis script had their thread count changed to 4, which is not committed. The
  final DEF has seg16-8's SHA-256 (419818c7..., runs/release-1.2.rst).
- Route-13 and seg16-10 as built in the release build (final DEFs 36d77428... and df75099f..., as in
  runs/release-1.2.1.rst). Only read.
- ``scripts/clock_tree_trace.tcl`` on the clock tree, route and final databases of all four layouts. It takes the
  insertion check's view (functional mode, SS, late derate, the kit's extraction, or the placement estimate on a
  database that is not routed) and walks the ``clk`` tree from the port. It writes every tree cell with its level,
  place, delays and the routed wire of the net that it drives by layer, and every sink with its arrival and driver. It
  also gives the M5 straps at mid height with the M5 tracks between them, and with ``TRACE_NETS`` the segments of the
  named nets and the straps beside them. ``scripts/clock_tree_compare.py`` gives each level's mean cell and wire delay
  over the sinks::

      CHECK_DB=build/flow/final.odb CHECK_OUT=OUT CHECK_THREADS=4 TRACE_NETS=clknet_0_clk \
        $PNR_RUN scripts/clock_tree_trace.tcl
      python3 scripts/clock_tree_compare.py route-11=DIR route-13=DIR

  with the environment of ``make`` (``make LEVEL=color_corrector_seg16`` for the derivative) and the router's command
  ``PNR_RUN`` of ``tools/tools.mk`` at 4 threads.
- ``scripts/grid_swap.sh``: a stage's database with the grid taken off and built again by ``flow/pdn.tcl`` at another
  strap count (``scripts/grid_ripup.tcl``, as ``make grid-trials`` does), then later stages of the flow on it. These
  runs used a copy of ``flow/`` and ``grid_ripup.tcl`` with the thread count pinned at 4, in a folder named by
  ``TRACE_ROOT``::

      TRACE_ROOT=COPY scripts/grid_swap.sh build/flow/place.odb place 25/8 WORK cts global_route route -- $PNR_RUN

  The base ran three global placements from route-11's scan swap database (25 sets with 8 M9 sets, 30 with 4 and 30
  with 8), the clock tree stage on route-11's placement (own grid, 25 sets again, 30 sets) and on route-13's placement
  (own grid, 30 sets again, 25 sets), and global route and route on route-13's own grid, on route-13's placement at 25
  sets and on route-11's at 30 sets. The derivative ran one global placement from seg16-8's scan swap database at 30
  sets, and the clock tree, global route and route stages on seg16-10's placement at 25 sets and on seg16-8's at 30.
  M9 kept each placement's own count in the tree and route runs. These runs were made by shell lines with the same
  steps before the script was written, and the script's run of route-13's placement at 25 sets then gave the same
  route DEF byte for byte. As a control, route-13's own grid gave route-13's route DEF byte for byte (b35c7e10...).
- The clock tree stage's logs and the global placement logs of each pair were compared.

The trees
---------

The figures of the final databases, at SS with the late derate and extracted wires:

=================================== ================ ================ ================ ================
Figure                              route-11         route-13         seg16-8          seg16-10
=================================== ================ ================ ================ ================
M5 sets, pitch of a net             25, 1.806 um     30, 1.505 um     25, 1.806 um     30, 1.505 um
free M5 tracks at mid height        78.7%            74.6%            78.7%            74.7%
``clk`` insertion, latest           254.6 ps         271.5 ps         269.5 ps         287.5 ps
``clk`` insertion, mean             237.7 ps         257.7 ps         256.1 ps         266.6 ps
mean in cells / wires               195.1 / 42.6 ps  203.1 / 54.6 ps  206.3 / 49.8 ps  207.2 / 59.5 ps
tree cells (with clock gates)       1,196            1,154            1,295            1,668
buffers built by the tree stage     994              952              1,093            1,466
sinks at depth 7 / 8 / 9            1,165 / 13,873   2,216 / 12,766   465 / 17,189     94 / 17,865
                                    / 22             / 78             / 587            / 281
cells driving sinks (SLVT)          866 (502)        832 (343)        943 (465)        1,160 (520)
sink slew, mean / max               29.4 / 34.9 ps   33.8 / 41.9 ps   33.7 / 43.3 ps   29.3 / 36.4 ps
tree wire                           34,663 um        35,146 um        43,574 um        43,794 um
tree wire over its nets' spans      1.283            1.271            1.316            1.289
tree wire on M5                     2,851 um (8.2%)  2,624 um (7.5%)  3,466 um (8.0%)  3,522 um (8.0%)
tree wire on M6 / M7                7,402 / 6,617 um 7,908 / 6,910 um 9,309 / 8,784 um 9,477 / 8,664 um
wire capacitance a um               0.1450 fF        0.1455 fF        0.1501 fF        0.1516 fF
wire resistance a um                20.31 ohm        20.10 ohm        20.25 ohm        20.34 ohm
tree cell outputs under a strap     242 (20.2%)      278 (24.1%)      290 (22.4%)      409 (24.5%)
root net: wire, vias                86.5 um, 12      114.5 um, 56     96.1 um, 12      128.4 um, 78
=================================== ================ ================ ================ ================

Depth counts the buffers, inverters and clock gates from the port, and the tree cells include the 16 macro clock buffers
and the clock gates. The wire's spans are half the pin boxes of each tree net. The resistance is the technology setup's
layer values on the routed lengths.

The wire's length, detour, capacitance and resistance a um differ by 2% at most, and its layers by a few hundred um. The
share of tree cells under a strap follows the share of M5 that the straps take. The tree does not grow deeper either.
The difference lies at the top of the tree, in the mean over the sinks of each level's cell delay and the wire delay
into that level (base, final databases)::

    level        1            2            3            4            5            6            7            8
    route-11   19.0 / 5.7   23.2 /  8.5  21.0 / 4.2   26.8 / 5.0   29.0 / 7.4   25.1 / 6.4   24.4 / 1.3   26.6 / 2.8
    route-13   19.0 / 5.7   26.9 / 16.8  29.4 / 9.1   25.1 / 8.3   25.7 / 4.5   25.7 / 4.7   24.5 / 2.4   26.6 / 1.8

On route-11 the level-2 buffer sits at y = 86.1 um and drives three buffers over 87 um of wire. On route-13 it sits at
y = 107.5 um, 114.5 um of root net away, and drives two BUFx16f over 150 um, most of it M6, which drive 388 um more. On
the derivative, level 2 alone adds 17.7 ps (cell 31.2 against 24.0 ps, wire 20.3 against 9.8 ps). The tree stage's own
log reads latencies of 229.9 to 246.6 ps on route-11 and 243.5 to 258.6 ps on route-13, and 33.1 and 39.8 ps as the
largest slew at a register. The leaves also changed: route-13's drive more sinks each with fewer SLVT cells (sink slew
33.8 against 29.4 ps on average), while seg16-10's drive fewer with more.

Placement, tree and routing apart
---------------------------------

From route-11's scan swap database, the global placement at 30 sets is route-13's cell for cell, with either M9 count,
and at 25 sets with 8 M9 sets it is route-11's. From seg16-8's, 30 sets give seg16-10's global placement. On the base
the runs part at the placer's first routing estimate, whose worst 5% of vertical edges read 0.938 of the target at 25
sets and 0.949 at 30 (0.898 and 0.914 on the derivative). The base's registers' centroid and spread differ by less than
0.1 um on the final databases.

The tree stage with the grid swapped under either base placement built the same tree, with the same connections, the
same figures in its log and the same arrivals, and moved up to 151 logic cells by up to 2.38 um in its detailed
placement. On the derivative the swapped grids gave the tree figures of the own grids too.

Latest / mean ``clk`` arrival of each tree routed under each grid, at the route stage, whose arrivals the ECO and the
spare swap leave unchanged on the four release layouts, with the route stage's setup slack:

========================= ================================ ================================
Tree and placement of     routed with 25 M5 sets           routed with 30 M5 sets
========================= ================================ ================================
route-11                  254.6 / 237.7 ps, +46.9 ps       253.8 / 237.4 ps, +20.1 ps
route-13                  265.3 / 252.5 ps, +34.5 ps       271.5 / 257.7 ps, +30.4 ps
seg16-8                   269.5 / 256.1 ps, +39.3 ps       271.4 / 256.8 ps, +27.5 ps
seg16-10                  278.8 / 259.3 ps, +19.1 ps       287.5 / 266.6 ps, +29.2 ps
========================= ================================ ================================

The tree stage's view (placement estimate) reads the same for a tree under either grid: 266.0 / 249.2 ps for route-11's
tree, 282.2 / 265.7 for route-13's, 286.9 / 266.6 for seg16-8's and 299.4 / 270.2 for seg16-10's.

Under 30 sets, route-13's root net runs north on M7 from y = 1.7 um and from y = 30.7 um switches between the tracks at
x = 177.360 and 177.552 um every 2.8 um. These tracks lie over the VSS and VDD straps of one set (x = 177.339 to 177.459
and 177.531 to 177.651 um), whose stacks alternate along them. Under 25 sets the nearest set ends at x = 177.350 um, and
the net runs straight at x = 177.424 um::

    clock trace: net clknet_0_clk M7 177.296 1.744 to 177.296 30.736
    clock trace: net clknet_0_clk M7 177.552 30.736 to 177.552 33.488
    clock trace: net clknet_0_clk M7 177.360 33.488 to 177.360 36.304
    clock trace: net clknet_0_clk M7 177.552 36.304 to 177.552 39.056
    ...
    clock trace: net clknet_0_clk M7 177.424 5.520 to 177.424 107.472       (25 sets)

The level-2 buffer's input slew is 54.0 ps against 43.2 ps under 25 sets. Seg16-10's trunk switches between x = 170.384
and 170.512 um over the set at x = 170.292 to 170.604 um under 30 sets, and runs straight at x = 170.512 um under 25,
where the nearest set ends at x = 170.002 um (78 vias against 12, input slew 64.1 against 47.5 ps).

Lines of the trace on the final databases::

    clock trace: extracted, 15076 sinks, latest 254.6 ps at u_loader_core.result_rdata[14]$_DFF_P_/CLK, mean 237.7 ps (cells 195.1, wires 42.6)
    clock trace: extracted, 15076 sinks, latest 271.5 ps at u_lane0.u_lut.result[46]$_DFF_P_/CLK, mean 257.7 ps (cells 203.1, wires 54.6)
    clock trace: extracted, 18256 sinks, latest 269.5 ps at u_core.u_lane1.u_lut.g_bank[0].u_bank.node[14]$_DFF_P_/CLK, mean 256.1 ps (cells 206.3, wires 49.8)
    clock trace: extracted, 18256 sinks, latest 287.5 ps at u_core.u_lane1.u_lut.valid_stage[6]$_DFF_P_/CLK, mean 266.6 ps (cells 207.2, wires 59.5)

Not traced
----------

- Why the tree builder chose another top on the shifted placement. Its choice was followed from its output only.
- The setup loss of 16.5 and 10.1 ps. The route stage's setup of one tree moved by 4 to 27 ps between the two grids
  above, lower under 30 sets on three trees and higher on one, and which part of that the grid causes was not taken
  apart.
- Each placement was routed once under each grid, so how often a trunk falls on a strap set is not measured. Two of the
  four trees did, both under 30 sets.
- The ECO and the spare swap after the swapped-grid routes, the ``ring_clk`` tree, and hold.
- The swapped-grid runs at 8 threads. They ran at 4, and the base's controls at 4 threads gave route-11's and route-13's
  trees and route-13's route DEF, which were built at 8. Seg16-10's own-grid figures are the release build's at 8
  threads, and no 4-thread control of the derivative was run.
