set clk_in_period 40.0
set clk_in_setup_uncertainty 1.2
source [file join [file dirname [info script]] ssl_chip_common.sdc]

# mode
# scan enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test mode is set through the tap before shifting and held by its instruction flop, which does not move during shift
set_case_analysis 1 [get_pins {u_core.u_tap.scan_mode_q*/Q}]

# scan
set_input_delay 16.0 -max -clock clk_in [get_ports {scan_in[*] scan_en}]
set_input_delay 0.0 -min -clock clk_in [get_ports {scan_in[*] scan_en}]
set_output_delay 16.0 -max -clock clk_in [get_ports {scan_out[*]}]
set_output_delay 0.0 -min -clock clk_in [get_ports {scan_out[*]}]

# functional pins
# the tester holds the functional inputs still during shift and ignores the functional outputs, so their paths are only bounded
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {pdm_data[*] spi_mosi spi_cs_n}]
set_false_path -hold -from [get_ports {pdm_data[*] spi_mosi spi_cs_n}]
set_max_delay 40.0 -to [get_ports {pdm_clk0 pdm_clk1 tdm_bclk tdm_fsync tdm_sdata irq spi_miso}]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
