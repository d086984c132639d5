# Kilkee-ZENC

PYTHON ?= python3
SIGNOFF_CONFIG = signoff/kilkee_zenc.toml
SIGNOFF_JOBS ?= 8
# Extra flags for the whole sign-off run of make signoff, e.g. SIGNOFF_FLAGS=--record for the
# closing run, whose figures then go into runs/signoff.csv to be committed
SIGNOFF_FLAGS ?=

include flow/flow.mk

.PHONY: place_repair rtl_replay all test ci model_test cases_check cell_checks xcheck lanes_check latency_check two_lanes bench bench_quick coverage celllist early signoff views tables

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

# Lane-count check, and its failing case
lanes_check:
	bash scripts/check_lanes.sh

# Latency bound of the bench on a lane that stalls
latency_check:
	bash tests/run_fault_bench.sh tests/faults/lane_stall.patch modes

# Testbench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bench

bench_quick:
	bash tests/run_bench.sh

# Bench at two Huffman lanes, which sign-off's bench does not build
two_lanes:
	bash tests/run_bench.sh lanes_two

# Line and branch coverage of the bench
coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

test: model_test cases_check cell_checks xcheck lanes_check latency_check two_lanes bench

# Setup repair on the placed database, judged with the functional constraints
place_repair: place
	REPAIR_IN=$(FLOW_RESULTS)/3_place.odb REPAIR_OUT=$(FLOW_RESULTS)/3_6_place_repaired.odb \
	  REPAIR_SDC=flow/constraints/kilkee_zenc_func.sdc REPAIR_DONT_USE=$(FLOW_CELL_LIST) \
	  openroad -exit -no_splash -no_init -threads 8 flow/scripts/place_repair.tcl \
	  > $(FLOW_LOGS)/3_6_place_repair.log 2>&1
	grep -A2 "^place_repair" $(FLOW_LOGS)/3_6_place_repair.log

# Flow through placement, held to the floorplan and to the constraints
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: test coverage celllist place check_floorplan early

# RTL and synthesized netlist in lock step over the bench's runs
# It stands in for the sign-off RTL comparison where that check pairs merged
# and recoded registers wrongly; give REPLAY_POINTS the check's points.txt.
rtl_replay:
	bash scripts/rtl_replay.sh modes workload reset_core decline overflow backpressure reset_apb reset_hist apb backtoback paced

# Hand-off views of the final layout
# Each corner's timing model and each mode's SDC comes from an openroad
# session of its own. The pin table of the integration notes is written from
# the same layout. Give FINAL_DB and an empty VIEW_STAGE to take the views of
# another finished layout; its SPEF and GDS are found beside it.
VIEW_DIR = build/views
VIEW_WORK = build/flow/views
VIEW_STAGE = eco
VIEW_DB = $(FINAL_DB)
VIEW_SPEF = $(basename $(FINAL_DB)).spef
VIEW_GDS = $(basename $(FINAL_DB)).gds
VIEW_SDC_DIR = flow/constraints
VIEW_STEPS = slow fast func shift capture
VIEW_PIN_TABLE = doc/integration_pins.inc

# Each view and a line that its writer always puts in it
VIEW_FILES = kilkee_zenc.gds:kilkee_zenc \
  kilkee_zenc.lef:'^MACRO kilkee_zenc' \
  kilkee_zenc_slow.lib:'^library (kilkee_zenc_slow)' \
  kilkee_zenc_fast.lib:'^library (kilkee_zenc_fast)' \
  kilkee_zenc.v:'^module kilkee_zenc' \
  kilkee_zenc.spef:'^\*DESIGN "kilkee_zenc"' \
  kilkee_zenc_func.sdc:'^create_clock -name clk ' \
  kilkee_zenc_shift.sdc:'^create_clock -name clk ' \
  kilkee_zenc_capture.sdc:'^create_clock -name clk '

views: $(VIEW_STAGE)
	@for input in $(VIEW_DB) $(VIEW_SPEF) $(VIEW_GDS); do \
	  test -s $$input || { echo "views: missing or empty input $$input"; exit 1; }; \
	done
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	@for step in $(VIEW_STEPS); do \
	  echo "views: $$step session, log in $(VIEW_WORK)/$$step.log"; \
	  VIEW_STEP=$$step VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC_DIR=$(VIEW_SDC_DIR) \
	    VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -no_init -threads 4 flow/scripts/views.tcl \
	    > $(VIEW_WORK)/$$step.log 2>&1 || { tail -20 $(VIEW_WORK)/$$step.log; exit 1; }; \
	  grep "^views:" $(VIEW_WORK)/$$step.log; \
	done
	@echo "views: pin table session, log in $(VIEW_WORK)/pins.log"
	@PIN_DB=$(VIEW_DB) PIN_TABLE=$(VIEW_PIN_TABLE) openroad -exit -no_splash -no_init -threads 4 \
	  flow/scripts/pin_table.tcl > $(VIEW_WORK)/pins.log 2>&1 || { tail -20 $(VIEW_WORK)/pins.log; exit 1; }
	@grep "^pin_table:" $(VIEW_WORK)/pins.log
	@echo "views: copying the GDS and the SPEF"
	@cp $(VIEW_GDS) $(VIEW_DIR)/kilkee_zenc.gds
	@cp $(VIEW_SPEF) $(VIEW_DIR)/kilkee_zenc.spef
	@status=0; \
	for entry in $(VIEW_FILES); do \
	  view=$(VIEW_DIR)/$${entry%%:*}; pattern=$${entry#*:}; \
	  if ! test -s $$view; then \
	    echo "views: FAIL $$view is missing or empty"; status=1; continue; \
	  fi; \
	  line=$$(grep -a -m1 -o -e "$$pattern[[:print:]]*" $$view | cut -c1-60); \
	  if test -z "$$line"; then \
	    echo "views: FAIL $$view has no line matching $$pattern"; status=1; continue; \
	  fi; \
	  printf 'views: %-44s %10s bytes  %s\n' $$view $$(stat -c %s $$view) "$$line"; \
	done; \
	if test $$status -ne 0; then echo "views: FAIL"; exit 1; fi; \
	echo "views: all views written to $(VIEW_DIR)"

# Sign-off from a clean checkout
# The flow runs to GDS and the ECO, then the project's own checks on the routed database,
# and the sign-off command in every mode beside them (the own checks take about 9
# minutes, far less than the sign-off command). Each step runs even when one
# before it fails, and the target fails if any did.
FINAL_DB = $(FLOW_ECO_RESULTS)/6_final.odb
SIGNOFF_OUT = build/signoff/full

# The ECO runs again, at most twice more, when it stopped on a pin without an
# access point and named that pin's net for the next run (flow/scripts/eco.tcl).
ECO_REROUTE_FILE = $(FLOW_ECO_RESULTS)/6_eco_reroute.txt

signoff: celllist
	@for attempt in 1 2 3; do \
	  before=$$(cat $(ECO_REROUTE_FILE) 2>/dev/null | wc -l); \
	  $(MAKE) --no-print-directory eco && break; \
	  after=$$(cat $(ECO_REROUTE_FILE) 2>/dev/null | wc -l); \
	  if [ $$attempt -eq 3 ] || [ $$after -le $$before ]; then echo "signoff: the ECO failed"; exit 1; fi; \
	  echo "signoff: the ECO named $$((after - before)) more nets to route again; running it again"; \
	done
	@mkdir -p build/flow build/scan; \
	( status=0; \
	  echo "signoff: approved cells and SLVT share on the routed database"; \
	  CHECK_DB=$(FINAL_DB) openroad -exit -no_splash -no_init -threads 2 scripts/check_cells.tcl \
	    > build/flow/check_cells_final.log 2>&1 || status=1; \
	  grep -E "^(FAIL|SLVT|CELL CHECK)" build/flow/check_cells_final.log; \
	  echo "signoff: floorplan targets on the routed database"; \
	  CHECK_DB=$(FINAL_DB) FLOW_CONFIG=$(FLOW_CONFIG) openroad -exit -no_splash -no_init -threads 2 \
	    scripts/check_floorplan.tcl > build/flow/check_floorplan_final.log 2>&1 || status=1; \
	  grep -E "^(FAIL|OPEN|check_floorplan)" build/flow/check_floorplan_final.log; \
	  echo "signoff: scan shift through every chain"; \
	  bash scripts/check_scan.sh $(FINAL_DB) build/scan/final || status=1; \
	  echo "signoff: four-state reset check"; \
	  bash scripts/check_xprop.sh || status=1; \
	  echo "own checks: exit $$status" ) > build/flow/own_checks_final.log 2>&1 & \
	own=$$!; status=0; \
	echo "signoff: the project's own checks run beside the sign-off command, log in build/flow/own_checks_final.log"; \
	echo "signoff: sign-off command in every mode"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	wait $$own || status=1; \
	cat build/flow/own_checks_final.log; \
	grep -q "^own checks: exit 0$$" build/flow/own_checks_final.log || status=1; \
	exit $$status
