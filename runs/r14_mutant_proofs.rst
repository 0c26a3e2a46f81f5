r14: proofs of the two surviving mutants
========================================

The sign-off's mutant check leaves one survivor at each level. Both were run
again with ``signoff run --only bench,coverage,mutants`` on the frozen RTL
and the unchanged benches, and both survived again, because the command's
own proof of each stops undecided::

   PASS  mutants      2 of 2 items passed, 135 s
           note: survivor 106 (control): rtl/gearbox.sv:56: u_word_clock.word_flush
           stuck at 0 in '~word_flush', in the logic of sublane[3].u_gearbox.accept
   PASS  mutants      2 of 2 items passed, 403 s
           note: survivor 92 (control): rtl/clock_generator.sv:98: the value after
           'resync_pending <= 1'b0;' stuck at 1 in 'resync_pending <= 1'b1;', in the
           logic of u_clock_generator.resync_pending

Mutant 106 lets the gearbox write a row in a flush cycle. The flush clears the
fill count and sets the discard flag in the same cycle, so every slot and the
block marker are written again before a word is taken. Mutant 92 raises
``word_sync`` at every phase 0 once out of reset. A partition in phase loads
the value it would have reached anyway, and in the RTL a partition leaves
phase only through a fault inside the design, which no bench may inject.

``tests/proofs/prove.sh`` proves both mutants equal to the RTL at the
logic they reach, from a start of zeros and with every other input free.
Each proof also ran on a bad variant, which gave a counterexample::

   [resync_pending_survivor] engine_0 (abc pdr) returned PASS
   [resync_pending_misplaced_issue]   failed assertion ... resync_pending_miter.sv:81 step 21
   [gearbox_flush_accept_in_discard]  failed assertion ... gearbox_flush_miter.sv:72 step 7
   [gearbox_flush_survivor] Elapsed clock time [H:MM:SS (secs)]: 0:10:15 (615)
   [gearbox_flush_survivor] engine_0 (abc pdr) returned PASS

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off verdict
     - before this run
     - after this run
   * - partition 106
     - survived
     - reasoning from the RTL only
     - proved equal (about 10 minutes)
   * - top 92
     - survived
     - reasoning from the RTL only
     - proved equal (about 1 second)

A scratch copy of the top bench outside the repository forced the
``word_sync`` input register of channel 2 high for one cycle, from inside the
design. On the RTL, ``dac2_clk`` stayed apart from ``dac1_clk`` in 100 of the
200 cycles before a RESYNC write and in none after it. On mutant 92 it was
apart in 2 of the 200 cycles, so that run fails on the mutant. It was not
added to the bench, because the sign-off forbids a bench to reach inside the
design and the mutant runs simulate a flattened copy of the RTL without its
internal names.

Not run: the equivalence checker on these mutants, and a proof from a start
other than zeros.
The sign-off's mutant list still shows both as survivors, within its bars.
