# Release 1.2: spare cells in the lane and the top, on the released routed databases
#
#   make eco2-lane        the lane with its spares, routed, filled, extracted and streamed
#   make eco2-lane-views  its abstract, timing views and constraints
#   make eco2-top         the top of release 1.1 with its spares and the new lanes
#
# Release 1.0's lane and release 1.1's top are the starts, and stay as they
# are. Each stage writes a database of its own in the level's folder.

ECO2_FLOW = $(FLOW_DIR)/eco2
ECO2_SETTINGS = $(ECO2_FLOW)/spares.json
ECO2_LANE = $(BUILD)/cdu_lane_eco2
ECO2_TOP = $(BUILD)/cdu_eco2
ECO2_STAGES = 2_insert 3_grt 4_drt 5_fill 6_rcx
ECO2_SCRIPTS = $(ECO2_FLOW)/common.tcl

# Starts: release 1.0's routed lane and release 1.1's routed top
eco2_start_db.cdu_lane = $(LANE_BUILD)/9_final.odb
eco2_start_def.cdu_lane = $(LANE_BUILD)/9_final.def
eco2_start_spef.cdu_lane = $(LANE_BUILD)/8_drt.spef
eco2_start_db.cdu = $(BUILD)/cdu_eco1/6_fill.odb
eco2_start_def.cdu = $(BUILD)/cdu_eco1/9_eco.def
eco2_start_spef.cdu = $(BUILD)/cdu_eco1/9_eco.spef

# The lane's views as release 1.2's top reads them
ECO2_LANE_VIEWS = $(BUILD)/eco2_view/cdu_lane
ECO2_LANE_LEF = $(ECO2_LANE_VIEWS)/cdu_lane.lef
ECO2_LANE_LIB = $(ECO2_LANE_VIEWS)/cdu_lane_ss.lib
ECO2_LANE_LIB_TT = $(ECO2_LANE_VIEWS)/cdu_lane_tt.lib
ECO2_LANE_LIB_FF = $(ECO2_LANE_VIEWS)/cdu_lane_ff.lib
ECO2_LANE_GDS = $(ECO2_LANE)/9_final.gds

eco2_environment.cdu_lane = LEVEL=cdu_lane BUILD_DIR=$(ECO2_LANE) FLOW_DIR=$(ECO2_FLOW) LANE_FLOW_DIR=$(LANE_FLOW) \
  SDC_FILE=$(LANE_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) START_DB=$(eco2_start_db.cdu_lane) \
  START_SPEF=$(eco2_start_spef.cdu_lane)
eco2_environment.cdu = LEVEL=cdu BUILD_DIR=$(ECO2_TOP) FLOW_DIR=$(ECO2_FLOW) TOP_FLOW_DIR=$(TOP_FLOW) \
  SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) START_DB=$(eco2_start_db.cdu) \
  START_SPEF=$(eco2_start_spef.cdu) \
  LANE_LEF=$(ECO2_LANE_LEF) LANE_LIB=$(ECO2_LANE_LIB) LANE_LIB_FF=$(ECO2_LANE_LIB_FF)
eco2_common.cdu_lane = $(ECO2_SCRIPTS) $(LANE_FLOW)/common.tcl $(LANE_FLOW)/floorplan_settings.tcl $(LANE_SDC)
eco2_common.cdu = $(ECO2_SCRIPTS) $(TOP_FLOW)/common.tcl $(TOP_SDC) $(ECO2_LANE_LEF) $(ECO2_LANE_LIB) $(ECO2_LANE_LIB_FF)
eco2_folder.cdu_lane = $(ECO2_LANE)
eco2_folder.cdu = $(ECO2_TOP)

# eco2_stage(level, stage)
define eco2_stage
	@mkdir -p $(eco2_folder.$(1))/logs
	@echo "eco2 $(1) stage $(2)"
	@start=$$(date +%s); \
	$(eco2_environment.$(1)) $(PNR) $(ECO2_FLOW)/$(2).tcl > $(eco2_folder.$(1))/logs/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) took $$(( $$(date +%s) - start )) s" >> $(eco2_folder.$(1))/logs/$(2).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(eco2_folder.$(1))/logs/$(2).log; exit $$status; fi
endef

# eco2_level(level) writes the plan and the stage rules of one level.
define eco2_level
$(call stage_inputs,$(eco2_folder.$(1))/spares.tcl,$(eco2_start_def.$(1)) $(ECO2_SETTINGS) $(ECO2_FLOW)/plan_spares.py,$(1))
$(eco2_folder.$(1))/spares.tcl:
	@mkdir -p $(eco2_folder.$(1))/logs
	@$(PYTHON) $(ECO2_FLOW)/plan_spares.py --level $(1) --def $(eco2_start_def.$(1)) --settings $(ECO2_SETTINGS) \
	  --lef $(SC_LEFS) --tcl $$@ --report $(eco2_folder.$(1))/groups_planned.txt

$(call stage_inputs,$(eco2_folder.$(1))/2_insert.odb,$(eco2_start_db.$(1)) $(eco2_start_spef.$(1)) $(eco2_folder.$(1))/spares.tcl $(ECO2_FLOW)/2_insert.tcl $(eco2_common.$(1)))
$(eco2_folder.$(1))/2_insert.odb:
	$$(call eco2_stage,$(1),2_insert)

$(call stage_inputs,$(eco2_folder.$(1))/3_grt.odb,$(eco2_folder.$(1))/2_insert.odb $(ECO2_FLOW)/3_grt.tcl $(eco2_common.$(1)))
$(eco2_folder.$(1))/3_grt.odb:
	$$(call eco2_stage,$(1),3_grt)

$(call stage_inputs,$(eco2_folder.$(1))/4_drt.odb,$(eco2_folder.$(1))/3_grt.odb $(ECO2_FLOW)/4_drt.tcl $(eco2_common.$(1)))
$(eco2_folder.$(1))/4_drt.odb:
	$$(call eco2_stage,$(1),4_drt)

$(call stage_inputs,$(eco2_folder.$(1))/5_fill.odb,$(eco2_folder.$(1))/4_drt.odb $(ECO2_FLOW)/5_fill.tcl $(eco2_common.$(1)))
$(eco2_folder.$(1))/5_fill.odb $(eco2_folder.$(1))/9_eco.def $(eco2_folder.$(1))/9_eco.v &: $(eco2_folder.$(1))/5_fill.inputs
	$$(call eco2_stage,$(1),5_fill)

$(call stage_inputs,$(eco2_folder.$(1))/6_rcx.odb,$(eco2_folder.$(1))/5_fill.odb $(ECO2_FLOW)/6_rcx.tcl $(eco2_common.$(1)))
$(eco2_folder.$(1))/6_rcx.odb $(eco2_folder.$(1))/9_eco.spef &: $(eco2_folder.$(1))/6_rcx.inputs
	$$(call eco2_stage,$(1),6_rcx)
endef

$(eval $(call eco2_level,cdu_lane))
$(eval $(call eco2_level,cdu))

# Stream out
# The lane as release 1.0's lane was streamed, and the top as release 1.1's,
# with the technology file's LEF paths counted from the top's folder and the
# new lane merged eight times.
$(ECO2_LANE)/9_stream.inputs: STAMP_FILES = $(ECO2_LANE)/9_eco.def $(LANE_FLOW)/stream.py
$(ECO2_LANE)/9_stream.inputs: $(ECO2_LANE)/9_eco.def
$(ECO2_LANE)/9_final.gds: $(ECO2_LANE)/9_stream.inputs
	@echo "eco2 lane stream"
	@$(KLAYOUT) -zz -r $(LANE_FLOW)/stream.py -rd def_file=$(ECO2_LANE)/9_eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO2_LANE)/logs/9_stream.log 2>&1 || { tail -n 20 $(ECO2_LANE)/logs/9_stream.log; rm -f $@; exit 1; }

$(ECO2_TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO2_LANE_LEF)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO2_LANE_LEF) \
	  --reference-dir $(ECO2_TOP)

$(ECO2_TOP)/9_stream.inputs: STAMP_FILES = $(ECO2_TOP)/9_eco.def $(ECO2_TOP)/klayout.lyt $(ECO2_LANE_GDS)
$(ECO2_TOP)/9_stream.inputs: $(ECO2_TOP)/9_eco.def $(ECO2_TOP)/klayout.lyt $(ECO2_LANE_GDS)
$(ECO2_TOP)/9_final.gds: $(ECO2_TOP)/9_stream.inputs
	@echo "eco2 top stream"
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=cdu -rd in_def=$(ECO2_TOP)/9_eco.def \
	  -rd tech_file=$(ECO2_TOP)/klayout.lyt \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO2_LANE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_TOP)/logs/9_stream.log 2>&1 \
	  || { tail -n 20 $(ECO2_TOP)/logs/9_stream.log; rm -f $@; exit 1; }

# Lane views
# Release 1.0's view scripts run on a folder that shows the lane with its
# spares under the routed lane's names: each corner in a session of its own.
eco2_lane_shown = 5_fill.odb:9_final.odb 9_eco.spef:8_drt.spef 9_eco.v:9_final.v 9_eco.def:9_final.def 9_final.gds:9_final.gds
eco2_view_environment = LEVEL=cdu_lane BUILD_DIR=$(ECO2_LANE_VIEWS) FLOW_DIR=$(LANE_FLOW) \
  SDC_FILE=$(LANE_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
eco2_view_inputs = $(ECO2_LANE)/5_fill.odb $(ECO2_LANE)/9_eco.spef $(LANE_FLOW)/10_views.tcl $(LANE_FLOW)/10_constraints.tcl \
  $(LANE_FLOW)/common.tcl $(LANE_SDC)

$(ECO2_LANE_VIEWS)/shown: $(ECO2_LANE)/6_rcx.odb $(ECO2_LANE)/9_final.gds
	@mkdir -p $(@D)
	@for pair in $(eco2_lane_shown); do ln -sfn $(abspath $(ECO2_LANE))/$${pair%%:*} $(@D)/$${pair#*:}; done
	@touch $@

# eco2_lane_view(script, view variable, log)
define eco2_lane_view
	@echo "eco2 lane view $(3)"
	@$(eco2_view_environment) $(2) $(PNR) $(LANE_FLOW)/$(1).tcl > $(ECO2_LANE)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(ECO2_LANE)/logs/$(3).log; exit 1; }
endef

$(foreach view,cdu_lane.lef cdu_lane_ss.lib cdu_lane_tt.lib cdu_lane_ff.lib cdu_lane_func.sdc cdu_lane_shift.sdc,\
  $(eval $(call stage_inputs,$(ECO2_LANE_VIEWS)/$(view),$(eco2_view_inputs))))
$(ECO2_LANE_VIEWS)/cdu_lane.lef: $(ECO2_LANE_VIEWS)/shown
	$(call eco2_lane_view,10_views,VIEW_CORNER=abstract,10_views_lef)
$(ECO2_LANE_VIEWS)/cdu_lane_%.lib: $(ECO2_LANE_VIEWS)/shown
	$(call eco2_lane_view,10_views,VIEW_CORNER=$*,10_views_$*)
$(ECO2_LANE_VIEWS)/cdu_lane_%.sdc: $(ECO2_LANE_VIEWS)/shown
	$(call eco2_lane_view,10_constraints,VIEW_MODE=$*,10_constraints_$*)

# The top routes over the lane's abstract, so its outline, pins and pin order
# must be release 1.0's. Only the header line with the writer may differ.
$(ECO2_LANE_VIEWS)/abstract.same: $(ECO2_LANE_LEF) $(LANE_BUILD)/cdu_lane.lef
	@diff <(grep -v '^#' $(LANE_BUILD)/cdu_lane.lef) <(grep -v '^#' $(ECO2_LANE_LEF)) > $@.diff \
	  || { head -n 20 $@.diff; echo "eco2: the lane's abstract differs from release 1.0's"; exit 1; }
	@echo "eco2: the lane's abstract equals release 1.0's" > $@

.PHONY: eco2-plan eco2-lane eco2-lane-views eco2-top eco2
eco2-plan: $(ECO2_LANE)/spares.tcl $(ECO2_TOP)/spares.tcl
eco2-lane: $(ECO2_LANE)/6_rcx.odb $(ECO2_LANE)/9_final.gds
eco2-lane-views: $(addprefix $(ECO2_LANE_VIEWS)/,cdu_lane.lef cdu_lane_ss.lib cdu_lane_tt.lib cdu_lane_ff.lib \
  cdu_lane_func.sdc cdu_lane_shift.sdc abstract.same)
eco2-top: eco2-lane-views $(ECO2_TOP)/6_rcx.odb $(ECO2_TOP)/9_final.gds
eco2: eco2-lane eco2-lane-views eco2-top

# Timing before and after
# One session a level, corner and mode, on the released routed database and on
# the one with spares, each with its own extracted parasitics.
eco2_before.cdu_lane = $(LANE_BUILD)/9_final.odb:$(LANE_BUILD)/8_drt.spef
eco2_before.cdu = $(BUILD)/cdu_eco1/6_fill.odb:$(BUILD)/cdu_eco1/9_eco.spef
eco2_timing_environment.cdu = LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) LANE_LIB_FF=$(LANE_LIB_FF)

# eco2_timing(level)
define eco2_timing
$(eco2_folder.$(1))/timing.txt: $(eco2_folder.$(1))/6_rcx.odb $(ECO2_FLOW)/timing.tcl $(if $(filter cdu,$(1)),$(ECO2_BUILT_LANE_VIEWS))
	@rm -f $$@.new
	@for side in release spares; do \
	  if [ $$$$side = release ]; then pair=$(eco2_before.$(1)); else pair=$(eco2_folder.$(1))/5_fill.odb:$(eco2_folder.$(1))/9_eco.spef; fi; \
	  for corner in SS FF; do for mode in func shift; do \
	    log=$(eco2_folder.$(1))/logs/timing_$$$${side}_$$$${corner}_$$$${mode}.log; \
	    env $(eco2_environment.$(1)) $$$$( [ $$$$side = release ] && echo $(eco2_timing_environment.$(1)) ) \
	      DATABASE=$$$${pair%%:*} SPEF=$$$${pair#*:} CORNER=$$$$corner MODE=$$$$mode \
	      LEAVES=$(eco2_folder.$(1))/nets_touched.txt REPORT=$(eco2_folder.$(1))/timing.part \
	      $(PNR) $(ECO2_FLOW)/timing.tcl > $$$$log 2>&1 || { tail -n 10 $$$$log; exit 1; }; \
	    sed "s/^/$$$$side  /" $(eco2_folder.$(1))/timing.part >> $$@.new; \
	  done; done; \
	done
	@mv $$@.new $$@
	@cat $$@
endef

ECO2_BUILT_LANE_VIEWS = $(ECO2_LANE_LEF) $(ECO2_LANE_LIB) $(ECO2_LANE_LIB_FF)
$(eval $(call eco2_timing,cdu_lane))
$(eval $(call eco2_timing,cdu))

.PHONY: eco2-timing
eco2-timing: $(ECO2_LANE)/timing.txt $(ECO2_TOP)/timing.txt

# Trial of a metal-only fix
# Not part of the release: a copy of the lane with its spares takes two
# spare inverters of a control group into use, in series in front of one
# logic input, and is routed again in metal alone (flow/eco2/7_trial.tcl).
ECO2_TRIAL = $(ECO2_LANE)/trial
ECO2_TRIAL_GROUP = spare_g04

$(eval $(call stage_inputs,$(ECO2_TRIAL)/7_trial.odb,$(ECO2_LANE)/5_fill.odb $(ECO2_LANE)/9_eco.spef \
  $(ECO2_FLOW)/7_trial.tcl $(eco2_common.cdu_lane),$(ECO2_TRIAL_GROUP)))
$(ECO2_TRIAL)/7_trial.odb $(ECO2_TRIAL)/7_trial.v $(ECO2_TRIAL)/7_trial.def &: $(ECO2_TRIAL)/7_trial.inputs
	@mkdir -p $(ECO2_TRIAL)/logs
	@echo "eco2 trial of a metal-only fix in the lane"
	@$(eco2_environment.cdu_lane) BUILD_DIR=$(ECO2_TRIAL) START_DB=$(ECO2_LANE)/5_fill.odb \
	  START_SPEF=$(ECO2_LANE)/9_eco.spef TRIAL_GROUP=$(ECO2_TRIAL_GROUP) \
	  $(PNR) $(ECO2_FLOW)/7_trial.tcl > $(ECO2_TRIAL)/logs/7_trial.log 2>&1 \
	  || { tail -n 20 $(ECO2_TRIAL)/logs/7_trial.log; exit 1; }
	@cat $(ECO2_TRIAL)/trial.txt

$(ECO2_TRIAL)/7_trial.gds: $(ECO2_TRIAL)/7_trial.def $(LANE_FLOW)/stream.py
	@echo "eco2 trial stream"
	@$(KLAYOUT) -zz -r $(LANE_FLOW)/stream.py -rd def_file=$< -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO2_TRIAL)/logs/7_stream.log 2>&1 || { tail -n 20 $(ECO2_TRIAL)/logs/7_stream.log; rm -f $@; exit 1; }

# The sign-off checks that a metal-only fix touches, on the trial
ECO2_TRIAL_CHECKS = frozen,placement,goals,equiv,routing,drc,slack,clocks,electrical

# The trial's judgement fails on its bad input: a used spare moved by one site.
ECO2_TRIAL_CASE = tests/cases/eco2_trial_moved
eco2-trial-selftest: $(ECO2_LANE)/5_fill.odb $(ECO2_LANE)/9_eco.spef
	@rm -rf $(ECO2_TRIAL)_case && mkdir -p $(ECO2_TRIAL)_case/logs
	@$(eco2_environment.cdu_lane) BUILD_DIR=$(ECO2_TRIAL)_case START_DB=$(ECO2_LANE)/5_fill.odb \
	  START_SPEF=$(ECO2_LANE)/9_eco.spef TRIAL_GROUP=$(ECO2_TRIAL_GROUP) TRIAL_CASE=$(ECO2_TRIAL_CASE)/edit.tcl \
	  $(PNR) $(ECO2_FLOW)/7_trial.tcl > $(ECO2_TRIAL)_case/logs/7_trial.log 2>&1; status=$$?; \
	verdict=$$(grep -h '^trial: \(PASS\|FAIL\)' $(ECO2_TRIAL)_case/logs/7_trial.log | head -n 1); \
	if [ $$status -ne 0 ] && grep -qE -f $(ECO2_TRIAL_CASE)/expect <<< "$$verdict"; then \
	  echo "selftest trial: fails on $(ECO2_TRIAL_CASE) as it should: $$verdict"; \
	else \
	  tail -n 8 $(ECO2_TRIAL)_case/logs/7_trial.log; \
	  echo "selftest trial: FAIL, not the expected failure on $(ECO2_TRIAL_CASE) (exit $$status)"; exit 1; \
	fi

.PHONY: eco2-trial eco2-trial-signoff eco2-trial-selftest
eco2-trial: $(ECO2_TRIAL)/7_trial.odb $(ECO2_TRIAL)/7_trial.gds
eco2-trial-signoff: eco2-trial
	$(SIGNOFF) run signoff/cdu_lane_trial.toml --only $(ECO2_TRIAL_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_lane_trial
