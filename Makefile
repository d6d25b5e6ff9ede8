# Mestre-CDU build

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash

include flow/common.mk

LANE_BUILD ?= $(BUILD)/cdu_lane
TOP_BUILD ?= $(BUILD)/cdu
SIGNOFF_OUT = $(BUILD)/signoff
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/reports.mk
-include model/Makefile.inc
-include flow/lane.mk
-include flow/top.mk
-include flow/eco1.mk
-include tools/eco1_sim.mk
-include flow/eco2.mk
-include flow/eco2_pictures.mk
-include flow/eco3.mk
-include flow/grade_1200_tree.mk
-include flow/lane_1200.mk
-include flow/top_1200.mk
-include flow/baseline_1200.mk
-include flow/grade_checks.mk
-include tools/sweep.mk

# Goals of the layout
# Placement once the stage scripts exist, synthesis before.
LANE_PLACED ?= $(if $(wildcard $(FLOW_DIR)/lane.mk),$(LANE_BUILD)/5_dpl.def,$(LANE_BUILD)/1_synth.v)
TOP_PLACED ?= $(if $(wildcard $(FLOW_DIR)/top.mk),$(TOP_BUILD)/5_dpl.def,$(TOP_BUILD)/1_synth.v)

.PHONY: all place-lane place-top
all: place-lane place-top
place-lane: $(LANE_PLACED)
place-top: $(TOP_PLACED)

# Synthesis
.PHONY: synth-lane synth-top synth-sizing
synth-lane: $(LANE_BUILD)/1_synth.v
synth-top: $(TOP_BUILD)/1_synth.v

synth-sizing: $(LANE_BUILD)/1_synth.v $(BUILD)/cdu_lane_p$(SIZING_POINTS)/1_synth.v
	@for folder in $(^D); do echo "== $$folder"; cat $$folder/synth_summary.txt; done \
	  | tee $(BUILD)/cdu_lane_sizing.txt

# Equivalence
# The stitched netlist is proved once the lane's scan stage exists.
LANE_EQUIV = $(LANE_BUILD)/equiv_synth/verdict.txt
ifneq ($(wildcard $(FLOW_DIR)/lane/4_stitch.tcl),)
LANE_EQUIV += $(LANE_BUILD)/equiv_stitch/verdict.txt
endif

.PHONY: equiv-lane equiv-top
equiv-lane: $(LANE_EQUIV)
equiv-top: $(TOP_BUILD)/equiv_synth/verdict.txt

# Sign-off checks
# Each run has a folder of its own, so that runs side by side never share one.
.PHONY: bench-lane bench-top bench-eco1 bench-eco3 bench-1200 early-lane early-top
bench-lane:
	$(SIGNOFF) run signoff/cdu_lane.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_lane.bench

bench-top:
	$(SIGNOFF) run signoff/cdu.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/cdu.bench

# The ECO'd top's bench runs on the patched tree.
bench-eco1: eco1-tree
	$(SIGNOFF) run signoff/cdu_eco1.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_eco1.bench

# Release 1.3's bench, with its faults, runs on its patched tree.
bench-eco3: eco3-tree
	$(SIGNOFF) run signoff/cdu_eco3.toml --only $(BENCH_CHECKS),faults -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_eco3.bench

# The 1.2 GHz grade's top, with its current-port faults, runs its own bench
# tree, which is release 1.3's with the grade's patch.
bench-1200: grade-1200-tree
	$(SIGNOFF) run signoff/cdu_1200.toml --only $(BENCH_CHECKS),faults -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_1200.bench

early-lane: $(LANE_PLACED)
	$(SIGNOFF) run signoff/cdu_lane.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_lane.early

early-top: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/cdu.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/cdu.early

# The 1.2 GHz grade's top, from its synthesized netlist. Its design names
# the bench in the grade's bench tree.
.PHONY: early-top-1200
early-top-1200: $(BUILD)/cdu_1200/1_synth.v grade-1200-tree
	$(SIGNOFF) run signoff/cdu_1200.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_1200.early

# Every sign-off configuration, release 1.3's and the 1.2 GHz grade's among them, reads cleanly.
SIGNOFF_CONFIGS = $(addprefix signoff/,cdu_lane.toml cdu.toml cdu_eco1.toml cdu_lane_eco2.toml cdu_eco2.toml cdu_eco3.toml \
  cdu_lane_trial.toml cdu_lane_1200.toml cdu_1200.toml)

.PHONY: validate-configs
validate-configs:
	@mkdir -p $(BUILD)
	@for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) validate $$config > $(BUILD)/validate.log 2>&1 \
	    || { cat $(BUILD)/validate.log; echo "$$config: FAIL"; exit 1; }; \
	  echo "$$config: $$(tail -n 1 $(BUILD)/validate.log)"; \
	done

# Floorplan and scan targets of the lane
.PHONY: check-floorplan-lane
check-floorplan-lane: $(LANE_PLACED)
	env LEVEL=cdu_lane BUILD_DIR=$(LANE_BUILD) FLOW_DIR=$(FLOW_DIR)/lane SDC_FILE=$(LANE_SDC) THREADS=$(THREADS) \
	  $(PNR) $(FLOW_DIR)/lane/check_floorplan.tcl

# Pictures
.PHONY: picture-lane picture-top
picture-lane: $(LANE_BUILD)/5_dpl.png
picture-top: $(TOP_BUILD)/5_dpl.png

# Tools
.PHONY: check-tools
check-tools:
	@missing=0; for command in $(TOOL_COMMANDS); do \
	  if path=$$(command -v $$command); then echo "$$command: $$path"; \
	  else echo "$$command: not found"; missing=1; fi; \
	done; exit $$missing

# Continuous integration
# Every step runs as a make of its own, with its log in build/ci. A step whose
# prerequisite step failed is not run, and a step without a result counts as
# failed. Steps without a dependency between them run side by side.
CI_JOBS ?= 4
CI_STEPS = check-tools validate-configs grade-1200-tree bench-lane bench-top bench-eco1 bench-eco3 synth-lane place-lane \
  equiv-lane early-lane synth-top early-top check-floorplan-lane lane-1200-dpl lane-1200-report lane-1200-early \
  top-1200-synth early-top-1200 bench-1200
CI_DIR = $(BUILD)/ci

ci-needs.validate-configs = check-tools
ci-needs.bench-lane = check-tools
ci-needs.bench-top = check-tools
ci-needs.bench-eco1 = check-tools
# Release 1.3's tree and the grade's, which copies it, are made once, before
# the steps that read them run side by side.
ci-needs.grade-1200-tree = check-tools
ci-needs.bench-eco3 = grade-1200-tree
ci-needs.synth-lane = check-tools
ci-needs.place-lane = synth-lane
ci-needs.equiv-lane = place-lane
ci-needs.early-lane = place-lane
ci-needs.synth-top = check-tools
ci-needs.early-top = synth-top
ci-needs.check-floorplan-lane = place-lane
ci-needs.lane-1200-dpl = check-tools
ci-needs.lane-1200-report = lane-1200-dpl
ci-needs.lane-1200-early = lane-1200-dpl
ci-needs.top-1200-synth = check-tools
ci-needs.early-top-1200 = top-1200-synth grade-1200-tree
ci-needs.bench-1200 = grade-1200-tree

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))
.SECONDEXPANSION:
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)); \
	passed=$$(cat $(CI_DIR)/*.result 2>/dev/null | grep -c '^pass'); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "CI took $$(( ($$(date +%s) - start) / 60 )) min"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix ci-step-,$(CI_STEPS)): ci-step-%: $$(addprefix ci-step-,$$(ci-needs.$$*))
	@log=$(CI_DIR)/$*.log; start=$$(date +%s); \
	for need in $(ci-needs.$*); do \
	  if ! grep -q '^pass' $(CI_DIR)/$$need.result; then \
	    echo "fail $*: not run, because $$need failed" | tee $(CI_DIR)/$*.result; exit 0; fi; \
	done; \
	if $(MAKE) --no-print-directory $* > $$log 2>&1; then \
	  echo "pass $* ($$(( $$(date +%s) - start )) s)" | tee $(CI_DIR)/$*.result; \
	else \
	  tail -n 30 $$log | sed "s/^/  $*: /"; \
	  echo "fail $* ($$(( $$(date +%s) - start )) s), log in $$log" | tee $(CI_DIR)/$*.result; \
	fi

# Sign-off of every level
# Rebuilds both levels to GDS, applies the release 1.1 ECO to the routed top,
# the release 1.2 spares to the routed lane and to the ECO'd top, and release
# 1.3's metal-only fix to that top, runs the whole sign-off of each
# configuration into a folder of its own, then every own check on each
# released top: release 1.0's layouts, the ECO'd top of 1.1 beside 1.0's lane,
# both levels of 1.2, and 1.3's top beside 1.2's lane. The 1.2 GHz grade's
# bench tree is made with the released layouts, before any sign-off starts, so
# that no make in the background comes to release 1.3's tree, which the
# grade's tree copies, while release 1.3's sign-off reads it. The grade's lane
# and top follow (below). It ends with one line for each and fails if any of
# them does. Runs stay pinned at SIGNOFF_JOBS, THREADS and GRADE_THREADS.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY = $(SIGNOFF_OUT)/summary.txt
SIGNOFF_LEVELS = cdu_lane cdu cdu_eco1 cdu_lane_eco2 cdu_eco2 cdu_eco3
OWN_CHECKS = check-scan check-reset check-latency check-flat check-clock check-slvt check-util check-channels
ECO2_OWN_CHECKS = $(OWN_CHECKS) check-spares port-budgets

# The own checks read each level's latest database by its folder's name, so
# each release's layouts are shown to them in a folder of their own.
ECO1_VIEW = $(BUILD)/eco1_view
ECO2_VIEW = $(BUILD)/eco2_view

.PHONY: eco1-view eco1-checks eco2-view eco2-checks
eco1-view: $(BUILD)/cdu_eco1/6_fill.odb
	@rm -rf $(ECO1_VIEW) && mkdir -p $(ECO1_VIEW)/cdu
	@ln -s $(abspath $(BUILD)/cdu_eco1/6_fill.odb) $(ECO1_VIEW)/cdu/8_drt.odb
	@ln -s $(abspath $(LANE_BUILD)) $(ECO1_VIEW)/cdu_lane

eco1-checks: eco1-view
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO1_VIEW) CHECK_BUILD=$(BUILD)/checks_eco1 || status=1; \
	done; exit $$status

# Release 1.2's lane views already stand in the view's lane folder, with the
# lane's database under its routed name. The floorplan is release 1.0's.
eco2_top_shown = 5_fill.odb:8_drt.odb 9_eco.spef:8_drt.spef 9_eco.v:8_drt.v 9_eco.def:8_drt.def 9_final.gds:9_final.gds
eco2-view: eco2
	@mkdir -p $(ECO2_VIEW)/cdu
	@for pair in $(eco2_top_shown); do ln -sfn $(abspath $(ECO2_TOP))/$${pair%%:*} $(ECO2_VIEW)/cdu/$${pair#*:}; done

eco2-checks: eco2-view
	@status=0; for check in $(ECO2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(eco2_check_settings) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco2-liberty || status=1; \
	exit $$status

# The own checks are told the view folder as their build folder. They only
# read what it shows, and name nothing else in it; the view's rules and the
# Liberty comparison run with the project's own build folder.
eco2_check_settings = BUILD=$(ECO2_VIEW) CHECK_BUILD=$(BUILD)/checks_eco2 REPORT_BUILD=$(BUILD)/checks_eco2/reports \
  REPORT_DOCS=$(BUILD)/checks_eco2/reports/docs SPARES_LANE_DB=$(ECO2_LANE)/5_fill.odb SPARES_TOP_DB=$(ECO2_TOP)/5_fill.odb \
  UTIL_FLOORPLAN_DB=$(LANE_BUILD)/2_floorplan.odb

# Release 1.2's top Liberty against flat timing
# The top's views are written by the top's own rules from the view folder,
# with release 1.2's lane views, and its port arcs are timed from them and
# flat from both levels' routed netlists and parasitics, one corner a session.
ECO2_ARCS = $(BUILD)/checks_eco2/liberty_arcs
eco2_top_views = LANE_LEF=$(ECO2_LANE_LEF) LANE_LIB=$(ECO2_LANE_LIB) LANE_LIB_TT=$(ECO2_LANE_LIB_TT) \
  LANE_LIB_FF=$(ECO2_LANE_LIB_FF) TOP_BUILD=$(ECO2_VIEW)/cdu

.PHONY: eco2-top-views eco2-liberty
eco2-top-views: eco2-view
	@$(MAKE) --no-print-directory -o $(ECO2_VIEW)/cdu/8_drt.odb -o $(ECO2_VIEW)/cdu/8_drt.spef top-views $(eco2_top_views)

eco2-liberty: eco2-top-views
	@rm -rf $(ECO2_ARCS) && mkdir -p $(ECO2_ARCS)
	@for corner in ss tt ff; do for side in liberty flat; do \
	  env SIDE=$$side CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) WORK=$(ECO2_ARCS) OUTPUT=$(ECO2_ARCS)/arcs_$${side}_$$corner.txt \
	    TOP_LEF=$(ECO2_VIEW)/cdu/cdu.lef TOP_LIB=$(ECO2_VIEW)/cdu/cdu_$$corner.lib \
	    TOP_NETLIST=$(ECO2_TOP)/9_eco.v TOP_SPEF=$(ECO2_TOP)/9_eco.spef \
	    LANE_NETLIST=$(ECO2_LANE)/9_eco.v LANE_SPEF=$(ECO2_LANE)/9_eco.spef \
	    $(PNR) checks/liberty_arcs.tcl > $(ECO2_ARCS)/arcs_$${side}_$$corner.log 2>&1 \
	    || { tail -n 5 $(ECO2_ARCS)/arcs_$${side}_$$corner.log; echo "liberty_arcs: FAIL $$side arcs at $$corner not measured"; exit 1; }; \
	done; done
	@awk -f checks/liberty_arcs.awk $(ECO2_ARCS)/arcs_liberty_*.txt $(ECO2_ARCS)/arcs_flat_*.txt > $(ECO2_ARCS)/liberty_arcs.txt \
	  || { cat $(ECO2_ARCS)/liberty_arcs.txt; echo "liberty_arcs: FAIL"; exit 1; }
	@cat $(ECO2_ARCS)/liberty_arcs.txt
	@echo "liberty_arcs: PASS release 1.2's top Liberty timed beside flat timing at SS, TT and FF"

# Release 1.3's top stands in a view folder of its own, beside release 1.2's
# lane views, with its routed database under the routed top's name. The
# spare-cell check takes the spares that the fix used from the fix itself.
ECO3_VIEW = $(BUILD)/eco3_view
eco3_top_shown = 5_splice.odb:8_drt.odb 9_eco.spef:8_drt.spef 9_eco.v:8_drt.v 9_eco.def:8_drt.def 9_final.gds:9_final.gds

.PHONY: eco3-view eco3-checks eco3-top-views eco3-liberty
eco3-view: eco3
	@mkdir -p $(ECO3_VIEW)/cdu
	@ln -sfn $(abspath $(ECO2_LANE_VIEWS)) $(ECO3_VIEW)/cdu_lane
	@for pair in $(eco3_top_shown); do ln -sfn $(abspath $(ECO3_BUILD))/$${pair%%:*} $(ECO3_VIEW)/cdu/$${pair#*:}; done

eco3_check_settings = BUILD=$(ECO3_VIEW) CHECK_BUILD=$(BUILD)/checks_eco3 REPORT_BUILD=$(BUILD)/checks_eco3/reports \
  REPORT_DOCS=$(BUILD)/checks_eco3/reports/docs SPARES_LANE_DB=$(ECO2_LANE)/5_fill.odb SPARES_TOP_DB=$(ECO3_BUILD)/5_splice.odb \
  SPARES_USED_TOP=$(ECO3_BUILD)/spares_used.txt UTIL_FLOORPLAN_DB=$(LANE_BUILD)/2_floorplan.odb

eco3-checks: eco3-view
	@status=0; for check in $(ECO2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(eco3_check_settings) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco3-liberty || status=1; \
	exit $$status

# The spare table shows release 1.2's lane and release 1.3's top, with the
# spares that the fix used.
.PHONY: eco3-spares-table
eco3-spares-table: eco3-view
	@$(MAKE) --no-print-directory spares-table $(eco3_check_settings) SPARES_DOC=doc/generated/spares.rst \
	  SPARES_TABLE_TARGET=eco3-spares-table

# Release 1.3's top Liberty against flat timing, as for release 1.2
ECO3_ARCS = $(BUILD)/checks_eco3/liberty_arcs
eco3_top_views = LANE_LEF=$(ECO2_LANE_LEF) LANE_LIB=$(ECO2_LANE_LIB) LANE_LIB_TT=$(ECO2_LANE_LIB_TT) \
  LANE_LIB_FF=$(ECO2_LANE_LIB_FF) TOP_BUILD=$(ECO3_VIEW)/cdu

eco3-top-views: eco3-view
	@$(MAKE) --no-print-directory -o $(ECO3_VIEW)/cdu/8_drt.odb -o $(ECO3_VIEW)/cdu/8_drt.spef top-views $(eco3_top_views)

eco3-liberty: eco3-top-views
	@rm -rf $(ECO3_ARCS) && mkdir -p $(ECO3_ARCS)
	@for corner in ss tt ff; do for side in liberty flat; do \
	  env SIDE=$$side CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) WORK=$(ECO3_ARCS) OUTPUT=$(ECO3_ARCS)/arcs_$${side}_$$corner.txt \
	    TOP_LEF=$(ECO3_VIEW)/cdu/cdu.lef TOP_LIB=$(ECO3_VIEW)/cdu/cdu_$$corner.lib \
	    TOP_NETLIST=$(ECO3_BUILD)/9_eco.v TOP_SPEF=$(ECO3_BUILD)/9_eco.spef \
	    LANE_NETLIST=$(ECO2_LANE)/9_eco.v LANE_SPEF=$(ECO2_LANE)/9_eco.spef \
	    $(PNR) checks/liberty_arcs.tcl > $(ECO3_ARCS)/arcs_$${side}_$$corner.log 2>&1 \
	    || { tail -n 5 $(ECO3_ARCS)/arcs_$${side}_$$corner.log; echo "liberty_arcs: FAIL $$side arcs at $$corner not measured"; exit 1; }; \
	done; done
	@awk -f checks/liberty_arcs.awk $(ECO3_ARCS)/arcs_liberty_*.txt $(ECO3_ARCS)/arcs_flat_*.txt > $(ECO3_ARCS)/liberty_arcs.txt \
	  || { cat $(ECO3_ARCS)/liberty_arcs.txt; echo "liberty_arcs: FAIL"; exit 1; }
	@cat $(ECO3_ARCS)/liberty_arcs.txt
	@echo "liberty_arcs: PASS release 1.3's top Liberty timed beside flat timing at SS, TT and FF"

# own_checks(label, checks, settings) runs each check into a log of its own
# and adds its verdict to the summary under the release's label.
define own_checks
	for check in $(2); do \
	  echo "signoff: $$check of release $(1)"; \
	  log=$(SIGNOFF_OUT)/release_$(1)_$$check.log; \
	  $(MAKE) --no-print-directory $$check $(3) > $$log 2>&1 || status=1; \
	  verdict=$$(grep -h -E '^[a-z_]+: (PASS|FAIL)' $$log | tail -n 1); \
	  echo "release $(1) $$check: $${verdict:-no verdict, see $$log}" >> $(SIGNOFF_SUMMARY); \
	  case "$$verdict" in *": PASS"*) ;; *) status=1;; esac; \
	done
endef

# The 1.2 GHz grade's layouts are built once the released line's stand, while
# the released configurations are signed off, with their thread count pinned
# so that they repeat the grade's recorded runs. The grade's two
# configurations are signed off after the six released ones, and its own
# checks run on its routed lane and top.
GRADE_LEVELS = cdu_lane_1200 cdu_1200
GRADE_THREADS ?= 6
GRADE_LAYOUTS = lane-1200-final lane-1200-views top-1200-final top-1200-views

.PHONY: grade-layouts
grade-layouts:
	@$(MAKE) --no-print-directory $(GRADE_LAYOUTS) THREADS=$(GRADE_THREADS)

# signoff_levels(levels) runs each configuration's whole sign-off in turn and
# adds its verdict to the summary.
define signoff_levels
	for level in $(1); do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$$level.log | tail -n 1); \
	  echo "$$level: $${verdict:-no verdict, see $(SIGNOFF_OUT)/$$level.log}" >> $(SIGNOFF_SUMMARY); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done
endef

# Free space
# A whole run writes about 22 GB into the build folder, and each of the
# sign-off's fault checks copies the project into the temporary folder.
# Run 39 filled the disk during release 1.3's fault check and lost every
# check after it, so the run stops at the start if either has less than
# SIGNOFF_FREE_GB free.
SIGNOFF_FREE_GB ?= 40
.PHONY: signoff-space
signoff-space:
	@mkdir -p $(SIGNOFF_OUT)
	@for folder in $(SIGNOFF_OUT) $${TMPDIR:-/var/tmp}; do \
	  free=$$(df -P -BG $$folder | awk 'NR == 2 { sub("G", "", $$4); print $$4 }'); \
	  case "$$free" in ''|*[!0-9]*) echo "signoff_space: FAIL cannot read the free space of $$folder"; exit 1;; esac; \
	  if [ $$free -lt $(SIGNOFF_FREE_GB) ]; then \
	    echo "signoff_space: FAIL $$folder has $$free GB free, the run needs $(SIGNOFF_FREE_GB) GB"; exit 1; \
	  fi; \
	  echo "signoff_space: PASS $$folder has $$free GB free (at least $(SIGNOFF_FREE_GB) GB)"; \
	done

.PHONY: signoff
signoff: signoff-space
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_OUT)/grade_build.status
	@echo "signoff: building releases 1.0 to 1.3 to GDS"
	@$(MAKE) --no-print-directory lane-final lane-views top-gds eco1-gds eco1-view eco2-view eco3-view grade-1200-tree THREADS=$(THREADS) \
	  > $(SIGNOFF_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(SIGNOFF_OUT)/build.log; echo "signoff: FAIL, the layouts did not build (log in $(SIGNOFF_OUT)/build.log)"; exit 1; }
	@echo "signoff: building the 1.2 GHz grade to GDS, beside the released line's sign-off"
	@{ $(MAKE) --no-print-directory grade-layouts > $(SIGNOFF_OUT)/grade_build.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/grade_build.status; } &
	@status=0; \
	$(call signoff_levels,$(SIGNOFF_LEVELS)); \
	$(call own_checks,1.0,$(OWN_CHECKS),); \
	$(call own_checks,1.1,$(OWN_CHECKS),BUILD=$(ECO1_VIEW) CHECK_BUILD=$(BUILD)/checks_eco1); \
	$(call own_checks,1.2,$(ECO2_OWN_CHECKS),$(eco2_check_settings)); \
	$(call own_checks,1.2,eco2-liberty,); \
	$(call own_checks,1.3,$(ECO2_OWN_CHECKS),$(eco3_check_settings)); \
	$(call own_checks,1.3,eco3-liberty,); \
	released=$$status; \
	echo "signoff: waiting for the grade's layouts"; \
	while [ ! -f $(SIGNOFF_OUT)/grade_build.status ]; do sleep 30; done; \
	if [ "$$(cat $(SIGNOFF_OUT)/grade_build.status)" != 0 ]; then \
	  tail -n 30 $(SIGNOFF_OUT)/grade_build.log; \
	  echo "grade: the layouts did not build (log in $(SIGNOFF_OUT)/grade_build.log)" >> $(SIGNOFF_SUMMARY); \
	  status=1; \
	fi; \
	$(call signoff_levels,$(GRADE_LEVELS)); \
	$(call own_checks,2.0,$(GRADE_OWN_CHECKS),$(grade_check_settings) GRADE_SIGNOFF_LANE=$(SIGNOFF_OUT)/cdu_lane_1200 GRADE_SIGNOFF_TOP=$(SIGNOFF_OUT)/cdu_1200); \
	echo; cat $(SIGNOFF_SUMMARY); \
	if [ $$released -eq 0 ]; then echo "signoff: releases 1.0 to 1.3, every configuration and every own check pass"; \
	else echo "signoff: releases 1.0 to 1.3 FAIL"; fi; \
	if [ $$status -eq 0 ]; then echo "signoff: every configuration and every own check pass"; \
	else echo "signoff: FAIL"; fi; \
	exit $$status

# The grade's half of make signoff, for a rehearsal on layouts that are built
# or current: both grade configurations' whole sign-offs and the grade's own
# checks, as make signoff runs them, into the same folders and a summary of
# their own. It is not a release.
.PHONY: signoff-grade
signoff-grade: SIGNOFF_SUMMARY = $(SIGNOFF_OUT)/summary_grade.txt
signoff-grade: signoff-space
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory grade-layouts > $(SIGNOFF_OUT)/grade_build.log 2>&1 \
	  || { tail -n 30 $(SIGNOFF_OUT)/grade_build.log; echo "signoff: FAIL, the grade's layouts did not build"; exit 1; }
	@status=0; \
	$(call signoff_levels,$(GRADE_LEVELS)); \
	$(call own_checks,2.0,$(GRADE_OWN_CHECKS),$(grade_check_settings) GRADE_SIGNOFF_LANE=$(SIGNOFF_OUT)/cdu_lane_1200 GRADE_SIGNOFF_TOP=$(SIGNOFF_OUT)/cdu_1200); \
	echo; cat $(SIGNOFF_SUMMARY); \
	if [ $$status -eq 0 ]; then echo "signoff-grade: both grade configurations and every own check pass"; \
	else echo "signoff-grade: FAIL"; fi; \
	exit $$status

# Hand-off views
# Each level's database, abstract, timing views of SS, TT and FF, routed
# netlist, parasitics, constraints of each mode and GDS, in one folder for chip
# integration, with a manifest. The platform has one set of extraction rules,
# so one SPEF serves every corner. Release 1.1's ECO'd top stands beside
# release 1.0's, as cdu_eco1, and release 1.2's lane and top with their spare
# cells as cdu_lane_eco2 and cdu_eco2, and release 1.3's top after its
# metal-only fix as cdu_eco3. Each constraint file is read back in a
# fresh session of the open timer, and release 1.0's top timing views are
# compared with flat timing at a few port arcs (release 1.2's by make
# eco2-liberty, release 1.3's by make eco3-liberty).
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_LEVELS = cdu_lane cdu cdu_eco1 cdu_lane_eco2 cdu_eco2 cdu_eco3

# Built file and hand-off name of each view
handoff.cdu_lane = 9_final.odb:cdu_lane.odb cdu_lane.lef:cdu_lane.lef \
  $(foreach corner,ss tt ff,cdu_lane_$(corner).lib:cdu_lane_$(corner).lib) \
  9_final.v:cdu_lane.v 8_drt.spef:cdu_lane.spef \
  $(foreach mode,func shift,cdu_lane_$(mode).sdc:cdu_lane_$(mode).sdc) 9_final.gds:cdu_lane.gds
handoff.cdu = 8_drt.odb:cdu.odb cdu.lef:cdu.lef \
  $(foreach corner,ss tt ff,cdu_$(corner).lib:cdu_$(corner).lib) \
  8_drt.v:cdu.v 8_drt.spef:cdu.spef \
  $(foreach mode,func shift,cdu_$(mode).sdc:cdu_$(mode).sdc) 9_final.gds:cdu.gds
handoff_build.cdu_lane = $(LANE_BUILD)
handoff_build.cdu = $(TOP_BUILD)

# Release 1.1's top, from the ECO'd database, beside release 1.0's. Its views
# are written by the top's own rules, in a folder that shows the ECO'd
# database, parasitics, netlist and GDS under the routed top's names.
ECO1_HANDOFF_VIEW = $(BUILD)/eco1_handoff/cdu
handoff.cdu_eco1 = 8_drt.odb:cdu_eco1.odb cdu.lef:cdu_eco1.lef \
  $(foreach corner,ss tt ff,cdu_$(corner).lib:cdu_eco1_$(corner).lib) \
  8_drt.v:cdu_eco1.v 8_drt.spef:cdu_eco1.spef \
  $(foreach mode,func shift,cdu_$(mode).sdc:cdu_eco1_$(mode).sdc) 9_final.gds:cdu_eco1.gds
handoff_build.cdu_eco1 = $(ECO1_HANDOFF_VIEW)
handoff_module.cdu_eco1 = cdu
eco1_shown = 6_fill.odb:8_drt.odb 9_eco.spef:8_drt.spef 9_eco.v:8_drt.v 9_final.gds:9_final.gds

.PHONY: eco1-views
eco1-views: $(BUILD)/cdu_eco1/7_rcx.odb $(BUILD)/cdu_eco1/9_final.gds
	@mkdir -p $(ECO1_HANDOFF_VIEW)
	@for pair in $(eco1_shown); do ln -sfn $(abspath $(BUILD)/cdu_eco1)/$${pair%%:*} $(ECO1_HANDOFF_VIEW)/$${pair#*:}; done
	@$(MAKE) --no-print-directory -o $(ECO1_HANDOFF_VIEW)/8_drt.odb -o $(ECO1_HANDOFF_VIEW)/8_drt.spef \
	  top-views TOP_BUILD=$(ECO1_HANDOFF_VIEW)
# Release 1.2's lane and top, from the folders that show them to the view
# scripts and the own checks. Their constraints also keep the spare and tie
# cells untouched.
handoff.cdu_lane_eco2 = $(subst :cdu_lane,:cdu_lane_eco2,$(handoff.cdu_lane))
handoff.cdu_eco2 = $(subst :cdu,:cdu_eco2,$(handoff.cdu))
handoff_build.cdu_lane_eco2 = $(ECO2_LANE_VIEWS)
handoff_build.cdu_eco2 = $(ECO2_VIEW)/cdu
handoff_module.cdu_lane_eco2 = cdu_lane
handoff_module.cdu_eco2 = cdu
ECO2_DONT_TOUCH = $(ECO2_FLOW)/spares_dont_touch.sdc
# Release 1.3's top, from its own view folder. Its constraints keep only the
# unused spares untouched.
handoff.cdu_eco3 = $(subst :cdu,:cdu_eco3,$(handoff.cdu))
handoff_build.cdu_eco3 = $(ECO3_VIEW)/cdu
handoff_module.cdu_eco3 = cdu

# The 1.2 GHz grade's lane and top, from their own build folders, beside the
# released views. Its top is read with its own lane's views.
handoff.cdu_lane_1200 = 9_final.odb:cdu_lane_1200.odb cdu_lane.lef:cdu_lane_1200.lef \
  $(foreach corner,ss tt ff,cdu_lane_$(corner).lib:cdu_lane_1200_$(corner).lib) \
  9_final.v:cdu_lane_1200.v 9_final.spef:cdu_lane_1200.spef \
  $(foreach mode,func shift,cdu_lane_$(mode).sdc:cdu_lane_1200_$(mode).sdc) 9_final.gds:cdu_lane_1200.gds
handoff.cdu_1200 = 10_final.odb:cdu_1200.odb cdu.lef:cdu_1200.lef \
  $(foreach corner,ss tt ff,cdu_$(corner).lib:cdu_1200_$(corner).lib) \
  10_final.v:cdu_1200.v 10_final.spef:cdu_1200.spef \
  $(foreach mode,func shift,cdu_$(mode).sdc:cdu_1200_$(mode).sdc) 10_final.gds:cdu_1200.gds
handoff_build.cdu_lane_1200 = $(BUILD)/cdu_lane_1200
handoff_build.cdu_1200 = $(BUILD)/cdu_1200
handoff_module.cdu_lane_1200 = cdu_lane
handoff_module.cdu_1200 = cdu
HANDOFF_LEVELS += cdu_lane_1200 cdu_1200

handoff_pairs = $(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(handoff.$(level)), \
  $(handoff_build.$(level))/$(word 1,$(subst :, ,$(view))):$(HANDOFF)/$(level)/$(word 2,$(subst :, ,$(view)))))

# Views that a fresh session reads beside each level's netlist
handoff_lefs.cdu_lane = $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)
handoff_libs.cdu_lane = $(call cell_libs,SS,$(ALL_VTS)) $(SRAM_LIB)
handoff_lefs.cdu = $(TECH_LEF) $(SC_LEFS) $(HANDOFF)/cdu_lane/cdu_lane.lef
handoff_libs.cdu = $(call cell_libs,SS,$(ALL_VTS)) $(HANDOFF)/cdu_lane/cdu_lane_ss.lib
handoff_lefs.cdu_eco1 = $(handoff_lefs.cdu)
handoff_libs.cdu_eco1 = $(handoff_libs.cdu)
handoff_lefs.cdu_lane_eco2 = $(handoff_lefs.cdu_lane)
handoff_libs.cdu_lane_eco2 = $(handoff_libs.cdu_lane)
handoff_lefs.cdu_eco2 = $(TECH_LEF) $(SC_LEFS) $(HANDOFF)/cdu_lane_eco2/cdu_lane_eco2.lef
handoff_libs.cdu_eco2 = $(call cell_libs,SS,$(ALL_VTS)) $(HANDOFF)/cdu_lane_eco2/cdu_lane_eco2_ss.lib
handoff_lefs.cdu_eco3 = $(handoff_lefs.cdu_eco2)
handoff_libs.cdu_eco3 = $(handoff_libs.cdu_eco2)
handoff_lefs.cdu_lane_1200 = $(handoff_lefs.cdu_lane)
handoff_libs.cdu_lane_1200 = $(handoff_libs.cdu_lane)
handoff_lefs.cdu_1200 = $(TECH_LEF) $(SC_LEFS) $(HANDOFF)/cdu_lane_1200/cdu_lane_1200.lef
handoff_libs.cdu_1200 = $(call cell_libs,SS,$(ALL_VTS)) $(HANDOFF)/cdu_lane_1200/cdu_lane_1200_ss.lib

# handoff_sdc(level, mode) reads one constraint file back, without the
# sign-off installation.
define handoff_sdc
	@env LEVEL=$(or $(handoff_module.$(1)),$(1)) NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	  LEFS="$(handoff_lefs.$(1))" LIBS="$(handoff_libs.$(1))" \
	  $(OPENROAD) checks/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECKS)/sdc_$(1)_$(2).log; echo "handoff: $(1)_$(2).sdc does not read cleanly"; exit 1; }
	@grep -h '^handoff_sdc: PASS' $(HANDOFF_CHECKS)/sdc_$(1)_$(2).log
endef

# handoff_arcs(side, corner) times the top's port arcs from one side.
define handoff_arcs
	@env SIDE=$(1) CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) WORK=$(HANDOFF_CHECKS) \
	  OUTPUT=$(HANDOFF_CHECKS)/arcs_$(1)_$(2).txt \
	  TOP_LEF=$(HANDOFF)/cdu/cdu.lef TOP_LIB=$(HANDOFF)/cdu/cdu_$(2).lib \
	  TOP_NETLIST=$(HANDOFF)/cdu/cdu.v TOP_SPEF=$(HANDOFF)/cdu/cdu.spef \
	  LANE_NETLIST=$(HANDOFF)/cdu_lane/cdu_lane.v LANE_SPEF=$(HANDOFF)/cdu_lane/cdu_lane.spef \
	  $(PNR) checks/liberty_arcs.tcl > $(HANDOFF_CHECKS)/arcs_$(1)_$(2).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECKS)/arcs_$(1)_$(2).log; echo "handoff: $(1) arcs at $(2) not measured"; exit 1; }
endef

.PHONY: handoff handoff-manifest
handoff: $(filter-out $(ECO1_HANDOFF_VIEW)/% $(ECO2_VIEW)/% $(ECO3_VIEW)/%,$(foreach pair,$(handoff_pairs),$(word 1,$(subst :, ,$(pair))))) \
  eco1-views eco2-lane-views eco2-top-views eco3-top-views $(ECO3_DONT_TOUCH)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_CHECKS) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@for pair in $(handoff_pairs); do \
	  built=$${pair%%:*}; \
	  test -s $$built || { echo "handoff: $$built is missing or empty"; exit 1; }; \
	  cp -L $$built $${pair#*:} || exit 1; \
	done
	@for sdc in $(foreach level,cdu_lane_eco2 cdu_eco2,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level)_$(mode).sdc)); do \
	  cat $(ECO2_DONT_TOUCH) >> $$sdc || exit 1; \
	done
	@for sdc in $(foreach mode,func shift,$(HANDOFF)/cdu_eco3/cdu_eco3_$(mode).sdc); do \
	  cat $(ECO3_DONT_TOUCH) >> $$sdc || exit 1; \
	done
	$(call handoff_sdc,cdu_lane,func)
	$(call handoff_sdc,cdu_lane,shift)
	$(call handoff_sdc,cdu,func)
	$(call handoff_sdc,cdu,shift)
	$(call handoff_sdc,cdu_eco1,func)
	$(call handoff_sdc,cdu_eco1,shift)
	$(call handoff_sdc,cdu_lane_eco2,func)
	$(call handoff_sdc,cdu_lane_eco2,shift)
	$(call handoff_sdc,cdu_eco2,func)
	$(call handoff_sdc,cdu_eco2,shift)
	$(call handoff_sdc,cdu_eco3,func)
	$(call handoff_sdc,cdu_eco3,shift)
	$(call handoff_sdc,cdu_lane_1200,func)
	$(call handoff_sdc,cdu_lane_1200,shift)
	$(call handoff_sdc,cdu_1200,func)
	$(call handoff_sdc,cdu_1200,shift)
	$(call handoff_arcs,liberty,ss)
	$(call handoff_arcs,flat,ss)
	$(call handoff_arcs,liberty,tt)
	$(call handoff_arcs,flat,tt)
	$(call handoff_arcs,liberty,ff)
	$(call handoff_arcs,flat,ff)
	@awk -f checks/liberty_arcs.awk $(HANDOFF_CHECKS)/arcs_liberty_*.txt $(HANDOFF_CHECKS)/arcs_flat_*.txt \
	  > $(HANDOFF_CHECKS)/liberty_arcs.txt || { cat $(HANDOFF_CHECKS)/liberty_arcs.txt; exit 1; }
	@cat $(HANDOFF_CHECKS)/liberty_arcs.txt
	@$(MAKE) --no-print-directory handoff-manifest

# The manifest lists every view with its size, and fails on one that is
# missing or empty.
handoff-manifest:
	@{ echo "Mestre-CDU hand-off of $$(git describe --always --dirty)"; \
	  echo "Each level has one SPEF for SS, TT and FF, because the platform has one set of extraction rules."; \
	  echo; \
	  for pair in $(handoff_pairs); do \
	    file=$${pair#*:}; \
	    test -s $$file || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
	    printf '%12d  %s\n' $$(stat -c %s $$file) $${file#$(HANDOFF)/}; \
	  done; } > $(HANDOFF)/manifest.txt.new || { rm -f $(HANDOFF)/manifest.txt.new; exit 1; }
	@mv $(HANDOFF)/manifest.txt.new $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt
