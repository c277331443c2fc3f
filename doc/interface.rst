Satipo-DFMI interface
=====================

Satipo-DFMI is seen by the board through an ADC bus, a DAC bus, an SPI slave, a byte-wide result port and a few control pins.
Every signal pad is a 3.3 V pad of the IHP SG13G2 I/O library. All buses are most significant bit first unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - clk_core
     - in
     - (clock)
     - core clock, 120 MHz in operation, 20 MHz in scan shift
   * - rst_n
     - in
     - async
     - chip reset, active low, asserted asynchronously and released through a synchronizer in each domain
   * - sync
     - in
     - async
     - restart of the sample index, rising edge, held high for at least 20 ns
   * - adc_dclk
     - in
     - (clock)
     - ADC data clock, 12 MHz
   * - adc_data[15:0]
     - in
     - adc_dclk
     - ADC word, two's complement, sampled on the rising edge of adc_dclk; scan in on [3:0] while test_mode is 1
   * - adc_frame
     - in
     - adc_dclk
     - high with the word of channel 0
   * - adc_cnv
     - out
     - (clock)
     - ADC conversion clock, 3 MHz, 50% duty
   * - dac_clk
     - out
     - (clock)
     - DAC clock, 3 MHz, 50% duty
   * - dac_data[11:0]
     - out
     - dac_clk
     - laser current drive, offset binary, changes with the rising edge of dac_clk
   * - res_clk
     - out
     - (clock)
     - result clock, 20 MHz, high for 3 core cycles and low for 3
   * - res_data[7:0]
     - out
     - res_clk
     - result byte, changes with the rising edge of res_clk; scan out on [3:0] while test_mode is 1
   * - res_valid
     - out
     - res_clk
     - high for every byte of a result record
   * - spi_sclk
     - in
     - (clock)
     - SPI clock, mode 0, up to 10 MHz
   * - spi_csn
     - in
     - spi_sclk
     - SPI chip select, active low
   * - spi_mosi
     - in
     - spi_sclk
     - SPI data in, sampled on the rising edge of spi_sclk
   * - spi_miso
     - out
     - spi_sclk
     - SPI data out, changes on the falling edge of spi_sclk, driven low outside a read's data phase
   * - irq
     - out
     - clk_core
     - interrupt, active high, level
   * - test_mode
     - in
     - static
     - scan test mode; 0 in operation
   * - scan_en
     - in
     - clk_core
     - scan shift enable, used only while test_mode is 1

Board timing
------------

Every output drives up to 10 pF. The forwarded clocks and their data leave the chip on the same core clock edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Requirement
   * - adc_data, adc_frame
     - valid from 5 ns before to 2 ns after the rising edge of adc_dclk
   * - dac_data
     - every edge within 2 ns of the rising edge of dac_clk, sampled by the DAC on the falling edge
   * - res_data, res_valid
     - every edge within 2 ns of the rising edge of res_clk, sampled by the host on the falling edge
   * - spi_miso
     - valid 40 ns after the falling edge of spi_sclk
   * - spi_mosi
     - valid from 40 ns after the falling edge of spi_sclk to the next falling edge
   * - spi_csn
     - changes while spi_sclk is low, at least 10 ns before its next rising edge
   * - rst_n, sync
     - asynchronous; rst_n low for at least 200 ns, sync high for at least 20 ns

ADC bus
-------

The ADC converts its four channels on each rising edge of adc_cnv and delivers them on the bus as four consecutive words, channel 0 first, one word per adc_dclk period.
adc_frame is high with the word of channel 0 and low with the other three.
A word with adc_frame high starts a frame and belongs to channel 0, and the next three words belong to channels 1 to 3.
A word that arrives with adc_frame low after channel 3 is dropped and counted in ADC_DROP.
A frame cut short by an early adc_frame leaves the missing channels without a sample at that k, so their banks are not fitted.

The chip requires no phase relation between adc_dclk and clk_core.
A word is written into the FIFO on the rising adc_dclk edge after the one that captures it, so adc_dclk must run for one more period after the last word that is to count.
Words pass through an 8-word dual-clock FIFO, and the sample index k (0 to 63) and the bank bit are counted from adc_frame at the FIFO output.
k advances by one for each frame and wraps from 63 to 0, and the bank bit toggles at every wrap.

Modulation and sync
-------------------

A free-running counter divides clk_core by 40 and is never restarted while the chip is out of reset.
It gives adc_cnv and dac_clk (3 MHz, rising at count 0, falling at count 20) and the drive index d (0 to 63), which advances at count 0.
dac_data follows d from the drive table:

``dac_data = 2048 + round_half_up(DAC_AMPL * S(d) / 8192)``

where ``S(d) = round(8191 * sin(2 * pi * d / 64))`` and DAC_AMPL is unsigned in 0 to 2047.

A restart aligns k with the drive index.
It is armed by a rising edge on sync (synchronized into clk_core), by setting CTRL.RUN, by the end of a reset of the sample index or of the ADC path, by the end of BIST, and by a lost frame (below).
While a restart is armed, frames are not counted.
The restart acts at the next wrap of d to 0: the next frame to start at the FIFO output gets k = 0 and opens a new bank.
The rest of a frame that started before the restart acted is ignored and not counted.
A bank that a restart cuts short is not fitted.
This includes a bank whose last frame is still arriving at the FIFO output when the restart is armed: the channels not yet received are cut.
The forwarded clocks are not disturbed.
When the adc_dclk edge that captures channel 0 of each frame lies more than 100 ns away from every rising edge of adc_cnv, the frame that gets k = 0 is the one converted at d = 0.

A rising edge on sync also restarts the modulation.
At the first count 0 after the synchronized edge, the drive index is set to restart, and at the end of that conversion period d goes to 0 instead of d + 1.
dac_data then carries the word for d = 0, and the armed restart acts at this wrap.
Further sync edges before the restart has acted each restart d again, and the restart acts at the wrap that the last of them makes.
d = 0 therefore starts between 40 and 80 core cycles after the synchronized edge, on a count 0 of the chip's own timebase.
Chips that share sync start their modulation, and k, within one conversion period of each other.
The timebase, adc_cnv and dac_clk are not disturbed.
While the sample index is in reset (RESET bit 1), sync is ignored, and a sync that is high when that reset ends is not taken as a rising edge.

While k is counting, a frame must start at the FIFO output within 60 core cycles (1.5 conversion periods) of the previous one, or of the restart that opened the bank.
Otherwise the frame is lost, for example because adc_dclk stopped: every started bank is cut short as by a restart, and a restart is armed, so k matches d again from the next wrap of d.

Demodulation
------------

Each sample x (16 bits, two's complement) of channel c at index k is multiplied, for each harmonic n = 1 to 16, by

``cos_n = round(8191 * cos(2 * pi * ((n * k) mod 64) / 64))`` and ``sin_n = round(8191 * sin(2 * pi * ((n * k) mod 64) / 64))``

The 30-bit products are rounded to 26 bits as ``(p + 8) >>> 4`` and summed over the 64 samples of a bank into 32-bit values I_n and Q_n.
These 32 values are the observations of channel c for that bank.

Fit
---

Once channel c's bank holds exactly 64 samples, counted from its first write, and TABLE_VALID is set, the fit engine fits

``I_n cos(n theta) - Q_n sin(n theta) = G A J_n(C) cos(phi + n pi / 2)`` and ``I_n sin(n theta) + Q_n cos(n theta) = 0``, with ``G = 64 * 8191 / 16``

for the interferometric phase phi, the modulation depth C, the amplitude A and the modulation phase theta, seeded from the channel's last result.
These are the observations of a channel signal ``x_k = A cos(phi + C cos(2 pi k / 64 + theta))`` plus any offset, with A in ADC codes.
Its arithmetic is defined bit for bit by the reference model.
phi is unwrapped against the seed, so a phase change of less than half a fringe between periods is followed without a jump.
A fit finishes within 640 core cycles, and a result is sent within the period after its bank ends.

A bank that is cut short, or that ends while TABLE_VALID is clear or BIST is running, is not fitted.
Nor is a bank whose fit has not started when TABLE_VALID is cleared, by the host or by a BIST start; its record has bit 5 set.
A fit waits in a queue for at most three fits ahead of it, so the host can tell which banks may be affected, but the exact outcome for a bank that ended up to 2,560 core cycles before the clear is not defined.
Its record is sent with the valid flag clear and the channel's seed is kept.

Result port
-----------

Each bank of each channel gives one record of 11 bytes on res_data, one byte per res_clk period, with res_valid high for all 11 bytes.
Records follow each other with res_valid low for at least one res_clk period.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bit 7 valid, bit 6 bank cut short, bit 5 table not valid, bit 4 BIST halt, bits 3:2 bank count mod 4 (advanced with every new bank, the first after a restart included; the first bank after rst_n or RESET bit 1 has count 0), bits 1:0 channel
   * - 1 to 4
     - phi, 32 bits, two's complement, unwrapped, LSB 2 pi / 65536 rad
   * - 5 to 6
     - C, 16 bits, unsigned, LSB 1/2048 rad
   * - 7 to 8
     - A, 16 bits, unsigned, LSB one ADC code
   * - 9 to 10
     - theta, 16 bits, LSB 2 pi / 65536 rad, wrapping

An invalid record carries the channel's unchanged seed.
irq rises with IRQ_STATUS bit 0 when byte 0 of a record is sent.
Records leave in the order in which their banks end.
A bank whose last sample is still in the demodulator when a restart is armed may end before, among or after the banks that the restart cuts, and the records of each kind keep channel order.
The result FIFO holds 8 records, the record being sent among them until its last byte.
A record that finds it full is dropped, counted in RES_DROP and flagged in IRQ_STATUS bit 3.
Banks wait for their fits in a queue of 16, and a record is dropped and counted in the same way when its bank finds that queue full, which takes more than three restarts while the fits of one period wait.
A record leaves the FIFO every 72 core cycles and nothing at the pins stalls it, so the FIFO fills only when banks are cut in quick succession.
This happens with restarts a few hundred core cycles apart (sync pulses about 1 us apart) and with a restart soon after BIST ends, because the jobs held during BIST leave together.

SPI
---

The SPI slave uses mode 0: spi_mosi is sampled on the rising edge of spi_sclk and spi_miso changes on the falling edge.
A frame starts with the falling edge of spi_csn and ends with its rising edge, with spi_sclk low at both.
Bits go most significant first.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits
   * - write
     - 1 bit 0, 7-bit address, then one or more 16-bit data words
   * - read
     - 1 bit 1, 7-bit address, 8 turnaround cycles, then one or more 16-bit data words on spi_miso

Every word of a write frame goes to the same address, and so does every word read in a read frame.
A word is written into the register file once its 16th bit has been sampled.
A read frame captures the register's value during its turnaround cycles, and every further word is captured during the last 8 bits of the word before it, so the value seen is the register's at that time.
spi_miso is low during the address and turnaround bits and outside a frame.
Bits after the last complete word are ignored.
A frame cut short by spi_csn leaves the register file as it was before the unfinished word.

The SPI frame logic is held in reset while rst_n is low or spi_csn is high.
After rst_n rises it stays in reset until spi_csn has been high, so the rest of a frame that rst_n interrupts is ignored, whatever bits follow.
A frame that starts at least 100 ns after rst_n rises is served in full, the first one included.
Successive frames need spi_csn high for at least 100 ns between them.

Registers
---------

All registers are 16 bits wide. Unused bits read 0 and ignore writes. Addresses not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0x5D40
     - chip identification
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - bit 0 RUN: demodulation and fits enabled; clearing it cuts the banks in progress, and banks already complete are still fitted. Bit 1 TABLE_VALID, cleared by hardware when BIST starts
   * - 0x02
     - STATUS
     - R
     - 0x0000
     - bit 0 BIST busy, bit 1 BIST done, bit 2 TABLE_VALID, bit 3 fit engine busy, bits 15:8 records in the result FIFO
   * - 0x03
     - BIST_CTRL
     - W
     - 0x0000
     - writing bit 0 as 1 starts BIST; ignored while BIST is busy. Reads 0
   * - 0x04
     - BIST_RESULT
     - R
     - 0x0000
     - bits 4:0 fail of Bessel macros 0 to 4, bits 8:5 fail of accumulator macros 0 to 3, bit 15 done
   * - 0x05
     - BIST_CYCLES
     - R
     - 0x0000
     - core cycles of the last BIST run, from the halt request to done, saturating; counts up while BIST is busy
   * - 0x06
     - TBL_ADDR
     - RW
     - 0x0000
     - table pointer: bits 4:0 order (0 to 19), bits 13:5 depth row (0 to 511). Orders 20 to 31 hold no entry: a TBL_DATA write there changes nothing, a read returns 0, and the pointer then moves to order 0 of the next row
   * - 0x07
     - TBL_DATA
     - RW
     - table
     - table entry at the pointer, J_order at depth row / 32 rad, two's complement, LSB 2^-14; each write or read advances the pointer. Reset does not clear the table, so a read before the first load returns whatever the memory holds
   * - 0x08
     - DAC_AMPL
     - RW
     - 0x0000
     - drive amplitude, bits 10:0
   * - 0x09
     - IRQ_STATUS
     - R/W1C
     - 0x0000
     - bit 0 record sent, bit 1 BIST done, bit 2 ADC word dropped, bit 3 result record dropped
   * - 0x0A
     - IRQ_MASK
     - RW
     - 0x0000
     - irq is high while any bit of IRQ_STATUS and IRQ_MASK is set in both
   * - 0x0B
     - ADC_DROP
     - R
     - 0x0000
     - ADC words dropped, saturating, cleared by a write. Every word is counted while BIST holds its halt request, and otherwise each word that arrives with adc_frame low after channel 3, also while RUN is 0 or a restart is armed. No word is counted while RESET bit 0 or bit 1 is set, during BIST as well
   * - 0x0C
     - RES_DROP
     - R
     - 0x0000
     - result records dropped at the result FIFO or the fit queue, saturating, cleared by a write
   * - 0x0D
     - FIT_CYCLES
     - R
     - 0x0000
     - longest fit since the last write, in core cycles
   * - 0x0E
     - RESET
     - RW
     - 0x0000
     - bit 0 holds the ADC capture path and its FIFO in reset, bit 1 holds the sequencer's sample index, the demodulator, the fit engine and the result port in reset
   * - 0x20 + 8c
     - SEED_PHI_HI(c)
     - RW
     - 0x0000
     - channel c's seed phi, bits 31:16
   * - 0x21 + 8c
     - SEED_PHI_LO(c)
     - RW
     - 0x0000
     - channel c's seed phi, bits 15:0
   * - 0x22 + 8c
     - SEED_C(c)
     - RW
     - 0x3000
     - channel c's seed C (6 rad)
   * - 0x23 + 8c
     - SEED_A(c)
     - RW
     - 0x1000
     - channel c's seed A
   * - 0x24 + 8c
     - SEED_THETA(c)
     - RW
     - 0x0000
     - channel c's seed theta

A seed register reads the channel's current seed, which is its last valid result.
A write replaces that part of the seed at once.

Table load
----------

The Bessel table holds J_0 to J_19 at depths C = r / 32 rad for rows r = 0 to 511.
The host writes TBL_ADDR once and then streams entries to TBL_DATA, order first: after order 19 the pointer moves to order 0 of the next row, and after row 511 it wraps to row 0.
The table is usable only after the host sets TABLE_VALID.
A read of TBL_DATA returns the entry at the pointer.

BIST
----

A write of 1 to BIST_CTRL bit 0 is a halt request.
The sequencer's demodulator feed, the demodulator, the fit engine and the table loader stop at their next idle point, ADC words are dropped and counted, TABLE_VALID is cleared, and the controller runs March C- over all nine macros at once with the backgrounds 0x0000 and 0x5555 (replicated to the word width).
On each accumulator the March writes go through port B and the reads through port A, the ports on which the demodulator writes and reads, so a fault in either port's decoder, driver or sense path is reported against that macro.
When it ends, BIST_RESULT holds one fail bit per macro and the done bit, STATUS bit 1 and IRQ_STATUS bit 1 are set, and the functional paths restart.
The table and accumulators hold test data after BIST, so the host must reload the table and set TABLE_VALID again.
Banks that overlap the BIST run are sent as invalid records. A bank that the halt cuts has bits 6 and 4 set, and its bit 5 may have either value.
RESET bit 1 does not lengthen a run. A unit that it holds acknowledges the halt at once, and setting it while a fit holds the halt ends that fit.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
   * - rst_n low
     - the whole chip, every register to its reset value
     - 200 ns
   * - spi_csn high
     - the SPI frame logic alone; the register file keeps its contents
     - 100 ns
   * - RESET bit 0
     - ADC pad registers, frame tracking and both sides of the FIFO; the started banks are cut as soon as the bit is set, and words arriving meanwhile are lost without being counted
     - 2 SPI frames (set, then clear)
   * - RESET bit 1
     - sample index, bank state, demodulator, fit engine, seed store (to its reset values) and result port, including a record being sent
     - 2 SPI frames (set, then clear)

rst_n needs 200 ns so that the ADC domain's synchronizer sees at least two adc_dclk edges at 12 MHz.
Outputs reach their reset values within 20 ns of rst_n falling: dac_data 2048, res_data 0, res_valid 0, spi_miso 0, irq 0.
adc_cnv, dac_clk and res_clk restart from count 0 with rst_n.
They are low while rst_n is low and rise for count 0 within four core cycles after it rises.
While the ADC path is in reset no word is accepted.
While the sample index is in reset no bank is counted, and its release arms a restart.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - table write or read from SPI and a fit's row read, on one Bessel macro
     - the fit's read goes first; the table access waits for the next free cycle and is never lost
   * - fit observation read and demodulator read-add-write, on one accumulator port
     - the demodulator goes first; the fit reads on the free cycles
   * - host write of a seed register and a fit's result, on one channel's seed in one cycle
     - the fit's result is written, then the host write is applied on top of it
   * - SPI frame while rst_n is low
     - ignored; spi_miso stays low
   * - rst_n pulsed inside an SPI frame
     - the frame is ignored up to the rising edge of spi_csn; spi_miso stays low
   * - SPI write during RESET bit 0 or bit 1
     - served normally; only the register file serves SPI. A seed write while RESET bit 1 is set is lost, because the seed store is held at its reset values
   * - BIST start while BIST is busy
     - ignored
   * - table access during BIST
     - a write is dropped and a read returns 0; the table is reloaded after BIST anyway
   * - TABLE_VALID cleared between the end of a bank and the start of its fit
     - the bank is not fitted and its record has bit 5 set
   * - BIST start during a record being sent
     - the record is completed; records already queued are sent
   * - sync during BIST
     - d restarts as usual; the restart of k is armed and acts at the first wrap of d after BIST ends
