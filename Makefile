# Bowsaw-RTU

LEVELS := rtu_lane rtu_queue rtu_top
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# job counts of the full sign-off runs per level, from the runs' own peaks: the lane's held 13.2 GB
# at 4 jobs (runs/pass6.rst). The top's mutant check holds two Yosys processes of 14 GB in its first
# minutes, and the release run's base run of the top at 3 jobs reached 46.5 GB of its own with the
# machine at 47.2 of its 48 GB and no swap (runs/release.rst), so the top runs at 2.
SIGNOFF_JOBS_rtu_lane ?= 4
SIGNOFF_JOBS_rtu_queue ?= 4
SIGNOFF_JOBS_rtu_top ?= 2
PYTHON ?= python3
OPENROAD ?= openroad -no_init -no_splash -exit
CI_OUT := build/signoff-ci
CI_JOBS ?= 4
CI_MUTANT_JOBS ?= 10
level_results = build/$(1)/results/asap7/$(1)/base

# every CI check
# The checks run in a make of their own, so that make ci alone takes CI_JOBS slots and goes on past a
# failure to report them all.
ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-all

# The mutant check and the lane's placement are the two long chains and start first, and the short
# checks share the other slots. The mutant proof holds two Yosys processes of about 15 GB each for its
# first ten minutes, and a short check takes up to 2.5 GB, so raise CI_JOBS only with memory to spare.
ci-all: ci-mutants ci-lane ci-design ci-coverage ci-early ci-tests ci-place ci-floorplan ci-checks

include flow/flow.mk

# lock, design description and bench of every level
ci-design: $(foreach level,$(LEVELS),ci-design-$(level))

$(foreach level,$(LEVELS),ci-design-$(level)): ci-design-%:
	@echo "== signoff lock, design and bench: $*"
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$*

# line and branch coverage of every level, held from RTL freeze on
ci-coverage: $(foreach level,$(LEVELS),ci-coverage-$(level))

$(foreach level,$(LEVELS),ci-coverage-$(level)): ci-coverage-%:
	@echo "== signoff coverage: $*"
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$*.coverage

# mutants of the top, whose bench passes; the survivors stand in signoff/pending
ci-mutants:
	@echo "== signoff mutants: rtu_top"
	$(SIGNOFF) run signoff/rtu_top.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(CI_OUT)/rtu_top.mutants

# the lane through placement, held to its constraints in every mode
PLACED_LANE := $(call level_results,rtu_lane)/3_place.odb
CHECK_SDC := func shift bist flow

# The lane's stages run in a make of their own, which holds one job slot from synthesis to the placed
# review, so that no stage waits for a free slot behind the short checks.
ci-lane:
	$(MAKE) --no-print-directory place-rtu_lane

ci-place: $(foreach mode,$(CHECK_SDC),ci-place-$(mode))

$(foreach mode,$(CHECK_SDC),ci-place-$(mode)): ci-place-%: ci-lane
	@echo "== check_placed: rtu_lane with $*.sdc"
	@PLACED_ODB=$(PLACED_LANE) PLACED_SDC=constraints/rtu_lane/$*.sdc PROJECT_ROOT=$(CURDIR) \
	  $(OPENROAD) scripts/check_placed.tcl > build/rtu_lane/check_placed_$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|  |check_placed)' build/rtu_lane/check_placed_$*.log; \
	  exit $$status

# constraints and taps before routing: the placed lane, the synthesized queue and top
ci-early: ci-early-rtu_lane ci-early-rtu_queue ci-early-rtu_top

ci-early-rtu_lane: ci-lane
	@echo "== signoff early: rtu_lane on its placed database"
	$(SIGNOFF) run signoff/rtu_lane.toml --early $(PLACED_LANE) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/rtu_lane.early

ci-early-rtu_queue: synth-rtu_queue
	@echo "== signoff early: rtu_queue on its synthesized netlist"
	$(SIGNOFF) run signoff/rtu_queue.toml --early $(call level_results,rtu_queue)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/rtu_queue.early

ci-early-rtu_top: synth-rtu_top
	@echo "== signoff early: rtu_top on its synthesized netlist"
	$(SIGNOFF) run signoff/rtu_top.toml --early $(call level_results,rtu_top)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/rtu_top.early

# floorplan and scan targets on the placed lane
ci-floorplan: ci-lane
	@echo "== check_floorplan: rtu_lane"
	mkdir -p build/checks
	$(PYTHON) scripts/check_floorplan.py rtu_lane --odb $(PLACED_LANE) --keep-dump build/checks/rtu_lane_place.json

# the failing cases of both layout checks, once each passes on the clean lane
ci-checks: ci-place ci-floorplan
	tests/checks/run.sh

# the project's own unit benches and the model's tests, a job each
UNIT_TESTS := $(filter-out checks,$(patsubst tests/%/run.sh,%,$(wildcard tests/*/run.sh)))

ci-tests: $(foreach test,$(UNIT_TESTS),ci-tests-$(test)) ci-tests-model

$(foreach test,$(UNIT_TESTS),ci-tests-$(test)): ci-tests-%:
	@echo "== tests/$*/run.sh"
	tests/$*/run.sh

ci-tests-model:
	@echo "== pytest tests/model"
	$(PYTHON) -m pytest -q tests/model

# RTL file lists of the design descriptions, after RTL files are added or removed
design-files:
	$(PYTHON) scripts/design_files.py

# every level to GDS and sign-off, partitions first, then the project's own scripts
# Each level then takes an ECO round on sign-off's parasitics, judged by its _eco configuration.
# The top is built on the partitions' views and GDS from their ECO rounds.
# The release run: each level to GDS, its sign-off run, its ECO round on sign-off's extraction and the
# sign-off run of the round, then the own checks. The partitions run side by side (their flows take 8
# and 4 threads), and the top's flow starts when both partitions' rounds are done. The top's two
# sign-off runs (45.0 GB at 3 jobs) wait until no other run is left. A step that finishes leaves a
# stamp in build/release/ with its seconds, and a sign-off run the verdict, so a stopped run goes on
# from the first unfinished step; make release-clean forgets the stamps. memory.log samples the
# machine's used memory and the resident memory of the run's own processes (MB) every 30 seconds.
RELEASE_DIR := build/release
RELEASE_STEPS := $(foreach level,$(LEVELS),$(RELEASE_DIR)/$(level)_eco.signoff)
release_jobs = $(SIGNOFF_JOBS_$(patsubst %_eco,%,$(1)))

signoff:
	@mkdir -p $(RELEASE_DIR)
	@( while :; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}') $$(ps -eo pid=,ppid=,rss= | \
	     awk -v root=$$PPID '{parent[$$1] = $$2; rss[$$1] = $$3} END {for (pid in parent) {up = pid; \
	     while ((up in parent) && up != root && up > 1) up = parent[up]; if (up == root) sum += rss[pid]} \
	     printf "%d", sum / 1024}')" >> $(RELEASE_DIR)/memory.log; \
	   sleep 30; done ) & sampler=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 $(RELEASE_STEPS) || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	kill $$sampler; \
	$(MAKE) --no-print-directory release-summary || status=1; \
	exit $$status

# verdicts and seconds of every step, and the peak of memory.log; fails when a step is missing or a
# sign-off run failed
release-summary:
	@status=0; \
	for level in $(LEVELS); do for step in $$level.flow $$level.signoff $$level.eco $${level}_eco.signoff; do \
	  if [ -f $(RELEASE_DIR)/$$step ]; then echo "$$step: $$(tr '\n' ' ' < $(RELEASE_DIR)/$$step)"; \
	  else echo "$$step: not done"; status=1; fi; \
	done; done; \
	if grep -l -e 'SIGNOFF FAIL' -e 'SIGNOFF ERROR' $(RELEASE_DIR)/*.signoff 2> /dev/null; then status=1; fi; \
	awk '$$2 > used {used = $$2} NF == 3 && $$3 > own {own = $$3} \
	  END {if (NR) printf "peak memory: machine %.1f GB, the run'"'"'s processes %.1f GB\n", used / 1024, own / 1024}' \
	  $(RELEASE_DIR)/memory.log 2> /dev/null; \
	exit $$status

release-clean:
	rm -f $(RELEASE_DIR)/*.flow $(RELEASE_DIR)/*.signoff $(RELEASE_DIR)/*.eco

$(foreach level,$(LEVELS),$(RELEASE_DIR)/$(level).flow): $(RELEASE_DIR)/%.flow:
	@mkdir -p $(@D)
	@echo "== $*: flow to GDS"
	@start=$$(date +%s); $(MAKE) --no-print-directory final-$* && \
	  echo "seconds $$(( $$(date +%s) - start ))" > $@

# a finished run leaves its verdict, whatever it is; a run that ends without one is done again
# The configuration comes from the target's name: the ECO runs' prerequisite rule below gives $* the
# level's name alone.
$(foreach level,$(LEVELS),$(RELEASE_DIR)/$(level).signoff $(RELEASE_DIR)/$(level)_eco.signoff): $(RELEASE_DIR)/%.signoff:
	@config=$(basename $(@F)); echo "== $$config: signoff run signoff/$$config.toml -j $(call release_jobs,$(basename $(@F)))"; \
	start=$$(date +%s); $(SIGNOFF) run signoff/$$config.toml -j $(call release_jobs,$(basename $(@F))) > $(RELEASE_DIR)/$$config.log 2>&1; \
	verdict=$$(tail -n 1 $(RELEASE_DIR)/$$config.log); echo "$$config: $$verdict"; \
	case "$$verdict" in SIGNOFF\ *) printf 'seconds %s\nverdict %s\n' "$$(( $$(date +%s) - start ))" "$$verdict" > $@ ;; \
	  *) exit 1 ;; esac

$(foreach level,$(LEVELS),$(RELEASE_DIR)/$(level).eco): $(RELEASE_DIR)/%.eco:
	@echo "== $*: ECO round on the routed level"
	@start=$$(date +%s); $(MAKE) --no-print-directory eco-$* ECO_SPEF=build/signoff/$*/parasitics && \
	  echo "seconds $$(( $$(date +%s) - start ))" > $@

$(foreach level,$(LEVELS),$(RELEASE_DIR)/$(level).signoff): $(RELEASE_DIR)/%.signoff: $(RELEASE_DIR)/%.flow
$(foreach level,$(LEVELS),$(RELEASE_DIR)/$(level).eco): $(RELEASE_DIR)/%.eco: $(RELEASE_DIR)/%.signoff
$(foreach level,$(LEVELS),$(RELEASE_DIR)/$(level)_eco.signoff): $(RELEASE_DIR)/%_eco.signoff: $(RELEASE_DIR)/%.eco
$(RELEASE_DIR)/rtu_top.flow: $(RELEASE_DIR)/rtu_lane.eco $(RELEASE_DIR)/rtu_queue.eco
$(RELEASE_DIR)/rtu_top.signoff: | $(RELEASE_DIR)/rtu_lane_eco.signoff $(RELEASE_DIR)/rtu_queue_eco.signoff

# own checks of the routed levels
SIGNOFF_SCRIPTS := $(foreach level,$(LEVELS),floorplan-final-$(level)) flat-timing scan-shift check-targets

flat-timing:
	@echo "== flat timing of the final levels"
	sta -no_init -exit scripts/flat_timing.tcl

scan-shift:
	@echo "== scan shift through every chain"
	$(PYTHON) scripts/scan_shift/scan_shift.py

check-targets:
	@echo "== targets that signoff does not measure"
	$(PYTHON) scripts/check_targets.py

# the failing inputs of the own checks above
own-check-cases:
	tests/checks/run_targets.sh
	STAGE=place tests/checks/run_scan_shift.sh
	tests/checks/run_flat_timing.sh
	tests/checks/run_router_markers.sh
	tests/xprop/run.sh bad

signoff-scripts: $(SIGNOFF_SCRIPTS)

$(filter floorplan-final-%,$(SIGNOFF_SCRIPTS)): floorplan-final-%:
	@echo "== check_floorplan: $* on its routed database"
	$(PYTHON) scripts/check_floorplan.py $* --routed --odb $(call level_results,$*)/6_final.odb

.PHONY: ci ci-all ci-lane ci-design ci-coverage ci-mutants ci-place ci-early ci-floorplan ci-checks ci-tests ci-tests-model
.PHONY: $(foreach test,$(UNIT_TESTS),ci-tests-$(test)) design-files signoff signoff-scripts release-summary release-clean
.PHONY: flat-timing scan-shift check-targets own-check-cases
.PHONY: $(foreach level,$(LEVELS),ci-design-$(level) ci-coverage-$(level) ci-early-$(level) floorplan-final-$(level))
.PHONY: $(foreach mode,$(CHECK_SDC),ci-place-$(mode))
