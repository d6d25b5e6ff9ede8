# Release 1.3 timed at the 1.2 GHz grade's period
#
#   make baseline-1200           sign-off parasitics, timing sessions of both levels, tables in doc/generated
#   make baseline-1200-selftest  the sessions and the tables fail on bad inputs
#
# The released layouts are named, not made: no rule here starts a stage of a
# release. Results go to build/baseline_1200, the sign-off's runs to
# build/signoff/baseline_lane and baseline_top.

BASELINE = $(BUILD)/baseline_1200
BASELINE_DOCS ?= doc/generated
BASELINE_LANE_SDC = $(FLOW_DIR)/sdc/cdu_lane_1200.sdc
BASELINE_TOP_SDC = $(FLOW_DIR)/sdc/cdu_1200.sdc
BASELINE_SWAP_PATHS = 400

# Released layouts
baseline_level.lane = cdu_lane
baseline_level.top = cdu
baseline_def.lane = $(ECO2_LANE)/9_eco.def
baseline_def.top = $(ECO3_BUILD)/9_eco.def
baseline_db.lane = $(ECO2_LANE)/5_fill.odb
baseline_db.top = $(ECO3_BUILD)/5_splice.odb
baseline_lefs.lane = $(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)
baseline_lefs.top = $(TECH_LEF) $(SC_LEFS) $(ECO2_LANE_LEF)
baseline_config.lane = signoff/cdu_lane_eco2.toml
baseline_config.top = signoff/cdu_eco3.toml
baseline_sdc.lane.833 = $(BASELINE_LANE_SDC)
baseline_sdc.lane.1000 = $(LANE_SDC)
baseline_sdc.top.833 = $(BASELINE_TOP_SDC)
baseline_sdc.top.1000 = $(TOP_SDC)
baseline_lane_lib.SS = $(ECO2_LANE_LIB)
baseline_lane_lib.TT = $(ECO2_LANE_LIB_TT)
baseline_lane_lib.FF = $(ECO2_LANE_LIB_FF)
baseline_run = $(SIGNOFF_OUT)/baseline_$(1)
baseline_spef = $(SIGNOFF_OUT)/baseline_$(1)/parasitics/SS.spef

# Parasitics of the sign-off
# Its slack check extracts a level as the sign-off does and times it at
# 1.0 GHz. The platform has one set of extraction rules, so SS.spef serves
# every corner. A level is extracted again only when its DEF changes.
define baseline_parasitics
$(BASELINE)/parasitics_$(1).inputs: STAMP_FILES = $(baseline_def.$(1)) $(baseline_config.$(1))
$(BASELINE)/parasitics_$(1).inputs: STAMP_SETTINGS = $(SIGNOFF) --only slack
$(call baseline_spef,$(1)): $(BASELINE)/parasitics_$(1).inputs
	@echo "baseline: sign-off parasitics of $(baseline_level.$(1))"
	@$(SIGNOFF) run $(baseline_config.$(1)) --only slack -j $(THREADS) --out $(call baseline_run,$(1)) \
	  > $(call baseline_run,$(1)).log 2>&1; \
	  grep -h '^figures:' $(call baseline_run,$(1)).log; \
	  test -s $$@ || { tail -n 20 $(call baseline_run,$(1)).log; echo "baseline: FAIL no parasitics in $$@"; exit 1; }
endef
$(foreach level,lane top,$(eval $(call baseline_parasitics,$(level))))

.PHONY: baseline-1200 baseline-1200-parasitics baseline-1200-sessions baseline-1200-flat baseline-1200-vt baseline-session
baseline-1200-parasitics: $(call baseline_spef,lane) $(call baseline_spef,top)

# Timing sessions
# A session is named LEVEL_CORNER_MODE_PERIOD. Setup is taken at SS and hold
# at FF, with the sign-off's parasitics, and the 1.0 GHz sessions read the
# released constraints. The sign-off's own timer reads the DEF and gives the
# figures. The flow's timer reads the database in a few sessions, to show
# how far it stands from the sign-off.
BASELINE_SESSIONS = $(foreach level,lane top,$(addprefix $(level)_,SS_func_833 SS_shift_833 FF_func_833 FF_shift_833 \
  SS_func_1000 FF_func_1000))
BASELINE_FLOW_SESSIONS = lane_SS_func_833 lane_SS_func_1000 top_SS_func_833 top_SS_func_1000

BASELINE_TIMER ?= signoff
BASELINE_FOLDER ?= $(BASELINE)/sessions
baseline_part = $(word $(1),$(subst _, ,$(BASELINE_SESSION)))
baseline_key = $(call baseline_part,1)
baseline_layout = $(if $(filter flow,$(BASELINE_TIMER)),$(baseline_db.$(baseline_key)),$(baseline_def.$(baseline_key)))
baseline_tool = $(if $(filter flow,$(BASELINE_TIMER)),$(PNR),$(OPENROAD))

baseline-session:
	@env LEVEL=$(baseline_level.$(baseline_key)) DATABASE=$(baseline_layout) LEFS="$(baseline_lefs.$(baseline_key))" \
	  SPEF=$(call baseline_spef,$(baseline_key)) SDC=$(baseline_sdc.$(baseline_key).$(call baseline_part,4)) \
	  LANE_LIB=$(baseline_lane_lib.$(call baseline_part,2)) CORNER=$(call baseline_part,2) MODE=$(call baseline_part,3) \
	  PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(BASELINE_FOLDER)/$(BASELINE_SESSION).tsv \
	  REPORT=$(BASELINE_FOLDER)/$(BASELINE_SESSION).rpt ENDPOINTS=$(BASELINE_FOLDER)/$(BASELINE_SESSION).ends \
	  $(if $(filter signoff,$(BASELINE_TIMER)),$(if $(filter %_SS_func_833,$(BASELINE_SESSION)),SWAP_PATHS=$(BASELINE_SWAP_PATHS))) \
	  $(baseline_tool) checks/path_classes.tcl > $(BASELINE_FOLDER)/$(BASELINE_SESSION).log 2>&1; \
	grep -h '^path_classes: \(PASS\|FAIL\)' $(BASELINE_FOLDER)/$(BASELINE_SESSION).log \
	  || { tail -n 5 $(BASELINE_FOLDER)/$(BASELINE_SESSION).log; echo "path_classes: $(BASELINE_SESSION) did not finish"; }

baseline-1200-sessions: baseline-1200-parasitics
	@rm -rf $(BASELINE)/sessions $(BASELINE)/flow_timer && mkdir -p $(BASELINE)/sessions $(BASELINE)/flow_timer
	@sha256sum $(baseline_def.lane) $(baseline_def.top) $(baseline_db.lane) $(baseline_db.top) \
	  $(call baseline_spef,lane) $(call baseline_spef,top) > $(BASELINE)/layouts.sha256
	@for session in $(BASELINE_SESSIONS); do \
	  $(MAKE) --no-print-directory baseline-session BASELINE_SESSION=$$session; \
	done
	@for session in $(BASELINE_FLOW_SESSIONS); do \
	  $(MAKE) --no-print-directory baseline-session BASELINE_SESSION=$$session BASELINE_TIMER=flow \
	    BASELINE_FOLDER=$(BASELINE)/flow_timer; \
	done

# Lane boundary, flat
# Both levels' netlists as the sign-off exported them, with its parasitics,
# the lane's once for each of the eight instances, timed by the project's
# port-budget and flat-timing checks under the grade's constraints. A group
# over its budget fails the check but still leaves its figures.
BASELINE_VIEWS = $(BASELINE)/flat/views

baseline-1200-flat: baseline-1200-parasitics
	@rm -rf $(BASELINE)/flat && mkdir -p $(BASELINE_VIEWS)
	@for level in lane top; do \
	  cp $(SIGNOFF_OUT)/baseline_$$level/layout/final.v $(BASELINE_VIEWS)/$$level.v || exit 1; \
	  ln -s $(abspath $(SIGNOFF_OUT))/baseline_$$level/parasitics/SS.spef $(BASELINE_VIEWS)/$$level.spef; \
	  echo "extracted by the sign-off" > $(BASELINE_VIEWS)/$$level.kind; \
	done
	@for corner in SS FF; do for mode in func shift; do \
	  log=$(BASELINE)/flat/budgets_$${corner}_$$mode.log; \
	  env VIEWS=$(BASELINE_VIEWS) CORNER=$$corner MODE=$$mode SDC=$(BASELINE_TOP_SDC) LANE_SDC=$(BASELINE_LANE_SDC) \
	    PROPAGATED=1 PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(BASELINE)/flat/budgets_$${corner}_$$mode.tsv \
	    $(PNR) checks/port_budgets.tcl > $$log 2>&1; \
	  grep -h '^port_budgets: \(PASS\|FAIL\)' $$log || { tail -n 5 $$log; echo "port_budgets: $$corner $$mode did not finish"; }; \
	done; done
	@for corner in SS FF; do \
	  log=$(BASELINE)/flat/timing_$${corner}_func.log; \
	  env VIEWS=$(BASELINE_VIEWS) CORNER=$$corner MODE=func SDC=$(BASELINE_TOP_SDC) PROPAGATED=1 \
	    PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(BASELINE)/flat/timing_$${corner}_func.rpt \
	    $(PNR) checks/flat_timing.tcl > $$log 2>&1; \
	  grep -h '^flat_timing: \(PASS\|FAIL\)' $$log || { tail -n 5 $$log; echo "flat_timing: $$corner func did not finish"; }; \
	done

# Threshold voltages and leakage at TT
baseline-1200-vt:
	@rm -rf $(BASELINE)/vt && mkdir -p $(BASELINE)/vt
	@env LEVEL=cdu_lane DATABASE=$(baseline_db.lane) PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(BASELINE)/vt/lane.tsv \
	  $(PNR) checks/vt_mix.tcl > $(BASELINE)/vt/lane.log 2>&1; grep -h '^vt_mix:' $(BASELINE)/vt/lane.log
	@env LEVEL=cdu DATABASE=$(baseline_db.top) LANE_LIB=$(baseline_lane_lib.TT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUTPUT=$(BASELINE)/vt/top.tsv $(PNR) checks/vt_mix.tcl > $(BASELINE)/vt/top.log 2>&1; grep -h '^vt_mix:' $(BASELINE)/vt/top.log

# Tables
# One tool run at a time, each on THREADS threads.
baseline-1200: baseline-1200-parasitics
	@$(MAKE) --no-print-directory baseline-1200-sessions
	@$(MAKE) --no-print-directory baseline-1200-flat
	@$(MAKE) --no-print-directory baseline-1200-vt
	@$(PYTHON) checks/path_classes.py --work $(BASELINE) --signoff $(SIGNOFF_OUT) --docs $(BASELINE_DOCS) --target baseline-1200

# Self-test
# The tables must fail on a lost session and on a record they cannot read,
# and a session on parasitics that do not fit its layout.
BASELINE_SELFTEST = $(BASELINE)/selftest

# baseline_expect(name, pattern, command) wants the command to fail with a line that matches the pattern.
define baseline_expect
	@log=$(BASELINE_SELFTEST)/$(1).log; \
	{ $(3); } > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qE '$(2)' $$log; then \
	  echo "baseline-1200-selftest $(1): fails as it should: $$(grep -E '$(2)' $$log | head -n 1)"; \
	else \
	  tail -n 5 $$log; echo "baseline-1200-selftest $(1): FAIL, not the expected failure (exit $$status)"; \
	  echo $(1) >> $(BASELINE_SELFTEST)/missed; \
	fi
endef

.PHONY: baseline-1200-selftest
baseline-1200-selftest:
	@test -f $(BASELINE)/sessions/lane_SS_func_833.tsv || { echo "baseline-1200-selftest: FAIL run make baseline-1200 first"; exit 1; }
	@rm -rf $(BASELINE_SELFTEST) && mkdir -p $(BASELINE_SELFTEST) && touch $(BASELINE_SELFTEST)/missed
	@for case in lost_session unread_record; do \
	  mkdir -p $(BASELINE_SELFTEST)/$$case/docs && \
	  cp -r $(BASELINE)/sessions $(BASELINE)/flow_timer $(BASELINE)/flat $(BASELINE)/vt $(BASELINE)/layouts.sha256 \
	    $(BASELINE_SELFTEST)/$$case/; \
	done
	@rm $(BASELINE_SELFTEST)/lost_session/sessions/top_FF_func_833.tsv
	@sed -i '2s/\tworst=/\tworst /' $(BASELINE_SELFTEST)/unread_record/sessions/lane_SS_func_833.tsv
	$(call baseline_expect,lost_session,^path_classes: FAIL.*top_FF_func_833,\
	  $(PYTHON) checks/path_classes.py --work $(BASELINE_SELFTEST)/lost_session --signoff $(SIGNOFF_OUT) \
	    --docs $(BASELINE_SELFTEST)/lost_session/docs --target baseline-1200)
	$(call baseline_expect,unread_record,^path_classes: FAIL.*cannot read the field,\
	  $(PYTHON) checks/path_classes.py --work $(BASELINE_SELFTEST)/unread_record --signoff $(SIGNOFF_OUT) \
	    --docs $(BASELINE_SELFTEST)/unread_record/docs --target baseline-1200)
	$(call baseline_expect,foreign_parasitics,^path_classes: FAIL.*have no parasitics,\
	  env LEVEL=cdu DATABASE=$(baseline_def.top) LEFS="$(baseline_lefs.top)" SPEF=$(call baseline_spef,lane) \
	    SDC=$(BASELINE_TOP_SDC) LANE_LIB=$(baseline_lane_lib.SS) CORNER=SS MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	    OUTPUT=$(BASELINE_SELFTEST)/foreign.tsv REPORT=$(BASELINE_SELFTEST)/foreign.rpt $(OPENROAD) checks/path_classes.tcl)
	@missed=$$(cat $(BASELINE_SELFTEST)/missed | xargs); \
	if [ -n "$$missed" ]; then echo "baseline-1200-selftest: FAIL, not seen to fail as expected: $$missed"; exit 1; fi; \
	echo "baseline-1200-selftest: PASS, the sessions and the tables failed on all 3 bad inputs"
