# Settings shared by every level and stage

# The stamp rules at the end leave the default goal to the file that includes this one.
goal_before_common := $(.DEFAULT_GOAL)

BUILD ?= build
FLOW_DIR ?= flow
THREADS ?= 4

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
SRAM_LEF = $(LEF_DIR)/fakeregfile_128x64.lef
SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib

# Threshold voltages
# The register file has one Liberty view, which serves every corner.
VT_LIST ?= LVT RVT
ALL_VTS = LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
cell_lefs = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
cell_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SC_LEFS = $(call cell_lefs,$(ALL_VTS))
LIBS_SS = $(call cell_libs,SS,$(VT_LIST)) $(SRAM_LIB)
LIBS_TT = $(call cell_libs,TT,$(VT_LIST)) $(SRAM_LIB)
LIBS_FF = $(call cell_libs,FF,$(VT_LIST)) $(SRAM_LIB)

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and flops stay DFFHQN so that the scan swap to
# SDFH keeps the QN polarity. Scan flops and clock gates are only placed on purpose.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

export PLATFORM_DIR TECH_LEF SRAM_LEF SRAM_LIB SC_LEFS LIBS_SS LIBS_TT LIBS_FF DONT_USE_CELLS

# Sources
# Packages come first. The top reads the lane's files only for the black box's ports.
WRAPPER_RTL = rtl/cdu_sram.sv rtl/cdu_clock_gate.sv rtl/cdu_sync.sv
PACKAGE_RTL = $(sort $(wildcard rtl/*_pkg.sv))
LANE_ONLY_RTL = $(sort $(wildcard rtl/cdu_lane*.sv))
TOP_ONLY_RTL = rtl/cdu.sv $(sort $(filter-out $(LANE_ONLY_RTL) $(WRAPPER_RTL) $(PACKAGE_RTL),$(wildcard rtl/cdu_*.sv)))
LANE_RTL = $(PACKAGE_RTL) $(LANE_ONLY_RTL) $(WRAPPER_RTL)
TOP_RTL = $(PACKAGE_RTL) $(TOP_ONLY_RTL) $(WRAPPER_RTL) $(LANE_ONLY_RTL)

LANE_SDC ?= $(FLOW_DIR)/sdc/cdu_lane.sdc
TOP_SDC ?= $(FLOW_DIR)/sdc/cdu.sdc

# Synthesis, by build folder
# The lane's default POINTS_PER_CYCLE comes from its RTL. The sizing run builds
# the other planned value (5 or 9) into a folder of its own.
LANE_POINTS := $(firstword $(shell sed -n 's/.*parameter.*POINTS_PER_CYCLE *= *\([0-9]*\).*/\1/p' rtl/cdu_lane.sv 2>/dev/null))
SIZING_POINTS ?= $(if $(filter 5,$(LANE_POINTS)),9,5)

cdu_lane.level = cdu_lane
cdu_lane.rtl = $(LANE_RTL)
cdu_lane.sdc = $(LANE_SDC)
cdu_lane.params =
cdu_lane.blackboxes =
cdu_lane.clocks = clk

cdu_lane_p$(SIZING_POINTS).level = cdu_lane
cdu_lane_p$(SIZING_POINTS).rtl = $(LANE_RTL)
cdu_lane_p$(SIZING_POINTS).sdc = $(LANE_SDC)
cdu_lane_p$(SIZING_POINTS).params = POINTS_PER_CYCLE=$(SIZING_POINTS)
cdu_lane_p$(SIZING_POINTS).blackboxes =
cdu_lane_p$(SIZING_POINTS).clocks = clk

cdu.level = cdu
cdu.rtl = $(TOP_RTL)
cdu.sdc = $(TOP_SDC)
cdu.params =
cdu.blackboxes = cdu_lane
cdu.clocks = clk reg_clk

# Content stamps
# A stage depends on its .inputs file, which holds the hashes of its input
# files and its settings and is rewritten only when they change. A fresh
# checkout beside an old build folder then redoes nothing. Set STAMP_FILES and
# STAMP_SETTINGS for the stamp as target-specific variables.
#
# A stage rule takes its stamp with one line, for example:
#   $(eval $(call stage_inputs,$(LANE_BUILD)/2_floorplan.odb,$(LANE_BUILD)/1_synth.v flow/lane/2_floorplan.tcl))
# Inputs in the build folder are also made first. Sources are not
# prerequisites, so their dates never count.
define stage_inputs
$(basename $(1)).inputs: STAMP_FILES = $(2)
$(basename $(1)).inputs: STAMP_SETTINGS = $(3)
$(basename $(1)).inputs: $(filter $(BUILD)/%,$(2))
$(1): $(basename $(1)).inputs
endef

# Makes that run side by side each write a file of their own first.
%.inputs: FORCE
	@mkdir -p $(@D) && new=$$(mktemp $@.XXXXXX) && chmod 644 $$new && \
	printf '%s\n' '$(subst ','\'',$(strip $(STAMP_SETTINGS)))' > $$new && \
	sha256sum $(STAMP_FILES) < /dev/null >> $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi

.PRECIOUS: %.inputs
.PHONY: FORCE
FORCE:

.DEFAULT_GOAL := $(goal_before_common)
