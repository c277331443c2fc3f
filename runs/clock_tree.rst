Clock tree
==========

The tree of clk_core was rebuilt to the specification's clock structure: gate clones by placement patch, the tree
builder, a balance of the branches, the designed offsets and nothing else. The delay stages that the earlier
flow/cts.tcl put in front of early and starved gates (up to 0.5 ns past the mean on the fit engine's sum gates) are
gone, and with them the useful skew that the ninth run's setup rested on.

All figures below are clock arrivals at the slow corner under the placement estimate, from the flow's tree report
(report_tree, registers outside the offset list), on the placed database of commit 724cc07's RTL unless a line
says otherwise. The trials ran the tree step alone (flow/cts.tcl up to 4_cts_tree).

Before
------

The ninth run's flow, rebuilt from commit fc3a503, gives the tree builder's own result and the old script's steps:

.. code-block:: text

   tree 4_cts_tree slow: 7827 registers, insertion 2.950 mean 3.701 to 4.528 ns, skew 1.578 ns
   tree 4_cts_gates slow: 7827 registers, insertion 3.127 mean 3.811 to 4.371 ns, skew 1.243 ns

The fit engine's single gate served 2,646 registers, whose subtree put them at 4.24 to 4.53 ns (mean 4.40 ns)
against 2.95 to 3.83 ns for every other gate's registers. After the delay stages and the taps of the old script the
skew was 2.175 ns (own row clock_tree of signoff/pending, seventh to ninth runs).

Attempt 1: gate clones
----------------------

clone_clock_gates (flow/clock_tree.tcl) copies a gate until each copy serves one patch of at most N registers,
found by recursive bisection of the registers' positions. The tree builder alone then gave:

.. list-table::
   :header-rows: 1

   * - N
     - Copies added
     - Skew after the tree builder (ns)
     - Insertion, mean (ns)
   * - none (RTL of fc3a503)
     - 0
     - 1.578
     - 3.701
   * - 300 (RTL of fc3a503)
     - 9
     - 1.078
     - 3.492
   * - 150 (RTL of fc3a503)
     - 21
     - 0.794
     - 3.401
   * - 100 (RTL of fc3a503)
     - 41
     - 0.789
     - 3.396
   * - 300
     - 9
     - 1.012
     - 3.490
   * - 120
     - 36
     - 0.878
     - 3.366
   * - 64
     - 79
     - 0.904
     - 3.352
   * - 24
     - 251
     - 0.848
     - 3.471

The clones remove the late fit engine branch, but the branches still differ by up to 0.9 ns: the gate pins hang at
2.51 to 2.98 ns on the tree, and the subtrees below them take 0.55 to 0.87 ns (40 seed registers against 64 Bessel
read registers spread along a macro's pin edge). N = 64 is kept: below it the skew hardly changes while the copies
triple, and every enable then fans out to more gates. Each enable reaches every copy of its gate, so repair_design
runs again after the cloning. Without that the fit engine's enable (five copies on one net) read 2.5 ns per stage
and setup at 4_cts fell to -1.411 ns (TNS -288.5 ns). `signoff run --only equiv` passed on a database with the
clones (4_cts_tree of the same trial, 6 of 6 items).

Attempt 2: branches balanced
----------------------------

balance_branches moves the clock pin of a gate, or the input of a leaf buffer of the ungated tree, to the tree net
whose arrival brings its registers nearest the mean. Six versions were tried, each on the tree builder's result:

.. list-table::
   :header-rows: 1

   * - Version
     - Skew after it (ns)
   * - gates only, to the mean of the ungated registers, two rounds, taps within 500 um
     - 0.822 at N = 300 (RTL of fc3a503)
   * - gates and leaf buffers, to the mean of all registers, any number of moves a round
     - 6.580 at N = 300 (leaves hung below leaves)
   * - as before, a net touched once a round, three rounds
     - 0.982 at N = 300, 0.775 at N = 64, 1.276 at N = 24
   * - as before, each branch moved once, five rounds, taps within 800 um
     - 0.849 at N = 64, 1.029 at N = 120
   * - each branch moved once, target fixed, two rounds
     - gates only 1.224 at N = 64, 0.907 at N = 300; with leaves 0.842 at N = 64, 1.283 at N = 300
   * - as before, with leaves, and a move taken back at the end of its round if it leaves the branch farther from
       the mean or past the round's earliest or latest register (kept)
     - 0.811 at N = 64, 0.863 at N = 300

A move puts load on its tap and so slows the other branches there, which is why the free versions did not settle.
The best figure, 0.775 ns, came from a version that moved freely and gave 1.276 ns at N = 24. The kept version
judges each move by its own branch only, so load on a tap can still move other branches (0.793 ns after its first
round, 0.811 ns after the second at N = 64). The taps in reach step by about 0.15 ns and most leaf nets are full (8
loads), and it takes back a third to a half of its moves.

Attempt 3: outlying registers
-----------------------------

retap_outlying_registers moved each register more than 0.18 ns from the mean to a leaf net within 100 um whose
registers lie nearer the mean. On the balanced tree at N = 300 it moved 346 registers in its first round and the
skew rose from 0.843 to 1.024 ns: each move adds load to a leaf, which makes the leaf's other registers later. It
is not used by the flow.

Kept tree
---------

The flow now runs: clones (N = 64) and repair_design, the tree builder, the kept balance, the forwarded-clock
leaves and irq's chain, the macro crossings, the clock slew step (a stronger driver first, then a split), and the
Bessel branch last, against the read registers' final arrivals. In the trial run of this flow (`make
build/flow/6_final.spef NUM_CORES=10` on the same placement):

.. code-block:: text

   tree 4_cts_stock slow: outside the offset list 7820 registers, insertion 3.070 mean 3.352 to 3.974 ns, skew 0.904 ns
   tree 4_cts_gates slow: outside the offset list 7820 registers, insertion 3.056 mean 3.373 to 3.868 ns, skew 0.811 ns
   tree 4_cts_tree slow: outside the offset list 7820 registers, insertion 3.087 mean 3.415 to 3.888 ns, skew 0.801 ns
   tree 4_cts slow: outside the offset list 7820 registers, insertion 3.072 mean 3.394 to 3.864 ns, skew 0.792 ns
   tree 4_cts fast: outside the offset list 7820 registers, insertion 1.378 mean 1.559 to 1.800 ns, skew 0.422 ns
   clock slew: 20 drivers made stronger, 4 nets split
   hold buffers: 6711 um2, 0.6% of 1185828 um2 of standard cells
   timing 4_cts func slow: setup -0.015 ns, tns -0.0 ns, hold 0.081 ns

.. list-table::
   :header-rows: 1

   * - 4_cts, slow corner
     - Ninth run's flow (fc3a503)
     - This flow
   * - skew outside the offset list (ns)
     - 2.175 (after the tree, seventh to ninth runs)
     - 0.792
   * - insertion at the registers, latest (ns)
     - 4.528 (tree builder alone)
     - 3.864
   * - setup, func (ns)
     - -0.197
     - -0.015
   * - hold buffers
     - 1.6% at sign-off (ninth run)
     - 0.6% at 4_cts

The same trial went on to global route with flow/route.tcl unchanged. Its clock-pin buffers at global route (runs/
closure.rst, clock slew) still found 22 register clock pins over 0.10 ns in the first round (the worst 0.316 ns, on
leaves of the demodulator lanes and the observation entries) and 8 after the final global route (0.308 ns), so
they stay:

.. code-block:: text

   timing 5_grt func slow before repair: setup -1.754 ns, tns -62.3 ns, hold -0.036 ns
   timing 5_grt func slow: setup -0.019 ns, tns -0.0 ns, hold -0.065 ns
   timing 5_grt func fast: setup 4.492 ns, tns 0.0 ns, hold -0.057 ns

against -1.886 ns (TNS -126.9 ns) before repair and -0.225 ns after it on the ninth run's flow.

In the previous order, with the slew step after the Bessel branch and no stronger drivers, 32 nets were split and
the skew after the tree rose to 1.078 ns, and the Bessel leads fell to 0.149 ns on u_bessel_ram_2.

A second trial with the review fixes R17 (the copies' scan enables repaired with scan_en free) and R20, and a
placement pass that moves cells to their partners' side of the accumulator row (runs/correlation.rst), gave 0.766 ns from the tree builder, 0.801 ns after the
balance, 0.847 ns after the tree and 0.837 ns at 4_cts, with setup -0.012 ns and hold +0.012 ns at fast. The
balance gains little and can lose a little, depending on the placement.

The skew target of 0.417 ns is missed after three attempts, by 0.375 ns (0.792 ns, first trial), and stays on signoff/pending with this
figure. The cause is the step between taps and the difference in depth between the branches below the gates, which a
tap search on a built tree cannot close. What is left to try is a tree built to the target rather than mended:
the gates' subtrees built first and their insertion handed to the tree builder as the sinks' own latency, or a tree
of our own from the pad down to the patches.

Worst endpoints without delay stages
------------------------------------

The 50 worst setup endpoints of func at slow were read on the trial's 4_cts, timed alone at the slow corner under
the placement estimate. The first 21 are the dac and result data ports, which this session timed against their
forwarded clocks without the flow's port handling (the flow leaves those paths to make check-ports). Of the 29
register endpoints, 28 start at the solver's shifted[0] and end in bit 2, 4, 6, 13 or 1 of its register file, 38
stages at -0.031 to +0.010 ns, and one is a sum: sum_key[0] to g_sum[2].even_low[15] at +0.007 ns. The solver's
shift, saturation and write-back is the structural one, over the 25 stages that the closure work allows, and is not
yet changed: a register in it adds a cycle to the solve program, so the reference model's cycle count and the
unit bench's cases change with it. The ninth run's second worst path (the sequencer's sync synchronizer into
skid_1[15]) is not among the 50.

Tenth run
---------

The tenth whole run (runs/signoff.rst) built the tree of this flow on the RTL of 432eab4. After the tree, at 4_cts,
the skew outside the offset list read 0.908 ns at slow (0.455 ns at fast), with setup -0.285 ns and hold +0.008 ns
at fast. On the final database with the slow SPEF of 6_eco3, make check-tree read 2.227 ns, the latest register at
4.992 ns against the limit of 4.2 ns::

   tree final slow: outside the offset list 7888 registers, insertion 2.765 mean 3.148 to 4.992 ns, skew 2.227 ns
   tree final slow: earliest at u_core.u_fit_engine.g_sum[3].even_high[5]$_DFF_PN0_/CLK, latest at u_core.u_accum_ram_1.expect_odd[1]$_DFF_PN0_/CLK

The rise after the tree comes from the clock-pin buffers of the global route and the clock-sink buffers and
capture delays of the routed repair (runs/closure.rst), which give up skew for clock slew and setup. The latest
registers are the BIST collar of u_accum_ram_1, placed north of the upper accumulator row across the macro from
their gate. The row clock_tree on signoff/pending carries these figures.

Eleventh run
------------

The eleventh whole run (runs/signoff.rst) built the same tree after the accumulator wrappers were moved to their
macros' pin side (runs/closure.rst). At 4_cts the skew outside the offset list read 0.903 ns at slow (0.419 ns at
fast). On the final database with the slow SPEF of 6_eco4, make check-tree read 1.654 ns, the latest register at
4.415 ns against the limit of 4.2 ns::

   tree final slow: outside the offset list 7888 registers, insertion 2.761 mean 3.041 to 4.415 ns, skew 1.654 ns
   tree final slow: earliest at u_core.u_bessel_ram_0.lane_q[3]$_DFF_PN0_/CLK, latest at u_core.u_bessel_ram_0.wen_q$_DFF_PN0_/CLK

The BIST collar of u_accum_ram_1 is no longer the latest; the latest register is now a write-enable register of
u_bessel_ram_0, and the rise after the tree still comes from the clock-pin buffers of the global route and the
clock-sink buffers and capture delays of the routed repair. The row clock_tree on signoff/pending carries these
figures.
