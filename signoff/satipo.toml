include = "signoff/satipo.limits.toml"
design = "design.json"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/satipo/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# pad library at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# port drivers
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The specification gives the host's side of SPI no figure. MOSI is held to the 40 ns that
# MISO gets, counted from the falling SCLK edge on which the host drives it. CSN is an
# asynchronous input, bounded like the reset.
[[timing.port]]
name = ["spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

# irq is a level that the host samples asynchronously, so it is held only to settle at its
# pin within the core period in which it is set.
[[timing.port]]
name = ["irq"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# The tester drives inputs 5 to 15 ns after the clk_core edge and strobes outputs 15 ns
# before the next one, which leaves each side 35 ns of the 50 ns shift period.
[[timing.port]]
name = ["rst_n", "sync", "adc_dclk", "adc_data*", "adc_frame", "spi_sclk", "spi_csn", "spi_mosi", "scan_en"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["adc_cnv", "dac_clk", "dac_data*", "res_clk", "res_data*", "res_valid", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 15.0]

[[timing.macro_pin]]
name = ["pad_adc_cnv/pad", "pad_dac_clk/pad", "pad_dac_data_*/pad", "pad_res_clk/pad", "pad_res_data_*/pad",
        "pad_res_valid/pad", "pad_spi_miso/pad", "pad_irq/pad"]
reason = "every output drives a 10 pF board load, above the pads' own Liberty limits of 2.6 pF and 1.2 ns, and within their delay tables"

[[timing.offset]]
name = ["u_core.u_reg_file.irq$_DFF_PN0_"]
reason = "irq is timed against the clk_core pin, and its pad takes 4.7 ns of the 8.33 ns period into 10 pF at the slow corner, so its register is clocked from the earliest tree net in reach, ahead of the mean (flow/cts.tcl)"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are inserted at placement; in operation test_mode and scan_en are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, inserted at placement where a chain passes to another clock tree or to a falling-edge flop; each is transparent while its launching clock is low and its reset is tied high"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the pad reset bypasses the reset synchronizers and is driven by the tester in step with clk_core"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.addr_hold*", "u_core.u_spi_slave.wr_hold*", "u_core.u_spi_slave.*_toggle",
      "u_core.u_spi_slave.burst_hold"]
reason = "the held words and request toggles are reset by rst_n without a synchronizer. When rst_n rises, the SPI block flag still holds the frame logic in reset, so header_done, word_half and word_done are low and each register keeps its reset value, even with SCLK running inside a frame"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "rst_n reaches the rest of the SPI frame logic only through the frame reset, which the SPI block flag still holds low when rst_n rises, so that logic is released by a later falling edge of spi_csn"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "chip reset pin, asserted asynchronously and released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.soft_reset*"]
reason = "RESET bit 0 holds the ADC side of the FIFO in reset through its own reset synchronizer, and RESET bit 1 drives the synchronizer of the DSP reset (rst_dsp_n)"

[[crossing]]
scheme = "synchroniser"
from = ["sync"]
reason = "outside pin, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["spi_csn"]
to = ["u_core.u_clk_rst.*"]
reason = "SPI chip select into clk_core, where its level clears the SPI block flag after a reset"

[[crossing]]
scheme = "other"
from = ["spi_csn"]
to = ["u_core.u_spi_slave.*"]
reason = "SPI chip select, the asynchronous reset of the frame logic; it changes only while SCLK is low, at least 10 ns before the next rising edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.spi_block"]
to = ["u_core.u_spi_slave.*"]
reason = "SPI block flag, an asynchronous reset of the frame logic that is released only while spi_csn high holds the same logic in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.write_gray*", "u_core.u_adc_capture.read_gray*",
        "u_core.u_adc_capture.write_pointer*", "u_core.u_adc_capture.read_pointer*"]
reason = "FIFO Gray pointers, one bit changes per push or pop; synthesis may merge a Gray MSB with the equal binary MSB, so either name can launch it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.entry_*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.*_toggle"]
reason = "SPI write, read and step request toggles, one change per request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.addr_hold*", "u_core.u_spi_slave.wr_hold*", "u_core.u_spi_slave.burst_hold"]
reason = "held address, write word and burst flag, taken by the core after their request toggle has passed the synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.rd_hold*"]
reason = "held read word, loaded into the MISO shifter without a synchronizer: it settles in the core at least seven SCLK periods before the load and holds until the frame's next request"
