# Reports of the spine's bus plan and the lanes' port budgets (make bus-plan port-budgets)

ifndef REPORTS_MK_READ
REPORTS_MK_READ = 1

REPORTS_MK := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
REPORT_BUILD ?= $(BUILD)/reports
REPORT_DOCS ?= doc/generated
# The target that the tables' header names, when another target runs a report
REPORT_TARGET ?=
REPORT_SCRIPTS = checks
REPORT_TOP_SDC ?= flow/sdc/cdu.sdc
REPORT_LANE_SDC ?= flow/sdc/cdu_lane.sdc

# Runs are pinned to a few cores of their own and bounded in time.
REPORT_CPUS ?= 0-3
REPORT_THREADS ?= 4
REPORT_TIMEOUT ?= 3600
REPORT_PNR = timeout $(REPORT_TIMEOUT) taskset -c $(REPORT_CPUS) laypnr -exit -no_init -no_splash -threads $(REPORT_THREADS)

# Routed databases
# Both reports read the latest routed stage of each level. They are named, not
# made: a report never starts a layout.
report_latest = $(firstword $(wildcard $(foreach stage,9_final 8_drt,$(BUILD)/$(1)/$(stage).odb)))
REPORT_TOP_DB ?= $(call report_latest,cdu)
REPORT_LANE_DB ?= $(call report_latest,cdu_lane)
REPORT_LAYOUTS = $(REPORT_TOP_DB) $(REPORT_LANE_DB)

# report_need(report) stops when a routed database is missing.
define report_need
	@test -n "$(REPORT_TOP_DB)" -a -f "$(REPORT_TOP_DB)" || { echo "$(1): FAIL no routed top in $(BUILD)/cdu"; exit 1; }
	@test -n "$(REPORT_LANE_DB)" -a -f "$(REPORT_LANE_DB)" || { echo "$(1): FAIL no routed lane in $(BUILD)/cdu_lane"; exit 1; }
endef

# Views of both levels
# Netlist and extracted parasitics of each level, written as the flat timing
# check writes them. They are written again whenever a database has changed.
REPORT_VIEWS = $(REPORT_BUILD)/views

# report_views(database, name)
define report_views
env DATABASE=$(1) NETLIST=$(REPORT_VIEWS)/$(2).v SPEF=$(REPORT_VIEWS)/$(2).spef KIND=$(REPORT_VIEWS)/$(2).kind \
  PLATFORM_DIR=$(PLATFORM_DIR) $(REPORT_PNR) $(REPORT_SCRIPTS)/level_views.tcl > $(REPORT_VIEWS)/$(2)_views.log 2>&1 \
  || { tail -n 20 $(REPORT_VIEWS)/$(2)_views.log; echo "views: FAIL writing the views of $(1)"; exit 1; }; \
echo "views: $(2) from $(1), parasitics $$(cat $(REPORT_VIEWS)/$(2).kind)"
endef

.PHONY: report-views bus-plan port-budgets

# REPORT_SHOWN_VIEWS may name a folder that already holds both levels' views,
# as the flat timing check's CHECK_VIEWS does. They are linked, not written.
REPORT_SHOWN_VIEWS ?=

ifneq ($(REPORT_SHOWN_VIEWS),)
report-views:
	$(call report_need,views)
	@rm -rf $(REPORT_VIEWS) && mkdir -p $(REPORT_VIEWS)
	@for file in top.v lane.v top.spef lane.spef top.kind lane.kind; do \
	  test -s $(REPORT_SHOWN_VIEWS)/$$file || { echo "views: FAIL missing $(REPORT_SHOWN_VIEWS)/$$file"; exit 1; }; \
	  ln -sfn $(abspath $(REPORT_SHOWN_VIEWS))/$$file $(REPORT_VIEWS)/$$file; \
	done
	@sha256sum $(REPORT_LAYOUTS) > $(REPORT_VIEWS)/layouts.sha256
	@echo "views: top and lane from $(REPORT_SHOWN_VIEWS) for $(REPORT_LAYOUTS), parasitics $$(cat $(REPORT_VIEWS)/top.kind)"
else
report-views:
	$(call report_need,views)
	@mkdir -p $(REPORT_VIEWS)
	@sha256sum $(REPORT_LAYOUTS) > $(REPORT_VIEWS)/layouts.new
	@if cmp -s $(REPORT_VIEWS)/layouts.new $(REPORT_VIEWS)/layouts.sha256; then \
	  echo "views: databases unchanged, views kept"; rm $(REPORT_VIEWS)/layouts.new; \
	else \
	  rm -f $(REPORT_VIEWS)/layouts.sha256 $(REPORT_VIEWS)/*.v $(REPORT_VIEWS)/*.spef $(REPORT_VIEWS)/*.kind; \
	  $(call report_views,$(REPORT_TOP_DB),top); \
	  $(call report_views,$(REPORT_LANE_DB),lane); \
	  mv $(REPORT_VIEWS)/layouts.new $(REPORT_VIEWS)/layouts.sha256; \
	fi
endif

# report_sessions(report, script, work, corners, modes, variables) times the
# flat design once for each corner and mode, one corner a session. A session
# that fails still leaves its figures for the tables, and the report's verdict
# reads every session's log.
define report_sessions
	@for corner in $(4); do for mode in $(5); do \
	  log=$(3)/$${corner}_$${mode}.log; \
	  env VIEWS=$(REPORT_VIEWS) CORNER=$$corner MODE=$$mode SDC=$(REPORT_TOP_SDC) PROPAGATED=1 \
	    PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(3)/$${corner}_$${mode}.tsv $(6) \
	    $(REPORT_PNR) $(REPORT_SCRIPTS)/$(2).tcl > $$log 2>&1; \
	  grep -h "^$(1): \(PASS\|FAIL\)" $$log || { tail -n 10 $$log; echo "$(1): $$corner $$mode did not finish"; }; \
	done; done
endef

# Bus plan
# The lane's port registers come from the lane's database, stations, wires and
# repeaters from the top's, and the stretches' timing from flat sessions at SS
# and FF. Both latency bounds are counted by the project's latency check.
REPORT_BUS_WORK = $(REPORT_BUILD)/bus_plan

bus-plan: report-views
	@rm -rf $(REPORT_BUS_WORK) && mkdir -p $(REPORT_BUS_WORK)
	@cp $(REPORT_VIEWS)/layouts.sha256 $(REPORT_BUS_WORK)/layouts.sha256
	@env STEP=lane DATABASE=$(REPORT_LANE_DB) OUTPUT=$(REPORT_BUS_WORK)/lane.tsv \
	  $(REPORT_PNR) $(REPORT_SCRIPTS)/bus_plan.tcl > $(REPORT_BUS_WORK)/lane.log 2>&1; \
	  grep -h '^bus_plan:' $(REPORT_BUS_WORK)/lane.log || tail -n 10 $(REPORT_BUS_WORK)/lane.log
	@env STEP=top DATABASE=$(REPORT_TOP_DB) LANE_REGISTERS=$(REPORT_BUS_WORK)/lane.tsv OUTPUT=$(REPORT_BUS_WORK)/top.tsv \
	  $(REPORT_PNR) $(REPORT_SCRIPTS)/bus_plan.tcl > $(REPORT_BUS_WORK)/top.log 2>&1; \
	  grep -h '^bus_plan: \(top\|PASS\|FAIL\)' $(REPORT_BUS_WORK)/top.log || tail -n 10 $(REPORT_BUS_WORK)/top.log
	$(call report_sessions,bus_plan,bus_plan,$(REPORT_BUS_WORK),SS FF,func,STEP=timing)
	@$(MAKE) --no-print-directory -f $(dir $(REPORTS_MK))checks.mk check-latency BUILD=$(BUILD) \
	  CHECK_BUILD=$(REPORT_BUS_WORK)/checks > $(REPORT_BUS_WORK)/latency.log 2>&1; \
	  grep -h '^latency: \(PASS\|FAIL\)' $(REPORT_BUS_WORK)/latency.log || tail -n 10 $(REPORT_BUS_WORK)/latency.log
	@sha256sum $(REPORT_LAYOUTS) > $(REPORT_BUS_WORK)/layouts.after
	@mkdir -p $(REPORT_DOCS)
	@$(PYTHON) $(REPORT_SCRIPTS)/report_tables.py bus-plan --work $(REPORT_BUS_WORK) --platform $(PLATFORM_DIR) \
	  --docs $(REPORT_DOCS) --target $(or $(REPORT_TARGET),bus-plan)

# Lane port budgets
# Both corners in both modes. Setup margins are judged at SS, hold at FF.
# REPORT_BUDGETS lists budgets of func that the lane's constraints must give
# (in_max=430, for example), so that the wrong grade's file fails the report.
REPORT_BUDGET_WORK = $(REPORT_BUILD)/port_budgets
REPORT_BUDGETS ?=

port-budgets: report-views
	@rm -rf $(REPORT_BUDGET_WORK) && mkdir -p $(REPORT_BUDGET_WORK)
	@cp $(REPORT_VIEWS)/layouts.sha256 $(REPORT_BUDGET_WORK)/layouts.sha256
	$(call report_sessions,port_budgets,port_budgets,$(REPORT_BUDGET_WORK),SS FF,func shift,LANE_SDC=$(REPORT_LANE_SDC))
	@sha256sum $(REPORT_LAYOUTS) > $(REPORT_BUDGET_WORK)/layouts.after
	@mkdir -p $(REPORT_DOCS)
	@$(PYTHON) $(REPORT_SCRIPTS)/report_tables.py port-budgets --work $(REPORT_BUDGET_WORK) --docs $(REPORT_DOCS) \
	  --target $(or $(REPORT_TARGET),port-budgets) $(addprefix --expect ,$(REPORT_BUDGETS))

# Self-test
# Each report must fail on a bad input: the top's wires made a thousand times
# heavier for the flat sessions, and records taken away or changed for the
# tables. The good figures come from the last run of both reports.
REPORT_SELFTEST = $(REPORT_BUILD)/selftest
REPORT_HEAVY_WIRES = tests/cases/checks_heavy_top_wires/top.awk

# report_expect(name, report, pattern, command) wants the command to fail with
# the report's FAIL verdict and a line that matches the pattern.
define report_expect
	@log=$(REPORT_SELFTEST)/$(1).log; \
	{ $(4); } > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^$(2): FAIL' $$log && grep -qE '$(3)' $$log; then \
	  echo "reports-selftest $(1): fails as it should: $$(grep -E '$(3)' $$log | head -n 1 | sed 's/^ *//')"; \
	else \
	  tail -n 8 $$log; echo "reports-selftest $(1): FAIL, not the expected failure (exit $$status)"; \
	  echo $(1) >> $(REPORT_SELFTEST)/missed; \
	fi
endef

# report_copy(report work, name) copies a report's records for one case.
report_copy = rm -rf $(REPORT_SELFTEST)/$(2) && cp -r $(1) $(REPORT_SELFTEST)/$(2) && mkdir -p $(REPORT_SELFTEST)/$(2)/docs

.PHONY: reports-selftest
reports-selftest: report-views
	@test -f $(REPORT_BUS_WORK)/top.tsv -a -f $(REPORT_BUDGET_WORK)/SS_func.tsv \
	  || { echo "reports-selftest: FAIL run make bus-plan and port-budgets first"; exit 1; }
	@rm -rf $(REPORT_SELFTEST) && mkdir -p $(REPORT_SELFTEST)/heavy && touch $(REPORT_SELFTEST)/missed
	@cp $(REPORT_VIEWS)/*.v $(REPORT_VIEWS)/*.kind $(REPORT_VIEWS)/lane.spef $(REPORT_SELFTEST)/heavy/
	@awk -f $(REPORT_HEAVY_WIRES) $(REPORT_VIEWS)/top.spef > $(REPORT_SELFTEST)/heavy/top.spef
	$(call report_expect,bus_plan_heavy_wires,bus_plan,^bus_plan: FAIL SS func: stretch setup at least -,\
	  $(MAKE) --no-print-directory -f $(REPORTS_MK) report-heavy-session REPORT_VIEWS=$(REPORT_SELFTEST)/heavy \
	    REPORT_HEAVY_SCRIPT=bus_plan REPORT_HEAVY_VARIABLES=STEP=timing)
	$(call report_expect,port_budgets_heavy_wires,port_budgets,^port_budgets: FAIL SS func: least late margin -,\
	  $(MAKE) --no-print-directory -f $(REPORTS_MK) report-heavy-session REPORT_VIEWS=$(REPORT_SELFTEST)/heavy \
	    REPORT_HEAVY_SCRIPT=port_budgets REPORT_HEAVY_VARIABLES=LANE_SDC=$(REPORT_LANE_SDC))
	$(call report_expect,bus_plan_lost_session,bus_plan,^  FF_func: no log,\
	  $(call report_copy,$(REPORT_BUS_WORK),lost_session) && rm $(REPORT_SELFTEST)/lost_session/FF_func.log && \
	  $(PYTHON) $(REPORT_SCRIPTS)/report_tables.py bus-plan --work $(REPORT_SELFTEST)/lost_session \
	    --platform $(PLATFORM_DIR) --docs $(REPORT_SELFTEST)/lost_session/docs --target bus-plan)
	$(call report_expect,bus_plan_no_latency,bus_plan,^  the latency check gave no verdict,\
	  $(call report_copy,$(REPORT_BUS_WORK),no_latency) && sed -i '/^latency: PASS/d' $(REPORT_SELFTEST)/no_latency/latency.log && \
	  $(PYTHON) $(REPORT_SCRIPTS)/report_tables.py bus-plan --work $(REPORT_SELFTEST)/no_latency \
	    --platform $(PLATFORM_DIR) --docs $(REPORT_SELFTEST)/no_latency/docs --target bus-plan)
	$(call report_expect,bus_plan_changed_layout,bus_plan,^  a database changed during the run,\
	  $(call report_copy,$(REPORT_BUS_WORK),changed_layout) && sed -i '1s/^[0-9a-f]*/0000/' $(REPORT_SELFTEST)/changed_layout/layouts.after && \
	  $(PYTHON) $(REPORT_SCRIPTS)/report_tables.py bus-plan --work $(REPORT_SELFTEST)/changed_layout \
	    --platform $(PLATFORM_DIR) --docs $(REPORT_SELFTEST)/changed_layout/docs --target bus-plan)
	$(call report_expect,port_budgets_lost_figures,port_budgets,^  no figures from FF shift,\
	  $(call report_copy,$(REPORT_BUDGET_WORK),lost_figures) && rm $(REPORT_SELFTEST)/lost_figures/FF_shift.tsv && \
	  $(PYTHON) $(REPORT_SCRIPTS)/report_tables.py port-budgets --work $(REPORT_SELFTEST)/lost_figures \
	    --docs $(REPORT_SELFTEST)/lost_figures/docs --target port-budgets)
	$(call report_expect,bus_plan_lane_feedthrough,bus_plan,lane pins pass without a register,\
	  env DATABASE=$(REPORT_LANE_DB) OUTPUT=$(REPORT_SELFTEST)/feedthrough_lane.odb \
	    $(REPORT_PNR) tests/cases/reports_lane_feedthrough/mutate.tcl && \
	  env STEP=lane DATABASE=$(REPORT_SELFTEST)/feedthrough_lane.odb OUTPUT=$(REPORT_SELFTEST)/feedthrough_lane.tsv \
	    $(REPORT_PNR) $(REPORT_SCRIPTS)/bus_plan.tcl)
	@missed=$$(cat $(REPORT_SELFTEST)/missed | xargs); \
	if [ -n "$$missed" ]; then echo "reports-selftest: FAIL, not seen to fail as expected: $$missed"; exit 1; fi; \
	echo "reports-selftest: PASS, both reports failed on all 7 bad inputs"

# One flat session at SS in func on the views named, for the self-test
.PHONY: report-heavy-session
report-heavy-session:
	@mkdir -p $(REPORT_VIEWS)/$(REPORT_HEAVY_SCRIPT)
	$(call report_sessions,$(REPORT_HEAVY_SCRIPT),$(REPORT_HEAVY_SCRIPT),$(REPORT_VIEWS)/$(REPORT_HEAVY_SCRIPT),SS,func,$(REPORT_HEAVY_VARIABLES))
	@grep -q '^$(REPORT_HEAVY_SCRIPT): PASS' $(REPORT_VIEWS)/$(REPORT_HEAVY_SCRIPT)/SS_func.log

endif
