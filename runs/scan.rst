Scan
====

The satipo level holds 8,004 scan flops (sg13g2_sdfrbpq_1), swapped in by scan_replace at the floorplan.
flow/scan.tcl stitches them after global placement into four chains. Chain i shifts in on adc_data[i] and out
through u_core.u_scan_out_mux_i on res_data[i] while test_mode is 1, and every SCE pin is on scan_en.

Clock trees
-----------

A flop belongs to the tree of its clock root, which is the clk_core pad or one of the two clock muxes.
Clock gates and inverters stay in the tree of their root, and an inverter only turns the edge.
In shift mode both muxes select clk_core, but each adds its own insertion delay, so a chain that passes from one
root to another gets a lockup latch.
Every clock gate on the level takes its clock from clk_core.

.. list-table::
   :header-rows: 1

   * - Root
     - Edge
     - Flops
   * - pad_clk_core (with 52 clock gates)
     - rising
     - 7,766
   * - u_adc_capture.u_adc_clock_mux
     - rising
     - 171
   * - u_clk_rst.u_spi_clock_mux
     - rising
     - 66
   * - u_clk_rst.u_spi_clock_mux (spi_miso)
     - falling
     - 1

Chain order
-----------

Each chain starts with a quarter of the adc tree, because in func mode the scan-in pins are timed from adc_dclk.
The first stitching started three chains on clk_core flops, which put adc_data on the 8.333 ns
set_max_delay from adc_dclk to clk_core and read -72 to -81 ns in func at global placement.
The core is then cut into four horizontal bands of equal flop count, chain 0 at the bottom.
The spi tree joins the chain of the band at its mean height, its falling-edge flop ahead of its rising ones,
and the chain ends with the clk_core flops of its band.
Each group is ordered in 40 um columns from west to east, up and down in turn.

A lockup latch (sg13g2_dllrq_1, RESET_B on its own tie-high cell) is inserted where the root changes and where a
rising-edge flop is followed by a falling-edge one.
Its GATE_N is on the launching flop's clock net, so it holds the old bit while that clock is high.
In front of the falling-edge flop it keeps the chain one cycle a flop.
No latch follows a falling-edge flop, which would open on the capture edge and cost a cycle.
That flop is followed by a rising-edge flop of its own root, which already has half a cycle of hold.
No group ends on a synchronizer's first stage, so that none drives a lockup latch or a scan-out mux.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Trees in order
   * - 0
     - 2,001
     - scan_lockup_0
     - adc, clk_core
   * - 1
     - 2,001
     - scan_lockup_1, scan_lockup_2
     - adc, spi (falling, then rising), clk_core
   * - 2
     - 2,001
     - scan_lockup_3
     - adc, clk_core
   * - 3
     - 2,001
     - scan_lockup_4
     - adc, clk_core

Checks
------

scripts/check_floorplan.tcl traces each chain from the adc_data pad through SCD pins, buffers, delay cells and
lockup latches to the A1 pin of its scan-out mux.
It fails on a fork, a chain that stops short of its mux, a scan flop on no chain or on two, lengths more than 5%
apart, a chain whose last flop is a synchronizer's first stage, and an SCE pin that does not reach the scan_en pad.

scripts/scan_shift.sh writes the netlist of a placed database into its build folder and simulates it in Icarus with
the kit's cell and pad models and the memory models in tb/models.
With test_mode and scan_en at 1 and clk_core at 20 MHz, it drives a random bit on each adc_data[3:0] 5 ns after
every rising edge and strobes res_data[3:0] 15 ns before the next one.
Each chain must return 256 bits exactly its depth later, which is its flop count.
The kit's flops and latches switch Q in the same time step as their clock, and behind a clock gate or mux the clock
arrives a few delta cycles late, so the script gives Q a delay of 1 ns in a copy of the cell models.
The memory models import the main bench's package, whose string methods Icarus lacks.
tests/scan/macro_pkg.sv stands in for it, so memory faults cannot be injected in this bench.

Results
-------

The chains were checked and simulated on placed databases built from an empty folder.
The cut runs used the first 3_place.odb, whose scan enable was not yet buffered (see below).
The shift simulation passed on both placements.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Result
   * - check_floorplan.tcl
     - 3_gpl.odb, 3_place.odb
     - PASS scan_chains: 4 chains of 2001 2001 2001 2001 flops with 5 lockup latches
   * - check_floorplan.tcl
     - 3_place.odb, chain 2 cut at its 1000th flop
     - FAIL scan_chains: chain 2 stops after 999 flops short of u_scan_out_mux_2, 1002 of 8004 scan flops in no chain
   * - scan_shift.sh
     - both 3_place.odb
     - PASS scan_shift: 256 bits a chain out on res_data[3:0] after 2001 2001 2001 2001 cycles
   * - scan_shift.sh, SCAN_DEPTHS="2001 2001 2001 2001"
     - 3_place.odb, chain 2 cut at its 1000th flop
     - FAIL scan_shift: 256 of 1024 bits differ

tests/scan/cut_chain.tcl makes the cut database.
The simulation takes about 3.5 minutes on one thread.

The flow's SDC holds scan_en at 0, and repair_design skips a constant net, so the first placement left the
scan enable unbuffered with 8,056 loads, and shift read -114.8 ns.
flow/place.tcl now lifts that case around repair_design.
Timing at the slow corner, before the clock tree:

.. list-table::
   :header-rows: 1

   * - Database
     - func WNS (ns)
     - shift worst slack (ns)
     - Worst hold (ns)
   * - 3_place.odb without chains (final placement in runs.csv)
     - -0.075
     - +2.974
     - -0.720
   * - 3_gpl.odb with chains
     - -1.372
     - -128.427
     - -0.678
   * - 3_place.odb, scan enable unbuffered
     - -0.187
     - -114.765
     - -0.677
   * - 3_place.odb
     - -0.187
     - +2.903
     - -0.677

At global placement the scan enable is not yet buffered, so the shift figure of 3_gpl.odb stands for that net alone.
The early sign-off on 3_place.odb (signoff run --early, 3 jobs) took 4 min and ended in SIGNOFF PARTIAL, with lock,
exceptions, constrained and sdc passed and nothing failed.
From an empty build folder on 4 threads, make ci-place took 9 min 39 s through synthesis, floorplan, grid, global
placement with the chains, timing of the three modes and the floorplan check, and passed.

Not checked
-----------

Hold on the shift paths was not repaired or read, since the clock tree is not built at placement.
The lockup latches and the scan-in paths need hold repair in shift mode, where the clock muxes select clk_core.
The flow's SDC (func) holds scan_en and test_mode at 0, so repair in that mode alone does not see them.
The crossings check of signoff was not run.
No capture cycle was simulated, and no ATPG was run.

Shift on the final database, eleventh run
-----------------------------------------

make scan-final ran in the eleventh run's make signoff on its final database (scripts/scan_shift.sh, one thread), and
make check-final counted 4 chains of 2,038, 2,038, 2,038 and 2,037 flops with 5 lockup latches (8,151 flops, none
without scan)::

    chain 0 flops 2038 depth 2038 reaches_mux 1
    chain 1 flops 2038 depth 2038 reaches_mux 1
    chain 2 flops 2038 depth 2038 reaches_mux 1
    chain 3 flops 2037 depth 2037 reaches_mux 1
    PASS scan_shift: 256 bits a chain out on res_data[3:0] after 2038 2038 2038 2037 cycles

Shift on the final database, ninth run (Release 1.1)
-----------------------------------------------------

make scan-final ran in the ninth run's make signoff on its final database (scripts/scan_shift.sh, one thread)::

    chain 0 flops 2017 depth 2017 reaches_mux 1
    chain 1 flops 2016 depth 2016 reaches_mux 1
    chain 2 flops 2016 depth 2016 reaches_mux 1
    chain 3 flops 2016 depth 2016 reaches_mux 1
    PASS scan_shift: 256 bits a chain out on res_data[3:0] after 2017 2016 2016 2016 cycles

Shift on the final database, seventh run (Release 1.0)
------------------------------------------------------

make scan-final ran in the seventh run's make signoff on its final database (scripts/scan_shift.sh, one thread):

.. code-block:: text

   chain 0 flops 2017 depth 2017 reaches_mux 1
   chain 1 flops 2016 depth 2016 reaches_mux 1
   chain 2 flops 2016 depth 2016 reaches_mux 1
   chain 3 flops 2016 depth 2016 reaches_mux 1
   PASS scan_shift: 256 bits a chain out on res_data[3:0] after 2017 2016 2016 2016 cycles

make check-final counted 4 chains of 2,017, 2,016, 2,016 and 2,016 flops with 5 lockup latches (8,065 flops, none
without scan). The pattern, the chains' order and the lockup latches are as described above.

Shift on the final database, sixth run
--------------------------------------

make scan-final ran in the sixth run's make signoff on its final database (scripts/scan_shift.sh, one thread):

.. code-block:: text

   chain case: 200 flops from u_core.u_harm_demod.channel\[0\]$_DFFE_PN0P_ moved from chain 1 to chain 3 before u_core.u_fit_engine.g_lane\[0\].u_multiplier.high_high\[14\]$_DFF_PN0_
   chain 0 flops 2017 depth 2017 reaches_mux 1
   chain 1 flops 2016 depth 2016 reaches_mux 1
   chain 2 flops 2016 depth 2016 reaches_mux 1
   chain 3 flops 2016 depth 2016 reaches_mux 1
   PASS scan_shift: 256 bits a chain out on res_data[3:0] after 2017 2016 2016 2016 cycles

make check-final counted 4 chains of 2,017, 2,016, 2,016 and 2,016 flops with 5 lockup latches.

Shift on the final database, fifth run
--------------------------------------

`make scan-final` runs scripts/scan_shift.sh on the final database, routed, repaired and filled, which `make signoff`
now does after the sign-off. It was tried on a copy of the fifth run's final.odb. The netlist is written from that
database, so the simulation shifts through the chains as routed, with every buffer, delay cell and lockup latch
that the flow inserted. It has no cell delays beyond the 1 ns on Q, so it checks the order and connection of the
chains, and the shift mode's timing stands in the Timing record in runs/.

At sign-off the design holds 8,016 scan flops, three more a chain than at placement. The spi tree lies on chain 2
in this database, with its two lockup latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in, scan out
     - Flops (depth)
     - Lockup latches, after flop
   * - 0
     - adc_data[0], res_data[0]
     - 2,004
     - scan_lockup_0 after 43
   * - 1
     - adc_data[1], res_data[1]
     - 2,004
     - scan_lockup_1 after 43
   * - 2
     - adc_data[2], res_data[2]
     - 2,004
     - scan_lockup_2 after 43, scan_lockup_3 after 110
   * - 3
     - adc_data[3], res_data[3]
     - 2,004
     - scan_lockup_4 after 42

The pattern is one bit a chain a cycle from Verilog's $random with seed 1, driven on adc_data[3:0] 5 ns after each
rising edge of clk_core at 20 MHz and compared on res_data[3:0] 15 ns before the next one, for 256 cycles after
each chain's depth (2,260 cycles, 113 us). The run took 1 min 40 s on one thread::

    chain 0 flops 2004 depth 2004 reaches_mux 1
    chain 1 flops 2004 depth 2004 reaches_mux 1
    chain 2 flops 2004 depth 2004 reaches_mux 1
    chain 3 flops 2004 depth 2004 reaches_mux 1
    PASS scan_shift: 256 bits a chain out on res_data[3:0] after 2004 2004 2004 2004 cycles

With chain 2 cut at its 1000th flop (tests/scan/cut_chain.tcl took the SCD pin of
u_core.u_fit_engine.u_solver.delta2[18] off its net), the target failed, and with the depths given it failed in the
simulation::

    chain 2 flops 999 depth 999 reaches_mux 0
    FAIL scan_shift: not every chain reaches its scan-out mux
    chain 2: cycle 2004 reads x, 0 was shifted in 2004 cycles before
    FAIL scan_shift: 256 of 1024 bits differ

No capture cycle was simulated on the final database either.
