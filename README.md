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

The design is routed, filled and streamed to GDS, and the whole sign-off has been run on it five times. The fifth run was a whole `make signoff` from a clean checkout of commit 032a914, and its verdict is SIGNOFF OPEN: every miss is on signoff/pending with its figure, and runs/signoff.csv holds its main figures. It is not signed off. The RTL and flow changes that followed it (runs/closure.rst) have been run in trials only, and no whole run has used them yet. Figures name the run that gave them (runs/).

| target | limit | measured | run |
|---|---|---|---|
| fit cycles (longest fit) | 640 | 425 | bench workload |
| missed fits | 0 | 0 | bench workload |
| BIST cycles | 12,000 | 10,244 | bench bist |
| logic cells (FIT_MULTS = 3) | 57,000 planned (the first synthesis), 64,000 ceiling | 57,072 (70,772 placed cells, 8,016 registers) | runs/signoff.rst, fifth run |
| die, core | 8.04 mm2 at most (the specification's die area, with the outline frozen at RTL freeze) | 2,835 um square (8.037 mm2), L-shaped core of 3.98 mm2 in a 2,114.9 by 2,116.8 um box; utilization 50.7% at sign-off | runs/signoff.rst, fifth run |
| utilization over the L at placement start | 53% | 53.01% | runs/placement.rst |
| global route overflow | 0 | 0 | runs/route.rst, third pass (the fifth run's layout up to the routed repairs) |
| setup, func and bist, slow corner | 0 or better | -0.206 ns, 3 of 17,552 endpoints, 0.315 ns in all (demodulator lane 0's carry chain to i_high[22]); recovery met; typical +1.259 ns, fast +1.436 ns; shift -0.020 ns at slow (spi_miso budget) | runs/signoff.rst, fifth run |
| output budgets | 0 or better | irq -0.101 ns (func, bist); spi_miso -0.020 ns in shift | runs/signoff.rst, fifth run |
| hold, every mode and corner | 0 or better | met: +0.045 ns at fast, +0.084 ns at typical, +0.109 ns at slow | runs/signoff.rst, fifth run |
| clock skew, clk_core registers, slow corner | reported | 1.025 ns (sign-off's figure) | runs/signoff.rst, fifth run |
| port-register skew, clock slew | 2% of the period or 500 ps; 150 ps | 0.517 ns at the result port; 179 ps at 2 pins | runs/signoff.rst, fifth run |
| Bessel macros' clock lead | about 0.5 ns | 0.30 to 0.64 ns | runs/route.rst |
| scan chains | 4, lengths within 5% | 4 x 2,004 flops, 5 lockup latches | make check-final, fifth run |
| hold buffers | under 8% of cell area | 0.90% (620 buffers) on the final database | make check-final, fifth run |
| dac and result windows at 2 and 10 pF (R9) | within 2 ns | dac_data up to 2.032 ns ahead of dac_clk at the slow corner with 10 pF on the clock and 2 pF on the data; met otherwise | make check-final, fifth run |
| slew, capacitance, fanout | Liberty's and the SDC's | 18 slew misses at the slow corner (a pad input at 2.03 ns, repair buffers), 4 to 6 capacitance misses, two Bessel A_ADDR pins at typical and fast; no fanout miss | runs/signoff.rst, fifth run |
| DRC (kit deck, density) | clean | clean (drc 3 of 3), every deck with the extra rules and density; the kit's bond pad markers are noted, not counted (runs/signoff.rst, third run) | runs/signoff.rst, fifth run |
| LVS | clean | clean (26 of 26) | runs/signoff.rst, fifth run |
| antennas | none | none | runs/signoff.rst, fifth run |
| static IR drop | 3% | 0.84% VDD (10.1 mV) | runs/signoff.rst, fifth run |
| coverage of lines and branches | 90% | 98.8% of lines, 97.1% of branches | runs/signoff.rst, fifth run; also in CI |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference model (model/) and the RTL of every unit at full size, with FIT_MULTS = 3 set from the first synthesis (runs/synthesis.rst).
- The top-level testbench (tb/) with eight runs, including directed checks of the review cases R13 to R16, a result FIFO filled from the pins in the bist run (RES_DROP and IRQ_STATUS bit 3), the mutant check (26 of 30, 17 of 20 in control logic in the fifth run) and the coverage check (90% of lines and branches), all in CI. The same bench with RTL probes (tests/run_bench.sh, in CI) asserts the result FIFO's maximum fill and aims a host seed write at the cycle of a fit's. Unit benches for the fit engine, the datapath units and the host side.
- Constraints for func, shift and bist (constraints/), with port budgets against the clock pins as sign-off holds them.
- Floorplan, scan chains, clock tree, routing with antenna repair, the repair of the routed database, seal ring, fill and GDS, all from make (runs/placement.rst, runs/scan.rst, runs/route.rst, runs/signoff.rst).
- The project's own checks, each seen to fail on a bad input (runs/checks.rst): floorplan, pads and chains (scripts/check_floorplan.tcl), scan shift (scripts/scan_shift.sh), four-state simulation after reset (tests/fourstate), hold buffers (scripts/check_hold_buffers.tcl), and the 2 ns port windows at 2 pF and 10 pF (scripts/check_port_windows.tcl).

- `make signoff NUM_CORES=12 FINISH_THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` from a clean checkout of commit 032a914 ran to its end: layout in 73 minutes, SIGNOFF OPEN after 2 h 32 min, make check-final after about 2 h 41 min (runs/signoff.rst, fifth run). It wrote runs/signoff.csv (the figures that the record check compares; generated by that command, not edited). make exits non-zero because make check-final fails on port_windows (R9), a listed row.
- Hand-off: the pad list in bond order (doc/pad_list.rst, generated by `make pad-list` from the list that flow/pads.tcl places pads from, checked in CI), the integration manual (doc/integration.rst) and `make views` (runs in `make signoff`; first built by hand on the fifth run's database, not yet in a whole run).

Open: see signoff/pending and runs/closure.rst. In the fifth run the largest misses are setup in demodulator lane 0 (-0.206 ns, 3 endpoints), irq's output budget (-0.101 ns), the result-port skew and Bessel clock slew, the electrical misses, and the dac window at mismatched loads (R9).

After the fifth run, the solver's operand select was moved a cycle earlier in the RTL, the estimates' wire values were fitted to the fifth run's extraction (flow/wire_rc.tcl), buf_1 was kept out of setup and electrical repair, the demodulator channel was made 240 um tall, and the second routed repair sizes every cell kind (commits 2002ca8 and dcb20b4). A trial of that flow gave setup -0.224 ns at extraction before any routed repair, against -1.826 ns in the fifth run, but hold at the fast corner fell to -0.224 ns (the Bessel read registers against the fit engine's late gated branch), and the first routed repair's hold buffers then broke setup on the same paths (-2.475 ns after it, -1.441 ns after the second). Trials with the platform's wire values and with the fitted via resistance showed the same hold miss, so its cause lies in the RTL change, the channel or buf_1, which the next trial separates (runs/closure.rst). Commit e73010b adds the fixes of the electrical misses and of the dac window, tried through global route only. A clock tree attempt (gate cloning, result-port and irq branches) was worse at global route and is not in the flow. The flow as it stands on main has therefore not been run whole, and is not yet fit for a whole run.

## Tools

The project needs, on PATH: `signoff` (the sign-off command, version 1.6), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (standard cells, I/O cells, SRAM macros and the KLayout decks and scripts).
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
One check of the command cannot serve this design: routing top_layer counts the bond pads' TopMetal2 port shapes of the signal ports as wiring above Metal5. It stays open on signoff/pending with a reason that starts with 'tool:', and the project's check signal_layers (scripts/check_floorplan.tcl, in make check-final) stands in for it: it counts the routed signal wires above Metal5.

## Use

| command | does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the unit benches and the four-state simulation with its self-test, beside the flow through global placement (`make ci-place`), then `signoff run --early` on the placed database |
| `make signoff` | every result from a clean checkout: synthesis to GDS, the hand-off views, the whole `signoff run`, then `make check-final`, `make timing-report`, `make scan-final` and `make ir-picture`, each of which runs whatever the others gave and fails the target when it fails; with `SIGNOFF_FLAGS=--record` the sign-off writes runs/signoff.csv when no miss lies outside signoff/pending; the second routed repair (flow/eco_size.tcl) runs before the GDS by default, and `ECO_SIZE=0` leaves it out |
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
