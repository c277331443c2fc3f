# Satipo-DFMI

Satipo-DFMI is a four-channel deep-frequency-modulation interferometer readout in IHP SG13G2.
One laser, modulated through its current with a 64-point sine, feeds four interferometers.
Once per modulation period (46.875 kHz) the chip demodulates harmonics 1 to 16 of each channel and fits the interferometric phase, the modulation depth, the amplitude and the modulation phase by damped Gauss-Newton.
It runs at 120 MHz as one flat level, `satipo`, with nine SRAM macros in a 72-pad ring and an L-shaped core whose north-east corner is kept for a later analog front end.

![placed layout](runs/satipo_place.png)

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the review table doc/design_review.rst.

## RTL freeze

The RTL was frozen at commit daa6f51. A later change to the RTL needs a reason from a report, a review or a failing test, stated in its commit. Since then it has changed once, for the review cases R13 to R15 of doc/design_review.rst (lost ADC frames, sync restarting the modulation, rst_n inside an SPI frame), each shown first by a failing test.

## Targets and results

The design is routed, filled and streamed to GDS, and the whole sign-off has been run on it. It is not signed off: what is still missed is listed in signoff/pending with its figure. Figures below name the run that gave them (runs/).

| target | limit | measured | run |
|---|---|---|---|
| fit cycles (longest fit) | 640 | 425 | bench workload |
| missed fits | 0 | 0 | bench workload |
| BIST cycles | 12,000 | 10,244 | bench bist |
| logic cells (FIT_MULTS = 3) | about 32,000 planned, 64,000 ceiling | 56,990 | runs/synthesis.rst |
| die, core | about 2.6 mm planned | 2,837 um square, L-shaped core of 3.98 mm2 in 2,116.8 um | runs/signoff.rst |
| utilization over the L at placement start | 53% | 53.01% | runs/placement.rst |
| global route overflow | 0 | 0 | runs/route.rst |
| setup, func and bist, slow corner | 0 or better | -0.525 ns, TNS -7.25 ns, 71 endpoints | runs/signoff.rst |
| recovery, func and bist, slow corner | 0 or better | -0.114 ns, 8 endpoints | runs/signoff.rst |
| setup, shift | 0 or better | met | runs/signoff.rst |
| hold, every mode and corner | 0 or better | met | runs/signoff.rst |
| clock skew, clk_core registers, slow corner | reported | 0.815 ns (placement parasitics) | runs/route.rst |
| Bessel macros' clock lead | about 0.5 ns | 0.30 to 0.64 ns | runs/route.rst |
| scan chains | 4, lengths within 5% | 4 x 2,001 flops, 5 lockup latches | runs/scan.rst |
| hold buffers | under 8% of cell area | 1.29% (898 buffers) on the final database | make check-hold |
| dac and result windows at 2 and 10 pF (R9) | within 2 ns | dac_data up to 2.400 ns ahead of dac_clk at the slow corner with 10 pF on the clock and 2 pF on the data; met otherwise | make check-ports |
| slew, capacitance, fanout | Liberty's and the SDC's | 170 slew and 69 capacitance misses at the slow corner, one fanout of 16 | runs/signoff.rst |
| DRC (kit deck, density) | clean | density missed on Metal2 (29.1% against 35%, 17 markers); main and extra rules not finished | runs/signoff.rst |
| LVS | clean | clean | runs/signoff.rst |
| antennas | none | none | runs/signoff.rst |
| static IR drop | 3% | 0.93% VDD, 0.84% VSS | runs/signoff.rst |
| coverage of lines and branches | 90% | passed | CI |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference model (model/) and the RTL of every unit at full size, with FIT_MULTS = 3 set from the first synthesis (runs/synthesis.rst).
- The top-level testbench (tb/) with eight runs, the mutant check (26 of 30, 16 of 20 in control logic) and the coverage check (90% of lines and branches), all in CI. Unit benches for the fit engine, the datapath units and the host side.
- Constraints for func, shift and bist (constraints/), with port budgets against the clock pins as sign-off holds them.
- Floorplan, scan chains, clock tree, routing with antenna repair, the repair of the routed database, seal ring, fill and GDS, all from make (runs/placement.rst, runs/scan.rst, runs/route.rst, runs/signoff.rst).
- The project's own checks, each seen to fail on a bad input (runs/checks.rst): floorplan, pads and chains (scripts/check_floorplan.tcl), scan shift (scripts/scan_shift.sh), four-state simulation after reset (tests/fourstate), hold buffers (scripts/check_hold_buffers.tcl), and the 2 ns port windows at 2 pF and 10 pF (scripts/check_port_windows.tcl).

Open: see signoff/pending and runs/signoff.rst.

## Tools

The project needs, on PATH: `signoff` (the sign-off command, version 1.6), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (standard cells, I/O cells, SRAM macros and the KLayout decks and scripts).
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

## Use

| command | does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the unit benches and the four-state simulation with its self-test, beside the flow through global placement (`make ci-place`), then `signoff run --early` on the placed database |
| `make signoff` | every result from a clean checkout: synthesis to GDS, the whole `signoff run`, and `make check-final` |
| `make check-final` | the project's checks on the final database, with their self-tests |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow up to each stage |
| `make timing-cts`, `timing-grt`, `timing-eco` | each mode at each corner, one session each |
| `make unit` | the unit benches |
| `sh tests/run_bench.sh` | the top-level testbench in Verilator, every run |
| `python3 tests/gen_vectors.py` | regenerates the testbench's vectors in tests/cases/ from the reference model in model/ |

The build folder is build/. Every stage reruns when the content of its inputs changes.
