Static IR drop
==============

The core grid is fed through all six VDD pads and all six VSS pads. Sign-off's ir check solves each rail
statically on the final database, with the rail's six pad pin shapes on TopMetal2 as ideal sources at 1.2 V and
0 V, and with the instance powers of its power check as the load. The pads' own current is left out, and IOVDD
and IOVSS feed no logic cell or macro, so they are not analysed. The specification's limit is 3% of 1.2 V on each
rail.

Eleventh run
------------

.. code-block:: text

   ir drop/VDD | 0.85792 % (at most 3), 10.3 mV at clkbuf_3_0_0_clk_core_core (1104.24, 853.772)
   ir drop/VSS | 0.83158 % (at most 3), 9.98 mV at clkbuf_3_6__f_u_core.u_accum_ram_2.clk_read (1543.92, 563.609)
   ir VDD: worst drop 10.29 mV (0.86% of 1.2 V) at (1104.2, 853.8) um on clkbuf_3_0_0_clk_core_core, mean drop 7.38 mV over 221420 nodes
   ir VSS: worst drop 9.98 mV (0.83% of 1.2 V) at (1543.9, 563.6) um on clkbuf_3_6__f_u_core.u_accum_ram_2.clk_read, mean drop 6.38 mV over 221411 nodes

The load is the eleventh run's power at typical on the bench workload, 76.19 mW (macros 22.96 mW, clock 21.58 mW,
pads 5.75 mW), with 100% of 239,992 pins annotated. runs/satipo_ir.png is drawn by make ir-picture from that run.
The figures rest on the SRAMs' typical-only Liberty and their abstracts' power pins, so they are estimates.

Ninth run (Release 1.1)
-----------------------

.. code-block:: text

   ir drop/VDD | 0.83167 % (at most 3), 9.98 mV at clkbuf_6_8__f_clk_core_core_regs (1447.44, 914.252)
   ir drop/VSS | 0.79075 % (at most 3), 9.49 mV at clkbuf_6_8__f_clk_core_core_regs (1447.44, 911.369)
   ir VDD: worst drop 9.98 mV (0.83% of 1.2 V) at (1447.4, 914.3) um on clkbuf_6_8__f_clk_core_core_regs, mean drop 6.78 mV over 223848 nodes
   ir VSS: worst drop 9.49 mV (0.79% of 1.2 V) at (1447.4, 911.4) um on clkbuf_6_8__f_clk_core_core_regs, mean drop 5.88 mV over 223839 nodes

The load is the ninth run's power at typical on the bench workload, 70.96 mW (macros 22.96 mW, clock 16.12 mW,
pads 5.74 mW), with 100% of 243,129 pins annotated. runs/satipo_ir.png is drawn by make ir-picture from that run.
The figures rest on the SRAMs' typical-only Liberty and their abstracts' power pins, so they are estimates.

Seventh run (Release 1.0)
-------------------------

.. code-block:: text

   ir drop/VDD | 0.84317 % (at most 3), 10.1 mV at clkbuf_6_8__f_clk_core_core_regs (1447.44, 914.252)
   ir drop/VSS | 0.80317 % (at most 3), 9.64 mV at clkbuf_4_13_0_clk_core_core_regs (1408.76, 911.282)
   ir VDD: worst drop 10.12 mV (0.84% of 1.2 V) at (1447.4, 914.3) um on clkbuf_6_8__f_clk_core_core_regs, mean drop 6.84 mV over 223735 nodes
   ir VSS: worst drop 9.64 mV (0.80% of 1.2 V) at (1408.8, 911.3) um on clkbuf_4_13_0_clk_core_core_regs, mean drop 5.93 mV over 223726 nodes

The load is the seventh run's power at typical on the bench workload, 71.49 mW (macros 22.96 mW, clock 16.21 mW,
pads 5.75 mW), with 100% of 244,781 pins annotated. Both worst points lie in the middle of the core's south half, at
clock buffers of the register tree. runs/satipo_ir.png is drawn by make ir-picture from that run's database. The figures rest
on the SRAMs' typical-only Liberty and their abstracts' power pins, so they are estimates.

Sixth run
---------

.. code-block:: text

   ir drop/VDD | 0.83483 % (at most 3), 10 mV at clkbuf_6_8__f_clk_core_core_regs (1447.44, 914.252)
   ir drop/VSS | 0.80317 % (at most 3), 9.64 mV at clkbuf_2_0_1_clk_core_core (1537.4, 911.282)
   ir VDD: worst drop 10.02 mV (0.83% of 1.2 V) at (1447.4, 914.3) um on clkbuf_6_8__f_clk_core_core_regs, mean drop 6.71 mV over 223934 nodes
   ir VSS: worst drop 9.64 mV (0.80% of 1.2 V) at (1537.4, 911.3) um on clkbuf_2_0_1_clk_core_core, mean drop 5.82 mV over 223925 nodes

The load is the sixth run's power at typical on the bench workload, 70.34 mW (macros 22.96 mW, clock 15.69 mW),
with 100% of 242,874 pins annotated. runs/satipo_ir.png is drawn by make ir-picture from that run. As in the fifth
run, the figures rest on the SRAMs' typical-only Liberty and their abstracts' power pins, so they are estimates.
The sections below are the fifth run's.

`make ir-picture` (flow/ir_picture.py) reads the sign-off's voltage files (build/signoff/satipo/ir/) and draws
runs/satipo_ir.png, which it generates. It prints the worst and mean drop of each rail, and `make signoff` now runs
it after the sign-off.

Fifth run
---------

The figures are estimates. The power behind them was computed at the typical corner alone, with the kit's typical
Liberty of the SRAM macros, and the solver feeds each macro's current in at the power pins of its abstract, so the
grid inside the macros is not modelled.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - At (um)
     - Mean drop
   * - VDD
     - 10.14 mV, 0.84%
     - 3%
     - 1,100.6, 733.5 (fanout24369)
     - 6.48 mV
   * - VSS
     - 9.36 mV, 0.78%
     - 3%
     - 1,405.2, 631.6 (clkbuf_0_u_core.u_harm_demod.lane_clk_1)
     - 5.64 mV

::

    drop/VSS  0.78033 % (at most 3), 9.36 mV at clkbuf_0_u_core.u_harm_demod.lane_clk_1 (1405.2, 631.649)
    drop/VDD  0.84492 % (at most 3), 10.1 mV at fanout24369 (1100.61, 733.487)
    ir VDD: worst drop 10.14 mV (0.84% of 1.2 V) at (1100.6, 733.5) um on fanout24369, mean drop 6.48 mV over 226060 nodes
    ir VSS: worst drop 9.36 mV (0.78% of 1.2 V) at (1405.2, 631.6) um on clkbuf_0_u_core.u_harm_demod.lane_clk_1, mean drop 5.64 mV over 226051 nodes

The drop is highest in a band across the south of the core, over the demodulator channel between the two
accumulator rows (y from 526 to 646 um) and the gaps between their macros. The worst VDD point lies in the gap
between u_accum_ram_1 and u_accum_ram_3, and the worst VSS point in the channel under u_accum_ram_3. The drop is
lowest along the Bessel column in the west and near the pads. The means are over the cell pins of the voltage
files. The solver's own averages in its logs are 6.57 mV and 5.73 mV, taken over a different set of nodes.

.. image:: satipo_ir.png

The two maps share one scale, from 0 to the larger worst drop, and each pixel shows the worst drop of the nodes
under it. Grey is where no cell pin lies (macros, the notch and the pad ring).

Activity and power
------------------

The power check took its activity from the bench workload (the testbench's workload run) on the final netlist,
without cell delays, so glitch power is left out. The run covers 69,982 core cycles (583 us), in which 101 records
were sent and 65 were fitted. It annotated every one of the 239,676 pins.

.. list-table::
   :header-rows: 1

   * - Power at typical, bench workload
     - mW
   * - total
     - 68.38
   * - internal, switching, leakage
     - 51.90, 16.46, 0.02
   * - clock tree
     - 13.90
   * - sequential cells
     - 18.61
   * - combinational cells
     - 7.17
   * - SRAM macros
     - 22.96
   * - pads
     - 5.74

A third of the power is in the macros, so the drop rests on the SRAMs' typical model for that share.

Not checked
-----------

The drop was not solved at the slow or fast corner, and no dynamic drop was analysed. The BIST and scan shift
modes, which switch more flops or macros at once than the workload, were not used for the power.
