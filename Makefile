include tools/tools.mk
include flow/Makefile.flow
include checks/Makefile.checks
include checks/Makefile.power

SIGNOFF_CONFIG := signoff/ssl_chip.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci model_test cases cases_check function early signoff unit_corr placed_equivalence final_equivalence runs_picture pad_list power_sources handoff release
.PHONY: own_checks power_breakdown

all: place

# reference model and the bench's cases
model_test:
	python3 model/test_model.py

cases:
	python3 model/cases.py

cases_check:
	rm -rf build/cases_check
	python3 model/cases.py build/cases_check > /dev/null
	diff -r -q -x faults build/cases_check tests/cases

# sign-off checks that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed design
early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/3_place.def --out build/signoff/early

# the placed netlist, scan included, against the RTL
placed_equivalence: place
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/3_place.v EQ_SCAN=1

# the final netlist, with the clock tree, hold repair, the ECO stage and scan, against the RTL, scan held off;
# it takes the netlist as it stands, so that sign-off's faults can plant a changed gate in a copy
FINAL_EQ_NETLIST ?= $(PNR_DIR)/6_final.v

final_equivalence:
	@test -f $(FINAL_EQ_NETLIST) || { echo "$(FINAL_EQ_NETLIST) is missing"; exit 1; }
	$(MAKE) --no-print-directory equivalence -o $(FINAL_EQ_NETLIST) EQ_NETLIST=$(FINAL_EQ_NETLIST) EQ_SCAN=1 \
		EQ_DIR=build/equivalence_final

# what every landing must pass
ci: tools_check model_test cases_check unit_corr unit_tdm function place placed_equivalence early floorplan_check

# the project's own checks of what sign-off does not judge
own_checks:
	status=0; \
	$(MAKE) floorplan_check FLOORPLAN_CHECK_DEF=$(PNR_DIR)/6_final.def || status=1; \
	$(MAKE) scan_shift SCAN_SHIFT_NETLIST=$(PNR_DIR)/6_final.v || status=1; \
	$(MAKE) xprop bist_jtag || status=1; \
	$(MAKE) final_equivalence || status=1; \
	$(MAKE) eco_sweep_trial || status=1; \
	$(MAKE) power_checks || status=1; \
	exit $$status

# the layout, the own checks, then the whole sign-off
# the own checks come first because the sign-off's faults are planted in their built inputs
# every step runs, and the target fails if any of them failed
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := build/signoff/ssl_chip.log
OWN_CHECK_LOG := build/own_checks.log

# the steps call make through a variable, because make -n runs every line that names make itself, and this one
# would then start the sign-off
SIGNOFF_STEP = $(MAKE) --no-print-directory

signoff: gds
	status=0; \
	mkdir -p build/signoff; \
	echo "signoff: own checks, output in $(OWN_CHECK_LOG)"; \
	$(SIGNOFF_STEP) own_checks > $(OWN_CHECK_LOG) 2>&1 || status=1; \
	cat $(OWN_CHECK_LOG); \
	echo "signoff: $(SIGNOFF_CONFIG), output in $(SIGNOFF_LOG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# the release run: the same at the release bars, then the hand-off package
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# the sign-off power table summed by unit and by kind: macros, clock tree, gated and ungated flip-flops,
# combinational logic, and the bin row from the phase macros through the pair select to the lanes
POWER_RUN_DIR ?= build/signoff/ssl_chip
POWER_NETLIST ?= $(PNR_DIR)/6_final.v

power_breakdown:
	@test -f $(POWER_RUN_DIR)/power/instances.tsv || { echo "$(POWER_RUN_DIR)/power/instances.tsv is missing"; exit 1; }
	cd checks && python3 power_breakdown.py --instances $(CURDIR)/$(POWER_RUN_DIR)/power/instances.tsv \
		--netlist $(CURDIR)/$(POWER_NETLIST) --table $(CURDIR)/$(POWER_RUN_DIR)/power/breakdown.tsv

# unit bench of the correlation path at every slot count and accepted lane count, lane valid bits included;
# the 25 models build and run four at a time
UNIT_CORR_DIR := build/unit_corr_bench
UNIT_CORR_RTL := rtl/phase_store.sv rtl/corr_engine.sv rtl/corr_lane.sv rtl/plane_update.sv rtl/peak_search.sv rtl/clock_gate.sv
UNIT_CORR_SLOTS := 1 2 3 4 5
UNIT_CORR_LANES := 4 5 6 7 8

unit_corr:
	rm -rf $(UNIT_CORR_DIR)
	mkdir -p $(UNIT_CORR_DIR)/vectors
	python3 tb/unit/corr/reference.py $(UNIT_CORR_DIR) > $(UNIT_CORR_DIR)/reference.log
	echo tb/unit/corr/tb_corr.sv tb/unit/corr/clock_gate_cell.sv $(UNIT_CORR_RTL) > $(UNIT_CORR_DIR)/sources.f
	sh tb/unit/corr/bench.sh $(UNIT_CORR_DIR) || { tail -n 20 $(UNIT_CORR_DIR)/build_runtime.log; exit 1; }
	for slots in $(UNIT_CORR_SLOTS); do for lanes in $(UNIT_CORR_LANES); do echo $$slots $$lanes; done; done \
		| xargs -P 4 -n 2 sh tb/unit/corr/bench.sh $(UNIT_CORR_DIR)
	status=0; \
	for slots in $(UNIT_CORR_SLOTS); do for lanes in $(UNIT_CORR_LANES); do \
		log=$(UNIT_CORR_DIR)/run_$${slots}_$${lanes}.log; \
		grep "^SLOTS" $$log || tail -n 20 $$log; \
		grep -q "^SLOTS $$slots LANES $$lanes: [0-9]* checks, 0 errors" $$log || { grep -m 2 "^ERROR" $$log; status=1; }; \
	done; done; \
	exit $$status

# unit bench of the TDM transmitter and the clock divider, with TDM_EN writes and memory BIST starts at every
# bit-clock phase
UNIT_TDM_DIR := build/unit_tdm_bench
UNIT_TDM_RTL := rtl/tdm_tx.sv rtl/clk_rst.sv rtl/clock_gate.sv rtl/sync_bit.sv

.PHONY: unit_tdm
unit_tdm:
	rm -rf $(UNIT_TDM_DIR)
	mkdir -p $(UNIT_TDM_DIR)
	echo tb/unit/tdm/tb_tdm.sv tb/unit/corr/clock_gate_cell.sv $(UNIT_TDM_RTL) > $(UNIT_TDM_DIR)/sources.f
	sh tb/unit/tdm/bench.sh $(UNIT_TDM_DIR) || { cat $(UNIT_TDM_DIR)/run.log; exit 1; }
	log=$(UNIT_TDM_DIR)/run.log; \
	grep -m 20 "^ERROR" $$log; \
	grep "^TDM: [0-9]* checks" $$log || { tail -n 20 $$log; echo "TDM: the run did not reach its end"; exit 1; }; \
	grep -q "^TDM: [0-9]* checks, 0 errors" $$log && grep -q "^exit status 0" $$log

# the small layout picture kept in runs/
runs_picture: $(PNR_DIR)/6_final.png
	convert $(PNR_DIR)/6_final.png -resize 480x480 -colors 64 runs/routed.png

# the pad list and pin order, generated from the floorplan
pad_list: $(PNR_DIR)/1_floorplan.def
	python3 flow/pad_list.py flow/settings.tcl $(PNR_DIR)/1_floorplan.def doc/pads.rst

# where the supply pads feed the grid, for the sign-off's IR drop
power_sources: $(PNR_DIR)/6_final.def
	python3 flow/power_sources.py $(PNR_DIR)/6_final.def $(POWER_LEF_DIR)/sg13g2_io.lef signoff/ssl_chip.sources.toml

# the hand-off package: the views, then the reports of the same layout beside them, in that order because
# views clears its folder
handoff: views
	$(MAKE) --no-print-directory handoff_reports
