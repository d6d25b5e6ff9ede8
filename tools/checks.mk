# The project's own checks beside sign-off (make -f tools/checks.mk check-scan)

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS = checks
CASES = tests/cases
CHECK_BUILD ?= $(BUILD)/checks
PYTHON ?= python3
SUBMAKE = $(MAKE) --no-print-directory -f $(CHECKS_MK)

# Runs are pinned to a few cores of their own and bounded in time.
CHECK_CPUS ?= 0-3
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
PINNED = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS)
PNR_RUN = $(PINNED) laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)

# Poppy runs four-state with the kit's cell models. The models carry no delays,
# so their timing paths and checks are off. Exit status and log are left for
# the check's judge. The arguments are the work folder and the bench's top.
SIM_RUN = cd $(1) && { $(PINNED) poppy sim -f files.f --top $(2) -nospecify --threads $(CHECK_THREADS) \
  > simulation.log 2>&1; echo $$? > simulation.log.status; }

CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL = rtl/fakeregfile_128x64.sv
TOP_SDC_FILE ?= flow/sdc/cdu.sdc

# Databases
# The checks read the latest stage of each level, unless told otherwise.
LAYOUT_STAGES = 9_final 8_drt 7_grt 6_cts 5_dpl 4_stitch
ROUTED_STAGES = 9_final 8_drt
TREE_STAGES = 6_cts 7_grt 8_drt 9_final
latest = $(firstword $(wildcard $(foreach stage,$(2),$(BUILD)/$(1)/$(stage).odb)))
has_tree = $(if $(filter $(TREE_STAGES),$(basename $(notdir $(1)))),1,0)
both_trees = $(if $(filter 0,$(call has_tree,$(1)) $(call has_tree,$(2))),0,1)

TOP_DB ?= $(call latest,cdu,$(LAYOUT_STAGES))
LANE_DB ?= $(call latest,cdu_lane,$(LAYOUT_STAGES))

# need(check, file, what) stops with the check's verdict when an input is missing.
need = @test -n "$(2)" -a -f "$(2)" || { echo "$(1): FAIL missing $(or $(2),the database) $(3)"; exit 1; }

.PHONY: checks check-scan check-reset check-latency check-flat check-clock check-slvt check-util check-channels
.PHONY: run-scan run-reset run-latency run-flat run-clock run-slvt run-util run-channels checks-selftest
.PHONY: check-spares spares-dumps spares-table run-spares checks-selftest-spares checks-selftest-grade

checks: check-scan check-reset check-latency check-flat check-clock check-slvt check-util check-channels

# Scan shift
# The chain lists and netlists come from the stitched databases of both levels.
SCAN_WORK = $(CHECK_BUILD)/scan_shift
SCAN_TOP_DB ?= $(TOP_DB)
SCAN_LANE_DB ?= $(LANE_DB)

# scan_chains(database, work, name) writes one level's chain list and netlist.
define scan_chains
	@env DATABASE=$(1) CHAINS=$(2)/$(3)_chains.tsv NETLIST=$(2)/$(3).v \
	  $(PNR_RUN) $(CHECKS)/scan_chains.tcl > $(2)/$(3)_chains.log 2>&1 \
	  || { tail -n 20 $(2)/$(3)_chains.log; echo "scan_shift: FAIL tracing the chains of $(1)"; exit 1; }
	@grep -h '^scan_chains:' $(2)/$(3)_chains.log
endef

check-scan:
	$(call need,scan_shift,$(SCAN_TOP_DB),(stitched top))
	$(call need,scan_shift,$(SCAN_LANE_DB),(stitched lane))
	@rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	$(call scan_chains,$(SCAN_TOP_DB),$(SCAN_WORK),top)
	$(call scan_chains,$(SCAN_LANE_DB),$(SCAN_WORK),lane)
	@$(SUBMAKE) run-scan RUN_WORK=$(SCAN_WORK)/run RUN_FROM=$(SCAN_WORK)

run-scan:
	@mkdir -p $(RUN_WORK)
	@$(PYTHON) $(CHECKS)/scan_shift.py prepare --work $(RUN_WORK) \
	  --top-netlist $(RUN_FROM)/top.v --top-chains $(RUN_FROM)/top_chains.tsv \
	  --lane-netlist $(RUN_FROM)/lane.v --lane-chains $(RUN_FROM)/lane_chains.tsv \
	  --models $(CELL_MODELS) --sram-model $(SRAM_MODEL)
	@$(call SIM_RUN,$(RUN_WORK),scan_shift_tb)
	@$(PYTHON) $(CHECKS)/scan_shift.py judge --work $(RUN_WORK)

# Netlists of the assembled design
# A level's latest database is written out as its netlist. Before it has one,
# its synthesized netlist stands in. SIM_SOURCE=synth takes synthesis for both.
SIM_SOURCE ?= layout
sim_db = $(if $(filter synth,$(SIM_SOURCE)),,$(call latest,$(1),$(LAYOUT_STAGES)))

# sim_netlist(check, level, work) puts the level's netlist in WORK/LEVEL.v.
define sim_netlist
	@database=$(call sim_db,$(2)); \
	if [ -n "$$database" ]; then \
	  echo "$(1): $(2) netlist of $$database"; \
	  env DATABASE=$$database NETLIST=$(3)/$(2).v $(PNR_RUN) $(CHECKS)/netlist.tcl > $(3)/$(2)_netlist.log 2>&1 \
	    || { tail -n 20 $(3)/$(2)_netlist.log; echo "$(1): FAIL writing the netlist of $$database"; exit 1; }; \
	elif [ -f $(BUILD)/$(2)/1_synth.v ]; then \
	  echo "$(1): $(2) synthesized netlist $(BUILD)/$(2)/1_synth.v"; \
	  cp $(BUILD)/$(2)/1_synth.v $(3)/$(2).v; \
	else \
	  echo "$(1): FAIL no database and no synthesized netlist of $(2)"; exit 1; \
	fi
endef

# Reset from all-X
RESET_WORK = $(CHECK_BUILD)/reset_xprop

check-reset:
	@rm -rf $(RESET_WORK) && mkdir -p $(RESET_WORK)
	$(call sim_netlist,reset_xprop,cdu,$(RESET_WORK))
	$(call sim_netlist,reset_xprop,cdu_lane,$(RESET_WORK))
	@$(SUBMAKE) run-reset RUN_WORK=$(RESET_WORK)/run RUN_FROM=$(RESET_WORK)

run-reset:
	@mkdir -p $(RUN_WORK)
	@$(PYTHON) $(CHECKS)/reset_xprop.py prepare --work $(RUN_WORK) \
	  --top-netlist $(RUN_FROM)/cdu.v --lane-netlist $(RUN_FROM)/cdu_lane.v \
	  --models $(CELL_MODELS) --sram-model $(SRAM_MODEL)
	@$(call SIM_RUN,$(RUN_WORK),reset_xprop_tb)
	@$(PYTHON) $(CHECKS)/reset_xprop.py judge --work $(RUN_WORK)

# Latency bounds
# LATENCY_SUSTAINED=1 adds a stream of particles to every lane and a flush of
# all eight lanes, and judges every particle and every beat of both.
LATENCY_WORK = $(CHECK_BUILD)/latency
LATENCY_SUSTAINED ?=
latency_sustained = $(if $(LATENCY_SUSTAINED),--sustained)

check-latency:
	@rm -rf $(LATENCY_WORK) && mkdir -p $(LATENCY_WORK)
	$(call sim_netlist,latency,cdu,$(LATENCY_WORK))
	$(call sim_netlist,latency,cdu_lane,$(LATENCY_WORK))
	@$(SUBMAKE) run-latency RUN_WORK=$(LATENCY_WORK)/run RUN_FROM=$(LATENCY_WORK)

run-latency:
	@mkdir -p $(RUN_WORK)
	@$(PYTHON) $(CHECKS)/latency.py prepare --work $(RUN_WORK) \
	  --top-netlist $(RUN_FROM)/cdu.v --lane-netlist $(RUN_FROM)/cdu_lane.v \
	  --models $(CELL_MODELS) --sram-model $(SRAM_MODEL) $(latency_sustained)
	@$(call SIM_RUN,$(RUN_WORK),latency_tb)
	@$(PYTHON) $(CHECKS)/latency.py judge --work $(RUN_WORK) $(latency_sustained)

# Flat timing across both levels
# Each level's netlist and parasitics are written from its database in one
# session, so that their net names agree. Parasitics are extracted once a
# level is routed and estimated from placement before. Clocks are propagated
# once both levels have a tree.
FLAT_WORK = $(CHECK_BUILD)/flat_timing
FLAT_TOP_DB ?= $(TOP_DB)
FLAT_LANE_DB ?= $(LANE_DB)
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
CLOCK_MODES ?= func

# level_views(check, database, work, name)
# CHECK_VIEWS may name a folder that already holds both levels' netlists and
# parasitics with their kind (top.v, top.spef, top.kind and the lane's), such
# as those that the sign-off wrote. They are then linked, not written.
CHECK_VIEWS ?=

ifeq ($(CHECK_VIEWS),)
define level_views
	@env DATABASE=$(2) NETLIST=$(3)/$(4).v SPEF=$(3)/$(4).spef KIND=$(3)/$(4).kind PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) $(CHECKS)/level_views.tcl > $(3)/$(4)_views.log 2>&1 \
	  || { tail -n 20 $(3)/$(4)_views.log; echo "$(1): FAIL writing the views of $(2)"; exit 1; }
	@echo "$(1): $(4) from $(2), parasitics $$(cat $(3)/$(4).kind)"
endef
else
define level_views
	@for file in $(4).v $(4).spef $(4).kind; do \
	  test -s $(CHECK_VIEWS)/$$file || { echo "$(1): FAIL missing $(CHECK_VIEWS)/$$file"; exit 1; }; \
	  ln -sfn $(abspath $(CHECK_VIEWS))/$$file $(3)/$$file; \
	done
	@echo "$(1): $(4) from $(CHECK_VIEWS) for $(2), parasitics $$(cat $(3)/$(4).kind)"
endef
endif

# One session for each corner and mode, then one verdict over them.
# RUN_CHECK names the check and its script, RUN_MODES its modes.
run-flat run-clock:
	@mkdir -p $(RUN_WORK)
	@for corner in $(FLAT_CORNERS); do for mode in $(RUN_MODES); do \
	  log=$(RUN_WORK)/$${corner}_$${mode}.log; \
	  env VIEWS=$(RUN_FROM) CORNER=$$corner MODE=$$mode SDC=$(TOP_SDC_FILE) PROPAGATED=$(RUN_PROPAGATED) \
	    PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(RUN_WORK)/$${corner}_$${mode}.rpt \
	    $(PNR_RUN) $(CHECKS)/$(RUN_CHECK).tcl > $$log 2>&1; \
	  grep -h "^$(RUN_CHECK): \(PASS\|FAIL\)" $$log \
	    || { tail -n 10 $$log; echo "$(RUN_CHECK): $$corner $$mode did not finish"; }; \
	done; done
	@$(PYTHON) $(CHECKS)/sessions.py $(RUN_CHECK) \
	  $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(RUN_MODES),$(RUN_WORK)/$(corner)_$(mode).log))

check-flat:
	$(call need,flat_timing,$(FLAT_TOP_DB),(placed or routed top))
	$(call need,flat_timing,$(FLAT_LANE_DB),(placed or routed lane))
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)/views
	$(call level_views,flat_timing,$(FLAT_TOP_DB),$(FLAT_WORK)/views,top)
	$(call level_views,flat_timing,$(FLAT_LANE_DB),$(FLAT_WORK)/views,lane)
	@$(SUBMAKE) run-flat RUN_CHECK=flat_timing RUN_MODES="$(FLAT_MODES)" RUN_WORK=$(FLAT_WORK)/run \
	  RUN_FROM=$(FLAT_WORK)/views RUN_PROPAGATED=$(call both_trees,$(FLAT_TOP_DB),$(FLAT_LANE_DB))

# Clock tree across both levels
# Judged on the routed levels. CLOCK_TOP_DB and CLOCK_LANE_DB may name a
# database from clock tree synthesis on, to try it earlier.
CLOCK_WORK = $(CHECK_BUILD)/clock_tree
CLOCK_TOP_DB ?= $(call latest,cdu,$(ROUTED_STAGES))
CLOCK_LANE_DB ?= $(call latest,cdu_lane,$(ROUTED_STAGES))

check-clock:
	$(call need,clock_tree,$(CLOCK_TOP_DB),(routed top))
	$(call need,clock_tree,$(CLOCK_LANE_DB),(routed lane))
	@rm -rf $(CLOCK_WORK) && mkdir -p $(CLOCK_WORK)/views
	$(call level_views,clock_tree,$(CLOCK_TOP_DB),$(CLOCK_WORK)/views,top)
	$(call level_views,clock_tree,$(CLOCK_LANE_DB),$(CLOCK_WORK)/views,lane)
	@$(SUBMAKE) run-clock RUN_CHECK=clock_tree RUN_MODES="$(CLOCK_MODES)" RUN_WORK=$(CLOCK_WORK)/run \
	  RUN_FROM=$(CLOCK_WORK)/views RUN_PROPAGATED=$(call both_trees,$(CLOCK_TOP_DB),$(CLOCK_LANE_DB))

# SLVT share, lane utilization and channels
# Only the lines that carry a verdict or a count are shown.
SLVT_WORK = $(CHECK_BUILD)/slvt_share
SLVT_TOP_DB ?= $(TOP_DB)
SLVT_LANE_DB ?= $(LANE_DB)
UTIL_LANE_DB ?= $(LANE_DB)
UTIL_FLOORPLAN_DB ?= $(BUILD)/cdu_lane/2_floorplan.odb
UTIL_SETTINGS ?= flow/lane/floorplan_settings.tcl
CHANNELS_TOP_DB ?= $(call latest,cdu,$(LAYOUT_STAGES) 4_gpl 3_scan 3_pdn 2_floorplan)
# CHANNELS_PITCH also holds the step between stacked lanes to the pair pitch, in um.
CHANNELS_PITCH ?=

# tcl_check(check, script, variables)
define tcl_check
	@env $(3) $(PNR_RUN) $(2) > $(RUN_WORK)/$(notdir $(2)).log 2>&1; status=$$?; \
	grep -h '^$(1):' $(RUN_WORK)/$(notdir $(2)).log \
	  || { tail -n 10 $(RUN_WORK)/$(notdir $(2)).log; echo "$(1): FAIL the script stopped"; }; \
	exit $$status
endef

check-slvt:
	$(call need,slvt_share,$(SLVT_TOP_DB),(top))
	$(call need,slvt_share,$(SLVT_LANE_DB),(lane))
	@rm -rf $(SLVT_WORK)
	@$(SUBMAKE) run-slvt RUN_WORK=$(SLVT_WORK) RUN_TOP_DB=$(SLVT_TOP_DB) RUN_LANE_DB=$(SLVT_LANE_DB)

run-slvt:
	@mkdir -p $(RUN_WORK)
	$(call tcl_check,slvt_share,$(CHECKS)/slvt_share.tcl,DATABASE=$(RUN_TOP_DB) COUNTS=$(RUN_WORK)/top.counts)
	$(call tcl_check,slvt_share,$(CHECKS)/slvt_share.tcl,DATABASE=$(RUN_LANE_DB) COUNTS=$(RUN_WORK)/lane.counts)
	$(call tcl_check,slvt_share,$(CHECKS)/slvt_share.tcl,LANE_COUNTS=$(RUN_WORK)/lane.counts TOP_COUNTS=$(RUN_WORK)/top.counts)

check-util:
	$(call need,lane_utilization,$(UTIL_FLOORPLAN_DB),(lane floorplan))
	$(call need,lane_utilization,$(UTIL_LANE_DB),(placed lane))
	@$(SUBMAKE) run-util RUN_WORK=$(CHECK_BUILD)/lane_utilization RUN_DB=$(UTIL_FLOORPLAN_DB)

run-util:
	@mkdir -p $(RUN_WORK)
	$(call tcl_check,lane_utilization,$(CHECKS)/lane_utilization.tcl,\
	  DATABASE=$(UTIL_LANE_DB) ROUTED_FIGURE=$(RUN_WORK)/routed.txt)
	$(call tcl_check,lane_utilization,$(CHECKS)/lane_utilization.tcl,\
	  DATABASE=$(RUN_DB) ROUTED_FIGURE_FILE=$(RUN_WORK)/routed.txt SETTINGS=$(UTIL_SETTINGS))

check-channels:
	$(call need,channels,$(CHANNELS_TOP_DB),(top from its floorplan on))
	@$(SUBMAKE) run-channels RUN_WORK=$(CHECK_BUILD)/channels RUN_DB=$(CHANNELS_TOP_DB)

run-channels:
	@mkdir -p $(RUN_WORK)
	$(call tcl_check,channels,$(CHECKS)/channels.tcl,DATABASE=$(RUN_DB) PAIR_PITCH=$(CHANNELS_PITCH))

# Spare cells from release 1.2 on
# Each level's database is dumped, then both dumps are judged together against
# the ECO's settings. The table is written from the same dumps, with the faults
# if there are any, and its target fails with the check.
# SPARES_USED_LANE and SPARES_USED_TOP name a metal-only fix's list of the spares
# it took into use, one instance per line. Left empty, no spare is in use.
SPARES_WORK = $(CHECK_BUILD)/spares
SPARES_LANE_DB ?= $(BUILD)/cdu_lane_eco2/5_fill.odb
SPARES_TOP_DB ?= $(BUILD)/cdu_eco2/5_fill.odb
SPARES_SETTINGS ?= flow/eco2/spares.json
SPARES_DOC ?= doc/generated/spares.rst
SPARES_TABLE_TARGET ?= spares-table
SPARES_USED_LANE ?=
SPARES_USED_TOP ?=
SPARES_DUMPS = cdu_lane=$(SPARES_WORK)/cdu_lane.tsv cdu=$(SPARES_WORK)/cdu.tsv
SPARES_USED = $(if $(SPARES_USED_LANE),--used cdu_lane=$(SPARES_USED_LANE)) \
  $(if $(SPARES_USED_TOP),--used cdu=$(SPARES_USED_TOP))

# spares_dump(database, work, level)
define spares_dump
	@env DATABASE=$(1) OUTPUT=$(2)/$(3).tsv $(PNR_RUN) $(CHECKS)/spares_dump.tcl > $(2)/$(3).log 2>&1 \
	  || { tail -n 20 $(2)/$(3).log; echo "spares: FAIL dumping $(1)"; exit 1; }
	@grep -h '^spares_dump:' $(2)/$(3).log
endef

spares-dumps:
	$(call need,spares,$(SPARES_LANE_DB),(lane with spare cells))
	$(call need,spares,$(SPARES_TOP_DB),(top with spare cells))
	@rm -rf $(SPARES_WORK) && mkdir -p $(SPARES_WORK)
	$(call spares_dump,$(SPARES_LANE_DB),$(SPARES_WORK),cdu_lane)
	$(call spares_dump,$(SPARES_TOP_DB),$(SPARES_WORK),cdu)

check-spares: spares-dumps
	@$(PYTHON) $(CHECKS)/spares.py judge --settings $(SPARES_SETTINGS) $(SPARES_USED) $(SPARES_DUMPS)

spares-table: spares-dumps
	@$(PYTHON) $(CHECKS)/spares.py table --settings $(SPARES_SETTINGS) --output $(SPARES_DOC) \
	  --target $(SPARES_TABLE_TARGET) $(SPARES_USED) $(SPARES_DUMPS)

# One level alone, for the self-test, with RUN_USED as its list of used spares
run-spares:
	@mkdir -p $(RUN_WORK)
	$(call spares_dump,$(RUN_DB),$(RUN_WORK),$(RUN_LEVEL))
	@$(PYTHON) $(CHECKS)/spares.py judge --settings $(SPARES_SETTINGS) \
	  $(if $(RUN_USED),--used $(RUN_LEVEL)=$(RUN_USED)) $(RUN_LEVEL)=$(RUN_WORK)/$(RUN_LEVEL).tsv

# Self-test
# Each check runs once on a bad input and must fail with the message that the
# case expects. A netlist case is a sed script for one level's netlist, a
# parasitics case an awk script for the top's SPEF, and a database case a Tcl
# script that writes a changed copy of one level's database.
SELFTEST_WORK = $(CHECK_BUILD)/selftest
SELFTEST_TREE_TOP_DB ?= $(call latest,cdu,$(ROUTED_STAGES) 7_grt 6_cts)
SELFTEST_TREE_LANE_DB ?= $(call latest,cdu_lane,$(ROUTED_STAGES) 7_grt 6_cts)

# expect_failure(check, case, command) wants the command to fail with the case's message.
define expect_failure
	@log=$(SELFTEST_WORK)/$(1)_$(2).log; \
	{ $(3); } > $$log 2>&1; status=$$?; \
	verdict=$$(grep -h "^$(1): \(PASS\|FAIL\)" $$log | tail -n 1); \
	if [ $$status -ne 0 ] && grep -qE -f $(CASES)/$(2)/expect <<< "$$verdict"; then \
	  echo "selftest $(1): fails on $(CASES)/$(2) as it should: $$verdict"; \
	else \
	  tail -n 8 $$log; echo "selftest $(1): FAIL, not the expected failure on $(CASES)/$(2) (exit $$status)"; \
	  echo $(1) on $(2) >> $(SELFTEST_WORK)/missed; \
	fi
endef

# mutate_netlist(case, file, from, to) runs the case's sed script on one netlist, which it must change.
define mutate_netlist
	mkdir -p $(4) && cp $(3)/* $(4)/ 2>/dev/null; \
	sed -f $(CASES)/$(1)/$(2).sed $(3)/$(2).v > $(4)/$(2).v && ! cmp -s $(3)/$(2).v $(4)/$(2).v \
	  || { echo "the case $(1) no longer changes $(2).v"; false; }
endef

# mutate_database(case, database, to)
define mutate_database
	env DATABASE=$(2) OUTPUT=$(3) $(PNR_RUN) $(CASES)/$(1)/mutate.tcl
endef

# selftest_verdict(target, summary) fails if any case was missed.
define selftest_verdict
	@missed=$$(cat $(SELFTEST_WORK)/missed | xargs); \
	if [ -n "$$missed" ]; then echo "$(1): FAIL, not seen to fail as expected: $$missed"; exit 1; fi; \
	echo "$(1): PASS, $(2)"
endef

# The spare-cell check's cases, also run alone by checks-selftest-spares. The
# used-list case needs no changed database: release 1.2's top, with a spare
# listed as used that is still tied, is the bad input.
define spares_selftest
	$(call expect_failure,spares,checks_spares_output_used,\
	  $(call mutate_database,checks_spares_output_used,$(SPARES_LANE_DB),$(SELFTEST_WORK)/spares_output_lane.odb) && \
	  $(SUBMAKE) run-spares RUN_WORK=$(SELFTEST_WORK)/spares_output RUN_LEVEL=cdu_lane \
	    RUN_DB=$(SELFTEST_WORK)/spares_output_lane.odb)
	$(call expect_failure,spares,checks_spares_region_empty,\
	  $(call mutate_database,checks_spares_region_empty,$(SPARES_LANE_DB),$(SELFTEST_WORK)/spares_region_lane.odb) && \
	  $(SUBMAKE) run-spares RUN_WORK=$(SELFTEST_WORK)/spares_region RUN_LEVEL=cdu_lane \
	    RUN_DB=$(SELFTEST_WORK)/spares_region_lane.odb)
	$(call expect_failure,spares,checks_spares_used_tied,\
	  $(SUBMAKE) run-spares RUN_WORK=$(SELFTEST_WORK)/spares_used RUN_LEVEL=cdu RUN_DB=$(SPARES_TOP_DB) \
	    RUN_USED=$(CASES)/checks_spares_used_tied/used.txt)
endef

checks-selftest:
	@rm -rf $(SELFTEST_WORK) && mkdir -p $(SELFTEST_WORK) && touch $(SELFTEST_WORK)/missed
	$(call expect_failure,scan_shift,checks_scan_enable_tied,\
	  $(SUBMAKE) check-scan CHECK_BUILD=$(SELFTEST_WORK)/good >/dev/null; \
	  $(call mutate_netlist,checks_scan_enable_tied,lane,$(SELFTEST_WORK)/good/scan_shift,$(SELFTEST_WORK)/scan) && \
	  $(SUBMAKE) run-scan RUN_WORK=$(SELFTEST_WORK)/scan/run RUN_FROM=$(SELFTEST_WORK)/scan)
	$(call expect_failure,reset_xprop,checks_reset_lane_open,\
	  $(SUBMAKE) check-reset CHECK_BUILD=$(SELFTEST_WORK)/good >/dev/null; \
	  $(call mutate_netlist,checks_reset_lane_open,cdu,$(SELFTEST_WORK)/good/reset_xprop,$(SELFTEST_WORK)/reset) && \
	  $(SUBMAKE) run-reset RUN_WORK=$(SELFTEST_WORK)/reset/run RUN_FROM=$(SELFTEST_WORK)/reset)
	$(call expect_failure,latency,checks_latency_late_lane,\
	  $(SUBMAKE) check-latency CHECK_BUILD=$(SELFTEST_WORK)/good >/dev/null; \
	  $(call mutate_netlist,checks_latency_late_lane,cdu,$(SELFTEST_WORK)/good/latency,$(SELFTEST_WORK)/latency) && \
	  $(SUBMAKE) run-latency RUN_WORK=$(SELFTEST_WORK)/latency/run RUN_FROM=$(SELFTEST_WORK)/latency)
	$(call expect_failure,flat_timing,checks_heavy_top_wires,\
	  $(SUBMAKE) check-flat CHECK_BUILD=$(SELFTEST_WORK)/good FLAT_MODES=func >/dev/null; \
	  mkdir -p $(SELFTEST_WORK)/flat && cp $(SELFTEST_WORK)/good/flat_timing/views/* $(SELFTEST_WORK)/flat/ && \
	  awk -f $(CASES)/checks_heavy_top_wires/top.awk $(SELFTEST_WORK)/good/flat_timing/views/top.spef \
	    > $(SELFTEST_WORK)/flat/top.spef && \
	  $(SUBMAKE) run-flat RUN_CHECK=flat_timing RUN_MODES=func RUN_WORK=$(SELFTEST_WORK)/flat/run \
	    RUN_FROM=$(SELFTEST_WORK)/flat RUN_PROPAGATED=$(call both_trees,$(FLAT_TOP_DB),$(FLAT_LANE_DB)))
	$(call expect_failure,clock_tree,checks_heavy_top_wires,\
	  $(SUBMAKE) check-clock CHECK_BUILD=$(SELFTEST_WORK)/good CLOCK_TOP_DB=$(SELFTEST_TREE_TOP_DB) \
	    CLOCK_LANE_DB=$(SELFTEST_TREE_LANE_DB) >/dev/null; \
	  mkdir -p $(SELFTEST_WORK)/clock && cp $(SELFTEST_WORK)/good/clock_tree/views/* $(SELFTEST_WORK)/clock/ && \
	  awk -f $(CASES)/checks_heavy_top_wires/top.awk $(SELFTEST_WORK)/good/clock_tree/views/top.spef \
	    > $(SELFTEST_WORK)/clock/top.spef && \
	  $(SUBMAKE) run-clock RUN_CHECK=clock_tree RUN_MODES=func RUN_WORK=$(SELFTEST_WORK)/clock/run \
	    RUN_FROM=$(SELFTEST_WORK)/clock \
	    RUN_PROPAGATED=$(call both_trees,$(SELFTEST_TREE_TOP_DB),$(SELFTEST_TREE_LANE_DB)))
	$(call expect_failure,slvt_share,checks_slvt_lane_swapped,\
	  $(call mutate_database,checks_slvt_lane_swapped,$(SLVT_LANE_DB),$(SELFTEST_WORK)/slvt_lane.odb) && \
	  $(SUBMAKE) run-slvt RUN_WORK=$(SELFTEST_WORK)/slvt RUN_TOP_DB=$(SLVT_TOP_DB) \
	    RUN_LANE_DB=$(SELFTEST_WORK)/slvt_lane.odb)
	$(call expect_failure,lane_utilization,checks_util_extra_srams,\
	  $(call mutate_database,checks_util_extra_srams,$(UTIL_FLOORPLAN_DB),$(SELFTEST_WORK)/util_lane.odb) && \
	  $(SUBMAKE) run-util RUN_WORK=$(SELFTEST_WORK)/util RUN_DB=$(SELFTEST_WORK)/util_lane.odb)
	$(call expect_failure,channels,checks_channels_lifted_pair,\
	  $(call mutate_database,checks_channels_lifted_pair,$(CHANNELS_TOP_DB),$(SELFTEST_WORK)/channels_top.odb) && \
	  $(SUBMAKE) run-channels RUN_WORK=$(SELFTEST_WORK)/channels RUN_DB=$(SELFTEST_WORK)/channels_top.odb)
	$(spares_selftest)
	$(call selftest_verdict,checks-selftest,all 9 checks failed on their 11 bad inputs)

checks-selftest-spares:
	@rm -rf $(SELFTEST_WORK) && mkdir -p $(SELFTEST_WORK) && touch $(SELFTEST_WORK)/missed
	$(spares_selftest)
	$(call selftest_verdict,checks-selftest-spares,the spare-cell check failed on its 3 bad inputs)

# Judges of the 1.2 GHz grade
# Each judge that the grade's settings add fails once on a bad input: every
# beat of a sustained flush, the pair pitch, the count of spare groups and the
# lane's port budgets, and the timing sessions' verdict on a figure it cannot
# read. The caller gives the grade's settings (make grade-checks-selftest). A
# case whose message must be found in the log, not in the verdict, is checked
# with expect_failure_line.

# expect_failure_line(check, case, command) wants the command to fail with the
# check's FAIL verdict and a line of its log that matches the case's message.
define expect_failure_line
	@log=$(SELFTEST_WORK)/$(1)_$(2).log; \
	{ $(3); } > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^$(1): FAIL" $$log && grep -qE -f $(CASES)/$(2)/expect $$log; then \
	  echo "selftest $(1): fails on $(CASES)/$(2) as it should: $$(grep -hE -f $(CASES)/$(2)/expect $$log | head -n 1 | sed 's/^ *//')"; \
	else \
	  tail -n 8 $$log; echo "selftest $(1): FAIL, not the expected failure on $(CASES)/$(2) (exit $$status)"; \
	  echo $(1) on $(2) >> $(SELFTEST_WORK)/missed; \
	fi
endef

BUDGETS_SELFTEST = $(SELFTEST_WORK)/port_budgets

checks-selftest-grade:
	@rm -rf $(SELFTEST_WORK) && mkdir -p $(SELFTEST_WORK) && touch $(SELFTEST_WORK)/missed
	@test -n "$(LATENCY_SUSTAINED)" -a -n "$(CHANNELS_PITCH)" -a -n "$(REPORT_BUDGETS)" \
	  || { echo "checks-selftest-grade: FAIL the grade's settings are not given (make grade-checks-selftest)"; exit 1; }
	$(call expect_failure,latency,grade_latency_half_rate_port,\
	  $(SUBMAKE) check-latency CHECK_BUILD=$(SELFTEST_WORK)/good >/dev/null; \
	  $(call mutate_netlist,grade_latency_half_rate_port,cdu,$(SELFTEST_WORK)/good/latency,$(SELFTEST_WORK)/latency) && \
	  $(SUBMAKE) run-latency RUN_WORK=$(SELFTEST_WORK)/latency/run RUN_FROM=$(SELFTEST_WORK)/latency)
	$(call expect_failure,channels,grade_channels_pair_off_pitch,\
	  $(call mutate_database,grade_channels_pair_off_pitch,$(CHANNELS_TOP_DB),$(SELFTEST_WORK)/channels_top.odb) && \
	  $(SUBMAKE) run-channels RUN_WORK=$(SELFTEST_WORK)/channels RUN_DB=$(SELFTEST_WORK)/channels_top.odb)
	$(call expect_failure,spares,grade_spares_foot_bottom_removed,\
	  $(call mutate_database,grade_spares_foot_bottom_removed,$(SPARES_TOP_DB),$(SELFTEST_WORK)/spares_top.odb) && \
	  $(SUBMAKE) run-spares RUN_WORK=$(SELFTEST_WORK)/spares RUN_LEVEL=cdu RUN_DB=$(SELFTEST_WORK)/spares_top.odb)
	$(call expect_failure_line,port_budgets,grade_port_budgets_release_inputs,\
	  mkdir -p $(BUDGETS_SELFTEST) && \
	  sed -f $(CASES)/grade_port_budgets_release_inputs/cdu_lane.sed $(REPORT_LANE_SDC) > $(BUDGETS_SELFTEST)/cdu_lane.sdc && \
	  ! cmp -s $(REPORT_LANE_SDC) $(BUDGETS_SELFTEST)/cdu_lane.sdc && \
	  $(MAKE) --no-print-directory -f $(dir $(CHECKS_MK))reports.mk port-budgets REPORT_BUILD=$(BUDGETS_SELFTEST) \
	    REPORT_DOCS=$(BUDGETS_SELFTEST)/docs REPORT_LANE_SDC=$(BUDGETS_SELFTEST)/cdu_lane.sdc)
	$(call expect_failure,flat_timing,checks_sessions_garbled_figure,\
	  $(PYTHON) $(CHECKS)/sessions.py flat_timing $(CASES)/checks_sessions_garbled_figure/SS_func.log)
	$(call expect_failure,extractions,grade_extractions_negative,\
	  $(PYTHON) $(CHECKS)/extractions.py --levels cdu -- $(CASES)/grade_extractions_negative/*/*.tsv)
	$(call expect_failure,extractions,grade_extractions_missing_level,\
	  $(PYTHON) $(CHECKS)/extractions.py --levels cdu_lane cdu -- $(CASES)/grade_extractions_missing_level/*/*.tsv)
	$(call selftest_verdict,checks-selftest-grade,the grade's five judges and the sessions' verdict failed on their bad inputs (the extractions on two cases))
