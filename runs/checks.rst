Project checks
==============

The project's own checks and the bad input on which each was seen to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scripts/check_floorplan.tcl on the placed database
     - Bessel macro 2 moved into the notch, accumulator 1 flipped, two north pads swapped
     - 4 failures, exit 1
   * - flow/timing.tcl check_setup (make ci-place)
     - sync taken out of set_max_delay in a scratch copy of the constraints
     - FLW-0010 on u_core.u_mod_sequencer.u_sync_synchronizer.stage[0]/D
   * - flow/timing.tcl constraint matching nothing
     - a port name that does not exist
     - the run fails on the STA warning
   * - the same, in a mode other than the last (make ci-place's timing_of)
     - set_max_delay to a pin that does not exist, added to a copy of func.sdc, on the placed database of the
       closure trial
     - STA-0363 and STA-0473 in timing_func.log, make stops after func with Error 1. Before this check was
       mended, its test applied only to the last mode (bist), so a bad func or shift constraint passed CI
   * - tests/unit/run_fit.sh
     - one bit flipped in an expected record
     - FAIL job 2, 13 of 14 records match
   * - tests/fourstate (make fourstate-selftest)
     - the reset of the timebase counter removed from a copy of mod_sequencer.v
     - FOURSTATE FAIL dac_clk, X from 325 ns
   * - tests/fourstate (make fourstate-selftest)
     - the reset of the MISO register removed from a copy of spi_slave.v
     - FOURSTATE FAIL spi_miso
   * - scripts/check_hold_buffers.tcl (make selftest-checks)
     - hold-named buffers added to 8.5% of the cell area
     - FAIL hold_buffers, 8.50% (7.5% passes)
   * - scripts/check_hold_buffers.tcl (make selftest-checks)
     - delay cells named as the routed repair names them (eco_hold_<n>) added to 8.5% of the cell area
     - FAIL hold_buffers, 8.50% with 6,263 eco_hold_<n> cells counted
   * - scripts/check_port_windows.tcl (make selftest-checks)
     - 8 delay cells before pad_dac_data_5 and before pad_res_clk
     - FAIL port_windows slow, 40 port and load cases outside 2.0 ns, dac_data[5] late and every res port early
   * - scripts/check_port_windows.tcl, by hand
     - 2 delay cells on dac_data[5]
     - only clock 2 pF against data 10 pF misses (+2.876 ns), so a 10 pF case alone would not catch it
   * - scripts/check_floorplan.tcl (make selftest-checks)
     - two east pads swapped, 200 flops moved from chain 1 to chain 3, start database grown by 4%
     - FAIL utilization 53.99%, FAIL pads east side not in the listed order, FAIL scan_chains 2001 1801 2001 2201
   * - make pad-list-check
     - res_data[0] and res_data[1] swapped in a copy of flow/pads.tcl (PAD_ORDER), then the drive of irq changed
       to 30 mA in a copy of doc/pad_list.rst (PAD_LIST)
     - FAIL pad_list, the two swapped lines or the irq line in the diff, exit 2
   * - scripts/pad_list.py (make pad-list-check)
     - copies of flow/pads.tcl with a fourth field on lead 47, with pad_adc_dclk misspelled and without lead 88;
       copies of rtl/satipo.v with pad_sync on an output pad cell and without pad_vss_n1
     - FAIL pad_list naming the line or instance ("cannot parse", "not in the pad ring", "87 leads, not 88",
       "on the input port sync"), exit 1 (make 2), and doc/pad_list.rst left as it was
   * - scripts/scan_shift.sh on the final database (make scan-final)
     - chain 2 cut at its 1000th flop in a copy of the fifth run's final database (tests/scan/cut_chain.tcl)
     - FAIL scan_shift: not every chain reaches its scan-out mux (chain 2 of 999 flops), and with
       SCAN_DEPTHS="2004 2004 2004 2004" FAIL scan_shift: 256 of 1024 bits differ, make Error 1 both times
   * - flow/ir_picture.py (make ir-picture)
     - copies of the fifth run's VDD.voltage.csv cut inside a line, a VSS file that is empty, one with its header
       alone and one with the voltage 0.00x1 on line 101, and a missing file
     - FAIL ir_picture naming the rail and file ("ends inside a line", "has no header line", "holds no voltages",
       "cannot parse line 101", "cannot read"), exit 1 (make 2), and no picture written
   * - every check above
     - a missing database, SPEF or tool
     - FAIL with the missing item named
   * - testbench, result FIFO bound (tests/run_bench.sh, RTL_PROBES)
     - bound of the workload run set to 3, one below the measured 4
     - BENCH FAIL 43407.6 ns [workload] result FIFO holds 4 records, above the bound of 3 for this run
   * - testbench, host seed write in the cycle of a fit's (tests/run_bench.sh, RTL_PROBES)
     - winner inverted, the fit's value expected where both writes meet
     - the writes met in try 6, then BENCH FAIL 1355454.0 ns [spi] register 0000002b reads d11e, expected 2ee1
   * - testbench, records dropped after BIST (bist run, as sign-off builds it)
     - the second sync left out
     - BENCH FAIL [bist] RES_DROP 0 with 0 cut records missing after BIST, then IRQ_STATUS reads 0007 and irq stays
       low with bit 3 unmasked
   * - testbench, drops outside the aimed window (tests/run_bench.sh, RTL_PROBES)
     - the window not opened before the second sync
     - BENCH FAIL 2035842.0 ns [bist] result record dropped outside the window aimed at, twice, and the two cut
       records reported missing

The unit benches of the datapath and host side were each run against copies of the RTL with one deliberate fault
(rounding constant, read at k = 0, FIFO pointer, restart point, row-read priority, R11 address guard, SPI held
words reset by spi_csn, among others), and every copy failed. Two faults were not caught: a Gray pointer compared
without its synchronizer, which RTL simulation cannot show and the crossing check covers, and a redundant flag that
was then removed from the RTL.

The bad inputs of the testbench checks were edits to a scratch copy of tb/satipo_tb.sv, built as
tests/run_bench.sh builds it (with RTL_PROBES) or as sign-off does (without).

A voltage file cut exactly at the end of a line reads as a shorter grid, so ir_picture.py cannot catch that case.
It prints the node count of each rail, which is about 226,000 in the fifth run.

The self-tests run in `make check-final`, which `make signoff` calls. They need a placed database with stitched
chains, the power-grid database and a database after the clock tree, all of which the flow writes.

scripts/check_tree.tcl was run by hand on the first trial's databases of the rebuilt tree (RTL of 724cc07). On
4_cts with the placement estimate it failed at 1.033 ns of skew outside the offset list, and on 6_final with the
slow-corner SPEF at 1.094 ns. On a copy of 4_cts with 20 sg13g2_buf_2 in front of the clock pin of
u_harm_demod.active (tests/cases/checks/delay_clock.tcl) it failed at 2.324 ns, the line that the self-test case
tree_delayed expects. `make selftest-checks CHECK_THREADS=4` was then run on the second trial's databases (the flow of a0e0c09: 3_place,
2_pdn and 4_cts), and all 11 cases passed (selftest_checks: 0 failed), among them:

.. code-block:: text

   PASS selftest tree_delayed: FAIL clock_tree: skew outside the offset list 2.317 ns at the slow corner, over 0.417 ns
   PASS selftest tree_before_tree: FAIL clock_tree: 3_place has no clock tree (no clkbuf_* instances)
   PASS selftest tree_no_database: FAIL clock_tree: no database /var/cache/dev5/build/checks/selftest/missing.odb No
database yet meets the targets, so the check has not been seen to pass. The insertion limit (4.2 ns) was added
after these runs and has not been seen to fail on its own.

The hold-buffer check counted only repair_timing's hold<n> cells, while the routed repair (flow/eco_hold.tcl, in
func and in test mode) inserts its delay cells as eco_hold_<n>. It now counts both names and prints each count,
and the self-test case hold_over_eco adds eco_hold_<n> cells to 8.5%. scripts/selftest_checks.sh was run with two
threads on the databases of a trial build of commit fb25717 (3_place, 2_pdn and 4_cts), and all 12 cases passed:

.. code-block:: text

   PASS selftest hold_over_eco: FAIL hold_buffers: 6709 hold buffers (446 hold<n>, 6263 eco_hold_<n>; 6709 sg13g2_dlygate4sd3_1), 109555 um2, 8.50% of 1288884 um2 in 77142 standard cells, limit 8.0%
   PASS selftest hold_under: PASS hold_buffers: 5856 hold buffers (5856 hold<n>, 0 eco_hold_<n>; 5856 sg13g2_dlygate4sd3_1), 95626 um2, 7.50% of 1274955 um2 in 76289 standard cells, limit 8.0%

On the tenth run's databases, `make check-final NUM_CORES=2 CHECK_THREADS=2` passed every check but clock_tree, and
all 12 self-test cases passed (selftest_checks: 0 failed)::

   PASS scan_chains: 4 chains of 2038 2038 2038 2037 flops with 5 lockup latches, from adc_data to the scan-out muxes
   PASS hold_buffers: 1062 hold buffers (544 hold<n>, 518 eco_hold_<n>; 702 sg13g2_dlygate4sd3_1, 294 sg13g2_dlygate4sd1_1, 66 sg13g2_dlygate4sd2_1), 16689 um2, 1.39% of 1202287 um2 in 71403 standard cells, limit 8.0%
   PASS port_windows slow: 21 ports in 4 load cases, earliest -1.510 ns (dac_data[9], clock 10 pF, data 2 pF), latest +1.579 ns (res_data[3], clock 2 pF, data 10 pF)
   FAIL clock_tree: skew outside the offset list 2.227 ns at the slow corner, over 0.417 ns
   FAIL clock_tree: latest register outside the offset list at 4.992 ns at the slow corner, after 4.2 ns

This is the first database on which the insertion limit of check-tree was seen to fail. The 518 eco_hold_<n> cells
are the routed repair's, which the check counted as 0 before.

In the eleventh run's make signoff (runs/signoff.rst), make check-final on the final database passed every check but
clock_tree, all 12 self-test cases passed (selftest_checks: 0 failed), and the four-state simulation and its
self-test passed::

   PASS utilization: 53.31% over the L at the start of placement (2_pdn.odb), 53% planned
   PASS signal_layers: 71296 routed nets, 0 wires above Metal5
   PASS scan_chains: 4 chains of 2038 2038 2038 2037 flops with 5 lockup latches, from adc_data to the scan-out muxes
   PASS hold_buffers: 513 hold buffers (384 hold<n>, 129 eco_hold_<n>; 389 sg13g2_dlygate4sd3_1, 95 sg13g2_dlygate4sd1_1, 29 sg13g2_dlygate4sd2_1), 8152 um2, 0.68% of 1193055 um2 in 70826 standard cells, limit 8.0%
   PASS port_windows slow: 21 ports in 4 load cases, earliest -1.476 ns (dac_data[6], clock 10 pF, data 2 pF), latest +1.579 ns (res_data[3], clock 2 pF, data 10 pF)
   PASS port_windows fast: 21 ports in 4 load cases, earliest -0.921 ns (dac_data[6], clock 10 pF, data 2 pF), latest +0.731 ns (res_data[3], clock 2 pF, data 10 pF)
   FAIL clock_tree: skew outside the offset list 1.654 ns at the slow corner, over 0.417 ns
   FAIL clock_tree: latest register outside the offset list at 4.415 ns at the slow corner, after 4.2 ns
