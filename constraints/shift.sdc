set constraints [file dirname [info script]]

# test mode puts every domain on clk_core through its test mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

set clk_period 50.0
source [file join $constraints common.sdc]

# tester, with scan_en free so that shift and capture are both timed
set_input_delay -clock clk_core -max 15.0 [get_ports {rst_n sync adc_dclk adc_data[*] adc_frame spi_sclk spi_csn spi_mosi scan_en}]
set_input_delay -clock clk_core -min 5.0 [get_ports {rst_n sync adc_dclk adc_data[*] adc_frame spi_sclk spi_csn spi_mosi scan_en}]
set_output_delay -clock clk_core -max 15.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]

# once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
