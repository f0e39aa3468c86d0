# Top level

export DESIGN_NAME = rtu_top
FLOW_MACROS = fakeram7_256x256 fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# partitions
# Their views come from the routed partitions (flow.mk, abstract-LEVEL), or from the placed ones when
# FLOW_VIEW_STAGE=3_place, in which case every figure that crosses a partition edge is an estimate.
FLOW_PARTITIONS = rtu_lane rtu_queue
flow_partition_results = $(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/base
export SYNTH_BLACKBOXES = $(FLOW_PARTITIONS)

# slang checks the instances inside a black box too, so the partitions' macros need Liberty views here.
export ADDITIONAL_LIBS += $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64,\
  $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach level,$(FLOW_PARTITIONS),$(call flow_partition_results,$(level))/$(level).lef)
export ADDITIONAL_GDS += $(foreach level,$(FLOW_PARTITIONS),$(call flow_partition_results,$(level))/6_final.gds)
export SLOW_LIB_FILES += $(foreach level,$(FLOW_PARTITIONS),$(call flow_partition_results,$(level))/$(level)_slow.lib)
export FAST_LIB_FILES += $(foreach level,$(FLOW_PARTITIONS),$(call flow_partition_results,$(level))/$(level)_fast.lib)

# synthesis
# Flat, with the partitions as black boxes.
export SYNTH_HIERARCHICAL = 0

# floorplan
# Outline and its derivation: runs/outlines.rst
export DIE_AREA = 0 0 323.244 437.13
export CORE_AREA = 1.08 1.08 322.164 436.05
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/bumps.tcl
export MAX_ROUTING_LAYER = M7

# The west edge carries about 440 pins beside the launch region, so its pins take M6 as well as M4.
# The scan and BIST pins crowd over the 6 um gap between the northern lanes, so they take M7 as well.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# scan
export SCAN_CHAINS = clk:TOP_CHAINS csr_clk:TOP_CSR_CHAINS

# placement
export PLACE_DENSITY = 0.50

# global route
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute_top.tcl
# After 30 extra iterations the router still counted 778 overflow (M4 497, M6 231) while its own
# congestion report listed two gcells with one track over each, so the rest lies where the report
# shows none. The detailed router judges it instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The repair after global routing ends in an incremental route, which stops on any overflow left
# (GRT-0232), so the top takes its timing repair at the clock-tree stage and its last repairs by ECO.
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/fillcell_pre_top.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc_top.tcl
