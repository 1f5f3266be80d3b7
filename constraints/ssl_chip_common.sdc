# clocks
create_clock -name clk_in -period $clk_in_period [get_ports clk_in]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

set_clock_uncertainty -setup $clk_in_setup_uncertainty [get_clocks clk_in]
set_clock_uncertainty -setup 1.5 [get_clocks {spi_sck jtag_tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_in spi_sck jtag_tck}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the analog pads have a typical timing view only, so they take the wider derate of such cells
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.1 [get_lib_cells */sg13g2_IOPadAnalog]

# board
set_input_transition 1.0 [get_ports {clk_in rst_n pdm_data[*] spi_sck spi_cs_n spi_mosi jtag_tck jtag_tms jtag_tdi jtag_trst_n scan_in[*] scan_en}]
set_load 5.0 [get_ports {irq tdm_bclk tdm_fsync tdm_sdata scan_out[*] spi_miso jtag_tdo}]
set_load 10.0 [get_ports {pdm_clk0 pdm_clk1}]

# resets
# rst_n is asynchronous and reaches the core through its synchronizer, or straight in test mode
set_max_delay $clk_in_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# jtag_trst_n is asynchronous, held low by the board while no tester is attached
set_max_delay 25.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# jtag
# tms and tdi change on the falling edge of tck and are sampled on the rising edge
set_input_delay 20.0 -max -clock jtag_tck -clock_fall [get_ports {jtag_tms jtag_tdi}]
set_input_delay 0.0 -min -clock jtag_tck -clock_fall [get_ports {jtag_tms jtag_tdi}]
# tdo changes on the falling edge of tck and the tester samples it on the next falling edge, since the pad
# alone would use up the half period before a rising-edge strobe
set_output_delay 20.0 -max -clock jtag_tck -clock_fall [get_ports jtag_tdo]
set_output_delay 0.0 -min -clock jtag_tck -clock_fall [get_ports jtag_tdo]

# crossings
# each crossing is bounded to one clk_in period, so that the bits of a held word settle well before the
# synchronized toggle or level that qualifies them
# spi requests reach the core through a toggle synchronizer, and the core takes the held address and data
# only once the toggle has passed it, while chip select has a synchronizer of its own
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_in]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_in]
# the acknowledge toggle returns through a synchronizer on sck and qualifies the held read data, and the
# core reset clears the spi side at once
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_in] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks spi_sck]
# the bist run level is synchronized in the core and qualifies the bist select
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_in]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk_in]
# bist done is synchronized on tck and qualifies the fail bits
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_in] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks jtag_tck]
