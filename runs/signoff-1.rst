First whole sign-off run
========================

Run signoff-1 was the first whole ``signoff run`` on the layout of run route-3 (commit 2c45c75), both modes. It was
stopped at the DRC check, after 62 minutes, to run again on the corrected RTL (signoff-2). What it had judged by then::

    PASS  size, design, structure, placement, grid, lvs, macros, coverage, bench, equiv, electrical, parasitics,
          slack (36 of 36), corners, power, ir, exceptions, clocks (16 of 16), constrained, sdc, gatesim (16 of 16),
          routing
    FAIL  crossings    2 of 6 items passed
          unlisted/func: 7 crossings with no [[crossing]] entry: u_commit_core.result_aborted (clk) to
          u_shadow.errors[3] (ring_clk), u_commit_core.state[1] (clk) to u_commit_ring.u_acknowledge_sync.meta
          (ring_clk), u_commit_ring.request_at_once (ring_clk) to u_commit_core.state[1] (clk)
          other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
          synchroniser/u_commit_ring.request: u_commit_core.acknowledge, u_loader_core.acknowledge: matches no
          crossing that an earlier entry has not taken
    not reached: drc, mutants, rtl, goals, faults, record

Both acknowledges were decodes of a two-bit state (``acknowledge = state == DONE``), so the ring's synchronizers took
the state bits themselves. A change between two state codes could show a glitch on the decode that the synchronizer
catches. Each acknowledge is now a register of its own, set and cleared on the same edges as the state (commit
a8e337b). The at-once flag is held with the request and the commit result with the acknowledge, so both are listed as
qualified crossings, and the shift-mode entry for the resets went, because sign-off searches only the functional mode
for crossings (commit ab5dddf).

Timing passed in both modes at every corner with extracted parasitics and 5% OCV. The run used 12 to 15 GB of memory
with 4 cores.
