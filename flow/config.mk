# Kilkee-ZENC flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Design
export DESIGN_NAME = kilkee_zenc
export DESIGN_NICKNAME = kilkee_zenc
export PLATFORM = asap7

export DESIGN_RTL_DIR ?= $(PROJECT_ROOT)/rtl
DESIGN_RTL_LAST = $(DESIGN_RTL_DIR)/kilkee_zenc.sv
DESIGN_RTL_FIRST = $(DESIGN_RTL_DIR)/zenc_pkg.sv
export VERILOG_FILES = $(DESIGN_RTL_FIRST) \
  $(filter-out $(DESIGN_RTL_FIRST) $(DESIGN_RTL_LAST),$(sort $(wildcard $(DESIGN_RTL_DIR)/*.sv))) \
  $(DESIGN_RTL_LAST)
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/kilkee_zenc_flow.sdc

# Macros
DESIGN_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners and threshold voltages
# The first flavour gives the flops, ties and clock buffers. The cell list
# bars SLVT flops, latches, clock gates and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threads
export NUM_CORES = 8

# Synthesis
# DONT_USE_CELLS comes on make's command line (flow.mk), because the platform
# overwrites any value set here.
export SYNTH_HDL_FRONTEND = slang
# -nofsm keeps each state register in the RTL's encoding: recoded to one hot,
# the FSE description writers' two-bit phase became four flops that the
# sign-off RTL comparison paired by name with the RTL's two bits.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl

# Floorplan
# The core is sized by PRE_FLOORPLAN_TCL from the synthesized netlist, with
# the flops counted as their scan twins.
export CORE_TARGET_UTILIZATION = 52
export CORE_TARGET_ASPECT = 1.4
export CORE_EDGE_MARGIN = 1.08
# Core of the outline fixed at RTL freeze (commit 04d7fe8)
export FROZEN_CORE_SIZE = 263.682 188.460
export SCAN_EXCLUDE_PATTERNS = *reset_sync*
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl
export SETUP_SLACK_MARGIN = 20
# Skip the floorplan's repair_timing, which only resizes on unplaced wires
# and made no progress on the deep paths; remove the synthesis buffers instead.
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPORT_METRICS = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The timing-driven placer's first repair_design pass, run while the cells
# still overlap, made no progress in over 20 minutes on this netlist, so the
# placer runs without it and the resize step repairs the spread placement.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export SCAN_CHAINS_CLK = 16
export SCAN_CHAINS_APB = 1
export SCAN_CHAIN_LIMIT = 1500
export SCAN_SYNC_PATTERNS = *sync_stage1*
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Buffers that drive a farther macro's branch from a nearer macro's pin net
# move in front of the nearer macro's pins before the detailed placement
# (resize_post.tcl), so that the cells on a macro's pins sit on the side
# its pins face.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
# Repair slew and load against limits cut by the wire estimates' error.
# On route-02 the 33 pins over the slew limit read 6 to 25% lower on
# placement estimates than on the extracted parasitics.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# Clock tree
# LVT buffers only. The constraints are read again after the tree, since the
# port budgets count from the mean clock arrival, and timing is repaired then.
export FLOW_SCRIPT_DIR = $(FLOW_SCRIPTS)
export FLOW_SDC_PATH = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
# A clock net with a flop further than this from its driver, in um, has the
# driver moved to the middle of its loads after the tree (cts_post.tcl): the
# one leaf of closure pass 2 with a flop beyond 60 um missed the clock slew
# limit at TT (signoff-06, slewprobe-01)
export CTS_LEAF_SPAN_LIMIT = 55
# A leaf of flops alone still reaching more than this, in um, after the move
# is split in two (cts_post.tcl): on closure pass 7 a moved leaf 47.5 um from
# its furthest flop read 61.3 ps at TT on the extraction (signoff-14); the
# other two moved leaves reached 52.1 and 40.8 um.
export CTS_LEAF_SPLIT_LIMIT = 35
# Clock gates whose own flops' mean reads more than the limit before the
# mean of all flops, in ps on estimates, get buffers in front until no more
# than the target before it; those more than the late limit after it are fed
# from higher in the tree (clock_eco.tcl). On the tree that closure pass 8
# builds from place-21, before the completion steps, u_input's copy gate
# read -110.4 ps with 1,210 flops, 16 more gates -52 to -112 ps, and 22 lane
# half-word and histogram-bin gates +54 to +83 ps behind the tree builder's
# delay strings. With these settings and the memory taps the completion
# steps left the port registers -43.4 to +40.7 ps from the mean of all flops
# and needed 2 early-port buffers; the steps of closure pass 7 left -41.3 to
# +56.7 ps after 118 (ctsprobe-01).
export CTS_GATE_EARLY_LIMIT = 50
export CTS_GATE_EARLY_TARGET = 25
export CTS_GATE_LATE_LIMIT = 50
export SKIP_CTS_REPAIR_TIMING = 1
# Port registers later than this after their mean on estimates get a branch
# of their own after the tree. Sign-off allows 62.5 ps; on finish-05 the
# registers' offsets read up to 25.3 ps later on extraction than on the
# flow's estimates, and the latest ones had drifted up to 9.4 ps past the
# tree stage's limit of 50 by the end of routing (scripts/clock_probe.tcl),
# so the limit leaves room for both.
export CTS_PORT_SKEW_LIMIT = 25
# Port registers earlier than this before their mean on estimates, in ps,
# move behind buffers on their own leaves after the tree, and stay on the
# move until no more than the target before it (clock_eco.tcl). On the tree
# of closure pass 5 the estimates put the scan chain's head on the histogram
# copies' gated tree 93.9 ps early (sign-off: 90.7 at SS, signoff-11), two
# more registers 61.5 and 47.2 ps early, and the 248 literal-queue registers
# on their gated trees 30 to 40 ps early (sign-off: up to 56.2). With a
# limit of 30 on that tree the step moved 423 registers in six rounds and
# the mean 34 ps with them, still not settled; with 45 it moves the outliers
# alone and the mean stays.
export CTS_EARLY_PORT_LIMIT = 45
export CTS_EARLY_PORT_TARGET = 20
# Lateness of a new port branch against its prediction, in ps, for the tree
# stage and the ECO (clock_eco.tcl): on closure pass 3 the five branches that
# the tree stage hung at +30.1 to +33.0 ps read 85.2 ps at SS in sign-off
# (signoff-07), and the ECO's predictions on the extraction ran 30 ps early
# (eco-08). With 30, each of those branches would have gone one level up,
# where pass 2 hung the same registers at -22.2 to -28.1 ps (cts-09) and
# sign-off passed them (signoff-06).
export PORT_BRANCH_LATENESS = 30
# Hold uncertainty at the memories' clock pins before routing, in ps: the
# SDC's 10 and 38 more, so that with the 12 ps margin the memories' data
# pins keep 50 ps on estimates, against a fall of up to 41 ps to the
# extraction (signoff-02)
export MEMORY_HOLD_UNCERTAINTY = 48
# Hold margin for repair on estimates. Run signoff-01 missed hold at 7
# endpoints at FF by up to 2.7 ps after repair with 15 ps, and the ECO
# repairs those on the extraction. A margin of 20 ps put 27,098 endpoints,
# mostly scan-shift paths, under repair after the tree and stopped it at
# the buffer limit (RSZ-0060, 23,629 hold buffers). With 15 the final layout
# of closure pass 7 carried 29,489 hold buffers (2,149.7 um2, 4.33% of the
# core; areaprobe-01) and failed the floorplan check's utilization by 0.79
# points (signoff-14). On the tree of closure pass 8, before repair, 18,166
# endpoints read under 15 ps at FF, 12,377 of them scan inputs, and 8,481
# of them 12.5 to 15 ps (ctsprobe-01), which 12 leaves unbuffered.
export HOLD_SLACK_MARGIN = 12
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_post.tcl
# Bound the detailed router at 20 iterations, so that a route that stops
# converging still writes its database for the ECO and the reports; route-01
# took 25 to 44 minutes an iteration while its violations stood.
export DETAILED_ROUTE_END_ITERATION = 20

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl

# ECO
# The ECO mends only what misses the sign-off limits, since any net that it
# changes costs a detailed route of the whole block (eco-02); the margins are
# taken before routing.
export ECO_HOLD_MARGIN = 3
# Hold buffers, each of which costs a detailed route of the whole block that
# did not converge on closure pass 3 (eco-08), go only where hold misses this
# margin after the ECO's swaps for slower twins, which cost no route and
# take endpoints to ECO_HOLD_MARGIN where they can (eco.tcl). On pass 4's
# finished layout the ECO's timer read sign-off's worst hold miss at FF as
# sign-off did (-0.9 ps), and three endpoints that sign-off passed at +3.7
# to +4.9 ps at -1.3 to -0.1 ps (signoff-08, eco-09).
export ECO_HOLD_BUFFER_MARGIN = 0
export ECO_SLEW_MARGIN = 0
export ECO_PORT_SKEW_LIMIT = 62.5
# Nets that the ECO's router finds no access point on unless they are routed
# again with the touched ones (DRT-1231 in eco-02, on the closure pass's
# layout); a name that a layout lacks is passed over
export ECO_REROUTE_NETS = scan_enable_0_1021_net
