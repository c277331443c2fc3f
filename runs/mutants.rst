Bench and mutants
=================

.ci/run on commit 3447f61, from a clean clone with an empty HOME, ran ``signoff run signoff/satipo.toml -j 6 --only
lock,design,bench,coverage,mutants`` on the bench and RTL of that commit: all passed, the mutant step in 326 s. The
eleven runs take about 6 s together in Verilator (tests/run_bench.sh).

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - general
     - 26 of 30
     - 26
   * - control logic
     - 18 of 20
     - 14

The general draw passes with no margin. Mutant 97 of the control draw (the ADC drop pulse without its reset) is now
caught by the bist_reset run, which clears ADC_DROP under RESET bit 1, runs BIST there with ADC words arriving, and
requires ADC_DROP to read 0 after it, as the Satipo-DFMI interface, section Registers, gives. Its failing line
(mutants/runs/97.log)::

    BENCH FAIL 377832.8 ns [bist_reset] ADC_DROP 1025 after BIST, but no word is counted while RESET bit 1 is set, during BIST as well

One survivor of an earlier draw (a channel's theta never written back by a fit) is caught since the host seeds carry
a small theta error, so that a fit from an exact seed cannot hide a lost update.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run fails
   * - 25
     - one bit of the ADC FIFO's synchronized read pointer inverted
     - shows only when words arrive faster than the FIFO drains them, far beyond a 12 MHz adc_dclk; four extra words
       in a row were tried and did not catch it
   * - 100
     - the fit's block shift updated in every state
     - not caught by seeds of four times the amplitude (tried); open
   * - 2
     - the BIST element counter cleared in the halt state instead of the arm state
     - nothing reads it before the march starts
   * - 6
     - a Bessel collar's expected-data parity flop loses its reset
     - the stale value shifts out before a compare uses it
   * - 102
     - a Bessel wrapper's read-pending flop loses its reset
     - no output depends on its first value
   * - 26
     - channel 0's seed store clocked on the other edge
     - visible only in a host write in the same cycle as a fit result, which the pins cannot aim at (signoff/pending)

Mutant 110 (the BIST controller's clock gate always open) was set aside by the check's rule in this run and
redrawn. Mutant 100 is the one survivor that a better test may still catch.

The sums added in 16-bit halves (commit 724cc07) bring one equivalent mutant: sums_ready without its !fold_valid
term changes no cycle, because the solver's first sum read issues two cycles after sums_ready rises and the last
fold is in the cycle before. No bench can catch it. `make ci-function` on 724cc07 drew mutants 2, 6, 25, 26, 96,
99 and 101 as survivors, the changes of the draw above under new numbers (94 as 96, 96 as 99, 98 as 101) less
mutant 110, and passed, 2 of 2 items.
