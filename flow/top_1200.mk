# Trial of the top at 1.2 GHz, from synthesis to detailed placement
#
#   make top-1200-synth           synthesis at 833 ps
#   make top-1200-place           to detailed placement, with its picture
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
# The grade's routed lane gives the abstract and the timing views once make
# lane-1200-views has written them. Until then a stand-in is made at run time
# from release 1.2's abstract with the outline and blockages stretched to the
# grade's largest lane, and the lane is timed by release 1.2's routed views.
TOP_1200_LANE_HEIGHT ?= 84.24
TOP_1200_STAND_IN ?= $(TOP_1200_BUILD)/stand_in/cdu_lane.lef
TOP_1200_LANE_SOURCE ?= $(BUILD)/eco2_view/cdu_lane/cdu_lane.lef
TOP_1200_LANE_VIEWS ?= $(BUILD)/cdu_lane_1200
top_1200_lane_view = $(if $(wildcard $(TOP_1200_LANE_VIEWS)/$(1)),$(TOP_1200_LANE_VIEWS)/$(1),$(2))
TOP_1200_LANE_LEF ?= $(call top_1200_lane_view,cdu_lane.lef,$(TOP_1200_STAND_IN))
TOP_1200_LANE_LIB ?= $(call top_1200_lane_view,cdu_lane_ss.lib,$(BUILD)/eco2_view/cdu_lane/cdu_lane_ss.lib)
TOP_1200_LANE_LIB_FF ?= $(call top_1200_lane_view,cdu_lane_ff.lib,$(BUILD)/eco2_view/cdu_lane/cdu_lane_ff.lib)
TOP_1200_PIN_REFERENCE ?= $(BUILD)/cdu_eco3/9_eco.def
TOP_1200_SPARES ?= $(FLOW_DIR)/eco2/spares.json

# It is written again on every call but replaced only when it changes, so that
# the stages' stamps see the source's changes and nothing else.
$(TOP_1200_STAND_IN): FORCE
	@test -f $(TOP_1200_LANE_SOURCE) || { echo "stand-in lane: $(TOP_1200_LANE_SOURCE) is missing"; exit 1; }
	@mkdir -p $(@D)
	@awk -v height=$(TOP_1200_LANE_HEIGHT) ' \
	  /^ *SIZE / { old = $$4; sub(/BY [0-9.]+ ;/, "BY " height " ;") } \
	  /^ *RECT +0 +0 / && $$5 == old { sub(/ [0-9.]+ ;$$/, " " height " ;") } { print }' $(TOP_1200_LANE_SOURCE) > $@.new
	@grep -q "SIZE .* BY $(TOP_1200_LANE_HEIGHT) ;" $@.new || { echo "stand-in lane: no SIZE set in $@"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: stand-in of $(TOP_1200_LANE_HEIGHT) um from $(TOP_1200_LANE_SOURCE)"; fi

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
top-1200-pins-selftest: $(TOP_1200_BUILD)/1_synth.v $(TOP_1200_LANE_LEF)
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
