include = ["signoff/ssl_chip.limits.toml", "signoff/ssl_chip.sources.toml", "signoff/ssl_chip.common.toml"]
design = "$eco/src/design.json"

# the clock gate monitor runs on the patched RTL, as in the frozen design
[[extra_bench]]
top = "ssl_tb"
files = ["$eco/src/tb/ssl_tb_pkg.sv", "$eco/src/tb/spi_master.sv", "$eco/src/tb/jtag_driver.sv",
         "$eco/src/tb/pdm_mics.sv", "$eco/src/tb/tdm_receiver.sv", "$eco/src/tb/ssl_tb.sv",
         "$eco/src/tb/clock_gate_monitor.sv"]
plusargs = ["+test=jtag +clock_gates", "+test=tone +hops=1 +clock_gates"]

# the patched copy and the ECO's layout folder
[vars]
eco = "build/eco1"
layout = "build/eco1/pnr"

[files]
synth = "$eco/synth/ssl_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[retimed]]
registers = ["u_core.u_samples.*", "u_core.sh*"]
reason = "synthesis joins the sample store's four SRAM request registers, which hold equal values from reset on, and the flags that follow them; the equivalence checker proves the placed netlist equal to the RTL with registers free"

# the ECO against the signed-off release 1.0.1 database
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_68477_", "u_core.u_regs.voice_done$_DFF_PP0_", "u_core.u_regs.irq_voice$_DFF_PP0_"]
reason = "_68477_ formed the release 1.0 next state of irq and drives nothing once the patch feeds irq, so it is removed; the two new registers are new sinks of the clk_in tree, on leaves that had room under the fanout limit"

# the ECO's own bounds, twice the estimate from the patch count and the trial route (ECO document, Estimate)
[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# the kit's main rules, density and extra rules on every whole run, as in the frozen design
[decks]
extra_rules = true

# faults of the ECO's checks
# a start cell moved in a copy of the ECO layout must break the frozen placement
[[fault]]
name = "eco_moved_start_cell"
build = "python3 tests/cases/faults/moved_cell.py build/eco1/pnr/6_final.def"
needs = ["build/eco1/pnr/6_final.def", "build/pnr/6_final.def"]
fails = "frozen:placement"

# the equivalence proof of the ECO netlist against the patched RTL must fail on one changed gate
[[fault]]
name = "eco_netlist_gate"
build = "python3 tests/cases/faults/netlist_gate.py build/eco1/pnr/6_final.v"
needs = ["build/eco1/pnr/6_final.v", "build/eco1/synth/stages/*", "build/eco1/synth/sg13g2_io_slow_1p08V_3p0V_125C.lib",
         "build/eco1/synth/ssl_chip.v"]
command = "make eco_final_equivalence"
says = "equivalence: FAIL build/eco1/pnr/6_final.v differs from the RTL"

# a plain flop on a clk_in leaf, off the chains, must break the floorplan check's chain count
[[fault]]
name = "eco_unchained_flop"
build = "python3 tests/cases/faults/unchained_flop.py plain build/eco1/pnr/6_final.def"
needs = ["build/eco1/pnr/6_final.def"]
command = "make eco_floorplan_check"
says = "floorplan_check: FAIL scan chains"
