Timing closure
==============

This record follows the closure of satipo from the fourth run's sign-off (SIGNOFF OPEN) class by class. Each
section gives the cause as the runs showed it, the fix, the figures before and after, and what was left. The fifth
run is a whole `make signoff --record` from a clean checkout of commit 032a914 (the fourth run's layout with the
second routed repair on by default).

Correlation of the estimates
----------------------------

flow/calibrate.tcl times one netlist, the fifth run's 5_grt, under three parasitics: the placement estimate, the
global-route estimate (a fresh global route with route.tcl's adjustments) and the extraction of the detailed route
that followed it (6_final, slow corner, as sign-off reads it). flow/calibrate.py then fits the wire values to the
extraction over 70,645 nets: capacitance and resistance per um of each layer from the routed lengths of the DEF
(least squares, nets of 20 um and more, with a term per via), and, for placement, capacitance and resistance per
um of the estimated length, for signal and clock nets apart.

.. code-block:: text

   calibrate Metal2: extracted 0.1288 fF/um and 0.437 ohm/um against 0.1691 and 2.535
   calibrate Metal3: extracted 0.1646 fF/um and 0.441 ohm/um against 0.1828 and 1.543
   calibrate Metal4: extracted 0.1554 fF/um and 0.435 ohm/um against 0.1665 and 0.631
   calibrate Metal5: extracted 0.1796 fF/um and 0.441 ohm/um against 0.0857 and 0.684
   calibrate vias: 20.07 ohm each
   calibrate global route: 1.201 of the detailed route's estimate
   calibrate signal: 68431 nets, routed 4077 mm (Metal1 0%, Metal2 25%, Metal3 36%, Metal4 23%, Metal5 17%) over 3730 mm estimated; 0.1740 fF/um and 3.014 ohm/um against 0.1731 and 2.073
   calibrate clock: 2214 nets, routed 336 mm (Metal1 0%, Metal2 26%, Metal3 43%, Metal4 18%, Metal5 12%) over 349 mm estimated; 0.1492 fF/um and 2.141 ohm/um against 0.1448 and 2.486

On average the platform's placement capacitance was right within 1%, while its resistance per um was a third low
once the vias are counted, its layer resistances were up to six times high (Metal2 to Metal5 are the same thin
metal here), and the global route read 20% more capacitance than the detailed route. The fitted values are in
flow/wire_rc.tcl, which `make calibrate` generates from a routed build and which load_stage reads after the
platform's values, with the capacitance scaled to each corner as sign-off scales the extraction (1.12 at slow,
0.88 at fast). `make calibrate-check` times the same netlist again under it.

The worst 200 endpoints of the extraction against each estimate, on the same netlist (setup, func, slow):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Wire values
     - Worst endpoint
     - Mean error
     - Error range
     - Correlation
   * - placement
     - platform
     - -0.609 ns
     - +0.381 ns
     - -0.511 to +3.605 ns
     - -0.34
   * - placement
     - flow/wire_rc.tcl
     - -1.094 ns
     - +0.070 ns
     - -0.995 to +3.425 ns
     - -0.36
   * - global route
     - platform
     - -0.527 ns
     - -0.164 ns
     - -0.716 to +1.947 ns
     - 0.04
   * - global route
     - flow/wire_rc.tcl
     - -0.450 ns
     - +0.154 ns
     - -0.786 to +1.462 ns
     - 0.42
   * - extraction
     -
     - -1.826 ns
     -
     -
     -

The fit removes the placement estimate's bias and raises the global route's correlation, but no wire value can
close the gap at the worst endpoints, because it comes from detours. The extraction's worst path, lane 0's
i_high[16] at -1.826 ns against +1.715 ns placed, ends in an xor2_1 that takes 2.73 ns: its net runs 197 um from
above the Q accumulator row to its register in the demodulator channel, and the router took it 460 um west round
the macro and back, 1,120 um in all. 402 nets of 100 um and more are routed at over 1.5 times their estimated
length (404 mm of wire), 107 of them at over 3 times, nearly all between the demodulator channel and the logic
north of the Q row (lane sums and rounding, the accumulators' write data and addresses, the BIST addresses).
Counted by register, 370 of the demodulator's 745 registers were placed north of the Q row and 281 in the
channel. The channel was therefore made 240 um tall, from 120 (flow/floorplan.tcl), within the frozen outline.

Setup: the solver's operand select
----------------------------------

The fourth run's worst setup paths (-0.594 ns, 39 endpoints) ran from the fit solver's program counter to lane 0's
multiplier operand registers. pc was decoded combinationally into the operation, whose fields drove the hazard
check, issue, the select of lane 0's multiplier and the 24-entry operand multiplexers, and placement buffered that
decode across the engine in chains of buf_1. The RTL change (commit 2002ca8, with that report as its reason)
decodes the operation from the next pc into registers, one kept copy for each consumer, and takes lane 0's operand
select from a register (a copy of running, since neither side uses the product while nothing issues). In OpenSTA on
the synthesized netlist without wires, no path from pc reaches the operand registers any more, and the worst into
them starts at the select register with 2.6 ns to spare (+0.148 ns before). The unit benches (108 of 108 records),
the testbench, coverage and mutants (26 of 30, 17 of 20 in control) pass on it, and no cycle count changed.

The setup and electrical repairs no longer use buf_1 (set_dont_use in load_stage, lifted for hold repair alone), and
the second routed repair now sizes any cell on a failing path to a stronger drive of its family, not buffers alone.
On the fifth run's 6_eco, by hand, it sized 17 of 220 cells and reached -0.194 ns and TNS -0.293 ns, against
-0.218 ns and -0.429 ns when it sized buffers alone (the fifth run's own second repair).

Recovery
--------

The fourth run's recovery miss (-0.023 ns, the core reset synchronizer to u_bessel_ram_0.rd_data[5] through buf_1
chains) was met in the fifth run (second routed repair). The Bessel read and write data registers and the solver's
data registers, which are read only under a valid or a state of their unit, lost their reset in the same RTL
change: about 1,200 loads off the reset tree of rst_dsp_n, each with a tie cell on RESET_B. The four-state
simulation shows no unknown output after reset. Removing the reset from every such register (about 5,900, the
demodulator and fit lanes among them) was tried and withheld: this kit's flops all have RESET_B, the tie cells then
add 53,000 um2, and the start of placement would reach 54.3% within the frozen outline, against the 53% that the
specification sets. With the narrower change it is 53.3%.

Trial of the closure flow
-------------------------

The RTL change, the fitted wire values, buf_1 kept out of setup repair, the 240 um demodulator channel and the
wider second routed repair were run together in a scratch copy of the working tree (8 threads, make up to
6_eco2.spef; commit dcb20b4 holds the same scripts). A whole run of dcb20b4 was started as well and stopped
during global routing, once its clock tree had given the trial's figures exactly (shift -1.069 ns and hold
+0.123 ns at 4_cts_func) and the trial's routed repair had failed as below.

.. list-table::
   :header-rows: 1

   * - Stage (func, slow unless said)
     - Fifth run
     - Trial
   * - start of placement, utilization over the L
     - 52.97%
     - 53.32%
   * - 4_cts (estimate)
     - -0.597 ns, TNS -2.3 ns
     - -1.445 ns (irq), TNS -10.3 ns
   * - 5_grt (estimate)
     - -0.698 ns, TNS -12.3 ns
     - -0.261 ns, TNS -3.0 ns
   * - 6_final extracted, setup
     - -1.826 ns, TNS -9.2 ns
     - -0.224 ns, TNS -1.9 ns
   * - 6_final extracted, hold at fast
     - -0.028 ns
     - -0.224 ns, TNS -12.4 ns
   * - 6_eco extracted, setup and hold at fast
     - -0.594 ns, +0.046 ns
     - -2.475 ns, -0.233 ns
   * - 6_eco2 extracted, setup and hold at fast
     - -0.206 ns, +0.045 ns
     - -1.441 ns, -0.233 ns

Setup before the routed repair improved eightfold, and the demodulator's paths left the worst list. Hold at the
fast corner did not follow: the extraction read it 0.25 ns worse than the estimates after the tree and global
route (+0.026 and -0.025 ns), where the fifth run's estimates had been within 0.015 ns. The worst hold paths run
from the Bessel read registers, clocked at 1.20 ns, to the fit engine's row registers behind its gated branch at
1.85 ns. The first routed repair then put hold buffers on the read registers' outputs, which also feed the BIST
compare, and those paths failed setup at the slow corner:

.. code-block:: text

   timing 6_eco func slow (extracted): setup -2.475 ns, tns -8.1 ns, hold -0.216 ns, hold tns -0.2 ns
      2.56    5.83 ^ u_core.u_bessel_ram_4.rd_data[39]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      3.50    9.33 ^ hold27985/X (sg13g2_dlygate4sd3_1)
   timing 6_eco2 func slow (extracted): setup -1.441 ns, tns -3.1 ns, hold -0.216 ns, hold tns -0.2 ns

The second routed repair sized 46 cells in four rounds and recovered 1 ns, but could not undo the delay cells.
Two trials from the same netlist and floorplan (7 threads each, side by side) then separated the wire values from
the other changes: one with the platform's wire values alone, one with the fitted values plus the fitted via
resistance (20 ohm a cut, which the fitted layer values leave out and the platform sets at 2 ohm).

.. list-table::
   :header-rows: 1

   * - Stage (func, slow unless said)
     - Platform values
     - Fitted values
     - Fitted values and vias
   * - 5_grt (estimate), setup and hold at fast
     - -0.813 ns (TNS -33.7), -0.463 ns
     - -0.261 ns (TNS -3.0), -0.025 ns
     - -0.266 ns (TNS -3.2), -0.028 ns
   * - 6_final extracted, setup
     - -0.782 ns, TNS -29.2 ns
     - -0.224 ns, TNS -1.9 ns
     - -2.350 ns at one endpoint, TNS -17.7 ns
   * - 6_final extracted, hold at fast
     - -0.265 ns, TNS -17.8 ns
     - -0.224 ns, TNS -12.4 ns
     - -0.172 ns, TNS -11.6 ns
   * - 6_eco extracted, setup and hold at fast
     - not reached
     - -2.475 ns, -0.233 ns
     - -2.269 ns, -0.169 ns

The hold miss at the fast corner comes with all three wire values, so the fitted values are not its cause. Its
worst paths are the same in each (Bessel read registers to the fit engine's row registers, launched at about 1.5 ns
and captured at 2.3 ns), and the fifth run, with the same tree scripts, did not have them (-0.028 ns at 6_final).
What the three trials share against the fifth run is the RTL change (the Bessel read registers are among those
without reset), the 240 um channel and buf_1 out of setup repair. The fitted values without vias gave the best
setup before the routed repair, so they stay in flow/wire_rc.tcl; the via resistance is left out until a trial
shows it helps. The trial with the platform's values was stopped during its first routed repair, the other after it,
once that repair had put hold buffers on the read registers' outputs again. The next step is to separate the three shared changes, with the routed repairs kept from
buffering an output that also feeds a setup-critical path.

Clocks: first attempt
---------------------

A trial of flow/cts.tcl on the fifth run's placement (4 threads, make cts and grt, seven tree runs) cloned the fit
engine's clock gate by placement cluster (8 copies of 324 to 325 registers, each with the gate's own clock, enable
and scan enable nets), fed gated branches from tree nets up to 1,000 um away towards the mean of the ungated
registers (2.997 ns), and gave the result-port registers and the res_clk divider a branch of their own beside the
east pads. It is not in the flow, because at global route it was worse than the fifth run:

.. list-table::
   :header-rows: 1

   * - Figure (slow unless said)
     - Fifth run, 4_cts
     - Trial, 4_cts
     - Fifth run, 5_grt
     - Trial, 5_grt
   * - skew, slow and fast
     - 0.879, 0.418 ns
     - 0.824, 0.522 ns
     - 0.876, 0.474 ns
     - 1.331, 0.850 ns
   * - setup, func
     - -0.608 ns
     - -0.432 ns
     - -0.698 ns
     - -0.661 ns
   * - hold at fast
     - +0.031 ns
     - +0.030 ns
     - -0.042 ns
     - -0.241 ns
   * - setup, shift (spi_miso)
     - -0.577 ns
     - -0.810 ns
     - -0.260 ns
     - -0.523 ns
   * - result-port registers against the mean
     - 0.39 to 0.44 ns early
     - within 0.05 ns
     - 0.41 to 0.49 ns early
     - within 0.04 ns

.. code-block:: text

   tree 5_grt slow: 7778 registers, insertion 2.661 mean 3.202 to 3.537 ns, skew 0.876 ns    (fifth run)
   tree 5_grt slow: 7778 registers, insertion 2.586 mean 2.922 to 3.917 ns, skew 1.331 ns    (trial)
   ports 5_grt slow result: 9 registers, insertion 2.886 to 2.914 ns, mean 2.906 ns, spread 0.028 ns

The result-port branch works. The rest fails for the reason that also broke hold in the closure trial above: clock
wires that must go round the Bessel column (the macros block Metal1 to Metal4) are timed far too early by the
placement estimate, so branches that are balanced after the tree come out 0.4 to 0.5 ns late after global route.
The Bessel read gate's slew is not the gate's: read_pend is clocked by the ungated clock on a leaf net of about
520 um, and the kit has no stronger clock gate than sg13g2_lgcp_1 and sg13g2_slgcp_1. irq found no early tap
that does not cross Bessel macro 0. A tap near the root would move it 1.5 to 2 ns ahead of the mean, past the 0.5 ns
that sign-off allows port registers, so irq needs a written offset in the sign-off configuration or a budget
decision before that. The next attempt balances the tree under global-route parasitics, or routes the Bessel
column's clock branches first and times them from their guides.

Electrical: first attempt
-------------------------

The electrical misses of the fifth run were traced to their causes on its database (runs/route.rst, fifth pass):
test_mode's pad drives its whole net because case analysis keeps placement's repair off it (13 of the 18 slew
misses), the Bessel macros' A_ADDR[5] nets are shared along the column from one buffer, the capacitance misses are
buf_1 cells that the first routed repair sized on wire-load models, and two shift-only misses sit in the scan_en
tree, which both routed repairs time with scan_en held at 0. The fixes are in the flow since commit e73010b: a strong
buffer at each wide input pad with the case lifted for its repair, a buffer at every macro input, and sizing of the
drivers over their limits in the second routed repair. At global route they left 2 slew misses of the fifth run's
12 (the flow's own report), setup -0.553 ns against -0.698 and hold +0.011 ns at fast against -0.042 ns, with 234
hold buffers against 53. They have not been routed. The same commit places the dac and result registers in front
of their pads with one buffer kind each and leaves of their own: the port windows then read -1.481 to +1.615 ns at
slow and -0.939 to +0.749 ns at fast at global route, against -2.032 ns in the fifth run's check-final. From the
pad Liberty the output pad's own delay spreads by 1.00 ns at slow between 2 and 10 pF (1.37 ns with 5% OCV on both
pads), so the window has room once the launch is matched.

Hold at the capturing pins
--------------------------

The hold misses of the closure trial sit on register inputs whose nets also feed setup-critical paths, so a
buffer on the driver's net cannot serve both. flow/eco_hold.tcl puts a delay cell (sg13g2_dlygate4sd1_1 to
sd3_1) in front of each pin that misses hold at the fast corner, sized up only while that pin's setup slack at the
slow corner stays above 0.1 ns, and takes it out again where even the smallest one costs too much. It replaces
repair_timing -hold in the first routed repair (margin 0.05 ns) and runs again in the second, under the first
repair's extraction (margin 0.03 ns). The first repair's drive buffers take over routed nets whose delay had kept
some scan inputs clear of hold, which only that extraction shows:

.. code-block:: text

   eco hold: round 0, 408 pins below a hold slack of 0.05 ns
   eco hold: 425 delay cells at register inputs
   0.14    1.14 v u_core.u_harm_demod.sample[7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.06    1.20 v eco_drive_3327914/X (sg13g2_buf_8)
   0.01    1.21 v u_core.u_harm_demod.u_lane_0.q_rounded[17]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   eco hold: round 0, 32 pins below a hold slack of 0.03 ns
   eco hold: 35 delay cells at register inputs

On the closure trial's routed layout (scripts of dcb20b4 up to 6_final, 7 threads):

.. list-table::
   :header-rows: 1

   * - Stage, extracted (func)
     - repair_timing -hold
     - Delay cells at the pins
   * - 6_final, setup at slow and hold at fast
     - -0.224 ns, -0.224 ns (TNS -12.4 ns)
     - -0.224 ns, -0.224 ns (TNS -12.4 ns)
   * - 6_eco, setup at slow and hold at fast
     - -2.475 ns, -0.233 ns
     - -0.227 ns, -0.228 ns (TNS -0.6 ns)
   * - 6_eco2, setup at slow and hold at fast
     - -1.441 ns, -0.233 ns
     - -0.169 ns (TNS -0.5 ns), +0.025 ns

Output budgets and early gates
------------------------------

irq is timed against the clk_core pin, and its pad takes 4.7 ns of the period into 10 pF at the slow corner. In
the run of commit 6f7d601 (started from a clean checkout and stopped after global route, 8 threads) it read
-1.431 ns after the tree, and spi_miso in shift -1.032 ns. Both are now launched as the forwarded ports are, with
the register at the core edge in front of the pad and one buffer, and the irq register takes its clock from the
earliest free tree net within 800 um. That moves it ahead of the mean arrival, so it is listed under
[[timing.offset]] in the sign-off configuration with its reason.

The fit engine's seven sum gates found no later tap and stayed about 0.43 ns early, which the accumulators' carry
chains paid in setup (the worst endpoints since the solver's select moved). A gate that stays more than 0.15 ns
early after the tap search now gets up to six sg13g2_buf_2 stages in front of its clock pin:

.. code-block:: text

   early output irq: register u_core.u_reg_file.irq$_DFF_PN0_ from 3.556 to 3.079 ns, tap clknet_leaf_2_clk_core_core at 2.724 ns
   gate u_core.u_fit_engine.g_sum\[0\].u_sum_gate.u_cell: 4 buffers in front, registers -0.114 ns from the mean
   gate u_core.u_fit_engine.g_sum\[5\].u_sum_gate.u_cell: 4 buffers in front, registers -0.132 ns from the mean

.. list-table::
   :header-rows: 1

   * - Stage (estimate, slow)
     - Run of 6f7d601
     - Trial with both changes (8 threads)
   * - 4_cts, func
     - -1.431 ns (irq), TNS -10.2 ns
     - -0.560 ns (fit sums), TNS -2.6 ns
   * - 4_cts, shift
     - -1.032 ns (spi_miso)
     - +0.870 ns
   * - 5_grt after repair, func setup and hold at fast
     - -0.268 ns (TNS -2.5 ns), -0.030 ns
     - -0.232 ns (TNS -0.7 ns), -0.082 ns
   * - irq at 5_grt (own session)
     - -0.25 ns in the fifth run
     - +0.11 ns

Skew among all clk_core registers grew (1.219 ns at slow after the tree, against 0.838 ns in the run of 6f7d601),
because the gate moves of the tap search overshoot on a few gates (the latest register is on g_sum[1]).

Extracted at 6_final of the same layout, irq read -0.41 ns: the register's clock arrived at 3.46 ns against 2.95 ns
estimated at global route, on a leaf wire of up to 800 um from its tap. The first routed repair's delay cells then
left setup at -0.530 ns (TNS -5.8 ns) on the fit engine's state decode into the lanes' operand registers, through
an sg13g2_inv_1 that takes 1.84 ns on its routed load, which the second routed repair sizes.

.. code-block:: text

   3.46    3.46   clock network delay (propagated)
   4.47    8.49 ^ pad_irq/pad (sg13g2_IOPadOut16mA)
          -0.41   slack (VIOLATED)
   1.84    8.06 ^ _161634_/Y (sg13g2_inv_1)
          -0.53   slack (VIOLATED)

Commit 2a09403 went further and is not in the flow of the sixth run: irq clocked from the earliest tree net through
a chain of buf_8 stages at most 400 um apart (3.556 to 2.120 ns at slow after the tree), gated branches whose
registers' inputs fail setup while their outputs have a nanosecond to spare delayed up to 0.5 ns past the mean, and
every clock net with a sink over 0.18 ns of slew at slow split (14 nets, among them u_bessel_ram_1.read_pend's leaf
at 0.748 ns). A trial to global route gave setup -0.123 ns after the tree and -0.139 ns (TNS -0.3 ns) after global
route without the chain and the split; a whole run with all three reached global route at -0.224 ns (TNS -0.5 ns),
hold +0.020 ns at fast, and was stopped there, since it could not finish before the release. It is reverted on main
and stays in the history for the next run.

Shift hold, port skew and electrical leftovers
----------------------------------------------

The run of 2a09403 that was stopped in the first routed repair got to its extraction first: at 6_final it read
-0.450 ns at slow (TNS -12.8 ns), now on u_mod_sequencer's sync synchronizer into the skid registers, and the
first routed repair's setup pass took that to +0.001 ns with ten cells sized up, before the run was stopped in
detailed routing. The changes of 2a09403 are back on main, together with three fixes for the sixth run's other
misses, each tried alone on a database of an earlier run before the seventh run started.

Shift hold. The routed repairs time hold under the func constraints, where test_mode and scan_en are held at 0, so
they cannot see the SPI and ADC crossings that test mode makes synchronous, nor the scan shift paths. Holding
test_mode at 1 in the same session gave the miss that sign-off reported in shift (-0.13 ns at fast into
u_request_sync.stage[2], against -0.124 ns at sign-off). flow/eco_hold.tcl now runs a second pass with test_mode at
1 and scan_en free, and puts a delay cell at each register input that misses there, if its func setup slack is 2 ns
above the margin or func does not time it. On the sixth run's 6_eco, from flow/eco_size.tcl:

.. code-block:: text

   eco test hold: 7 pins below a hold slack of 0.03 ns in test mode, 7 with func setup to spare
   eco test hold: 7 delay cells, test-mode hold 0.032 ns at fast
   eco test hold: func setup -0.135 ns at slow, hold 0.032 ns at fast

Func setup was -0.135 ns before the pass too.

Port skew. The forwarded interfaces' leaves are tapped to the mean of all registers, but the taps in reach step by
0.3 ns or more: in the tree of 2a09403, res_clk's group stayed 0.31 to 0.39 ns early and dac_clk's 0.25 ns late at
the estimate, and the sixth run read the result port's registers 0.554 ns off the mean at sign-off. A group now goes
to the latest tap that leaves it early, and gets sg13g2_buf_4 stages between tap and leaves until it is within
0.08 ns of the mean (a buf_2 stage gave its leaves 0.32 ns of slew). The tree alone (STOP_AFTER_TREE=1) on the
placement of 2a09403:

.. code-block:: text

   forwarded dac_clk: back on clknet_6_0__leaf_clk_core_core_regs
   forwarded dac_clk: 1 delay stages in front of the leaves, registers 0.051 ns from the mean
   forwarded res_clk: back on clknet_5_9_0_clk_core_core_regs
   forwarded res_clk: 1 delay stages in front of the leaves, registers -0.080 ns from the mean

Electrical. The sixth run's three slew misses and its capacitance miss are one net: u_bessel_ram_0.lane_q[1], an
sg13g2_sdfrbpq_1 whose route runs 570 um to a buf_16 and a hold delay cell. The second routed repair found no
larger size that cleared it and left it as it was. A driver in that case now gets a buffer beside it, as a driver
with no larger size did. On the sixth run's 6_eco the net was buffered, and the stage routed clean (0 antenna
violations, 99 nets routed again).

Seventh run: what the fixes gave, and what is left
--------------------------------------------------

The seventh whole run (make signoff of d6a948b, runs/signoff.rst) has the changes of 2a09403 and the three fixes
above. Setup met at +0.011 ns, irq at +0.952 ns, the port-register skew at 0.399 ns, slew everywhere, and the
shift-mode hold miss of the sixth run is gone. The tool's own lines:

.. code-block:: text

   early output irq: register u_core.u_reg_file.irq$_DFF_PN0_ from 3.556 to 2.120 ns, tap net26272 at 1.108 ns, 5 buffers
   forwarded res_clk: 1 delay stages in front of the leaves, registers -0.080 ns from the mean
   eco test hold: 23 pins below a hold slack of 0.05 ns in test mode, 23 with func setup to spare
   eco test hold: 24 delay cells, test-mode hold 0.050 ns at fast
   upsize round 4: 29 cells on failing paths, 1 upsized, wns -2.307 tns -27.817
   eco: 16 of 22 overloaded drivers upsized, 6 buffered
   timing 6_eco2 func slow (extracted): setup 0.011 ns, tns 0.0 ns, hold 0.062 ns, hold tns 0.0 ns
   timing 6_eco2 func fast (extracted): setup 4.409 ns, tns 0.0 ns, hold -0.002 ns, hold tns -0.0 ns

.. list-table::
   :header-rows: 1

   * - Miss at sign-off
     - Sixth run
     - Seventh run
   * - setup, func and bist, slow
     - -0.122 ns
     - +0.011 ns
   * - irq output budget
     - -0.107 ns
     - +0.952 ns
   * - hold, fast
     - -0.124 ns (shift)
     - -0.002 ns (one scan data input, every mode)
   * - port skew
     - 0.554 ns
     - 0.399 ns
   * - clock slew, typical
     - 690 ps, 9 pins
     - 353 ps, 4 pins
   * - electrical
     - 3 slew, 1 capacitance
     - 1 capacitance (342.7 fF)

What is left and its cause:

- Hold, -2 ps at u_fit_engine.g_entry[3].word_2[5]/SCD. The second routed repair buffers and upsizes drivers whose
  effect only the next extraction shows; its hold pass ran before that, at +0.03 ns margin under 6_eco's
  extraction. The capacitance miss of u_accum_ram_1.rd_data[22] came the same way: it was under its limit under
  6_eco's extraction.
- Clock slew, 353 ps at typical. The slew split of flow/cts.tcl puts one buffer at the centre of a net's far sinks,
  and on clknet_6_46 those sinks (u_bessel_ram_1.read_pend and leaf buffers) lie up to 430 um apart, so the split
  buffer still drives a long net. The next step is one buffer for each group of far sinks that lie close together.
- Clock skew, 2.175 ns after the tree (own row clock_tree): irq's register is clocked early on purpose, and the
  delayed sum branches are the latest.

The next step for the first two is a third pass of the second routed repair on its own extracted database, as a
scripted stage before the GDS.

Third pass of the second repair (after Release 1.0)
---------------------------------------------------

flow/eco_size.tcl now reads its source and target stages from ECO_FROM and ECO_TO, and the flow runs it a second
time from 6_eco2 to 6_eco3 (ECO_SIZE=2, the default); the GDS, the views and make check-final take 6_eco3. Before the
change, the same pass was tried on the seventh run's 6_eco2 (a copy of the script with the stage names changed, 6
threads, then flow/extract.tcl on its result):

.. code-block:: text

   worst slack max 0.011
   worst slack min -0.002
   electrical: u_core.u_accum_ram_1.rd_data[22]$_DFF_PN0_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   eco hold: 70 delay cells at register inputs
   eco test hold: 0 pins below a hold slack of 0.03 ns in test mode, 0 with func setup to spare
   eco: 146 nets to route again
   timing 6_eco3 func slow (extracted): setup 0.011 ns, tns 0.0 ns, hold 0.090 ns, hold tns 0.0 ns
   timing 6_eco3 func fast (extracted): setup 4.409 ns, tns 0.0 ns, hold 0.030 ns, hold tns 0.0 ns

On that extraction, with test_mode at 1 and scan_en free, hold at fast was +0.030 ns, and report_check_types found
no slew or capacitance miss outside the pad pins (which face the board and are held to their tables). The trial
did not run the sign-off, and the clock slew miss is not addressed by this pass.

Clock slew: grouped splits, tried and not kept
----------------------------------------------

After the release, the slew split of flow/cts.tcl was tried with each net's far sinks split into groups within
150 um of each other, one sg13g2_buf_8 at each group's centre, repeated on the new nets for up to three rounds
(the tree alone, STOP_AFTER_TREE=1, on the seventh run's placement, 8 threads). It did not converge: the same nets
came back in every round with the same worst slew, because the slow edge lies on the long wires from the driver to
the groups, which a buffer at the far end does not shorten, and the added stages made the whole tree later.

.. code-block:: text

   clock slew round 0: clknet_6_46__leaf_clk_core_core_regs split into 4 groups, worst 0.748 ns
   clock slew round 1: clknet_6_46__leaf_clk_core_core_regs split into 4 groups, worst 0.500 ns
   clock slew round 2: clknet_6_46__leaf_clk_core_core_regs split into 4 groups, worst 0.501 ns
   clock slew round 2: clknet_2_3_1_clk_core_core split into 4 groups, worst 0.496 ns
   bessel u_core.u_bessel_ram_0.u_macro slow: clock 3.552 ns, read registers 4.206 ns, lead 0.654 ns

The Bessel macros' clocks came 0.47 ns later than in the seventh run's tree (3.083 ns), so the change was not kept.
The next attempt is a repeater along the wire from the driver, or a tap closer to the far sinks, for the nets that
the tap searches lengthened (clknet_6_46 and the clknet_2_*_1 nets of the ungated tree).

Clock slew: where the slow edges come from
------------------------------------------

The seventh run's database (6_eco2 with its extraction at the slow corner, and the same database under the
placement estimate, flow/setup.tcl's wire RC) was read pin by pin on every clock net. The five register clock pins
over the limit at sign-off (u_bessel_ram_1.read_pend 353 ps, u_accum_ram_3.wr_data_q[3] 295 ps,
u_accum_ram_2.read_pend 240 ps, u_accum_ram_1's B_CLK 215 ps, u_bessel_ram_2.read_pend 168 ps, at typical) all hang
straight off tree nets, 200 to 520 um from their driver, beside leaf buffers. Routed, such wires read two to six
times the placement estimate:

.. list-table::
   :header-rows: 1

   * - Pin (slow corner)
     - Distance to driver
     - Estimated
     - Extracted
   * - u_bessel_ram_1.read_pend/CLK
     - 432 um
     - 0.206 ns
     - 0.458 ns
   * - u_accum_ram_3.wr_data_q[3]/CLK
     - 377 um
     - 0.151 ns
     - 0.356 ns
   * - u_accum_ram_2.read_pend/CLK
     - 280 um
     - 0.153 ns
     - 0.291 ns
   * - u_accum_ram_1.u_macro/B_CLK
     - 202 um
     - 0.137 ns
     - 0.286 ns
   * - clkbuf_4_13_0_clk_core_core_regs/A (a tree buffer)
     - 296 um
     - 0.108 ns
     - 0.632 ns

The last row shows the cause: its net, clknet_3_6_1, has two sinks 266 and 296 um from the driver, and the router
took 1,965 um of wire for it (1,562 um on Metal5), east to x = 2,117 um and back, around u_accum_ram_3 (x 1,213 to
1,916 um, y 766 to 903 um), with 0.42 pF on the net (0.28 pF of it coupling). A data net beside the same macro
(_104343_, 2 pins 280 um apart) read 0.35 pF at global route. The tree builder and the tap searches place by
distance and do not see that a wire must go round a macro, and the placement estimate does not see it either.

Clock slew: a buffer beside each far clock pin at the tree, tried and not kept
-------------------------------------------------------------------------------

Second attempt. In flow/cts.tcl, after the slew split, every clock pin that is not a tree buffer, over 100 um from
its driver and over 0.08 ns at slow under the placement estimate, got a sg13g2_buf_4 beside it. On the seventh
run's data that rule takes every such pin that read over 0.17 ns routed. Run on the seventh run's placement
(cts.tcl and shift_hold.tcl, then route.tcl with STOP_AFTER_GRT=1, 6 threads):

.. code-block:: text

   far clock pins: 113 local buffers
   tree 4_cts slow: 7827 registers, insertion 2.350 mean 4.010 to 4.543 ns, skew 2.193 ns
   timing 4_cts func slow: setup -0.158 ns, tns -0.4 ns, hold 0.015 ns
   timing 5_grt func slow: setup -1.975 ns, tns -2.9 ns, hold -0.154 ns
   timing 5_grt func fast: setup 4.493 ns, tns 0.0 ns, hold -0.072 ns

113 buffers moved the tree's mean 0.1 ns later, put one on the fit engine's main gate and on the forwarded DAC leaf
(whose registers the port windows are built on), and left the pins that the placement estimate reads low: at global
route four g_entry[4] registers, 250 um from a leaf on the other side of u_accum_ram_1, read 0.188 ns. The global
route's worst path (-1.975 ns, u_accum_ram_2.rd_data[18] to spread[18]) has a nand4_1 driving the 0.35 pF net named
above; route.tcl's gate (-1.2 ns) would not have started the detailed route. The change was not kept.

Clock slew: a buffer at each slow clock pin at global route (kept)
-------------------------------------------------------------------

Third attempt, commits 79501ee and 6a939c7. flow/route.tcl reads every register clock pin under the global-route
estimate, after the global-route repair of slew and capacitance and again after the final route from the start.
Each pin over 0.10 ns at slow gets a sg13g2_buf_4 at the centre of its net's slow pins (a cell's pins together, the
registers that launch an output left out), the new nets are routed incrementally, and after the second check the
design is routed from the start once more. The global route sees the detours round the macros that the tree's
placement estimate does not, and it touches only the few pins that need it. The ninth whole run's global route
(flow/grt.log):

.. code-block:: text

   clock pins round 0: 1 pins of 1 cells on clock_split_net_1026283 moved behind a buffer
   clock pins round 0: 2 pins of 2 cells on clknet_6_45__leaf_clk_core_core_regs moved behind a buffer
   clock pins round 0: 4 pins of 4 cells on clknet_5_0__leaf_u_core.u_fit_engine.g_entry\[4\].entry_clk moved behind a buffer
   clock pins round 0: 7 buffers, worst register clock pin slew at the slow corner 0.312 ns
   clock pins round 1: 1 buffers, worst register clock pin slew at the slow corner 0.113 ns
   clock pins: worst register clock pin slew at the slow corner 0.112 ns after the last route
   timing 5_grt func slow: setup -0.225 ns, tns -0.5 ns, hold 0.050 ns
   timing 5_grt func fast: setup 4.493 ns, tns 0.0 ns, hold -0.023 ns

(The 0.312 ns after round 0 is the incremental route's reading; round 1 checks the route from the start.) Eight
buffers in all. The routed repairs then closed on them: 6_eco3 extracted at setup +0.004 ns and hold +0.031 ns at
fast. At sign-off the worst register clock pin read 97.8 ps at typical (u_mod_sequencer.drive_next[5]):

.. list-table::
   :header-rows: 1

   * - Clock pin, typical, every mode
     - Seventh and eighth runs
     - Ninth run
   * - u_bessel_ram_1.read_pend
     - 353 ps
     - 38 ps
   * - u_accum_ram_3.wr_data_q[3]
     - 295 ps
     - 39 ps
   * - u_accum_ram_2.read_pend
     - 240 ps
     - 33 ps
   * - u_accum_ram_1.u_macro B_CLK
     - 215 ps
     - 46 ps
   * - u_bessel_ram_2.read_pend
     - 168 ps
     - 94 ps
   * - worst pin
     - 353 ps
     - 98 ps (u_mod_sequencer.drive_next[5])

The sign-off's clocks check passed every slew item in the ninth run; it failed only on the pending row for clock
slew, which the run started with and which had nothing left under it (runs/signoff.rst, ninth run).

The cause stays in the tree: tree and tap nets that cross the accumulator macros still take long detours (the
tree buffers' inputs are not clock pins and are not held to the limit), and the tree builder does not see the
macros. A placement of the tree's buffers that avoids crossing a macro would remove the detours themselves.

Clock sinks and capture delays in the routed repair
---------------------------------------------------

A whole trial build of commit fb25717 (the rebuilt tree, before the RTL fixes of 432eab4) reached GDS with the
routed repairs at setup +0.020 ns by the flow's extraction, but its sign-off failed clocks on slew at typical:
28 of 8,088 sinks over 150 ps, the worst 371.75 ps at u_fit_engine.g_entry[1].word_2[12]/CLK. Every one sits on a
leaf net that the router takes round a macro: fit engine entries on both sides of the upper accumulator row behind
one clock-pin buffer of the global route (flops 230 um apart, the buffer between them), and the read and collar
gates of two Bessel channels on one sg13g2_buf_8 leaf. The global-route step had read the worst of them at
0.285 ns at slow and left them after its second round.

flow/eco_size.tcl now buffers such sinks under extraction (commit 8415037): register clock pins and clock-gate
CLK pins over 0.15 ns at slow are grouped by net within 60 um, and each group gets a sg13g2_buf_8 at its centre.
On the trial's 6_eco it found 13 nets (worst 0.554 ns at slow) and inserted 29 buffers. After both passes the
worst sink read 0.149 ns at slow under the flow's extraction and 0.107 ns at typical
(u_fit_engine.u_seed_store.g_channel[0].u_channel_gate), against 0.372 ns before.

The build of 8415037 (RTL with the fit queue of 16 and the halt acknowledge in reset) then ended its routed repair
at -0.438 ns: global placement had put u_accum_ram_1.rd_data north of the upper accumulator row (first written here
as the partner-side pass's doing; that pass moved 7 cells, see Accumulator wrappers on the pin side), away from the
macro's pins on its south edge, and rd_data[0] took its clock through two clock-pin buffers of the global route and
one clock-sink buffer, 0.64 ns after its neighbours::

   0.15    3.22 ^ clkbuf_3_3__f_u_core.u_accum_ram_1.clk_read/X (sg13g2_buf_16)
   0.27    3.48 ^ clock_pin_buffer_0_228187/X (sg13g2_buf_4)
   0.21    3.69 ^ clock_pin_buffer_1_128427/X (sg13g2_buf_4)
   0.16    3.85 ^ eco_clock_sink_228968/X (sg13g2_buf_8)
   0.00    3.86 ^ u_core.u_accum_ram_1.rd_data[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)

Its adds into sum_q[26] to [31] of demodulator lane 0 (captured at 2.80 ns) were the only failing endpoints, and
sizing could not mend them (-0.425 ns before the first pass, -0.472 ns after it). The paths out of those sum
registers had 7.3 to 7.5 ns of setup to spare and their paths in 0.37 to 0.47 ns of hold at fast. The routed
repair therefore delays such capture clocks (commit 3447f61): each register still failing after sizing whose
paths out keep 1.0 ns and whose paths in keep 0.08 ns of hold gets a branch of its own, a delay cell and a
sg13g2_buf_8, per clock net.

.. list-table::
   :header-rows: 1

   * - Tenth run, slow corner, flow extraction
     - Worst setup
     - Worst hold (fast)
   * - 6_eco before the first pass
     - -0.425 ns
     - -0.124 ns
   * - first pass, after sizing
     - -0.472 ns
     -
   * - first pass, after three capture branches (sd2, sd2, sd1) and hold repair
     - -0.083 ns (estimate)
     - +0.030 ns
   * - 6_eco2 extracted, before the second pass
     - -0.025 ns
     - -0.023 ns
   * - second pass, one more branch (sd1) and hold repair
     - +0.028 ns (estimate)
     - +0.032 ns

A trial of the step with a hold margin of 0.15 ns refused sd3 on the worst branch and stopped at -0.083 ns, hence
0.08 ns. The capture branches add skew by design; they are registers of the offset list in effect, but are not
listed in the specification's Designed offsets. The cause stays in the placement: global placement put a macro's
read registers away from its pins, which neither the tree nor the global route can mend (Accumulator wrappers on
the pin side).

Accumulator wrappers on the pin side
------------------------------------

A script over the tenth run's 3_place.odb listed, for each accumulator, the wrapper cells
(u_core.u_accum_ram_N.*) on the far side of the macro from its pins: none for u_accum_ram_0, 2 and 3, and 35 for
u_accum_ram_1 (the read data rd_data, write data and the BIST collar: test_addr_q, test_wr_q, expect_odd,
expect_even, cmp_stage, bist_fail), north of the macro, whose pins face south into the demodulator channel. Their
clock net and the read-modify-write path crossed the 703 um macro. The partner-side pass across the q row had moved
7 cells in that run. The same placement with the wrapper's cells and every cell on a macro pin's net kept out of
the pass (a trial of flow/place.tcl, not committed) still had the same 35 cells north, so global placement puts
them there.

Commit d5d50b0 moves each wrapper cell on the far side of its macro to the pin side after global placement, at its
x within the macro's width, ahead of the partner-side pass, which then leaves them. In the eleventh run it moved
the 35 cells of u_accum_ram_1 and no other, and the pass moved 15 cells in its first round. A trial with the pass
left out (3 rounds set to 0) gave the same tree figures to the picosecond and a legalised HPWL 0.01% larger, so the
pass is kept as it stands.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, func)
     - Tenth run
     - Eleventh run
   * - 4_cts: skew outside the offset list
     - 0.908 ns
     - 0.903 ns
   * - 4_cts: setup, hold (shift setup)
     - -0.285, +0.060 ns (+0.698 ns)
     - -0.261, +0.096 ns (+0.818 ns)
   * - 5_grt before repair
     - -2.440 ns, TNS -65.4 ns
     - -2.883 ns, TNS -72.7 ns
   * - 5_grt after repair
     - -0.351 ns, TNS -1.2 ns, hold -0.267 ns
     - -0.235 ns, TNS -1.0 ns, hold -0.329 ns
   * - 6_final extracted
     - -1.073 ns, TNS -7.7 ns, hold -0.962 ns
     - -0.636 ns, TNS -23.0 ns, hold -0.069 ns
   * - 6_eco extracted (after the first routed repair)
     - -0.425 ns
     - -0.570 ns, TNS -3.0 ns, hold +0.008 ns (fast)
   * - 6_eco2 extracted
     - -0.025 ns
     - -0.258 ns, hold -0.025 ns (fast)
   * - 6_eco3 extracted
     - +0.028 ns (its sign-off)
     - -0.007 ns, hold +0.010 ns (fast)
   * - 6_eco4 extracted (third pass)
     - no third pass
     - +0.025 ns, hold +0.010 ns (fast)

The routed repair's first pass put 17 clock-sink buffers and 3 capture branches on demodulator lane 0, the second
kept 1 of 38 sizes and added 4 capture branches, and its estimate of +0.025 ns missed 6_eco3's extraction by
32 ps: one endpoint, u_accum_ram_1.rd_data[0] to lane 0's sum_q[22], read -0.007 ns there and at sign-off (the
whole sign-off of 6_eco3 failed slack on it alone; its clocks check passed 27 of 27, with the shift-mode port skew
met). Commit 0117d81 runs the pass a third time, on 6_eco3's extraction (ECO_SIZE=3, the default): it kept none of
6 sizes and gave sum_q[22] a capture branch of its own (sg13g2_dlygate4sd1_1, estimate +0.307 ns at that
endpoint), and 6_eco4's extraction reads +0.025 ns at slow and +0.010 ns of hold at fast. Hold at
u_harm_demod.u_lane_0.sum_q[30] stays at +0.008 ns in the flow's estimate, under the repair's 0.03 ns target: its
smallest delay cell would leave 0.053 ns of setup, which the repair refuses.
