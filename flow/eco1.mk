# Release 1.1: functional ECO on release 1.0's routed top
#
#   make eco1-tree        release 1.0's RTL, bench and model with the patches of eco/
#   make eco1-synth       the patched top synthesized as 1.0's was
#   make eco1-gds         the ECO'd top routed, filled, extracted and assembled
#
# Release 1.0's files stay as they are. The patched copy lives in the build
# folder, and every stage works on a database of its own in ECO1_BUILD.

ECO1_BUILD ?= $(BUILD)/cdu_eco1
ECO1_TREE = $(ECO1_BUILD)/tree
ECO1_PATCHES = $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED = rtl tb model
ECO1_FLOW_SDC = $(ECO1_BUILD)/synth.sdc

# Patched tree
# Each patch applies to a fresh copy with no fuzz, so a patch that no longer
# fits release 1.0's files stops the build.
$(ECO1_TREE).inputs: STAMP_FILES = $(ECO1_PATCHES) $(sort $(foreach folder,$(ECO1_COPIED),$(shell find $(folder) -type f)))
$(ECO1_TREE).inputs: STAMP_SETTINGS = patches=$(ECO1_PATCHES)
$(ECO1_TREE)/stamp: $(ECO1_TREE).inputs
	@rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE)
	@cp -r $(ECO1_COPIED) $(ECO1_TREE)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO1_TREE) < $$patch \
	    || { echo "eco1: $$patch does not apply to release 1.0's files"; exit 1; }; \
	done
	@find $(ECO1_TREE) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco1: patch left stray files"; exit 1; } || true
	@echo "eco1: patched tree from $(words $(ECO1_PATCHES)) patches" > $@

.PHONY: eco1-tree
eco1-tree: $(ECO1_TREE)/stamp

# Synthesis
# The patched top goes through 1.0's synthesis script and settings.
cdu_eco1.level = cdu
cdu_eco1.rtl = $(addprefix $(ECO1_TREE)/,$(TOP_RTL))
cdu_eco1.sdc = $(ECO1_FLOW_SDC)
cdu_eco1.params =
cdu_eco1.blackboxes = cdu_lane
cdu_eco1.clocks = clk reg_clk

# The synthesis constraints are release 1.0's with the ECO's lines after them,
# in one file, since synthesis reads an SDC's sources only from its own folder.
$(ECO1_FLOW_SDC): $(TOP_SDC) flow/eco1/synth.sdc
	@mkdir -p $(@D)
	@cat $^ > $@

$(ECO1_BUILD)/1_synth.inputs: $(ECO1_TREE)/stamp $(ECO1_FLOW_SDC)

.PHONY: eco1-synth
eco1-synth: $(ECO1_BUILD)/1_synth.v

# Stages
# Each stage reads the database of the one before and writes its own, with its
# log in logs/. Release 1.0's routed top is the start.
ECO1_START = $(TOP_BUILD)/8_drt.odb
ECO1_FLOW = $(FLOW_DIR)/eco1
ECO1_LIBS_SS = $(call cell_libs,SS,$(ALL_VTS))
ECO1_REGISTERS = u_foot.u_registers.dropped* u_foot.u_register_port.read_data*

eco1_environment = LEVEL=cdu BUILD_DIR=$(ECO1_BUILD) FLOW_DIR=$(ECO1_FLOW) TOP_FLOW_DIR=$(TOP_FLOW) \
  SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) LANE_LIB_FF=$(LANE_LIB_FF) START_DB=$(ECO1_START)
eco1_common = $(ECO1_FLOW)/common.tcl $(TOP_FLOW)/common.tcl $(TOP_SDC) $(LANE_LEF) $(LANE_LIB) $(LANE_LIB_FF)

define eco1_stage
	@mkdir -p $(ECO1_BUILD)/logs
	@echo "eco1 stage $(1)"
	@start=$$(date +%s); \
	$(eco1_environment) $(2) $(PNR) $(ECO1_FLOW)/$(1).tcl > $(ECO1_BUILD)/logs/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" >> $(ECO1_BUILD)/logs/$(1).log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(ECO1_BUILD)/logs/$(1).log; exit $$status; fi
endef

# The cone: netlist of the routed start against the patched synthesis
$(eval $(call stage_inputs,$(ECO1_BUILD)/patch.tcl,$(ECO1_BUILD)/1_synth.v $(TOP_BUILD)/8_drt.v $(ECO1_FLOW)/patch_cones.py,$(ECO1_REGISTERS)))
$(ECO1_BUILD)/patch.tcl $(ECO1_BUILD)/cone.txt &: $(ECO1_BUILD)/patch.inputs
	@echo "eco1 cone"
	@mkdir -p $(ECO1_BUILD)/logs
	@$(PYTHON) $(ECO1_FLOW)/patch_cones.py --new $(ECO1_BUILD)/1_synth.v --routed $(TOP_BUILD)/8_drt.v \
	  --liberty $(ECO1_LIBS_SS) --registers $(ECO1_REGISTERS) --hold scan_en=0 \
	  --tcl $(ECO1_BUILD)/patch.tcl --report $(ECO1_BUILD)/cone.txt > $(ECO1_BUILD)/logs/1_cone.log 2>&1 \
	  || { tail -n 20 $(ECO1_BUILD)/logs/1_cone.log; exit 1; }
	@tail -n 1 $(ECO1_BUILD)/logs/1_cone.log

$(eval $(call stage_inputs,$(ECO1_BUILD)/2_patch.odb,$(ECO1_START) $(ECO1_BUILD)/patch.tcl $(ECO1_FLOW)/2_patch.tcl $(eco1_common)))
$(ECO1_BUILD)/2_patch.odb:
	$(call eco1_stage,2_patch,PATCH_TCL=$(ECO1_BUILD)/patch.tcl)

.PHONY: eco1-patch
eco1-patch: $(ECO1_BUILD)/2_patch.odb

# The routed top's netlist is written with its database.
$(TOP_BUILD)/8_drt.v: $(TOP_BUILD)/8_drt.odb ;

$(eval $(call stage_inputs,$(ECO1_BUILD)/3_place.odb,$(ECO1_BUILD)/2_patch.odb $(ECO1_FLOW)/3_place.tcl $(eco1_common)))
$(ECO1_BUILD)/3_place.odb:
	$(call eco1_stage,3_place)

.PHONY: eco1-place
eco1-place: $(ECO1_BUILD)/3_place.odb

$(eval $(call stage_inputs,$(ECO1_BUILD)/4_grt.odb,$(ECO1_BUILD)/3_place.odb $(ECO1_FLOW)/4_grt.tcl $(eco1_common)))
$(ECO1_BUILD)/4_grt.odb:
	$(call eco1_stage,4_grt)

$(eval $(call stage_inputs,$(ECO1_BUILD)/5_drt.odb,$(ECO1_BUILD)/4_grt.odb $(ECO1_FLOW)/5_drt.tcl $(eco1_common)))
$(ECO1_BUILD)/5_drt.odb:
	$(call eco1_stage,5_drt)

$(eval $(call stage_inputs,$(ECO1_BUILD)/6_fill.odb,$(ECO1_BUILD)/5_drt.odb $(ECO1_FLOW)/6_fill.tcl $(eco1_common)))
$(ECO1_BUILD)/6_fill.odb $(ECO1_BUILD)/9_eco.def $(ECO1_BUILD)/9_eco.v &: $(ECO1_BUILD)/6_fill.inputs
	$(call eco1_stage,6_fill)

$(eval $(call stage_inputs,$(ECO1_BUILD)/7_rcx.odb,$(ECO1_BUILD)/6_fill.odb $(ECO1_FLOW)/7_rcx.tcl $(eco1_common)))
$(ECO1_BUILD)/7_rcx.odb $(ECO1_BUILD)/9_eco.spef &: $(ECO1_BUILD)/7_rcx.inputs
	$(call eco1_stage,7_rcx)

.PHONY: eco1-route eco1-rcx
eco1-route: $(ECO1_BUILD)/5_drt.odb
eco1-rcx: $(ECO1_BUILD)/7_rcx.odb

# Stream out
# As for release 1.0's top, with the technology file's LEF paths counted from
# the ECO's folder, and the eight unchanged lanes merged in.
$(ECO1_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(LANE_LEF)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LANE_LEF) \
	  --reference-dir $(ECO1_BUILD)

$(ECO1_BUILD)/9_stream.inputs: STAMP_FILES = $(ECO1_BUILD)/9_eco.def $(ECO1_BUILD)/klayout.lyt $(LANE_GDS)
$(ECO1_BUILD)/9_stream.inputs: $(ECO1_BUILD)/9_eco.def $(ECO1_BUILD)/klayout.lyt $(LANE_GDS)
$(ECO1_BUILD)/9_final.gds: $(ECO1_BUILD)/9_stream.inputs
	@echo "eco1 stream"
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=cdu -rd in_def=$(ECO1_BUILD)/9_eco.def \
	  -rd tech_file=$(ECO1_BUILD)/klayout.lyt \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_BUILD)/logs/9_stream.log 2>&1 \
	  || { tail -n 20 $(ECO1_BUILD)/logs/9_stream.log; rm -f $@; exit 1; }

.PHONY: eco1-gds
eco1-gds: $(ECO1_BUILD)/9_final.gds $(ECO1_BUILD)/7_rcx.odb

# Touched paths before and after
# One session a corner and mode, on release 1.0's routed top and on the ECO'd
# one, each with its own extracted parasitics.
ECO1_PATHS = $(ECO1_BUILD)/paths.txt

$(ECO1_PATHS): $(ECO1_BUILD)/7_rcx.odb $(ECO1_FLOW)/paths.tcl
	@rm -f $@.new
	@for side in release eco; do \
	  if [ $$side = release ]; then database=$(TOP_BUILD)/8_drt.odb; spef=$(TOP_BUILD)/8_drt.spef; \
	  else database=$(ECO1_BUILD)/6_fill.odb; spef=$(ECO1_BUILD)/9_eco.spef; fi; \
	  for corner in SS FF; do for mode in func shift; do \
	    $(eco1_environment) DATABASE=$$database SPEF=$$spef CORNER=$$corner MODE=$$mode \
	      REPORT=$(ECO1_BUILD)/paths_$$side.part $(PNR) $(ECO1_FLOW)/paths.tcl \
	      > $(ECO1_BUILD)/logs/paths_$${side}_$${corner}_$${mode}.log 2>&1 \
	      || { tail -n 10 $(ECO1_BUILD)/logs/paths_$${side}_$${corner}_$${mode}.log; exit 1; }; \
	    sed "s/^/$$side  /" $(ECO1_BUILD)/paths_$$side.part >> $@.new; \
	  done; done; \
	done
	@mv $@.new $@
	@cat $@

.PHONY: eco1-paths
eco1-paths: $(ECO1_PATHS)
