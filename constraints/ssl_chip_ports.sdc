# forwarded clocks
create_generated_clock -name pdm_clk0 -source [get_ports clk_in] -divide_by 40 [get_ports pdm_clk0]
create_generated_clock -name pdm_clk1 -source [get_ports clk_in] -divide_by 40 [get_ports pdm_clk1]
create_generated_clock -name tdm_bclk -source [get_ports clk_in] -divide_by 10 [get_ports tdm_bclk]

set_clock_uncertainty -setup 9.766 [get_clocks {pdm_clk0 pdm_clk1}]
set_clock_uncertainty -setup 2.442 [get_clocks tdm_bclk]
set_clock_uncertainty -hold 0.05 [get_clocks {pdm_clk0 pdm_clk1 tdm_bclk}]

# pdm
set_input_delay 85.0 -max -clock pdm_clk0 [get_ports {pdm_data[0] pdm_data[1]}]
set_input_delay 10.0 -min -clock pdm_clk0 [get_ports {pdm_data[0] pdm_data[1]}]
set_input_delay 85.0 -max -clock pdm_clk0 -clock_fall -add_delay [get_ports {pdm_data[0] pdm_data[1]}]
set_input_delay 10.0 -min -clock pdm_clk0 -clock_fall -add_delay [get_ports {pdm_data[0] pdm_data[1]}]
set_input_delay 85.0 -max -clock pdm_clk1 [get_ports {pdm_data[2] pdm_data[3]}]
set_input_delay 10.0 -min -clock pdm_clk1 [get_ports {pdm_data[2] pdm_data[3]}]
set_input_delay 85.0 -max -clock pdm_clk1 -clock_fall -add_delay [get_ports {pdm_data[2] pdm_data[3]}]
set_input_delay 10.0 -min -clock pdm_clk1 -clock_fall -add_delay [get_ports {pdm_data[2] pdm_data[3]}]
# the capture flops load 19 clk_in cycles after the edge that launched their microphone (count 19 after the
# rising edge, count 39 after the falling one); the testbench drives a wrong bit outside each microphone's valid
# window, so any other sampling phase fails it
set_multicycle_path 19 -setup -end -from [get_ports {pdm_data[*]}] -to [get_clocks clk_in]
# a microphone holds its bit until its next launching edge, so hold is checked at the launching edge
set_multicycle_path 18 -hold -end -from [get_ports {pdm_data[*]}] -to [get_clocks clk_in]

# tdm
set_output_delay 35.0 -max -clock tdm_bclk [get_ports {tdm_fsync tdm_sdata}]
set_output_delay 0.0 -min -clock tdm_bclk [get_ports {tdm_fsync tdm_sdata}]
# every value that the host samples at a rising edge of tdm_bclk was loaded where tdm_bclk fell, five clk_in
# cycles before. fsync and sdata also go low at the edge after TDM_EN falls or memory bist starts, but tdm_bclk is
# low from that same edge and does not rise again before a new frame is launched. the main bench fails a change
# away from a falling edge that a rising edge follows, and make unit_tdm fails any rise after such a stop
set_multicycle_path 5 -setup -start -from [get_clocks clk_in] -to [get_ports {tdm_fsync tdm_sdata}]
# a stop can come one clk_in cycle after a rising edge, never at it, so hold is checked one cycle after that edge
set_multicycle_path 5 -hold -start -from [get_clocks clk_in] -to [get_ports {tdm_fsync tdm_sdata}]

# spi
set_input_delay 20.0 -max -clock spi_sck -clock_fall [get_ports {spi_mosi spi_cs_n}]
set_input_delay 0.0 -min -clock spi_sck -clock_fall [get_ports {spi_mosi spi_cs_n}]
set_output_delay 10.0 -max -clock spi_sck [get_ports spi_miso]
set_output_delay 0.0 -min -clock spi_sck [get_ports spi_miso]
# chip select reaches its core synchronizer after the board's delay, so its bound adds that delay to a clk_in period
set_max_delay 28.138 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_in]
# the miso enable follows chip select and reset at once, while miso carries data only in the data phase, eight or more sck periods later
set_max_delay 50.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# the core reset reaches the miso enable from clk_in, and the host reads nothing until a frame starts after reset
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_in] -to [get_ports spi_miso]

# interrupt
# irq is a level that the host reads without a clock, so its path is only bounded
set_max_delay 20.0 -to [get_ports irq]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
