Correlation of the global-route estimate with the extraction
=============================================================

`make correlation` times the 100 worst setup endpoints of func at the slow corner twice on one layout: on 5_grt
under the global-route estimate (the stored guides, with the fitted wire values of flow/wire_rc.tcl) and on 6_final
under its slow-corner extraction, each database in a session of its own (flow/correlation.tcl). flow/correlation.py
joins the two and gives each endpoint the first cause that its worst path shows:

- detour round a macro: a net of the path is routed at three times its pin box or more, 300 um over it, and its box
  overlaps a macro;
- coupling: the path's wire capacitance is 15% or more above the estimate at no more than 10% more wire;
- long wire: a net of the path is over 500 um;
- logic: none of these, or a difference under 0.05 ns.

Before: the ninth run's flow
----------------------------

A rebuild of commit fc3a503 (Release 1.1) from its synthesis to 6_final gave the ninth run's figures exactly: -0.225
ns (TNS -0.4 ns) at 5_grt under the estimate and -1.455 ns (TNS -99.9 ns) at 6_final extracted. Only 31 of the
extraction's 100 worst endpoints are among the estimate's 100 worst.

.. list-table:: Slack difference by cause (extracted minus global-route estimate)
   :header-rows: 1

   * - Cause
     - Endpoints
     - Mean (ns)
     - Worst (ns)
   * - detour round a macro
     - 100
     - -1.308
     - -1.498
   * - long wire
     - 0
     - -
     - -
   * - coupling
     - 0
     - -
     - -
   * - logic
     - 0
     - -
     - -
   * - all
     - 100
     - -1.308
     - -1.498

.. list-table:: The 10 worst endpoints of the extraction
   :header-rows: 1

   * - Endpoint
     - Estimate (ns)
     - Extracted (ns)
     - Difference (ns)
     - Stages
     - Cause
     - Net
   * - ``u_core.u_fit_engine.rec_data[60]$_DFFE_PN0P_/D``
     - -0.096
     - -1.455
     - -1.359
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[49]$_DFFE_PN0P_/D``
     - 0.013
     - -1.407
     - -1.419
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[62]$_DFFE_PN0P_/D``
     - 0.070
     - -1.320
     - -1.390
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[44]$_DFFE_PN0P_/D``
     - 0.095
     - -1.277
     - -1.372
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[61]$_DFFE_PN0P_/D``
     - 0.132
     - -1.276
     - -1.407
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[48]$_DFFE_PN0P_/D``
     - 0.127
     - -1.272
     - -1.399
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[74]$_DFFE_PN0P_/D``
     - 0.141
     - -1.269
     - -1.411
     - 15
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[38]$_DFFE_PN0P_/D``
     - 0.127
     - -1.268
     - -1.395
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[47]$_DFFE_PN0P_/D``
     - 0.114
     - -1.259
     - -1.372
     - 17
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)
   * - ``u_core.u_fit_engine.rec_data[77]$_DFFE_PN0P_/D``
     - 0.162
     - -1.257
     - -1.419
     - 16
     - detour round a macro
     - ``u_core.u_harm_demod.active`` (1353 um routed, 1469 um estimated, 193 um box, 271 fF)


Every one of the 100 paths starts at u_core.u_harm_demod.active and ends in the fit engine's record register, its
state or its phi and theta registers. The net of that register is the detour: the register stands at (1383, 932) um,
north of u_accum_ram_3 (y 766 to 903 um), while the gate that it drives in the channel stands at (1380, 751) um. A
pin box of 193 um becomes 1,353 um of wire round the macro's west end, on the global route too, so the estimate
has the length but not the coupling of a wire that long beside others (271 fF extracted). The next net of the path,
net19379, is a repair buffer's net that takes the same way back (253 um box, 1,568 um routed, 393 fF). The demodulator's
control logic is split across the accumulator row from its partners in the channel, which the floorplan section of
the specification does not allow.

A region that held the demodulator's 633 named cells to the channel (odb::dbRegion_create with a group) stopped the
global placement with GPL-0305 (the placer diverged, an invalid step length), and was taken out again. The fix that
remains is a placement of the demodulator's control on the channel side, for example by a soft blockage north of the
upper accumulator row over the demodulator's span, judged at placement by this table.

After: the rebuilt tree on the RTL of 724cc07
---------------------------------------------

The trial build of commit ac3a4b0's flow (runs/clock_tree.rst, kept tree), run on to 6_final and its extraction
with `make build/flow/6_final.spef NUM_CORES=10`, then `make correlation`:

.. code-block:: text

   correlation 5_grt func slow (global_route): setup -0.019 ns, tns -0.0 ns
   correlation 6_final func slow (extraction): setup -1.020 ns, tns -10.3 ns
   correlation: 100 worst endpoints of the extraction, 43 of them among the 100 worst of the global-route estimate

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Mean (ns)
     - Worst (ns)
   * - detour round a macro
     - 49
     - -0.491
     - -1.082
   * - long wire
     - 4
     - -0.204
     - -0.451
   * - coupling
     - 0
     - -
     - -
   * - logic
     - 47
     - -0.088
     - -0.253
   * - all
     - 100
     - -0.290
     - -1.082

The gap at the worst endpoint fell from 1.36 to 1.08 ns and the TNS of the extraction from -99.9 to -10.3 ns, but
the target of 0.3 ns is missed. The 49 detours are again nets split across the upper accumulator row: the worst,
net17435, is a repair buffer's net from (1603, 939) um north of u_accum_ram_3 to five cells at y 678 to 735 um in
the channel below it (463 um box, 1,519 um routed), feeding the fit engine's lane operands (g_lane[2].operand[16]
to [19]). Six such nets carry all 49 detours. The logic itself has been placed on both sides of the row, and the
repair buffers follow it.

With the rebuilt tree the clock skew also grows from the estimate to the extraction: make check-tree on this
6_final with its slow-corner SPEF reads 1.094 ns outside the offset list (0.792 ns at 4_cts under the placement
estimate).

Attempts on the split across the upper accumulator row
------------------------------------------------------

Three placement changes were tried against the split, each from the same synthesis:

- A region (odb::dbRegion_create with a group) that held the demodulator's 633 named cells to the channel stopped
  the global placement with GPL-0305 (the placer diverged, an invalid step length). Not kept.
- A gap of 200 um in place of 120 um between the two accumulator columns, the channel's way north, stopped the
  timing-driven global placement on the assertion in OpenSTA's required times that flow/place.tcl already works
  round (RequiredCmp::requiredsSave, an index out of range, signal 6). Not kept.
- After global placement, each cell within 150 um of the upper row whose net partners lay more than twice as often
  on the other side was moved across, three rounds. It moved 36 cells in the first round and none after. With the
  review fixes R17 and R20 in the same build, the tree gave 0.837 ns at 4_cts and setup -0.012 ns, and global
  route -0.423 ns (TNS -1.0 ns) against -0.019 ns without the pass. The worst paths are the same ones, from the fit
  engine's state to the lane operands and the record. Routed and extracted, however, it read -0.836 ns (TNS -16.4
  ns) against -1.020 ns (TNS -10.3 ns), and the gap at the worst endpoint fell from 1.08 to 0.81 ns:

  .. code-block:: text

     correlation 6_final func slow (extraction): setup -0.836 ns, tns -16.4 ns
     correlation: 100 worst endpoints of the extraction, 46 of them among the 100 worst of the global-route estimate
     cause                  count  mean ns worst ns
     detour round a macro      63   -0.494   -0.806
     long wire                  2   -0.164   -0.405
     coupling                   8   -0.324   -0.361
     logic                     27   -0.040   -0.214
     all                      100   -0.351   -0.806

  The pass is kept (flow/place.tcl), since the extraction is what sign-off reads and the routed repairs start from.
  The two trials also differ in R17 and R20, so this is not a clean comparison of the pass alone.

The paths suggest, without a placement plot to confirm it, that the split is the observation store's: its
registers sit between the channel whose accumulator reads write them and the lanes north of the row that read
them. A register stage on the accumulator read data at the channel's edge, or the store held north of the row
as a whole, would let each side stay on its own side; both change the RTL's timing or need a placement fence that
the placer here does not survive, and neither was tried.

Tenth run
---------

`make correlation NUM_CORES=1` on the tenth run's build (runs/signoff.rst) read -0.351 ns at 5_grt and -1.073 ns at
6_final's extraction, 0.722 ns at the worst endpoint (u_harm_demod.u_lane_0.sum_q[28]) against the specification's
0.3 ns. The worst ten endpoints are all sums of demodulator lane 0 fed from u_accum_ram_1.rd_data, which global
placement put north of the upper accumulator row (the partner-side pass, first named here, moved 7 cells); their net
runs 1,268 um round the macro in a box of 289 um.

.. code-block:: text

   cause                  endpoints  mean ns  worst ns
   detour round a macro          24   -0.600    -1.919
   long wire                     23   -0.079    -0.459
   coupling                       0        -         -
   logic                         53   -0.043    -0.275
   all                          100   -0.185    -1.919

Global placement takes a macro's read registers away from its pins; the partner-side pass, first named here as the
cause, moved 7 cells. runs/closure.rst (Accumulator wrappers on the pin side) has the change that followed.

Eleventh run
------------

The commands of `make correlation`, with NUM_CORES=1, ran on the eleventh run's build (runs/signoff.rst) after its
layout. They read -0.233 ns (TNS -1.0 ns) at 5_grt and -0.636 ns (TNS -23.0 ns) at 6_final's extraction, and
0.723 ns at the worst of the 100 worst extracted endpoints against the specification's 0.3 ns. 14 of the 100 are
among the 100 worst of the global-route estimate.

.. code-block:: text

   cause                  count  mean ns worst ns
   detour round a macro      99   -0.563   -0.723
   long wire                  1   -0.179   -0.179
   coupling                   0        -        -
   logic                      0        -        -
   all                      100   -0.560   -0.723

With u_accum_ram_1's wrapper on its pin side, the worst extracted endpoint is no longer fed from its read data. The
worst ten are the fit engine's record register rec_data (bits 11 and 81 to 87), fed by one net, _039915_, of
1,181 um routed in a box of 255 um, and the sums of demodulator lane 0 (sum_q[27] to [31]), fed by nets of 1,110 and
1,187 um in boxes of 282 and 187 um. The estimate already routes these nets round the macro (1,202 to 1,224 um
estimated), so the gap is in the delay that the estimate gives such a length, not in a detour that it misses.
Which macro each net passes was not traced. The worst extracted slack fell from -1.073 to -0.636 ns, but the TNS rose
from -7.7 to -23.0 ns, and the routed repair still closed it (runs/closure.rst).
