Timing
======

satipo is timed flat in three modes, func and bist at 120 MHz and shift at 20 MHz on clk_core, at the slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners. Every run reads the extraction of the
final database with 5% OCV on cell and net delays (constraints/common.sdc), setup uncertainty 250 ps and hold
50 ps. Port budgets are held against the clock pins, as sign-off holds them.

`make timing-report` (flow/timing_report.tcl) times each mode at the slow and fast corners on the final database,
one corner a session, and writes the full reports to build/reports/timing/: the worst paths of each mode
(MODE_CORNER_paths.rpt), every port's worst path (MODE_CORNER_ports.rpt) and summary.txt. `make signoff` now runs it
after the sign-off.

Eleventh run
------------

The summary that make timing-report wrote in the eleventh run (build/reports/timing/summary.txt), on the final
database with the extraction of 6_eco4: the line of each mode and corner, and the worst path of each. The slow and
fast figures equal the sign-off's. The typical figures are the sign-off's (report.json of the eleventh run), which
make timing-report does not time: setup +1.364 ns in func and bist and +4.543 ns in shift, hold +0.047 ns in every
mode. The second and third worst setup paths at slow, at +0.025 ns too, are recovery paths from the core reset
synchronizer into u_bessel_ram_0's BIST address register.

.. code-block:: text

   timing func slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.025 ns setup, 0.093 ns hold)
   timing func fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.484 ns setup, 0.010 ns hold)
   timing shift slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.348 ns setup, 0.093 ns hold)
   timing shift fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 6.186 ns setup, 0.010 ns hold)
   timing bist slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.025 ns setup, 0.093 ns hold)
   timing bist fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.484 ns setup, 0.010 ns hold)
   path func slow setup 1: slack 0.025 ns, stages 37, u_core.u_fit_engine.land_slot[1]$_DFF_PN1_/Q to u_core.u_fit_engine.g_lane[0].u_lane.jd[18]$_DFFE_PN0P_/D
   path func fast hold 1: slack 0.010 ns, stages 3, u_core.u_harm_demod.u_lane_0.q_rounded[25]$_DFF_PN0_/Q to u_core.u_harm_demod.u_lane_0.sum_q[30]$_DFF_PN0_/D
   path shift slow setup 1: slack 1.348 ns, stages 2, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   path shift fast hold 1: slack 0.010 ns, stages 3, u_core.u_harm_demod.u_lane_0.q_rounded[25]$_DFF_PN0_/Q to u_core.u_harm_demod.u_lane_0.sum_q[30]$_DFF_PN0_/D
   path bist slow setup 1: slack 0.025 ns, stages 37, u_core.u_fit_engine.land_slot[1]$_DFF_PN1_/Q to u_core.u_fit_engine.g_lane[0].u_lane.jd[18]$_DFFE_PN0P_/D
   path bist fast hold 1: slack 0.010 ns, stages 3, u_core.u_harm_demod.u_lane_0.q_rounded[25]$_DFF_PN0_/Q to u_core.u_harm_demod.u_lane_0.sum_q[30]$_DFF_PN0_/D

Ninth run (Release 1.1)
-----------------------

The summary that make timing-report wrote in the ninth run (build/reports/timing/summary.txt), on the final
database with the extraction of 6_eco3. The slow and fast figures equal the sign-off's. The typical figures are the
sign-off's (report.json of the ninth run), which make timing-report does not time: setup +1.360 ns in func and bist
and +4.247 ns in shift, hold +0.059 ns in every mode.

.. code-block:: text

   timing func slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.004 ns setup, 0.059 ns hold)
   timing func fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.479 ns setup, 0.031 ns hold)
   timing shift slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.825 ns setup, 0.059 ns hold)
   timing shift fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 6.007 ns setup, 0.031 ns hold)
   timing bist slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.004 ns setup, 0.059 ns hold)
   timing bist fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.479 ns setup, 0.031 ns hold)
   path func slow setup 1: slack 0.004 ns, stages 40, u_core.u_fit_engine.g_sum[4].odd[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[4].odd[31]$_DFF_PN0_/D

Seventh run (Release 1.0)
-------------------------

The summary that make timing-report wrote in the seventh run (build/reports/timing/summary.txt), on the final
database with the extraction of 6_eco2. The slow and fast figures equal the sign-off's. The typical figures are the
sign-off's (report.json of the seventh run), which make timing-report does not time: setup +1.360 ns in func and
bist and +4.065 ns in shift, hold +0.051 ns in every mode.

.. code-block:: text

   timing func slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.011 ns setup, 0.062 ns hold)
   timing func fast: wns 0.000 ns, tns 0.000 ns, hold wns -0.002 ns, hold tns -0.002 ns (worst slack 1.479 ns setup, -0.002 ns hold)
   timing shift slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.562 ns setup, 0.062 ns hold)
   timing shift fast: wns 0.000 ns, tns 0.000 ns, hold wns -0.002 ns, hold tns -0.002 ns (worst slack 5.863 ns setup, -0.002 ns hold)
   timing bist slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 0.011 ns setup, 0.062 ns hold)
   timing bist fast: wns 0.000 ns, tns 0.000 ns, hold wns -0.002 ns, hold tns -0.002 ns (worst slack 1.479 ns setup, -0.002 ns hold)
   path func slow setup 1: slack 0.011 ns, stages 40, u_core.u_fit_engine.g_sum[4].odd[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[4].odd[31]$_DFF_PN0_/D
   path func slow setup 2: slack 0.019 ns, stages 38, u_core.u_fit_engine.g_sum[5].odd[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[5].odd[30]$_DFF_PN0_/D
   path func slow setup 3: slack 0.028 ns, stages 14, u_core.u_harm_demod.harmonic[2]$_DFFE_PN0P_/Q to u_core.u_mod_sequencer.skid_0[13]$_DFFE_PN0P_/D
   path func fast hold 1: slack -0.002 ns, stages 1, u_core.u_fit_engine.g_entry[2].word_0[5]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_2[5]$_DFF_PN0_/SCD
   path func fast hold 2: slack 0.002 ns, stages 1, u_core.u_fit_engine.g_entry[4].word_3[10]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[10]$_DFF_PN0_/SCD
   path func fast hold 3: slack 0.003 ns, stages 1, u_core.u_fit_engine.g_entry[4].word_3[8]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[8]$_DFF_PN0_/SCD
   path shift slow setup 1: slack 0.562 ns, stages 2, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   path shift slow setup 2: slack 8.344 ns, stages 9, rst_n to u_core.u_spi_slave.spi_miso$_DFF_NN0_/RESET_B
   path shift slow setup 3: slack 8.670 ns, stages 7, scan_en to u_core.u_spi_slave.spi_miso$_DFF_NN0_/SCE
   path shift fast hold 1: slack -0.002 ns, stages 1, u_core.u_fit_engine.g_entry[2].word_0[5]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_2[5]$_DFF_PN0_/SCD
   path shift fast hold 2: slack 0.002 ns, stages 1, u_core.u_fit_engine.g_entry[4].word_3[10]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[10]$_DFF_PN0_/SCD
   path shift fast hold 3: slack 0.003 ns, stages 1, u_core.u_fit_engine.g_entry[4].word_3[8]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[8]$_DFF_PN0_/SCD
   path bist slow setup 1: slack 0.011 ns, stages 40, u_core.u_fit_engine.g_sum[4].odd[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[4].odd[31]$_DFF_PN0_/D
   path bist slow setup 2: slack 0.019 ns, stages 38, u_core.u_fit_engine.g_sum[5].odd[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[5].odd[30]$_DFF_PN0_/D
   path bist slow setup 3: slack 0.028 ns, stages 14, u_core.u_harm_demod.harmonic[2]$_DFFE_PN0P_/Q to u_core.u_mod_sequencer.skid_0[13]$_DFFE_PN0P_/D
   path bist fast hold 1: slack -0.002 ns, stages 1, u_core.u_fit_engine.g_entry[2].word_0[5]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_2[5]$_DFF_PN0_/SCD
   path bist fast hold 2: slack 0.002 ns, stages 1, u_core.u_fit_engine.g_entry[4].word_3[10]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[10]$_DFF_PN0_/SCD
   path bist fast hold 3: slack 0.003 ns, stages 1, u_core.u_fit_engine.g_entry[4].word_3[8]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[8]$_DFF_PN0_/SCD
   ports func slow setup: worst input adc_data[15] 3.998 ns, worst output irq 0.952 ns, none below zero
   ports func fast hold: worst input adc_data[4] 1.670 ns, worst output dac_data[8] 1.385 ns, none below zero
   ports shift slow setup: worst input rst_n 8.344 ns, worst output spi_miso 0.562 ns, none below zero
   ports shift fast hold: worst input adc_data[4] 3.630 ns, worst output irq 2.327 ns, none below zero
   ports bist slow setup: worst input adc_data[15] 3.998 ns, worst output irq 0.952 ns, none below zero
   ports bist fast hold: worst input adc_data[4] 1.670 ns, worst output dac_data[8] 1.385 ns, none below zero

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold worst slack (ns)
   * - func, bist
     - slow
     - +0.011
     - 0
     - +0.062
   * - func, bist
     - typical
     - +1.360
     - 0
     - +0.051
   * - func, bist
     - fast
     - +1.479
     - 0
     - -0.002 (1 endpoint)
   * - shift
     - slow
     - +0.562
     - 0
     - +0.062
   * - shift
     - typical
     - +4.065
     - 0
     - +0.051
   * - shift
     - fast
     - +5.863
     - 0
     - -0.002 (1 endpoint)

Setup is met in every mode at every corner; the worst func path is the fit engine's g_sum[4] accumulator carry
chain (40 stages), and the worst shift path is spi_miso's output budget. The one hold miss is a scan data input,
g_entry[2].word_0[5] into g_entry[3].word_2[5]/SCD, one stage, at -2 ps; sign-off times it in func and bist too.
Every port budget is met (the ports lines above). The sections below are the earlier runs'.

Sixth run
---------

The summary that make timing-report wrote in the sixth run (build/reports/timing/summary.txt). The slow and fast
figures equal the sign-off's, and typical is in runs/signoff.rst (setup met, shift hold -0.096 ns). The worst
three paths of each mode follow, with their stages; the full paths are in the reports that make builds.

.. code-block:: text

   timing 6_eco2 func slow (extracted): setup -0.122 ns, tns -0.3 ns, hold 0.185 ns, hold tns 0.0 ns
   timing 6_eco2 func fast (extracted): setup 4.468 ns, tns 0.0 ns, hold 0.032 ns, hold tns 0.0 ns
   timing func slow: wns -0.122 ns, tns -0.294 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack -0.122 ns setup, 0.185 ns hold)
   timing func fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.479 ns setup, 0.032 ns hold)
   timing shift slow: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.100 ns setup, 0.018 ns hold)
   timing shift fast: wns 0.000 ns, tns 0.000 ns, hold wns -0.124 ns, hold tns -0.163 ns (worst slack 6.108 ns setup, -0.124 ns hold)
   timing bist slow: wns -0.122 ns, tns -0.294 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack -0.122 ns setup, 0.185 ns hold)
   timing bist fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.479 ns setup, 0.032 ns hold)
   path func slow setup 1: slack -0.122 ns, stages 44, u_core.u_fit_engine.sum_even[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[0].even[31]$_DFF_PN0_/D
   path func slow setup 2: slack -0.107 ns, stages 2, u_core.u_reg_file.irq$_DFF_PN0_/Q to irq
   path func slow setup 3: slack -0.065 ns, stages 42, u_core.u_fit_engine.sum_even[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[3].even[31]$_DFF_PN0_/D
   path func fast hold 1: slack 0.032 ns, stages 1, u_core.u_fit_engine.spread[24]$_DFFE_PN0P_/Q to u_core.u_fit_engine.g_entry[7].word_0[19]$_DFF_PN0_/SCD
   path func fast hold 2: slack 0.034 ns, stages 3, u_core.u_adc_capture.word_data[14]$_DFFE_PN0N_/Q to u_core.u_mod_sequencer.skid_0[14]$_DFFE_PN0P_/D
   path func fast hold 3: slack 0.037 ns, stages 1, u_core.u_accum_ram_1.rd_data[5]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[5]$_DFF_PN0_/D
   path shift slow setup 1: slack 1.100 ns, stages 2, u_core.u_spi_slave.spi_miso$_DFF_NN0_/Q to spi_miso
   path shift slow setup 2: slack 7.532 ns, stages 9, rst_n to u_core.u_spi_slave.spi_miso$_DFF_NN0_/RESET_B
   path shift slow setup 3: slack 7.961 ns, stages 7, scan_en to u_core.u_spi_slave.spi_miso$_DFF_NN0_/SCE
   path shift fast hold 1: slack -0.124 ns, stages 1, u_core.u_spi_slave.wr_toggle$_DFFE_PN0P_/Q to u_core.u_spi_slave.u_request_sync.stage[2]$_DFF_PN0_/D
   path shift fast hold 2: slack -0.015 ns, stages 3, u_core.u_adc_capture.entry_6[3]$_DFFE_PN0P_/Q to u_core.u_adc_capture.word_data[3]$_DFFE_PN0N_/D
   path shift fast hold 3: slack -0.012 ns, stages 4, u_core.u_adc_capture.entry_5[4]$_DFFE_PN0P_/Q to u_core.u_adc_capture.word_data[4]$_DFFE_PN0N_/D
   path bist slow setup 1: slack -0.122 ns, stages 44, u_core.u_fit_engine.sum_even[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[0].even[31]$_DFF_PN0_/D
   path bist slow setup 2: slack -0.107 ns, stages 2, u_core.u_reg_file.irq$_DFF_PN0_/Q to irq
   path bist slow setup 3: slack -0.065 ns, stages 42, u_core.u_fit_engine.sum_even[1]$_DFF_PN0_/Q to u_core.u_fit_engine.g_sum[3].even[31]$_DFF_PN0_/D
   path bist fast hold 1: slack 0.032 ns, stages 1, u_core.u_fit_engine.spread[24]$_DFFE_PN0P_/Q to u_core.u_fit_engine.g_entry[7].word_0[19]$_DFF_PN0_/SCD
   path bist fast hold 2: slack 0.034 ns, stages 3, u_core.u_adc_capture.word_data[14]$_DFFE_PN0N_/Q to u_core.u_mod_sequencer.skid_0[14]$_DFFE_PN0P_/D
   path bist fast hold 3: slack 0.037 ns, stages 1, u_core.u_accum_ram_1.rd_data[5]$_DFF_PN0_/Q to u_core.u_fit_engine.g_entry[3].word_1[5]$_DFF_PN0_/D
   ports func slow setup: worst input adc_data[14] 4.096 ns, worst output irq -0.107 ns, 1 below zero (irq)
   ports func fast hold: worst input adc_data[4] 1.673 ns, worst output dac_data[8] 1.355 ns, none below zero
   ports shift slow setup: worst input rst_n 7.532 ns, worst output spi_miso 1.100 ns, none below zero
   ports shift fast hold: worst input sync 3.802 ns, worst output res_valid 2.598 ns, none below zero
   ports bist slow setup: worst input adc_data[14] 4.096 ns, worst output irq -0.107 ns, 1 below zero (irq)
   ports bist fast hold: worst input adc_data[4] 1.673 ns, worst output dac_data[8] 1.355 ns, none below zero

The func and bist setup misses are the fit engine's sum accumulators and irq's clock-pin budget, and the shift
hold miss is the SPI request synchronizer, which test mode makes synchronous (runs/closure.rst). The sections below
are the fifth run's.

Fifth run
---------

make timing-report was run on copies of the fifth run's final.odb and 6_eco2.odb with its three extractions, and
make views built the SPEF views from them first::

    views: final.odb and 6_eco2.odb have the same 226117 cells and 70944 nets with the same wires
    timing func slow: wns -0.206 ns, tns -0.416 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack -0.206 ns setup, 0.109 ns hold)
    timing func fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 1.436 ns setup, 0.045 ns hold)
    timing shift slow: wns -0.020 ns, tns -0.020 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack -0.020 ns setup, 0.109 ns hold)
    timing shift fast: wns 0.000 ns, tns 0.000 ns, hold wns 0.000 ns, hold tns 0.000 ns (worst slack 5.759 ns setup, 0.045 ns hold)

bist gave func's figures at both corners. The six sessions took 4 min 30 s on two threads. Every worst slack at
slow and fast equals the sign-off's own, so the typical figures below are the sign-off's (report.json of the fifth
run), which make timing-report does not time.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold worst slack (ns)
   * - func, bist
     - slow
     - -0.206
     - -0.416
     - +0.109
   * - func, bist
     - typical
     - +1.259
     - 0
     - +0.084
   * - func, bist
     - fast
     - +1.436
     - 0
     - +0.045
   * - shift
     - slow
     - -0.020
     - -0.020
     - +0.109
   * - shift
     - typical
     - +3.768
     - 0
     - +0.084
   * - shift
     - fast
     - +5.759
     - 0
     - +0.045

The TNS of func and bist at slow counts irq's output budget with the register endpoints. Sign-off counts them
apart, 3 register endpoints of 17,552 missing by 0.315 ns in all and irq by 0.101 ns. The worst typical setup of
func and bist is an output budget (dac_data[2]), and its worst register path has +3.101 ns. Hold is met in every
mode at every corner, and the worst hold path at fast is u_bessel_ram_1.rd_data[14] to the scan input of
u_bessel_ram_2.rd_data[11], one stage.

Worst paths at the slow corner
------------------------------

The report gives the worst path of each path group, so these are the worst three endpoints of different groups.
Stages count the cell outputs along the data path.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Stages
     - From
     - To
   * - func, bist
     - -0.206
     - 39
     - u_harm_demod.u_lane_0.sample_term[2]
     - u_harm_demod.u_lane_0.i_high[22]/D
   * - func, bist
     - -0.101
     - 3
     - u_reg_file.irq
     - irq (output budget)
   * - func, bist
     - -0.063
     - 40
     - u_fit_engine.sum_odd[1]
     - u_fit_engine.g_sum[1].odd[31]/D
   * - shift
     - -0.020
     - 2
     - u_spi_slave.spi_miso (falling edge)
     - spi_miso (output budget)
   * - shift
     - +7.153
     - 6
     - rst_n
     - u_spi_slave.spi_miso/RESET_B (recovery)
   * - shift
     - +7.546
     - 9
     - scan_en
     - u_spi_slave.spi_miso/SCE

Excerpt of the worst path, func at slow (func_slow_paths.rpt)::

                                     10.94   data arrival time
                             -0.25   11.06   clock uncertainty
                              0.31   11.37   clock reconvergence pessimism
                             -0.63   10.73   library setup time
                                     10.73   data required time
                                    -10.94   data arrival time
                                     -0.21   slack (VIOLATED)

Port budgets
------------

Worst setup slack at slow and worst hold slack at fast of each port group. func and bist are equal at every port.
adc_dclk, spi_sclk and clk_core are clocks, scan_en and test_mode are held at 0 in func and bist, and the forwarded
clocks adc_cnv, dac_clk and res_clk are clocks in func and bist and data in shift.

.. list-table::
   :header-rows: 1

   * - Ports
     - func, bist setup (ns)
     - func, bist hold (ns)
     - shift setup (ns)
     - shift hold (ns)
   * - adc_data, adc_frame
     - +4.121 (adc_data[15])
     - +1.681 (adc_data[7])
     - +35.323
     - +4.170
   * - sync
     - +6.756
     - no path
     - +35.838
     - +3.967
   * - rst_n
     - +3.882
     - no path
     - +7.153
     - +4.627
   * - spi_csn, spi_mosi
     - +3.977, +8.703
     - no path, +49.784
     - +9.065, +34.609
     - +4.232, +4.363
   * - scan_en
     - no path
     - no path
     - +7.546
     - +4.342
   * - dac_data
     - +0.894 (dac_data[2])
     - +1.177 (dac_data[8])
     - +26.397
     - +2.507
   * - res_data, res_valid
     - +1.086 (res_data[1])
     - +1.296 (res_data[5])
     - +26.236
     - +2.466
   * - adc_cnv, dac_clk, res_clk
     - no path
     - no path
     - +26.497, +26.660, +27.069
     - +2.681, +2.609, +2.492
   * - irq
     - -0.101
     - +2.749
     - +26.566
     - +2.749
   * - spi_miso
     - +30.991
     - +52.695
     - -0.020
     - +28.078

::

    ports func slow setup: worst input rst_n 3.882 ns, worst output irq -0.101 ns, 1 below zero (irq)
    ports func fast hold: worst input adc_data[7] 1.681 ns, worst output dac_data[8] 1.177 ns, none below zero
    ports shift slow setup: worst input rst_n 7.153 ns, worst output spi_miso -0.020 ns, 1 below zero (spi_miso)
    ports shift fast hold: worst input sync 3.967 ns, worst output res_data[4] 2.466 ns, none below zero

The misses are irq in func and bist and spi_miso in shift, both on signoff/pending. The 2 ns windows of the DAC and
result ports at 2 pF and 10 pF are checked apart by make check-final (scripts/check_port_windows.tcl).

Not checked
-----------

make timing-report does not time the typical corner. The figures at typical are the sign-off's.
