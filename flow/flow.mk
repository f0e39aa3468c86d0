# Physical implementation targets

flow_saved_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build
FLOW_LEVELS := rtu_lane rtu_queue rtu_top
FLOW_PARTITIONS := rtu_lane rtu_queue

# variant whose routed database the clock report reads
CLOCK_REPORT_VARIANT ?= eco

# thread count per level
# The top runs alone once both partitions' ECO rounds are done, so it takes 12 threads from the
# eighth pass on; its earlier passes ran at 8.
FLOW_THREADS_rtu_lane ?= 8
FLOW_THREADS_rtu_queue ?= 4
FLOW_THREADS_rtu_top ?= 12

# The platform assigns DONT_USE_CELLS with '=', so the list goes on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs one stage at a time: under a parallel make its side-effect files (2_1_floorplan.sdc)
# are looked for before the step that writes them has finished.
flow_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_VARIANT=base \
  FLOW_VIEW_VARIANT=$(FLOW_VIEW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
flow_script = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(2).tcl
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
flow_submake = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk

# The top's database needs the partitions' views, so its synthesis target stops at the netlist.
FLOW_SYNTH_GOAL_rtu_lane = synth
FLOW_SYNTH_GOAL_rtu_queue = synth
FLOW_SYNTH_GOAL_rtu_top = $(call flow_results,rtu_top)/1_2_yosys.v

# stage targets
define flow_level_rules
synth-$(1):
	$$(call flow_orfs,$(1)) $$(FLOW_SYNTH_GOAL_$(1))

floorplan-$(1): synth-$(1)
	$$(call flow_orfs,$(1)) floorplan

place-$(1): floorplan-$(1)
	$$(call flow_orfs,$(1)) place
	$$(flow_submake) $(call flow_reports,$(1))/3_place_review.rpt

cts-$(1): place-$(1)
	$$(call flow_orfs,$(1)) cts

route-$(1): cts-$(1)
	$$(call flow_orfs,$(1)) route

final-$(1): route-$(1)
	$$(call flow_orfs,$(1)) finish

# Resume from a saved stage without rebuilding the stages before it, for example
# make -f flow/flow.mk resume-rtu_lane ORFS_STEPS="do-cts do-route do-finish do-gds"
resume-$(1):
	$$(call flow_orfs,$(1)) $$(ORFS_STEPS)

# placed review: slack, threshold mix, utilization and a trial global route
$(call flow_reports,$(1))/3_place_review.rpt: $(call flow_results,$(1))/3_place.odb
	$$(call flow_script,$(1),place_report) RUN_LOG_NAME_STEM=place_report

report-place-$(1):
	$$(call flow_script,$(1),place_report) RUN_LOG_NAME_STEM=place_report

# placed slack under each sign-off mode's own SDC
report-modes-$(1):
	for mode in func bist shift; do \
	  $$(call flow_script,$(1),place_modes) PLACE_MODE=$$$$mode RUN_LOG_NAME_STEM=place_$$$$mode || exit 1; \
	done

# pictures for the run records; IMAGE_NAME keeps an earlier run's picture from being overwritten, and
# IMAGE_VARIANT names the variant of the final picture (base by default)
image-place-$(1):
	$$(call flow_script,$(1),layout_image) RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_FILE=$(FLOW_ROOT)/runs/$$(or $$(IMAGE_NAME),$(1)_place).png

image-final-$(1):
	$$(call flow_script,$(1),layout_image) RUN_LOG_NAME_STEM=layout_image_final IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(FLOW_ROOT)/runs/$$(or $$(IMAGE_NAME),$(1)_final).png FLOW_VARIANT=$$(or $$(IMAGE_VARIANT),base)

outline-$(1):
	$$(call flow_script,$(1),outline) RUN_LOG_NAME_STEM=outline

# clock insertion delay and skew of the routed level, one session a corner
clock-report-$(1):
	$$(call flow_script,$(1),clock_report) FLOW_VARIANT=$$(CLOCK_REPORT_VARIANT) CORNERS=slow \
	  RUN_LOG_NAME_STEM=clock_report_slow
	$$(call flow_script,$(1),clock_report) FLOW_VARIANT=$$(CLOCK_REPORT_VARIANT) CORNERS=fast \
	  RUN_LOG_NAME_STEM=clock_report_fast

.PHONY: resume-$(1) synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
.PHONY: report-place-$(1) report-modes-$(1) image-place-$(1) image-final-$(1) outline-$(1) clock-report-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# partition views
# ORFS BLOCKS expects the blocks under the top's own WORK_HOME, so the top names these views itself.
# They come from flow/scripts/abstract.tcl rather than ORFS's generate_abstract, each corner in a
# session of its own and without the SDC's driving cells. FLOW_VIEW_STAGE=4_cts gives early views
# from the partitions with their clock trees, whose pins no longer move, for placing the top while
# the partitions route; the top's later stages then read the routed views (views-LEVEL).
# The routed views come from the partitions' ECO rounds (variant eco), whose 6_final.odb make builds
# with eco-LEVEL when it is missing; the earlier stages' views come from the base variant.
FLOW_VIEW_STAGE ?= 6_final
FLOW_VIEW_GOAL_3_place = place
FLOW_VIEW_GOAL_4_cts = cts
FLOW_VIEW_GOAL_6_final = final
ifeq ($(FLOW_VIEW_STAGE),6_final)
FLOW_VIEW_VARIANT ?= eco
else
FLOW_VIEW_VARIANT ?= base
endif
flow_view_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VIEW_VARIANT)
flow_view_script = $(call flow_script,$(1),abstract) FLOW_VARIANT=$(FLOW_VIEW_VARIANT) VIEW_STAGE=$(FLOW_VIEW_STAGE)

define flow_abstract_rules
$(call flow_view_results,$(1))/$(1).lef: $(call flow_view_results,$(1))/$(FLOW_VIEW_STAGE).odb
	$$(call flow_view_script,$(1)) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$$(call flow_view_script,$(1)) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$$(call flow_view_script,$(1)) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ

abstract-$(1): $(FLOW_VIEW_GOAL_$(FLOW_VIEW_STAGE))-$(1)
	$$(flow_submake) $(call flow_view_results,$(1))/$(1).lef

# write the views again from what the partition's folder holds now
views-$(1):
	$$(call flow_view_script,$(1)) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$$(call flow_view_script,$(1)) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$$(call flow_view_script,$(1)) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ

.PHONY: abstract-$(1) views-$(1)
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_abstract_rules,$(level))))

floorplan-rtu_top: $(foreach level,$(FLOW_PARTITIONS),abstract-$(level))

# every level to the placed stage
flow-place: $(foreach level,$(FLOW_LEVELS),place-$(level))

# Copy the RTL with its file hashes, for runs that must not see later edits:
# make rtl-snapshot, then FLOW_RTL=<folder> on each flow target.
FLOW_SNAPSHOT ?= $(FLOW_BUILD)/rtl_snapshot/$(shell date +%Y%m%d_%H%M)

rtl-snapshot:
	mkdir -p $(FLOW_SNAPSHOT)
	cp $(FLOW_ROOT)/rtl/*.sv $(FLOW_SNAPSHOT)/
	cd $(FLOW_SNAPSHOT) && sha1sum *.sv > SHA1SUMS
	@echo "rtl-snapshot: $(FLOW_SNAPSHOT)"

.PHONY: flow-place rtl-snapshot

# ECO round on a routed database
# Every level has one; the top's reads the partitions' views of FLOW_VIEW_VARIANT.
# The level's 6_final.odb in variant ECO_SOURCE is repaired by flow/scripts/eco.tcl, and the flow's
# own finish steps write the final files to variant ECO_VARIANT, for example
# make -f flow/flow.mk eco-rtu_queue ECO_SPEF=build/signoff/rtu_queue/parasitics
# ECO_SPEF names a folder with sign-off's SS.spef and FF.spef. Left empty, the script estimates
# the wires from the stored global route, which read hold about 10 ps better than extraction.
ECO_SOURCE ?= base
ECO_VARIANT ?= eco
ECO_SPEF ?=
ECO_MODES ?= func shift bist
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_DELAY_CELL ?= HB1xp67_ASAP7_75t_R
# clock pin slew at the fast corner, in ps, above which a pin moves to another leaf buffer
# The limit of 60 ps binds at the typical corner, where the fifth pass's lane read 64.7 ps on pins
# that read 55.0 ps fast (1.18 times), so the lane moves pins from 50 ps.
ECO_CLOCK_SLEW_rtu_lane ?= 50
ECO_CLOCK_SLEW_rtu_queue ?= 55
ECO_CLOCK_SLEW_rtu_top ?= 55
# 1 also moves slow clock pins that hang on a branch net of the tree (eco.tcl). The ninth-pass top had
# two registers on branch nets at 125.6 ps at the typical corner; the partitions' recorded rounds
# ran without it.
ECO_CLOCK_BRANCH_rtu_lane ?= 0
ECO_CLOCK_BRANCH_rtu_queue ?= 0
ECO_CLOCK_BRANCH_rtu_top ?= 1
# 1 starts the incremental global route before the round's first edit (eco.tcl), so that every net
# the round makes gets a guide; the partitions' recorded rounds started it after the wire splits
ECO_INCREMENTAL_FIRST_rtu_lane ?= 0
ECO_INCREMENTAL_FIRST_rtu_queue ?= 0
ECO_INCREMENTAL_FIRST_rtu_top ?= 1
# extracted slew excess over the driver's, in ps, above which a net's far loads get buffers of their
# own, and the cluster size in um; empty skips the step, as in the partitions' rounds. A lane round with
# ECO_WIRE_SLEW=100 (95 buffers on 25 nets) stopped in its detailed route: DRT-1231 on untouched
# neighbours' pins twice, then unrouted nets (runs/pass4.rst), so no recorded round uses it.
ECO_WIRE_SLEW_rtu_lane ?=
# The top's fifth-pass round leaves it out: with the corrected estimate before routing, 4 pins missed
# the slew limit, while a threshold of 100 ps picked 559 nets for buffers.
ECO_WIRE_SLEW_rtu_top ?=
# extracted load slew, in ps at the slowest corner, above which a net gets a buffer halfway to its far
# loads (eco.tcl); sign-off's limit is 320 ps. The top's sixth-pass round, without it, left 4 pins
# over the limit on wires across the state macros.
ECO_WIRE_LIMIT_rtu_lane ?=
ECO_WIRE_LIMIT_rtu_queue ?=
ECO_WIRE_LIMIT_rtu_top ?= 300
ECO_WIRE_BOX ?= 15
# sites kept clear on each side of an inserted cell at legalization (eco.tcl); the partitions'
# recorded rounds ran without it
ECO_INSERT_PAD_rtu_lane ?= 0
ECO_INSERT_PAD_rtu_queue ?= 0
ECO_INSERT_PAD_rtu_top ?= 1
# 1 routes every net again after the round's edits instead of the changed ones alone (eco.tcl); the
# partitions' recorded rounds routed incrementally
ECO_ROUTE_ALL_rtu_lane ?= 0
ECO_ROUTE_ALL_rtu_queue ?= 0
ECO_ROUTE_ALL_rtu_top ?= 1
# 1 computes the access points of every pin again before an incremental detailed route (eco.tcl);
# on the top it did not keep the router from DRT-1231, so no level uses it by default
ECO_PIN_ACCESS_rtu_lane ?= 0
ECO_PIN_ACCESS_rtu_queue ?= 0
ECO_PIN_ACCESS_rtu_top ?= 0
# 1 keeps the routed database's guides when every net is routed again (eco.tcl), in place of a new
# global route
ECO_KEEP_GUIDES_rtu_lane ?= 0
ECO_KEEP_GUIDES_rtu_queue ?= 0
ECO_KEEP_GUIDES_rtu_top ?= 1
# rounds per level; a second round starts from the first one's routed database
# The fifth pass's lane round moved two clock pins off leaf net clknet_leaf_469_clk, and the leaf's
# new route left a third pin on it at 69.9 ps at the typical corner (limit 60), which only sign-off's
# extraction of the routed round showed (runs/pass6_lane_eco.rst).
# The top's second round repairs the paths through the partitions' outputs with a late derate on the
# partitions' cells, because their views read such a path up to 51.3 ps better than flat timing does
# where a partition's own output wire is long (runs/pass10.rst).
ECO_ROUNDS_rtu_lane ?= 2
ECO_ROUNDS_rtu_queue ?= 1
ECO_ROUNDS_rtu_top ?= 2
# late cell-delay derate of the partitions' instances in a level's second round (eco.tcl), in place of
# the SDC's 1.05; empty leaves the SDC's. The first rounds run without it.
ECO_ROUND2_PARTITION_DERATE_rtu_lane ?=
ECO_ROUND2_PARTITION_DERATE_rtu_queue ?=
ECO_ROUND2_PARTITION_DERATE_rtu_top ?= 1.17
# thread count of a round, pinned per level
ECO_THREADS_rtu_lane ?= 3
ECO_THREADS_rtu_queue ?= 3
ECO_THREADS_rtu_top ?= 12

flow_eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_VARIANT=$(ECO_VARIANT) \
  FLOW_VIEW_VARIANT=$(FLOW_VIEW_VARIANT) \
  NUM_CORES=$(or $(ECO_THREADS),$(ECO_THREADS_$(1))) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
flow_eco_source = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(ECO_SOURCE)
flow_eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)

# the round's settings, each level's own where it has one
flow_eco_settings = ECO_MODES='$(ECO_MODES)' \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_CLOCK_SLEW=$(or $(ECO_CLOCK_SLEW),$(ECO_CLOCK_SLEW_$(1))) \
  ECO_CLOCK_BRANCH=$(or $(ECO_CLOCK_BRANCH),$(ECO_CLOCK_BRANCH_$(1))) \
  ECO_INCREMENTAL_FIRST=$(or $(ECO_INCREMENTAL_FIRST),$(ECO_INCREMENTAL_FIRST_$(1))) \
  ECO_WIRE_SLEW=$(or $(ECO_WIRE_SLEW),$(ECO_WIRE_SLEW_$(1))) ECO_WIRE_BOX=$(ECO_WIRE_BOX) \
  ECO_WIRE_LIMIT=$(or $(ECO_WIRE_LIMIT),$(ECO_WIRE_LIMIT_$(1))) \
  ECO_INSERT_PAD=$(or $(ECO_INSERT_PAD),$(ECO_INSERT_PAD_$(1))) \
  ECO_ROUTE_ALL=$(or $(ECO_ROUTE_ALL),$(ECO_ROUTE_ALL_$(1))) \
  ECO_PIN_ACCESS=$(or $(ECO_PIN_ACCESS),$(ECO_PIN_ACCESS_$(1))) \
  ECO_KEEP_GUIDES=$(or $(ECO_KEEP_GUIDES),$(ECO_KEEP_GUIDES_$(1)))

define flow_eco_rules
eco-$(1):
	$$(call flow_eco_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DATABASE=$(call flow_eco_source,$(1))/6_final.odb \
	  ECO_SDC=$(call flow_eco_source,$(1))/6_final.sdc \
	  ECO_SPEF=$$(abspath $$(ECO_SPEF)) $$(call flow_eco_settings,$(1))
	$$(call flow_eco_orfs,$(1)) do-6_report do-gds
	cp $(call flow_eco_results,$(1))/6_1_fill.sdc $(call flow_eco_results,$(1))/6_final.sdc
	cp $(call flow_eco_source,$(1))/1_2_yosys.v $(call flow_eco_results,$(1))/
	$$(if $$(filter 2,$$(ECO_ROUNDS_$(1))),$$(flow_submake) eco-round2-$(1))

# second round, on the first round's database and sign-off's extraction of it
# It reads and writes variant ECO_VARIANT, and keeps the first round's report as 6_eco_round1.rpt.
eco-round2-$(1):
	cp $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/$$(ECO_VARIANT)/6_eco.rpt \
	  $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/$$(ECO_VARIANT)/6_eco_round1.rpt
	signoff run signoff/$(1)_eco.toml --only parasitics --out $(FLOW_BUILD)/signoff_spef/$(1)_eco
	$$(call flow_eco_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco_round2 \
	  ECO_DATABASE=$(call flow_eco_results,$(1))/6_final.odb \
	  ECO_SDC=$(call flow_eco_results,$(1))/6_final.sdc \
	  ECO_SPEF=$(FLOW_BUILD)/signoff_spef/$(1)_eco/parasitics $$(call flow_eco_settings,$(1)) \
	  ECO_PARTITION_DERATE=$$(ECO_ROUND2_PARTITION_DERATE_$(1)) ECO_PARTITION_MASTERS='$(FLOW_PARTITIONS)'
	$$(call flow_eco_orfs,$(1)) do-6_report do-gds
	cp $(call flow_eco_results,$(1))/6_1_fill.sdc $(call flow_eco_results,$(1))/6_final.sdc

.PHONY: eco-$(1) eco-round2-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_eco_rules,$(level))))

# an ECO round for a partition's routed views when none has run, on sign-off's extraction
$(foreach level,$(FLOW_PARTITIONS),$(eval \
$(FLOW_BUILD)/$(level)/results/asap7/$(level)/eco/6_final.odb: ; \
	signoff run signoff/$(level).toml --only parasitics --out $(FLOW_BUILD)/signoff_spef/$(level) || true; \
	$$(flow_submake) eco-$(level) ECO_SPEF=$(FLOW_BUILD)/signoff_spef/$(level)/parasitics))

include $(FLOW_ROOT)/flow/views.mk

.DEFAULT_GOAL := $(flow_saved_goal)
