# Satipo-DFMI

Satipo-DFMI is a four-channel deep-frequency-modulation interferometer readout in IHP SG13G2.
One laser, modulated through its current with a 64-point sine, feeds four interferometers.
Once per modulation period (46.875 kHz) the chip demodulates harmonics 1 to 16 of each channel and fits the interferometric phase, the modulation depth, the amplitude and the modulation phase by damped Gauss-Newton.
It runs at 120 MHz as one flat level, `satipo`, with nine SRAM macros in a 72-pad ring and an L-shaped core whose north-east corner is kept for a later analog front end.

![routed layout](runs/satipo_route.png)

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the review table doc/design_review.rst.

## RTL freeze

The RTL was frozen at commit daa6f51. A later change to the RTL needs a reason from a report, a review or a failing test, stated in its commit. Since then it has changed twice: for the review cases R13 to R15 of doc/design_review.rst (lost ADC frames, sync restarting the modulation, rst_n inside an SPI frame), each shown first by a failing test, and in commit 2002ca8 for the fourth run's setup and recovery misses (the solver's operation decoded a cycle ahead, and the reset taken off data registers that a valid qualifies). The outline was frozen with the RTL: the floorplan keeps the 2,835 um die, and a new netlist changes the utilization instead.

## Targets and results

The design is not signed off. The sixth whole run gave SIGNOFF FAIL: every check passes except slack, clocks, electrical and routing, whose misses are listed below and now stand on signoff/pending with their figures. Three of them (irq's output budget, a hold miss in shift mode and the port-register skew) were not on the pending list that the run was started with, which made the verdict FAIL rather than OPEN. Its figures are in runs/signoff.csv, which the run wrote (runs/signoff.rst, sixth run).

The sixth run is `make signoff NUM_CORES=8 FINISH_THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` in a fresh clone of commit 8396001 with an empty build folder. It stopped in the second routed repair (ODB-0368 on a launch buffer that is not to be touched), and was resumed in the same folder after `git pull` to commit 9260c38, which changes flow/eco_size.tcl only. Every stage before the second routed repair was kept, since the content of its inputs had not changed. A clean run of 9260c38 from an empty folder has not been made, so these figures are not yet shown to rebuild from it.

| target | limit | measured (sixth run unless named) |
|---|---|---|
| fit cycles (longest fit) | 640 | 425 (bench workload) |
| missed fits | 0 | 0 (bench workload) |
| BIST cycles | 12,000 | 10,244; every macro and port B of each accumulator reported alone (runs/bist.rst) |
| logic cells (FIT_MULTS = 3) | 57,000 planned, 96,000 ceiling | 56,237 (73,263 placed cells) |
| die | 8.04 mm2 at most | 2,835 um square (8.037 mm2), L-shaped core in a 2,114.9 by 2,116.8 um box |
| utilization over the L at placement start | 53% | 53.32% (make check-final) |
| setup, func and bist, slow corner | 0 or better | -0.122 ns at 2 of 17,650 endpoints, 0.187 ns in all (fit engine sums); typical and fast met |
| output budgets | 0 or better | irq -0.107 ns (func, bist, slow); spi_miso in shift +1.100 ns |
| hold, every mode and corner | 0 or better | func and bist met (+0.032 ns at fast); shift -0.124 ns at fast and -0.096 ns at typical into the SPI request synchronizer |
| port-register skew, clock slew | 500 ps; 150 ps at typical | 0.554 ns at the result port; 690 ps at 9 clock pins |
| clock skew, clk_core registers | reported | 1.464 ns (sign-off's figure) |
| dac and result windows at 2 and 10 pF (R9) | within 2 ns | -1.498 to +1.582 ns at slow, -0.954 to +0.736 ns at fast (make check-final) |
| slew, capacitance, fanout | Liberty's and the SDC's | 3 slew misses at slow (repair cells), one capacitance miss (614 fF against 300 fF), no fanout miss |
| DRC (kit deck, density), LVS, antennas | clean | clean, clean (223,991 instances), none |
| static IR drop | 3% | 0.83% VDD (10.0 mV), 0.80% VSS (9.6 mV) (runs/ir.rst) |
| power at the bench workload, typical | reported | 70.34 mW, of which macros 22.96 mW |
| mutants; coverage of lines and branches | 85% and 70% in control; 90% | 26 of 30, 17 of 20; 99.1% and 97.6% |
| scan | 4 chains within 5% | 2,017, 2,016, 2,016, 2,016 flops with 5 lockup latches; shift of 256 bits a chain passes on the final netlist |
| hold buffers | under 8% of cell area | 1.38% (1,009 delay cells) |

![IR drop](runs/satipo_ir.png)

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference model (model/) and the RTL of every unit at full size, with FIT_MULTS = 3 set from the first synthesis (runs/synthesis.rst).
- The top-level testbench (tb/) with eight runs, including directed checks of the review cases R13 to R16, a result FIFO filled from the pins in the bist run (RES_DROP and IRQ_STATUS bit 3), and a BIST run that faults each macro and both ways of port B on each accumulator (runs/bist.rst). The mutant check (26 of 30, 17 of 20 in control logic) and the coverage check (90% of lines and branches) are in CI, as are RTL probes (tests/run_bench.sh) that assert the result FIFO's maximum fill and aim a host seed write at the cycle of a fit's. Unit benches for the fit engine, the datapath units and the host side.
- Constraints for func, shift and bist (constraints/), with port budgets against the clock pins as sign-off holds them.
- Floorplan, scan chains, clock tree, routing with antenna repair, two repairs of the routed database (hold at the capturing pins, then sizing under the first one's extraction), seal ring, fill and GDS, all from make (runs/placement.rst, runs/scan.rst, runs/route.rst, runs/closure.rst).
- The project's own checks, each seen to fail on a bad input (runs/checks.rst): floorplan, pads and chains (scripts/check_floorplan.tcl), scan shift (scripts/scan_shift.sh, also on the final database by `make scan-final`), four-state simulation after reset (tests/fourstate), hold buffers (scripts/check_hold_buffers.tcl), the 2 ns port windows at 2 pF and 10 pF (scripts/check_port_windows.tcl), the pad list (scripts/pad_list.py) and the drop map (flow/ir_picture.py).
- Hand-off pieces built by `make signoff` in the sixth run: the views (`make views`), the timing reports (`make timing-report`, runs/timing.rst), the shift through the final database's chains (runs/scan.rst), the drop map (runs/satipo_ir.png, runs/ir.rst) and the BIST results (runs/bist.rst). The pad list in bond order (doc/pad_list.rst) and the integration manual (doc/integration.rst).

Open: the misses of the table above, each on signoff/pending with its figure and in runs/closure.rst with its cause. Commit 2a09403 (reverted on main, since its whole run could not finish before this record) clocks irq through a chain of its own, delays the starved gated branches and splits long clock nets; it is the next run's starting point, together with a hold repair of the routed database under the shift constraints. Release 1.0 is not made, because no clean `make signoff` has yet given these figures from an empty build folder.

## Tools

The project needs, on PATH: `signoff` (the sign-off command, version 1.6), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (standard cells, I/O cells, SRAM macros and the KLayout decks and scripts).
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
One check of the command cannot serve this design: routing top_layer counts the bond pads' TopMetal2 port shapes of the signal ports as wiring above Metal5. It stays open on signoff/pending with a reason that starts with 'tool:', and the project's check signal_layers (scripts/check_floorplan.tcl, in make check-final) stands in for it: it counts the routed signal wires above Metal5.

## Use

| command | does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the unit benches and the four-state simulation with its self-test, beside the flow through global placement (`make ci-place`), then `signoff run --early` on the placed database |
| `make signoff` | every result from a clean checkout: synthesis to GDS, the hand-off views, the whole `signoff run`, then `make check-final`, `make timing-report`, `make scan-final` and `make ir-picture`, each of which runs whatever the others gave and fails the target when it fails; with `SIGNOFF_FLAGS=--record` the sign-off writes its figures to runs/signoff.csv, whatever its verdict; the second routed repair (flow/eco_size.tcl) runs before the GDS by default, and `ECO_SIZE=0` leaves it out |
| `make check-final` | the project's checks on the final database, with their self-tests |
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
