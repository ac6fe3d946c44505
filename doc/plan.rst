Color corrector plan
====================

The color corrector is the HDR input color corrector of the video switcher chip, which has 16 of them, one per input. It
takes two R'G'B' pixels per clock (2.1 Gpixel/s at 1.0625 GHz, one 8K60 input with blanking removed), runs them through two
identical pixel lanes and puts them out a fixed 39 cycles later. A register ring carries all control, the segment tables and
the 3D lattice. The block is implemented flat, as one level named ``color_corrector``, on ASAP7, with 16 of the kit's
``fakeram_256x128`` macros for the lattice. The ports, the register map and the ring protocol are in doc/interface.rst.

Clocks, resets and modes
------------------------

========== ========== ===================== ==============================================================
Clock      Port       Period                Use
========== ========== ===================== ==============================================================
clk        clk        0.941 ns (1.0625 GHz) video pipeline, active parameters and tables, lattice banks
ring_clk   ring_clk   10 ns                 register ring, shadow registers, lattice loader front end
========== ========== ===================== ==============================================================

The clocks are asynchronous. Setup uncertainty is 30 ps and hold uncertainty 8 ps on both. Timing is signed off at the
kit's SS (0.63 V, 100 C), TT and FF corners with 5% OCV.

====== ========== ========== ==========================
Mode   clk        ring_clk   Case analysis
====== ========== ========== ==========================
func   0.941 ns   10 ns      ``scan_en`` = 0
shift  10 ns      10 ns      ``scan_en`` = 1
====== ========== ========== ==========================

Both resets are active low and asserted asynchronously. Each is synchronized into its own domain by two flip-flops
(``reset_sync``), and the logic uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous clear. Only
control state is reset: valid bits, sidebands, the commit token, state machines, active and shadow parameter registers
and handshake flags. Datapath registers and the segment tables have no reset. Every reset register is on an ungated clock,
or its clock gate's enable includes the reset, so that a reset reaches it while its unit is idle.

A register that keeps its value past a reset, or drives a port, must not act on a word or a strobe from before the edge
at which its domain enters reset. Its load is therefore qualified by the synchronized reset: the ring node's word
classes (so the register map, the segment tables, the lattice staging and the commit take no word at A0 + 2 or E0 + 1),
the ERRORS flags, the output register, the table strobes, the lattice write and the loader's readback. Datapath
registers inside the pipeline still load at that edge, because no valid bit marks their contents afterwards.

The core's readiness crosses to the ring through a four-phase handshake (``ready_request`` and ``ready_acknowledge``
in ``color_corrector``): a core reset raises the request, the ring acknowledges it once it has seen core_ready low,
and core_ready rises only after the request and the acknowledge have both fallen. A core reset of two ``clk`` cycles
therefore holds STATUS.core_ready at 0 for at least six ``ring_clk`` cycles. The ring judges "both domains in reset"
from the synchronized core reset itself, so the commit handshake's reset handling keeps its timing.

Pipeline
--------

Both lanes are one module, ``pixel_lane``, instantiated as ``u_lane0`` (pixel 0) and ``u_lane1`` (pixel 1). Stage *k* is
the *k*-th register that a beat passes; the beat taken at edge *n* is in stage *k* after edge *n* + *k* - 1.

======================= ======= ========== ===================================================================
Unit                    Cycles  Stages     Contents
======================= ======= ========== ===================================================================
input register          1       1          unpack, valid, start-of-frame, end-of-line, commit token
range normalization     3       2-4        subtract black level, multiply by range gain in two halves, round
linearizer              6       5-10       segment select, offset, two multiply-adds
lift and gain           2       11-12      multiply, round, add
balance matrix          3       13-15      nine products, sums, round
gamma                   6       16-21      as the linearizer
key and secondary       8       22-29      luma and color difference, three windows, key, secondary, blend
3D-LUT interpolator     8       30-37      bank addresses, macro read, node select and read register, vertex sort
                                           and select, vertex differences, three products, output select
output clip             2       38-39      round to code, clip, output register
total                   39
======================= ======= ========== ===================================================================

A bypassed unit passes the pixel through its own pipeline registers, so the latency is the same in every configuration.
Pipeline data registers load through a clock gate enabled by the valid bit of the beat entering them. Valid, sideband and
token bits move every cycle, so a beat always leaves exactly 39 cycles after it entered.

Arithmetic
----------

Pixel values between units are signed 16-bit fixed point with 14 fractional bits (1.0 = 16384). Channels are processed
alike, each with its own parameters. Below, ``>>>`` is an arithmetic right shift (rounding toward minus infinity),
``sat16(v)`` clamps to [-32768, 32767] and ``clamp(v, a, b)`` to [a, b]. Products and sums are exact; the widths in the RTL
are wide enough that nothing wraps.

Range normalization, on the 12-bit code ``c`` with black level ``k`` (u12) and range gain ``g`` (u13)::

    n = sat16(((c - k) * g + 512) >>> 10)
    bypassed: n = 4 * c

With ``k`` = 256 and ``g`` = 4788, narrow-range 12-bit video (white at 3760) maps white to 16384 and keeps footroom and
headroom as values below 0 and above 16384.

Segment curve (linearizer and gamma), on ``x`` with the ``SEGMENTS`` segments of the channel's curve. Segment *i* holds
``start`` (s16), ``shift`` (u2), ``base``, ``slope`` and ``curve`` (s16 each)::

    i = the largest i in 1 .. SEGMENTS-1 with x >= start[i], else 0
    t = x - start[i]
    u = clamp(t >>> shift[i], -4096, 4095)
    q = (curve[i] * u) >>> 12
    r = slope[i] + q
    y = sat16(base[i] + ((r * u + 2048) >>> 12))
    bypassed: y = x

With ``f = u / 4096`` the segment gives ``base + slope f + curve f^2``. Segment 0 takes every input below segment 1's start,
negative values included. The curves that the reference model fits reserve segment 0 for inputs below zero, with zero
curvature and a slope of zero or more, and start the power curve at segment 1 (start 0), so a sub-black input never comes
out brighter than black. The evaluator takes the table's starts in its first stage and the other fields in its second.

Lift and gain, primary and secondary alike, with gain ``a`` (u14, 1.0 = 4096) and lift ``b`` (s16)::

    y = sat16(((x * a + 2048) >>> 12) + b)
    bypassed (primary only): y = x

Balance matrix, with coefficients ``m[o][i]`` (s14, 1.0 = 4096) and output channel ``o``::

    z[o] = sat16((m[o][R] * y[R] + m[o][G] * y[G] + m[o][B] * y[B] + 2048) >>> 12)
    bypassed: z = y

Key and secondary, on the gamma output ``x`` (all products exact, shifts as written)::

    Y   = (1076 * x[R] + 2777 * x[G] + 243 * x[B] + 2048) >>> 12
    U   = x[B] - Y
    V   = x[R] - Y
    C   = min(max(|U|, |V|) + (min(|U|, |V|) >> 1), 32767)
    p   = (U * hue_cos + V * hue_sin) >>> 12
    q   = (V * hue_cos - U * hue_sin) >>> 12
    e_l = min(Y - luma_lo, luma_hi - Y)
    e_s = min(C - sat_lo, sat_hi - C)
    e_h = ((p * hue_width) >>> 12) - |q|
    w   = clamp((clamp(e, -8192, 8191) * soft) >>> 8, 0, 4096)   for each window, with its own e and soft
    w   = 4096                                                   for a window whose WINDOW_ENABLE bit is 0
    key = (((w_l * w_s + 2048) >> 12) * w_h + 2048) >> 12
    s   = sat16(((x * sec_gain + 2048) >>> 12) + sec_lift)         per channel
    o   = sat16(x + ((key * (s - x) + 2048) >>> 12))               per channel
    bypassed: o = x

The luma weights are the BT.2020 ones (0.2627, 0.6780, 0.0593) in units of 1/4096. ``C`` is the usual octagonal estimate of
the chroma magnitude. The hue window is a cone about the axis (``hue_cos``, ``hue_sin``) in the (U, V) plane whose half-width
has the tangent ``hue_width``. Each window rises from 0 to 1 over 2^20 / ``soft`` input steps; a ``soft`` below 128 keeps
the window under full strength, because ``e`` is clamped first.

3D-LUT interpolation, on the key output ``v`` with the lattice enabled::

    vc   = clamp(v, 0, 16383)              per channel
    idx  = vc >> 10                        0 .. 15
    f    = vc & 1023
    sort the channels by f, largest first: f1 >= f2 >= f3 (ties in the order R, G, B)
    N0   = node (idxR, idxG, idxB)
    N1   = N0 with the largest-f channel's index increased by one
    N2   = N1 with the second channel's index increased by one
    N3   = node (idxR + 1, idxG + 1, idxB + 1)
    o    = (( 1024 - f1) * N0 + (f1 - f2) * N1 + (f2 - f3) * N2 + f3 * N3 + 128) >> 8   per component
    disabled: o = v

Node components are unsigned 13-bit values with 1.0 = 4096, so the result is again 1.0 = 16384. Where two fractions are
equal the weight of the vertex in between is zero, so the tie order does not change the result.

Output clip, with the programmed range ``lo`` and ``hi``::

    c1 = clamp((v + 2) >>> 2, 0, 4095)
    c2 = clip_range_bypass ? c1 : min(max(c1, lo), hi)
    c3 = min(max(c2, 16), 4079)

Saturation to 12 bits and the exclusion of the SDI sync codes (0 to 15 and 4080 to 4095) are fixed in hardware; only the
programmed range can be bypassed, and it resets to the full legal range. With every unit bypassed, each input code leaves
unchanged, except that codes 0 to 15 leave as 16 and codes 4080 to 4095 as 4079.

Size
----

The plan expected about 50,000 instances. The first synthesis of the full RTL with 16 segments gave 127,782, and with
8 segments 109,328 (runs/segments.rst). After the rework of the lattice read path and the arithmetic stages
(runs/rtl-1.rst) synthesis gives 104,796 instances with 19,258 registers. An ASAP7 flop with a positive output is a QN
flop and an inverter, so each register counts as about two instances. The count by unit, from ``make units``
(synthesis with the units kept as modules, 108,077 in all):

======================= ============ ============ ====================================================
Unit                    Per lane     Total        Contents
======================= ============ ============ ====================================================
range normalization     1,811        3,622
linearizer and gamma    14,844       29,688       two ``segment_curve`` units a lane, three evaluators each
lift and gain           2,200        4,400
balance matrix          4,873        9,746
key and secondary       11,327       22,654
3D-LUT interpolator     8,586        17,172       bank addressing, node select, sort, weighting
output clip             576          1,152
lane registers          98           196          input register and sidebands
shadow registers                     11,186       ring-side copies of every parameter and table
active curve tables                  6,348        shared by both lanes
ring, loader, commit                 1,872        ring node, lattice loader and commit handshake
top                                  41           reset synchronizers and port logic
total                                108,077
======================= ============ ============ ====================================================

Curve accuracy
--------------

``SEGMENTS`` is 8, the smallest count that the specification accepts, because the instance count at the first synthesis
was far above the planned 50,000 at any count (see Size). The reference model fits each curve and reports its worst error
against the exact curve over inputs 0 to 16384 (``python3 model/curve_report.py``), whose figures at 8 and 16 segments
are in doc/interface.rst, section Curve accuracy. The fitted curves stay within these bounds, in LSB of the 16-bit pixel
value for the linearizer at 8 segments and in 12-bit output codes for gamma:

======= ================ ============= ================ ================
Curve   Linearizer (LSB) Gamma (codes) Gamma, 16 seg.   Gamma, 32 seg.
======= ================ ============= ================ ================
PQ      15.3             150.5         50.2             17.2
HLG     3.0              44.8          15.8             5.7
BT.1886 1.7              30.5          9.9              3.4
======= ================ ============= ================ ================

Every fitted curve is monotonic over the whole signed input range. The gamma direction is poor near black, where the
curve is steepest and the segment's slope field cannot follow it: the worst errors lie at inputs below 120. Above 1024
the worst gamma error at 8 segments is at most 81 codes for PQ, 39 for HLG and 26 for BT.1886. A wider slope field or a
per-segment scale would cut this without more segments, and is listed as open in the README.

Parameter commit
----------------

Parameters are double buffered. The ring writes shadow registers in the ``ring_clk`` domain. A commit raises a request
that crosses to ``clk`` through a synchronizer; the shadow registers are frozen from the request until the handshake
returns to idle, so the core can copy them without further synchronization.

A commit at frame arms the core. The next start-of-frame beat taken at the input while armed carries a commit token down
the pipeline beside its valid bit. Every active parameter register loads from its shadow when the token enters the stage
whose logic uses it, and only that stage's logic reads it. The evaluators read their table's starts in their first stage
and the other fields in their second, so each shared table loads in two parts. Range normalization, lift and gain,
the matrix, the key and the clip range fold their bypass into the parameters that they load (black level 0 and range
gain 4096, unity gain and zero lift, the identity matrix, an enabled luma window of softness 0, the range 0 to 4095), so
the arithmetic above gives the bypassed result. The curve bypass bits and the lattice enable load at the unit's first
stage and travel with the beat to the stage that selects the output. When the token
leaves the last stage, the core acknowledges. An at-once commit loads every active register in one cycle, one
cycle after the core accepts it, because the load strobe is registered on its way to both lanes, and is acknowledged at
once. The core states (idle, armed, loading, done) and the ring side's handling of resets during a
commit are given in doc/interface.rst, section "Resets".

Each lane keeps its own active copy of the scalar parameters beside its datapath. The six active segment tables are shared
by both lanes and lie between them.

Lattice memories
----------------

The lattice has 17 x 17 x 17 = 4,913 nodes of 39 bits. A node (r, g, b) belongs to parity class (r mod 2, g mod 2,
b mod 2); the eight corners of any lattice cube lie in eight different classes, so each lane holds one bank for each class
and reads all eight corners in one cycle, of which the tetrahedron uses four. The largest class holds 9 x 9 x 9 = 729
nodes, three to a word, in 243 of the 256 words.

Each lane has eight ``fakeram_256x128`` macros behind the wrapper ``lattice_bank``, 16 in all, with identical contents.
Each bank selects the node slot at the macro output and registers its 39 bits beside the macro, so 312 bits a lane
travel to the vertex sort. A loader read takes the 117-bit word of the addressed lane from the macro output into one
read-back register that both lanes share. The interpolation is evaluated as 1024 N0 + f1 (N1 - N0) + f2 (N2 - N1) +
f3 (N3 - N2), which equals the weighted sum above term by term. The ring writes the lattice only while the lattice is disabled; the rules are in
doc/interface.rst, section "Lattice access". The loader's write bus reaches the 16 macros through one register stage in
each lane.

Register ring
-------------

Each corrector forwards every ring word through one register. A packet carries a hop count that each corrector
decrements; the corrector that receives zero takes the packet and puts its response, marked by the response bit, in its
place. A read that crosses into ``clk`` (a lattice word) cannot be answered as it passes: the packet starts the read, and a
later packet reads the ring-side read-data registers.

Floorplan
---------

The outline is a 3:2 rectangle. Utilization counts standard cells, taps and macros over the core area, as OpenROAD's
``report_design_area`` gives it. Before RTL freeze the flow sized the core from synthesis: the 16 macros take
16 x 16.72 x 84 = 22,472 um2, the synthesized cells 16,159 um2 with every flop counted as its scan twin, and 15% more was
allowed for repair, the clock trees and hold buffers (run place-1).

At RTL freeze the outline is fixed from the area that routed run route-4 measured: standard cells 17,018 um2, taps
291 um2 and macros 22,472 um2, 39,781 um2 in all. At 53% utilization the core is 39,781 / 0.53 = 75,059 um2, and as 3:2
that is 335.5 x 223.7 um. On the kit's grid of 0.054 um sites and 0.27 um rows this becomes 6,217 sites by 829 rows, a
core of 335.718 x 223.830 um (75,144 um2, aspect 1.4999, 52.9% for the measured area). The die adds 1.08 um on each
side, 337.878 x 225.990 um. flow/settings.tcl holds the frozen outline, and the utilization check holds each layout to
it and to 53% within 2 points.

- West edge: video inputs at mid height. East edge: video outputs at mid height. South edge: ring ports, scan ports,
  both resets and ``ring_clk`` west of the macros, and ``clk`` at the foot of the south row's first channel (x = 179.04 um
  on the frozen outline).
- The east 180 um hold the lattice. Lane 0's eight banks form a row flush with the north core edge and lane 1's a row
  flush with the south edge. Each row is four facing pairs: 8 x 16.72 = 134 um of macros and four channels of 11 um
  between each pair's pin edges. In the south row a pair is MY then R0; the north row holds the same pairs flipped about
  the x axis (R180 then MX), so every macro's clock pin sits at its corner beside the band. Read registers, node select
  and the hold buffers of the macro inputs sit in the channels. Per macro they come to about 40 um2 (39 selects, 41 read
  and slot flops and two or three hold buffers on each of 138 inputs), so a channel of 11 x 84 um is less than a tenth
  full.
- The band between the two rows (223.83 - 2 x 84 = 55.8 um high) holds each lane's vertex sort and weighting under its own
  banks, then the output clip and the output registers at the east edge.
- The west 161 um hold the front end, lane 0 in the north half and lane 1 in the south half, flowing west to east. The
  active segment tables lie between the two lanes with their shadow copies beside them. The ring node and the lattice
  loader lie in the south-west corner beside their pins, and only the ring's narrow write bus and enables travel from
  there. The placer has no fence there, and on the routed layouts the two lanes' front ends mix across the
  west region, with the tables and shadow copies in its middle (doc/layout.png).

Clock tree and power grid
-------------------------

``clk`` enters on the south edge at the foot of the first channel of lane 1's row (x = 179.04 um). The farthest sink, in
the north-west corner, is about 410 um away in Manhattan distance. A tree of x4 and larger buffers on M5 to M7 with about
60 ps a level over four to five levels stays within the 350 ps insertion limit. The macro clock pins hang on the register
tree about 40 ps ahead of the registers that drive their inputs, so that the macros' 50 ps hold is met without long
buffer chains. ``ring_clk`` has its own tree over the front end.

Signal routing uses M1 to M7. The supply mesh is on M8 and M9, joined to the M1 and M2 rails and to the macros' M4 supply
stripes by via stacks, and the block's supply pins are its M9 straps. Static IR drop must stay within 2% of the supply on
each rail, with each macro counted at 2.0 mW (32 mW for the 16).

Timing budget
-------------

At SS a cycle of 941 ps loses 30 ps to setup uncertainty, about 84 ps to the scan flip-flop's clock-to-output, about 28 ps
to its setup, and about 70 ps to clock skew and 5% OCV, which leaves about 730 ps of logic. Stages are planned at 700 ps,
and multipliers wider than about 9 x 9 are split over two stages. LVT is the base flavor, SLVT is allowed on up to 28% of
the instances, and hold buffers are LVT or SLVT BUF cells. The macro's read data arrives 218 ps after its clock (typical
view, derated 10%), so the stage after the macro holds only the three-way node select and the read register.

Wire estimates and stage margins
--------------------------------

Each stage of the flow repairs timing on its own view of the wires:

============ =================================================== =========================
Stage        Wires                                               Setup margin
============ =================================================== =========================
synthesis    none (the timing view of the flow)                  225 ps, derivative 170 ps
floorplan    none                                                225 ps, derivative 170 ps
placement    placement estimate, the mean of M2 to M6 per um     100 ps
clock tree   placement estimate                                  85 ps
global route global-route estimate, each net's own layers        15 ps
route, ECO   OpenRCX extraction with the kit's rules             10 ps
============ =================================================== =========================

Both estimates price wire by the layer RC of the technology setup (tech/README.rst). The resistance of each layer is
the extraction rules' value, and the capacitance of M2 to M7 is fitted over every signal net of routed layouts of both
levels, each net's extracted capacitance against its routed length by layer and its vias (runs route-9 and seg16-5,
tech/layer_capacitance.tsv, section Respin). The rules' own values take a wire between full planes with close
neighbours, which overstates the sparse upper layers by up to 42%.

The global-route estimate is the pre-route estimate that the RC correlation judges, because it is the last one that a
repair works on before detailed routing, and because only it knows each net's layers. The nets of the critical adder
chains run mostly on M2 and M3 between neighbouring cells, and the placement estimate, which prices every net at the
mean of M2 to M6 between pin centres, reads them about 20% heavy (runs/correlation-3.rst). It is used only while the
placement is still changing, where the margins cover it.

A stage's margin is the setup slack that it keeps in hand for what later stages lose. Synthesis and the floorplan time
no wires and no clock tree, so their margin covers the wires, the tree's skew and 5% OCV on up to 350 ps of insertion,
and what the placement does to the logic. The placement and clock tree stages' margins cover the estimate's error and
the slack that the global-route stage gives back for area on paths that met, which reached 95 ps on single endpoints
of run route-7. The margins of the last two stages cover the difference between the global route and the router's
wires, and the ECO. Each margin was set from the routed runs so that no stage is more than 20 ps optimistic on the
200 worst setup endpoints net of its margin (runs/correlation-1.rst, route-3.rst, route-5.rst, route-7.rst).

Derivative: 16 segments
-----------------------

The derivative ``color_corrector_seg16`` is the same RTL with 16 segments per linearizer and gamma curve, the count
that the first plan assumed, on an outline of its own (``make LEVEL=color_corrector_seg16``). ``cc_pkg`` takes
``SEGMENTS`` from the define ``CC_SEGMENTS``, 8 unless the level's design file and synthesis setting define it as 16,
and ``rtl/color_corrector_seg16.sv`` wraps the core under the derivative's name, so that every flat name carries
``u_core.``. Nothing else in the RTL changed: the segment select, the table registers and the read mux are already
written for any count, and at 8 segments the base's synthesized netlist is byte-identical to route-8's and proved equal
to release 1.0's RTL (``make ci-release-rtl``). Ports, latency (39 cycles) and the register map are the base's; ID and
CONFIG tell the two apart (doc/interface.rst).

Each table field is still read in one stage only. The evaluator's first stage reads the starts, which load as the
commit token enters it, and its second reads shift, base, slope and curvature, which load one edge later as the token
enters that stage. At 16 segments the select met the period at synthesis with the other paths (the latest path of the
first synthesis lies in the key), so no stage boundary moved.

Size
~~~~

The first synthesis of the derivative gave 128,590 cells with 25,610 registers, 17,047 um2 of cells beside the
macros, against 107,217 and 19,262 for the base (run seg16-1). By unit (``make units``, units kept as modules):

======================= ============ ============ =================================================
Unit                    Base         Derivative   Change
======================= ============ ============ =================================================
shadow registers        11,190       20,621       segments 8 to 15 of six curves, and their gates
active curve tables     6,348        12,684       the same, held twice for the two loads
segment curves (4)      29,752       39,852       16-way compares and field muxes, per evaluator
other units             60,818       60,779
total                   108,108      133,936
======================= ============ ============ =================================================

The size check's ceiling is 150,000 logic cells; the plan's 127,800 for 16 segments before the rework is replaced by
these figures.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The first routed layout, seg16-1, on a core sized from synthesis (352.404 x 234.900 um), measured standard cells
22,321 um2, taps 303 um2 and macros 22,472 um2, 45,096 um2 in all (54.5%). At 53% that is a core of 85,087 um2, or
357.25 x 238.17 um as 3:2, which on the kit's grid becomes 6,616 sites by 882 rows: 357.264 x 238.140 um (85,079 um2,
aspect 1.5002). With the base's 1.08 um margin the die is 359.424 x 240.300 um, 86,370 um2, the goal in the
derivative's configuration. flow/settings_seg16.tcl holds the outline.

The floorplan keeps the base's structure: the 16 macros in two rows flush north and south in the east 180 um, facing
pairs with clock pins towards the band, the front end in the west 177 um with the larger tables between the lanes.
Every signal pin comes from the derivative's pin plan, flow/pins_color_corrector_seg16.tsv, written from seg16-1:
video in on the west and out on the east edge near mid height, ring, scan and resets on the south edge west of the
macros, and ``clk`` on the M5 track nearest the centre of the south row's first channel, found from the placed macros
(x = 200.124 um, the first pin slot of the 1 um window centred on the channel, as for the base).

Scan
~~~~

Sixteen chains, one domain each. The derivative has 18,240 ``clk`` flops and 7,370 ``ring_clk`` flops, and 11 and 5
chains make the longest chain shortest: 1,659 flops (12 and 4, the base's split, would give 1,843). Its constraints
set the split (constraints/flow_seg16.sdc and the modes' files), and the stitch stops if it is not the best one.

Power grid
~~~~~~~~~~

The flow's own drop stage (``make ir``) times the block at the timer's default activity, about 2.6 times the
workload's logic power, with each macro at 2.0 mW, and feeds each rail at every M9 strap. On the base it reads 2.02%
on VSS (route-8). The worst nodes of every layout lie in clusters of full
adders within a few um of the lattice's west edge, at about ten times the mean drop of all cells (15.2 against 0.95 mV
on seg16-3).

Two readings place that drop. Fed from every M9 strap or from a few points, the worst node reads the same, so the
drop lies below the mesh. With the grid rebuilt in place on seg16-3's placement and analyzed again, doubling the M9
sets moves it by 0.4 mV and doubling the M5 straps by 6.2 mV (runs/seg16-3.rst). Each row's M1 and M2 rails reach
M8 only through the M5 straps (0.12 um, two nets a set) and their stacks of five rows of cuts to M8, which the deck's
M6 width rule caps; the rails' current walks along the 0.018 um rails to the nearest strap of its net and up one
stack. The strap pitch therefore sets both the rail length and the number of stacks that share a cluster's current,
and the drop falls nearly with it (15.2, 11.5 and 9.0 mV at 20, 30 and 40 sets a pair period).

The derivative takes 40 M5 sets (pitch 1.128 um, the straps' width and spacing unchanged) and 8 M9 sets (pitch 5.643
um, 1.6 um straps 1.2 um apart, a set still centred on each channel); M8 keeps 1.6 um straps at a 5.6 um pitch (79% of
the core). The M5 straps then take 28% of M5, where seg16-3's routing used about 11% of the tracks; M8 and M9 carry no
signals. Measured with the flow's stage:

========== =============== ========== ========== ==========================================
Layout     Default power   VDD        VSS        Grid (M5 sets, M9 sets a pair period)
========== =============== ========== ========== ==========================================
route-8    266 mW          1.92%      2.02%      base: 20, 4
seg16-1    262 mW          1.71%      1.58%      20, 8; core 352.4 x 234.9 um
seg16-2    284 mW          1.85%      1.67%      20, 8
seg16-3    269 mW          1.64%      2.17%      20, 8
seg16-4    279 mW          1.14%      1.25%      40, 8; the final layout
========== =============== ========== ========== ==========================================

Timing and margins
~~~~~~~~~~~~~~~~~~

Clocks, port budgets, uncertainty, OCV, the SLVT limit, the setup margins of the stages from placement on and the
measured layer RC are the base's. The hold margins of the last stages were raised first on the derivative
(tech/stage_margins_seg16.tsv: 16 ps after the clock tree, 14 ps at global route, 12 ps at route and ECO, against the
base's 10, 8 and 5 of release 1.0), so that hold at FF keeps the 4 to 6 ps that flat chip timing can take from a
block's hold (doc/integration.rst). The base takes the same from release 1.2 on.

The global-route stage's setup repair sizes every cell for slack and area, and gives slack back on paths that met,
which the placement and clock tree margins cover (section Wire estimates and stage margins). On the derivative it was
tried held to the cells of failing paths, with the placement and clock tree margins 10 ps lower (90 and 75 ps), on run
seg16-2. It kept 19 ps more at global route on seg16-1's clock tree (WNS +44.8 against +26.0 ps), but the stage
margins failed: with no slack given back, the 200 worst endpoints after routing reach paths that met with room early
and lose it later, such as the ring's lattice read data, which falls from +466.7 ps at synthesis and +232.7 ps at
placement to +70.0 ps routed (runs/seg16-2.rst). The derivative keeps the base's repair and margins, which passed on
seg16-1 (most optimistic +18.8 ps at route, within 20).

Respin: spare cells, grid and wire RC
-------------------------------------

Release 1.2 lays out both levels again with spare cells, one M5 strap rule and layer capacitance fitted over all nets.
The RTL, outlines, pin plans, clocks, budgets and modes of both levels are those of releases 1.0 and 1.1, which stay
buildable from their commits.

Spare cells
~~~~~~~~~~~

A chip that places 16 copies of the block is mended after tape-out by metal-only changes, so each level carries islands
of spare cells over its standard-cell area: the front end, the band between the macro rows and the macro channels,
never over a macro. An island holds 20 cells:

====================== ======= ==================================================================
Cells                  Count   Use
====================== ======= ==================================================================
``DFFHQNx1``           2       plain flops, clock and data tied low, on no scan chain
``ICGx1``              1       clock gate, clock, enable and test enable tied low
``INVx1``, ``INVx3``   2 each  inverters of two strengths
``BUFx2``, ``BUFx4``   2 each  buffers of two strengths
``NAND2xp5``,          1 each  two- and three-input gates
``NAND3xp33``,
``NOR2xp33``,
``NOR3xp33``,
``AOI21xp5``,
``OAI21xp5``,
``XOR2xp5``
``TIELOx1``            2       each ties about half of the island's 33 inputs low
====================== ======= ==================================================================

The islands lie on a 21 um pitch: a band of islands every 21 um up the core, and along each band one island every 21
um of row, at least one in each span wide enough, so that every macro channel gets its own. The base holds 136
islands (272 spare flops, 280 um2) and the derivative 147 (294 spare flops, 302 um2), about 1.6% and 1.4% of their
routed cell area. The flow places them after the scan chains are stitched and before the clock tree
(flow/spares.tcl), so that the spare flops are on no chain and no tree reaches them. The gates and tie cells are
dont_touch. The flops are not, since the tree builder stops on a dont_touch flop. Their outputs are left open.

The rule that every flop is a scan flop in the 16 chains covers the functional flops. The spares stage writes the
spare list, and the three checks that count flops leave out exactly the flops on it: the scan check, the insertion
delay check and the routed netlist's equivalence proof. Each listed flop must still be a plain flop with its clock
and data tied low, so the list cannot hide a functional flop. The hand-off carries the list with each spare's cell,
place and island (doc/integration.rst, section Spare cells).

Power grid
~~~~~~~~~~

Both levels take one M5 strap rule: the smallest count of strap sets a macro pair period that keeps the flow's own
drop stage at the timer's default activity within 1.8% on both rails of both levels. The M8 and M9 mesh of each level
is unchanged (4 M9 sets a pair period on the base, 8 on the derivative). The drop lies in the rails and the M5
straps and their stacks to M8 (section Derivative: 16 segments, Power grid), so the count was read with the grid
rebuilt in place on the first respin layouts, route-9 and seg16-5 at 30 sets (``make grid-trials``,
runs/grid-count.rst):

======= ================ ================ ================ ================
M5 sets Base VDD         Base VSS         Derivative VDD   Derivative VSS
======= ================ ================ ================ ================
22      1.84%            1.95%            1.70%            1.93%
24      1.65%            1.82%            1.56%            1.79%
25      1.66%            1.75%            1.54%            1.71%
26      1.62%            1.70%            1.63%            1.66%
28      1.52%            1.62%            1.44%            1.59%
30      1.39%            1.50%            1.37%            1.44%
======= ================ ================ ================ ================

24 sets leave the base's VSS at 1.82%, so both levels take 25 sets, a pitch of 1.806 um on both, since their macro
pair periods are equal. On the final layouts at 25 sets, route-11 and seg16-8, the stage read 1.67% and 1.76% on the
base and 1.53% and 1.52% on the derivative, with every other flow result and own check passing (runs signoff-8 and
signoff-9). M5's use by the
straps and by signal wire on the final layouts is given in runs/grid-count.rst.

The stage fed each rail at the block's supply pins, its M9 straps, along their whole length. Release 1.2.1 replaces
that feed by the block's landings (section Corrective release).

Wire RC
~~~~~~~

The layer capacitance of both levels is one table, fitted over every signal net of the first respin layouts, route-9
and seg16-5: each net's extracted wire capacitance against its routed length on each layer and its via count, each net
weighted by the inverse of its length (scripts/layer_rc_fit.py, tech/rc_fit/). The vias carry 7.4 aF each, which the
estimate does not price, so the table holds the layers' values alone, 2.7% and 5.7% under the two layouts' extraction.
The global-route trees are 3 to 4% longer than the routed wire, which brings the estimate back to within 1% of
extraction (runs/rc-fit.rst). The values of releases 1.0 and 1.1 came from the nets that run mostly on one layer, which
read the longer nets about 7% light.

The stage margin table was checked again with these values. The base's synthesis and floorplan rows rose to 225 ps,
and every other row held (tech/README.rst, section Stage margins). The base takes the derivative's hold margins after
the tree (16, 14 and 12 ps), so that hold at FF keeps the 4 to 6 ps that flat chip timing can take.

Corrective release: landings and production spares
---------------------------------------------------

Release 1.2.1 corrects release 1.2 on the same RTL, outlines, pin plans, layer values, clocks, budgets and modes: the
drop is judged at the landings that the block states, the spare islands take cells of the production list, and an own
check reads the final cell list. Release 1.2's bump plan, 70 um bumps on a 140 um grid, was the router's default bump
model and no chip's, and it is withdrawn.

Supply landings
~~~~~~~~~~~~~~~

The chip reaches the block's M9 straps only from the pad layer, which runs horizontally above M9, through V9, since
the abstract LEF blocks M1 to M9. The block therefore states its landings as part of its interface:

- horizontal pad-layer stripes of each rail, 13.3 um wide at a pitch of 34 um on each rail;
- the first VDD stripe centred 8.5 um above the die's bottom edge, and each VSS stripe 17 um above a VDD stripe;
- V9 at every crossing of a stripe with an M9 strap of the same net, which is a landing.

``scripts/landings.py`` writes the landings from the final DEF: the sign-off's ``power.sources``
(``signoff/<top>.landings.toml``), the router's source files and a table of every landing with its box. The flow's
drop stage writes them again from its own DEF, fails unless they are the sign-off's points, feeds each rail there and
fails above 1.8%. The requirement's 2% per rail is the block's, measured from its landings. What the chip's own grid
drops above them is the chip's to budget, and the integration notes give it the landing currents and the block's
supply network as a SPICE deck of each rail (doc/integration.rst, section Supplies).

The stripes keep the pad layer's rules: 2 um between stripes under 12 um wide and 3 um between wider ones, and a
density of 20 to 80% in every 100 um window. The pitch is the coarsest that keeps the flow's stage, at the timer's
default activity, within 1.8% on both rails of both levels, each pitch taken with the widest stripes that the rules
allow there (``make landing-trials``, runs/landings.rst). Fed at the landings, release 1.2's grid missed that rule on
the base at every legal stripe, 1.81% on VSS at best, and a second draw of the base read 1.87% even fed along every
strap. The drop sits in the rails and the M5 straps under the dense band between the macro rows, so both levels take
30 M5 strap sets a pair period, and the base takes the derivative's mesh of 8 M9 sets, which carries no signal. On
the final layouts:

========= ============ ============ ============ ============
Pitch     Base VDD     Base VSS     Deriv. VDD   Deriv. VSS
========= ============ ============ ============ ============
12 um     1.60%        1.50%        1.35%        1.36%
22 um     1.61%        1.56%        1.38%        1.38%
30 um     1.76%        1.67%        1.45%        1.50%
34 um     1.72%        1.60%        1.47%        1.54%
36 um     1.83%        1.75%        1.53%        1.57%
========= ============ ============ ============ ============

At 36 um the base's VDD reads 1.83%, so the landings take 34 um, where every finer pitch tried also passes. The
figures do not rise evenly with the pitch, since the stripes' place against the worst cluster moves with it.

Spare cells
~~~~~~~~~~~

Every island's cell comes from the production list. On the routed layout, NAND3xp33, NOR2xp33 and NOR3xp33 become
NAND3x1, NOR2xp67 and NOR3x1, the INVx3 pair becomes INVx4, which the clock cell list holds, and the plain spare
flops become SDFHx1 with D, SI, SE and the clock tied low, so that a change that takes a flop also splices it into a
chain of its own domain by metal alone. The flow's spare swap stage makes the change in place after the ECO: only the
spares move, to the nearest free sites, and only their tie nets are routed again (flow/spare_swap.tcl). The islands
keep their 21 um pitch, and the new masters add 0.38 um2 an island: 331 um2 on the base and 358 um2 on the
derivative, 1.9% and 1.6% of the routed cell area, where the respin planned about 1.5%. The islands were not thinned
to hold that share, since each kind of cell in them is one that a metal-only change may need.

A cell is a spare while all its inputs are tied and its outputs are open. The checks that count flops leave out
exactly the listed cells that are still spares by that rule, so a listed flop that a change has connected is judged as
a functional flop, clocked and on a chain of its domain.

Cell list
~~~~~~~~~

The own check ``cell_list`` reads the final database with the spares in. It fails on any instance whose master the
layout's dont-use list removes (the xp33 cells, flops without a scan twin, other sequential cells, RVT and the delay
cells), with RVT allowed only for the hold buffers and the physical-only cells known by their LEF class. It traces
``clk`` and ``ring_clk`` through buffers, inverters and clock gates (CLK to GCLK) to the sinks, and fails on a buffer
or inverter there that is not a clock cell of x4 or more, and on any other cell with an input on a clock net but a
clock gate's CLK, a flop's clock pin and a macro's clock pin.

Metal-only change eco1
----------------------

Release 1.3 changes both levels of release 1.2.1 (commit c786b90) in the metal and via masks alone, with spare cells
of the released layouts as its only new gates:

- ERRORS takes writes while the shadow registers are frozen. A write clears the bits written as 1, is not answered
  "write refused" and does not set ERRORS.write_refused. Writes to every shadow register, CONTROL included, stay
  refused while frozen, and an event in the cycle of a clear still wins.
- ID's revision field [7:0] reads 2, so ID is 0x4343_0002 on the base and 0x4343_1002 on the derivative.

Nothing else changes at the ports (doc/interface.rst, section Revisions).

The shadow registers are frozen so that the core copies a set that cannot move while it loads. ERRORS has no active
copy, so freezing it protects nothing, and in revision 1 a controller that clears the flags during a commit or while
the defaults are pending loses the clear and gains write_refused. The revision field lets software tell the two apart.
The change is made in metal because the chip carries 16 copies of the block and is mended after tape-out by metal
changes (section Respin, Spare cells). Release 1.2.1 stays the base-layer release of both levels.

Function and patched copy
~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL the change is one term of ``ring_node``, a refusal only when the shadows are frozen and the address is not
ERRORS, which both the refusal and ``reg_write`` take, and ID_VALUE in ``cc_pkg``. It is kept as a patch,
eco/eco1/rtl.patch, beside the patches of the testbench and the model (tb.patch, model.patch). eco/eco1/source.mk
applies them to a copy of rtl/, tb/, model/ and tests/cases in the change's folder (build/eco1 and build/seg16/eco1),
and the patched model writes the bench programs there again. rtl/, tb/ and model/ stay those of release 1.2.1, so
the release's layouts, its runs and the proofs against releases 1.0 and 1.1 (``make ci-release-rtl``) still hold.

The change configurations, signoff/color_corrector_eco1.toml and signoff/color_corrector_seg16_eco1.toml, are each
level's configuration with the copy's design file (designs/LEVEL_eco1.json), the change's synthesis, DEF and GDS, and
the frozen table below. Two bench runs change: ``ring`` reads the new ID and ``commits`` writes ERRORS while frozen.
Both must fail on the release RTL (``make eco1-bench-unpatched``) and pass on the copy.

Start database
~~~~~~~~~~~~~~

Masks drawn against another database would not fit the wafers of this one, so the change starts only from the
release's final DEF and GDS as make rebuilds them. eco/eco1/start.tsv holds each level's DEF SHA-256 and its GDS
SHA-256 with the dates of the BGNLIB and BGNSTR records masked, because the GDS writer stores the date and two merges of
one DEF differ there alone. ``make eco1-start`` compares both (eco/check_start.py) and copies the DEF as the change's
start. ``make eco1-start-fault`` gives it the release DEF with one byte changed, on which it must stop.

Spare choice
~~~~~~~~~~~~

Each level's new logic is written in eco/eco1/gates_LEVEL.tsv as gates (INV, NAND2, NOR2, NOR3) on named nets of the
release netlist, and pins of existing cells moved to new nets. Synthesis shaped the ring node differently on the two
levels, so the base takes 7 gates and the derivative 8. eco/eco1/find_nets.py simulates the release netlist and lists
the nets that carry the functions the change needs (address is ERRORS or ID, write word, read word, shadows frozen,
ring reset, the ERRORS clear enable, the refused-write term). Those matches only guide the choice. The proof of the
changed netlist against the patched RTL settles it.

eco/derive_spares.py places the gates in the order of the file. Each takes the free spare of its master (INVx1,
NAND2xp5, NOR2xp67 or NOR3x1) nearest, in Manhattan distance, to the mean place of the cells on the nets it joins,
with the spares already taken for earlier gates on those nets counted among them. A gate that loads a weak driver
names that driver in the gates file and takes the spare nearest it instead, so that the driver's net grows least: the
derivative's inverter of the write word, driven by a NOR5xp2, broke the 320 ps slew limit at SS from 17.8 um away and
meets it from 6.4 um. A spare is free while its inputs are tied and its output is open. The committed patch table, eco/eco1/patch_LEVEL.tsv, must equal the table derived on
the start database (``make eco1-derive``). On islands 21 um apart no gate lies more than 18.4 um from its logic. No
gate needs a flop, so no spare flop is taken and no scan chain changes.

Route of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The change must move only the wires of the nets whose pins change: the nets that the spare gates tap, the nets that
the rewired pins leave, the new nets and the tie nets of the spares taken. The router moves neighbouring wires and
clock trunks whenever it routes (the spare swap's route of tie nets alone moved 159 signal nets beside them on
route-11, runs/route-13.rst). eco/route_alone.tcl therefore holds every other net as special wiring with its own
shapes and runs global and detailed routing on the changed nets alone. eco/splice_def.py puts their wires into the
start DEF, fails if any other net comes back with regular wires, and writes the mask layers that a changed net
occupies before or after the change. eco/finish.tcl writes the spare list without the spares taken, the database and
the netlist, and checks the antennas.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

Each change configuration's ``[frozen]`` table compares the changed layout with the start DEF and keeps the ports,
placement, base layers, clock tree, pins, pin order and outline. Every layer from M1 to M9 with its vias is compared,
and only the changed nets of the level (22 on the base, 23 on the derivative), which ``except`` names, may differ
there. Its goals allow no cell added, removed, resized or moved, and at most that count of nets routed again. The configuration's fault ``rerouted_neighbour`` (``make
eco1-fault-reroute``) routes one net beside the change again in the same way, ``_118542_`` on the base and
``_126677_`` on the derivative, and the frozen check must fail on it.

Endpoint margins
~~~~~~~~~~~~~~~~

The new gates add delay to the ring's read data bits 0 and 1, the ERRORS flags and the refused-write flag, and load
to the nets they tap. ``make eco1-timing`` times every endpoint in the fan-out of a changed net, traced through
combinational cells of both netlists (eco/fanout_endpoints.py): 892 on the base and 1,061 on the derivative. Each is
timed on the start and on the changed database with extracted wires, setup at SS and hold at FF, in both modes, and
must keep the route and ECO stage's margins, 10 ps of setup and 12 ps of hold (tech/stage_margins.tsv), to which the
release layouts closed. The ten endpoints behind the new gates and rewired pins of each level (``out_data[0]``,
``out_data[1]``, ``write_refused`` and ``errors[0]`` to ``errors[6]``) are listed apart. They are ``ring_clk`` paths
of a 10 ns period, and they and every other fan-out endpoint keep those margins (runs/eco1.rst).

What stays as in 1.2.1
~~~~~~~~~~~~~~~~~~~~~~

Cells, their places and masters, the clock trees, the scan chains, the pins, the outline, the power grid, the
landings, the constraints, modes and budgets are release 1.2.1's, and so are the base layers and M8, V7, V8 and M9.
The spares not taken stay spares, 2,713 on the base and 2,932 on the derivative.

``make signoff-1.2.1`` builds and signs off release 1.2.1 as released from main, as commit c786b90 does. ``make
signoff`` rebuilds the release database, checks its hashes, applies the change and signs off the change configuration,
with the own checks on the changed database. Those checks read the changed database, its spare list and the copy's
RTL. The RC check compares with the start database's pre-route estimate, because the changed database is read from its
DEF and keeps no global route, and the two differ only in the changed ring nets.

Verification
------------

The reference model in model/ is bit-exact to the arithmetic above and to the register map. It fits the segment curves and
generates the test cases in tests/cases/. The self-checking testbench in tb/ is written from this plan and
doc/interface.rst. Its runs are listed in tb/README.rst.

RTL freeze
----------

The RTL is frozen from the commit that holds the lattice macros off during scan shift (``lattice_bank``: chip and write
enables gated by ``scan_en``), the last change that the layout runs called for. The outline in the Floorplan section is
fixed with it. After freeze, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Changes after freeze:

- Commit c7592cb: the ring side requests an at-once commit again when a core reset aborts the commit at frame that it
  was accepted onto. Reason: the bench's ``aborts`` run failed, because such a commit was accepted and never loaded.
