Sign-off run on the frozen outline
==================================

Run signoff-3 is a whole ``signoff run`` (6 cores, both modes) on the layout of run route-5, from the main checkout, so
the lock was compared. While it ran, the bench and its case files were being changed in the same checkout, and the RTL
of commit c7592cb replaced that of the layout partway through. Its verdict on the bench-based checks therefore does not
count, and run signoff-4 repeats the whole run on route-6. Its result::

    PASS  lock, size, design, structure, coverage, placement, bench, grid, crossings, equiv, macros
    ERROR mutants      0 of 1 items passed
          error run: with no mutant on, run test=resets of color_corrector_tb does not pass on the RTL as Yosys reads
          it: BENCH FAIL, after: ERROR at 1393.621 ns: video program word 429 is not a command
    PASS  lvs, parasitics, electrical
    PASS  slack        36 of 36 items passed
    PASS  corners, power, ir, gatesim
    FAIL  rtl          7 of 8 items passed
          fail pending/registers: nothing fails under the pending row color_corrector:rtl:registers: remove the row
    PASS  routing, exceptions, clocks, sdc, constrained
    FAIL  drc          3 of 4 items passed
          fail pending/rule/M6.W.2: nothing fails under the pending row color_corrector:drc:rule/M6.W.2: remove the row
          note: the deck ran on 157 of the die's 782 windows; --seed draws others
          note: 120596 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL color_corrector (not signed off): 25 passed; failed: mutants, rtl, drc

The mutants check read the resets run's program while its case files were being rewritten, so its reference run
failed; the bench check, which ran earlier, passed. The two other failures only ask for pending rows to go:

- the register match now pairs every register, with the interpolators under ``[[retimed]]``;
- the grid's stacks from M5 to M8 with five rows of cuts leave no M6 pad over 0.64 um, so rule M6.W.2 has no marker.

Both rows were taken off signoff/pending. The figures that this run wrote to runs/signoff.csv were not kept, since
signoff-4 records its own.
