# adc bus
create_clock -name adc_dclk -period 83.333 [get_ports adc_dclk]
set_clock_uncertainty -setup 0.25 [get_clocks adc_dclk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_dclk]
set_input_delay -clock adc_dclk -max 78.333 [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_dclk -min 2.0 [get_ports {adc_data[*] adc_frame}]

# spi
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# the host is held to the 40 ns that miso gets, counted from the falling edge on which it drives mosi
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]

# forwarded clocks
create_generated_clock -name adc_cnv -source [get_ports clk_core] -divide_by 40 [get_ports adc_cnv]
create_generated_clock -name dac_clk -source [get_ports clk_core] -divide_by 40 [get_ports dac_clk]
create_generated_clock -name res_clk -source [get_ports clk_core] -divide_by 6 [get_ports res_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {adc_cnv dac_clk res_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_cnv dac_clk res_clk}]

# dac and result data
set_output_delay -clock dac_clk -max -2.0 [get_ports {dac_data[*]}]
set_output_delay -clock dac_clk -min 2.0 [get_ports {dac_data[*]}]
set_output_delay -clock res_clk -max -2.0 [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -min 2.0 [get_ports {res_data[*] res_valid}]

# Data and forwarded clock leave their registers on the same clk_core edge (the testbench fails any data change away
# from a rising forwarded clock), so setup and hold are both checked at that one edge. The shift is counted in launch
# cycles because the forwarded clock is 6 or 40 times slower.
set_multicycle_path 0 -setup -start -to [get_ports {dac_data[*] res_data[*] res_valid}]
set_multicycle_path -1 -hold -start -to [get_ports {dac_data[*] res_data[*] res_valid}]

# interrupt
set_output_delay -clock clk_core -max 0.0 [get_ports irq]
set_output_delay -clock clk_core -min 0.0 [get_ports irq]

# Reset and sync are asynchronous to every clock, so only their delay into the chip is bounded and removal and hold
# are not checked. spi_csn is treated alike, because besides resetting the SPI frame logic it reaches clk_core
# through the synchronizer of the SPI block flag. The host moves it 40 ns after a falling SCLK edge, and with this
# bound its release reaches the frame logic before the next rising edge at 10 MHz.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n sync spi_csn}]
set_false_path -hold -from [get_ports {rst_n sync spi_csn}]

# Crossings between the core and the adc and spi clocks go through Gray pointers, toggle synchronizers and held data,
# so each path is bounded to one core period and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_dclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_dclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
