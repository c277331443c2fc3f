Satipo-DFMI specification
=========================

Satipo-DFMI reads out four deep-frequency-modulation interferometers lit by one laser, whose current is modulated
with a 64-point sine. The signal of each channel is ``A cos(phi + C cos(w t + theta))``, and its harmonics n = 1
to 16 carry ``A J_n(C) cos(phi + n pi/2)`` rotated by n theta. Once per modulation period the chip demodulates the
sixteen harmonics of each channel and fits the interferometric phase phi, the modulation depth C, the amplitude A
and the modulation phase theta by damped Gauss-Newton.

The chip is one flat level, ``satipo`` (core ``satipo_core``), in IHP SG13G2. It holds nine SRAM macros and
about 32,000 standard cells inside a ring of 72 pads, and the core runs at 120 MHz. Ports, registers, SPI
frames, the result record and the outcome of colliding requests are specified in the Satipo-DFMI interface and
are not repeated here. Marks such as (R2) refer to the findings of the Satipo-DFMI design review.

Data flow
---------

The ADC delivers 12 MS/s on one 16-bit bus, four channels at 3 MS/s each. At 120 MHz the core has exactly 10
cycles per channel-sample, 40 cycles per conversion and 2,560 cycles per modulation period of 64 samples
(46.875 kHz).

A word enters the core through the dual-clock FIFO of adc_capture. mod_sequencer gives it a channel, a sample
index k and a bank, and harm_demod multiplies it by the cosine and sine of sixteen harmonics and adds the
products into the accumulators. When the bank of a channel holds a full period, fit_engine fits it during the
next period and hands the record to result_port. The host loads the Bessel table, starts BIST and reads status
through spi_slave and reg_file.

Units
-----

=================  ==============================  ==================  =============
Unit               Instances                       Clock               Planned cells
=================  ==============================  ==================  =============
ADC capture        u_adc_capture                   adc_dclk, clk_core  1,200
Sequencer          u_mod_sequencer                 clk_core            900
Demodulator        u_harm_demod                    clk_core            6,000
Fit engine         u_fit_engine                    clk_core            15,000
Host               u_spi_slave, u_reg_file,        spi_sclk, clk_core  1,800
                   u_table_loader
Result port        u_result_port                   clk_core            1,200
Memory BIST        u_mbist_ctrl, RAM collars       clk_core            3,500
Clocks and resets  u_clk_rst                       all                 600
Glue               satipo_core, satipo (pads)                          1,800
=================  ==============================  ==================  =============

The estimate above totals 32,000 cells. FIT_MULTS, the number of pipelined 20x20 multipliers in the fit engine, was
planned at 4 and set between 3 and 6 after the first synthesis, to bring the logic cell count (buffers and ties
aside) nearest to 32,000.

The planned size is 57,000 logic cells at FIT_MULTS = 3. The synthesis at 3 that was placed measured 56,990 logic
cells, the fit engine alone 31,651 (Synthesis record in runs/, table of both runs and choice of FIT_MULTS): the
estimate of the table above held for every unit but the fit engine, which is itself about 32,000. The ceiling stays
at 64,000 logic cells. The iterations per fit follow from the schedule: 2 at 3 multipliers, 3 at 4 and 5,
and 4 at 6, never fewer than 2.

ADC capture
~~~~~~~~~~~

adc_data and adc_frame are captured on the rising edge of adc_dclk in pad registers. In test mode the capture
clock is clk_core, selected by a clock mux placed beside the adc_dclk pad, which keeps the insertion delay of the
ADC tree near 1 ns (R10). Each 17-bit word (the 16-bit two's complement sample and the frame bit) is written into
an 8-word FIFO of flops. Its 4-bit Gray pointers cross through two-stage synchronizers, and the core side pops a
word in each cycle in which the FIFO is not empty. A word arrives every 10 core cycles and the pointer round trip
(two adc_dclk edges and three clk_core edges plus phase) is under 300 ns, less than four words. The FIFO therefore
cannot fill.

Sequencer
~~~~~~~~~

The timebase is a counter from 0 to 39 on clk_core. It is reset by rst_n alone and is not restarted by sync or any
other event, which keeps adc_cnv and dac_clk (both high for counts 0 to 19) free of cut pulses. The drive index d
(0 to 63) advances at count 0, and dac_data is registered at count 0 as given in the Satipo-DFMI interface,
section Modulation and sync. The drive table holds S(d) as 14-bit two's complement. The 25-bit product with
DAC_AMPL is rounded half up by adding 4,096 before an arithmetic shift right by 13, and the result plus 2,048 lies
in 1 to 4,095. The registers of adc_cnv, dac_clk and dac_data are the last before their pads and stand together.

k and the bank bit are counted from adc_frame at the FIFO output and travel with each word (R2). They cannot
come from the timebase, because the four words of one conversion reach the core over 30 cycles at an unknown
phase to it. A word with the frame bit set belongs to channel 0 and advances k, and the next three words belong
to channels 1 to 3. A word without the frame bit after channel 3 is dropped and counted in ADC_DROP. When k
wraps from 63 to 0, the bank bit toggles and a 2-bit bank count advances. A two-word skid buffer holds words
while the demodulator finishes the previous sample.

For each channel a counter holds the number of samples written into the current bank since its first. The
sample with k = 63 closes the bank, which is complete only if the counter shows 63 earlier samples. A channel
whose k = 63 sample is missing when k wraps has its bank closed as cut.

A restart aligns k with d and leaves the timebase alone (R7). It is armed by the synchronized rising edge of sync,
the rising edge of CTRL.RUN, the release of rst_dsp_n, the end of BIST and a lost frame. While it is armed, frames
are not counted. Each started bank is closed as cut when the restart is armed, one
channel per cycle, and the restart acts at the next wrap of d to 0, 13 cycles after it, when the d = 0 frame is
near the FIFO output. The next frame to start gets k = 0. sync passes through a two-stage synchronizer, and its
minimum high time of 20 ns spans two clk_core edges and is caught even when one edge falls within the
metastability window of the first stage. While BIST holds a halt request, each word is dropped, and counted
while RESET bit 1 is clear.

The synchronized sync edge also restarts d (R14). The request is taken at the next count 0, and for the rest of
that conversion period the drive table is addressed at 0 instead of d + 1, so the bit-serial product is formed
for d = 0 and d steps to 0 at the wrap. That wrap is the one at which the restart acts. The counter and the
forwarded clocks run on, so sync cuts no pulse. The new bank goes into the bank that the restart cut, and into
the other bank only when the last counted frame had k = 63, because a bank that closed a few conversions before
the restart may still wait for its fits.

A frame timer counts the core cycles since the last counted frame, or since the restart acted (R13). Frames
follow each other every 40 cycles, moved by at most one adc_dclk period (10 cycles) and the synchronizers. After
60 cycles without a frame the frame is taken as lost: the started banks are cut and a restart is armed, so that
k cannot fall behind d without the bank being marked.

Demodulator
~~~~~~~~~~~

harm_demod computes the sums of the Satipo-DFMI interface, section Demodulation. Lane 0 handles harmonics 1 to 8
and lane 1 harmonics 9 to 16. A sample takes 8 cycles. In cycle h (0 to 7) lane 0 works on n = h + 1 and lane 1 on
n = h + 9, and both use accumulator address {2'b00, bank, channel, h}. The phase index ``m = n k mod 64`` starts
at k in lane 0 and at 9k mod 64 in lane 1, and steps by k each cycle. The sine comes from a table of ``round(8191
sin(2 pi m / 64))``, and the cosine is read from the same table at m + 16.

Each lane multiplies the 16-bit sample by a 14-bit coefficient (-8,191 to 8,191) as two partial products split
at coefficient bit 7, adds them with the rounding constant 8 and keeps bits 29:4, the 26-bit rounded product.
This is sign-extended to 32 bits and added to the accumulator word. The sample with k = 0 starts the bank from
zero without a read. The 32-bit sums cannot wrap. A product is at most 32,768 x 8,191 = 268,402,688 < 2^28 in
magnitude, a rounded product is below 2^24, and 64 of them stay below 2^30.

The read-add-write takes about six cycles from the read to the macro write. The same address comes back only after
40 cycles (four channels of 10 cycles), so no bypass is needed as long as that latency stays below 40 cycles. Each
lane is busy 8 of 10 cycles on average, and its clock gate closes when no sample is in flight. After the last
write of a sample that closes a bank, the demodulator passes the bank to the fit engine with its channel, bank,
bank count and flags (cut, table not valid, BIST).

Accumulators
~~~~~~~~~~~~

The accumulators are four RM_IHPSG13_2P_256x32_c2_bm_bist macros. u_accum_ram_0 holds lane 0 I, u_accum_ram_1 lane
0 Q, u_accum_ram_2 lane 1 I and u_accum_ram_3 lane 1 Q. Words are 32-bit two's complement at address {2'b00, bank,
channel, h}, and 64 of the 256 words are in use. Port A only reads and port B only writes, each in 8 of 10 cycles
for the demodulator. The fit engine reads its observations on the free cycles of port A, and the demodulator
always wins the port. One read returns four words (harmonics h + 1 and h + 9, I and Q), so the 32 observations of
a bank take 8 reads, about 40 cycles.

Bank p is written during period p and read by its fit during period p + 1, while the demodulator writes bank
p + 1. The last fit of a period has read its observations within 2,000 cycles after its bank closed, well
before the demodulator comes back to bank p.

Each RAM wrapper (accum_ram, bessel_ram) contains the registers of its macro: address and write registers in front
of the functional pins, a read register that takes DOUT directly, and the BIST collar. No test gate lies between
the macro and these registers. The read register is clocked through a gate only in the cycle after a read and
holds its word until the next one. A_DLY and B_DLY are tied to 1. A_BIST_CLK and B_BIST_CLK are on the net of
A_CLK and B_CLK (R8), because the DOUT arcs of the macro start only at the functional clock pins.

Bank completion
~~~~~~~~~~~~~~~

A bank of one channel is fitted only when, at its close, it holds exactly 64 samples counted from its first write,
no restart has cut it, TABLE_VALID is set and BIST is not running (R3). Otherwise its record is sent with the
valid bit clear and the flags of the Satipo-DFMI interface, section Result port, and the seed of the channel is
kept. This covers the period after any reset, in which no bank has been written from its start, a frame cut short,
a restart by sync or CTRL.RUN, the period around BIST and a table being reloaded. The seeds reset to host-writable
values and not to zero, because a zero depth or amplitude makes the LDL^T pivots zero. The fit clamps the depth
row to 0 to 511, saturates the reciprocal and applies a damping floor, and a singular system therefore gives a
zero step rather than an overflow.

Jobs wait in a 16-entry queue in the fit engine in the order their banks end, and a fit starts as soon as its
bank has closed and the engine is free. A restart or a BIST start can cut four banks while fits of the period
before still wait, and every further restart before those fits end cuts four more, as often as sync pulses come
(every 120 cycles or so with pulses 1 us apart). No queue covers every such burst. Sixteen entries hold the three
fits that wait behind a running one and the cut banks of three restarts. A bank that finds the queue full loses
its record, which is counted in RES_DROP and flagged in IRQ_STATUS bit 3 as a record dropped at a full result
FIFO, so RES_DROP always equals the records missing at the pins.

The demodulator hands closing and cut banks to the queue one per cycle, a closing bank first, and holds up to four
cut banks meanwhile. The sequencer reports at most four cut banks per restart, one per cycle, and opens new banks
only with the next frame, about 40 cycles later, while banks close at most once per sample (10 cycles). The four
entries are therefore free again before the next cut.

The four banks of a period close within about 30 cycles of each other, and the next four close 2,560 cycles later.
The engine must therefore start a new fit at least every 640 cycles, counting the observation load of each fit.
With all fits at 640 cycles, the record of channel 3 still leaves about 20 cycles before the period after its bank
has passed.

Bessel table and table loader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table consists of five RM_IHPSG13_1P_512x64_c2_bm_bist macros, u_bessel_ram_0 to u_bessel_ram_4. Macro j
holds orders 4j to 4j + 3, and its word r holds ``J_(4j+i)(r/32)`` in bits 16i + 15 to 16i. Entries are 16-bit
two's complement with an LSB of 2^-14. A row read addresses all five macros at row r and returns a 320-bit row
with order i in bits 16i + 15 to 16i, at least three cycles after the request. Between rows the fit uses the
derivatives of the row itself, ``J_n' = (J_(n-1) - J_(n+1)) / 2`` and
``J_n'' = (J_(n-2) - 2 J_n + J_(n+2)) / 4``, with ``J_(-n) = (-1)^n J_n``. Harmonics 1 to 16 therefore use
orders 0 to 18, and the last lane of macro 4 holds J_19.

table_loader serves table accesses from reg_file and row reads from the fit engine. reg_file holds the pointer
{row[8:0], order[4:0]} and advances it as the Satipo-DFMI interface, section Table load, describes. A write drives
the 16-bit entry onto all four lanes of macro order / 4 and selects lane order mod 4 with the bit mask, and a read
returns that lane. A row read wins over a table access, which waits for the next free cycle and is never dropped
(R12). The wait is a few cycles, and SPI delivers at most one entry every 16 SCLK periods (1.6 us at 10 MHz).
Table accesses therefore do not queue. During BIST a table write is dropped and a read returns 0.

Fit engine
~~~~~~~~~~

The fit engine turns each complete bank of a channel into one result record.
It reads the channel's 32 observations from the accumulators, runs a fixed number of damped Gauss-Newton iterations on them and updates the channel's seed.
One engine serves all four channels, one bank at a time, from a queue of eight jobs.
Its arithmetic is defined bit for bit by the reference model (model/fit.py), and rtl/fit_engine.v matches it on every record.

Observations
^^^^^^^^^^^^

The demodulator sums, for harmonic n of channel c over the 64 samples of a bank,

``I_n = sum((x_k cos_n(k) + 8) >>> 4)`` and ``Q_n = sum((x_k sin_n(k) + 8) >>> 4)``

with 14-bit coefficients of amplitude 8191.
For a channel signal ``x_k = A cos(phi + C cos(2 pi k / 64 + theta))`` the Jacobi-Anger expansion gives, up to rounding,

``I_n = G A J_n(C) cos(phi + n pi/2) cos(n theta)`` and ``Q_n = -G A J_n(C) cos(phi + n pi/2) sin(n theta)``

with ``G = 64 * 8191 / 16 = 32764``.
A constant offset of the signal falls into harmonic 0 and does not enter the fit.
With A below 2^15 and ``|J_n| < 0.59`` every observation fits in 31 bits.

Before the first iteration the engine finds one block shift s for the bank.
s is the smallest shift that brings every observation below 2^17 in magnitude and the seed's model amplitude ``G A / 2^s`` below 2^19.
Every observation is then used as ``o = I_n >>> s`` (or ``Q_n >>> s``).

Rotated form
^^^^^^^^^^^^

Each iteration rotates every harmonic by the current theta estimate:

``u_n + i v_n = (o_In + i o_Qn) e^(i n theta)``

In this frame the model is ``u_n = P J_n(C) cos(phi + n pi/2)`` and ``v_n = 0``, with the model amplitude ``P = G A / 2^s``.
The A, phi and C columns of the Jacobian act on u only and the theta column acts on v only, so J^T J is a 3x3 block plus one diagonal term.
The columns are scaled by 1/P, which keeps J^T J independent of the amplitude.
The unknowns are ``x1 = dP``, ``x2 = P dphi``, ``x3 = P dC`` and ``x4 = P dtheta``.

``cos(phi + n pi/2)`` is ``+-cos(phi)`` for even n and ``+-sin(phi)`` for odd n.
The engine folds the sign into the rotation (a half turn added to ``n theta``) and accumulates seven sums separately for even and odd harmonics:

.. list-table::
   :header-rows: 1

   * - Sum
     - Terms
   * - jj, jd, dd
     - ``j^2``, ``j j'``, ``j'^2``
   * - ju, du
     - ``j u``, ``j' u``
   * - n2, nv
     - ``(n j)^2``, ``n j v``

Here ``j`` and ``j'`` are the interpolated ``J_n(C)`` and ``dJ_n/dC``.
With ``c = cos(phi)`` and ``s = sin(phi)`` the normal equations follow from the 14 sums with 22 products:

``M11 = c^2 jj_e + s^2 jj_o``, ``M12 = cs (jj_o - jj_e)``, ``M13 = c^2 jd_e + s^2 jd_o``,
``M22 = s^2 jj_e + c^2 jj_o``, ``M23 = cs (jd_o - jd_e)``, ``M33 = c^2 dd_e + s^2 dd_o``,
``M44 = c^2 n2_e + s^2 n2_o``,
``b1 = c ju_e - s ju_o - P M11``, ``b2 = -s ju_e - c ju_o - P M12``, ``b3 = c du_e - s du_o - P M13``,
``b4 = -c nv_e + s nv_o``.

The 3x3 block is solved by LDL^T and the theta term by one division.
Each pivot is held at a floor, so a singular block (A = 0, or C = 0 where every J_n vanishes) gives a bounded step and never an overflow.
Observations that are all zero give a zero step.

Update
^^^^^^

C and theta move by ``x3 / P`` and ``x4 / P``.
Amplitude and phase are taken from the complex amplitude ``(P + x1) + i x2``.
A CORDIC in vectoring mode turns it into a magnitude and an angle.
The angle is added to phi, which is kept unwrapped in 40 bits, and the magnitude becomes the next iteration's P.
Because of this update a phase change of up to half a fringe is followed in one iteration, provided C and theta are close.
A phase step of 1.5 rad was fitted exactly in the model.
A plain Gauss-Newton step lost the amplitude on the same step.
The final amplitude is converted back to ADC codes once, after the last iteration.

Table interpolation
^^^^^^^^^^^^^^^^^^^

An iteration reads one Bessel row, at the row nearest the current depth (``r = round(32 C)``, clamped to 0 to 511).
With ``delta = C - r/32`` the harmonic's value and slope are taken from the row's own orders through the Bessel recurrences:

``J_n(C) = J_n + delta J_n' + delta^2/2 J_n''`` and ``dJ_n/dC = J_n' + delta J_n''``

``J_n' = (J_(n-1) - J_(n+1)) / 2`` and ``J_n'' = (J_(n-2) - 2 J_n + J_(n+2)) / 4``, per radian.

For n = 1 the engine uses ``J_(-1) = -J_1``.
Orders 0 to 19 therefore cover harmonics 1 to 16 (order 19 is loaded but not used).
Because ``|delta| <= 1/64`` rad, the third-order error stays below 10^-6, under one table LSB.

``e^(i n theta)`` comes from a quarter-wave table of 128 midpoints (18 bits).
The residual angle e is applied in the rotation as ``u = u0 - e v0`` and ``v = v0 + e u0``.
The magnitude error left is below 2 * 10^-5.

Formats
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Quantity
     - Interface
     - Inside the fit
   * - phi
     - 32 bits, two's complement, LSB 2 pi / 2^16
     - 40 bits, LSB 2 pi / 2^24, wrapping
   * - C
     - 16 bits, unsigned, LSB 1/2048 rad
     - 24 bits, LSB 2^-19 rad, clamped to 0 to 511/32 rad
   * - A
     - 16 bits, unsigned, LSB one ADC code
     - 24 bits, LSB 2^-8, saturated at 2^24 - 1
   * - theta
     - 16 bits, LSB 2 pi / 2^16, wrapping
     - 24 bits, LSB 2 pi / 2^24, wrapping
   * - Bessel entry
     - 16 bits, LSB 2^-14
     - j and j' in 20 bits, LSB 2^-18
   * - u, v, o
     - 
     - 20 bits, LSB 2^s observation units
   * - sums
     - 
     - 32 bits, wrapping
   * - solve registers
     - 
     - 20 bits, saturating (2 pi P in 25 bits)

The interface fields are the internal values rounded half up at bit 8.
Every product is taken with an arithmetic right shift (rounding toward minus infinity) to the format of its destination.
Each reciprocal is a 24-bit normalization followed by a 32-segment linear approximation (relative error below 2 * 10^-4), returned as a 19-bit mantissa and a shift.
The step that uses a reciprocal subtracts its shift from the product's shift.

Hardware
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - fit_engine
     - job queue, control, observation store, block shift, row register, parity trees and sums, record
   * - fit_lane
     - one harmonic a round: operand selection, landing adder, u, v, j, j', n j
   * - fit_multiplier
     - 20x20 signed: operand register, then four 10x10 partial products, then their sum
   * - fit_solver
     - solve program (60 operations) on the first lane's multiplier, decoded a cycle ahead, register file, in-order issue with a scoreboard
   * - fit_reciprocal
     - floor, normalization and linear segment, 4 cycles from issue
   * - fit_sincos
     - 128-entry quarter-wave table, two read ports, residual angle
   * - fit_cordic
     - vectoring, 18 steps
   * - fit_seed_store
     - four channels' seeds, host access

FIT_MULTS lanes each own one multiplier.
Lane l takes harmonic ``l + 1 + FIT_MULTS r`` in round r.
A round is 17 issue slots: 4 rotation products, 3 interpolation products, 2 residual-angle products, ``n j`` and the 7 sum terms.
A product is issued in cycle t, its operands are registered at the end of t and the product is ready at the end of t+2.
It lands in the lane at the end of t+3.
The sums take it three cycles later, behind the lane's term register and the parity tree register.

Row data is loaded into the row register through one multiplexer level, and nothing else lies between the Bessel read register and this register.
The row register then shifts by FIT_MULTS orders each round, so every lane reads fixed positions.
The table lookups for the next round's phasors run during the current round.
Each lane's phasor is written after its last read of the old one.

Sums
^^^^

Each of the 14 sums (7 keys, even and odd harmonics) is 32 bits and wraps.
A term reaches key e's sums in slot 10 + e of every round, one key a cycle, so two terms of one key are 17 cycles apart.
A 32-bit add in one cycle was the worst path of the chip. The timing record of the ninth whole run gives 40 stages from g_sum[4].odd[1] to odd[31] at +0.004 ns at the slow corner, met only with the sum gates clocked up to 0.5 ns late.
Each sum is therefore held as a 16-bit low half L, a 16-bit high half H and a carry bit C, and stands for the value

``V = H * 2^16 + L + C * 2^16 (mod 2^32)``.

An update with a 32-bit term T = T_H * 2^16 + T_L sets

``L' = (L + T_L) mod 2^16``, ``C' = carry of L + T_L``, ``H' = (H + T_H + C) mod 2^16``,

and then ``V' = (H + T_H + C) 2^16 + (L + T_L - C' 2^16) + C' 2^16 = V + T (mod 2^32)``: the sum is right after every update, with the carry of the low half held one update late.
The cycle after each term (fold_valid, fold_key), the key's gate opens once more with T = 0, which gives ``H' = H + C`` and ``C' = 0``, so that ``V = H * 2^16 + L`` exactly.
The fold of key e falls in the cycle after its term, which holds key e + 1's term or, for key 6, none, and never a term of key e, since those are 17 cycles apart.
The solver reads the sums only once sums_ready is high, and sums_ready waits for fold_valid to fall, one cycle after the last term. The solve issues its first sum read two cycles after sums_ready rises, so the fit takes no more cycles, and the unit testbench's counts and the model's are those of the table below (at most 583 for FIT_MULTS = 6).
The clear at the start of the prologue clears L, H and C.
No add is then longer than 16 bits plus a carry in.

Schedule
^^^^^^^^

One iteration is a prologue, a pass and a solve.

- Prologue: FIT_MULTS + 3 cycles.
  The row request goes out in the second cycle and the row register is loaded 4 cycles later.
  In parallel the table gives the phasors of the first round and the solver forms ``delta^2/2``.
- Pass: 17 cycles a round, ``ceil(16 / FIT_MULTS)`` rounds.
  The pass issues 17 products per harmonic, 272 per iteration.
- Solve: 68 cycles, plus 1 for the state change.
  The solve issues 51 products and 6 reciprocals on one multiplier, one operation a cycle, with a 5-cycle product latency and a 4-cycle reciprocal latency.

Its longest dependent chain runs from ``c`` through ``c^2``, ``M11``, reciprocal 1, ``l21``, ``d2``, reciprocal 2, ``l32``, ``d3``, reciprocal 3, ``x3``, ``x2`` and ``x1`` to the CORDIC start (issue cycles 0 to 63).
The program order follows this chain, so the solve is bound by the chain and not by the products issued.
The C and theta steps land before the next prologue reads them.
The CORDIC runs during the next iteration's pass and is waited for only after the last iteration.
The observation load takes 8 reads at 2 grants in 10 cycles, 40 cycles from the job start.
The load of the next job is not overlapped with the current fit, because the longest fit leaves more than 50 cycles spare.

.. list-table::
   :header-rows: 1

   * - FIT_MULTS
     - Iterations
     - Rounds
     - Iteration (cycles)
     - After the last word
     - fit_cycles
   * - 3
     - 2
     - 6
     - 177
     - 381
     - 421
   * - 4
     - 3
     - 4
     - 144
     - 459
     - 500
   * - 5
     - 3
     - 4
     - 145
     - 462
     - 503
   * - 6
     - 4
     - 3
     - 129
     - 543
     - 583

The last two columns are the unit testbench's measurements, with the row read returned 3 cycles after the request and observation grants on 2 of every 10 cycles.
fit_cycles counts from the job start to the record and must not exceed 640.
The count after the last observation word does not depend on the data, and the model predicts it exactly.

Jobs and seeds
^^^^^^^^^^^^^^

A job whose bank flags are not zero sends an invalid record at once.
So does a job that waited in the queue while TABLE_VALID was clear, even when TABLE_VALID is set again before the job starts, and its record has the table flag set.
Such a record carries the channel's unchanged seed and does no fit.
A job that has started is fitted whatever happens to TABLE_VALID.
A fitted job writes its result into the channel's seed when the record is sent.
If a host write to the same channel comes in that cycle, it is applied on top of the result.
The seed store resets to phi 0, C 0x3000, A 0x1000 and theta 0.
A seed C beyond the table is clamped to 511/32 rad when the fit starts.

The engine starts no job while halt_req is high and acknowledges the halt when idle.
The datapath registers run on a clock gated by the job in hand.
The observation entries, the sums, the row register and each channel's seed have clock gates of their own in place of hold multiplexers.
The seed gates are also open during reset, so that a simulation which starts with the reset asserted loads the seed reset values.

Size and timing
^^^^^^^^^^^^^^^

Trial synthesis of the fit engine alone used Yosys with Booth multipliers and Han-Carlson adders, as the flow maps its operators, and ABC on the slow library (1.08 V, 125 C).
The synthesized netlist was then buffered by gain in OpenROAD and timed with a 250 ps uncertainty, without placement or scan flops, so the slack figures are estimates.

.. list-table::
   :header-rows: 1

   * - FIT_MULTS
     - Cells
     - Flops
     - Cells, plain synth
     - Worst register slack (ns)
   * - 3
     - 31,651
     - 4,915
     - 33,160
     - +0.97
   * - 4
     - 34,179
     - 5,304
     - 36,786
     - +0.97
   * - 5
     - 39,622
     - 5,709
     - 41,984
     - +0.71
   * - 6
     - 42,940
     - 6,105
     - 45,690
     - +0.94

At FIT_MULTS = 4 the engine is more than twice the planned 15,000 cells.
Each multiplier takes about 2,100 cells and the flops about 5,300, of which 1,024 hold the observations.
The worst path at FIT_MULTS = 4 was then the 32-bit addition of a sum, 34 cells deep; the sums are now added in 16-bit halves (see Sums).

Result port
~~~~~~~~~~~

result_port takes 88-bit records (byte 0 in bits 87:80) into an 8-record FIFO and does not stall the fit engine. A
record that finds the FIFO full is dropped and counted in RES_DROP, as is a bank that finds the job queue full
(Bank completion). The record being sent holds its FIFO entry until its last byte. Each FIFO entry is clocked only
when it is written. The serializer sends byte 0 first, one byte per res_clk period, with res_valid high for the 11
bytes and low for at least one period after them. res_clk divides clk_core by 6 (high for 3 cycles, low for 3). Its
divider and the res_data and res_valid registers run from rst_core_n, so RESET bit 1 neither cuts res_clk nor moves
the data away from its rising edge. res_clk, res_data and res_valid change on the same clk_core edge, from
registers that stand together beside their pads. A record takes 72 core cycles, and four records use 288 of the
2,560 cycles of a period.

Nothing at the pins can slow the serializer, so the FIFO fills only when records leave the fit engine faster than
one every 72 cycles. A fitted record follows the one before it by at least 421 cycles (fit_cycles at FIT_MULTS = 3),
while an invalid record follows 2 cycles after the one before. The four banks of a period close within about 30
cycles of each other. The records that can stand in the FIFO at once follow from this.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Records in the FIFO
   * - steady, or TABLE_VALID cleared alone (the fit in hand and three waiting fits made invalid)
     - 4
   * - one restart while fits of the period wait (the last fit and the four cut banks behind it)
     - 5
   * - one restart and TABLE_VALID cleared while the first fit of a period runs (the fit in hand, three waiting
       fits and four cut banks)
     - 8, none dropped
   * - restarts a few hundred cycles apart, or a restart soon after BIST ends
     - 8, records dropped

A restart cuts new banks only after the wrap of d at which the restart before it acted. Without sync that wrap is
up to 2,560 cycles away, and the FIFO is empty by then. A sync pulse brings the wrap to 40 to 80 cycles after its
synchronized edge, and the next frame opens four banks about 60 cycles later. Sync pulses about 1 us apart
therefore cut four banks every 120 cycles or so while fewer than two records leave, and the FIFO is full after a
few pulses. BIST holds the fit engine for about 10,200 cycles with up to seven jobs queued (three waiting fits,
made invalid, and the four banks that the halt cut), and the seven records leave within 14 cycles of its end. A
sync right after BIST and a second one once the new banks hold their first sample cut four more banks 100 to 170
cycles after the end, before the third record has left, and one or two records are dropped. RES_DROP and
IRQ_STATUS bit 3 can therefore be reached from the pins.

SPI slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame logic of spi_slave runs on spi_clk (spi_sclk, or clk_core in test mode). It holds the bit counter, the
R/W bit, the 7-bit address and a 16-bit shift register, and it is reset asynchronously while rst_n is low or
spi_csn is high. It has no reset synchronizer, because SCLK runs only inside a frame and a synchronizer would
release only after two SCLK edges, losing the first bits of the first frame after each reset (R4). It leaves reset
at the falling edge of spi_csn with SCLK low.

rst_n may also rise inside a frame, with SCLK running. The frame logic would then start on an arbitrary bit, and
the tail of a read frame is long enough to hold a complete write. A block flag in clk_rst on clk_core prevents
this (R15). rst_core_n sets it, and it clears once spi_csn, brought in through a two-stage synchronizer, is
high. The frame reset is held while the flag is set. The flag is released only while spi_csn holds the frame
logic in reset anyway, so its release is never the edge that starts the frame logic, and the 100 ns that
spi_csn stays high between frames leaves it ten core cycles to clear.

Transfers to the core use a toggle handshake with held data. When the 16th bit of a write word has been
sampled, the address and data are copied into held registers and a request flag toggles. A read frame toggles
the request after its address, and again at the start of the last 8 bits of each word, for the word that
follows. On the core side the flag passes through a two-stage synchronizer, and its edge gives reg_wr_valid or
reg_rd_valid. reg_file returns the read data into a held register, and the MISO shifter loads it in the last
turnaround cycle or at the word boundary, with no synchronizer on the SPI side (R6). The core answers within
about 14 cycles (117 ns), a TBL_DATA read that waits behind a row read included, and the load comes 7.5 SCLK
periods (750 ns at 10 MHz) after the request. spi_miso is driven from a register on the falling edge of
spi_clk. The request flags and held registers are reset by rst_n alone, so a word completed before spi_csn
rises still reaches the register file.

reg_file holds the registers of the Satipo-DFMI interface, section Registers, on clk_core. It advances the
table pointer, passes seed accesses to the seed store in the fit engine, drives RESET bits 0 and 1 as
soft_adc_reset and soft_dsp_reset, and clears TABLE_VALID when mbist_ctrl starts a run. Counters saturate, and
irq is registered from IRQ_STATUS and IRQ_MASK.

Clocks and resets unit
~~~~~~~~~~~~~~~~~~~~~~

clk_rst holds the reset synchronizers of the core (rst_core_n from rst_n, and rst_dsp_n from rst_core_n and RESET
bit 1), the test mux of spi_clk and the asynchronous SPI frame reset with its block flag. In test mode all resets follow rst_n
directly, and RESET bit 1 is ignored because its register is itself a scan flop. The spi_clk mux is placed beside
the spi_sclk pad although it belongs to clk_rst. The reset synchronizers of the ADC domain and of the read side of
the FIFO sit in adc_capture, and the forwarded-clock dividers in mod_sequencer and result_port.

Clocks
------

========  =========================  ====================  ==========  ======================================
Clock     Source                     Period                Modes       Registers
========  =========================  ====================  ==========  ======================================
clk_core  pad clk_core               8.333 ns, 50 ns in    all         core, BIST, forwarded-clock dividers
                                     shift
adc_dclk  pad adc_dclk               83.333 ns             func, bist  pad registers, FIFO write side
spi_sclk  pad spi_sclk               100 ns or longer      func, bist  SPI frame logic, MISO register
adc_cnv   output port, clk_core/40   333.333 ns            func, bist  none
dac_clk   output port, clk_core/40   333.333 ns            func, bist  none
res_clk   output port, clk_core/6    50 ns                 func, bist  none
========  =========================  ====================  ==========  ======================================

Timing closes at the slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold also at the fast corner. All
clocks have a setup uncertainty of 250 ps and a hold uncertainty of 50 ps. clk_core, adc_dclk and spi_sclk are
asynchronous to each other.

adc_cnv, dac_clk and res_clk are generated clocks defined on their output ports, and dac_data, res_data and
res_valid are timed against them at the pins. No register inside the chip uses them. A forwarded clock and its
data leave their registers on the same clk_core edge, at which setup and hold of the data port are both checked
against the 2 ns window. The forwarded clocks are not restarted by sync (see Sequencer).

clk_core has one tree with gated subtrees (see Clock structure). The macro clock pins are planned to arrive about
0.5 ns before the register sinks (see Timing budgets). The ADC tree starts at its mux beside the adc_dclk pad and the SPI tree at
its mux beside the spi_sclk pad.

Crossings
~~~~~~~~~

=========================  ======================  ==================================================
Crossing                   From, to                Method
=========================  ======================  ==================================================
FIFO write pointer         adc_dclk, clk_core      4-bit Gray code, two-stage synchronizer
FIFO read pointer          clk_core, adc_dclk      4-bit Gray code, two-stage synchronizer
FIFO entries               adc_dclk, clk_core      read under the synchronized write pointer
SPI request                spi_sclk, clk_core      toggle, two-stage synchronizer, held address and data
SPI read data              clk_core, spi_sclk      held data, loaded after the turnaround
RESET bit 0                clk_core, adc_dclk      asynchronous assertion into the ADC reset synchronizer
rst_n                      pad, all domains        asynchronous assertion, release through reset_sync
sync                       pad, clk_core           two-stage synchronizer, rising edge
spi_csn                    pad, spi_sclk           asynchronous reset of the frame logic
spi_csn                    pad, clk_core           two-stage synchronizer, level
SPI block flag             clk_core, spi_sclk      asynchronous reset, released only while spi_csn is high
=========================  ======================  ==================================================

All crossing paths and the paths from rst_n, sync and spi_csn are bounded to a delay of one core period (8.333 ns) without
clock latency and have no hold check. The bound keeps the skew between Gray pointer bits below a period of the
faster clock, and lets held data settle before the synchronized flag that uses it, which comes two core cycles
later at the earliest. test_mode is static and scan_en is timed only in shift.

Clock gates
~~~~~~~~~~~

Clock gates use the clock_gate wrapper on sg13g2_slgcp_1, whose SCE pin takes scan_en. Each enable comes from a
register of the same clock, and each gate sits at the root of its subtree.

=====================  ==============================  ================================================
Gate                   Clocks                          Open while
=====================  ==============================  ================================================
fit engine             datapath, queue, seed store     a job runs or waits, a seed is accessed, or reset
demodulator (2)        one lane pipeline each          a sample is in the lane
BIST                   mbist_ctrl                      BIST is starting or busy
BIST collars (9)       collar registers                the collar is enabled, cleared or comparing
RAM read registers     one wrapper read register each  the cycle after a read
register file          reg_file registers              a register write, read step or TABLE_VALID clear
table loader           request registers               a table access is requested
result FIFO (8)        one record entry each           the entry is written
=====================  ==============================  ================================================

Clock structure
~~~~~~~~~~~~~~~

clk_core enters at pad 28 on the south side. One tree from that pad reaches every clk_core register of the core,
the clock gates and the macros. It is built in four steps.

1. Gate clones. A clock gate that serves more than 64 registers is copied until each copy serves one
   compact patch of the placement of at most 64 registers (recursive bisection of the gate's registers
   across the longer side of their box). Each copy has the gate's CLK, GATE and SCE nets, so all copies open in
   the same cycles, and sits at the centre of its patch.
2. The tree builder buffers the tree from the pad with clusters of at most 8 sinks (the fanout limit of the
   library) and a buffer every 200 um. A gate's subtree is built below the gate, and the Bessel macros are left
   out of this step.
3. Balance. Each gate, and each leaf buffer of the ungated tree, whose registers arrive more than 0.1 ns from
   the mean of the registers outside the offset list moves its input once to the ungated tree net, within 800 um,
   whose arrival brings it nearest that mean. A move that leaves the branch farther from the mean, or with a
   register past the earliest or latest, is taken back. No delay cell is added for this.
4. The designed offsets of the registers are built. Then a register's clock wire that must run round a macro is
   moved to a tree net on its own side of the macro, and a clock net with a sink slower than 0.18 ns at the slow
   corner gets a stronger driver or, at sg13g2_buf_16, a split. The Bessel branch comes last, against the read
   registers' final arrivals.

From pad 28 a buf_16 carries the clock north to the centre of the core, at about (1,060, 1,050) um from the core's
south-west corner, where the tree builder's two trees start: one for the registers and one for the clock gates.
Each splits east and west first, then north and south, in buf_8 stages to clusters of at most 8 sinks. The
irq chain leaves the root net and runs north to the host region in five buf_8 stages, and each Bessel macro's
buffer stands below its clock pin in its channel.

The region of each branch follows the floorplan. The fit engine's gate (2,650 registers, from the lanes and
multipliers to the solver and the record) becomes 42 gates, its row gate (336 registers) 6, each demodulator lane's
gate (246 registers) 4, and the gates of the observation entries, the sums, the seed store and the result FIFO
(66 to 128 registers) 2 each, 79 copies in all. The demodulator lanes, the accumulator collars
and wrapper registers lie in the accumulator channel, the Bessel collars and read registers in the Bessel
channels, the host gates in the north and the result FIFO's eight gates along the east edge.

Designed offsets
^^^^^^^^^^^^^^^^

Only these sinks are clocked away from the mean of the registers, each with its reason. Every other clk_core
register is held to the skew target.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Offset at the slow corner
     - Reason
   * - Bessel macros' clock pins (5)
     - 0.5 ns before their read registers
     - The macro's clock-to-output of 6.85 ns leaves 0.83 ns for the DOUT wire, and the lead gives it 1.33 ns (see
       Timing budgets).
   * - accumulator macros' clock pins (8)
     - 0.54 to 0.72 ns before the mean, on the leaves of the tree builder's macro tree
     - Not built on purpose, and kept because it costs nothing. Their inputs come straight from wrapper
       registers with more than 5 ns of slack, and their DOUT keeps 1.48 ns of hold slack at the fast corner
       (trial of the rebuilt tree, 4_cts). The tree report prints every macro clock pin against the mean.
   * - irq register
     - about 1.3 ns before the mean, from the earliest tree net through a chain of its own
     - irq is timed against the clk_core pin, and its pad takes 4.7 ns into 10 pF.
   * - forwarded-clock registers (dac_clk and res_clk with their data registers on leaves of their own, and the
       adc_cnv register, which has no data port and stays where the tree builder put it)
     - within 0.1 ns of the mean of the ungated registers, on leaf buffers of their own fed from one tree net
     - Clock and data of an interface share their clock path down to the leaves, so that the 2 ns window at the
       pins is kept. Delay stages between the tap and these leaves bring an early group up to the mean, never past
       it.

Targets
^^^^^^^

At the slow corner, after the tree and at sign-off:

- skew among the clk_core registers outside the offset list at most 0.417 ns (5% of the period);
- insertion at the latest register outside the offset list at most 4.2 ns, 0.3 ns under the ninth run's tree.

The tree report of the flow (report_tree in flow/report.tcl) gives the skew with and without the offset list at
every stage. The project check make check-tree reads the final database with its slow-corner extraction and fails
above either target.

Resets
------

Every control, state, valid, pointer, counter and output register has an asynchronous reset, and all resets are
asserted asynchronously. The state that a reset covers is therefore cleared within the delay of its reset tree
whatever the clocks do. Release is synchronous to the clock
of each domain through a two-stage reset_sync, except in the SPI frame logic. The scope of each reset is given in
the Satipo-DFMI interface, section Reset. Reset alone, each domain behaves as follows.

* ADC domain (RESET bit 0). The pad registers, both sides of the FIFO and both pointer synchronizers are
  cleared, and words arriving meanwhile are lost without being counted. The sequencer cuts the started banks as
  soon as the bit is set, and the end of this reset arms a restart, so k is aligned with d again at the next wrap
  of d.
* SPI domain (spi_csn high). Only the frame logic is cleared. The register file, the request flags and the
  held registers keep their contents. After rst_n the frame logic stays in reset until spi_csn has been high
  (R15), so the rest of a frame that rst_n cut is ignored.
* Signal processing on clk_core (RESET bit 1). The sample tracking of mod_sequencer, harm_demod, fit_engine with
  its queue and seed store, and result_port with a record being sent are cleared. res_data and res_valid fall at
  the next rising edge of res_clk. The timebase, the forwarded clocks, reg_file, the SPI handshake, mbist_ctrl and
  the table keep running, and the units in reset acknowledge a BIST halt request, so a run stays within its bound
  whatever RESET bit 1 does. The release arms a restart.
* clk_core as a whole has no reset other than rst_n, because the timebase must not restart.

The data registers below have no reset. Each is written before anything reads it, and it is read only under a
valid or a state of its own unit, so its value after a reset never reaches an output or a control decision. Their
flops take a tied RESET_B, one tie cell each, which keeps about 1,200 loads off the reset tree of rst_dsp_n. The
four-state simulation of the top shows no unknown output after reset with these registers unknown.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers without reset
     - Read only
   * - bessel_ram
     - read register, write data register
     - after the read that loads it, with the write enable
   * - fit_solver
     - register file, q, reciprocal file, operands, product and addend registers, CORDIC inputs, step value
     - after the program writes them, with the stage valid, cordic_start or the step flags

No port accepts a transfer while the logic behind it is in reset. The ADC side writes no word into the FIFO,
the SPI frame logic ignores SCLK while rst_n is low and keeps spi_miso low, res_valid is low from the first
rising res_clk of rst_dsp_n, and dac_data holds 2,048 during rst_n.

A reset must be held while the slowest synchronizer it acts through is clocked through both of its stages.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - Reset
     - Slowest chain that it must clear
     - Needed
     - Minimum
   * - rst_n
     - ADC reset synchronizer and FIFO read-pointer synchronizer, two stages at 12 MHz
     - 166.7 ns
     - 200 ns
   * - spi_csn high
     - frame logic, cleared without a clock
     - none
     - 100 ns
   * - RESET bit 0
     - as rst_n for the ADC side, and the read-side reset of the FIFO (two stages at 120 MHz)
     - 166.7 ns
     - two SPI frames, about 2.5 us
   * - RESET bit 1
     - rst_dsp_n synchronizer, two stages at 120 MHz
     - 16.7 ns
     - two SPI frames, about 2.5 us

Two adc_dclk periods last 166.7 ns, and any window of that length contains two rising edges. The 200 ns of
rst_n leave 33 ns for the pad and the reset tree. The core synchronizers and the toggle synchronizers of the SPI
handshake (two clk_core stages, 16.7 ns) lie well inside it. A RESET bit is set by one SPI frame and cleared by
the next, which are at least 24 SCLK periods and a 100 ns gap apart, about 2.5 us at 10 MHz. The handshake
delays the set and the clear alike, by at most 4 core cycles after the last bit of each word.

The 100 ns minimum of spi_csn is one SCLK period at 10 MHz. The handshake does not rely on it, because spi_csn
resets neither the request flags nor the held registers, and a new frame cannot toggle a request until 8 SCLK
periods after it starts, while the core takes a write within 4 core cycles and answers a read within about 14.

After rst_n rises the core leaves reset within three clk_core periods (25 ns) and the ADC side within three
adc_dclk periods (250 ns). An SPI frame that starts 100 ns after rst_n rises is therefore served in full, and
frames are counted from the next wrap of d, since the release of rst_dsp_n arms a restart.

Modes
-----

======  ==========  =========  =======  ====================================================================
Mode    clk_core    test_mode  scan_en  Timed
======  ==========  =========  =======  ====================================================================
func    8.333 ns    0          0        all functional paths, all six clocks
shift   50 ns       1          free     shift and capture paths, all domains on clk_core
bist    8.333 ns    0          0        as func, with A_BIST_EN and B_BIST_EN of all macros at 1
======  ==========  =========  =======  ====================================================================

test_mode and scan_en are fixed by case analysis on their ports, and in bist the BIST enable pins of the macros as
well. With test_mode at 1 the ADC and SPI domains run on clk_core, resets follow rst_n (see Clocks and resets
unit) and res_data[3:0] carry the scan outputs. scan_en opens all clock gates through their SCE pins. In shift,
adc_cnv, dac_clk and res_clk are not clocks, the ports are timed against clk_core with the delays of the tester,
and both values of scan_en are timed, which closes shift and capture paths at 20 MHz.

Test
----

Scan chains
~~~~~~~~~~~

All flops are scan flops (sg13g2_sdfrbp) on four chains. Chain i shifts in on adc_data[i] and out on res_data[i]
while test_mode is 1, and the longest chain is at most 5% longer than the shortest. Stitching follows these rules:

* A chain that passes from one clock tree to another (core, ADC, SPI) gets a lockup latch (sg13g2_dllrq_1,
  transparent while the launching clock is low) at the boundary.
* The falling-edge MISO register comes first in its chain, ahead of the rising-edge flops.
* The stages of a synchronizer are stitched in order, and no chain ends on a first stage, whose output must
  drive only the second stage.
* The macros are not on the chains. Their clocks run in shift and scan data can write them, which destroys their
  content in a scan test.

Hold buffers, for scan and functional paths together, stay under 8% of the cell area.

Memory BIST
~~~~~~~~~~~

mbist_ctrl runs March C- on all nine macros at once, with the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0) and up(r0), ten operations per word. The backgrounds are 0x0000 and 0x5555, replicated to the word
width. The controller broadcasts about 15 wires to each collar (enables, write and read, a 9-bit address,
background select and inversion, compare and clear). Each collar expands the background to the width of its macro,
drives the BIST pins, compares its read register with the expected data and keeps a sticky fail bit, which returns
to BIST_RESULT. The accumulator collars write through port B and read through port A, as the demodulator does.
They neither access nor compare while the broadcast address is past their 256 words (address bit 8 set), because a
good macro would otherwise be visited twice per element and fail (R11). The 512-word Bessel macros set the time,
5,120 cycles per background and 10,240 for both.

The macros allow no access in the cycle before or after A_BIST_EN changes, while in operation the demodulator
uses the accumulator ports 8 cycles in 10. A write to BIST_CTRL is therefore a halt request (R5):

1. mbist_ctrl raises halt_req, clears TABLE_VALID and starts counting BIST_CYCLES.
2. The sequencer drops and counts each ADC word from then on, the demodulator finishes the sample in flight,
   the fit engine finishes its running fit and the table loader finishes its access. Each then acknowledges.
   A unit held in reset by RESET bit 1 is idle and acknowledges at once.
3. The cycle after the combined acknowledge is idle. A_BIST_EN rises in the next cycle, still with no access,
   and the first March write goes out with A_BIST_MEN one cycle later.
4. After the last read A_BIST_MEN falls, A_BIST_EN falls one cycle later, and three more cycles let the last
   compare land before done is set and halt_req falls.

Counted from the request, a run takes at most 640 cycles for a running fit, 3 for entry, 10,240 for the March
and 4 for the exit, about 10,890 cycles against the limit of 12,000. Banks that overlap the run are sent
invalid, queued fits find TABLE_VALID clear, and the end of BIST arms a restart. The host must reload the table
and set TABLE_VALID again.

Pads
----

The package is an 88-pin QFN with 22 pins a side, numbered counter-clockwise as seen from the top, starting at
the north end of the west side. Each side has 22 pad sites at one pitch. The 8 sites of the north side and the
8 of the east side that face the notch hold only I/O filler, which carries the ring rails, and their package
pins (59 to 74) are not connected.

=====  =======  ==========================================================  ===============================
Side   Pins     Signal pads                                                 Supply pads
=====  =======  ==========================================================  ===============================
West   1-22     adc_data[15:0], adc_frame, adc_dclk                         VDD, VSS, IOVDD, IOVSS
South  23-44    dac_data[11:0], dac_clk, adc_cnv, clk_core, rst_n, sync     VDD, 2 VSS, IOVDD, IOVSS
East   45-58    res_data[7:0], res_valid, res_clk                           VDD, VSS, IOVDD, IOVSS
North  75-88    spi_sclk, spi_csn, spi_mosi, spi_miso, irq, test_mode,      3 VDD, 2 VSS, IOVDD, IOVSS
                scan_en
=====  =======  ==========================================================  ===============================

That makes 52 signal pads, 12 core supply pads (6 VDD, 6 VSS) and 8 I/O supply pads. Port names are the pad
names in lower case, and pad instances are named pad_<port> or pad_<port>_<bit>. Inputs use sg13g2_IOPadIn.
dac_data, dac_clk, adc_cnv, res_data, res_valid and res_clk use sg13g2_IOPadOut30mA, because at 10 pF it keeps
data within about 1 ns of a lightly loaded clock, where the 16 mA pad needs 1.45 ns before any on-chip skew
(R9). spi_miso and irq use sg13g2_IOPadOut16mA. The Liberty limits of the pads (2.6 pF, 1.2 ns) lie below the
10 pF board load, so the outside pins of the pads are listed as macro pins, with that reason.

The exact order within each side is the committed pad list of the flow, flow/pads.tcl, which the floorplan
reads. The bond order follows it pin by pin. Within a side the list places each signal pad toward the logic it
serves: adc_dclk amid the ADC bits, the DAC bus with dac_clk in its middle on the eastern part of the south
side, res_clk amid the result bits, and the SPI pads at the eastern end of the north pads, above the register
file.

Floorplan
---------

The core is a square of side S with its north-east corner of S/3 by S/3 removed, which leaves an area of 8 S^2 /
9. Utilization counts standard cells and macros over that L, and is 53% at the start of placement.

============================================  ==========
Macros, 5 x 150,102 + 4 x 96,267 um2          1.136 mm2
Standard cells (estimate)                     0.56 mm2
L area at 53%                                 3.20 mm2
S = sqrt(9/8 x 3.20 mm2)                      1.897 mm
Notch side, S/3                               0.632 mm
Die side, S + 2 x (140 + 180 + 40) um         2.618 mm
Pad pitch, (die - 2 x 320 um) / 22            89.9 um
============================================  ==========

The cell area is an estimate (32,000 cells at 17.5 um2 on average) and is replaced by the figure of the first
synthesis, from which the floorplan script computes S, the notch, the die and the pitch with the same formulas.
The synthesis at FIT_MULTS = 3 gives 0.970 mm2 of standard cells after the scan swap, so S is 2,116.8 um, the notch
705.6 um by 706.9 um, the die 2,837 um and the pad pitch 99.9 um, with 53.01% utilization over the L at the start
of placement (the placement record in runs/).
The outline was frozen with the RTL at the side of 2,115.0 um that the synthesis of the RTL freeze gave. The core
is then 2,114.88 by 2,116.80 um with a notch of 705.12 by 706.86 um, and the die 2,835 um square, within the
specification's die area of 8.04 mm2. A later netlist changes the utilization, not the outline: the RTL change for
the solver's decode and the data registers without reset gives 53.3% at the start of placement.
S is rounded to the site width (0.48 um) horizontally and the row height (3.78 um) vertically. Each side of the
die holds 140 um of seal ring and bond pads, 180 um of pad cells and 40 um between the pads and the core for the
core ring. The 22 sites of a side span the die side less 640 um, and an 80 um pad leaves about 10 um of filler
per site.

Signals use Metal1 to Metal5. A macro blocks Metal1 to Metal4 and can be crossed only horizontally on Metal5, and
both macro types bring all pins to one edge. The macros therefore stand in a column and in rows whose pin edges
face their own logic, with 30 um channels along the west, south and north core edges for pad wiring and a 5 um
halo around each macro. Positions below are in micrometres from the south-west corner of the core as built
(2,114.88 by 2,116.80 um). flow/floorplan.tcl derives them from the core size and the macro sizes.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Region
     - Position
     - Contents
   * - Notch
     - x above 1,409.8 and y above 1,409.9
     - no cell, signal wire or strap, only fill. Signal layers are obstructed from the notch out to the pads
   * - Bessel column
     - x 30 to 814, y 780 to 2,087
     - u_bessel_ram_0 at the top to u_bessel_ram_4 at the bottom, each R0 with its pins facing south onto its own
       70 um channel, which holds the wrapper registers and the collar
   * - Fit engine
     - east of the column, from the accumulators up to the notch and the host region
     - reads each row eastward out of the Bessel channels
   * - Host
     - north, between the column and the notch
     - spi_slave, reg_file and table_loader under the SPI pads, next to the Bessel channels they load
   * - Result port
     - along the east edge, below the notch
     - result FIFO and the registers of res_clk, res_data and res_valid by their pads
   * - Accumulators
     - x 30 to 1,556, y 30 to 544
     - u_accum_ram_0 and u_accum_ram_2 (I) MX facing north, u_accum_ram_1 and u_accum_ram_3 (Q) R0 facing south
       across a 240 um channel that holds the demodulator lanes. Lane 0 is on the west, 120 um from lane 1, and
       the gap between them is the channel's way north
   * - ADC and BIST
     - x 30 to 814, y 544 to 780
     - adc_capture by the west pads, and mbist_ctrl between the accumulator and Bessel channels
   * - South-east
     - x 1,556 to 2,085, y 30 to 780
     - mod_sequencer with the DAC output registers, and clk_rst

The Bessel read bus (320 bits) and the BIST wiring converge where the Bessel channels meet the fit engine, and
the fit iteration loop (parameter update, table address, macro read, interpolation) is placed there too.
Bit i of a row lies at the same x in all five macros, so the fit engine's read multiplexers, left to the placer,
settle inside the channels and wire the column north to south, where no vertical layer is free. Global placement
therefore keeps out of the Bessel channels (soft blockages), and each collar, its wrapper's registers and the cells
on its macro's pins, is then moved under its macro. The read words leave each channel eastward.

Power grid
----------

VDD and VSS enter through six core supply pads each. A core ring of VDD and VSS, 10 um per net with 3 um spacing
on both TopMetal1 and TopMetal2, runs in the 40 um between the pads and the core. Straps run in VDD and VSS pairs
on TopMetal1 (vertical) and TopMetal2 (horizontal), 2.2 um wide at a pair pitch of 75.6 um, and end at the ring.
The notch has no strap. Rows are fed by Metal1 followpins through via stacks at each TopMetal1 strap.

Over each macro, horizontal Metal5 straps cross the vertical Metal4 supply stripes of the macro (VDD!, VDDARRAY!,
VSS!) and are tied up to TopMetal1. VDD! covers only the band along the pin edge, 39 um deep on a Bessel macro and
47 um on an accumulator, and VDDARRAY! the rest. At least one Metal5 pair must therefore cross each band. Metal5
tracks between the straps stay free for signals crossing the macros.

The limit is a static drop of 3% of the supply on each rail, 36 mV at the typical 1.2 V, with the activity of the
workload run. The design is one flat level, and this level takes the whole limit.

=========================================================================  ===========
Accumulators, 4 x 0.8 x (26.0 + 33.4) pJ x 120 MHz (typical Liberty)       22.8 mW
Logic, flops and clock tree (estimate)                                     20 mW
Core current at 1.2 V                                                      36 mA
Core ring, 2.7 mm between the east and north VDD pads at 0.86 ohm/mm       under 4.5 mV
Strap mesh, about 0.6 ohm per square, fed from its edge                    1.6 mV
Via stacks, Metal1 rails and Metal5 macro straps                           under 0.5 mV
Total, against 36 mV                                                       about 7 mV
=========================================================================  ===========

The mesh figure is 0.074 I R for a uniformly loaded square fed at its edge, where R is the sheet resistance of
a strap layer (0.021 ohm for TopMetal1, 0.0145 ohm for TopMetal2) scaled by pitch over width, 34 for the built
straps (0.72 and 0.50 ohm). The ring figure scales the same sheet resistances to 10 um, both layers in parallel.
These figures are planning estimates. The static IR analysis of the routed design replaces them.

Timing budgets
--------------

The Bessel read is the tightest path of the chip. The figures are from the slow Liberty files (1.08 V, 125 C)
of RM_IHPSG13_1P_512x64_c2_bm_bist and of the standard cells.

================================================================  =========
Period                                                            8.333 ns
Setup uncertainty                                                 -0.25 ns
Macro clock to DOUT at 0.2 ns clock slew and 20 fF, with 5%       -6.85 ns
Setup of sg13g2_sdfrbp_1                                          -0.31 ns
Clock-path derate                                                 -0.10 ns
Left for the DOUT wire                                            0.83 ns
Macro clock 0.5 ns early                                          +0.50 ns
Wire budget                                                       1.33 ns
================================================================  =========

The macro table gives a rising clock-to-output of 6.519 ns at 0.2 ns clock slew and 20 fF (6.400 ns falling),
6.85 ns with the 5% derate. The scan flop setup is 0.317 ns for rising data and 0.312 ns for falling data, at the
DOUT transitions into 20 fF (0.11 ns rising, 0.09 ns falling) and 0.2 ns clock slew. The 20 fF load is the flop
input (2.6 fF) and about 100 um of wire (estimate). The read register therefore stands in the channel at the pin
edge of its macro. The macro clock pins are planned to arrive 0.5 ns before the register tree. Their input pins
can afford it, since their setup constraints are negative and they keep more than 5 ns of slack.

The accumulator macro gives 5.369 ns at the same slew and load (5.255 ns at the smallest slew and load of its
table), 5.64 ns with the derate, which leaves about 2.0 ns of wire without the early clock.

The early clock also takes up most of the input hold of the macros, 0.85 ns at the slow corner and 0.34 ns at
the fast corner on the address pins at small slews. Hold repair at the macro inputs is estimated at under 2% of
the cell area.

The ADC data is valid until 2 ns after the rising edge of adc_dclk at the pin. With the mux beside the pad the
insertion of the ADC tree is near 1 ns and the hold slack about 1.3 ns. A mux in the south-east would add about
1.4 ns of insertion and leave about -0.1 ns (R10). The 2 ns window of dac_data, res_data and res_valid around
their forwarded clocks is checked at 2 pF and at 10 pF. spi_miso is launched on the falling edge of SCLK and is
valid about 14 ns later at 10 pF (estimate), against 40 ns.

The pads alone take most of that window when clock and data see different loads. The Liberty delay of
sg13g2_IOPadOut30mA from c2p to its pad grows between 2 pF and 10 pF as follows (0.1 ns input slew):

=================================  =================  =================
Corner                             Rising edge (ns)   Falling edge (ns)
=================================  =================  =================
slow, 1.08 V, 3.0 V, 125 C         3.106 to 4.110     3.116 to 3.907
fast, 1.32 V, 3.6 V, -40 C         1.342 to 1.830     1.083 to 1.456
=================================  =================  =================

A lightly loaded data pin against a fully loaded clock therefore leads by 1.00 ns at the slow corner and
0.49 ns at the fast corner. With 5% on-chip variation on both pads this becomes 1.37 ns and 0.65 ns, which
leaves 0.63 ns of the window at the slow corner for the launch of clock and data inside the chip. The launch is
matched rather than offset: every port of an interface, clock and data alike, has its register at the core's
edge in front of its own pad, driving the pad through one buf_8 beside it. The register's other loads (its hold
feedback and the next scan flop) hang on a buf_2 of their own beside it (flow/place.tcl). The registers of each
interface are clocked from leaf buffers of their own, at most 8 registers each, all fed from one tree net
(flow/cts.tcl), so that clock and data share their clock path down to the leaves. What remains between the ports
is the skew along those leaves and two cells that the logic puts in line: the inverter behind dac_data[11], whose
register resets to one, and the scan-out multiplexer behind res_data[3:0]. Both are sized up to drive 4 and 2.

Verification
------------

The self-checking testbench tb/satipo_tb.sv checks the chip against the reference model in model/. Its runs are
selected with +test:

* workload: four channels of sustained traffic, adc_dclk drifting in phase against clk_core. It prints FIGURE
  fit_cycles (longest fit) and FIGURE missed_fits (complete banks whose fit gave no valid result within their
  period, which must be 0), and gives the activity for power.
* bist: BIST started in mid-traffic, all nine macros passing, a corrupted read in each macro reported against
  that macro alone, normal results after the reload, and FIGURE bist_cycles. A last BIST ends with seven jobs
  queued, and two syncs after it drop records, which RES_DROP must count and IRQ_STATUS bit 3 must show.
* resets: rst_n, spi_csn high, RESET bit 0 and RESET bit 1 each alone in mid-traffic, the two RESET bits together,
  rst_n at its minimum length from a random start (two seeds), and rst_n released at every core cycle across an
  ADC word and the SPI handshake, with an access right after each reset and invalid records after it.
* spi: all readable registers at 10 MHz, frames at minimum spacing and cut short, table writes while fits run.
* sync: sync in mid-period, forwarded clock periods checked, the next full period fitted.
* adc: frames cut short, extra words and ADC_DROP.
* dac: the drive table against DAC_AMPL.
* cuts: sync pulses about 1 us apart, the first 80 core cycles after the banks of a period close, so that the cut
  banks queue behind the fits of that period (two pulses, and five). Every cut bank gives a record at the pins or
  a count in RES_DROP, IRQ_STATUS bit 3 is set when RES_DROP is not 0, and after two pulses at most one record,
  the one behind the last fit's, is dropped.
* bist_reset: BIST requested while RESET bit 1 is set, and requested during channel 0's fit with RESET bit 1 set in
  the next frame, before the fit ends. Each run ends within 12,000 core cycles of the request with BIST_RESULT,
  STATUS and IRQ_STATUS as after any other run.

tests/run_bench.sh builds the testbench with RTL_PROBES defined, which adds two checks inside the RTL. The first
holds the result FIFO's fill level to the bound that the table under Result port gives for the traffic of each run
(4 for workload and spi, 5 for sync and adc, 8 for resets, bist, cuts and bist_reset), fails on a record dropped
outside the windows that the bist and cuts runs aim at, and prints the largest fill in the run's result line. The
second, in the spi run, aims a host write of SEED_A(1) at the cycle in which the fit writes channel 1's seed, tries
again in later periods until the two writes meet, and checks that the host's value stands, as the Satipo-DFMI
interface, section Collisions, specifies. Sign-off builds the testbench without RTL_PROBES, because the netlists do
not have these names, so its runs on RTL and netlists check only what is seen at the pins, RES_DROP and IRQ_STATUS
bit 3 included.

Sign-off uses the signoff command with the limits in signoff/satipo.limits.toml. It also measures the benches'
coverage of the RTL (90% of lines and branches), which CI runs. The project's own checks cover what it does not
measure, and each has been seen to fail on a bad input:

* scripts/check_floorplan.tcl: utilization over the L, keep-outs, pad sides and bond order, macro orientation and
  regions, routing layers, supply connections, scan flops, chain lengths within 5% and the BIST clock nets.
* scripts/scan_shift.sh: a shift simulation through every chain of the placed netlist.
* tests/fourstate: an Icarus simulation of the top from reset with every register unknown, which fails if an
  output is X or Z after reset.
* scripts/check_hold_buffers.tcl: hold buffers under 8% of the standard-cell area.
* scripts/check_port_windows.tcl: every edge of dac_data, res_data and res_valid within 2 ns of its forwarded
  clock at the pins, with 2 pF and 10 pF on clock and data in every combination, at the slow and fast corners.

scripts/selftest_checks.sh and tests/fourstate/selftest.sh run the checks on bad inputs made for the purpose. The
clock insertion at each interface's port registers is reported by flow/timing_tree.tcl.

Status
------

RTL freeze: declared at commit daa6f51. From here on, a change to the RTL needs a reason from a report, a review
or a failing test, given in its commit. The fixes of R13 to R15 (see the design review) are the first such change.
