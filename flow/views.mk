# Hand-off views

# Every level's views come from the database that its sign-off configuration judges: each level's
# ECO round (signoff/LEVEL_eco.toml). VIEWS_VARIANT_LEVEL names another variant.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_VARIANT_rtu_lane ?= eco
VIEWS_VARIANT_rtu_queue ?= eco
VIEWS_VARIANT_rtu_top ?= eco
VIEWS_THREADS ?= 2
VIEWS_MODES := func shift bist

comma := ,
views_source = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(VIEWS_VARIANT_$(1))
views_work = $(VIEWS_DIR)/work/$(1)
views_stage = $(call views_work,$(1))/results/asap7/$(1)/views
views_out = $(VIEWS_DIR)/$(1)

# sign-off's run of that database, whose parasitics are copied when they were extracted from it
views_signoff = $(or $(VIEWS_SIGNOFF_$(1)),$(FLOW_BUILD)/signoff/$(1)$(if $(filter eco,$(VIEWS_VARIANT_$(1))),_eco))

# Each session runs through ORFS with the level's settings, in a build folder of its own whose results
# folder links to the final database. The top's configuration looks for the partitions' views beside
# its own folder, so the top's sessions read the partition views that this target wrote.
views_session = $(call flow_script,$(1),$(2)) WORK_HOME=$(call views_work,$(1)) FLOW_VARIANT=views \
  FLOW_VIEW_VARIANT=views NUM_CORES=$(VIEWS_THREADS) VIEWS_OUT=$(call views_out,$(1))
views_typ_libs = $(if $(filter rtu_top,$(1)),$(foreach level,$(FLOW_PARTITIONS),$(call views_stage,$(level))/$(level)_typ.lib))

views_liberty = $(call views_session,$(1),views_liberty) CORNERS=$(2) VIEW_STAGE=6_final \
  VIEWS_TYP_LIBS='$(call views_typ_libs,$(1))' RUN_LOG_NAME_STEM=liberty_$(2) && \
  cp $(call views_stage,$(1))/$(1)_$(2).lib $(call views_out,$(1))/
views_sdc = $(call views_session,$(1),views_sdc) CORNERS='slow fast' VIEWS_MODE=$(2) RUN_LOG_NAME_STEM=sdc_$(2)

define views_level_rules
handoff-$(1): $(if $(filter rtu_top,$(1)),$(foreach level,$(FLOW_PARTITIONS),handoff-$(level)))
	@echo "views: $(1) from $(call views_source,$(1))"
	rm -rf $(call views_work,$(1)) $(call views_out,$(1))
	mkdir -p $(call views_stage,$(1)) $(call views_out,$(1))

# link the final database
	for file in 6_final.odb 6_final.sdc 6_final.gds; do \
	  test -s $(call views_source,$(1))/$$$$file || { echo "views: FAIL $(1) has no $(call views_source,$(1))/$$$$file"; exit 1; }; \
	  ln -s $(call views_source,$(1))/$$$$file $(call views_stage,$(1))/$$$$file; \
	done

# copy the layout
	cp $(call views_source,$(1))/6_final.gds $(call views_out,$(1))/$(1).gds

# copy or extract the parasitics
	$(call views_session,$(1),views_parasitics) RUN_LOG_NAME_STEM=parasitics \
	  VIEWS_SIGNOFF=$(call views_signoff,$(1)) VIEWS_PARASITICS_NOTE=$(call views_work,$(1))/parasitics.txt
	ln -s $(call views_out,$(1))/$(1)_SS.spef $(call views_stage,$(1))/6_final.spef

# write the timing views and the abstract, one session a corner
	$(call views_liberty,$(1),slow)
	$(call views_liberty,$(1),typ)
	$(call views_liberty,$(1),fast)
	cp $(call views_stage,$(1))/$(1).lef $(call views_out,$(1))/

# write the netlists
	$(call views_session,$(1),views_netlist) CORNERS=slow RUN_LOG_NAME_STEM=netlist

# write the constraints of each mode
	$(call views_sdc,$(1),func)
	$(call views_sdc,$(1),shift)
	$(call views_sdc,$(1),bist)

.PHONY: handoff-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call views_level_rules,$(level))))

# list of the views, as file:corner or file:mode
views_files = $(1).gds:- $(1).lef:- $(foreach corner,slow typ fast,$(1)_$(corner).lib:$(corner)) \
  $(1).v:logical $(1)_physical.v:physical $(foreach corner,SS TT FF,$(1)_$(corner).spef:$(corner)) \
  $(foreach mode,$(VIEWS_MODES),$(1)_$(mode).sdc:$(mode))
views_origin = $(VIEWS_VARIANT_$(1))/$(if $(filter %.gds,$(2)),6_final.gds,6_final.odb)$(if $(filter %.spef,$(2)),$(comma) \
  parasitics $$(cat $(call views_work,$(1))/parasitics.txt 2>/dev/null || echo unknown))$(if $(filter %.sdc,$(2)),$(comma) \
  constraints/$(1)/$(3).sdc)

# Print the views with their sources, and fail on a view that is missing or empty.
define views_list
	@status=0; \
	row() { \
	  if [ -s $(VIEWS_DIR)/$$1 ]; then state=""; else state=" FAIL missing or empty"; status=1; fi; \
	  printf 'views: %-30s %-10s %-11s %s%s\n' "$$1" "$$2" "$$3" "$$4" "$$state"; \
	}; \
	mkdir -p $(VIEWS_DIR); \
	printf 'views: %-30s %-10s %-11s %s\n' file level corner/mode source > $(VIEWS_DIR)/views.txt; \
	{ $(foreach level,$(FLOW_LEVELS),$(foreach entry,$(call views_files,$(level)),\
	    row $(level)/$(word 1,$(subst :, ,$(entry))) $(level) $(word 2,$(subst :, ,$(entry))) \
	      "$(call views_origin,$(level),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))";)) \
	} >> $(VIEWS_DIR)/views.txt; \
	cat $(VIEWS_DIR)/views.txt; \
	if [ $$status -ne 0 ]; then echo "views: FAIL, a view is missing or empty"; else echo "views: every view written, in $(VIEWS_DIR)"; fi; \
	exit $$status
endef

views-list:
	$(views_list)

# every level's views, then the list
views: $(foreach level,$(FLOW_LEVELS),handoff-$(level))
	$(views_list)

.PHONY: views views-list

# Time the top's ports on its slow view and on the routed top, from the views in VIEWS_DIR.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/work/check
views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	for session in reference port view; do \
	  VIEWS_CHECK=$$session VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) PROJECT_ROOT=$(FLOW_ROOT) \
	    FLOW_HOME=$(FLOW_HOME) sta -no_init -exit $(FLOW_ROOT)/flow/scripts/views_check.tcl \
	    > $(VIEWS_CHECK_DIR)/$$session.log 2>&1; \
	  status=$$?; \
	  grep '^views_check:' $(VIEWS_CHECK_DIR)/$$session.log; \
	  [ $$status -eq 0 ] || { echo "views_check: FAIL $$session session, log in $(VIEWS_CHECK_DIR)/$$session.log"; exit 1; }; \
	done

.PHONY: views-check
