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
cdu_eco1.sdc = $(TOP_SDC)
cdu_eco1.params =
cdu_eco1.blackboxes = cdu_lane
cdu_eco1.clocks = clk reg_clk

$(ECO1_BUILD)/1_synth.inputs: $(ECO1_TREE)/stamp

.PHONY: eco1-synth
eco1-synth: $(ECO1_BUILD)/1_synth.v
