# Layout of the lane, one stage a rule
#
#   make lane-dpl            to placement
#   make lane-final          to the routed and filled lane, with its GDS
#   make lane-views          abstract, timing views and constraints, one corner or mode a session
#
# PNR, OPENROAD and KLAYOUT come from tools/tools.mk.

-include tools/tools.mk

BUILD ?= build
FLOW_DIR ?= flow
THREADS ?= 4
LANE_BUILD ?= $(BUILD)/cdu_lane
LANE_SDC ?= $(FLOW_DIR)/sdc/cdu_lane.sdc
LANE_FLOW = $(FLOW_DIR)/lane
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

lane_environment = LEVEL=cdu_lane BUILD_DIR=$(LANE_BUILD) FLOW_DIR=$(LANE_FLOW) \
  SDC_FILE=$(LANE_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
lane_common = $(LANE_FLOW)/common.tcl $(LANE_SDC)

# A stage runs its script and keeps the log beside the database.
# lane_stage(script, log)
define lane_stage
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(LANE_BUILD)
	@echo "lane stage $(2)"
	@start=$$(date +%s); \
	$(lane_environment) $(PNR) $(LANE_FLOW)/$(1).tcl > $(LANE_BUILD)/$(2).log 2>&1; \
	status=$$?; \
	echo "$(2) took $$(( $$(date +%s) - start )) s" >> $(LANE_BUILD)/$(2).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(LANE_BUILD)/$(2).log; exit $$status; fi
endef

.PHONY: lane-floorplan lane-pdn lane-scan lane-gpl lane-stitch lane-dpl lane-check-cases
.PHONY: lane-cts lane-grt lane-drt lane-final lane-views
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn: $(LANE_BUILD)/3_pdn.odb
lane-scan: $(LANE_BUILD)/3_scan.odb
lane-gpl: $(LANE_BUILD)/4_gpl.odb
lane-stitch: $(LANE_BUILD)/4_stitch.odb
lane-dpl: $(LANE_BUILD)/5_dpl.odb
lane-cts: $(LANE_BUILD)/6_cts.odb
lane-grt: $(LANE_BUILD)/7_grt.odb
lane-drt: $(LANE_BUILD)/8_drt.odb
lane-final: $(LANE_BUILD)/9_final.gds
lane-views: $(LANE_BUILD)/cdu_lane.lef $(foreach corner,ss tt ff,$(LANE_BUILD)/cdu_lane_$(corner).lib) \
  $(foreach mode,func shift,$(LANE_BUILD)/cdu_lane_$(mode).sdc)

$(eval $(call stage_inputs,$(LANE_BUILD)/2_floorplan.odb,$(LANE_BUILD)/1_synth.v $(LANE_FLOW)/2_floorplan.tcl $(LANE_FLOW)/floorplan_settings.tcl $(lane_common)))
$(LANE_BUILD)/2_floorplan.odb:
	$(call lane_stage,2_floorplan,2_floorplan)

$(eval $(call stage_inputs,$(LANE_BUILD)/3_pdn.odb,$(LANE_BUILD)/2_floorplan.odb $(LANE_FLOW)/3_pdn.tcl $(lane_common)))
$(LANE_BUILD)/3_pdn.odb:
	$(call lane_stage,3_pdn,3_pdn)

$(eval $(call stage_inputs,$(LANE_BUILD)/3_scan.odb,$(LANE_BUILD)/3_pdn.odb $(LANE_FLOW)/3_scan.tcl $(lane_common)))
$(LANE_BUILD)/3_scan.odb:
	$(call lane_stage,3_scan,3_scan)

$(eval $(call stage_inputs,$(LANE_BUILD)/4_gpl.odb,$(LANE_BUILD)/3_scan.odb $(LANE_FLOW)/4_gpl.tcl $(lane_common)))
$(LANE_BUILD)/4_gpl.odb:
	$(call lane_stage,4_gpl,4_gpl)

$(eval $(call stage_inputs,$(LANE_BUILD)/4_stitch.odb,$(LANE_BUILD)/4_gpl.odb $(LANE_FLOW)/4_stitch.tcl $(lane_common)))
$(LANE_BUILD)/4_stitch.odb:
	$(call lane_stage,4_stitch,4_stitch)

$(eval $(call stage_inputs,$(LANE_BUILD)/5_dpl.odb,$(LANE_BUILD)/4_stitch.odb $(LANE_FLOW)/5_dpl.tcl $(lane_common)))
$(LANE_BUILD)/5_dpl.odb:
	$(call lane_stage,5_dpl,5_dpl)

$(eval $(call stage_inputs,$(LANE_BUILD)/6_cts.odb,$(LANE_BUILD)/5_dpl.odb $(LANE_FLOW)/6_cts.tcl $(lane_common)))
$(LANE_BUILD)/6_cts.odb:
	$(call lane_stage,6_cts,6_cts)

$(eval $(call stage_inputs,$(LANE_BUILD)/7_grt.odb,$(LANE_BUILD)/6_cts.odb $(LANE_FLOW)/7_grt.tcl $(LANE_FLOW)/floorplan_settings.tcl $(lane_common)))
$(LANE_BUILD)/7_grt.odb:
	$(call lane_stage,7_grt,7_grt)

$(eval $(call stage_inputs,$(LANE_BUILD)/8_drt.odb,$(LANE_BUILD)/7_grt.odb $(LANE_FLOW)/8_drt.tcl $(LANE_FLOW)/floorplan_settings.tcl $(lane_common)))
$(LANE_BUILD)/8_drt.odb:
	$(call lane_stage,8_drt,8_drt)

$(eval $(call stage_inputs,$(LANE_BUILD)/9_final.odb,$(LANE_BUILD)/8_drt.odb $(LANE_FLOW)/9_final.tcl $(lane_common)))
$(LANE_BUILD)/9_final.odb $(LANE_BUILD)/9_final.def &: $(LANE_BUILD)/9_final.inputs
	$(call lane_stage,9_final,9_final)

# The GDS is streamed from the final DEF, with the cells' GDS merged in. The
# register file has no GDS, so its cell stays empty.
$(LANE_BUILD)/9_stream.inputs: STAMP_FILES = $(LANE_BUILD)/9_final.def $(LANE_FLOW)/stream.py
$(LANE_BUILD)/9_stream.inputs: $(LANE_BUILD)/9_final.def
$(LANE_BUILD)/9_final.gds: $(LANE_BUILD)/9_stream.inputs
	@echo "lane stream"
	@$(KLAYOUT) -zz -r $(LANE_FLOW)/stream.py -rd def_file=$(LANE_BUILD)/9_final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(LANE_BUILD)/9_stream.log 2>&1 || { tail -n 20 $(LANE_BUILD)/9_stream.log; exit 1; }

# Views: the abstract once, and each corner's timing view in a session of its own
$(eval $(call stage_inputs,$(LANE_BUILD)/cdu_lane.lef,$(LANE_BUILD)/9_final.odb $(LANE_FLOW)/10_views.tcl $(lane_common)))
$(LANE_BUILD)/cdu_lane.lef:
	$(call lane_stage,10_views,10_views_lef)

$(foreach corner,ss tt ff,$(eval $(call stage_inputs,$(LANE_BUILD)/cdu_lane_$(corner).lib,$(LANE_BUILD)/9_final.odb $(LANE_FLOW)/10_views.tcl $(lane_common))))
$(LANE_BUILD)/cdu_lane_%.lib:
	$(call lane_stage,10_views,10_views_$*)

$(LANE_BUILD)/cdu_lane_%.lib: lane_environment += VIEW_CORNER=$*
$(LANE_BUILD)/cdu_lane.lef: lane_environment += VIEW_CORNER=abstract

# Constraints of each mode for hand-off, with the mean clock arrival resolved
# on the routed lane
$(foreach mode,func shift,$(eval $(call stage_inputs,$(LANE_BUILD)/cdu_lane_$(mode).sdc,$(LANE_BUILD)/9_final.odb $(LANE_BUILD)/8_drt.spef $(LANE_FLOW)/10_constraints.tcl $(lane_common))))
$(LANE_BUILD)/cdu_lane_%.sdc:
	$(call lane_stage,10_constraints,10_constraints_$*)

$(LANE_BUILD)/cdu_lane_%.sdc: lane_environment += VIEW_MODE=$*

# Placement picture without the supply grid
$(LANE_BUILD)/%_cells.png: $(LANE_BUILD)/%.def $(LANE_FLOW)/picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(lane_environment) PICTURE_DEF=$< PICTURE=$@ \
	  $(OPENROAD) $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/$*_cells_picture.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/$*_cells_picture.log; exit 1; }

# Floorplan check on damaged copies of the placed lane, each of which it must refuse
floorplan_cases = turned_bank:"is turned MY" cut_chain:"is cut after"

lane-check-cases: $(LANE_BUILD)/5_dpl.odb
	@for case in $(floorplan_cases); do \
	  name=$${case%%:*}; expect=$${case#*:}; log=$(LANE_BUILD)/floorplan_$$name.log; \
	  CASE_SOURCE=$< CASE_OUTPUT=$(LANE_BUILD)/floorplan_$$name.def \
	    $(PNR) tests/cases/floorplan_$$name.tcl > $$log 2>&1 || { echo "case $$name: no input made"; exit 1; }; \
	  if $(lane_environment) CHECK_INPUT=$(LANE_BUILD)/floorplan_$$name.def \
	      $(PNR) $(LANE_FLOW)/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "case $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep "MISS" $$log | grep -q "$$expect" || { echo "case $$name: the check failed for another reason"; exit 1; }; \
	  echo "case $$name: refused, $$(grep -m1 MISS $$log)"; \
	done
