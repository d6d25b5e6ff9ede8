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
-include model/Makefile.inc
-include flow/lane.mk
-include flow/top.mk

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
.PHONY: bench-lane bench-top early-lane early-top
bench-lane:
	$(SIGNOFF) run signoff/cdu_lane.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_lane.bench

bench-top:
	$(SIGNOFF) run signoff/cdu.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/cdu.bench

early-lane: $(LANE_PLACED)
	$(SIGNOFF) run signoff/cdu_lane.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_lane.early

early-top: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/cdu.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/cdu.early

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
CI_JOBS ?= 3
CI_STEPS = check-tools bench-lane bench-top synth-lane place-lane equiv-lane early-lane \
  synth-top early-top check-floorplan-lane
CI_DIR = $(BUILD)/ci

ci-needs.bench-lane = check-tools
ci-needs.bench-top = check-tools
ci-needs.synth-lane = check-tools
ci-needs.place-lane = synth-lane
ci-needs.equiv-lane = place-lane
ci-needs.early-lane = place-lane
ci-needs.synth-top = check-tools
ci-needs.early-top = synth-top
ci-needs.check-floorplan-lane = place-lane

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

# Hand-off views
# The lane's abstract, timing views, netlist, parasitics, constraints and GDS,
# and the top's netlist, parasitics, constraints and the assembled GDS, in one
# folder for chip integration.
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff: $(LANE_BUILD)/cdu_lane.lef $(foreach corner,ss tt ff,$(LANE_BUILD)/cdu_lane_$(corner).lib) \
    $(LANE_BUILD)/9_final.gds $(TOP_BUILD)/9_final.gds
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/cdu_lane $(HANDOFF)/cdu
	cp $(LANE_BUILD)/cdu_lane.lef $(LANE_BUILD)/cdu_lane_ss.lib $(LANE_BUILD)/cdu_lane_tt.lib $(LANE_BUILD)/cdu_lane_ff.lib \
	  $(HANDOFF)/cdu_lane/
	cp $(LANE_BUILD)/9_final.v $(HANDOFF)/cdu_lane/cdu_lane.v
	cp $(LANE_BUILD)/8_drt.spef $(HANDOFF)/cdu_lane/cdu_lane.spef
	cp $(LANE_BUILD)/9_final.gds $(HANDOFF)/cdu_lane/cdu_lane.gds
	cp $(LANE_SDC) $(HANDOFF)/cdu_lane/cdu_lane.sdc
	cp $(TOP_BUILD)/8_drt.v $(HANDOFF)/cdu/cdu.v
	cp $(TOP_BUILD)/8_drt.spef $(HANDOFF)/cdu/cdu.spef
	cp $(TOP_BUILD)/9_final.gds $(HANDOFF)/cdu/cdu.gds
	cp $(TOP_SDC) $(HANDOFF)/cdu/cdu.sdc
	@ls -l $(HANDOFF)/cdu_lane $(HANDOFF)/cdu
