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
