# Physical design through placement

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk
FLOW_SCRIPT_DIR := $(FLOW_ROOT)/flow/scripts
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RUN ?= base
FLOW_ARGS ?=
FLOW_SDC ?= $(FLOW_ROOT)/flow/constraints/kilkee_zenc_flow.sdc
FLOW_RTL ?= $(FLOW_ROOT)/rtl
FLOW_CELL_LIST ?= $(FLOW_ROOT)/build/celllist/dont_use.txt
FLOW_HOME ?= /opt/orfs/flow

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kilkee_zenc/$(FLOW_RUN)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/kilkee_zenc/$(FLOW_RUN)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/kilkee_zenc/$(FLOW_RUN)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_RUN)

# Cell list
# The platform overwrites DONT_USE_CELLS from its own config.mk, so the list
# goes on the command line. DFFHQx4 has no scan twin; synthesis also keeps
# off the scan flops and clock gates, which only the scan swap and the RTL's
# own wrappers place.
FLOW_DONT_USE = $(shell awk '!/^\#/ && NF {print $$1}' $(FLOW_CELL_LIST)) DFFHQx4_ASAP7_75t_*
FLOW_DONT_USE_SYNTH = $(FLOW_DONT_USE) SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*

# ORFS call
# The call runs outside the including make's flags, so its command-line
# variables don't leak into ORFS.
FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
  $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_RUN) \
  NUM_CORES=8 SDC_FILE=$(FLOW_SDC) DESIGN_RTL_DIR=$(FLOW_RTL) $(FLOW_ARGS)

# Warning of a constraint that matches nothing
FLOW_UNMATCHED = '\[WARNING STA-[0-9]+\] .* not found\.$$'

# Stage inputs
FLOW_RTL_FILES = $(sort $(wildcard $(FLOW_RTL)/*.sv))
FLOW_SYNTH_INPUTS = $(FLOW_SDC) $(FLOW_CELL_LIST) $(FLOW_RTL_FILES) $(FLOW_SCRIPT_DIR)/synth.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha $(FLOW_SDC) \
  $(addprefix $(FLOW_SCRIPT_DIR)/,floorplan.tcl floorplan_plan.tcl pins.tcl scan_swap.tcl \
  macros.tcl tapcell.tcl pdn.tcl pdn_check.tcl)
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha $(FLOW_SDC) \
  $(addprefix $(FLOW_SCRIPT_DIR)/,scan_stitch.tcl resize_post.tcl floorplan_plan.tcl place_report.tcl)
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place.sha $(FLOW_SDC) \
  $(addprefix $(FLOW_SCRIPT_DIR)/,cts_pre.tcl cts_post.tcl clock_eco.tcl stage_report.tcl)
FLOW_GRT_INPUTS = $(FLOW_STAMPS)/cts.sha $(FLOW_SDC) \
  $(addprefix $(FLOW_SCRIPT_DIR)/,grt_pre.tcl grt_post.tcl clock_eco.tcl stage_report.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/grt.sha $(FLOW_SDC) $(FLOW_SCRIPT_DIR)/drt_pre.tcl \
  $(FLOW_SCRIPT_DIR)/drt_post.tcl

# Slew repair (margin in % of the limit) and hold buffers on short branches
# (ps) ahead of detailed routing (drt_pre.tcl). The settings go on the route
# stage's command line, so that the global-route stage's results, which hash
# config.mk's routing section, stay in place.
FLOW_ROUTE_ARGS = PRE_DETAIL_ROUTE_TCL=$(FLOW_SCRIPT_DIR)/drt_pre.tcl DRT_SLEW_MARGIN=35 \
  DRT_HOLD_MARGIN=12 DRT_HOLD_SETUP_FLOOR=60 DRT_HOLD_SETUP_FLOOR_LOW=30 DRT_HOLD_ROUNDS=40 DRT_HOLD_DEEP=30
FLOW_FINISH_INPUTS = $(FLOW_STAMPS)/route.sha $(FLOW_SDC) \
  $(addprefix $(FLOW_SCRIPT_DIR)/,final_pre.tcl)
FLOW_ECO_INPUTS = $(FLOW_STAMPS)/finish.sha $(FLOW_SDC) \
  $(FLOW_ROOT)/build/celllist/approved.txt \
  $(addprefix $(FLOW_SCRIPT_DIR)/,eco.tcl clock_eco.tcl stage_report.tcl final_pre.tcl)
FLOW_ECO_SETUP_INPUTS = $(FLOW_STAMPS)/eco.sha $(FLOW_SDC) \
  $(FLOW_ROOT)/build/celllist/approved.txt \
  $(addprefix $(FLOW_SCRIPT_DIR)/,eco_setup.tcl clock_eco.tcl final_pre.tcl)
FLOW_ECO_RESULTS = $(FLOW_RESULTS)_eco

# Stage run
# A stage runs again only when the hash of its inputs' contents, of the ORFS
# call and of the stage before it differs from the hash it last finished with.
# Each stage hashes config.mk down to the section of the stage after it, so a
# later stage's settings leave the earlier results in place.
# $(1) stage, $(2) inputs, $(3) result, $(4) ORFS targets, $(5) extra arguments,
# $(6) heading of the next stage's section in config.mk
define flow_stage
	@mkdir -p $(FLOW_WORK) $(FLOW_STAMPS) $(FLOW_LOGS)
	@for input in $(2); do test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; done
	@{ sha256sum $(2) | sed 's|  $(FLOW_ROOT)/|  |'; sed '/^# $(6)$$/q' $(FLOW_CONFIG); \
	  echo '$(subst $(FLOW_ROOT)/,,$(FLOW_ORFS) $(5))'; } | sha256sum | cut -d' ' -f1 > $(FLOW_STAMPS)/$(1).new
	@if cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sha && test -f $(3); then \
	  echo "$(1): inputs unchanged, $(notdir $(3)) kept"; rm -f $(FLOW_STAMPS)/$(1).new; \
	else \
	  echo "$(1): running, log in $(FLOW_LOGS)/$(1).log"; rm -f $(FLOW_STAMPS)/$(1).sha; \
	  $(FLOW_ORFS) $(5) $(4) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	  mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1).sha; echo "$(1): done"; \
	fi
endef

.PHONY: synth floorplan place cts grt route finish eco place_image route_image check_floorplan check_floorplan_faults flow_clean FORCE

synth: $(FLOW_STAMPS)/synth.sha
floorplan: $(FLOW_STAMPS)/floorplan.sha
place: $(FLOW_STAMPS)/place.sha
cts: $(FLOW_STAMPS)/cts.sha
grt: $(FLOW_STAMPS)/grt.sha
route: $(FLOW_STAMPS)/route.sha
finish: $(FLOW_STAMPS)/finish.sha
eco: $(FLOW_STAMPS)/eco_setup.sha

$(FLOW_STAMPS)/synth.sha: FORCE
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)",Floorplan)
	@test -f $(FLOW_LOGS)/1_synth.log || { echo "synth: no 1_synth.log to scan"; rm -f $@; exit 1; }
	@! grep -E $(FLOW_UNMATCHED) $(FLOW_LOGS)/1_synth.log || \
	  { echo "synth: the SDC names objects that do not exist"; rm -f $@; exit 1; }

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha FORCE
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan,DONT_USE_CELLS="$(FLOW_DONT_USE)",Placement)

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,do-place,DONT_USE_CELLS="$(FLOW_DONT_USE)",Clock tree)
	@test ! -f $(FLOW_REPORTS)/3_place_summary.txt || cat $(FLOW_REPORTS)/3_place_summary.txt

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FORCE
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,do-cts,DONT_USE_CELLS="$(FLOW_DONT_USE)",Routing)
	@cat $(FLOW_REPORTS)/4_cts_summary.txt

# Global routing is a stage of its own, so that its result is judged before
# the hours of detailed routing start.
$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts.sha FORCE
	$(call flow_stage,grt,$(FLOW_GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,do-5_1_grt,DONT_USE_CELLS="$(FLOW_DONT_USE)",Finish)
	@cat $(FLOW_REPORTS)/5_1_grt_summary.txt

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.sha FORCE
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ROUTE_ARGS),Finish)
	@cat $(FLOW_REPORTS)/5_2_route_summary.txt

$(FLOW_STAMPS)/finish.sha: $(FLOW_STAMPS)/route.sha FORCE
	$(call flow_stage,finish,$(FLOW_FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds,do-finish do-gds,DONT_USE_CELLS="$(FLOW_DONT_USE)",ECO)

# ECO on the routed database
# The ECO reads the finished layout, repairs slew, load, hold and port skew on
# extracted parasitics, reroutes the touched nets and writes a layout of its
# own. The setup ECO then swaps cells on the paths that still miss setup for
# faster ones of the same footprint, in a session of its own that neither
# places nor routes, and its layout goes to the final report and the GDS
# merge.
# ECO settings: the approved list for its hold swaps, and the floor in ps
# for the setup slack through a cell swapped for hold
FLOW_ECO_ARGS = ECO_APPROVED=$(FLOW_ROOT)/build/celllist/approved.txt ECO_HOLD_SWAP_SETUP_FLOOR=10

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/finish.sha FORCE
	@mkdir -p $(FLOW_ECO_RESULTS)
	@cmp -s $(FLOW_RESULTS)/6_final.odb $(FLOW_ECO_RESULTS)/6_eco_in.odb || \
	  rm -f $(FLOW_ECO_RESULTS)/6_eco_reroute.txt
	@cp $(FLOW_RESULTS)/6_final.odb $(FLOW_ECO_RESULTS)/6_eco_in.odb
	@cp $(FLOW_RESULTS)/6_final.sdc $(FLOW_ECO_RESULTS)/6_eco_in.sdc
	@cp $(FLOW_RESULTS)/6_final.spef $(FLOW_ECO_RESULTS)/6_eco_in.spef
	$(call flow_stage,eco,$(FLOW_ECO_INPUTS),$(FLOW_ECO_RESULTS)/6_eco_out.odb,run,DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=$(FLOW_RUN)_eco RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco $(FLOW_ECO_ARGS),End)
	@grep "^eco:" $(FLOW_WORK)/logs/asap7/kilkee_zenc/$(FLOW_RUN)_eco/6_eco.log

# Setup ECO settings (ps): endpoints under the margin are mended; hold through
# a swapped cell stays at or above the floor; at most the limit of swaps. The
# margin covers the 0.1 ps by which the ECO's extraction and sign-off's
# differed on release-01 (eco-03 and signoff-03 both read -3.5 ps at SS).
FLOW_ECO_SETUP_ARGS = ECO_SETUP_MARGIN=5 ECO_SETUP_HOLD_FLOOR=5 ECO_SETUP_SWAP_LIMIT=200 \
  ECO_SETUP_APPROVED=$(FLOW_ROOT)/build/celllist/approved.txt

$(FLOW_STAMPS)/eco_setup.sha: $(FLOW_STAMPS)/eco.sha FORCE
	$(call flow_stage,eco_setup,$(FLOW_ECO_SETUP_INPUTS),$(FLOW_ECO_RESULTS)/6_final.gds,run do-6_report do-gds,DONT_USE_CELLS="$(FLOW_DONT_USE)" FLOW_VARIANT=$(FLOW_RUN)_eco RUN_SCRIPT=$(FLOW_SCRIPT_DIR)/eco_setup.tcl RUN_LOG_NAME_STEM=6_eco_setup $(FLOW_ECO_SETUP_ARGS),End)
	@grep "^eco_setup:" $(FLOW_WORK)/logs/asap7/kilkee_zenc/$(FLOW_RUN)_eco/6_eco_setup.log

# Floorplan and scan check on the placed database
check_floorplan: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	  openroad -exit -no_splash -no_init -threads 8 $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Picture of the placed design
FLOW_IMAGE ?= $(FLOW_ROOT)/runs/$(FLOW_RUN)_place.png
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_256x32.lef fakeregfile_64x64.lef)

place_image: $(FLOW_RESULTS)/3_place.odb
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/3_place.def' > $(FLOW_WORK)/write_def.tcl
	openroad -exit -no_splash -no_init -threads 8 $(FLOW_WORK)/write_def.tcl > $(FLOW_LOGS)/place_image.log 2>&1
	klayout -zz -r $(FLOW_SCRIPT_DIR)/layout_image.py -rd def_file=$(FLOW_RESULTS)/3_place.def \
	  -rd lef_files="$(FLOW_LEFS)" -rd image=$(FLOW_IMAGE) -rd width=800

# Picture of the final layout
ROUTE_IMAGE ?= $(FLOW_ROOT)/runs/route_final.png

route_image: $(FLOW_ECO_RESULTS)/6_final.gds
	klayout -zz -r $(FLOW_SCRIPT_DIR)/gds_image.py -rd gds_file=$(FLOW_ECO_RESULTS)/6_final.gds \
	  -rd image=$(ROUTE_IMAGE) -rd width=1000

# Check that the floorplan check fails on each planted fault
check_floorplan_faults: place
	@mkdir -p $(FLOW_WORK)/faults
	@for fault in macro pin chain layer; do \
	  echo "check_floorplan_faults: planting a $$fault fault"; \
	  FAULT=$$fault FAULT_IN=$(FLOW_RESULTS)/3_place.odb FAULT_OUT=$(FLOW_WORK)/faults/$$fault.odb \
	    openroad -exit -no_splash -no_init -threads 8 $(FLOW_ROOT)/tests/faults/floorplan_fault.tcl \
	    > $(FLOW_WORK)/faults/$$fault.log 2>&1 || { tail $(FLOW_WORK)/faults/$$fault.log; exit 1; }; \
	  if CHECK_DB=$(FLOW_WORK)/faults/$$fault.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	    openroad -exit -no_splash -no_init -threads 8 $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	    > $(FLOW_WORK)/faults/$$fault.check.log 2>&1; then \
	    echo "check_floorplan_faults: the check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL" $(FLOW_WORK)/faults/$$fault.check.log; \
	done
	@echo "check_floorplan_faults: planting a constraint fault"
	@FAULT_IN=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_splash -no_init -threads 8 \
	  $(FLOW_ROOT)/tests/faults/sdc_fault.tcl > $(FLOW_WORK)/faults/sdc.log 2>&1
	@grep -E $(FLOW_UNMATCHED) $(FLOW_WORK)/faults/sdc.log || \
	  { echo "check_floorplan_faults: the constraint scan missed the fault"; exit 1; }
	@echo "check_floorplan_faults: the checks failed on every fault"

flow_clean:
	rm -rf $(FLOW_WORK)/results/asap7/kilkee_zenc/$(FLOW_RUN) $(FLOW_LOGS) $(FLOW_REPORTS) \
	  $(FLOW_WORK)/objects/asap7/kilkee_zenc/$(FLOW_RUN) $(FLOW_STAMPS)
