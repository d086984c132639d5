# Kilkee-ZENC

PYTHON ?= python3
SIGNOFF_CONFIG = signoff/kilkee_zenc.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk

.PHONY: all test ci model_test cases_check cell_checks xcheck bench bench_quick celllist early signoff tables

all: test

# Cell list
celllist: build/celllist/dont_use.txt

build/celllist/dont_use.txt: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py

# Generated sources
tables:
	$(PYTHON) model/gen_tables.py rtl/zenc_tables_pkg.sv

# Model and own checks
model_test:
	$(PYTHON) tests/run_model_tests.py
	$(PYTHON) model/zenc_cycles.py

cases_check:
	$(PYTHON) model/gen_cases.py --check

# Cell-list script and database check on good and bad inputs
cell_checks: celllist
	bash tests/run_cell_checks.sh

# Four-state reset check, and its failing case
xcheck:
	bash scripts/check_xprop.sh
	bash scripts/check_xprop.sh --self-test

# Testbench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bench

bench_quick:
	bash tests/run_bench.sh

test: model_test cases_check cell_checks xcheck bench

# Flow through placement, held to the floorplan and to the constraints
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: test celllist place check_floorplan early
