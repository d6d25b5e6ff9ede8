# Top of the 1.2 GHz grade, from synthesis to the routed top's views
#
#   make top-1200-synth           synthesis at 833 ps
#   make top-1200-place           to detailed placement, with its picture
#   make top-1200-final           clock tree, routing, ECO, fill and the GDS with the lanes
#   make top-1200-views           abstract, Liberty of SS, TT and FF and the mode SDCs
#   make top-1200-classes         routed timing by path class at SS and FF
#   make top-1200-layout-picture  doc/layout_1200.png from the routed GDS
#   make top-1200-early           early sign-off of the placed top
#   make top-1200-picture         doc/trial_1200_top.png from the placed top
#   make top-1200-pins-selftest   the pin check refuses a bad reference

-include tools/tools.mk

TOP_1200_BUILD ?= $(BUILD)/cdu_1200
TOP_1200_FLOW ?= $(FLOW_DIR)/top_1200
TOP_1200_SDC ?= $(FLOW_DIR)/sdc/cdu_1200.sdc

# Synthesis
# Release 1.3's RTL is rtl/ with the grade's register block and current path
# in place of its own.
cdu_1200.level = cdu
cdu_1200.rtl = $(filter-out rtl/cdu_registers.sv rtl/cdu_current_path.sv,$(TOP_RTL)) \
  rtl/grade_1200/cdu_registers.sv rtl/grade_1200/cdu_current_path.sv
cdu_1200.sdc = $(TOP_1200_SDC)
cdu_1200.params =
cdu_1200.blackboxes = cdu_lane
cdu_1200.clocks = clk reg_clk

.PHONY: top-1200-synth
top-1200-synth: $(TOP_1200_BUILD)/1_synth.v

# Vt mix
# Flops are LVT, for their clock-to-output and setup on every path, and logic
# is LVT and RVT. SLVT is left to setup repair on the placed top, which gives
# it only to paths that miss there.
$(TOP_1200_BUILD)/1_synth.inputs $(TOP_1200_BUILD)/1_synth.v: VT_LIST = LVT RVT
top_1200_dont_use := $(DONT_USE_CELLS) DFFHQN*_ASAP7_75t_R
$(TOP_1200_BUILD)/1_synth.inputs $(TOP_1200_BUILD)/1_synth.v: DONT_USE_CELLS = $(top_1200_dont_use)

# Lane views
# The grade's routed lane, as make lane-1200-views writes them into its build
# folder. They are read, never made here: a missing view stops the stage that
# stamps it, and no rule of the top waits on the lane's own rules.
TOP_1200_LANE_VIEWS ?= $(BUILD)/cdu_lane_1200
TOP_1200_LANE_LEF ?= $(TOP_1200_LANE_VIEWS)/cdu_lane.lef
TOP_1200_LANE_LIB ?= $(TOP_1200_LANE_VIEWS)/cdu_lane_ss.lib
TOP_1200_LANE_LIB_TT ?= $(TOP_1200_LANE_VIEWS)/cdu_lane_tt.lib
TOP_1200_LANE_LIB_FF ?= $(TOP_1200_LANE_VIEWS)/cdu_lane_ff.lib
TOP_1200_LANE_GDS ?= $(TOP_1200_LANE_VIEWS)/9_final.gds
TOP_1200_PIN_REFERENCE ?= $(BUILD)/cdu_eco3/9_eco.def
TOP_1200_SPARES ?= $(FLOW_DIR)/eco2/spares.json

# Stages
top_1200_environment = LEVEL=cdu BUILD_DIR=$(TOP_1200_BUILD) FLOW_DIR=$(TOP_1200_FLOW) SDC_FILE=$(TOP_1200_SDC) \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(TOP_1200_BUILD)/1_synth.v \
  LANE_LEF=$(TOP_1200_LANE_LEF) LANE_LIB=$(TOP_1200_LANE_LIB) LANE_LIB_FF=$(TOP_1200_LANE_LIB_FF) \
  PIN_REFERENCE=$(TOP_1200_PIN_REFERENCE) SPARE_SETTINGS=$(TOP_1200_SPARES)
top_1200_common = $(TOP_1200_FLOW)/common.tcl $(TOP_1200_SDC) $(TOP_1200_LANE_LEF) $(TOP_1200_LANE_LIB) $(TOP_1200_LANE_LIB_FF)

# Stamps as flow/common.mk makes them, but only files of this build folder
# are made first. The releases' views and layouts are read, never remade.
define top_1200_inputs
$(basename $(1)).inputs: STAMP_FILES = $(2)
$(basename $(1)).inputs: $(filter $(TOP_1200_BUILD)/%,$(2))
$(1): $(basename $(1)).inputs
endef

# top_1200_stage(script) runs one stage and keeps its log in logs/.
define top_1200_stage
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TOP_1200_BUILD)/logs
	@echo "top 1200 stage $(1)"
	@start=$$(date +%s); \
	$(top_1200_environment) $(PNR) $(TOP_1200_FLOW)/$(1).tcl > $(TOP_1200_BUILD)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" >> $(TOP_1200_BUILD)/logs/$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(TOP_1200_BUILD)/logs/$(1).log; exit $$status; fi
endef

.PHONY: top-1200-floorplan top-1200-pdn top-1200-scan top-1200-gpl top-1200-stitch top-1200-spares top-1200-dpl top-1200-place
top-1200-floorplan: $(TOP_1200_BUILD)/2_floorplan.odb
top-1200-pdn: $(TOP_1200_BUILD)/3_pdn.odb
top-1200-scan: $(TOP_1200_BUILD)/3_scan.odb
top-1200-gpl: $(TOP_1200_BUILD)/4_gpl.odb
top-1200-stitch: $(TOP_1200_BUILD)/4_stitch.odb
top-1200-spares: $(TOP_1200_BUILD)/4_spares.odb
top-1200-dpl: $(TOP_1200_BUILD)/5_dpl.odb
top-1200-place: $(TOP_1200_BUILD)/5_dpl.png

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/2_floorplan.odb,$(TOP_1200_BUILD)/1_synth.v $(TOP_1200_FLOW)/2_floorplan.tcl \
  $(TOP_1200_PIN_REFERENCE) $(top_1200_common)))
$(TOP_1200_BUILD)/2_floorplan.odb:
	$(call top_1200_stage,2_floorplan)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/3_pdn.odb,$(TOP_1200_BUILD)/2_floorplan.odb $(TOP_1200_FLOW)/3_pdn.tcl \
  $(TOP_1200_PIN_REFERENCE) $(top_1200_common)))
$(TOP_1200_BUILD)/3_pdn.odb:
	$(call top_1200_stage,3_pdn)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/3_scan.odb,$(TOP_1200_BUILD)/3_pdn.odb $(TOP_1200_FLOW)/3_scan.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/3_scan.odb:
	$(call top_1200_stage,3_scan)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/4_gpl.odb,$(TOP_1200_BUILD)/3_scan.odb $(TOP_1200_FLOW)/4_gpl.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/4_gpl.odb:
	$(call top_1200_stage,4_gpl)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/4_stitch.odb,$(TOP_1200_BUILD)/4_gpl.odb $(TOP_1200_FLOW)/4_stitch.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/4_stitch.odb:
	$(call top_1200_stage,4_stitch)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/4_spares.odb,$(TOP_1200_BUILD)/4_stitch.odb $(TOP_1200_FLOW)/4_spares.tcl \
  $(TOP_1200_SPARES) $(top_1200_common)))
$(TOP_1200_BUILD)/4_spares.odb:
	$(call top_1200_stage,4_spares)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/5_dpl.odb,$(TOP_1200_BUILD)/4_spares.odb $(TOP_1200_FLOW)/5_dpl.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/5_dpl.odb $(TOP_1200_BUILD)/5_dpl.def &: $(TOP_1200_BUILD)/5_dpl.inputs
	$(call top_1200_stage,5_dpl)

# Picture of the placed top, power grid left out
$(TOP_1200_BUILD)/5_dpl.png: $(TOP_1200_BUILD)/5_dpl.def $(TOP_1200_FLOW)/picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(top_1200_environment) STAGE=5_dpl \
	  $(OPENROAD) $(TOP_1200_FLOW)/picture.tcl > $(TOP_1200_BUILD)/logs/5_dpl_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_1200_BUILD)/logs/5_dpl_picture.log; exit 1; }

# Early sign-off of the placed top
.PHONY: top-1200-early
top-1200-early: $(TOP_1200_BUILD)/5_dpl.def
	$(SIGNOFF) run signoff/cdu_1200.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/cdu_1200.early

# Pin check on a bad reference
# The floorplan must stop on a copy of release 1.3's top whose c_ready and
# c_valid trade places, and name both.
TOP_1200_SELFTEST = $(TOP_1200_BUILD)/pins_selftest

.PHONY: top-1200-pins-selftest
top-1200-pins-selftest: $(TOP_1200_BUILD)/1_synth.v
	@rm -rf $(TOP_1200_SELFTEST) && mkdir -p $(TOP_1200_SELFTEST)
	@sed -f tests/cases/top_1200_pins_swapped.sed $(TOP_1200_PIN_REFERENCE) > $(TOP_1200_SELFTEST)/reference.def
	@! cmp -s $(TOP_1200_PIN_REFERENCE) $(TOP_1200_SELFTEST)/reference.def || { echo "pins self-test: the case changed nothing"; exit 1; }
	@if $(top_1200_environment) BUILD_DIR=$(TOP_1200_SELFTEST) PIN_REFERENCE=$(TOP_1200_SELFTEST)/reference.def \
	    $(PNR) $(TOP_1200_FLOW)/2_floorplan.tcl > $(TOP_1200_SELFTEST)/2_floorplan.log 2>&1; then \
	  echo "pins self-test: FAIL, the floorplan took the swapped reference"; exit 1; fi
	@grep -q "2 pins differ" $(TOP_1200_SELFTEST)/2_floorplan.log && grep -q "^c_ready: " $(TOP_1200_SELFTEST)/2_floorplan.log \
	  && grep -q "^c_valid: " $(TOP_1200_SELFTEST)/2_floorplan.log \
	  || { tail -n 20 $(TOP_1200_SELFTEST)/2_floorplan.log; echo "pins self-test: FAIL, the floorplan stopped for another reason"; exit 1; }
	@echo "pins self-test: PASS, the floorplan refused the reference with c_ready and c_valid swapped"

# Picture for the documents
# Drawn from the DEF already in the build folder, never remaking it, because
# the picture names the run whose layout it shows.
TOP_1200_PICTURE ?= doc/trial_1200_top.png
top_1200_picture_lefs = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_1200_LANE_LEF)

.PHONY: top-1200-picture
top-1200-picture:
	@test -f $(TOP_1200_BUILD)/5_dpl.def || { echo "$(TOP_1200_BUILD)/5_dpl.def is missing (make top-1200-place)"; exit 1; }
	@env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(TOP_1200_FLOW)/placement_picture.py \
	  -rd def_file=$(TOP_1200_BUILD)/5_dpl.def -rd lefs="$(top_1200_picture_lefs)" -rd picture=$(TOP_1200_PICTURE) -rd width=640 \
	  > $(TOP_1200_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_1200_BUILD)/logs/picture.log; exit 1; }
	@tail -n 1 $(TOP_1200_BUILD)/logs/picture.log

# Clock tree to the final layout
# The ECO stage always runs, and reports what it changed even when that is
# nothing. The final layout is 10_final (filled), which the sign-off reads.
.PHONY: top-1200-cts top-1200-grt top-1200-drt top-1200-eco top-1200-fill top-1200-final
top-1200-cts: $(TOP_1200_BUILD)/6_cts.odb
top-1200-grt: $(TOP_1200_BUILD)/7_grt.odb
top-1200-drt: $(TOP_1200_BUILD)/8_drt.odb
top-1200-eco: $(TOP_1200_BUILD)/9_eco.odb
top-1200-fill: $(TOP_1200_BUILD)/10_final.odb
top-1200-final: $(TOP_1200_BUILD)/10_final.gds

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/6_cts.odb,$(TOP_1200_BUILD)/5_dpl.odb $(TOP_1200_FLOW)/6_cts.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/6_cts.odb $(TOP_1200_BUILD)/6_cts.def &: $(TOP_1200_BUILD)/6_cts.inputs
	$(call top_1200_stage,6_cts)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/7_grt.odb,$(TOP_1200_BUILD)/6_cts.odb $(TOP_1200_FLOW)/7_grt.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/7_grt.odb:
	$(call top_1200_stage,7_grt)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/8_drt.odb,$(TOP_1200_BUILD)/7_grt.odb $(TOP_1200_FLOW)/8_drt.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/8_drt.odb $(TOP_1200_BUILD)/8_drt.spef &: $(TOP_1200_BUILD)/8_drt.inputs
	$(call top_1200_stage,8_drt)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/9_eco.odb,$(TOP_1200_BUILD)/8_drt.odb $(TOP_1200_BUILD)/8_drt.spef \
  $(TOP_1200_FLOW)/9_eco.tcl $(top_1200_common)))
$(TOP_1200_BUILD)/9_eco.odb $(TOP_1200_BUILD)/9_eco.spef &: $(TOP_1200_BUILD)/9_eco.inputs
	$(call top_1200_stage,9_eco)

$(eval $(call top_1200_inputs,$(TOP_1200_BUILD)/10_final.odb,$(TOP_1200_BUILD)/9_eco.odb $(TOP_1200_FLOW)/10_final.tcl \
  $(top_1200_common)))
$(TOP_1200_BUILD)/10_final.odb $(TOP_1200_BUILD)/10_final.def $(TOP_1200_BUILD)/10_final.v $(TOP_1200_BUILD)/10_final.spef &: \
  $(TOP_1200_BUILD)/10_final.inputs
	$(call top_1200_stage,10_final)

# Stream out
# KLayout merges the final DEF with the cells' and the lane's layouts, by the
# installed flow's merge script, as for the 1.0 grade. The technology file
# names its LEFs from the DEF's folder, or the vias are lost with only a
# warning. The register file has no layout, so the banks stay empty cells.
$(TOP_1200_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_1200_BUILD)/10_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_1200_LANE_LEF) \
	  --reference-dir $(TOP_1200_BUILD)

# The stream has a stamp of its own name, apart from the final stage's.
$(TOP_1200_BUILD)/10_stream.inputs: STAMP_FILES = $(TOP_1200_BUILD)/10_final.def $(TOP_1200_BUILD)/klayout.lyt $(TOP_1200_LANE_GDS)
$(TOP_1200_BUILD)/10_stream.inputs: $(TOP_1200_BUILD)/10_final.def $(TOP_1200_BUILD)/klayout.lyt
$(TOP_1200_BUILD)/10_final.gds: $(TOP_1200_BUILD)/10_stream.inputs
	@echo "top 1200 stream, lanes from $(TOP_1200_LANE_GDS)"
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=cdu -rd in_def=$(TOP_1200_BUILD)/10_final.def \
	  -rd tech_file=$(TOP_1200_BUILD)/klayout.lyt \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_1200_LANE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_1200_BUILD)/logs/10_final_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_1200_BUILD)/logs/10_final_gds.log; rm -f $@; exit 1; }

# Views
# The abstract once, and each corner's timing view and each mode's constraints
# in a session of its own, as release 1.3's views were written.
top_1200_views = $(TOP_1200_BUILD)/cdu.lef $(foreach corner,ss tt ff,$(TOP_1200_BUILD)/cdu_$(corner).lib) \
  $(foreach mode,func shift,$(TOP_1200_BUILD)/cdu_$(mode).sdc)
top_1200_view_inputs = $(TOP_1200_BUILD)/10_final.odb $(TOP_1200_BUILD)/10_final.spef $(TOP_1200_FLOW)/11_views.tcl \
  $(top_1200_common) $(TOP_1200_LANE_LIB_TT)

define top_1200_view
	@test -n "$(PNR)" || { echo "PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TOP_1200_BUILD)/logs
	@echo "top 1200 views $(1)"
	@start=$$(date +%s); \
	$(top_1200_environment) VIEW=$(1) LANE_LIB_TT=$(TOP_1200_LANE_LIB_TT) $(PNR) $(TOP_1200_FLOW)/11_views.tcl \
	  > $(TOP_1200_BUILD)/logs/11_views_$(1).log 2>&1; \
	status=$$?; \
	echo "11_views_$(1) took $$(( $$(date +%s) - start )) s" >> $(TOP_1200_BUILD)/logs/11_views_$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(TOP_1200_BUILD)/logs/11_views_$(1).log; exit $$status; fi
endef

.PHONY: top-1200-views
top-1200-views: $(top_1200_views)

$(foreach view,$(top_1200_views),$(eval $(call top_1200_inputs,$(view),$(top_1200_view_inputs))))
$(TOP_1200_BUILD)/cdu.lef:
	$(call top_1200_view,abstract)

$(TOP_1200_BUILD)/cdu_%.lib:
	$(call top_1200_view,$*)

$(TOP_1200_BUILD)/cdu_%.sdc:
	$(call top_1200_view,$*)

# Timing by path class
# The sign-off's timer (OpenROAD) on the final DEF with the flow's extracted
# parasitics: setup at SS and hold at FF, each in both modes and a session of
# its own.
TOP_1200_CLASSES = $(TOP_1200_BUILD)/classes
top_1200_class_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_1200_LANE_LEF)
top_1200_lane_lib.SS = $(TOP_1200_LANE_LIB)
top_1200_lane_lib.FF = $(TOP_1200_LANE_LIB_FF)

.PHONY: top-1200-classes
top-1200-classes: $(TOP_1200_BUILD)/10_final.def $(TOP_1200_BUILD)/10_final.spef
	@rm -rf $(TOP_1200_CLASSES) && mkdir -p $(TOP_1200_CLASSES)
	@for session in SS_func FF_func SS_shift FF_shift; do \
	  corner=$${session%_*}; mode=$${session#*_}; \
	  lane_lib=$$( [ $$corner = SS ] && echo $(top_1200_lane_lib.SS) || echo $(top_1200_lane_lib.FF) ); \
	  env LEVEL=cdu DATABASE=$(TOP_1200_BUILD)/10_final.def LEFS="$(top_1200_class_lefs)" \
	    SPEF=$(TOP_1200_BUILD)/10_final.spef SDC=$(TOP_1200_SDC) LANE_LIB=$$lane_lib CORNER=$$corner MODE=$$mode \
	    PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(TOP_1200_CLASSES)/$$session.tsv REPORT=$(TOP_1200_CLASSES)/$$session.rpt \
	    $(OPENROAD) checks/path_classes.tcl > $(TOP_1200_CLASSES)/$$session.log 2>&1; \
	  grep -h '^path_classes: \(PASS\|FAIL\)' $(TOP_1200_CLASSES)/$$session.log \
	    || { tail -n 5 $(TOP_1200_CLASSES)/$$session.log; echo "path_classes: $$session did not finish"; exit 1; }; \
	done

# Picture of the assembled top
# Drawn from the GDS already in the build folder, never remaking it, because
# the picture names the run whose layout it shows.
TOP_1200_LAYOUT_PICTURE ?= doc/layout_1200.png

.PHONY: top-1200-layout-picture
top-1200-layout-picture:
	@test -f $(TOP_1200_BUILD)/10_final.gds || { echo "$(TOP_1200_BUILD)/10_final.gds is missing (make top-1200-final)"; exit 1; }
	@env QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/top/assembled_picture.py \
	  -rd gds_file=$(TOP_1200_BUILD)/10_final.gds -rd bank_lef=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  -rd picture=$(TOP_1200_LAYOUT_PICTURE) -rd width=560 > $(TOP_1200_BUILD)/logs/layout_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_1200_BUILD)/logs/layout_picture.log; exit 1; }
	@tail -n 1 $(TOP_1200_BUILD)/logs/layout_picture.log
