r04: whole sign-off of the partition
====================================

The sign-off command ran whole on ``dac_channel`` from the layout of run r03
(commit c892fa5), first plainly and then again with ``--record`` to write
``runs/signoff.csv``. The first run failed only on ``record``, because the
file had no row yet. The second gave::

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 106 (control): rtl/gearbox.sv:56: u_word_clock.word_flush
           stuck at 0 in '~word_flush', in the logic of sublane[3].u_gearbox.accept
   figures: synth_cells=29979 cell_area_um2=5133.1 power_mw=20.385
            setup_slack_ns=0.037981 hold_slack_ns=0.00706
   SIGNOFF PASS dac_channel: 26 passed; not applicable: frozen, macros,
            antenna, rebuilt, levels, goals, faults, record

All 26 checks that apply passed: the bench, coverage, mutants and gate
simulations, equivalence and the RTL proof, structure and crossings, setup
and hold in both modes at the slow and fast corners with extracted
parasitics and 5% derates, clocks, electrical rules, placement, grid,
routing, power, IR drop (0.41% against the partition's 0.5%), DRC and LVS.
ASAP7 has no LVS deck, so the LVS check traced the GDS's metal and vias to
the cells' pins and extracted no device.

The hold slack of 7 ps is thin, so the project's flat timing check must
confirm the partition's hold at the top.

The one surviving mutant removes ``~word_flush`` from the gearbox's row
accept term. In the cycle of a flush the gearbox's fill state is cleared in
any case, so the row written into the buffer is never staged unless the
buffer later takes a row while full, which the partition's row rules exclude
and the gearbox's overflow assertion reports. The mutant is left as a
survivor and the bars are met without it; the closure round found neither a
test that kills it nor a proof (see the README).

Not judged by this run: flat timing across the levels, the skew and
insertion limits across the hierarchy, and the word clock spread, which are
the project's own checks at the top.
