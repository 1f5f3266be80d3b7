include tools/tools.mk
include flow/Makefile.flow

SIGNOFF_CONFIG := signoff/ssl_chip.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci model_test cases cases_check function early signoff

all: place

# reference model and the bench's cases
model_test:
	python3 model/test_model.py

cases:
	python3 model/cases.py

cases_check:
	rm -rf build/cases_check
	python3 model/cases.py build/cases_check > /dev/null
	diff -r -q build/cases_check tests/cases

# sign-off checks that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

# constraints and taps on the placed design
early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PNR_DIR)/3_place.def --out build/signoff/early

# what every landing must pass
ci: tools_check model_test cases_check function place equivalence early floorplan_check

# the whole sign-off, on the routed design
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
