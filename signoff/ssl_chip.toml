include = ["signoff/ssl_chip.limits.toml", "signoff/ssl_chip.sources.toml"]
design = "design.json"

# pad views beside the kit's cells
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
sdc = ["constraints/ssl_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssl_chip_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ssl_chip_mbist.sdc"]

# ports
[[timing.port]]
name = ["spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]               # launched with MOSI on the falling edge of SCK

[[timing.port]]
name = ["pdm_clk0", "pdm_clk1"]
load_ff = 10000.0                    # four microphones and the harness

[[timing.port]]
name = ["irq", "tdm_bclk", "tdm_fsync", "tdm_sdata", "spi_miso", "jtag_tdo", "scan_out*"]
load_ff = 5000.0

[[timing.macro_pin]]
name = ["u_pad_pdm_clk*.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_tdm_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad",
        "u_pad_jtag_tdo.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board loads of 5 pF, and 10 pF on the PDM clocks, exceed the output pads' Liberty max_capacitance of about 2.1 pF at slow, so the outside pad pin is held to its tables' range instead"

[[timing.analog_port]]
name = ["ana*"]
reason = "reserved analog pads for the next revision's microphone-bias regulator, not connected in the core"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer in clk_rst"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester holds rst_n high while the chains shift"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP is reset asynchronously, the tester releases jtag_trst_n only while TCK is idle, and the board holds it low otherwise"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle"]
reason = "SPI request toggle into clk_in through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_burst", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "held from the request toggle until the next request, and taken by the core only after the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.ack_toggle"]
reason = "SPI acknowledge toggle back into the SPI clock through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.reg_rdata"]
reason = "read data, held from the acknowledge until the next request and loaded into the SPI shift register only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_reset_sync.q"]
reason = "the core reset clears the SPI side at once, and a frame under way at its release is ignored until the core has seen chip select high, so a release close to an SCK edge does no harm"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_cs_sync.*"]
reason = "chip select seen high by the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_ctrl_q[13]"]
reason = "memory BIST run level into clk_in through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.mbist_ctrl_q"]
reason = "BIST select bits, held while the run level is high and loaded by the controller only at the synchronized start"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.mbist_done"]
reason = "memory BIST done back into the TAP through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.u_collar.bist_fail"]
reason = "sticky fail flags, captured by the TAP only while its synchronized done is high"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the six chains are stitched by location after global placement"

# the clock gate monitor binds to the kit's gate cells, which the main bench may not reach into, so it runs
# here on RTL alone: memory BIST with a short scan mode entry, and a hop followed by one in test mode
[[extra_bench]]
top = "ssl_tb"
files = ["tb/ssl_tb_pkg.sv", "tb/spi_master.sv", "tb/jtag_driver.sv", "tb/pdm_mics.sv", "tb/tdm_receiver.sv",
         "tb/ssl_tb.sv", "tb/clock_gate_monitor.sv"]
plusargs = ["+test=jtag +clock_gates", "+test=tone +hops=1 +clock_gates"]

# memories, the kit's own views and models
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# layout views; the pad and bond-pad views join the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]

# the layout folder; -D layout=NAME judges a saved copy
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/ssl_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# registers that synthesis joins
[[retimed]]
registers = ["u_core.u_samples.*", "u_core.sh*"]
reason = "synthesis joins the sample store's four SRAM request registers, which hold equal values from reset on, and the flags that follow them; the equivalence checker proves the placed netlist equal to the RTL with registers free"

# the kit's main rules, density and extra rules on every whole run; a release run of this size leaves the extra
# rules out, so each release has a drc run of its own beside it
[decks]
extra_rules = true

# faults of the project's own checks
[[fault]]
name = "macro_in_notch"
build = "python3 tests/cases/faults/macro_in_notch.py build/pnr/3_place.def"
needs = ["build/pnr/3_place.def"]
command = "python3 checks/floorplan_check.py build/pnr/3_place.def"
says = "floorplan_check: FAIL notch"

[[fault]]
name = "clock_leaf_delay_cell"
build = "python3 tests/cases/faults/clock_delay_cell.py leaf build/pnr/6_final.def"
needs = ["build/pnr/6_final.def"]
command = "make clock_insertion_slow"
says = "clock_tree: slow FAIL skew"

# a delay cell on one leaf stays within the skew limit at the fast corner, so this one stands at the root of a
# gated branch
[[fault]]
name = "clock_branch_delay_cell"
build = "python3 tests/cases/faults/clock_delay_cell.py branch build/pnr/6_final.def"
needs = ["build/pnr/6_final.def"]
command = "make clock_insertion_fast"
says = "clock_tree: fast FAIL skew"

# the equivalence proof of the final netlist must fail on one changed gate
[[fault]]
name = "final_netlist_gate"
build = "python3 tests/cases/faults/netlist_gate.py build/pnr/6_final.v"
# the synthesis stages guide the proof, which takes a minute with them and did not end in 20 without them
needs = ["build/pnr/6_final.v", "build/synth/stages/*", "build/synth/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
command = "make final_equivalence"
says = "equivalence: FAIL build/pnr/6_final.v differs from the RTL"

[[fault]]
name = "stale_case_file"
patch = "tests/cases/faults/case_line.patch"
command = "make cases_check"
says = "tests/cases/hops_tone.hex differ"

[[fault]]
name = "lane_valid_gate_removed"
patch = "tests/cases/faults/lane_valid_gate.patch"
command = "make unit_corr"
says = "fold order"

# the grid is solved again at four times the search's power, about ten minutes each
[[fault]]
name = "search_load_ir"
build = "python3 tests/cases/faults/heavier_load.py build/search_power/instances.tsv 4 && make grid_solve"
needs = ["build/pnr/6_final.def", "build/search_power/instances.tsv", "build/search_power/ir/VDD.voltage.csv",
         "build/search_power/ir/VSS.voltage.csv"]
command = "make ir_grid"
says = "ir_scaled: FAIL VDD"
release = true

[[fault]]
name = "search_load_current_density"
build = "python3 tests/cases/faults/heavier_load.py build/search_power/instances.tsv 4 && make grid_solve"
needs = ["build/pnr/6_final.def", "build/search_power/instances.tsv", "build/search_power/ir/VDD.current.csv",
         "build/search_power/ir/VSS.current.csv"]
command = "make current_density_grid"
says = "current_density: FAIL"
release = true
