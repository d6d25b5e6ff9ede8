# Lane of the 1.2 GHz grade
#
#   make lane-1200-dpl       synthesis at 833 ps, floorplan, grid, scan, spares, placement
#   make lane-1200-final     clock tree, routes, the ECO on the routed lane, fill and GDS
#   make lane-1200-views     abstract, Liberty of each corner, constraints of each mode, netlist and SPEF
#   make lane-1200-report    placed timing by path class, utilization, SLVT share, floorplan check
#   make lane-1200-picture   picture of the placed cells for the documents
#   make lane-1200-early     early sign-off of the placed lane
#   make lane-1200-floorplan-cases lane-1200-outline-case
#                            the floorplan check and the outline's limit, each on bad inputs
#
# The 1.0 grade's lane flow stays as it is. Its stages are forked into
# flow/lane_1200 and write into their own build folder.

-include tools/tools.mk

LANE_1200_BUILD = $(BUILD)/cdu_lane_1200
LANE_1200_SDC = $(FLOW_DIR)/sdc/cdu_lane_1200.sdc
LANE_1200_FLOW = $(FLOW_DIR)/lane_1200

# Synthesis
# The shared rule builds the lane from LVT and RVT cells with LVT flops. SLVT
# is left to the repair of placed paths that miss.
cdu_lane_1200.level = cdu_lane
cdu_lane_1200.rtl = $(LANE_RTL)
cdu_lane_1200.sdc = $(LANE_1200_SDC)
cdu_lane_1200.params =
cdu_lane_1200.blackboxes =
cdu_lane_1200.clocks = clk

# The stamp takes them over, as a prerequisite of the netlist.
$(LANE_1200_BUILD)/1_synth.v: VT_LIST = LVT RVT
$(LANE_1200_BUILD)/1_synth.v: DONT_USE_CELLS += DFFHQN*_R

# Stages
lane_1200_environment = LEVEL=cdu_lane BUILD_DIR=$(LANE_1200_BUILD) FLOW_DIR=$(LANE_1200_FLOW) \
  SDC_FILE=$(LANE_1200_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS)
lane_1200_common = $(LANE_1200_FLOW)/common.tcl $(LANE_1200_FLOW)/floorplan_settings.tcl $(LANE_1200_SDC)

# lane_1200_stage(script, log) keeps the log beside the database, by the
# script's name unless another is given.
define lane_1200_stage
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(LANE_1200_BUILD)
	@echo "lane 1200 stage $(or $(2),$(1))"
	@start=$$(date +%s); \
	$(lane_1200_environment) $(PNR) $(LANE_1200_FLOW)/$(1).tcl > $(LANE_1200_BUILD)/$(or $(2),$(1)).log 2>&1; \
	status=$$?; \
	echo "$(or $(2),$(1)) took $$(( $$(date +%s) - start )) s" >> $(LANE_1200_BUILD)/$(or $(2),$(1)).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(LANE_1200_BUILD)/$(or $(2),$(1)).log; exit $$status; fi
endef

lane_1200_stages = 2_floorplan:1_synth.v 3_pdn:2_floorplan.odb 3_scan:3_pdn.odb 4_gpl:3_scan.odb \
  4_stitch:4_gpl.odb 4_spares:4_stitch.odb

define lane_1200_stage_rule
$(call stage_inputs,$(LANE_1200_BUILD)/$(1).odb,$(LANE_1200_BUILD)/$(2) $(LANE_1200_FLOW)/$(1).tcl $(lane_1200_common))
$(LANE_1200_BUILD)/$(1).odb:
	$$(call lane_1200_stage,$(1))
endef
$(foreach stage,$(lane_1200_stages),$(eval $(call lane_1200_stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))))))

$(eval $(call stage_inputs,$(LANE_1200_BUILD)/5_dpl.odb,$(LANE_1200_BUILD)/4_spares.odb $(LANE_1200_FLOW)/5_dpl.tcl $(lane_1200_common)))
$(LANE_1200_BUILD)/5_dpl.odb $(LANE_1200_BUILD)/5_dpl.def $(LANE_1200_BUILD)/5_dpl_placement.spef &: $(LANE_1200_BUILD)/5_dpl.inputs
	$(call lane_1200_stage,5_dpl)

# Clock tree, routes and the ECO on the routed lane
lane_1200_repair = $(LANE_1200_FLOW)/repair.tcl $(PNR_HOOKS)

$(eval $(call stage_inputs,$(LANE_1200_BUILD)/6_cts.odb,$(LANE_1200_BUILD)/5_dpl.odb $(LANE_1200_FLOW)/6_cts.tcl $(LANE_1200_FLOW)/tree.tcl $(lane_1200_repair) $(lane_1200_common)))
$(LANE_1200_BUILD)/6_cts.odb:
	$(call lane_1200_stage,6_cts)

$(eval $(call stage_inputs,$(LANE_1200_BUILD)/7_grt.odb,$(LANE_1200_BUILD)/6_cts.odb $(LANE_1200_FLOW)/7_grt.tcl $(lane_1200_repair) $(lane_1200_common)))
$(LANE_1200_BUILD)/7_grt.odb:
	$(call lane_1200_stage,7_grt)

$(eval $(call stage_inputs,$(LANE_1200_BUILD)/8_drt.odb,$(LANE_1200_BUILD)/7_grt.odb $(LANE_1200_FLOW)/8_drt.tcl $(lane_1200_common)))
$(LANE_1200_BUILD)/8_drt.odb $(LANE_1200_BUILD)/8_drt.spef &: $(LANE_1200_BUILD)/8_drt.inputs
	$(call lane_1200_stage,8_drt)

$(eval $(call stage_inputs,$(LANE_1200_BUILD)/9_eco.odb,$(LANE_1200_BUILD)/8_drt.odb $(LANE_1200_BUILD)/8_drt.spef $(LANE_1200_FLOW)/9_eco.tcl $(lane_1200_repair) $(lane_1200_common)))
$(LANE_1200_BUILD)/9_eco.odb $(LANE_1200_BUILD)/9_eco.spef &: $(LANE_1200_BUILD)/9_eco.inputs
	$(call lane_1200_stage,9_eco)

$(eval $(call stage_inputs,$(LANE_1200_BUILD)/9_final.odb,$(LANE_1200_BUILD)/9_eco.odb $(LANE_1200_FLOW)/9_final.tcl $(lane_1200_common)))
$(LANE_1200_BUILD)/9_final.odb $(LANE_1200_BUILD)/9_final.def $(LANE_1200_BUILD)/9_final.v $(LANE_1200_BUILD)/9_final.spef &: $(LANE_1200_BUILD)/9_final.inputs
	$(call lane_1200_stage,9_final)

# The GDS as the 1.0 grade's lane streams it, the register file's cell left empty
$(LANE_1200_BUILD)/9_stream.inputs: STAMP_FILES = $(LANE_1200_BUILD)/9_final.def $(LANE_FLOW)/stream.py
$(LANE_1200_BUILD)/9_stream.inputs: $(LANE_1200_BUILD)/9_final.def
$(LANE_1200_BUILD)/9_final.gds: $(LANE_1200_BUILD)/9_stream.inputs
	@echo "lane 1200 stream"
	@$(KLAYOUT) -zz -r $(LANE_FLOW)/stream.py -rd def_file=$(LANE_1200_BUILD)/9_final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) > $(LANE_1200_BUILD)/9_stream.log 2>&1 \
	  || { tail -n 20 $(LANE_1200_BUILD)/9_stream.log; rm -f $@; exit 1; }

# Views of the routed lane
# The abstract once, and each corner's Liberty and each mode's constraints in
# a session of its own
lane_1200_view_inputs = $(LANE_1200_BUILD)/9_final.odb $(LANE_1200_BUILD)/9_final.spef $(lane_1200_common)

$(eval $(call stage_inputs,$(LANE_1200_BUILD)/cdu_lane.lef,$(LANE_1200_BUILD)/9_final.odb $(LANE_1200_FLOW)/10_views.tcl $(lane_1200_common)))
$(LANE_1200_BUILD)/cdu_lane.lef:
	$(call lane_1200_stage,10_views,10_views_lef)

$(foreach corner,ss tt ff,$(eval $(call stage_inputs,$(LANE_1200_BUILD)/cdu_lane_$(corner).lib,$(LANE_1200_FLOW)/10_views.tcl $(lane_1200_view_inputs))))
$(LANE_1200_BUILD)/cdu_lane_%.lib:
	$(call lane_1200_stage,10_views,10_views_$*)

$(foreach mode,func shift,$(eval $(call stage_inputs,$(LANE_1200_BUILD)/cdu_lane_$(mode).sdc,$(LANE_1200_FLOW)/10_constraints.tcl $(lane_1200_view_inputs))))
$(LANE_1200_BUILD)/cdu_lane_%.sdc:
	$(call lane_1200_stage,10_constraints,10_constraints_$*)

$(LANE_1200_BUILD)/cdu_lane.lef: lane_1200_environment += VIEW_CORNER=abstract
$(LANE_1200_BUILD)/cdu_lane_%.lib: lane_1200_environment += VIEW_CORNER=$*
$(LANE_1200_BUILD)/cdu_lane_%.sdc: lane_1200_environment += VIEW_MODE=$*

lane_1200_views = $(addprefix $(LANE_1200_BUILD)/,cdu_lane.lef cdu_lane_ss.lib cdu_lane_tt.lib cdu_lane_ff.lib \
  cdu_lane_func.sdc cdu_lane_shift.sdc 9_final.v 9_final.spef 9_final.gds)

.PHONY: lane-1200-synth lane-1200-dpl lane-1200-cts lane-1200-grt lane-1200-drt lane-1200-eco lane-1200-final
.PHONY: lane-1200-views lane-1200-report lane-1200-routed-report lane-1200-routed-cases lane-1200-picture
.PHONY: lane-1200-routed-picture lane-1200-early
.PHONY: lane-1200-floorplan-cases lane-1200-outline-case
lane-1200-synth: $(LANE_1200_BUILD)/1_synth.v
lane-1200-dpl: $(LANE_1200_BUILD)/5_dpl.def
lane-1200-cts: $(LANE_1200_BUILD)/6_cts.odb
lane-1200-grt: $(LANE_1200_BUILD)/7_grt.odb
lane-1200-drt: $(LANE_1200_BUILD)/8_drt.odb
lane-1200-eco: $(LANE_1200_BUILD)/9_eco.odb
lane-1200-final: $(LANE_1200_BUILD)/9_final.gds
lane-1200-views: $(lane_1200_views)

# Reports of the placed lane
# Timing is read with ideal clocks and the placement's wire estimates, by the
# path classes of checks/path_classes.tcl. The utilization and SLVT checks
# are the project's own, with this grade's settings, and the threshold-voltage
# mix is counted at the floorplan, after global placement and after detailed
# placement.
lane_1200_reports = $(LANE_1200_BUILD)/reports

lane-1200-report: $(LANE_1200_BUILD)/5_dpl.odb $(LANE_1200_BUILD)/5_dpl_placement.spef
	@mkdir -p $(lane_1200_reports)
	@test -f checks/path_classes.tcl || { echo "path classes: FAIL checks/path_classes.tcl is missing"; exit 1; }
	@env LEVEL=cdu_lane DATABASE=$(LANE_1200_BUILD)/5_dpl.odb SPEF=$(LANE_1200_BUILD)/5_dpl_placement.spef \
	  SDC=$(LANE_1200_FLOW)/ideal_clocks.sdc CORNER=SS MODE=func PLATFORM_DIR=$(PLATFORM_DIR) SWAP_PATHS=0 \
	  OUTPUT=$(lane_1200_reports)/classes_ss_func.tsv REPORT=$(lane_1200_reports)/classes_ss_func.rpt \
	  $(PNR) checks/path_classes.tcl > $(lane_1200_reports)/classes_ss_func.log 2>&1 \
	  || { tail -n 20 $(lane_1200_reports)/classes_ss_func.log; exit 1; }
	@grep -h '^path_classes:' $(lane_1200_reports)/classes_ss_func.log
	@env DATABASE=$(LANE_1200_BUILD)/5_dpl.odb ROUTED_FIGURE=$(lane_1200_reports)/placed_utilization.txt \
	  $(PNR) checks/lane_utilization.tcl > $(lane_1200_reports)/utilization_placed.log 2>&1 \
	  || { tail -n 10 $(lane_1200_reports)/utilization_placed.log; exit 1; }
	@env DATABASE=$(LANE_1200_BUILD)/2_floorplan.odb ROUTED_FIGURE_FILE=$(lane_1200_reports)/placed_utilization.txt \
	  SETTINGS=$(LANE_1200_FLOW)/floorplan_settings.tcl \
	  $(PNR) checks/lane_utilization.tcl > $(lane_1200_reports)/utilization.log 2>&1 \
	  || { tail -n 10 $(lane_1200_reports)/utilization.log; exit 1; }
	@grep -h '^lane_utilization:' $(lane_1200_reports)/utilization.log
	@env DATABASE=$(LANE_1200_BUILD)/5_dpl.odb COUNTS=$(lane_1200_reports)/lane.counts \
	  $(PNR) checks/slvt_share.tcl > $(lane_1200_reports)/slvt_share.log 2>&1 \
	  || { tail -n 10 $(lane_1200_reports)/slvt_share.log; exit 1; }
	@grep -h '^slvt_share:' $(lane_1200_reports)/slvt_share.log
	@for stage in 2_floorplan 4_gpl 5_dpl; do \
	  $(lane_1200_environment) VT_STAGE=$$stage $(PNR) $(LANE_1200_FLOW)/vt_mix.tcl > $(lane_1200_reports)/vt_mix_$$stage.log 2>&1 \
	    || { tail -n 10 $(lane_1200_reports)/vt_mix_$$stage.log; exit 1; }; \
	  grep -h '^vt_mix:' $(lane_1200_reports)/vt_mix_$$stage.log; \
	done
	@$(lane_1200_environment) CHECK_INPUT=$(LANE_1200_BUILD)/5_dpl.odb \
	  $(PNR) $(LANE_1200_FLOW)/check_floorplan.tcl > $(lane_1200_reports)/check_floorplan.log 2>&1; status=$$?; \
	  grep -h '^MISS\|^check_floorplan' $(lane_1200_reports)/check_floorplan.log; exit $$status

# Reports of the routed lane
# Timing by path class at SS and FF on the final SPEF with the tree, in a
# table beside the placed lane's, then the SLVT share, utilization at the
# floorplan and routed, the spare groups against this outline's regions, the
# tree on the extracted wires and the Vt mix of the stages from the tree on.
lane_1200_routed = $(lane_1200_reports)/routed
LANE_1200_CLASS_TABLE = doc/generated/lane_1200_routed_classes.rst

# lane_1200_classes(corner)
define lane_1200_classes
	@env LEVEL=cdu_lane DATABASE=$(LANE_1200_BUILD)/9_final.odb SPEF=$(LANE_1200_BUILD)/9_final.spef \
	  SDC=$(LANE_1200_SDC) CORNER=$(1) MODE=func PLATFORM_DIR=$(PLATFORM_DIR) SWAP_PATHS=0 \
	  OUTPUT=$(lane_1200_routed)/classes_$(1).tsv REPORT=$(lane_1200_routed)/classes_$(1).rpt \
	  $(PNR) checks/path_classes.tcl > $(lane_1200_routed)/classes_$(1).log 2>&1 \
	  || { tail -n 20 $(lane_1200_routed)/classes_$(1).log; exit 1; }
	@grep -h '^path_classes:' $(lane_1200_routed)/classes_$(1).log
endef

lane-1200-routed-report: lane-1200-report $(LANE_1200_BUILD)/9_final.odb $(LANE_1200_BUILD)/9_final.spef
	@mkdir -p $(lane_1200_routed)
	$(call lane_1200_classes,SS)
	$(call lane_1200_classes,FF)
	@$(PYTHON) $(LANE_1200_FLOW)/class_table.py --placed $(lane_1200_reports)/classes_ss_func.tsv \
	  --setup $(lane_1200_routed)/classes_SS.tsv --hold $(lane_1200_routed)/classes_FF.tsv \
	  --source "9_final.def $$(sha256sum $(LANE_1200_BUILD)/9_final.def | cut -c1-16)" --output $(LANE_1200_CLASS_TABLE)
	@env DATABASE=$(LANE_1200_BUILD)/9_final.odb COUNTS=$(lane_1200_routed)/lane.counts \
	  $(PNR) checks/slvt_share.tcl > $(lane_1200_routed)/slvt_share.log 2>&1 \
	  || { tail -n 10 $(lane_1200_routed)/slvt_share.log; exit 1; }
	@grep -h '^slvt_share:' $(lane_1200_routed)/slvt_share.log
	@env DATABASE=$(LANE_1200_BUILD)/9_final.odb ROUTED_FIGURE=$(lane_1200_routed)/routed_utilization.txt \
	  $(PNR) checks/lane_utilization.tcl > $(lane_1200_routed)/utilization_routed.log 2>&1 \
	  || { tail -n 10 $(lane_1200_routed)/utilization_routed.log; exit 1; }
	@env DATABASE=$(LANE_1200_BUILD)/2_floorplan.odb ROUTED_FIGURE_FILE=$(lane_1200_routed)/routed_utilization.txt \
	  SETTINGS=$(LANE_1200_FLOW)/floorplan_settings.tcl \
	  $(PNR) checks/lane_utilization.tcl > $(lane_1200_routed)/utilization.log 2>&1 \
	  || { tail -n 10 $(lane_1200_routed)/utilization.log; exit 1; }
	@grep -h '^lane_utilization:' $(lane_1200_routed)/utilization.log
	@$(MAKE) --no-print-directory -f tools/checks.mk run-spares RUN_WORK=$(lane_1200_routed)/spares RUN_LEVEL=cdu_lane \
	  RUN_DB=$(LANE_1200_BUILD)/9_final.odb SPARES_SETTINGS=$(LANE_1200_FLOW)/spares.json CHECK_THREADS=$(THREADS)
	@$(lane_1200_environment) TREE_STAGE=9_final TREE_SPEF=$(LANE_1200_BUILD)/9_final.spef \
	  TREE_REPORT=$(lane_1200_routed)/tree.rpt $(PNR) $(LANE_1200_FLOW)/routed_tree.tcl \
	  > $(lane_1200_routed)/tree.log 2>&1 || { tail -n 10 $(lane_1200_routed)/tree.log; exit 1; }
	@grep -h '^gate u_plane\|^bank .*8.*rclk\|^gates\|hold buffers' $(lane_1200_routed)/tree.rpt
	@for stage in 6_cts 7_grt 9_eco; do \
	  $(lane_1200_environment) VT_STAGE=$$stage $(PNR) $(LANE_1200_FLOW)/vt_mix.tcl > $(lane_1200_routed)/vt_mix_$$stage.log 2>&1 \
	    || { tail -n 10 $(lane_1200_routed)/vt_mix_$$stage.log; exit 1; }; \
	  grep -h '^vt_mix:' $(lane_1200_routed)/vt_mix_$$stage.log; \
	done

# The routed lane's own checks, each on a bad input. The tree check must
# refuse a spare flop behind a clock gate, and the spare-cell check with this
# outline's regions must refuse the placed lane, whose spare flops are not yet
# on the tree nor dont_touch.
lane_1200_cases = $(LANE_1200_BUILD)/routed_cases

lane-1200-routed-cases: $(LANE_1200_BUILD)/9_final.odb $(LANE_1200_BUILD)/9_final.spef $(LANE_1200_BUILD)/5_dpl.odb
	@rm -rf $(lane_1200_cases) && mkdir -p $(lane_1200_cases)
	@CASE_SOURCE=$(LANE_1200_BUILD)/9_final.odb CASE_OUTPUT=$(lane_1200_cases)/gated_spare.odb \
	  $(PNR) tests/cases/lane_1200_gated_spare.tcl > $(lane_1200_cases)/gated_spare.log 2>&1 \
	  || { tail -n 5 $(lane_1200_cases)/gated_spare.log; echo "case gated_spare: no input made"; exit 1; }
	@if $(lane_1200_environment) BUILD_DIR=$(lane_1200_cases) TREE_STAGE=gated_spare \
	    TREE_SPEF=$(LANE_1200_BUILD)/9_final.spef TREE_REPORT=$(lane_1200_cases)/tree.rpt \
	    $(PNR) $(LANE_1200_FLOW)/routed_tree.tcl >> $(lane_1200_cases)/gated_spare.log 2>&1; then \
	  echo "case gated_spare: the tree check passed a spare flop behind a clock gate"; exit 1; \
	fi
	@grep -q "is behind the clock gate" $(lane_1200_cases)/gated_spare.log \
	  || { tail -n 5 $(lane_1200_cases)/gated_spare.log; echo "case gated_spare: the check failed for another reason"; exit 1; }
	@echo "case gated_spare: refused, $$(grep -m1 -o 'ERROR: .*' $(lane_1200_cases)/gated_spare.log)"
	@if $(MAKE) --no-print-directory -f tools/checks.mk run-spares RUN_WORK=$(lane_1200_cases)/placed_spares \
	    RUN_LEVEL=cdu_lane RUN_DB=$(LANE_1200_BUILD)/5_dpl.odb SPARES_SETTINGS=$(LANE_1200_FLOW)/spares.json \
	    CHECK_THREADS=$(THREADS) > $(lane_1200_cases)/placed_spares.log 2>&1; then \
	  echo "case placed_spares: the spare-cell check passed the placed lane"; exit 1; \
	fi
	@grep -q "spare_g01_dff_1 is not dont_touch" $(lane_1200_cases)/placed_spares.log \
	  || { tail -n 5 $(lane_1200_cases)/placed_spares.log; echo "case placed_spares: the check failed for another reason"; exit 1; }
	@echo "case placed_spares: refused, $$(grep -m1 'not dont_touch' $(lane_1200_cases)/placed_spares.log | sed 's/^ *//')"

# The floorplan check refuses the 1.0 grade's damaged copies of a placed lane.
lane-1200-floorplan-cases: $(LANE_1200_BUILD)/5_dpl.odb
	@for case in $(floorplan_cases); do \
	  name=$${case%%:*}; expect=$${case#*:}; log=$(LANE_1200_BUILD)/floorplan_$$name.log; \
	  CASE_SOURCE=$< CASE_OUTPUT=$(LANE_1200_BUILD)/floorplan_$$name.def \
	    $(PNR) tests/cases/floorplan_$$name.tcl > $$log 2>&1 || { echo "case $$name: no input made"; exit 1; }; \
	  if $(lane_1200_environment) CHECK_INPUT=$(LANE_1200_BUILD)/floorplan_$$name.def \
	      $(PNR) $(LANE_1200_FLOW)/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "case $$name: the check passed a bad input"; exit 1; \
	  fi; \
	  grep "MISS" $$log | grep -q "$$expect" || { echo "case $$name: the check failed for another reason"; exit 1; }; \
	  echo "case $$name: refused, $$(grep -m1 MISS $$log)"; \
	done

# The floorplan refuses a netlist that 53 % can't fit into the largest outline.
lane_1200_outline_case = $(LANE_1200_BUILD)/outline_case

lane-1200-outline-case: $(LANE_1200_BUILD)/1_synth.v
	@rm -rf $(lane_1200_outline_case) && mkdir -p $(lane_1200_outline_case)
	@sed -f tests/cases/lane_1200_outline_full.sed $< > $(lane_1200_outline_case)/1_synth.v
	@! cmp -s $< $(lane_1200_outline_case)/1_synth.v || { echo "outline case: the netlist did not change"; exit 1; }
	@if $(lane_1200_environment) BUILD_DIR=$(lane_1200_outline_case) $(PNR) $(LANE_1200_FLOW)/2_floorplan.tcl \
	    > $(lane_1200_outline_case)/2_floorplan.log 2>&1; then \
	  echo "outline case: the floorplan passed a netlist too large for the slot"; exit 1; \
	fi
	@grep -q "over the largest the slot allows" $(lane_1200_outline_case)/2_floorplan.log \
	  || { tail -n 5 $(lane_1200_outline_case)/2_floorplan.log; echo "outline case: the floorplan failed for another reason"; exit 1; }
	@echo "outline case: refused, $$(grep -m1 -o 'ERROR: .*' $(lane_1200_outline_case)/2_floorplan.log)"

# Picture of the placed cells for the documents
lane-1200-picture: $(LANE_1200_BUILD)/5_dpl.def $(LANE_1200_FLOW)/picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(lane_1200_environment) PICTURE_DEF=$< PICTURE=doc/trial_1200_lane.png \
	  PICTURE_WIDTH=800 $(OPENROAD) $(LANE_1200_FLOW)/picture.tcl > $(LANE_1200_BUILD)/5_dpl_picture.log 2>&1 \
	  || { tail -n 20 $(LANE_1200_BUILD)/5_dpl_picture.log; exit 1; }

# Picture of the routed lane for the documents, drawn from its GDS as the 1.0
# grade's lane is
lane-1200-routed-picture: $(LANE_1200_BUILD)/9_final.gds $(LANE_FLOW)/lane_picture.py
	@env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(LANE_FLOW)/lane_picture.py -rd gds_file=$< \
	  -rd bank_lef=$(SRAM_LEF) -rd picture=doc/lane_1200.png -rd width=800 > $(LANE_1200_BUILD)/9_final_picture.log 2>&1 \
	  || { tail -n 20 $(LANE_1200_BUILD)/9_final_picture.log; exit 1; }
	@tail -n 1 $(LANE_1200_BUILD)/9_final_picture.log

lane-1200-early: $(LANE_1200_BUILD)/5_dpl.def
	$(SIGNOFF) run signoff/cdu_lane_1200.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/cdu_lane_1200.early
