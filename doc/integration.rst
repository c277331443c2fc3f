Satipo-DFMI integration
=======================

Satipo-DFMI reads out four deep-frequency-modulation interferometers that share one laser. It drives the laser
current through an external DAC, takes the four interferometer signals from an external quad ADC, and once per
modulation period (46.875 kHz) sends the fitted phase, modulation depth, amplitude and modulation phase of each
channel on a byte-wide result port. A host loads the Bessel table, starts the memory test and reads status over
SPI. The chip is one flat level, ``satipo``, in IHP SG13G2, with nine SRAM macros in a ring of 72 pads and a core
clock of 120 MHz.

The design is not signed off. In the eleventh full sign-off run, whose figures this manual gives, every sign-off
check passes except one item listed under Open items, a fault of the routing check top_layer (Sign-off record in
runs/, eleventh full run).

Package and bond
----------------

The package is an 88-lead QFN with 22 leads a side. The leads are numbered counter-clockwise as seen from the top,
starting at the north end of the west side, and each lead is bonded to the pad at the same position on its side of
the die. The bond order is the list that the floorplan places the pads from, and the Satipo-DFMI pad list gives
every lead with its pad instance, pad cell, signal or supply, direction and drive. It is generated from the same
list and the pad ring by ``make pad-list``, and ``make pad-list-check`` fails when it is out of date.

The die is 2,835 um square (die area 8.037 mm2 in the sign-off figures of the eleventh full run). Of the 88 leads, 52
carry signal pads, 12 core supply pads and 8 I/O supply pads. Leads 59 to 74 face the notch in the north-east
corner of the core, which is kept for the analog front end of a later revision. Their pad sites hold only I/O
filler, and the leads must be left unconnected on the board. Every signal pad is a 3.3 V pad of the kit's I/O
library (Satipo-DFMI interface, introduction).

Supplies
--------

The core grid is fed through all six VDD pads and all six VSS pads (Satipo-DFMI specification, section Power grid).
IOVDD and IOVSS feed the pad ring.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Leads
   * - VDD, core
     - sg13g2_IOPadVdd
     - 17, 27, 45, 75, 85, 88
   * - VSS, core
     - sg13g2_IOPadVss
     - 6, 24, 29, 58, 82, 87
   * - IOVDD, I/O
     - sg13g2_IOPadIOVdd
     - 1, 23, 57, 86
   * - IOVSS, I/O
     - sg13g2_IOPadIOVss
     - 22, 30, 46, 76

The sign-off corners are 1.08 V at 125 C, 1.20 V at 25 C and 1.32 V at -40 C on VDD, with the I/O library at 3.0 V,
3.3 V and 3.6 V (sign-off configuration, corners).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - static IR drop, VDD
     - 3%
     - 0.86% (10.30 mV)
     - Sign-off record, eleventh full run
   * - static IR drop, VSS
     - 3%
     - 0.83% (9.98 mV)
     - Sign-off record, eleventh full run
   * - power at the bench workload
     - none
     - 76.2 mW
     - Sign-off record, eleventh full run

Board timing
------------

Every output drives up to 10 pF. The windows of the ADC bus, of the DAC and result data around their forwarded
clocks, of the SPI pins and of rst_n and sync are given in the Satipo-DFMI interface, section Board timing, and are
not repeated here. The DAC and result windows were checked at 2 pF and 10 pF on clock and data in every
combination, and all are within 2 ns, from -1.476 ns to +1.579 ns at slow (make check-final in the eleventh full run).

Clocks
------

clk_core, adc_dclk and spi_sclk are asynchronous to each other, and the chip needs no phase relation between them.
The three forwarded clocks are divided from clk_core and leave the chip on the same core clock edge as their data.
The free-running counter behind adc_cnv and dac_clk is never restarted while the chip is out of reset, so neither
sync nor any register write cuts a pulse (Satipo-DFMI interface, section Modulation and sync).

.. list-table::
   :header-rows: 1

   * - Clock
     - Lead
     - Direction
     - Frequency
     - Source and use
   * - clk_core
     - 28
     - in
     - 120 MHz, 20 MHz in scan shift
     - core, memory BIST and the dividers of the forwarded clocks
   * - adc_dclk
     - 12
     - in
     - 12 MHz
     - from the ADC, captures adc_data and adc_frame on its rising edge
   * - spi_sclk
     - 77
     - in
     - up to 10 MHz
     - from the host, SPI mode 0, runs only inside a frame
   * - adc_cnv
     - 31
     - out
     - 3 MHz (clk_core / 40)
     - ADC conversion clock, high for 20 core cycles
   * - dac_clk
     - 38
     - out
     - 3 MHz (clk_core / 40)
     - DAC clock, dac_data changes with its rising edge
   * - res_clk
     - 51
     - out
     - 20 MHz (clk_core / 6)
     - result clock, high for 3 core cycles and low for 3, res_data and res_valid change with its rising edge

adc_cnv and dac_clk rise on the same count of the counter. The ADC must deliver its four words one per adc_dclk
period, channel 0 first with adc_frame high, and adc_dclk must run for one period after the last word that is to
count. When the adc_dclk edge that captures channel 0 lies more than 100 ns away from every rising edge of adc_cnv,
the frame that gets sample index 0 is the one converted at drive index 0 (Satipo-DFMI interface, sections ADC bus
and Modulation and sync).

Reset and sync
--------------

rst_n and sync are asynchronous. Every flop is reset asynchronously, and each domain leaves reset through its own
synchronizer (Satipo-DFMI specification, section Resets).

.. list-table::
   :header-rows: 1

   * - Input
     - Active
     - Minimum
     - Effect
   * - rst_n
     - low
     - 200 ns
     - resets the whole chip, and the forwarded clocks restart from count 0
   * - sync
     - rising edge
     - 20 ns high
     - restarts the drive index at the next conversion boundary and the sample index with it
   * - spi_csn
     - high
     - 100 ns
     - resets the SPI frame logic alone

The 200 ns of rst_n cover two adc_dclk periods at 12 MHz for the reset synchronizer of the ADC domain. Within 20 ns
of rst_n falling dac_data is at 2,048 and res_data, res_valid, spi_miso and irq are at 0. After rst_n rises the
core leaves reset within three clk_core periods and the ADC side within three adc_dclk periods. An SPI frame that
starts at least 100 ns after rst_n rises is served in full. A frame that rst_n cuts is ignored up to the next
rising edge of spi_csn (Satipo-DFMI interface, sections Reset and SPI).

After a synchronized rising edge of sync the drive index goes to 0 between 40 and 80 core cycles later, on a count
0 of the chip's timebase, and the bank that the restart cuts is sent invalid. Chips that share sync therefore start
their modulation and their sample index within one conversion period (333 ns) of each other. sync is ignored while
RESET bit 1 holds the sample index in reset (Satipo-DFMI interface, section Modulation and sync).

Start-up
--------

The host brings the chip up over SPI in the order below. Registers are 16 bits wide and are described in the
Satipo-DFMI interface, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 6 22 18 54

   * - Step
     - Register
     - Value
     - Purpose
   * - 1
     - none
     - none
     - supplies up, clk_core and adc_dclk running, test_mode and scan_en at 0, spi_csn high, rst_n low for at
       least 200 ns, then released
   * - 2
     - ID (0x00), read
     - 0x5D40
     - first frame, at least 100 ns after rst_n rises
   * - 3
     - BIST_CTRL (0x03)
     - 0x0001
     - optional memory test, see Memory BIST. It must come before the table load, because it leaves test data in
       the table
   * - 4
     - DAC_AMPL (0x08)
     - 0 to 2,047
     - drive amplitude of the laser current, so that the modulation runs before the fits start
   * - 5
     - TBL_ADDR (0x06)
     - 0x0000
     - table pointer to order 0 of row 0
   * - 6
     - TBL_DATA (0x07)
     - 10,240 entries
     - J_0 to J_19 of row 0, then of row 1, up to row 511, in one or more write frames
   * - 7
     - SEED_PHI_HI, SEED_PHI_LO, SEED_C, SEED_A, SEED_THETA (0x20 + 8c to 0x24 + 8c)
     - seed of channel c
     - optional, the seeds reset to phi 0, C 0x3000 (6 rad), A 0x1000 and theta 0
   * - 8
     - IRQ_MASK (0x0A)
     - for example 0x0003
     - irq on each record sent (bit 0) and at the end of BIST (bit 1)
   * - 9
     - CTRL (0x01)
     - 0x0003
     - TABLE_VALID (bit 1) and RUN (bit 0) set together, which starts the fits

Every word of a write frame goes to the same address, so the whole table can be streamed in one frame after the
command byte. A table entry takes 16 SCLK periods, which makes about 16.4 ms for the table at 10 MHz. The pointer
moves to order 0 of the next row after order 19 and wraps to row 0 after row 511, and a read of TBL_DATA returns
the entry at the pointer, so the table can be read back from TBL_ADDR 0x0000 in the same way (Satipo-DFMI
interface, section Table load).

Setting RUN arms a restart. The first bank starts at the next wrap of the drive index to 0, and its record is sent
during the period after it. Records of banks that a restart or a reset cut short are sent with the valid bit clear.
A later BIST clears TABLE_VALID, and the host must then repeat steps 5, 6 and 9.

Result port
-----------

Each bank of each channel gives one record of 11 bytes, byte 0 first and each field most significant byte first,
one byte per res_clk period, with res_valid high for all 11 bytes and low for at least one period between records.
A record therefore takes 72 core cycles, and the four records of a modulation period take 288 of its 2,560 cycles.
The port has no flow control. The result FIFO holds 8 records, the record being sent among them until its last
byte, and a record that finds it full is dropped and counted in RES_DROP, as is one whose bank finds the fit
engine's queue of 16 full. irq rises with IRQ_STATUS bit 0 when byte 0 of a record is sent (Satipo-DFMI interface,
section Result port).

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Byte
     - Field
     - Content
   * - 0
     - header
     - bit 7 valid, bit 6 bank cut short, bit 5 table not valid, bit 4 BIST halt, bits 3:2 bank count mod 4
       (advanced with every new bank, the first after a restart included; the first bank after rst_n or RESET
       bit 1 has count 0), bits 1:0 channel
   * - 1 to 4
     - phi
     - 32 bits, two's complement, unwrapped, LSB 2 pi / 65,536 rad
   * - 5 to 6
     - C
     - 16 bits, unsigned, LSB 1/2,048 rad
   * - 7 to 8
     - A
     - 16 bits, unsigned, LSB one ADC code
   * - 9 to 10
     - theta
     - 16 bits, wrapping, LSB 2 pi / 65,536 rad

A record with the valid bit clear carries the channel's unchanged seed. Bit 7 is set exactly when bits 6 to 4 are
all clear (reference model, record format).

.. list-table::
   :header-rows: 1

   * - Result
     - Limit
     - Measured
     - Run
   * - longest fit, core cycles from the job start to the record
     - 640
     - 425
     - bench workload, eleventh full sign-off run
   * - complete banks without a valid record in their period
     - 0
     - 0
     - bench workload, eleventh full sign-off run

Memory BIST
-----------

All nine macros are tested at once with March C- at 120 MHz, with the backgrounds 0x0000 and 0x5555. The
accumulators are written through port B and read through port A, the ports that the demodulator uses. The procedure
is as follows.

1. The host writes 0x0001 to BIST_CTRL (0x03), which reads 0. The write is ignored while STATUS bit 0 is set.
2. The chip stops its functional paths at their next idle point. ADC words are dropped and counted in ADC_DROP,
   TABLE_VALID is cleared, and the banks that overlap the run are sent as invalid records.
3. The host waits for STATUS bit 1, or for irq with IRQ_MASK bit 1 set, and then reads BIST_RESULT and BIST_CYCLES.
4. The host reloads the table and sets TABLE_VALID again (Start-up, steps 5, 6 and 9). The end of BIST arms a
   restart, so the fits resume with the next full bank.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Bits
     - Meaning when set
   * - STATUS (0x02)
     - 0
     - BIST running
   * - STATUS (0x02)
     - 1
     - BIST done, until the next start
   * - BIST_RESULT (0x04)
     - 4:0
     - fail of Bessel macro u_bessel_ram_0 to u_bessel_ram_4 (bit 0 is macro 0)
   * - BIST_RESULT (0x04)
     - 8:5
     - fail of accumulator macro u_accum_ram_0 to u_accum_ram_3 (bit 5 is macro 0)
   * - BIST_RESULT (0x04)
     - 15
     - done, as STATUS bit 1
   * - BIST_CYCLES (0x05)
     - 15:0
     - core cycles of the last run from the start request to done, saturating; counts up while BIST is busy
   * - IRQ_STATUS (0x09)
     - 1
     - BIST done, cleared by writing 1

The specification bounds a run at about 10,890 cycles against the limit of 12,000 (Satipo-DFMI specification,
section Memory BIST). The bench's bist run measured 10,244 cycles (85.4 us) on the RTL in the eleventh full run, and
every run of the bench passed on the final netlist there. The bist run also corrupts a read in each macro in turn,
and puts a stuck data bit and then a stuck address bit on port B of each accumulator in turn, and expects each fail
against that macro alone (BIST record in runs/). The bist_reset run requests BIST while RESET bit 1 is set, and
sets RESET bit 1 while a fit holds the halt, and requires the run to end within 12,000 cycles in both cases.

Scan test
---------

Every flop is a scan flop on one of four chains, and the SRAM macros are not on the chains. With test_mode at 1 the
ADC and SPI domains take clk_core through their test clock muxes, every reset follows rst_n directly, and
res_data[3:0] carry the chain outputs through the scan-out muxes. scan_en drives the scan enable of every flop and
the test enable of every clock gate, which opens all gates while it is high (Satipo-DFMI specification, sections
Modes and Scan chains). Note that scan_en reaches every SCE pin directly (Scan record in runs/), so it acts
whatever test_mode is, and both must be held at 0 in operation.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 44

   * - Pin
     - Lead
     - Shift
     - Capture
   * - test_mode
     - 84
     - 1
     - 1
   * - scan_en
     - 83
     - 1
     - 0
   * - clk_core
     - 28
     - 20 MHz (50 ns period)
     - pulses at the same period
   * - rst_n
     - 26
     - 1
     - 1, since every reset follows it in test mode
   * - adc_data[3:0]
     - 18 to 21
     - scan in, adc_data[i] to chain i
     - functional inputs
   * - res_data[3:0]
     - 47 to 50
     - scan out, chain i to res_data[i]
     - chain outputs
   * - adc_dclk, spi_sclk
     - 12, 77
     - not used, the test clock muxes select clk_core
     - not used

A chain shifts on the rising edge of clk_core, and its depth in shift cycles is its flop count, since the lockup
latches add no cycle. The tester drives the inputs 5 ns to 15 ns after a rising edge of clk_core and strobes the
outputs within the last 15 ns before the next rising edge, as the shift-mode constraints assume. The scan shift
simulation drove adc_data[3:0] 5 ns after each rising edge and strobed res_data[3:0] 15 ns before the next one
(Scan record in runs/, section Checks).

Capture is clocked by clk_core with scan_en at 0, at the shift period. The shift-mode constraints leave scan_en
free, so that both shift and capture paths are timed at 20 MHz, in every domain on clk_core. The MISO register
captures on the falling edge of clk_core, since it runs on the falling edge of the SPI clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
     - Clock trees in order
   * - 0
     - adc_data[0], lead 21
     - res_data[0], lead 47
     - 2,004
     - 1
     - ADC, core
   * - 1
     - adc_data[1], lead 20
     - res_data[1], lead 48
     - 2,004
     - 2
     - ADC, SPI (the falling-edge MISO register, then the rising-edge flops), core
   * - 2
     - adc_data[2], lead 19
     - res_data[2], lead 49
     - 2,004
     - 1
     - ADC, core
   * - 3
     - adc_data[3], lead 18
     - res_data[3], lead 50
     - 2,004
     - 1
     - ADC, core

The flop counts of the table are those of the third full run; in the eleventh full run the final database holds 2,038,
2,038, 2,038 and 2,037 flops with 5 lockup latches (make check-final). The latches per chain and the order of the trees are those of the placed database (Scan record in
runs/, section Chain order), which held 2,001 flops a chain. A lockup latch (sg13g2_dllrq_1) stands at every change
of clock tree. Its GATE_N is on the clock of the flop before it, so it is transparent while that clock is low and
holds the old bit while it is high.

One chain load takes 2,004 cycles, 100.2 us at 20 MHz. The macros' clocks run during a scan test and scan data can
write them, so their content is lost. After a scan test the chip must be reset and the table loaded again.

.. list-table::
   :header-rows: 1

   * - Result
     - Value
     - Run
   * - setup in shift mode, slow, typical and fast corners
     - +1.348 ns at slow; typical and fast met
     - Sign-off record, eleventh full run
   * - hold in shift mode
     - +0.010 ns at fast, +0.093 ns at slow, +0.047 ns at typical
     - Sign-off record, eleventh full run
   * - shift simulation of the four chains
     - PASS, 256 bits a chain after 2,038, 2,038, 2,038 and 2,037 cycles
     - Scan record, final database of the eleventh full run

No capture cycle was simulated and no ATPG was run
(Scan record in runs/, section Not checked).

Hand-off views
--------------

``make views`` writes the hand-off views into build/views/. They are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/views/
     - Command
   * - GDS with seal ring and fill
     - satipo.gds
     - ``make views``
   * - LEF abstract
     - satipo.lef
     - ``make views``
   * - Liberty, func mode, slow corner
     - satipo_slow.lib
     - ``make views``
   * - Liberty, func mode, typical corner
     - satipo_typ.lib
     - ``make views``
   * - Liberty, func mode, fast corner
     - satipo_fast.lib
     - ``make views``
   * - Verilog netlist without supply pins
     - satipo.v
     - ``make views``
   * - Verilog netlist with supply pins
     - satipo_pg.v
     - ``make views``
   * - SPEF, slow corner
     - satipo_slow.spef
     - ``make views``
   * - SPEF, typical corner
     - satipo_typ.spef
     - ``make views``
   * - SPEF, fast corner
     - satipo_fast.spef
     - ``make views``
   * - SDC, func mode
     - satipo_func.sdc
     - ``make views``
   * - SDC, shift mode
     - satipo_shift.sdc
     - ``make views``
   * - SDC, bist mode
     - satipo_bist.sdc
     - ``make views``

Open items
----------

Each item on the sign-off's pending list is given below with its figure from the eleventh full run. Setup, hold,
the output budgets, recovery, clock slew and every slew, capacitance and fanout limit are met in that run.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Item
     - Figure
     - Meaning for the integrator
   * - routing top layer
     - a fault of the sign-off check, which counts the bond pads on TopMetal2 as signal wiring. No signal wire runs
       above Metal5
     - none, the wiring above Metal5 is the power grid and the bond pads
   * - clock tree
     - 1.654 ns of skew among the clk_core registers outside the offset list at slow on the final database, against
       the specification's target of 0.417 ns
     - none at the pins, since the slack figures include it
