# ssl_chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                        # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 1.6                    # 2% per core rail at 1.25 x peak power, judged at the peak workload's own power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks; setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = ["clk_in"]
modes = ["func", "mbist"]
period_ns = 8.138                    # 122.88 MHz
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = ["clk_in"]
modes = ["shift"]
period_ns = 40.0                     # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["pdm_clk*"]
modes = ["func", "mbist"]
period_ns = 325.52                   # clk_in / 40
uncertainty_ns = [0.05, 9.766]

[[timing.clock]]
name = ["tdm_bclk*"]
modes = ["func", "mbist"]
period_ns = 81.38                    # clk_in / 10
uncertainty_ns = [0.05, 2.442]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "mbist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets at the pads
[[timing.port]]
name = ["pdm_data*"]
modes = ["func", "mbist"]
input_ns = [10.0, 85.0]              # after the launching edge of the microphone's pdm_clk

[[timing.port]]
name = ["spi_mosi"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]              # within the half period

[[timing.port]]
name = ["tdm_fsync", "tdm_sdata"]
modes = ["func", "mbist"]
output_ns = [0.0, 35.0]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["jtag_tdo"]
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_max_hop_latency_cycles"   # FIGURE hop_latency_cycles: a hop's last sample to its interrupt, worst hop
max = 600000

[[goal]]
figure = "die_area_um2"                    # outline frozen with the RTL at 52% over the L: 3,127 um square
min = 9768000
max = 9789000
