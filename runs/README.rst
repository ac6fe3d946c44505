Runs
====

Each row is one run of the flow from a committed state, at SS with 5% OCV and 30 ps setup uncertainty. Slack is setup
slack on ``clk`` from the flow's own report at that stage, with ideal clocks before the clock tree. Area is the design
area (standard cells, taps and macros). A record of each run that decided something is linked from the first column.

=================================== ========== ============ =========== ========== ========== ======== ===== =========== ==========
Run                                 Commit     Stage        WNS (ps)    TNS (ps)   Hold (ps)  Overflow DRC   Area (um2)  Instances
=================================== ========== ============ =========== ========== ========== ======== ===== =========== ==========
synth-1 (:doc:`segments`)           <118ba2a   synthesis    not kept    not kept   n/a        n/a      n/a   not kept    127,782
synth-2 (:doc:`segments`)           118ba2a    synthesis    n/a         n/a        n/a        n/a      n/a   36,640      109,328
place-1 (:doc:`place-1`)            1b2d21e    placement    +59.3       0          not run    n/a      n/a   39,514      126,668
synth-3 (:doc:`rtl-1`)              fb599a6    synthesis    n/a         n/a        n/a        n/a      n/a   not kept    104,796
=================================== ========== ============ =========== ========== ========== ======== ===== =========== ==========

Synthesis reports its own slack without wires, which was far from the placed figure, so the table leaves it out.
