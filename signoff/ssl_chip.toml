include = ["signoff/ssl_chip.limits.toml", "signoff/ssl_chip.sources.toml", "signoff/ssl_chip.common.toml"]
design = "design.json"

# the kit's maximal deck runs flat on one thread over the whole die: 6,934 s on release 2.0.1's GDS, and over the
# 180-minute time-out on release 2.0.2's beside a release run, so every time-out is doubled
patience = 2

# release 2.0.1's own targets: the spare cells add leakage alone, so the core's power on the workload run stays
# within 2% of release 2.0's 33.18 mW; pad power and the routed logic cells, spares included, keep release 2.0's bars
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 33.84

[[goal]]
figure = "pad_power_mw"
max = 67.16

[[goal]]
figure = "cell_area_um2"
max = 963000

# the clock gate monitor binds to the kit's gate cells, which the main bench may not reach into, so it runs
# here on RTL alone: memory BIST with a short scan mode entry, a hop followed by one in test mode, and resets
# during capture, in which no gate may open
[[extra_bench]]
top = "ssl_tb"
files = ["tb/ssl_tb_pkg.sv", "tb/spi_master.sv", "tb/jtag_driver.sv", "tb/pdm_mics.sv", "tb/tdm_receiver.sv",
         "tb/ssl_tb.sv", "tb/clock_gate_monitor.sv"]
plusargs = ["+test=jtag +clock_gates", "+test=tone +hops=1 +clock_gates", "+test=reset_core +clock_gates"]

# the layout folder; -D layout=NAME judges a saved copy
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/ssl_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the rtl check's reader numbers the elements of an unpacked array from its top bit, so that by name it pairs
# element j of these one-bit arrays with element 7 - j (pending_q) or 3 - j (the port flags) of the netlist
[[retimed]]
registers = ["u_core.u_samples.pending_q", "u_core.u_samples.port_write_q", "u_core.u_samples.port_enable_q"]
reason = "nothing moves these registers, but the rtl check pairs their elements in reverse order by name; listed, they are paired by their behaviour and proved, with the rest of the sample store"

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

# one delay cell, on a leaf or at the root of a gated branch, can stay within the skew limit at the fast corner, so
# this fault puts two in series on one branch of the tree
[[fault]]
name = "clock_branch_delay_cell"
build = "python3 tests/cases/faults/clock_delay_cell.py branch build/pnr/6_final.def"
needs = ["build/pnr/6_final.def"]
command = "make clock_insertion_fast"
says = "clock_tree: fast FAIL skew"

# a spare flop whose clock or scan enable leaves its tie net is an ordinary flop, and off the chains it must fail
[[fault]]
name = "spare_flop_clock"
build = "python3 tests/cases/faults/spare_flop.py clock build/pnr/6_final.def"
needs = ["build/pnr/6_final.def"]
command = "python3 checks/floorplan_check.py build/pnr/6_final.def"
says = "floorplan_check: FAIL scan chains"

[[fault]]
name = "spare_flop_scan_enable"
build = "python3 tests/cases/faults/spare_flop.py scan_enable build/pnr/6_final.def"
needs = ["build/pnr/6_final.def"]
command = "python3 checks/floorplan_check.py build/pnr/6_final.def"
says = "floorplan_check: FAIL scan chains"

# an island moved beside the notch has no clock leaf within reach
[[fault]]
name = "spare_island_far"
build = "python3 tests/cases/faults/spare_island_far.py build/pnr/6_final.def"
needs = ["build/pnr/6_final.def"]
command = "make spare_islands"
says = "spare_islands: FAIL spare_00 has no reserved leaf"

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

# the grid is solved again at eight times the search's power, about ten minutes each; four times, enough on release
# 1.1's layout, left release 2.0's search window at 1.65% of drop and 51% of the current limit, within both bounds
[[fault]]
name = "search_load_ir"
build = "python3 tests/cases/faults/heavier_load.py build/search_power/instances.tsv 8 && make grid_solve"
needs = ["build/pnr/6_final.def", "build/search_power/instances.tsv", "build/search_power/ir/VDD.voltage.csv",
         "build/search_power/ir/VSS.voltage.csv"]
command = "make ir_grid"
says = "ir_scaled: FAIL VDD"
release = true

[[fault]]
name = "search_load_current_density"
build = "python3 tests/cases/faults/heavier_load.py build/search_power/instances.tsv 8 && make grid_solve"
needs = ["build/pnr/6_final.def", "build/search_power/instances.tsv", "build/search_power/ir/VDD.current.csv",
         "build/search_power/ir/VSS.current.csv"]
command = "make current_density_grid"
says = "current_density: FAIL"
release = true

# the same at six times the power of the memory bist window, because at four times it current density reached only
# 63% (VDD) and 67% (VSS) of the limit, too near it to stay caught on a layout that draws a little less
[[fault]]
name = "bist_load_ir"
build = "python3 tests/cases/faults/heavier_load.py build/bist_power/instances.tsv 6 && make grid_solve GRID_DIR=build/bist_power/ir GRID_INSTANCES=build/bist_power/instances.tsv"
needs = ["build/pnr/6_final.def", "build/bist_power/instances.tsv", "build/bist_power/ir/VDD.voltage.csv",
         "build/bist_power/ir/VSS.voltage.csv"]
command = "make ir_grid GRID_DIR=build/bist_power/ir GRID_INSTANCES=build/bist_power/instances.tsv"
says = "ir_scaled: FAIL VDD"
release = true

[[fault]]
name = "bist_load_current_density"
build = "python3 tests/cases/faults/heavier_load.py build/bist_power/instances.tsv 6 && make grid_solve GRID_DIR=build/bist_power/ir GRID_INSTANCES=build/bist_power/instances.tsv"
needs = ["build/pnr/6_final.def", "build/bist_power/instances.tsv", "build/bist_power/ir/VDD.current.csv",
         "build/bist_power/ir/VSS.current.csv"]
command = "make current_density_grid GRID_DIR=build/bist_power/ir"
says = "current_density: FAIL"
release = true
