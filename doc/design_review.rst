Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits and mode
changes, and the budgets. A second set of cases (R-1 to R-3) came from a later reading of the plan. Each accepted case
changed the plan as shown, and each has a bench run, a script or a flow run that covers it. Bench runs are named by their
plusargs (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With frames back to back, a unit that loads its parameters when the start of frame enters its first stage applies
       them to the old frame's last beats in its later stages. Enabling the lattice sends old beats out from unread
       read registers, and a new table mixes old segment indices with new coefficients.
     - high
     - Each parameter loads at the stage that uses it as the commit token passes; bypass and lattice enable travel with
       the beat; evaluators read starts and coefficients in separate stages, each loaded on its own.
     - bench ``test=workload`` (commits at every boundary that change the lattice enable, the key and the tables, every
       beat checked)
   * - DR-2
     - Straight-line segments miss the PQ curve by 7.7% near the top with 16 segments.
     - high
     - Second-order segments (base, slope, curvature) with a shift per segment; the model reports the worst error at 8,
       16 and 32 segments and doc/plan.rst states the bound.
     - model/curve_report.py; bench ``test=curves``
   * - DR-3
     - Narrow-range footroom normalizes below every segment start, so "the last segment at or below the input" picks
       none.
     - medium
     - Segment 0 takes every input below segment 1's start.
     - bench ``test=curves`` (codes 16 to 255, negative lift)
   * - DR-4
     - With every unit bypassed, full-range code 0 leaves as 0, and a high gain wraps code 4000 to a low code.
     - medium
     - Saturation to 12 bits and exclusion of codes 0 to 15 and 4080 to 4095 are fixed in hardware; only the programmed
       range can be bypassed.
     - bench ``test=clip``
   * - DR-5
     - A synchronous reset does not reach registers behind a closed clock gate, so a committed lattice enable survives a
       core reset, and the output sidebands stay unknown after reset.
     - high
     - Reset registers sit on the ungated clock or their gate's enable includes the reset; the sidebands are reset.
     - bench ``test=resets``; four-state simulation after reset; sign-off gate simulation from all ones
   * - DR-6
     - A lattice write accepted while a commit that enables the lattice is pending meets pixel reads on the macro's
       single port.
     - high
     - Lattice accesses are refused from a commit's acceptance until its handshake is idle, and the core drops and flags
       a write that finds the lattice enabled.
     - bench ``test=lattice``
   * - DR-7
     - A commit at frame waits forever while video is stopped, and blocks every later write and commit.
     - medium
     - An at-once commit promotes a waiting commit at frame.
     - bench ``test=commits``; bench ``test=aborts`` (an at-once commit after a core reset has aborted a commit at
       frame)
   * - DR-8
     - With ``scan_en`` held by case analysis in the flow, gated registers are untimed in shift mode and their hold is
       never repaired.
     - medium
     - The flow's SDC leaves ``scan_en`` free; only the sign-off modes hold it.
     - sign-off timing in shift mode on the routed design, hold at FF included: +7.8 ps at FF, +473.3 ps of setup at
       SS (runs/signoff-5.rst)
   * - DR-9
     - A cycle leaves about 730 ps of logic, and a single-stage 12 x 12 multiplier needs about 780 ps placed.
     - medium
     - Multipliers wider than about 9 x 9 are split over two stages; stages are planned at 700 ps.
     - placement at SS with scan, gates, OCV and uncertainty (runs/place-1.rst)
   * - DR-10
     - ``clk`` placed west of the macros leaves the north row's clock pins 423 um away.
     - medium
     - ``clk`` near x = 145 um on the south edge, the north row flipped so every macro clock pin faces the band, macro
       clocks on the register tree.
     - the clock insertion check at SS: 272.4 ps latest and 251.1 ps mean over all flops and macro clock pins
       (runs/signoff-5.rst, run route-8)
   * - DR-11
     - Hold buffers at the 2,208 macro inputs were missing from the size plan.
     - medium
     - Macros clocked about 40 ps ahead of their feeding registers; the routed cell count is reported beside the
       synthesized one.
     - routed against synthesized cell count, 132,333 against 107,217 (runs/route-7.rst, run route-8)
   * - DR-12
     - With one domain per chain, four ring chains and twelve core chains differ by 17%.
     - medium
     - The split between domains makes the longest chain shortest; the 10% rule holds within each domain.
     - scripts/check_floorplan.tcl on the placed design: 12 ``clk`` chains of 1,255 flops and 4 ``ring_clk``
       chains of 1,050 to 1,051 (run route-8)
   * - DR-13
     - All shadow registers in one corner congest its two open sides.
     - medium
     - Each shadow copy sits beside its active copy; only the ring's write bus travels.
     - global route: no edge over its capacity (runs/route-7.rst, route-7 and route-8)
   * - R-1
     - Segment 0 fitted through the power curve's start turns sub-black input (BT.1886, code 37 narrow range) into
       light brighter than the result for the same positive offset, so undershoot becomes bright outlines.
     - medium
     - Segment 0 is reserved for inputs below zero, with zero curvature and a slope of zero or more; the power curve
       starts at segment 1. The model checks every fitted curve for monotonicity over the whole signed input range.
     - model/curve_report.py (monotonicity); bench ``test=curves`` (footroom codes)
   * - R-2
     - A ring reset during a commit returns the shadow registers to their defaults while the core is still loading them,
       so later stages load defaults or a mixture.
     - high
     - A ring reset cancels the commit through the handshake and holds the shadow registers until it has ended (loaded
       or cancelled before the first load); then the defaults are applied.
     - bench ``test=commits`` (ring reset while waiting and while loading)
   * - R-3
     - A response left with hop count 0 is taken by the next corrector as a request.
     - high
     - A response bit in the header; every corrector forwards a response unchanged.
     - bench ``test=ring`` (a response with hop count 0 fed into ``ring_in``)

Review of the 16-segment derivative
-----------------------------------

Cases DS-1 to DS-4 concern the derivative ``color_corrector_seg16`` (doc/plan.rst, section Derivative: 16 segments)
and its effect on release 1.0. Each changed the plan as shown and has a run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DS-1
     - A segment select split over two stages that reads the starts again in the second, while they load only as the
       token enters the first, mixes an old segment index with a new start on the last beat of the old frame when
       frames run back to back and a commit at frame moves the starts.
     - high
     - Every table field is read in exactly one stage, the one whose token loads it. At 16 segments the select still
       meets the period in the evaluator's first stage, so no boundary moved: starts are read in stage 1 and the other
       fields in stage 2, each loaded by the token entering that stage.
     - bench ``test=startmove`` at both levels (back-to-back frames, commits at frame that move every start, the beats
       on both sides of each start of frame checked); it fails on a copy of curve_table whose fields load one stage
       early, at 8 and at 16 segments (tb/README.rst)
   * - DS-2
     - A change to the shared segment curve for 16 segments alters the base's netlist at 8, so that release 1.0's
       layout and sign-off no longer describe the checkout.
     - medium
     - The segment count comes from one define, 8 unless the derivative's design file and synthesis setting give 16;
       the derivative's name is a wrapper of its own. No module changed for 16 segments.
     - ``make ci-release-rtl`` in CI (the base's synthesized netlist proved equal to release 1.0's RTL, commit
       b4b0b7b); the base's synthesized netlist byte-identical to route-8's, and its rebuild from an empty build
       folder giving every stage's DEF byte-identical to route-8's (runs/pin-plan.rst)
   * - DS-3
     - The derivative cannot meet the base's locked outline: the die goal and 53% within 2 points leave too little
       room for its cells.
     - medium
     - The derivative has its own locked limits, the base's without its outline goal, and its own outline, fixed at
       53% of the area of its first routed layout, with its die area as a goal of its configuration.
     - runs/seg16-1.rst (measured area and outline); sign-off of the derivative with signoff/color_corrector_seg16.toml
       (die area goal, utilization check), run signoff-7 (runs/signoff-7.rst)
   * - DS-4
     - Software written for the base programs segments 0 to 7 only; on the derivative segments 8 to 15 keep their
       power-up contents and a start at or below the input selects one of them.
     - medium
     - The derivative has its own ID value (0x4343_1001) and CONFIG reads 16; doc/interface.rst says how an 8-segment
       table loads into 16 segments with the same output (segments 8 to 15 start at the top code, base equal to the
       curve's value there, slope and curvature zero).
     - bench ``test=seg8load`` on the derivative (8-segment tables padded to 16, matched beat for beat to the base's
       model), ``test=ring`` (ID and CONFIG at each level) and the model's tests of the padding


Review of the respin
--------------------

Cases RS-1 and RS-2 concern release 1.2, which lays out both levels again with spare cells, one M5 strap rule and
layer capacitance fitted over all nets (doc/plan.rst, section Respin: spare cells, grid and wire RC).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - About 270 spare flops on the base and 300 on the derivative, each with its clock tied, fail the insertion check,
       which counts every flop and macro and wants each clocked by ``clk`` or ``ring_clk``. As scan flops they stop
       the stitch if placed before it, or fail the scan check as flops on no chain if placed after it.
     - high
     - The spare flops are plain flops placed after the stitch, and the scan rule covers the functional flops. The
       spares stage writes the spare list, and the scan check, the insertion check and the routed netlist's proof
       leave out exactly the flops on it. A listed flop must still be a plain flop with clock and data tied low.
     - own checks ``clock_insertion`` and ``route_equivalence`` and ``make check-floorplan`` pass with the spares in;
       with the spares in, ``make check-floorplan-unchained`` (CI, a functional flop off its chain) and the bad
       inputs ``unclocked_flop`` and ``unclocked_flop_netlist`` of ``make own-check-faults`` (a functional flop's
       clock tied in the database and in the netlist) fail. The first layouts with spares, whose spare clock pins the
       stage had left open, failed the insertion and scan checks (runs/route-11.rst)
   * - RS-2
     - A strap count chosen by the drop alone misses the other flow results: the only 30-set layout of the derivative
       failed the stage margins by 107.7 ps at lane 1's normalizer input clock gate enable, untraced.
     - medium
     - The endpoint was traced to the gates' lead: the tree builder hangs each clock gate above the subtree it drives,
       about 89 ps ahead of its registers, which the ideal clocks before the tree do not see. The derivative times its
       gates' clock pins that much early until the tree is built. The count is chosen on complete layouts of both
       levels on which every flow result and own check passes.
     - runs/clock-gate-trace.rst (the endpoint before and after the mend); runs/grid-count.rst (in-place trials at 22
       to 30 sets, and both levels' complete layouts at 25 sets with drop, stage margins and RC correlation)


Review of the corrective release
--------------------------------

Cases CR-1 to CR-5 concern release 1.2.1, which judges the drop at the block's landings, gives the spare islands
production masters and adds a cell-list check (doc/plan.rst, section Corrective release).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Feeding every M9 strap along its whole length is too kind: the abstract LEF blocks M1 to M9, so the chip
       reaches a strap only where a pad-layer stripe crosses it, through V9, and the mesh's resistance between those
       points is hidden.
     - high
     - The block states horizontal pad-layer stripes of each rail, 13.3 um wide every 34 um, with V9 at each crossing
       of a strap of the same net. ``scripts/landings.py`` writes the points from the final DEF, sign-off feeds them
       as ``power.sources`` and the flow's drop stage feeds the same points and fails above 1.8%. The pitch is the
       coarsest that keeps the stage within 1.8% on both levels, which needed 30 M5 strap sets on both levels and the
       derivative's M9 mesh on the base.
     - runs/landings.rst (the pitch and grid trials); ``make ir`` on route-13 and seg16-10; the drop of the sign-off
       runs of release 1.2.1 (runs/signoff-12.rst)
   * - CR-2
     - The chip cannot design its feed from each strap's total current: it needs the current at each point where it
       lands, and the power that the figure assumes.
     - medium
     - The integration notes give the landing pattern as a requirement on the chip, the current at each landing per
       rail at the sign-off's workload and at the flow's default activity, and the 2% as the block's, measured from its
       landings. The hand-off carries the landing table, both landing-current tables and each rail's network as a
       SPICE deck.
     - ``make handoff`` on both levels with ``check-supply_deck`` (deck present, sinks drawing the stage's current within
       1%, a source at every landing point), and the bad decks ``unfed_point`` and ``scaled_sinks`` of
       ``make own-check-faults``; landing currents that add up to each rail's total within 1% (runs/release-1.2.1.rst)
   * - CR-3
     - A DFFHQNx1 spare flop has no SI or SE, so a change that takes one leaves a functional flop on no chain, and the
       islands hold no clock-legal inverter.
     - high
     - The spare flops are SDFHx1 with D, SI, SE and the clock tied, the INVx3 pair is INVx4, and a cell counts as a
       spare while all its inputs are tied and its outputs open. The scan, insertion and equivalence checks leave out
       exactly the listed cells that are still spares by that rule.
     - the ECO steps of ``make own-check-faults`` on a copy of the final database: a spare flop connected and unclocked
       fails the scan and insertion checks, clocked from a ``clk`` leaf it fails the scan check, spliced into a
       ``clk`` chain it passes both
   * - CR-4
     - A cell-list check against the layout's list alone would fail every RVT hold buffer, a clock trace that stops at
       the clock gates would miss a weak buffer below one, a tie net taken as a clock net would fail every island, and
       judging only buffers would pass a spare gate wired into a clock.
     - high
     - The own check ``cell_list`` on the final database allows RVT only for the hold buffers and physical-only cells
       by LEF class, traces ``clk`` and ``ring_clk`` from the ports through buffers, inverters and CLK to GCLK, and
       fails on any other load on a clock net but a gate's CLK, a flop's clock pin and a macro's clock pin.
     - ``make own-check-faults``: ``xp33_spare``, ``x2_below_gate`` and ``spare_on_clock`` fail; the check fails on
       release 1.2's layouts on exactly their 408 and 441 xp33 spare gates and passes on route-13 and seg16-10
   * - CR-5
     - A new layout is a new draw on margins thinner than the spread between draws.
     - medium
     - The drop stage fails above the 1.8% rule. The spares are swapped in place on the routed layout, which moves only
       the spares and their tie nets. A drop that missed on a new draw of the base was traced to the rails and M5
       straps under the dense band and mended on both levels by the strap count, and each new layout is judged on
       every figure against route-11 and seg16-8.
     - runs/route-13.rst (before-and-after table of both levels); runs/landings.rst


Review of the change eco1
-------------------------

Cases EC-1 to EC-6 concern release 1.3, the metal-only change eco1 of both levels of release 1.2.1 (doc/plan.rst,
section Metal-only change eco1, and runs/eco1.rst). Release 1.4 holds the change in its sources, so the change's
scripts, patches and CI steps named below run at commit 442e89d.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - A change made on a database that differs from the release's, by a rebuild with another setting or tool, gives
       masks that fit no wafer of the release. A plain hash of the GDS cannot tell, because the GDS writer stores the
       date, so two merges of one DEF never match and the comparison is soon ignored.
     - high
     - The change starts only from the release's final DEF and GDS as make rebuilds them. eco/eco1/start.tsv holds
       each level's DEF SHA-256 and its GDS SHA-256 with the dates of the BGNLIB and BGNSTR records masked, and
       ``make eco1-start`` stops on any difference.
     - ``make eco1-start`` on both levels; ``make eco1-start-fault`` (the release DEF with one byte changed stops the
       start); two merges of the base's DEF with different raw GDS hashes and equal masked ones (runs/eco1.rst)
   * - EC-2
     - The router moves neighbouring wires and clock trunks whenever it routes, so a change routed in the flow
       changes nets that it does not name, and their layers' masks, and a frozen check wide enough to pass that
       would also pass a moved clock trunk.
     - high
     - Every net but the changed ones is held as special wiring with its own shapes, and global and detailed routing
       run on the changed nets alone. Their wires are spliced into the start DEF, which fails if any other net comes
       back with regular wires. The change configurations' ``[frozen]`` table compares M1 to M9 with the start DEF and
       excepts exactly the changed nets of the level (22 on the base, 23 on the derivative), with goals of no cell added,
       removed, resized or moved and at most that count of nets routed again.
     - ``make eco1-layout`` (0 router violations on both levels); ``make eco1-frozen`` (frozen check PASS, 25 of 25
       items, on the base); the fault ``rerouted_neighbour`` of each change configuration (``make
       eco1-fault-reroute``), which must fail ``frozen``
   * - EC-3
     - A spare gate tapped onto a net that matched the wanted function in simulation can differ from it in a case the
       vectors did not draw, and the derivative's ring node was synthesized differently from the base's, so the
       base's gates do not fit it.
     - medium
     - Each level has its own gates and rewired pins (eco/eco1/gates_LEVEL.tsv). The net finding of
       eco/eco1/find_nets.py only guides the choice. The changed netlist, unused spares stripped, must be proved
       equal to the patched RTL. The spares are the nearest free ones of the gate's master, and the committed patch
       table must be the one derived on the start database.
     - the equivalence proof of each level's changed netlist against the patched RTL with ``scan_en`` at 0
       (EQUIVALENT on both); ``make eco1-derive``; the own check ``route_equivalence`` and the sign-off's ``equiv``
       under ``make signoff``
   * - EC-4
     - The new gates add delay to the ring's read data and the ERRORS and refused-write flags and load to the nets
       they tap, and the flow does not time the changed layout again, so a lost margin on a rewired pin or a
       tapped net's other loads would go unseen.
     - medium
     - Every endpoint in the fan-out of a changed net, through combinational cells of both netlists, is timed on the
       start and the changed database with extracted wires, setup at SS and hold at FF in both modes, and must keep
       the route stage's 10 ps of setup and 12 ps of hold. The endpoints behind the new gates are listed apart.
     - ``make eco1-timing``: 892 of 892 and 1,061 of 1,061 endpoints timed, none below the margins, worst setup +687.0
       and +602.4 ps, worst hold +24.9 and +24.4 ps (runs/eco1.rst)
   * - EC-5
     - The release's bench passes whether or not the change is in, so a change that does nothing, or a compare of
       the ERRORS address that lets a neighbouring address through, passes. The release's ``commits`` program also
       wrote LIFT three words long after a ring reset with only its first word frozen, where the model called the
       other two refused and the RTL took them; nothing read LIFT before it was rewritten.
     - medium
     - The patched model writes the programs of the change. New ``commits`` cases write a 33-word packet from ERRORS
       through CONTROL and NORM_BLACK at a pending commit, write NORM_BLACK[2], MATRIX[2] and a SEG_SLOPE, each one
       address bit from ERRORS, while frozen, and clear ERRORS while the defaults are pending. The changed runs must
       fail on the release RTL, and the LIFT write is replaced. The two changed runs also run on the changed netlist.
     - ``make eco1-bench-unpatched`` (``ring`` and ``commits`` fail on the release RTL); the bench on the patched
       copy (10 of 10 runs and 12 of 12); the sign-off's lock, design, bench, coverage and mutants on both change
       configurations (``make eco1-signoff-source``: mutants 30 of 30 and 20 of 20 on each level, coverage 99.64% of
       lines and 99.71% of branches); ``make eco1-bench-netlist`` (both runs pass on the changed netlist)
   * - EC-6
     - A later commit to rtl/, tb/ or model/ can leave the patches no longer applying, or the change no longer
       reproducing on the release layout, and only a full ``make signoff`` would show it. A change made in rtl/
       itself would take release 1.2.1 out of the checkout.
     - medium
     - rtl/, tb/ and model/ stay release 1.2.1's, the change is a set of patches applied to a copy, which stops when a
       patch does not apply, and ``make signoff-1.2.1`` still builds and signs off the release. CI builds the change
       on both levels.
     - CI steps ``ci-eco1-source`` (the change configurations' lock, design, bench, coverage and mutants) and
       ``ci-eco1-layout`` (the change and its frozen check on each level's final layout)

Review of the reset edges
-------------------------

Cases RE-1 to RE-5 concern release 1.4, which repairs the RTL of both levels at the edges of each reset and lays both
out again (doc/interface.rst, sections Resets and Revisions, and doc/plan.rst, section Clocks, resets and modes).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RE-1
     - A beat at every ``clk`` edge and a core reset: at the first edge in reset ``vid_out_tvalid`` falls and
       ``vid_out_tdata`` takes the beat of the last stage, which never leaves with ``vid_out_tvalid`` high.
     - medium
     - The output register's clock gate is enabled only out of reset.
     - ``resets`` (core resets of 2, 3 and 4 cycles with a beat at every edge); every run now judges
       ``vid_out_tdata`` from A0 + 2
   * - RE-2
     - A write packet whose payload word arrives at the first edge of a ring reset writes a segment table, which has no
       reset; a header at E0 + 1 with a reserved OP sets bad_packet, which the reset does not clear in that cycle.
     - medium
     - The ring node's word classes are qualified by the synchronized ring reset, and the reset clears ERRORS with
       priority. Table strobes, the lattice write and the loader's registers take nothing at the first edge of a core
       reset either.
     - ``resets`` (0x1019 keeps 0x1111 with the payload at A0 + 2 and takes a payload at A0 + 1; headers with OP 6,
       OP 4 and LEN 5, OP 7 and a stray payload at E0 and E0 + 1 leave ERRORS 0)
   * - RE-3
     - A commit at frame cancelled by a 16-cycle ring reset, then a 20 ns core reset 9 to 12 cycles into it: the abort
       recorded during the ring reset is cleared by the core reset, and ERRORS reads 0.
     - medium
     - The report is kept until both domains have been in reset for five consecutive ``ring_clk`` cycles, which a
       power-up always gives and a core reset of 20 ns never does.
     - ``resets`` (ERRORS reads 0x08 after four such resets, and 0 after power-up); power-up from random flop
       states in the four-state simulator (``make sim``)
   * - RE-4
     - A core reset of 2 to 4 ``clk`` cycles can fall between two ``ring_clk`` edges, so STATUS.core_ready never reads
       0 and the ring takes commits and lattice accesses while the core is in reset.
     - high
     - core_ready is held low by a four-phase handshake until the ring has seen it, for at least six ``ring_clk``
       cycles.
     - ``resets`` (24 short resets with STATUS read every third cycle at a random phase, commits and lattice
       accesses refused at R0 + 4 and R0 + 5); ``aborts`` (an at-once commit onto a waiting commit at frame just after
       a short core reset still loads)
   * - RE-5
     - No state can tell a power-up, where the abort report starts at any value, from a long core reset inside a ring
       reset after a recorded abort, so either the power-up can report a false commit_aborted or a long core reset
       loses a true one.
     - low
     - The interface bounds it: the report survives a core reset of at most 20 ns and is cleared by one of 60 ns or
       more. Both domains in reset are counted by a shift register, so the four-state power-up resolves.
     - doc/interface.rst, section ERRORS; ``resets`` and the four-state runs of ``ring``, ``lattice`` and
       ``resets``

