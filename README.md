# Satipo-DFMI

Satipo-DFMI is a four-channel deep-frequency-modulation interferometer readout in IHP SG13G2.
One laser, modulated through its current with a 64-point sine, feeds four interferometers.
Once per modulation period (46.875 kHz) the chip demodulates harmonics 1 to 16 of each channel and fits the interferometric phase, the modulation depth, the amplitude and the modulation phase by damped Gauss-Newton.
It runs at 120 MHz as one flat level, `satipo`, with nine SRAM macros in a 72-pad ring and an L-shaped core whose north-east corner is kept for a later analog front end.

![routed layout](runs/satipo_route.png)

The specification is doc/plan.rst, the port and register description doc/interface.rst, the integration manual doc/integration.rst, and the review table doc/design_review.rst.

## RTL freeze

The RTL was frozen at commit daa6f51. A later change to the RTL needs a reason from a report, a review or a failing test, stated in its commit. Since then it has changed four times: for the review cases R13 to R15 of doc/design_review.rst (lost ADC frames, sync restarting the modulation, rst_n inside an SPI frame), each shown first by a failing test; in commit 2002ca8 for the fourth run's setup and recovery misses (the solver's operation decoded a cycle ahead, and the reset taken off data registers that a valid qualifies); in commit 724cc07 for the ninth run's worst path (the fit sums added as 16-bit halves with a held carry, doc/plan.rst, Fit engine, Sums); and in commit 432eab4 for two faults that top-level runs showed at the pins (bank records lost without a count at a full fit queue, and BIST held until RESET bit 1 was cleared): the queue holds 16 jobs and counts a lost bank in RES_DROP, and the fit engine acknowledges a halt while it is held in reset (doc/plan.rst, Bank completion and Memory BIST). The outline was frozen with the RTL: the floorplan keeps the 2,835 um die, and a new netlist changes the utilization instead.

## Result

The figures below are those of the eleventh whole run (runs/signoff.rst, eleventh run), built in fresh clones beside the locked limits with `make signoff NUM_CORES=8 FINISH_THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`. Commit 419b618 ran from an empty build folder through synthesis, layout and the second routed repair's second pass (6_eco3); its sign-off missed setup by 0.007 ns at one endpoint. Commit 0117d81, which runs that repair a third time on 6_eco3's extraction, then ran on a copy of that build: make reran the third pass, fill, GDS, the views and the sign-off, and kept every stage before them, whose inputs' content had not changed. The commits between the two change records, the Makefile and flow/route.mk only, so the layout is the one that 0117d81 builds from an empty folder at 8 threads.

The run's verdict is SIGNOFF OPEN: 28 checks pass, and routing is open on top_layer alone, the 'tool:' row. Every other check passes, among them clocks (27 of 27, with the shift-mode port-register skew at 1.308 ns against 1.5 ns), slack (63 of 63), DRC, LVS, IR and power. make check-final fails on the project's clock_tree row alone; make timing-report, make scan-final and make ir-picture pass.

The design is not signed off.

| target | limit | measured (eleventh run) |
|---|---|---|
| fit cycles (longest fit) | 640 | 425 (bench workload) |
| missed fits | 0 | 0 (bench workload) |
| BIST cycles | 12,000 | 10,244; every macro and port B of each accumulator reported alone (runs/bist.rst); BIST under RESET bit 1 ends within the limit (bench run bist_reset) |
| logic cells (FIT_MULTS = 3) | 57,000 planned, 96,000 ceiling | 55,891 (70,826 standard cells in the final database, make check-final) |
| die | 8.04 mm2 at most | 2,835 um square (8.037 mm2), L-shaped core in a 2,114.9 by 2,116.8 um box |
| utilization over the L at placement start | 53% | 53.31% (make check-final) |
| setup, func and bist, slow corner | 0 or better | +0.025 ns (u_fit_engine.land_slot[1] to g_lane[0].jd[18]); typical +1.364 ns, fast +1.484 ns; shift +1.348 ns |
| output budgets | 0 or better | irq +0.963 ns (func, bist, slow); spi_miso in shift +1.348 ns |
| recovery | 0 or better | +0.025 ns (func, bist, slow; u_bessel_ram_0.test_addr_q[3]) |
| hold, every mode and corner | 0 or better | +0.010 ns at fast in every mode (u_harm_demod.u_lane_0.q_rounded[25] to sum_q[30]); +0.093 ns at slow, +0.047 ns at typical |
| port-register skew | 2% of the period or 300 ps, 3% or 500 ps with macros | 0.426 ns at the DAC port in func (slow, against 0.5 ns); 1.308 ns in shift at slow (against 1.5 ns) |
| clock slew | 150 ps at typical | 100.3 ps (u_harm_demod.u_lane_0.q_rounded[13]) |
| clock skew, clk_core registers outside the offset list | 0.417 ns (specification, Clock structure) | **1.654 ns on the final database, missed**, latest register at 4.415 ns against 4.2 ns (0.903 ns after the tree; make check-tree; signoff/pending, clock_tree) |
| setup margin at sign-off | +0.150 ns (specification, Clock structure) | **+0.025 ns, missed** |
| extraction against the global-route estimate | within 0.3 ns | **0.723 ns at the worst endpoint, missed** (make correlation; runs/correlation.rst) |
| dac and result windows at 2 and 10 pF (R9) | within 2 ns | -1.476 to +1.579 ns at slow, -0.921 to +0.731 ns at fast (make check-final) |
| slew, capacitance, fanout | Liberty's and the SDC's | no miss |
| DRC (kit deck, density), LVS, antennas | clean | clean, clean (221,477 instances), none |
| static IR drop | 3% | 0.86% VDD (10.3 mV), 0.83% VSS (9.98 mV) |
| power at the bench workload, typical | reported | 76.19 mW |
| mutants; coverage of lines and branches | 26 of 30 and 14 of 20 in control; 90% | 26 of 30, 18 of 20; 99.1% and 97.5% |
| scan | 4 chains within 5% | 2,038, 2,038, 2,038, 2,037 flops with 5 lockup latches; a shift of 256 bits a chain passes on the final netlist (make scan-final) |
| hold buffers | under 8% of cell area | 0.68% (513 delay cells: 384 from repair_timing, 129 from the routed repair) |

![IR drop](runs/satipo_ir.png)

Earlier releases took their figures from the seventh (Release 1.0) and ninth (Release 1.1) whole runs (runs/signoff.rst).

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference model (model/) and the RTL of every unit at full size, with FIT_MULTS = 3 set from the first synthesis (runs/synthesis.rst).
- The top-level testbench (tb/) with eleven runs, including directed checks of the review cases R13 to R16, a result FIFO filled from the pins in the bist and cuts runs with every lost record counted in RES_DROP, and BIST under RESET bit 1 in the bist_reset run. The mutant check and the coverage check are in CI, as are RTL probes (tests/run_bench.sh) that assert the result FIFO's maximum fill and aim a host seed write at the cycle of a fit's, and unit benches for the fit engine, the datapath units and the host side.
- Constraints for func, shift and bist (constraints/), with port budgets against the clock pins as sign-off holds them, and a written reason for every crossing and exception (signoff/satipo.toml).
- Floorplan, scan chains, clock tree (gate clones, balanced branches and designed offsets, doc/plan.rst, Clock structure), routing with antenna repair, buffers at the clock pins that the global route reads slow, and two repairs of the routed database: hold at the capturing pins in func and in test mode, then, three times on the latest extraction, buffers for slow clock sinks, sizing, delayed capture clocks for the registers that sizing cannot mend, and hold again (runs/closure.rst). Seal ring, fill and GDS, all from make.
- The project's own checks, each seen to fail on a bad input (runs/checks.rst): clock tree skew and insertion (scripts/check_tree.tcl), floorplan, pads and chains (scripts/check_floorplan.tcl), scan shift (scripts/scan_shift.sh, also on the final database by `make scan-final`), four-state simulation after reset (tests/fourstate), hold buffers under both of their names (scripts/check_hold_buffers.tcl), the 2 ns port windows at 2 pF and 10 pF (scripts/check_port_windows.tcl), the pad list (scripts/pad_list.py) and the drop map (flow/ir_picture.py).
- Hand-off, built by the eleventh run: the views (`make views`), the timing reports (`make timing-report`), the shift through the final database's chains, the drop map (runs/satipo_ir.png) and the integration manual's figures (doc/integration.rst).

Open:

- The routing check top_layer, a fault of the check, with signal_layers standing in (its row on signoff/pending starts with 'tool:').
- The specification's clock-structure targets: skew of 0.417 ns (1.654 ns at the final database, the project's row clock_tree on signoff/pending), the latest register at 4.2 ns (4.415 ns), a setup margin of +0.150 ns (+0.025 ns), and extraction within 0.3 ns of the global-route estimate (0.723 ns). The worst extracted endpoints are now the fit engine's record register rec_data, fed by one net of 1,181 um round a macro, and the sums of demodulator lane 0 (runs/correlation.rst); the setup margin is set by the fit engine's land_slot to the lanes' jd registers.
- Hold at fast is +0.010 ns in every mode at u_harm_demod.u_lane_0.sum_q[30], under the routed repair's 0.03 ns target: its smallest delay cell would leave 0.053 ns of setup, which the repair refuses (runs/closure.rst, Accumulator wrappers on the pin side).
- Review row R18 (tree buffers left without a load after the macro crossings) is open.
- The routed repair's flow estimate missed its own extraction by about 30 ps in the eleventh run, so the repair runs three times by default (ECO_SIZE=3); each pass is judged by the next extraction.

## Tools

The project needs, on PATH: `signoff` (the sign-off command, version 1.6), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (standard cells, I/O cells, SRAM macros and the KLayout decks and scripts).
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
One check of the command cannot serve this design: routing top_layer counts the bond pads' TopMetal2 port shapes of the signal ports as wiring above Metal5. It stays open on signoff/pending with a reason that starts with 'tool:', and the project's check signal_layers (scripts/check_floorplan.tcl, in make check-final) stands in for it: it counts the routed signal wires above Metal5.

## Use

| command | does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the unit benches and the four-state simulation with its self-test, beside the flow through global placement (`make ci-place`), then `signoff run --early` on the placed database |
| `make signoff` | every result from a clean checkout: synthesis to GDS, the hand-off views, the whole `signoff run`, then `make check-final`, `make timing-report`, `make scan-final` and `make ir-picture`, each of which runs whatever the others gave and fails the target when it fails; with `SIGNOFF_FLAGS=--record` the sign-off writes its figures to runs/signoff.csv, whatever its verdict; the second routed repair (flow/eco_size.tcl) runs three times before the GDS by default, each time on the previous pass's extraction (6_eco2, 6_eco3, 6_eco4), `ECO_SIZE=2` and `ECO_SIZE=1` run it twice and once, and `ECO_SIZE=0` leaves it out |
| `make check-final` | the project's checks on the final database, with their self-tests |
| `make check-tree` | the skew of clk_core among the registers outside the offset list at slow, on TREE_DB (default 6_final) with TREE_SPEF; fails above 0.417 ns |
| `make correlation` | the 100 worst setup endpoints of 6_final's extraction against 5_grt's global-route estimate, by cause, in the route folder's reports/correlation.rst |
| `make views` | the hand-off views in build/views/ from the final database: GDS with seal ring and fill, LEF abstract, netlists with and without supplies, Liberty models of the func mode and SPEF at the slow, typical and fast corners, and the SDC of each mode |
| `make timing-report` | setup and hold of each mode at the slow and fast corners on the final database with its extraction, with the worst paths and the port budgets, in build/reports/timing/ (summary.txt) |
| `make scan-final` | the scan shift simulation (scripts/scan_shift.sh) through all four chains of the final database, in build/scan-final/ |
| `make ir-picture` | runs/satipo_ir.png, the static drop of each rail from the sign-off's IR run (build/signoff/satipo/ir/), with the worst and mean drop of each rail |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow up to each stage |
| `make timing-cts`, `timing-grt`, `timing-eco` | each mode at each corner, one session each |
| `make unit` | the unit benches |
| `sh tests/run_bench.sh` | the top-level testbench in Verilator, every run |
| `python3 tests/gen_vectors.py` | regenerates the testbench's vectors in tests/cases/ from the reference model in model/ |

The build folder is build/. Every stage reruns when the content of its inputs changes.
