# Top level

export DESIGN_NAME = rtu_top
FLOW_MACROS = fakeram7_256x256 fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# partitions
# Their views come from the routed partitions (flow.mk, abstract-LEVEL), or from the placed ones when
# FLOW_VIEW_STAGE=3_place, in which case every figure that crosses a partition edge is an estimate.
# The partitions' folders stand beside the top's own, so a build folder of FLOW_BUILD holds its views,
# in the variant that flow.mk names (FLOW_VIEW_VARIANT).
FLOW_PARTITIONS = rtu_lane rtu_queue
flow_build = $(abspath $(or $(WORK_HOME),$(PROJECT_ROOT)/build/$(DESIGN_NAME))/..)
flow_partition_results = $(flow_build)/$(1)/results/asap7/$(1)/$(or $(FLOW_VIEW_VARIANT),base)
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
# The die follows the lane's view: two lanes and a 6.048 um channel across, and two lanes, their
# channels and bands and the 141.13 um strip up the die, with the 1.08 um core inset all round
# (runs/outlines.rst).
flow_lane_lef = $(call flow_partition_results,rtu_lane)/rtu_lane.lef
flow_outline = $(if $(wildcard $(flow_lane_lef)),$(shell awk '$$1 == "SIZE" { width = 2 * $$2 + 6.048 + 2 * 1.08; height = 2 * $$4 + 141.13 + 2 * (8 + 5 + 1.08); \
  printf "%.3f %.3f %.3f %.3f", width, height, width - 1.08, height - 1.08; exit }' $(flow_lane_lef)))
export DIE_AREA = 0 0 $(wordlist 1,2,$(flow_outline))
export CORE_AREA = 1.08 1.08 $(wordlist 3,4,$(flow_outline))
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
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_pre_top.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post_top.tcl

# clock tree
# Leaf clusters of 8 sinks within 10 um stay on one side of a macro. The builder's own clusters
# (10 sinks within 50 um) reached across the ray-state macros, and their leaves read 76 ps of slew
# once routed. Branch points are placed where the H-tree puts them and legalized afterwards, since
# branch points moved clear of the queue left the launch and finish registers 55 ps late.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 8 -sink_clustering_max_diameter 10 -no_obstruction_aware

# global route
# The repair after global routing ends in an incremental route, which stops on any overflow
# (GRT-0232), so the first route must end without overflow too. It did once the band buffers whose
# nets cross a lane were moved into the channels (cts_post.tcl).
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute_top.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose
# M7 strip kept clear inside each partition's east and west edges, in um (partition_edge_blockage.tcl,
# sourced by global_route_pre.tcl once the partitions are placed, and by the ECO round before it routes)
export PARTITION_EDGE_KEEPOUT = 1.0
# The repair after global routing reads a wire estimate corrected against sign-off's extraction
# (global_route_pre.tcl, runs/correlation.rst), with its own margins. The slew margin covers the
# worst ratio of extracted to corrected slew on the routed lane and top, and the capacitance margin
# the 99th percentile of the wire capacitance ratio. The corrected estimate still reads the top's
# near-critical endpoints up to 20 ps faster than sign-off in 99 cases of 100.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
export GRT_SLEW_MARGIN = 30
export GRT_CAP_MARGIN = 20
export GRT_SETUP_MARGIN = 20
# layer adjustment of the route after clock tree synthesis (global_route_pre.tcl)
export GRT_LAYER_ADJUSTMENT = 0.11

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc_top.tcl
