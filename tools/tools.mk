# Tool command lines, and the recipes that use a tool's own options

ifndef TOOLS_MK_READ
TOOLS_MK_READ = 1

# Each variable is a whole command line: a caller adds only its script.
# laypnr and openroad refuse a flag given twice, and without -exit laypnr ends
# a failed script with exit 0.
SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy
EQUIV = eqcheck
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
SIGNOFF = signoff
KLAYOUT = klayout

TOOL_COMMANDS = gatesyn laypnr poppy eqcheck openroad yosys verilator klayout signoff

# Options of PNR's own for the repair steps that read them (flow/lane_1200)
PNR_HOOKS = tools/pnr_hooks.tcl

comma = ,
quoted_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

# Synthesis
# One rule serves every build folder that flow/common.mk describes (cdu_lane,
# cdu_lane_p5, cdu).
SYNTH_EFFORT ?= high

$(BUILD)/%/1_synth.inputs: folder = $(notdir $(@D))
$(BUILD)/%/1_synth.inputs: STAMP_FILES = $($(folder).rtl) $($(folder).sdc) tools/synth.tcl
$(BUILD)/%/1_synth.inputs: STAMP_SETTINGS = $(SYNTH) effort=$(SYNTH_EFFORT) \
  level=$($(folder).level) params=$($(folder).params) blackboxes=$($(folder).blackboxes) \
  libs=$(LIBS_SS) dont_use=$(DONT_USE_CELLS) vt=$(VT_LIST)

$(BUILD)/%/1_synth.v $(BUILD)/%/1_synth.sdc: $(BUILD)/%/1_synth.inputs
	@echo "synthesis of $($*.level) into $(@D)"
	@env LEVEL=$($*.level) BUILD_DIR=$(@D) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$($*.sdc) THREADS=$(THREADS) \
	  SYNTH_TOP=$($*.level) SYNTH_FILES="$($*.rtl)" SYNTH_PARAMS="$($*.params)" \
	  SYNTH_BLACKBOXES="$($*.blackboxes)" SYNTH_LIBS="$(LIBS_SS)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  VT_LIST="$(VT_LIST)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 40 $(@D)/synth.log; echo "synthesis failed, see $(@D)/synth.log"; exit 1; }
	@grep -h '\[FLOW-040\]' $(@D)/synth.log | sed 's/^Note: \[FLOW-040\] /estimate                 /' >> $(@D)/synth_summary.txt
	@grep -c '^Warning' $(@D)/synth.log | sed 's/^/warnings                 /' >> $(@D)/synth_summary.txt
	@cat $(@D)/synth_summary.txt

# Equivalence
# eqcheck proves a netlist against a word-level reference of the RTL, guided
# by the synthesis stages. It refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs in in/, and
# only exit 0 passes. After scan stitching the scan outputs leave both
# designs and scan_en is held at 0.
EQCHECK_BUDGET ?= 1800
EQCHECK_LIBS = $(call cell_libs,SS,$(ALL_VTS)) $(SRAM_LIB)
EQCHECK_IGNORED = TAPCELL_* FILLER* DECAP*

# eqcheck_prove(folder, build folder, scan)
define eqcheck_prove
	@cp -r $(BUILD)/$(2)/synth_stages $(1)/in/stages
	@$(SYNTH) ref --top $($(2).level) $(foreach lib,$(LIBS_SS),--lib $(lib)) \
	  $(foreach module,$($(2).blackboxes),--blackbox $(module)) \
	  $(foreach param,$($(2).params),-G $(param)) \
	  $(if $(3),--remove-port scan_out) --findings $(1)/in/ref.findings \
	  -o $(1)/in/ref.v $($(2).rtl) > $(1)/ref.log 2>&1 \
	  || { cat $(1)/ref.log; exit 1; }
	@cd $$(realpath $(1)) && \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then golden_x=dont_care; else golden_x=free; fi && \
	  printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$($(2).level)'" \
	    "verilog_design2_top: '$($(2).level)'" \
	    "liberty_files: $(call quoted_list,$(EQCHECK_LIBS))" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: $(call quoted_list,$($(2).clocks))" \
	    $(if $(word 2,$($(2).clocks)),"control_rule: off") \
	    $(if $(3),"constants: {scan_en: 0}") \
	    "ignored_cells: $(call quoted_list,$(EQCHECK_IGNORED))" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(EQCHECK_BUDGET)" \
	    "threads: $(THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > job.yaml
	@cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | tail -n 1; \
	  if [ $$status -ne 0 ]; then tail -n 20 run.log; echo "eqcheck exit $$status: not proved"; exit 1; fi; }
endef

$(BUILD)/%/equiv_synth/verdict.txt: $(BUILD)/%/1_synth.v
	@echo "equivalence of $< against the RTL"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@cp $< $(@D)/in/net.v
	$(call eqcheck_prove,$(@D),$*,)
	@grep -h 'Verdict' $(@D)/run.log | tail -n 1 > $@

$(BUILD)/%/equiv_stitch/verdict.txt: $(BUILD)/%/4_stitch.odb $(BUILD)/%/1_synth.v
	@echo "equivalence of $< against the RTL"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@env DATABASE=$< NETLIST=$(@D)/in/net.v $(PNR) tools/eqcheck_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { cat $(@D)/netlist.log; exit 1; }
	$(call eqcheck_prove,$(@D),$*,scan)
	@grep -h 'Verdict' $(@D)/run.log | tail -n 1 > $@

# Layouts as DEF
# For stages that write only a database, since OpenROAD and sign-off read DEF.
define def_script
read_db $$::env(DATABASE)
write_def $$::env(DEF)
endef

$(BUILD)/%.def: $(BUILD)/%.odb
	$(file >$(basename $@)_def.tcl,$(def_script))
	@env DATABASE=$< DEF=$@ $(PNR) $(basename $@)_def.tcl > $(basename $@)_def.log 2>&1 \
	  || { tail -n 20 $(basename $@)_def.log; exit 1; }

# Pictures
# A layout picture of any DEF in a build folder. Lane views are read for the top.
define picture_script
foreach lef [concat $$::env(TECH_LEF) $$::env(SC_LEFS) $$::env(SRAM_LEF) $$::env(PICTURE_LEFS)] {
  read_lef $$lef
}
read_def $$::env(PICTURE_DEF)
save_image -width 1200 $$::env(PICTURE)
endef

PICTURE_LEFS ?= $(wildcard $(BUILD)/cdu_lane/cdu_lane.lef)

$(BUILD)/%.png: $(BUILD)/%.def
	$(file >$(basename $@)_picture.tcl,$(picture_script))
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	  $(OPENROAD) $(basename $@)_picture.tcl > $(basename $@)_picture.log 2>&1 \
	  || { tail -n 20 $(basename $@)_picture.log; exit 1; }

endif
