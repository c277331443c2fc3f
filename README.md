# Satipo-DFMI

Satipo-DFMI is a four-channel deep-frequency-modulation interferometer readout in IHP SG13G2.
One laser, modulated through its current with a 64-point sine, feeds four interferometers.
Once per modulation period (46.875 kHz) the chip demodulates harmonics 1 to 16 of each channel and fits the interferometric phase, the modulation depth, the amplitude and the modulation phase by damped Gauss-Newton.
It runs at 120 MHz as one flat level, `satipo`, with nine SRAM macros in a 72-pad ring and an L-shaped core whose north-east corner is kept for a later analog front end.

![routed layout](runs/satipo_route.png)

The specification is doc/plan.rst, the port and register description doc/interface.rst, and the review table doc/design_review.rst.

## RTL freeze

The RTL was frozen at commit daa6f51. A later change to the RTL needs a reason from a report, a review or a failing test, stated in its commit. Since then it has changed twice: for the review cases R13 to R15 of doc/design_review.rst (lost ADC frames, sync restarting the modulation, rst_n inside an SPI frame), each shown first by a failing test, and in commit 2002ca8 for the fourth run's setup and recovery misses (the solver's operation decoded a cycle ahead, and the reset taken off data registers that a valid qualifies). Commit 724cc07 changed it a third time, for the ninth run's worst path (the 32-bit add of a fit sum, 40 stages, +0.004 ns at slow in runs/timing.rst): the sums are added as 16-bit halves with a held carry (doc/plan.rst, Fit engine, Sums). The outline was frozen with the RTL: the floorplan keeps the 2,835 um die, and a new netlist changes the utilization instead.

## Toward Release 1.2

Main has changed since Release 1.1, and no whole run of it has been made yet, so the table below still gives the ninth run's figures for commit 6a939c7. The changes, each judged at the tree or global route on a trial build of main:

- the fit sums in 16-bit halves (commit 724cc07): the unit and top-level benches, coverage and mutants pass, and fit cycles are unchanged (425 in the bench workload);
- the clock tree rebuilt to the specification's clock structure (doc/plan.rst, Clock structure): gate clones by placement patch, a balance of the branches and the designed offsets only, with no delay stages. At 4_cts of the trial build the skew among the registers outside the offset list is 0.792 ns at slow against 2.175 ns before, setup is -0.015 ns against -0.197 ns, and hold buffers are 0.6% of the cell area (runs/clock_tree.rst). The skew target of 0.417 ns is missed after three attempts and is on signoff/pending;
- `make check-tree`, part of `make check-final`, fails above that skew target;
- `make correlation` sorts the 100 worst endpoints of the extraction by cause against the global-route estimate (runs/correlation.rst). On the ninth run's layout all 100 trace to one register of the demodulator placed across the upper accumulator row from its partners; on the trial build 49 still run round that row. Of three placement changes against that split, a region and a wider gap between the accumulator columns stopped the placer, and a pass that moves cells to their partners' side of the row is kept: it reads -0.423 ns at 5_grt but -0.836 ns extracted (against -1.020 ns), with 0.81 ns at the worst endpoint;
- the design review of both changes (doc/design_review.rst, R17 to R20 and the closing paragraphs), with the fixes of R17 to R20 in the flow after the trial build.

runs/satipo_place.png is the placement of the second trial (make place on commit a0e0c09; the routed picture above is still the ninth run's).

Release 1.2's targets (doc/plan.rst) beside Release 1.1's figures:

| target | limit | Release 1.1 (ninth run) | main, trial build |
|---|---|---|---|
| setup, func and bist, slow, at sign-off | +0.150 ns or better | +0.004 ns with delay stages in the tree | not yet run to sign-off |
| skew, clk_core registers outside the offset list, slow | 0.417 ns | 2.175 ns after the tree | 0.792 ns after the tree (4_cts) |
| 6_final's extraction against the global-route estimate, worst endpoints | within 0.3 ns | -1.455 against -0.225 ns (1.36 ns at the worst endpoint, runs/correlation.rst) | -0.836 against -0.423 ns (0.81 ns at the worst endpoint, second trial); -1.020 against -0.019 ns (1.08 ns) without the placement pass |
| skew at 6_final, extracted, slow | 0.417 ns | not measured | 1.094 ns (make check-tree) |

## Release 1.1

Release 1.1 takes its figures from the ninth whole run: `make signoff NUM_CORES=8 FINISH_THREADS=8 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record` in a fresh clone of commit 6a939c7 with an empty build folder, run once from start to end (2 h 58 min wall clock; runs/signoff.rst, ninth run). Every commit after 6a939c7 changes documents and records only (README, doc/, runs/, signoff/pending); none changes the RTL, the constraints, the flow or the scripts.

Every target of the specification is met in that run (the table below). The design is still not signed off, because SIGNOFF PASS also needs the routing check top_layer, which counts the bond pads' TopMetal2 port shapes as wiring above Metal5: a fault of the check for a padded die, listed on signoff/pending with a reason that starts with 'tool:', with the project's check signal_layers (scripts/check_floorplan.tcl, 0 wires above Metal5) standing in for it (the Tools section below).

The run's verdict was SIGNOFF FAIL: 26 checks pass, routing is open on top_layer, and clocks failed on one item only, the pending row for clock slew that the run started with, which had nothing left under it (the worst register clock pin read 97.8 ps at typical against 150 ps). With that row removed, `signoff run signoff/satipo.toml --only clocks,routing` on the same build gives clocks PASS and routing OPEN (runs/signoff.rst, ninth run). `signoff run signoff/satipo.toml --release` on the same build gave SIGNOFF FAIL on routing alone, since a release run counts the pending tool row as a failure; 28 checks pass, and its record check compares runs/signoff.csv equal with that build (20 of 20 figures; runs/signoff.rst, ninth run).

The eighth whole run (commit 97b9dc6, 3 h 08 min) gave SIGNOFF OPEN, open only on clock slew (353 ps at 4 pins) and top_layer; the ninth run's commit adds the clock-pin buffers at global route that met the clock slew (runs/closure.rst).

Release 1.0 took its figures from the seventh whole run (commit d6a948b), which missed hold by 2 ps at one scan data input, one capacitance limit (342.7 fF) and clock slew (353 ps); the third pass of the second routed repair (since 522c021) and the clock-pin buffers at global route (6a939c7) met them.

## Targets and results

| target | limit | measured (ninth run, commit 6a939c7) |
|---|---|---|
| fit cycles (longest fit) | 640 | 425 (bench workload) |
| missed fits | 0 | 0 (bench workload) |
| BIST cycles | 12,000 | 10,244; every macro and port B of each accumulator reported alone (runs/bist.rst) |
| logic cells (FIT_MULTS = 3) | 57,000 planned, 96,000 ceiling | 56,237 (73,326 placed cells) |
| die | 8.04 mm2 at most | 2,835 um square (8.037 mm2), L-shaped core in a 2,114.9 by 2,116.8 um box |
| utilization over the L at placement start | 53% | 53.32% (make check-final) |
| setup, func and bist, slow corner | 0 or better | +0.004 ns (g_sum[4] accumulator); typical +1.360 ns, fast +1.479 ns; shift +0.825 ns |
| output budgets | 0 or better | irq +0.696 ns (func, bist, slow); spi_miso in shift +0.825 ns |
| recovery | 0 or better | +0.956 ns |
| hold, every mode and corner | 0 or better | +0.031 ns at fast in every mode; +0.059 ns at slow and typical |
| port-register skew | 500 ps | 0.352 ns at the result port, slow |
| clock slew | 150 ps at typical | 97.8 ps (u_mod_sequencer.drive_next[5]) |
| clock skew, clk_core registers | reported | 2.124 ns (sign-off's figure; irq's register is clocked early on purpose) |
| dac and result windows at 2 and 10 pF (R9) | within 2 ns | -1.459 to +1.583 ns at slow, -0.922 to +0.736 ns at fast (make check-final) |
| slew, capacitance, fanout | Liberty's and the SDC's | no miss |
| DRC (kit deck, density), LVS, antennas | clean | clean, clean (223,905 instances), none |
| static IR drop | 3% | 0.83% VDD (9.98 mV), 0.79% VSS (9.49 mV) (runs/ir.rst) |
| power at the bench workload, typical | reported | 70.96 mW, of which macros 22.96 mW |
| mutants; coverage of lines and branches | 85% and 70% in control; 90% | 26 of 30, 17 of 20; 99.1% and 97.6% |
| scan | 4 chains within 5% | 2,017, 2,016, 2,016, 2,016 flops with 5 lockup latches; shift of 256 bits a chain passes on the final netlist (runs/scan.rst) |
| hold buffers | under 8% of cell area | 1.60% (1,173 delay cells) |

![IR drop](runs/satipo_ir.png)

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference model (model/) and the RTL of every unit at full size, with FIT_MULTS = 3 set from the first synthesis (runs/synthesis.rst).
- The top-level testbench (tb/) with eleven runs, including directed checks of the review cases R13 to R16, a result FIFO filled from the pins in the bist and cuts runs (RES_DROP and IRQ_STATUS bit 3), BIST under RESET bit 1, and a BIST run that faults each macro and both ways of port B on each accumulator (runs/bist.rst). The mutant check (26 of 30, 17 of 20 in control logic) and the coverage check (90% of lines and branches) are in CI, as are RTL probes (tests/run_bench.sh) that assert the result FIFO's maximum fill and aim a host seed write at the cycle of a fit's. Unit benches for the fit engine, the datapath units and the host side.
- Constraints for func, shift and bist (constraints/), with port budgets against the clock pins as sign-off holds them.
- Floorplan, scan chains, clock tree, routing with antenna repair, buffers at the clock pins that the global route reads slow, two repairs of the routed database (hold at the capturing pins in func and in test mode, then sizing and buffering under the first one's extraction, run twice), seal ring, fill and GDS, all from make (runs/placement.rst, runs/scan.rst, runs/route.rst, runs/closure.rst).
- The project's own checks, each seen to fail on a bad input (runs/checks.rst): clock tree skew and insertion (scripts/check_tree.tcl, a register behind 20 buffers read 2.317 ns in its self-test), floorplan, pads and chains (scripts/check_floorplan.tcl), scan shift (scripts/scan_shift.sh, also on the final database by `make scan-final`), four-state simulation after reset (tests/fourstate), hold buffers (scripts/check_hold_buffers.tcl), the 2 ns port windows at 2 pF and 10 pF (scripts/check_port_windows.tcl), the pad list (scripts/pad_list.py) and the drop map (flow/ir_picture.py).
- Hand-off, built by `make signoff` in the ninth run: the views (`make views`), the timing reports (`make timing-report`, runs/timing.rst), the shift through the final database's chains (runs/scan.rst), the drop map (runs/satipo_ir.png, runs/ir.rst) and the BIST results (runs/bist.rst). The pad list in bond order (doc/pad_list.rst) and the integration manual (doc/integration.rst).

Open: the routing check top_layer, a fault of the check with signal_layers standing in (its row on signoff/pending starts with 'tool:'), and the project's own row clock_tree, now against the skew target of 0.417 ns outside the offset list (0.837 ns at 4_cts in the second trial of the rebuilt tree; runs/clock_tree.rst). Release 1.2's setup margin (+0.150 ns) and its correlation target (0.3 ns) are not yet met or measured at sign-off (the section Toward Release 1.2 above). No whole run of main has been made since Release 1.1, so the hand-off views, the timing, IR, scan and BIST records and doc/integration.rst describe Release 1.1. `make selftest-checks` passed all 11 cases, the three of check-tree among them, on the second trial's databases (runs/checks.rst).

## Tools

The project needs, on PATH: `signoff` (the sign-off command, version 1.6), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` (standard cells, I/O cells, SRAM macros and the KLayout decks and scripts).
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
One check of the command cannot serve this design: routing top_layer counts the bond pads' TopMetal2 port shapes of the signal ports as wiring above Metal5. It stays open on signoff/pending with a reason that starts with 'tool:', and the project's check signal_layers (scripts/check_floorplan.tcl, in make check-final) stands in for it: it counts the routed signal wires above Metal5.

## Use

| command | does |
|---|---|
| `.ci/run` | the CI: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the unit benches and the four-state simulation with its self-test, beside the flow through global placement (`make ci-place`), then `signoff run --early` on the placed database |
| `make signoff` | every result from a clean checkout: synthesis to GDS, the hand-off views, the whole `signoff run`, then `make check-final`, `make timing-report`, `make scan-final` and `make ir-picture`, each of which runs whatever the others gave and fails the target when it fails; with `SIGNOFF_FLAGS=--record` the sign-off writes its figures to runs/signoff.csv, whatever its verdict; the second routed repair (flow/eco_size.tcl) runs twice before the GDS by default, the second time on the first pass's extraction (6_eco3), `ECO_SIZE=1` runs it once (as in the release's run) and `ECO_SIZE=0` leaves it out |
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
