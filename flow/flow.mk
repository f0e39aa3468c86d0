# Physical implementation targets

flow_saved_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build
FLOW_LEVELS := rtu_lane rtu_queue rtu_top
FLOW_STAGES := synth floorplan place cts route final

# thread count per level
FLOW_THREADS_rtu_lane ?= 8
FLOW_THREADS_rtu_queue ?= 4
FLOW_THREADS_rtu_top ?= 4

# The platform assigns DONT_USE_CELLS with '=', so the list goes on make's command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_script = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(2)

# stage targets
define flow_level_rules
synth-$(1):
	$$(call flow_orfs,$(1)) synth

floorplan-$(1): synth-$(1)
	$$(call flow_orfs,$(1)) floorplan

place-$(1): floorplan-$(1)
	$$(call flow_orfs,$(1)) place
	$$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk report-place-$(1)

cts-$(1): place-$(1)
	$$(call flow_orfs,$(1)) cts

route-$(1): cts-$(1)
	$$(call flow_orfs,$(1)) route

final-$(1): route-$(1)
	$$(call flow_orfs,$(1)) finish

report-place-$(1):
	$$(call flow_script,$(1),place_report)

image-place-$(1):
	$$(call flow_script,$(1),layout_image) IMAGE_FILE=$(FLOW_ROOT)/runs/$(1)_place.png

outline-$(1):
	$$(call flow_script,$(1),outline)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
.PHONY: report-place-$(1) image-place-$(1) outline-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# partition abstracts from the placed stage
# ORFS BLOCKS expects the blocks under the top's own WORK_HOME, so the top names these views itself.
define flow_abstract_rules
$(call flow_results,$(1))/$(1).lef: $(call flow_results,$(1))/3_place.odb
	$$(call flow_orfs,$(1)) ABSTRACT_SOURCE=3_place do-generate_abstract

abstract-$(1): $(call flow_results,$(1))/$(1).lef

.PHONY: abstract-$(1)
endef

$(foreach level,rtu_lane rtu_queue,$(eval $(call flow_abstract_rules,$(level))))

floorplan-rtu_top: abstract-rtu_lane abstract-rtu_queue

# Every level to the placed stage, the gate that CI runs
flow-place: $(foreach level,$(FLOW_LEVELS),place-$(level))

.PHONY: flow-place

.DEFAULT_GOAL := $(flow_saved_goal)
