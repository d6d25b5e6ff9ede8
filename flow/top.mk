# Layout of the top, one stage a rule
#
#   make -f flow/top.mk top-place         to placement, with its picture
#   make -f flow/top.mk top-route         to detailed routing, with its picture
#   make -f flow/top.mk top-gds           the layout with all eight lanes
#
# PNR and OPENROAD come from tools/tools.mk. The lane's views and layout
# come from the lane's flow.

-include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= build/cdu
TOP_FLOW ?= flow/top
TOP_SDC ?= flow/sdc/cdu.sdc
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
LANE_LEF ?= build/cdu_lane/cdu_lane.lef
LANE_LIB ?= build/cdu_lane/cdu_lane_ss.lib
LANE_LIB_FF ?= build/cdu_lane/cdu_lane_ff.lib
LANE_GDS ?= build/cdu_lane/9_final.gds
KLAYOUT ?= klayout
PYTHON ?= python3

top_environment = LEVEL=cdu BUILD_DIR=$(TOP_BUILD) FLOW_DIR=$(TOP_FLOW) SDC_FILE=$(TOP_SDC) \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(TOP_NETLIST) \
  LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) LANE_LIB_FF=$(LANE_LIB_FF)
top_common = $(TOP_FLOW)/common.tcl $(TOP_SDC) $(LANE_LEF) $(LANE_LIB) $(LANE_LIB_FF)

# A stage runs its script and keeps the log in logs/.
define top_stage
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top stage $(1)"
	@start=$$(date +%s); \
	$(top_environment) $(PNR) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(TOP_BUILD)/logs/$(1).log; exit $$status; fi
endef

.PHONY: top-floorplan top-pdn top-scan top-gpl top-stitch top-dpl top-place top-cts top-grt top-route top-gds
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-gpl: $(TOP_BUILD)/4_gpl.odb
top-stitch: $(TOP_BUILD)/4_stitch.odb
top-dpl: $(TOP_BUILD)/5_dpl.odb
top-place: $(TOP_BUILD)/5_dpl.png
top-cts: $(TOP_BUILD)/6_cts.png
top-grt: $(TOP_BUILD)/7_grt.odb
top-route: $(TOP_BUILD)/8_drt.png
top-gds: $(TOP_BUILD)/9_final.gds

$(eval $(call stage_inputs,$(TOP_BUILD)/2_floorplan.odb,$(TOP_NETLIST) $(TOP_FLOW)/2_floorplan.tcl $(top_common)))
$(TOP_BUILD)/2_floorplan.odb:
	$(call top_stage,2_floorplan)

$(eval $(call stage_inputs,$(TOP_BUILD)/3_pdn.odb,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/3_pdn.tcl $(top_common)))
$(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/power_sources.toml &: $(TOP_BUILD)/3_pdn.inputs
	$(call top_stage,3_pdn)

$(eval $(call stage_inputs,$(TOP_BUILD)/3_scan.odb,$(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/3_scan.tcl $(top_common)))
$(TOP_BUILD)/3_scan.odb:
	$(call top_stage,3_scan)

$(eval $(call stage_inputs,$(TOP_BUILD)/4_gpl.odb,$(TOP_BUILD)/3_scan.odb $(TOP_FLOW)/4_gpl.tcl $(top_common)))
$(TOP_BUILD)/4_gpl.odb:
	$(call top_stage,4_gpl)

$(eval $(call stage_inputs,$(TOP_BUILD)/4_stitch.odb,$(TOP_BUILD)/4_gpl.odb $(TOP_FLOW)/4_stitch.tcl $(top_common)))
$(TOP_BUILD)/4_stitch.odb $(TOP_BUILD)/scan_chains.tsv &: $(TOP_BUILD)/4_stitch.inputs
	$(call top_stage,4_stitch)

$(eval $(call stage_inputs,$(TOP_BUILD)/5_dpl.odb,$(TOP_BUILD)/4_stitch.odb $(TOP_FLOW)/5_dpl.tcl $(top_common)))
$(TOP_BUILD)/5_dpl.odb $(TOP_BUILD)/5_dpl.def &: $(TOP_BUILD)/5_dpl.inputs
	$(call top_stage,5_dpl)

$(eval $(call stage_inputs,$(TOP_BUILD)/6_cts.odb,$(TOP_BUILD)/5_dpl.odb $(TOP_FLOW)/6_cts.tcl $(top_common)))
$(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/6_cts.def &: $(TOP_BUILD)/6_cts.inputs
	$(call top_stage,6_cts)

$(eval $(call stage_inputs,$(TOP_BUILD)/7_grt.odb,$(TOP_BUILD)/6_cts.odb $(TOP_FLOW)/7_grt.tcl $(top_common)))
$(TOP_BUILD)/7_grt.odb:
	$(call top_stage,7_grt)

$(eval $(call stage_inputs,$(TOP_BUILD)/8_drt.odb,$(TOP_BUILD)/7_grt.odb $(TOP_FLOW)/8_drt.tcl $(top_common)))
$(TOP_BUILD)/8_drt.odb $(TOP_BUILD)/8_drt.def &: $(TOP_BUILD)/8_drt.inputs
	$(call top_stage,8_drt)

# Stream out
# KLayout merges the routed DEF with the cells' and the lane's layouts, by the
# merge script of the installed flow. The technology file names its LEFs from
# the DEF's folder, or the vias are lost with only a warning. The kit's register
# file has no layout, so the lanes' banks stay empty cells.
$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(LANE_LEF)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LANE_LEF) \
	  --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/9_stream.inputs: STAMP_FILES = $(TOP_BUILD)/8_drt.def $(TOP_BUILD)/klayout.lyt $(LANE_GDS)
$(TOP_BUILD)/9_stream.inputs: $(filter $(BUILD)/% build/%,$(TOP_BUILD)/8_drt.def $(TOP_BUILD)/klayout.lyt $(LANE_GDS))
$(TOP_BUILD)/9_final.gds: $(TOP_BUILD)/9_stream.inputs
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=cdu -rd in_def=$(TOP_BUILD)/8_drt.def -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/9_final_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/9_final_gds.log; rm -f $@; exit 1; }

# Views
# The abstract once, and each corner's timing view and each mode's constraints
# in a session of their own, from the routed top with the lanes' views.
LANE_LIB_TT ?= build/cdu_lane/cdu_lane_tt.lib
top_views = $(TOP_BUILD)/cdu.lef $(foreach corner,ss tt ff,$(TOP_BUILD)/cdu_$(corner).lib) \
  $(foreach mode,func shift,$(TOP_BUILD)/cdu_$(mode).sdc)
top_view_inputs = $(TOP_BUILD)/8_drt.odb $(TOP_BUILD)/8_drt.spef $(TOP_FLOW)/9_views.tcl $(top_common) $(LANE_LIB_TT)

# top_view(view) runs the views script for one view, with a log of its own.
define top_view
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top views $(1)"
	@start=$$(date +%s); \
	$(top_environment) VIEW=$(1) LANE_LIB_TT=$(LANE_LIB_TT) $(PNR) $(TOP_FLOW)/9_views.tcl \
	  > $(TOP_BUILD)/logs/9_views_$(1).log 2>&1; \
	status=$$?; \
	echo "9_views_$(1) took $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/9_views_$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(TOP_BUILD)/logs/9_views_$(1).log; exit $$status; fi
endef

.PHONY: top-views
top-views: $(top_views)

$(foreach view,$(top_views),$(eval $(call stage_inputs,$(view),$(top_view_inputs))))
$(TOP_BUILD)/cdu.lef:
	$(call top_view,abstract)

$(TOP_BUILD)/cdu_%.lib:
	$(call top_view,$*)

$(TOP_BUILD)/cdu_%.sdc:
	$(call top_view,$*)

# Pictures of the top leave the power grid out, which would hide the cells.
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def $(TOP_FLOW)/picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(top_environment) STAGE=$* \
	  $(OPENROAD) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/$*_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/$*_picture.log; exit 1; }

# Pictures for the README (doc/layout.png) and the design specification (doc/lane.png)
# They are drawn from the GDS already in the build folder and never remake it,
# because each picture names the run whose layout it shows.
PICTURE_BUILD ?= build/pictures
BANK_LEF ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: readme-picture plan-picture
readme-picture:
	@test -f $(TOP_BUILD)/9_final.gds || { echo "$(TOP_BUILD)/9_final.gds is missing (make top-gds)"; exit 1; }
	@mkdir -p $(PICTURE_BUILD)
	@env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(TOP_FLOW)/assembled_picture.py \
	  -rd gds_file=$(TOP_BUILD)/9_final.gds -rd bank_lef=$(BANK_LEF) -rd picture=doc/layout.png -rd width=560 \
	  > $(PICTURE_BUILD)/readme_picture.log 2>&1 \
	  || { tail -n 20 $(PICTURE_BUILD)/readme_picture.log; exit 1; }

plan-picture:
	@test -f $(LANE_GDS) || { echo "$(LANE_GDS) is missing (make lane-final)"; exit 1; }
	@mkdir -p $(PICTURE_BUILD)
	@env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lane/lane_picture.py \
	  -rd gds_file=$(LANE_GDS) -rd bank_lef=$(BANK_LEF) -rd picture=doc/lane.png -rd width=560 \
	  > $(PICTURE_BUILD)/plan_picture.log 2>&1 \
	  || { tail -n 20 $(PICTURE_BUILD)/plan_picture.log; exit 1; }
